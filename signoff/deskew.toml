include = "signoff/deskew.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/deskew/1_synth.v"
odb = "build/deskew/6_final.odb"
gds = "build/deskew/6_final.gds"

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

# A one-line fault in the estimator's schedule of average reads: each power average keeps its right old value
# except partition 0's, so only a read of that average after a processing with replace clear shows it, as the
# estimator case's last update reads do.
[[fault]]
patch = "tests/faults/power_average_read.patch"
fails = "bench:run/test=estimator"
