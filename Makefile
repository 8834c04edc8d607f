# sources and constraints of each level
pcrf_slice_RTL := rtl/pcrf_pkg.sv rtl/pcrf_clock_gate.sv rtl/pcrf_sram_128x64.sv \
                  rtl/pcrf_slice.sv macros/fakeregfile_128x64.sv
pcrf_slice_SDC := flow/constraints/pcrf_slice.sdc

pcrf_top_RTL := rtl/pcrf_pkg.sv $(filter-out rtl/pcrf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                macros/fakeregfile_128x64.sv
pcrf_top_SDC := flow/constraints/pcrf_top.sdc

all: synth-slice synth-top place-slice

include tools/*.mk

# layout pictures
runs/pcrf_slice_%.png: build/pcrf_slice/%.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(THREADS) scripts/layout_picture.tcl

.PHONY: all
