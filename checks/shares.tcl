# Utilization, hold-buffer share and SLVT share of one level (tclsh)

source [file join [file dirname [info script]] common.tcl]

set options {
    {level.arg  ""       "station or fabric"}
    {odb.arg    ""       "database of the level"}
    {hold.arg   {^hold([0-9]+|_miss_round[0-9]+_[0-9]+)$}  "expression for the names of hold buffers and delay cells"}
    {out.arg    ""       "scratch folder"}
}
array set arg [read_options shares $options]

run_check shares_$arg(level) {
    switch $arg(level) {
        station { set design rsf_station }
        fabric  { set design rsf_fabric }
        default { error "level must be station or fabric, not '$arg(level)'" }
    }
    if {$arg(out) eq ""} {
        error "no scratch folder given"
    }
    set ::env(CHECK_ODB) [require_file $arg(odb) "$design database"]
    set ::env(CHECK_HOLD_PATTERN) $arg(hold)
    run_logged $arg(out)/shares.log openroad -no_init -threads 4 -exit $check_dir/cell_shares.tcl

    foreach line [read_lines $arg(out)/shares.log] {
        if {![string match SHARES* $line]} continue
        if {[regexp {^SHARES (macro|tap|spacer|cell|hold) (\d+) ([0-9.]+)$} $line -> kind number area]} {
            set count($kind) $number
            set total($kind) $area
        } elseif {[regexp {^SHARES (core_area) ([0-9.]+)$} $line -> key value]
                  || [regexp {^SHARES (slvt|unknown_vt) (\d+)$} $line -> key value]
                  || [regexp {^SHARES (design) (\w+)$} $line -> key value]} {
            set figure($key) $value
        } elseif {[regexp {^SHARES no_vt (\S+)$} $line -> master]} {
            puts "$master has no Vt suffix"
        } else {
            error "unparsed line in $arg(out)/shares.log: $line"
        }
    }
    foreach kind {macro tap spacer cell hold} {
        if {![info exists count($kind)]} {
            error "no $kind count in $arg(out)/shares.log"
        }
    }
    foreach key {core_area slvt unknown_vt design} {
        if {![info exists figure($key)]} {
            error "no $key in $arg(out)/shares.log"
        }
    }
    if {$figure(design) ne $design} {
        error "$arg(odb) holds $figure(design), not $design"
    }
    if {$figure(unknown_vt) > 0 || $count(cell) == 0} {
        error "$figure(unknown_vt) of $count(cell) standard cells have no Vt of the kit"
    }

    # Utilization has no limit of its own, so it is a figure and no check
    set utilization [expr {100.0 * ($total(cell) + $total(tap) + $total(macro)) / $figure(core_area)}]
    puts [format "FIGURE shares_utilization_%s %.1f %% (cells %.1f um2, taps %.1f um2, macros %.1f um2 over a core of %.1f um2)" \
        $design $utilization $total(cell) $total(tap) $total(macro) $figure(core_area)]

    set hold_share [expr {100.0 * $total(hold) / $total(cell)}]
    check_line shares_hold_buffers_$design [format %.2f $hold_share] 8 [expr {$hold_share < 8.0}] \
        [format "(%% of cell area: %d buffers named %s, %.1f of %.1f um2)" $count(hold) [string trim $arg(hold) ^$] $total(hold) $total(cell)]

    set slvt_share [expr {100.0 * $figure(slvt) / $count(cell)}]
    check_line shares_slvt_$design [format %.2f $slvt_share] 28 [expr {$slvt_share <= 28.0}] \
        [format "(%% of cells: %d SLVT of %d standard cells, taps, fill and decap left out)" $figure(slvt) $count(cell)]
}
