# Top-level testbench in Verilator, built once and run for every entry of BENCH_PLUSARGS

.PHONY: bench bench-build ci-bench

# One entry per run. Within an entry the plusargs are joined by commas, which the
# run loop turns back into spaces.
BENCH_PLUSARGS := \
  +test=sustained \
  +test=virus \
  +test=axil \
  +test=reset_core \
  +test=reset_axil \
  +test=reset_both,+seed=3 \
  +test=pending \
  +test=chains \
  +test=overflow \
  +test=random,+seed=1 \
  +test=overflow_retry \
  +test=sustained_random

BENCH_PERIOD_NS := 0.941
BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv \
  $(filter-out rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard sim/*.sv))
# The probes bind to the partition's internal signals, so only this RTL bench has them. The
# design files list the bench without them, since sign-off also runs it on flattened netlists.
BENCH_FILES := tb/vdb_tb_pkg.sv tb/vdb_tb.sv tb/vdb_partition_probes.sv
BENCH_EXE := $(BENCH_DIR)/obj/Vvdb_tb

STAMP_FILES_bench = $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk

$(BENCH_EXE): $(STAMPS)/bench.sha
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vdb_tb --Mdir $(BENCH_DIR)/obj -o Vvdb_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_EXE)

# A run passes when its last line is BENCH PASS and no line reports a failure. The
# simulator's own closing lines start with a dash and are skipped.
bench: $(BENCH_EXE)
	@failed=0; \
	for entry in $(BENCH_PLUSARGS); do \
	  args="$${entry//,/ }"; \
	  name=$$(echo "$${args}" | tr -d '+' | tr ' ' '_'); \
	  log=$(BENCH_DIR)/$${name}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) $${args} +period_ns=$(BENCH_PERIOD_NS) > $${log} 2> $${log}.err; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $${start}" | bc); \
	  if [ $${status} -eq 0 ] && [ "$$(grep -v '^- ' $${log} | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $${log} $${log}.err; then \
	    printf '%-70s pass %6.2f s\n' "$${args}" $${seconds}; \
	  else \
	    printf '%-70s FAIL %6.2f s (%s)\n' "$${args}" $${seconds} $${log}; \
	    grep -m 5 -e 'BENCH FAIL' -e '%Error' $${log} $${log}.err; \
	    failed=1; \
	  fi; \
	done; \
	exit $${failed}

ci-bench: bench
