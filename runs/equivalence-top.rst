Equivalence of the routed top
=============================

``make equiv-top`` compared the top's routed netlist (``6_final.v`` of the
final stage) with the top's RTL of commit 02e49d0. The top was rebuilt while
the work went on, so the check ran on two netlists, the one written at
09:26 and the one written at 10:27 (sha256 ``f5b0758f7408``). Each of the
eight slices stayed a black box on both sides and was compared at its pins,
so the slice's own logic is left to ``make equiv-slice``. Both clocks
(``clk`` and ``cfg_clk``) were declared, ``scan_en`` was held at 0, and
``scan_out`` was taken off both designs. Both netlists passed, in 5.0 s and
5.8 s of wall time (11 s and 13 s of CPU time, 8 threads, 0.6 GB), against
a limit of 1,200 s. Each run compared all 3,191 points: the 1,600 output
bits, the 1,552 input pins of the slices (194 on each) and 39 register
inputs. The reference holds 3,641 register bits and the netlist 3,588. They
are matched by behaviour, not one to one, and any power-up state of the
netlist must act as some power-up state of the RTL.

The same rule was then run on a copy of the 10:27 netlist
(``build/pcrf_top/swapped/6_final.v``) in which the output buffers of
``bnd_tag[0]`` and ``bnd_tag[1]`` drive each other's port. It found the
difference at ``bnd_tag[0]`` in 3.4 s, with a 20-frame input sequence that
shows it, and the make target failed. Because the check of glitches on
clocks and resets is turned off for two clocks, the crossings between
``clk`` and ``cfg_clk`` are not covered here and stay with the sign-off's
crossing check. The scan paths are not covered either, because ``scan_en``
is held low. They are exercised by the scan shift simulation. The reference
holds undefined values in 19 case multiplexers of ``pcrf_top``, where no
branch is selected. The netlist had to agree whatever values they take, so
they do not weaken the pass.
