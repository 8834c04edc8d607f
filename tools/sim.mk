# testbench runs in poppy and in Verilator

# the file list names the kit's clock gate model through FLOW_HOME
export FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR := build/bench
BENCH_TOP := pcrf_tb
BENCH_LIST := tb/files.f
BENCH_SOURCES := $(shell grep -v '^[$$+]' $(BENCH_LIST)) $(wildcard tb/*.svh)
BENCH_PERIOD := 0.870
BENCH_SEED ?= 1
BENCH_THREADS ?= 4

# run names, random-N being +test=random +seed=N
BENCH_RUNS := converged workload latency random-1 random-2 hazards csr resets arbitration

bench_plusargs = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)

# a run passes on exit 0 with BENCH PASS and no BENCH FAIL
define bench_verdict
@passed=0; failed=0; \
	for run in $(or $(2),$(BENCH_RUNS)); do \
	  log=$(BENCH_DIR)/$(1)/$$run.log; \
	  if [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAILED $$run: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

.PHONY: bench bench-verilator $(BENCH_RUNS:%=bench-poppy-%) $(BENCH_RUNS:%=bench-verilator-%)

# poppy compiles and runs in one step
# arguments: folder to run in, file list there, log folder, run name
define poppy_run
	@mkdir -p $(3)
	@cd $(1) && poppy sim -f $(2) --threads $(BENCH_THREADS) \
	  --top $(BENCH_TOP) --seed $(BENCH_SEED) $(call bench_plusargs,$(4)) \
	  > $(abspath $(3))/$(4).log 2>&1; echo $$? > $(abspath $(3))/$(4).log.rc
	@echo "$(notdir $(3)) $(4): $$(grep -m1 -h 'BENCH' $(3)/$(4).log || echo no verdict)"
endef

bench: $(BENCH_RUNS:%=bench-poppy-%)
	$(call bench_verdict,poppy)

$(BENCH_RUNS:%=bench-poppy-%): bench-poppy-%:
	$(call poppy_run,.,$(BENCH_LIST),$(BENCH_DIR)/poppy,$*)

# the bench of the late change, from the patched copy
ECO_BENCH_RUNS := $(BENCH_RUNS) age

.PHONY: bench-eco $(ECO_BENCH_RUNS:%=bench-eco-%) bench-eco-age_frozen

bench-eco: $(ECO_BENCH_RUNS:%=bench-eco-%)
	$(call bench_verdict,eco,$(ECO_BENCH_RUNS))

# The starvation run of the frozen RTL is made here too, on the patched copy, where it must fail because the
# age priority bounds the wait.
$(ECO_BENCH_RUNS:%=bench-eco-%) bench-eco-age_frozen: bench-eco-%: $(ECO_SRC)/applied
	$(call poppy_run,$(ECO_SRC),tb/files.f,$(BENCH_DIR)/eco,$*)

# the age run's starvation case on the frozen RTL, with the patched bench and model
FROZEN_LIST := $(BENCH_DIR)/frozen/files.f

.PHONY: bench-age-frozen

bench-age-frozen: $(ECO_SRC)/applied
	@mkdir -p $(BENCH_DIR)/frozen
	@sed -e 's#^\(model\|tb\)/#$(abspath $(ECO_SRC))/\1/#' \
	  -e 's#^+incdir+tb$$#+incdir+$(abspath $(ECO_SRC))/tb#' $(BENCH_LIST) > $(FROZEN_LIST)
	$(call poppy_run,.,$(FROZEN_LIST),$(BENCH_DIR)/frozen,age_frozen)
	$(call bench_verdict,frozen,age_frozen)

# Verilator as the sign-off bench check builds it, from a random start
BENCH_VERILATOR := $(BENCH_DIR)/verilator/obj/bench

$(BENCH_VERILATOR): $(BENCH_LIST) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator/obj -o bench \
	  -f $(BENCH_LIST) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_RUNS:%=bench-verilator-%)
	$(call bench_verdict,verilator)

$(BENCH_RUNS:%=bench-verilator-%): bench-verilator-%: $(BENCH_VERILATOR)
	@$(BENCH_VERILATOR) +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2 $(call bench_plusargs,$*) \
	  > $(BENCH_DIR)/verilator/$*.log 2>&1; echo $$? > $(BENCH_DIR)/verilator/$*.log.rc
	@echo "verilator $*: $$(grep -m1 -h 'BENCH' $(BENCH_DIR)/verilator/$*.log || echo no verdict) \
	  ($$(grep -h -o 'cpu [0-9.]* s' $(BENCH_DIR)/verilator/$*.log))"

# four-state run from an unknown start: no control output may be X after the resets
XCHECK_DIR := build/xcheck
XCHECK_LIST ?= $(BENCH_LIST)

.PHONY: xcheck xcheck-eco

# arguments: source folder, its file list, log name
define xcheck_run
	@mkdir -p $(XCHECK_DIR)
	@cd $(1) && poppy sim -f $(2) tb/xcheck_tb.sv --threads $(BENCH_THREADS) --top xcheck_tb \
	  > $(abspath $(XCHECK_DIR))/$(3).log 2>&1; echo $$? > $(abspath $(XCHECK_DIR))/$(3).log.rc
	@grep -h -e '^XCHECK' -e '^edges' $(XCHECK_DIR)/$(3).log || echo "$(3): no verdict"
	@[ "$$(cat $(XCHECK_DIR)/$(3).log.rc)" = 0 ] && grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/$(3).log \
	  && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/$(3).log
endef

xcheck:
	$(call xcheck_run,.,$(XCHECK_LIST),xcheck)

# the same from the late change's patched copy
xcheck-eco: $(ECO_SRC)/applied
	$(call xcheck_run,$(ECO_SRC),tb/files.f,xcheck_eco)

# power-ups from a random state, every register read before any write
POWERUP_DIR := build/powerup
POWERUP_SEED ?= 1

.PHONY: powerup powerup-eco

# arguments: source folder, its file list, log name, reset value of AGE_LIMIT
define powerup_run
	@mkdir -p $(POWERUP_DIR)
	@cd $(1) && poppy sim -f $(2) tb/powerup_tb.sv --threads $(BENCH_THREADS) --top powerup_tb \
	  +seed=$(POWERUP_SEED) +age_limit_reset=$(4) \
	  > $(abspath $(POWERUP_DIR))/$(3).log 2>&1; echo $$? > $(abspath $(POWERUP_DIR))/$(3).log.rc
	@grep -h -e '^POWERUP' -e '^power-ups' $(POWERUP_DIR)/$(3).log || echo "$(3): no verdict"
	@[ "$$(cat $(POWERUP_DIR)/$(3).log.rc)" = 0 ] && grep -q '^POWERUP PASS$$' $(POWERUP_DIR)/$(3).log \
	  && ! grep -q 'POWERUP FAIL' $(POWERUP_DIR)/$(3).log
endef

# the block as frozen reads 0 at the address of AGE_LIMIT
powerup:
	$(call powerup_run,.,$(BENCH_LIST),powerup,0)

powerup-eco: $(ECO_SRC)/applied
	$(call powerup_run,$(ECO_SRC),tb/files.f,powerup_eco,4)

# the macro wrapper's gated clocks against the macro with free clocks
SRAM_GATE_DIR := build/sram_gate
SRAM_GATE_LIST := tb/sram_gate.f
SRAM_GATE_SEED ?= 1

.PHONY: sram-gate sram-gate-bad sram-gate-open

# arguments: file list, log name
define sram_gate_run
	@mkdir -p $(SRAM_GATE_DIR)
	@poppy sim -f $(1) --timescale 1ns/1ps --top pcrf_sram_gate_tb --seed $(SRAM_GATE_SEED) \
	  > $(SRAM_GATE_DIR)/$(2).log 2>&1; echo $$? > $(SRAM_GATE_DIR)/$(2).log.rc
	@grep -h -e '^SRAMGATE' -e '^duty' -e '^cycles' $(SRAM_GATE_DIR)/$(2).log || echo "$(2): no verdict"
endef

sram-gate:
	$(call sram_gate_run,$(SRAM_GATE_LIST),sram_gate)
	@[ "$$(cat $(SRAM_GATE_DIR)/sram_gate.log.rc)" = 0 ] && grep -q '^SRAMGATE PASS$$' $(SRAM_GATE_DIR)/sram_gate.log \
	  && ! grep -q 'SRAMGATE FAIL' $(SRAM_GATE_DIR)/sram_gate.log

# A faulty copy of the wrapper, on which the bench must fail with its own
# verdict. argument: target name, whose SRAM_GATE_EDIT_ holds the sed edit
define sram_gate_fault
	@mkdir -p $(SRAM_GATE_DIR)/$(1)
	@sed '$(SRAM_GATE_EDIT_$(1))' rtl/pcrf_sram_128x64.sv > $(SRAM_GATE_DIR)/$(1)/pcrf_sram_128x64.sv
	@! cmp -s rtl/pcrf_sram_128x64.sv $(SRAM_GATE_DIR)/$(1)/pcrf_sram_128x64.sv \
	  || { echo "$(1): the fault was not put in"; exit 1; }
	@sed 's#^rtl/pcrf_sram_128x64.sv$$#$(SRAM_GATE_DIR)/$(1)/pcrf_sram_128x64.sv#' $(SRAM_GATE_LIST) > $(SRAM_GATE_DIR)/$(1)/sram_gate.f
	@grep -qx '$(SRAM_GATE_DIR)/$(1)/pcrf_sram_128x64.sv' $(SRAM_GATE_DIR)/$(1)/sram_gate.f \
	  || { echo "$(1): the file list does not name the faulty copy"; exit 1; }
	$(call sram_gate_run,$(SRAM_GATE_DIR)/$(1)/sram_gate.f,$(1))
	@[ "$$(cat $(SRAM_GATE_DIR)/$(1).log.rc)" != 0 ] && grep -q '^SRAMGATE FAIL' $(SRAM_GATE_DIR)/$(1).log \
	  && ! grep -q 'SRAMGATE PASS' $(SRAM_GATE_DIR)/$(1).log \
	  && echo "$(1): the faulty wrapper was caught"
endef

# the read gate opened by the write enable
SRAM_GATE_EDIT_sram-gate-bad := /u_read_clock_gate/,/);/s/(read_enable)/(write_enable)/
sram-gate-bad:
	$(call sram_gate_fault,sram-gate-bad)

# the read gate's enable stuck at 1, the mutant that survives the top's bench:
# it changes no port, only the clock pulses
SRAM_GATE_EDIT_sram-gate-open := /u_read_clock_gate/,/);/s/(read_enable)/(read_enable || 1)/
sram-gate-open:
	$(call sram_gate_fault,sram-gate-open)
