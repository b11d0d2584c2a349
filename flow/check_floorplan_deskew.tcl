# PIN SIDES
check_sides [dict get $pin_sides $design]

# SOUTH 90%
set strip [expr {0.9 * [$die dy]}]
set high {}
foreach side {west east} {
    foreach name [edge_order $side] {
        lassign [pin_of $name] x0 y0 x1 y1
        if {$y1 > $strip} {
            lappend high $name
        }
    }
}
verdict [expr {![llength $high]}] "west and east pins in the south 90% of their edges ([llength $high] above: [lrange $high 0 3])"

# PARTITIONS
set partitions {}
set srams {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "tributary"} {
        regexp {_([xy][iq])$} [$macro getName] -> role
        dict set partitions $role $macro
    } else {
        lappend srams $macro
    }
}
verdict [expr {[lsort [dict keys $partitions]] eq {xi xq yi yq}}] "four partitions xi, xq, yi, yq ([dict keys $partitions])"
foreach {role orientation} {xi R0 yi R0 xq MX yq MX} {
    set inst [dict get $partitions $role]
    verdict [expr {[$inst getOrient] eq $orientation}] "u_$role in $orientation ([$inst getOrient])"
}
proc box_of {role} {
    global partitions
    return [[dict get $partitions $role] getBBox]
}
foreach {upper lower} {xi xq yi yq} {
    set gap [um [expr {[[box_of $upper] yMin] - [[box_of $lower] yMax]}]]
    verdict [expr {[[box_of $upper] xMin] == [[box_of $lower] xMin] && $gap > 0 && $gap <= 10.0}] \
        [format "u_$upper over u_$lower, channel %.2f um" $gap]
}
foreach {west east} {xi yi xq yq} {
    set gap [um [expr {[[box_of $east] xMin] - [[box_of $west] xMax]}]]
    verdict [expr {$gap > 0 && $gap <= 10.0}] [format "u_$west west of u_$east, channel %.2f um" $gap]
}

# Each partner bit crosses the channel in a few microns.
set longest 0
dict for {role inst} $partitions {
    set partner [dict get $partitions "[string index $role 0][expr {[string index $role 1] eq "i" ? "q" : "i"}]"]
    set bits [llength [lsearch -all [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] partner_out*]]
    for {set bit 0} {$bit < $bits} {incr bit} {
        set from [[$inst findITerm "partner_out\[$bit\]"] getBBox]
        set to [[$partner findITerm "partner_in\[$bit\]"] getBBox]
        set length [um [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]]
        set longest [expr {max($longest, $length)}]
    }
}
verdict [expr {$longest <= 12.0}] [format "partner pins face each other, farthest pair %.2f um apart" $longest]

# clk below the vertical channel.
lassign [pin_centre clk] clock_x
verdict [expr {$clock_x > [[box_of xi] xMax] && $clock_x < [[box_of yi] xMin]}] "clk below the vertical channel"

# NORTH STRIP
set above {}
foreach macro $macros {
    if {[[$macro getBBox] yMax] > $strip} {
        lappend above [$macro getName]
    }
}
verdict [expr {![llength $above]}] "partitions and SRAMs south of the north strip ($above)"

# SRAMS
# In the east column, mirrored so that their pins face east, with logic in front.
foreach sram $srams {
    set box [$sram getBBox]
    verdict [expr {[$sram getOrient] eq "MY" && [$box xMin] > [[box_of yi] xMax]}] "[$sram getName] in the east column, MY"
    verdict [expr {[um [expr {[$core xMax] - [$box xMax]}]] >= 15}] \
        [format "[$sram getName] faces %.1f um of logic" [um [expr {[$core xMax] - [$box xMax]}]]]
}

# SUPPLY PINS
set layers {}
set high 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
                if {[$box yMax] > $strip} {
                    incr high
                }
            }
        }
    }
}
verdict [expr {[dict keys $layers] eq [dict get $target supply_layer]}] "supply pins on [dict get $target supply_layer] ([dict keys $layers])"
verdict [expr {$high == 0}] "supply pins in the south 90% ($high reach higher)"

# The M6 pairs cross each partition at its middle and every pitch from there, within the 25 nm that the grid
# stage allows, since place_macro can move an R0 row half an M4 track against the MX row.
set off 0
set pairs 0
set worst_phase 0.0
dict for {role inst} $partitions {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach swire [[$block findNet VSS] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
            if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax] || [$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]} continue
            set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0 + ($top_m6_width + $top_m6_spacing) / 2.0 * $dbu}]
            set phase [expr {fmod(abs($centre - $middle) / $dbu, $top_m6_pitch)}]
            incr pairs
            set phase [expr {min($phase, $top_m6_pitch - $phase)}]
            set worst_phase [expr {max($worst_phase, $phase)}]
            if {$phase > 0.025} {
                incr off
            }
        }
    }
}
verdict [expr {$pairs > 0 && $off == 0}] [format "M6 pairs at the fixed heights over the partitions (%d of %d off, worst by %.3f um)" $off $pairs $worst_phase]

# PARTITION CHAINS
# Bits 8t+c of the scan ports run straight to chain c of partition t. The rest are the top's own chains.
set chain_inputs {}
set straight 0
foreach bit [bus_indices scan_in] {
    set loads [loads_through_buffers [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    set partition_loads [lsearch -all -inline -glob [lmap iterm $loads {
        string cat [[[$iterm getInst] getMaster] getName] " " [$iterm getInst] " " [[$iterm getMTerm] getName]
    }] "tributary *"]
    if {![llength $partition_loads]} {
        lappend chain_inputs "scan_in\[$bit\]"
        continue
    }
    set driver [driver_through_buffers [[$block findBTerm "scan_out\[$bit\]"] getNet]]
    lassign [lindex $partition_loads 0] master inst pin
    if {[llength $partition_loads] == 1 && $pin eq "scan_in\[[expr {$bit % 8}]\]" && $driver ne "" &&
        [$driver getInst] eq $inst && [[$driver getMTerm] getName] eq "scan_out\[[expr {$bit % 8}]\]"} {
        incr straight
    }
}
verdict [expr {$straight == 32}] "32 partition chains wired straight to their scan ports ($straight)"
