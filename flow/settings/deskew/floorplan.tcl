set partition_views build/tributary/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set design_lefs [list $partition_views/tributary.lef]
set design_libs [list SS $partition_views/tributary_slow.lib TT $partition_views/tributary_typical.lib \
    FF $partition_views/tributary_fast.lib]

# OUTLINE
# The partitions set the outline: a 2 x 2 array with its channels, a west column of input registers, an east
# column for the estimator, its SRAMs and the output registers, and the north strip, which is 10% of the height.
# The east column takes whatever width gives 2.2:1. The top's own cells must then fit at 54% of what is left.
# The horizontal channel is the least multiple of the M6 pitch over the partition height and 4.6 um, which
# keeps it within 10 um for any partition height.
set outline_aspect 2.2
set target_utilization 0.54
set growth_margin 0.15
set core_margin 1.08
set west_column 15.0
set east_column_minimum 30.0
set vertical_channel 10.0
set horizontal_channel_minimum 4.6
set channel_maximum 10.0
set south_band 3.24
set north_strip_fraction 0.10
set macro_halo 1.0
set tap_distance 25

# SRAMS
# They stand in the east column, a gap away from the Y partitions' pins, mirrored so that their pins face east,
# and this far south of the strip, so that the link, the register file and the reset stages have the column's
# full width at its north end, under their pins (review N2).
set sram_gap 4.0
set sram_strip_clearance 40.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0
# 69 north pins at 16 M5 tracks span 52 um, within the east column.
set north_pin_pitch 0.768
set south_pin_pitch 0.96
