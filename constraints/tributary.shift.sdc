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
# The register files have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing views are written without a driving cell, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# SCAN
# The tester owns 3 ns of the shift period at the top's pins and the top's own wiring up to 0.5 ns more.
# scan_en reaches every scan flop and clock gate in what remains, and the capture cycle after it is timed too.
set_input_delay {*}$outside -max 3500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The capture cycle keeps the functional budgets, since the top's registers launch and take them alike.
set_input_delay {*}$outside -max 400 [get_ports {samples_in* csr_write csr_waddr* csr_wdata* csr_read csr_raddr* sweep_start rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {samples_in* csr_write csr_waddr* csr_wdata* csr_read csr_raddr* sweep_start rst_n}]
set_input_delay {*}$outside -max 240 [get_ports partner_in*]
set_input_delay {*}$outside -min 0 [get_ports partner_in*]
set_output_delay {*}$outside -max 400 [get_ports {samples_out* csr_rdata* sweep_done}]
set_output_delay {*}$outside -min 0 [get_ports {samples_out* csr_rdata* sweep_done}]
set_output_delay {*}$outside -max 713 [get_ports partner_out*]
set_output_delay {*}$outside -min 0 [get_ports partner_out*]
