# SWAP
# scan_replace fails on ASAP7, so each DFFHQNxN becomes the SDFHxN of its flavour by hand, keeping its name,
# with SE on scan_en. SI stays open until the chains are stitched after global placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set instance_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $instance_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
    if {$remaining} {
        utl::error FLW 10 "$remaining flops have no scan twin"
    }
    utl::info FLW 11 "swapped $swapped flops for scan flops"
    return $swapped
}

proc scan_enable_net {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block scan_en]
    }
    return [$port getNet]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 12 "no port $name"
    }
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

# STITCH
# In a partition the flops are cut into one horizontal band per chain, bottom up. Each chain enters at the band's
# east end, runs west through the upper half of the band and back east through the lower half, so both ends lie
# near the scan ports on the east edge. The top's flops lie in a ring of columns and bands around the partitions,
# so there they are taken in order of angle about the core's centre, from the scan ports round, and cut into equal
# arcs. Ordered by angle,
# an arc across the east column hopped its width at every flop, so each arc is stitched as a short tour instead:
# from its flop nearest the scan_in pin to its flop nearest the scan_out pin.
proc stitch_scan_chains {chains first_port order} {
    set block [ord::get_db_block]
    set located {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    if {$order eq "ring"} {
        lassign [port_centre "scan_in\[$first_port\]"] port_x port_y
        set origin [expr {atan2($port_y - $centre_y, $port_x - $centre_x)}]
        set turn [expr {8.0 * atan(1.0)}]
        set located [lsort -real -index 3 [lmap entry $located {
            lassign $entry inst x y
            set angle [expr {atan2($y - $centre_y, $x - $centre_x) - $origin}]
            list $inst $x $y [expr {$angle < 0 ? $angle + $turn : $angle}]
        }]]
    } else {
        set located [lsort -integer -index 2 $located]
    }
    set count [llength $located]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$count * $chain / $chains}]
        set last [expr {$count * ($chain + 1) / $chains - 1}]
        set band [lrange $located $first $last]
        if {$order eq "bands"} {
            set middle [expr {[llength $band] / 2}]
            set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
            set upper [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
            set band [concat $upper $lower]
        }
        set port [expr {$first_port + $chain}]
        if {$order eq "ring"} {
            set band [tour_between $band [port_centre "scan_in\[$port\]"] [port_centre "scan_out\[$port\]"]]
            set hops [lmap a [lrange $band 0 end-1] b [lrange $band 1 end] {distance $a $b}]
            set dbu [$block getDbUnitsPerMicron]
            utl::info FLW 14 [format "chain %d: %d flops, %.0f um of hops, longest %.1f um" $port [llength $band] \
                [expr {[tcl::mathop::+ {*}$hops] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$hops] / double($dbu)}]]
        }
        connect_chain [lmap entry $band {lindex $entry 0}] "scan_in\[$port\]" "scan_out\[$port\]"
        lappend lengths [llength $band]
    }
    utl::info FLW 13 "stitched $count scan flops into $chains chains of [join $lengths {, }]"
    return $lengths
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc nearest_entry {entries x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

# Nearest neighbour from the first flop, then 2-opt moves within a window, with both ends held.
proc tour_between {entries input output} {
    set first_index [nearest_entry $entries {*}$input]
    set first [lindex $entries $first_index]
    set rest [lreplace $entries $first_index $first_index]
    set last_index [nearest_entry $rest {*}$output]
    set last [lindex $rest $last_index]
    set rest [lreplace $rest $last_index $last_index]

    set tour [list $first]
    set current $first
    while {[llength $rest]} {
        set next_index [nearest_entry $rest [lindex $current 1] [lindex $current 2]]
        set current [lindex $rest $next_index]
        lappend tour $current
        set rest [lreplace $rest $next_index $next_index]
    }
    lappend tour $last

    set count [llength $tour]
    set window 60
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set a [lindex $tour $i]
            set b [lindex $tour [expr {$i + 1}]]
            set ab [distance $a $b]
            set end [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $end} {incr j} {
                set c [lindex $tour $j]
                set d [lindex $tour [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
                    set tour [lreplace $tour [expr {$i + 1}] $j {*}[lreverse [lrange $tour [expr {$i + 1}] $j]]]
                    set b [lindex $tour [expr {$i + 1}]]
                    set ab [distance $a $b]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $tour
}

proc connect_chain {order input output} {
    set block [ord::get_db_block]
    set previous [port_net $input]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties the scan outputs low. Hand the port to the last flop and drop the tie once it drives nothing.
    # Synthesis can share that tie with other constant loads, and the net still carries the port's name, which
    # a written netlist would read as the port itself. It is renamed.
    set port [$block findBTerm $output]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {![remove_dead_tie $tied]} {
            $tied rename "[string map {[ _ ] {}} $output]_tie_low"
        }
    }
    $port connect $previous
}

proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return 0
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
    return 1
}
