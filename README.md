# Polar-Cascade-RF

Polar-Cascade-RF is the register file and operand collector block of one half of
a mobile GPU shader core, in ASAP7 at 1.15 GHz (870 ps), the speed grade of
releases 1.2 and 1.3; releases 1.0 and 1.1 run at 1.05 GHz (952 ps). It holds 16 warps of
32 registers, each 16 lanes of 32 bits, in 32 two-port 128x64 SRAM macros, and
turns decoded operand requests into three-operand bundles for the ALU lanes.
The top level `pcrf_top` holds eight copies of the hardened partition
`pcrf_slice`, one physical slice of four macros each.

<img src="runs/pcrf_top_release13_final.png" width="180" alt="Routed pcrf_top of release 1.3 at 146.07 x 292.14 um: west band, eight slices with the mid-height channel, east band">

The routed top of release 1.3 after the late change (run record
`runs/release-1.3.rst`): the west band with the collector control at mid
height, the column of eight abutting slices with the channel between slices
3 and 4, and the east band with the rotation and bundle registers.

## Targets and results

Release 1.3 mends three faults of release 1.2 and lays the top out again,
with the late change made again on it by ECO: the core no longer performs a
control access at power-up that nobody issued, the late change's age count
restarts only when none of a request's reads waits, and the shift mode's
constraints time every gated register and macro pin. The slice's RTL and
layout, the outline, the pins and the port budgets are those of release 1.2.
The slice, the top and the ECO each gave SIGNOFF PASS in a whole run of the
sign-off command from a clean checkout. Times are at the slow corner (SS,
0.63 V, 100 C, 5% OCV) for setup and at the fast corner for hold. Figures on
paths through the SRAM macros, power and IR drop rest on the macros'
typical-only view and are estimates. The release 1.3 column comes from the
clean `make signoff` of commit b7c0792 (`runs/release-1.3.rst`,
`runs/signoff.csv`), the release 1.2 column from that of commit 8950754
(`runs/release-1.2.rst`), unless a row names another.

| Target (specification) | Release 1.2 (870 ps) | Release 1.3 (870 ps) | Status |
|---|---|---|---|
| Core clock 870 ps, setup uncertainty 30 ps | top +19.2 ps, slice +2.9 ps, flat +9.8 ps; after the ECO +25.3 ps, flat +20.2 ps | top +14.4 ps, slice +2.9 ps, flat +3.2 ps; after the ECO +15.0 ps, flat +2.0 ps | met |
| Hold, fast corner, 8 ps uncertainty | top +6.7 ps, slice +5.5 ps, flat +9.5 ps; after the ECO +1.1 ps, flat +8.4 ps | top +10.2 ps, slice +5.5 ps, flat +9.5 ps; after the ECO +8.6 ps, flat +9.5 ps | met |
| Power on the sustained workload at the period: top at most 165 mW, slice at most 17.8 mW | top 155.2 mW, slice 16.7 mW; after the ECO 155.3 mW | top 157.1 mW, slice 16.7 mW; after the ECO 157.1 mW | met (estimates) |
| Static IR drop within 3% per rail (2% top, 1% slice) | slice 0.42%, top 1.33%; after the ECO 1.27% | slice 0.42%, top 1.48%; after the ECO 1.49% | met (estimates) |
| Scan shift at 100 MHz | flat shift hold +10.2 ps, but the registers and macro pins behind clock gates were not timed in shift | every register and macro pin timed in shift at both corners: slice hold +5.5 ps, flat shift hold +9.5 ps; every chain shifts in simulation at both levels and after the ECO | met |
| Port budgets (dispatch 380 ps, result bus 475 ps, bundle 335 ps, control 2 ns) | sign-off `sdc`, `slack` and `clocks` checks pass | the same; port registers within 18.1 ps of their mean at the top | met |
| Power-up: every register at its reset value, no control access without a request | about one power-up in 150 from a random state left a register at a value nobody wrote | 120 power-ups from random states, every register read before any write, on the frozen RTL and with the late change (`make powerup`, `make powerup-eco`) | met |
| Latency at most 7 cycles | 6 | 6 | met |
| One bundle per cycle converged | 1000 per mille | 1000 per mille | met |
| 0.85 bundles per cycle on the sustained workload | 998 per mille, 3.1% of grants packed | 998 per mille (997 after the late change), 3.1% of grants packed | met |
| Late change: wait bounded by the threshold plus the latency | checked only on requests with one read; a diverged request with reads in three banks was offered 9 cycles after acceptance at `AGE_LIMIT` 2, against 8 | every read within `AGE_LIMIT` + k + j cycles of its first wait and every bundle within 6 + `AGE_LIMIT` + k + j of acceptance (20,190 reads and 4,158 bundles checked), least margin 0; frozen RTL past the bound | met |
| Late change: outline, pins and macro placement identical | frozen check: 0 changes | frozen check: 0 changes to ports, pins, pin order, outline and placement; 323 cells added, 9 resized in place, 0 moved or removed | met |
| Outline 2:1, die area at most 42,750 um2 | die 146.07 x 292.14 um, 42,673 um2 | unchanged | met |
| Starting utilisation 56% | 54.6% placed (target check) | 54.6% placed (target check) | met |
| About 84,000 cells | 69,476 (sign-off size check, buffers and ties aside) | 69,478 (sign-off size check, buffers and ties aside) | corrected in the plan |
| Signal routing M1 to M7, power on M8 and M9 | top signals M2 to M7, grid M7 to M9; slice M2 to M6 | unchanged | met |
| SLVT at most 25% of cells | top 7.5% placed, slice 8.7% placed; after the ECO 18.7% | top 8.2% placed, slice 8.7% placed (target check); after the ECO 19.8% | met |
| DRC and LVS | the kit's deck clean at all three; 10 router violations with 7 shorts after the ECO | the kit's deck, the router and LVS clean at the slice, the top and after the ECO | met |

## Status

Release 1.3 (`doc/release-1.3.rst`) is commit b7c0792 with the records
that follow it. Its layouts and sign-off come from `make signoff` of that
commit in a clean checkout, then `make release` and `make handoff` in the
same checkout, the hand-off at e09f5ad, which mends only the hand-off's
SDC check (`runs/release-1.3.rst`). The other commits since b7c0792 add
only that mend, run records, documents and the figures recorded by that
run. Releases 1.0, 1.1 and 1.2 are rebuilt from their commits, f3a4b36,
5ccebdd and e4d213e: `git checkout` the commit, then `make signoff`, `make
release` and `make handoff` from an empty `build/` folder
(`doc/release-1.0.rst` to `doc/release-1.2.rst` and their run records).

Closed: the specification, reference model and testbench; the RTL at full
size, changed since release 1.2 only by the power-up hold-off of control
accesses (`doc/plan.rst`, section RTL freeze); both levels synthesized,
placed, routed and taken to GDS at 870 ps at the specification's outline;
the whole sign-off at the slice, the top and the ECO with the power goals;
the shift mode timed at every register and macro pin; flat timing in both
modes at both corners, the scan shift simulation through every chain, the
four-state check, the power-up bench, equivalence of each level's routed
netlist, the floorplan and scan target check, the hold at the macros' write
and read pins in both modes, the gating bench of the macro wrapper and its
faulty copies, all on the release layouts; the proofs that the slice's
surviving mutants are equal to the slice at its ports.

The late change (age count per collector and `AGE_LIMIT` at 0x02) is an ECO
on the release 1.3 top. Its bench, whose bound check now covers every read
and every bundle, its starvation run, equivalence to the patched RTL (and
not to the frozen one), scan shift, power-up bench and four-state check are
part of `make signoff`. `make handoff` writes the GDS, LEF, Liberty at the
slow, fast and typical corners, netlists, SPEF per corner, a self-contained
SDC for each mode, the ECO database, the pin order and the figures to
`build/handoff` from a clean checkout (`doc/integration.rst`, section
Hand-off views).

Open and listed (there is no pending sign-off item):

- The slice's timing margins are small: +2.9 ps of setup and +5.5 ps of
  hold at sign-off, the same in the functional and the shift mode. The top
  timed flat with the slices' netlists has +3.2 ps of setup (+2.0 ps after
  the ECO), against +14.4 ps (+15.0 ps) through the slice's timing view.
- The macros are clocked 121 to 128 ps after the slice's registers (61 to
  63 ps at the fast corner), by plan and listed in the slice's sign-off
  configuration; 853 hold buffers stand in the slice, 345 write pins and 25
  read pins behind one.
- A mutant that survives in the top's and the ECO's runs: one bit of the
  choice of the lowest free collector stuck at 0. It changes which collector
  takes a request, and with it only operand lanes whose `bnd_mask` bit is 0,
  which the specification leaves unspecified, so no test can see it and it
  is not equal at the ports (`runs/slice-mutant-proofs.rst`).
- A second mutant survives in the top's and the ECO's runs: a macro read
  clock gate's enable stuck at 1. The gate then clocks the macro in every
  cycle, which reads only with `ren_in`, so the ports do not change, only
  the power. The wrapper's gating bench fails on it (`make sram-gate-open`).
- The slice's survivors, a read-enable register stuck at 1 in each bank and
  a read gate's test enable stuck at 1, are proved equal to the slice at
  every output from a start of zeros. The sign-off command's own proof cuts
  the macros out and cannot show it, so they stay listed in its runs, where
  the mutant check passes its bars.
- At power-up the `cfg_clk` period must be at most six times the `clk`
  period while both resets are held for their minimum lengths, since the
  core waits 16 `clk` edges for the control reset (interface specification,
  section Minimum lengths).
- The four-state simulation takes an `if` on an unknown condition as false,
  so before the power-up mend the registers still read their reset values
  there. The four-state check sees the fault only through the core's access
  and write strobes, which it reads inside the block; the power-up bench,
  which forces random states, sees it at the ports.
- The late change's random runs hold the timing model's grants to the
  bound, and the block is tied to the model by every offer edge and the
  counters; the block's own grant cycles are not observed. In the directed
  case with two reads in one bank, the old count shows at the ports only
  through an older request's offer edge.
- An urgent request can pass an older request of its own warp and make both
  leave a cycle later (design review, row R14), which the specification
  states.
- The flow's own timing, with both corners loaded, read 18.5 ps more setup
  than sign-off on an input path of the first layout of release 1.3 (run
  record release-1.3, section Layout of the top). On the released top the
  flow reads +13.1 ps and sign-off +14.4 ps.
- The ECO routes every signal net of the top afresh. On the layouts tried
  for release 1.2 that left up to 10 violations, and on the first layout of
  release 1.3 it moved the clock tree until the tree's wires were kept; the
  released ECO routes clean.
- The west band's cell rails are fed from one side over 11 um
  (`runs/top-rail-feed.rst`).
- The gating bench of the macro wrapper runs without cell delays and drives
  its inputs at the clock's falling edge; the gates' timing is judged by the
  sign-off command's clock gating checks.
- The power and drop figures rest on the macro's typical-only model, which
  charges its clock pins at every edge that they see.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, control registers, ordering rules, resets: the specification |
| `doc/plan.rst` | Units, pipeline, floorplan, clocking, power and the derived budgets |
| `doc/design_review.rst` | Faults found in the plan, their fixes and covering tests |
| `doc/integration.rst` | Notes for chip integration |
| `doc/release-1.3.rst` | Release 1.3: what changed, figures before and after, known limitations |
| `doc/release-1.2.rst` | Release 1.2: what changed, figures before and after, known limitations |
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
| `make ci` | The test command: lock, design, bench, coverage and mutant checks at both levels and on the late change, the flow at full size through routing and the ECO, the early sign-off run on each placed level, the layout and frozen checks, equivalence, and the floorplan and scan target check; the sign-off runs that call no make run beside the flow and beside the early runs (64 minutes in a fresh clone of e4d213e on a host shared with the release runs, 43 of them in the ECO's route; 20.5 minutes at release 1.1; `runs/release-1.2.rst`, section Continuous integration; not run on release 1.3 before it landed, whose ECO takes 8 minutes) |
| `make bench`, `make bench-eco` | Every testbench run, on the frozen RTL and on the patched copy |
| `make powerup`, `make powerup-eco` | 120 power-ups from random states at the rated clocks, every control register read before any write, on the frozen RTL and on the patched copy |
| `make place-slice`, `make place-top` | Synthesis and placement of each level |
| `make eco-top` | The late change's ECO on the signed-off top (`eco/` holds its patches) |
| `make signoff` | Every level from a clean checkout to GDS and the ECO, then the sign-off command at each and the project's own checks (`SIGNOFF_ARGS=--record` records the figures; 126 minutes for release 1.3, 8 of them in the ECO) |
| `make release` | The sign-off command with the release bars on each configuration, after `make signoff` |
| `make prove-slice` | The proofs that the slice's surviving mutants are equal to the slice at its ports |
| `make sram-gate`, `make sram-gate-bad`, `make sram-gate-open` | The macro wrapper with its clock gates against the macro on free clocks, pulses counted on each gated pin; the two faulty copies (read gate opened by the write enable, read gate stuck open) must fail |
| `make write-hold-slice` | Hold at the macros' write and read pins of the slice, after the tree and routed, in the functional and the shift mode, with the hold buffers in front of them |
| `make clock-arrival-slice` | Arrival of the clock at each macro's `rclk` and `wclk` on the routed slice, at both corners, and its offset from the registers' mean |
| `make handoff` | The hand-off views and databases in `build/handoff` |

`build/` holds every generated file and is never committed.
