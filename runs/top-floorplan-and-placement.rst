Top floorplan and placement
===========================

The top was floorplanned and placed at 952 ps from its netlist with
``NUM_COLLECTORS`` = 6 (15,496 cells, 3,154 registers) and the slice's views
from its routed database. The flow ran through global and detailed placement
and the stock flow's timing repair after placement; a global route was run on
the placed top for congestion. There is no clock tree yet, so all slacks are
with ideal clocks, at the slow corner for setup and at the fast corner for
hold. A provisional abstract of the slice's floorplan and timing views of its
placement can stand in for the slice's views (``make top-slice-views``); they
were built and checked, but the slice's own views were ready by the first
floorplan and served every run. ``NUM_COLLECTORS`` has since gone to 8, and
the top and the slice have to be run again (see Open points).

Outline
-------

Utilization counts the cells of every level and the 32 macros (8,988.7 um2)
over the top's core, as in the design plan. Three bounds apply.

.. list-table::
   :header-rows: 1

   * - Bound
     - Width (um)
     - Height (um)
   * - 56% of the synthesized area (18,229.8 um2)
     - 127.6
     - 255.2
   * - Slice column: 8 x 125 rows, the channel and the gaps (1,019 rows)
     - 137.6
     - 275.1
   * - Bands as the plan derives them: 20 + 90.018 + 32 um
     - 142.02
     - 284.04

The band bound governs. Die and core are both 142.02 um by 284.04 um (2,630
sites by 1,052 rows, exactly 2:1, 40,339 um2).

.. list-table::
   :header-rows: 1

   * - Cells counted
     - Area (um2)
     - Utilization
   * - Synthesis: top 2,189.6, slice 8 x 881.4, macros
     - 18,229.8
     - 45.2%
   * - Placed: top 2,964.7, taps 138.2, slice 8 x 1,086.6, macros
     - 20,784.4
     - 51.5%
   * - Synthesis at ``NUM_COLLECTORS`` = 8: top 2,445.1, slice 8 x 1,126.6, macros
     - 20,446.6
     - 50.7%

The 56% target is missed by 4.5 to 11 points. The cause is the wiring of
the bands, not area: the rotation and the writeback remap need the widths
that the plan derived, and the slice column alone already sets a core larger
than 56% asks for.

The slice column holds 1,019 of the 1,052 rows. A slice has VSS on its south
edge rail and VDD on its north edge rail (125 rows), so two stacked slices in
orientation R0 cannot abut: their edge rails would short. Every slice starts
on an even row, where the top's rail is VSS too, which gives every gap an odd
number of rows. The rows beside a slice are cut over the column, because
their rails would lie on the slice's obstructions, which reach 23 nm past its
edges. The channel is therefore 13 rows (3.51 um), of which 11 hold cells
across the column. The 33 spare rows are spread so that each slice lies
within 1.9 um of its lane pair's pins.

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
   * - First row
     - 924
     - 792
     - 662
     - 536
     - 398
     - 266
     - 134
     - 4

The channel carries a soft placement blockage so that only buffers stand in
it. The gaps between
slices are free of rows and of slice obstructions, and serve as horizontal
routing room.

Bands
-----

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
     - Plan (um)
     - Cells
     - Cell area (um2)
     - Density of its rows
   * - West
     - 20.034
     - 20
     - 12,660
     - 1,478.2
     - 27.0%
   * - Slices
     - 90.018
     - 90
     - 109 in the channel
     - 7.8
     - 1.8%
   * - East
     - 31.968
     - 32
     - 14,488
     - 1,616.9
     - 18.3%

The west band holds the collector control, request queue and arbiter in a
region at mid height (y = 87 to 197 um, the channel at 141.2 to 144.7 um),
with a placement blockage of 8.5 by 45 um in it for the late change. The
control registers lie at y = 197 to 245 um and the control port at 221 to
246 um, below the control pins on the north edge. The bundle metadata
register lies in a region at the east end of the channel, and the core reset
synchroniser beside ``rst_n``. Only 7 nets run straight from one band to the
other; all else crosses through buffers in the channel. Pictures:
``pcrf_top_3_place.png`` and ``pcrf_top_3_place_congestion.png`` (gcells over
the global router's capacity, yellow to red up to 10 tracks over).

Pins follow the integration notes. The result bus and the bundle are in lane
order, each lane's pins inside its sixteenth of the edge (checked for all 32
lanes), ``clk`` on the middle track of the west edge, ``bnd_valid``,
``bnd_ready`` and ``bnd_tag`` around the middle of the east edge, the control
port and the scan ports on M5 above the west band.

Timing
------

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup WNS, slow (ps)
     - TNS, slow (ps)
     - Hold WNS, fast (ps)
   * - Flow mode (``scan_en`` free)
     - -29.7
     - -60.0
     - +2.0
   * - Functional mode (``scan_en`` low)
     - +22.1
     - 0
     - +2.0
   * - Flow mode, global-route parasitics, before any repair there
     - -156.6
     - -8,259
     -

The three failing ends at placement are the ``scan_en`` pins of slices 0, 1
and 2. At ``u_slice0/scan_en`` (-29.7 ps) the flow's 475 ps input budget is
followed by 168 ps of buffers and 56 ps of wire over 300 um from the south
edge, and the slice's view asks for the pin 238.5 ps ahead of the top's
registers, to allow for its own clock tree. This path does not exist in
either sign-off mode.

On global routes the worst ends are the slices' read and write inputs and
the cycle-5 crossing.

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Start
     - Where the time goes
   * - ``u_slice6/rd_addr``
     - -156.6
     - ``u_collectors.g_collector[5].source[1]``
     - 336 ps of logic, 261 ps of buffers, 267 ps of wire, 1.9 times the direct distance
   * - ``u_slice1/rd_addr``
     - -135.5
     - ``u_collectors.g_collector[1].source[0]``
     - 326 ps of logic, 212 ps of buffers, 282 ps of wire
   * - ``u_slice7/wr_data``
     - -111.5
     - ``u_writeback.data_q[90]``
     - 166 ps of logic, 275 ps of buffers, 225 ps of wire over 198 um
   * - ``u_slice6/wr_data``
     - -92.2
     - ``u_writeback.offset_q[0]``
     - 155 ps of logic, 298 ps of buffers, 224 ps of wire, 2.7 times the direct distance
   * - ``u_bundle_out.dispatch_tag_q``
     - -56.3
     - ``u_collectors.granted_q[10]``
     - 284 ps of logic, 310 ps of buffers, 280 ps of wire, 2.9 times the direct distance

The arbiter spends 330 to 450 ps in logic before wires of up to 260 um, and
the remap's data and offset registers reach the far slices through chains of
buffers. Placement estimates take these wires as straight, while the router
leads them round the slice column. No timing repair has run
on global routes yet.

Congestion
----------

Global route ran with the platform's 25% derating on M2 to M7. Demand
exceeds that capacity by 34,352 tracks in all, 10 at most in one gcell, and
9.4% of the die is over it, the worst gcell at 141% near (16.0, 143.6) um.
Only three gcell edges lack free tracks outright, which the router rates as
likely to close in detailed routing.

M3 and M5 are 60% used, M7 28%. The overflow lies in both bands between
y = 90 and 200 um, along the slice column's edges: the arbiter's and the
remap's lines to slices 3 and 4 in the west, and the rotation's 1,536 vertical
wires in the east, which cross every cut of the east band whatever the
placement.

Runs that decided the floorplan
-------------------------------

The first placement, at the height bound with the channel open to logic,
filled the channel with 1,512 cells and overflowed by 170,579 tracks (41% of
the die over). The soft blockage in the channel and the regions followed. The
table compares the two outlines with the final scripts, and a lower placement
density on the final outline.

.. list-table::
   :header-rows: 1

   * -
     - 137.70 x 275.40, bands 18.4 / 29.3
     - 142.02 x 284.04, bands 20.0 / 32.0
     - 142.02 x 284.04, density 0.35
   * - Overflow (tracks)
     - 78,331
     - 34,352
     - 36,106
   * - Die over capacity
     - 11.4%
     - 9.4%
     - 10.6%
   * - Tightest gcell
     - 195%
     - 141%
     - 143%
   * - Gcell edges short of free tracks
     - 190
     - 3
     - 1
   * - Setup WNS, placement (ps)
     - -47.7
     - -29.7
     - -72.8
   * - Setup WNS, global route (ps)
     - -245.3
     - -156.6
     - -145.3

Each trial ran in a folder of its own, for example::

  make TOP_WORK=$PWD/build/pcrf_top/trial_height DIE_AREA="0 0 137.7 275.4" \
    CORE_AREA="0 0 137.7 275.4" WEST_BAND_SITES=340 \
    $PWD/build/pcrf_top/trial_height/results/asap7/pcrf_top/base/3_place.odb

The narrower outline has more than twice the overflow and 60 times the gcell
edges without a free track, which the router rates as unlikely to close, and
loses 18 ps at placement and 89 ps on global routes. A density of 0.35
spreads the cells for 5% more overflow and loses 43 ps at placement, though
it gains 11 ps on global routes, so 0.55 stays. At mid height the east band still carries 1,646 vertical wires
against 1,360 derated tracks, and the west band 997 against 819; at the
router's derating the east band would need about 38 um.

Scan and grid
-------------

All flops but the eight synchroniser stages were swapped to SDFH after
the floorplan, and the top's chains were stitched by location after global
placement, with the slice's scan scripts, which take the flops to keep plain
and the groups of chains as parameters: chain 16 has 751 flops and 17 has
750 (west band), 18 has 800 and 19 has 799 (east band), 20 has 46
(``cfg_clk``). The chains into the east band enter and leave through the
channel.

The grid has M7 straps of 0.544 um at a 10.8 um pitch over the whole block,
and M8 and M9 straps of 1.6 um at 10.8 um, which are the block's supply pins.
The M7 straps meet the rails through via stacks and the slices' M6 straps
through 4 x 7 arrays. V6 arrays stand at 46 nm spacing and V8 at 74 nm.
``check_power_grid`` found VDD and VSS connected.

Checks
------

``signoff run signoff/pcrf_top.toml --early build/pcrf_top/3_place.def``
passed lock, placement (taps, 22,518 cells), constrained, exceptions and sdc.
``make check-targets-top`` passed every target but utilisation (52.0%
against 56%, counted on the placed DEFs). Nothing later than placement was
checked: no clock tree, routing, IR drop or equivalence.

Open points
-----------

* ``NUM_COLLECTORS`` is now 8 in the RTL, and the slice's views still have
  the ports of 6, so the top does not synthesize until the slice is run
  again. The outline holds at 8 (50.7%).
* The slice inputs miss by up to 157 ps on global routes. The arbiter's
  depth and the remap's buffer chains want a shallower arbiter or copies of
  the offset register per slice pair, and the flow wants timing repair after
  global route.
* The east band is over its derated capacity at mid height. A wider east
  band (about 38 um, an outline of about 148 by 296 um) or a detailed route
  at this width should settle it before the outline is frozen.
* The result register lies mostly south of the middle (median y = 92 um)
  while its pins run the full edge, and the bundle register between y = 53
  and 202 um, so the port wires run up to 80 um along the bands.
* The bottom and top rails of the block reach 9 nm beyond the die, because
  die and core coincide.
* The flow mode times ``scan_en`` at the functional period; its three misses
  come from the top's 475 ps budget and the slice's 600 ps meeting in series.
