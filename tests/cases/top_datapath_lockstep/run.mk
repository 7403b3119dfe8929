# Lockstep test of the top's datapath units against their release 1.0 copies

LOCKSTEP_CASE := tests/cases/top_datapath_lockstep
LOCKSTEP_DIR ?= $(BUILD)/tests/top_datapath_lockstep
LOCKSTEP_CHANGED ?= rtl/vdb_queue.sv rtl/vdb_spine_stage.sv rtl/vdb_response_buffer.sv \
  rtl/vdb_egress_fifo.sv rtl/vdb_ingress.sv rtl/vdb_dispatch.sv
LOCKSTEP_RTL = rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv \
  rtl/vdb_h3_hash.sv $(LOCKSTEP_CHANGED) sim/ICGx1_ASAP7_75t_R.sv
LOCKSTEP_FILES := $(sort $(wildcard $(LOCKSTEP_CASE)/*_r10.sv)) $(LOCKSTEP_CASE)/lockstep_tb.sv
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_CYCLES ?= 200000

.PHONY: test-top-datapath test-top-datapath-selftest
UNIT_TESTS += test-top-datapath test-top-datapath-selftest

test-top-datapath:
	mkdir -p $(LOCKSTEP_DIR)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lockstep_tb --Mdir $(LOCKSTEP_DIR)/obj -o Vlockstep_tb \
	  $(LOCKSTEP_RTL) $(LOCKSTEP_FILES) > $(LOCKSTEP_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(LOCKSTEP_DIR)/build.log; exit 1; }
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed$${seed}.log; \
	  $(LOCKSTEP_DIR)/obj/Vlockstep_tb +seed=$${seed} +cycles=$(LOCKSTEP_CYCLES) > $${log} 2>&1; \
	  grep '^LOCKSTEP [0-9]' $${log}; \
	  if [ "$$(grep -v '^- ' $${log} | tail -n 1)" != "LOCKSTEP PASS" ]; then \
	    grep -m 5 -e 'LOCKSTEP FAIL' -e '%Error' $${log}; \
	    failed=1; \
	  fi; \
	done; \
	exit $${failed}

# An egress head gate that also opens in a reset loads other idle data, so it must fail.
test-top-datapath-selftest:
	mkdir -p $(BUILD)/tests/top_datapath_broken
	sed 's/\.enable(head_free),/.enable(head_free || reset_handshake),/' rtl/vdb_egress_fifo.sv \
	  > $(BUILD)/tests/top_datapath_broken/vdb_egress_fifo.sv
	! cmp -s rtl/vdb_egress_fifo.sv $(BUILD)/tests/top_datapath_broken/vdb_egress_fifo.sv
	! $(MAKE) --no-print-directory test-top-datapath LOCKSTEP_DIR=$(BUILD)/tests/top_datapath_broken LOCKSTEP_SEEDS=1 \
	  LOCKSTEP_CHANGED="$(filter-out rtl/vdb_egress_fifo.sv,$(LOCKSTEP_CHANGED)) $(BUILD)/tests/top_datapath_broken/vdb_egress_fifo.sv"
	@echo "top datapath selftest: the broken copy failed as expected"
