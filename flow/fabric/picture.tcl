# rsf_fabric placed layout as a picture

set design rsf_fabric
read_db build/$design/4_place.odb
file mkdir build/$design/reports

# Stations, cells and pins; the supply mesh would cover everything
set shown {}
foreach {control visible} {Nets/Power false Nets/Ground false {Instances/Physical/*} false {Misc/Scale bar} true} {
    lappend shown -display_option [list $control $visible]
}
save_image -width 2400 {*}$shown build/$design/reports/placed.png
