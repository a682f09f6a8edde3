# Candlefish-CDE slice, 1.25 GHz grade: the specification's limits for sign-off.
# The 1.125 GHz limits with clk_core at 1.25 GHz and the register files' drop-analysis
# power scaled by the clock rate. Same function and outline as release 1.1. Hardened flat: one level.
kind = "block"
kit = "asap7"
# Planned size: about 42,000 synthesized cells at four edge taps (the first
# synthesis; the early estimate was 52,000). The ceiling is twice that,
# since synthesis settings alone move the count by half.
cells = 84000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
# Macro power for the drop analysis, per instance: 3 mW and 2 mW at 1.125 GHz,
# times 1.25 / 1.125 for the faster clock.
macro_mw.fakeregfile_128x64 = 3.333
macro_mw.fakeregfile_64x64 = 2.222

# Clocks. Functional: clk_core 1.25 GHz, clk_cfg 200 MHz, asynchronous.
# Scan shift: both clocks at 100 MHz. Hold uncertainty 8 ps on every clock.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "in_*"                  # the distributor sits in the adjacent channel
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"                 # the combiner is farther along the spine
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"                # tester budget at the 10 ns shift clock
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                     # every port, clocks included
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the bench's workload run (FIGURE lines).
[[goal]]
figure = "bench_edge_taps"     # architects accept 2 to 4 edge taps
min = 2
max = 4

[[goal]]
figure = "bench_samples_per_block"   # new output samples per 16-cycle block
min = 44

[[goal]]
figure = "throughput_vs_taps"  # 48 minus the edge-tap count, at least
value = "bench_samples_per_block + bench_edge_taps"
min = 48

[[goal]]
figure = "bench_latency_cycles"      # first input beat to first output beat
max = 130

# Outline: the 1.125 GHz grade's, so that either grade fits the same slot of the chip:
# die 190.782 x 89.100 um (core 186.462 x 84.780 um, 2.2:1, long edge south).
[[goal]]
figure = "die_area_um2"
max = 17000
