route-3: upright weight store, routed to GDS
============================================

Runs route-1 and route-2 stopped in global routing with DRT-0073 on
``rd_out[0]`` of both turned weight-store banks. A closer look showed that
the router names only the first failing pin of each bank: with ``rd_out[0]``
of both banks taken off their nets, ``pin_access`` on the same database
stopped at ``rd_out[1]``::

    [ERROR DRT-0073] No access point for u_wstore.g_bank\[0\].u_sram.u_macro/rd_out[1] (fakeram7_2048x39).

A design of one ``fakeram7_2048x39`` and four pins, built from the kit's LEF
files alone, gives the same result for every pin at every offset tried (12
offsets in x, 4 in y, R90 and R270) and no error at R0 or MY. So no pin of a
turned bank can be reached, which follows from the abstract and the rules:

* Each pin is a 24 x 24 nm square on M4 at the macro's edge, and the
  obstruction covers the whole macro on M1 to M4.
* Upright, the pin is reached along M4, its preferred direction, from
  outside the macro.
* Turned, the pin lies on a north or south edge. An M4 wire reaching it from
  outside runs north to south, and the deck wants every M4 shape at least
  44 nm wide in x (M4.W.5), so it would overlap the obstruction beside the
  24 nm pin. A via onto the pin needs 11 nm of M4 beyond the cut on two
  opposite sides (V4.M4.EN.1), again inside the obstruction.

Fix: both banks stand upright, mirrored so that their pins face a 24 um fetch
channel, east of the lanes and west of an 18 um result strip. The core height
is then the bank height on whole row pairs (166.86 um), and the width keeps
54% utilization (240.84 um), so the outline is 1.44:1 in place of 2:1. The
feature-row pairs moved north and south of the keep-out, and the bump offset
became (27.5, 33.7) um.

From ``make check-floorplan`` on ``3_place.odb``::

    PASS outline: core 240.84 x 166.86 um, die 241.38 x 167.40 um
    PASS utilization: 53.2% over the core less the keep-out, 49.1% over the core (cells 9118, taps 190, macros 10426 um2)
    PASS keep-out: x 52.56 to 108.36, y 55.80 to 111.60 um, blocked on M1 to M9 and empty
    PASS macros: 9 macros upright and placed as planned, pins facing 5 um of free core
    PASS pins: 215 ports on their edges
    PASS layers: signals on M2 to M7, supplies up to M9
    PASS bumps: offset (27.5, 33.7), 14 bumps, one position left out in the keep-out
    PASS chains: 8 chains of 1159, 1159, 1159, 1159, 1159, 1159, 1160, 100 flops

Clock tree (``4_1_cts.log``, placement parasitics)::

    [INFO FLW-0903] Hung 12 SRAM clock pins on the register tree.
        final |       6 |     261 |        7 |      3 |     2 |    +0.0% |    4.810 |        0.0 | ...
    [INFO RSZ-0032] Inserted 6194 hold buffers.

From ``make clock-report`` on ``4_cts.odb`` (ps)::

    corner clock     clock pins  count      min     mean      max     skew
    slow   core_clk  registers    8118    344.2    394.0    447.6    103.4
    slow   core_clk  SRAMs          12    376.0    413.2    457.4     81.4
    slow   ring_clk  registers     104     83.9     85.2     86.2      2.3
    fast   core_clk  registers    8118    215.8    254.1    304.6     88.8
    fast   core_clk  SRAMs          12    240.6    275.2    319.7     79.1

The SRAM clock pins now join the register nearest the pin rather than the
macro's centre, and their arrivals lie inside the registers' range. The
scan-shift simulation passes through all eight chains on ``4_cts.odb``.

Global routing passed pin access and routed with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4315850        764167           17.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 572045 um

The flow's setup repair at global routing then found 1,499 failing endpoints
and stayed at -30 ps for over 800 moves on all of them. Limited to the worst
10% of the endpoints it stalled the same way (-30.4 ps at
``u_seq.rw_next[5]``), so both attempts were stopped and the stage rerun with
``SKIP_INCREMENTAL_REPAIR = 1``. The routed database is to be repaired by an
ECO stage with extracted parasitics, which has not been written yet.

Detailed routing (14 threads, 1 h 12 min, 30 GB) went from 24,446 violations
after the first pass to 0::

    [INFO DRT-0199]   Number of violations = 24446.
    [INFO DRT-0199]   Number of violations = 3229.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 444771 um.
    Total number of vias = 779390.

The whole sign-off run, ``signoff run signoff/raiatea_npu.toml -j 10
--record`` on ``6_final.gds`` (33 minutes), ended ``SIGNOFF FAIL``. Most of the
failed checks passed every item of their own and failed only because the
pending list still named them; those rows are gone. What really missed::

    fail setup/func/SS: -0.04544 ns (at least 0), u_core_reset.sync_q1$_DFF_PN0_/QN to g_lane[1].u_lane_gate.u_cell/ENA; 14 of 17041 endpoints miss
    fail output_setup/func/SS: -0.030587 ns (at least 0), u_core_reset.sync_q1$_DFF_PN0_/QN to wld_ready
    fail hold/func/FF: -0.029002 ns (at least 0), u_frow.in_data[58]$_SDFF_PN0_/QN to g_lane[0].u_lane.product[71]$_SDFF_PN0_/SI; 227 of 17039 endpoints miss
    fail port_skew/func/SS/core_clk: 0.080256 ns (at most 0.05555), ... 41 of 292 port registers over
    fail slew/func/TT: 119.21 ps (at most 60), u_frow.r1_mode[0]$_SDFF_PN0_/CLK; 5 of 8222 pins over
    fail slew/func/SS: 142 pins over; worst _119159_/A2 0.5801 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[7]
    fail drop/VDD: 3.0906 % (at most 2.4), 21.6 mV at wire8853 (51.84, 89.1)
    fail unlisted/func: 45 crossings with no [[crossing]] entry

The same setup and hold misses appear in ``mbist``, and the hold misses in
``scan_shift``; setup in ``scan_shift`` is met by 0.94 ns. Passed: bench (12
runs on RTL, power virus 97.76%), gate-level bench, coverage (99.93% lines,
99.48% branches), mutants, equivalence, placement, macros, grid, routing (0
router violations), DRC (0 markers beyond the 57,568 in rules that stock
blocks break, on 85 of 425 windows), LVS, power, parasitics, corners, SDC,
constraints and exceptions.

======================  ===========================
Figure (route-3)        Value
======================  ===========================
Die                     241.38 x 167.40 um
Standard cells          75,369 cells, 9,886 um2
Utilization             55.3% (project), 51.0% (sign-off)
Setup WNS, SS           -45.4 ps (func, mbist)
Hold WNS, FF            -29.0 ps (every mode)
Power (power virus)     47.67 mW, of which SRAMs 23.54 mW
IR drop                 VDD 3.09%, VSS 1.38%
DRC, router             0, 0
SLVT share              15.0%
======================  ===========================

Diagnosis and what followed:

* The setup misses start at the core reset synchronizer, whose output fans
  out to every lane's clock-gate enable and to the handshake outputs. The
  global-route repair that would have buffered it was skipped. This is left
  to the ECO stage; it is not an RTL fault.
* The hold misses are on scan-in pins, between neighbouring flops, and grow
  from SS to FF. The flow repaired hold with placement parasitics only.
* The IR miss is on VDD alone. The M9 straps were centred on the VSS
  landings, so each VDD landing covered one VDD strap and each VSS landing
  two, and the VDD bump that falls in the keep-out leaves the area round the
  keep-out far from a feed (map: ``ir_vdd.png``, red is the worst drop).
  The M9 offset now puts two straps of each net under every landing, and the
  feed points lie at three heights on each strap under the landing.
* ``crossings`` had no entries. With entries written, a run of that check
  alone shows chain 0 ending on ``u_cdc.u_ring_end_clear.sync_q0``: the
  stitch script took the reset synchronizers' flops, which are no scan flops,
  for plain logic, so it did not see their crossing. It now gives every
  register a domain, and adds a port buffer where a chain's ``scan_out`` had
  none.
* The cells grew from 9,118 um2 placed to 9,886 um2 routed (6,194 hold
  buffers at the clock tree), so utilization by the project's definition
  reached 55.3%. The outline was then fixed from the measured area.

Own scripts on ``6_final.odb``: ``make scan-shift`` passes through all eight
chains, ``make reset-xcheck`` passes, ``make check-vt`` gives 15.0% SLVT, and
``make check-floorplan`` (with the run's cell-area setting of 9,600 um2)
passes every check but utilization (55.3%).

Not done in this run: the ECO repair of timing, slew and skew on the routed
database, and a routed run with the frozen outline, the new grid offset and
the new stitch script.
