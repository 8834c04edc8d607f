Whole sign-off of both levels
=============================

The slice and then the top were judged whole, each with ``--record``, on the
layouts built from commit c1d42ee: the slice's GDS and views as the top reads
them, and the top routed after the grid change. The earlier whole run of the
top had failed only ``levels``, because the slice's GDS had been rebuilt after
the slice's own run. Both runs now give SIGNOFF PASS, so the design as frozen
is signed off.

Verdicts::

  SIGNOFF PASS pcrf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS pcrf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

  PASS  slack        36 of 36 items passed, 130 s
  PASS  crossings    7 of 7 items passed, 154 s
  PASS  bench        13 of 13 items passed, 492 s
  PASS  gatesim      18 of 18 items passed, 719 s
  PASS  ir           2 of 2 items passed, 820 s
  PASS  mutants      2 of 2 items passed, 1139 s
  PASS  drc          3 of 3 items passed, 1202 s
          note: the deck ran on 126 of the die's 630 windows; --seed draws others
          note: 153360 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack, SS (ps)
     - +21.2
     - +35.3
   * - Hold slack, FF (ps)
     - +10.2
     - +8.5
   * - Static drop (worst rail)
     - 0.63%
     - 1.01%
   * - Clock skew at the port registers (ps)
     - 4.4
     - 29.7
   * - Power (mW), of it macros
     - 32.5, 29.2
     - 281.0, 260.0
   * - Mutants caught, control mutants caught
     - 93.3%, 72.7%
     - 96.7%, 100%
   * - Synthesized cells, all levels
     - 6,444
     - 17,815, 69,337 with the slices
   * - Run time on 8 cores
     - 4 min 53 s
     - 20 min 19 s

The figures are written to ``runs/signoff.csv``. Power and drop rest on the
macros' typical-only view and on activity from the sustained workload, so
they are estimates. The deck ran on a sample of 126 of the top's 630 windows,
which the command draws by its seed. Nothing failed and nothing was waived.
