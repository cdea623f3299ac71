# Tideland-OFMT: limits from the block implementation specification

kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry the chip's grid

# Clocks. Uncertainty is [hold, setup]; setup is 3% of each period.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports. The fetch DMA, fabric and display engine time against their own
# matching latency, so budgets count from the mean clock arrival.

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "pix_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
against = "mean"
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Throughput: 16 samples per clk_q cycle in the sustained workload.
[[goal]]
figure = "bench_output_samples_per_kcycle"
min = 15840

# Row latency: last coded beat of a tile row to its first output beat.
[[goal]]
figure = "bench_row_latency_qcycles"
max = 16

# Outline at RTL freeze: the 53% starting utilization within the 1:1 to
# 1.3:1 aspect ratio.
[[goal]]
figure = "die_area_um2"
max = 33700
