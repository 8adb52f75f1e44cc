kind = "block"
kit = "asap7"
cells = 25000                  # ceiling: twice the engine's estimate of 12,500 placed instances

[limits]
ir_drop_pct = 0.3              # the engine's share of 2.4% (3% at 1.25 times the workload's power); the top takes 2.1%

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909           # one core period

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

# PEAK WORKLOAD
[power]
from_ns = "workload_start_ns"  # steady state of the top's peak workload, printed by the bench
to_ns = "workload_end_ns"
