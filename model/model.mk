# Murphi protocol models, checked with rumur

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := vdb_exchange vdb_pipeline

.PHONY: model model-mutant model-force

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-mutant

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only with exit 0 and the checker's own clean status line, so a
# timeout (exit 124) or a crash fails as well.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	timeout 300 $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -40 $@.run; exit 1; }
	grep -A2 'State Space Explored' $@.run | tail -1
	mv $@.run $@

# The exchange model with the pending-table compare removed must fail, to
# show that the checks can fail at all.
model-mutant:
	mkdir -p $(MODEL_BUILD)
	sed 's/!found & pending\[e\]\.state != FREE & pending\[e\]\.key = request\.key/false/' \
	  $(MODEL_DIR)/vdb_exchange.m > $(MODEL_BUILD)/mutant.m
	! cmp -s $(MODEL_DIR)/vdb_exchange.m $(MODEL_BUILD)/mutant.m
	rumur --output $(MODEL_BUILD)/mutant.c $(MODEL_BUILD)/mutant.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/mutant.bin $(MODEL_BUILD)/mutant.c -lpthread
	! timeout 300 $(MODEL_BUILD)/mutant.bin > $(MODEL_BUILD)/mutant.log 2>&1
	grep -q 'error trace' $(MODEL_BUILD)/mutant.log
	echo "mutant model failed as expected"

model-force:
