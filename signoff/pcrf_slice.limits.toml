# Polar-Cascade-RF physical slice, the hardened partition placed eight times in the top.
# It holds one row of four SRAM macros.
kind = "block"
kit = "asap7"
cells = 14000                     # twice this level's own estimate

[timing]

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# every clock during scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0                 # this level's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# power on the sustained workload, release 1.1: the top's 165 mW less its own 20.4 mW of logic,
# shared by eight slices (release 1.0: 32.5 mW)
[[goal]]
figure = "power_mw"
max = 18.0
