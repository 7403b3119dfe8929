# Per-instance power of the whole block from a netlist simulation (poppy) and the timer (laypnr)

FLAT_POWER_DIR = $(BUILD)/flat/power
FLAT_POWER_WORKLOADS = virus sustained
FLAT_POWER_PERIOD_NS = 0.941
FLAT_POWER_POPPY = timeout 1800 $(POPPY) sim --threads 2 --build-threads 2 --seed 1

FLAT_POWER_TOP_NETLIST = $(BUILD)/flat/top/vdb_top.v
FLAT_POWER_PARTITION_NETLIST = $(BUILD)/partition/views/vdb_partition.v
FLAT_POWER_TOP_SPEF = $(BUILD)/flat/top/vdb_top.spef
FLAT_POWER_PARTITION_SPEF = $(BUILD)/partition/views/vdb_partition_typical.spef
FLAT_POWER_LIBS = $(subst _SS_,_TT_,$(ASAP7_SLOW_LIBS)) \
  $(BUILD)/partition/power/fakeram_256x128.lib $(BUILD)/top/power/fakeregfile_128x64.lib
FLAT_POWER_LIMITS = signoff/vdb_partition.limits.toml signoff/vdb_top.limits.toml
FLAT_POWER_COPIES = u_partition0 u_partition1 u_partition2 u_partition3

# The kit models only its RVT cells, so the simulation reads netlist copies with RVT names.
# The project's clock gate model is read after the kit's and takes its place.
FLAT_POWER_SIM_DIR = $(FLAT_POWER_DIR)/netlist
FLAT_POWER_SIM_FILES = -nospecify $(DFT_CELL_MODELS) sim/ICGx1_ASAP7_75t_R.sv \
  sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv rtl/vdb_pkg.sv rtl/vdb_h3_pkg.sv \
  $(FLAT_POWER_SIM_DIR)/vdb_partition.v $(FLAT_POWER_SIM_DIR)/vdb_top.v tb/vdb_tb_pkg.sv tb/vdb_tb.sv

FLAT_POWER_TABLE = python3 scripts/flat/power_table.py

.PHONY: flat-power flat-power-selftest
.PRECIOUS: $(FLAT_POWER_DIR)/%/window.txt $(FLAT_POWER_DIR)/%/activity.saif $(FLAT_POWER_DIR)/%/pins.saif

flat-power: $(foreach workload,$(FLAT_POWER_WORKLOADS),$(FLAT_POWER_DIR)/$(workload)/instances.tsv)
	@for workload in $(FLAT_POWER_WORKLOADS); do \
	  echo "$${workload}:"; column -t $(FLAT_POWER_DIR)/$${workload}/copies.tsv; \
	done

$(FLAT_POWER_SIM_DIR)/%.v: $(FLAT_POWER_TOP_NETLIST) $(FLAT_POWER_PARTITION_NETLIST)
	mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(filter %/$*.v,$^) > $@

# full run: pass line and power window
$(FLAT_POWER_DIR)/%/window.txt: $(FLAT_POWER_SIM_DIR)/vdb_top.v $(FLAT_POWER_SIM_DIR)/vdb_partition.v tb/vdb_tb.sv
	mkdir -p $(dir $@)
	start=$$(date +%s); \
	$(FLAT_POWER_POPPY) $(FLAT_POWER_SIM_FILES) --top vdb_tb +test=$* +period_ns=$(FLAT_POWER_PERIOD_NS) \
	  > $(dir $@)full.log 2>&1; status=$$?; \
	echo "$*: full netlist run exited $${status} after $$(( $$(date +%s) - start )) s"; \
	[ $${status} -eq 0 ] || { echo "FAIL bench $*: the netlist run exited $${status}"; exit 1; }
	$(FLAT_POWER_TABLE) window --log $(dir $@)full.log --workload $* > $@.new
	mv $@.new $@

# The random-order run prints no power window. Its stream of 10,000 edges in 10,000 cycles follows
# a fill of about 1,400 cycles and ends about 200 cycles before the run's 11,700, so the window is
# taken from clock edge 3,188 to 9,564 (3.0 to 9.0 us), well inside the stream. The full run must
# still pass and print that stream's line.
FLAT_RANDOM_WINDOW_PS = 2999908 8999724
$(FLAT_POWER_DIR)/sustained_random/window.txt: $(FLAT_POWER_SIM_DIR)/vdb_top.v $(FLAT_POWER_SIM_DIR)/vdb_partition.v tb/vdb_tb.sv
	mkdir -p $(dir $@)
	$(FLAT_POWER_POPPY) $(FLAT_POWER_SIM_FILES) --top vdb_tb +test=sustained_random +period_ns=$(FLAT_POWER_PERIOD_NS) \
	  > $(dir $@)full.log 2>&1 || { echo "FAIL bench sustained_random: the netlist run failed"; exit 1; }
	grep -qx 'BENCH PASS' $(dir $@)full.log || { echo "FAIL bench sustained_random: no pass line"; exit 1; }
	grep -q '^sustained_random: 10000 edges in 10000 cycles' $(dir $@)full.log \
	  || { echo "FAIL bench sustained_random: the stream took more than 10,000 cycles"; exit 1; }
	echo "$(FLAT_RANDOM_WINDOW_PS)" > $@

# $(call flat_windowed_run,TEST) counts activity from the window's start in window.txt ($<) and
# stops at its end, since the simulator has no end time for its counts. Its status file must say so.
define flat_windowed_run
read start end < $<; start_time=$$(date +%s); \
$(FLAT_POWER_POPPY) $(FLAT_POWER_SIM_FILES) --top vdb_tb +test=$(1) +period_ns=$(FLAT_POWER_PERIOD_NS) \
  --activity $@.new --activity-scope vdb_tb.dut --activity-from $${start} -timeout $${end} \
  --status $(dir $@)window.status --status-ended > $(dir $@)window.log 2>&1; \
echo "$*: windowed run from $${start} to $${end} ps took $$(( $$(date +%s) - start_time )) s"; \
if [ "$$(sed -n 2p $(dir $@)window.status)" != "timeout $${end}" ]; then \
  echo "FAIL activity $*: the windowed run did not stop at $${end} ps ($$(tr '\n' ' ' < $(dir $@)window.status))"; \
  exit 1; \
fi
mv $@.new $@
endef

$(FLAT_POWER_DIR)/%/activity.saif: $(FLAT_POWER_DIR)/%/window.txt
	$(call flat_windowed_run,$*)

$(FLAT_POWER_DIR)/%/pins.saif: $(FLAT_POWER_DIR)/%/activity.saif
	$(FLAT_POWER_TABLE) saif --activity $< --scope vdb_tb/dut \
	  --top-netlist $(FLAT_POWER_TOP_NETLIST) --partition-netlist $(FLAT_POWER_PARTITION_NETLIST) \
	  --top vdb_top --partition vdb_partition --output $@.new \
	  --unconnected $(dir $@)unconnected.txt --pin-counts $(dir $@)pin_counts.txt
	mv $@.new $@

# $(call flat_power_session,SAIF,OUTPUT_DIR[,THREADS])
define flat_power_session
FLAT_POWER_OUT=$(2) FLAT_POWER_SAIF=$(1) FLAT_POWER_SCOPE=vdb_tb/dut \
FLAT_POWER_LIBS='$(FLAT_POWER_LIBS)' FLAT_POWER_TOP=vdb_top FLAT_POWER_PARTITION=vdb_partition \
FLAT_POWER_TOP_NETLIST=$(FLAT_POWER_TOP_NETLIST) FLAT_POWER_PARTITION_NETLIST=$(FLAT_POWER_PARTITION_NETLIST) \
FLAT_POWER_TOP_SPEF=$(FLAT_POWER_TOP_SPEF) FLAT_POWER_PARTITION_SPEF=$(FLAT_POWER_PARTITION_SPEF) \
FLAT_POWER_SDC=constraints/vdb_top_func.sdc \
$(LAYPNR) -exit -no_init -threads $(or $(3),4) scripts/flat/instance_power.tcl > $(2)/power.log 2>&1 \
  || { grep -e '^FAIL' -e 'Error' $(2)/power.log; tail -n 5 $(2)/power.log; exit 1; }
endef

# $(call flat_power_table,WORKLOAD_DIR,LIBERTY_POWER,ANNOTATION,OUTPUT_DIR)
define flat_power_table
$(FLAT_POWER_TABLE) table --liberty-power $(2) --annotation $(3) \
  --unconnected $(1)/unconnected.txt --saif-pins $(1)/pin_counts.txt --limits $(FLAT_POWER_LIMITS) \
  --copies '$(FLAT_POWER_COPIES)' --window-ns "$$(awk '{ print ($$2 - $$1) / 1000 }' $(1)/window.txt)" \
  --output $(4)/instances.tsv --summary $(4)/copies.tsv
endef

$(FLAT_POWER_DIR)/%/instances.tsv: $(FLAT_POWER_DIR)/%/pins.saif scripts/flat/instance_power.tcl $(FLAT_POWER_LIMITS) \
  $(PARTITION_SRAM_POWER_LIB) $(TOP_REGFILE_POWER_LIB) $(FLAT_POWER_TOP_SPEF) $(FLAT_POWER_PARTITION_SPEF)
	start=$$(date +%s); \
	$(call flat_power_session,$<,$(dir $@)); \
	echo "$*: power session took $$(( $$(date +%s) - start )) s"
	$(call flat_power_table,$(dir $@),$(dir $@)liberty_power.tsv,$(dir $@)annotation.txt,$(dir $@))

# Every check must fail on a bad copy of the virus run's inputs, with its own FAIL line.
FLAT_POWER_SELFTEST = $(FLAT_POWER_DIR)/selftest
FLAT_POWER_GOOD = $(FLAT_POWER_DIR)/virus

# $(call flat_power_expect,NAME,COMMAND,FAIL PATTERN)
define flat_power_expect
if ( $(2) ) > $(FLAT_POWER_SELFTEST)/$(1).log 2>&1; then \
  echo "flat power selftest $(1): the bad input passed"; exit 1; fi; \
grep -q -E '^FAIL $(3)' $(FLAT_POWER_SELFTEST)/$(1).log \
  || { echo "flat power selftest $(1): no line FAIL $(3)"; cat $(FLAT_POWER_SELFTEST)/$(1).log; exit 1; }; \
echo "flat power selftest $(1): $$(grep -m 1 -E '^FAIL $(3)' $(FLAT_POWER_SELFTEST)/$(1).log)"
endef

flat-power-selftest: $(FLAT_POWER_GOOD)/instances.tsv
	rm -rf $(FLAT_POWER_SELFTEST)
	mkdir -p $(FLAT_POWER_SELFTEST)/session
	grep -v '^BENCH PASS' $(FLAT_POWER_GOOD)/full.log > $(FLAT_POWER_SELFTEST)/no_pass.log
	grep -v '^FIGURE virus_end_ns' $(FLAT_POWER_GOOD)/full.log > $(FLAT_POWER_SELFTEST)/no_figure.log
	sed 's/^(INSTANCE u_partition2$$/(INSTANCE u_partition9/' $(FLAT_POWER_GOOD)/activity.saif \
	  > $(FLAT_POWER_SELFTEST)/no_copy.saif
	sed '20s/^/(TC 7)\n/' $(FLAT_POWER_GOOD)/activity.saif > $(FLAT_POWER_SELFTEST)/unparsed.saif
	awk '/^\(INSTANCE u_partition1$$/ { inside = 1 } inside && /^\(_/ && dropped < 3 { dropped++; next } { print }' \
	  $(FLAT_POWER_GOOD)/activity.saif > $(FLAT_POWER_SELFTEST)/no_net.saif
	awk '/^\(INSTANCE u_partition3$$/ { inside = 1 } inside && /^\(INSTANCE / { count++ } \
	  inside && count == 2 && /^\(/ && !/^\(INSTANCE/ && !/^\(NET/ { next } { print }' \
	  $(FLAT_POWER_GOOD)/pins.saif > $(FLAT_POWER_SELFTEST)/no_pin.saif
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "u_partition0/_16009_" { $$3 = "none" } { print }' \
	  $(FLAT_POWER_GOOD)/liberty_power.tsv > $(FLAT_POWER_SELFTEST)/no_liberty.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 ~ /^u_partition1\// { $$4 = $$5 = $$6 = $$7 = 0 } { print }' \
	  $(FLAT_POWER_GOOD)/liberty_power.tsv > $(FLAT_POWER_SELFTEST)/zero_copy.tsv
	awk -F'\t' '$$1 !~ /^u_partition3\//' $(FLAT_POWER_GOOD)/liberty_power.tsv > $(FLAT_POWER_SELFTEST)/no_copy.tsv
	$(call flat_power_expect,no_pass,$(FLAT_POWER_TABLE) window --log $(FLAT_POWER_SELFTEST)/no_pass.log --workload virus,bench .*does not end in BENCH PASS)
	$(call flat_power_expect,no_figure,$(FLAT_POWER_TABLE) window --log $(FLAT_POWER_SELFTEST)/no_figure.log --workload virus,bench .*no FIGURE virus_end_ns)
	$(call flat_power_expect,saif_copy,$(FLAT_POWER_TABLE) saif --activity $(FLAT_POWER_SELFTEST)/no_copy.saif --scope vdb_tb/dut \
	  --top-netlist $(FLAT_POWER_TOP_NETLIST) --partition-netlist $(FLAT_POWER_PARTITION_NETLIST) --top vdb_top \
	  --partition vdb_partition --output $(FLAT_POWER_SELFTEST)/out.saif --unconnected $(FLAT_POWER_SELFTEST)/unconnected.txt \
	  --pin-counts $(FLAT_POWER_SELFTEST)/pin_counts.txt,activity copy u_partition2: no scope)
	$(call flat_power_expect,unparsed,$(FLAT_POWER_TABLE) saif --activity $(FLAT_POWER_SELFTEST)/unparsed.saif --scope vdb_tb/dut \
	  --top-netlist $(FLAT_POWER_TOP_NETLIST) --partition-netlist $(FLAT_POWER_PARTITION_NETLIST) --top vdb_top \
	  --partition vdb_partition --output $(FLAT_POWER_SELFTEST)/out.saif --unconnected $(FLAT_POWER_SELFTEST)/unconnected.txt \
	  --pin-counts $(FLAT_POWER_SELFTEST)/pin_counts.txt,activity .*: 1 unparsed lines)
	$(call flat_power_expect,no_net,$(FLAT_POWER_TABLE) saif --activity $(FLAT_POWER_SELFTEST)/no_net.saif --scope vdb_tb/dut \
	  --top-netlist $(FLAT_POWER_TOP_NETLIST) --partition-netlist $(FLAT_POWER_PARTITION_NETLIST) --top vdb_top \
	  --partition vdb_partition --output $(FLAT_POWER_SELFTEST)/out.saif --unconnected $(FLAT_POWER_SELFTEST)/unconnected.txt \
	  --pin-counts $(FLAT_POWER_SELFTEST)/pin_counts.txt,activity: [0-9]+ connected pins have no net)
	$(call flat_power_session,$(FLAT_POWER_SELFTEST)/no_pin.saif,$(FLAT_POWER_SELFTEST)/session)
	$(call flat_power_expect,no_activity,$(call flat_power_table,$(FLAT_POWER_GOOD),$(FLAT_POWER_SELFTEST)/session/liberty_power.tsv,\
	  $(FLAT_POWER_SELFTEST)/session/annotation.txt,$(FLAT_POWER_SELFTEST)),activity: [0-9]+ pins have no activity from the simulation)
	$(call flat_power_expect,no_liberty,$(call flat_power_table,$(FLAT_POWER_GOOD),$(FLAT_POWER_SELFTEST)/no_liberty.tsv,\
	  $(FLAT_POWER_GOOD)/annotation.txt,$(FLAT_POWER_SELFTEST)),power u_partition0/_16009_: no Liberty cell)
	$(call flat_power_expect,zero_copy,$(call flat_power_table,$(FLAT_POWER_GOOD),$(FLAT_POWER_SELFTEST)/zero_copy.tsv,\
	  $(FLAT_POWER_GOOD)/annotation.txt,$(FLAT_POWER_SELFTEST)),power copy u_partition1: zero power)
	$(call flat_power_expect,no_power,$(call flat_power_table,$(FLAT_POWER_GOOD),$(FLAT_POWER_SELFTEST)/zero_copy.tsv,\
	  $(FLAT_POWER_GOOD)/annotation.txt,$(FLAT_POWER_SELFTEST)),power: [0-9]+ instances have no power)
	$(call flat_power_expect,missing_copy,$(call flat_power_table,$(FLAT_POWER_GOOD),$(FLAT_POWER_SELFTEST)/no_copy.tsv,\
	  $(FLAT_POWER_GOOD)/annotation.txt,$(FLAT_POWER_SELFTEST)),power copy u_partition3: missing)
	@echo "flat power selftest: every bad input failed as expected"

# Power over stretches of each window, a study outside the other targets. Each stretch is
# simulated from time zero and counted from its own start.
FLAT_STRETCH_DIR = $(BUILD)/flat/stretch
FLAT_STRETCH_CYCLES_virus = 250
FLAT_STRETCH_CYCLES_sustained = 1000
# three jobs of two threads each
FLAT_STRETCH_JOBS = 3
FLAT_STRETCH_SESSION_THREADS = 2
# share by which the stretches, weighted by length, may miss the window's power
FLAT_STRETCH_TOLERANCE = 0.005

.PHONY: flat-power-stretches flat-power-stretch-runs
.PRECIOUS: $(FLAT_STRETCH_DIR)/%/activity.saif $(FLAT_STRETCH_DIR)/%/pins.saif

flat-power-stretches: $(foreach workload,$(FLAT_POWER_WORKLOADS),$(FLAT_POWER_DIR)/$(workload)/instances.tsv)
	$(foreach workload,$(FLAT_POWER_WORKLOADS),$(FLAT_POWER_TABLE) stretches \
	  --window $(FLAT_POWER_DIR)/$(workload)/window.txt --period-ns $(FLAT_POWER_PERIOD_NS) \
	  --cycles $(FLAT_STRETCH_CYCLES_$(workload)) --output-dir $(FLAT_STRETCH_DIR)/$(workload) &&) true
	start=$$(date +%s); \
	$(MAKE) -j $(FLAT_STRETCH_JOBS) flat-power-stretch-runs \
	  FLAT_STRETCH_FILES="$$(for workload in $(FLAT_POWER_WORKLOADS); do \
	    tail -n +2 $(FLAT_STRETCH_DIR)/$${workload}/stretches.tsv \
	      | awk -v folder=$(FLAT_STRETCH_DIR)/$${workload} '{ printf "%s/%s/instances.tsv ", folder, $$1 }'; done)" \
	  || exit 1; \
	echo "stretches: all runs took $$(( $$(date +%s) - start )) s"
	$(FLAT_POWER_TABLE) stretch-summary --workloads $(FLAT_POWER_WORKLOADS) --stretch-dir $(FLAT_STRETCH_DIR) \
	  --power-dir $(FLAT_POWER_DIR) --copies '$(FLAT_POWER_COPIES)' --tolerance $(FLAT_STRETCH_TOLERANCE) \
	  --output $(FLAT_STRETCH_DIR)/summary.tsv

flat-power-stretch-runs: $(FLAT_STRETCH_FILES)

$(FLAT_STRETCH_DIR)/%/activity.saif: $(FLAT_STRETCH_DIR)/%/window.txt $(FLAT_POWER_SIM_DIR)/vdb_top.v \
  $(FLAT_POWER_SIM_DIR)/vdb_partition.v tb/vdb_tb.sv
	$(call flat_windowed_run,$(firstword $(subst /, ,$*)))

$(FLAT_STRETCH_DIR)/%/pins.saif: $(FLAT_STRETCH_DIR)/%/activity.saif
	$(FLAT_POWER_TABLE) saif --activity $< --scope vdb_tb/dut \
	  --top-netlist $(FLAT_POWER_TOP_NETLIST) --partition-netlist $(FLAT_POWER_PARTITION_NETLIST) \
	  --top vdb_top --partition vdb_partition --output $@.new \
	  --unconnected $(dir $@)unconnected.txt --pin-counts $(dir $@)pin_counts.txt
	mv $@.new $@

$(FLAT_STRETCH_DIR)/%/instances.tsv: $(FLAT_STRETCH_DIR)/%/pins.saif scripts/flat/instance_power.tcl $(FLAT_POWER_LIMITS)
	start=$$(date +%s); \
	$(call flat_power_session,$<,$(dir $@),$(FLAT_STRETCH_SESSION_THREADS)); \
	echo "$*: power session took $$(( $$(date +%s) - start )) s"
	$(call flat_power_table,$(dir $@),$(dir $@)liberty_power.tsv,$(dir $@)annotation.txt,$(dir $@))
