# rsf_fabric: the cop_*_req_ready select trees
#
# Each end station selects with cop_*_req_ready, which arrives late in the
# cycle, between two precomputed cases of its lane output data and of its
# request queue's clock gate enables. Global placement puts each select gate
# beside its data sources and each lane output register beside the station
# pin that it drives, up to 129 um from the gate, and the resizer's trees to
# the gates grew to 14 levels. On fabric run 25 such a path read +0.9 ps at
# placement and -52.8 ps extracted before the ECO; with the registers beside
# their gates and clustered trees, a trial on that run's ECO database read
# +9.0 ps or better on every select endpoint on estimates
# (runs/rsf_fabric_26_select_skew.rst).
#
# So placement puts each register that a select gate drives alone beside that
# gate, before the scan chains are stitched, and builds each tree bottom up
# from BUFx12f cells with at most 12 loads each, after the ports are
# buffered. The electrical repairs of every later stage leave the trees as
# built (keep_select_trees); setup and hold repair may still size and buffer
# them.

set select_tree_ports {cop_w_req_ready cop_e_req_ready}
set select_tree_group 12
set select_tree_cell BUFx12f_ASAP7_75t_SL

proc select_plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# The trees' nets, their repeaters (buffers and inverters, the port buffers
# among them) and the cells that end them
proc select_tree_walk {} {
    global select_tree_ports
    set block [ord::get_db_block]
    set nets {}
    set repeaters {}
    set loads {}
    foreach port $select_tree_ports {
        set pending [list [[$block findBTerm $port] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend repeaters $inst
                    lappend pending [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $inst
                }
            }
        }
    }
    return [list $nets $repeaters [lsort -unique $loads]]
}

# Each register whose D pin a select gate drives alone goes beside that gate.
# Global placement is not legal yet, so the registers are only moved here.
proc place_registers_beside_selects {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [select_tree_walk] nets repeaters loads
    set distances {}
    foreach gate $loads {
        if {[[$gate getMaster] isSequential]} continue
        set out [$gate findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[llength [$net getBTerms]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        set register [$sink getInst]
        if {![[$register getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} continue
        lassign [$gate getLocation] x y
        lassign [$register getLocation] old_x old_y
        lappend distances [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
        $register setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    }
    if {![llength $distances]} {
        error "select registers: no register behind a select gate"
    }
    set sorted [lsort -real $distances]
    puts [format "select registers: %d moved beside their select gates, from a median %.1f um and at most %.1f um away" \
        [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

# Groups of at most size items {pin x y}, cut in halves across the longer side
proc select_cut_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [select_cut_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [select_cut_groups [lrange $sorted $half end] $size]]
}

# The loads of one repeater's net are cut by place into groups of at most
# select_tree_group, each group gets a buffer at its centre, and the new
# buffers are grouped the same way until the repeater drives no more than
# select_tree_group loads
proc select_build_tree {driver} {
    global select_tree_group select_tree_cell
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[$driver findITerm Y] getNet]
    set added 0
    while {1} {
        set items {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend items [list "[select_plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {[llength $items] <= $select_tree_group} break
        foreach group [select_cut_groups $items $select_tree_group] {
            if {[llength $group] < 2} continue
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            insert_buffer -buffer_cell $select_tree_cell \
                -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
                -location [list $x $y] -buffer_name select_tree -net_name select_tree_net
            incr added
        }
    }
    return $added
}

# Every buffer that synthesis or the port buffering left inside the trees is
# taken out, apart from the port buffers; inverters stay. Each remaining
# repeater then gets a clustered tree.
proc build_select_trees {} {
    lassign [select_tree_walk] nets repeaters loads
    set removed {}
    foreach inst $repeaters {
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match input* [$inst getName]]} {
            lappend removed [select_plain_name $inst]
        }
    }
    # remove_buffers with no argument strips every buffer in the design
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    lassign [select_tree_walk] nets roots loads
    set added 0
    foreach root $roots {
        incr added [select_build_tree $root]
    }
    lassign [select_tree_walk] nets repeaters loads
    puts [format "select trees: %d buffers removed, %d built under %d roots; %d repeaters and %d loads now" \
        [llength $removed] $added [llength $roots] [llength $repeaters] [llength $loads]]
}

# Runs a command with the trees' nets and repeaters dont_touch, so that an
# electrical repair leaves them as built
proc keep_select_trees {args} {
    lassign [select_tree_walk] nets repeaters loads
    set net_names [lmap net $nets {select_plain_name $net}]
    set cell_names [lmap inst $repeaters {select_plain_name $inst}]
    set_dont_touch [get_nets $net_names]
    set_dont_touch [get_cells $cell_names]
    set failed [catch {uplevel 1 $args} message options]
    unset_dont_touch [get_nets $net_names]
    unset_dont_touch [get_cells $cell_names]
    puts "select trees: [llength $cell_names] repeaters and [llength $net_names] nets kept through $args"
    return -options $options $message
}
