# Probe run by hand on fabric run 17 (not part of the flow): the detailed
# router's own checker on the routed ECO's written database, for comparison
# with the markers that the ECO's route reported (runs/rsf_fabric_17_hold_cells.rst).
#   mkdir -p build/probes
#   openroad -no_init -exit runs/probes/fabric_markers/check_drc.tcl
set_thread_count 8
read_db build/rsf_fabric/6_eco.odb
drt::check_drc -output_file build/probes/fabric_eco_check_drc.rpt
puts "check done"
