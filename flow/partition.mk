# vdb_partition: synthesis, floorplan and placement

PARTITION_BUILD = $(ROOT)/$(BUILD)/partition
PARTITION_CONFIG = $(ROOT)/flow/partition/config.mk
PARTITION_RESULTS = $(PARTITION_BUILD)/work/results/asap7/vdb_partition/base
PARTITION_NETLIST = $(PARTITION_BUILD)/synth/vdb_partition.v
PARTITION_RTL ?= rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv \
  rtl/vdb_sram_256x128.sv $(sort $(wildcard rtl/vdb_part_*.sv)) rtl/vdb_partition.sv
PARTITION_SDC = constraints/vdb_partition_func.sdc
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The platform sets its own list, so ours goes on the command line. Flops without a scan twin,
# latches and clock gates are never added by the layout steps.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*
PARTITION_FLOW = $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_BUILD)/work \
  PARTITION_BUILD=$(PARTITION_BUILD) DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc

.PHONY: partition partition-synth partition-floorplan partition-place partition-report partition-early ci-partition-place

partition: partition-report

partition-synth: $(PARTITION_NETLIST)

$(PARTITION_NETLIST): $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl
	$(call synthesize,vdb_partition,$(PARTITION_RTL),$(PARTITION_SDC),$(PARTITION_BUILD)/synth,$(FAKERAM_LIB))

# The flow starts afresh from the netlist: it takes under a minute, and stale stages never survive.
partition-floorplan: $(PARTITION_NETLIST)
	rm -rf $(PARTITION_BUILD)/work
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_NETLIST) $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(PARTITION_FLOW) floorplan

partition-place: partition-floorplan
	$(PARTITION_FLOW) place

# figures of the placed partition, and its DEF for the early sign-off
partition-report: partition-place
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/partition/report.tcl RUN_LOG_NAME_STEM=3_report \
	  PARTITION_REPORT=$(PARTITION_BUILD)/place_report.txt PARTITION_DEF=$(PARTITION_BUILD)/vdb_partition_placed.def

ci-partition-place: partition-report

partition-early: partition-report
	signoff run signoff/vdb_partition.toml --early $(PARTITION_BUILD)/vdb_partition_placed.def
