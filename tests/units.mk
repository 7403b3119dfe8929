# Directed tests of the units changed for area, each run beside the unit's release 1.0 form
UNIT_TESTS :=
include $(sort $(wildcard tests/cases/*/run.mk))

.PHONY: unit-tests
unit-tests: $(UNIT_TESTS)
