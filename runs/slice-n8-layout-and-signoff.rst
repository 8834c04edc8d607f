Slice at eight collectors: layout and sign-off
==============================================

``NUM_COLLECTORS`` went from 6 to 8, and the slice was synthesized again, given
a new width and laid out from its netlist to GDS, timing views and abstract.
The whole sign-off ran on the routed slice, and the routed netlist was proved
equal to the RTL. Slack is at the slow corner for setup and the fast corner for
hold. The flow's own reports time the flow mode (the functional clock with
``scan_en`` free); the sign-off times the functional and shift modes.

Outline
-------

The slice synthesizes to 6,444 cells and 1,126.6 um2 at 8 collectors (881.4
um2 at 6), with 1,988 registers and 29 clock gates. Placement added 19% to the
cell area (scan flops and port buffers), 1,346 um2. At 60% of the row area
these cells take 2,243 um2, or 67.5 um of rows over 123 rows. The four macros
(33.44 um) and five tap halos (5.40 um) bring the width to 106.4 um, which is
1,971 sites:

::

   die 106.434 um x 33.75 um (125 rows), rows from 0.27 to 33.48 um

The bottom and top rows of the die are left empty. With cell rows on the die
edges, the grid's via stacks on the edge rails reached 23 nm past the die, and
the abstract's obstructions with them. Every shape now lies inside the
outline, and the abstract blocks exactly the die::

  SIZE 106.434 BY 33.75 ;
  LAYER M6 ;
   RECT  0 0 106.434 33.75 ;     (was 0 -0.023 90.018 33.773)

.. list-table::
   :header-rows: 1

   * -
     - 6 collectors
     - 8 collectors
   * - Outline (um)
     - 90.018 x 33.75
     - 106.434 x 33.75
   * - Row area (um2)
     - 1,722.3
     - 2,239.9
   * - Utilisation after placement
     - 63.1%
     - 60.1%
   * - Utilisation after routing
     - 68.3%
     - 66.4%
   * - M6 in use at global route
     - 75.4%
     - 71.5%
   * - Die over the router's capacity
     - 23%
     - 10.9%
   * - Tightest gcell
     - 139%
     - 112%

Crossing over the macros
------------------------

The first try at the new width failed in global routing (GRT-0116): 452 nets
had to cross bank 3, over which M6 is the only horizontal layer, against 307
tracks at the router's derating. The placer had put the operand clock gates,
part of the bank-select logic and buffer trees west of the macros, so many
signals crossed more than once. Placement regions now keep the collectors,
with the logic that feeds their registers and the output buffers, east of
bank 3, and the read registers of banks 0 and 1 in channel A. The regions are
given up after global placement. The nets across bank 3 fell from 421 to 349
(256 read data bits, 81 collector controls and a few scan and enable nets),
and the tightest gcell lies at the west edge of bank 3, at (41.0, 1.1) um.

The widened window of the address pins (19.0 to 23.0 um) came from one V5
cut spacing fault at ``rd_addr[4]``, where the pins stood on every free track
of their window and the router dropped to M5 beside each.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilisation
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Placement
     - 7,276
     - 60.1%
     - -165.5 (functional -38.1)
     - -124,007 (functional -2,631)
     - -38.8
   * - Clock tree
     - 8,316
     - 64.7%
     - +17.9
     - 0
     - +10.1
   * - Global route
     - 8,583
     - 66.4%
     - +13.4
     - 0
     - +10.1
   * - Detailed route, extracted
     - 8,583
     - 66.4%
     - +21.3
     - 0
     - +10.9
   * - Sign-off
     -
     -
     - +21.2
     - 0
     - +10.2

Placement runs without timing, so setup is repaired only after the tree; the
flow-mode miss at placement is the ``scan_en`` fan-out to 2,017 pins. The tree
has a latency of 172 to 188 ps and 16 ps of skew (270 to 284 ps at 6
collectors). Both chains hold 994 flops.

Sign-off
--------

The first whole run on the new layout failed three checks::

  FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  FAIL  slack        fail hold/shift/FF: -0.04823 ns (at least 0), rd_addr[23] to u_bank3.u_macro/raddr_in[2]; 33 of 4581 endpoints miss
  ERROR record       error run: runs/signoff.csv has no row for pcrf_slice

The netlist ties ``scan_out`` low, so the port had no buffer when the chains
were stitched; the stitching now adds one beside the chain's last flop.

In shift mode every input had a credit of 0 ps for hold, where the functional
mode credits the read port with the top's register and arbiter (60 ps). The
read pins have 13 to 20 ps of functional setup slack, and the 47 ps of hold
buffers that shift asked for would not fit. The same register and arbiter
drive the port in shift, so the constraints now credit the 60 ps in shift as
well, and the flow repairs all other inputs for hold against no credit, as
shift sees them. A single write
enable had missed hold in shift by 1.8 ps before that. ``--record`` wrote the
row of figures.

The sign-off configuration still allows no minimum input delay above 0 in
shift, so the run on it fails only ``sdc``::

  FAIL  sdc          fail input_delay/shift: rd_addr[0], rd_addr[10], rd_addr[11] and 29 more: [0.06, 4] ns against the mean clock arrival at SS (min at most 0, max at least 4)
  SIGNOFF FAIL pcrf_slice (not signed off): 26 passed; failed: sdc

With a ``[[timing.port]]`` entry for ``rd_*`` in shift (``input_ns = [0.06,
4.0]``) ahead of the ``*`` entry, the whole run passes::

  SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  figures: ... cell_area_um2=1486.8 wire_length_um=80011 power_mw=32.502 period_ns=0.952 setup_slack_ns=0.021166 hold_slack_ns=0.010162 ...

The static drop is 4.4 mV (0.63% against the slice's share of 1%) at 32.5 mW,
of which the macros take 29.2 mW. Neither the router's check nor the design
rule check found a violation.

.. list-table::
   :header-rows: 1

   * -
     - First run
     - Last run
   * - electrical
     - 12 of 13
     - 13 of 13
   * - slack, worst hold in shift (ps)
     - -48.2
     - +10.2
   * - sdc
     - 20 of 20
     - 19 of 20, 20 of 20 with the shift entry
   * - record
     - no row
     - within 2%

Equivalence
-----------

``make equiv-slice`` proved the routed netlist equal to the RTL in 1.4 s
(255 MB), with ``scan_en`` held at 0, ``scan_out`` taken off both designs and
the macros compared at their pins. The same job on a copy with the data inputs
of two output register bits swapped ended NOT-EQUIVALENT. With registers
paired one to one the check ended without an answer, so the pass rests on
free registers.

Picture of the routed slice: ``pcrf_slice_6_final.png``.

Open points
-----------

* The floorplan target check still asks for 125 rows of cells and fails the
  new outline with 123.
* The top has to be floorplanned again for a slice 106.434 um wide, with its
  new views and its shorter clock tree.
* M6 over banks 1 to 3 stays the tightest part of the slice. Its demand comes
  from the crossings and does not fall with the width.
* The scan chains were traced but not simulated in shift, and the shift mode
  was timed but not searched for crossings.

Hold at the macro write pins
----------------------------

``make write-hold-slice`` times every write pin of the four macros
(``wdata_in``, ``wmask_in``, ``waddr_in`` and ``wen_in``, 544 pins) for hold
at the fast corner in functional mode, after the clock tree with placement
parasitics and on the routed slice with its extracted SPEF, and counts the
hold buffers of repair. Inputs are those of commit c1d42ee::

  4_cts:   write pins 544, 544 timed, worst fast-corner hold 30.4 ps at u_bank1.u_macro/wmask_in[45], 0 failing, hold buffers 421, 81 write pins behind one
  6_final: write pins 544, 544 timed, worst fast-corner hold 36.0 ps at u_bank2.u_macro/wdata_in[30], 0 failing, hold buffers 651, 65 write pins behind one

The worst routed path runs from the slice's result input through four hold
buffers to the write pin, against the macro's 50 ps hold time and 8 ps of
uncertainty. The write path is long by construction, as planned, but the
input budget credits the top with only 20 ps of minimum delay, so repair
still put hold buffers in front of 65 of the 544 pins. These figures are the
flow's own timing without the sign-off's 5% OCV, whose hold check passed at
+10.2 ps over all endpoints. Run on the top's database, which holds no macro
of its own, the script stops with ``no macro write pins found``.
