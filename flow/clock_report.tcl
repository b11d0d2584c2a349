source flow/open.tcl

set corner $::env(CORNER)
read_timing $corner
read_db $::env(STAGE_DB)
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# REGIONS
# As the tree builds them: west of every partition, east of them, north of them, and the channels between.
set partitions_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tributary"} continue
    set box [$inst getBBox]
    if {![llength $partitions_box]} {
        set partitions_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $partitions_box x0 y0 x1 y1
        set partitions_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

proc region_of {x y} {
    lassign $::partitions_box x0 y0 x1 y1
    if {![llength $::partitions_box]} {return core}
    if {$x < $x0} {return west}
    if {$x > $x1} {return east}
    if {$y > $y1} {return north}
    return channels
}

# ARRIVALS
source flow/clock_balance.tcl
sta::worst_slack_cmd max
set groups {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set kind [expr {[regexp {^u_(input|output)_registers\.} [$inst getName]] ? "port" : "other"}]
    dict lappend groups "$region $kind" [clock_arrival [get_full_name $pin]]
}

# REPORT
set ports {}
dict for {key values} $groups {
    if {[lindex $key 1] eq "port"} {
        lappend ports {*}$values
    }
}
set port_mean [expr {[llength $ports] ? [tcl::mathop::+ {*}$ports] / [llength $ports] : 0.0}]
set handle [open $::env(REPORT) w]
puts $handle [format "clock arrival at the registers' CLK pins, %s, %s" $corner [file tail $::env(STAGE_DB)]]
puts $handle [format "port registers: %d, mean %.1f ps, budget 5%% of the period" [llength $ports] $port_mean]
puts $handle [format "%-10s %-6s %6s %8s %8s %8s %8s %10s" region kind count min mean max spread "worst/mean"]
foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($high - $port_mean, $port_mean - $low)}]
    puts $handle [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" {*}$key [llength $values] $low $mean $high \
        [expr {$high - $low}] $worst]
}
close $handle
puts [exec cat $::env(REPORT)]
