# Floorplan and scan targets on the placed partition and top

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD = $(BUILD)/checks
CHECK_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PARTITION_PLACED_DEF ?= $(BUILD)/partition/vdb_partition_placed.def
TOP_PLACED_DEF ?= $(BUILD)/top/vdb_top_placed.def
PARTITION_LEF ?= $(BUILD)/partition/abstract/vdb_partition.lef

# $(call check_floorplan,LEVEL,DEF,LEFS,CONFIG)
define check_floorplan
FLOORPLAN_LEVEL=$(1) FLOORPLAN_DEF=$(2) FLOORPLAN_LEFS="$(3)" FLOORPLAN_CONFIG=$(4) \
  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
endef

PARTITION_CHECK_LEFS = $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef
TOP_CHECK_LEFS = $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeregfile_128x64.lef $(PARTITION_LEF)

.PHONY: check-floorplan-partition check-floorplan-top check-floorplan-selftest ci-floorplan

check-floorplan-partition:
	mkdir -p $(CHECKS_BUILD)
	$(call check_floorplan,partition,$(PARTITION_PLACED_DEF),$(PARTITION_CHECK_LEFS),flow/partition/config.mk) \
	  > $(CHECKS_BUILD)/partition.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|warning|floorplan check)' $(CHECKS_BUILD)/partition.log; exit $$status

check-floorplan-top:
	mkdir -p $(CHECKS_BUILD)
	$(call check_floorplan,top,$(TOP_PLACED_DEF),$(TOP_CHECK_LEFS),flow/top/config.mk) \
	  > $(CHECKS_BUILD)/top.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|warning|floorplan check)' $(CHECKS_BUILD)/top.log; exit $$status

# A copy of the placed partition with one pin moved to the north edge and one SRAM turned
# upside down must fail on exactly those two rules.
SELFTEST_PIN = rsp_valid
SELFTEST_SRAM = g_way\\[1\\].u_memory.u_macro
check-floorplan-selftest:
	mkdir -p $(CHECKS_BUILD)
	awk -v pin='$(SELFTEST_PIN)' -v sram='$(SELFTEST_SRAM)' ' \
	  /^DIEAREA/ { top = $$8 } \
	  $$1 == "-" && $$2 == pin && $$3 == "+" { moving = 1 } \
	  moving && /\+ (PLACED|FIXED) \(/ { $$5 = top; moving = 0; turned_pin = 1 } \
	  $$1 == "-" && $$2 == sram && $$3 == "fakeram_256x128" { sub(/\) N ;$$/, ") S ;"); turned_sram = 1 } \
	  { print } \
	  END { if (!turned_pin || !turned_sram) exit 1 }' \
	  $(PARTITION_PLACED_DEF) > $(CHECKS_BUILD)/selftest.def
	$(call check_floorplan,partition,$(CHECKS_BUILD)/selftest.def,$(PARTITION_CHECK_LEFS),flow/partition/config.mk) \
	  > $(CHECKS_BUILD)/selftest.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "floorplan selftest: the bad copy passed"; exit 1; fi
	grep -F 'FAIL pin_side $(SELFTEST_PIN):' $(CHECKS_BUILD)/selftest.log
	grep -F 'FAIL sram_orientation $(subst \\,\,$(SELFTEST_SRAM)):' $(CHECKS_BUILD)/selftest.log
	@echo "floorplan selftest: the bad copy failed as expected"

# CI places only the partition, so the top's check runs with the full build.
ci-floorplan: check-floorplan-selftest check-floorplan-partition

# Cells of both levels by RTL unit, from the results of one whole sign-off run. Name the run and
# its commit, for example: make size-table SIZE_RUN=clean-8c0446b SIZE_COMMIT=8c0446b
SIZE_RUN ?=
SIZE_COMMIT ?=
.PHONY: size-table
size-table:
	python3 scripts/size_by_unit.py --run '$(SIZE_RUN)' --commit '$(SIZE_COMMIT)' \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeregfile_128x64.lef \
	  --partition $(PARTITION_NETLIST) $(PARTITION_FINAL_DEF) $(SIGNOFF_OUT)/vdb_partition/report.json \
	  --top $(TOP_NETLIST) $(TOP_FINAL_DEF) $(SIGNOFF_OUT)/vdb_top/report.json \
	  --output runs/size-by-unit.rst

# Power, toggle rate and clock enable by RTL unit, from sign-off power runs on the final layouts.
# Each run is LABEL=FOLDER, and the tables list the runs in the order given, for example
#   make unit-power UNIT_POWER_PARTITION_RUNS="virus=build/signoff/vdb_partition sustained=..."
UNIT_POWER_DIR = $(BUILD)/unitpower
UNIT_POWER_PARTITION_RUNS ?=
UNIT_POWER_TOP_RUNS ?=
UNIT_POWER_LEFS = $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeregfile_128x64.lef
UNIT_POWER_PARTITION = --netlist $(PARTITION_NETLIST) --def $(PARTITION_FINAL_DEF)
UNIT_POWER_TOP = --netlist $(TOP_NETLIST) --def $(TOP_FINAL_DEF) --block $(PARTITION_NETLIST)

# $(call unit_power,LEVEL,RUNS,OUTPUT,LAYOUT)
define unit_power
python3 scripts/unit_power.py --level $(1) --lef $(UNIT_POWER_LEFS) --limits signoff/$(1).limits.toml \
  --period-ns $(BENCH_PERIOD_NS) --runs $(2) --output $(3) $(4)
endef

.PHONY: unit-power unit-power-selftest
unit-power:
	@test -n '$(UNIT_POWER_PARTITION_RUNS)$(UNIT_POWER_TOP_RUNS)' \
	  || { echo "unit-power: name runs in UNIT_POWER_PARTITION_RUNS or UNIT_POWER_TOP_RUNS"; exit 1; }
	$(if $(UNIT_POWER_PARTITION_RUNS),$(call unit_power,vdb_partition,$(UNIT_POWER_PARTITION_RUNS),$(UNIT_POWER_DIR)/vdb_partition,$(UNIT_POWER_PARTITION)))
	$(if $(UNIT_POWER_TOP_RUNS),$(call unit_power,vdb_top,$(UNIT_POWER_TOP_RUNS),$(UNIT_POWER_DIR)/vdb_top,$(UNIT_POWER_TOP)))

# Two copies of a partition run, one without its instance powers and one with a line of activity
# that cannot be read, must each fail on that fault.
UNIT_POWER_SELFTEST_RUN ?= $(word 2,$(subst =, ,$(firstword $(UNIT_POWER_PARTITION_RUNS))))
UNIT_POWER_SELFTEST = $(UNIT_POWER_DIR)/selftest
unit-power-selftest:
	@test -d '$(UNIT_POWER_SELFTEST_RUN)' \
	  || { echo "unit-power selftest: name a partition run in UNIT_POWER_PARTITION_RUNS"; exit 1; }
	rm -rf $(UNIT_POWER_SELFTEST)
	mkdir -p $(UNIT_POWER_SELFTEST)/missing/activity $(UNIT_POWER_SELFTEST)/unparsed/activity \
	  $(UNIT_POWER_SELFTEST)/unparsed/power
	cp $(UNIT_POWER_SELFTEST_RUN)/report.json $(UNIT_POWER_SELFTEST)/missing/
	cp $(UNIT_POWER_SELFTEST_RUN)/activity/activity.tcl $(UNIT_POWER_SELFTEST)/missing/activity/
	cp $(UNIT_POWER_SELFTEST_RUN)/report.json $(UNIT_POWER_SELFTEST)/unparsed/
	cp $(UNIT_POWER_SELFTEST_RUN)/power/instances.tsv $(UNIT_POWER_SELFTEST)/unparsed/power/
	sed '100s/.*/set "::so::activity(u_insert.state" {0.5/' $(UNIT_POWER_SELFTEST_RUN)/activity/activity.tcl \
	  > $(UNIT_POWER_SELFTEST)/unparsed/activity/activity.tcl
	@for fault in missing unparsed; do \
	  if $(call unit_power,vdb_partition,bad=$(UNIT_POWER_SELFTEST)/$${fault},$(UNIT_POWER_SELFTEST)/$${fault}/table,$(UNIT_POWER_PARTITION)) \
	     > $(UNIT_POWER_SELFTEST)/$${fault}.log 2>&1; then \
	    echo "unit-power selftest: the $${fault} run passed"; exit 1; \
	  fi; \
	done
	grep -F 'power/instances.tsv is missing' $(UNIT_POWER_SELFTEST)/missing.log
	grep -F 'activity.tcl line 100: cannot read' $(UNIT_POWER_SELFTEST)/unparsed.log
	@echo "unit-power selftest: both bad runs failed as expected"
