# Equivalence of vdb_queue with its release 1.0 form in simulation, and a self-test on a broken copy
QUEUE_TEST_DIR = $(BUILD)/tests/queue_write_banks
QUEUE_TEST_CASE = tests/cases/queue_write_banks
QUEUE_TEST_FILES = sim/ICGx1_ASAP7_75t_R.sv rtl/vdb_clock_gate.sv tests/cases/top_datapath_lockstep/vdb_queue_r10.sv \
  $(QUEUE_TEST_CASE)/queue_tb.sv

.PHONY: test-queue test-queue-selftest

# $(call queue_test,QUEUE_RTL,OUTPUT_DIR)
define queue_test
mkdir -p $(2)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module queue_tb --Mdir $(2)/obj -o Vqueue_tb \
  $(QUEUE_TEST_FILES) $(1) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
$(2)/obj/Vqueue_tb > $(2)/run.log 2>&1; tail -n 2 $(2)/run.log
endef

test-queue:
	$(call queue_test,rtl/vdb_queue.sv,$(QUEUE_TEST_DIR)/now)
	grep -q '^QUEUE TEST PASS$$' $(QUEUE_TEST_DIR)/now/run.log

# The odd entries given the even entries' data must fail.
test-queue-selftest:
	mkdir -p $(QUEUE_TEST_DIR)/broken
	sed 's/assign odd_data = reset_second || (!second_even \&\& !reset)/assign odd_data = reset_second || (second_even \&\& !reset)/' \
	  rtl/vdb_queue.sv > $(QUEUE_TEST_DIR)/broken/vdb_queue.sv
	! cmp -s rtl/vdb_queue.sv $(QUEUE_TEST_DIR)/broken/vdb_queue.sv
	$(call queue_test,$(QUEUE_TEST_DIR)/broken/vdb_queue.sv,$(QUEUE_TEST_DIR)/broken)
	grep -q '^QUEUE TEST FAIL$$' $(QUEUE_TEST_DIR)/broken/run.log
	@echo "queue test selftest: the broken copy failed as expected"
UNIT_TESTS += test-queue test-queue-selftest
