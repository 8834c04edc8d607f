Polar-Cascade-RF release 1.1
============================

Release 1.1 is release 1.0 with the SRAM macros' clocks gated, for power on
the sustained workload, and the late change applied again by ECO on the new
top. It is a drop-in for release 1.0: the top's outline, pins, pin layers and
pin order are unchanged, and its abstract is the same file. It is commit
5ccebdd with the records that follow it. Its layouts and sign-off come from
``make signoff`` of that commit in a clean checkout with an empty build
folder (run record release-1.1), and the commits after it add only run
records and documents.

What changed, and why
---------------------

Release 1.0's sign-off put 32.5 mW in a slice on the sustained workload,
29.2 mW of it in the four macros, and 5.66 mW of each macro's 7.29 mW was
internal power on ``rclk`` and ``wclk``, which the macro's Liberty charges at
every clock edge. The wrapper tied both pins to ``clk``, while a macro reads
in about 43% of cycles and writes in about 9.5%.

* Each macro's ``rclk`` is gated by its bank's read enable and ``wclk`` by its
  write enable, with ``scan_en`` opening both (design plan, sections RTL
  freeze, Macro clock gates and Power). The enables still reach the macro,
  so it reads and writes as before, and its read data holds while ``rclk``
  is stopped as it did while ``ren_in`` was low.
* In the slice, one buffer ahead of each gate's clock pin after the tree
  keeps ``rclk`` and ``wclk`` of a macro together and passes the read
  gate's enable check; the read port's budget outside the slice is 700 ps
  (was 720) and the scan outputs' 700 ps (was 600); the routed slice is
  repaired on extracted parasitics, as the top is.
* The ECO leaves clock tree cells out of its threshold swaps and swaps the
  driver of a pin over its slew limit after routing.
* New own checks: the write-pin hold in the shift mode too, the wrapper's
  gating bench (``make sram-gate``, with a faulty copy that must fail) and
  the macros' clock pin arrivals (``make clock-arrival-slice``), with a
  second faulty copy, the read gate stuck open (``make sram-gate-open``).

The review of the changed plan gave rows R16 to R24 of the design review,
each with its covering run.

Figures before and after
------------------------

Power and static drop rest on the macro's typical-only model and are
estimates. Setup is at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, 1.0 to 1.1 (goal)
     - Static drop, 1.0 to 1.1
     - Setup, hold 1.0 (ps)
     - Setup, hold 1.1 (ps)
   * - ``pcrf_slice``
     - 32.5 to 15.7 mW (18.0)
     - 0.59% to 0.34%
     - +30.6, +9.6
     - +32.1, +9.2
   * - ``pcrf_top``
     - 280.4 to 146.4 mW (165)
     - 1.24% to 1.01%
     - +31.6, +11.1
     - +21.4, +15.4
   * - ``pcrf_top_eco``
     - 280.6 to 146.6 mW (165)
     - 1.28% to 1.02%
     - +22.4, +11.3
     - +20.1, +15.1

The run record power-recovery gives the power by group, the clock pins'
toggle rates, the write-pin hold in both modes, the clock pins' arrivals and
the comparison of the two releases' abstracts.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release bars
     - Power (goal)
   * - ``pcrf_slice``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 15.7 mW (18.0)
   * - ``pcrf_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 146.4 mW (165)
   * - ``pcrf_top_eco``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - 146.6 mW (165)

The own checks passed on the same layouts: flat timing in both modes at
both corners (functional +23.0 ps setup and +9.4 ps hold at the top, +21.8
and +9.4 ps after the ECO), the scan shift through all 21 chains, the
four-state check, equivalence of every routed netlist, the ECO netlist not
equivalent to the frozen RTL, the floorplan and scan target check (54.6%
placed), the write-pin hold of the slice in both modes (+30.5 ps
functional and +10.5 ps shift, routed), the proofs of the slice's
surviving mutants, the starvation run on the frozen RTL, and the wrapper's
gating bench with its two faulty copies failing. The late change keeps the
outline, pins, pin order and every placed cell and macro of the release 1.1
top (0 moved or removed, 146 resized in place, 323 added).

Known limitations
-----------------

* The PDK has only a typical model of ``fakeregfile_128x64``. Slack on paths
  through a macro at the slow and fast corners, the hold margin at the
  macro write pins, power and static drop are estimates. The model charges
  its clock pins at every edge that they see, so the saving rests on that
  model's figure of 1.345 pJ per edge.
* The power is that of the bench's sustained workload. A workload that
  reads every bank in every cycle draws up to release 1.0's power.
* The gating bench (``make sram-gate``) runs without cell delays and drives
  its inputs at the clock's falling edge; the gates' timing is judged by
  the sign-off command's clock gating checks, not by that bench.
* The static drop is computed with ideal supplies at the top's M9 straps.
  The chip's own drop to the block's grid adds to it.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The design holds 69,386 cells at ``NUM_COLLECTORS`` = 8, the end of
  the range, against the specification's estimate of 84,000 (design plan,
  section Parameters).
* The age bound of the late change, 6 + ``AGE_LIMIT`` + k cycles, holds for a
  request with k urgent requests ahead of it in its bank. An urgent request
  can pass an older request of its own warp, and both then leave a cycle
  later (design review, row R14).
* The west band's cell rails are fed from one side over 11 um (design plan,
  section Power).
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
* A second mutant of the top survives the bench: a macro read clock gate's
  enable stuck at 1, which changes only the power. The wrapper's gating
  bench fails on it (``make sram-gate-open``).
* Five mutants of the slice survive the sign-off command's run (read-enable
  registers and a read gate's test enable stuck at 1). They are proved equal
  to the slice at every output (``make prove-slice``), which the command's
  own proof, with the macros cut out, cannot show.
* The utilisation at the start of routing is 54.6% placed against the 56%
  asked for, within the target check's 3 points.
* The later macro clock edge put hold buffers in front of 352 of the 544
  write pins after the tree, against 199 at release 1.0 (design review,
  row R17), with fewer hold buffers in the slice in all; the routed
  write-pin hold is +30.5 ps, against +38.3 ps.
* The top's setup margin is +21.4 ps, against +31.6 ps at release 1.0.
