# Partition against its release 1.0 copy in Verilator, cycle by cycle on random traffic

PARTITION_AREA_DIR := tests/cases/partition_area
PARTITION_AREA_BUILD := $(BUILD)/tests/partition_area
PARTITION_AREA_SEEDS ?= 1 2 3 4
PARTITION_AREA_CYCLES ?= 200000

# With 48 keys no retry starts. The pool's buckets lie in six rows a way, and 128 keys overfill
# those 24 rows and the stash, so entries overflow, the intake head waits and retries run. The
# first of these seeds keep the write-back rate. The others send write-backs four times less
# often, so that one is written into the FIFO in the cycle of a due retry, where release 1.0's
# engine starts it and the current one holds it back.
PARTITION_AREA_RETRY_SEEDS ?= 5 6 7 8
PARTITION_AREA_RETRY_ARGS := +keys=128 +need_retries
PARTITION_AREA_HELD_SEEDS ?= 9 10 11 12
PARTITION_AREA_HELD_ARGS := +keys=128 +writeback_odds=11 +need_retries

PARTITION_AREA_RTL := $(sort $(wildcard rtl/vdb_part_*.sv)) rtl/vdb_partition.sv
PARTITION_AREA_COMMON := rtl/vdb_pkg.sv rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv rtl/vdb_sram_256x128.sv \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv \
  $(sort $(wildcard $(PARTITION_AREA_DIR)/*_r10.sv)) $(PARTITION_AREA_DIR)/partition_area_tb.sv

.PHONY: test-partition-area test-partition-area-selftest
UNIT_TESTS += test-partition-area test-partition-area-selftest

# $(call partition_area_build,RTL_FILES,OUTPUT_DIR)
define partition_area_build
mkdir -p $(2)
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module partition_area_tb \
  --Mdir $(2)/obj -o Vpartition_area_tb \
  $(filter rtl/vdb_pkg.sv,$(PARTITION_AREA_COMMON)) $(1) $(filter-out rtl/vdb_pkg.sv,$(PARTITION_AREA_COMMON)) \
  > $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
endef

# $(call partition_area_seeds,OUTPUT_DIR,SEEDS,PLUSARGS): flops start from random values, so
# nothing rests on a power-up value.
define partition_area_seeds
failed=0; \
for seed in $(2); do \
  log=$(1)/seed$${seed}.log; \
  $(1)/obj/Vpartition_area_tb +seed=$${seed} +cycles=$(PARTITION_AREA_CYCLES) $(3) \
    +verilator+rand+reset+2 +verilator+seed+$${seed} > $${log} 2>&1; \
  status=$$?; \
  if [ $${status} -eq 0 ] && grep -q '^PARTITION AREA PASS' $${log} \
     && ! grep -q -e '^MISMATCH' -e '%Error' $${log}; then \
    echo "seed $${seed}: pass, $$(grep '^responses' $${log})"; \
    echo "seed $${seed}: $$(grep '^compared' $${log})"; \
    grep '^INTENDED' $${log} || true; \
  else \
    echo "seed $${seed}: FAIL ($${log})"; grep -m 8 -e '^MISMATCH' -e '^  ' -e '%Error' $${log}; \
    failed=1; \
  fi; \
done; \
exit $${failed}
endef

PARTITION_AREA_OUT ?= $(PARTITION_AREA_BUILD)/now

test-partition-area:
	$(call partition_area_build,$(PARTITION_AREA_RTL),$(PARTITION_AREA_OUT))
	$(call partition_area_seeds,$(PARTITION_AREA_OUT),$(PARTITION_AREA_SEEDS),)
	$(call partition_area_seeds,$(PARTITION_AREA_OUT),$(PARTITION_AREA_RETRY_SEEDS),$(PARTITION_AREA_RETRY_ARGS))
	$(call partition_area_seeds,$(PARTITION_AREA_OUT),$(PARTITION_AREA_HELD_SEEDS),$(PARTITION_AREA_HELD_ARGS))
	@held="$$(for seed in $(PARTITION_AREA_HELD_SEEDS); do grep -l '^INTENDED' $(PARTITION_AREA_OUT)/seed$${seed}.log; done | wc -l)"; \
	echo "partition area: $${held} of $(words $(PARTITION_AREA_HELD_SEEDS)) seeds with rare write-backs reached a held retry"; \
	test -z "$(strip $(PARTITION_AREA_HELD_SEEDS))" || test $${held} -gt 0

# A FIFO head that also loads in a reset shows at head_data after a reset in mid-traffic, so it
# must fail with a mismatch.
test-partition-area-selftest:
	mkdir -p $(PARTITION_AREA_BUILD)/broken
	sed 's/\.enable(head_load),/.enable(head_load || reset),/' rtl/vdb_part_fifo.sv \
	  > $(PARTITION_AREA_BUILD)/broken/vdb_part_fifo.sv
	! cmp -s rtl/vdb_part_fifo.sv $(PARTITION_AREA_BUILD)/broken/vdb_part_fifo.sv
	! $(MAKE) --no-print-directory test-partition-area PARTITION_AREA_SEEDS=1 \
	  PARTITION_AREA_RETRY_SEEDS= PARTITION_AREA_HELD_SEEDS= \
	  PARTITION_AREA_OUT=$(PARTITION_AREA_BUILD)/broken \
	  PARTITION_AREA_RTL="$(filter-out rtl/vdb_part_fifo.sv,$(PARTITION_AREA_RTL)) $(PARTITION_AREA_BUILD)/broken/vdb_part_fifo.sv"
	grep -q '^MISMATCH' $(PARTITION_AREA_BUILD)/broken/seed1.log
	@echo "partition area selftest: the broken copy failed as expected"
