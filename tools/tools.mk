# Tool commands of the flow: synthesis (gatesyn), place and route (laypnr),
# simulation (poppy) and equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_SLOW_LIBS = $(foreach vt,R L SL,\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin stay out, so every flop can become a scan flop after the floorplan.
SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*

# $(call synthesize,TOP,FILES,SDC,OUTPUT_DIR,MACRO_LIBS)
define synthesize
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_MACRO_LIBS='$(5)' \
SYNTH_LIBS='$(ASAP7_SLOW_LIBS)' SYNTH_LEFS='$(ASAP7_LEFS)' SYNTH_INCLUDES='' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' SYNTH_THREADS=$(TOOL_THREADS) \
$(GATESYN) --run-record $(4)/run.json $(ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1
endef

# Clock tree of the partition: leaves aim at 55 ps of slew at the slow corner, which stays under the
# kit's 60 ps at typical and takes one level out of the tree (5 in place of 6). The gated branches
# keep five levels whatever the options, so the buffers are LVT, which cuts the insertion delay at
# SS from about 275 to 225 ps and the derate that shift and SRAM paths see with it.
PARTITION_CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_slew 55

# repair of the routed partition
PARTITION_TOOL_HOOKS = PARTITION_ROUTED_REPAIR=$(ROOT)/tools/partition_routed_repair.tcl

# functional ECO of the routed partition
PARTITION_ECO_SCRIPT = $(ROOT)/tools/partition_eco.tcl

# The stock flow with the router of our choice; the netlist always comes from synthesis above.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)

# spare-cell ECO of both routed levels
SPARE_ECO_SCRIPT = $(ROOT)/tools/spare_eco.tcl
