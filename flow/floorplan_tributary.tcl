# CORE SIZE
# Taps are counted from a first guess of the rows, which moves the core by well under a row. The height is a
# multiple of 2.16 um (two rows and the M4 pitch), so that pins of a copy mirrored about x stay on the top's tracks.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set needed [expr {$cell_area * (1.0 + $growth_margin) + $macro_area}]
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {$needed / $target_utilization}]
    set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] [expr {8 * $row_height}]]
    set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
    set rows [expr {round($core_height / $row_height)}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set needed [expr {$cell_area * (1.0 + $growth_margin) + $macro_area + $taps * $tap_width * $tap_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 21 [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# REGISTER FILES
# Both sit on the north edge, back to back around a point 70% of the way east, where the estimator's taps and
# the csr read path meet. The west one keeps R0 (pins west), the east one is mirrored (MY, pins east), so each
# faces logic. Heights are on the M4 pitch so that the pins fall on tracks.
set register_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend register_files [$inst getName]
    }
}
set register_files [lsort $register_files]
if {[llength $register_files] != 2} {
    utl::error FLW 22 "expected two register files, found [llength $register_files]"
}
set macro_width [expr {double([[[$block findInst [lindex $register_files 0]] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[$block findInst [lindex $register_files 0]] getMaster] getHeight]) / $dbu}]
set seam [expr {$core_margin + round($register_file_centre * $core_width / $site_width) * $site_width}]
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set macro_y [expr {floor(($core_margin + $core_height - $macro_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [lindex $register_files 0] -location [list [expr {$seam - $macro_width}] $macro_y] -orientation R0
place_macro -macro_name [lindex $register_files 1] -location [list $seam $macro_y] -orientation MY

# PINS
# Samples enter west and leave east. The east edge holds, from the south: scan, sweep, samples out and the csr
# bus. The south edge holds the partner bits in pairs, partner_out[i] then partner_in[i], with clk and rst_n in
# the middle, and skips the M5 strap columns.
set west [concat [bus_ports samples_in] samples_in_valid]
set east [concat scan_en]
foreach chain [bus_indices scan_in] {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east sweep_start sweep_done
set east [concat $east [bus_ports samples_out] samples_out_valid [bus_ports csr_rdata] [bus_ports csr_raddr] csr_read \
    [bus_ports csr_wdata] [bus_ports csr_waddr] csr_write]

set low [expr {$core_margin + $pin_corner_keepout}]
place_edge_pins west $west $pin_layer_horizontal $low [expr {$die_height - $low}]
place_edge_pins east $east $pin_layer_horizontal $low [expr {$die_height - $low}]

set pairs {}
set half [expr {[llength [bus_indices partner_out]] / 2}]
foreach bit [bus_indices partner_out] {
    if {$bit == $half} {
        lappend pairs [list clk rst_n]
    }
    lappend pairs [list "partner_out\[$bit\]" "partner_in\[$bit\]"]
}
set blocked [strap_columns $core_margin [expr {$core_margin + $core_width}] $partition_strap_offset \
    $partition_strap_pitch $partition_strap_width $partition_strap_spacing]
place_pin_pairs south $pairs $pin_layer_vertical $low [expr {$die_width - $low}] $partner_pitch_tracks $blocked

check_pins_placed
