# Cell counts and areas of one database, read by checks/shares.tcl

set odb $::env(CHECK_ODB)
set hold_pattern $::env(CHECK_HOLD_PATTERN)
if {![file exists $odb]} {
    error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Macros and hardened blocks, taps, fill and decap, and the standard cells
# that carry logic
array set count {macro 0 tap 0 spacer 0 cell 0 hold 0 slvt 0 unknown_vt 0}
array set total {macro 0.0 tap 0.0 spacer 0.0 cell 0.0 hold 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER"} {
        set kind spacer
    } else {
        set kind cell
    }
    incr count($kind)
    set total($kind) [expr {$total($kind) + [area $master]}]
    if {$kind ne "cell"} continue

    # Repair inside a kept module prefixes the module's path, so the name's
    # last part is matched
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp $hold_pattern $leaf] && [regexp {^(BUF|HB)} [$master getName]]} {
        incr count(hold)
        set total(hold) [expr {$total(hold) + [area $master]}]
    }
    if {[string match *_SL [$master getName]]} {
        incr count(slvt)
    } elseif {![regexp {_(R|L)$} [$master getName]]} {
        incr count(unknown_vt)
        puts "SHARES no_vt [$master getName]"
    }
}

set core [$block getCoreArea]
puts "SHARES design [$block getName]"
puts [format "SHARES core_area %.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
foreach kind {macro tap spacer cell hold} {
    puts [format "SHARES %s %d %.3f" $kind $count($kind) $total($kind)]
}
puts "SHARES slvt $count(slvt)"
puts "SHARES unknown_vt $count(unknown_vt)"
