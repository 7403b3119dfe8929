# Scan shift and four-state reset checks (poppy), on the netlists and the RTL

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
POPPY ?= poppy
DFT_BUILD = $(BUILD)/dft
DFT_POPPY = timeout 600 $(POPPY) sim --threads 2 --build-threads 2 --seed 1

# kit cell models
DFT_CELL_DIR = $(ASAP7_DIR)/verilog/stdcell
DFT_CELL_MODELS = $(DFT_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(DFT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(DFT_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(DFT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(DFT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(DFT_CELL_DIR)/empty.v
DFT_NETLIST_SIM = -nospecify $(DFT_CELL_MODELS) sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv
DFT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# Netlists under test. Each comes from the DEF unless a netlist is given, for example
# SCAN_PARTITION_NETLIST=build/partition/views/vdb_partition.v or SCAN_TOP_DEF=build/top/vdb_top_final.def.
SCAN_PARTITION_DEF ?= $(BUILD)/partition/vdb_partition_placed.def
SCAN_PARTITION_NETLIST ?=
SCAN_TOP_DEF ?= $(BUILD)/top/vdb_top_placed.def
SCAN_TOP_NETLIST ?=
DFT_PARTITION_LEF ?= $(firstword $(wildcard $(BUILD)/partition/abstract/vdb_partition.lef \
  $(BUILD)/partition/views/vdb_partition.lef) $(BUILD)/partition/abstract/vdb_partition.lef)
PARTITION_CHAINS = $(shell sed -n 's/^export SCAN_CLOCK_CHAINS = //p' flow/partition/config.mk)
TOP_CHAINS = $(shell sed -n 's/^export SCAN_CLOCK_CHAINS = //p' flow/top/config.mk)

# The kit has simulation models of its RVT cells only. The LVT and SLVT cells have the same
# functions, so the netlist copy names the RVT cells in their place.
# $(call dft_netlist,DEF,NETLIST,LEFS,OUTPUT)
define dft_netlist
mkdir -p $(dir $(4))
if [ -n "$(2)" ]; then \
  cp $(2) $(4).written; \
else \
  { $(foreach lef,$(3),echo 'read_lef $(lef)';) echo 'read_def $(1)'; echo 'write_verilog $(4).written'; } \
    > $(4).tcl && \
  openroad -exit -no_init -no_splash -threads 1 $(4).tcl > $(4).log 2>&1 \
    || { tail -n 5 $(4).log; exit 1; }; \
fi
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(4).written > $(4)
endef

# $(call scan_chains,OUTPUT_DIR,NETLISTS,ARGUMENTS)
define scan_chains
python3 scripts/scan_chains.py $(2) $(foreach lef,$(DFT_LEFS),--lef $(lef)) \
  --header $(1)/scan_chains.svh --report $(1)/chains.txt $(3)
endef

# $(call scan_shift,OUTPUT_DIR,FILES) passes when the simulator ends well and prints its pass line.
define scan_shift
$(DFT_POPPY) +incdir+$(1) $(DFT_NETLIST_SIM) $(2) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
  > $(1)/sim.log 2>&1; status=$$?; \
  grep -m 21 -E '^SCAN (PASS|FAIL)' $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log
endef

SCAN_PARTITION_DIR = $(DFT_BUILD)/scan_partition
SCAN_TOP_DIR = $(DFT_BUILD)/scan_top
SCAN_SELFTEST_DIR = $(DFT_BUILD)/scan_selftest

.PHONY: check-scan-partition check-scan-top check-scan-selftest check-xprop-partition check-xprop-top \
  check-xprop-selftest dft-selftest

# The chain report compares the stitched structure with the stitching rule. It is read after the
# simulation, so the simulation's result is always shown.
check-scan-partition:
	$(call dft_netlist,$(SCAN_PARTITION_DEF),$(SCAN_PARTITION_NETLIST),$(DFT_LEFS),$(SCAN_PARTITION_DIR)/netlist.v)
	$(call scan_chains,$(SCAN_PARTITION_DIR),$(SCAN_PARTITION_DIR)/netlist.v,--top vdb_partition --chains '$(PARTITION_CHAINS)')
	$(call scan_shift,$(SCAN_PARTITION_DIR),$(SCAN_PARTITION_DIR)/netlist.v)
	! grep MISMATCH $(SCAN_PARTITION_DIR)/chains.txt

# The flat top takes the partition netlist of check-scan-partition for its four instances.
check-scan-top: check-scan-partition
	$(call dft_netlist,$(SCAN_TOP_DEF),$(SCAN_TOP_NETLIST),$(DFT_LEFS) $(DFT_PARTITION_LEF),$(SCAN_TOP_DIR)/netlist.v)
	$(call scan_chains,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR)/netlist.v $(SCAN_PARTITION_DIR)/netlist.v,\
	  --top vdb_top --chains '$(TOP_CHAINS)' --child vdb_partition --child-chains '$(PARTITION_CHAINS)')
	$(call scan_shift,$(SCAN_TOP_DIR),+define+SCAN_TOP $(SCAN_TOP_DIR)/netlist.v $(SCAN_PARTITION_DIR)/netlist.v)
	! grep MISMATCH $(SCAN_TOP_DIR)/chains.txt

# A copy of the partition netlist with the scan inputs of two flops of chains 0 and 1 exchanged
# must fail the shift. The chain report of the copy is not read here, so only the simulation can
# catch the swap.
check-scan-selftest: check-scan-partition
	mkdir -p $(SCAN_SELFTEST_DIR)
	$(call scan_chains,$(SCAN_SELFTEST_DIR),$(SCAN_PARTITION_DIR)/netlist.v,--top vdb_partition \
	  --chains '$(PARTITION_CHAINS)' --swap 0 10 1 200 --swapped $(SCAN_SELFTEST_DIR)/netlist.v)
	$(call scan_chains,$(SCAN_SELFTEST_DIR),$(SCAN_SELFTEST_DIR)/netlist.v,--top vdb_partition \
	  --chains '$(PARTITION_CHAINS)')
	if ( $(call scan_shift,$(SCAN_SELFTEST_DIR),$(SCAN_SELFTEST_DIR)/netlist.v) ) > /dev/null; then \
	  echo "scan selftest: the swapped netlist passed"; exit 1; fi
	grep -q '^SCAN FAIL chain 0' $(SCAN_SELFTEST_DIR)/sim.log
	grep -q '^SCAN FAIL chain 1' $(SCAN_SELFTEST_DIR)/sim.log
	@echo "scan selftest: the swapped netlist failed on chains 0 and 1 as expected"

# four-state reset checks
XPROP_PARTITION_RTL = rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv \
  rtl/vdb_sram_256x128.sv $(sort $(wildcard rtl/vdb_part_*.sv)) rtl/vdb_partition.sv \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv
XPROP_TOP_RTL = rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv \
  $(filter-out rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
XPROP_TOP_LEVEL ?= rtl

# $(call xprop,LOG,TOP,FILES)
define xprop
$(DFT_POPPY) --timescale 1ps/1ps $(3) tests/xprop/$(2).sv --top $(2) > $(1) 2>&1; status=$$?; \
  grep -E '^XPROP (PASS|FAIL)' $(1); \
  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(1)
endef

# the partition's RTL and the netlist of check-scan-partition
check-xprop-partition: check-scan-partition
	mkdir -p $(DFT_BUILD)/xprop_partition
	$(call xprop,$(DFT_BUILD)/xprop_partition/rtl.log,xprop_partition_tb,$(XPROP_PARTITION_RTL))
	$(call xprop,$(DFT_BUILD)/xprop_partition/netlist.log,xprop_partition_tb,\
	  $(DFT_NETLIST_SIM) rtl/vdb_pkg.sv $(SCAN_PARTITION_DIR)/netlist.v)

# The RTL, or with XPROP_TOP_LEVEL=netlist the flat netlists of check-scan-top.
ifeq ($(XPROP_TOP_LEVEL),netlist)
check-xprop-top: check-scan-top
XPROP_TOP_FILES = $(DFT_NETLIST_SIM) rtl/vdb_pkg.sv $(SCAN_TOP_DIR)/netlist.v $(SCAN_PARTITION_DIR)/netlist.v
else
XPROP_TOP_FILES = $(XPROP_TOP_RTL)
endif

check-xprop-top:
	mkdir -p $(DFT_BUILD)/xprop_top
	$(call xprop,$(DFT_BUILD)/xprop_top/$(XPROP_TOP_LEVEL).log,xprop_top_tb,$(XPROP_TOP_FILES))

# The RTL copy has no reset on the write address flag of the register port, so awready must
# be reported unknown.
XPROP_SELFTEST_DIR = $(DFT_BUILD)/xprop_selftest
check-xprop-selftest:
	rm -rf $(XPROP_SELFTEST_DIR)
	mkdir -p $(XPROP_SELFTEST_DIR)
	cp -r rtl sim $(XPROP_SELFTEST_DIR)
	patch -s -d $(XPROP_SELFTEST_DIR) -p1 < tests/xprop/axil_address_held_no_reset.patch
	if ( $(call xprop,$(XPROP_SELFTEST_DIR)/sim.log,xprop_top_tb,$(addprefix $(XPROP_SELFTEST_DIR)/,$(XPROP_TOP_RTL))) ) \
	  > /dev/null; then echo "xprop selftest: the patched RTL passed"; exit 1; fi
	grep '^XPROP FAIL s_axil_awready' $(XPROP_SELFTEST_DIR)/sim.log
	@echo "xprop selftest: the patched RTL failed as expected"

dft-selftest: check-scan-selftest check-xprop-selftest
