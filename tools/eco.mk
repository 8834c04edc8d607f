# late change, layout
# laypnr takes the signed-off top and adds the late change's cells in the
# room kept for them. Only the new cells and the nets that they touch are
# placed and routed; the flow's own GDS merge then streams the result.
# This file is read before the top's, so its prerequisites name the top's
# variables in the second expansion.
.SECONDEXPANSION:

ECO_TOP := build/pcrf_top_eco
ECO_WORK := $(abspath $(ECO_TOP)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/asap7/pcrf_top/eco
ECO_START = $(TOP_RESULTS)/6_final.odb
ECO_DELTA ?= build/eco/delta/synth.v
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS)
ECO_SLOW_LIBRARIES = $(strip $(call corner_libs,SS) $(filter %slow.lib,$(TOP_SLICE_VIEWS)))
ECO_FAST_LIBRARIES = $(strip $(call corner_libs,FF) $(filter %fast.lib,$(TOP_SLICE_VIEWS)))

# the signed-off database
# Its content is stamped here without a rule for the file itself, so that
# the late change never starts a new layout of the top.
$(ECO_TOP)/start.sha1: FORCE
	@test -f $(ECO_START) || { echo "no signed-off top at $(ECO_START)"; exit 1; }
	@mkdir -p $(@D)
	@sha1sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_final.odb: $(ECO_TOP)/start.sha1 $$(ECO_DELTA) \
    $$(call stamp,flow/eco/eco.tcl $$(pcrf_top_SDC) $$(TOP_SLICE_VIEWS))
	mkdir -p $(@D) $(ECO_TOP)/reports
	FLOW_HOME=$(FLOW_HOME) START_DB=$(ECO_START) DELTA_NETLIST=$(abspath $(ECO_DELTA)) \
	  SLOW_LIBRARIES="$(ECO_SLOW_LIBRARIES)" FAST_LIBRARIES="$(ECO_FAST_LIBRARIES)" \
	  ECO_SDC=$(abspath $(pcrf_top_SDC)) \
	  ECO_DB=$@.new ECO_DEF=$(@D)/6_final.def ECO_VERILOG=$(@D)/6_final.v ECO_SPEF=$(@D)/6_final.spef \
	  ECO_DRC_REPORT=$(abspath $(ECO_TOP)/reports/route_drc.rpt) \
	  $(TOP_RUN) flow/eco/eco.tcl 2>&1 | tee $(ECO_TOP)/eco.log
	mv $@.new $@

# the flow's GDS merge, with the slice's layout, as for the top
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $$(SLICE_GDS)
	mkdir -p $(ECO_WORK)/logs/asap7/pcrf_top/eco
	$(ECO_FLOW) do-gds 2>&1 | tee $(ECO_TOP)/gds.log

# the files that signoff reads
$(ECO_TOP)/final.def: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $(@D)/final.gds
	cp $(ECO_RESULTS)/6_final.def $@

# timing in each sign-off mode, on the extracted parasitics
$(ECO_TOP)/reports/6_final_timing_%.txt: $(ECO_RESULTS)/6_final.odb flow/top/report_timing.tcl tools/path_causes.tcl \
    $$(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< STAGE_SDC=$(abspath $(pcrf_top_SDC)) SIGNOFF_MODE=$* \
	  SLOW_LIBRARIES="$(ECO_SLOW_LIBRARIES)" FAST_LIBRARIES="$(ECO_FAST_LIBRARIES)" \
	  STAGE_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_TREE_BUILT=1 \
	  PATH_CAUSES=$(abspath tools/path_causes.tcl) $(TOP_RUN) flow/top/report_timing.tcl > $@ 2>&1

# pictures of the whole ECO database and of the room with the west band
$(ECO_TOP)/final_room.png: PICTURE_AREA := 0 115 40 180

$(ECO_TOP)/final.png $(ECO_TOP)/final_room.png: $(ECO_TOP)/final.def flow/top/picture.tcl
	FLOW_HOME=$(FLOW_HOME) DEF=$< PNG=$@ SLICE_LEF=$(abspath $(filter %.lef,$(TOP_SLICE_VIEWS))) \
	  $(if $(PICTURE_AREA),AREA="$(PICTURE_AREA)") QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(TOP_THREADS) flow/top/picture.tcl > $@.log 2>&1

pictures-eco: $(ECO_TOP)/final.png $(ECO_TOP)/final_room.png

eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/reports/6_final_timing_func.txt \
  $(ECO_TOP)/reports/6_final_timing_shift.txt

.PHONY: eco-top pictures-eco
