source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# SCAN ENABLE
# Shift is off in this mode, so scan_en is held at 0. The flow sets ::scan_enable_free to time it instead,
# so that placement and repair build and size the enable's fanout and the shift paths get hold repair. Its setup
# here has no function: scan_en switches only for shift, at 100 MHz, where mode shift times it. So it takes no
# outside delay: at 300 ps, the enable's 400 um run from the south edge under the east column to the west column
# missed by 212 ps at placement and drew repair away from real paths.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set scan_enable_delay 0
} else {
    set_case_analysis 0 [get_ports scan_en]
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

# SAMPLES
set_input_delay {*}$outside -max 612 [get_ports sample_in_*]
set_input_delay {*}$outside -min 0 [get_ports sample_in_*]
set_output_delay {*}$outside -max 376 [get_ports sample_out_*]
set_output_delay {*}$outside -min 0 [get_ports sample_out_*]

# CONFIGURATION LINK
set_input_delay {*}$outside -max 470 [get_ports {cfg_req_valid cfg_req_data* cfg_rsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req_valid cfg_req_data* cfg_rsp_ready}]
set_output_delay {*}$outside -max 470 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data*}]

# RESET
# rst_n comes from the same firmware side as the configuration link, enters beside it on the north edge and is
# registered beside its pin, so it takes the link's budget.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# The partitions' chains run straight to the south pins. They carry nothing in this mode, and 300 ps each side
# leave the longest of those wires, about 250 um, a cycle with room.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists scan_enable_delay]} {
    set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
