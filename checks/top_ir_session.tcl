# Static drop of one supply net at the top, read by checks/top_ir.tcl

set odb $::env(CHECK_ODB)
set net_name $::env(CHECK_NET)
set volts $::env(CHECK_VOLTS)
set station_watts $::env(CHECK_STATION_WATTS)
set station_master $::env(CHECK_STATION_MASTER)
set draw $::env(CHECK_DRAW)
set out $::env(CHECK_OUT)

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name in $odb"
}
puts "IR design [$block getName]"

# Layer resistances
# The kit gives M8, M9 and V9 none, so each takes the one of the layer of its
# kind below it.
set below(ROUTING) 0.0
set below(CUT) 0.0
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} continue
    if {[$layer getResistance] <= 0.0} {
        $layer setResistance $below($type)
    }
    set below($type) [$layer getResistance]
    puts [format "IR ohms %s %s" [$layer getName] [$layer getResistance]]
}

foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# Cell power of the top's own instances
set handle [open $::env(CHECK_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "power report header is not instance ... total_w: $header"
}
foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set powered 0
set top_watts 0.0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set name [string map {\\ {}} [lindex $fields 0]]
    set watts [lindex $fields end]
    if {![info exists by_name($name)]} {
        error "power report names $name, which is not in $odb"
    }
    set inst $by_name($name)
    if {[[$inst getMaster] getName] eq $station_master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set top_watts [expr {$top_watts + $watts}]
    incr powered
}
close $handle
puts [format "IR top_cells %d %.6f" $powered $top_watts]

# The stations' landing points: the top's M5-M6 vias on each station's straps
set stations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $station_master} {
        lappend stations $inst
    }
}
if {[llength $stations] == 0} {
    error "no instance of $station_master in $odb"
}
foreach inst $stations {
    set landing([$inst getName]) {}
}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst $stations {
            set bbox [$inst getBBox]
            if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
                lappend landing([$inst getName]) [list $x $y]
                break
            }
        }
    }
}

# Station current
# lumped: all of it at the station's instance, which the solver ties to the
# middle of each of its supply pin shapes. landing: shared evenly over the
# points where the top's via stacks land on the station's straps, each a
# pin of its own on M5.
if {$draw eq "landing"} {
    # A cell of one supply pin on M5, read from a LEF so that the timer knows it
    set lef $out/ir_landing_$net_name.lef
    set handle [open $lef w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $handle "MACRO ir_landing_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [$net getSigType]] ;"
    puts $handle "    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name"
    puts $handle "END ir_landing_$net_name\nEND LIBRARY"
    close $handle
    read_lef -library $lef
    set master [$db findMaster ir_landing_$net_name]
    if {$master eq "NULL"} {
        error "no master ir_landing_$net_name after reading $lef"
    }
    set half [expr {round(0.06 * $dbu)}]
}
set points 0
foreach inst $stations {
    set name [$inst getName]
    set count [llength $landing($name)]
    puts [format "IR station %s landing %d" $name $count]
    if {$draw eq "lumped"} {
        set_pdnsim_inst_power -inst $name -power $station_watts
        continue
    }
    if {$count == 0} {
        error "no $net_name via of the top lands on $name"
    }
    set_pdnsim_inst_power -inst $name -power 0
    set index 0
    foreach point $landing($name) {
        set tap [odb::dbInst_create $block $master ir_landing_${name}_$index]
        lassign $point x y
        $tap setLocation [expr {$x - $half}] [expr {$y - $half}]
        $tap setPlacementStatus FIRM
        [$tap findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$tap getName] -power [expr {$station_watts / $count}]
        incr index
        incr points
    }
}
puts "IR landing_points $points"

# Bumps as the net's only source
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    error "net $net_name has no port"
}
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
set bumps 0
foreach {x y} $::env(CHECK_BUMPS) {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr bumps
}
$pin setPlacementStatus FIRM
puts "IR bumps $bumps"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
puts "IR done"
