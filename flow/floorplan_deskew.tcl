proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# PARTS
# Partitions are the instances of the hardened tributary, named u_<polarization><component>. The SRAMs are the
# other macros.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "tributary"} {
        if {![regexp {_([xy][iq])$} [$inst getName] -> role]} {
            utl::error FLW 60 "partition [$inst getName] has no tributary in its name"
        }
        dict set partitions $role $inst
    } else {
        lappend srams $inst
    }
}
if {[lsort [dict keys $partitions]] ne {xi xq yi yq}} {
    utl::error FLW 61 "expected partitions xi, xq, yi and yq, found [dict keys $partitions]"
}
set partition_master [[dict get $partitions xi] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set sram_area 0.0
foreach sram $srams {
    set sram_area [expr {$sram_area + double([[$sram getMaster] getWidth]) * [[$sram getMaster] getHeight] / $dbu / $dbu}]
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

# CHANNELS
# The partitions stack at a multiple of the M6 pitch, so that the top's straps cross each at the same heights.
set horizontal_channel [expr {[snap_up [expr {$partition_height + $horizontal_channel_minimum}] $top_m6_pitch] - $partition_height}]
if {$horizontal_channel > $channel_maximum + 1e-6} {
    utl::error FLW 62 "horizontal channel of $horizontal_channel um is over $channel_maximum um"
}

# OUTLINE
# x positions are on 0.432 um, a multiple of the site and of the M5 pitch, and y positions on 2.16 um.
set place_grid_x 0.432
set place_grid_y 2.16
set south_y [snap_up [expr {$core_margin + $south_band}] $place_grid_y]
set array_height [expr {2 * $partition_height + $horizontal_channel}]
set die_height [snap_up [expr {($south_y + $array_height + $macro_halo) / (1.0 - $north_strip_fraction)}] $place_grid_y]
set fixed_width [expr {2 * $core_margin + $west_column + 2 * $partition_width + $vertical_channel}]
set die_width [snap_up [expr {max($outline_aspect * $die_height, $fixed_width + $east_column_minimum)}] $place_grid_x]

# Widen until the top's own cells fit at the target utilization outside the partitions.
set needed [expr {$cell_area * (1.0 + $growth_margin)}]
while {1} {
    set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
    set blocked [expr {4 * ($partition_width + 2 * $macro_halo) * ($partition_height + 2 * $macro_halo)}]
    set free [expr {$core_area - $blocked}]
    if {($needed + $sram_area) / $free <= $target_utilization} break
    set die_width [expr {$die_width + $place_grid_x}]
}
set east_column [expr {$die_width - $fixed_width}]
utl::info FLW 63 [format "die %.3f x %.3f um (%.2f:1), channels %.2f and %.2f um, east column %.2f um, top cells at %.1f%% outside the partitions" \
    $die_width $die_height [expr {$die_width / $die_height}] $vertical_channel $horizontal_channel $east_column \
    [expr {100 * ($needed + $sram_area) / $free}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# PARTITIONS
# X west, Y east, I over Q. The Q copies are mirrored about x, so each pair's partner pins face across the channel.
set west_x [snap_up [expr {$core_margin + $west_column}] $place_grid_x]
set east_x [snap_down [expr {$west_x + $partition_width + $vertical_channel}] $place_grid_x]
set north_y [expr {$south_y + $partition_height + $horizontal_channel}]
set places [dict create \
    xq [list $west_x $south_y MX] xi [list $west_x $north_y R0] \
    yq [list $east_x $south_y MX] yi [list $east_x $north_y R0]]
dict for {role place} $places {
    lassign $place x y orientation
    place_macro -macro_name [[dict get $partitions $role] getName] -location [list $x $y] -orientation $orientation
}
set channel_x [expr {($west_x + $partition_width + $east_x) / 2}]

# SRAMS
# Stacked in the east column, sram_strip_clearance below the strip, mirrored so that their pins face east.
set sram_x [snap_up [expr {$east_x + $partition_width + $sram_gap}] $site_width]
set strip_y [expr {(1.0 - $north_strip_fraction) * $die_height}]
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set sram_y [snap_down [expr {$strip_y - $sram_strip_clearance - $sram_height}] $m4_pitch]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation MY
    set sram_y [snap_down [expr {$sram_y - $sram_height - 2 * $macro_halo}] $m4_pitch]
}

# CHANNEL BLOCKAGE
# Global placement had spread the estimator from the east column 70 um into the channel between the Y partitions,
# and the divider's compare ran out there and back (setup -10 ps at SS, 0.45 ns slews). A soft blockage keeps
# global placement out of that channel, while repair and the legalizer may still put buffers in it.
set channel_blockage [odb::dbBlockage_create $block [expr {int($east_x * $dbu)}] \
    [expr {int(($south_y + $partition_height) * $dbu)}] [expr {int(($east_x + $partition_width) * $dbu)}] \
    [expr {int($north_y * $dbu)}]]
$channel_blockage setSoft

# NORTH STRIP
# The strip holds no cells, so that the reduced revision can give it up: its rows go before the taps.
set strip_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_y * $dbu + 1} {
        odb::dbRow_destroy $row
        incr strip_rows
    }
}
utl::info FLW 64 "removed $strip_rows rows in the north strip"

# PINS
# West and east pins lie in the south 90% of their edges, ordered as the partition pins that they feed or take.
proc iterm_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ordered_by_partition {prefix partition_pin partitions} {
    set targets {}
    dict for {role inst} $partitions {
        foreach bit [bus_indices ${prefix}_$role] {
            lappend targets [list "${prefix}_$role\[$bit\]" [iterm_y $inst "$partition_pin\[$bit\]"]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $targets] {lindex $entry 0}]
}

set low [expr {$core_margin + $pin_corner_keepout}]
set high [expr {$top_pin_fraction * $die_height - $pin_corner_keepout}]
set west [ordered_by_partition sample_in samples_in $partitions]
set west [linsert $west [expr {[llength $west] / 2}] sample_in_valid]
place_edge_pins west $west $pin_layer_horizontal $low $high
set east [ordered_by_partition sample_out samples_out $partitions]
set east [linsert $east [expr {[llength $east] / 2}] sample_out_valid]
place_edge_pins east $east $pin_layer_horizontal $low $high

# North: the configuration link and rst_n over the middle of the east column, clear of the M5 straps.
set top_straps [strap_columns $core_margin [expr {$die_width - $core_margin}] $top_m5_offset $top_m5_pitch \
    $top_m5_width $top_m5_spacing]
set north [concat cfg_req_valid cfg_req_ready [bus_ports cfg_req_data] rst_n cfg_rsp_valid cfg_rsp_ready \
    [bus_ports cfg_rsp_data]]
place_centred_pins north $north $pin_layer_vertical [expr {$east_x + $partition_width + $east_column / 2}] \
    $north_pin_pitch $top_straps

# South: clk below the vertical channel. The scan ports of each partition column sit below that column's
# scan pins (X in the vertical channel, Y in the east column) and the top's own chains beside the Y ones.
set west_scan {}
set east_scan {}
foreach bit [bus_indices scan_in] {
    set column top
    foreach iterm [[[$block findBTerm "scan_in\[$bit\]"] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tributary"} {
            regexp {_([xy])[iq]$} [[$iterm getInst] getName] -> column
        }
    }
    set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
    if {$column eq "x"} {
        lappend west_scan {*}$pair
    } else {
        lappend east_scan {*}$pair
    }
}
place_centred_pins south clk $pin_layer_vertical $channel_x $south_pin_pitch $top_straps
place_centred_pins south $west_scan $pin_layer_vertical \
    [expr {$channel_x - $vertical_channel / 2 - $south_pin_pitch * [llength $west_scan] / 2.0}] $south_pin_pitch $top_straps
place_centred_pins south [concat scan_en $east_scan] $pin_layer_vertical \
    [expr {$east_x + $partition_width + $east_column / 2}] $south_pin_pitch $top_straps

check_pins_placed
