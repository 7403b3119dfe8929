# Flat layout of the whole block for the power grid analysis

FLAT_LAYOUT_BUILD = $(BUILD)/flat/layout
FLAT_DEF = $(FLAT_LAYOUT_BUILD)/vdb_block_flat.def
FLAT_TOP_DEF ?= $(BUILD)/top/vdb_top_final.def
FLAT_PARTITION_DEF ?= $(BUILD)/partition/vdb_partition_final.def
FLAT_PARTITION_LEF ?= $(BUILD)/partition/views/vdb_partition.lef
FLAT_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

FLATTEN = python3 scripts/flat/flatten.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) \
  --lef $(ASAP7_LEFS) $(FLAT_MACRO_LEFS) $(FLAT_PARTITION_LEF)
FLAT_CHECK = python3 scripts/flat/check_layout.py --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PARTITION_DEF) \
  --partition-lef $(FLAT_PARTITION_LEF) --lef $(ASAP7_LEFS) $(FLAT_MACRO_LEFS)

.PHONY: flat-def flat-layout-check flat-layout-selftest

flat-def: $(FLAT_DEF)

# The DEF is written under a temporary name and moved, so a run that reads it never sees half a file.
# The final DEFs are written beside the GDS of each level.
$(FLAT_DEF): scripts/flat/flatten.py $(TOP_FINAL_GDS) $(PARTITION_FINAL_GDS) $(FLAT_PARTITION_LEF)
	mkdir -p $(FLAT_LAYOUT_BUILD)
	$(FLATTEN) --out $@.tmp
	mv $@.tmp $@

flat-layout-check: $(FLAT_DEF)
	$(FLAT_CHECK) --flat $(FLAT_DEF) | tee $(FLAT_LAYOUT_BUILD)/check.log; exit $${PIPESTATUS[0]}

# Every bad copy must fail the check on its own line. The last two DEFs are also inputs of the grid
# checks: the top's M6-M7 vias over u_partition3 removed, and the VSS M1 followpin rails of
# u_partition2 removed together with their M1-M2 via arrays, whose M1 enclosure would otherwise
# stand in for the rail.
FLAT_SELFTEST = $(FLAT_LAYOUT_BUILD)/selftest
FLAT_PARTITION_CELLS = awk '/^COMPONENTS/ { print $$2; exit }' $(PARTITION_FINAL_DEF)
flat-layout-selftest: $(FLAT_DEF)
	rm -rf $(FLAT_SELFTEST) $(FLAT_LAYOUT_BUILD)/bad
	mkdir -p $(FLAT_SELFTEST) $(FLAT_LAYOUT_BUILD)/bad

	$(FLATTEN) --test-orient u_partition1=FS --out $(FLAT_SELFTEST)/mirrored.def
	$(FLAT_CHECK) --flat $(FLAT_SELFTEST)/mirrored.def > $(FLAT_SELFTEST)/mirrored.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the mirrored copy passed"; exit 1; fi
	grep -F "FAIL u_partition1 cells in place: 0 of $$($(FLAT_PARTITION_CELLS)) " $(FLAT_SELFTEST)/mirrored.log
	grep -F 'FAIL u_partition1 VDD pins' $(FLAT_SELFTEST)/mirrored.log
	grep -F 'FAIL u_partition1 VSS landing vias: 0 of 360' $(FLAT_SELFTEST)/mirrored.log

	$(FLATTEN) --test-drop-cells u_partition2=25 --out $(FLAT_SELFTEST)/missing_cells.def
	$(FLAT_CHECK) --flat $(FLAT_SELFTEST)/missing_cells.def > $(FLAT_SELFTEST)/missing_cells.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the copy without 25 cells passed"; exit 1; fi
	cells=$$($(FLAT_PARTITION_CELLS)); \
	  grep -F "FAIL u_partition2 cells: $$((cells - 25)) of $$cells present" $(FLAT_SELFTEST)/missing_cells.log
	tail -n 1 $(FLAT_SELFTEST)/missing_cells.log | grep -E '^[0-9]+ passed, 1 failed$$'

	$(FLATTEN) --test-drop-pins u_partition3 --out $(FLAT_SELFTEST)/missing_pins.def
	$(FLAT_CHECK) --flat $(FLAT_SELFTEST)/missing_pins.def > $(FLAT_SELFTEST)/missing_pins.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the copy without supply pins passed"; exit 1; fi
	grep -F 'FAIL u_partition3 VDD pins: 0 of 360' $(FLAT_SELFTEST)/missing_pins.log
	grep -F 'FAIL u_partition3 VSS pins: 0 of 360' $(FLAT_SELFTEST)/missing_pins.log

	sed '/^END COMPONENTS/a SPECIALNETS_STRAY 1 ;' $(FLAT_DEF) > $(FLAT_SELFTEST)/unparsed.def
	$(FLAT_CHECK) --flat $(FLAT_SELFTEST)/unparsed.def > $(FLAT_SELFTEST)/unparsed.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the DEF with an unknown line passed"; exit 1; fi
	grep -F 'FAIL read flat: 1 unparsed lines' $(FLAT_SELFTEST)/unparsed.log

	$(FLATTEN) --test-drop-top-vias u_partition3=M6-M7 --out $(FLAT_LAYOUT_BUILD)/bad/unconnected.def
	$(FLAT_CHECK) --flat $(FLAT_LAYOUT_BUILD)/bad/unconnected.def > $(FLAT_SELFTEST)/unconnected.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the unconnected copy passed"; exit 1; fi
	grep -F 'FAIL top wiring: 186512 of 187232' $(FLAT_SELFTEST)/unconnected.log
	grep -F 'FAIL u_partition3 VDD landing vias: 0 of 0' $(FLAT_SELFTEST)/unconnected.log

	$(FLATTEN) --test-drop-rails u_partition2=VSS --out $(FLAT_LAYOUT_BUILD)/bad/no_rail.def
	$(FLAT_CHECK) --flat $(FLAT_LAYOUT_BUILD)/bad/no_rail.def > $(FLAT_SELFTEST)/no_rail.log; \
	  if [ $$? -eq 0 ]; then echo "flat selftest: the copy without VSS rails passed"; exit 1; fi
	grep -F 'FAIL u_partition2 wiring: 40866 of 42218' $(FLAT_SELFTEST)/no_rail.log
	tail -n 1 $(FLAT_SELFTEST)/no_rail.log | grep -E '^[0-9]+ passed, 1 failed$$'
	@echo "flat selftest: every bad copy failed"
