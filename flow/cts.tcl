source flow/open.tcl
source flow/settings/$design/cts.tcl

read_timing_corners {SS FF}
read_db $out/3_place.odb
set_parasitics
set ::scan_enable_free 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. Their clock
# pins come off the net for the build and go on the nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
utl::info FLW 50 "[expr {[llength $sram_clock_pins] / 2}] SRAM clock pins held off the tree"

# PARTITION CLOCK PINS
# The partitions' pins go on a trunk of their own after the build.
set partition_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $macro_names} continue
    set iterm [$inst findITerm clk]
    lappend partition_clock_pins $iterm
    $iterm disconnect
}

# TOP CLOCK REGIONS
# Where partitions stand, the top's registers get a tree for each region round them, built below a tap buffer.
set clock_tree_nets {}
if {[llength $partition_clock_pins]} {
    source flow/clock_regions.tcl
}

# CLOCK TREE
set tree_nets [expr {[llength $clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets {*}$tree_nets

# Leaves below a net are the tree's buffer outputs that drive anything other than another tree buffer. The tree's
# buffers are known by their masters.
proc tree_leaves {net} {
    set leaves {}
    set other_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::cts_buffers} {
            set other_sinks 1
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend leaves {*}[tree_leaves [$term getNet]]
            }
        }
    }
    if {$other_sinks || ![llength $leaves]} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each SRAM gets a twin of the nearest leaf buffer, fed from the same net, so that its clock pins see the leaf's
# latency without loading the leaf. On one leaf with 20 flops they took the leaf's slew to 100 ps.
set sram_pins {}
foreach {iterm net} $sram_clock_pins {
    dict lappend sram_pins [[$iterm getInst] getName] [list $iterm $net]
}
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $sram_pins {
    lassign [lindex $pins 0] iterm net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    set best_distance inf
    foreach leaf [tree_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $cts_buffers} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        set target $net
    } else {
        set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
        set twin [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$suffix]
        set target [odb::dbNet_create $block clknet_sram_$suffix]
        $target setSigType CLOCK
        [$twin findITerm A] connect [[$best findITerm A] getNet]
        [$twin findITerm Y] connect $target
        $twin setLocation [expr {int($x - 2 * $dbu)}] [expr {int($y)}]
        $twin setPlacementStatus PLACED
    }
    foreach pin $pins {
        [lindex $pin 0] connect $target
    }
    utl::info FLW 51 "$name clock pins on [$target getName]"
}

if {[llength $partition_clock_pins]} {
    set_propagated_clock [all_clocks]
    source flow/clock_trunk.tcl
}

# PROPAGATED CLOCKS
# The SDC is read again once the tree stands, so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
set reports $out/reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# TIMING REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect
check_supplies
utl::info FLW 52 "placement violations: [check_placement -verbose]"

# REPORTS
estimate_parasitics -placement
check_unconstrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.rpt
report_tns -digits 1 > $reports/cts_slack.rpt
report_wns -digits 1 >> $reports/cts_slack.rpt
report_worst_slack -max -digits 1 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_stage cts
write_db $out/4_cts.odb
