Polar-Cascade-RF design plan
============================

Polar-Cascade-RF is the register file and operand collector block of one half of
a shader core. It is built as a top level, ``pcrf_top``, holding eight copies of
one hardened partition, ``pcrf_slice``. Each slice is one physical slice of the
register file: one row of four two-port SRAM macros (``fakeregfile_128x64``),
one per bank, with the read registers and every collector's share of the
operands for its 64 bits. The ports and the behaviour seen at them are specified
in the interface specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_COLLECTORS``
     - 8
     - Operand collectors, accepted range 2 to 8. Set in ``pcrf_pkg`` so that
       the slice, which the top instantiates without an override, always
       matches.

The planned size was about 84,000 cells at 6 collectors. The first synthesis
counted 8 x 5,058 + 15,496 = 55,960 cells at 6 (run record
first-synthesis-and-slice-layout). At 8, the end of the range and the count
nearest the plan, the netlists that were laid out count 8 x 6,444 + 17,817 =
69,369 cells (run records slice-n8-layout-and-signoff and top-n8-layout). The
planned size is therefore corrected to the measured 69,369 cells, and no logic
is added to reach 84,000.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - ``pcrf_req_queue``
     - top
     - Two-entry queue at the dispatch port. ``req_ready`` is a register. Each
       entry stores the request and its warp's offset, read at acceptance.
   * - ``pcrf_collector_ctrl``
     - top
     - Collector state, allocation, age order, landing of operands, dispatch
       choice and release.
   * - ``pcrf_arbiter``
     - top
     - For each bank, the oldest waiting read wins. With packing enabled, the
       oldest remaining read whose physical slice mask is disjoint from the
       winner's wins second. Drives the macro read pins directly.
   * - ``pcrf_slice``
     - partition
     - Four macros, their read data registers, every collector's 64-bit share
       of its three operands with a 4:1 bank select and clock gates, the
       dispatch select and the slice output register.
   * - ``pcrf_writeback``
     - top
     - Result bus register, inverse remap to physical slices, lane write
       masks, write address and bank enables.
   * - ``pcrf_bundle_out``
     - top
     - Output stage control, rotation from physical slice order to lane order
       and the bundle output register.
   * - ``pcrf_csr``
     - top
     - Control registers in the core domain and the core side of the control
       handshake.
   * - ``pcrf_cfg_port``
     - top
     - ``cfg_clk`` side of the control port.
   * - ``pcrf_sram_128x64``, ``pcrf_clock_gate``, ``pcrf_sync``,
       ``pcrf_reset_sync``
     - both
     - Wrappers for the macro, the clock gate cell, a two-flop synchroniser and
       the reset synchroniser.

Pipeline
--------

Edge 0 is the edge at which a request is accepted. A converged request with its
three sources in three banks, meeting no conflict, moves as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Place
   * - 0
     - Request queue entry, with the warp's offset
     - west band
   * - 1
     - Collector state (allocation)
     - west band
   * - 2
     - Macro read address and enable, sampled by the macro. The grant is
       computed in cycle 2 from the registered collector state and drives the
       macro pins. The grant is also registered in the top.
     - macros, west band
   * - 3
     - Read data register beside each macro; the grant moves one stage on
     - slice, west band
   * - 4
     - Collector operand register, through the bank select; the operand is
       marked landed
     - slice, west band
   * - 5
     - Slice output register (dispatch select) and bundle tag, mask and
       offset; the collector is released and can be allocated again at this
       same edge
     - slice east edge, top
   * - 6
     - Bundle output register, after the rotation to lane order
     - east band

A result beat is registered at edge 0 of its own. In cycle 1 it is remapped to
physical slices and drives the macros' write pins, which the macros sample at
edge 1.

Collector control
-----------------

Each collector holds: valid, warp, three source registers, the 16-bit lane mask,
the 8-bit physical slice mask (lane pairs with an active lane, rotated by the
offset), offset, tag, and for each operand a waiting bit (read not granted yet).
Two grant stages per collector and operand follow a granted read to the edge at
which it lands in the operand register.

Age order is an ``N x N`` matrix: ``older[i][j]`` is set when collector ``i``
was allocated before collector ``j``. A warp matrix ``blocks[i][j]`` is set when
``i`` is older than ``j`` and holds the same warp. Both are written at
allocation, so no comparison of warps is needed in the cycle.

* Allocation: the queue head moves into the lowest-numbered free collector. A
  collector that is released at an edge counts as free at that edge. Because
  the release depends on ``bnd_ready``, two choices are computed from registered
  state (with and without the release), and the release only selects between
  them.
* Reads: a collector requests bank ``b`` when one of its operands waits for a
  register in bank ``b``. A grant to collector ``c`` for bank ``b`` reads the
  register of its lowest waiting operand in that bank, and lands in every
  waiting operand of ``c`` that names the same register.
* Dispatch: a collector is ready when no operand waits and no grant is in
  flight. The candidate is the oldest ready collector with no older collector of
  the same warp. The candidate is dispatched (released) at an edge where the
  slice output register is empty or moves on.
* An empty slice mask leaves every operand not waiting, so such a request is
  ready in the cycle after allocation.

Arbiter
-------

For each bank ``b``, in the cycle after the collector state is registered:

* First grant: the oldest collector requesting bank ``b``.
* Second grant, with ``PACK_EN`` set: the oldest other collector requesting bank
  ``b`` whose physical slice mask is disjoint from the first winner's. Disjoint
  masks between every pair of collectors are kept in a registered matrix,
  written at allocation.
* Macro pins: in slice ``s``, bank ``b``'s read enable is high when ``s`` is in
  the first or second winner's slice mask, and its address is
  ``8 * warp + register / 4`` of the winner that owns slice ``s``.
* Counters: a bank counts a conflict in a cycle that leaves at least one
  waiting read of that bank ungranted, whether it belongs to a collector that
  got no grant or to one whose other operand in the bank was granted. Every
  grant counts in ``GRANTS``, every second grant in ``PACKED``.

Slice interface
---------------

``N`` is ``NUM_COLLECTORS``. Index ``3c + o`` stands for operand ``o`` of
collector ``c``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, to the flops and, through a clock gate on each pin, to
       the macros' ``rclk`` and ``wclk``.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan. ``scan_en`` opens the clock gates.
   * - ``rd_en``
     - in
     - 4
     - Read enable of bank ``b``'s macro at bit ``b``, sampled at edge 2.
   * - ``rd_addr``
     - in
     - 28
     - Read entry of bank ``b`` at ``[7b+6:7b]``.
   * - ``wr_en``
     - in
     - 4
     - Write enable of bank ``b``'s macro, sampled at the beat's edge 1.
   * - ``wr_addr``
     - in
     - 7
     - Write entry, shared by the four macros.
   * - ``wr_data``
     - in
     - 64
     - Write data of the lane pair stored in this slice.
   * - ``wr_mask``
     - in
     - 2
     - Lane write enables: bit 0 for bits [31:0], bit 1 for bits [63:32].
   * - ``op_load``
     - in
     - 3N
     - Load operand ``3c+o`` from the read data registers at the next edge.
   * - ``op_bank``
     - in
     - 6N
     - Bank of operand ``3c+o`` at ``[2(3c+o)+1:2(3c+o)]``, steady during a
       collector's life.
   * - ``disp_sel``
     - in
     - N
     - One-hot dispatch candidate.
   * - ``disp_load``
     - in
     - 1
     - Load the slice output register from the candidate at the next edge.
   * - ``out_data``
     - out
     - 192
     - Slice output register, operand ``o`` at ``[64o+63:64o]``.

The slice has no reset. Its valid state lives in the top, and every register in
the slice holds data whose use the top controls.

The port budgets split each port's cycle between the top and the slice. They
count from the registers' mean clock arrival, in the functional mode at
870 ps. Outside is the time given to the top's register, logic and wires
(``-max``), and credit the least time that the top's launching register and
logic give for hold (``-min``). Each split was taken from release 1.1's
layouts timed at 870 ps and from the top's measured paths, and the top is
timed through the slice's views against the same numbers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside (ps)
     - Slice keeps (ps)
     - Credit (ps)
     - Reason
   * - ``rd_en``, ``rd_addr``
     - 2
     - 650
     - 220
     - 60
     - the grant, the slice's latest input, and the macros' read window
       (55 ps setup and 55 ps hold, derated) with its hold buffers
   * - ``wr_*``
     - 1
     - 450
     - 420
     - 60
     - the 8:1 remap and the wires across the top; the top gave 117 ps or
       more of hold at every write pin at release 1.1
   * - ``op_load``, ``op_bank``, ``disp_sel``
     - 3, 1
     - 350
     - 520
     - 20
     - a register and a broadcast to eight slices
   * - ``disp_load``
     - 5
     - 600
     - 270
     - 20
     - ``bnd_ready`` at 335 ps, the release logic and the broadcast
   * - ``scan_en``, ``scan_in``
     - any
     - 560
     - 310
     - 20
     - the top's scan port (40% of the period) and a feed-through
   * - ``out_data``, ``scan_out``
     - 5
     - 650
     - 220
     - 0
     - the wires to the east band, the rotation and the bundle register's
       setup took 626 ps at the top

Floorplan
---------

The block is a rectangle twice as tall as it is wide, matching the ALU lane
stack on its east side. The die is 146.07 by 292.14 um (2,705 sites by 1,082
rows, 42,673 um2). The core lies one row inside it at the bottom and the top
and a few sites inside at the sides, so that the edge rails stay within the
die, and is 145.80 by 291.60 um (2,700 sites by 1,080 rows). The die is exactly
2:1. These figures are derived under Derivations, section Outline, and the
attempts that led to them are in the run record outline-attempts. The core is divided into three bands, west to
east.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Width
   * - West
     - Result bus register and writeback remap, request queue, collector
       control and arbiter at mid height, control registers and the core side
       of the control handshake. ``pcrf_cfg_port`` sits at the north end.
     - 23.598 um (437 sites)
   * - Slices
     - The eight ``pcrf_slice`` instances, stacked north to south in physical
       slice order, with the mid-height channel between slices 3 and 4.
     - 90.720 um (1,680 sites)
   * - East
     - Bundle metadata register, rotation to lane order and the bundle output
       register, beside the east pins.
     - 31.482 um (583 sites)

The outer bands share what the outline leaves beside one slice. They are
wiring-bound: the west band carries the writeback remap and the arbiter's
lines to the slices, and the east band the rotation. Their split comes from
the wires counted in the global route and from the detailed route of the
top (see Derivations, section Vertical wiring in the bands). Each band holds
two pairs of M7 power straps, and the east band a narrow pair beside the
slices as well (see Power), so that most of its width is left to the
vertical wires.

The collector control, request queue and arbiter are kept, with the logic that
feeds their registers and the slices' read, operand and dispatch pins, in a
region 140 um tall at mid height. The region leaves 4 um along the west edge
to the result registers and pin buffers of the middle lanes, and 3 um before
the slices to the buffers of the slice pins. Its height spreads its pins over
enough of the band's vertical tracks. The bundle metadata register is kept in
a region at the east end of the channel, and the core reset synchroniser
beside ``rst_n``.

Slice column
~~~~~~~~~~~~

Each slice is 90.72 by 34.56 um, one macro row and 128 rows of 0.27 um tall,
so that neighbouring slices abut on the 32-row grid below. Its 126 rows of
cells lie one row inside its outline, with VSS rails at 0.27 and 34.29 um,
and every shape of the slice lies inside the outline. The width is derived
under Derivations, section Slice outline.

A slice is placed only where two grids meet. Its signal pins are on M6 at
16 nm plus a multiple of 64 nm from its origin, so the top's M6 tracks must
lie there too. With rows of 270 nm that holds every 32 rows. On the
platform's M6 grid the first such start is core row 31, and the column of
1,056 rows (below) would then overrun the core's 1,080. The top's M6 grid is
therefore starts at 56 nm instead of 16 nm, so that slices start on core row 11 or a
multiple of 32 rows above it. An odd start row also puts each slice rail on
a top rail of the same supply. Every slice is in orientation R0, since a
mirrored copy would reverse the pin windows of every second slice.

Physical slice 0 lies at the north edge. Each slice starts on the row that
meets both grids nearest the centre of its lane pair, with at least 12 rows
left for the channel. The slices abut, 128 rows apart, except across the
channel, where they are 160 rows apart. The column spans core rows 11 to
1,066, 1,056 rows in all.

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
     - 939
     - 811
     - 683
     - 555
     - 395
     - 267
     - 139
     - 11
   * - Offset from its lane pair (um)
     - -2.80
     - -0.84
     - +1.11
     - +3.07
     - -3.61
     - -1.65
     - +0.30
     - +2.26

The rows over the column are cut back to the bands everywhere but in the
channel.

Mid-height channel
~~~~~~~~~~~~~~~~~~

Over the slices no layer is left to the top for horizontal wiring, because a
slice routes on M1 to M6, M7 is the top's vertical layer and M8 and M9 carry
power. The gap between physical slices 3 and 4 is therefore the channel. It is
32 rows (8.64 um) tall, and the 30 rows that are clear of the slices hold
cells across the column. Its centre lies 0.27 um below mid-height, level with
the arbiter and the clock entry. A soft placement
blockage lets only the buffers of the crossing signals stand in it. It
carries the following signals on M2, M4 and M6:

* ``bnd_ready``, westward to the collector control.
* The bundle's valid, tag, mask and offset, eastward to the bundle metadata
  register.
* ``clk`` to the flops of the east band, about 1,600 of them.
* The synchronised core reset, ``scan_en`` and the links of the top's scan
  chains into the east band.

The bundle metadata register (edge 5) is placed at the east end of the
channel. The crossing then falls in cycle 5, and cycle 6 is left to the fan-out
of the offset to the rotation selects along the east band.

Slice arrangement
~~~~~~~~~~~~~~~~~

Inside a slice the parts are placed west to east as follows.

.. list-table::
   :header-rows: 1

   * - Position
     - Contents
   * - 1
     - Bank 0 macro, orientation FN
   * - 2
     - Channel with the read data registers of banks 0 and 1 and their write
       inputs
   * - 3
     - Bank 1 macro, orientation N
   * - 4
     - Bank 2 macro, orientation FN
   * - 5
     - Channel with the read data registers of banks 2 and 3 and their write
       inputs
   * - 6
     - Bank 3 macro, orientation N
   * - 7
     - Collectors: operand registers with their bank selects and clock gates,
       dispatch select and slice output register

The macro's pins are on its west side in orientation N, so mirroring banks 0
and 2 turns their pins towards banks 1 and 3 across the two channels. Banks 1
and 2 stand back to back. M1 to M4 are blocked over the macros, so the read
data of banks 0 and 1 crosses banks 2 and 3 eastward on M6. Placement regions
keep the collectors, with the logic that feeds their registers and the output
buffers, east of bank 3, and are given up after global placement. Every pin of
the slice is on M6. The slice has ``clk``, scan, the read and write inputs and
the collector controls on its west edge, and ``out_data`` on its east edge.

Pins
~~~~

The dispatch port and the result bus are on the west edge, with the result
bus in lane order north to south. The bundle is on the east edge in lane order
north to south, with the 96 operand bits of each lane inside that lane's
sixteenth of the edge. The control port is on the north edge above the west
band, and the scan ports are on the south edge. Pins on the west and east edges
use M4, and pins on the north and south edges use M5. The target check of the
run record top-n8-layout found every pin on its side and layer and every lane
inside its sixteenth. The pin order is given in the integration notes, section
Pins.

Room for the late change
~~~~~~~~~~~~~~~~~~~~~~~~

The collector region keeps room beside the arbiter, at mid height, for the
late change. Its ECO added 460 cells of 50.7 um2 (run record
eco-age-priority), of which 59 stand beside the flops that they drive. A
placement blockage of 9 by 24 um (216 um2), from x = 4.5 to 13.5 um and
centred on mid-height, holds the change at 25% density. At 952 ps a room of
8.5 by 18 um served, but at 870 ps the region around it is crowded with
repair buffers, and the change's own wires above the room found no tracks.
The target check finds the blockage free and inside the collector
region. The blockage is removed with the late change, and the outline, pins
and slices stay where they are.

RTL freeze
----------

The RTL is frozen at the present pass. The outline was first fixed at a die of
174.69 by 349.38 um, as laid out in the run records slice-n8-layout-and-signoff
and top-n8-layout, and then brought to the specification's area, 146.07 by
292.14 um, with the RTL unchanged (run record outline-attempts). The outline,
the pins and the placement of the macros and the slices are fixed from
there. From now on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

Release 1.1 changes the RTL once, for power. The power report of release
1.0's sign-off gave 32.5 mW for a slice, 29.2 mW of it in the four macros,
and 5.66 mW of each macro's 7.29 mW was internal power on ``rclk`` and
``wclk``, which the macro's Liberty charges at every clock edge whatever its
enables are. Both pins toggled in every cycle. The macro wrapper now gates
each pin by its own port's enable (section Macro clock gates). The ports,
the pipeline and the behaviour at the top's ports are those of release 1.0,
and the outline, the pins and the placement of the macros and the slices
are unchanged.

Release 1.2, the 870 ps speed grade, changes no RTL. Every class of path
that release 1.1's layouts missed at 870 ps closed with the planned macro
clock (section Macro clock gates), the port budgets derived again for
870 ps (section Slice interface) and timing repair aimed at the new
period, so the copies, the earlier lookups and the three-cycle bank select
that were planned as further levers were not needed (run record
speed-grade-1.2).

Release 1.3 changes the frozen RTL for a fault found by a power-up test.
At power-up the control port's request and held access are undefined until
the control reset has acted, and the core reset can end first, so the core
performed an access that nobody had issued. The core now performs no
control access until 16 ``clk`` edges after its reset ends (interface
specification, section Minimum lengths). The change adds a five-bit count
and two gates to the top, and the top is laid out again with the same
floorplan, pins and slice (run record release-1.3).

Late change
-----------

The age priority of the interface specification, section Age priority, is
added after sign-off as an ECO on the signed-off top. From release 1.1 on
that is the top with the macro clock gates, and the ECO is made again on it. The frozen RTL, bench
and layout scripts stay as they are, so that make rebuilds the signed-off
database. The change is kept as two patches, one to the RTL and one to the
reference model and bench, which make applies to a copy of the sources. The
changed RTL is synthesized whole for the equivalence check of the ECO
database, and its added logic is written a second time as one small module
cut at register pins, whose synthesized cells the ECO inserts.

The cut follows what the frozen netlist already has. Every added input is the
output of an existing register (the core's synchronised request and
acknowledge, the top bit of its access wake count, the control port's held
address, write flag and low three data bits, the read requests per bank and
the synchronised reset) or the next
state at an existing flop's D pin (the grants of the cycle). The outputs
drive the D pins of the 56 ordering flops that hold the ``OLDER`` relation
and of the low three bits of the control read data register. Because the
control port holds only three bits of write data, ``AGE_LIMIT`` has three
bits.

The added logic holds 27 flops, a 3-bit age count for each of the eight
collectors and the 3-bit ``AGE_LIMIT``, and synthesizes alone to 235 cells.
On the top at the specification's outline, timing repair and the scan
enable buffer of the new flops add 160 more cells (run record eco-outline).

The ECO removes the placement blockage kept for the change (section Room for
the late change) and puts the added cells there, except the 59 cells that
drive an existing D pin, which stand beside that flop, and the nine cells of
the limit register's address decode, which stay beside the control
registers at the north end of the west band. Every existing cell is
locked while the new cells are legalised and repaired, so none moves. The
paths that the change lengthens run through existing cells, which repair may
not touch, so after the route the existing cells and the change's own cells
on paths short of 15 ps move to a faster threshold of the same footprint in
place, and a swap that leaves hold within 10 ps is taken back. The new flops take their
clock from the nearest leaves of the existing tree, at most four to a leaf,
and no clock buffer is added. They are scan flops with a scan enable buffer
of their own, inserted into chain 17 ahead of its nearest flop, which makes
that chain 988 flops long instead of 961 (section Scan chains gives the
frozen counts). At 952 ps the touched nets were routed again
incrementally. At 870 ps the collector region is crowded with repair
buffers, and an incremental route stopped with over 1,000 violations, so
every signal and clock wire is taken up and the whole top routed afresh,
with further calls of the router on new random choices for the last knots
beside slice 3's control pins. The outline, the pins, the macros and the
slices do not change, and the sign-off of the ECO database holds them to
the signed-off top with a frozen table.

Clocking
--------

``clk`` enters at the middle of the west edge. Its tree runs from there to the
flops of the west band, to the clock pins of the eight slices on their west
edges and, through the mid-height channel, to the flops of the east band. The
slices' clock pins are balanced against the top's flops with each slice's own
insertion delay, so a slice pin receives the edge earlier by the delay of the
slice's tree. Inside a slice the macros' ``rclk`` and ``wclk`` are on ``clk``
behind their clock gates, together with the slice's flops.

From release 1.2 on, a slice's view gives as its insertion delay the latency
to its latest sinks, the macros, which come five buffers after its
registers by plan (section Macro clock gates). The tree would therefore
clock every slice's registers that much early, 113 ps at the slow corner,
and undo the plan at the top. Five buffers of the same kind in front of
each slice's clock pin, added after the tree is built, put the slice's
registers back at the top's mean and leave its macros later.

On the final layout the top's registers see the edge at 343 ps on average at
the slow corner, and the slices' clock pins at about 190 to 200 ps, so that
with the slice's own insertion delay its registers see it around the top's
mean (sign-off, run record signoff-outline).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro has two clock gates in its wrapper: the read gate, opened by the
bank's ``rd_en``, drives ``rclk``, and the write gate, opened by its
``wr_en``, drives ``wclk``. The enables still reach ``ren_in`` and
``wen_in``, so the macro reads and writes exactly as with free clocks, and
while ``rclk`` is stopped its read data holds, as it does while ``ren_in``
is low. ``scan_en`` opens both gates, so in shift the macros are clocked in
every cycle, as in release 1.0. The gate is ``ICGx5``, the largest whose
enable setup stays near 60 ps at the slow corner; the larger ``DC`` gates
need 100 to 115 ps.

The tree is balanced through the gates, so a gate's clock pin receives the
edge one gate delay (about 50 ps at the slow corner) before the registers'
mean. In release 1.1 one buffer in front of every gate's clock pin brought
``rclk`` and ``wclk`` to the mean.

At 870 ps the grant and the remapped write data reach the slices later in
the cycle than the macros can take them with their clock at the mean:
release 1.1's top timed at 870 ps missed the slices' read pins by 43 ps and
their write pins by 61 ps (run record speed-grade-1.2), while the read data
register behind the macros had over 400 ps to spare. The macros are
therefore clocked later by a planned amount. A chain of five buffers in
front of every gate's clock pin, added after the tree is built, puts
``rclk`` and ``wclk`` 121 to 128 ps after the registers' mean at the slow
corner and 61 to 63 ps after it at the fast one (``make
clock-arrival-slice`` on the routed slice). The grant and the write pins
gain that time, the read data keeps 429 ps of slack, and the gates' checks
move with the macros. This is more than the 43.5 ps (5% of the period)
that registers on port paths may lie from the mean, so the sign-off
configuration lists the macros as a planned offset with this reason. The
two pins of a macro stay together, within 3.8 ps, so a read and a write of
one entry at one edge meet the macro as in release 1.0.

The hold at the read and write pins grows by the fast-corner offset. The
top is credited with 60 ps at both ports (its registers and logic gave
117 ps or more at every write pin at release 1.1) and the slice buys the
rest with hold buffers. After the tree 686 hold buffers stand in the
slice, 365 of the 544 write pins and 25 of the 32 read pins behind one
(release 1.1: 440 and 352 write pins); routed, 853, 345 and 25, with the
least hold +32.5 ps at a write pin and +6.6 ps at a read pin in both modes.
The macros' read window (55 ps of derated setup and 55 ps of hold) with
those buffers needs 220 ps of the read cycle in the slice, so the read
port gives the top 650 ps. At the top the read address needs more hold
than the credit, and it is added behind the entry and warp registers, which
feed only the address select, as three buffers each, so the grant's path
to the same pins keeps its time.

``cfg_clk`` enters on the north edge and drives only the ``cfg_clk`` side of
``pcrf_cfg_port``, placed at the north end of the west band.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Level
     - Enable
     - Gates
   * - Collector operand register
     - slice
     - ``op_load`` of the operand
     - 3N per slice
   * - Read data register of a macro
     - slice
     - read enable of that macro, registered at edge 2
     - 4 per slice
   * - Slice output register
     - slice
     - ``disp_load``
     - 1 per slice
   * - Macro ``rclk``
     - slice
     - ``rd_en`` of that bank
     - 4 per slice
   * - Macro ``wclk``
     - slice
     - ``wr_en`` of that bank
     - 4 per slice
   * - Bundle output register
     - top
     - a new bundle is loaded
     - as the tree needs

Every gate's test enable is ``scan_en``. A gate in front of flops that have a
reset value is also opened by the synchronised reset, so the reset reaches
them while the port is stalled.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``cfg_rst_n`` each pass through a ``pcrf_reset_sync`` of two
flops without asynchronous clear, on ``clk`` and on ``cfg_clk`` respectively,
placed beside their pins. No flop in the block has an asynchronous reset. The
synchroniser output drives every synchronous reset of its domain, the gates of
``req_ready``, ``bnd_valid``, ``cfg_ack`` and the incoming ``res_valid``, and
the start of a control access in the core. Its fan-out is timed as an ordinary
path within one cycle. The synchroniser flops are in no scan chain, and the
slices have no reset.

Scan shift
~~~~~~~~~~

In the shift mode ``scan_en`` is high, ``clk`` and ``cfg_clk`` both run at 10 ns
and every clock gate is open. Each chain holds flops of one clock, so shift has
no path between the clocks. The scan ports have 4 ns budgets in each direction.

Power
-----

The top's grid runs on M8 (horizontal) and M9 (vertical) over the whole block.
It feeds the cell rails of the bands and of the channel through via stacks, and
over the slice band it reaches each slice's supply pins on M6 through M7. The
slice's own grid joins its cell rails and its macros' M4 supply pins through
vertical M5 straps to those horizontal M6 straps, and the slice keeps its
signals on M1 to M6.

The specification allows a static drop of 3% on each rail. The drops of the two
levels add, so the budget is shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Static drop per rail
     - Measured
   * - Top
     - Grid to the slice supply pins and the top's cell rails
     - 2%
     - 1.01% at release 1.1 and 1.24% at release 1.0 (sign-off, run records
       release-1.1 and release-1.0)
   * - Slice
     - Supply pins to the cells and the macro pins
     - 1%
     - 0.34% at release 1.1 and 0.59% at release 1.0 (sign-off, run records
       release-1.1 and release-1.0)

At release 1.0 the slice's sign-off gave 32.5 mW per slice, of which the
four macros took 29.2 mW, about 7.3 mW each, and the top 280.4 mW, eight
slices and 20.4 mW of its own logic. The macro's Liberty charges 1.345 pJ at
each edge of each clock pin, 2.82 mW a pin at 1.05 GHz, and the
specification adds 1.5 mW a macro. With the gates of section Macro clock
gates, a pin toggles only in the cycles in which its enable is high. On the
sustained workload ``ren_in`` is high in 43% of cycles and ``wen_in`` in
9.5%, so a macro's clock pins take 2.82 x (0.43 + 0.095) = 1.48 mW in place
of 5.66, and the macro 3.11 mW with its 1.5 mW and 0.13 mW of leakage. A
slice then draws about 4 x 3.11 + 3.3 = 15.8 mW against its goal of 18.0,
and the top about 8 x 15.8 + 20.4 = 147 mW against 165. One gate per macro,
open for a read or a write, would be open in at least 43% of cycles and
give about 19.5 mW a slice and 177 mW at the top, which misses both goals.
The sign-off runs of release 1.1 gave 1.49 mW of internal power a macro,
15.7 mW a slice and 146.4 mW at the top (run record power-recovery).
Every power and drop figure rests on the PDK's typical model of the macro,
which has no slow or fast corner, and is an estimate. The top's M7 straps are placed
over each end and the middle of every slice, where the slice's M6 supply pin
shapes take their current, because the drop gathered on those pins between
straps of a plain pitch (2.38% before, run record top-ir-drop). Each band
holds two pairs, one beside the core's edge and one halfway to the slices:
with the edge pair alone the bands' dense middle rows dropped 5.0%, and with
three pairs their via stacks took the vertical tracks that the bands' wires
need (run record outline-attempts). The bands' rails end at the slice
column and are fed from one side, over 14 um in the east band, where the
repair buffers of the slices' operand pins gather at the rail ends. A narrow
pair of 0.16 um straps 1 um east of the column feeds them there, which took
the worst drop of a rebuilt top from 2.0001% to 1.24% (run record
top-rail-feed). The west band's rails, fed over 11 um, keep their grid,
since a narrow pair there left the late change's wires no room beside the
arbiter.

Derivations
-----------

Latency
~~~~~~~

A converged request accepted at edge 0 is written into the bundle output
register at edge 6 (see Pipeline), so ``bnd_valid`` rises after edge 6. The
latency is 6 cycles against the specification's limit of 7. The spare cycle
must not be spent inside a collector's life.

Collector life and rate
~~~~~~~~~~~~~~~~~~~~~~~

A collector is allocated at edge 1 and released at edge 5, where it can be
allocated again, so every bundle holds a collector for 4 cycles. N collectors
therefore give at most N/4 bundles per cycle, and the single bundle port at
most one, so the rate is at most min(1, N/4). The specification scales both
required rates linearly from 0.4 at N = 2 to their full values at N = 6 (1.0
converged, 0.85 on the sustained workload). The last column gives the longest
mean collector life at which N collectors still meet the sustained rate (N over
that rate).

.. list-table::
   :header-rows: 1

   * - N
     - Bound min(1, N/4)
     - Required, converged
     - Required, sustained
     - Longest mean life for the sustained rate (cycles)
   * - 2
     - 0.50
     - 0.40
     - 0.40
     - 5.00
   * - 3
     - 0.75
     - 0.55
     - 0.51
     - 5.85
   * - 4
     - 1.00
     - 0.70
     - 0.63
     - 6.40
   * - 5
     - 1.00
     - 0.85
     - 0.74
     - 6.78
   * - 6
     - 1.00
     - 1.00
     - 0.85
     - 7.06
   * - 7
     - 1.00
     - 1.00
     - 0.85
     - 8.24
   * - 8
     - 1.00
     - 1.00
     - 0.85
     - 9.41

The sustained workload has warps 0 to 7 converged and warps 8 to 15 with one
contiguous half of their lanes active (lanes 0 to 7 or 8 to 15, chosen at
random). Warp ``w`` has offset 4 × (``w`` mod 2), so two diverged warps whose
halves land on opposite halves of the slices can pack. Sources are random, bank
conflicts included, and ``bnd_ready`` is held high. The converged run draws the
three sources of each request from three different banks.

Sustained margin at N = 2
~~~~~~~~~~~~~~~~~~~~~~~~~

At N = 2 the sustained rate of 0.4 allows a mean collector life of 5.0 cycles.
Bank conflicts of random sources are estimated to stretch the mean life to 4.7
to 4.9 cycles, which gives 0.41 to 0.43 bundles per cycle and leaves 0.1 to 0.3
cycles of margin. One more stage inside a collector's life would take the mean
life to 5.7 to 5.9 cycles and miss the requirement, so no stage may be added
between edges 1 and 5. The workload run measures the rate.

Slice outline
~~~~~~~~~~~~~

The slice is one macro row and 128 rows of 0.27 um tall (34.56 um), so that
slices abut on the 32-row grid of the column, with its 126 rows of cells one
row inside the outline. Its width holds the four macros, two channels of 150
sites and enough rows east of bank 3 for the collectors. The slice is
cell-bound, so its rows are packed as far as its own route allows: at 88.56
um the global route failed, and at 90.72 um it routes clean (run record
outline-attempts).

::

   W_macros  = 4 × 8.36 um + 2 × 8.10 um          = 49.64 um
   W_slice   = 1,680 sites                         = 90.72 um
   rows full = 1,361.0 um2 placed / 1,759.9 um2    = 77.3 %

The rows of the slice are 76.0% full after placement and 83.2% after
routing, where the flow's own report counts the cells that the target check
counts without the taps.

Outline
~~~~~~~

Utilisation is the cell area of every level plus the macro area, over the top's
core area, and the target is 56%. A 2:1 die of at most 42,750 um2 has a width
that is a whole number of rows (0.27 um) and sites (0.054 um):

::

   W_die  = 541 × 0.27 um = 146.07 um (2,705 sites)
   H_die  = 2 W_die       = 292.14 um (1,082 rows)
   A_die  = 42,673.9 um2
   core   = 145.80 × 291.60 um (2,700 sites × 1,080 rows) = 42,515.3 um2

The die adds one row at the bottom and the top and five sites at the sides.
The slice takes 1,680 of the core's 2,700 sites, and the bands share the
other 1,020 (see Vertical wiring in the bands). The column of 1,056 rows fits
the core's 1,080 once the M6 grid is shifted (see Slice column). The areas
below are measured on the layouts of the run record release-1.0, taps
counted, by the target check on the placed and the routed DEFs.

::

   A_macros                = 32 × 8.36 um × 33.6 um  =  8,988.7 um2
   A_cells, placed         = 3,336.9 + 8 × 1,361.0   = 14,224.9 um2
   A_cells, routed         = 3,766.1 + 8 × 1,488.1   = 15,670.9 um2

   utilisation, placed = (14,224.9 + 8,988.7) / 42,515.3 = 54.6 %
   utilisation, routed = (15,670.9 + 8,988.7) / 42,515.3 = 58.0 %

The target check counts the placed figure, which lies 1.4 points under the
target because the slice's cells and the top's were fewer at this pass than
in the frozen layout's count.

Pins per edge
~~~~~~~~~~~~~

The counts follow from the port list of the interface specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk`` and ``rst_n`` (2), dispatch request (50), result bus (538)
     - 590
   * - East
     - bundle (1,567)
     - 1,567
   * - North
     - ``cfg_clk`` and ``cfg_rst_n`` (2), control port (75)
     - 77
   * - South
     - ``scan_en``, ``scan_in`` and ``scan_out`` (1 + 21 + 21)
     - 43
   * - Total
     -
     - 2,277

On the east edge one lane's sixteenth is 18.259 um (292.14 / 16), which holds
about 380 M4 tracks at 48 nm for the lane's 97 pins.

Vertical wiring in the bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writeback remap and the bundle rotation each need wires that run the
height of the bands and are tapped in every slice row, on the vertical layers
M3, M5 and M7. The pitches are those of the PDK's technology LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
   * - M3
     - 36 nm
     - 27.8
   * - M5
     - 48 nm
     - 20.8
   * - M7
     - 64 nm
     - 15.6
   * - Sum
     -
     - 64.2

For any static network, a cut between lane pairs ``k - 1`` and ``k`` must
carry 2 × 192 × min(k, 8 - k) bits of the rotation for the worst offset,
1,536 at mid-height and 384 next to the ends, and the writeback remap needs
2 × 66 × min(k, 8 - k), 528 at mid-height. The placed top comes within a few
percent of these bounds at every cut, so the east band's peak is the
rotation's own and can only be carried, not shortened. The west band adds to
the remap the collector control's lines to the slices, which peak level with
the collector region.

The band widths follow from the detailed route rather than from the global
router's derated count. Derated by a quarter, the global route of this
outline overflowed by 16,576 tracks in the bands, and the detailed route
still closed with no violation. The global route therefore derates the
vertical layers by a tenth (M2 keeps a quarter for pin access). Moving the
bands' inner M7 strap pairs to the core's edges freed the tracks under their
via stacks and halved the overflow at placement. The table gives the counts
across the busiest cut in the global route of the routed top (run record
outline-attempts).

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Tracks (derated by a tenth)
     - Wires across the busiest cut
     - Use of all tracks
   * - West
     - 23.598 um (437 sites)
     - 1,516 (1,364)
     - 1,185
     - 78%
   * - East
     - 31.482 um (583 sites)
     - 2,022 (1,820)
     - 1,577
     - 78%

The west band sets the split: with 30 sites fewer (407) and a wider slice,
the detailed route left 51 violations around the collector region, and with
437 it closes.

Channel wiring
~~~~~~~~~~~~~~

The channel carries 45 signals: ``bnd_ready`` (1), the bundle's valid, tag,
mask and offset (33), ``clk`` (1), the synchronised core reset (1), ``scan_en``
(1) and up to 8 scan chain links. The floorplan keeps at least 10 rows of cells
in it (2.7 um). At that minimum its 56 M4 and 42 M6 tracks (98 in all) would
carry the signals at 46% and leave M2 to the channel's cells. As built the
channel is 32 rows (8.64 um), because the slices start only every 32 rows. It
holds about 180 M4 and 135 M6 tracks, of which the 45 signals take 14%.

Scan chains
~~~~~~~~~~~

The block has 21 chains: two in each slice, four through the top's ``clk``
flops and one through the ``cfg_clk`` flops. The eight synchroniser stages
stay plain flops on no chain. The counts are measured at N = 8 in the run
records slice-n8-layout-and-signoff and top-n8-layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Flops on chains
   * - Slice
     - read data 4 × 64, operands 3 × 8 × 64, output 192, registered read
       enables 4
     - 1,988
   * - Top, ``clk``
     - result register, bundle output register and valid, metadata, queue,
       collectors, control registers and core side of the handshake
     - 3,521
   * - Top, ``cfg_clk``
     - ``cfg_clk`` side of the control port
     - 46

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Place
     - Flops per chain
   * - 0 to 15
     - ``clk``
     - two in each slice
     - 994
   * - 16, 17
     - ``clk``
     - west band
     - 961
   * - 18
     - ``clk``
     - east band
     - 800
   * - 19
     - ``clk``
     - east band
     - 799
   * - 20
     - ``cfg_clk``
     - control port
     - 46

The longest chain holds 994 flops, and a full load takes 9.94 us at the 10 ns
shift period. The chains grow with ``NUM_COLLECTORS``, and 8 is the end of its
range, so no setting gives a longer chain.
