yosys -import
source flow/platform.tcl
source flow/settings/$::env(DESIGN)/synth.tcl

set design $::env(DESIGN)
set out $::env(BUILD_DIR)

# LIBRARIES
# Cells and SRAMs are black boxes from their slow-corner Liberty, so SRAM models in rtl/sim are never read.
set libs [concat [corner_libs SS] $macro_libs]
foreach lib $libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $design -G ESTIMATOR_TAPS=$::env(ESTIMATOR_TAPS)]
foreach module $synth_black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# COARSE AND FINE
# No full-adder map and no ABC inside synth: the one ABC run below maps arithmetic for delay at SS.
# No FSM recoding and no flops merged into ROM read ports. Both leave registers that the RTL lacks (one-hot codes
# of state registers without reset, flops moved behind constant case tables), which the RTL comparison cannot pair.
set synth_args [list -top $design -flatten -noabc -nofsm -nordff \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$synth_booth} {
    lappend synth_args -booth
}
synth {*}$synth_args

# Flops take the name of the register they hold, so that paths and equivalence read in RTL terms.
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# FLOPS
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_buffer_cell"
puts $handle "set_load $synth_abc_load"
close $handle

set liberty_args {}
foreach lib [corner_libs SS] {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $synth_clock_period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}[list $port_buffer_cell A Y]

# NETLIST
# A hardened block is a Liberty cell downstream, so its instances keep no parameters.
foreach module $synth_black_boxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
        setparam -unset $name t:$module
    }
}
tee -o $out/reports/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
