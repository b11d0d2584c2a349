# TRUNK
# Each partition carries a deep tree of its own, so its clk pin hangs on a trunk of the top's: from the clk port
# up the vertical channel to the horizontal channel, and along it to one branch buffer between each column's two
# partitions, whose clk pins face each other there. Legs of the trunk go on from the same crossing to the taps of
# the top's own regions (clock_regions.tcl), with a repeater every leg_pitch. Delay stages then go in ahead of
# whichever branch or tap is early, in whole stages, so that the partitions' registers and each region's registers
# meet within half a stage; more than trunk_tolerance apart is reported.
# Input: partition_clock_pins, clock_taps, region_sinks, trunk_buffer, trunk_delay_buffer, trunk_stage_delay,
# trunk_rounds, leg_pitch, trunk_max_stages, trunk_tolerance, partition_latency_file.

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

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder repeats the clk port's long net to the taps. Once a tap hangs on its leg, repeaters that drive
# nothing any more go, back towards the port.
proc remove_idle_buffers {net} {
    if {[$net getBTerms] ne "" && [llength [$net getBTerms]]} return
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL" || [[$driver getMaster] getName] ni $::cts_buffers} return
    set feed [[$driver findITerm A] getNet]
    utl::info FLW 60 "removed idle clock repeater [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$feed ne "NULL"} {
        remove_idle_buffers $feed
    }
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]

# BRANCHES
# Pins within a partition's width of each other form one column's branch.
set columns {}
foreach iterm $partition_clock_pins {
    lassign [pin_centre $iterm] x y
    set found 0
    dict for {column members} $columns {
        if {abs([lindex $members 0 1] - $x) < 20 * $dbu} {
            dict lappend columns $column [list $iterm $x $y]
            set found 1
            break
        }
    }
    if {!$found} {
        dict set columns [dict size $columns] [list [list $iterm $x $y]]
    }
}
set branch_y 0
dict for {column members} $columns {
    set branch_y [expr {$branch_y + [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
}
set branch_y [expr {$branch_y / [dict size $columns]}]

# The port drives the first stage right beside it, so that the trunk's long wire never loads the port.
set first_stage [create_clock_buffer clk_trunk_stage_0 $trunk_buffer $port_net $port_x [expr {$port_y + 2.0 * $dbu}]]
# At the crossing each branch and leg has a buffer of its own: one buffer there drove all six with 52 fF, 62 ps
# and a 66 ps slew.
proc crossing_feed {name} {
    return [create_clock_buffer clk_trunk_crossing_$name $::trunk_buffer $::first_stage $::port_x $::branch_y]
}

# Each group is a branch or a tap: its root instance, and how its registers' arrival is measured.
set groups {}
dict for {column members} $columns {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set branch [create_clock_buffer clk_trunk_branch_$column $trunk_buffer [crossing_feed partitions_$column] \
        $x $branch_y]
    set pins {}
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm connect $branch
        lappend pins [pin_name $iterm]
    }
    dict set groups partitions_$column [list [$block findInst clk_trunk_branch_$column] partitions $pins]
}

# Legs run along the longer direction first, the horizontal channel for the columns and the vertical channel for
# the north band.
dict for {region tap} $clock_taps {
    lassign [$tap getLocation] tap_x tap_y
    set dx [expr {$tap_x - $port_x}]
    set dy [expr {$tap_y - $branch_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set repeaters [expr {int(ceil($length / ($leg_pitch * $dbu))) - 1}]
    set input [crossing_feed $region]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / ($repeaters + 1)}]
        if {abs($dx) >= abs($dy)} {
            set first [expr {min($along, abs($dx))}]
            set x [expr {$port_x + ($dx < 0 ? -$first : $first)}]
            set rest [expr {$along - $first}]
            set y [expr {$branch_y + ($dy < 0 ? -$rest : $rest)}]
        } else {
            set first [expr {min($along, abs($dy))}]
            set y [expr {$branch_y + ($dy < 0 ? -$first : $first)}]
            set rest [expr {$along - $first}]
            set x [expr {$port_x + ($dx < 0 ? -$rest : $rest)}]
        }
        set input [create_clock_buffer clk_trunk_leg_${region}_$index $trunk_buffer $input $x $y]
    }
    set tap_input [$tap findITerm A]
    set old_feed [$tap_input getNet]
    $tap_input disconnect
    $tap_input connect $input
    remove_idle_buffers $old_feed
    # A sample of the region's registers stands for its mean arrival.
    set sinks [dict get $region_sinks $region]
    set step [expr {max(1, [llength $sinks] / 150)}]
    set pins {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        lappend pins [pin_name [lindex $sinks $index 0]]
    }
    dict set groups $region [list $tap registers $pins]
    utl::info FLW 58 [format "leg to %s: %.1f um, %d repeaters" $region [expr {$length / double($dbu)}] $repeaters]
}

# BALANCE
set handle [open $partition_latency_file]
set partition_latency [string trim [read $handle]]
close $handle

proc group_arrival {group} {
    lassign $group root kind pins
    set arrivals [lmap name $pins {clock_arrival $name}]
    if {$kind eq "partitions"} {
        return [expr {[tcl::mathfunc::max {*}$arrivals] + $::partition_latency}]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc measure_groups {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {name group} $::groups {
        dict set arrivals $name [group_arrival $group]
    }
    return $arrivals
}

proc add_delay_stage {name} {
    set root [lindex [dict get $::groups $name] 0]
    set root_input [$root findITerm A]
    lassign [$root getLocation] x y
    incr ::stages
    set output [create_clock_buffer clk_trunk_delay_$::stages $::trunk_delay_buffer [$root_input getNet] \
        [expr {$x - 2.0 * $::dbu}] [expr {$y + 0.27 * $::dbu * ($::stages % 8)}]]
    $root_input disconnect
    $root_input connect $output
}

# Each round gives every early group the whole number of stages nearest its deficit to the latest group's first
# arrival, at the delay that a stage was last seen to add to that group, so the groups end within half a stage of
# that target. The target stays fixed, so that an overshoot is not chased.
set stages 0
set stage_delay {}
dict for {name group} $groups {
    dict set stage_delay $name $trunk_stage_delay
}
set arrivals [measure_groups]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < $trunk_rounds} {incr round} {
    utl::info FLW 55 "trunk round $round: [join [lmap {name arrival} $arrivals {format "%s %.1f" $name $arrival}] {, }] ps"
    set added {}
    dict for {name arrival} $arrivals {
        set count [expr {int(round(($latest - $arrival) / [dict get $stage_delay $name]))}]
        for {set index 0} {$index < $count && $stages < $trunk_max_stages} {incr index} {
            add_delay_stage $name
        }
        if {$count > 0} {
            dict set added $name $count
        }
    }
    if {![dict size $added]} break
    set before $arrivals
    set arrivals [measure_groups]
    dict for {name count} $added {
        set seen [expr {([dict get $arrivals $name] - [dict get $before $name]) / $count}]
        if {$seen > 1.0} {
            dict set stage_delay $name $seen
        }
    }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
utl::info FLW 55 "trunk balanced: [join [lmap {name arrival} $arrivals {format "%s %.1f" $name $arrival}] {, }] ps"
if {$latest - $earliest > $trunk_tolerance} {
    utl::warn FLW 56 [format "trunk left %.1f ps apart after %d delay stages" [expr {$latest - $earliest}] $stages]
}
utl::info FLW 59 [format "trunk: %d delay stages, top mean arrival %.1f ps at SS" $stages [mean_clock_arrival clk SS]]

# Supplies first, since global_connect skips cells that are dont_touch.
global_connect
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
