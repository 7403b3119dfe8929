# Static IR maps at 1.25 times the virus power, against each level's share of the block limit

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
