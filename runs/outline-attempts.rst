Outline at the specification's area
===================================

The frozen top was 174.69 by 349.38 um (61,033 um2, 38.5% placed), against a
die of at most 42,750 um2 at 2:1. A 2:1 die of that area is 146.07 by
292.14 um (2,705 sites by 1,082 rows, 42,673 um2), with a core of 145.80 by
291.60 um. Three attempts were judged at that outline, each at placement and
global route first, and the last was carried through detailed routing. The
wires across each horizontal cut of a band were counted with
``scripts/band_wires.py`` on the global route of the placed top, against the
band's tracks on M3, M5 and M7 derated by the router's quarter. Setup is at
the slow corner on global routes with ideal clocks unless a row says
otherwise.

Before
------

On the frozen top the bands were 29.052 um (west), 106.434 um (slices) and
38.934 um (east). The west band's wires peaked at 1,137 against 1,400
derated tracks, level with the collector region, and the east band's at
1,622 against 1,878 at mid-height. The east profile is the rotation's own:
a cut between lane pairs ``k - 1`` and ``k`` must carry
2 x 192 x min(k, 8 - k) bits for the worst offset, 1,536 at the middle, and
the placed top came within 6% of that at every cut. The slice was
cell-bound at 60% and one macro row tall, and the column used 270 of the
349 um of height.

Attempt 1: slice shape and density
----------------------------------

Cause: the slice's width came from its rows at 60%, and its one macro row
left the column 79 um of height that held nothing. Change: the slice became
128 rows tall, so that neighbours abut on the 32-row grid, and its
collectors were packed denser. Widths were probed with the slice's own flow
to detailed route:

.. list-table::
   :header-rows: 1

   * - Slice width (um)
     - Rows placed
     - Result (flow's report, extracted)
   * - 97.200
     - 67.7%
     - routed, 0 violations, +0.8 ps
   * - 94.500
     - 70.9%
     - routed, 0 violations, +31.9 ps
   * - 91.800
     - 74.4%
     - routed, 0 violations, +29.9 ps
   * - 90.720
     - 76.0%
     - routed, 0 violations, +32.6 ps
   * - 88.560
     - 79.3%
     - global route failed, 7,877 tracks over
   * - 86.400
     - 82.7%
     - global route failed

With the 91.8 um slice and the frozen bands the top reached 160.38 by
320.76 um (51,444 um2, 45.4% placed): 81 tracks of overflow and -60.0 ps.
At the goal's outline, with the bands scaled to 21.978 and 32.076 um, the
column no longer fitted: with the platform's M6 tracks the first slice
start that puts the slice pins on them is core row 31, and 31 + 1,056 rows
overrun the 1,080 of the core. The M6 grid was shifted so that slices start
on row 11, and the column then fitted. That top overflowed by 46,882 tracks
(west 36,210, east 17,776) at -102.6 ps, with 1,164 wires against 1,059
derated tracks in the west band and 1,494 against 1,545 in the east.

Attempt 2: west band wiring
---------------------------

Cause: the west band carried the collector region's whole cone of the slice
pins at mid-height. Change: each slice's exclusive drivers (the last gates
of its read, operand and write pins that serve no other slice and no
register, 253 cells and about 30 um2 per slice) were placed in a strip
beside that slice, the collector region was made 200 um tall, and the
result registers were placed by lane beside their pins. At the goal's
outline the top overflowed by 231,977 tracks (west 75,032) at -430.1 ps.
The exclusive cones draw their inputs from the shared logic, so the shared
lines now ran the band's height: the west band carried 1,100 to 1,268 wires
over most of it, and repair buffers filled the channel. The change was
dropped. The result registers by lane alone, tried later on the routed
outline, moved the misses into the write paths (-46 to -74 ps at the slices'
``wr_data`` pins) and were dropped too.

Attempt 3: the bands' power straps
----------------------------------

Cause: each band held three M7 strap pairs, whose via stacks down to the
rails take M3 and M5 tracks along the whole height, about 3.6 um of the
east band. Change: one pair per band, 2 um from the core's edge beside the
pins; the slices keep theirs. At the goal's outline the overflow fell from
46,882 to 20,761 tracks (west 20,342, east 8,238), at -138.7 ps.

The detailed route then judged it. With the 91.8 um slice (bands 407 and
593 sites) it left 51 violations in the west band's collector region after
17 minutes. With the 90.72 um slice, which gives the west band 30 sites more
(bands 437 and 583 sites), it routed with 0 violations in 75 s from 16,576
tracks of global overflow, at -12.2 ps in the layout's own mode and +12.6 ps
of hold. Derated by a quarter, the router counts far fewer tracks than the bands
carry, so the vertical layers are derated by a tenth instead, which leaves
191 tracks of overflow at global route.

After
-----

The carried layout has the attempt 3 straps, the 90.72 by 34.56 um slice,
the shifted M6 grid, bands of 437 and 583 sites, and a room for the late
change sized from the ECO's 460 cells (50.7 um2): 8.5 by 18 um. The slice's
scan outputs are sized for 25 fF, because the first routed top missed by
12 ps on ``scan_out[5]``, whose 200 um wire from slice 2 to the south edge
loaded the slice pin with 26 fF.

Its first whole sign-off (commit d3fe1c2) failed three checks. The drop was
4.99% on VDD and 4.22% on VSS against 2%, at (116.8, 96.7) um: with one strap
pair at the core's edge, the east band's dense middle rows were fed over
27 um of rail. Setup missed by 17.8 ps on a writeback path from
``u_writeback.offset_q[1]`` to ``u_slice7/wr_data[15]``, and 18 pins broke
the slew limit, the worst 0.439 ns at ``u_writeback.data_q[327]`` against
0.32 ns. Each band therefore got a second pair halfway to the slices, and
the routed top is now repaired on extracted parasitics before fill. On the
trial layout that first repair took the writeback misses from -53.6 ps to
+15.9 ps, and sign-off's slack, electrical, routing and drop checks all
passed. The detailed route still closed with 0 violations with the second
pairs in place, from 1,215 tracks of global overflow.

.. list-table::
   :header-rows: 1

   * -
     - Frozen
     - Attempt 1, reached
     - Goal, attempt 1
     - Goal, attempt 2
     - Goal, attempt 3
     - Carried (commit d3fe1c2)
   * - Die (um)
     - 174.69 x 349.38
     - 160.38 x 320.76
     - 146.07 x 292.14
     - 146.07 x 292.14
     - 146.07 x 292.14
     - 146.07 x 292.14
   * - Bands (um)
     - 29.05, 106.43, 38.93
     - 29.05, 91.80, 39.31
     - 21.98, 91.80, 32.08
     - 21.98, 91.80, 32.08
     - 21.98, 91.80, 32.08
     - 23.60, 90.72, 31.48
   * - West wires, peak / derated tracks
     - 1,137 / 1,400
     - 1,188 / 1,400
     - 1,164 / 1,059
     - 1,268 / 1,059
     - 1,183 / 1,059
     - 1,185 / 1,364 (a tenth)
   * - East wires, peak / derated tracks
     - 1,622 / 1,878
     - 1,621 / 1,894
     - 1,494 / 1,545
     - 1,599 / 1,545
     - 1,501 / 1,545
     - 1,577 / 1,820 (a tenth)
   * - Global route overflow (tracks)
     - 259
     - 81
     - 46,882
     - 231,977
     - 20,761
     - 191 (derated by a tenth)
   * - WNS (ps)
     - -115.2
     - -60.0
     - -102.6
     - -430.1
     - -138.7
     - -10.5 routed, layout's own mode
   * - Utilisation, placed
     - 38.5%
     - 45.4%
     - 54.7%
     - 55.3%
     - 54.7%
     - 54.6%
   * - Router violations
     -
     -
     -
     -
     - 51 (91.8 um slice)
     - 0

The carried top of commit d3fe1c2 had 0 router violations after 4 minutes
of detailed route, -10.5 ps of setup and +15.3 ps of hold in the layout's
own mode (flow's report, extracted; the functional-mode figure of +27.2 ps
in that commit's message was read from a report left over from the frozen
layout), and the target check passed every item on the placed DEFs, with the
utilisation at 54.6% (top cells 3,329.4 um2, eight slices of 1,361.0 um2,
macros 8,988.7 um2, core 42,515.3 um2).

.. image:: pcrf_top_outline_final.png
   :width: 300
   :alt: Routed top at 146.07 by 292.14 um

The whole sign-off of the final layout is in the run record
signoff-outline. The drop was not judged in the trials at placement, which
is how one strap pair per band got as far as the first sign-off.
