# hand-off views of the delivered block
# The timing views and abstracts are written one session for each sign-off
# corner; the rest is copied from the final stages. The late change's
# database, its views and the pin order are delivered beside the frozen top.
HANDOFF := build/handoff

views-top: $(TOP_RESULTS)/6_final.odb flow/common/views.tcl
	$(call write_views,$(TOP_FLOW),6_final,$(pcrf_top_SDC),build/pcrf_top/views,slow fast)

views-eco: $(ECO_RESULTS)/6_final.odb flow/common/views.tcl
	$(call write_views,$(ECO_FLOW),6_final,$(pcrf_top_SDC),$(ECO_TOP)/views,slow fast)

handoff: final-top views-top eco-top views-eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/pcrf_top/final/final.gds $(HANDOFF)/pcrf_top.gds
	cp build/pcrf_top/views/pcrf_top.lef $(HANDOFF)/pcrf_top.lef
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/pcrf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/pcrf_top.spef
	cp $(ECO_TOP)/final.gds $(HANDOFF)/pcrf_top_eco.gds
	cp $(ECO_RESULTS)/6_final.odb $(HANDOFF)/pcrf_top_eco.odb
	cp $(ECO_TOP)/views/pcrf_top.lef $(HANDOFF)/pcrf_top_eco.lef
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/pcrf_top_eco.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/pcrf_top_eco.spef
	for corner in slow fast; do \
	  cp build/pcrf_top/views/pcrf_top_$$corner.lib $(HANDOFF)/pcrf_top_$$corner.lib && \
	  cp $(ECO_TOP)/views/pcrf_top_$$corner.lib $(HANDOFF)/pcrf_top_eco_$$corner.lib || exit 1; \
	done
	cp $(pcrf_top_SDC) $(HANDOFF)/pcrf_top.sdc
	cp build/pcrf_slice/final/final.gds $(HANDOFF)/pcrf_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/pcrf_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/pcrf_slice.spef
	python3 scripts/pin_order.py $(ECO_TOP)/final.def $(HANDOFF)/pcrf_top_pins.csv
	cp runs/signoff.csv $(HANDOFF)/signoff_figures.csv
	ls -l $(HANDOFF)

.PHONY: views-top views-eco handoff
