# SCAN
set scan_chains 8

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# GLOBAL PLACEMENT
set place_density 0.60
