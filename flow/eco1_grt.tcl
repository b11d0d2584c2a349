source flow/open.tcl
source flow/settings/$design/cts.tcl

# The functional ECO's cells are placed and its changed nets have lost their wires (flow/eco_logic.py). The
# clock nets are found from the SDC, so that they keep their own layers.
read_timing SS
read_db $out/5_0_logic.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $out/reports

# FILL
filler_placement $fill_cells
global_connect
check_supplies
set violations [check_placement -verbose]
utl::info FLW 120 "placement violations: $violations"

# GLOBAL ROUTE
# As for the reduced revision, the router takes only the nets without wires and routes them round the wires that
# stay.
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unwired $net
}
utl::info FLW 121 "[llength $unwired] nets to route"
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_eco1.rpt \
    -verbose
set unrouted 0
foreach net $unwired {
    if {![llength [$net getGuides]]} {
        incr unrouted
    }
}
if {$unrouted} {
    utl::error FLW 122 "$unrouted of the changed nets have no route guides"
}

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/eco1_grt_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco1_grt_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/eco1_grt_worst_paths.rpt
report_stage eco1_grt
write_db $out/5_1_grt.odb
