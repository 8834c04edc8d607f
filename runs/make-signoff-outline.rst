Clean make signoff at the outline
=================================

``make signoff`` ran from a clean clone of commit ff21797 with an empty
build folder, as the first step of the release. It built both levels and
the ECO to GDS in about 9 minutes, then ran the sign-off command:

::

   SIGNOFF PASS pcrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL pcrf_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.0001 % (at most 2), 14 mV at rebuffer13171 (115.236, 95.85)
   setup_slack_ns=0.028022 hold_slack_ns=0.00567

The run was stopped there, before the ECO's sign-off and the own checks.

The slice came out the same as the signed-off one (the same DEF), but the top
did not: its synthesized netlist differed from the one behind the signed-off
layout of ed11658. The top's synthesis reads the slice's slow view, and its
make rule did not depend on that view, so the build behind the signed-off
top had kept a netlist synthesized against the frozen slice's view, while a
clean checkout synthesizes against the new one. The rebuilt top met every
check but the drop, which missed by 0.0001 point on VSS in the east band
beside the slices, where the band's rails end and are fed from one side
only, over the 13 um to the band's inner strap pair.

The top's synthesis now depends on the slice's view (commit 6292a6b), so a
build and a clean checkout make the same top. Moving the east band's inner
strap pair a third of the way from the slices (commit 50ae069) was tried
against the drop: the rebuilt top then missed setup by 20.2 ps in the flow's
report and by 25.9 ps after its routed repair, and the change was taken back
(commit 9a8ad11) with no time left in the session to close it. Its sign-off
was stopped early and gave no verdict.

The committed flow therefore builds the top of this run. Its drop of
2.0001% on VSS is listed in ``signoff/pending``; every other check of the
slice and the top passed in this run. The ECO's sign-off and the project's
own checks were not run on this build, and release 1.0 is not cut.

.. image:: pcrf_top_rebuilt_final.png
   :width: 300
   :alt: Routed top as a clean checkout builds it, at 146.07 by 292.14 um

The drop was later mended at its cause by a narrow strap pair beside the
slices (run record top-rail-feed), and the release run of that flow passed
at every level (run record release-1.0).
