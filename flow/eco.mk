# Start of release 1.2's ECO: the routed layouts of release 1.1, built again from that commit

ECO_START_COMMIT = c0cf6a013f3934aa20187eaee5268194a9c8060b
ECO_START = $(BUILD)/start
ECO_START_SOURCE = $(ECO_START)/source
ECO_START_PARTITION = $(ECO_START_SOURCE)/build/partition
ECO_START_TOP = $(ECO_START_SOURCE)/build/top
ECO_START_DONE = $(ECO_START)/layouts.sha256

.PHONY: eco-start

eco-start: $(ECO_START_DONE)

# The release's own make builds both levels from its own files, in a build folder of its own. The
# final DEFs must then be those of the release run, byte for byte (flow/eco/start.sha256).
$(ECO_START_DONE): flow/eco/start.sha256
	@git cat-file -e $(ECO_START_COMMIT)^{commit} 2>/dev/null || \
	  { echo "eco-start: commit $(ECO_START_COMMIT) is not in this clone's history; clone without --depth"; exit 1; }
	rm -rf $(ECO_START)
	mkdir -p $(ECO_START_SOURCE)
	git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_SOURCE)
	MAKEFLAGS= $(MAKE) -C $(ECO_START_SOURCE) partition top > $(ECO_START)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_START)/build.log; echo "eco-start: the release's build failed ($(ECO_START)/build.log)"; exit 1; }
	cd $(ECO_START_SOURCE) && sha256sum --check --strict $(ROOT)/flow/eco/start.sha256
	cd $(ECO_START_SOURCE) && sha256sum $$(cut -c 67- $(ROOT)/flow/eco/start.sha256) > $(abspath $@)
