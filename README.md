# Polar-Cascade-RF

Polar-Cascade-RF is the register file and operand collector block of one half of
a mobile GPU shader core, in ASAP7 at 1.05 GHz (952 ps). It holds 16 warps of
32 registers, each 16 lanes of 32 bits, in 32 two-port 128x64 SRAM macros, and
turns decoded operand requests into three-operand bundles for the ALU lanes.
The top level `pcrf_top` holds eight copies of the hardened partition
`pcrf_slice`, one physical slice of four macros each.

<img src="runs/pcrf_top_outline_final.png" width="180" alt="Routed pcrf_top at 146.07 x 292.14 um: west band, eight slices with the mid-height channel, east band">

The routed top at the specification's outline (run record
`runs/signoff-outline.rst`): the west band with the collector control at mid
height, the column of eight abutting slices with the channel between slices
3 and 4, and the east band with the rotation and bundle registers.

## Targets and results

The design is not signed off as this repository builds it. At the
specification's outline (die 146.07 x 292.14 um, 42,673 um2, against at most
42,750 um2) the slice and the top each gave SIGNOFF PASS in a whole run on
the layouts of the build of commit ed11658 (`runs/signoff-outline.rst`),
every own check passed on those layouts, and the late change's ECO on that
database gave SIGNOFF PASS too (`runs/eco-outline.rst`). That build's top,
however, had been synthesized against the frozen slice's timing view, a make
fault now fixed. The top that a clean checkout builds passed every check of
a whole run but the static drop, 2.0001% on VSS against 2%
(`runs/make-signoff-outline.rst`), which stands in `signoff/pending`; its
ECO and own checks were not run. Times are at the slow corner (SS, 0.63 V,
100 C, 5% OCV) for setup and at the fast corner for hold. Figures on paths
through the SRAM macros, power and IR drop rest on the macros' typical-only
view and are estimates. The table gives the figures of the ed11658 build.

| Target (specification) | Frozen design (commit ed11658) | After the ECO | Status |
|---|---|---|---|
| Core clock 952 ps, setup uncertainty 30 ps | top +15.5 ps, slice +30.6 ps; flat +15.9 ps | top +26.6 ps; flat +27.9 ps | met |
| Hold, fast corner, 8 ps uncertainty | top +11.5 ps, slice +9.6 ps; flat +9.6 ps | top +10.6 ps; flat +10.2 ps | met |
| Scan shift at 100 MHz | both corners met; every chain shifts in simulation | the same, chain 17 at 988 flops | met |
| Port budgets (dispatch 380 ps, result bus 475 ps, bundle 335 ps, control 2 ns) | sign-off `sdc`, `slack` and `clocks` checks pass | the same | met |
| Latency at most 7 cycles | 6 | 6 | met |
| One bundle per cycle converged | 1000 per mille | 1000 per mille | met |
| 0.85 bundles per cycle on the sustained workload | 998 per mille, 3.1% of grants packed | 998 per mille | met |
| Late change: wait bounded by the threshold plus the latency | | age run: every diverged request within 6 + `AGE_LIMIT` + k cycles, least margin 0 | met |
| Late change: outline, pins and macro placement identical | | frozen check: 0 cells moved or removed (160 resized in place), pins, order and outline equal | met |
| Outline 2:1, die area at most 42,750 um2 | die 146.07 x 292.14 um, 42,673 um2 (sign-off goal) | unchanged | met |
| Starting utilisation 56% | 54.6% placed, 58.2% routed, by the plan's measure (target check within 3 points) | | met |
| About 84,000 cells | 69,337 at `NUM_COLLECTORS` = 8, the end of the range | 69,459 | corrected in the plan |
| Signal routing M1 to M7, power on M8 and M9 | top signals M2 to M7, grid M7 to M9; slice M2 to M6 | unchanged | met |
| SLVT at most 25% of cells | top 6.6%, slice 8.3% (target check, placed) | 16.6% (ECO log) | met |
| Static IR drop within 3% per rail (2% top, 1% slice) | slice 0.59%, top 1.69% | top 1.69% | met |
| DRC and LVS | 0 router violations, the kit's deck clean at both levels | the same | met |

The outline was reached in three recorded attempts (`runs/outline-attempts.rst`):
a 128-row slice of 90.72 um at 76% placed, abutting slices on a shifted M6
grid, and band power straps that leave the bands' vertical tracks to their
wires. The frozen layouts of commit c1d42ee, at 61,033 um2, had signed off
before the outline goal was locked (`runs/signoff-both-levels.rst`).

## Status

Closed: the specification, reference model and testbench; the RTL at full
size, frozen (`doc/plan.rst`, section RTL freeze); both levels synthesized,
placed, routed and taken to GDS at the specification's outline; the whole
sign-off at each level; flat timing in both modes at both corners, the scan
shift simulation through every chain, the four-state check of the control
outputs, equivalence of each level's routed netlist, the write-pin hold of
the slice, and the floorplan and scan target check, all on the signed-off
layouts; proofs that the slice's surviving mutants are equal to the slice at
its ports (`make prove-slice`, `runs/slice-mutant-proofs.rst`).

The late change (age count per collector and `AGE_LIMIT` at 0x02) is an ECO
on the signed-off top at this outline, with its own whole sign-off (SIGNOFF
PASS, 30 checks), flat timing, scan shift, four-state check, equivalence to
the patched RTL (and not to the frozen one) and the directed starvation run
(`runs/eco-outline.rst`). `make handoff` writes the GDS, LEF, Liberty at the
slow, fast and typical corners, netlists, SPEF, a self-contained SDC for each
mode, the ECO database, the pin order and the figures to `build/handoff`
(`doc/integration.rst`, section Hand-off views). Release 1.0 is not cut: the
clean `make signoff` run stopped at the top's drop, and the release runs of
the sign-off command have not been made.

Open and listed:

- The top built from a clean checkout drops 2.0001% on VSS against the 2%
  budget, in the east band beside the slices, where the band's rails end and
  are fed from one side (`signoff/pending`); a strap pair moved nearer the
  slices cost 20 to 26 ps of setup and was taken back. Its other checks
  pass (+28.0 ps setup, +5.7 ps hold). The ECO and the own checks have not
  been repeated on that build, so the figures in the table above come from
  the ed11658 build.
- A mutant that survives in the top's and the ECO's runs: one bit of the
  choice of the lowest free collector stuck at 0. It changes which collector
  takes a request, and with it only operand lanes whose `bnd_mask` bit is 0,
  which the specification leaves unspecified, so no test can see it and it
  is not equal at the ports (`runs/slice-mutant-proofs.rst`).
- The slice's survivors, a read-enable register stuck at 1 in each bank and
  a read gate's test enable stuck at 1, are proved equal to the slice at
  every output from a start of zeros. The sign-off command's own proof cuts
  the macros out and cannot show it, so they stay listed in its runs, where
  the mutant check passes its bars.
- The starvation run shows the wait unbounded with the age priority off (limit
  0), but was not run on the frozen RTL, which lacks `AGE_LIMIT`; the model's
  plain age order stands in for it (`runs/eco-outline.rst`).
- `make handoff` was run on the build of the signed-off layouts, not yet from
  a clean checkout.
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
| `make prove-slice` | The proofs that the slice's surviving mutants are equal to the slice at its ports |
| `make handoff` | The hand-off views and databases in `build/handoff` |

`build/` holds every generated file and is never committed.
