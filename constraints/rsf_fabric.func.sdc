# rsf_fabric functional mode (ps, fF)

# Clock
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# Scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Engine clusters
set engine_inputs [get_ports {eng*_req_valid eng*_req_data* eng*_rsp_ready}]
set engine_outputs [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_data* eng*_wake_valid eng*_wake_ctx*}]
set_input_delay {*}$outside -max 336 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 336 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# Coprocessors
set coprocessor_inputs [get_ports {cop_*_req_ready cop_*_rsp_valid cop_*_rsp_data*}]
set coprocessor_outputs [get_ports {cop_*_req_valid cop_*_req_data* cop_*_rsp_ready}]
set_input_delay {*}$outside -max 420 $coprocessor_inputs
set_input_delay {*}$outside -min 0 $coprocessor_inputs
set_output_delay {*}$outside -max 420 $coprocessor_outputs
set_output_delay {*}$outside -min 0 $coprocessor_outputs

# Descriptor buses
set descriptor_inputs [get_ports {desc_n_in* desc_s_in*}]
set descriptor_outputs [get_ports {desc_n_out* desc_s_out*}]
set_input_delay {*}$outside -max 378 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 378 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 420 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 420 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
