# Insertion delay, fabric-wide skew and H-tree tap spread at SS, flat in sta (tclsh)

source [file join [file dirname [info script]] common.tcl]

set options {
    {station-odb.arg     ""  "station database, for its clock network"}
    {fabric-odb.arg      ""  "fabric database, for its clock network"}
    {station-netlist.arg ""  "station netlist, in place of the one written from the database"}
    {fabric-netlist.arg  ""  "fabric netlist, in place of the one written from the database"}
    {station-spef.arg    ""  "station SPEF, read once for each instance"}
    {fabric-spef.arg     ""  "fabric SPEF"}
    {no-parasitics           "time without parasitics; the figures are then no sign-off figures"}
    {out.arg             ""  "scratch folder"}
}
array set arg [read_options clock_tree $options]

# Limits in ps, and the widest clock net that a built tree may have
set insertion_limit 595
set skew_limit 100
set spread_limit 20
set widest_leaf 64

run_check clock_tree {
    if {$arg(out) eq ""} {
        error "no scratch folder given"
    }

    # A tree is built when each level's clock passes buffers and no clock
    # net drives more than a leaf cluster. An ideal or bare clock net never
    # passes, whatever its arrival times.
    set trees 1
    foreach level {station fabric} {
        set ::env(CHECK_ODB) [require_file $arg($level-odb) "$level database"]
        set log $arg(out)/clock_nets_$level.log
        run_logged $log openroad -no_init -threads 4 -exit $check_dir/clock_nets.tcl
        set buffers ""
        set widest ""
        foreach line [read_lines $log] {
            if {![string match TREE* $line]} continue
            if {[regexp {^TREE buffers (\d+) gates (\d+) sinks (\d+) nets (\d+)$} $line -> buffers gates sinks nets]} {
            } elseif {[regexp {^TREE widest (\d+) (\S*)$} $line -> widest widest_net]} {
            } elseif {[regexp {^TREE design (\w+)$} $line -> design]} {
                if {$design ne "rsf_$level"} {
                    error "$arg($level-odb) holds $design, not rsf_$level"
                }
            } elseif {[regexp {^TREE logic (\S+) (\S+)$} $line -> inst master]} {
                puts "$level clock passes $inst ($master), which is neither buffer nor clock gate"
            } else {
                error "unparsed line in $log: $line"
            }
        }
        if {$buffers eq "" || $widest eq ""} {
            error "no clock network figures in $log"
        }
        puts "$level clock: $buffers buffers and inverters, $gates clock gates, $sinks sinks, widest net $widest_net with $widest loads"
        if {$buffers == 0 || $widest > $widest_leaf} {
            set trees 0
        }
    }
    set tree_note [expr {$trees ? "" : "no clock tree"}]
    if {!$trees} {
        puts "no clock tree: a level has no clock buffer, or a clock net with more than $widest_leaf loads"
    }

    if {$arg(no-parasitics)} {
        set ::env(CHECK_STATION_SPEF) ""
        set ::env(CHECK_FABRIC_SPEF) ""
        set parasitics_note "NOT A SIGN-OFF FIGURE: timed without parasitics"
    } else {
        set ::env(CHECK_STATION_SPEF) [file normalize [require_file $arg(station-spef) "station SPEF"]]
        set ::env(CHECK_FABRIC_SPEF) [file normalize [require_file $arg(fabric-spef) "fabric SPEF"]]
        set parasitics_note ""
    }
    set ::env(CHECK_STATION_NETLIST) [level_netlist rsf_station $arg(station-odb) $arg(station-netlist) $arg(out)]
    set ::env(CHECK_FABRIC_NETLIST) [level_netlist rsf_fabric $arg(fabric-odb) $arg(fabric-netlist) $arg(out)]
    set ::env(CHECK_CORNER) ss
    set ::env(CHECK_REPORT) clock
    set ::env(CHECK_OUT) [file normalize $arg(out)]
    set log $arg(out)/clock_tree_ss.log
    run_logged $log sta -no_init -threads 4 -exit $check_dir/flat_session.tcl

    set taps {}
    set done 0
    foreach line [read_lines $log] {
        if {![string match FLAT* $line]} continue
        if {[regexp {^FLAT flops (\d+)$} $line -> flops]} {
        } elseif {[regexp {^FLAT insertion (-?[0-9.]+) (\S+)$} $line -> insertion latest_pin]} {
        } elseif {[regexp {^FLAT earliest (-?[0-9.]+) (\S+)$} $line -> earliest earliest_pin]} {
        } elseif {[regexp {^FLAT tap (\S+) (-?[0-9.]+)$} $line -> station arrival]} {
            dict set taps $station $arrival
        } elseif {[regexp {^FLAT parasitics (read|none)$} $line -> parasitics]} {
        } elseif {$line eq "FLAT done"} {
            set done 1
        } else {
            error "unparsed line in $log: $line"
        }
    }
    if {!$done || ![info exists insertion] || ![info exists earliest] || [dict size $taps] != 8} {
        error "$log lacks insertion, earliest arrival or the eight taps"
    }

    set notes [join [lsearch -all -inline -not [list $tree_note $parasitics_note] ""] ", "]
    set suffix [expr {$notes eq "" ? "" : ", $notes"}]
    check_line clock_insertion_ss $insertion $insertion_limit [expr {$trees && $insertion <= $insertion_limit}] \
        "(ps, latest of $flops flops, $latest_pin$suffix)"
    set skew [format %.1f [expr {$insertion - $earliest}]]
    check_line clock_skew_ss $skew $skew_limit [expr {$trees && $skew <= $skew_limit}] \
        "(ps, $earliest_pin to $latest_pin$suffix)"
    set arrivals [dict values $taps]
    set spread [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    set tap_list [join [lmap {name time} $taps {format %s=%.1f [string range $name 10 end] $time}] " "]
    check_line clock_tap_spread_ss $spread $spread_limit [expr {$trees && $spread <= $spread_limit}] \
        "(ps, clk taps $tap_list$suffix)"
}
