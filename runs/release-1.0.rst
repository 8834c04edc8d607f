Release 1.0
===========

``make signoff`` ran in a fresh clone of commit f3a4b36 with an empty
``build/`` folder: every level to GDS, the ECO, the sign-off command at each
level and on the ECO database, then the project's own checks. ``make
release`` then ran the sign-off command with the release bars on each
configuration, and ``make handoff`` wrote the hand-off views, all in the same
clone. Commit f3a4b36 differs from commit 4863164, where the same steps ran
first (section Earlier run), by the recorded figures and documents, two
more own checks (the ECO netlist against the frozen RTL, and the slice's
write-pin hold), one recipe for the simulator runs, one declaration of the
top's ports shared by both benches, and one copy of the placement scripts'
database procedures. Every
layout that it builds is the one of 4863164, DEF for DEF: the sign-off
command's input digests of the slice's, the top's and the ECO's DEFs are
equal in both runs, and so is every recorded figure.

A first start, in a folder where the sign-off command found no locked
limits to compare, gave the slice's lock check as not applicable and was
stopped after the slice's run; the run below was made from a fresh clone in
the project's usual place.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran to the end (exit 0) in 64.8
minutes on 8 threads. The figures that it wrote to ``runs/signoff.csv``
equal those recorded from commit 4863164, so the file is unchanged::

   SIGNOFF PASS pcrf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pcrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   pcrf_top      setup_slack_ns=0.031554 hold_slack_ns=0.01113 die_area_um2=42673 power_mw=280.42
   pcrf_top      drop/VDD 1.238 %, drop/VSS 1.2111 % (at most 2)
   pcrf_top_eco  setup_slack_ns=0.022376 hold_slack_ns=0.01129 cells_added=437 cells_moved=0
   pcrf_slice    setup_slack_ns=0.030554 hold_slack_ns=0.009593 die_area_um2=3135.3

The own checks, in the same make::

   PASS top/utilisation 54.6% against 56% (top cells 3336.9 um2, 8 x slice cells 1361.0 um2, macros 8988.7 um2, core 42515.3 um2)
   PASS top/late_change_room free 153.0 of 153.0 um2, 8.500 x 18.000 um at (4.500, 137.070), inside region collectors
   PASS top/slvt_share 4.8% (1155 of 24285 cells), limit 25%
   flat func SS setup 31.0 ps hold 27.5 ps     flat func FF hold 9.6 ps        (top)
   flat shift SS hold 30.6 ps                  flat shift FF hold 14.4 ps
   flat func SS setup 30.5 ps hold 18.1 ps     flat func FF hold 9.6 ps        (ECO)
   flat shift SS hold 39.0 ps                  flat shift FF hold 16.4 ps
   SCAN PASS: 2 chains (slice), 21 chains (top), 21 chains (ECO, chain 17 at 988 flops)
   XCHECK PASS (frozen RTL), XCHECK PASS (patched RTL)
   equivalence: slice, top, and ECO against the patched RTL proved equal
   ECO netlist against the frozen RTL: Verdict: NOT-EQUIVALENT, as it must
   PROVED read_en_q_bank0 to read_en_q_bank3, test_enable_bank2; DIFFERS read_en_q_low_bank0, as it must
   frozen age_frozen: BENCH PASS
   write pins 544, 544 timed, worst fast-corner hold 30.4 ps at u_bank0.u_macro/wmask_in[50], 0 failing   (after the tree)
   write pins 544, 544 timed, worst fast-corner hold 38.3 ps at u_bank3.u_macro/wdata_in[31], 0 failing   (routed)

The target check passed all 32 items on the placed DEFs. Run on the routed
DEFs of a build whose DEFs compare equal to these, it gives 58.0% utilisation
and a routed SLVT share of 16.5% at the top. The write-pin hold of the slice
is now among the own checks and fails when a write pin is untimed or misses;
its figures equal those of the run record signoff-outline, whose slice this
is.

Release bars
------------

``make release`` ran the command with ``--release`` on each configuration,
against the figures recorded in ``runs/signoff.csv``:

::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       16 of 16 items passed   (slice)
   PASS  record       19 of 19 items passed   (top)
   PASS  record       20 of 20 items passed   (ECO)

No item was open. The mutant check passed its bars at each level with the
survivors that the README lists (five in the slice, one at the top and one
on the ECO). ``make release`` took 40.3 minutes.

Hand-off
--------

``make handoff`` wrote every view to ``build/handoff`` in 4.5 minutes:
GDS of the top before and after the ECO and of the slice, LEF, Liberty at
the slow, fast and typical corners for the top, the ECO and the slice, the
routed netlists, SPEF of each corner at both levels, the ECO database, the
pin order and the figures. Each mode's self-contained SDC was read alone on
the delivered netlist and its slow SPEF::

   PASS pcrf_top_func.sdc: 2 clocks, setup 36.7 ps, no unconstrained endpoint but the two reset synchronisers' first stages
   PASS pcrf_top_shift.sdc: 2 clocks, setup 4165.7 ps, ..., read with scan_en left free
   PASS pcrf_top_eco_func.sdc: 2 clocks, setup 17.9 ps, ...
   PASS pcrf_top_eco_shift.sdc: 2 clocks, setup 4178.1 ps, ..., read with scan_en left free

The SDC check times the top on the slice's slow Liberty view, with the
slow SPEF alone, so its slack checks the file and is not the sign-off
figure.

Repeat run
----------

``make signoff``, without a record, ran again from an empty ``build/``
folder in the working checkout at commit fa54ebc, whose flow inputs are
those of f3a4b36, in 115 minutes on 8 threads (this host also took 34.1
minutes for CI, against 18.7 before, so the times of the two runs do not
compare). It ended with exit 0::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each configuration passed one check more than in the recording run: the
comparison of its figures with ``runs/signoff.csv``, which a recording run
does not make. Setup and hold slack, outline and utilisation equal those
above (slice +30.6 ps, top +31.6 ps, ECO +22.4 ps at the slow corner), and
every own check passed again: flat timing in both modes at both corners on
the frozen and the ECO top, the floorplan and scan target check (54.6%
placed), the scan shift at the slice, the top and the ECO, the four-state
check of the frozen and the ECO top (760 edges, 268 bundles each),
equivalence of the three routed netlists and the ECO netlist not equivalent
to the frozen RTL, the five proofs of the slice's surviving mutants (and
their control mutant found different, as it must be), the starvation run on
the frozen RTL, and the slice's write-pin hold (+30.4 ps after the tree,
+38.3 ps routed). ``make release`` and ``make handoff`` then ran in the
same checkout in 77 minutes together, with the verdicts and record lines
of section Release bars (28, 30 and 31 checks) and the same four SDC checks
(setup 36.7, 4165.7, 17.9 and 4178.1 ps).

Timing views by corner
----------------------

Each level's Liberty view is written in a session that loads one corner
only, since a view written with several corners loaded takes the slow
corner's clock-to-output at the fast corner too and would hide hold misses
at the next level. The delivered views of the repeat run at commit fa54ebc
were read for it: the first entry (least input slew and load) of the
rise-delay table of every rising-edge arc gives, at the slow, typical and
fast corners, 266 to 330, 192 to 232 and 150 to 177 ps for the slice's
388 arcs, and 228 to 744, 153 to 508 and 110 to 401 ps for the top's 3,242
(the ECO's within 5 ps of the top's). No fast view carries a slow figure.

Continuous integration
----------------------

``.ci/run``, which calls ``make ci``, passed in a fresh clone of commit
fa54ebc, the first that holds this record of f3a4b36, in 34.1 minutes (the
function checks of the top and the ECO 10.2 minutes, both levels' flow and
the ECO about 11 minutes, the placement, layout and target checks and the
equivalence runs the rest)::

   ci: every stage passed

An earlier pass, of commit 8d763ee, took 18.7 minutes on the same stages.

The serial test command took 40.5 minutes in a fresh clone of commit
7d80258 on an idle host (function checks 13.0, flow 11.5, early runs 4.5,
layout checks 10.5 minutes, the target check and equivalence the rest).
From commit 63816b7 the sign-off runs that call no make go in the
background beside the stages that do, with 7 cores beside the flow's 8:
the function checks beside the flow, and the layout checks beside the
early runs, the target check and equivalence. A fresh clone of the tree of
63816b7 on the same host passed in 24.1 minutes, with 81 verdict lines
equal to those of the serial run but for their times, and ``ci: every
stage passed``. A background part that fails fails the test command: with
its function checks replaced by ``false`` the command printed ``FAIL ci:
function checks`` and stopped with an error before the layout checks.

Until commit d706b67 every make rewrote the slice's timing views, and with
them redid the top's and the ECO's timing reports, so the test command did
both twice, the second time while the background layout checks read the
views. From d706b67 the views are written again only when their inputs
change. A fresh clone of d706b67 wrote them and the reports once and passed
in 22.3 minutes, with ``ci: every stage passed``.

Not run
-------

Everything that ``make signoff``, ``make release`` and ``make handoff`` run
was run. The mutant runs of the sign-off command draw their own samples,
and their survivors are the ones that the README lists. The routed DEFs'
utilisation and SLVT share come from a build whose DEFs compare equal, not
from this clone.

Earlier run
-----------

The same steps ran first in a fresh clone of commit 4863164. A first
attempt there, at commit 2385eb7, built every level from the empty folder
and stopped at the first sign-off call, which asked for the release bars
and a record in one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` then took ``SIGNOFF_ARGS`` and ``make release`` the
release bars. ``make signoff SIGNOFF_ARGS=--record`` took 55.4 minutes and
gave the verdicts and figures above (slice 27, top 29 and ECO 30 checks);
the figures were committed (commit f3500a3), and ``make release`` and
``make handoff`` took 35.8 minutes together, with the verdicts and SDC
checks above. ``make equiv-eco-frozen`` joined the own checks after that
run and ran afterwards in the same clone; the write-pin hold of the slice
was not repeated there.

.. image:: pcrf_top_release_final.png
   :width: 300
   :alt: Routed top of release 1.0 at 146.07 by 292.14 um
