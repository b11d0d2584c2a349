# ROUTED ECO OF THE ECO1 REVISIONS
# flow/eco.tcl, with each attempt at its detailed route in a session of its own. That route can stop with DRT-1231,
# a pin without an access point, on a net that the ECO did not touch: on the reduced eco1 revision with the mends
# it stopped so at u_estimator.u_divider.remainder[14]_reg/SE, about twenty minutes into the route. A second
# detailed_route in the same session keeps the markers of the stopped one: there the 334 markers of the first
# attempt stood through the 64 iterations of the second, which never worked on them, and failed the stage
# (FLW-0091).
# So the session that make starts only runs the attempts, four at most, each flow/eco.tcl in a new session with its
# own log (logs/5_3_eco_N.log). An attempt's detailed_route first destroys the wires of the nets on every pin that
# an earlier attempt's route named in DRT-1231 (reports/eco1_no_access.txt). An attempt that fails with DRT-1231 on
# a pin not yet listed adds it and starts the next; any other failure stops the stage. An ECO whose route passes
# the first time is the same as flow/eco.tcl's.
set no_access $::env(BUILD_DIR)/reports/eco1_no_access.txt

if {![info exists ::env(ECO1_ATTEMPT)]} {
    file mkdir $::env(BUILD_DIR)/reports
    file delete -force $no_access
    set listed {}
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $::env(BUILD_DIR)/logs/5_3_eco_$attempt.log
        utl::info FLW 144 "attempt $attempt: flow/eco.tcl in a session of its own, log $log"
        if {![catch {exec env ECO1_ATTEMPT=$attempt openroad -exit -no_splash -threads [ord::thread_count] -log $log \
                flow/eco1_eco.tcl >@ stdout 2>@ stderr}]} {
            utl::info FLW 145 "attempt $attempt passed"
            break
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set named {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $listed && $pin ni $named} {
                lappend named $pin
            }
        }
        if {![llength $named]} {
            utl::error FLW 146 "attempt $attempt failed, and not with DRT-1231 on a pin not yet listed: see $log"
        }
        if {$attempt == 4} {
            utl::error FLW 147 "the route stopped with DRT-1231 in 4 attempts: [join $named]"
        }
        set listed [concat $listed $named]
        set handle [open $no_access w]
        puts $handle [join $listed \n]
        close $handle
        utl::info FLW 148 "attempt $attempt stopped with DRT-1231 on [join $named]"
    }
} else {
    rename detailed_route eco1_detailed_route

    proc detailed_route {args} {
        set block [ord::get_db_block]
        set pins {}
        if {[file exists $::no_access]} {
            set handle [open $::no_access]
            set pins [split [string trim [read $handle]] \n]
            close $handle
        }
        foreach pin $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 142 "DRT-1231 named $pin, which is no cell pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            utl::info FLW 143 "$pin had no access point in an earlier attempt: wires of [$net getName] destroyed"
        }
        eco1_detailed_route {*}$args
    }

    source flow/eco.tcl
}
