Four-state reset check
======================

``make xcheck`` runs ``tb/xcheck_tb.sv`` in the four-state simulator, with
every register and macro entry of the design starting unknown. Both resets
are applied together at power-up, for 5 ``clk`` and 4 ``cfg_clk`` edges, and
a core reset and a control reset follow later in traffic. From the second
edge that samples each reset low, the bench checks at every edge of its
clock that ``req_ready``, ``bnd_valid`` and ``cfg_ack`` are known, that
``bnd_tag`` and ``bnd_mask`` are known while ``bnd_valid`` is high, and that
``cfg_rdata`` is known while ``cfg_ack`` is high after a read. ``bnd_ready``
is held low for the first 80 edges after the power-up reset and from edge 300
to edge 420, around the core reset at edge 350. The run covers 760 edges
with random requests, result beats and control accesses, and it fails if
fewer than 50 requests, 50 bundles or 15 accesses complete.

The check was first run on a copy of the RTL under
``build/verif/xcheck-bad/rtl`` in which the bundle register of
``pcrf_bundle_out`` lost its reset::

  bundle_valid_q <= advance | (bundle_valid_q & !bnd_ready);

With ``bnd_ready`` low the unknown start of that register is held, so
``bnd_valid`` is unknown from the end of the power-up reset on::

  XCHECK FAIL edge 7 (cfg edge 1): bnd_valid is unknown
  XCHECK FAIL edge 8 (cfg edge 2): bnd_valid is unknown
  edges 760, requests 22, bundles 0, control accesses 22

.. list-table::
   :header-rows: 1

   * - Input
     - bnd_ready after the reset
     - Result
     - Exit status
   * - RTL as committed
     - low, as above
     - ``XCHECK PASS``, 280 requests, 268 bundles, 22 accesses
     - 0
   * - copy without the reset of ``bundle_valid_q``
     - low, as above
     - ``XCHECK FAIL``, ``bnd_valid`` unknown at every edge from edge 7
     - 2
   * - copy without the reset of ``bundle_valid_q``
     - high from the start
     - ``XCHECK PASS``
     - 0

The last row shows why ``bnd_ready`` is held low: with ``bnd_ready`` high
the first edge clears the register, and the lost reset goes unseen.

Not checked: the operand outputs (``bnd_src0`` to ``bnd_src2``), which carry
register file contents and are unknown until written, and ``scan_out``. Only
one lost reset was tried. The run uses the simulator's own four-state start
and does not show X-pessimism or X-optimism that differs from the
netlist.
