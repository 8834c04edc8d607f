Target check on bad inputs
==========================

The floorplan and scan target check (``make check-targets``) was first run
on edited copies of the placed DEFs, to show that it fails on the faults it
is meant to catch. Each copy differs from the placed DEF in one line and
was made under ``build/check_targets/``. The slice copies start from
``build/pcrf_slice/3_place.def`` and the top copies from
``build/pcrf_top/3_place.def``. The top copies were checked with the slice's
own abstract and its placed DEF.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Items that failed
     - Exit status
   * - ``slice_bank1_flipped.def``
     - ``u_bank1.u_macro`` placed ``FN`` instead of ``N`` at the same origin
     - ``macro_orientation``, ``macro_pin_edges``
     - 1
   * - ``top_pin_lane.def``
     - ``bnd_src1[100]`` (lane 3) moved on the east edge from y = 224.076 um
       to 150.012 um
     - ``lane_order``
     - 1
   * - ``top_pin_side.def``
     - ``cfg_wdata[5]`` moved from the north edge to the south edge
     - ``pin_sides``
     - 1
   * - ``slice_chain_cut.def``
     - ``scan_in[0]`` disconnected from the first flop of chain 0
     - ``scan_chains``, ``scan_chain_length``, ``scan_chain_clocks``,
       ``scan_synchronisers``
     - 1
   * - ``nothing.def``
     - no file
     - ``inputs``
     - 1

The lines printed for the changed items::

  FAIL slice/macro_orientation bank 1 is MY, wanted R0
  FAIL slice/macro_pin_edges bank 0 pins east, bank 1 pins east, channel 8.100 um; bank 2 pins east, bank 3 pins west, channel 8.100 um
  FAIL top/lane_order 2048 bits of bnd_src0, bnd_src1, bnd_src2 and res_data, sixteenths of 17.753 um, bits outside their lane (1): bnd_src1[100] at 150.012 um, lane 3 spans 213.030 to 230.782 um
  FAIL top/pin_sides misplaced pins (1): cfg_wdata[5] on south, wanted north
  FAIL slice/scan_chains scan_in[0] stops at net scan_in[0], scan flops on no chain (802): ...
  FAIL slice/scan_chain_length 2 chains of 0 to 802 flops, limit 1000 (0 802), chain 0 broken, traced only to the break
  FAIL slice/inputs cannot read DEF build/check_targets/nothing.def

A truncated DEF, an empty DEF, a DEF of the other level, the flow settings
of the other level, an unset ``SLICE_DEF`` and an unreadable list of open
items each end the check with a ``FAIL <level>/inputs`` line and exit
status 1 before any item is judged. A routed slice DEF with one M6 segment
moved to M7 fails ``routing_layers`` with ``nets above M6 (1): _00032_``.
With a list of open items holding ``targets/slice/scan_chains``, the cut
chain printed ``OPEN slice/scan_chains`` and the three dependent items
still failed.

Placed design
-------------

On the placed DEFs as they stand, the slice passes every item. The top
fails three items, which are faults of the design, not of the check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``top/slice_rows``
     - slices 8 to 60 nm above a row boundary
     - The slice column script asks for origins on even rows, and the
       macro placement command moves each origin up to the next multiple
       of 64 nm (1.080 to 1.088 um for ``u_slice7``).
   * - ``top/utilisation``
     - 52.0% against 56% (top cells 3,088.8 um2, eight slices of
       1,110.4 um2, macros 8,988.7 um2, core 40,339.4 um2)
     - The bands set the outline, as derived in the design plan, section
       Outline. This is a miss to be listed with its figure.
   * - ``top/scan_synchronisers``
     - ``u_csr.u_request_sync`` on chain 17 and ``u_cfg_port.u_ack_sync``
       on chain 20, both stages each
     - The top keeps only the reset synchronisers out of the scan swap, so
       the two ``pcrf_sync`` instances were swapped to SDFH and stitched.

Not checked
-----------

The placed DEFs have no wires, so ``routing_layers`` holds only the flow
settings there. It was tried on the routed slice. The top has not been
routed. The utilisation of the slice is reported without a limit. The
free room for the late change is judged by area only. Its nearness to the
arbiter is shown by the region that contains it (``collectors``).
