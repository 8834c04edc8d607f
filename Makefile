# sources and constraints of each level
pcrf_slice_RTL := rtl/pcrf_pkg.sv rtl/pcrf_clock_gate.sv rtl/pcrf_macro_clock_gate.sv rtl/pcrf_sram_128x64.sv \
                  rtl/pcrf_slice.sv macros/fakeregfile_128x64.sv
pcrf_slice_SDC := flow/constraints/pcrf_slice.sdc

pcrf_top_RTL := rtl/pcrf_pkg.sv $(filter-out rtl/pcrf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                macros/fakeregfile_128x64.sv
pcrf_top_SDC := flow/constraints/pcrf_top.sdc

# The top is made by a make of its own, which finds the slice's views that the
# first one wrote.
all:
	$(MAKE) --no-print-directory final-slice views-slice
	$(MAKE) --no-print-directory final-top eco-top

# content stamps
# A stage depends on the stamps of its source files, and a stamp is
# rewritten only when the file's content changes, so a fresh checkout or a
# touched file redoes nothing that build/ already holds. A generated source,
# such as the slice views the top reads, is made first by its own rule.
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: FORCE

# late change
# The frozen sources stay as they are. The patches in eco/ are applied to a
# copy under build/eco/src, from which the changed RTL, model and bench are
# read.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv macros/*.sv model/*.sv tb/*.sv tb/*.svh tb/*.f))

$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

include tools/*.mk

# layout pictures
runs/pcrf_slice_%.png: build/pcrf_slice/%.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) scripts/layout_picture.tcl

# floorplan and scan targets
# The checks read the placed DEFs as they stand and build nothing, so a
# missing DEF fails its check instead of starting the layout.
CHECK_SLICE_DEF ?= build/pcrf_slice/3_place.def
CHECK_TOP_DEF ?= build/pcrf_top/3_place.def
CHECK_SLICE_LEF ?= $(firstword $(wildcard build/pcrf_slice/views/pcrf_slice.lef) build/pcrf_top/slice/pcrf_slice.lef)
CHECK_RUN := FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -no_init -threads $(THREADS) scripts/check_targets.tcl

check-targets:
	status=0; \
	$(MAKE) --no-print-directory check-targets-slice || status=1; \
	$(MAKE) --no-print-directory check-targets-top || status=1; \
	exit $$status

check-targets-slice:
	LEVEL=slice DEF=$(CHECK_SLICE_DEF) CONFIG=flow/slice/config.mk $(CHECK_RUN)

check-targets-top:
	LEVEL=top DEF=$(CHECK_TOP_DEF) CONFIG=flow/top/config.mk \
	  SLICE_LEF=$(CHECK_SLICE_LEF) SLICE_DEF=$(CHECK_SLICE_DEF) $(CHECK_RUN)

.PHONY: all check-targets check-targets-slice check-targets-top

# slice mutants proved equal to the design
# Each survivor of the slice's mutant run that a test can't reach is proved
# equal to the slice at its ports, with the macro model, from a start of
# zeros. The copy that must differ shows that the proof sees a changed read
# gate. Signal correspondence merges the two copies' macro contents, and
# property-directed reachability proves what is left: with the macro clocks
# gated, the correspondence alone no longer closes the read data registers,
# and the earlier engine ran out of its 20 minutes. A proof takes about two
# minutes; one that is not decided within its limit fails.
PROOF_DIR := build/formal
PROOF_EQUAL := read_en_q_bank0 read_en_q_bank1 read_en_q_bank2 read_en_q_bank3 test_enable_bank2
PROOF_DIFFER := read_en_q_low_bank0
PROOF_SOURCES := $(pcrf_slice_RTL) formal/icg_model.sv formal/slice_read_gate_miter.sv \
                 formal/slice_read_gate_clock.v formal/slice_read_gate.tcl

EDIT_read_en_q_bank0 := s/\.enable      (read_en_q),/.enable      (b == 0 ? 1'b1 : read_en_q),/
EDIT_read_en_q_bank1 := s/\.enable      (read_en_q),/.enable      (b == 1 ? 1'b1 : read_en_q),/
EDIT_read_en_q_bank2 := s/\.enable      (read_en_q),/.enable      (b == 2 ? 1'b1 : read_en_q),/
EDIT_read_en_q_bank3 := s/\.enable      (read_en_q),/.enable      (b == 3 ? 1'b1 : read_en_q),/
EDIT_test_enable_bank2 := 0,/\.test_enable (scan_en),/s//.test_enable (b == 2 ? 1'b1 : scan_en),/
EDIT_read_en_q_low_bank0 := s/\.enable      (read_en_q),/.enable      (b == 0 ? 1'b0 : read_en_q),/

.PRECIOUS: $(PROOF_DIR)/%/mutant.sv $(PROOF_DIR)/%/miter.aig

# the copy renames the slice and changes one line, or the rule fails
$(PROOF_DIR)/%/mutant.sv: rtl/pcrf_slice.sv Makefile
	@mkdir -p $(@D)
	sed -e 's/^module pcrf_slice /module pcrf_slice_mutant /' -e "$(EDIT_$*)" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "FAIL $*: the edit does not apply to $<"; rm -f $@; exit 1; }

$(PROOF_DIR)/%/miter.aig: $(PROOF_DIR)/%/mutant.sv $(PROOF_SOURCES)
	MUTANT=$< AIGER=$@.new timeout 1200 yosys -q -l $(@D)/miter.log -c formal/slice_read_gate.tcl > /dev/null
	mv $@.new $@

$(PROOF_DIR)/%/proof.log: $(PROOF_DIR)/%/miter.aig
	timeout 1200 yosys-abc -c "read_aiger $<; print_stats; &get; &scl; &lcorr; &scorr -F 4; &put; print_stats; pdr -T 1100" \
	  > $@.new 2>&1; echo $$? > $@.rc
	mv $@.new $@

# a proof passes on exit 0 with the miter's output proved constant, the
# copy that must differ on a counterexample
prove-slice: $(PROOF_EQUAL:%=$(PROOF_DIR)/%/proof.log) $(PROOF_DIFFER:%=$(PROOF_DIR)/%/proof.log)
	@status=0; \
	for name in $(PROOF_EQUAL); do \
	  log=$(PROOF_DIR)/$$name/proof.log; \
	  if [ "$$(cat $$log.rc)" = 0 ] && grep -q '^Property proved' $$log; then \
	    echo "PROVED $$name: equal to the slice at every output"; \
	  else \
	    echo "FAIL $$name: $$(tail -n 1 $$log)"; status=1; \
	  fi; \
	done; \
	for name in $(PROOF_DIFFER); do \
	  log=$(PROOF_DIR)/$$name/proof.log; \
	  if [ "$$(cat $$log.rc)" = 0 ] && grep -q 'was asserted in frame' $$log; then \
	    echo "DIFFERS $$name, as it must: $$(grep -m1 'was asserted' $$log)"; \
	  else \
	    echo "FAIL $$name: no counterexample, $$(tail -n 1 $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: prove-slice

# continuous integration
# The test command. Every sign-off run has a folder of its own, because a
# run empties its folder first. The sign-off runs that call no make go in
# the background beside the stages that do: the function checks beside the
# flow, the layout checks beside the early runs, the target check and
# equivalence. A background part writes its log to build/ci, which is
# printed when it ends, and its failure fails the test command.
CI_OUT := build/signoff/ci
CI_LOG := build/ci
CI_SIGNOFF := signoff run -j $(THREADS)
CI_BESIDE_THREADS ?= 7
CI_BESIDE_SIGNOFF := signoff run -j $(CI_BESIDE_THREADS)

ci: eco-src
	$(call ci_beside,function,$(CI_BESIDE_FUNCTION),ci-flow)
	$(call ci_beside,layout,$(CI_BESIDE_LAYOUT),ci-early ci-targets ci-equivalence)
	@echo "ci: every stage passed"

# arguments: name of the background part, its commands, the make targets
# that run meanwhile
define ci_beside
	@mkdir -p $(CI_LOG)
	@( set -ex; $(2) ) > $(CI_LOG)/$(1).log 2>&1 & background=$$!; \
	status=0; \
	$(MAKE) --no-print-directory $(3) || status=1; \
	beside=0; wait $$background || beside=1; \
	echo "ci: $(1) checks, run beside $(3) (log $(CI_LOG)/$(1).log):"; \
	cat $(CI_LOG)/$(1).log; \
	if [ $$beside -ne 0 ]; then echo "FAIL ci: $(1) checks"; status=1; fi; \
	exit $$status
endef

ci_function = \
	$(1) signoff/pcrf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pcrf_top-function; \
	$(1) signoff/pcrf_slice.toml --only lock,design --out $(CI_OUT)/pcrf_slice-function; \
	$(1) signoff/pcrf_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pcrf_top_eco-function

# legal placement, macros, supplies, routes and slack of what the flow built
ci_layout = \
	$(1) signoff/pcrf_slice.toml --only placement,macros,grid,routing,slack --out $(CI_OUT)/pcrf_slice-layout; \
	$(1) signoff/pcrf_top.toml --only placement,macros,grid,routing,slack --out $(CI_OUT)/pcrf_top-layout; \
	$(1) signoff/pcrf_top_eco.toml --only placement,macros,grid,routing,slack,frozen \
	  --out $(CI_OUT)/pcrf_top_eco-layout

CI_BESIDE_FUNCTION = $(call ci_function,$(CI_BESIDE_SIGNOFF))
CI_BESIDE_LAYOUT = $(call ci_layout,$(CI_BESIDE_SIGNOFF))

ci-function: eco-src
	set -e; $(call ci_function,$(CI_SIGNOFF))

# both levels through detailed routing, the slice's views in between, then
# the late change's ECO on the routed top
ci-flow: all

ci-early: ci-flow
	$(MAKE) --no-print-directory build/pcrf_slice/3_place.def build/pcrf_top/3_place.def
	$(CI_SIGNOFF) signoff/pcrf_slice.toml --early build/pcrf_slice/3_place.def --out $(CI_OUT)/pcrf_slice-early
	$(CI_SIGNOFF) signoff/pcrf_top.toml --early build/pcrf_top/3_place.def --out $(CI_OUT)/pcrf_top-early

ci-layout: ci-flow
	set -e; $(call ci_layout,$(CI_SIGNOFF))

.PHONY: ci ci-function ci-flow ci-early ci-layout ci-equivalence ci-targets

ci-targets: ci-early
	$(MAKE) --no-print-directory check-targets sram-gate sram-gate-bad sram-gate-open powerup powerup-eco

# the last netlist of the flow proved equal to the RTL
ci-equivalence: ci-flow
	$(MAKE) --no-print-directory equiv-slice equiv-top equiv-eco

# flat timing across the hierarchy
# Both levels' routed netlists with the parasitics that the whole sign-off
# runs extracted, each slice copy given the slice's, in both modes at the
# slow and the fast corner.
FLAT_SLICE_NETLIST := $(SLICE_RESULTS)/6_final.v

# arguments: output folder, the top's netlist, the name of its sign-off run
define flat_timing
	mkdir -p $(1)
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) CORNER=$$corner SIGNOFF_MODE=$$mode \
	      SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_NETLIST=$(2) \
	      SLICE_SPEF=build/signoff/pcrf_slice/parasitics/$$corner.spef \
	      TOP_SPEF=build/signoff/$(3)/parasitics/$$corner.spef \
	      TOP_SDC=$(pcrf_top_SDC) \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h -e '^PASS' -e '^FAIL' $(1)/$${mode}_$$corner.log || { echo "FAIL flat timing $$mode $$corner: no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status
endef

flat-timing:
	$(call flat_timing,build/flat,$(TOP_RESULTS)/6_final.v,pcrf_top)

flat-timing-eco:
	$(call flat_timing,build/flat_eco,$(ECO_RESULTS)/6_final.v,pcrf_top_eco)

# sign-off
# Every level from a clean checkout to GDS and the late change's ECO, the
# sign-off command at each level (the slice first, since the top's levels
# check reads its run) and on the ECO database, then the project's own checks,
# all of them even where one fails (make -k), and the make fails after them.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory all
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/pcrf_slice.toml
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/pcrf_top.toml
	$(MAKE) --no-print-directory eco-src synth-eco
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/pcrf_top_eco.toml
	$(MAKE) --no-print-directory build/pcrf_slice/3_place.def build/pcrf_top/3_place.def
	$(MAKE) --no-print-directory -k check-targets flat-timing flat-timing-eco scan-sim-slice scan-sim-top \
	  scan-sim-eco xcheck xcheck-eco powerup powerup-eco equiv-slice equiv-top equiv-eco equiv-eco-frozen prove-slice bench-age-frozen sram-gate sram-gate-bad sram-gate-open \
	  write-hold-slice

# release
# The sign-off command with the release bars on each configuration, after
# make signoff: an open item fails, and the figures must lie within 2% of
# runs/signoff.csv.
release:
	signoff run -j $(THREADS) --release --out build/signoff/pcrf_slice-release signoff/pcrf_slice.toml
	signoff run -j $(THREADS) --release --out build/signoff/pcrf_top-release signoff/pcrf_top.toml
	signoff run -j $(THREADS) --release --out build/signoff/pcrf_top_eco-release signoff/pcrf_top_eco.toml

.PHONY: flat-timing flat-timing-eco signoff release
