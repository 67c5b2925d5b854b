include = ["signoff/sre.limits.toml", "signoff/sre_common.toml"]
design = "design.json"

# The layout judged is the final one. CI proves the placed netlist
# (-D layout=3_place), so that a wrong netlist shows before routing.
[vars]
layout = "6_final"

[files]
synth = "build/sre/1_synth.v"
odb = "build/sre/$layout.odb"
gds = "build/sre/6_final.gds"

# MODES
# SRE_GRADE gives the SDCs the 1.125 GHz grade's period and budgets.
[[mode]]
name = "func"
sdc = ["constraints/sre_func.sdc"]
vars = { SRE_GRADE = "sre" }

[[mode]]
name = "shift"
sdc = ["constraints/sre_shift.sdc"]
vars = { SRE_GRADE = "sre" }

# POWER
[power]
workload = "test=workload"

# PORTS BEYOND THE LOCKED LIST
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
