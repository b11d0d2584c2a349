# Balancing of the trunk's groups, at the clock tree on placement estimates and again in the routed ECO on the
# extracted parasitics. A group is a partition branch or a region's tap: its root instance, its kind and the
# clock pins that stand for its arrival.
# Input: trunk_stage_delay, trunk_rounds, trunk_max_stages, trunk_tolerance, partition_latency.

proc create_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# The late arrival of the rising clock at a pin, in ps.
proc clock_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set latest -inf
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

proc group_arrival {group} {
    lassign $group root kind pins
    if {![llength $pins]} {
        utl::error FLW 54 "no clock pins found below [$root getName]"
    }
    set arrivals [lmap name $pins {clock_arrival $name}]
    if {$kind eq "partitions"} {
        return [expr {[tcl::mathfunc::max {*}$arrivals] + $::partition_latency}]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc measure_groups {groups parasitics} {
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {name group} $groups {
        dict set arrivals $name [group_arrival $group]
    }
    return $arrivals
}

proc delay_stage_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_trunk_delay_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# A stage goes in right after the root, so that the trunk's long legs keep their wires and their parasitics. It
# is a copy of the root and takes over its load: a BUFx4 stage there added 39 ps ahead of the partitions' clk
# pins, against 25 ps elsewhere.
proc add_delay_stage {root} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root_output [$root findITerm Y]
    set load_net [$root_output getNet]
    lassign [$root getLocation] x y
    set index [delay_stage_count]
    while {[$block findInst clk_trunk_delay_$index] ne "NULL"} {
        incr index
    }
    set feed [odb::dbNet_create $block clk_trunk_delay_${index}_in]
    $feed setSigType CLOCK
    # A built trunk is dont_touch.
    set held [$root isDoNotTouch]
    $root setDoNotTouch 0
    $root_output disconnect
    $root_output connect $feed
    $root setDoNotTouch $held
    set stage [odb::dbInst_create $block [$root getMaster] clk_trunk_delay_$index]
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $load_net
    $stage setLocation [expr {int($x + 2.0 * $dbu)}] [expr {int($y + 0.27 * $dbu * ($index % 8))}]
    $stage setPlacementStatus PLACED
}

# Each round gives every early group the whole number of stages nearest its deficit to the latest group's first
# arrival, at the delay that a stage was last seen to add to that group, so the groups end within half a stage of
# that target. The target stays fixed, so that an overshoot is not chased.
proc balance_groups {groups parasitics} {
    set stage_delay {}
    dict for {name group} $groups {
        dict set stage_delay $name $::trunk_stage_delay
    }
    set added_stages 0
    set arrivals [measure_groups $groups $parasitics]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    for {set round 0} {$round < $::trunk_rounds} {incr round} {
        utl::info FLW 55 "trunk round $round ($parasitics): [join [lmap {name arrival} $arrivals \
            {format "%s %.1f" $name $arrival}] {, }] ps"
        set added {}
        dict for {name arrival} $arrivals {
            set count [expr {int(round(($latest - $arrival) / [dict get $stage_delay $name]))}]
            for {set index 0} {$index < $count && [delay_stage_count] < $::trunk_max_stages} {incr index} {
                add_delay_stage [lindex [dict get $groups $name] 0]
                incr added_stages
            }
            if {$count > 0} {
                dict set added $name $count
            }
        }
        if {![dict size $added]} break
        set before $arrivals
        set arrivals [measure_groups $groups $parasitics]
        dict for {name count} $added {
            set seen [expr {([dict get $arrivals $name] - [dict get $before $name]) / $count}]
            if {$seen > 1.0} {
                dict set stage_delay $name $seen
            }
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 55 "trunk balanced ($parasitics): [join [lmap {name arrival} $arrivals \
        {format "%s %.1f" $name $arrival}] {, }] ps, $added_stages stages added"
    if {$latest - $earliest > $::trunk_tolerance} {
        utl::warn FLW 56 [format "trunk left %.1f ps apart after %d delay stages" [expr {$latest - $earliest}] \
            [delay_stage_count]]
    }
    return $added_stages
}

# GROUPS OF A BUILT TRUNK
# The branches' partition clock pins, and a sample of the registers below each tap, found through the tree's
# buffers and clock gates.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output {Y GCLK} {
            set term [$inst findITerm $output]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$term getNet]]
            }
        }
    }
    return $sinks
}

# The partitions' clk pins below a branch, through its delay stages.
proc partition_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match clk_trunk_delay_* [$inst getName]]} {
            lappend pins {*}[partition_pins [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc trunk_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clk_trunk_* $name]} continue
        set output [[$inst findITerm Y] getNet]
        if {[regexp {^clk_trunk_branch_(.+)$} $name -> column]} {
            dict set groups partitions_$column [list $inst partitions [partition_pins $output]]
        } elseif {[regexp {^clk_trunk_tap_(.+)$} $name -> region]} {
            set sinks [tree_sinks $output]
            set step [expr {max(1, [llength $sinks] / 150)}]
            set pins {}
            for {set index 0} {$index < [llength $sinks]} {incr index $step} {
                lappend pins [lindex $sinks $index]
            }
            dict set groups $region [list $inst registers $pins]
        }
    }
    return $groups
}
