# layout, top
# The stock flow runs stage by stage with laypnr in place of OpenROAD, as
# for the slice. Each stage restarts from the database of the one before.
TOP_THREADS ?= 8
TOP_WORK := $(abspath build/pcrf_top/orfs)
TOP_RESULTS := $(TOP_WORK)/results/asap7/pcrf_top/base
TOP_CONFIG := $(abspath flow/top/config.mk)
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath build/pcrf_top/synth/synth.v)
TOP_SCRIPTS := flow/top/config.mk $(pcrf_top_SDC) flow/slice/scan_swap.tcl flow/slice/scan_stitch.tcl \
  $(addprefix flow/top/,scan_swap.tcl tracks.tcl fastroute.tcl macros.tcl regions.tcl tapcell.tcl pdn.tcl pins.tcl \
  scan_stitch.tcl layer_rc.tcl) flow/common/db_helpers.tcl
TOP_RUN := $(PNR_TOOL) -exit -no_init -threads $(TOP_THREADS)
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slice views
# The slice's own views are used once its abstract exists. Until then the
# top takes provisional ones: an abstract of the slice's floorplan DEF and
# timing views of its placed database, each a snapshot that is remade only
# when removed (make -B top-slice-views).
TOP_SLICE := build/pcrf_top/slice
SLICE_SNAPSHOT_DEF ?= build/pcrf_slice/2_floorplan.def
SLICE_SNAPSHOT_DB ?= $(SLICE_RESULTS)/3_place.odb
ifneq ($(wildcard build/pcrf_slice/views/pcrf_slice.lef),)
TOP_SLICE_VIEWS := $(addprefix build/pcrf_slice/views/,pcrf_slice.lef pcrf_slice_slow.lib pcrf_slice_fast.lib)
else
TOP_SLICE_VIEWS := $(addprefix $(TOP_SLICE)/,pcrf_slice.lef pcrf_slice_slow.lib pcrf_slice_fast.lib)
endif

corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLICE_VIEW_LIBS_slow := $(call corner_libs,SS) $(ASAP7_LIBS)/fakeregfile_128x64.lib
SLICE_VIEW_LIBS_fast := $(call corner_libs,FF) $(ASAP7_LIBS)/fakeregfile_128x64.lib

$(TOP_SLICE)/pcrf_slice.lef: flow/top/slice_abstract.tcl
	@test -f $(SLICE_SNAPSHOT_DEF) || { echo "no slice floorplan at $(SLICE_SNAPSHOT_DEF)"; exit 1; }
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) SLICE_DEF=$(abspath $(SLICE_SNAPSHOT_DEF)) SLICE_LEF=$(abspath $@) \
	  $(TOP_RUN) $< > $(@D)/abstract.log 2>&1

$(TOP_SLICE)/pcrf_slice_views.sdc: $(pcrf_slice_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TOP_SLICE)/pcrf_slice_%.lib: flow/top/slice_timing.tcl $(TOP_SLICE)/pcrf_slice_views.sdc
	@test -f $(SLICE_SNAPSHOT_DB) || { echo "no placed slice at $(SLICE_SNAPSHOT_DB)"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) LIBRARIES="$(strip $(SLICE_VIEW_LIBS_$*))" CORNER_NAME=$* \
	  SIGNOFF_MODE=func SLICE_DB=$(SLICE_SNAPSHOT_DB) SLICE_VIEW_SDC=$(abspath $(TOP_SLICE)/pcrf_slice_views.sdc) \
	  SLICE_LIB=$(abspath $@) $(TOP_RUN) $< > $(@D)/timing_$*.log 2>&1

top-slice-views: $(TOP_SLICE_VIEWS)

# stages
# laypnr's repairs buffer nets over and into hardened blocks against
# crosstalk, which no limit of the sign-off asks for; over the slice column
# that took 16,000 buffers at global route and overflowed the west band.
# The setting is kept in the database and holds for every later stage.
$(TOP_RESULTS)/1_synth.odb: build/pcrf_top/synth/synth.v $(call stamp,$(pcrf_top_SDC) $(TOP_SLICE_VIEWS))
	mkdir -p $(@D)
	cp build/pcrf_top/synth/synth.v $(@D)/1_2_yosys.v
	cp $(pcrf_top_SDC) $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	echo "read_db $@; set_signoff_parts -noise_cures 0; write_db $@" > $(@D)/1_parts.tcl
	$(TOP_RUN) $(@D)/1_parts.tcl > $(@D)/1_parts.log 2>&1

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,$(TOP_SCRIPTS))
	$(TOP_FLOW) do-floorplan

# The placed top is the stock flow's placement after its optional timing
# repair (3_6), which the later stages read as 3_place.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place
	$(TOP_FLOW) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb build/pcrf_top/3_place.def build/pcrf_top/reports/3_place_timing.txt \
  build/pcrf_top/reports/3_place_timing_func.txt

# reports, global route and pictures of the placed top
build/pcrf_top/%.def: $(TOP_RESULTS)/$$*.odb
	echo "read_db $<; write_def $@" > $(@D)/write_def.tcl
	$(TOP_RUN) $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1

build/pcrf_top/reports/%_timing.txt: $(TOP_RESULTS)/$$*.odb flow/top/report_timing.tcl tools/path_causes.tcl \
    $(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< STAGE_SDC=$(TOP_RESULTS)/$*.sdc \
	  SLOW_LIBRARIES="$(strip $(call corner_libs,SS) $(filter %slow.lib,$(TOP_SLICE_VIEWS)))" \
	  FAST_LIBRARIES="$(strip $(call corner_libs,FF) $(filter %fast.lib,$(TOP_SLICE_VIEWS)))" \
	  STAGE_SPEF=$(wildcard $(TOP_RESULTS)/$*.spef) \
	  PATH_CAUSES=$(abspath tools/path_causes.tcl) $(TOP_RUN) flow/top/report_timing.tcl > $@ 2>&1

# the functional mode alone, with scan_en held low as at sign-off
build/pcrf_top/reports/%_timing_func.txt: $(TOP_RESULTS)/$$*.odb flow/top/report_timing.tcl tools/path_causes.tcl \
    $(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< STAGE_SDC=$(abspath $(pcrf_top_SDC)) SIGNOFF_MODE=func \
	  SLOW_LIBRARIES="$(strip $(call corner_libs,SS) $(filter %slow.lib,$(TOP_SLICE_VIEWS)))" \
	  FAST_LIBRARIES="$(strip $(call corner_libs,FF) $(filter %fast.lib,$(TOP_SLICE_VIEWS)))" \
	  STAGE_SPEF=$(wildcard $(TOP_RESULTS)/$*.spef) CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$*),0,1) \
	  PATH_CAUSES=$(abspath tools/path_causes.tcl) $(TOP_RUN) flow/top/report_timing.tcl > $@ 2>&1

# global route of the placed top alone, for congestion before the tree
build/pcrf_top/grt/3_grt.odb: $(TOP_RESULTS)/3_place.odb flow/top/congestion.tcl $(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< STAGE_SDC=$(TOP_RESULTS)/3_place.sdc GRT_DIR=$(abspath $(@D)) \
	  SLOW_LIBRARIES="$(strip $(call corner_libs,SS) $(filter %slow.lib,$(TOP_SLICE_VIEWS)))" \
	  $(TOP_RUN) flow/top/congestion.tcl > $(@D)/congestion.log 2>&1

congestion-top: build/pcrf_top/grt/3_grt.odb

# clock tree, global route with repair, detailed route, fill and GDS
# The GDS takes in the slice's own layout.
SLICE_GDS := build/pcrf_slice/final/final.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,flow/top/cts_setup.tcl flow/top/cts_repair.tcl)
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt

# The detailed route is repaired on extracted parasitics before fill: the
# global route underestimates the writeback wires to the far slices, which
# then missed setup by up to 54 ps and the slew limit on a few pins.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,tools/routed_repair.tcl)
	$(TOP_FLOW) do-5_2_route
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(TOP_RESULTS)/5_2_route.odb STAGE_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  STAGE_SDC=$(abspath $(pcrf_top_SDC)) SETUP_GOAL=15 HOLD_GOAL=10 ROUTING_LAYERS="-signal M2-M7 -clock M4-M7" \
	  SLOW_LIBRARIES="$(strip $(call corner_libs,SS) $(filter %slow.lib,$(TOP_SLICE_VIEWS)))" \
	  FAST_LIBRARIES="$(strip $(call corner_libs,FF) $(filter %fast.lib,$(TOP_SLICE_VIEWS)))" \
	  $(TOP_RUN) tools/routed_repair.tcl > $(TOP_WORK)/routed_repair.log 2>&1
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(SLICE_GDS)
	$(TOP_FLOW) do-finish do-gds

# the files that signoff reads
build/pcrf_top/final/final.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $(@D)/final.gds
	echo "read_db $<; write_def $@" > $(@D)/write_def.tcl
	$(TOP_RUN) $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1

cts-top: $(TOP_RESULTS)/4_cts.odb build/pcrf_top/reports/4_cts_timing.txt
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb build/pcrf_top/5_route.def
final-top: build/pcrf_top/final/final.def build/pcrf_top/reports/6_final_timing.txt

build/pcrf_top/%.png: build/pcrf_top/%.def flow/top/picture.tcl
	FLOW_HOME=$(FLOW_HOME) DEF=$< PNG=$@ SLICE_LEF=$(abspath $(filter %.lef,$(TOP_SLICE_VIEWS))) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_THREADS) flow/top/picture.tcl \
	  > $@.log 2>&1

build/pcrf_top/3_place_congestion.png: build/pcrf_top/3_place.def build/pcrf_top/grt/3_grt.odb \
    flow/top/congestion_map.py
	python3 flow/top/congestion_map.py $< $(filter %.lef,$(TOP_SLICE_VIEWS)) \
	  build/pcrf_top/grt/congestion.rpt $@

# the routed top, and the global route's congestion under it
build/pcrf_top/final/final_congestion.png: build/pcrf_top/final/final.def $(TOP_RESULTS)/5_1_grt.odb \
    flow/top/congestion_map.py
	python3 flow/top/congestion_map.py $< $(filter %.lef,$(TOP_SLICE_VIEWS)) \
	  $(TOP_WORK)/reports/asap7/pcrf_top/base/congestion_post_recover_power.rpt $@

pictures-top: build/pcrf_top/3_place.png build/pcrf_top/3_place_congestion.png \
  build/pcrf_top/final/final.png build/pcrf_top/final/final_congestion.png

.PHONY: top-slice-views floorplan-top place-top congestion-top cts-top grt-top route-top final-top pictures-top
