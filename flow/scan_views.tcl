source flow/open.tcl

set corner $::env(VIEW_CORNER)
set view_names {SS slow TT typical FF fast}
set view [dict get $view_names $corner]
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)

read_timing $corner
read_db $out/$source.odb
set_parasitics
set ::timing_model_view 1
set ::clock_tree_built 1
# write_timing_model writes no check on a pin held constant, so scan_en is timed here as placement times it. It
# then carries the setup and hold of the scan flops and clock gates behind it, and a top's those of the partitions'
# when PARTITION_VIEWS names the partition's views of this kind.
set ::scan_enable_free 1
read_constraints constraints/$design.func.sdc

if {$source eq "6_final"} {
    read_spef $out/6_final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
