# Polar-Cascade-RF

Polar-Cascade-RF is the register file and operand collector block of one half of
a mobile GPU shader core, in ASAP7 at 1.05 GHz (952 ps). It holds 16 warps of
32 registers, each 16 lanes of 32 bits, in 32 two-port 128x64 SRAM macros, and
turns decoded operand requests into three-operand bundles for the ALU lanes.
The top level `pcrf_top` holds eight copies of the hardened partition
`pcrf_slice`, one physical slice of four macros each.

<img src="runs/pcrf_top_eco_final.png" width="180" alt="Routed pcrf_top after the ECO: west band, eight slices with the mid-height channel, east band">

The routed top after the late change's ECO (run record
`runs/eco-age-priority.rst`): the west band with the collector control and
the ECO's cells at mid height, the column of eight slices with the channel
between slices 3 and 4, and the east band with the rotation and bundle
registers.

## Targets and results

The design is not signed off: the outline misses its target (die area at most
42,750 um2 against 61,033 um2), and the design is not signed off while any
target misses. Before that goal was locked, the frozen design gave SIGNOFF
PASS at both levels
in the whole runs of the run record `runs/signoff-both-levels.rst` (layouts of
commit c1d42ee), and the late change's ECO database gave SIGNOFF PASS in the
run of `runs/eco-age-priority.rst` (commit e5c5ffd). `make signoff` from a
clean checkout repeats all three with the same figures and passes the
project's own checks (`runs/make-signoff-clean.rst`, commit c9293fc). Times are at the slow
corner (SS, 0.63 V, 100 C, 5% OCV) for setup and at the fast corner for hold.
Figures on paths through the SRAM macros, power and IR drop rest on the
macros' typical-only view and are estimates.

| Target (specification) | Frozen design | After the ECO | Status |
|---|---|---|---|
| Core clock 952 ps, setup uncertainty 30 ps | top +35.3 ps, slice +21.2 ps; flat +34.3 ps | top +24.1 ps; flat +23.1 ps | met |
| Hold, fast corner, 8 ps uncertainty | top +8.5 ps, slice +10.2 ps; flat +10.2 ps | top +7.7 ps; flat +10.2 ps | met |
| Scan shift at 100 MHz | both corners met; every chain shifts in simulation | the same, chain 17 at 988 flops | met |
| Port budgets (dispatch 380 ps, result bus 475 ps, bundle 335 ps, control 2 ns) | sign-off `sdc`, `slack` and `clocks` checks pass | the same | met |
| Latency at most 7 cycles | 6 | 6 | met |
| One bundle per cycle converged | 1000 per mille | 1000 per mille | met |
| 0.85 bundles per cycle on the sustained workload | 998 per mille, 3.1% of grants packed | 998 per mille | met |
| Late change: wait bounded by the threshold plus the latency | | age run: every diverged request within 6 + `AGE_LIMIT` + k cycles, least margin 0 | met |
| Late change: outline, pins and macro placement identical | | frozen check: 0 cells moved or removed, pins, order and outline equal | met |
| Outline 2:1, die area at most 42,750 um2 | die 174.69 x 349.38 um, 61,033 um2 | unchanged | 2:1 met, area missed, listed |
| Starting utilisation 56% | 39.1% by the plan's measure (`runs/top-n8-layout.rst`) | | miss, listed |
| About 84,000 cells | 69,337 at `NUM_COLLECTORS` = 8, the end of the range | 69,459 | corrected in the plan |
| Signal routing M1 to M7, power on M8 and M9 | top signals M2 to M7, grid M7 to M9; slice M2 to M6 | unchanged | met |
| SLVT at most 25% of cells | top 7.8%, slice 8.9% (target check, placed) | | met |
| Static IR drop within 3% per rail (2% top, 1% slice) | slice 0.63%, top 1.01% | top 1.01% | met |
| DRC and LVS | 0 router violations, the kit's deck clean at both levels | the same | met |

## Status

Closed: the specification, reference model and testbench; the RTL at full
size, frozen with the outline above (`doc/plan.rst`, section RTL freeze);
both levels synthesized, placed, routed and taken to GDS; the whole sign-off
at each level; flat timing, the scan shift simulation, the four-state check
of the control outputs, equivalence of each level's routed netlist, the
write-pin hold of the slice, and the floorplan and scan target check; the
late change (age count per collector and `AGE_LIMIT` at 0x02) as an ECO on
the signed-off top, with its own sign-off, flat timing, scan shift,
four-state check and equivalence. `make handoff` writes the signed-off GDS,
the ECO database, LEF, Liberty at both corners, netlists, SPEF, SDC, the pin
order and the figures to `build/handoff`.

Open and listed:

- Die area of 61,033 um2 against 42,750 um2 at both the top and the ECO,
  and with it a utilisation of 38.5% placed and 39.1% routed against 56%,
  set by the bands' wiring and the 2:1 outline (`signoff/pending`).
- Mutants that survive and that, by reasoning rather than proof, change
  nothing at the ports, so no test has been written for them: in the top's
  and the ECO's runs, one bit of the choice of the lowest free collector
  stuck at 0 (it changes only which collector takes a request); in the
  slice's run, a read-enable register stuck at 1 and a read gate's test
  enable stuck at 1 (the read data register then loads in every cycle,
  which costs power but holds the same data when the collectors take it).
- An urgent request can pass an older request of its own warp and make both
  leave a cycle later (design review, row R14), which the specification
  states.

The sign-off command `signoff` is a tool that the project needs, and only
its SIGNOFF PASS counts as signed off. The project's tools and the step each
one runs are listed in `tools/README.rst`.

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
| `make ci` | The test command: lock, design, bench, coverage and mutant checks at both levels and on the late change, the flow at full size through routing and the ECO, the early sign-off run on each placed level, the layout and frozen checks, equivalence, and the floorplan and scan target check |
| `make bench`, `make bench-eco` | Every testbench run, on the frozen RTL and on the patched copy |
| `make place-slice`, `make place-top` | Synthesis and placement of each level |
| `make eco-top` | The late change's ECO on the signed-off top (`eco/` holds its patches) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO, then the sign-off command at each and the project's own checks |
| `make handoff` | The hand-off views and databases in `build/handoff` |

`build/` holds every generated file and is never committed.
