# SLEW ECO OF THE ECO1 REVISIONS
# The routed ECO (flow/eco.tcl) splits a net over its slew limit by giving its far loads to a copy of its driver,
# fed from the driver's own input, and reads no slew after that. On the base eco1 revision with the mends, two such
# copies on the scan enable's tree fell on one net, which fed 38 flops' SE and eight buffers from a BUFx5; with the
# copies it read 342 ps at SS in sign-off, 22 ps over the limit of 320, at 14 pins, and a BUFx8 would have met it
# but has no room in place. This step ends the eco1 revisions' final stage. It reads the final database and its
# extraction, and a net over the slew limit at SS, TT or FF gives the farther half of its loads, by distance from
# its driver, to a new buffer of the driver's master placed at their centre and fed from the net itself. The new
# buffers are legalized round cells that stay where they are, the two nets of each are routed again, and the final
# database, DEF, netlists and SPEF are written again. Slew is then read on the new extraction and must be within
# the limit. The limit is the cells' Liberty limit of 320 ps, which sign-off reads on the same extraction (342.27 ps
# there and here at place12046/A): the routed ECO's own, eco_max_slew, 5% under it, would take in nets that it left
# between the two, tie cells and inverters among them. A net over the limit that is driven by a port or by no
# buffer, or that has too few loads to split, stops the stage. With no net over the limit the stage writes nothing.
source flow/open.tcl
source flow/settings/$design/eco.tcl

read_timing_corners {SS TT FF}
read_db $out/6_final.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/reports
set block [ord::get_db_block]

proc read_final_spef {} {
    global out
    foreach corner {SS TT FF} {
        read_spef -corner $corner $out/6_final.spef
    }
}

# The nets whose pins are over the limit at any corner.
proc nets_over_limit {} {
    set names {}
    foreach corner {SS TT FF} {
        utl::redirectStringBegin
        report_check_types -max_slew -violators -scenes $corner
        set text [utl::redirectStringEnd]
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 130 "slew over the limit at $pin, which is no cell pin on a net"
            }
            dict set names [[$iterm getNet] getName] 1
        }
    }
    return [dict keys $names]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

read_final_spef
set over [nets_over_limit]
utl::info FLW 131 "[llength $over] nets over the slew limit on the final database: [join $over {, }]"
if {![llength $over]} {
    # A script that OpenROAD runs is no procedure, so the stage ends here by exit, not return.
    utl::info FLW 149 "no net over the slew limit: the final products stand as flow/final.tcl wrote them"
    exit 0
}

remove_fillers
global_route -start_incremental
set held [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
set changed {}
set buffers {}
foreach name $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 132 "net $name is over the slew limit and driven by a port"
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
        utl::error FLW 141 "net $name is over the slew limit and its driver [$master getName] is no buffer"
    }
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
    }
    if {[llength $loads] < $eco_split_min_loads} {
        utl::error FLW 133 "net $name is over the slew limit with [llength $loads] loads, too few to split"
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set microns [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $far] / $microns}] [expr {double($sum_y) / [llength $far] / $microns}]]
    set buffer_name "[[$driver getInst] getName]_slew"
    insert_buffer -buffer_cell [$master getName] -load_pins [lmap load $far {pin_name [lindex $load 1]}] \
        -location $location -buffer_name $buffer_name -net_name ${name}_slew
    # insert_buffer may append a number to the names that it is given: the buffer is the far loads' new driver.
    set new_driver [[[lindex $far 0 1] getNet] getFirstOutput]
    if {$new_driver eq "NULL" || [[$new_driver getInst] getMaster] ne $master || [$new_driver getNet] eq $net} {
        utl::error FLW 134 "no new buffer drives the far loads of $name after insert_buffer"
    }
    set buffer [$new_driver getInst]
    lappend buffers $buffer
    lappend changed $net [[$buffer findITerm Y] getNet]
    utl::info FLW 135 "net $name: [llength $far] of [llength $loads] loads moved to [$buffer getName] ([$master getName])\
        at [format {%.3f %.3f} {*}$location] um"
}

# Only the new buffers move.
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_supplies
utl::info FLW 136 "placement violations: [check_placement -verbose]"

foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
detailed_route -output_drc $reports/slew_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 137 "nets are left unrouted after the slew ECO"
}
set handle [open $reports/slew_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers} {
    utl::error FLW 138 "$markers router violations after the slew ECO"
}

# The final products again, as flow/final.tcl writes them.
global_connect
check_supplies
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef

read_final_spef
set over [nets_over_limit]
if {[llength $over]} {
    utl::error FLW 139 "[llength $over] nets still over the slew limit after the slew ECO: [join $over {, }]"
}
utl::info FLW 140 "[llength $buffers] buffers added, every net within the slew limit at SS, TT and FF"
report_stage final 0
