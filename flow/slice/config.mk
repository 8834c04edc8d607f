SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

export DESIGN_NAME = pcrf_slice
export DESIGN_NICKNAME = pcrf_slice
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/pcrf_pkg.sv \
                       $(PROJECT_DIR)/rtl/pcrf_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/pcrf_macro_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/pcrf_sram_128x64.sv \
                       $(PROJECT_DIR)/rtl/pcrf_slice.sv
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/pcrf_slice.sdc
export SLICE_SDC = $(SDC_FILE)

# libraries
# rvt is the primary flavour and gives flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# the macro has a typical view only, which both corners take
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells kept out
# Flops with a Q pin have no scan twin (every flop is swapped to SDFH after
# the floorplan), and the small xp cells are barred as in the platform. The
# platform assigns this list itself, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# floorplan
# 128 rows of 0.27 um, so that slices abut on the top's 32-row grid, with
# 126 rows of cells one row inside the outline. The width holds four
# macros, two channels and the collectors, with the rows 74% full after
# placement (1,340 um2 of cells at 8 collectors). The core leaves the
# bottom and top rows of the die empty, so that the edge rails and the vias
# on them stay inside the outline.
export DIE_AREA = 0 0 90.72 34.56
export CORE_AREA = 0 0.27 90.72 34.29
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export TAPCELL_TCL = $(SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl

# Before placement, wires are guessed from wire loads; repair there would
# only swap thresholds on nets that placement buffers anyway.
export REMOVE_ABC_BUFFERS = 1

# placement
# The regions hook buffers the ports itself. Timing-driven placement would
# drop those buffers, and the buffers that it adds belong to no region and
# are pushed out into the channels, so setup is repaired after the tree.
export PLACE_DENSITY = 0.82
export PRE_GLOBAL_PLACE_TCL = $(SLICE_DIR)/regions.tcl
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SLICE_DIR)/release_regions.tcl

# clock tree
export PRE_CTS_TCL = $(SLICE_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Without a skew limit the tree builder gives the macros' clock pins a tree
# of their own, 150 ps ahead of the registers from whose mean the port
# budgets count.
export CTS_ARGS = -max_skew 30
export POST_CTS_TCL = $(SLICE_DIR)/cts_repair.tcl

# routing layers: signals up to M6, where the supply pins also are
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# timing repair
# hold inside a block reads a few ps worse when the top is timed flat
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
