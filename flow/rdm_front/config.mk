# Front flow settings

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

export PLATFORM        = asap7
export DESIGN_NAME     = rdm_front
export DESIGN_NICKNAME = rdm_front

# Libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION   = 54
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(COMMON_DIR)/pdn_partition.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = $(COMMON_DIR)/pins_south.tcl
export PLACE_DENSITY        = 0.64
export TNS_END_PERCENT      = 100
export POST_RESIZE_TCL      = $(COMMON_DIR)/repair_place.tcl

# Clock tree and repair
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_setup.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 40
# Keep each leaf cluster narrower than the two middle SRAM columns (34 um), so
# that no leaf buffer drives registers on both sides of them
export CTS_CLUSTER_DIAMETER   = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/repair_cts.tcl
# Put the scan chains in clock-tree order tile by tile (48 um), since the
# front's gated groups interleave: walking each subtree whole lengthened the
# chains from 41 to 65 mm, raised the first global route's overflow to 2,989
# tracks and moved the port registers' clock by 46 ps (runs/scan-chain-order.rst).
# With the bank queues' boundary entries, tiles of 32 um left 1,607 hold cells
# at SI pins against the limit of 1,381, and tiles of 48 um 835.
export SCAN_ORDER_TILE        = 48
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
