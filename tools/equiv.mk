# Equivalence of the placed partition with its RTL (eqcheck)

EQUIV_BUILD = $(ROOT)/$(BUILD)/equiv
EQUIV_THREADS = 3

# The job allows golden_x: dont_care, since the insert engine's victim mux is x when neither
# select is set and synthesis picks any value there. The SRAMs are compared at their pins.
# $(call equivalence,RUN_FOLDER,check|mutant)
define equivalence
EQUIV_WORK=$(EQUIV_BUILD)/$(1) EQUIV_TOP=vdb_partition EQUIV_RTL='$(PARTITION_RTL)' \
EQUIV_DEF=$(PARTITION_BUILD)/vdb_partition_placed.def EQUIV_HINTS=$(PARTITION_BUILD)/synth/stages \
EQUIV_LIBS='$(ASAP7_SLOW_LIBS) $(FAKERAM_LIB)' EQUIV_LEFS='$(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram_256x128.lef' \
EQUIV_BLACKBOX=fakeram_256x128 EQUIV_SCAN_OUT=scan_out EQUIV_THREADS=$(EQUIV_THREADS) \
GATESYN='$(GATESYN)' LAYPNR='$(LAYPNR)' EQCHECK='$(EQCHECK)' \
bash $(ROOT)/tools/equiv.sh $(2)
endef

.PHONY: ci-equiv equiv-selftest

ci-equiv: partition-report
	$(call equivalence,placed,check)

# One gate of the netlist copy changes its function, and only a failed proof passes.
equiv-selftest: partition-report
	$(call equivalence,selftest,mutant)
