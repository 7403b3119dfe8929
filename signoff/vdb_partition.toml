# vdb_partition, hardened once and placed four times
include = "signoff/vdb_partition.limits.toml"
design = "designs/vdb_partition.json"

# The virus run gives the sign-off power; -D power_workload=test=sustained with the window
# power_from=sustained_start_ns and power_to=sustained_end_ns gives the sustained run's power beside it.
[vars]
power_workload = "test=virus"
power_from = "virus_start_ns"
power_to = "virus_end_ns"

[files]
synth = "build/partition/synth/vdb_partition.v"
def = "build/partition/vdb_partition_final.def"
gds = "build/partition/vdb_partition_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdb_partition_shift.sdc"]

# Port budgets: every functional port is registered on both sides, and the spine at the top
# keeps 60% of the period. Scan ports take 40% each way.
[[timing.port]]
name = ["rst_n", "req_*", "rsp_*", "wb_*", "cfg_kick_limit*", "stat_*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# The kit's view charges about 2.9 mW of internal power per clock pin, and its own leakage. Power
# uses a copy without both, so each SRAM counts only with the specification's macro power.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { typical = "build/partition/power/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Release 1.4 adds spare-cell clusters to the routed layout of release 1.3, and release 1.5 gives
# gates on the SRAM read paths their SLVT twins. No start cell may move, the logic, pins, their
# order, the outline and the clock tree stay as they were, and M5, M6 and the V4 and V5 cuts keep
# the start's wiring. The tie nets use M2, M3 and the V1 and V2 cuts, and the router moved parts of
# a few neighbouring nets on M2 to M4 to make room. The swapped gates keep their places and wires.
[frozen]
start = "build/partition/start/vdb_partition_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]
reason = "spare-cell clusters and SLVT swaps on the routed layout of release 1.3"
# Each cluster's flop is a register that the start lacks, tied off, unclocked and unread.
except = ["eco_spare_*_flop_*"]
