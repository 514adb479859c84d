route-1 and route-2: clock tree built, global routing stopped at pin access
===========================================================================

Both runs continued the placed database of run place-lanes3 with
``make route`` and the clock-tree hooks ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``: the twelve SRAM clock pins came off their nets before
the tree and were hung on the nearest register leaf of their own clock after
it, then the flow SDC was read again and timing repaired at both corners.

Clock tree (route-1, from ``logs/.../4_1_cts.log`` and
``scripts/clock_report.tcl``, placement parasitics)::

    [INFO FLW-0901] Took 12 SRAM clock pins off the clock nets before the tree.
    [INFO FLW-0903] Hung 12 SRAM clock pins on the register tree.
    [INFO RSZ-0094] Found 2335 endpoints with setup violations.
         0* | ... | -311.147 | ...
      final | ... |    1.596 | ...
    [INFO RSZ-0046] Found 3353 endpoints with hold violations.
      final |  0 | 5401 | 0 | +2.8% | 15.009 | 0.000 | g_lane[0].u_decoder.fetch_addr[0]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 5401 hold buffers.

=======  ========  =========================  ==========  ==========  ========  ==========
Corner   Clock     Pins                       Min (ps)    Mean (ps)   Max (ps)  Skew (ps)
=======  ========  =========================  ==========  ==========  ========  ==========
slow     core_clk  8,118 registers            363.8       427.7       501.9     138.0
slow     core_clk  12 SRAM clock pins         430.0       487.2       533.2     103.3
slow     ring_clk  104 registers              90.2        95.1        97.3      7.1
fast     core_clk  8,118 registers            222.7       271.8       350.4     127.7
=======  ========  =========================  ==========  ==========  ========  ==========

The repair log ended with setup met at the slow corner (+1.6 ps) and hold at
the fast corner with the 15 ps margin. A fresh timing session on
``4_cts.odb`` with the flow SDC does not agree: setup WNS -43 ps (TNS
-23 ns) and hold WNS -124 ps (TNS -45 ns), with 483 ps of core_clk skew on
the worst setup path and 634 ps of latency at the reset synchronizers' flops.
The tree is therefore not closed, and the difference between the repair's
own figures and the fresh session is not yet explained. Most hold buffers
sit on scan-shift paths (3,839 of the 4,095 buffers on scan links serve only
the shift path), as expected with the flow SDC's free ``scan_enable``. The
stage's own report (``4_cts_final.rpt``, ``wns max -510.56``) was written
before the post-tree hook and does not show the repair.

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for u_wstore.g_bank\[0\].u_sram.u_macro/rd_out[0] (fakeram7_2048x39).
    [ERROR DRT-0073] No access point for u_wstore.g_bank\[1\].u_sram.u_macro/rd_out[0] (fakeram7_2048x39).
    Error: global_route.tcl, 121 DRT-0073

Diagnosis. ``rd_out[0]`` is the only weight-store pin that fails, on both
rotated banks. In the kit's abstract its 24 x 24 nm M4 shape lies 48 nm from
the macro's edge, where every other pin lies 1.776 um or more inside. In the
unrotated macro the pin is reached along M4, its preferred direction. Rotated,
the router must drop a V4 via onto it from an M5 track, and at the very end of
the strip no legal via position was found. The pin is on an M5 track (x =
281.004 um, track 5,854). Run route-2 moved both strips 2 um west, away from
the core's east edge, and failed in the same way, so the core edge is not the
cause. No supply strap lies within 0.4 um of the north bank's pin.

The fault reproduces in about a minute with ``pin_access`` alone on the
clock-tree database. With the strips turned end for end (MYR90 for the north
bank and MXR90 for the south one, the pins still facing the core)
``rd_out[0]`` again has no access point, while the other pins, now off the M5
tracks, only draw DRT-0418 warnings. Moving each strip by a few nanometres so that ``rd_out[0]`` also sits on an
M4 track (-4 nm for the north bank, +16 nm for the south one) changes
nothing either. So the cause lies in the pin itself: a V4
via on a pin 48 nm from the macro's edge does not fit beside the macro's M4
obstruction, whichever end of the strip it is at.

Next fix, not yet run: reach ``rd_out[0]`` the way the unrotated macro is
reached, along M4, by a short M4 access wire drawn by script from the pin
past the strip's end before global routing, or, if the router refuses that,
take the question of a pin 48 nm from the edge to the rotation's review. The
plan's rotation (design review R1) stays until then.

Not reached: detailed routing, GDS, parasitics, power, IR, and the whole
sign-off run.
