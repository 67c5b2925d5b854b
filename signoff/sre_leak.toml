include = "signoff/sre.limits.toml"
design = "design.json"

# The layout judged is the leakage ECO of the closed database in closed/.
# The equivalence check still starts from the synthesized netlist.
[vars]
closed = "build/sre"
leak = "build/sre_leak"

[files]
synth = "$closed/1_synth.v"
odb = "$leak/7_leak.odb"
gds = "$leak/7_leak.gds"

# FROZEN
# The ECO swaps LVT cells for their RVT twins of the same footprint and
# nothing else. Two kinds are left out of keep: netlist, because every swap
# changes a cell's master, and base_layers, because the twins differ in their
# threshold implant, which is a base layer. The swaps are held by logic
# (a new master of the same function), and every metal and via layer must
# keep its wires, vias and fill.
[frozen]
start = "$closed/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["start_req", "abort_req", "done_ack", "start_ack", "abort_ack", "busy", "done_req", "u_core_reset_sync.reset_n_sync"]
reason = "four-phase start, abort and done handshake levels and the core's reset status, each into its own two-flop sre_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snap_f_start", "snap_f_step", "snap_bins", "snap_records", "snap_lags", "snap_shift"]
reason = "start snapshot, loaded only while both handshakes are idle and copied by the core when the synchronized start request is taken"

[[crossing]]
scheme = "qualified"
from = ["hold_freq", "hold_coarse", "hold_zoom1", "hold_zoom2", "hold_power", "hold_lag_power"]
reason = "result holding registers, stable while done_req is high and copied by the register port when the synchronized done request is seen"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["csr_rdata[31]", "res_data[61]"]
reason = "no register has bit 31 and no result beat uses bit 61; both read 0 by the interface note"

[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register is wider than 24 bits, so the top byte of a write is ignored as the interface note states"

# COMMITTED VIEWS
# The small views in views/ must equal those that make views has just
# written from this run's database.
[[rebuilt]]
committed = "views/sre.lef"
built = "build/views/sre.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/pin_order.txt"
built = "build/views/pin_order.txt"
