Scan shift through the laid-out netlists
=========================================

Every scan chain of the routed slice and of the routed top was shifted at
gate level, with ``scan_en`` high and ``clk`` and ``cfg_clk`` at the shift
period of 10 ns (``make scan-sim-slice`` and ``make scan-sim-top``). The
bench does not know the chain lengths beforehand. It flushes every chain with
4,096 zeros, shifts in a single one and takes a chain's length from the cycle
in which the one comes out. An alternating pattern followed by a scrambled
one, each chain's own and as long as the longest chain plus 64 bits, is then
shifted in, and every bit seen at ``scan_out`` from the walking one onwards
must equal the bit driven that many cycles before, inverted when the chain
holds an odd number of flops (the interface specification, section Scan).
Each length is then compared with the count that the placement printed when
it stitched the chains. Before the shift, the flops of every chain are also
counted in the netlist, through buffers, inverters and the slices' ports, and
compared with the same counts.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Cells
   * - Slice
     - the flow's ``6_final.v`` of the routed slice
     - 8,583 and 4 macros
   * - Top
     - the flow's ``6_final.v`` of the routed top, written at 09:13, with
       the slice's ``6_final.v`` for each of the eight slices
     - 28,863 at the top, 97,527 and 32 macros in all

The top was first run from a netlist that the layout tool wrote from its placed
database (``3_place``), before its routed stage existed. Those runs passed
with the same lengths.

The cells are the kit's RVT models, copied for LVT and SLVT, and the macro
is the project's model. Without a delay on the flop outputs, Verilator moved
data through about half of each slice chain in one edge, because flops behind
a clock gate are clocked some events after their neighbours::

  chain 0: length 489, inverted, reference 994: FAIL flushed output 0, wanted 1 for 489 flops
  chain 1: length 495, inverted, reference 994: FAIL flushed output 0, wanted 1 for 495 flops

The models used here therefore switch the flop outputs 50 ps after the edge.
The project's simulator passed the slice with and without that delay.

Chain lengths
-------------

Every chain passed in both simulators. Lengths are in flops, and each chain
was checked over 3,111 cycles from the walking one.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length found
     - Placement count
     - ``scan_out``
   * - Slice 0 and 1
     - 994, 994
     - 994, 994
     - not inverted
   * - Top 0 to 15
     - 994 each
     - 994 each (the slice's)
     - not inverted
   * - Top 16, 17
     - 961, 961
     - 961, 961
     - inverted
   * - Top 18, 19
     - 800, 799
     - 800, 799
     - not inverted, inverted
   * - Top 20
     - 46
     - 46
     - not inverted

The top's wiring of chains 0 to 15 holds between 0 and 12 inverters outside
the slices, and chains 16 to 19 hold 6 to 84 inverters besides their flops,
all in pairs, so the inversion follows the flop count. Every one of the
All 1,988 scan flops of the slice and 3,567 of the top lie on a chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Project simulator
     - Verilator (build and run)
   * - Slice
     - 0.6 s
     - 67 s and 3.4 s
   * - Top
     - 1.6 s
     - 546 s and 64 s, 4 GB to build

Faults
------

The check was run on edited copies of the netlists under
``build/scan/bad/``. Each copy differs from its netlist in one or two
connections, and every run failed with exit status 2 from make.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``slice_cut.v``
     - scan input of ``out_q[80]``, the 500th flop of chain 0, left open
     - chain 0 never shows the walking one, chain 1 passes
   * - ``slice_swap.v``
     - scan inputs of the 300th and 700th flops of chain 1 exchanged, which
       leaves a chain of 594 and a loop of 400 flops
     - chain 1 has length 594 against 994
   * - ``top_cut.v``
     - scan input of ``u_cfg_port.rdata_q[9]``, the 20th flop of chain 20,
       left open (placed top)
     - chain 20 never shows the walking one, the other 20 pass

The lines printed by the bench::

  chain 0: length 0, not inverted, reference 994, 6213 bits checked: FAIL no walking one at scan_out within 4096 cycles, output stays x
  chain 1: length 594, not inverted, reference 994, 3111 bits checked: FAIL length 594, layout counted 994 flops
  chain 20: length 0, not inverted, reference 46, 6213 bits checked: FAIL no walking one at scan_out within 4096 cycles, output stays x

In Verilator the open input reads 0, so the cut chain stays at 1 instead of
``x``. The netlist count failed on each copy too, for instance
``chain 0: 499 flops, ... FAIL net _00074_ reaches 0 stages (nothing)``.

Not checked
-----------

The cells switch in zero time apart from the flop outputs, and no delays
were annotated, so hold on the shift paths is left to the timing views and
the sign-off. The functional inputs were left open during the shift, and
capture with ``scan_en`` low was not simulated. A chain longer than 4,096
flops would fail as if it were broken.
