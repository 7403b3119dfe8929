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
# SIZE_BUILD can name the build folder of another run. SIZE_BEFORE names the CSV of an earlier run
# and SIZE_BEFORE_RUN that run, and the tables then show both, for example
#   make size-table SIZE_RUN=... SIZE_COMMIT=... SIZE_BEFORE=runs/size-by-unit-1.0.csv SIZE_BEFORE_RUN=release-27b670c
SIZE_RUN ?=
SIZE_COMMIT ?=
SIZE_BUILD ?= $(BUILD)
SIZE_OUTPUT ?= runs/size-by-unit.rst
SIZE_CSV ?= $(BUILD)/size-by-unit.csv
SIZE_BEFORE ?=
SIZE_BEFORE_RUN ?=
SIZE_LEFS = $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeregfile_128x64.lef
SIZE_INPUTS = --lef $(SIZE_LEFS) \
  --partition $(SIZE_BUILD)/partition/synth/vdb_partition.v $(SIZE_BUILD)/partition/vdb_partition_final.def \
    $(SIZE_BUILD)/signoff/vdb_partition/report.json \
  --top $(SIZE_BUILD)/top/synth/vdb_top.v $(SIZE_BUILD)/top/vdb_top_final.def $(SIZE_BUILD)/signoff/vdb_top/report.json
SIZE_TABLE = python3 scripts/size_by_unit.py --run '$(SIZE_RUN)' --commit '$(SIZE_COMMIT)'

.PHONY: size-table size-table-csv size-table-selftest
size-table:
	$(SIZE_TABLE) $(SIZE_INPUTS) --output $(SIZE_OUTPUT) \
	  $(if $(SIZE_BEFORE),--before $(SIZE_BEFORE) --before-run '$(SIZE_BEFORE_RUN)')

# figures of every row, for the next release to compare with
size-table-csv:
	mkdir -p $(dir $(SIZE_CSV))
	$(SIZE_TABLE) $(SIZE_INPUTS) --csv $(SIZE_CSV)

# Broken copies of a size CSV, each of which must be refused before any netlist is read:
#   column    the column repair_cells removed
#   level     a row of the level vdb_core
#   line      a line cut short
#   run       a run name other than the one asked for
#   sum       one unit's placed count changed, so the level no longer adds up
SIZE_SELFTEST = $(BUILD)/sizes/selftest
SIZE_SELFTEST_CSV ?= runs/size-by-unit-1.0.csv
SIZE_SELFTEST_RUN ?= release-27b670c
size-table-selftest:
	rm -rf $(SIZE_SELFTEST)
	mkdir -p $(SIZE_SELFTEST)
	awk -F, '/^#/ { print; next } { line = $$1; for (i = 2; i <= NF; i++) if (i != 10) line = line "," $$i; print line }' \
	  $(SIZE_SELFTEST_CSV) > $(SIZE_SELFTEST)/column.csv
	awk -F, -v OFS=, '$$1 == "vdb_top" && !done { $$1 = "vdb_core"; done = 1 } { print }' \
	  $(SIZE_SELFTEST_CSV) > $(SIZE_SELFTEST)/level.csv
	sed '8s/,[^,]*,[^,]*$$//' $(SIZE_SELFTEST_CSV) > $(SIZE_SELFTEST)/line.csv
	sed 's/^# run: .*/# run: clean-463c227/' $(SIZE_SELFTEST_CSV) > $(SIZE_SELFTEST)/run.csv
	awk -F, -v OFS=, '$$2 == "stash" { $$7 = $$7 + 1 } { print }' \
	  $(SIZE_SELFTEST_CSV) > $(SIZE_SELFTEST)/sum.csv
	@for fault in column level line run sum; do \
	  if python3 scripts/size_by_unit.py --run selftest --commit selftest $(SIZE_INPUTS) \
	       --output $(SIZE_SELFTEST)/$${fault}.rst \
	       --before $(SIZE_SELFTEST)/$${fault}.csv --before-run $(SIZE_SELFTEST_RUN) \
	       > $(SIZE_SELFTEST)/$${fault}.log 2>&1; then \
	    echo "size-table selftest: the $${fault} copy passed"; exit 1; \
	  fi; \
	done
	grep -F 'column.csv has no column repair_cells' $(SIZE_SELFTEST)/column.log
	grep -F "unknown level 'vdb_core'" $(SIZE_SELFTEST)/level.log
	grep -F 'line.csv line 8: cannot read the line' $(SIZE_SELFTEST)/line.log
	grep -F 'run.csv holds run clean-463c227, not run $(SIZE_SELFTEST_RUN)' $(SIZE_SELFTEST)/run.log
	grep -F 'the placed of the vdb_partition units add up to' $(SIZE_SELFTEST)/sum.log
	@echo "size-table selftest: every broken copy was refused"

# Sign-off figures of both levels beside release 1.0's, from the sign-off and sustained runs. Name
# the run and its commit, for example: make release-compare COMPARE_RUN=clean-8c0446b COMPARE_COMMIT=8c0446b
# release-figures writes the same figures as a CSV for a later release to compare with.
COMPARE_RUN ?=
COMPARE_COMMIT ?=
COMPARE_SIGNOFF ?= $(SIGNOFF_OUT)
COMPARE_BEFORE ?= runs/release-1.0-figures.csv
COMPARE_OUTPUT ?= $(BUILD)/release-compare.rst
COMPARE_FIGURES ?= $(BUILD)/release-figures.csv
COMPARE_DIR = $(BUILD)/compare
RELEASE_COMPARE = python3 scripts/release_compare.py

# $(call compare_runs,PARTITION_VIRUS,TOP_VIRUS,PARTITION_SUSTAINED,TOP_SUSTAINED)
define compare_runs
--partition-virus $(1) --top-virus $(2) --partition-sustained $(3) --top-sustained $(4)
endef
COMPARE_RUNS = $(call compare_runs,$(COMPARE_SIGNOFF)/vdb_partition,$(COMPARE_SIGNOFF)/vdb_top,\
  $(COMPARE_SIGNOFF)/partition-sustained,$(COMPARE_SIGNOFF)/top-sustained)

.PHONY: release-compare release-figures release-compare-selftest
release-compare:
	mkdir -p $(dir $(COMPARE_OUTPUT))
	$(RELEASE_COMPARE) compare --run '$(COMPARE_RUN)' --commit '$(COMPARE_COMMIT)' --before $(COMPARE_BEFORE) \
	  $(COMPARE_RUNS) --output $(COMPARE_OUTPUT)

release-figures:
	mkdir -p $(dir $(COMPARE_FIGURES))
	$(RELEASE_COMPARE) record --run '$(COMPARE_RUN)' --commit '$(COMPARE_COMMIT)' $(COMPARE_RUNS) \
	  --csv $(COMPARE_FIGURES)

# Bad inputs, each of which must fail:
#   missing   the top's sustained run without its report
#   figure    the top's sustained report without leakage_power_mw
#   verdict   the partition's sign-off report with the verdict FAIL
#   line      the release CSV with its seventh line cut short
COMPARE_SELFTEST = $(COMPARE_DIR)/selftest
COMPARE_GOOD = $(COMPARE_SIGNOFF)/vdb_partition $(COMPARE_SIGNOFF)/vdb_top \
  $(COMPARE_SIGNOFF)/partition-sustained $(COMPARE_SIGNOFF)/top-sustained
release-compare-selftest:
	rm -rf $(COMPARE_SELFTEST)
	mkdir -p $(addprefix $(COMPARE_SELFTEST)/,missing figure verdict)
	awk '/^  "leakage_power_mw": / { removed = 1; next } { print } END { if (!removed) exit 1 }' \
	  $(COMPARE_SIGNOFF)/top-sustained/report.json > $(COMPARE_SELFTEST)/figure/report.json
	sed 's/"verdict": *"PASS"/"verdict": "FAIL"/' $(COMPARE_SIGNOFF)/vdb_partition/report.json \
	  > $(COMPARE_SELFTEST)/verdict/report.json
	sed '7s/,[^,]*$$//' $(COMPARE_BEFORE) > $(COMPARE_SELFTEST)/line.csv
	@for fault in missing figure verdict line; do \
	  runs="$(COMPARE_GOOD)"; before=$(COMPARE_BEFORE); \
	  case $$fault in \
	    missing|figure) runs="$(wordlist 1,3,$(COMPARE_GOOD)) $(COMPARE_SELFTEST)/$$fault" ;; \
	    verdict) runs="$(COMPARE_SELFTEST)/verdict $(wordlist 2,4,$(COMPARE_GOOD))" ;; \
	    line) before=$(COMPARE_SELFTEST)/line.csv ;; \
	  esac; \
	  set -- $$runs; \
	  if $(RELEASE_COMPARE) compare --run selftest --commit selftest --before $$before \
	       $(call compare_runs,$$1,$$2,$$3,$$4) --output $(COMPARE_SELFTEST)/$$fault.rst \
	       > $(COMPARE_SELFTEST)/$$fault.log 2>&1; then \
	    echo "release-compare selftest: the $$fault case passed"; exit 1; \
	  fi; \
	done
	grep -F 'missing/report.json is missing' $(COMPARE_SELFTEST)/missing.log
	grep -F 'figure/report.json has no figure leakage_power_mw' $(COMPARE_SELFTEST)/figure.log
	grep -F 'verdict/report.json: verdict FAIL, not PASS' $(COMPARE_SELFTEST)/verdict.log
	grep -F 'line.csv line 7: cannot read the line' $(COMPARE_SELFTEST)/line.log
	@echo "release-compare selftest: every bad input failed as expected"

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

# Power by unit of a whole run's four power runs, beside release 1.0's (runs/unit-power-1.0.csv):
#   make power-table POWER_RUN=... POWER_COMMIT=...
POWER_RUN ?= $(SIZE_RUN)
POWER_COMMIT ?= $(SIZE_COMMIT)
POWER_OUTPUT ?= runs/power-by-unit.rst
POWER_BEFORE ?= runs/unit-power-1.0.csv
POWER_BEFORE_RUN ?= release-27b670c
POWER_CSV ?= $(UNIT_POWER_DIR)/unit-power.csv
POWER_TABLES = $(UNIT_POWER_DIR)/vdb_partition.json $(UNIT_POWER_DIR)/vdb_top.json
POWER_COMPARE = python3 scripts/unit_power_compare.py --run '$(POWER_RUN)' --commit '$(POWER_COMMIT)'

.PHONY: power-tables power-table power-table-csv power-table-selftest
power-tables:
	$(MAKE) unit-power \
	  UNIT_POWER_PARTITION_RUNS="virus=$(SIGNOFF_OUT)/vdb_partition sustained=$(SIGNOFF_OUT)/partition-sustained" \
	  UNIT_POWER_TOP_RUNS="virus=$(SIGNOFF_OUT)/vdb_top sustained=$(SIGNOFF_OUT)/top-sustained"

power-table: power-tables
	$(POWER_COMPARE) $(POWER_TABLES) --output $(POWER_OUTPUT) --before $(POWER_BEFORE) --before-run '$(POWER_BEFORE_RUN)'

# figures of every row, for the next release to compare with
power-table-csv: power-tables
	$(POWER_COMPARE) $(POWER_TABLES) --csv $(POWER_CSV)

# The test tables in tests/cases/unit_power_compare must compare cleanly, and each broken copy
# of their earlier run must be refused:
#   header    the column cells removed
#   level     a row of the level vdb_core
#   line      a line cut short
#   run       a run name other than the one asked for
#   sum       one unit's power changed, so its level no longer adds up
#   workload  the top's sustained rows removed
POWER_SELFTEST = $(BUILD)/unitpower/compare-selftest
POWER_CASES = tests/cases/unit_power_compare
POWER_SELFTEST_COMPARE = python3 scripts/unit_power_compare.py $(POWER_CASES)/vdb_partition.json \
  $(POWER_CASES)/vdb_top.json --run after-run --commit selftest --before-run before-run
power-table-selftest:
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)
	$(POWER_SELFTEST_COMPARE) --before $(POWER_CASES)/before.csv --output $(POWER_SELFTEST)/good.rst
	grep -A8 -F '* - stash' $(POWER_SELFTEST)/good.rst | grep -qxF '     - +0.200'
	grep -A8 -F '* - valid store' $(POWER_SELFTEST)/good.rst | grep -qxF '     - -0.100'
	awk -F, -v OFS=, '/^#/ { print; next } { print $$1, $$2, $$3, $$5 }' $(POWER_CASES)/before.csv \
	  > $(POWER_SELFTEST)/header.csv
	sed 's/^vdb_top,virus,mirror,/vdb_core,virus,mirror,/' $(POWER_CASES)/before.csv > $(POWER_SELFTEST)/level.csv
	sed '7s/,[^,]*$$//' $(POWER_CASES)/before.csv > $(POWER_SELFTEST)/line.csv
	sed 's/^# run: .*/# run: release-27b670c/' $(POWER_CASES)/before.csv > $(POWER_SELFTEST)/run.csv
	sed 's/^vdb_partition,virus,stash,14,0.4/vdb_partition,virus,stash,14,0.5/' $(POWER_CASES)/before.csv \
	  > $(POWER_SELFTEST)/sum.csv
	grep -v '^vdb_top,sustained,' $(POWER_CASES)/before.csv > $(POWER_SELFTEST)/workload.csv
	@for fault in header level line run sum workload; do \
	  if $(POWER_SELFTEST_COMPARE) --before $(POWER_SELFTEST)/$${fault}.csv --output $(POWER_SELFTEST)/$${fault}.rst \
	       > $(POWER_SELFTEST)/$${fault}.log 2>&1; then \
	    echo "power-table selftest: the $${fault} copy passed"; exit 1; \
	  fi; \
	done
	grep -F 'header.csv: the header is not level,workload,unit,cells,mw' $(POWER_SELFTEST)/header.log
	grep -F "level.csv line 15: unknown level 'vdb_core'" $(POWER_SELFTEST)/level.log
	grep -F 'line.csv line 7: cannot read the line' $(POWER_SELFTEST)/line.log
	grep -F 'run.csv holds run release-27b670c, not run before-run' $(POWER_SELFTEST)/run.log
	grep -F 'the virus rows of vdb_partition add up to 9.4000 mW, its total is 9.3000 mW' $(POWER_SELFTEST)/sum.log
	grep -F 'vdb_top has no sustained rows with a total' $(POWER_SELFTEST)/workload.log
	@echo "power-table selftest: the test tables compared and every broken copy was refused"
