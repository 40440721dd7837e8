# Condamine-IARB sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size for the size check: twice the planned size of about 140,000
# cells, because synthesis settings alone move the count by half. The first
# estimate of about 50,000 left out the per-channel state held in flops.
cells = 280000

[limits]
# The block's share of the 2% static drop per rail. The drops of the block's
# and the chip's grids add, and the plan leaves 0.75% to the chip (Power).
ir_drop_pct = 1.25

[timing]
# Longest set_max_delay on a crossing or asynchronous input: one clk_core period
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "xoff_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "npu_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# Any other port that shift mode constrains is held to the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"

# Macro power for IR analysis
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Throughput, from the workload run
# Words delivered per 1000 rx_clk cycles while the RX bus offers one word every cycle
[[goal]]
figure = "bench_rx_words_per_kcycle"
min = 1000

# NPU words per 1000 clk_core cycles while packets are backlogged and npu_ready is high
[[goal]]
figure = "bench_npu_words_per_kcycle"
min = 1000

# Grants per 1000 clk_core cycles while single-line packets are backlogged
[[goal]]
figure = "bench_grants_per_kcycle"
min = 1000

# Worst EOP-to-first-word time in clk_core cycles, without contention
[[goal]]
figure = "bench_eop_latency_cycles"
max = 24

# Clock cycles from a grant until the channel's new tag competes again
[[goal]]
figure = "bench_tag_loop_cycles"
max = 10

# Outline fixed at RTL freeze: 223.560 x 335.340 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 74969
