source flow/open.tcl
source flow/settings/$design/cts.tcl

read_timing_corners {SS FF}
read_db $out/4_cts.odb
set_parasitics
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set reports $out/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Slews are repaired with a margin here, since routed wires came out longer than the global routes.
estimate_parasitics -global_routing
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# FILL
# Fill goes in ahead of detailed routing, so the router sees the decap cells' metal.
filler_placement $fill_cells
global_connect
check_supplies
utl::info FLW 60 "placement violations: [check_placement -verbose]"

# REPORTS
estimate_parasitics -global_routing
check_unconstrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_hold_paths.rpt
report_tns -digits 1 > $reports/grt_slack.rpt
report_wns -digits 1 >> $reports/grt_slack.rpt
report_worst_slack -max -digits 1 >> $reports/grt_slack.rpt
report_worst_slack -min -digits 1 >> $reports/grt_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_clock_skew -digits 1 > $reports/grt_skew.rpt
report_stage global_route
write_guides $out/route.guide
write_db $out/5_1_grt.odb
