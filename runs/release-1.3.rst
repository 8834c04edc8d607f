Release 1.3
===========

Release 1.3 mends three faults of release 1.2 and lays the top out again
with the late change made again on it: a control access that the core
performed at power-up without a request, the late change's age count,
which a grant in one bank restarted while a read in another still waited,
and the shift mode's constraints, which left the gated registers and the
macros without a clock. The slice's RTL and layout are those of release
1.2. The outline, the pins and the placement of the macros and the slices
are unchanged.

Power-up control access
-----------------------

The control port's request, write flag, address and data registers come up
at random and are cleared by the control reset only, which acts 8 to 12 ns
after power-up through its synchroniser on the 4 ns ``cfg_clk``. The core
side had no reset on its request synchroniser and acknowledge, and started
an access as soon as its own reset ended, 5 ``clk`` edges (4.4 ns) after
power-up at the minimum. It then performed the random request with the
random address and data. The late change's ``AGE_LIMIT`` write decodes the
same access.

The core now holds off every access, and its acknowledge, until 16 ``clk``
edges after its reset ends (a five-bit count, cleared by the core reset).
The late change's module reads the count's top bit for its own access.
The interface specification, section Minimum lengths, gives the power-up
limit that this needs: the ``cfg_clk`` period at most six times the ``clk``
period while both resets are held for their minimum lengths.

The power-up bench (``make powerup``, ``make powerup-eco``) powers the block
up 120 times at the rated clocks, ``cfg_clk`` at a new phase each time, with
the handshake flops of both sides, the reset synchronisers, ``CTRL`` and
``OFFSET`` at random values, every fourth time with a write of ``CTRL``, an
``OFFSET`` or ``AGE_LIMIT`` held at the control port. ``rst_n`` is released
first, after its minimum of 3 edges, and ``cfg_rst_n`` after 3 to 5. Every
control register is then read before any write. The four-state check powers
up a second copy from unknowns with the same resets:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of release 1.2
     - Release 1.3
   * - ``make powerup``
     - ``POWERUP FAIL``, 10 checks; the first, ``CTRL`` read 0 after power-up 0
     - ``POWERUP PASS``, 3,000 reads
   * - ``make powerup-eco``
     - ``POWERUP FAIL``, 19 checks, among them ``AGE_LIMIT`` read 3
     - ``POWERUP PASS``
   * - ``make xcheck``
     - fails: the core's access and write strobes unknown at edges 13 and 14
     - ``XCHECK PASS``

In the four-state simulation the registers themselves still read their
reset values before the mend, because the simulator takes an ``if`` on an
unknown condition as false. The check therefore also flags the core's
access and write strobes while they are unknown after the core reset.

Age count of the late change
----------------------------

A request's age count restarted at any grant. A diverged request reading
banks 0, 1 and 2, behind two packed pairs in bank 0, was granted its reads
of banks 1 and 2 in its first cycle of waiting, lost the count it needed to
become urgent, and was offered 9 cycles after acceptance at ``AGE_LIMIT`` 2,
against 6 + L = 8. The bench checked the bound only on requests with one
read, so it could not see this.

The count now restarts only in a cycle in which none of the request's reads
waits, in the RTL patch and in the module that the ECO inserts. The
interface specification, section Age priority, states the bound for every
read: L + k + j cycles after the request first waits, where j counts the
cycles after its first L - 1 in which it is granted another read and k
counts the urgent requests ahead of it in that bank. A second read in one
bank cannot be granted before the cycle after the first, so j is at least 1
for it under any age rule.

The bench's timing model follows the new rule and works out k and j for
every read. The bound is now checked on every read and every bundle of the
age and arbitration runs, and the sign-off figure
``bench_age_bound_margin_cycles`` rests on that check:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads checked
     - Bundles checked
     - Least margin
   * - ``+test=age``
     - 1,707
     - 450
     - 0 cycles
   * - ``+test=arbitration``
     - 16,483
     - 3,708
     - 0 cycles

The directed cases judge the block at its ports (the edge at which the
bundle of the diverged request Y is first offered) against the model and
the bound. Y is accepted at edge R behind four requests that hold bank 0:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of release 1.2
     - Release 1.3
   * - Y reads banks 0, 1 and 2, L = 2
     - offered from R+9; the bound 6 + L gives R+8
     - offered from R+8 (k 0, j 0)
   * - Y reads bank 0 twice and bank 2, L = 2
     - offered from R+10; an older request offered at R+9 against R+8
     - offered from R+10, the bound with k 1 and j 1
   * - The same, L = 3
     - offered from R+10
     - offered from R+10 (k 0, j 1); both rules give this schedule

With the old model and the RTL of release 1.2 the checks report 160 bounds
missed and a least margin of -6 cycles.

Shift-mode timing
-----------------

Both levels' constraints held ``scan_en`` at 1 in the shift mode. The timer
of sign-off and of the flat timing then passes no clock through an
integrated clock gate, whose test enable is that constant, so every
register and macro pin behind a gate went untimed in shift: 1,984 of a
slice's 1,988 flops, its macros, and the top's gated collector, queue and
bundle registers. The case analysis now sits on the scan flops' select
pins, and the gates' enables stay free. On the routed slice, with the
flow's parasitics at the fast corner:

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Held at the port
     - Held at the select pins
   * - Unconstrained endpoints
     - 2,432
     - 0
   * - Worst hold
     - +24.3 ps
     - +6.5 ps, at a macro's read address pin

The slice's own layout already repaired these paths for hold, because its
flow leaves ``scan_en`` free, so no repair was needed after routing. The
hand-off SDC of each shift mode carries the same case analysis, and its
check no longer lifts it.

Layout of the top
-----------------

The first layout of the top with the power-up mend used release 1.2's
settings. The ECO on it routed with 0 violations, and its flow read +15.2 ps
of setup once the threshold swaps took the change's own cells as well (the
change's path into a relation register had missed sign-off by 1.0 ps), but
the top itself missed sign-off twice:

* Port skew: 148 relation and packing registers at the north of the west
  band came up to 61 ps after the mean clock arrival of the port registers,
  against 43.5 ps. The tree's second-level net reached their branch over
  70 um and routed with 52.5 fF of wire, where the builder had balanced for
  36 fF: 57 ps of wire delay instead of 17, and a slew of 175 ps at the
  branch buffer.
* Setup: -2.5 ps from ``res_data[111]`` to its writeback register, where
  the flow's own timing, with both corners loaded, read +16.0 ps.

The tree builder now puts a buffer every 100 um at most, which splits that
net. The same measurement of the port registers' arrivals gives:

.. list-table::
   :header-rows: 1

   * - Tree, at most between buffers
     - Port registers from the mean (ps)
     - Over 43.5 ps
     - Mean arrival (ps)
     - Flow's setup (ps)
     - SLVT cells in the top
   * - no limit (release 1.2's setting)
     - +60.8 / -12.3
     - 148
     - 468
     - +7.6
     - 6,004
   * - 100 um (released)
     - +17.1 / -21.6
     - 0
     - 547
     - +13.1
     - 5,955
   * - 50 um
     - +15.4 / -24.0
     - 0
     - 496
     - +10.1
     - 7,058
   * - 30 um
     - +28.5 / -16.1
     - 0
     - 580
     - -7.6
     - 5,396

The arrivals are the slow corner's, from the flow's parasitics, and match
sign-off's count of 148 on the first layout.

At 50 um the deeper tree made the clock gates' enable checks harder: repair
after the tree started from -90 ps at the bundle gate's enable instead of
-26 ps, swapped the threshold of 10,966 cells instead of 5,113, and left the
ECO no room under the quarter of SLVT cells that the specification allows.

The ECO on the new top first routed the clock tree afresh with the signals.
That moved the registers' mean clock arrival, from which the port budgets
count, and scan outputs that the top met by 13 ps missed by 11 to 19 ps.
The ECO now keeps the tree's wires but for the leaves that took the new
flops.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b7c0792 with an empty ``build/`` folder: every level to GDS, the ECO on the
new top, the sign-off command at each level and on the ECO database, then
the project's own checks. The slice rebuilt as in release 1.2, with the same
figures, and the top's DEF came out byte for byte as in the working runs
that chose its settings::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   pcrf_slice    power_mw=16.721 setup_slack_ns=0.002937 hold_slack_ns=0.005478 (goal at most 17.8)
   pcrf_top      power_mw=157.11 setup_slack_ns=0.014374 hold_slack_ns=0.010219 (goal at most 165)
   pcrf_top_eco  power_mw=157.13 setup_slack_ns=0.014965 hold_slack_ns=0.008646 bench_age_bound_margin_cycles=0
   drop          slice 0.42 % (VDD), top 1.48 % (VDD), ECO 1.49 % (VDD)
   port skew     slice 12.4 ps, top 18.1 ps, ECO 17.7 ps (at most 43.5 ps)

The slice's and the top's sign-off now time the shift mode at every gated
register and macro pin; the slice's worst shift hold is that of the
functional mode, +5.5 ps at a macro's read address pin. The ECO added 323
cells (242 of the change, 27 of them flops, and 81 of repair), moved and
removed none, and resized 9 start cells in place; its route ended with 0
violations and no pin over its slew limit. The mutant checks keep the
survivors of release 1.2: at the top and after the ECO a macro read
gate's enable stuck at 1 and one bit of the lowest free collector stuck at
0; in the slice the four read-enable registers and a read gate's test
enable, which are proved equal at its ports (run record
slice-mutant-proofs).

Own checks
----------

In the same make, on the same layouts::

   PASS top/utilisation 54.6% against 56% (top cells 3332.1 um2, 8 x slice cells 1360.8 um2, macros 8988.7 um2, core 42515.3 um2)
   PASS top/late_change_room free 216.0 of 216.0 um2, room for 129.6 um2 of cells at 60%, 9.000 x 24.000 um at (4.500, 134.070), inside region collectors
   PASS top/slvt_share 8.2% (1987 of 24244 cells), limit 25%
   PASS slice/slvt_share 8.7% (620 of 7147 cells), limit 25%
   PASS top/scan_chain_length 21 chains of 46 to 994 flops, limit 1000
   flat func SS setup 3.2 ps hold 17.6 ps      flat func FF hold 9.5 ps      (top)
   flat shift SS hold 17.6 ps                   flat shift FF hold 9.5 ps
   flat func SS setup 2.0 ps hold 18.3 ps      flat func FF hold 9.5 ps      (ECO)
   flat shift SS hold 18.3 ps                   flat shift FF hold 9.5 ps
   SCAN PASS: 2 chains (slice), 21 chains (top), 21 chains (ECO)
   XCHECK power-up: 25 registers read by edge 819, 0 wrong or unknown; XCHECK PASS (top and ECO)
   POWERUP PASS (top and ECO)
   equivalence: slice, top and ECO EQUIVALENT to their RTL; the ECO NOT-EQUIVALENT to the frozen RTL
   PROVED read_en_q_bank0 to bank3, test_enable_bank2; DIFFERS read_en_q_low_bank0, as it must
   frozen age_frozen: BENCH PASS (the frozen RTL goes past the bound, FIGURE age_frozen_excess_cycles 3)
   SRAMGATE PASS; the two faulty copies fail (95,331 and 138,355 failures)
   func: write pins 544, worst fast-corner hold 32.5 ps, 0 failing, hold buffers 853, 345 write pins behind one
   func: read pins 32, worst fast-corner hold 6.6 ps, 0 failing, 25 read pins behind one   (routed; shift the same)

The make ran to the end in 126 minutes on 8 threads, of which the ECO took 8
and the three sign-off runs about 55; for its last 50 minutes it shared the
host with ``make release`` and ``make handoff``. The equivalence run against
the frozen RTL ends with its expected error, which its rule turns into a
pass.

The flat timing now times the shift mode at every gated register, and its
shift hold equals the functional one at the fast corner. The ECO's share of
SLVT cells, counted by its own script after the threshold swaps, is 19.8%.

Hand-off
--------

``make handoff`` in the same clone, at commit e09f5ad, which changes only
the hand-off's SDC check, wrote every view to ``build/handoff``. The first
attempt at b7c0792 failed the shift-mode file for naming ``source``: the
check searched the text for the word, and the file now names the select pin
of every scan flop, among them ``u_bundle_out.source_q``. The check now
looks for a ``source`` command. Its four checks passed::

   PASS build/handoff/pcrf_top_func.sdc: 2 clocks, setup 17.2 ps, no unconstrained endpoint but the two reset synchronisers' first stages
   PASS build/handoff/pcrf_top_shift.sdc: 2 clocks, setup 4182.3 ps, no unconstrained endpoint but the two reset synchronisers' first stages
   PASS build/handoff/pcrf_top_eco_func.sdc: 2 clocks, setup 12.0 ps, no unconstrained endpoint but the two reset synchronisers' first stages
   PASS build/handoff/pcrf_top_eco_shift.sdc: 2 clocks, setup 4208.7 ps, no unconstrained endpoint but the two reset synchronisers' first stages

The shift-mode files are now read as written, with the scan enable held at
the select pins. ``pcrf_top.lef`` and ``pcrf_top_eco.lef`` both have
SHA-256 ``2085e9ddf71b2997…``, the digest of releases 1.0 to 1.2: the
abstract is unchanged, byte for byte.

Release bars
------------

``make release`` in the same clone, started when the clean run's own checks
began, took 63 minutes beside them. Every record item was within its bar
at each level::

   SIGNOFF PASS pcrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pcrf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Continuous integration
----------------------

The test command (``.ci/run``) was not run on a fresh clone of this release
before it landed. Its parts ran in the clean run above, and the ECO, whose
route took 43 of the test command's 64 minutes at release 1.2, now runs in
8 minutes (467 s).
