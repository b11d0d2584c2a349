include = "signoff/tributary.limits.toml"
design = "designs/tributary.json"

[files]
synth = "build/tributary/1_synth.v"
odb = "build/tributary/6_final.odb"
gds = "build/tributary/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tributary.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tributary.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan chains are swapped in and stitched by placement after synthesis"
