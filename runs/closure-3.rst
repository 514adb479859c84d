closure-3: the committed ECO script on the flow's routed database
==================================================================

Run release-1 showed that the keep-out split of commit 3e55b97, run once
before ``repair_design``, leaves the nets that the repair itself makes across
the keep-out (5 pins over the slew limit, worst 0.392 ns at SS). Commit
9b11d79 legalizes the round's new cells after the repair, splits every net
that the round made or changed where its loads face the keep-out's far side
from its driver, and repairs again.

This run is one round of that script on the flow's routed database
(``5_3_fillcell.odb``, equal to release-1's and closure-1's up to the ECO:
the ECO's first extraction read setup -90.7 ps at SS and hold +2.1 ps at FF
in all three), run by hand through the flow's ``run`` target with
``ECO_ROUND=1`` and the DRT-1231 pin of release-1's first attempt routed
again from the start, then ``do-finish do-gds``, ``make handoff-views`` and
``make handoff-update``. A clean ``make`` runs the same round, but reaches
that pin list only after a first attempt stops on it, so its database may
differ in that net's wires.

From the round's log::

    [INFO FLW-0918] 25 of 28 nets with slew violations split at the keep-out.
    [INFO RSZ-0038] Inserted 89 buffers in 83 nets.
    [INFO FLW-0918] 43 of 198 nets made or changed by this round split at the keep-out.
    [INFO RSZ-0038] Inserted 3 buffers in 38 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO cells: 169 new, 1 resized, 0 moved, 0 removed; 92 nets to route again
    ECO round 1 after slow  setup WNS      5.3 TNS        0.0  hold WNS     25.6 TNS        0.0 (ps)
    ECO round 1 after fast  setup WNS    214.2 TNS        0.0  hold WNS      5.1 TNS        0.0 (ps)
    ECO CLEAN

Sign-off
--------

``signoff run signoff/raiatea_npu.toml -j 10 --record`` on commit ce25ded,
whose ``views/`` are this run's models, in func, scan_shift and mbist at SS,
TT and FF: SIGNOFF PASS, 29 groups passed (``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable), 41 minutes. Only the
``aspect`` row stays in ``signoff/pending``.

=============================  =====================  =====================
Figure                         closure-2              closure-3
=============================  =====================  =====================
pins over the slew limit       0 (worst 0.318 ns SS)  0 (worst 0.274 ns SS)
setup, SS (func, mbist)        +25.3 ps               +27.9 ps
setup, scan_shift, SS          +0.93 ns               +0.93 ns
hold, func, FF / TT / SS       +4.9 / +13.7 / +26.0   +5.1 / +13.4 / +25.6 ps
hold, scan_shift, FF           not recorded           +4.36 ps
port-register skew, SS / FF    29.5 / 30.2 ps         30.3 / 30.7 ps
register skew, SS              61.0 ps                62.4 ps
clock slew, TT                 41.5 ps                44.8 ps
placed cells                   71,499                 71,551
cell area                      9,605 um2              9,611 um2
wire                           436,836 um             437,143 um
power, virus, TT               47.48 mW               47.49 mW
IR drop, VDD / VSS             1.88% / 1.72%          1.88% / 1.72%
DRC, routing, LVS              clean                  clean
=============================  =====================  =====================

At 1.25 times virus power VDD drops 2.35% and VSS 2.16%, against the
specification's 3%, with the worst nodes where closure-1 and closure-2 had
them, so no change was made at the hot spots. ``ir_vdd.png``, ``ir_vss.png``
and ``layout_units.png`` are this run's.

The project's own scripts on this run's ``6_final.odb`` all passed: the
four-state reset check, scan shift through all eight chains in the order of
``scan_chains_cts.txt``, the SLVT share (15.67% of 71,551 cells) and the
floorplan check.

Most of the second split's 43 nets are the repair's own buffers between the
keep-out's north or east edge and loads south of it, so some paths now go
round the keep-out twice; setup at SS still improved. Moving such a buffer
to its loads' side before it is legalized would be the better repair and
was not tried.

Not done in this run: a clean-checkout ``make signoff`` of this flow (release
1.0).
