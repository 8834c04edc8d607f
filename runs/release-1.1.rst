Release 1.1
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
5ccebdd with an empty ``build/`` folder: every level to GDS, the ECO on the
new top, the sign-off command at each level and on the ECO database, then
the project's own checks. ``make release`` then ran the sign-off command
with the release bars on each configuration, and ``make handoff`` wrote the
hand-off views, all in the same clone. The power figures and their
comparison with release 1.0 are in the run record power-recovery.

Earlier starts
--------------

A first clean ``make signoff`` of commit f18f771 built every level and
stopped at the slice's sign-off run::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold2137/Y 0.3747 ns (at most 0.32)
   SIGNOFF FAIL pcrf_slice (not signed off): 27 passed; failed: electrical

A hold buffer (``BUFx2``) that the tree's hold repair put on one write mask
bit drives write mask pins of two macros, and its slew after the detailed
route was 375 ps, against the 320 ps limit; the global route had
underestimated the wire. The slice's detailed route is now repaired on
extracted parasitics before fill, as the top's has been since release 1.0
(commit 72fe6d9). In the working checkout the repair found that one pin
over its limit, mended it in one round and left 0 pins over the limits,
with the flow's own setup and hold figures unchanged (+20.3 and +10.1 ps),
and the sign-off command's electrical check passed there.

A second clean run, of commit 72fe6d9, signed off the slice (28 checks),
the top (29) and the ECO (30) with the figures below, equal to the last
digit, and then ran the own checks up to the slice's mutant proofs, where it
was stopped. Those proofs still used the earlier engine, whose first proof
had run out of its 20 minutes in the working checkout: with the macro
clocks gated, signal correspondence no longer closes the read data
registers. The proofs now finish by property-directed reachability (commit
ff80f81), which proved all five and refuted the faulty copy in frame 9, in
6.5 minutes at three jobs, and ``make signoff`` now runs every own check
even where one fails.

A third clean run, of commit ff80f81, passed end to end in 75.2 minutes on
8 threads (the second run shared the host for its first 50 minutes), with
the verdicts and figures below, equal to the last digit, and wrote
``runs/signoff.csv`` (commit e96a50d). ``make release`` (33.3 minutes) and
``make handoff`` (2.4 minutes) passed in the same clone, with the verdicts,
record lines and SDC checks of the sections below. Its mutant check at the
top and the ECO, as the second run's, left a survivor that the design
review's row R22 foresaw: a macro read clock gate's enable stuck at 1,
which changes only the power. The wrapper's
gating bench was then shown to fail on that fault (``make sram-gate-open``,
commit 67bb265), the copy joined ``make signoff`` and the test command
(commit 5ccebdd), and the clean run was made again on that commit.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` of commit 5ccebdd ran to the end in
80.9 minutes on 8 threads, sharing the host with two runs of the test
command for about 35 of them. Its figures equal those of the run of
ff80f81 to the last digit, so ``runs/signoff.csv`` (commit e96a50d) is
unchanged; the DEFs and netlists that the sign-off runs read have the same
digests in both runs, and only the GDS files' digests differ::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   pcrf_slice    power_mw=15.715 setup_slack_ns=0.032101 hold_slack_ns=0.009158 (goal power_mw 15.715, at most 18)
   pcrf_top      power_mw=146.41 setup_slack_ns=0.021414 hold_slack_ns=0.01536 (goal power_mw 146.41, at most 165)
   pcrf_top_eco  power_mw=146.56 setup_slack_ns=0.020057 hold_slack_ns=0.015147 bench_age_bound_margin_cycles=0
   drop          slice 0.34286 % (VSS), top 1.0134 % (VDD), ECO 1.0199 % (VDD)

The slice's ``goals`` check, not applicable at release 1.0, now judges its
power goal. The own checks, in the same make::

   PASS top/utilisation 54.6% against 56% (top cells 3324.5 um2, 8 x slice cells 1362.5 um2, macros 8988.7 um2, core 42515.3 um2)
   PASS top/slvt_share 7.2% (1750 of 24281 cells), limit 25%          (32 target items passed)
   flat func SS setup 23.0 ps hold 21.7 ps     flat func FF hold 9.4 ps        (top)
   flat shift SS hold 34.5 ps                  flat shift FF hold 19.0 ps
   flat func SS setup 21.8 ps hold 22.2 ps     flat func FF hold 9.4 ps        (ECO)
   flat shift SS hold 33.7 ps                  flat shift FF hold 17.8 ps
   SCAN PASS: 2 chains (slice), 21 chains (top), 21 chains (ECO, chain 17 at 988 flops)
   XCHECK PASS (frozen RTL), XCHECK PASS (patched RTL): edges 760, requests 280, bundles 268, control accesses 22
   equivalence: the slice and the top against the RTL, the ECO against the patched RTL, proved equal
   ECO netlist against the frozen RTL: not equivalent, as it must be
   PROVED read_en_q_bank0 to read_en_q_bank3, test_enable_bank2; DIFFERS read_en_q_low_bank0, as it must (frame 9)
   frozen age_frozen: BENCH PASS
   SRAMGATE PASS; the faulty copies: SRAMGATE FAIL (39883 pulse, 55448 data failures) and
     SRAMGATE FAIL (138354 pulse, 0 data failures), "sram-gate-bad: the faulty wrapper was caught",
     "sram-gate-open: the faulty wrapper was caught"
   func: write pins 544, 544 timed, worst fast-corner hold 29.7 ps, 0 failing, hold buffers 440, 352 write pins behind one   (after the tree)
   shift: write pins 544, 544 timed, worst fast-corner hold 9.7 ps, 0 failing                                               (after the tree)
   func: write pins 544, 544 timed, worst fast-corner hold 30.5 ps, 0 failing, hold buffers 610, 329 write pins behind one   (routed)
   shift: write pins 544, 544 timed, worst fast-corner hold 10.5 ps, 0 failing                                              (routed)

The make ended without an error message; the one "Error 1" in its log is
the expected refusal of the ECO netlist against the frozen RTL, which the
recipe inverts.

Release bars
------------

``make release`` ran the command with ``--release`` on each configuration in
the same clone, against the figures of ``runs/signoff.csv``, in 35.0
minutes, with the same verdicts and record lines as in the clone of
ff80f81::

   SIGNOFF PASS pcrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       16 of 16 items passed   (slice)
   PASS  record       19 of 19 items passed   (top)
   PASS  record       20 of 20 items passed   (ECO)

No item was open. The mutant check passed its bars at each level with
these survivors, which the README lists:

* slice: the read-enable registers of the read data registers stuck at 1
  (banks 0 to 3) and the test enable of bank 2's read data register gate
  stuck at 1, the five proved equal by ``make prove-slice``;
* top and ECO: one bit of the lowest free collector's choice stuck at 0,
  and the read clock gate of slice 6's bank 0 with its enable stuck at 1.
  That gate, stuck open, clocks the macro in every cycle but reads only
  with ``ren_in``, so it changes no port and only the power; the wrapper's
  gating bench fails on it (``make sram-gate-open``: 138,354 wrong pulses,
  no wrong word), as it does on the read gate opened by the write enable
  (``make sram-gate-bad``).

Hand-off
--------

``make handoff`` wrote every view to ``build/handoff`` in 3.5 minutes, as
listed in the integration notes, section Hand-off views. Each mode's
self-contained SDC was read alone on the delivered netlist and its slow
SPEF::

   PASS pcrf_top_func.sdc: 2 clocks, setup 17.9 ps, no unconstrained endpoint but the two reset synchronisers' first stages
   PASS pcrf_top_shift.sdc: 2 clocks, setup 3670.3 ps, ..., read with scan_en left free
   PASS pcrf_top_eco_func.sdc: 2 clocks, setup 16.4 ps, ...
   PASS pcrf_top_eco_shift.sdc: 2 clocks, setup 3641.8 ps, ..., read with scan_en left free

The SDC check times the top on the slice's slow Liberty view with the slow
SPEF alone, so its slack checks the file and is not the sign-off figure.
The four SDC checks gave the same figures in the clone of ff80f81. The
delivered ``pcrf_top.lef`` and ``pcrf_top_eco.lef`` are byte for byte the
LEF of release 1.0 (run record power-recovery, section The abstract), in
both clones.

Continuous integration
----------------------

``.ci/run``, which calls ``make ci``, passed in a fresh clone of commit
46b5ef5, the last commit that changes what the test command runs, in 20.5
minutes, while a clean ``make signoff`` ran its sign-off runs on the same
host::

   ci: function checks, run beside ci-flow (log build/ci/function.log):
   ci: layout checks, run beside ci-early ci-targets ci-equivalence (log build/ci/layout.log):
   ci: every stage passed

A pass of commit 5a0f1af, before the stuck-open gate copy joined the test
command, took 15.0 minutes on a host shared the same way. Release 1.0's
test command took 22.3 minutes in a fresh clone of d706b67.

Not run
-------

Everything that ``make signoff``, ``make release`` and ``make handoff`` run
was run. The mutant runs of the sign-off command draw their own samples,
and their survivors are the ones that the README lists. The release 1.0
figures that the README and the run record power-recovery set beside these
come from release 1.0's own records and from its rebuild of commit
f3a4b36, which ran the flow to the top's views, the power check alone and
the functional write-pin hold, not the whole sign-off.
