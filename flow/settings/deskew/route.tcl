# GLOBAL ROUTE
set routing_adjustment 0.25
set congestion_iterations 60

# Slew and capacitance margins (%) of the repair on global routes. Repaired here without a margin, the routed
# top broke the 0.32 ns slew limit on 116 pins at SS (worst 0.497 ns), on long east-column wires.
set grt_slew_margin 15
set grt_cap_margin 10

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
