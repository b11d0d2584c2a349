source flow/open.tcl

read_db $out/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$design.tcl

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_stage pdn 0
write_db $out/2_2_pdn.odb
