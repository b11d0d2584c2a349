# TRUNK
# Each partition carries a deep tree of its own, so its clk pin hangs on a trunk of the top's: from the clk port
# up the vertical channel to the horizontal channel, and along it to one branch buffer between each column's two
# partitions, whose clk pins face each other there. Legs of the trunk go on from the same crossing to the taps of
# the top's own regions (clock_regions.tcl), with a repeater every leg_pitch. Delay stages then go in ahead of
# whichever branch or tap is early, in whole stages, so that the partitions' registers and each region's registers
# meet within half a stage (clock_balance.tcl); more than trunk_tolerance apart is reported.
# Input: partition_clock_pins, clock_taps, region_sinks, trunk_buffer, trunk_stage_delay,
# trunk_rounds, leg_pitch, trunk_max_stages, trunk_tolerance, partition_latency_file.
source flow/clock_balance.tcl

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
    set repeaters [expr {max(0, int(ceil($length / ($leg_pitch * $dbu))) - 1)}]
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
balance_groups $groups placement
utl::info FLW 59 [format "trunk: %d delay stages, top mean arrival %.1f ps at SS" [delay_stage_count] \
    [mean_clock_arrival clk SS]]

# Supplies first, since global_connect skips cells that are dont_touch.
global_connect
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
