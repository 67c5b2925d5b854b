kind = "block"
kit = "asap7"
cells = 104000

[timing]
max_delay_ns = 0.8888

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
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
[[timing.port]]
name = ["s_valid", "s_first", "s_data", "res_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_ready", "res_valid", "res_last", "res_data"]
modes = ["func"]
output_ns = [0.0, 0.355]

# REGISTER PORT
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

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

# THROUGHPUT
[[goal]]
figure = "cycles_per_pass"
value = "bench_search_cycles / bench_search_passes"
max = 2090

# OUTLINE
# 2:1 at 54% utilization, fixed at RTL freeze: die 111.780 um x 221.400 um
[[goal]]
figure = "die_area_um2"
max = 24750
