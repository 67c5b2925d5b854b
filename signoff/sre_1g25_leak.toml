include = ["signoff/sre_1g25.limits.toml", "signoff/sre_common.toml"]
design = "design_1g25.json"

# The layout judged is the leakage ECO of the closed database in closed/.
# The equivalence check still starts from the synthesized netlist.
[vars]
closed = "build/sre_1g25"
leak = "build/sre_1g25_leak"

[files]
synth = "$closed/1_synth.v"
odb = "$leak/7_leak.odb"
gds = "$leak/7_leak.gds"

# FROZEN
# The ECO swaps SLVT cells for their LVT twins and LVT cells for their RVT
# twins of the same footprint, and nothing else. Two kinds are left out of keep: netlist, because every swap
# changes a cell's master, and base_layers, because the twins differ in their
# threshold implant, which is a base layer. The swaps are held by logic
# (a new master of the same function), and every metal and via layer must
# keep its wires, vias and fill.
[frozen]
start = "$closed/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

# COMMITTED VIEWS
# The small views in views/ must equal those that make views has just
# written from this run's database.
[[rebuilt]]
committed = "views/sre_1g25/sre.lef"
built = "build/views_sre_1g25/sre.lef"

[[rebuilt]]
committed = "views/sre_1g25/*.lib"
built = "build/views_sre_1g25/*.lib"

[[rebuilt]]
committed = "views/sre_1g25/*.sdc"
built = "build/views_sre_1g25/*.sdc"

[[rebuilt]]
committed = "views/sre_1g25/pin_order.txt"
built = "build/views_sre_1g25/pin_order.txt"
