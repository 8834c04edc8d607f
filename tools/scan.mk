# scan shift simulation of the laid-out netlists
# The runs read the netlists and databases as they stand and build no
# layout, so a missing stage fails the run instead of starting the flow.
SCAN_DIR := build/scan
SCAN_THREADS ?= 4
SCAN_SIMULATOR ?= poppy
SCAN_CLOCK_TO_Q ?= 0.05
SCAN_MODELS := $(SCAN_DIR)/cells/asap7.v
SCAN_KIT_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
SCAN_BENCH := tb/scan_shift_tb.sv macros/fakeregfile_128x64.sv

SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_SLICE_LOG ?= $(SLICE_WORK)/logs/asap7/pcrf_slice/base/3_3_place_gp.log
SCAN_SLICE_RUN ?= $(SCAN_DIR)/slice-$(SCAN_SIMULATOR)

# the most recently written stage of the top unless one is named, as the
# flow's netlist of that stage or one written from its database
SCAN_TOP_STAGE ?= $(basename $(notdir $(shell ls -t $(addprefix $(TOP_RESULTS)/,\
  $(addsuffix .odb,6_final 5_route 4_cts 3_place)) 2>/dev/null | head -n 1)))
SCAN_TOP_LOG ?= $(TOP_WORK)/logs/asap7/pcrf_top/base/3_3_place_gp.log
SCAN_TOP_RUN ?= $(SCAN_DIR)/top-$(SCAN_SIMULATOR)

$(SCAN_MODELS): scripts/asap7_cell_models.py $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	python3 $< --clock-to-q $(SCAN_CLOCK_TO_Q) $@ $(SCAN_KIT_MODELS)

# the shift in either simulator; arguments: run folder, netlist files,
# chains, defines
define scan_shift_verilator
	/usr/bin/time -f "build: %e s %M KB" verilator --binary --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  -j $(SCAN_THREADS) --top-module scan_shift_tb -GCHAINS=$(3) $(addprefix +define+,$(4)) \
	  --Mdir $(1)/obj -o shift $(SCAN_MODELS) $(SCAN_BENCH) $(2) > $(1)/build.log 2>&1 \
	  && /usr/bin/time -f "run: %e s %M KB" $(1)/obj/shift +lengths=$(1)/lengths.mem > $(1)/shift.log 2>&1; \
	  echo $$? > $(1)/shift.rc
endef

define scan_shift_poppy
	/usr/bin/time -f "run: %e s %M KB" poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  --timescale 1ns/1ps -nospecify --top scan_shift_tb -G CHAINS=$(3) $(addprefix +define+,$(4)) \
	  $(SCAN_MODELS) $(SCAN_BENCH) $(2) +lengths=$(1)/lengths.mem > $(1)/shift.log 2>&1; \
	  echo $$? > $(1)/shift.rc
endef

# chain count from the netlist against the layout log, then the shift;
# arguments as above, then the options of the count
define scan_run
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/scan_chains.py $(lastword $(2)) --chains $(3) --lengths $(1)/lengths.mem $(5) \
	  > $(1)/chains.txt 2>&1; echo $$? > $(1)/chains.rc; cat $(1)/chains.txt
	$(call scan_shift_$(SCAN_SIMULATOR),$(1),$(2),$(3),$(4))
	@{ cat $(1)/build.log 2>/dev/null; cat $(1)/shift.log; } \
	  | grep -E '^chain [0-9]+: length|cycles at|SCAN|^(build|run): ' || tail -n 5 $(1)/shift.log
	@if [ "$$(cat $(1)/chains.rc)" = 0 ] && [ "$$(cat $(1)/shift.rc)" = 0 ] && grep -q '^SCAN PASS' $(1)/shift.log; then \
	  echo "scan shift passed ($(SCAN_SIMULATOR)): $(lastword $(2))"; \
	else \
	  echo "scan shift FAILED ($(SCAN_SIMULATOR)): chain count exit $$(cat $(1)/chains.rc), shift exit $$(cat $(1)/shift.rc)"; \
	  exit 1; \
	fi
endef

scan-sim-slice: $(SCAN_MODELS)
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan shift FAILED: no slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	$(call scan_run,$(SCAN_SLICE_RUN),$(SCAN_SLICE_NETLIST),2,,--top pcrf_slice \
	  $(if $(wildcard $(SCAN_SLICE_LOG)),--log $(SCAN_SLICE_LOG)))

# The flow's netlist of the stage is used where it wrote one. Otherwise the
# netlist is written from the stage's database, without physical cells.
SCAN_TOP_NETLIST ?= $(strip $(if $(wildcard $(TOP_RESULTS)/$(SCAN_TOP_STAGE).v),$(TOP_RESULTS)/$(SCAN_TOP_STAGE).v,\
  $(SCAN_DIR)/top_netlist/$(SCAN_TOP_STAGE).v))

scan-sim-top: $(SCAN_MODELS)
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan shift FAILED: no slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@test -n "$(SCAN_TOP_STAGE)" || { echo "scan shift FAILED: no top stage in $(TOP_RESULTS)"; exit 1; }
	@echo "top stage $(SCAN_TOP_STAGE), netlist $(SCAN_TOP_NETLIST)"
	@if [ "$(SCAN_TOP_NETLIST)" = "$(SCAN_DIR)/top_netlist/$(SCAN_TOP_STAGE).v" ]; then \
	  mkdir -p $(SCAN_DIR)/top_netlist && \
	  cp $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb $(SCAN_DIR)/top_netlist/$(SCAN_TOP_STAGE).odb && \
	  NETLIST_DB=$(SCAN_DIR)/top_netlist/$(SCAN_TOP_STAGE).odb NETLIST_FILE=$(SCAN_TOP_NETLIST) \
	    $(PNR_TOOL) -exit -no_init -threads $(SCAN_THREADS) scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/top_netlist/$(SCAN_TOP_STAGE).log 2>&1 \
	  || { echo "scan shift FAILED: no netlist from $(SCAN_TOP_STAGE).odb"; exit 1; }; \
	fi
	$(call scan_run,$(SCAN_TOP_RUN),$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),21,SCAN_TOP,--top pcrf_top \
	  --block pcrf_slice=$(SCAN_SLICE_NETLIST):2 \
	  $(if $(wildcard $(SCAN_TOP_LOG)),--log $(SCAN_TOP_LOG)) \
	  $(if $(wildcard $(SCAN_SLICE_LOG)),--block-log pcrf_slice=$(SCAN_SLICE_LOG)))

# the late change's netlist: the top's chain counts, with the count of the
# chain that took the new flops from the ECO's own log
SCAN_ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_ECO_RUN ?= $(SCAN_DIR)/eco-$(SCAN_SIMULATOR)

scan-sim-eco: $(SCAN_MODELS)
	@test -f $(SCAN_ECO_NETLIST) || { echo "scan shift FAILED: no ECO netlist $(SCAN_ECO_NETLIST)"; exit 1; }
	$(call scan_run,$(SCAN_ECO_RUN),$(SCAN_SLICE_NETLIST) $(SCAN_ECO_NETLIST),21,SCAN_TOP,--top pcrf_top \
	  --block pcrf_slice=$(SCAN_SLICE_NETLIST):2 \
	  --log $(SCAN_TOP_LOG) --log $(ECO_TOP)/eco.log \
	  $(if $(wildcard $(SCAN_SLICE_LOG)),--block-log pcrf_slice=$(SCAN_SLICE_LOG)))

.PHONY: scan-sim-slice scan-sim-top scan-sim-eco
