# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
source flow/common/libraries.tcl
source flow/routed.tcl
array set corner_tag {ss SS ff FF tt TT}
set_thread_count 4
read_db build/rsf_station/6_final.odb
load_libraries {tt}
apply_vt_plan
set_kit_parasitics
read_spef build/signoff/rsf_station/parasitics/TT.spef
set ::clock_tree_built 1
read_sdc constraints/rsf_station.func.sdc
proc clk_slews {} {
  set n 0; set worst 0
  foreach pin [get_pins -hierarchical */CLK] {
    set s [get_property $pin slew_max]
    if {![string match {*$_*} [get_full_name $pin]]} continue
    if {$s > 60.0} {incr n}
    if {$s > $worst} {set worst $s}
  }
  return [list $n $worst]
}
proc arrivals {} {
  set d {}
  foreach pin [get_pins -hierarchical */CLK] {
    lappend d [get_property $pin arrival_max_rise]
  }
  return $d
}
puts "probe sample slew [get_property [get_pins {u_wb_lane/out_data[95]$_DFF_P_/CLK}] slew_max]"
set b [clk_slews]
puts "before: $b"
set arr0 [arrivals]
puts "wns [sta::worst_slack -max] hold [sta::worst_slack -min]"; report_checks -path_delay min -digits 1 > build/probes/clkup_hold_[llength [info globals arr*]].rpt
# drivers of violating clock pins
set drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 60.0} {
    set net [get_nets -of_objects $pin]
    set d [get_pins -of_objects $net -filter "direction==output"]
    lappend drivers [get_full_name [get_cells -of_objects $d]]
  }
}
set drivers [lsort -unique $drivers]
puts "drivers [llength $drivers]"
foreach c $drivers {
  set ref [get_property [get_cells $c] ref_name]
  switch -glob $ref {
    BUFx12_* { set new [string map {BUFx12_ BUFx16f_} $ref] }
    BUFx12f_* { set new [string map {BUFx12f_ BUFx16f_} $ref] }
    ICGx5_* { set new [string map {ICGx5_ ICGx8DC_} $ref] }
    default { set new "" }
  }
  if {$new ne ""} { puts "$c $ref -> $new"; replace_cell [get_cells $c] $new }
}
set a [clk_slews]
puts "after: $a"
puts "wns [sta::worst_slack -max] hold [sta::worst_slack -min]"; report_checks -path_delay min -digits 1 > build/probes/clkup_hold_[llength [info globals arr*]].rpt
