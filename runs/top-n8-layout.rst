Top layout at eight collectors
==============================

The top was laid out at 952 ps from its netlist with ``NUM_COLLECTORS`` = 8
(17,817 cells, 3,575 registers) and the views of the slice at eight
collectors (106.434 by 33.75 um, committed as ddbc8e6). The flow ran from the
floorplan through clock tree, global route with repair, detailed route, fill
and GDS, with the GDS of the slice merged in. The layout met timing on
extracted parasitics, routed without a router DRC marker, and passed the
sign-off checks of slack, electrical rules, placement, macros and grid. The
utilisation stays a listed miss.

Outline
-------

The width is the sum of the bands, and the height is twice the width. Die
and core differ by one row at the bottom and the top and by a few sites at
the sides, so that the edge rails lie inside the die.

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Sites x rows
   * - Die
     - 174.690
     - 349.380
     - 3,235 x 1,294
   * - Core
     - 174.420
     - 348.840
     - 3,230 x 1,292
   * - Bands: west, slices, east
     - 29.052, 106.434, 38.934
     -
     - 538, 1,971, 721

.. list-table::
   :header-rows: 1

   * - Cells counted
     - Area (um2)
     - Utilisation
   * - Placed: top 3,452.3, slices 8 x 1,371.2, macros 8,988.7
     - 23,410.6
     - 38.5%
   * - Routed: top 3,853.0 with hold buffers and taps, slices, macros
     - 23,811.3
     - 39.1%

The 56% target is missed by 17.5 points. The cause is the outline, not the
cell area: the bands' vertical wiring sets the width (see Bands), and the
2:1 shape then gives a core of 60,845 um2. At this width 56% would need
25,100 um2 of cells besides the macros, against the 14,400 um2 placed at
both levels.
The slice column fills 270 um of the 349 um of height with slices.

Slice column
------------

A slice can start only where two grids meet. Its signal pins are on M6 at
16 nm plus a multiple of 64 nm from its own origin, as are the top's M6
tracks from the die's origin, so an origin in orientation R0 must be a
multiple of 64 nm. Rows are 270 nm, so that happens every 32 rows. The
slice's own rails lie one row inside its outline, VSS at 0.27 um and VDD at
33.48 um, so an origin on a row boundary with the core starting one row
above the die puts each slice rail on a top rail of the same supply. With
the core at the die's edge, as before, the track condition would leave
every slice rail on a rail of the other supply.

Because the rails lie inside the outline, neighbouring slices could abut,
and mirroring alternate slices is no longer needed for the rails. Mirrored
copies meet the track grid only on rows 19 modulo 32, which makes the gaps
beside them 16 or 22 rows, no closer than the 3 or 35 rows of R0 copies,
and mirroring would reverse the pin windows of every second slice. All
slices are therefore R0. The column script picks, for each slice, the start
nearest to the centre of its lane pair among the rows that meet both grids,
with at least 12 rows for the channel.

.. list-table::
   :header-rows: 1

   * - Slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - First core row
     - 1,151
     - 991
     - 831
     - 671
     - 511
     - 351
     - 191
     - 31
   * - Offset from its lane pair (um)
     - +0.37
     - +0.84
     - +1.32
     - +1.79
     - +2.26
     - +2.73
     - +3.21
     - +3.68

All eight slices are 160 rows apart, which leaves gaps of 35 rows (9.45 um).
The channel between slices 3 and 4 holds 33 rows of cells across the column
and lies 2.0 um from mid-height. All 388 signal pin shapes of every slice lie
on M6 tracks, and all its VSS rails on VSS boundaries of the top's rows,
which a script checked on the final DEF.

Bands
-----

Each band was sized by the vertical wires that cross its middle in the
global route of the placed top, counted on M3, M5 and M7, against 75% of
the tracks there (the router's derating).

The previous run found 1,646 wires against 1,360 derated tracks in the 32 um
east band, or 42.5 tracks per um, which asks for 38.7 um. The east band was
set to 38.934 um and was not changed again. At eight collectors 1,706
wires cross its middle against 1,876 derated tracks (91%), and the last
global route leaves 93 tracks of overflow there, beside the bundle metadata
register.

The west band was first set from the previous run's 997 wires against 819
tracks in 20 um, to 25.002 um. At eight collectors 1,126 to 1,175 wires
crossed it between y = 170 and 200 um against about 1,185 derated tracks,
and the global route of the placed top overflowed by 5,662 tracks, 5,422 of
them in the west band around the collector logic. Sized for 85% of the
derated tracks, 1,175 wires need 29 um, so the band is 29.052 um. It now
carries 1,156 to 1,188 wires against 1,400 tracks (85%).

The region of the collector control, queue and arbiter is 140 um tall at
mid-height (it was 110 um), which halved the overflow that was left after
the repairs at global route, from 429 to 203 tracks.

Scan and synchronisers
----------------------

All eight synchroniser stages (``u_rst_sync``, ``u_cfg_rst_sync``,
``u_csr.u_request_sync``, ``u_cfg_port.u_ack_sync``) stay plain flops and
join no chain; the other 3,567 flops are scan flops. The top's chains hold
961, 961, 800, 799 and 46 flops, and the slices' chains 994 each.

Clock tree and scan enable
--------------------------

``clk`` enters at the middle of the west edge. The tree builder balanced the
top's registers and the slices' clock pins with the insertion delay of the
slice's timing view, under a skew limit of 30 ps, with the clock wires
priced as M5. The constraints were read again after the tree, so that the
port budgets count from the built tree, and timing was repaired then.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, final layout
     - Value
   * - Clock buffers (``clk``, ``cfg_clk``)
     - 193, 6
   * - Mean arrival at the top's registers
     - 391.5 ps
   * - Arrival at the slices' clock pins, early to late
     - 194 to 232 ps
   * - Slice insertion delay in its view, min to max
     - 151 to 182 ps
   * - Spread of the top's registers, derates included
     - 67.6 ps

The slices' registers thus see the edge at about 350 to 414 ps, around the
top's mean. ``scan_en`` is fanned out by 263 buffers of fan-out 31 at most to
3,588 pins, up to 20 buffers deep from the south edge.

Stages
------

Setup is at the slow corner and hold at the fast corner, in ps, in the
layout's own mode (``scan_en`` free) unless the row says otherwise.
Overflow is counted against the router's derated capacity; no gcell edge
was short of real tracks at any stage listed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow (tracks)
   * - Placement, ideal clocks
     - -0.2
     - -0.2
     - +1.6
     -
   * - Global route of the placed top, no repair
     - -115.2
     - -2,886.6
     -
     - 259
   * - Clock tree, after repair
     - -28.7
     - -66.6
     - +20.0
     -
   * - Global route with repair
     - -0.7
     - -0.7
     - +20.0
     - 203
   * - Detailed route and fill, extracted
     - +27.6
     - 0
     - +14.2
     - router DRC 0
   * - The same, functional mode
     - +27.2
     - 0
     - +13.7
     -
   * - Sign-off slack, both modes
     - +28.9
     - 0
     - +12.1
     -

The detailed route has 677,830 um of wire and 411,769 vias. The routed top
has 28,863 cells (3,664.4 um2), 6,469 taps and 92,615 fill cells. Repairs
added 1,743 hold buffers after the tree and 1,648 at global route, on the
result bus inputs into ``u_writeback.data_q`` (whose minimum input delay is
0) and on the scan links between flops. The flow's drop analysis gives 0.65% on VDD and
0.68% on VSS for the top's grid.

Worst paths
-----------

On the final layout, extracted, functional mode, slow corner:

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Start
     - Where the time goes
   * - ``scan_out[1]``
     - +24.3
     - ``u_slice0/scan_out[1]``
     - 405 ps inside the slice from its clock pin, then 164 ps of eight
       inverters and a port buffer over about 320 um to the south edge
   * - ``u_slice0/wr_data[9]``
     - +33.5
     - ``u_writeback.data_q[9]``
     - 125 ps clock-to-output into 20 fF, 86 ps of buffer, 144 ps of remap
       select, 126 ps driving the wire to the slice
   * - ``u_slice0/rd_addr[4]``
     - +43.3
     - ``u_collectors.relation_q[35]``
     - 50 ps of fan-out to 33 loads, 10 gates of arbiter and address select
       and a buffer (433 ps), 101 ps of two inverters into 37 fF of wire
   * - ``u_slice6/wr_data``
     - +51.5
     - ``u_writeback.offset_q[0]``
     - the offset's fan-out to the remap selects of all slices
   * - ``u_bundle_out.source_q[1470]``
     - +57.3
     - ``u_bundle_out.dispatch_offset_q[2]``
     - 462 ps of fan-out to the rotation's selects (two hold buffers of
       94 ps on the way), 92 ps of select and a 116 ps buffer
   * - ``u_bundle_out.dispatch_mask_q[11]``
     - +158.8
     - ``u_collectors.dispatch_q[1]``
     - the crossing through the channel

The slice inputs that missed by up to 157 ps on the previous run's global
routes now meet. The read addresses gained from shorter routes, since the
west band no longer overflows, and from repair after the tree. The
remaining margins lie in the two selects that fan out over the full height
(remap offset and bundle offset) and in the scan links of slice 0, whose
pins lie on the south edge 330 um away. No change of the RTL was needed.

Changes and trials
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and effect
   * - Core one row inside the die, slices placed on both grids
     - Origins on rows with pins on tracks and matching rails; the edge
       rails no longer reach past the die
   * - West band 20.0 to 29.052 um, east band 32.0 to 38.934 um
     - Vertical wires at mid-height (see Bands)
   * - Collector region 110 to 140 um tall
     - Overflow after the repairs at global route 429 to 203 tracks
   * - ``scan_en`` setup left to the shift mode in the layout's own mode
     - ``scan_en`` paths timed at 952 ps missed by up to 176 ps after the
       tree and held the repair back; the sign-off modes hold it at 0 or
       time it at 10 ns
   * - The repair's buffering against crosstalk on nets into and over the
       slices turned off (tools' notes)
     - It added 16,009 buffers in 14,880 nets at global route, after which
       the route failed on congestion; with it off, 3 buffers
   * - Timing repaired after the tree, with the constraints read again
     - Port budgets count from the built tree

Two trials were taken back. With the result and bundle registers held in
boxes beside their lanes' pins (on the 25 um west band), the wires crossing mid-height did not fall
(west 1,141, east 1,759), the overflow of the placed top rose from 5,662 to
6,686 tracks, and placement timing fell to -145.9 ps, because the remap's
selects then spread over the full height (446 ps of buffers from the offset
register to slice 0). A global route of 100 rounds instead of 30 gave the
same result as 30.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - Previous run, six collectors
     - This run, eight collectors
   * - Die
     - 142.02 x 284.04 um, core the same
     - 174.69 x 349.38 um, core one row inside
   * - Bands: west, slices, east (um)
     - 20.034, 90.018, 31.968
     - 29.052, 106.434, 38.934
   * - Utilisation (placed)
     - 52.0%
     - 38.5%
   * - Slice origins
     - 8 to 60 nm above row boundaries
     - on rows, pins on M6 tracks, rails matched
   * - Gaps, channel (rows)
     - 1 to 7, 13
     - 35, 35
   * - Synchroniser stages on chains
     - 4 (two ``pcrf_sync``)
     - none
   * - Overflow, placed top (tracks)
     - 34,352
     - 259
   * - Setup WNS at placement
     - -29.7
     - -0.2
   * - Setup WNS on global routes, before repair
     - -156.6
     - -115.2
   * - Setup WNS after repair at global route
     - not run
     - -0.7
   * - Router DRC
     - not routed
     - 0
   * - Setup and hold at sign-off
     - not run
     - +28.9, +12.1

Checks
------

``make check-targets-top`` passed every item on the placed and on the final
DEF but utilisation, which is open::

  PASS top/slice_rows every slice starts on a row boundary
  PASS top/channel 9.450 um between u_slice3 and u_slice4, 33 rows across the column, centre 2.025 um from mid-height
  OPEN top/utilisation 38.5% against 56% (top cells 3452.3 um2, 8 x slice cells 1371.2 um2, macros 8988.7 um2, core 60844.7 um2)
  PASS top/scan_synchronisers 8 synchroniser stages (u_ack_sync, u_cfg_rst_sync, u_request_sync, u_rst_sync in the RTL), none on a chain

``signoff run signoff/pcrf_top.toml --only slack,electrical -D
layout=final/final`` passed (setup 28.9 ps, hold 12.1 ps), and ``--only
placement,macros,grid`` passed on the same layout. Pictures:
``pcrf_top_final.png`` (routed top) and ``pcrf_top_final_congestion.png``
(overflow after the repairs at global route, over the slice column).

Not checked, and open
---------------------

* The full sign-off was not run: routing afresh, antenna, DRC, LVS, drop,
  clocks, constraints, equivalence and the levels are unchecked.
* Utilisation is 38.5% against 56%, a miss set by the outline.
* The result and bundle registers still lie towards mid-height, up to
  198 um and 125 um from their lanes' pins, so their port wires run along
  the bands. Boxes by lane made the remap slower (see Changes and trials).
* The tree of ``scan_en`` is up to 20 buffers deep. It is timed only in
  shift at 10 ns, where that is harmless.
* The scan links of slices 0 and 1 carry the slice's 600 ps and the top's
  475 ps in series and meet by 24 to 40 ps only through a chain of large
  inverters.
* 203 tracks of overflow against the derated capacity remained after global
  route, 93 of them beside the bundle metadata register and the rest in the
  west band; the detailed route closed them.
* The layout rests on the slice's views of its committed run; a new slice
  needs the top run again from its first stage.
