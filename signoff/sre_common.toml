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

# CLOCK GATE RULE
# A checker bound into the kit's clock gate cell holds the unit gates closed
# while the core is idle. The top-level bench may not look inside the design,
# so the rule runs as a bench of its own, for coverage and mutants.
[[extra_bench]]
top = "sre_tb"
files = ["tb/sre_tb_model.sv", "tb/sre_tb_if.sv", "tb/sre_tb_bench.sv", "tb/sre_tb.sv", "tb/sre_tb_gates.sv"]
plusargs = ["+test=registers +seed=6 +gate_rule"]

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
