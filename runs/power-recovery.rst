Power recovery (release 1.1)
============================

Release 1.0 drew 32.5 mW a slice and 280.4 mW at the top on the sustained
workload, and 29.2 mW of a slice's power was in its four SRAM macros: the
macro's Liberty charges 1.345 pJ at every edge of ``rclk`` and ``wclk``, and
both pins took every edge of ``clk``. Release 1.1 gates each pin by its own
port's enable (design plan, sections Macro clock gates and Power; design
review, rows R16 to R24). The specification's power goals are at most
18.0 mW for the slice and 165 mW for the top, also after the late change's
ECO.

What changed
------------

* RTL (after freeze, with the power report as its reason): the macro wrapper
  has two clock gates (``ICGx5``), ``rclk`` opened by the bank's read enable
  and ``wclk`` by its write enable, each with ``scan_en`` as its test
  enable. The enables still reach ``ren_in`` and ``wen_in``. The ports,
  the pipeline and the top's behaviour at its ports are those of release
  1.0, which the locked bench and reference model check (latency 6,
  converged 1000 per mille, sustained 998 per mille).
* Slice layout: after the tree, one ``BUFx2`` in front of each gate's
  clock pin, so that ``rclk`` and ``wclk`` come about 20 ps later together
  and the read gate's enable check, which missed by up to 4 ps after the
  tree, passes. The slice's detailed route is repaired on extracted
  parasitics before fill, as the top's is.
* Slice constraints: the read port's budget outside the slice is 700 ps
  (was 720), giving the read address 20 ps for its new hold buffers from
  the top's margin; the scan outputs' budget outside the slice is 700 ps
  (was 600), since the top's tree reaches the slices' clock pins about
  75 ps late after routing and the top had missed ``scan_out`` by 49.7 ps.
* ECO: the threshold swaps leave the clock tree's cells alone, and a start
  cell that drives a pin over its slew limit after the detailed route moves
  up one threshold.
* Own checks: the slice's write-pin hold runs in the functional and the
  shift mode; ``make sram-gate`` simulates the wrapper against the macro on
  free clocks and counts the pulses on each gated pin, and ``make
  sram-gate-bad`` shows that it fails on a faulty copy; ``make
  clock-arrival-slice`` reports the macros' clock pin arrivals; the slice's
  mutant proofs finish by property-directed reachability.

How the figures were made
-------------------------

Release 1.1's figures come from ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit 5ccebdd with an empty ``build/`` folder (run record
release-1.1). Release 1.0's come from the run record release-1.0 and, for
the power by group, the clock pins' toggle rates, the clock pin arrivals and
the abstract, from release 1.0 built again from commit f3a4b36 in a fresh
clone (the slice and the top to their timing views and abstract, then the
sign-off command's power check alone on each, ``--only power``). That
rebuild gave the slice 32.505 mW, as release 1.0's sign-off did.

Every power and drop figure rests on the PDK's typical-only model of
``fakeregfile_128x64``, which has no slow or fast corner and charges its
clock pins at every edge they see, and is an estimate.

Power by level and group
------------------------

In mW, on the sustained workload (``test=workload``, 5,522 ns, typical
corner), from the sign-off command's power report. At the top, each slice
counts with its own run's total.

.. list-table::
   :header-rows: 1

   * - Level, group
     - Release 1.0
     - Release 1.1
   * - Slice, macros (4)
     - 29.177
     - 12.489
   * - Slice, clock tree and gates
     - 0.583
     - 0.443
   * - Slice, sequential
     - 1.069
     - 1.076
   * - Slice, combinational
     - 1.676
     - 1.707
   * - **Slice, total** (goal at most 18.0)
     - **32.505**
     - **15.715**
   * - Top, eight slices
     - 260.04
     - 125.72
   * - Top, clock tree
     - 1.880
     - 1.911
   * - Top, sequential
     - 5.812
     - 5.796
   * - Top, combinational
     - 12.692
     - 12.989
   * - **Top, total** (goal at most 165)
     - **280.42**
     - **146.41**
   * - **ECO, total** (goal at most 165)
     - **280.59**
     - **146.56**

A macro's internal power fell from 5.658 to 1.486 mW; with its leakage
(0.13 mW) and the 1.5 mW that the specification states per macro it draws
3.12 mW, against 7.29. The design plan's derivation, 2.82 x (0.43 + 0.095)
= 1.48 mW a macro, 15.8 mW a slice and 147 mW at the top, agrees with the
runs within 0.6%. The slice's tree lost 0.14 mW because the macros' clock
pins and their wires now hang behind the gates. The top's own logic rose
from 20.38 to 20.70 mW, most of it in the combinational cells of a new
layout; the slices' share fell by 134.3 mW.

Clock pins' toggle rates
------------------------

Transitions per second and the share of time high, from the activity that
the slice's power check used:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.0
     - Release 1.1
     - Enable's duty (1.1)
   * - ``rclk``, banks 0 to 3
     - 2.101e9, 0.500
     - 8.84e8 to 9.20e8, 0.210 to 0.219
     - ``ren_in`` high 42.1 to 43.8% of the time
   * - ``wclk``, banks 0 to 3
     - 2.101e9, 0.500
     - 1.90e8 to 2.11e8, 0.045 to 0.050
     - ``wen_in`` high 9.1 to 10.0% of the time

Each gated pin pulses in the cycles whose enable is high, half of each of
them high: 0.219 for bank 0's ``rclk`` is half of its read enable's 43.8%.

Static drop
-----------

With ideal supplies at the level's own pins (slice) or at the top's M9
straps (top, ECO), worst of the two rails:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
     - Limit
   * - Slice
     - 0.59%
     - 0.34% (VSS), 0.29% (VDD)
     - 1%
   * - Top
     - 1.24%
     - 1.01% (VDD), 0.92% (VSS)
     - 2%
   * - ECO
     - 1.28%
     - 1.02% (VDD), 0.92% (VSS)
     - 2%

Timing
------

Setup at the slow corner and hold at the fast corner, in ps, from the
sign-off runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 setup, hold
     - Release 1.1 setup, hold
   * - Slice
     - +30.6, +9.6
     - +32.1, +9.2
   * - Top
     - +31.6, +11.1
     - +21.4, +15.4
   * - ECO
     - +22.4, +11.3
     - +20.1, +15.1

Flat timing of the whole top (``make flat-timing``, ``make flat-timing-eco``:
the routed netlists of the top and of the slice with their sign-off
parasitics, one corner at a time), worst functional setup at the slow
corner and hold at the fast corner, in ps: release 1.0 +31.0 and +9.6 at
the top, +30.5 and +9.6 after the ECO; release 1.1 +23.0 and +9.4 at the
top, +21.8 and +9.4 after the ECO. In the shift mode release 1.1 has 19.0
ps (top) and 17.8 ps (ECO) of hold at the fast corner, against 14.4 and
16.4 ps at release 1.0.

The top's setup margin fell by 10.2 ps, to +21.4 ps, on a path from the
writeback's offset register to slice 1's write data: the top is laid out
again on the new slice's views, and its routed repair aims at 15 ps of
setup, so it stops short of release 1.0's figure. The slice's setup rose
by 1.5 ps and its hold fell by 0.4 ps; the top's hold rose by 4.3 ps.

Write pins and the macros' clocks
---------------------------------

``make write-hold-slice`` times every macro write pin (544) at the fast
corner after the tree (placement parasitics) and on the routed slice
(extracted), in ps, with the slice's hold buffers and the write pins that
one of them drives. Release 1.0's figures come from the same target on its
rebuild from commit f3a4b36, whose script knew only the functional mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, functional
     - Release 1.1, functional
     - Release 1.1, shift
     - Hold buffers, write pins behind one (1.0; 1.1)
   * - After the tree
     - +30.4
     - +29.7
     - +9.7
     - 464, 199; 440, 352
   * - Routed
     - +38.3
     - +30.5
     - +10.5
     - 675, 236; 610, 329

Every write pin is timed and none misses in either mode. The margin after
the tree is that of release 1.0 within 0.7 ps, as the design review's row
R17 asked, but the later macro clock edge moved part of the hold repair onto
the write pins: 352 of them are behind a hold buffer after the tree,
against 199, while the slice holds fewer hold buffers in all (440 against
464 after the tree, 610 against 675 routed), and its cell area grew by 1.5%
(1,486.8 against 1,464.2 um2, sign-off). The routed margin is 7.8 ps below
release 1.0's. In the shift mode the margin is about 10 ps at both stages.

``make clock-arrival-slice`` reads the latest arrival of the rising edge at
each macro's ``rclk`` and ``wclk`` on the routed slice:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.0, ``rclk`` and ``wclk``
     - Release 1.1, ``rclk`` and ``wclk``
     - Widest ``rclk`` - ``wclk``, 1.0 and 1.1
   * - Slow
     - 171.1 to 179.8 ps
     - 202.2 to 207.9 ps
     - +4.0 and -5.7 ps
   * - Fast
     - 103.0 to 108.3 ps
     - 115.3 to 120.8 ps
     - +1.9 and -5.4 ps

The macros' clock pins see the edge about 30 ps later at the slow corner
and 13 ps later at the fast corner than at release 1.0, the delay of the
gate and of the buffer in front of it beyond the tree's balance. A later
edge at a macro asks more hold of its inputs, the write pins and the read
address alike, and the tree's hold repair gave them more delay (section
Write pins and the macros' clocks); the 20 ps given to the slice's read
port budget pay for the read address's share (design plan, section Macro
clock gates).

The two pins of each macro stay together, so a read and a write of one
entry at one edge meet the macro as they did on free clocks (design
review, row R21).

The abstract
------------

The top's abstract of release 1.1, as ``make handoff`` delivers it, was
set beside the one that ``make views-top`` wrote from release 1.0 built
again from commit f3a4b36.
The two files are identical, byte for byte (SHA-256 beginning
2085e9ddf71b2997 for both): ``SIZE 146.07 BY 292.14``, 2,279 pins (2,277
signal bits, ``VDD`` and ``VSS``), 2,157 of them on M4 on the west and east
edges, 120 on M5 on the north and south edges, the supplies on M9, in the
same order and at the same places, with the same obstructions. The late
change's frozen check at the ECO found 0 changes to the ports, pins, pin
order, outline and placement of the release 1.1 top.

Own checks
----------

All in the clean ``make signoff`` of 5ccebdd (run record release-1.1), on
the layouts above: the floorplan and scan target check (32 items, 54.6%
placed at the top), flat timing in both modes at both corners of the top
and the ECO, the scan shift through every chain of the slice (2), the top
(21) and the ECO (21, chain 17 at 988 flops), the four-state check of the
frozen and the patched top (760 edges, 268 bundles each), equivalence of
the three routed netlists and the ECO netlist not equivalent to the frozen
RTL, the five proofs of the slice's surviving mutants and their faulty
copy refuted, the starvation run on the frozen RTL, the wrapper's gating
bench and its two faulty copies, and the slice's write-pin hold in both
modes.
The gating bench ran 200,260 cycles (54,848 reads, 59,913 writes, 11,379
of them to one address at one edge, 15,988 with ``scan_en`` high) with a
pulse on ``rclk`` and ``wclk`` in every cycle whose enable or ``scan_en``
was high and in no other, and the read data equal to the macro's on free
clocks; the copy whose read gate takes the write enable failed with 39,883
wrong pulses and 55,448 wrong words, and the copy whose read gate is stuck
open, a mutant that survives the top's bench since it changes no port,
with 138,354 wrong pulses and no wrong word. The late change's ECO added 323 cells,
moved or removed none and resized 146 to a faster threshold, with one
driver swapped for a pin over its slew limit after routing.

Not run
-------

The release 1.0 rebuild ran the flow to the top's views and the power
check alone at each level, not the whole sign-off; its write-pin hold was
run in the functional mode only, which its script knew. The power of any
workload other than the bench's sustained one was not computed. The layout
pictures below were drawn by ``scripts/layout_picture.tcl`` (slice) and
``flow/top/picture.tcl`` (top) from the DEFs of the clean run of commit
ff80f81, which equal those of 5ccebdd's.

.. image:: pcrf_slice_release11_final.png
   :width: 600
   :alt: Routed slice of release 1.1, 90.72 by 34.56 um

.. image:: pcrf_top_release11_final.png
   :width: 300
   :alt: Routed top of release 1.1 at 146.07 by 292.14 um
