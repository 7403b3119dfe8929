# Spare-cell clusters, added to release 1.3's routed layouts of both levels

SPARE_RECIPE = flow/spares/recipe.csv
TOP_SPARE_RECIPE = flow/spares/recipe_top.csv
SPARE_LAYERS = M2-M3
SPARE_START_SUMS = flow/spares/start.sha256
PARTITION_SPARES = $(PARTITION_BUILD)/spares
TOP_SPARES = $(ROOT)/$(TOP_BUILD)/spares
PARTITION_SPARE_START_DEF = $(PARTITION_BUILD)/start/vdb_partition_final.def
TOP_SPARE_START_DEF = $(ROOT)/$(TOP_BUILD)/start/vdb_top_final.def
SPARES_BUILD = $(BUILD)/spares
SPARES_LIST = $(SPARES_BUILD)/vdb_spares.csv

# The partition's clusters sit closer than the top's, whose cells are spread thinly along the
# spine and the die edges.
PARTITION_SPARE_PLAN = --recipe $(SPARE_RECIPE) --aim-distance 28 \
  --anchor 'stash:2=^u_stash\.' \
  --anchor 'insert engine=^u_insert\.' \
  --anchor 'pending table=^u_pending\.'
TOP_SPARE_PLAN = --recipe $(TOP_SPARE_RECIPE) --aim-distance 38 \
  --anchor 'partition clock pin=^u_partition(\d)_clock_delay_0$$' \
  --anchor 'reorder unit=^u_reorder\.' \
  --anchor 'AXI4-Lite registers=^u_axil_slave\.' \
  --anchor 'dispatch crossbar=^u_dispatch\.' \
  --anchor 'lane 1 spine stage=^g_lane\[1\]\.u_(?:out|in)bound\.data_stage\[(\d+)\]' \
  --port-group 's_edge=s_edge_.*' \
  --port-group 'm_dense=m_dense_.*' \
  --port-group 'm_vertex=m_vertex_.*' \
  --port-group 's_axil=s_axil_.*|axil_clk|axil_rst_n' \
  --port-group 'clock and reset=clk|rst_n' \
  --port-group 'scan=scan_in|scan_out|scan_en'

STAMP_FILES_spares = $(SPARE_RECIPE) $(TOP_SPARE_RECIPE) $(SPARE_START_SUMS) scripts/spares/plan.py flow/spares.mk $(SPARE_ECO_SCRIPT)

# $(call spare_start,START RESULTS,RESULTS,START COPY): release 1.3's final database and DEF, the
# DEF checked against its sums
define spare_start
mkdir -p $(dir $(3))
cp $(1)/6_final.def $(3)
grep ' $(notdir $(3))$$' $(SPARE_START_SUMS) | sed 's| [^ ]*$$| $(3)|' | sha256sum --check --strict
cp $(1)/6_final.odb $(2)/6_spare_start.odb
cp $(1)/6_final.sdc $(2)/6_spare_start.sdc
endef

# $(call spare_stage,FLOW,DEF,FOLDER,PLAN)
define spare_stage
rm -rf $(3)
mkdir -p $(3)
python3 scripts/spares/plan.py --def $(2) $(foreach lef,$(ASAP7_LEFS),--lef $(lef)) \
  $(4) --plan $(3)/plan.csv --cells $(3)/cells.csv --ties $(3)/ties.csv | tee $(3)/plan.txt
$(1) run RUN_SCRIPT=$(SPARE_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_spares \
  SPARE_START_ODB=6_spare_start.odb SPARE_START_SDC=6_spare_start.sdc SPARE_CELLS=$(3)/cells.csv \
  SPARE_TIES=$(3)/ties.csv SPARE_LAYERS=$(SPARE_LAYERS) SPARE_REPORT=$(3)/eco_report.txt
cat $(3)/eco_report.txt
$(1) do-6_report do-gds
endef
