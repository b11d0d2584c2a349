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
