# Polar-Cascade-RF

Polar-Cascade-RF is the register file and operand collector block of one half of
a mobile GPU shader core, in ASAP7 at 1.05 GHz (952 ps). It holds 16 warps of
32 registers, each 16 lanes of 32 bits, in 32 two-port 128x64 SRAM macros, and
turns decoded operand requests into three-operand bundles for the ALU lanes.
The top level `pcrf_top` holds eight copies of the hardened partition
`pcrf_slice`, one physical slice of four macros each.

<img src="runs/pcrf_top_ir_final.png" width="180" alt="Routed pcrf_top: west band, eight slices with the mid-height channel, east band">

The routed top (run record `runs/top-ir-drop.rst`): the west band with the
collector control at mid height, the column of eight slices with the channel
between slices 3 and 4, and the east band with the rotation and bundle
registers.

## Targets and results

Figures come from the whole sign-off runs of the slice at commit ddbc8e6 and of
the top at commit cdb9573 (grid change), unless a row names another record. Times are
at the slow corner (SS, 0.63 V, 100 C, 5% OCV) for setup and at the fast corner
for hold. Figures on paths through the SRAM macros rest on their typical-only
timing view and are estimates.

| Target (specification) | Measured | Status |
|---|---|---|
| Core clock 952 ps, setup uncertainty 30 ps | top +35.3 ps, slice +21.2 ps setup slack; flat across levels +28.9 ps (before the grid change) | met |
| Hold, fast corner, 8 ps uncertainty | top +8.5 ps, slice +10.2 ps; flat +10.2 ps (before the grid change) | met |
| Scan shift at 100 MHz | shift mode met at both corners; every chain shifts in simulation (`runs/scan-shift.rst`) | met |
| Port budgets (dispatch 380 ps, result bus 475 ps, bundle 335 ps, control 2 ns) | sign-off `sdc`, `slack` and `clocks` checks pass | met |
| Latency at most 7 cycles | 6 (`FIGURE latency_cycles`) | met |
| One bundle per cycle converged | 1000 per mille | met |
| 0.85 bundles per cycle on the sustained workload | 998 per mille, 3.1% of grants packed | met |
| Outline 2:1 | die 174.69 x 349.38 um | met |
| Starting utilisation 56% | 39.1% by the plan's measure (`runs/top-n8-layout.rst`) | miss, listed |
| About 84,000 cells | 69,337 at `NUM_COLLECTORS` = 8, the end of the range | corrected in the plan |
| Signal routing M1 to M7, power on M8 and M9 | top signals M2 to M7, grid M7 to M9; slice M2 to M6 | met |
| SLVT at most 25% of cells | top 14.7%, slice below 10% | met |
| Static IR drop within 3% per rail (2% top, 1% slice) | slice 0.63%, top 1.01% VDD, 0.84% VSS (`runs/top-ir-drop.rst`) | met |
| DRC and LVS | 0 router violations, the kit's deck clean at both levels | met |


## Status

The slice gives SIGNOFF PASS (commit ddbc8e6). The last whole run of the top
passed 28 checks and failed one, `levels`: the slice had been rebuilt (a
timing-neutral constraint edit for its views) after its own whole run, so no
run of the slice had judged that GDS. The slice's run must be repeated and
then the top's, so the design is not signed off yet.

Closed: the specification, reference model and testbench; the RTL at full
size, frozen with the outline above (`doc/plan.rst`, section RTL freeze); both
levels synthesized, placed, routed and taken to GDS; a whole sign-off run at
each level; flat timing, the scan shift simulation, the four-state check of
the control outputs, equivalence of both levels' routed netlists, and the
floorplan and scan target check.

Open:

- The repeat of the slice's and the top's whole sign-off runs on the current
  slice GDS, for the `levels` check.
- Utilisation of 38.5% placed and 39.1% routed against 56%, set by the bands'
  wiring and the 2:1 outline; listed in `signoff/pending`.
- The top's flat timing has not been repeated since the grid change.

Not built yet: the late-change ECO with its age counters and threshold
register. `make handoff` writes the hand-off views, but has not yet run to
the end. The sign-off command
`signoff` is a tool that the project needs, and only its SIGNOFF PASS counts
as signed off. The project's tools and the step each one runs are listed in
`tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, control registers, ordering rules, resets: the specification |
| `doc/plan.rst` | Units, pipeline, floorplan, clocking, power and the derived budgets |
| `doc/design_review.rst` | Faults found in the plan, their fixes and covering tests |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools behind each step, with versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
OpenROAD-flow-scripts under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks at both levels, the flow at full size as far as CI takes it, the early sign-off run on each placed level, and the floorplan and scan target check |
| `make bench` | Every testbench run |
| `make place-slice`, `make place-top` | Synthesis and placement of each level |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` holds every generated file and is never committed.
