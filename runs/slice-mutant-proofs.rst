Surviving mutants of the slice and the top
==========================================

The mutant runs of the sign-off command at both levels leave six survivors.
Five are in the slice and are proved equal to the slice at its ports. The
sixth, in the top's collector control, changes only operand lanes that the
specification leaves unspecified, so it is neither testable nor equal, and it
stays listed.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Change
     - Outcome
   * - slice
     - 13, 95, 100, 94
     - ``g_bank[N].read_en_q`` stuck at 1, N = 0 to 3 (``pcrf_slice``, line 87)
     - proved equal
   * - slice
     - 25
     - pin SE of ``g_bank[2].u_read_gate.u_icg`` stuck at 1
     - proved equal
   * - top, and the ECO's copy
     - 23
     - ``lowest_free_held[7]`` stuck at 0 in the logic of ``below_valid_held``
       (``pcrf_collector_ctrl``)
     - open

Read gates of the slice
-----------------------

A bank's read data register loads at the edge after a macro read. With its
gate forced open it loads the macro's read output at every edge. The macro
holds that output while ``ren_in`` is low, so the register still holds the
value of the bank's last read whenever an operand register takes it. The
sign-off command's own proof cuts the macros out, which leaves their read
output free to change without a read, and it finds a difference at once.

``make prove-slice`` builds a miter of two copies of ``pcrf_slice``, the RTL as
committed and a copy under ``build/formal`` with one line changed, and
compares ``out_data`` and ``scan_out`` at every step. The proof assumes:

* the macro model ``fakeregfile_128x64`` as committed, four in each copy, both
  ports on ``clk``,
* the clock gate cell ``ICGx1_ASAP7_75t_R`` as a latch that is transparent
  while ``CLK`` is low and holds ``ENA | SE``, with ``GCLK = CLK & latch``
  (``formal/icg_model.sv``, written from the cell's function),
* every register, macro entry and latch of both copies at zero at the start,
* ``clk`` toggling at every step of the proof, with every other input free at
  every step, in both phases of the clock.

Yosys reads the RTL with ``read_slang``, maps the macro entries to flops and
turns every clock, gated or not, into logic on the proof's own step
(``clk2fflogic``). ABC then proves the miter's output constant by signal
correspondence over four steps (``&scorr -F 4``) and ``dprove``. The miter
holds 141,492 flops and 836,069 AND nodes before the correspondence and none
after it::

  build/formal/read_en_q_bank2/miter: i/o =  193/    1  lat =141492  and = 836069  lev = 21
  build/formal/read_en_q_bank2/miter: i/o =  193/    1  lat =    0  and =      0  lev =  0
  The network has no latches. Running CEC.
  UNSATISFIABLE  Time =     0.01 sec

.. list-table::
   :header-rows: 1

   * - Copy
     - Line changed
     - Result
   * - ``read_en_q_bank0`` to ``read_en_q_bank3``
     - ``.enable (b == N ? 1'b1 : read_en_q)``
     - ``PROVED``, each
   * - ``test_enable_bank2``
     - ``.test_enable (b == 2 ? 1'b1 : scan_en)`` in the read gate
     - ``PROVED``
   * - ``read_en_q_low_bank0``, which must differ
     - ``.enable (b == 0 ? 1'b0 : read_en_q)``
     - ``DIFFERS``, output asserted in frame 9

The six proofs take 4 min 51 s with ``make -j2``, most of it in Yosys.

A start of zeros covers every start in which each bank's read data register
equals its macro's read output, because each such state is reached from
zeros by writes and reads. From any other power-up state the changed copy
takes the macro's output at the first edge while the slice keeps its own
power-up value until the bank is first read, so an operand loaded from a
bank that was never read differs. In the top such an operand only reaches
lanes whose ``bnd_mask`` bit is 0. Built with the change in all eight
slices and started from random values, the bench gave the same bundles as
the RTL in the workload run and in the random run of seed 1, except for two
operands of the workload run, both in masked-off lanes.
The sign-off command's mutant runs start from all ones, where register and
macro output agree, so no test can catch these mutants.

Choice of the lowest free collector
-----------------------------------

``below_valid_held`` records, for each collector, that no free collector lies
below it. With bit 7 of ``lowest_free_held`` forced to 0 in that logic, the
record is cleared when collector 7 is the only free one. When the output
stage is free in the following cycle, the released candidate is then not
reused, and the head request goes to collector 7 instead. Both choices are
legal and nothing in the arbitration depends on a collector's index, so
timing, tags, masks and active lanes are unchanged. The operand registers of
an unread slice still hold what their collector last loaded, and those
values reach the lanes whose ``bnd_mask`` bit is 0.

A copy of the bench that prints whole bundles was built on the RTL and on a
copy with the change, and each run was repeated on both from the same seed
and an all-ones start:

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Bundles, same edges, tags and masks
     - Operands differing in active lanes
     - Operands differing in masked-off lanes
   * - frozen
     - ``arbitration``
     - 6,793
     - 0
     - 18
   * - frozen
     - ``random``, seed 1
     - 11,917
     - 0
     - 1,183
   * - frozen
     - ``resets``
     - 1,955
     - 0
     - 965
   * - patched
     - ``age``
     - 1,037
     - 0
     - 0
   * - patched
     - ``arbitration``
     - 6,793
     - 0
     - 30
   * - patched
     - ``random``, seed 1
     - 10,858
     - 0
     - 911

Every other line of the traces (acceptances, result beats, control accesses)
was the same. Because the specification leaves masked-off lanes unspecified,
no check of the bench can see the change, and because they are outputs, the
mutant is not equal to the design at the ports. It stays a survivor of both
runs. Settling it would take a rule for masked-off lanes in the
specification.

Not checked
-----------

The proofs cover the slice alone, not the top. Mutant 23 rests on the runs
above and on the reasoning about the index, not on a proof. The clock gate
model of the proof is written from the cell's function, not taken from the
kit.
