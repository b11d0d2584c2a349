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
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]
set reports $out/reports

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# REPAIR OF THE NEW LOGIC
# The copied cones come unbuffered from synthesis: the ring's enable drove 417 loads and one inverter 195, and
# the global route timed the ring's paths at -6.9 ns. Only the nets without wires, those that the ECO made or gave
# other pins, are open to the repair.
set handle [open $reports/eco1_new_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set new_cells $name 1
}
close $handle
set old_masters {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set old_masters [$inst getName] [$inst getMaster]
    }
}
set signatures {}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/eco1_repair.rpt
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
report_worst_slack -max -digits 1 >> $reports/eco1_repair.rpt
foreach net $held {
    $net setDoNotTouch 0
}

# An old cell that the repair resized takes its old size back: its wires would no longer reach its pins. The routed
# ECO sizes old cells where they fit, and reroutes their nets.
set restored 0
set locked {}
dict for {name master} $old_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 124 "the repair removed the old cell $name"
    }
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 125 "repair of the new logic: $restored old cells given their old size back"

set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
}
if {$rewired} {
    utl::error FLW 123 "the repair changed $rewired nets that it was to leave alone"
}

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_grt_electrical.rpt
report_stage eco1_grt
write_db $out/5_1_grt.odb
