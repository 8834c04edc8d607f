Release 1.0
===========

``make signoff`` ran in a fresh clone of commit 4863164 with an empty
``build/`` folder: every level to GDS, the ECO, the sign-off command at each
level and on the ECO database, then the project's own checks. ``make
release`` then ran the sign-off command with the release bars on each
configuration, and ``make handoff`` wrote the hand-off views, all in the same
clone.

First attempt
-------------

The first attempt, at commit 2385eb7, built the slice, the top and the ECO
from the empty folder in 6 minutes, and then stopped at the first sign-off
call, which asked for the release bars and a record in one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now takes ``SIGNOFF_ARGS`` (``--record`` for this run) and
``make release`` runs the release bars afterwards (commit 4863164). The
second attempt ran in the same clone, which kept the layouts of the first,
since no input of a stage had changed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran to the end (exit 0) in 55.4
minutes on 8 threads, and wrote the figures to ``runs/signoff.csv``::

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
   PROVED read_en_q_bank0 to read_en_q_bank3, test_enable_bank2; DIFFERS read_en_q_low_bank0, as it must
   frozen age_frozen: BENCH PASS

The target check passed all 32 items on the placed DEFs. Run on the routed
DEFs of a build whose DEFs compare equal to these, it gives 58.0% utilisation
and a routed SLVT share of 16.5% at the top. ``make equiv-eco-frozen``, which joined the own checks after this
run (commit 48bd329), ran afterwards in the same clone on the same layouts
and found them not equal, as it must.

The top that a clean checkout builds here is the one of the run record
top-rail-feed, DEF for DEF. The slice is the one of the run record
signoff-outline, so its write-pin hold figure there (+30.4 ps after the
tree, +38.3 ps routed) stands; that check was not repeated.

Release bars
------------

``make release``, after the figures of the run above were committed (commit
f3500a3), ran the command with ``--release`` on each configuration:

::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       16 of 16 items passed   (slice)
   PASS  record       19 of 19 items passed   (top)
   PASS  record       20 of 20 items passed   (ECO)

No item was open. The mutant check passed its bars at each level with the
survivors that the README lists (five in the slice, one at the top and one
on the ECO). ``make handoff`` and ``make release`` took 35.8 minutes
together.

Hand-off
--------

``make handoff`` wrote every view to ``build/handoff`` in about 5 minutes:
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

Continuous integration
----------------------

``.ci/run``, which calls ``make ci``, passed in a fresh clone of commit
8d763ee, the first that holds this record, in 18.7 minutes::

   ci: every stage passed

Not run
-------

The write-pin hold check of the slice was not repeated, as above. The
mutant runs of the sign-off command draw their own samples, and their
survivors are the ones that the README lists.

.. image:: pcrf_top_release_final.png
   :width: 300
   :alt: Routed top of release 1.0 at 146.07 by 292.14 um
