# TOP CLOCK REGIONS
# The top's own registers lie in bands round the partitions: the west column of input registers, the east column
# (estimator, SRAMs, output registers), the north band (configuration link, register file) and the channels
# between the partitions. One tree over all of them spans the die and was 450 ps deep, with the west column 140 ps
# behind the east. So each band gets a tap buffer at the centre of its registers and a tree of its own below it,
# and the trunk (clock_trunk.tcl) feeds the taps and balances them against the partitions.
# Input: partition_clock_pins, trunk_buffer. Output: clock_taps (region -> tap instance), clock_tree_nets.

set dbu [$block getDbUnitsPerMicron]
set partitions_box {}
foreach iterm $partition_clock_pins {
    set box [[$iterm getInst] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $partitions_box]} {
        set partitions_box $edges
    } else {
        lassign $partitions_box x0 y0 x1 y1
        set partitions_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

# A register west of every partition is in the west column, east of them in the east column, north of them in
# the north band; the rest stand in the channels or the south band.
proc clock_region {x y} {
    lassign $::partitions_box x0 y0 x1 y1
    if {$x < $x0} {return west}
    if {$x > $x1} {return east}
    if {$y > $y1} {return north}
    return channels
}

set port_net [[$block findBTerm clk] getNet]
set region_sinks {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend region_sinks [clock_region $x $y] [list $iterm $x $y]
}

set clock_taps {}
set clock_tree_nets {}
dict for {region sinks} $region_sinks {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clk_trunk_tap_$region]
    set tap_net [odb::dbNet_create $block clknet_tap_$region]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $port_net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr {int($x)}] [expr {int($y)}]
    $tap setPlacementStatus PLACED
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set clock_taps $region $tap
    lappend clock_tree_nets [$tap_net getName]
    utl::info FLW 57 [format "clock region %s: %d sinks, tap at (%.1f, %.1f) um" $region [llength $sinks] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Nets behind a clock gate get a tree only when they are named, and the tree builder finds no name with escaped
# brackets: those nets take plain names.
set gated_nets 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    set net [$gated getNet]
    if {![regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
        $net rename clknet_gated_$gated_nets
    }
    lappend clock_tree_nets [$net getName]
    incr gated_nets
}
