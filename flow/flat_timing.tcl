source flow/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set top_spef $::env(TOP_VIEWS)/deskew_$view.spef
set partition_spef $::env(PARTITION_VIEWS)/tributary_$view.spef
set sdc constraints/deskew.$mode.sdc
set summary $::env(SUMMARY)

proc need {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

# LIBRARIES
# One corner a session. The fake SRAMs have one typical view, read at every corner. The ASAP7 files carry
# timing groups on output pins, which OpenSTA skips with a warning each.
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty [need $lib]
}

# NETLISTS
read_verilog [need $partition_netlist]
read_verilog [need $top_netlist]
link_design deskew

# PARASITICS
# The top's SPEF covers its own nets, and each partition's SPEF goes in below its instance.
read_spef [need $top_spef]
set partitions [get_cells -filter "ref_name == tributary"]
if {[llength $partitions] != 4} {
    error "[llength $partitions] tributary instances in deskew, not 4"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need $partition_spef]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation

# A driver without a load has no wire to annotate: the tree builder's dummy loads (clkload*) and unused SRAM read
# outputs. Every other listed driver counts, and so does a listed name that matches no output pin.
set listed {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set listed $name 1
    }
}
set unannotated 0
set idle 0
foreach pin [get_pins -hierarchical -quiet * -filter "direction == output"] {
    set name [get_full_name $pin]
    if {![dict exists $listed $name]} continue
    dict unset listed $name
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    } else {
        incr idle
    }
}
incr unannotated [dict size $listed]
puts "drivers without parasitics: $unannotated with loads, $idle without"

# CONSTRAINTS
# Read as sign-off reads them, with the tree built, so the clocks are propagated and the port budgets count from
# the mean arrival at the registers.
set ::clock_tree_built 1
source [need $sdc]

# The partitions' register files have a typical view only. Their own SDC gives them twice the cell derate, and
# the top's, which names only its own SRAMs, does not.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# REPORTS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1

set handle [open $summary w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "unannotated_drivers [expr {[regexp {Found (\d+) unannotated drivers} $annotation] ? $unannotated : "unread"}]"
puts $handle "partial_drivers [expr {[regexp {Found (\d+) partially} $annotation -> count] ? $count : "unread"}]"
puts $handle "idle_drivers $idle"
foreach {check side} {setup max hold min} {
    puts $handle [format "%s_wns_ps %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "%s_tns_ps %.1f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $handle
puts "summary in $summary"
