# vdb_reorder beside its release 1.0 form on random inputs, every port compared in every cycle
# (REORDER_COMPARE_ARGS='+seed=2 +cycles=1000000' for a longer run)

REORDER_COMPARE_CASE := tests/cases/reorder_compare
REORDER_COMPARE_DIR ?= $(BUILD)/tests/reorder_compare
REORDER_COMPARE_ARGS ?= +seed=1
REORDER_COMPARE_FILES = rtl/vdb_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_regfile_128x64.sv $(REORDER_COMPARE_RTL) \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv \
  $(REORDER_COMPARE_CASE)/vdb_reorder_r10.sv $(REORDER_COMPARE_CASE)/reorder_compare_tb.sv

.PHONY: test-reorder-compare test-reorder-compare-selftest
UNIT_TESTS += test-reorder-compare test-reorder-compare-selftest
REORDER_COMPARE_RTL ?= rtl/vdb_reorder.sv

test-reorder-compare:
	mkdir -p $(REORDER_COMPARE_DIR)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module reorder_compare_tb --Mdir $(REORDER_COMPARE_DIR)/obj -o Vreorder_compare_tb \
	  $(REORDER_COMPARE_FILES) > $(REORDER_COMPARE_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(REORDER_COMPARE_DIR)/build.log; exit 1; }
	$(REORDER_COMPARE_DIR)/obj/Vreorder_compare_tb $(REORDER_COMPARE_ARGS) > $(REORDER_COMPARE_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(COMPARE|MISMATCH)' $(REORDER_COMPARE_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^COMPARE PASS' $(REORDER_COMPARE_DIR)/run.log

# A slot reference gate that opens on every dispatch loads all slots, so it must fail.
test-reorder-compare-selftest:
	mkdir -p $(BUILD)/tests/reorder_compare_broken
	sed 's/\.enable(dispatch && tail_slot == SLOT_BITS.(s)),/.enable(dispatch),/' rtl/vdb_reorder.sv \
	  > $(BUILD)/tests/reorder_compare_broken/vdb_reorder.sv
	! cmp -s rtl/vdb_reorder.sv $(BUILD)/tests/reorder_compare_broken/vdb_reorder.sv
	! $(MAKE) --no-print-directory test-reorder-compare REORDER_COMPARE_DIR=$(BUILD)/tests/reorder_compare_broken \
	  REORDER_COMPARE_RTL=$(BUILD)/tests/reorder_compare_broken/vdb_reorder.sv
	@echo "reorder compare selftest: the broken copy failed as expected"
