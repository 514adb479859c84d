freeze-place: the frozen outline, placed
========================================

After run route-3 the outline was fixed from its measured cell area
(9,886 um2, setting 9,900 um2), the M9 offset moved so that every bump
landing covers two straps of its net, and the stitch script was changed to
know the reset synchronizers' domains and to buffer every ``scan_out``. This
run takes the synthesis of route-3 through floorplan and detailed placement
(``make place-detail`` in a work folder of its own). It was not routed.

From ``make check-floorplan`` on ``3_place.odb``::

    PASS outline: core 244.13 x 166.86 um, die 244.67 x 167.40 um
    PASS utilization: 52.4% over the core less the keep-out, 48.4% over the core (cells 9115, taps 192, macros 10426 um2)
    PASS keep-out: x 53.66 to 109.46, y 55.80 to 111.60 um, blocked on M1 to M9 and empty
    PASS macros: 9 macros upright and placed as planned, pins facing 5 um of free core
    PASS pins: 215 ports on their edges
    PASS layers: signals on M2 to M7, supplies up to M9
    PASS bumps: offset (27.5, 33.7), 14 bumps, one position left out in the keep-out
    PASS chains: 8 chains of 1159, 1159, 1159, 1159, 1159, 1159, 1160, 100 flops

``make bump-sources`` on the floorplan gives two straps under every landing
for VDD and VSS alike, 84 feed points in all (they are in the sign-off
configuration). Every chain now ends on a buffer in front of its
``scan_out``, and the flops before those buffers are ordinary data flops
(chain 0 ends on ``u_cdc.u_snapshot.src_hold_q[17]``). The scan-shift
simulation passes through all eight chains, and its self-test, the floorplan
check's fault test (13 faults) and ``signoff run --early`` pass.

The detailed-placement report gives a worst setup slack of +27.1 ps at SS
with ideal clocks and no setup, slew, fanout or capacitance violation.

Not run: the clock tree, routing and sign-off on this outline. The
route-3 figures (utilization 55.3% after routing, VDD drop 3.09%) stand
until then.
