# Sign-off runs: the landing checks and the full runs of each level

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_CORES ?= 6

.PHONY: ci-signoff-function ci-signoff-early signoff signoff-partition signoff-top

# lock, design and bench at both levels; the partition is tested where it stands
ci-signoff-function:
	signoff run signoff/vdb_partition.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-partition-function
	signoff run signoff/vdb_top.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-top-function

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

TOP_EARLY_NETLIST = $(TOP_NETLIST)

# constraints and taps before routing: the placed partition, and the top's synthesized netlist.
# The macros' views and power copies that the configurations name are built first.
ci-signoff-early: partition-report partition $(TOP_EARLY_NETLIST) top-regfile-power
	signoff run signoff/vdb_partition.toml --early $(PARTITION_BUILD)/vdb_partition_placed.def --out $(SIGNOFF_OUT)/ci-partition-early
	signoff run signoff/vdb_top.toml --early $(TOP_EARLY_NETLIST) --out $(SIGNOFF_OUT)/ci-top-early

# whole runs, one at a time, partition first, then the project's own checks on the final layouts
# and the hand-off views. SIGNOFF_RUN_ARGS=--record renews runs/signoff.csv after a change.
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_RUN_ARGS ?=

signoff: signoff-partition signoff-top signoff-sustained signoff-scripts top-handoff top-handoff-selftest

.PHONY: signoff-scripts
signoff-scripts: signoff-top signoff-sustained
	$(MAKE) bench targets ir-map-partition ir-map-top ir-block-map ir-selftest ir-block-selftest
	$(MAKE) flat-ir flat-ir-selftest
	$(MAKE) spares-check spares-check-selftest macro-paths
	$(MAKE) check-scan-partition check-scan-top check-xprop-partition check-xprop-top \
	  SCAN_PARTITION_DEF=$(BUILD)/partition/vdb_partition_final.def SCAN_TOP_DEF=$(BUILD)/top/vdb_top_final.def

# one run a command
SIGNOFF_PARTITION_RUN = signoff run signoff/vdb_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS)
SIGNOFF_TOP_RUN = signoff run signoff/vdb_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RUN_ARGS)

# The virus's chains hold the ingest down, so the sustained run's power and IR are taken beside it
# at both levels, and the IR maps and report use the larger of the two.
SUSTAINED_WINDOW = -D power_from=sustained_start_ns -D power_to=sustained_end_ns
SIGNOFF_PARTITION_SUSTAINED = signoff run signoff/vdb_partition.toml -j $(SIGNOFF_CORES) --only power,ir \
  -D power_workload=test=sustained $(SUSTAINED_WINDOW) --out $(SIGNOFF_OUT)/partition-sustained
SIGNOFF_TOP_SUSTAINED = signoff run signoff/vdb_top.toml -j $(SIGNOFF_TOP_CORES) --only power,ir \
  -D power_workload=+test=sustained $(SUSTAINED_WINDOW) --out $(SIGNOFF_OUT)/top-sustained

signoff-partition: partition
	$(SIGNOFF_PARTITION_RUN)

signoff-top: top signoff-partition
	$(SIGNOFF_TOP_RUN)

.PHONY: signoff-sustained
signoff-sustained: signoff-top
	$(SIGNOFF_PARTITION_SUSTAINED)
	$(SIGNOFF_TOP_SUSTAINED)

# The hand-off's IR report reads these runs. Each is made here only when it is missing or older
# than what it judges, so that make top-handoff works from a clean checkout.
$(SIGNOFF_OUT)/vdb_partition/report.json: $(PARTITION_FINAL_GDS)
	$(SIGNOFF_PARTITION_RUN)

$(SIGNOFF_OUT)/vdb_top/report.json: $(TOP_FINAL_GDS) $(SIGNOFF_OUT)/vdb_partition/report.json
	$(SIGNOFF_TOP_RUN)

$(SIGNOFF_OUT)/partition-sustained/report.json: $(SIGNOFF_OUT)/vdb_partition/report.json
	$(SIGNOFF_PARTITION_SUSTAINED)

$(SIGNOFF_OUT)/top-sustained/report.json: $(SIGNOFF_OUT)/vdb_top/report.json
	$(SIGNOFF_TOP_SUSTAINED)
