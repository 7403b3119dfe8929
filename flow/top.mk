# vdb_top: synthesis, floorplan and placement, with the partitions as hard macros

TOP_BUILD ?= $(BUILD)/top
TOP_CONFIG = $(ROOT)/flow/top/config.mk
TOP_RESULTS = $(ROOT)/$(TOP_BUILD)/results/asap7/vdb_top/base
TOP_NETLIST = $(TOP_BUILD)/synth/vdb_top.v
TOP_SDC = constraints/vdb_top_func.sdc
TOP_PARTITION_RTL = rtl/vdb_partition.sv rtl/vdb_sram_256x128.sv $(wildcard rtl/vdb_part_*.sv)
TOP_RTL ?= rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv \
  $(sort $(filter-out rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv $(TOP_PARTITION_RTL),$(wildcard rtl/*.sv)))
REGFILE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
REGFILE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# partition abstract, as the partition flow writes it
PARTITION_VIEWS ?= $(BUILD)/partition/abstract
PARTITION_LEF ?= $(PARTITION_VIEWS)/vdb_partition.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/vdb_partition_slow.lib

# Runs of the top use four threads.
TOP_THREADS = 4
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ROOT)/$(TOP_BUILD) \
  PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top top-synth top-floorplan top-place top-report top-early top-sources

top: top-report

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST) top-floorplan top-place top-report: TOOL_THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(PARTITION_LIB) tools/synth.tcl
	$(call synthesize,vdb_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(abspath $(PARTITION_LIB)) $(REGFILE_LIB))

# The flow takes these two files as given, so a new copy restarts it from the floorplan.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

# slow-corner timing, own instance count, DEF and picture of the placed top
top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/top/placed.tcl RUN_LOG_NAME_STEM=3_report \
	  TOP_REPORT=$(ROOT)/$(TOP_BUILD)/placed_report.txt TOP_DEF=$(ROOT)/$(TOP_BUILD)/vdb_top_placed.def > /dev/null
	head -3 $(TOP_BUILD)/placed_report.txt
	grep "^instances" $(TOP_BUILD)/placed_report.txt
	TOP_DEF=$(TOP_BUILD)/vdb_top_placed.def TOP_IMAGE=$(TOP_BUILD)/vdb_top_placed.png \
	  TOP_LEFS="$(ASAP7_LEFS) $(REGFILE_LEF) $(PARTITION_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# constraints and taps of the placed top
top-early: top-report
	signoff run signoff/vdb_top.toml --early $(TOP_BUILD)/vdb_top_placed.def

# bump list of the sign-off configuration
top-sources:
	python3 flow/top/outline.py sources $(PARTITION_LEF) --toml signoff/vdb_top.toml
