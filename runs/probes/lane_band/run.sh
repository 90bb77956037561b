#!/bin/bash
# Probe E of runs/rsf_station_port_buffers.rst, run from the repository's top
# on a station build that has 3_pdn.odb: run.sh FOLDER PORT_PATTERNS
# E1: run.sh build/probes/lane_band/E1 'eb_out_*,wb_out_*'
# E2: run.sh build/probes/lane_band/E2 'eb_out_*,wb_out_*,eb_in_*,wb_in_*'
set -e
folder=$1
mkdir -p "$folder"
cp build/rsf_station/3_pdn.odb "$folder/"
sed 's|^global_placement .*|&\nsource runs/probes/lane_band/move.tcl|' flow/station/place.tcl > "$folder/place.tcl"
export BUILD_DIR=$folder THREADS=4 MOVE_PORTS=$2
openroad -no_init -exit "$folder/place.tcl" > "$folder/place.log" 2>&1
openroad -no_init -exit flow/station/cts.tcl > "$folder/cts.log" 2>&1
openroad -no_init -exit flow/station/global_route.tcl > "$folder/grt.log" 2>&1
grep -h '^move: [0-9]* cells\|^timing ' "$folder/place.log" "$folder/cts.log" "$folder/grt.log"
