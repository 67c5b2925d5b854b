include = ["signoff/sre_1g25.limits.toml", "signoff/sre_common.toml"]
design = "design_1g25.json"

# The layout judged is the final one. CI proves the placed netlist
# (-D layout=3_place), so that a wrong netlist shows before routing.
[vars]
layout = "6_final"

[files]
synth = "build/sre_1g25/1_synth.v"
odb = "build/sre_1g25/$layout.odb"
gds = "build/sre_1g25/6_final.gds"

# MODES
# SRE_GRADE gives the SDCs the 1.25 GHz grade's period and budgets.
[[mode]]
name = "func"
sdc = ["constraints/sre_func.sdc"]
vars = { SRE_GRADE = "sre_1g25" }

[[mode]]
name = "shift"
sdc = ["constraints/sre_shift.sdc"]
vars = { SRE_GRADE = "sre_1g25" }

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
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.320]
