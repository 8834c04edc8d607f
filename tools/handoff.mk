# hand-off views of the delivered block
# The timing views and abstracts are written one session for each sign-off
# corner; the rest is copied from the final stages. The late change's
# database, its views and the pin order are delivered beside the frozen top.
HANDOFF := build/handoff

# The views of the top and the ECO come in three corners. The typical one
# rests on the macros' typical-only view; the flow's settings name no
# typical libraries of the top, so they are given here.
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath build/pcrf_slice/views/pcrf_slice_typical.lib)'

TOP_VIEW_INPUTS = flow/common/views.tcl $(call stamp,$(pcrf_top_SDC)) build/pcrf_slice/views/views.done

views-top: build/pcrf_top/views/views.done

build/pcrf_top/views/views.done: $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_INPUTS)
	$(call write_views,$(TOP_FLOW) $(TOP_TYPICAL_LIBS),6_final,$(pcrf_top_SDC),build/pcrf_top/views,slow fast typical)

views-eco: $(ECO_TOP)/views/views.done

$(ECO_TOP)/views/views.done: $(ECO_RESULTS)/6_final.odb $(TOP_VIEW_INPUTS)
	$(call write_views,$(ECO_FLOW) $(TOP_TYPICAL_LIBS),6_final,$(pcrf_top_SDC),$(ECO_TOP)/views,slow fast typical)

# self-contained constraints, one file a mode, written from the delivered
# netlist and then read alone on it with its parasitics
# arguments: netlist, parasitics, output stem
define mode_sdc
	for mode in func shift; do \
	  for action in write check; do \
	    FLOW_HOME=$(FLOW_HOME) ACTION=$$action MODE=$$mode SDC=$(3)_$$mode.sdc PROJECT_SDC=$(pcrf_top_SDC) \
	      SLICE_LIB=build/pcrf_slice/views/pcrf_slice_slow.lib NETLIST=$(1) SPEF=$(2) \
	      sta -no_splash -exit scripts/handoff_sdc.tcl > $(3)_$${mode}_$$action.log 2>&1 || \
	      { echo "FAIL $(3)_$$mode.sdc: see $(3)_$${mode}_$$action.log"; exit 1; }; \
	  done; \
	  grep -h '^PASS' $(3)_$${mode}_check.log; \
	done
endef

# A clean checkout first builds every level, since the top's make reads the
# slice's views that the first one writes.
handoff:
	$(MAKE) --no-print-directory all
	$(MAKE) --no-print-directory handoff-files

handoff-files: views-top views-eco scripts/handoff_sdc.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp build/pcrf_top/final/final.gds $(HANDOFF)/pcrf_top.gds
	cp build/pcrf_top/views/pcrf_top.lef $(HANDOFF)/pcrf_top.lef
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/pcrf_top.v
	cp $(ECO_TOP)/final.gds $(HANDOFF)/pcrf_top_eco.gds
	cp $(ECO_RESULTS)/6_final.odb $(HANDOFF)/pcrf_top_eco.odb
	cp $(ECO_TOP)/views/pcrf_top.lef $(HANDOFF)/pcrf_top_eco.lef
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/pcrf_top_eco.v
	for corner in slow fast typical; do \
	  cp build/pcrf_top/views/pcrf_top_$$corner.lib $(HANDOFF)/pcrf_top_$$corner.lib && \
	  cp $(ECO_TOP)/views/pcrf_top_$$corner.lib $(HANDOFF)/pcrf_top_eco_$$corner.lib && \
	  cp build/pcrf_slice/views/pcrf_slice_$$corner.lib $(HANDOFF)/pcrf_slice_$$corner.lib && \
	  cp build/pcrf_top/views/pcrf_top_$$corner.spef $(HANDOFF)/pcrf_top_$$corner.spef && \
	  cp $(ECO_TOP)/views/pcrf_top_$$corner.spef $(HANDOFF)/pcrf_top_eco_$$corner.spef && \
	  cp build/pcrf_slice/views/pcrf_slice_$$corner.spef $(HANDOFF)/pcrf_slice_$$corner.spef || exit 1; \
	done
	$(call mode_sdc,$(HANDOFF)/pcrf_top.v,$(HANDOFF)/pcrf_top_slow.spef,$(HANDOFF)/pcrf_top)
	$(call mode_sdc,$(HANDOFF)/pcrf_top_eco.v,$(HANDOFF)/pcrf_top_eco_slow.spef,$(HANDOFF)/pcrf_top_eco)
	mv $(HANDOFF)/*.log $(HANDOFF)/logs/
	cp build/pcrf_slice/final/final.gds $(HANDOFF)/pcrf_slice.gds
	cp build/pcrf_slice/views/pcrf_slice.lef $(HANDOFF)/pcrf_slice.lef
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/pcrf_slice.v
	python3 scripts/pin_order.py $(ECO_TOP)/final.def $(HANDOFF)/pcrf_top_pins.csv
	cp runs/signoff.csv $(HANDOFF)/signoff_figures.csv
	ls -l $(HANDOFF)

.PHONY: views-top views-eco handoff handoff-files
