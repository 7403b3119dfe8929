# Conway-VDB top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 16,000 own instances; ceiling twice that
cells = 32000

[limits]
# 3% at 1.25 times virus power is 2.4% at virus power: 1.6% top, 0.8% partition
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# virus-load estimate for the abstract SRAM model, added to its Liberty power
macro_mw = { fakeregfile_128x64 = 0.9 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.882

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# edge ingress: the parser abuts
[[timing.port]]
name = ["s_edge_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# egress: the graph writer lies a block away to the north
[[timing.port]]
name = ["m_dense_*", "m_vertex_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

# sustained workload: accepted edges per cycle, in percent
[[goal]]
figure = "bench_edge_rate_pct"
min = 99.9

# outline at RTL freeze: the bounding box of the L that the partition outline gives, 616.736 x 276.590 um
[[goal]]
figure = "die_area_um2"
max = 170600
