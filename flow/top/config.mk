# vdb_top layout settings
TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = vdb_top
export DESIGN_NICKNAME = vdb_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/vdb_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdb_top_func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# partition views and the reorder regfiles
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/partition/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/vdb_partition.lef
export PARTITION_LIB ?= $(PARTITION_VIEWS)/vdb_partition_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/vdb_partition_fast.lib
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/partition/vdb_partition_final.gds
export PARTITION_LATENCY ?= $(PARTITION_VIEWS)/vdb_partition_slow_latency.txt
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PARTITION_LIB) $(REGFILE_LIB)
export ADDITIONAL_GDS = $(PARTITION_GDS)

# The regfile model has no layout, and the merge would stop at its empty cell.
export GDS_ALLOW_EMPTY = fake.*

# corners: setup and hold are repaired at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB) $(REGFILE_LIB)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# floorplan: the die follows the partition outline
TOP_OUTLINE = python3 $(TOP_FLOW_DIR)/outline.py
export DIE_AREA := $(shell $(TOP_OUTLINE) die $(PARTITION_LEF))
export CORE_AREA := $(shell $(TOP_OUTLINE) core $(PARTITION_LEF))
export TOP_NOTCH := $(shell $(TOP_OUTLINE) notch $(PARTITION_LEF))
export TOP_BUMP_STRIPES := $(shell $(TOP_OUTLINE) pads $(PARTITION_LEF))
export TOP_CHANNEL_MAX = 12.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement and scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
# TOP_SCAN_CHAINS of vdb_pkg, by clock. The register port's domain holds about 130 flops and
# gets the last chain.
export SCAN_CLOCK_CHAINS = clk 29 axil_clk 1
export SCAN_CHAIN_LIMIT = 450
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# clock tree: regfile clock pins hang on the register tree, and timing is repaired in our own hook
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
export MACRO_CLOCK_TCL = $(PROJECT_ROOT)/flow/common/macro_clock.tcl
export REGFILE_CLOCK_TAP_HEIGHT = 3
export SCAN_REORDER_TCL = $(PROJECT_ROOT)/flow/common/scan_reorder.tcl
export MIN_CLK_ROUTING_LAYER = M4

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl

# finish: M8 and M9 get resistance before the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
