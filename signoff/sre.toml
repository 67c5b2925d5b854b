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

# PORTS BEYOND THE LOCKED LIST
# s_first marks beat 0 of a record and is timed as the sample port it belongs to.
[[timing.port]]
name = ["s_first"]
modes = ["func"]
input_ns = [0.0, 0.400]

# In functional mode scan_en is 0, so a chain's input reaches no register and
# its output is the last flop of the chain. Chain 0 runs on csr_clk and takes
# the register port's budget, chains 1 to 15 run on clk and take the sample
# port's.
[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.355]
