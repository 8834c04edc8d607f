Polar-Cascade-RF release 1.3
============================

Release 1.3 mends three faults of release 1.2 at the same speed grade,
870 ps. The corner, uncertainties, port budgets, latency and the behaviour at
the ports in normal operation are those of release 1.2. The slice is
unchanged, and the top is laid out again on the same floorplan, with the
late change made again on it by ECO.

What changed, and why
---------------------

* Power-up. The control port's request and held access are undefined until
  the control reset has acted, and the core reset can end first. The core
  then performed an access that nobody had issued, and about one power-up
  in 150 left ``CTRL``, ``AGE_LIMIT`` or an ``OFFSET`` at a value nobody
  wrote. The core now performs no control access until 16 ``clk`` edges
  after its reset ends, which needs the ``cfg_clk`` period to be at most six
  times the ``clk`` period at power-up (interface specification, section
  Minimum lengths). An access issued during a core reset is performed at
  edge ``E+18`` at the earliest (section Core reset).
* Late change. A request's age count restarts only in a cycle in which none
  of its reads waits; a grant of one read no longer restarts it while
  another still waits. The specification states the bound for every read,
  a second or third read in one bank included (section Age priority), and
  the bench checks it on every read and every bundle.
* Shift mode. The scan enable is held at the scan flops' select pins
  instead of the ``scan_en`` port, so that the clocks pass the clock gates
  and every gated register and macro pin is timed in shift, at sign-off, in
  the flat timing and in the hand-off SDC.
* Layout. The top's clock tree puts a buffer every 100 um at most, and the
  ECO keeps the tree's wires, routing afresh only the signal nets and the
  clock leaves that took new flops (run record release-1.3).

Figures before and after
------------------------

Power and static drop rest on the macro's typical-only model and are
estimates. Setup is at the slow corner, hold at the fast corner, both at
870 ps (run record release-1.3).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, 1.2 to 1.3 (goal)
     - Static drop, 1.2 to 1.3
     - Setup, hold 1.2 (ps)
     - Setup, hold 1.3 (ps)
   * - ``pcrf_slice``
     - 16.7 mW, unchanged (17.8)
     - 0.42%, unchanged
     - +2.9, +5.5
     - +2.9, +5.5
   * - ``pcrf_top``
     - 155.2 to 157.1 mW (165)
     - 1.33% to 1.48%
     - +19.2, +6.7
     - +14.4, +10.2
   * - ``pcrf_top_eco``
     - 155.3 to 157.1 mW (165)
     - 1.27% to 1.49%
     - +25.3, +1.1 (route open)
     - +15.0, +8.6

Release 1.2's ECO database was open, with 10 router violations and 4 pins
over their slew limit. Release 1.3's routes clean and is signed off. Its
bench holds every read and every bundle of the late change to the bound of
the specification, with a least margin of 0 cycles.

Known limitations
-----------------

The README's list of open items applies. The power and static drop figures
rest on the macro's typical-only model and are estimates.
