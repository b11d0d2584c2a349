source /opt/signoff/sdc.tcl

# CLOCK
# Scan shift runs clk at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The averaging SRAMs have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# Timing views are written without a driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# SCAN
# The tester owns 3 ns of the shift period at the pins. scan_en reaches every scan flop and clock gate of the
# top and the partitions in what remains, and the capture cycle after it is timed too.
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The capture cycle keeps the functional budgets.
set_input_delay {*}$outside -max 612 [get_ports sample_in_*]
set_input_delay {*}$outside -min 0 [get_ports sample_in_*]
set_output_delay {*}$outside -max 376 [get_ports sample_out_*]
set_output_delay {*}$outside -min 0 [get_ports sample_out_*]
set_input_delay {*}$outside -max 470 [get_ports {cfg_req_valid cfg_req_data* cfg_rsp_ready rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req_valid cfg_req_data* cfg_rsp_ready rst_n}]
set_output_delay {*}$outside -max 470 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data*}]
