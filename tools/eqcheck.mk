# equivalence, routed slice against its RTL
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder behind build/ with the inputs one folder below.
# Scan is held off and scan_out, which the RTL ties low, is taken off both
# designs.
EQUIV_SLICE := build/pcrf_slice/equiv
EQUIV_SLICE_NETLIST := build/pcrf_slice/orfs/results/asap7/pcrf_slice/base/6_final.v
EQUIV_SLICE_RTL := rtl/pcrf_pkg.sv rtl/pcrf_clock_gate.sv rtl/pcrf_macro_clock_gate.sv rtl/pcrf_sram_128x64.sv rtl/pcrf_slice.sv
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,\
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_THREADS ?= $(THREADS)

comma := ,
empty :=
space := $(empty) $(empty)

equiv-slice: $(EQUIV_SLICE_NETLIST) $(EQUIV_SLICE_RTL) tools/drop_outputs.py
	rm -rf $(EQUIV_SLICE)
	mkdir -p $(EQUIV_SLICE)/in
	TMPDIR=/tmp gatesyn ref --top pcrf_slice $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox fakeregfile_128x64 --remove-port scan_out \
	  --findings $(EQUIV_SLICE)/findings.txt -o $(EQUIV_SLICE)/in/ref.v $(EQUIV_SLICE_RTL)
	python3 tools/drop_outputs.py $(EQUIV_SLICE_NETLIST) $(EQUIV_SLICE)/in/net.v scan_out
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pcrf_slice'"; \
	  echo "verilog_design2_top: 'pcrf_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(EQUIV_SLICE)/job.yaml
	cd $$(realpath $(EQUIV_SLICE)) && /usr/bin/time -f "eqcheck: %e s, %M KB" eqcheck --config job.yaml \
	  2>&1 | tee run.log

# equivalence, routed top against its RTL
# The slice stays a black box on both sides and is compared at its pins. The
# top has two clocks, so the control rule is off and crossings go unchecked.
EQUIV_TOP := build/pcrf_top/equiv
EQUIV_TOP_NETLIST := build/pcrf_top/orfs/results/asap7/pcrf_top/base/6_final.v
EQUIV_TOP_RTL := $(filter-out rtl/pcrf_sram_128x64.sv macros/fakeregfile_128x64.sv,$(pcrf_top_RTL))

# arguments: folder, netlist, RTL files
define equiv_top
	rm -rf $(1)
	mkdir -p $(1)/in
	TMPDIR=/tmp gatesyn ref --top pcrf_top $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox pcrf_slice --remove-port scan_out \
	  --findings $(1)/findings.txt -o $(1)/in/ref.v $(3)
	python3 tools/drop_outputs.py $(2) $(1)/in/net.v scan_out
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pcrf_top'"; \
	  echo "verilog_design2_top: 'pcrf_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(1)/job.yaml
	cd $$(realpath $(1)) && /usr/bin/time -f "eqcheck: %e s, %M KB" eqcheck --config job.yaml \
	  2>&1 | tee run.log
endef

equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_RTL) tools/drop_outputs.py
	$(call equiv_top,$(EQUIV_TOP),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_RTL))

# the ECO database against the patched RTL
EQUIV_ECO_NETLIST := $(ECO_RESULTS)/6_final.v

equiv-eco: $(ECO_SRC)/applied tools/drop_outputs.py
	$(call equiv_top,build/pcrf_top_eco/equiv,$(EQUIV_ECO_NETLIST),$(addprefix $(ECO_SRC)/,$(EQUIV_TOP_RTL)))

# the ECO database against the frozen RTL, which must give NOT-EQUIVALENT;
# an error or no answer fails
EQUIV_ECO_FROZEN := build/pcrf_top_eco/equiv_frozen

equiv-eco-frozen:
	! $(MAKE) --no-print-directory equiv-eco-frozen-run
	grep -h 'Verdict: NOT-EQUIVALENT' $(EQUIV_ECO_FROZEN)/run.log

equiv-eco-frozen-run: tools/drop_outputs.py
	$(call equiv_top,$(EQUIV_ECO_FROZEN),$(EQUIV_ECO_NETLIST),$(EQUIV_TOP_RTL))

.PHONY: equiv-slice equiv-top equiv-eco equiv-eco-frozen equiv-eco-frozen-run
