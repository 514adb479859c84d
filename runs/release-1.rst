release-1: first clean-checkout run toward release 1.0
======================================================

Commit 3e55b97 was cloned into a new folder with an empty build folder (a
link to a new folder under ``/var/cache``), and ``make signoff`` ran there,
then ``signoff run signoff/raiatea_npu.toml --release``. The flow took 5 h
13 min from 07:09 to 12:22, with other jobs on the machine: synthesis to
detailed placement 35 min, the clock tree 6 min, global routing 29 min,
detailed routing 84 min, and one ECO round of two attempts, the first of
which stopped with DRT-1231 on ``g_lane[2].u_lane.acc[96]$_SDFFE_PN0P_/SI``
as in run closure-1. The stages up to the ECO reproduced closure-1's: the
ECO's first extraction read setup -90.7 ps at SS and hold +2.1 ps at FF in
both.

Verdict of ``make signoff``: SIGNOFF FAIL, 27 groups passed. The project's
own scripts all passed (four-state reset check, scan shift through all eight
chains, SLVT 15.68% of 71,505 cells, floorplan check, clock report).

- ``rebuilt`` failed. The commit's ``views/`` held closure-1's Liberty
  models, and the models built here differ in 2 to 6 entries a corner (for
  example ``pix_ready`` clock-to-output at FF, 484.8 against 491.9 ps, and
  ``pix_valid`` capacitance at SS, 21.27 against 21.55 fF). The LEF was
  equal. Committed views can only equal a build of the same flow, and this
  flow had not been built before.
- ``electrical`` stayed open under the slew row that commit 3e55b97 still
  listed: 5 pins over 0.32 ns at SS (worst ``place8523/A`` 0.392 ns) and at
  TT (0.323 ns), all on one net. The ECO's keep-out split took 25 of the 28
  violating nets apart before its repair, but ``repair_design`` then put a
  new buffer, ``wire11146``, at a Steiner point in the keep-out; legalized to
  its north edge, it drives five loads south of it. That net did not exist
  when the split ran. Run closure-2 had caught the same net only because its
  split ran in a second round.

Figures of the run: setup +27.2 ps at SS, hold +4.9 ps at FF, 9,605.9 um2
of cells, 436,740 um of wire, 47.48 mW at virus power.

The ``signoff run signoff/raiatea_npu.toml --release`` that followed on the
same checkout and build (12:25 to 13:10) gave SIGNOFF FAIL, 27 groups passed,
failed ``electrical`` and ``rebuilt`` with the same items: under
``--release`` the slew row no longer stands in for the miss.

After this run
--------------

``flow/eco.tcl`` now legalizes the new cells after ``repair_design``,
splits every net that the round made or changed wherever its loads face the
keep-out's far side from its driver, and repairs again. One round of that
script was run by hand on this flow's routed database (``5_3_fillcell.odb``,
with the DRT-1231 pin of the first attempt routed again from the start)::

    [INFO FLW-0918] 25 of 28 nets with slew violations split at the keep-out.
    [INFO RSZ-0038] Inserted 89 buffers in 83 nets.
    [INFO FLW-0918] 43 of 198 nets made or changed by this round split at the keep-out.
    [INFO RSZ-0038] Inserted 3 buffers in 38 nets.
    ECO cells: 169 new, 1 resized, 0 moved, 0 removed; 92 nets to route again
    ECO round 1 after slow  setup WNS      5.3 TNS        0.0  hold WNS     25.6 TNS        0.0 (ps)
    ECO round 1 after fast  setup WNS    214.2 TNS        0.0  hold WNS      5.1 TNS        0.0 (ps)
    ECO CLEAN

Its extraction showed no pin over the slew or capacitance limit. That
database has not been through the last stage or a sign-off run. Most of the
43 nets of the second split are the repair's own buffers between the
keep-out's north or east edge and loads south of it, so some paths now go
round the keep-out twice; moving such a buffer to its loads' side before it
is legalized would be the better repair and was not tried.
