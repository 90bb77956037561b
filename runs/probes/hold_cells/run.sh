#!/bin/bash
# Probes F1, F5 and F6 of runs/rsf_station_hold_cells.rst, run from the
# repository's top on a station build that has 5_cts.odb: run.sh F1|F5|F6 FOLDER
# F1 calls the top's hold_cells_to_loads after each hold repair of the global
# route stage; F5 calls port_chains_to_ends there, with every buffer of a chain
# beside its load; F6 calls it after the first hold repair only, with the
# delay cells alone beside the load.
set -e
variant=$1
folder=$2
mkdir -p "$folder"
cp build/rsf_station/5_cts.odb "$folder/"
hold='repair_timing -hold -hold_margin 10 -max_buffer_percent 20'
case $variant in
    F1) proc=hold_cells_to_loads; args=' 10 20'; source_file=flow/fabric/hold_cells.tcl; count=0 ;;
    F5|F6) proc=port_chains_to_ends; args=''; source_file=runs/probes/hold_cells/port_chains.tcl
        [ $variant = F6 ] && count=1 || count=0 ;;
    *) echo "run.sh: F1, F5 or F6" >&2; exit 2 ;;
esac
python3 - "$folder/global_route.tcl" "$proc$args" "$source_file" "$count" "$variant" <<'PY'
import sys
target, call, source, count, variant = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
hold = "repair_timing -hold -hold_margin 10 -max_buffer_percent 20"
text = open("flow/station/global_route.tcl").read()
insert = f"\n{call}\ndetailed_placement\n{hold}\n{call}"
if variant == "F1":
    insert = f"\nputs \"hold cells: [llength [{call}]] moved\"\ndetailed_placement\n{hold}\nputs \"hold cells: [llength [{call}]] moved\""
text = text.replace(hold, hold + insert, 1 if count else -1)
text = text.replace("source flow/station/padding.tcl", f"source flow/station/padding.tcl\nsource {source}", 1)
open(target, "w").write(text)
PY
BUILD_DIR=$folder THREADS=8 openroad -no_init -exit "$folder/global_route.tcl" > "$folder/grt.log" 2>&1
grep -h '^timing \|^hold cells\|^port chains' "$folder/grt.log"
