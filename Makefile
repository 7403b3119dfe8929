# Conway-VDB build: model checks, bench, flow and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

.PHONY: all ci model bench pytest docs partition top signoff clean

all: partition top top-handoff

# Stages rerun when the content of their inputs changes, not their dates, so a fresh checkout
# reuses what the build folder already holds. STAMP_FILES_name lists a stamp's inputs.
STAMPS = $(BUILD)/stamps

$(STAMPS)/%.sha: FORCE
	@python3 scripts/content_stamp.py $@ $(STAMP_FILES_$*)

.PHONY: FORCE
FORCE:

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/eco.mk
include flow/spares.mk
include flow/partition.mk
include flow/top.mk
include signoff/signoff.mk
include scripts/checks.mk
include tools/equiv.mk
include scripts/targets.mk
include scripts/ir.mk
include tools/dft.mk
include tests/units.mk
include tools/flat_power.mk
include tools/flat_ir.mk
include scripts/flat.mk
include scripts/flat/layout.mk
include scripts/flat/map.mk
include scripts/spares/spares.mk

# reference model and document checks
pytest:
	python3 -m pytest -q tests

docs:
	python3 scripts/check_docs.py doc/*.rst

# the checks run on every landing
ci: docs pytest bench unit-tests size-table-selftest power-table-selftest ci-signoff-function ci-partition-place ci-floorplan ci-equiv equiv-selftest ci-signoff-early \
  flat-ir-selftest spares-check-selftest

clean:
	rm -rf $(BUILD)/*

# layout pictures for the README (generated files, committed)
.PHONY: pictures
pictures: partition top
	PICTURE_LEFS="$(ASAP7_LEFS) $(REGFILE_LEF) $(PARTITION_LEF)" \
	PICTURE_DEF=$(BUILD)/top/vdb_top_final.def PICTURE_IMAGE=doc/images/vdb_top.png PICTURE_RESOLUTION=0.8 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/picture_top.log 2>&1
	PICTURE_LEFS="$(ASAP7_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	PICTURE_DEF=$(PARTITION_FINAL_DEF) PICTURE_IMAGE=doc/images/vdb_partition.png PICTURE_RESOLUTION=0.4 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
