# vdb_retire beside its release 1.0 form on random inputs, every port compared in every cycle
# (RETIRE_COMPARE_ARGS='+seed=2 +cycles=1000000' for a longer run)

RETIRE_COMPARE_CASE := tests/cases/retire_compare
RETIRE_COMPARE_DIR ?= $(BUILD)/tests/retire_compare
RETIRE_COMPARE_ARGS ?= +seed=1
RETIRE_COMPARE_FILES = rtl/vdb_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_queue.sv $(RETIRE_COMPARE_RTL) \
  sim/ICGx1_ASAP7_75t_R.sv \
  $(RETIRE_COMPARE_CASE)/vdb_retire_r10.sv $(RETIRE_COMPARE_CASE)/retire_compare_tb.sv

.PHONY: test-retire-compare test-retire-compare-selftest
UNIT_TESTS += test-retire-compare test-retire-compare-selftest
RETIRE_COMPARE_RTL ?= rtl/vdb_retire.sv

test-retire-compare:
	mkdir -p $(RETIRE_COMPARE_DIR)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module retire_compare_tb --Mdir $(RETIRE_COMPARE_DIR)/obj -o Vretire_compare_tb \
	  $(RETIRE_COMPARE_FILES) > $(RETIRE_COMPARE_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(RETIRE_COMPARE_DIR)/build.log; exit 1; }
	$(RETIRE_COMPARE_DIR)/obj/Vretire_compare_tb $(RETIRE_COMPARE_ARGS) > $(RETIRE_COMPARE_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(COMPARE|MISMATCH)' $(RETIRE_COMPARE_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^COMPARE PASS' $(RETIRE_COMPARE_DIR)/run.log

# A mirror read that drops the offset returns the source's ID for a destination, so it must fail.
test-retire-compare-selftest:
	mkdir -p $(BUILD)/tests/retire_compare_broken
	sed 's/^  assign destination_mirror = .*/  assign destination_mirror = mirror_base[destination_entry];/' rtl/vdb_retire.sv \
	  > $(BUILD)/tests/retire_compare_broken/vdb_retire.sv
	! cmp -s rtl/vdb_retire.sv $(BUILD)/tests/retire_compare_broken/vdb_retire.sv
	! $(MAKE) --no-print-directory test-retire-compare RETIRE_COMPARE_DIR=$(BUILD)/tests/retire_compare_broken \
	  RETIRE_COMPARE_RTL=$(BUILD)/tests/retire_compare_broken/vdb_retire.sv
	@echo "retire compare selftest: the broken copy failed as expected"
