# rsf_station functional mode (ps, fF)

# Clock
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it takes 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is low in functional mode: flops capture D and the clock
# gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing models are written without a driver on clk, because
# write_timing_model would add its delay to every arc
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Engine interface
set engine_inputs [get_ports {eng_req_valid eng_req_data[*] eng_rsp_ready}]
set engine_outputs [get_ports {eng_req_ready eng_rsp_valid eng_rsp_data[*] eng_wake_valid eng_wake_ctx[*]}]
set_input_delay {*}$outside -max 380 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 380 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# Lanes
# A lane hop is flop to flop across the channel, and this station owns its
# hold through the negative minimum delay.
set lane_inputs [get_ports {eb_in_* wb_in_*}]
set lane_outputs [get_ports {eb_out_* wb_out_*}]
set_input_delay {*}$outside -max 340 $lane_inputs
set_input_delay {*}$outside -min -60 $lane_inputs
set_output_delay {*}$outside -max 540 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Descriptor pipe
set_input_delay {*}$outside -max 420 [get_ports {desc_in[*]}]
set_input_delay {*}$outside -min -60 [get_ports {desc_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {desc_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_out[*]}]

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 420 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
