source flow/open.tcl

# Setup at SS of a synthesized netlist without wires, for the worst endpoint of each register group in TIMING_GROUPS.
# The groups are glob patterns of register names; a group that matches no flop stops the run.
read_physical
read_timing SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints constraints/$design.func.sdc

set handle [open $::env(REPORT) w]
puts $handle [format "%-40s %9.1f ps" "worst of the netlist" [expr {[sta::worst_slack -max] * 1.0}]]
foreach pattern $::env(TIMING_GROUPS) {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
        utl::error FLW 130 "no flop matches $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    puts $handle [format "%-40s %9.1f ps  %s" $pattern [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $handle
