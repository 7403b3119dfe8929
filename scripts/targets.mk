# Targets that sign-off does not measure: flat timing, skew and clock slew across the hierarchy,
# partition utilization, channels and SLVT share

include tools/targets.mk

TARGETS_BUILD = $(BUILD)/targets
TARGETS_MODES = func shift
TARGETS_CORNERS = slow fast
TARGETS_COPIES = 4

# the specification's limits
TARGETS_SKEW_MAX_PS = 100
TARGETS_UTILIZATION = 54
TARGETS_UTILIZATION_TOLERANCE = 2
TARGETS_CHANNEL_MAX_UM = 12
TARGETS_SLVT_MAX = 25

# final layouts; TARGETS_STAGE=placed checks the placed ones instead
TARGETS_STAGE ?= final
ifeq ($(TARGETS_STAGE),placed)
TARGETS_TOP_DEF ?= $(BUILD)/top/vdb_top_placed.def
TARGETS_PARTITION_DEF ?= $(BUILD)/partition/vdb_partition_placed.def
TARGETS_PARTITION_LEF ?= $(BUILD)/top_stub/abstract/vdb_partition.lef
TARGETS_TOP_SPEF_slow ?=
TARGETS_TOP_SPEF_fast ?=
TARGETS_CLOCKS ?= ideal
else
TARGETS_TOP_DEF ?= $(BUILD)/top/vdb_top_final.def
TARGETS_PARTITION_DEF ?= $(BUILD)/partition/vdb_partition_final.def
TARGETS_PARTITION_LEF ?= $(BUILD)/partition/views/vdb_partition.lef
TARGETS_TOP_SPEF_slow ?= $(BUILD)/signoff/vdb_top/parasitics/SS.spef
TARGETS_TOP_SPEF_fast ?= $(BUILD)/signoff/vdb_top/parasitics/FF.spef
TARGETS_CLOCKS ?= propagated
endif
TARGETS_PARTITION_NETLIST ?= $(BUILD)/partition/views/vdb_partition.v
TARGETS_PARTITION_SPEF_slow ?= $(BUILD)/partition/views/vdb_partition_slow.spef
TARGETS_PARTITION_SPEF_fast ?= $(BUILD)/partition/views/vdb_partition_fast.spef
TARGETS_TOP_NETLIST = $(TARGETS_BUILD)/$(TARGETS_STAGE)/vdb_top.v

# libraries of each corner
TARGETS_ASAP7 = $(FLOW_HOME)/platforms/asap7
TARGETS_MACRO_LIBS = $(TARGETS_ASAP7)/lib/NLDM/fakeram_256x128.lib $(TARGETS_ASAP7)/lib/NLDM/fakeregfile_128x64.lib
TARGETS_LIBS_slow = $(ASAP7_SLOW_LIBS) $(TARGETS_MACRO_LIBS)
TARGETS_LIBS_fast = $(subst _SS_,_FF_,$(ASAP7_SLOW_LIBS)) $(TARGETS_MACRO_LIBS)
TARGETS_LEFS = $(ASAP7_LEFS) $(TARGETS_ASAP7)/lef/fakeram_256x128.lef $(TARGETS_ASAP7)/lef/fakeregfile_128x64.lef \
  $(TARGETS_PARTITION_LEF)

.PHONY: targets targets-timing targets-skew targets-clock-slew targets-layout targets-selftest

targets: targets-timing targets-skew targets-clock-slew targets-layout

$(TARGETS_TOP_NETLIST): $(TARGETS_TOP_DEF) scripts/targets/def_netlist.tcl
	mkdir -p $(dir $@)
	TARGETS_LEFS='$(TARGETS_LEFS)' TARGETS_DEF=$(TARGETS_TOP_DEF) TARGETS_NETLIST=$@ \
	  openroad -exit -no_init -no_splash -threads 1 scripts/targets/def_netlist.tcl > $@.log 2>&1

# $(call targets_session,CHECKS,MODE,CORNER,LOG,EXTRA_SDC,SDC_FOLDER,CLOCKS)
define targets_session
mkdir -p $(dir $(4))
TARGETS_CHECKS='$(1)' TARGETS_MODE=$(2) TARGETS_CORNER=$(3) TARGETS_REPORTS=$(dir $(4)) \
TARGETS_LIBS='$(TARGETS_LIBS_$(3))' TARGETS_TOP=vdb_top TARGETS_PARTITION=vdb_partition \
TARGETS_PARTITION_COUNT=$(TARGETS_COPIES) TARGETS_TOP_NETLIST=$(TARGETS_TOP_NETLIST) \
TARGETS_PARTITION_NETLIST=$(TARGETS_PARTITION_NETLIST) TARGETS_TOP_SPEF='$(TARGETS_TOP_SPEF_$(3))' \
TARGETS_PARTITION_SPEF=$(TARGETS_PARTITION_SPEF_$(3)) TARGETS_SDC=$(or $(6),constraints)/vdb_top_$(2).sdc \
TARGETS_PARTITION_SDC=constraints/vdb_partition_$(2).sdc TARGETS_EXTRA_SDC='$(5)' \
TARGETS_CLOCKS=$(or $(7),$(TARGETS_CLOCKS)) TARGETS_SKEW_CLOCK=clk TARGETS_BALANCED_CLOCKS=axil_clk \
TARGETS_SKEW_MAX_PS=$(TARGETS_SKEW_MAX_PS) \
  $(TARGETS_TIMER) scripts/targets/flat_timing.tcl > $(4) 2>&1 || true
endef

# $(call targets_sessions,CHECKS,FOLDER,EXTRA_SDC)
define targets_sessions
$(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),\
  $(call targets_session,$(1),$(mode),$(corner),$(2)/$(mode)_$(corner).log,$(3))
))
endef

TARGETS_LOGS = $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),$(1)/$(mode)_$(corner).log))

# flat setup and hold at both corners in each mode
targets-timing: $(TARGETS_TOP_NETLIST)
	$(call targets_sessions,timing,$(TARGETS_BUILD)/$(TARGETS_STAGE)/timing)
	python3 scripts/targets/tally.py "flat timing" $(call TARGETS_LOGS,$(TARGETS_BUILD)/$(TARGETS_STAGE)/timing)

# clk skew over every register of the block
targets-skew: $(TARGETS_TOP_NETLIST)
	$(call targets_sessions,skew,$(TARGETS_BUILD)/$(TARGETS_STAGE)/skew)
	python3 scripts/targets/tally.py "clock skew" $(call TARGETS_LOGS,$(TARGETS_BUILD)/$(TARGETS_STAGE)/skew)

# Clock-path slew is measured only where an SDC limits it.
TARGETS_SLEW_SDC := $(shell grep -l -e '^[^\#]*set_max_transition.*-clock_path' constraints/*.sdc)
ifeq ($(TARGETS_SLEW_SDC),)
targets-clock-slew:
	@echo "n/a clock_slew: not applicable, no SDC in constraints/ sets set_max_transition -clock_path, so nothing is measured"
	@echo "clock slew: 0 passed, 0 failed, 1 not applicable"
else
targets-clock-slew: $(TARGETS_TOP_NETLIST)
	@echo "clock-path slew limits in $(TARGETS_SLEW_SDC)"
	$(call targets_sessions,slew,$(TARGETS_BUILD)/$(TARGETS_STAGE)/slew)
	python3 scripts/targets/tally.py "clock slew" $(call TARGETS_LOGS,$(TARGETS_BUILD)/$(TARGETS_STAGE)/slew)
endif

# utilization of the partition, channels at the top and SLVT share
TARGETS_LAYOUT = python3 scripts/targets/layout_targets.py --copies $(TARGETS_COPIES) \
  --utilization $(TARGETS_UTILIZATION) --tolerance $(TARGETS_UTILIZATION_TOLERANCE) \
  --channel-max $(TARGETS_CHANNEL_MAX_UM) --slvt-max $(TARGETS_SLVT_MAX) $(foreach lef,$(TARGETS_LEFS),--lef $(lef))

targets-layout:
	$(TARGETS_LAYOUT) --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_TOP_DEF)

# Each check on a bad input must fail, with the failure it was given.
TARGETS_SELFTEST = $(TARGETS_BUILD)/$(TARGETS_STAGE)/selftest
TARGETS_CASES = tests/cases/targets

define targets_expect
grep -F '$(2)' $(1) || { echo "targets selftest: no '$(2)' in $(1)"; exit 1; }
endef

targets-selftest: $(TARGETS_TOP_NETLIST)
	mkdir -p $(TARGETS_SELFTEST)/sdc

	sed 's/-period 941/-period 400/' constraints/vdb_top_func.sdc > $(TARGETS_SELFTEST)/sdc/vdb_top_func.sdc
	grep -q -- '-period 400' $(TARGETS_SELFTEST)/sdc/vdb_top_func.sdc
	$(call targets_session,timing,func,slow,$(TARGETS_SELFTEST)/timing.log,,$(TARGETS_SELFTEST)/sdc)
	! python3 scripts/targets/tally.py "flat timing, short period" $(TARGETS_SELFTEST)/timing.log > $(TARGETS_SELFTEST)/timing.out
	$(call targets_expect,$(TARGETS_SELFTEST)/timing.out,FAIL setup func slow)

	$(call targets_session,skew,func,slow,$(TARGETS_SELFTEST)/skew.log,$(TARGETS_CASES)/slow_partition_clock.sdc,,propagated)
	! python3 scripts/targets/tally.py "clock skew, slow partition" $(TARGETS_SELFTEST)/skew.log > $(TARGETS_SELFTEST)/skew.out
	$(call targets_expect,$(TARGETS_SELFTEST)/skew.out,FAIL skew clk func slow)

	$(call targets_session,slew,func,slow,$(TARGETS_SELFTEST)/slew.log,$(TARGETS_CASES)/clock_slew_limit.sdc,,propagated)
	! python3 scripts/targets/tally.py "clock slew, tight limit" $(TARGETS_SELFTEST)/slew.log > $(TARGETS_SELFTEST)/slew.out
	$(call targets_expect,$(TARGETS_SELFTEST)/slew.out,FAIL clock_slew func slow)

	awk '$$1 == "-" && $$2 == "u_partition1" && $$3 == "vdb_partition" { $$7 += 17280; moved = 1 } { print } \
	  END { exit !moved }' $(TARGETS_TOP_DEF) > $(TARGETS_SELFTEST)/top_moved.def
	awk '/^ROW / && !grown { print "ROW ROW_grown asap7sc7p5t 1080 200000 N DO 100 BY 1 STEP 54 0 ;"; grown = 1 } \
	  $$1 == "-" { sub(/_R$$/, "_SL", $$3) } { print } END { exit !grown }' \
	  $(TARGETS_PARTITION_DEF) > $(TARGETS_SELFTEST)/partition_bad.def
	! $(TARGETS_LAYOUT) --partition-def $(TARGETS_SELFTEST)/partition_bad.def --top-def $(TARGETS_SELFTEST)/top_moved.def \
	  > $(TARGETS_SELFTEST)/layout.out
	$(call targets_expect,$(TARGETS_SELFTEST)/layout.out,FAIL utilization vdb_partition)
	$(call targets_expect,$(TARGETS_SELFTEST)/layout.out,FAIL channel u_partition0 u_partition1)
	$(call targets_expect,$(TARGETS_SELFTEST)/layout.out,FAIL slvt vdb_partition)
	$(call targets_expect,$(TARGETS_SELFTEST)/layout.out,FAIL slvt block)
	! $(TARGETS_LAYOUT) --partition-def $(TARGETS_PARTITION_DEF) --top-def $(TARGETS_SELFTEST)/missing.def \
	  > $(TARGETS_SELFTEST)/missing.out
	$(call targets_expect,$(TARGETS_SELFTEST)/missing.out,FAIL input)
	@echo "targets selftest: every bad input failed as expected"

# Worst paths at the macros, on the netlists and parasitics of the whole sign-off run, for the
# record of their derates. A report only: sign-off's slack check judges them.
MACRO_PATHS_SDC_vdb_partition ?= constraints/vdb_partition_func.sdc
MACRO_PATHS_SDC_vdb_top ?= constraints/vdb_top_func.sdc
MACRO_PATHS_CELL_vdb_partition = fakeram_256x128
MACRO_PATHS_CELL_vdb_top = fakeregfile_128x64
MACRO_PATHS_LIBS_vdb_partition_slow = $(ASAP7_SLOW_LIBS) $(TARGETS_MACRO_LIBS)
MACRO_PATHS_LIBS_vdb_partition_fast = $(subst _SS_,_FF_,$(ASAP7_SLOW_LIBS)) $(TARGETS_MACRO_LIBS)
MACRO_PATHS_LIBS_vdb_top_slow = $(MACRO_PATHS_LIBS_vdb_partition_slow) $(PARTITION_VIEWS)/vdb_partition_slow.lib
MACRO_PATHS_LIBS_vdb_top_fast = $(MACRO_PATHS_LIBS_vdb_partition_fast) $(PARTITION_VIEWS)/vdb_partition_fast.lib
MACRO_PATHS_RUN ?= $(BUILD)/signoff
MACRO_PATHS_OUT ?= $(TARGETS_BUILD)/macro_paths

.PHONY: macro-paths
macro-paths:
	mkdir -p $(MACRO_PATHS_OUT)
	@$(foreach level,vdb_partition vdb_top,$(foreach corner,slow fast,\
	  MACRO_LIBS='$(MACRO_PATHS_LIBS_$(level)_$(corner))' MACRO_NETLIST=$(MACRO_PATHS_RUN)/$(level)/layout/final.v \
	  MACRO_TOP=$(level) MACRO_SPEF=$(MACRO_PATHS_RUN)/$(level)/parasitics/$(if $(filter slow,$(corner)),SS,FF).spef \
	  MACRO_SDC=$(MACRO_PATHS_SDC_$(level)) MACRO_CELL=$(MACRO_PATHS_CELL_$(level)) MACRO_CORNER=$(corner) MACRO_MODE=func \
	  $(TARGETS_TIMER) scripts/targets/macro_paths.tcl > $(MACRO_PATHS_OUT)/$(level)_$(corner).txt 2>&1 \
	  || { tail -n 5 $(MACRO_PATHS_OUT)/$(level)_$(corner).txt; exit 1; } &&)) true
	grep -h -e ' instances of ' -e ' the macros: ' $(MACRO_PATHS_OUT)/*.txt

# Spread of the kit's flop timing from TT to SS and FF, from which the specification derives the
# derates of the typical-only macros
.PHONY: corner-spread
corner-spread:
	mkdir -p $(BUILD)/targets
	python3 scripts/corner_spread.py $(foreach flavor,RVT LVT SLVT SRAM,\
	  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib) | tee $(BUILD)/targets/corner_spread.txt
