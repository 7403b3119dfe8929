# Write-backs against overflow retries and the retry count at the partition's ports in Verilator,
# with broken copies of the insert engine and of the partition FIFO

RETRY_DIRECTED_DIR := tests/cases/retry_directed
RETRY_DIRECTED_BUILD := $(BUILD)/tests/retry_directed
RETRY_DIRECTED_OUT ?= $(RETRY_DIRECTED_BUILD)/now

RETRY_DIRECTED_RTL := $(sort $(wildcard rtl/vdb_part_*.sv)) rtl/vdb_partition.sv
RETRY_DIRECTED_COMMON := rtl/vdb_clock_gate.sv rtl/vdb_reset_tree.sv rtl/vdb_sram_256x128.sv \
  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv $(RETRY_DIRECTED_DIR)/retry_directed_tb.sv

.PHONY: test-retry-directed test-retry-directed-selftest
UNIT_TESTS += test-retry-directed test-retry-directed-selftest

# $(call retry_directed_run,RTL_FILES,OUTPUT_DIR): the bench always finishes, and its last line
# tells whether every check passed.
define retry_directed_run
mkdir -p $(2)
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module retry_directed_tb \
  --Mdir $(2)/obj -o Vretry_directed_tb \
  rtl/vdb_pkg.sv $(1) $(RETRY_DIRECTED_COMMON) > $(2)/build.log 2>&1 || { tail -n 40 $(2)/build.log; exit 1; }
$(2)/obj/Vretry_directed_tb +verilator+rand+reset+2 +verilator+seed+1 > $(2)/run.log 2>&1 \
  || echo "RETRY DIRECTED FAIL, the bench exited with $$?" >> $(2)/run.log
endef

# Listed misses: checks that fail on the RTL as it stands, each with its reason in the README.
# The run passes only when the bench finished and exactly these checks failed, so a new failure
# and a listed miss that starts to pass both stop it. None is listed now. fifo_wait_bound was
# until release 1.2, whose engine holds a retry back while a write-back enters the FIFO.
RETRY_DIRECTED_MISSES :=

test-retry-directed:
	mkdir -p $(RETRY_DIRECTED_OUT)
	python3 $(RETRY_DIRECTED_DIR)/gen_keys.py > $(RETRY_DIRECTED_OUT)/colliding_keys.hex
	cmp $(RETRY_DIRECTED_DIR)/colliding_keys.hex $(RETRY_DIRECTED_OUT)/colliding_keys.hex
	$(call retry_directed_run,$(RETRY_DIRECTED_RTL),$(RETRY_DIRECTED_OUT))
	grep -e '^FAIL' -e '^RETRY DIRECTED' $(RETRY_DIRECTED_OUT)/run.log
	@grep -q -E '^RETRY DIRECTED (PASS|FAIL), [0-9]' $(RETRY_DIRECTED_OUT)/run.log \
	  && ! grep -q '^RETRY DIRECTED FAIL, the bench exited' $(RETRY_DIRECTED_OUT)/run.log \
	  || { echo "retry directed: the bench did not finish"; exit 1; }
	@failing="$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(RETRY_DIRECTED_OUT)/run.log | sort -u | xargs)"; \
	listed="$$(echo $(RETRY_DIRECTED_MISSES) | tr ' ' '\n' | sort -u | xargs)"; \
	if [ "$$failing" != "$$listed" ]; then \
	  echo "retry directed: failing checks '$$failing', listed misses '$$listed'"; exit 1; \
	fi; \
	echo "retry directed: every check passed but the listed misses ($${listed:-none})"

# $(call retry_directed_broken,NAME,SED_EXPRESSIONS,LINES_CHANGED,CHECKS[,UNIT]): the copy of the
# unit, the insert engine unless another is named, must differ in exactly the lines named and fail
# every check named.
define retry_directed_broken
mkdir -p $(RETRY_DIRECTED_BUILD)/$(1)
sed $(2) rtl/$(or $(5),vdb_part_insert).sv > $(RETRY_DIRECTED_BUILD)/$(1)/$(or $(5),vdb_part_insert).sv
test "$$(diff rtl/$(or $(5),vdb_part_insert).sv $(RETRY_DIRECTED_BUILD)/$(1)/$(or $(5),vdb_part_insert).sv | grep -c '^>')" -eq $(3)
$(call retry_directed_run,$(filter-out rtl/$(or $(5),vdb_part_insert).sv,$(RETRY_DIRECTED_RTL)) \
  $(RETRY_DIRECTED_BUILD)/$(1)/$(or $(5),vdb_part_insert).sv,$(RETRY_DIRECTED_BUILD)/$(1))
for check in $(4); do \
  grep -m 2 "^FAIL $${check}:" $(RETRY_DIRECTED_BUILD)/$(1)/run.log \
    || { echo "retry directed selftest: $(1) did not fail $${check}"; exit 1; }; \
done
@echo "retry directed selftest: $(1) failed $(strip $(4)) as expected"
endef

# retry ahead of a waiting write-back
RETRY_BROKEN_PRIORITY := \
  -e 's/writeback_pop = state == STATE_IDLE && writeback_valid;/writeback_pop = state == STATE_IDLE \&\& writeback_valid \&\& !retry_start;/' \
  -e 's/state == STATE_IDLE && !writeback_valid && !writeback_arriving/state == STATE_IDLE \&\& !writeback_arriving/' \
  -e 's/read_index = writeback_valid ?/read_index = writeback_pop ?/' \
  -e 's/retrying <= !writeback_valid;/retrying <= !writeback_pop;/' \
  -e 's/carried_id <= writeback_valid ?/carried_id <= writeback_pop ?/'

# failed retries counted across a write-back
RETRY_BROKEN_RESTART := -e 's/if (reset || writeback_pop || (finish/if (reset || (finish/'

# count restarted while the kick limit differs from the one the last chain sampled
RETRY_BROKEN_LIMIT := -e 's/if (reset || writeback_pop || (finish/if (reset || writeback_pop || kick_limit != chain_limit || (finish/'

# retry started while a write-back enters the FIFO, as in release 1.1
RETRY_BROKEN_ARRIVING := -e 's/ && !writeback_arriving//'

# FIFO credit output cleared by the logic reset alone, so it pulses two extra credits after a reset
RETRY_BROKEN_CREDIT := -e 's/if (reset_handshake) begin/if (reset) begin/'

test-retry-directed-selftest:
	$(call retry_directed_broken,priority,$(RETRY_BROKEN_PRIORITY),5,taken_next_idle queued_writeback_wait written_at_take)
	$(call retry_directed_broken,restart,$(RETRY_BROKEN_RESTART),1,restart_by_writeback)
	$(call retry_directed_broken,limit,$(RETRY_BROKEN_LIMIT),1,no_restart_by_limit)
	$(call retry_directed_broken,arriving,$(RETRY_BROKEN_ARRIVING),1,held_by_arriving_writeback written_at_take placed_admits_lookup held_retry_count held_stretch limit_in_held_cycle)
	$(call retry_directed_broken,credit,$(RETRY_BROKEN_CREDIT),1,reset_in_held_cycle,vdb_part_fifo)
