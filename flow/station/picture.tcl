# rsf_station placed layout as a picture

set design rsf_station
read_db build/$design/4_place.odb
file mkdir build/$design/reports

# Cells, macros, pins and the M5 straps; the rails and lower vias would
# cover the cells
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden build/$design/reports/placed.png
