kind = "block"
kit = "sky130hd"
cells = 76000                          # twice the planned 38,000

[limits]
ir_drop_pct = 3.0                      # static drop on each rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.02                      # 76.8 MHz
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 130.2                      # 7.68 MHz
uncertainty_ns = [0.05, 0.39]

# scan shift clock on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                       # 25 MHz
uncertainty_ns = [0.05, 0.39]

# samples, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 58.6]                 # 45% of clk_smp

# command stream, north edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 6.5]                  # 50% of clk_core
output_ns = [0.0, 6.5]

# soft symbols, east edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 8.46]                 # 65% of clk_core
output_ns = [0.0, 8.46]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# throughput and latency
[[goal]]
figure = "bench_cycles_per_chip"       # FIGURE cycles_per_chip, workload run
max = 20.0

[[goal]]
figure = "bench_max_latency_cycles"    # FIGURE latency_cycles, worst of any run
max = 200

[[goal]]
figure = "bench_max_mode_latency_delta_cycles"   # FIGURE mode_latency_delta_cycles
max = 0

# outline fixed at RTL freeze: core 2,246.64 x 1,604.80 um (1.4:1 at 46% counting
# the SRAMs) with a 12 um margin, so the die is 2,270.56 x 1,626.56 um
[[goal]]
figure = "die_area_um2"
min = 3693100
max = 3693300
