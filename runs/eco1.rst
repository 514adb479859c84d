eco1: a BIST run clears STATUS.LOADED
======================================

ECO 1 changes release 1.0.1's routed block so that a BIST run clears the
image-loaded flag, and a frame that a run cuts off still drains. The change
is made on release 1.0.1's final database by ``flow/eco1.tcl`` (``make
eco1``), following the patched RTL (``eco/rtl.patch``). The frozen RTL, the
testbench and the flow scripts of 1.0.1 are unchanged, so ``make final``
still rebuilds 1.0.1's database, and the ECO's sign-off configuration is
``signoff/raiatea_npu_eco1.toml``.

The runs were made in the main build folder, on release 1.0.1's database as
``make final`` rebuilt it from an empty build on this machine.

Run eco1-trial: the clear ahead of the fetch arbiter
----------------------------------------------------

The first version cleared the flag in the run's own first cycle, with the run
signal gated into the flag that every reader sees (12 cells: the run, an OR
on the flag's inverted output, the fetch side, four gates copied for it and
the three register clears). ``make eco1-paths`` read the routed block with
the clock-gate copies of the sequential Liberty, so that the BIST clock is
timed as in sign-off::

    ECO PATHS DONE: 12 cells, worst max slack -492.10 ps through eco1_start/Y
    eco1_start/Y   -492.10 ps  u_mbist.start_q$_SDFF_PN0_ -> u_wfetch.g_stream[1].discard[2]$_SDFFE_PN0P_/D

The run signal leaves a register on the BIST clock, and the flag feeds the
whole request mask of the fetch arbiter, so the new gates sat at the head of
its deepest cone. In func mode the path is held by ``mbist_mode`` at 0 and
the same edit met setup with 150 ps to spare. The trial's sign-off run was
stopped.

Fix: the run clears the flag through its register only, at the end of the
run's first cycle and before its first SRAM access, and the readers keep the
plain register. The specification's "Memory BIST" now says so. Only the fetch
arbiter sees a new signal, the flag or the sequencer's ``frame_active``
register, both of which leave core-clock registers.

Run eco1: the edit
------------------

The script finds every object by name or by query. It takes
``u_wload.loaded``, ``loading`` and ``write_last``, ``u_mbist.start_q`` and
``u_seq.frame_active`` by their register names, and ``mbist_mode`` from the
net of its buffer tree with a load nearest the flag. The 456 nets in the
fan-out cone of the flag are sorted by the registers that they reach. Gates
that reach only ``u_wfetch`` registers move to the fetch version, and four
gates that reach both sides are copied for it. Scan pins keep the flag. Each
new cell is placed at the mean place of the cells that it drives, fill nearest
that place is taken out, and the detailed placer puts it in with every other
cell locked. Then the 21 nets whose pins changed are routed again, and the
flow's last stage writes the final database, its SPEF and its GDS.

From ``6_eco1.rpt``::

    ECO 1 on release 1.0.1's final database: 10 cells new, 0 start cells moved, 50 fill cells taken out, 21 nets routed again
    loaded's cone: 456 nets, 4 gates copied for the fetch side, 6 pins moved
    cell eco1_start            INVx1_ASAP7_75t_R      ( 152.820,  119.340) A=_001136_ Y=eco1_start_y
    cell eco1_run_n            NAND2x1_ASAP7_75t_R    ( 152.496,  119.340) A=eco1_start_y B=net8866 Y=eco1_run_n_y
    cell eco1_fetch_n          AND2x2_ASAP7_75t_R     ( 198.234,   94.770) A=_001132_ B=_001112_ Y=eco1_fetch_n_y
    cell eco1_fetch_1          INVx2_ASAP7_75t_R      ( 197.802,   94.500) A=eco1_fetch_n_y Y=eco1_fetch_1_y
    cell eco1_fetch_2          NAND2x1_ASAP7_75t_SL   ( 193.752,   96.120) A=eco1_fetch_1_y B=net11147 Y=eco1_fetch_2_y
    cell eco1_fetch_3          BUFx2_ASAP7_75t_L      ( 200.880,   96.390) A=eco1_fetch_2_y Y=eco1_fetch_3_y
    cell eco1_fetch_4          AND2x2_ASAP7_75t_SL    ( 201.690,   92.610) A=eco1_fetch_1_y B=net11147 Y=eco1_fetch_4_y
    cell eco1_clear_loaded     AND2x2_ASAP7_75t_R     ( 157.356,  118.800) A=_015469_ B=eco1_run_n_y Y=eco1_clear_loaded_y
    cell eco1_clear_loading    AND2x2_ASAP7_75t_R     ( 147.636,  120.690) A=_015470_ B=eco1_run_n_y Y=eco1_clear_loading_y
    cell eco1_clear_write_last AND2x2_ASAP7_75t_R     ( 152.118,  119.340) A=_015471_ B=eco1_run_n_y Y=eco1_clear_write_last_y

The edit needs no flop, so no scan chain changes. The run, the clears and the
loaded flag sit in the weight-load logic west of the weight store, and the
fetch side east of it, beside the fetch arbiter's registers.

.. image:: eco1_area.png

The picture (``scripts/eco1_picture.py`` on the final DEF) shows the new cells
in red and the wires of the nets routed again by layer, over the placed cells
and the weight store's banks.

Worst paths through the new cells, from ``make eco1-paths`` on the final
database and SPEF:

==========  ======  =============  ===========================================================
Mode        Corner  Slack (ps)     Path
==========  ======  =============  ===========================================================
func        SS      setup +150.4   ``u_wload.port_first`` through ``eco1_fetch_4`` to ``u_wfetch.g_stream[2].next_addr[10]``
func        FF      hold +50.3     through ``eco1_clear_loading`` to ``u_wload.loading``
mbist       SS      setup +773.4   ``u_mbist.start_q`` through ``eco1_run_n`` to ``u_wload.write_last``
mbist       FF      hold +43.1     ``u_mbist.start_q`` through ``eco1_run_n`` to ``u_wload.loaded``
==========  ======  =============  ===========================================================

No timing repair was needed, so none was run.

Sign-off
--------

``signoff run signoff/raiatea_npu_eco1.toml -j 8`` on the ECO database,
before the hand-off views were built: 29 groups passed. ``rebuilt`` had no built
views and ``record`` had no row yet; both are run again below. ``frozen``
passed all ten items against 1.0.1's final database (ports, pins, pin order,
outline, clock tree, placement, and V7, M8, V8 and M9 unchanged), with
``cells_added`` 10, ``cells_moved`` 0, ``cells_removed`` 0 and
``nets_rerouted`` 52. The router took up 31 neighbouring nets besides the 21
whose pins changed, which is why the goal on ``nets_rerouted`` is 60. The
fill taken out under the new cells is not counted as a start cell removed,
so ``[frozen]`` needs no exception. ``equiv`` proved the edited netlist
against the patched RTL's synthesis.

==========================  =========================  =========================
Figure                      release-3 (1.0.1)          eco1
==========================  =========================  =========================
setup, func SS              +27.5 ps                   +25.5 ps
hold FF / TT / SS           +5.11 / +13.35 / +25.60    +4.48 / +13.31 / +25.56
port skew SS / TT / FF      30.2 / 30.6 / 30.6 ps      30.4 / 30.9 / 30.8 ps
clock slew TT               44.7 ps                    44.7 ps
worst slew SS / TT / FF     0.274 / 0.246 / 0.255 ns   0.274 / 0.246 / 0.255 ns
placed cells                71,551                     71,561
cell area                   9,611.1 um2                9,611.9 um2
wire                        437,130 um                 437,340 um
power (virus, TT)           47.48 mW                   47.48 mW
IR drop VDD / VSS           1.88 / 1.72 %              1.88 / 1.72 %
coverage lines / branches   99.93 / 99.48 %            99.93 / 99.48 %
mutants (all draw)          26 of 30, 86.7 %           27 of 30, 90 %
==========================  =========================  =========================

The worst setup path (``pix_first`` to ``u_frow.index[7]``) and the worst
hold path at FF (``g_lane[0].u_decoder.bias_data[13]`` to
``g_lane[0].u_dwb.bias1[13]``) do not pass through the new cells. Both moved
by about 2 ps and 0.6 ps with the rerouted neighbours.

Own scripts and hand-off
------------------------

``make eco1-scripts`` on the ECO database passed: the reset check on the
patched RTL, the scan shift through all eight chains (1,416 cycles, the
chains of 1.0.1, since no flop was added), the SLVT share (15.67% of 71,561
cells), the floorplan check, and ``scan-shift-timing`` (28 BIST registers,
hold +44.57 / +26.45 / +17.19 ps at SS / TT / FF). ``make virus-activity``
made the power-virus activity of the ECO's netlist (BENCH PASS, 23,413 ns),
and ``make ir-maps`` drew the drop maps of this run's IR check
(``ir_vdd.png``, ``ir_vss.png``: 1.88% and 1.72%, 2.35% and 2.16% at 1.25
times virus power).

``make -j 3 handoff-views`` built the ECO's views in 8 minutes: the abstract,
equal byte for byte to release 1.0.1's, and late and early models of func,
scan_shift and mbist at SS, TT and FF. ``make handoff-check`` passed, model
minus block -0.0 to +0.0 ps in all 36 comparisons (4 arcs, 3 corners, 3
modes), and the abstract check passed. ``make handoff-sdc-check`` passed in
every mode and corner, hand-off minus sign-off within -0.001 to +0.002 ps
(208 ports in func and mbist, 203 in scan_shift). ``make handoff-update``
copied the abstract and the 18 models into ``views/``, and a second
``signoff run signoff/raiatea_npu_eco1.toml -j 8 --record`` gave SIGNOFF
PASS with 30 groups passed, ``rebuilt`` among them. ``signoff run
signoff/raiatea_npu.toml -j 4`` on release 1.0.1's database gave SIGNOFF
PASS (29 groups; ``rebuilt`` is now the ECO configuration's).

Not checked here
----------------

Gate-level simulation of the new tests was not run; sign-off's gate
simulation runs the bench's list on the final netlist. A run that starts while
``mbist_mode`` is already high and a stale ``start_q`` is 1 (``mbist_mode``
dropped while ``mbist_start`` was high, outside the interface's sequence)
makes a one-cycle run that clears the flag too; it has no test.
