# Antenna guard shared by both levels' routing stages
#
# The kit's technology gives no antenna rule on any layer and its libraries
# no diode cell, so there is nothing to repair. The guard stops a stage if a
# rule or a diode ever appears, so that repair is added rather than skipped
# unseen.

proc stop_unless_no_antenna_rules {} {
    set ruled {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
            lappend ruled [$layer getName]
        }
    }
    set diodes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$master getName]
            }
        }
    }
    if {[llength $ruled] || [llength $diodes]} {
        error "antenna rules on {$ruled}, diode cells {$diodes}: add antenna repair to this stage"
    }
    puts "antennas: no rule on any layer and no diode cell in the kit, no repair"
}
