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
# so that placement and repair build and size the enable's fanout and the shift paths get hold repair.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set scan_enable_delay 300
} else {
    set_case_analysis 0 [get_ports scan_en]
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

# SAMPLES
# The top's input registers launch the samples, from the west column or across the X partitions for Y, and its
# output registers take them, in the east column or across the Y partitions for X.
set_input_delay {*}$outside -max 400 [get_ports samples_in*]
set_input_delay {*}$outside -min 0 [get_ports samples_in*]
set_output_delay {*}$outside -max 400 [get_ports samples_out*]
set_output_delay {*}$outside -min 0 [get_ports samples_out*]

# PARTNER EXCHANGE
# The partner launches partner_out from a register at its edge and the wire crosses the horizontal channel.
# Of the period less uncertainty, 200 ps are the partner's clock-to-output and 40 ps the crossing, and partner_in
# gets the rest up to its register.
set_input_delay {*}$outside -max 240 [get_ports partner_in*]
set_input_delay {*}$outside -min 0 [get_ports partner_in*]
set_output_delay {*}$outside -max 713 [get_ports partner_out*]
set_output_delay {*}$outside -min 0 [get_ports partner_out*]

# REGISTERS AND SWEEP
set_input_delay {*}$outside -max 400 [get_ports {csr_write csr_waddr* csr_wdata* csr_read csr_raddr* sweep_start}]
set_input_delay {*}$outside -min 0 [get_ports {csr_write csr_waddr* csr_wdata* csr_read csr_raddr* sweep_start}]
set_output_delay {*}$outside -max 400 [get_ports {csr_rdata* sweep_done}]
set_output_delay {*}$outside -min 0 [get_ports {csr_rdata* sweep_done}]

# RESET
# rst_n comes from the top's second reset stage in the north band, about 100 um of channel away, and is
# registered at the partition's edge like any other input.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# The chains are wired straight to the top's scan pins. They carry nothing in this mode, and 300 ps each side
# keep the first and last flop of a chain near the east edge.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {[info exists scan_enable_delay]} {
    set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
