set synth_black_boxes {}
set synth_booth 1
set synth_clock_period 941
set synth_abc_load 3.898
