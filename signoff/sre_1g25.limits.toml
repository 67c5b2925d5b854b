kind = "block"
kit = "asap7"
cells = 104000

# The 1.25 GHz speed grade of sre (the 160 GSa/s ADC rate over 128): the
# same function, outline, pins and pin order as the 1.125 GHz grade, with
# the core clock at 0.800 ns. The clock uncertainty stays absolute.

[timing]
max_delay_ns = 0.800

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# FRONT-END EDGE
# The DSP top apportions the front-end interface by share of the core
# period, as at 1.125 GHz (400 ps and 355 ps of 888.8 ps): 45% into the
# sample port and 40% out of the result bus, 360 ps and 320 ps at 0.800 ns.
[[timing.port]]
name = ["s_valid", "s_first", "s_data", "res_ready"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_ready", "res_valid", "res_last", "res_data"]
modes = ["func"]
output_pct = [0.0, 40.0]

# REGISTER PORT
# csr_clk stays at 250 MHz, so its budgets do not move.
[[timing.port]]
name = ["csr_req", "csr_we", "csr_addr", "csr_wdata"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["csr_ack", "csr_rdata"]
modes = ["func"]
output_ns = [0.0, 1.6]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Memory power estimates of the 1.125 GHz grade (4 mW and 1.5 mW) scaled
# by the clock ratio 1.25 / 1.125.
[power]
macro_mw = { fakeram_256x128 = 4.45, fakeram7_256x32 = 1.67 }

# THROUGHPUT
[[goal]]
figure = "cycles_per_pass"
value = "bench_search_cycles / bench_search_passes"
max = 2090

# OUTLINE
# The 1.125 GHz grade's outline: die 111.780 um x 221.400 um
[[goal]]
figure = "die_area_um2"
max = 24750
