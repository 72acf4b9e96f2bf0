# Jujuy-SF sign-off limits for the short-outline derivative, from the specification.
# The same block at 150 MHz in a slot as wide as release 2.0's and 189.00 um lower.
# The IR-drop limit is 2% (24 mV) at 1.25 times the power-virus power.
# Static drop is linear in current, so at the power-virus power itself
# the limit is 2% / 1.25 = 1.6%.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"
# The chip feeds each rail only at its five TopMetal1 taps on the 2104.80 x 1443.96 um
# die: three on the north edge near 1/6, 1/2 and 5/6 of the width, two on the west
# edge at 3/4 and 1/4 of the height, the VSS taps one strap pitch from the VDD taps.
sources.VDD = [["TopMetal1", 340.44, 1422.00], ["TopMetal1", 1060.44, 1422.00], ["TopMetal1", 1780.44, 1422.00], ["TopMetal1", 18.44, 1082.97], ["TopMetal1", 18.44, 360.99]]
sources.VSS = [["TopMetal1", 370.44, 1429.00], ["TopMetal1", 1090.44, 1429.00], ["TopMetal1", 1810.44, 1429.00], ["TopMetal1", 11.44, 1112.97], ["TopMetal1", 11.44, 390.99]]

[timing]
max_delay_ns = 6.667

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# PORT BUDGETS
[[timing.port]]
name = ["seed_*", "hit_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["seg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["cand_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_seed_cycles"
max = 470

[[goal]]
figure = "bench_max_latency_cycles"
max = 560

# OUTLINE
# The die of release 2.0 with 50 rows fewer: a core of 2053.92 x 1391.04 um at about
# 53% starting utilization, with the supply ring around it.
[[goal]]
figure = "die_area_um2"
max = 3040000
