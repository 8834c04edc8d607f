Static drop of the top's grid
=============================

The sign-off run of the routed top (run record top-n8-layout) failed the
static drop limit of the top level, 2% of the 0.7 V supply, on both nets.
The drop is computed with the slices at 32.5 mW each (260 of the 281 mW) and
every M9 strap taken as an ideal source::

  fail drop/VDD: 2.3817 % (at most 2), 16.7 mV at u_slice0 (128.84, 328.039)
  fail drop/VSS: 2.298 % (at most 2), 16.1 mV at u_slice1 (128.84, 284.554)

Cause
-----

The slice's abstract gives each of its six M6 supply straps per net three pin
shapes: a 32 nm stub at either end and one shape along the whole strap. The
drop analysis draws the slice's current at the centres of those shapes, so
all 46.4 mA of a slice leave the grid at 18 points per net, at x = 29.176,
82.377 and 135.578 um. The M7 straps stood on a 10.8 um pitch that took no
account of the slice, and the nearest of them lay 3.2 to 6.8 um from those
points. That stretch of M6 (0.288 um wide, 1.32 ohm/um) carried the whole
current. From ``VDD.current.csv`` of slice 0:

.. list-table::
   :header-rows: 1

   * - Point
     - Nearest M7 strap
     - M6 between (um)
     - Current per strap (mA)
     - Drop of that piece (mV)
   * - West end, 29.176
     - 35.148
     - 5.97
     - 1.57 to 1.69
     - 12.3 to 13.4
   * - Middle, 82.377
     - 78.348 and 89.148
     - 4.03 and 6.77
     - 2.04 to 2.28 and 1.43 to 1.53
     - 10.9 to 13.7
   * - East end, 135.578
     - 132.348
     - 3.23
     - 2.36 to 2.69
     - 10.1 to 11.5

VSS has the same pattern (10.9 to 14.1 mV). Setting one layer's resistance
to zero at a time in a copy of the analysis, on the same grid and powers,
splits the 16.7 mV of VDD as follows. The M8 and M9 straps and the via
arrays were not the cause.

.. list-table::
   :header-rows: 1

   * - Layer taken as ideal
     - VDD drop (%)
     - Share (mV)
   * - none
     - 2.38
     -
   * - M6 (slice pins)
     - 0.31
     - 14.5
   * - M7
     - 2.01
     - 2.6
   * - M8
     - 2.15
     - 1.6
   * - V6, V7
     - 2.32 each
     - 0.4 each
   * - V8
     - 2.36
     - 0.1

The cell rails of the bands were hidden behind this. On the old grid the
east band's edge cells (x = 174.1 um) already dropped 9.3 mV on VDD and
10.2 mV on VSS, 9.5 um from the last M7 pair.

Change
------

Only the M7 straps of the top's grid (``flow/top/pdn.tcl``) changed. Their
width, spacing and vias, and the M8 and M9 straps, are as before. The pairs
are now placed from the slice's position:

* One pair over each end of the slice, its outer edge 0.3 um inside the slice
  so that it stays clear of the slice's signal pins (the outer 0.256 um), and
  one pair centred over the slice's middle. Eleven pairs over the slice
  column, 10.465 um apart.
* Three pairs in each band, spread evenly from 2 um inside the core's edge to
  the slice (9.208 um apart in the west band, 12.502 um in the east band).

Every pair is VDD to the west. The grid has 17 pairs, against 16 before, so
M7 gives up one pair (1.184 um) over the slice column. The M6 pieces left
between a strap and the slice's draw points are 0.3 to 1.2 um long.

A first trial kept the single regular pitch, re-phased to the slice. It
reached 0.82% and 0.85% on the slices but left the cells at the die's edges
8 um from a strap. On the old placement they then dropped 1.38% (VDD, east
edge) and 1.63% (VSS, west edge at the clock entry). The pairs near the core's edges were
therefore kept. A second trial kept the west band's old 10.8 um pitch. It
gave the same drop on the slices, but the global route after repair
overflowed by 1,283 tracks, so the even spacing was kept.

The top was rebuilt from its floorplan through GDS with ``make final-top``.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Drop, VDD (sign-off)
     - 2.382% (16.7 mV), at ``u_slice0``
     - 1.009% (7.06 mV), at ``clkbuf_0_clk`` (27.3, 187.9); slices 0.82%
   * - Drop, VSS (sign-off)
     - 2.298% (16.1 mV), at ``u_slice1``
     - 0.840% (5.88 mV), at ``u_slice1``
   * - Setup WNS, sign-off, both modes (ps)
     - +28.9
     - +35.3
   * - Hold WNS, sign-off, fast corner (ps)
     - +12.1
     - +8.5
   * - Setup, flow's final report, slow corner (ps)
     - +27.6, TNS 0
     - +24.1, TNS 0
   * - Hold, flow's final report, fast corner (ps)
     - +14.2
     - +14.7
   * - Overflow after repair at global route (tracks)
     - 203
     - 509
   * - Router DRC
     - 0
     - 0
   * - Wire (um), vias
     - 677,830, 411,769
     - 680,451, 418,377

``signoff run signoff/pcrf_top.toml --only ir,grid,routing`` passed all
items::

  PASS  grid         7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed

``--only slack,electrical`` passed 36 of 36 and 13 of 13 items (setup
35.3 ps, hold 8.5 ps).

The worst VDD point is now the root clock buffer in the west band beside the
slice. The band's rails there run 7.7 um from the band's last pair to the
slice's edge, and the pair over the slice's west end has no rails under
it. The overflow after global route rose from 203 to 509 tracks, almost all
vertical, on 337 gcell edges in the west band and 111 in the east band.
Every edge still had free tracks, and detailed routing closed it with no
marker. The figure follows the placement more than the straps, since the
trial with the west band's pairs unchanged overflowed by 1,283 tracks. Pictures: ``pcrf_top_ir_final.png``
(routed top) and ``pcrf_top_ir_final_congestion.png`` (overflow after
repair at global route).

Not checked, and open
---------------------

* Only the ir, grid, routing, slack and electrical checks were run. Antenna,
  DRC, LVS, power and the rest of the sign-off were not run on this layout.
* Hold at the fast corner fell from 12.1 to 8.5 ps. It still meets.
* The slice's pins set where the analysis draws its current, so the grid now
  follows the slice's outline and its pin shapes. A slice of another width,
  or a column that is moved, places the pairs afresh. An abstract with
  other pin shapes changes where the current is drawn.
* The plan's section Power still gives the flow's 0.65% and 0.68% for the
  top. The sign-off's figures above replace them.
* The drop was judged with ideal M9 straps, as the sign-off feeds them. Real
  bumps, or a feed over fewer points, were not modelled.
