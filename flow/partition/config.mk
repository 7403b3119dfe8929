# vdb_partition in ASAP7, for the stock flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_BUILD ?= $(PROJECT_ROOT)/build/partition

export DESIGN_NAME = vdb_partition
export DESIGN_NICKNAME = vdb_partition
export PLATFORM = asap7

# libraries: RVT first, so flops, taps and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PARTITION_BUILD)/synth/vdb_partition.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdb_partition_func.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/partition/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/partition/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# cell-free strip at the east edge for the extra straps beside the notch
export STRAP_STRIP_WIDTH = 4.32
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/partition/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = $(PROJECT_ROOT)/flow/partition/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/partition/supply_pins.tcl

# routing layers: the partition ends at M6, M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CLOCK_CHAINS = clk 17
export SCAN_CHAIN_LIMIT = 450
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# corners: setup and hold are repaired at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
# Hold keeps 10 ps in hand, because flat timing across the hierarchy reads hold inside a partition
# a few ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 10

# clock tree: BUFx12f cells, options of the tree builder in the tool include
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/partition/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/partition/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC_FILE = $(SDC_FILE)
export MACRO_CLOCK_TCL = $(PROJECT_ROOT)/flow/common/macro_clock.tcl
export SRAM_CLOCK_TAP_HEIGHT = 3
export SCAN_REORDER_TCL = $(PROJECT_ROOT)/flow/common/scan_reorder.tcl

# routing, with a last timing repair of the routed layout
export MIN_CLK_ROUTING_LAYER = M4
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/partition/route_post.tcl

# finish: the SRAM model has no layout of its own
export GDS_ALLOW_EMPTY = fakeram.*
