source flow/open.tcl

# The clock nets are found from the SDC, so that they keep their own layers in the reroute.
read_timing SS
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# NEW OUTLINE
# The die gives up the north strip. The core's north edge moves to the top of the last row, which the base
# already kept south of the strip, so every row and cell stays where it is.
set strip [expr {round($north_strip_fraction * [$die dy])}]
set die_top [expr {[$die yMax] - $strip}]
set row_top [$core yMin]
foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
if {$row_top > $die_top} {
    utl::error FLW 100 "a row ends at [expr {double($row_top) / $dbu}] um, north of the new die edge"
}
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMax] > $row_top} {
        utl::error FLW 101 "[$inst getName] lies north of the last row"
    }
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set core_top $row_top
utl::info FLW 102 [format "die %.3f x %.3f um, core north edge at %.3f um, %d rows kept" \
    [expr {double([$die dx]) / $dbu}] [expr {double($die_top) / $dbu}] [expr {double($core_top) / $dbu}] \
    [llength [$block getRows]]]

# North edge pair: between the partitions' halo and the core edge, VSS below VDD as in the base's pairs.
set band_low [expr {$macro_top + round($macro_halo * $dbu)}]
set pair_centre [expr {($band_low + $core_top) / 2}]
set strap_width [expr {round($top_m6_width * $dbu)}]
set half_gap [expr {round($top_m6_spacing * $dbu / 2)}]
set edge_pair [dict create \
    VSS [list [expr {$pair_centre - $half_gap - $strap_width}] [expr {$pair_centre - $half_gap}]] \
    VDD [list [expr {$pair_centre + $half_gap}] [expr {$pair_centre + $half_gap + $strap_width}]]]

# ROUTING TO REDO
# Nets with wires north of the partitions' halo, where the edge pair goes, or with guides beyond the new die
# edge lose their wires, as do the nets of the north pins.
proc wire_top {wire} {
    set top -1
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set top [expr {max($top, [[$path_shape cget -shape] yMax])}]
        }
    }
    return $top
}

set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        if {[[$bpin getBBox] yMax] > $die_top} {
            lappend north_pins $bterm
        }
    }
}

set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_top $wire] > $band_low} {
        dict set reroute [$net getName] $net
    }
    foreach guide [$net getGuides] {
        if {[[$guide getBox] yMax] > $die_top} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach bterm $north_pins {
    dict set reroute [[$bterm getNet] getName] [$bterm getNet]
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 103 "[dict size $reroute] nets to route again"

# NORTH PINS
# Each keeps its layer, shape and x and moves south with the edge.
set moved 0
foreach bterm $north_pins {
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax]} {
                utl::error FLW 104 "pin [$bterm getName] lies north of the new edge but not on the north edge"
            }
            lappend boxes [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] \
                [expr {[$box yMax] - $strip}]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
        }
        $new_pin setPlacementStatus $status
        incr moved
    }
}
utl::info FLW 105 "$moved north pins moved [expr {double($strip) / $dbu}] um south"

# The M9 supply pins already end at the new edge.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        if {[[$bterm getBBox] yMax] > $die_top} {
            utl::error FLW 106 "supply pin [$bterm getName] reaches north of the new edge"
        }
    }
}

# DIE, CORE AND TRACKS
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]

# Every track keeps its place. The horizontal patterns lose the tracks north of the edge.
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns_x {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns_x [$grid getGridPatternX $i]
    }
    set patterns_y {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] origin count step
        lappend patterns_y [list $origin [expr {min($count, ($die_top - $origin) / $step + 1)}] $step]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
        $grid addGridPatternY {*}$pattern
    }
}

# GRID CUT
# Horizontal straps, rails and vias north of the new core edge go. The strip's M6 pairs fed the top rows'
# rails through the short M5 straps above the partitions, so an M6 pair now stands over those rows, as one
# stands over the south band, with vias to the M5 and M7 straps that cross it. A vertical strap then ends on
# the outer edge of its last via, as pdngen ends it at the south edge. The M9 straps run on to the die edge,
# where their pin shapes end.
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc is_vertical {box} {
    return [expr {![$box isVia] && [[$box getTechLayer] getDirection] eq "VERTICAL"}]
}

set removed 0
set trimmed 0
set added 0
foreach net_name {VDD VSS} {
    set swires [[$block findNet $net_name] getSWires]
    if {[llength $swires] != 1} {
        utl::error FLW 107 "$net_name has [llength $swires] special wires, one expected"
    }
    set swire [lindex $swires 0]

    # Edge pair strap and its vias, modelled on the strip's
    lassign [dict get $edge_pair $net_name] strap_low strap_high
    set strap_centre [expr {($strap_low + $strap_high) / 2}]
    set vias_of {}
    set m6 {}
    foreach box [$swire getWires] {
        if {([$box yMin] + [$box yMax]) / 2 <= $core_top} continue
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via ne "NULL"} {
                dict set vias_of [via_layers $box] [list $via [$box getWireShapeType]]
            }
        } elseif {[[$box getTechLayer] getName] eq "M6"} {
            set m6 [list [$box getTechLayer] [$box xMin] [$box xMax] [$box getWireShapeType]]
        }
    }
    if {![llength $m6] || ![dict exists $vias_of {M5 M6}] || ![dict exists $vias_of {M6 M7}]} {
        utl::error FLW 108 "$net_name has no M6 strap with M5 and M7 vias north of the new core edge"
    }
    lassign $m6 layer x0 x1 type
    odb::dbSBox_create $swire $layer $x0 $strap_low $x1 $strap_high $type
    incr added
    foreach box [$swire getWires] {
        if {![is_vertical $box] || [$box yMin] > $strap_low || [$box yMax] < $strap_high} continue
        set layers [expr {[[$box getTechLayer] getName] eq "M5" ? {M5 M6} : {M6 M7}}]
        if {[[$box getTechLayer] getName] ni $layers || [$box xMin] < $x0 || [$box xMax] > $x1} continue
        lassign [dict get $vias_of $layers] via type
        odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] $strap_centre $type
        incr added
    }

    # Cut
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
            if {$centre > $core_top} {
                odb::dbSBox_destroy $box
                incr removed
            } else {
                lappend vias [list [via_layers $box] [$box xMin] [$box xMax] [$box yMax]]
            }
        } elseif {[is_vertical $box] && [$box yMax] > $core_top} {
            lappend straps $box
        } elseif {$centre > $core_top} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    foreach box $straps {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M9"} {
            set top $die_top
        } else {
            set top [$box yMin]
            foreach via $vias {
                lassign $via layers via_x0 via_x1 via_y1
                if {[$layer getName] in $layers && $via_x0 < [$box xMax] && $via_x1 > [$box xMin]} {
                    set top [expr {max($top, $via_y1)}]
                }
            }
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] $top [$box getWireShapeType] [$box getDirection]]
        odb::dbSBox_destroy $box
        if {$top > [lindex $shape 1]} {
            odb::dbSBox_create $swire $layer {*}$shape
            incr trimmed
        } else {
            incr removed
        }
    }
}
utl::info FLW 109 [format "grid cut: %d shapes and vias removed, %d straps trimmed, %d added for the edge pair at %.3f um" \
    $removed $trimmed $added [expr {double($pair_centre) / $dbu}]]
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REROUTE
# The router takes only the nets without wires, and routes them round the wires that stay. The incremental
# mode would not serve here, since it routes only nets whose pins have moved.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out/reports/congestion_reduce.rpt \
    -verbose
set unrouted 0
dict for {name net} $reroute {
    if {![llength [$net getGuides]]} {
        incr unrouted
    }
}
if {$unrouted} {
    utl::error FLW 110 "$unrouted of the changed nets have no route guides"
}

report_stage reduce 0
write_db $out/5_1_grt.odb
