# rsf_fabric layout as a picture, placed or routed

set design rsf_fabric
set stage_db 4_place.odb
set picture placed.png
if {[info exists ::env(STAGE_DB)]} {
    set stage_db $::env(STAGE_DB)
    set picture $::env(PICTURE)
}
read_db build/$design/$stage_db
file mkdir build/$design/reports

# Stations, cells and pins; the supply mesh would cover everything
set shown {}
foreach {control visible} {Nets/Power false Nets/Ground false {Instances/Physical/*} false {Misc/Scale bar} true} {
    lappend shown -display_option [list $control $visible]
}
save_image -width 2400 {*}$shown build/$design/reports/$picture
