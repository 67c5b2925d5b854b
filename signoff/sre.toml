include = "signoff/sre.limits.toml"
design = "design.json"

[files]
synth = "build/sre/1_synth.v"
odb = "build/sre/6_final.odb"
gds = "build/sre/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
