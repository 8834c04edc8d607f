Polar-Cascade-RF integration notes
==================================

Polar-Cascade-RF is the register file and operand collector block of one half
of a shader core, placed twice in each core. It takes operand requests from
dispatch and result beats from the ALU tail and load/store on its west edge,
and delivers three-operand bundles to the ALU lanes on its east edge. It is
delivered as a hard block, twice as tall as it is wide, to sit beside the ALU
lane stack. The behaviour at the ports is given in the interface
specification, and the floorplan and its derivations in the design plan.

Release 1.3 mends three faults of release 1.2 at the same speed grade. The
core performs no control access until 16 ``clk`` edges after its reset ends,
so that a power-up never performs an access that nobody issued, which limits
the ``cfg_clk`` period to six ``clk`` periods at power-up (section Clocks).
The late change's age count restarts only when none of a request's reads
waits, and the shift mode is timed at every gated register and macro pin.
The top is laid out again on the same floorplan and pins, and the late
change is made again on it. The top's LEF is the same file as in releases
1.0 to 1.2 (run record release-1.3, section Hand-off).

Release 1.2 is a faster speed grade of release 1.1: ``clk`` runs at 870 ps
(1.15 GHz) in place of 952 ps, for a drop-in in the same core one bin
faster. Its abstract is unchanged: the top's LEF written from each
release's routed top is the same file, with the same outline, pins, pin
layers and pin order (run record speed-grade-1.2, section The abstract). The
port budgets are the same absolute figures, the latency is 6 cycles and the
behaviour at the ports is the same, cycle for cycle. The timing models,
netlists, parasitics and GDS change, and so do the self-contained SDC files,
which give the new period. On the bench's sustained workload at 870 ps the
block draws 155.2 mW before the late change and 155.3 mW after it (run
record speed-grade-1.2),
against 146.4 mW at 952 ps in release 1.1, figures that rest on the macros'
typical-only model and are estimates.

Release 1.1 was a drop-in for release 1.0 with the same abstract, and cut
the power at 952 ps from 280.4 to 146.4 mW by gating the macros' clocks.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Pin
     - Serves
   * - ``clk``
     - 870 ps (1.15 GHz); 952 ps in releases 1.0 and 1.1
     - 10 ns
     - middle of the west edge
     - the whole block except the ``cfg_clk`` side of the control port
   * - ``cfg_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - north edge
     - the ``cfg_clk`` side of the control port

The two clocks are asynchronous, and the block crosses between them itself.
Either clock may run slower than its rated period, at any ratio to the other,
except that at power-up the ``cfg_clk`` period must be at most six times the
``clk`` period while both resets are held for their minimum lengths.
The block balances ``clk`` internally from its pin to every flop, and its
timing model gives the insertion delay to the port registers, which the
chip's clock tree must allow for. Inside each slice the SRAM macros are
clocked about 125 ps after the registers by plan (design plan, section Macro
clock gates); no port path passes through a macro, so this does not show
at the block's pins.

Resets
------

Both resets are active low, may be asserted and released at any time, and are
synchronised inside the block for assertion as well as release. A reset is
active from just after the second edge of its own clock that samples it low
until just after the second edge that samples it high again. No flop in the
block has an asynchronous reset, so a reset has no effect while its clock is
stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Returns to reset
     - Kept
   * - ``rst_n``
     - ``clk``
     - 3 ``clk`` edges
     - request queue, collectors, bundle output, ``CTRL``, ``AGE_LIMIT``,
       ``OFFSET`` and the counters
     - register file contents, control port
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 3 ``cfg_clk`` edges
     - ``cfg_clk`` side of the control port
     - control registers, core, register file

The edges at which each port closes and reopens are given in the interface
specification, section Resets. The surrounding logic must observe the
following:

* Both clocks run during every reset. Outside the resets either clock may
  stop, and the block resumes where it stopped.
* Result beats have no ready. With ``A`` the first ``clk`` edge that samples
  ``rst_n`` low and ``E`` the first that samples it high again, beats sampled
  from edge ``A+2`` to edge ``E+1`` are ignored, so a beat that must be written
  is sent outside that window.
* A control access abandoned by ``cfg_rst_n`` may or may not have performed its
  write, and the job manager repeats it if needed.
* A control access issued during a core reset waits and is performed on the
  reset values, at the 17th ``clk`` edge after the core reset ends at the
  earliest.
* ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stay stable while ``cfg_req`` is
  high, and a new access starts only after ``cfg_ack`` is low.
* ``scan_en`` is held low in functional operation.

At power-up the supplies come up first, then both clocks run, and both resets
are held low for at least their minimum lengths counted in edges of the running
clocks. They may be released in either order. The core side of the control
handshake has no reset of its own and comes to rest during the control reset.
The core performs no control access until 16 ``clk`` edges after its reset
ends, which covers the control reset when the ``cfg_clk`` period is at most six
times the ``clk`` period (interface specification, section Minimum lengths).

Port timing
-----------

The budgets are the external share of the clock period, measured from the clock
edge at the block's pin. The block's constraints apply them at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, and for hold also at the fast corner, with a
setup uncertainty of 30 ps and a hold uncertainty of 8 ps. For hold the minimum
input and output delays are 0, so an input must not change before the clock
edge at the block's pin, and the receiver of an output must not need it held
after that edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Clock
     - Input delay
     - Output delay
   * - Dispatch request
     - ``req_valid``, ``req_warp``, ``req_src0`` to ``req_src2``, ``req_mask``,
       ``req_tag`` in, ``req_ready`` out
     - ``clk``
     - 380 ps
     - 380 ps
   * - Result bus
     - ``res_valid``, ``res_data``, ``res_mask``, ``res_warp``, ``res_reg``
     - ``clk``
     - 475 ps
     -
   * - Bundle
     - ``bnd_ready`` in, ``bnd_valid``, ``bnd_src0`` to ``bnd_src2``,
       ``bnd_tag``, ``bnd_mask`` out
     - ``clk``
     - 335 ps
     - 335 ps
   * - Control port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``,
       ``cfg_rdata`` out
     - ``cfg_clk``
     - 2 ns
     - 2 ns
   * - Scan, shift mode
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk`` or ``cfg_clk`` by chain
     - 4 ns
     - 4 ns

The specification gives the dispatch and bundle budgets in one direction, and
the block applies each to the ready signal of its interface as well. ``rst_n``
and ``cfg_rst_n`` are asynchronous inputs taken through synchronisers and carry
no budget.

The block's constraints assume that every input, the clocks included, is
driven by a ``BUFx2_ASAP7_75t_R`` and that every output drives 4 fF. The 4 ns
scan budgets are 40% of the 10 ns shift period. These are the project's own
assumptions, made for adjacent blocks joined by short wires. A weaker driver, a
larger load or a longer wire uses up part of the budgets above and must be
checked by the chip team against the block's timing model.

Pins
----

The block's die is 146.07 um wide and 292.14 um tall (42,673 um2), and its
core lies one row inside it at the bottom and the top (145.80 by 291.60 um),
as signed off in the run record release-1.0. The outline and the pins
are fixed (design plan, section RTL freeze). Pins on the west and east edges are
on M4, and pins on the north and south edges on M5. Lane ``l`` of an edge
means the ``l``-th sixteenth of that edge, counted from the north, which
matches the ALU lane pitch. A sixteenth of the west or east edge is 18.259 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - West
     - ``res_data``, ``res_mask``
     - Lane order north to south. Lane ``l`` holds ``res_data[32l+31:32l]``
       from its lowest bit, then ``res_mask[l]``.
   * - West
     - ``clk``, ``rst_n``, ``req_*``, ``res_valid``, ``res_warp``, ``res_reg``
     - Centred on the middle of the edge between lanes 7 and 8, with ``clk``
       at the middle.
   * - East
     - ``bnd_src0``, ``bnd_src1``, ``bnd_src2``, ``bnd_mask``
     - Lane order north to south. Lane ``l`` holds the lane's 32 bits of
       ``bnd_src0``, ``bnd_src1`` and ``bnd_src2`` in turn, each from its
       lowest bit, then ``bnd_mask[l]``.
   * - East
     - ``bnd_valid``, ``bnd_ready``, ``bnd_tag``
     - Centred on the middle of the edge between lanes 7 and 8.
   * - North
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - Above the west band at the north-west end of the edge, in that order
       west to east.
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - Above the west band, ``scan_en`` first, then chain by chain with
       ``scan_in[k]`` beside ``scan_out[k]``, west to east.

The block routes its signals on M1 to M7 and carries its power grid on M8 and
M9, so it leaves no layer for chip wiring across it. Its supply is taken from
the M8 and M9 grid. The 3% static drop allowed on each rail is budgeted inside
the block, so the chip's own drop to the block's grid adds to it. At release
1.2 the slice's sign-off measured 0.42%, and the top's 1.33% before the
late change (run record speed-grade-1.2), each with the supply taken as
ideal at the top's M9 straps; release 1.1 had 0.34% and 1.01% at 952 ps.

Scan
----

The block has 21 scan chains, inserted after synthesis. Chains ``2s`` and
``2s + 1`` run through physical slice ``s``, chains 16 to 19 through the top's
``clk`` flops and chain 20 through its ``cfg_clk`` flops. Each chain holds
flops of one clock, and the synchroniser flops are in no chain. The chains
hold 46 to 994 flops, as measured in the run record release-1.0, and the
design plan, section Scan chains, gives the length of each. The late change's
ECO adds its 27 flops to chain 17, which then holds 988 (run record
eco-release). The scan flops
have only an inverted output, so a chain of odd length returns its input
inverted.

In shift mode ``scan_en`` is high, both clocks run at 10 ns and every clock gate
in the block is open. The constraints cover the functional and shift modes
only. Capture runs at the functional clocks with ``scan_en`` low and is covered
by the functional constraints.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout with the installed
tools into ``build/handoff``. The block is delivered as changed by the late
change (files named ``pcrf_top_eco``). The signed-off database from before the
change is delivered beside it (files named ``pcrf_top``) and has the same
outline and pins. In release 1.3 both are signed off (run record
release-1.3).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of ``pcrf_top`` with its eight slices, before and after
       the ECO, and of ``pcrf_slice``. The PDK has no layout for
       ``fakeregfile_128x64``, so each macro is an empty cell of that name.
   * - ECO database
     - The routed database of the ECO, from which its GDS, netlist and views
       are written.
   * - LEF
     - Abstract of ``pcrf_top``: outline, pins with their layers,
       obstructions on the signal layers, and ``VDD`` and ``VSS`` on the M8 and
       M9 grid.
   * - Liberty
     - Timing models of ``pcrf_top`` before and after the ECO and of
       ``pcrf_slice``, in the functional mode at the slow, fast and typical
       corners, each written in a session of its own. The typical models rest
       on the macros' typical-only view, as every corner does.
   * - Netlist
     - Verilog netlist of the routed top and of the slice, with scan chains.
   * - SPEF
     - Parasitics of the routed top (before and after the ECO) and of the
       slice, one file for each of the slow, fast and typical corners, each
       extracted in the session that writes the corner's timing model. The
       PDK gives one set of RC rules for every corner, so the three files of
       a level hold the same values; sign-off extracts its own with the same
       rules.
   * - SDC
     - ``pcrf_top_func.sdc`` and ``pcrf_top_shift.sdc`` (and the same for
       ``pcrf_top_eco``): self-contained constraints of each mode, written
       from the delivered netlist and parasitics, with every port delay as a
       number counted from the clock pin of a register of the port's clock.
       The hand-off reads each file alone on the delivered netlist and
       parasitics with the slice's slow model and finds no unconstrained
       endpoint but the first stages of the two reset synchronisers, whose
       inputs are asynchronous (``logs/``). In the shift-mode files the
       scan enable is held at 1 on the scan flops' select pins, not on the
       ``scan_en`` port, so that the clocks pass the clock gates and every
       gated register and macro pin is timed in shift too.
   * - Pin order
     - ``pcrf_top_pins.csv``: every signal pin with its edge, its position
       along that edge from the north or west end, its layer and its place,
       read from the ECO's DEF.
   * - Figures
     - ``signoff_figures.csv``: the figures that the sign-off runs recorded
       for the slice, the top and the ECO.

The PDK provides only a typical model of ``fakeregfile_128x64`` (0.7 V, 25 C),
with no slow or fast corner. Every figure that rests on it is an estimate: the
slack of paths that start or end at a macro pin at the slow and fast corners,
the hold margin at the macro write pins, and the power and static drop. The
slice's sign-off puts the four macros of a slice at 13.0 mW of its 16.7 mW at
release 1.2, against 12.5 of 15.7 mW at release 1.1 (run record
speed-grade-1.2). No port path passes through a macro,
so the port timing in the block's Liberty model does not rest on the SRAM
model. The outline and areas in the design plan are measured on the layouts
of the run record release-1.0, which releases 1.1 and 1.2 keep. The hand-off does not cover the chip's own
drop to the block's grid, the power of any workload other than the bench's,
or a model of the macros other than the typical one.
