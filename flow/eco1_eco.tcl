# ROUTED ECO OF THE ECO1 REVISIONS
# flow/eco.tcl, with one difference: its detailed_route can stop with DRT-1231, a pin without an access point, on a
# net that the ECO did not touch. On the reduced eco1 revision with the mends it stopped so at
# u_estimator.u_divider.remainder[14]_reg/SE, about ten minutes into the route. Here a detailed_route that stops
# with DRT-1231 destroys the wires of the nets on the pins that it names and runs again, three times at most; any
# other error, or DRT-1231 naming no pin, still stops the stage. A route that passes the first time is the same as
# flow/eco.tcl's.
rename detailed_route eco1_detailed_route

proc detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {eco1_detailed_route {*}$args} result options]
        set text [utl::redirectStringEnd]
        puts -nonewline $text
        if {!$failed} {
            return $result
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt > 3 || ![llength $pins] || ![string match *DRT-1231* $text]} {
            return -options $options $result
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 142 "DRT-1231 names $pin, which is no cell pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            utl::info FLW 143 "attempt $attempt: $pin has no access point, wires of [$net getName] destroyed"
        }
    }
}

source flow/eco.tcl
