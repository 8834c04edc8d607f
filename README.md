# Polar-Cascade-RF

Polar-Cascade-RF is the register file and operand collector block of one half of
a mobile GPU shader core, in ASAP7 at 1.05 GHz (952 ps). It holds 16 warps of
32 registers, each 16 lanes of 32 bits, in 32 two-port 128x64 SRAM macros, and
turns decoded operand requests into three-operand bundles for the ALU lanes.
The top level `pcrf_top` holds eight copies of the hardened partition
`pcrf_slice`, one physical slice of four macros each.

<img src="runs/pcrf_top_release11_final.png" width="180" alt="Routed pcrf_top of release 1.1 at 146.07 x 292.14 um: west band, eight slices with the mid-height channel, east band">

The routed top of release 1.1 (run record `runs/power-recovery.rst`): the
west band with the collector control at mid height, the column of eight
abutting slices with the channel between slices 3 and 4, and the east band
with the rotation and bundle registers.

## Targets and results

Release 1.1 is signed off. It is release 1.0 with each SRAM macro's `rclk`
gated by its read enable and `wclk` by its write enable, which cuts the
power on the sustained workload by 48%, and it is a drop-in for release 1.0: the
top's outline, pins, pin layers and pin order are unchanged, and the top's
LEF is the same file. The slice, the top and the late change's ECO database
each gave SIGNOFF PASS, with the power goals, in a whole run of the sign-off
command from a clean checkout with an empty build folder (`make signoff` of
commit 5ccebdd, run record `runs/release-1.1.rst`), and again with the
release bars (`make release`). Every own check passed on those layouts, and
no item stands on the pending list. Times are at the slow corner (SS, 0.63
V, 100 C, 5% OCV) for setup and at the fast corner for hold. Figures on
paths through the SRAM macros, power and IR drop rest on the macros'
typical-only view and are estimates. The release 1.1 column comes from that
run (`runs/release-1.1.rst`, `runs/power-recovery.rst`, `runs/signoff.csv`)
and the release 1.0 column from the clean `make signoff` of commit f3a4b36
(`runs/release-1.0.rst`, `runs/eco-release.rst`), unless a row names
another.

| Target (specification) | Release 1.0 | Release 1.1 | Status |
|---|---|---|---|
| Power on the sustained workload: top at most 165 mW, slice at most 18.0 mW | top 280.4 mW, slice 32.5 mW; after the ECO 280.6 mW | top 146.4 mW, slice 15.7 mW; after the ECO 146.6 mW | met at 1.1 (estimates) |
| Static IR drop within 3% per rail (2% top, 1% slice) | slice 0.59%, top 1.24%; after the ECO 1.28% | slice 0.34%, top 1.01%; after the ECO 1.02% | met (estimates) |
| Core clock 952 ps, setup uncertainty 30 ps | top +31.6 ps, slice +30.6 ps, flat +31.0 ps; after the ECO +22.4 ps, flat +30.5 ps | top +21.4 ps, slice +32.1 ps, flat +23.0 ps; after the ECO +20.1 ps, flat +21.8 ps | met |
| Hold, fast corner, 8 ps uncertainty | top +11.1 ps, slice +9.6 ps, flat +9.6 ps; after the ECO +11.3 ps | top +15.4 ps, slice +9.2 ps, flat +9.4 ps; after the ECO +15.1 ps, flat +9.4 ps | met |
| Scan shift at 100 MHz | both corners met; every chain shifts in simulation | the same; chain 17 at 988 flops after the ECO | met |
| Port budgets (dispatch 380 ps, result bus 475 ps, bundle 335 ps, control 2 ns) | sign-off `sdc`, `slack` and `clocks` checks pass | the same | met |
| Latency at most 7 cycles | 6 | 6 | met |
| One bundle per cycle converged | 1000 per mille | 1000 per mille | met |
| 0.85 bundles per cycle on the sustained workload | 998 per mille, 3.1% of grants packed | 998 per mille, 3.1% of grants packed | met |
| Late change: wait bounded by the threshold plus the latency | every diverged request within 6 + `AGE_LIMIT` + k cycles, least margin 0; frozen RTL past the bound (`make bench-age-frozen`) | the same, on the ECO of the release 1.1 top | met |
| Late change: outline, pins and macro placement identical | frozen check: 0 cells moved or removed | frozen check: 0 changes to ports, pins, pin order, outline and placement | met |
| Outline 2:1, die area at most 42,750 um2 | die 146.07 x 292.14 um, 42,673 um2 | unchanged, the same LEF | met |
| Starting utilisation 56% | 54.6% placed, 58.0% routed (target check within 3 points) | 54.6% placed (target check) | met |
| About 84,000 cells | 69,356 at `NUM_COLLECTORS` = 8, the end of the range | 69,386 (sign-off size check, buffers and ties aside) | corrected in the plan |
| Signal routing M1 to M7, power on M8 and M9 | top signals M2 to M7, grid M7 to M9; slice M2 to M6 | unchanged | met |
| SLVT at most 25% of cells | top 4.8% placed, 16.5% routed; slice 8.3% placed | top 7.2% placed, slice 8.3% placed (target check) | met |
| DRC and LVS | 0 router violations, the kit's deck clean at both levels | the same | met |

## Status

Release 1.1 (`doc/release-1.1.rst`) is commit 5ccebdd with the records that
follow it. Its layouts and sign-off come from `make signoff`, `make release`
and `make handoff` of that commit in a clean checkout (`runs/release-1.1.rst`).
The commits since then add only run records and documents. Release 1.0 is rebuilt from its commit f3a4b36:
`git checkout f3a4b36`, then `make signoff`, `make release` and `make
handoff` from an empty `build/` folder (`doc/release-1.0.rst`,
`runs/release-1.0.rst`).

Closed: the specification, reference model and testbench, unchanged for
release 1.1; the RTL at full size, frozen, with one change after freeze for
power (`doc/plan.rst`, section RTL freeze); both levels synthesized, placed,
routed and taken to GDS at the specification's outline; the whole sign-off
at each level and on the ECO database, with the power goals, also with the
release bars; flat timing in both modes at both corners, the scan shift
simulation through every chain, the four-state check of the control
outputs, equivalence of each level's routed netlist, the floorplan and scan
target check, the write-pin hold of the slice in both modes, the gating
bench of the macro wrapper and its faulty copy, all on the release layouts;
proofs that the slice's surviving mutants are equal to the slice at its
ports (`make prove-slice`, `runs/slice-mutant-proofs.rst`).

The late change (age count per collector and `AGE_LIMIT` at 0x02) is an ECO
on the release 1.1 top, with its own whole sign-off (SIGNOFF PASS, 30
checks), flat timing, scan shift, four-state check, equivalence to the
patched RTL (and not to the frozen one) and the directed starvation run on
the patched and the frozen RTL. `make handoff` writes the GDS, LEF, Liberty
at the slow, fast and typical corners, netlists, SPEF per corner, a
self-contained SDC for each mode, the ECO database, the pin order and the
figures to `build/handoff` from a clean checkout (`doc/integration.rst`,
section Hand-off views).

Open and listed:

- A mutant that survives in the top's and the ECO's runs: one bit of the
  choice of the lowest free collector stuck at 0. It changes which collector
  takes a request, and with it only operand lanes whose `bnd_mask` bit is 0,
  which the specification leaves unspecified, so no test can see it and it
  is not equal at the ports (`runs/slice-mutant-proofs.rst`).
- A second mutant survives in the top's and the ECO's runs: a macro read
  clock gate's enable stuck at 1. The gate then clocks the macro in every
  cycle, which reads only with `ren_in`, so the ports do not change, only
  the power. The wrapper's gating bench fails on it (`make sram-gate-open`,
  138,354 wrong pulses), and the sign-off runs' toggle rates show the
  gating on the layout (`runs/power-recovery.rst`).
- The slice's survivors, a read-enable register stuck at 1 in each bank and
  a read gate's test enable stuck at 1, are proved equal to the slice at
  every output from a start of zeros. The sign-off command's own proof cuts
  the macros out and cannot show it, so they stay listed in its runs, where
  the mutant check passes its bars.
- The west band's cell rails are fed from one side over 11 um
  (`runs/top-rail-feed.rst`).
- An urgent request can pass an older request of its own warp and make both
  leave a cycle later (design review, row R14), which the specification
  states.
- The gating bench of the macro wrapper runs without cell delays and drives
  its inputs at the clock's falling edge; the gates' timing is judged by the
  sign-off command's clock gating checks.
- The power and drop figures rest on the macro's typical-only model, which
  charges its clock pins at every edge that they see.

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
| `doc/release-1.1.rst` | Release 1.1: what changed, figures before and after, known limitations |
| `doc/release-1.0.rst` | Release 1.0: contents, known limitations and listed misses |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/README.rst` | The tools behind each step, with versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
OpenROAD-flow-scripts under `$FLOW_HOME`, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks at both levels and on the late change, the flow at full size through routing and the ECO, the early sign-off run on each placed level, the layout and frozen checks, equivalence, and the floorplan and scan target check; the sign-off runs that call no make run beside the flow and beside the early runs (20.5 minutes in a fresh clone of 46b5ef5 on a host shared with a sign-off run, `runs/release-1.1.rst`, section Continuous integration) |
| `make bench`, `make bench-eco` | Every testbench run, on the frozen RTL and on the patched copy |
| `make place-slice`, `make place-top` | Synthesis and placement of each level |
| `make eco-top` | The late change's ECO on the signed-off top (`eco/` holds its patches) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO, then the sign-off command at each and the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make release` | The sign-off command with the release bars on each configuration, after `make signoff` |
| `make prove-slice` | The proofs that the slice's surviving mutants are equal to the slice at its ports |
| `make sram-gate`, `make sram-gate-bad`, `make sram-gate-open` | The macro wrapper with its clock gates against the macro on free clocks, pulses counted on each gated pin; the two faulty copies (read gate opened by the write enable, read gate stuck open) must fail |
| `make write-hold-slice` | Hold at the macros' write pins of the slice, after the tree and routed, in the functional and the shift mode |
| `make clock-arrival-slice` | Arrival of the clock at each macro's `rclk` and `wclk` on the routed slice, at both corners |
| `make handoff` | The hand-off views and databases in `build/handoff` |

`build/` holds every generated file and is never committed.
