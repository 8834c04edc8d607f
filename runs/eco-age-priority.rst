Late change: the age priority as an ECO
=======================================

The age priority (interface specification, section Age priority) was added to
the signed-off top as an ECO and signed off with its own configuration,
``signoff/pcrf_top_eco.toml``. That configuration includes the top's locked
limits, judges the ECO database against the patched RTL and holds the
outline, the pins, their order and every placed cell of the signed-off top
with a frozen table. Its own target is the age run's margin to the bound of
the specification, which must not be negative. The figures are from the
run at commit e5c5ffd with ``--record``, and from ``make eco-top``.

Verdict and excerpts::

  PASS  frozen       5 of 5 items passed, 111 s
  PASS  slack        36 of 36 items passed, 121 s
  PASS  bench        14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed, 1026 s
          note: survivor 25 (all): pcrf_collector_ctrl.sv:263: u_collectors.lowest_free_held[7] stuck at 0 in 'above_held | lowest_free_held[j]', in the logic of u_collectors.below_valid_held
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pcrf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. image:: pcrf_top_eco_room.png
   :width: 240
   :alt: West band of the ECO database around the room of the late change

The picture shows the west band from y = 140 to 210 um with signal routing
left out. The room lies at x = 4.5 to 13 um and y = 152.2 to 197.2 um, and
holds 176 of the added cells at a low density. The whole die is in
``pcrf_top_eco_final.png``.

Runs that decided something
---------------------------

The first ECO placed every added cell in the room. The paths from the grants,
the latest signals of the cycle, to the 56 ordering flops then crossed the
collector region twice, and the slow corner lost up to 80 ps on them. The 59
cells that drive an existing D pin are now placed beside that flop, and the
rest stay in the room.

The first whole run of the ECO's sign-off failed ``structure`` with 27
undriven pins. The scan stitch had moved each new flop's output onto a new
net for the next scan input, which left the flop's own loads undriven. The
stitch now takes the next scan input from the flop's existing output net.
The stitch had also added an inverter after the 27 new flops to keep the
chain's output polarity, but the specification's Scan section ties that
polarity to the flop count. The inverter was dropped, and the scan shift of
the ECO netlist passes on all 21 chains.

The review of the change (design review, rows R12 to R15) found that a
request granted in a cycle could still count as urgent in it, so that an
urgent request ahead kept its bank for a second grant. The rule was changed
in the RTL patch and the added logic, and the age run checks the general
bound in every case.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off top
     - ECO database
   * - Setup slack, SS (ps)
     - +35.3
     - +24.1
   * - Hold slack, FF (ps)
     - +8.5
     - +7.7
   * - Static drop, worst rail
     - 1.01%
     - 1.01%
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 460, 0, 0, 0
   * - Nets routed again
     - 
     - 883
   * - Router violations
     - 0
     - 0
   * - Synthesized cells, top level
     - 17,815
     - 17,937 (patched RTL)
   * - Scan chain 17
     - 961 flops
     - 988 flops
   * - Power (mW)
     - 281.0
     - 281.1
   * - Age run: least margin to the bound (cycles)
     - 
     - 0

The project's own checks on the ECO database pass: flat timing across the
hierarchy (``make flat-timing-eco``, with the parasitics of this run), the
scan shift through all 21 chains (``make scan-sim-eco``), the four-state
check of the control outputs on the patched RTL (``make xcheck-eco``) and
the equivalence of the ECO netlist with the patched RTL (``make equiv-eco``,
which finds the same netlist not equivalent to the frozen RTL)::

  flat func SS setup 23.1 ps hold 35.8 ps
  flat func FF setup 216.1 ps hold 10.2 ps
  flat shift SS setup 5458.3 ps hold 38.6 ps
  flat shift FF setup 5685.1 ps hold 18.6 ps

Of the 460 added cells, 235 come from the added logic and 225 from timing
repair. The ECO script takes about 30 s and the GDS merge about a minute
on 8 cores. The worst setup path after the ECO runs from an ordering flop
(``relation_q[8]``) to ``u_slice2/rd_addr[15]``, a path of the signed-off
top that lost about 10 ps to the added load on a tapped net and on its clock
leaf.

The margin of 0 cycles means that the bound is met with equality in some
cases of the age run, for example at ``AGE_LIMIT`` = 2 with four older
requests and one urgent request ahead, as the table that the run prints
shows. The mutant that survived forces one bit of the choice of the lowest
free collector. By reasoning, not by a proof, it changes only which
collector takes a request, and no rule of the specification or port depends
on a collector's index, so it stays listed as a survivor without a test. Power and drop rest on the
macros' typical-only view and are estimates.
