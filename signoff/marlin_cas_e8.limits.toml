kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the top level's own estimate of 35,000 placed instances

[limits]
ir_drop_pct = 2.1              # the top's share of 2.4% (3% at 1.25 times the workload's power); the engine takes 0.3%

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909           # crossings and asynchronous inputs: one core period

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.02727]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0               # scan at 100 MHz
uncertainty_ns = [0.008, 0.3]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# TAP CLOCK
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# STREAMS
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# MEMORY PORT
[[timing.port]]
name = ["mem_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# TAP
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# SCAN
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# OTHER PORTS IN TEST MODES
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PEAK WORKLOAD
[power]
from_ns = "workload_start_ns"  # steady state of the peak workload, printed by the bench
to_ns = "workload_end_ns"

[power.macro_mw]
fakeram7_256x34 = 2.5
fakeram_256x64 = 2.5
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0
fakeregfile_32x46 = 1.0

# THROUGHPUT
[[goal]]
figure = "engine_txn_cycles"   # about 100 cycles a transaction in an engine: one every 13 cycles with eight
value = "bench_txn_interval_cycles * bench_engines"
max = 104

[[goal]]
figure = "bench_engines"       # the derivative is built with eight engines
min = 8
max = 8

# OUTLINE
[[goal]]
figure = "die_area_um2"        # ceiling: 63% starting utilization of the eight-engine trial netlist (t1, core 178.8 x 238.4 um) with the base's die margins, 44,450 um2, and 3.5% for the partition's boundary
max = 46000
