include = "signoff/pcrf_top.limits.toml"
design = "designs/pcrf_top.json"
patience = 3

# the layout judged: the final one, or a placed stage while the flow is short of it
[vars]
layout = "final/final"

[files]
synth = "build/pcrf_top/synth/synth.v"
def = "build/pcrf_top/$layout.def"
gds = "build/pcrf_top/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pcrf_slice"
lef = "build/pcrf_slice/views/pcrf_slice.lef"
gds = "build/pcrf_slice/final/final.gds"
lib = { slow = "build/pcrf_slice/views/pcrf_slice_slow.lib", fast = "build/pcrf_slice/views/pcrf_slice_fast.lib", typical = "build/pcrf_slice/views/pcrf_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/pcrf_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcrf_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports in functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; functional mode holds scan_en low"
