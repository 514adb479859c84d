place-lanes3: first placed run at three lanes
=============================================

Run ``make place-detail`` then ``make check-floorplan`` on the RTL with
``LANES`` = 3 and the result port's skid register, with the flow SDC
(``test_mode`` and ``scan_enable`` free), two corners, scan flops swapped in
at the floorplan and stitched into eight chains after global placement. The
clocks are ideal at this stage.

From ``reports/asap7/raiatea_npu/base/3_detailed_place.rpt`` (slow corner,
5% derates, 10% on the SRAMs, 33 ps setup uncertainty)::

    tns max 0.00
    wns max 0.00
    worst slack max 18.66
    core_clk period_min = 1092.34 fmax = 915.47
    setup violation count 0
    hold violation count 7

From ``make check-floorplan``::

    PASS outline: core 280.80 x 140.40 um, die 281.34 x 140.94 um
    PASS utilization: 52.9% over the core less the keep-out, 49.9% over the core (cells 9120, taps 137, macros 10426 um2)
    PASS keep-out: x 70.29 to 117.27, y 46.98 to 93.96 um, blocked on M1 to M9 and empty
    PASS macros: 9 macros, turned as planned, pins facing 5 um of free core
    PASS pins: 215 ports on their edges
    PASS layers: signals on M2 to M7, supplies up to M9
    PASS bumps: offset (40.5, 20.5), 14 bumps, one position left out in the keep-out
    PASS chains: 8 chains of 1159, 1159, 1159, 1159, 1159, 1159, 1160, 100 flops

The placed worst slack meets the target of the trial (no worse than
-0.056 ns, 5% of the period) with 18.7 ps to spare. The seven hold misses are
on ideal clocks and are left to the repair after the clock tree.

An earlier placement with ``LANES`` = 4, before the skid register, had
``wns max -53.92`` with its worst path from ``res_ready`` (610 ps outside the
block) through the result buffer's head-entry logic into ``res_data``. The
skid register took ``res_ready`` out of that logic.

=================  ==========  ==========  ==========
Run                WNS (ps)    TNS (ps)    Hold misses
=================  ==========  ==========  ==========
LANES 4, no skid   -53.9       -1,082      not read
LANES 3, skid      +18.7       0           7 (ideal clocks)
=================  ==========  ==========  ==========

Not checked here: timing with a built tree and routed parasitics, the fast
corner after repair, and the sign-off modes.
