source flow/open.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/eco.tcl

# TT is loaded for the clock pins' slew, whose limit is set at that corner.
read_timing_corners {SS TT FF}
read_db $out/5_2_route.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
foreach corner {SS TT FF} {
    read_spef -corner $corner $out/5_2_route.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/reports
set block [ord::get_db_block]

# NETS BEFORE THE ECO
# Only the nets whose pins change lose their wires and are routed again.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
    return $name
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
            [footprint [$inst getMaster]]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}
set footprints {}
foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [footprint [$inst getMaster]]
}

# TRUNK BALANCE
# Balanced at the clock tree on placement estimates, the routed top had its east region 40 to 60 ps behind the
# west column and the channels at every corner, and its port registers spread over 100 ps at SS. The trunk's
# groups are measured again on the extracted parasitics, and the early ones take more delay stages. The global
# router takes only nets changed after its incremental start, so the stages go in after it. The Vt swaps follow
# the balance, so that they answer the clock that sign-off sees, and stay outside the router's incremental
# session, as they were before the balance moved ahead of them.
# The reduced revision keeps the base's placement and clock tree. Its trunk and leaves are left as they are, and
# an old cell is resized only where the new size fits in its place.
set_dont_use $dont_use_cells
report_worst_slack -max -digits 1 > $reports/eco_slack.rpt
remove_fillers
set keep_layout [expr {[info exists ::env(KEEP_LAYOUT)] && $::env(KEEP_LAYOUT)}]
if {[$block findInst clk_trunk_stage_0] ne "NULL" && !$keep_layout} {
    global_route -start_incremental
    source flow/clock_balance.tcl
    set handle [open $partition_latency_file]
    set partition_latency [string trim [read $handle]]
    close $handle
    balance_groups [trunk_groups] extracted
    global_connect
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_delay_* [$inst getName]] && ![$inst isDoNotTouch]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    global_route -end_incremental
    report_worst_slack -max -digits 1 >> $reports/eco_slack.rpt
}

# SETUP BY VT SWAP
# Each round takes the cells on the failing paths one flavour faster, RVT to LVT and LVT to SLVT. The flavours
# share a footprint, so no cell moves and no wire changes. repair_timing's own swap stops in the router's
# callback here (signal 11 in GlobalRouter::addDirtyNet), so the swaps are made on the database.
proc faster_master {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        set name [$master getName]
        if {[string match *$from $name]} {
            return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        }
    }
    return NULL
}

set total 0
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $eco_paths -slack_max $eco_setup_margin]
    if {![llength $paths]} break
    set swapped {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
            set master [faster_master [$inst getMaster]]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                dict set swapped [$inst getName] 1
            }
        }
    }
    incr total [dict size $swapped]
    utl::info FLW 82 [format "round %d: %d paths under %.1f ps, %d cells swapped, worst %.1f ps" $round [llength $paths] \
        $eco_setup_margin [dict size $swapped] [sta::worst_slack -max]]
    if {![dict size $swapped]} break
}
utl::info FLW 83 "$total cells swapped"
report_worst_slack -max -digits 1 >> $reports/eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_slack.rpt

# BUFFER ECO
# Slew, capacitance, clock pin slew and hold are mended with new and resized cells. Old cells keep their
# places.
# HELD_CELLS may name the cells of a start database whose places the sign-off keeps, as for a functional ECO:
# those keep the masters that they have here unless a new one fits in place.
set held_masters {}
if {[info exists ::env(HELD_CELLS)]} {
    set handle [open $::env(HELD_CELLS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set held_masters $name [[$inst getMaster] getName]
        }
    }
    close $handle
    if {![dict size $held_masters]} {
        utl::error FLW 99 "no cell of $::env(HELD_CELLS) is in the database"
    }
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# A net over its slew limit gives its far half of loads to a copy of its driver, placed among them and fed from
# the same net. Clock leaves so keep their latency, and a net of many loads, which repair_design leaves alone at
# FF, halves its load. A long net of few loads is left to repair_design, since the copy would stand at the far end
# of its input net.
proc pin_slew_ps {pin corner} {
    utl::redirectStringBegin
    report_slews $pin -scenes $corner
    set text [utl::redirectStringEnd]
    set values [regexp -all -inline {\d+\.\d+} [lindex [split [string trim $text] \n] end]]
    if {![llength $values]} {
        utl::error FLW 84 "no slew read for $pin"
    }
    return [tcl::mathfunc::max {*}$values]
}

proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::cts_buffers} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::cts_buffers} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            lappend leaves $net $sinks
        }
    }
    return $leaves
}

proc split_net {net sinks} {
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    set places {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend places [list $iterm $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -integer -index $axis $places]
    set half [expr {[llength $places] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low [lrange $places 0 [expr {$half - 1}]]
    set high [lrange $places $half end]
    set low_middle [lindex $low [expr {[llength $low] / 2}] $axis]
    set high_middle [lindex $high [expr {[llength $high] / 2}] $axis]
    set moved [expr {abs($low_middle - $driver_at) > abs($high_middle - $driver_at) ? $low : $high}]

    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach place $moved {
        lassign $place iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 85 "net [$net getName]: [llength $moved] of [llength $sinks] sinks moved to $name"
}

set split 0
foreach {net sinks} [expr {$keep_layout ? {} : [clock_leaves]}] {
    set worst 0
    foreach iterm $sinks {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [pin_slew_ps [get_pins $pin] TT])}]
    }
    if {$worst > $eco_clock_slew_limit} {
        utl::info FLW 86 [format "leaf %s: %.1f ps at TT" [$net getName] $worst]
        split_net $net $sinks
        incr split
    }
}
utl::info FLW 87 "$split clock leaves split"

# With HELD_CELLS the sign-off keeps the release's tree, so no leaf is split. A leaf over the limit at TT gives the
# flops that are not held, farthest from its driver first, to the nearest other leaf as deep in the tree whose
# driver lies within 30 um of the flop and whose worst slew is 10 ps under the limit, at most four to each, until
# half of them have gone. Both nets are then routed again with the others whose pins changed.
proc leaf_worst_ps {sinks} {
    set worst 0
    foreach iterm $sinks {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [pin_slew_ps [get_pins $pin] TT])}]
    }
    return $worst
}

# Buffers from the clock's root to a net, so that a flop moves only to a leaf as deep as its own.
proc clock_depth {net} {
    set depth 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
           [[[$driver getInst] getMaster] getName] in $::cts_buffers} {
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $depth
}

proc give_new_sinks {held_masters limit} {
    set leaves [clock_leaves]
    set worst {}
    set places {}
    set depths {}
    foreach {net sinks} $leaves {
        dict set worst $net [leaf_worst_ps $sinks]
        dict set places $net [[[$net getFirstOutput] getInst] getLocation]
        dict set depths $net [clock_depth $net]
    }
    set reach [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set taken {}
    set moved 0
    foreach {net sinks} $leaves {
        if {[dict get $worst $net] <= $limit} continue
        lassign [dict get $places $net] driver_x driver_y
        set free {}
        foreach iterm $sinks {
            set inst [$iterm getInst]
            if {[dict exists $held_masters [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend free [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
        }
        set given 0
        foreach entry [lsort -integer -decreasing -index 1 $free] {
            if {$given >= [llength $free] / 2} break
            lassign $entry iterm distance x y
            set best NULL
            set best_distance $reach
            dict for {other place} $places {
                if {$other eq $net || [dict get $depths $other] != [dict get $depths $net] ||
                    [dict get $worst $other] > $limit - 10 ||
                    ([dict exists $taken $other] && [dict get $taken $other] >= 4)} continue
                lassign $place other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq "NULL"} continue
            $iterm disconnect
            $iterm connect $best
            dict incr taken $best
            incr given
            incr moved
            utl::info FLW 102 "[[$iterm getInst] getName] moved from leaf [$net getName] to [$best getName]"
        }
        utl::info FLW 103 [format "leaf %s: %.1f ps at TT, %d of its %d flops that are not held moved" \
            [$net getName] [dict get $worst $net] $given [llength $free]]
    }
    return $moved
}

if {[dict size $held_masters]} {
    utl::info FLW 104 "[give_new_sinks $held_masters $eco_clock_slew_limit] flops moved to other clock leaves"
}

set_max_transition $eco_max_slew [current_design]
set nets {}
foreach corner {SS TT FF} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scenes $corner
    set text [utl::redirectStringEnd]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            utl::warn FLW 92 "port $pin is over the slew limit"
            continue
        }
        set iterm [sta::sta_to_db_pin $found]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 95 "slew violation on $pin, which is no cell pin on a net"
        }
        dict set nets [[$iterm getNet] getName] 1
    }
}
# A net that cannot be split takes the next stronger drive of its driver. On the top, 2-load write-data nets
# into the partitions, driven by INVx2, were left 4 ps over the limit at SS.
proc drive_strength {name} {
    if {![regexp {^(.+)x(p?)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base fraction digits fast flavour]} {
        return {}
    }
    set strength [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
    return [list $base $fast $flavour $strength]
}

proc stronger_master {master} {
    set own [drive_strength [$master getName]]
    if {![llength $own]} {
        return NULL
    }
    lassign $own base fast flavour strength
    set best NULL
    set best_strength inf
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set other [drive_strength [$candidate getName]]
            if {![llength $other]} continue
            lassign $other other_base other_fast other_flavour other_strength
            if {$other_base ne $base || $other_fast ne $fast || $other_flavour ne $flavour} continue
            if {$other_strength > $strength && $other_strength < $best_strength} {
                set best $candidate
                set best_strength $other_strength
            }
        }
    }
    return $best
}

proc fits_in_place {inst master} {
    set block [ord::get_db_block]
    set x0 [[$inst getBBox] xMin]
    set y0 [[$inst getBBox] yMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    if {$x1 > [[$block getCoreArea] xMax]} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![dict exists $::footprints [$other getName]]} continue
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

set split 0
set upsized 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::warn FLW 96 "net $name is over the slew limit and driven by a port"
        continue
    }
    set pins [lmap mterm [[[$driver getInst] getMaster] getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }]
    if {[lsort $pins] ne {A Y} || [llength $loads] < $eco_split_min_loads} {
        set stronger [stronger_master [[$driver getInst] getMaster]]
        if {$stronger eq "NULL"} {
            utl::warn FLW 93 "net $name is over the slew limit and cannot be split or upsized"
        } elseif {$keep_layout && ![fits_in_place [$driver getInst] $stronger]} {
            utl::warn FLW 98 "net $name is over the slew limit, and [$stronger getName] has no room in place of\
                [[$driver getInst] getName]"
        } else {
            utl::info FLW 97 "net $name: driver [[$driver getInst] getName] upsized to [$stronger getName]"
            [$driver getInst] swapMaster $stronger
            incr upsized
        }
        continue
    }
    split_net $net $loads
    incr split
}
utl::info FLW 94 "$split nets split and $upsized drivers upsized for slew"

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal

# A held cell that the repair resized beyond its place takes its master back and is not touched again, and the
# repair runs once more. Whatever a third round still resizes so goes back without repair.
proc revert_unfit {held_masters} {
    set block [ord::get_db_block]
    set reverted 0
    dict for {name master} $held_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master || [fits_in_place $inst [$inst getMaster]]} {
            continue
        }
        utl::info FLW 100 "$name: [[$inst getMaster] getName] has no room in place, $master again"
        $inst swapMaster [[ord::get_db] findMaster $master]
        set_dont_touch [get_cells $name]
        incr reverted
    }
    return $reverted
}

if {[dict size $held_masters]} {
    for {set round 0} {$round < 3} {incr round} {
        set reverted [revert_unfit $held_masters]
        utl::info FLW 101 "round $round: $reverted held cells took their masters back"
        if {!$reverted} break
        if {$round < 2} {
            repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
            repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
        }
    }
}

# Old cells stay where they are, new and resized cells are legalized round them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints $name] &&
        ([dict get $footprints $name] eq [footprint [$inst getMaster]] ||
        ($keep_layout && [fits_in_place $inst [$inst getMaster]]))} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_supplies
utl::info FLW 88 "placement violations: [check_placement -verbose]"

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 89 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 90 "nets are left unrouted after the ECO"
}
set handle [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers} {
    utl::error FLW 91 "$markers router violations after the ECO"
}

# RESULT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_slack.rpt
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
utl::info FLW 80 [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_limit * $cells} {
    utl::error FLW 81 "the swaps took SLVT over [expr {100 * $slvt_limit}]% of the cells"
}
report_stage eco
write_db $out/5_3_eco.odb
