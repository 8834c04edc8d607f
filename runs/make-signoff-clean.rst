make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone with an empty ``build/`` folder, as
the release is judged: every level built to GDS, the ECO, the sign-off
command at each level and on the ECO database, then the project's own
checks.

The first attempt, at commit b4ebe68, built every level and the ECO, and the
slice and the top gave SIGNOFF PASS. The ECO's run then failed ``design``
and every check behind it, because a clean checkout had no patched sources
(``build/eco/src``) and no netlist of the changed top::

  fail files: 15 named files do not exist: build/eco/src/rtl/pcrf_pkg.sv, ...
  SIGNOFF FAIL pcrf_top_eco (not signed off): 17 passed; failed: design, bench, coverage, ...

An attempt before that had failed earlier: a single make found no slice views
when it started, so it planned the top with the snapshot views of the early
flow, whose floorplan DEF a clean checkout lacks. ``make all`` now builds the
top in a make of its own after the slice's views exist, and ``make signoff``
writes the patched sources and the changed top's netlist before the ECO's
run (commit c9293fc). The run was then repeated in the same clone, which
reused the layouts already built, and passed to the end (exit 0)::

  SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  OPEN top/utilisation 38.4% against 56% (top cells 3422.8 um2, 8 x slice cells 1371.2 um2, macros 8988.7 um2, core 60844.7 um2)
  flat func SS setup 34.3 ps hold 34.5 ps          (top)
  flat func FF setup 215.9 ps hold 10.2 ps         (top)
  flat func SS setup 23.1 ps hold 35.8 ps          (ECO)
  flat func FF setup 216.1 ps hold 10.2 ps         (ECO)
  SCAN PASS: 21 chains                             (top and ECO), 2 chains (slice)
  XCHECK PASS                                      (frozen and patched RTL)
  Verdict: EQUIVALENT                              (slice, top, ECO)

The figures equal those of the runs in the main build folder (records
signoff-both-levels and eco-age-priority), and the ``record`` check of each
run found them within 2% of ``runs/signoff.csv``. The first attempt took
43 minutes up to the ECO's failure and the repeat 62 minutes, on 8 threads.
The utilisation miss stays listed in ``signoff/pending``.
