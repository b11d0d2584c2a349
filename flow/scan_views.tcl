# write_timing_model writes no check on a pin held constant, so scan_en is timed here as placement times it. It
# then carries the setup and hold of the scan flops and clock gates behind it, and a top's those of the partitions'
# when PARTITION_VIEWS names the partition's views of this kind.
set ::scan_enable_free 1
source flow/views.tcl
