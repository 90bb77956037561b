# Scan chains of one level's database, traced for the shift simulation

set odb $::env(CHECK_ODB)
set out_dir $::env(CHECK_OUT)
if {![file exists $odb]} {
    error "no database $odb"
}
file mkdir $out_dir

read_db $odb
set block [ord::get_db_block]
set design [$block getName]

# Station chains, for the hardened blocks of the fabric
set block_chains {}
if {[info exists ::env(CHECK_STATION_CHAINS)] && $::env(CHECK_STATION_CHAINS) ne ""} {
    set handle [open $::env(CHECK_STATION_CHAINS)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [regexp {^flops \d+ chained \d+$} $line]} continue
        if {![regexp {^chain (\d+) length (\d+) inversions (\d+) } $line -> bit length inversions]} {
            error "unparsed line in $::env(CHECK_STATION_CHAINS): $line"
        }
        dict set block_chains $bit [list $length $inversions]
    }
    close $handle
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Scan loads of a net past buffers and inverters: {flop INST INVERSIONS},
# {block INST BIT INVERSIONS} or {port NAME INVERSIONS}
proc scan_loads {net} {
    set found {}
    set visited {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list block $inst $bit $inversions]
            } elseif {[is_repeater $inst]} {
                set step [string match *INV* [[$inst getMaster] getName]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# Trace every chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        set chain_count [expr {max($chain_count, $bit + 1)}]
    }
}
if {$chain_count == 0} {
    error "$design has no scan_in port"
}

set handle [open $out_dir/chains.txt w]
set on_chain {}
set chained 0
set faults 0
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set own_flops 0
    set inversions 0
    set end ""
    set fault ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set fault "[llength $loads] scan loads after $length flops"
            break
        }
        set load [lindex $loads 0]
        switch [lindex $load 0] {
            port {
                set end [lindex $load 1]
                incr inversions [lindex $load 2]
                break
            }
            flop {
                set inst [lindex $load 1]
                if {[dict exists $on_chain [$inst getName]]} {
                    set fault "[$inst getName] is reached twice"
                    break
                }
                dict set on_chain [$inst getName] $k
                incr inversions [expr {[lindex $load 2] + 1}]
                incr length
                incr own_flops
                set net [[$inst findITerm QN] getNet]
            }
            block {
                lassign $load kind inst bit step
                if {![dict exists $block_chains $bit]} {
                    set fault "[$inst getName] scan_in\[$bit\] has no chain in the station's list"
                    break
                }
                lassign [dict get $block_chains $bit] block_length block_inversions
                incr length $block_length
                incr inversions [expr {$step + $block_inversions}]
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
        }
    }
    incr chained $own_flops
    if {$end ne "scan_out\[$k\]"} {
        incr faults
        if {$fault eq ""} {
            set fault "ends at [expr {$end eq "" ? "nothing" : $end}]"
        }
        puts "scan chain $k: $fault"
    }
    puts $handle "chain $k length $length inversions [expr {$inversions % 2}] own_flops $own_flops"
}
puts $handle "flops $scan_flops chained $chained"
close $handle
puts "scan chains: $chain_count chains, $chained of $scan_flops scan flops of $design on them"
if {$faults} {
    error "$faults scan chains do not run from scan_in to scan_out"
}
