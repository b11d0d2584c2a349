# GLOBAL ROUTE
set routing_adjustment 0.25
set congestion_iterations 60

# Slew and capacitance margins (%) of the repair on global routes. The partition closed without.
set grt_slew_margin 0
set grt_cap_margin 0

# DETAILED ROUTE
set route_iterations 64

# FILL
# Every flavour's fillers, since each row takes the implant of the cells beside the gap.
set fill_cells {}
foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
