TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME = pcrf_top
export DESIGN_NICKNAME = pcrf_top
export PLATFORM = asap7

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/pcrf_top.sdc

# slice views
# The slice's own views are used once its abstract exists. Until then
# provisional ones stand in: an abstract of its floorplan and timing views
# of its placement.
SLICE_VIEWS := $(PROJECT_DIR)/build/pcrf_slice/views
PROVISIONAL_VIEWS := $(PROJECT_DIR)/build/pcrf_top/slice
ifneq ($(wildcard $(SLICE_VIEWS)/pcrf_slice.lef),)
  export SLICE_LEF = $(SLICE_VIEWS)/pcrf_slice.lef
  export SLICE_SLOW_LIB = $(SLICE_VIEWS)/pcrf_slice_slow.lib
  export SLICE_FAST_LIB = $(SLICE_VIEWS)/pcrf_slice_fast.lib
else
  export SLICE_LEF = $(PROVISIONAL_VIEWS)/pcrf_slice.lef
  export SLICE_SLOW_LIB = $(PROVISIONAL_VIEWS)/pcrf_slice_slow.lib
  export SLICE_FAST_LIB = $(PROVISIONAL_VIEWS)/pcrf_slice_fast.lib
endif

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(SLICE_LEF)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# cells kept out
# Flops are swapped to SDFH after the floorplan, and flops with a Q pin have
# no scan twin. The platform assigns this list itself, hence the
# override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# outline
# The specification's outline, 2:1 at 56%: a die of 2,705 sites by 1,082
# rows. The slice takes 1,680 sites and the bands the rest, 437 west and
# 583 east, shared by the vertical wires that cross the middle of each band
# in the routed top. The core keeps one row free at the bottom and the top
# and a few sites at the sides, so that the edge rails stay inside the die
# and the slices' rails meet rails of their own kind.
export DIE_AREA = 0 0 146.07 292.14
export CORE_AREA = 0.108 0.27 145.908 291.87
export WEST_BAND_SITES = 437
export CHANNEL_ROWS = 10
export SLICE_ORIENTATIONS = R0

# The slices abut, 128 rows apart, and start on core row 11 or 32 rows from
# it. The M6 tracks are shifted to suit, since with the platform's the first
# start lies on row 31 and the column overruns the core.
export SLICE_START_ROW = 11
override export MAKE_TRACKS = $(TOP_DIR)/tracks.tcl

# floorplan hooks
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/regions.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pins.tcl
export SCAN_SCRIPT_DIR = $(PROJECT_DIR)/flow/slice
export REMOVE_ABC_BUFFERS = 1

# The slices are placed by script. A halo around them would keep cells out
# of the channel.
export MACRO_PLACE_HALO = 0 0

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl

# clock tree
# The builder balances the slices' clock pins against the top's flops with
# the insertion delay that each slice's timing view gives.
export PRE_CTS_TCL = $(TOP_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A buffer every 100 um at most: unsplit, the net from the tree's second
# level to the northern half of the west band routed 45% longer than the
# builder's estimate, and its relation registers came 61 ps after the mean,
# over the 43.5 ps that port registers may lie from it.
export CTS_ARGS = -max_skew 30 -distance_between_buffers 100
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl
export TOP_SDC = $(SDC_FILE)

# signals up to M7; M8 and M9 carry the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The bands' vertical layers are derated by a tenth only. At the platform's
# quarter the global route of this outline overflowed by 16,000 tracks in
# the bands, and the detailed route still closed it without a violation.
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl

# layout
# The GDS takes in the slice's layout; its macros have no layout of their
# own and stay empty cells.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pcrf_slice/final/final.gds
export GDS_ALLOW_EMPTY = fake.*

# the platform gives M8 and M9 no resistance, which the drop analysis needs
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl

# timing repair
# The detailed route lengthened the remap and grant paths by up to 40 ps
# over the global route's estimate, so setup is repaired with 40 ps in
# hand. Hold keeps 10 ps, as the routed repair does, since a margin of 20
# put 2,000 hold buffers on the scan links of the collector region.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 40

# Routed wires in the bands run longer than their estimates, and the first
# routed top at this outline broke the slew limit on 18 pins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
