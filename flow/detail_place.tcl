source flow/open.tcl

read_timing SS
read_db $out/3_1_place_gp.odb
set_parasitics
set ::scan_enable_free 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR AND VT MIX
# The first pass may use SLVT anywhere. The share is then cut back where slack allows, and the second pass
# mends what that costs without SLVT.
repair_timing -setup -repair_tns 100
limit_slvt $slvt_share $slvt_margin
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_supplies
utl::info FLW 40 "placement violations: [check_placement -verbose]"

# REPORTS
estimate_parasitics -placement
check_unconstrained
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/place_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold_paths.rpt
report_tns -digits 1 > $reports/place_slack.rpt
report_wns -digits 1 >> $reports/place_slack.rpt
report_worst_slack -max -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_stage place
write_db $out/3_place.odb
