source flow/open.tcl

# One corner in each session: with several loaded, every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view_names {SS slow TT typical FF fast}
set view [dict get $view_names $corner]

read_timing $corner
read_db $out/$view_source
set_parasitics
set ::timing_model_view 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_$view -cell_name $design $out/views/${design}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
