source flow/open.tcl
source flow/scan.tcl

read_timing SS
read_db $out/2_2_pdn.odb
set_parasitics
set ::scan_enable_free 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the timing-driven placer and repair buffer by distance.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_first_port $scan_order

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer_cell
global_connect
check_supplies

# VT MIX
estimate_parasitics -placement
limit_slvt $slvt_share $slvt_margin

# Legal already, so that the floorplan check can hold this database to the keep-outs.
detailed_placement
estimate_parasitics -placement
check_unconstrained
report_stage global_place
write_db $out/3_1_place_gp.odb
