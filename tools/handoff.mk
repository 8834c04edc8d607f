# hand-off views of the delivered block
# The top's timing views and abstract are written like the slice's, one
# session for each sign-off corner; the rest is copied from the final stage.
HANDOFF := build/handoff

views-top: $(TOP_RESULTS)/6_final.odb flow/common/views.tcl
	for corner in slow fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/views.tcl) CORNERS=$$corner \
	    VIEW_SDC=$(abspath $(pcrf_top_SDC)) \
	    VIEW_STAGE=6_final VIEW_DIR=$(abspath build/pcrf_top/views) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

handoff: final-top views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/pcrf_top/final/final.gds $(HANDOFF)/pcrf_top.gds
	cp build/pcrf_top/views/pcrf_top.lef $(HANDOFF)/pcrf_top.lef
	for corner in slow fast; do \
	  cp build/pcrf_top/views/pcrf_top_$$corner.lib $(HANDOFF)/pcrf_top_$$corner.lib || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/pcrf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/pcrf_top.spef
	cp $(pcrf_top_SDC) $(HANDOFF)/pcrf_top.sdc
	cp build/pcrf_slice/final/final.gds $(HANDOFF)/pcrf_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/pcrf_slice.v
	ls -l $(HANDOFF)

.PHONY: views-top handoff
