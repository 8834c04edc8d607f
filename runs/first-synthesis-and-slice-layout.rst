First synthesis and slice layout
================================

Both levels were synthesized at 952 ps with ``NUM_COLLECTORS`` = 6, and the
slice was laid out from its netlist through placement, clock tree, global
and detailed routing, with its timing views and abstract written from the
routed database. Slack is at the slow corner for setup and the fast corner
for hold, with the 5% derates and the 30 ps and 8 ps uncertainties of the
constraints.

Synthesis
---------

The top counts its own logic only; each slice stands in it as one
instance. Cells exclude the macros and the slice instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Blocks
     - SLVT share
   * - ``pcrf_slice``
     - 5,058
     - 1,604
     - 23
     - 881.4
     - 4 ``fakeregfile_128x64``
     - 3.8%
   * - ``pcrf_top``
     - 15,496
     - 3,154
     - 11
     - 2,189.6
     - 8 ``pcrf_slice``
     - 0.4%

The top was synthesized with the routed slice's slow timing view. The slice
netlist meets its clock by the synthesis estimate (16 ps to spare), and the
top's estimate meets it by 4 ps. The top's plain report, with ideal clocks
and wires by fan-out before any repair, shows -179 ps (TNS -36.3 ns) inside
the collector control::

  Endpoint u_collectors.relation_q[15]$_SDFFE_PP0P_/D, slack -179.3885
  Startpoint u_collectors.relation_q[20]$_SDFFE_PP0P_/CLK, rising edge of clk

Before the slice had a timing view, the worst path of the top ran from
``bnd_ready`` into ``u_collectors.request_q`` (-67 ps).

Slice layout
------------

The slice is 90.018 um by 33.75 um (125 rows). The banks stand at x = 0
(bank 0, mirrored), 16.46 (bank 1), 24.82 (bank 2, mirrored) and 41.28
(bank 3), with 8.1 um channels between banks 0 and 1 and between banks 2
and 3, and the collectors east of bank 3. Picture of the placement:
``pcrf_slice_3_place.png``; after global routing:
``pcrf_slice_5_1_grt.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilisation
     - Setup WNS (ps)
     - Hold WNS (ps)
     - SLVT share
   * - Placement
     - 5,947
     - 63.1%
     - +39.3
     - -11.8, repaired after the tree
     - 1.7%
   * - Clock tree
     - 6,748
     - 67.1%
     - +12.8
     - +9.7
     - 9.0%
   * - Global route
     - 7,019
     - 68.3%
     - +13.1
     - +9.7
     - 8.7%
   * - Detailed route, extracted
     - 7,019
     - 68.3%
     - +15.1
     - +6.7
     - 8.7%

TNS is 0 at every stage shown. Utilisation is cell area over row area
(1,722 um2); the cells include 1,604 scan flops in two chains of 802. The
router left no violations. The flow's own report at global route, with
global-route parasitics, gave +5.0 ps.

Changes from the first layout
-----------------------------

The tree builder put the eight macro clock pins on a tree of their own, 148 ps
ahead of the registers (latency 141 to 290 ps, skew 149 ps). The read
ports, whose budget counts from the registers' mean, then missed setup by
70 ps, and 1,293 hold buffers were inserted. A skew limit of 30 ps balanced
the macros with the registers (latency 270 to 284 ps, skew 14 ps). The hold
margin of the repair went from 20 to 10 ps at the same time, which accounts
for part of the fall in hold buffers.

Hold at the macro read pins then failed by 21 ps and could not be repaired
without breaking setup, because the read budget credited the top with only
20 ps of minimum delay. The read ports now credit the top's register and
arbiter with 60 ps; the write ports keep 20 ps, so their hold margin stays
inside the slice.

The first detailed route left 773 violations, all at the pin edges of banks
1 and 3. There an M5 track runs over the pin column, and the router reached
every pin from above along it. An M5 blockage over each pin column removed
them all.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Clock latency (ps)
     - 141 to 290
     - 270 to 284
   * - Hold buffers after the tree
     - 1,293
     - 580
   * - Setup WNS after the tree (ps)
     - -70.0
     - +12.8
   * - Router violations
     - 773
     - 0

Checks
------

``signoff run signoff/pcrf_slice.toml --early build/pcrf_slice/3_place.def``
passed lock, placement (taps), exceptions and constrained. Its sdc check
failed only because the slice's limits give no ``[[timing.port]]`` for the
budgets that the SDC sets. The top's early run on its netlist passed
constrained and exceptions; its sdc check failed on ``scan_in`` and
``scan_out`` in the functional mode, for which the limits give no budget
either. Tracing the routed netlist from ``scan_in`` to ``scan_out`` found
both chains whole, 802 flops each.

Open points
-----------

* Global routing reports 75% of M6 in use and 23% of the die over what
  detailed routing can fill, all of it over banks 1 to 3: every signal
  between the west pins, the channels and the collectors crosses the macros
  on M6. Detailed routing closed regardless.
* 271 more hold buffers were added at global route, most on scan links.
* The abstract's obstructions reach 23 nm beyond the die, from the rails on
  its edges, and the slice has an odd number of rows, so its bottom and top
  rails are different nets. Stacked copies need a gap or alternate mirroring
  at the top.
* Equivalence of the netlists and of the routed slice was not checked, and
  the scan chains were not simulated.
