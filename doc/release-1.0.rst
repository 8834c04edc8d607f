Polar-Cascade-RF release 1.0
============================

Release 1.0 is the register file and operand collector block at the
specification's outline, with the late change applied by ECO. It is commit
f3a4b36 with the records that follow it. Its layouts and sign-off come from
``make signoff`` of that commit in a clean checkout, and the commits after it
add only run records and documents. Every level and the ECO database
gave SIGNOFF PASS, also under the sign-off command's release bars (run record
release-1.0).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen, and the late change as patches to it
     - ``rtl/``, ``macros/``, ``eco/``
   * - Reference model and testbench
     - ``model/``, ``tb/``
   * - Constraints by mode
     - ``flow/constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``flow/``, ``scripts/``, ``tools/``
   * - Sign-off configurations and the recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - Specification, plan, design review, integration notes
     - ``doc/``
   * - Hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF
       per corner, SDC per mode, the ECO database, pin order, figures
     - ``make handoff``, written to ``build/handoff`` (integration notes,
       section Hand-off views)

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release bars
     - Setup, hold (ps)
     - Static drop
   * - ``pcrf_slice``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - +30.6, +9.6
     - 0.59%
   * - ``pcrf_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +31.6, +11.1
     - 1.24%
   * - ``pcrf_top_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +22.4, +11.3
     - 1.28%

The own checks passed on the same layouts: flat timing in both modes at both
corners (functional +31.0 ps setup and +9.6 ps hold at the top, +30.5 ps and
+9.6 ps after the ECO), the scan shift through all 21 chains, the four-state
check, equivalence of every routed netlist, the ECO netlist not equivalent
to the frozen RTL, the floorplan and scan target check (utilisation 54.6%
placed, 58.0% routed), the write-pin hold of the slice (+38.3 ps routed at
the fast corner), the proofs of the slice's surviving mutants and the
starvation run on the frozen RTL. The late change keeps the outline, pins,
pin order and every placed cell and macro of the frozen top (0 moved or
removed, 73 resized in place), and bounds a diverged request's wait by
6 + ``AGE_LIMIT`` + k cycles with a least margin of 0 (run record
eco-release).

Known limitations
-----------------

* The PDK has only a typical model of ``fakeregfile_128x64``. Slack on paths
  through a macro at the slow and fast corners, the hold margin at the
  macro write pins, power and static drop are estimates.
* The static drop is computed with ideal supplies at the top's M9 straps.
  The chip's own drop to the block's grid adds to it.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The design holds 69,356 cells at ``NUM_COLLECTORS`` = 8, the end of
  the range, against the specification's estimate of 84,000, and no logic is
  added to reach it (design plan, section Parameters).
* The age bound of the late change, 6 + ``AGE_LIMIT`` + k cycles, holds for a
  request with k urgent requests ahead of it in its bank. An urgent request
  can pass an older request of its own warp, and both then leave a cycle
  later (design review, row R14).
* The west band's cell rails are fed from one side over 11 um, and their
  worst point read 1.24% to 1.93% of the supply across the layouts of the run
  record top-rail-feed, against the top's 2%.
* The hand-off SDC of the shift mode is checked with its case analysis on
  ``scan_en`` lifted, because the checking timer passes no clock edge
  through a clock gate whose test enable is held at 1.
* The three SPEF files of a level hold the same values, since the PDK gives
  one set of RC rules for every corner.

Listed misses
-------------

No item stands on the pending list, and no check of the sign-off command
is open. The project lists these items, none of which a check of the
sign-off command fails:

* One mutant of the top survives the bench: a bit of the lowest free
  collector's choice stuck at 0. It changes only operand lanes whose
  ``bnd_mask`` bit is 0, which the specification leaves unspecified, so no
  test can see it.
* Five mutants of the slice survive the sign-off command's run (read-enable
  registers and a read gate's test enable stuck at 1). They are proved equal
  to the slice at every output (``make prove-slice``), which the command's
  own proof, with the macros cut out, cannot show.
* The utilisation at the start of routing is 54.6% placed against the 56%
  asked for, within the target check's 3 points.
