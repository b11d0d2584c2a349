# PORT LISTS
proc bus_indices {name} {
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend indices $index
        }
    }
    if {![llength $indices]} {
        utl::error FLW 30 "no bus $name"
    }
    return [lsort -integer $indices]
}

proc bus_ports {name} {
    return [lmap index [bus_indices $name] {string cat $name "\[$index\]"}]
}

# TRACKS
proc track_positions {layer_name direction low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set positions [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set inside {}
    foreach position $positions {
        set um [expr {double($position) / $dbu}]
        if {$um >= $low && $um <= $high} {
            lappend inside $um
        }
    }
    return $inside
}

proc edge_point {side along} {
    lassign [die_size] width height
    switch $side {
        west { return [list 0 $along] }
        east { return [list $width $along] }
        south { return [list $along 0] }
        north { return [list $along $height] }
    }
}

proc die_size {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    return [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# PLACEMENT
# Pins go in the given order from south to north or west to east, each centred in an equal share of the span
# and moved to the nearest free track.
proc place_edge_pins {side names layer low high {blocked {}}} {
    set direction [expr {$side in {west east} ? "y" : "x"}]
    set tracks [free_tracks [track_positions $layer $direction $low $high] $blocked]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        utl::error FLW 31 "$count pins on the $side edge, only [llength $tracks] tracks"
    }
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set target [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
        set index [nearest_free $tracks $target $used 0]
        lappend used $index
        place_pin -pin_name [lindex $names $i] -layer $layer -location [edge_point $side [lindex $tracks $index]] \
            -force_to_die_boundary
    }
}

# Pairs stand side by side, the second pin the given number of tracks after the first.
proc place_pin_pairs {side pairs layer low high step {blocked {}}} {
    set direction [expr {$side in {west east} ? "y" : "x"}]
    set all [track_positions $layer $direction $low $high]
    set tracks [free_tracks $all $blocked]
    set count [llength $pairs]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set target [expr {$low + ($i + 0.5) * ($high - $low) / $count}]
        set index [nearest_free $tracks $target $used $step]
        lappend used $index [expr {$index + $step}]
        lassign [lindex $pairs $i] first second
        place_pin -pin_name $first -layer $layer -location [edge_point $side [lindex $tracks $index]] \
            -force_to_die_boundary
        place_pin -pin_name $second -layer $layer -location [edge_point $side [lindex $tracks [expr {$index + $step}]]] \
            -force_to_die_boundary
    }
}

proc free_tracks {tracks blocked} {
    set free {}
    foreach track $tracks {
        set clear 1
        foreach span $blocked {
            lassign $span from to
            if {$track >= $from && $track <= $to} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# With a step, the index and the one step after it must both be free and the tracks between them unbroken,
# so that a pair never straddles a strap.
proc nearest_free {tracks target used step} {
    set best -1
    set distance inf
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    for {set index 0} {$index + $step < [llength $tracks]} {incr index} {
        set gap [expr {abs([lindex $tracks $index] - $target)}]
        if {$gap >= $distance} continue
        if {[lsearch -exact $used $index] >= 0} continue
        if {$step} {
            set partner [expr {$index + $step}]
            if {[lsearch -exact $used $partner] >= 0} continue
            if {[lindex $tracks $partner] - [lindex $tracks $index] > $step * $pitch + 1e-6} continue
        }
        set best $index
        set distance $gap
    }
    if {$best < 0} {
        utl::error FLW 32 "no free track near $target"
    }
    return $best
}

# Columns of a pair of straps with a track's room either side. pdngen's offset is the centre of the pair's
# first strap.
proc strap_columns {core_low core_high offset pitch width spacing} {
    set room 0.1
    set columns {}
    for {set x [expr {$core_low + $offset}]} {$x < $core_high} {set x [expr {$x + $pitch}]} {
        lappend columns [list [expr {$x - $width / 2 - $room}] [expr {$x + 1.5 * $width + $spacing + $room}]]
    }
    return $columns
}

# Pins at a fixed pitch, centred on a point of the edge, each on the nearest free track.
proc place_centred_pins {side names layer centre pitch {blocked {}}} {
    set direction [expr {$side in {west east} ? "y" : "x"}]
    set count [llength $names]
    set low [expr {$centre - $pitch * $count / 2.0}]
    set tracks [free_tracks [track_positions $layer $direction [expr {$low - 5}] [expr {$low + $pitch * $count + 5}]] $blocked]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set index [nearest_free $tracks [expr {$low + ($i + 0.5) * $pitch}] $used 0]
        lappend used $index
        place_pin -pin_name [lindex $names $i] -layer $layer -location [edge_point $side [lindex $tracks $index]] \
            -force_to_die_boundary
    }
}

proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        utl::error FLW 33 "[llength $missing] ports have no pin: [lrange $missing 0 9]"
    }
}
