# CORE GRID
# Follow-pins on M1 and M2 and the M5 straps, which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $partition_strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $partition_strap_layer -width $partition_strap_width \
    -spacing $partition_strap_spacing -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $partition_strap_layer]

# REGISTER FILES
# Their M4 rails take vias from the M5 straps that cross them.
set register_file_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend register_file_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells [lsort -unique $register_file_masters] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers [list M4 $partition_strap_layer]

pdngen

# FEED POINTS
# Where the top's M6 pairs cross the M5 straps, in the partition's own frame (R0), for its drop analysis. The
# first strap of a pair is VSS. In an MX copy the pair's order is swapped, 0.384 um apart, which is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set height [expr {double([$die dy]) / $dbu}]
set half_pair [expr {($top_m6_width + $top_m6_spacing) / 2}]
set m5_step [expr {$partition_strap_width + $partition_strap_spacing}]
set crossings {}
for {set centre [expr {$height / 2 - floor($height / 2 / $top_m6_pitch) * $top_m6_pitch}]} {$centre < $height} \
    {set centre [expr {$centre + $top_m6_pitch}]} {
    if {$centre - $half_pair < double([$core yMin]) / $dbu || $centre + $half_pair > double([$core yMax]) / $dbu} continue
    lappend crossings $centre
}
set handle [open $out/supply_crossings.json w]
set entries {}
foreach net {VSS VDD} first {0 1} {
    set points {}
    for {set x [expr {double([$core xMin]) / $dbu + $partition_strap_offset + $first * $m5_step}]} \
        {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $partition_strap_pitch}]} {
        foreach centre $crossings {
            set y [expr {$centre + ($first ? $half_pair : -$half_pair)}]
            lappend points [format {["%s", %.3f, %.3f]} $partition_strap_layer $x $y]
        }
    }
    lappend entries [format {"%s": [%s]} $net [join $points ", "]]
}
puts $handle "{[join $entries {, }]}"
close $handle
