# vdb_partition: synthesis to the routed layout, GDS and the views for the top

PARTITION_BUILD = $(ROOT)/$(BUILD)/partition
PARTITION_CONFIG = $(ROOT)/flow/partition/config.mk
PARTITION_RESULTS = $(PARTITION_BUILD)/work/results/asap7/vdb_partition/base
PARTITION_IMPLEMENT_RESULTS = $(PARTITION_BUILD)/implement/results/asap7/vdb_partition/base
PARTITION_NETLIST = $(PARTITION_BUILD)/synth/vdb_partition.v
PARTITION_RTL ?= rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv \
  rtl/vdb_sram_256x128.sv $(sort $(wildcard rtl/vdb_part_*.sv)) rtl/vdb_partition.sv
PARTITION_SDC = constraints/vdb_partition_func.sdc
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The platform sets its own list, so ours goes on the command line. Flops without a scan twin,
# latches and clock gates are never added by the layout steps.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*
# $(call partition_flow,RESULTS): the layout in work is the one handed off, and implement holds
# a layout made afresh from synthesis, which a release that patches an earlier layout leaves aside.
partition_flow = $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) WORK_HOME=$(abspath $(1)/../../../..) \
  PARTITION_BUILD=$(PARTITION_BUILD) DONT_USE_CELLS='$(PARTITION_DONT_USE)' CTS_ARGS='$(PARTITION_CTS_ARGS)' $(PARTITION_TOOL_HOOKS) \
  -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc
PARTITION_FLOW = $(call partition_flow,$(PARTITION_RESULTS))
PARTITION_IMPLEMENT_FLOW = $(call partition_flow,$(PARTITION_IMPLEMENT_RESULTS))

# stage databases and hand-off files
PARTITION_PLACED = $(PARTITION_IMPLEMENT_RESULTS)/3_place.odb
PARTITION_CTS = $(PARTITION_IMPLEMENT_RESULTS)/4_cts.odb
PARTITION_GRT = $(PARTITION_IMPLEMENT_RESULTS)/5_1_grt.odb
PARTITION_IMPLEMENTED = $(PARTITION_IMPLEMENT_RESULTS)/5_route.odb
PARTITION_ROUTED = $(PARTITION_RESULTS)/5_route.odb
PARTITION_SPARED_DEF = $(PARTITION_BUILD)/spares/vdb_partition_spared.def
PARTITION_FINAL_DEF = $(PARTITION_BUILD)/vdb_partition_final.def
PARTITION_FINAL_GDS = $(PARTITION_BUILD)/vdb_partition_final.gds
PARTITION_VIEWS = $(PARTITION_BUILD)/views
PARTITION_VIEW_CORNERS = slow typical fast
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/vdb_partition.lef $(PARTITION_VIEWS)/vdb_partition.v \
  $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/vdb_partition_$(corner).lib \
  $(PARTITION_VIEWS)/vdb_partition_$(corner).spef $(PARTITION_VIEWS)/vdb_partition_$(corner)_latency.txt)
PARTITION_SRAM_POWER_LIB = $(PARTITION_BUILD)/power/fakeram_256x128.lib

# $(call partition_report,STAGE,SDC,REPORT,DEF[,FLOW])
define partition_report
$(or $(5),$(PARTITION_FLOW)) run RUN_SCRIPT=$(ROOT)/flow/partition/report.tcl RUN_LOG_NAME_STEM=$(1)_report \
  PARTITION_STAGE=$(1) PARTITION_STAGE_SDC=$(2) PARTITION_REPORT=$(PARTITION_BUILD)/$(3) PARTITION_DEF=$(4)
endef

.PHONY: partition partition-synth partition-floorplan partition-place partition-report partition-early \
  ci-partition-place partition-cts partition-grt partition-route partition-finish partition-views \
  partition-shift-views partition-sram-power partition-implement partition-eco partition-spares partition-vt-swap

partition: partition-views partition-sram-power

partition-synth: $(PARTITION_NETLIST)

STAMP_FILES_partition_synth = $(PARTITION_RTL) flow/eco.mk tools/synth.tcl tools/tools.mk
STAMP_FILES_partition_layout = $(PARTITION_SDC) flow/partition/config.mk tools/partition_routed_repair.tcl \
  $(wildcard flow/partition/*.tcl flow/common/*.tcl)

# Synthesis takes the constraints that the layout of release 1.1 was built with, from the clone's
# history. The functional ECO names its gates after this netlist, and the spare stage checks its
# start against release 1.3's layout byte for byte, so a netlist mapped to later SRAM derates would
# stop the chain. Sign-off, the views and the swap stage read PARTITION_SDC.
PARTITION_SYNTH_SDC = $(PARTITION_BUILD)/synth/vdb_partition_release.sdc

$(PARTITION_NETLIST): $(STAMPS)/partition_synth.sha
	mkdir -p $(PARTITION_BUILD)/synth
	git show $(ECO_START_COMMIT):$(PARTITION_SDC) > $(PARTITION_SYNTH_SDC)
	$(call synthesize,vdb_partition,$(PARTITION_RTL),$(PARTITION_SYNTH_SDC),$(PARTITION_BUILD)/synth,$(FAKERAM_LIB))

# Floorplan and placement start afresh from the netlist: they take under a minute, and stale
# stages never survive. Each later stage starts from the database of the one before.
define partition_floorplan
rm -rf $(PARTITION_BUILD)/implement
mkdir -p $(PARTITION_IMPLEMENT_RESULTS)
cp $(PARTITION_NETLIST) $(PARTITION_IMPLEMENT_RESULTS)/1_2_yosys.v
cp $(PARTITION_SDC) $(PARTITION_IMPLEMENT_RESULTS)/1_2_yosys.sdc
$(PARTITION_IMPLEMENT_FLOW) floorplan
endef

partition-floorplan: $(PARTITION_NETLIST)
	$(partition_floorplan)

partition-place: $(PARTITION_PLACED)

$(PARTITION_PLACED): $(PARTITION_NETLIST) $(STAMPS)/partition_layout.sha
	$(partition_floorplan)
	$(PARTITION_IMPLEMENT_FLOW) place

# figures of the placed partition, and its DEF for the early sign-off
partition-report: partition-place
	$(call partition_report,3_place,3_place.sdc,place_report.txt,$(PARTITION_BUILD)/vdb_partition_placed.def,$(PARTITION_IMPLEMENT_FLOW))

ci-partition-place: partition-report

partition-early: partition-report
	signoff run signoff/vdb_partition.toml --early $(PARTITION_BUILD)/vdb_partition_placed.def

# clock tree, with timing repair against it at both corners
partition-cts: $(PARTITION_CTS)

$(PARTITION_CTS): $(PARTITION_PLACED)
	$(PARTITION_IMPLEMENT_FLOW) do-cts
	$(call partition_report,4_cts,4_cts.sdc,cts_report.txt,$(PARTITION_BUILD)/vdb_partition_cts.def,$(PARTITION_IMPLEMENT_FLOW))

# global routing, with repair on its parasitics
partition-grt: $(PARTITION_GRT)

$(PARTITION_GRT): $(PARTITION_CTS)
	$(PARTITION_IMPLEMENT_FLOW) do-5_1_grt
	$(call partition_report,5_1_grt,5_1_grt.sdc,grt_report.txt,$(PARTITION_BUILD)/vdb_partition_grt.def,$(PARTITION_IMPLEMENT_FLOW))

# detailed routing and filler cells of a layout made afresh
partition-implement: $(PARTITION_IMPLEMENTED)

$(PARTITION_IMPLEMENTED): $(PARTITION_GRT)
	$(PARTITION_IMPLEMENT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed layout that is handed off: release 1.1's, with the changed logic of the new netlist
# placed and routed into it as a functional ECO. The new netlist first takes the layout's scan
# flops and chains, so that the two differ only in logic.
partition-route partition-eco: $(PARTITION_ROUTED)

PARTITION_ECO_START = $(ECO_START_PARTITION)/work/results/asap7/vdb_partition/base
PARTITION_ECO_NETLIST = $(PARTITION_RESULTS)/5_eco.v
STAMP_FILES_partition_eco = flow/eco.mk flow/partition/config.mk flow/common/scan_netlist.py $(PARTITION_ECO_SCRIPT)

$(PARTITION_ROUTED): $(ECO_START_DONE) $(PARTITION_NETLIST) $(STAMPS)/partition_eco.sha
	rm -rf $(PARTITION_BUILD)/work
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION_NETLIST) $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SYNTH_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	cp $(PARTITION_ECO_START)/6_final.odb $(PARTITION_RESULTS)/5_eco_start.odb
	cp $(PARTITION_ECO_START)/6_final.sdc $(PARTITION_RESULTS)/5_eco_start.sdc
	python3 flow/common/scan_netlist.py $(PARTITION_ECO_START)/6_final.v $(PARTITION_NETLIST) $(PARTITION_ECO_NETLIST)
	$(PARTITION_FLOW) run RUN_SCRIPT=$(PARTITION_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco \
	  ECO_NETLIST=$(PARTITION_ECO_NETLIST) ECO_REPORT=$(PARTITION_BUILD)/eco_report.txt
	cat $(PARTITION_BUILD)/eco_report.txt

# Release 1.3's final database is the start of the spare-cell stage. Its result, release 1.4's
# layout, is the start of the swap stage, which writes the final database, DEF and GDS again. The
# figures come from extracted parasitics.
partition-spares: $(PARTITION_SPARED_DEF)
partition-finish partition-vt-swap: $(PARTITION_FINAL_GDS)

$(PARTITION_SPARE_START_DEF): $(PARTITION_ROUTED)
	$(PARTITION_FLOW) do-finish
	$(call spare_start,$(PARTITION_RESULTS),$(PARTITION_RESULTS),$@)

$(PARTITION_SPARED_DEF): $(PARTITION_SPARE_START_DEF) $(STAMPS)/spares.sha
	$(call spare_stage,$(PARTITION_FLOW),$(PARTITION_SPARE_START_DEF),$(PARTITION_SPARES),$(PARTITION_SPARE_PLAN))
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_spared.odb
	cp $(PARTITION_RESULTS)/6_final.def $@

# Gates on the SRAM read paths that miss the margin at the slow corner take their SLVT twins
# (flow/eco/vt_swap.tcl). The margin covers the few ps that flat timing of the block reads worse.
PARTITION_VT_MARGIN = 10
STAMP_FILES_partition_vt = $(PARTITION_SDC) flow/eco/vt_swap.tcl flow/partition.mk

$(PARTITION_FINAL_GDS): $(PARTITION_SPARED_DEF) $(STAMPS)/partition_vt.sha
	$(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap CORNERS=slow \
	  VT_START_ODB=6_spared.odb VT_SDC=$(ROOT)/$(PARTITION_SDC) VT_MACRO=fakeram_256x128 \
	  VT_MARGIN=$(PARTITION_VT_MARGIN) VT_REPORT=$(PARTITION_BUILD)/vt_swap_report.txt
	cat $(PARTITION_BUILD)/vt_swap_report.txt
	$(PARTITION_FLOW) do-6_report do-gds
	cp $(PARTITION_RESULTS)/6_final.def $(PARTITION_FINAL_DEF)
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_FINAL_GDS)
	$(call partition_report,6_final,6_final.sdc,final_report.txt,)

# Views for the top, one corner a session: with several corners loaded, every timing view would
# take the slow clock-to-output. The SDC loses its driving cells, which the model would otherwise
# count into every arc.
partition-views: $(PARTITION_VIEW_FILES)

STAMP_FILES_partition_views = $(PARTITION_SDC) flow/partition/abstract.tcl

$(PARTITION_VIEW_FILES) &: $(PARTITION_FINAL_GDS) $(STAMPS)/partition_views.sha
	mkdir -p $(PARTITION_VIEWS)
	sed '/set_driving_cell/d' $(PARTITION_SDC) > $(PARTITION_VIEWS)/vdb_partition_views.sdc
	$(foreach corner,$(PARTITION_VIEW_CORNERS),\
	  $(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/partition/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	  CORNERS=$(corner) PARTITION_VIEWS=$(PARTITION_VIEWS) &&) true

# Shift mode models, one corner a session and from the functional views' SPEF, for the top's own
# shift model. Their script lies outside flow/partition, whose Tcl files are inputs of the layout
# stamp, so a change to it reruns only these models.
PARTITION_SHIFT_SDC = constraints/vdb_partition_shift.sdc
PARTITION_SHIFT_VIEW_FILES = $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/vdb_partition_shift_$(corner).lib)

partition-shift-views: $(PARTITION_SHIFT_VIEW_FILES)

$(PARTITION_SHIFT_VIEW_FILES) &: $(PARTITION_VIEW_FILES) $(PARTITION_SHIFT_SDC) flow/views/shift_model.tcl
	sed '/set_driving_cell/d' $(PARTITION_SHIFT_SDC) > $(PARTITION_VIEWS)/vdb_partition_shift_views.sdc
	$(foreach corner,$(PARTITION_VIEW_CORNERS),\
	  $(PARTITION_FLOW) run RUN_SCRIPT=$(ROOT)/flow/views/shift_model.tcl RUN_LOG_NAME_STEM=abstract_shift_$(corner) \
	  CORNERS=$(corner) SHIFT_SDC=$(PARTITION_VIEWS)/vdb_partition_shift_views.sdc \
	  SHIFT_SPEF=$(PARTITION_VIEWS)/vdb_partition_$(corner).spef \
	  SHIFT_MODEL=$(PARTITION_VIEWS)/vdb_partition_shift_$(corner).lib &&) true

# SRAM power view for sign-off: the specification's macro power replaces the kit's own figures
partition-sram-power: $(PARTITION_SRAM_POWER_LIB)

STAMP_FILES_sram_power = $(FAKERAM_LIB) flow/common/sram_power_view.py

$(PARTITION_SRAM_POWER_LIB): $(STAMPS)/sram_power.sha
	mkdir -p $(dir $@)
	python3 flow/common/sram_power_view.py $(FAKERAM_LIB) $@
