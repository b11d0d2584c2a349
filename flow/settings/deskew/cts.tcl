# CLOCK TREE
# LVT buffers on M4 to M7, the flavour of the flops.
set cts_root_buffer BUFx12_ASAP7_75t_L
# The clk pin sits far from the regions' taps, and the tree builder repeats that wire with BUFx6f or BUFx12f.
# Listed here, they count as part of the tree when the SRAMs look for their leaf: without BUFx12f both SRAMs
# found none and hung on the clk port's net, which then had an 854 ps slew.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set macro_clock_pins {clk}

# REPAIR
# Flat timing reads hold inside a block up to 6 ps worse than the block alone, so hold is repaired with margin.
set setup_margin 5
set hold_margin 12

# PARTITION TRUNK
set trunk_buffer BUFx12_ASAP7_75t_L
# Delay stages are copies of the group's root. The first guess of a stage's delay at SS; each round then uses
# what a stage was seen to add.
set trunk_stage_delay 26.0
set trunk_rounds 4
set trunk_max_stages 60
set trunk_tolerance 15
# Repeaters on the legs to the regions' taps, a wire of at most this length each (um).
set leg_pitch 70
set partition_latency_file $partition_views/tributary_slow.latency
