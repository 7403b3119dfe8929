# Conway-VDB partition: the specification's limits for each hardened copy
kind = "block"
kit = "asap7"

# planned size 24,000 instances; ceiling twice that
cells = 48000

[limits]
# 3% at 1.25 times virus power is 2.4% at virus power: 1.6% top, 0.8% partition
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# virus-load estimates for the abstract SRAM model, added to its Liberty power
macro_mw = { fakeram_256x128 = 1.8 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: 54% utilization of the rows gives 189.648 x 107.460 um
[[goal]]
figure = "die_area_um2"
max = 20380
