Polar-Cascade-RF design review
==============================

The design plan was read against the requirements, and concrete cases were
worked through it step by step: area and pin counts against the floorplan,
timing budgets across the block's boundaries and corners, the clock, reset and
power plans, and the design's own hazards. Every fault that could be shown with
a failing case is listed below with its fix and the test or run that covers it.
Tests are runs of the top-level testbench, named by their ``+test`` argument.
Rows R16 to R24 come from a reading of release 1.1's plan, with the macro
clock gates, against the requirements and the macro's Liberty. Rows S1 to S5
come from a reading of the plan for release 1.2, the same block at 870 ps,
against release 1.1's sign-off timing reports. Their figures at 870 ps are
from release 1.1's layouts timed at the new period (before) and from the
release 1.2 layouts (after), both in run record speed-grade-1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - With the lane remap in front of the collectors, every slice row needed
       all 2,048 read bits (4 banks by 8 slices by 64 bits). A 20 um band has
       about 1,285 vertical tracks on M3, M5 and M7, and a tap from wires over
       the macros has to turn east on M6, which offers about 525 tracks per row
       with 300 already used. The read data could not reach the selects.
     - high
     - Collectors hold their operands in physical slice order and load from
       their own row's four read data registers through a 4:1 bank select. The
       bundle is rotated to lane order once, into the output register at edge
       6. The latency is 6 cycles of the 7 allowed, and a collector's life is
       unchanged.
     - top-n8-layout, global route and congestion map (203 tracks over the
       derated capacity after repair, closed in detailed route),
       ``+test=latency``, ``+test=random`` (seeds 1 and 2)
   * - R2
     - A lane-pair partition of 40 by 33.6 um had to hold 1,152 to 1,536
       operand flops with 8-way selects. That filled 76 to 81% of its area at
       N = 6 and more than all of it at N = 8, while the macro channels were
       about 20% used.
     - high
     - The partition is one physical slice, holding its four macros, their
       periphery and every collector's 64-bit share, and it is sized from its
       own cell area.
     - slice-n8-layout-and-signoff (rows 60.1% full after placement and 66.4%
       after routing, sign-off passed)
   * - R3
     - The bands summed to 148 um, and to about 180 um once the remap band and
       the partitions were sized for their contents, against a 2:1 core about
       139 um wide at 56%. The outline would have ended near 33% utilization.
     - high
     - The fixes of R1 and R2 remove the remap band. The bands are fitted to
       the 2:1 outline before RTL freeze. If the macro rows force a larger
       core, the utilization stands as a listed miss with its figure and cause.
     - top-n8-layout, utilisation miss (39.1% against 56%, set by the bands'
       width and the 2:1 outline, not by the macro rows)
   * - R4
     - Write registers placed beside the macros reach the write pins in about
       35 ps at the fast corner, against the macros' 50 ps hold requirement
       plus 8 ps of uncertainty, on 136 write pins per macro. Repair would
       need about 13,000 hold buffers in the macro channels.
     - medium
     - The macros' own input registers are the write stage. They are driven
       from the result register through the inverse remap, so the path is long
       by construction.
     - slice-n8-layout-and-signoff, hold at the 544 write pins at the fast
       corner (+30.4 ps after the tree, +36.0 ps routed, 651 hold buffers in
       the slice, 65 of them in front of a write pin), and top-n8-layout (+12.1 ps at sign-off, with 1,743 hold
       buffers after the tree and 1,648 at global route, on the result bus
       inputs and the scan links)
   * - R5
     - With a synchronous reset taken from a two-flop synchroniser,
       ``req_ready`` and ``bnd_valid`` stayed high for up to three edges after
       ``rst_n`` fell. Requests were accepted and bundles left while the logic
       behind the ports was in reset, and result beats in the two edges after
       release were dropped without a stated rule.
     - high
     - The synchronised reset gates ``req_ready``, ``bnd_valid``, ``cfg_ack``
       and the incoming ``res_valid`` directly, so each port closes at the edge
       at which its logic enters reset. The interface specification, section
       Resets, gives that edge and the first edge after release at which each
       port accepts.
     - ``+test=resets`` (traffic during reset, an access in the first cycle
       after each reset ends)
   * - R6
     - ``rst_n`` falling just after the core raised its acknowledge for a
       control read left the acknowledge high for less than one ``cfg_clk``
       period. The control side could capture cleared read data, or miss the
       acknowledge and repeat the access after reset, which also repeats a
       write that the reset should have undone.
     - high
     - ``rst_n`` does not clear the core side of the control handshake. Its
       acknowledge falls only when the synchronised request is low, and a new
       access starts only after the core reset has ended.
     - ``+test=resets`` (core reset asserted in each cycle of a control read
       and of a control write)
   * - R7
     - With ``bnd_ready`` low the output register's clock gate was closed, so
       the synchronous reset never reached ``bnd_valid``. If ``bnd_ready``
       rose during reset, a bundle of a flushed collector left the block.
     - medium
     - A clock gate is opened by the reset wherever its flops have a reset
       value.
     - ``+test=resets`` (reset with ``bnd_ready`` held low), four-state reset
       simulation starting with ``bnd_ready`` low
   * - R8
     - A request accepted while every collector was busy took its warp's
       offset at allocation. An offset write landing in between returned the
       data rotated by the new offset, although a request must use the offset
       in force at acceptance.
     - medium
     - The queue entry stores the offset at edge 0.
     - ``+test=hazards`` (offset write while a request waits in the queue under
       back-pressure)
   * - R9
     - With offsets spread over 0 to 7, two diverged half-warps could pack with
       a probability of only 1/14 to 1/8, so the sustained workload hardly
       exercised the second grant.
     - medium
     - In the sustained workload warp ``w`` has offset 4 × (``w`` mod 2),
       and the run reports the share of packed grants.
     - ``+test=workload`` (packed share)
   * - Note
     - At N = 2 the sustained rate of 0.4 allows a mean collector life of at
       most 5.0 cycles. Bank conflicts of random sources give an estimated 4.7
       to 4.9 cycles, or about 0.41 bundles per cycle.
     - note
     - None needed, because the estimate meets the requirement. The margin is
       thin, so no stage may be added inside a collector's life.
     - ``+test=workload`` and ``+test=converged`` at the ``NUM_COLLECTORS``
       set after the first synthesis
   * - R10
     - No routing layer joins the west and east bands across the stacked
       slices. The slices route on M1 to M6, M8 and M9 carry power, and M7 runs
       vertically. Yet ``bnd_ready`` must reach the west band, the bundle's
       valid, tag, mask and offset must reach the east band, and ``clk`` must
       reach about 1,560 flops in the east band.
     - high
     - A routing channel between physical slices 3 and 4, at mid height where
       the arbiter and the clock entry sit, carries these signals on the
       horizontal layers (design plan, section Floorplan).
     - top-n8-layout, global route (203 tracks over the derated capacity after
       repair, 93 of them beside the bundle metadata register, closed in
       detailed route) and clock tree (67.6 ps spread over all of the top's
       registers, with no figure for the east band alone)
   * - R11
     - A reset synchroniser output that is asserted asynchronously feeds
       synchronous logic whose state survives the reset. A control read
       answered at the edge where the reset arrives could return a mix of two
       words, and a result beat could be written by only some of the macros.
     - high
     - Both resets are synchronised for assertion as well as release, by two
       flops without asynchronous clear. Every synchronous reset, port gate and
       control-access start is driven from the synchroniser output, as the
       interface specification, section Resets, states.
     - ``+test=resets`` (each reset alone and both together at the minimum
       length, in mid-traffic and in each cycle of a control access),
       ``+test=csr``, four-state reset simulation
   * - R12
     - Late change. With the first rule, a request granted in a cycle could
       still count as urgent in it. Three older requests each holding one bank
       with three reads and a diverged request with one read in that bank, at
       ``AGE_LIMIT`` = 4: the oldest urgent request kept the bank for a second
       grant, and the diverged bundle was offered 11 cycles after acceptance,
       against 6 + 4.
     - high
     - A request granted in a cycle is not urgent in it. The specification
       gives the bound for every read (interface specification, section Age
       priority).
     - ``+test=age`` (every limit from 0 to 7 with one to four older
       requests, the general bound in every case, limit writes in traffic)
   * - R13
     - Late change. The 27 added flops (age counts and ``AGE_LIMIT``) were not
       on a scan chain, although they steer the age order.
     - medium
     - The ECO inserts them as scan flops into chain 17, which grows from 961
       to 988 flops. The chain's output polarity follows its flop count, as
       the interface specification, section Scan, states.
     - Scan shift simulation of the ECO netlist
   * - R14
     - Late change. An urgent request can pass an older request of its own
       warp. Its bundle still waits for that request's, so both can leave a
       cycle later than in the plain age order.
     - low
     - None. Data and the order of a warp's bundles are unchanged, the cost is
       at most a cycle in that case, and holding same-warp pairs out of the
       reordering would add 56 taps on the ordering registers. The
       specification states the effect.
     - ``+test=age`` and ``+test=arbitration`` compare every offer edge with
       the model
   * - R15
     - Late change. The first text said that ``AGE_LIMIT`` = 1 leaves the age
       order unchanged. With the rule of R12, requests waiting in one bank
       then take turns, and a diverged request behind an older one with three
       reads was offered after 7 cycles instead of 8.
     - low
     - The specification describes the turn-taking at 1 and names 0 as the
       only value that turns the age priority off.
     - ``+test=age`` (limit 1 against the model)
   * - R16
     - Release 1.1, macro clock gates. The macro's Liberty charges 1.345 pJ at
       each edge of each clock pin, 2.82 mW a pin. One gate per macro, open
       for a read or a write, is open in at least 43% of cycles and gives
       about 19.5 mW a slice and 177 mW at the top, against goals of 18.0
       and 165 mW.
     - high
     - Two gates per macro, ``rclk`` opened by the read enable and ``wclk``
       by the write enable (design plan, sections Macro clock gates and
       Power).
     - Sign-off power of the slice, the top and the ECO, with the clock pins'
       toggle rates (run record power-recovery)
   * - R17
     - Release 1.1. A gated clock net with one sink gets no tree, so the
       macro pin would see the edge a gate delay later than on free clocks
       (about 88 ps through ``ICGx1`` at the fast corner), against +30.4 ps
       of write-pin hold after the tree at release 1.0, and nearer +10 ps in
       shift. Repair would need up to about 2,000 hold buffers in full rows,
       which R4 was meant to avoid.
     - high
     - The tree is balanced through the gates, and the gates' clock pins get
       one buffer each, so ``wclk`` is not left a whole gate delay behind
       the tree. Routed, it lands about 30 ps (slow corner) and 13 ps (fast)
       later than at release 1.0, and the tree's hold repair gives the write
       pins the difference. The write-pin hold check runs in both modes.
     - ``make write-hold-slice`` (+29.7 ps in the functional mode and +9.7
       ps in shift after the tree, +30.5 and +10.5 ps routed; 440 hold
       buffers after the tree against 464 at release 1.0, but 352 write pins
       behind one against 199), ``make clock-arrival-slice`` (run record
       power-recovery)
   * - R18
     - Release 1.1. ``ICGx1`` drives the 25 fF clock pin and its wire with a
       transition near 400 ps at the slow corner, against the macro's 227 ps
       and the gate's own 320 ps, and repair does not touch clock nets.
     - medium
     - ``ICGx5``, with the tree builder's buffer behind it and the gate
       placed beside the macro's clock pins.
     - Slice sign-off, checks clocks (clock-pin slew at most 60 ps at the
       typical corner) and electrical
   * - R19
     - Release 1.1. If a read gate's clock is taken a gate delay earlier to
       keep ``rclk`` where it was, its enable check moves earlier too. With
       the gate's setup of about 66 ps against the macro's derated 55 ps,
       the one-cycle grant path (+30.6 ps at the slice, +31.6 ps at the top)
       goes negative by 46 to 61 ps, and latency 6 leaves no stage to move
       the grant into. The larger ``DC`` gates need over 100 ps of setup.
     - high
     - ``ICGx5`` (about 60 ps of setup), one buffer ahead of each gate's
       clock pin, and 20 ps of the top's read-port margin given to the
       slice's budget (720 to 700 ps outside the slice).
     - Slice and top sign-off, check slack (gating checks at every corner),
       and flat timing of both levels
   * - R20
     - Release 1.1. In shift ``scan_en`` must reach every gate, and the read
       data must hold while ``rclk`` is stopped as it did while ``ren_in``
       was low.
     - medium
     - ``scan_en`` is each gate's test enable, and ``ren_in`` and ``wen_in``
       still carry the enables.
     - ``make sram-gate`` (200,000 random cycles against the macro on free
       clocks, read data held while the read enable is low, pulses counted
       with ``scan_en`` high), ``make sram-gate-bad``, scan shift simulation
       of both levels
   * - R21
     - Release 1.1. With only the read gate's clock moved later, ``rclk``
       came about 50 ps after ``wclk`` at the slow corner, so a read and a
       write of one entry at one edge would meet the macro in a fixed order
       that release 1.0 did not have.
     - medium
     - Both gates of a macro get the same buffer, so ``rclk`` and ``wclk``
       arrive together, as on free clocks.
     - ``make clock-arrival-slice`` on the routed slice (``rclk`` and
       ``wclk`` of each macro within 5.7 ps of each other at both corners,
       against 4.0 ps at release 1.0; run record power-recovery), ``make
       sram-gate`` (same-entry cycles)
   * - R22
     - Release 1.1. The bench cannot see the gating: a gate stuck open, or
       ``ren_in`` tied high, leaves every port unchanged, so such a mutant
       survives and a gate stuck open passes.
     - medium
     - A bench of the wrapper counts the pulses on each gated pin against
       its enable and ``scan_en``, and is shown to fail on a faulty copy.
     - ``make sram-gate``, ``make sram-gate-bad``, ``make sram-gate-open``
       (the read gate stuck open, a mutant that survives the top's bench),
       and the toggle rates of the clock pins in the power runs
   * - R23
     - Release 1.1. The late change's ECO was made on release 1.0's top,
       which has no macro clock gates, so its equivalence against the
       release 1.1 RTL would fail at every macro clock pin.
     - medium
     - The ECO is made again on the release 1.1 top, and signed off there.
     - ECO sign-off, equivalence of the ECO netlist
   * - R24
     - Release 1.1. The 43% read duty does not follow from the required
       rate: at 0.85 bundles a cycle with evenly spread sources, each
       macro's read enable would be high in about 46% of cycles, and the
       slice's power near 16.1 mW.
     - low
     - The duty is taken from the power run of the sustained workload, as
       the rate is, and both goals hold at 46% too.
     - Sign-off power, toggle rates of ``rclk`` and ``wclk`` (run record
       power-recovery)
   * - S1
     - Release 1.2. The result offset register captures the lookup from
       ``res_warp`` (-41.0 ps at 870 ps) and launches the remap to the
       slices' write pins (-60.6 ps). Both cycles miss, 102 ps in all, so
       skew on that register only moves the failure, and a decode or copies
       would lengthen cycle 0.
     - high
     - The result side is budgeted over both cycles. Cycle 1 ends at the
       macros' write pins, which are clocked 121 to 128 ps after the
       registers' mean by plan, so the remap gains that time without any
       change to the register or its lookup. Cycle 0 closed with timing
       repair aimed at 870 ps. No copy or decode was added.
     - Sign-off timing of the top: ``res_warp`` to the offset register
       +49.4 ps, the offset register to the write pins +19.2 ps, the data
       register to the write pins +46.9 ps
   * - S2
     - Release 1.2. ``bnd_ready`` already selects last, so a later select
       gains nothing. At 870 ps it missed the relation flops by 42.0 ps and
       the slices' ``disp_load`` by 19.4 ps.
     - high
     - The crossing is its own budget line. The slice's ``disp_load``
       budget gives the top 600 ps and the slice 270 ps, and timing repair
       aimed at 870 ps buffered the crossing; the pin stays on the slice's
       west edge, since the path met with room.
     - Sign-off timing of the top: ``bnd_ready`` to the relation flops
       +27.5 ps, to the field gates +67.5 ps, to each slice's
       ``disp_load`` +54.0 ps, and +3.9 ps inside the slice against its
       budget
   * - S3
     - Release 1.2. The grant paths start at collector state written under
       the release (-43.2 ps at 870 ps). Copies beside the slices would add
       a full-height wire to the ``bnd_ready`` paths and use up the read
       port's hold credit.
     - high
     - No copies. ``rclk`` and ``wclk`` come later together by a planned
       121 to 128 ps (slow) and 61 to 63 ps (fast), listed as an offset in
       the slice's sign-off configuration. The read port keeps its 60 ps
       credit. The slice buys the rest of the hold with buffers, and the
       top puts the read address's hold behind the entry and warp
       registers, off the grant's path.
     - Sign-off timing: the grant to the slices' read pins +35.1 ps at the
       top; ``make clock-arrival-slice``; ``make write-hold-slice`` (read
       pins +6.6 ps and write pins +32.5 ps routed, in both modes, with 25
       of 32 read pins and 345 of 544 write pins behind a hold buffer, 853
       hold buffers in all)
   * - S4
     - Release 1.2. The late change drives the relation flops' D pins after
       the frozen next state, in series with ``bnd_ready``, on flops that
       missed by 42.0 ps at 870 ps; at 952 ps it cost 36 to 51 ps there and
       closed only by moving 73 to 160 frozen cells to a faster threshold.
     - high
     - The relation's two next states, for either choice of ``out_free``,
       were written as kept nets ahead of the release select, and the
       change's patch and added module were made to cut in there; they
       passed the bench, the patched bench and the four-state check. They
       were not adopted: on the release 1.2 top ``bnd_ready`` reaches the
       relation flops with +27.5 ps, and the change with its logic at their
       D pins closes setup there after moving 124 existing cells to a
       faster threshold, none moved or removed. Its route is open, with 10
       router violations in the crowded collector region.
     - ECO sign-off at 870 ps: slack passes at both corners, 124 cells
       resized, SLVT 18.7%; routing, LVS and slew items on the pending list
       (run record speed-grade-1.2, section The late change)
   * - S5
     - Release 1.2. A copy of the operand bank select inside the slice
       needs the allocation strobe, which carries ``bnd_ready``, and 48
       flops a slice against a chain limit of 1,000. The bank select missed
       by 23.0 ps at 870 ps.
     - medium
     - Neither a copy nor a multicycle path was needed: with the budgets
       derived again the path meets as a single cycle, and no flop was
       added to the slice.
     - Sign-off timing of the top: the bank select to the slices'
       ``op_bank`` +87.9 ps; target check chain lengths
