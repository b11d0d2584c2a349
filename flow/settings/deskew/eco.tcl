# ROUTED ECO
# Setup is mended by footprint-preserving Vt swaps on the routed database, within the plan's SLVT share.
set eco_setup_margin 3
set slvt_limit 0.25
set eco_rounds 8
set eco_paths 100

# Slew and capacitance margins (%), hold margin, clock pin slew and data slew (ps) for the buffer ECO. The data
# slew is 5% under the 320 ps limit. Only a net of at least eco_split_min_loads loads is split.
set eco_slew_margin 10
set eco_cap_margin 10
# The top's scan input to u_link.response_data[6]_reg/SI was repaired to +4.5 ps on the ECO's own timing and read
# -3.2 ps at FF once routed, so the top repairs hold with more margin.
set eco_hold_margin 10
set eco_clock_slew_limit 56
set eco_max_slew 304
set eco_split_min_loads 8
