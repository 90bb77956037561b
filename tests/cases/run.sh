#!/usr/bin/env bash
# Every project check on its own bad input, passing only when each of them fails as expected
set -u -o pipefail

cd "$(dirname "$0")/../.."
cases_dir=tests/cases

station_odb=build/rsf_station/6_final.odb
fabric_odb=build/rsf_fabric/6_final.odb
station_spef=build/rsf_station/views/rsf_station_ss.spef
fabric_spef=build/rsf_fabric/views/rsf_fabric_ss.spef
out=build/bad_inputs
threads=4
limit=1800
while [ $# -gt 0 ]; do
    case $1 in
        --station-odb)  station_odb=$2; shift 2 ;;
        --fabric-odb)   fabric_odb=$2; shift 2 ;;
        --station-spef) station_spef=$2; shift 2 ;;
        --fabric-spef)  fabric_spef=$2; shift 2 ;;
        --out)          out=$2; shift 2 ;;
        --threads)      threads=$2; shift 2 ;;
        --limit)        limit=$2; shift 2 ;;
        -*)             echo "run.sh: unknown option $1" >&2; exit 2 ;;
        *)              break ;;
    esac
done
names=("$@")
[ ${#names[@]} -gt 0 ] || names=(scan_shift reset_xcheck flat_timing clock_tree shares metal_spacing top_ir)

# Bad inputs
# Each case makes its input in its own folder and runs the check on it. Its
# _expect list holds the lines, as extended regular expressions, that the
# check must print, and the last of them is the FAIL line.

scan_shift_case() {
    CHECK_ODB=$station_odb CHECK_NETLIST=$1/rsf_station.v CHECK_RENAME_APART=1 \
        openroad -no_init -threads $threads -exit checks/write_netlist.tcl > "$1/netlist.log" 2>&1 || return
    python3 $cases_dir/cut_scan_link.py "$1/rsf_station.v" "$1/rsf_station_cut.v" --chain 5 --flop 200 || return
    tclsh checks/scan_shift.tcl -level station -odb "$station_odb" -station "$station_odb" \
        -netlist "$1/rsf_station_cut.v" -threads $threads -out "$1/check"
}
scan_shift_expect=('^CHECK scan_shift_rsf_station_chain5 [1-9][0-9]* 0 FAIL ')

reset_xcheck_case() {
    python3 $cases_dir/drop_reset.py rtl "$1/rtl" --file rsf_engine_if.sv --register output_valid || return
    tclsh checks/reset_xcheck.tcl -top rsf_station -rtl "$1/rtl" -out "$1/check"
}
reset_xcheck_expect=('^eng_rsp_valid: unknown in [1-9]' '^CHECK reset_xcheck_rsf_station [1-9][0-9]* 0 FAIL ')

# The SS corner already misses setup on the final databases, so the slow
# net is timed at FF, where the same databases pass.
flat_timing_case() {
    python3 $cases_dir/slow_net.py "$fabric_spef" "$1/rsf_fabric_slow_data.spef" \
        --flop-data --ohms 20000 --femtofarads 100 || return
    tclsh checks/flat_timing.tcl -station-odb "$station_odb" -fabric-odb "$fabric_odb" \
        -station-spef "$station_spef" -fabric-spef "$1/rsf_fabric_slow_data.spef" -corners ff -out "$1/check"
}
flat_timing_expect=('^CHECK flat_setup_ff -[0-9.]+ 0 FAIL ')

clock_tree_case() {
    python3 $cases_dir/slow_net.py "$fabric_spef" "$1/rsf_fabric_slow_tap.spef" \
        --pin u_station_n0:clk --ohms 10000 --femtofarads 20 || return
    tclsh checks/clock_tree.tcl -station-odb "$station_odb" -fabric-odb "$fabric_odb" \
        -station-spef "$station_spef" -fabric-spef "$1/rsf_fabric_slow_tap.spef" -threads $threads -out "$1/check"
}
clock_tree_expect=('^CHECK clock_tap_spread_ff [0-9.]+ 20 FAIL ' '^CHECK clock_tap_spread_ss [0-9.]+ 20 FAIL ')

shares_case() {
    SOURCE_ODB=$station_odb OUTPUT_ODB=$1/rsf_station_large_hold.odb HOLD_SIZE=BUFx8 \
        openroad -no_init -threads $threads -exit $cases_dir/grow_hold_buffers.tcl > "$1/grow.log" 2>&1 || return
    grep '^grow_hold_buffers:' "$1/grow.log"
    tclsh checks/shares.tcl -level station -odb "$1/rsf_station_large_hold.odb" -out "$1/check"
}
shares_expect=('^CHECK shares_hold_buffers_rsf_station [0-9.]+ 8 FAIL ')

# An M2 and an M3 gap under 18 nm, each with one short edge, beside a legal
# 18 nm M1 gap
metal_spacing_case() {
    python3 $cases_dir/short_edge_gaps.py "$1/short_edge_gaps.gds" || return
    python3 checks/metal_spacing.py --gds "$1/short_edge_gaps.gds" --name short_edge_gaps --out "$1/check"
}
metal_spacing_expect=('^CHECK metal_spacing_M1_short_edge_gaps 0 0 PASS' \
    '^metal_spacing: M3 gap 17.0 nm at \(2.035, 0.500\)-\(2.035, 0.533\)' \
    '^CHECK metal_spacing_M3_short_edge_gaps 1 0 FAIL' \
    '^metal_spacing: M2 gap 15.0 nm at \(0.430, 0.233\)-\(0.400, 0.233\)' \
    '^CHECK metal_spacing_M2_short_edge_gaps 1 0 FAIL')

# The fabric fed from the east half of its bumps alone
top_ir_case() {
    python3 $cases_dir/east_bumps.py build/rsf_fabric/reports/bumps.toml "$1/bumps_east.toml" --from-x 320 || return
    tclsh checks/top_ir.tcl -odb "$fabric_odb" -bumps "$1/bumps_east.toml" -nets VDD \
        -power build/signoff/rsf_fabric/power/instances.tsv -station build/signoff/rsf_station/report.json -out "$1/check"
}
top_ir_expect=('^CHECK top_ir_VDD_landing [0-9.]+ 2.2 FAIL ')

# Runs
# A check that passes, stops or is timed out without the expected lines
# counts against the case, as does a bad input that cannot be made.
passed=0
failed=0
summary=()
for name in "${names[@]}"; do
    if ! declare -F ${name}_case > /dev/null; then
        echo "run.sh: no bad input for $name" >&2
        exit 2
    fi
    folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    log=$folder/run.log
    echo "== $name on its bad input, log in $log"
    start=$(date +%s)
    export -f ${name}_case
    export station_odb fabric_odb station_spef fabric_spef cases_dir threads
    timeout $limit bash -c "${name}_case $folder" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    seconds=$(( $(date +%s) - start ))

    declare -n expect=${name}_expect
    missing=()
    for pattern in "${expect[@]}"; do
        grep -Eq "$pattern" "$log" || missing+=("$pattern")
    done
    line=$(grep -E "${expect[-1]}" "$log" | head -n 1)
    if [ $status -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("$name: failed as expected in $seconds s: $line")
    else
        failed=$((failed + 1))
        summary+=("$name: NOT DETECTED (exit $status after $seconds s, missing ${missing[*]:-none})")
    fi
    unset -n expect
done

echo "== bad inputs"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
