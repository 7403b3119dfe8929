# Static IR drop of the whole block solved flat: each copy's own grid, cells and activity,
# the top's bumps, each rail and workload in a session of its own

FLAT_BUILD = $(BUILD)/flat
FLAT_IR_BUILD = $(FLAT_BUILD)/ir
# The envelope takes each instance at the higher of its two runs, a bound on any mix of them.
FLAT_WORKLOADS = virus sustained envelope
FLAT_RAILS = VDD VSS
FLAT_SUPPLY_V = 0.70
FLAT_SOURCE_UM = 2
FLAT_LAYOUT_DEF ?= $(FLAT_DEF)
FLAT_POWER_FILE = $(FLAT_BUILD)/power/$(1)/instances.tsv
FLAT_LEFS = $(ASAP7_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(REGFILE_LEF)
FLAT_PHYSICAL_CELLS = ^(FILLER|DECAP|TAPCELL)

.PHONY: flat-ir flat-ir-selftest flat-ir-sources flat-ir-grids flat-grid-selftest

# the whole analysis on the final layouts, then the bad copies of its inputs
flat-ir:
	$(MAKE) flat-def flat-layout-check flat-power
	$(MAKE) flat-ir-grids flat-map

flat-ir-selftest: flat-ir
	$(MAKE) flat-layout-selftest flat-power-selftest flat-grid-selftest flat-map-selftest

# The power takes the top's netlist and parasitics from its routed database, so it does not wait
# for the hand-off, whose IR report reads the flat run.
FLAT_TOP_VIEWS = $(FLAT_BUILD)/top/vdb_top.v $(FLAT_BUILD)/top/vdb_top.spef
FLAT_TOP_LIBS = $(subst _SS_,_TT_,$(ASAP7_SLOW_LIBS)) $(REGFILE_LIB) $(PARTITION_VIEWS)/vdb_partition_typical.lib
$(FLAT_TOP_VIEWS) &: $(TOP_FINAL_GDS) $(PARTITION_VIEW_FILES) scripts/flat/top_views.tcl
	mkdir -p $(FLAT_BUILD)/top
	FLAT_TOP_LIBS='$(FLAT_TOP_LIBS)' FLAT_TOP_ODB=$(TOP_RESULTS)/6_final.odb PLATFORM_DIR=$(ASAP7_DIR) FLAT_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  FLAT_TOP_SPEF=$(FLAT_BUILD)/top/vdb_top.spef FLAT_TOP_NETLIST=$(FLAT_BUILD)/top/vdb_top.v \
	  $(FLAT_TOP_SESSION) scripts/flat/top_views.tcl > $(FLAT_BUILD)/top/views.log 2>&1 \
	  || { tail -n 5 $(FLAT_BUILD)/top/views.log; exit 1; }

flat-ir-sources:
	mkdir -p $(FLAT_IR_BUILD)
	python3 scripts/flat/sources.py --config signoff/vdb_top.toml --rail VDD --volts $(FLAT_SUPPLY_V) \
	  --size $(FLAT_SOURCE_UM) --out $(FLAT_IR_BUILD)/VDD.sources
	python3 scripts/flat/sources.py --config signoff/vdb_top.toml --rail VSS --volts 0 \
	  --size $(FLAT_SOURCE_UM) --out $(FLAT_IR_BUILD)/VSS.sources

# $(call flat_grid,WORKLOAD,RAIL,DEF,POWER,OUT) runs one session and keeps its log
define flat_grid
mkdir -p $(5) && \
FLAT_RAIL=$(2) FLAT_OUT=$(5) FLAT_SUPPLY=$(FLAT_SUPPLY_V) FLAT_LEFS='$(FLAT_LEFS)' FLAT_DEF=$(3) \
  PLATFORM_DIR=$(ASAP7_DIR) FLAT_POWER=$(4) FLAT_SOURCES=$(FLAT_IR_BUILD)/$(2).sources \
  FLAT_PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)' \
  $(FLAT_IR_SOLVER) scripts/flat/grid_ir.tcl > $(5)/$(2).log 2>&1; status=$$?; \
  grep -E '^(FAIL|grid |power: )' $(5)/$(2).log; \
  [ $$status -eq 0 ] && tail -n 1 $(5)/$(2).log | grep -qx 'grid $(2): passed'
endef

$(FLAT_BUILD)/power/envelope/instances.tsv: $(foreach workload,virus sustained,$(call FLAT_POWER_FILE,$(workload)))
	python3 scripts/flat/envelope.py $^ --out $(dir $@)

# The six sessions take four threads each and run side by side.
flat-ir-grids: flat-ir-sources $(FLAT_LAYOUT_DEF) $(foreach workload,$(FLAT_WORKLOADS),$(call FLAT_POWER_FILE,$(workload)))
	@status=0; \
	$(foreach workload,$(FLAT_WORKLOADS),$(foreach rail,$(FLAT_RAILS),\
	  ( $(call flat_grid,$(workload),$(rail),$(FLAT_LAYOUT_DEF),$(call FLAT_POWER_FILE,$(workload)),$(FLAT_IR_BUILD)/$(workload)) ) \
	    > $(FLAT_IR_BUILD)/$(workload)-$(rail).out 2>&1 & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(FLAT_IR_BUILD)/*-*.out; \
	exit $$status

# Bad inputs of the grid sessions, each of which must fail on its own line:
#   unconnected  the top's M6-M7 vias over u_partition3 removed, so that its grid floats
#   no_rail      the VSS M1 rails of u_partition2 removed
#   no_power     the virus table without u_partition2's rows
FLAT_GRID_SELFTEST = $(FLAT_BUILD)/grid-selftest
flat-grid-selftest: flat-ir-sources flat-layout-selftest
	rm -rf $(FLAT_GRID_SELFTEST)
	mkdir -p $(FLAT_GRID_SELFTEST)
	grep -v '^u_partition2/' $(call FLAT_POWER_FILE,virus) > $(FLAT_GRID_SELFTEST)/no_power.tsv
	( $(call flat_grid,virus,VDD,$(FLAT_BUILD)/layout/bad/unconnected.def,$(call FLAT_POWER_FILE,virus),$(FLAT_GRID_SELFTEST)/unconnected) ) \
	  > $(FLAT_GRID_SELFTEST)/unconnected.out 2>&1 && { echo "grid selftest: the unconnected copy passed"; exit 1; } || true
	grep -F 'FAIL solve VDD: the grid is not in one piece' $(FLAT_GRID_SELFTEST)/unconnected/VDD.log
	grep -q 'Unconnected instance u_partition3/' $(FLAT_GRID_SELFTEST)/unconnected/VDD.log
	( $(call flat_grid,virus,VSS,$(FLAT_BUILD)/layout/bad/no_rail.def,$(call FLAT_POWER_FILE,virus),$(FLAT_GRID_SELFTEST)/no_rail) ) \
	  > $(FLAT_GRID_SELFTEST)/no_rail.out 2>&1 && { echo "grid selftest: the copy without rails passed"; exit 1; } || true
	grep -F 'FAIL solve VSS: the grid is not in one piece' $(FLAT_GRID_SELFTEST)/no_rail/VSS.log
	grep -q 'Unconnected instance u_partition2/' $(FLAT_GRID_SELFTEST)/no_rail/VSS.log
	( $(call flat_grid,virus,VDD,$(FLAT_LAYOUT_DEF),$(FLAT_GRID_SELFTEST)/no_power.tsv,$(FLAT_GRID_SELFTEST)/no_power) ) \
	  > $(FLAT_GRID_SELFTEST)/no_power.out 2>&1 && { echo "grid selftest: the table without a copy passed"; exit 1; } || true
	grep -E '^FAIL power: [0-9]+ cells without power, such as \{?u_partition2/' $(FLAT_GRID_SELFTEST)/no_power/VDD.log
	@echo "grid selftest: every bad input failed as expected"

# A study beside the analysis: the random-order run, whose window the project chose (see
# flat_power.mk), solved and mapped on its own
.PHONY: flat-ir-random
flat-ir-random: flat-ir-sources $(FLAT_LAYOUT_DEF) $(call FLAT_POWER_FILE,sustained_random)
	$(MAKE) flat-ir-grids flat-map FLAT_WORKLOADS=sustained_random FLAT_MAP_BUILD=$(FLAT_BUILD)/map-random
