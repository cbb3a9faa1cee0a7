kind = "block"
kit = "asap7"
cells = 164000                     # ceiling: twice the estimate of about 82,000 placed cells

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7, M8 and M9 carry power

[timing]
max_slew_ns = 0.080                # data nets; clock nets are held to 60 ps by the constraints

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714                  # 1.40 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.0                    # 500 MHz
uncertainty_ns = [0.008, 0.060]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.060]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "hin_*"
modes = ["func"]
input_ns = [0.0, 0.285]            # 40% of the period, the parser abuts
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hout_*"
modes = ["func"]
output_ns = [0.0, 0.355]           # 50% of the period, the rewrite stage sits across a channel
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_throughput_mpps"   # FIGURE throughput_mpps: headers out of both lanes per microsecond at full load
min = 2800

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: largest header-in to header-out latency seen
max = 13

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 220.158 x 330.210 um: 47,896 um2 of scan-inserted cells, taps and memories at 66%, height 1.5 x width
max = 72700
