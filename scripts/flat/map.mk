# Regions, hot spots, closure and maps of the flat IR runs

FLAT_BUILD ?= $(BUILD)/flat
FLAT_MAP_BUILD = $(FLAT_BUILD)/map
FLAT_MAP_DEF ?= $(BUILD)/top/vdb_top_final.def
FLAT_MAP_LEF ?= $(BUILD)/partition/views/vdb_partition.lef
FLAT_MAP_PARTITION_DEF ?= $(BUILD)/partition/vdb_partition_final.def
FLAT_MAP_SUPPLY_V ?= 0.70

FLAT_MAP_FLAT_DEF ?= $(FLAT_DEF)

FLAT_MAP = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 scripts/flat/ir_flat_map.py \
  --def $(FLAT_MAP_DEF) --lef $(FLAT_MAP_LEF) --partition-def $(FLAT_MAP_PARTITION_DEF) --config signoff/vdb_top.toml --supply $(FLAT_MAP_SUPPLY_V) \
  --flat-def $(FLAT_MAP_FLAT_DEF) --macro-lef $(FLAT_MACRO_LEFS)

.PHONY: flat-map flat-ir-pictures flat-map-selftest

flat-map:
	$(FLAT_MAP) $(foreach workload,$(FLAT_WORKLOADS),--workload $(workload) $(FLAT_BUILD)/ir/$(workload) \
	  $(FLAT_BUILD)/power/$(workload)) --out $(FLAT_MAP_BUILD)

# pictures for the run record (generated files, committed)
flat-ir-pictures: flat-map
	for workload in $(FLAT_WORKLOADS); do for rail in VDD VSS; do \
	  cp $(FLAT_MAP_BUILD)/flat_ir_$${workload}_$${rail}.png runs/images/ || exit 1; \
	done; done

# Bad copies of one run, each of which must fail its own check:
#   lost     the VDD voltages without u_partition2's rows
#   open     one edge that leaves a VDD source's square carries ten times its current
#   hot      one VDD node of u_partition1 at 0.6825 V, 3.125% at 1.25x
#   bare     no VSS current file
#   garbled  one VSS voltage unreadable
#   floating a VDD log without the line that every shape is connected
#   share    the copy table lists u_partition3 at twice its power
#   unplaced a flat DEF without the SRAM u_partition1/g_way[2].u_memory.u_macro
# The base run itself may fail other checks, but not the one that a case is made for.
FLAT_MAP_BASE ?= $(FLAT_BUILD)/ir/virus
FLAT_MAP_BASE_POWER ?= $(FLAT_BUILD)/power/virus
FLAT_MAP_SELFTEST = $(FLAT_MAP_BUILD)/selftest
FLAT_MAP_CASES = tests/cases/flat_map
FLAT_RUN_FILES = VDD.voltage.csv VSS.voltage.csv VDD.current.csv VSS.current.csv VDD.log VSS.log
# the run's source files, its own or those that the workloads share one folder up
FLAT_MAP_SOURCES = $(abspath $(or $(wildcard $(FLAT_MAP_BASE)/*sources*), \
  $(wildcard $(dir $(FLAT_MAP_BASE:%/=%))*sources*)))
# The first VDD bump source of the configuration
FLAT_MAP_SOURCE = -v x=18.0 -v y=25.0

FLAT_EXPECT_lost = VDD u_partition2: 0 of [0-9]+ instances with power have a voltage row
FLAT_EXPECT_open = VDD: source currents sum to [0-9.]+ mA.*\(\+[0-9.]+%
FLAT_EXPECT_hot = VDD: block worst 3.125% at 1.25x at \([0-9.]+, [0-9.]+\) u_partition1/
FLAT_EXPECT_bare = VSS: .*/bare/VSS.current.csv is missing
FLAT_EXPECT_garbled = VSS: .*VSS.voltage.csv line 50: cannot read
FLAT_EXPECT_floating = VDD: .*no line that says every shape of VDD is connected
FLAT_EXPECT_share = u_partition3: the power table sums to
FLAT_EXPECT_unplaced = VDD macros: .*u_partition1/g_way\[2\]\.u_memory\.u_macro has power but no component in the flat DEF

# $(call flat_link,RUN,COPY) links each file of RUN that COPY does not hold
flat_link = for file in $(FLAT_RUN_FILES) instances.tsv copies.tsv; do \
  test -e $(2)/$$file || test ! -e $(1)/$$file || ln -s $(abspath $(1))/$$file $(2)/$$file; done; \
  for file in $(FLAT_MAP_SOURCES); do test -e $(2)/$$(basename $$file) || ln -s $$file $(2)/; done
# $(call flat_case,CASE,POWER[,OPTIONS]) runs the map on a bad copy and wants the failure FLAT_EXPECT_CASE, which the
# base run must not show
flat_case = $(FLAT_MAP) $(3) --workload $(1) $(FLAT_MAP_SELFTEST)/$(1) $(2) --out $(FLAT_MAP_SELFTEST)/$(1)/out \
  > $(FLAT_MAP_SELFTEST)/$(1).log; \
  if [ $$? -eq 0 ]; then echo "flat map selftest: the $(1) copy passed"; exit 1; fi; \
  grep -E '^FAIL $(1) $(FLAT_EXPECT_$(1))' $(FLAT_MAP_SELFTEST)/$(1).log \
    || { echo "flat map selftest: the $(1) copy did not fail as expected"; exit 1; }; \
  ! grep -E '^FAIL base $(FLAT_EXPECT_$(1))' $(FLAT_MAP_SELFTEST)/base.log \
    || { echo "flat map selftest: the base run fails the $(1) check already"; exit 1; }; \
  tail -n 1 $(FLAT_MAP_SELFTEST)/$(1).log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$'

flat-map-selftest:
	rm -rf $(FLAT_MAP_SELFTEST)
	mkdir -p $(foreach case,lost open hot bare garbled floating share unplaced,$(FLAT_MAP_SELFTEST)/$(case))
	-$(FLAT_MAP) --workload base $(FLAT_MAP_BASE) $(FLAT_MAP_BASE_POWER) --out $(FLAT_MAP_SELFTEST)/base \
	  > $(FLAT_MAP_SELFTEST)/base.log

	awk -v copy=u_partition2 -f $(FLAT_MAP_CASES)/drop_copy.awk $(FLAT_MAP_BASE)/VDD.voltage.csv \
	  > $(FLAT_MAP_SELFTEST)/lost/VDD.voltage.csv
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/lost)
	$(call flat_case,lost,$(FLAT_MAP_BASE_POWER))

	awk $(FLAT_MAP_SOURCE) -f $(FLAT_MAP_CASES)/scale_source_edge.awk $(FLAT_MAP_BASE)/VDD.current.csv \
	  > $(FLAT_MAP_SELFTEST)/open/VDD.current.csv
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/open)
	$(call flat_case,open,$(FLAT_MAP_BASE_POWER))

	awk -v prefix=u_partition1/ -v volts=0.6825 -f $(FLAT_MAP_CASES)/push_node.awk $(FLAT_MAP_BASE)/VDD.voltage.csv \
	  > $(FLAT_MAP_SELFTEST)/hot/VDD.voltage.csv
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/hot)
	$(call flat_case,hot,$(FLAT_MAP_BASE_POWER))
	grep -E '^hot VDD u_partition1: worst 3.125%' $(FLAT_MAP_SELFTEST)/hot.log
	grep -E '^hot VDD: [1-9][0-9]* squares of 5 um above 2.5%' $(FLAT_MAP_SELFTEST)/hot.log

	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/bare)
	rm $(FLAT_MAP_SELFTEST)/bare/VSS.current.csv
	$(call flat_case,bare,$(FLAT_MAP_BASE_POWER))

	sed '50s/[^,]*$$/lost/' $(FLAT_MAP_BASE)/VSS.voltage.csv > $(FLAT_MAP_SELFTEST)/garbled/VSS.voltage.csv
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/garbled)
	$(call flat_case,garbled,$(FLAT_MAP_BASE_POWER))

	grep -v 'All shapes on net VDD are connected' $(FLAT_MAP_BASE)/VDD.log > $(FLAT_MAP_SELFTEST)/floating/VDD.log
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/floating)
	$(call flat_case,floating,$(FLAT_MAP_BASE_POWER))

	mkdir -p $(FLAT_MAP_SELFTEST)/share/power
	awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "total_w" || $$i == "total_mw") column = i } \
	  column && $$1 == "u_partition3" { $$column = $$column * 2; doubled++ } { print } END { if (!doubled) exit 1 }' \
	  $(FLAT_MAP_BASE_POWER)/copies.tsv > $(FLAT_MAP_SELFTEST)/share/power/copies.tsv
	$(call flat_link,$(FLAT_MAP_BASE_POWER),$(FLAT_MAP_SELFTEST)/share/power)
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/share)
	$(call flat_case,share,$(FLAT_MAP_SELFTEST)/share/power)

	grep -v '^ *- u_partition1/g_way\\\[2\\\]\.u_memory\.u_macro ' $(FLAT_MAP_FLAT_DEF) \
	  > $(FLAT_MAP_SELFTEST)/unplaced/flat.def
	test $$(wc -l < $(FLAT_MAP_SELFTEST)/unplaced/flat.def) -lt $$(wc -l < $(FLAT_MAP_FLAT_DEF))
	$(call flat_link,$(FLAT_MAP_BASE),$(FLAT_MAP_SELFTEST)/unplaced)
	$(call flat_case,unplaced,$(FLAT_MAP_BASE_POWER),--flat-def $(FLAT_MAP_SELFTEST)/unplaced/flat.def)
	rm $(FLAT_MAP_SELFTEST)/unplaced/flat.def
	@echo "flat map selftest: every bad copy failed as expected"
