# Turnstone-DVE sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000

[timing]
max_delay_ns = 8.695           # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "mb_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "dif_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]        # test ports, where timed in functional mode
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_segment_cycles"  # FIGURE segment_cycles, sustained eight-segment workload
max = 7100

[[goal]]
figure = "latency_adjusted_cycles"  # FIGURE latency_cycles and FIGURE trial_passes
value = "bench_latency_cycles - 1920 * max(bench_trial_passes - 2, 0)"
max = 9000

[[goal]]
figure = "die_area_um2"  # outline at RTL freeze: 1,913.28 x 1,198.26 um, 53% utilization after scan
max = 2292607
