# vdb_top: synthesis to the routed layout and GDS, with the partitions as hard macros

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

# partition views and GDS, as the partition flow writes them
PARTITION_VIEWS ?= $(BUILD)/partition/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/vdb_partition.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/vdb_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/vdb_partition_fast.lib
PARTITION_GDS ?= $(BUILD)/partition/vdb_partition_final.gds

include tools/top_flow.mk

# Runs of the top use four threads.
TOP_THREADS = 4
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ROOT)/$(TOP_BUILD) \
  PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
  PARTITION_FAST_LIB=$(abspath $(PARTITION_FAST_LIB)) PARTITION_GDS=$(abspath $(PARTITION_GDS)) \
  CTS_ARGS='$(TOP_CTS_ARGS)' $(TOP_TOOL_HOOKS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# stage databases and hand-off files
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GRT = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_FINAL_DEF = $(TOP_BUILD)/vdb_top_final.def
TOP_FINAL_GDS = $(TOP_BUILD)/vdb_top_final.gds
TOP_REGFILE_POWER_LIB = $(TOP_BUILD)/power/fakeregfile_128x64.lib

# $(call top_report,STAGE,REPORT,DEF)
define top_report
$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/top/report.tcl RUN_LOG_NAME_STEM=$(1)_report \
  TOP_STAGE=$(1) TOP_REPORT=$(ROOT)/$(TOP_BUILD)/$(2) TOP_DEF=$(ROOT)/$(TOP_BUILD)/$(3) > /dev/null
head -20 $(TOP_BUILD)/$(2)
endef

# $(call top_picture,DEF,IMAGE)
define top_picture
TOP_DEF=$(TOP_BUILD)/$(1) TOP_IMAGE=$(TOP_BUILD)/$(2) \
  TOP_LEFS="$(ASAP7_LEFS) $(REGFILE_LEF) $(PARTITION_LEF)" QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
endef

.PHONY: top top-synth top-floorplan top-place top-report top-cts top-grt top-route top-finish \
  top-regfile-power top-early top-sources top-spares

top: top-report top-finish top-regfile-power

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST) $(TOP_PLACED) $(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_FINAL_GDS) top-floorplan top-report: \
  TOOL_THREADS = $(TOP_THREADS)
# Stages rerun when the content of their committed inputs changes, and when a built input is newer.
STAMP_FILES_top_synth = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
STAMP_FILES_top_layout = flow/top/config.mk \
  $(wildcard flow/top/outline.py flow/top/floorplan.tcl flow/top/macros.tcl flow/top/straps.tcl \
  flow/top/pins.tcl flow/top/grid.tcl flow/top/bumps.tcl flow/common/scan_*.tcl)
STAMP_FILES_top_cts = flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/common/macro_clock.tcl tools/top_flow.mk
STAMP_FILES_top_grt = flow/top/global_route_pre.tcl tools/top_global_route.tcl
STAMP_FILES_top_route = flow/top/route_post.tcl tools/top_routed_repair.tcl
STAMP_FILES_top_finish = flow/top/final_pre.tcl
STAMP_FILES_regfile_power = $(REGFILE_LIB) flow/common/sram_power_view.py

ifdef ECO_START_COMMIT
# The top of release 1.1 is kept as it was routed: its netlist and every stage's database come from
# the start build, and only the GDS is merged again, with the partition's new layout. The reports
# and pictures are made again, with the partition's new views.
$(TOP_NETLIST): $(ECO_START_DONE)
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)
	cp -r $(ECO_START_TOP)/synth $(TOP_BUILD)/synth

$(TOP_ROUTED): $(ECO_START_DONE) $(TOP_NETLIST)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(dir $(TOP_RESULTS))
	cp -r $(ECO_START_TOP)/results/asap7/vdb_top/base $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_BUILD)/logs/asap7/vdb_top/base $(TOP_BUILD)/reports/asap7/vdb_top/base

$(TOP_PLACED) $(TOP_CTS) $(TOP_GRT): $(TOP_ROUTED)

top-place top-cts top-grt top-route: $(TOP_ROUTED)

top-report: $(TOP_PLACED)
	$(call top_report,3_place,placed_report.txt,vdb_top_placed.def)
	$(call top_picture,vdb_top_placed.def,vdb_top_placed.png)

top-finish: $(TOP_FINAL_GDS)

# The spare-cell stage starts from the kept top's final database, whose DEF must be release 1.3's.
top-spares: $(TOP_FINAL_GDS)

$(TOP_FINAL_GDS): $(TOP_ROUTED) $(PARTITION_GDS) $(PARTITION_LEF) $(PARTITION_LIB) $(STAMPS)/spares.sha
	cmp $(ECO_START_TOP)/results/asap7/vdb_top/base/6_final.def $(ECO_START_TOP)/vdb_top_final.def
	$(call spare_start,$(ECO_START_TOP)/results/asap7/vdb_top/base,$(TOP_RESULTS),$(TOP_SPARE_START_DEF))
	$(call spare_stage,$(TOP_FLOW),$(TOP_SPARE_START_DEF),$(TOP_SPARES),$(TOP_SPARE_PLAN))
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	$(call top_report,6_final,final_report.txt,vdb_top_final_report.def)
	$(call top_picture,vdb_top_final.def,vdb_top_final.png)

else
$(TOP_NETLIST): $(STAMPS)/top_synth.sha $(PARTITION_LIB)
	$(call synthesize,vdb_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(abspath $(PARTITION_LIB)) $(REGFILE_LIB))

# The flow takes these two files as given, so a new copy restarts it from the floorplan.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(STAMPS)/top_synth.sha
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.odb
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

# Floorplan and placement start again from the netlist whenever the outline or a script of theirs
# changes. Each later stage starts from the database of the one before.
top-place: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v $(PARTITION_LEF) $(PARTITION_LIB) $(STAMPS)/top_layout.sha
	rm -f $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) floorplan place

# figures, DEF and picture of the placed top
top-report: top-place
	$(call top_report,3_place,placed_report.txt,vdb_top_placed.def)
	$(call top_picture,vdb_top_placed.def,vdb_top_placed.png)

# clock trees, with timing repair against them at both corners
top-cts: $(TOP_CTS)

$(TOP_CTS): $(TOP_PLACED) $(STAMPS)/top_cts.sha
	$(TOP_FLOW) do-cts
	$(call top_report,4_cts,cts_report.txt,vdb_top_cts.def)

# global routing, with repair on its parasitics
top-grt: $(TOP_GRT)

$(TOP_GRT): $(TOP_CTS) $(STAMPS)/top_grt.sha
	$(TOP_FLOW) do-5_1_grt
	$(call top_report,5_1_grt,grt_report.txt,vdb_top_grt.def)

# detailed routing and filler cells
top-route: $(TOP_ROUTED)

$(TOP_ROUTED): $(TOP_GRT) $(STAMPS)/top_route.sha
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and GDS with the partitions' layout merged in, and the figures on
# extracted parasitics
top-finish: $(TOP_FINAL_GDS)

$(TOP_FINAL_GDS): $(TOP_ROUTED) $(PARTITION_GDS) $(STAMPS)/top_finish.sha
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	$(call top_report,6_final,final_report.txt,vdb_top_final_report.def)
	$(call top_picture,vdb_top_final.def,vdb_top_final.png)

endif

# Regfile power view for sign-off: the specification's macro power replaces the kit's own figures.
top-regfile-power: $(TOP_REGFILE_POWER_LIB)

$(TOP_REGFILE_POWER_LIB): $(STAMPS)/regfile_power.sha
	mkdir -p $(dir $@)
	python3 flow/common/sram_power_view.py $(REGFILE_LIB) $@

# constraints and taps of the placed top
top-early: top-report
	signoff run signoff/vdb_top.toml --early $(TOP_BUILD)/vdb_top_placed.def

# bump list of the sign-off configuration
top-sources:
	python3 flow/top/outline.py sources $(PARTITION_LEF) --toml signoff/vdb_top.toml

# Hand-off views for chip integration, from the routed top and the partition views
TOP_HANDOFF ?= $(TOP_BUILD)/handoff
TOP_HANDOFF_CORNERS = slow typical fast
TOP_HANDOFF_SOURCES = $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(REGFILE_LIB) \
  $(PARTITION_VIEWS)/vdb_partition.v \
  $(foreach corner,$(TOP_HANDOFF_CORNERS),$(PARTITION_VIEWS)/vdb_partition_$(corner).lib)

# kit libraries and the flow's Liberty list of each corner
TOP_HANDOFF_KIT_slow = WC
TOP_HANDOFF_KIT_typical = TC
TOP_HANDOFF_KIT_fast = BC
TOP_HANDOFF_LIST_slow = SLOW_LIB_FILES
TOP_HANDOFF_LIST_typical = TYPICAL_LIB_FILES
TOP_HANDOFF_LIST_fast = FAST_LIB_FILES

# $(call top_handoff_libs,CORNER,PARTITION_LIB): Liberty list of one corner with the given
# partition model
define top_handoff_libs
$(TOP_HANDOFF_LIST_$(1))='$$($(TOP_HANDOFF_KIT_$(1))_NLDM_LIB_FILES) $(REGFILE_LIB) $(abspath $(PARTITION_VIEWS))/$(2)'
endef

# Every view that the integration notes list. The manifest names the commit and RUN_NAME.
TOP_HANDOFF_VIEWS = vdb_top.gds vdb_top.def vdb_top.lef vdb_overlap.lef vdb_top.v vdb_partition.v \
  vdb_top_func.sdc vdb_top_shift.sdc vdb_top_pins.csv vdb_partition_scan.csv vdb_top_scan.csv \
  $(foreach corner,$(TOP_HANDOFF_CORNERS),vdb_top_$(corner).lib vdb_top_shift_$(corner).lib vdb_top_$(corner).spef) \
  vdb_top_ir.rst vdb_top_ir_levels.csv vdb_top_ir_copies.csv vdb_top_ir_bumps.csv vdb_top_ir_spots.csv \
  vdb_top_ir_VDD.png vdb_top_ir_VSS.png vdb_top_ir_flat.csv vdb_top_ir_flat_copies.csv \
  $(foreach workload,virus sustained envelope,vdb_top_ir_flat_$(workload)_VDD.png vdb_top_ir_flat_$(workload)_VSS.png) \
  vdb_spares.csv
RUN_NAME ?= $(shell git rev-parse --short HEAD)

.PHONY: top-handoff top-handoff-scan top-handoff-outline top-handoff-selftest

# Scan description of each level. The commit can be given for layouts made from another checkout,
# for example HANDOFF_COMMIT=463c227.
HANDOFF_SCAN_PARTITION_DEF ?= $(patsubst $(ROOT)/%,%,$(PARTITION_FINAL_DEF))
HANDOFF_SCAN_TOP_DEF ?= $(TOP_FINAL_DEF)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
HANDOFF_SCAN_WORK = $(TOP_HANDOFF)/work/scan

# $(call handoff_scan,OUTPUT,NETLISTS,DEF,ARGUMENTS)
define handoff_scan
python3 scripts/scan_handoff.py $(2) $(foreach lef,$(DFT_LEFS),--lef $(lef)) \
  --def $(3) --commit '$(HANDOFF_COMMIT)' --output $(1) $(4)
endef

define top_handoff_scan
$(call dft_netlist,$(HANDOFF_SCAN_PARTITION_DEF),,$(DFT_LEFS),$(HANDOFF_SCAN_WORK)/vdb_partition.v)
$(call handoff_scan,$(TOP_HANDOFF)/vdb_partition_scan.csv,$(HANDOFF_SCAN_WORK)/vdb_partition.v,\
  $(HANDOFF_SCAN_PARTITION_DEF),--top vdb_partition --chains '$(PARTITION_CHAINS)')
$(call dft_netlist,$(HANDOFF_SCAN_TOP_DEF),,$(DFT_LEFS) $(PARTITION_LEF),$(HANDOFF_SCAN_WORK)/vdb_top.v)
$(call handoff_scan,$(TOP_HANDOFF)/vdb_top_scan.csv,$(HANDOFF_SCAN_WORK)/vdb_top.v $(HANDOFF_SCAN_WORK)/vdb_partition.v,\
  $(HANDOFF_SCAN_TOP_DEF),--top vdb_top --chains '$(TOP_CHAINS)' --child vdb_partition --child-chains '$(PARTITION_CHAINS)')
endef

top-handoff: TOOL_THREADS = $(TOP_THREADS)
top-handoff: $(TOP_FINAL_GDS) $(PARTITION_VIEW_FILES) $(PARTITION_SHIFT_VIEW_FILES) ir-report $(SPARES_LIST) flow/top/handoff.tcl \
  flow/views/shift_model.tcl flow/top/pin_order.py flow/top/handoff_outline.py flow/top/vdb_overlap.lef \
  scripts/scan_chains.py scripts/scan_handoff.py scripts/check_handoff_outline.py scripts/read_handoff_outline.tcl \
  scripts/read_handoff_outline.py scripts/handoff_manifest.py
	@for source in $(TOP_HANDOFF_SOURCES); do \
	  test -s $$source || { echo "top-handoff: $$source is missing; route the top and the partition first"; exit 1; }; \
	done
	mkdir -p $(TOP_HANDOFF)/work
	rm -f $(TOP_HANDOFF)/manifest.txt
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_HANDOFF)/work/vdb_top_views.sdc
	$(foreach corner,$(TOP_HANDOFF_CORNERS),\
	  $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/top/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(corner) \
	  LOG_DIR=$(abspath $(TOP_HANDOFF))/work CORNERS=$(corner) TOP_HANDOFF=$(abspath $(TOP_HANDOFF)) \
	  TOP_HANDOFF_SDC=$(abspath $(TOP_HANDOFF))/work/vdb_top_views.sdc \
	  $(call top_handoff_libs,$(corner),vdb_partition_$(corner).lib) > /dev/null &&) true

	sed '/set_driving_cell/d' constraints/vdb_top_shift.sdc > $(TOP_HANDOFF)/work/vdb_top_shift_views.sdc
	$(foreach corner,$(TOP_HANDOFF_CORNERS),\
	  $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/views/shift_model.tcl RUN_LOG_NAME_STEM=handoff_shift_$(corner) \
	  LOG_DIR=$(abspath $(TOP_HANDOFF))/work CORNERS=$(corner) \
	  SHIFT_SDC=$(abspath $(TOP_HANDOFF))/work/vdb_top_shift_views.sdc \
	  SHIFT_SPEF=$(abspath $(TOP_HANDOFF))/vdb_top_$(corner).spef \
	  SHIFT_MODEL=$(abspath $(TOP_HANDOFF))/vdb_top_shift_$(corner).lib \
	  $(call top_handoff_libs,$(corner),vdb_partition_shift_$(corner).lib) > /dev/null &&) true

	cp $(PARTITION_VIEWS)/vdb_partition.v $(TOP_HANDOFF)/vdb_partition.v
	cp constraints/vdb_top_func.sdc constraints/vdb_top_shift.sdc $(TOP_HANDOFF)
	cp $(TOP_FINAL_GDS) $(TOP_HANDOFF)/vdb_top.gds
	python3 flow/top/handoff_outline.py def $(TOP_FINAL_DEF) $(TOP_HANDOFF)/vdb_top.def --notch $(TOP_HANDOFF_NOTCH)
	python3 flow/top/handoff_outline.py lef $(TOP_HANDOFF)/work/vdb_top_abstract.lef $(TOP_HANDOFF)/vdb_top.lef \
	  --notch $(TOP_HANDOFF_NOTCH)
	cp flow/top/vdb_overlap.lef $(TOP_HANDOFF)
	cp $(SPARES_LIST) $(TOP_HANDOFF)/vdb_spares.csv
	python3 flow/top/pin_order.py $(TOP_FINAL_DEF) $(TOP_HANDOFF)/vdb_top_pins.csv
	$(top_handoff_scan)
	$(top_handoff_outline)
	python3 scripts/handoff_manifest.py $(TOP_HANDOFF) --run '$(RUN_NAME)' --require $(TOP_HANDOFF_VIEWS)

# The scan description alone, from layouts that are already routed.
top-handoff-scan:
	$(top_handoff_scan)

# The L of the hand-off abstract and DEF, checked as text and read back by OpenROAD and KLayout.
# OpenROAD reads the files once as they are handed off, where it drops the OVERLAP shape, and once
# with the addition appended to a copy of the technology LEF, where it must see the L.
TOP_HANDOFF_NOTCH = $(shell python3 flow/top/outline.py notch $(PARTITION_LEF))
TOP_HANDOFF_DIE = $(shell python3 flow/top/outline.py die $(PARTITION_LEF))
OUTLINE_LEF = $(TOP_HANDOFF)/vdb_top.lef
OUTLINE_DEF = $(TOP_HANDOFF)/vdb_top.def
OUTLINE_ADDITION = $(TOP_HANDOFF)/vdb_overlap.lef
OUTLINE_RAW_LEF = $(TOP_HANDOFF)/work/vdb_top_abstract.lef
OUTLINE_KIT_LEF = $(firstword $(ASAP7_LEFS))
OUTLINE_WORK = $(TOP_HANDOFF)/work/outline
OUTLINE_TECH_LEF = $(OUTLINE_WORK)/asap7_tech_overlap.lef
OUTLINE_ALL_LEFS = $(OUTLINE_CELL_LEFS) $(OUTLINE_LEF)
OUTLINE_CELL_LEFS = $(wordlist 2,$(words $(ASAP7_LEFS)),$(ASAP7_LEFS)) $(REGFILE_LEF) $(abspath $(PARTITION_LEF))
OUTLINE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call outline_check,LEF,DEF)
define outline_check
python3 scripts/check_handoff_outline.py --die $(TOP_HANDOFF_DIE) --notch $(TOP_HANDOFF_NOTCH) \
  --routed-def $(TOP_FINAL_DEF) --overlap $(OUTLINE_ADDITION) --lef $(1) --def $(2)
endef

# $(call outline_openroad,TECHNOLOGY_LEF,ADDITION,LEFS,DEF)
define outline_openroad
OUTLINE_TECH_LEF=$(1) OUTLINE_ADDITION=$(2) OUTLINE_LEFS="$(3)" OUTLINE_DEF=$(4) \
  OUTLINE_DIE="$(TOP_HANDOFF_DIE)" OUTLINE_NOTCH="$(TOP_HANDOFF_NOTCH)" OUTLINE_MACRO=vdb_top \
  openroad -exit -no_init -no_splash -threads 1 scripts/read_handoff_outline.tcl
endef

# $(call outline_klayout,LEF,DEF)
define outline_klayout
$(OUTLINE_PYTHON) scripts/read_handoff_outline.py --tech $(OUTLINE_KIT_LEF) \
  --overlap $(OUTLINE_ADDITION) --cell-lefs $(OUTLINE_CELL_LEFS) \
  --die $(TOP_HANDOFF_DIE) --notch $(TOP_HANDOFF_NOTCH) --lef $(1) --def $(2)
endef

# $(call outline_run,COMMAND,LOG): one check, which passes only when it closes with no failure
define outline_run
$(1) > $(2) 2>&1; status=$$?; grep -E '^(pass|FAIL) |passed, [0-9]+ failed$$' $(2); \
  test $$status -eq 0 && grep -Eq '[1-9][0-9]* passed, 0 failed$$' $(2)
endef

define top_handoff_outline
mkdir -p $(OUTLINE_WORK)
sed '/^END LIBRARY/d' $(OUTLINE_KIT_LEF) > $(OUTLINE_TECH_LEF)
sed -n '/^LAYER OVERLAP/,/^END OVERLAP/p' $(OUTLINE_ADDITION) >> $(OUTLINE_TECH_LEF)
echo 'END LIBRARY' >> $(OUTLINE_TECH_LEF)
$(call outline_run,$(call outline_check,$(OUTLINE_LEF),$(OUTLINE_DEF)),$(OUTLINE_WORK)/check.log)
$(call outline_run,$(call outline_openroad,$(OUTLINE_TECH_LEF),,$(OUTLINE_ALL_LEFS),$(OUTLINE_DEF)),$(OUTLINE_WORK)/openroad.log)
$(call outline_run,$(call outline_openroad,$(OUTLINE_KIT_LEF),$(OUTLINE_ADDITION),$(OUTLINE_LEF),),$(OUTLINE_WORK)/openroad_separate.log)
$(call outline_run,$(call outline_klayout,$(OUTLINE_LEF),$(OUTLINE_DEF)),$(OUTLINE_WORK)/klayout.log)
endef

# The outline checks alone, on a hand-off that is already written.
top-handoff-outline:
	$(top_handoff_outline)

# Bad copies of the hand-off must fail: the abstract without its OVERLAP shape, one whose OVERLAP is
# the rectangle, the abstract as the router wrote it (every layer over the notch), the routed DEF
# (a rectangular die), and a folder with one view missing and one empty.
OUTLINE_SELFTEST = $(OUTLINE_WORK)/selftest
OUTLINE_RECTANGLE = 0 0 $(word 3,$(TOP_HANDOFF_DIE)) 0 $(wordlist 3,4,$(TOP_HANDOFF_DIE)) 0 $(word 4,$(TOP_HANDOFF_DIE))
MANIFEST_SELFTEST = $(TOP_HANDOFF)/work/manifest_selftest
top-handoff-selftest: top-handoff-outline
	mkdir -p $(OUTLINE_SELFTEST)
	sed '/LAYER OVERLAP/,/POLYGON/d' $(OUTLINE_LEF) > $(OUTLINE_SELFTEST)/no_overlap.lef
	sed 's/^\( *POLYGON \).*;$$/\1 $(OUTLINE_RECTANGLE) ;/' $(OUTLINE_LEF) > $(OUTLINE_SELFTEST)/rectangle.lef
	! cmp -s $(OUTLINE_LEF) $(OUTLINE_SELFTEST)/rectangle.lef
	$(call outline_check,$(OUTLINE_SELFTEST)/no_overlap.lef,$(TOP_FINAL_DEF)) > $(OUTLINE_SELFTEST)/no_overlap.log; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: the copy without OVERLAP passed"; exit 1; fi
	grep -F 'FAIL lef_overlap: 0 shapes on OVERLAP, not the L' $(OUTLINE_SELFTEST)/no_overlap.log
	grep -F 'FAIL def_diearea: DIEAREA of 2 points, not the L' $(OUTLINE_SELFTEST)/no_overlap.log
	grep -F 'FAIL def_blockages: 1 blockage, 1 in the notch' $(OUTLINE_SELFTEST)/no_overlap.log
	tail -n 1 $(OUTLINE_SELFTEST)/no_overlap.log | grep -Fx '6 passed, 3 failed'
	$(call outline_check,$(OUTLINE_SELFTEST)/rectangle.lef,$(OUTLINE_DEF)) > $(OUTLINE_SELFTEST)/rectangle.log; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: the rectangular OVERLAP passed"; exit 1; fi
	grep -F 'FAIL lef_overlap: 1 shape on OVERLAP, not the L' $(OUTLINE_SELFTEST)/rectangle.log
	tail -n 1 $(OUTLINE_SELFTEST)/rectangle.log | grep -Fx '8 passed, 1 failed'
	$(call outline_check,$(OUTLINE_RAW_LEF),$(OUTLINE_DEF)) > $(OUTLINE_SELFTEST)/abstract.log; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: the router's abstract passed"; exit 1; fi
	grep -E '^FAIL lef_obstructions: [0-9]+ shapes on [0-9]+ layers, [0-9]+ of them in the notch' $(OUTLINE_SELFTEST)/abstract.log
	$(call outline_openroad,$(OUTLINE_TECH_LEF),,$(OUTLINE_CELL_LEFS) $(OUTLINE_RAW_LEF),$(TOP_FINAL_DEF)) \
	  > $(OUTLINE_SELFTEST)/openroad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: OpenROAD passed the router's abstract"; exit 1; fi
	grep -F 'FAIL overlap: 0 OVERLAP boxes' $(OUTLINE_SELFTEST)/openroad.log
	grep -E '^FAIL obstructions: .* [1-9][0-9]* in the notch' $(OUTLINE_SELFTEST)/openroad.log
	grep -F 'FAIL die: die area of 4 corners' $(OUTLINE_SELFTEST)/openroad.log
	$(call outline_openroad,$(OUTLINE_KIT_LEF),$(OUTLINE_ADDITION),$(OUTLINE_RAW_LEF),) \
	  > $(OUTLINE_SELFTEST)/openroad_separate.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: OpenROAD passed the router's abstract as separate files"; exit 1; fi
	grep -E '^FAIL obstructions: .* [1-9][0-9]* in the notch' $(OUTLINE_SELFTEST)/openroad_separate.log
	$(call outline_klayout,$(OUTLINE_RAW_LEF),$(TOP_FINAL_DEF)) > $(OUTLINE_SELFTEST)/klayout.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "handoff selftest: KLayout passed the router's abstract"; exit 1; fi
	grep -F 'FAIL outline: macro outline of 4 points, not the L' $(OUTLINE_SELFTEST)/klayout.log
	grep -E '^FAIL notch: .* [1-9][0-9]* layers in the notch' $(OUTLINE_SELFTEST)/klayout.log
	grep -F 'FAIL die: die area of 4 points, not the L' $(OUTLINE_SELFTEST)/klayout.log

	rm -rf $(MANIFEST_SELFTEST)
	mkdir -p $(MANIFEST_SELFTEST)/work
	cp $(OUTLINE_LEF) $(MANIFEST_SELFTEST)
	touch $(MANIFEST_SELFTEST)/vdb_top.v
	python3 scripts/handoff_manifest.py $(MANIFEST_SELFTEST) --run selftest --require vdb_top.lef vdb_top.v vdb_top.def \
	  > $(MANIFEST_SELFTEST).log; if [ $$? -eq 0 ]; then echo "handoff selftest: the broken folder passed"; exit 1; fi
	grep -Fx 'manifest: vdb_top.def is missing' $(MANIFEST_SELFTEST).log
	grep -Fx 'manifest: vdb_top.v is empty' $(MANIFEST_SELFTEST).log
	test ! -e $(MANIFEST_SELFTEST)/manifest.txt
	@echo "handoff selftest: every bad copy failed as expected"

# Placement by RTL unit and clock tree pictures of both levels (generated, committed)
UNIT_PICTURES = runs/images
UNIT_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNIT_PICTURE = QT_QPA_PLATFORM=offscreen $(UNIT_PICTURE_PYTHON) scripts/unit_picture.py
UNIT_PICTURE_PARTITION_LEFS = $(ASAP7_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
UNIT_PICTURE_TOP_LEFS = $(ASAP7_LEFS) $(REGFILE_LEF) $(PARTITION_LEF)
UNIT_PICTURE_STRIP = $(shell sed -n 's/^export STRAP_STRIP_WIDTH = //p' flow/partition/config.mk)

.PHONY: unit-pictures spare-pictures

unit-pictures: scripts/unit_picture.py
	@for layout in $(PARTITION_FINAL_DEF) $(TOP_FINAL_DEF) $(PARTITION_LEF); do \
	  test -s $$layout || { echo "unit-pictures: $$layout is missing; route both levels first"; exit 1; }; \
	done
	mkdir -p $(UNIT_PICTURES)
	$(foreach kind,placement clock,\
	  $(UNIT_PICTURE) $(kind) $(PARTITION_FINAL_DEF) $(UNIT_PICTURES)/$(kind)_partition.png \
	  --lef $(UNIT_PICTURE_PARTITION_LEFS) --strip-width $(UNIT_PICTURE_STRIP) --width 1900 --height 800 &&) true
	$(foreach kind,placement clock,\
	  $(UNIT_PICTURE) $(kind) $(TOP_FINAL_DEF) $(UNIT_PICTURES)/$(kind)_top.png \
	  --lef $(UNIT_PICTURE_TOP_LEFS) --level-two g_lane --legend 0.3 --width 2600 --height 900 &&) true

# Each level's placement with its spare clusters marked (generated, committed)
spare-pictures: scripts/unit_picture.py $(PARTITION_FINAL_DEF) $(TOP_FINAL_DEF)
	mkdir -p $(UNIT_PICTURES)
	$(UNIT_PICTURE) spares $(PARTITION_FINAL_DEF) $(UNIT_PICTURES)/spares_partition.png \
	  --lef $(UNIT_PICTURE_PARTITION_LEFS) --strip-width $(UNIT_PICTURE_STRIP) --width 1900 --height 800
	$(UNIT_PICTURE) spares $(TOP_FINAL_DEF) $(UNIT_PICTURES)/spares_top.png \
	  --lef $(UNIT_PICTURE_TOP_LEFS) --legend 0.3 --width 2600 --height 900
