# SCAN
set scan_chains 8
set scan_first_port 0
set scan_order bands

# ROUTING LAYERS
set signal_layers M2-M5
set clock_layers M4-M5

# GLOBAL PLACEMENT
set place_density 0.62

# VT MIX
# SLVT is held below the plan's 25% with room for the cells that the tree and hold repair add.
set slvt_share 0.22
set slvt_margin 40
