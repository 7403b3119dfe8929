# Static IR maps at 1.25 times the load: each level against its share, and the whole block

IRMAP_BUILD = $(BUILD)/irmap
IR_PARTITION_RUN ?= $(BUILD)/signoff/vdb_partition
IR_TOP_RUN ?= $(BUILD)/signoff/vdb_top

# Sign-off runs IR at the typical corner, so the supply is its 0.7 V, not the 0.63 V of the slow corner.
IR_SUPPLY_V ?= 0.70

IR_MAP = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 scripts/ir_map.py --supply $(IR_SUPPLY_V)

.PHONY: ir-map-partition ir-map-top ir-selftest

ir-map-partition:
	$(IR_MAP) --level partition --run $(IR_PARTITION_RUN) --out $(IRMAP_BUILD)

ir-map-top:
	$(IR_MAP) --level top --run $(IR_TOP_RUN) --out $(IRMAP_BUILD)

# A copy of the partition run with VDD pulled down to 0.679 V (3% at the virus power) in one 5 um
# square between the first two SRAMs must fail on that spot, and a copy with the VDD file missing and
# one VSS voltage unreadable must fail on both rails.
IR_SELFTEST = $(IRMAP_BUILD)/selftest
ir-selftest:
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)/hot/ir $(IR_SELFTEST)/hot/power $(IR_SELFTEST)/bad/ir
	awk -F, -v OFS=, 'NR > 1 && $$4 >= 55 && $$4 < 60 && $$5 >= 60 && $$5 < 65 { $$6 = "0.679000"; lowered++ } \
	  { print } END { if (lowered < 3) exit 1 }' \
	  $(IR_PARTITION_RUN)/ir/VDD.voltage.csv > $(IR_SELFTEST)/hot/ir/VDD.voltage.csv
	cp $(IR_PARTITION_RUN)/ir/VSS.voltage.csv $(IR_SELFTEST)/hot/ir/
	cp $(IR_PARTITION_RUN)/power/instances.tsv $(IR_SELFTEST)/hot/power/
	$(IR_MAP) --level partition --run $(IR_SELFTEST)/hot --out $(IR_SELFTEST)/hot > $(IR_SELFTEST)/hot.log; \
	  if [ $$? -eq 0 ]; then echo "ir selftest: the lowered copy passed"; exit 1; fi
	grep -F 'VDD hot spot 1: x 55.0 to 60.0 um, y 60.0 to 65.0 um' $(IR_SELFTEST)/hot.log
	grep -F 'FAIL VDD: 3.750% at 1.25x' $(IR_SELFTEST)/hot.log
	tail -n 1 $(IR_SELFTEST)/hot.log | grep -Fx '1 passed, 1 failed'

	sed '50s/[^,]*$$/lost/' $(IR_PARTITION_RUN)/ir/VSS.voltage.csv > $(IR_SELFTEST)/bad/ir/VSS.voltage.csv
	$(IR_MAP) --level partition --run $(IR_SELFTEST)/bad --out $(IR_SELFTEST)/bad > $(IR_SELFTEST)/bad.log; \
	  if [ $$? -eq 0 ]; then echo "ir selftest: the broken copy passed"; exit 1; fi
	grep -F 'FAIL VDD: $(IR_SELFTEST)/bad/ir/VDD.voltage.csv is missing' $(IR_SELFTEST)/bad.log
	grep -F 'VSS.voltage.csv line 50: cannot read' $(IR_SELFTEST)/bad.log
	tail -n 1 $(IR_SELFTEST)/bad.log | grep -Fx '0 passed, 2 failed'
	@echo "ir selftest: both bad copies failed as expected"

# Whole block: each copy's drop from the partition run on top of the top run's drop at its pins, each
# level at the larger of its virus and sustained loads
IR_PARTITION_VIRUS_RUN ?= $(IR_PARTITION_RUN)
IR_PARTITION_SUSTAINED_RUN ?= $(BUILD)/signoff/partition-sustained
IR_TOP_VIRUS_RUN ?= $(IR_TOP_RUN)
IR_TOP_SUSTAINED_RUN ?= $(BUILD)/signoff/top-sustained
IR_TOP_DEF ?= $(TOP_FINAL_DEF)
IR_PARTITION_LEF ?= $(PARTITION_LEF)
IR_TOP_CONFIG = signoff/vdb_top.toml

IR_PYTHON = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
IR_LAYOUT_ARGS = --def $(IR_TOP_DEF) --lef $(IR_PARTITION_LEF) --config $(IR_TOP_CONFIG) --supply $(IR_SUPPLY_V)
IR_BLOCK_ARGS = --partition-virus $(IR_PARTITION_VIRUS_RUN) --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
  --top-virus $(IR_TOP_VIRUS_RUN) --top-sustained $(IR_TOP_SUSTAINED_RUN) $(IR_LAYOUT_ARGS)
IR_BLOCK_MAP = $(IR_PYTHON) scripts/ir_block_map.py
IR_FLAT_MAP ?= $(BUILD)/flat/map
IR_REPORT = $(IR_PYTHON) scripts/ir_report.py --flat $(IR_FLAT_MAP) \
  --partition-limits signoff/vdb_partition.limits.toml --top-limits signoff/vdb_top.limits.toml

.PHONY: ir-block-map ir-block-pictures ir-report ir-block-selftest

ir-block-map:
	$(IR_BLOCK_MAP) $(IR_BLOCK_ARGS) --out $(IRMAP_BUILD)/block

# pictures for the run record (generated files, committed)
ir-block-pictures: ir-block-map
	cp $(IRMAP_BUILD)/block/block_VDD.png runs/images/ir_block_VDD.png
	cp $(IRMAP_BUILD)/block/block_VSS.png runs/images/ir_block_VSS.png

# report, tables and maps for chip integration, with the flat analysis of the whole block
ir-report: flat-ir
ir-report: $(foreach run,$(IR_PARTITION_VIRUS_RUN) $(IR_PARTITION_SUSTAINED_RUN) $(IR_TOP_VIRUS_RUN) \
  $(IR_TOP_SUSTAINED_RUN),$(run)/report.json)
	$(IR_REPORT) $(IR_BLOCK_ARGS) --out $(TOP_HANDOFF)

# Bad copies of the runs, each of which must fail:
#   hot      the partition's VDD pulled down to 0.675 V in one 5 um square, which every copy must show
#            where its placement puts it (the block boxes hold for the layout of commit 463c227)
#   broken   the top's VDD file without u_partition3's node and one VSS current unreadable
#   open     ten times the current into the grid under one VDD stripe, so the bump currents miss P/V
#   bare     a run folder with nothing in it
#   failed   the top's virus run with a failing verdict
IR_BLOCK_SELFTEST = $(IRMAP_BUILD)/block-selftest
IR_RUN_FILES = report.json ir/VDD.voltage.csv ir/VSS.voltage.csv ir/VDD.current.csv ir/VSS.current.csv power/instances.tsv
# $(call ir_link,RUN,COPY) links each file of RUN that COPY does not hold
ir_link = for file in $(IR_RUN_FILES); do test -e $(2)/$$file || ln -s $(abspath $(1))/$$file $(2)/$$file; done

ir-block-selftest:
	rm -rf $(IR_BLOCK_SELFTEST)
	mkdir -p $(foreach run,hot broken open bare,$(IR_BLOCK_SELFTEST)/$(run)/ir $(IR_BLOCK_SELFTEST)/$(run)/power)

	awk -F, -v OFS=, 'NR > 1 && $$4 >= 55 && $$4 < 60 && $$5 >= 60 && $$5 < 65 { $$6 = "0.675000"; lowered++ } \
	  { print } END { if (lowered < 3) exit 1 }' \
	  $(IR_PARTITION_VIRUS_RUN)/ir/VDD.voltage.csv > $(IR_BLOCK_SELFTEST)/hot/ir/VDD.voltage.csv
	$(call ir_link,$(IR_PARTITION_VIRUS_RUN),$(IR_BLOCK_SELFTEST)/hot)
	$(IR_BLOCK_MAP) --partition-virus $(IR_BLOCK_SELFTEST)/hot --partition-sustained $(IR_BLOCK_SELFTEST)/hot \
	  --top-virus $(IR_TOP_VIRUS_RUN) --top-sustained $(IR_TOP_SUSTAINED_RUN) $(IR_LAYOUT_ARGS) \
	  --out $(IR_BLOCK_SELFTEST)/hot > $(IR_BLOCK_SELFTEST)/hot.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the lowered copy passed"; exit 1; fi
	grep -E '^FAIL VDD: block [0-9.]+% at 1.25x against 3.00%' $(IR_BLOCK_SELFTEST)/hot.log
	grep -F 'VDD hot spots above 2.5% at 1.25x: 4' $(IR_BLOCK_SELFTEST)/hot.log
	for copy in 0 1 2 3; do \
	  grep -F "u_partition$$copy, partition x 55.0 to 60.0 um, y 60.0 to 65.0 um" $(IR_BLOCK_SELFTEST)/hot.log || exit 1; \
	done
	grep -F 'u_partition0, partition x 55.0 to 60.0 um, y 60.0 to 65.0 um, block x 283.1 to 288.1 um, y 227.1 to 232.1 um' \
	  $(IR_BLOCK_SELFTEST)/hot.log
	grep -F 'u_partition2, partition x 55.0 to 60.0 um, y 60.0 to 65.0 um, block x 65.4 to 70.4 um, y 44.6 to 49.6 um' \
	  $(IR_BLOCK_SELFTEST)/hot.log
	tail -n 1 $(IR_BLOCK_SELFTEST)/hot.log | grep -Fx '5 passed, 1 failed'

	grep -v '^u_partition3,' $(IR_TOP_SUSTAINED_RUN)/ir/VDD.voltage.csv > $(IR_BLOCK_SELFTEST)/broken/ir/VDD.voltage.csv
	sed '50s/[^,]*$$/lost/' $(IR_TOP_SUSTAINED_RUN)/ir/VSS.current.csv > $(IR_BLOCK_SELFTEST)/broken/ir/VSS.current.csv
	$(call ir_link,$(IR_TOP_SUSTAINED_RUN),$(IR_BLOCK_SELFTEST)/broken)
	$(IR_BLOCK_MAP) --partition-virus $(IR_PARTITION_VIRUS_RUN) --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
	  --top-virus $(IR_BLOCK_SELFTEST)/broken --top-sustained $(IR_BLOCK_SELFTEST)/broken $(IR_LAYOUT_ARGS) \
	  --out $(IR_BLOCK_SELFTEST)/broken > $(IR_BLOCK_SELFTEST)/broken.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the broken copy passed"; exit 1; fi
	grep -F 'VDD.voltage.csv: u_partition3 has 0 nodes, expected 1' $(IR_BLOCK_SELFTEST)/broken.log
	grep -F 'VSS.current.csv line 50: cannot read' $(IR_BLOCK_SELFTEST)/broken.log
	tail -n 1 $(IR_BLOCK_SELFTEST)/broken.log | grep -Fx '0 passed, 2 failed'

	awk -F, -v OFS=, '$$1 == "M8" && $$4 == "M9" && $$5 >= 17 && $$5 <= 19 && $$6 >= 24 && $$6 <= 26 { $$7 = $$7 * 10; raised++ } \
	  { print } END { if (raised < 3) exit 1 }' \
	  $(IR_TOP_SUSTAINED_RUN)/ir/VDD.current.csv > $(IR_BLOCK_SELFTEST)/open/ir/VDD.current.csv
	$(call ir_link,$(IR_TOP_SUSTAINED_RUN),$(IR_BLOCK_SELFTEST)/open)
	$(IR_BLOCK_MAP) --partition-virus $(IR_PARTITION_VIRUS_RUN) --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
	  --top-virus $(IR_BLOCK_SELFTEST)/open --top-sustained $(IR_BLOCK_SELFTEST)/open $(IR_LAYOUT_ARGS) \
	  --out $(IR_BLOCK_SELFTEST)/open > $(IR_BLOCK_SELFTEST)/open.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the open sum passed"; exit 1; fi
	grep -E '^FAIL VDD: bump currents sum to [0-9.]+ mA, P/V is [0-9.]+ mA \(\+[0-9.]+%, tolerance 0.1%\)' \
	  $(IR_BLOCK_SELFTEST)/open.log
	tail -n 1 $(IR_BLOCK_SELFTEST)/open.log | grep -Fx '5 passed, 1 failed'

	$(IR_BLOCK_MAP) --partition-virus $(IR_BLOCK_SELFTEST)/bare --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
	  --top-virus $(IR_TOP_VIRUS_RUN) --top-sustained $(IR_TOP_SUSTAINED_RUN) $(IR_LAYOUT_ARGS) \
	  --out $(IR_BLOCK_SELFTEST)/bare > $(IR_BLOCK_SELFTEST)/bare.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the empty run passed"; exit 1; fi
	grep -F 'FAIL inputs: $(IR_BLOCK_SELFTEST)/bare/report.json is missing' $(IR_BLOCK_SELFTEST)/bare.log
	tail -n 1 $(IR_BLOCK_SELFTEST)/bare.log | grep -Fx '0 passed, 1 failed'

	mkdir -p $(IR_BLOCK_SELFTEST)/failed/ir $(IR_BLOCK_SELFTEST)/failed/power
	sed 's/"verdict": *"PASS"/"verdict": "FAIL"/' $(IR_TOP_VIRUS_RUN)/report.json > $(IR_BLOCK_SELFTEST)/failed/report.json
	! cmp -s $(IR_TOP_VIRUS_RUN)/report.json $(IR_BLOCK_SELFTEST)/failed/report.json
	$(call ir_link,$(IR_TOP_VIRUS_RUN),$(IR_BLOCK_SELFTEST)/failed)
	$(IR_BLOCK_MAP) --partition-virus $(IR_PARTITION_VIRUS_RUN) --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
	  --top-virus $(IR_BLOCK_SELFTEST)/failed --top-sustained $(IR_TOP_SUSTAINED_RUN) $(IR_LAYOUT_ARGS) \
	  --out $(IR_BLOCK_SELFTEST)/failed > $(IR_BLOCK_SELFTEST)/failed.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the failed run passed"; exit 1; fi
	grep -F 'failed/report.json: verdict FAIL, not PASS or PARTIAL' $(IR_BLOCK_SELFTEST)/failed.log

	# the report must refuse the same copies and leave no report behind
	for case in broken open bare; do \
	  mkdir -p $(IR_BLOCK_SELFTEST)/report-$$case; touch $(IR_BLOCK_SELFTEST)/report-$$case/vdb_top_ir.rst; \
	  $(IR_REPORT) --partition-virus $(IR_PARTITION_VIRUS_RUN) --partition-sustained $(IR_PARTITION_SUSTAINED_RUN) \
	    --top-virus $(IR_TOP_VIRUS_RUN) --top-sustained $(IR_BLOCK_SELFTEST)/$$case $(IR_LAYOUT_ARGS) \
	    --out $(IR_BLOCK_SELFTEST)/report-$$case > $(IR_BLOCK_SELFTEST)/report-$$case.log; \
	  if [ $$? -eq 0 ]; then echo "ir block selftest: the report passed the $$case copy"; exit 1; fi; \
	  test ! -e $(IR_BLOCK_SELFTEST)/report-$$case/vdb_top_ir.rst || exit 1; \
	done
	grep -F 'u_partition3 has 0 nodes, expected 1' $(IR_BLOCK_SELFTEST)/report-broken.log
	grep -E '^FAIL ir report: open VDD: bump currents sum to' $(IR_BLOCK_SELFTEST)/report-open.log
	grep -F 'FAIL ir report: $(IR_BLOCK_SELFTEST)/bare/report.json is missing' $(IR_BLOCK_SELFTEST)/report-bare.log
	@echo "ir block selftest: every bad copy failed as expected"
