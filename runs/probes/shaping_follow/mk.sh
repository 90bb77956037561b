#!/bin/bash
# mk.sh DIR [TAGS]: builds the bench of a probe copy DIR (rtl/, tb/, model/ of the repository) into DIR/obj<TAGS>
# QB and DEFS pass the probes' defines, for example QB=14 or DEFS="+define+BT=4"
set -e
d=$1; tags=${2:-128}
cd $d
RTL="rtl/rsf_pkg.sv $(ls rtl/*.sv | grep -v rsf_pkg.sv | sort)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module rsf_fabric_tb \
  +define+RSF_TAGS=$tags +define+QB=${QB:-12} $DEFS -Mdir obj$tags -o Vtb $RTL tb/models/fakeregfile_128x64.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  model/rsf_reference_pkg.sv tb/rsf_engine_pkg.sv tb/rsf_coprocessor_pkg.sv tb/rsf_checker_pkg.sv tb/rsf_fabric_tb.sv > build$tags.log 2>&1
echo built $d/obj$tags/Vtb
