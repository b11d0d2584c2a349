# The limits, and the cells that the ECO removed and the flops that it added ([frozen] except), which make
# eco1-frozen writes from the final databases and check-frozen-eco1 compares with them.
include = ["signoff/deskew.limits.toml", "signoff/deskew_eco1.frozen.toml"]
design = "design_eco1.json"
patience = 4

[files]
# The netlist of the patched RTL, synthesised by the frozen script, so that equivalence proves the ECO against it
synth = "build/deskew_eco1/1_synth.v"
odb = "build/deskew_eco1/6_final.odb"
gds = "build/deskew_eco1/6_final.gds"

# The ECO starts from the release database of the base revision and keeps its ports, pins, outline, placement and
# clock tree, but for the cells that it removes and the flops that it adds.
[frozen]
start = "build/deskew/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# No goal on the QAM loop's settled skew: the bench holds 140,000 cycles, and the loop of case tone_loop settles in
# the model only at its fourth update, after 262,316 cycles, so the bench prints no settled figure.

[[mode]]
name = "func"
sdc = ["constraints/deskew.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deskew.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "tributary"
lef = "build/tributary/views/tributary.lef"
gds = "build/tributary/6_final.gds"
# The partition's views with scan_en timed, so that mode shift times the enable at its pins
lib = { slow = "build/tributary/views/scan/tributary_slow.lib", typical = "build/tributary/views/scan/tributary_typical.lib", fast = "build/tributary/views/scan/tributary_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan chains are swapped in and stitched by placement after synthesis"

# Port budgets of the project's own choosing, beside the locked ones
[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 4.0

[[timing.port]]
name = ["sample_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["sample_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.376]
load_ff = 4.0

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The same fault as in the release 1.1 top's configuration, planted in rtl/ and carried into the patched RTL
[[fault]]
patch = "tests/faults/power_average_read.patch"
build = "make eco1-rtl"
fails = "bench:run/test=estimator"
