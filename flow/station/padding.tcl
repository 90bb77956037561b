# rsf_station placement padding for pin-dense cells
#
# Station run 15 ended detailed routing with two M2 shorts and five
# end-of-line markers in one scoreboard column (x = 90.8 to 91.3 um,
# y = 63 to 69 um) that held 25 OA222x2 and 14 OA22x2 cells in 20 um2 at 50%
# of its area. Padding two of those cells and rerouting their nets moved the
# shorts along the same column rather than removing them, so the cause is
# the density of M1 pins that these masters bring to one place. Each
# OA222x2, AO222x2 and OA22x2 therefore keeps one free site at each side
# through every legalization. The detailed placer keeps padding only for
# its session, so every stage that legalizes calls this.

proc pad_pin_dense_cells {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(OA222x2|AO222x2|OA22x2)_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    if {[llength $names] == 0} {
        error "padding: no OA222x2, AO222x2 or OA22x2 master in the loaded libraries"
    }
    set_placement_padding -masters $names -left 1 -right 1
    puts "padding: one site each side of [llength $names] masters: [lsort $names]"
}
