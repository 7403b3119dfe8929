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
