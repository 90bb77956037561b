# Scan shift simulation of one level's netlist (tclsh)

source [file join [file dirname [info script]] common.tcl]

set options {
    {level.arg    ""  "station or fabric"}
    {odb.arg      ""  "database of the level"}
    {station.arg  ""  "station database, for the fabric"}
    {netlist.arg  ""  "netlist to simulate in place of the one written from the database"}
    {out.arg      ""  "scratch folder"}
    {threads.arg  4   "build threads"}
}
array set arg [read_options scan_shift $options]

run_check scan_shift_$arg(level) {
    switch $arg(level) {
        station { set design rsf_station }
        fabric  { set design rsf_fabric }
        default { error "level must be station or fabric, not '$arg(level)'" }
    }
    require_file $arg(odb) "$design database"
    if {$arg(out) eq ""} {
        error "no scratch folder given"
    }
    set out [file normalize $arg(out)]
    file mkdir $out

    # Netlists and chain lists from the databases
    set netlists {}
    set ::env(CHECK_STATION_CHAINS) ""
    set levels [list $design $arg(odb)]
    if {$design eq "rsf_fabric"} {
        set levels [list rsf_station [require_file $arg(station) "station database"] {*}$levels]
    }
    foreach {name odb} $levels {
        set ::env(CHECK_ODB) $odb
        set ::env(CHECK_NETLIST) $out/$name/$name.v
        set ::env(CHECK_OUT) $out/$name
        set ::env(CHECK_RENAME_APART) 1
        run_logged $out/$name/netlist.log openroad -no_init -threads 4 -exit $check_dir/write_netlist.tcl
        run_logged $out/$name/chains.log openroad -no_init -threads 4 -exit $check_dir/scan_chains.tcl
        set ::env(CHECK_STATION_CHAINS) $out/$name/chains.txt
        lappend netlists $out/$name/$name.v
    }
    set chain_file $out/$design/chains.txt
    if {$arg(netlist) ne ""} {
        set netlists [lreplace $netlists end end [file normalize [require_file $arg(netlist) "netlist"]]]
        puts "simulating $arg(netlist) in place of the database's netlist"
    }

    set chain_count 0
    set flop_count -1
    set chained -1
    foreach line [read_lines $chain_file] {
        if {[regexp {^chain \d+ } $line]} {
            incr chain_count
        } elseif {![regexp {^flops (\d+) chained (\d+)$} $line -> flop_count chained]} {
            error "unparsed line in $chain_file: $line"
        }
    }

    # Simulator
    # Verilator is two-state, so a floating or unknown scan net reads as a
    # constant and shows up as mismatches.
    set models [kit_cell_models $out/cells]
    lappend models [file normalize $check_dir/../tb/models/fakeregfile_128x64.sv]
    set optimise "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    run_logged $out/build.log verilator --binary --timing -j $arg(threads) \
        -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
        -DSCAN_CHAINS=$chain_count -DSCAN_TOP=$design \
        -Mdir $out/obj -o Vscan_shift -MAKEFLAGS $optimise \
        $check_dir/scan_shift_tb.sv {*}$netlists {*}$models
    run_logged $out/shift.log $out/obj/Vscan_shift +chains=$chain_file

    # Results
    set seen 0
    set done 0
    foreach line [read_lines $out/shift.log] {
        if {[regexp {^SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$} \
                $line -> k length compared mismatches unknown first]} {
            incr seen
            set ok [expr {$mismatches == 0 && $unknown == 0 && $compared > $length && $length > 0}]
            set note "length $length, $compared bits compared"
            if {$first >= 0} {
                append note ", first mismatch at cycle $first"
            }
            check_line scan_shift_${design}_chain$k [expr {$mismatches + $unknown}] 0 $ok "($note)"
        } elseif {[regexp {^SHIFT done cycles (\d+)$} $line]} {
            set done 1
        } elseif {[regexp {^SHIFT} $line] || [regexp {%Error|%Fatal} $line]} {
            error "unparsed line in $out/shift.log: $line"
        }
    }
    if {!$done || $seen != $chain_count} {
        error "simulation reported $seen of $chain_count chains"
    }
    check_line scan_shift_${design}_flops_off_chain [expr {$flop_count - $chained}] 0 \
        [expr {$flop_count > 0 && $flop_count == $chained}] "($chained of $flop_count scan flops of the level on a chain)"
}
