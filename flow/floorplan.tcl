source flow/open.tcl
source flow/scan.tcl
source flow/pins.tcl

read_physical
read_timing SS
read_verilog $out/1_synth.v
link_design $design
set ::scan_enable_free 1
read_constraints constraints/$design.func.sdc

# SCAN FLOPS
swap_scan_flops

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set tap_height [expr {double([$tap_master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
    }
}
set row_height $tap_height
utl::info FLW 20 [format "scan netlist: %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

source flow/floorplan_$design.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
report_stage floorplan 0
write_db $out/2_1_floorplan.odb
