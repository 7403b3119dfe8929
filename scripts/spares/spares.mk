# The spare clusters of both routed levels against their plans, and the hand-off's spare list

SPARES_CHECK = python3 scripts/spares/check_spares.py $(foreach lef,$(ASAP7_LEFS),--lef $(lef))

.PHONY: spares-check spares-check-selftest

spares-check: $(SPARES_LIST)

$(SPARES_LIST): $(PARTITION_FINAL_DEF) $(TOP_FINAL_DEF) scripts/spares/check_spares.py $(SPARE_RECIPE) $(TOP_SPARE_RECIPE)
	mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level partition --def $(PARTITION_FINAL_DEF) --recipe $(SPARE_RECIPE) \
	  --plan $(PARTITION_SPARES)/plan.csv --distance 40 --block-def $(TOP_FINAL_DEF) --copies 'u_partition*' \
	  --list $(SPARES_BUILD)/partition.csv
	$(SPARES_CHECK) --level top --def $(TOP_FINAL_DEF) --recipe $(TOP_SPARE_RECIPE) \
	  --plan $(TOP_SPARES)/plan.csv --distance 45 --list $(SPARES_BUILD)/top.csv
	{ cat $(SPARES_BUILD)/partition.csv; tail -n +2 $(SPARES_BUILD)/top.csv; } > $@

# Each bad case in tests/cases/spares must fail with its own message.
spares-check-selftest:
	FLOW_HOME=$(FLOW_HOME) scripts/spares/selftest.sh
