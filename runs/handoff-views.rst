handoff-views: views of route-4 for the die top, and their check
================================================================

``make handoff`` builds the views that chip integration reads from the closed
database (``6_final.odb``, ``.gds``, ``.v`` and ``.spef``), here the routed
and repaired database of run route-4 (commit 17e2aa0). ``make handoff-check`` then times the
Liberty models in a wrapper and compares them with the block itself, and
holds the abstract to the floorplan's rules. The abstract and the three
models are committed in ``views/``, and every whole sign-off run compares
them with the ones just built (``[[rebuilt]]`` in the sign-off
configuration).

Views
-----

================================  =================================================================
File in ``build/handoff``         Contents
================================  =================================================================
``raiatea_npu.gds``               layout, the flow's ``6_final.gds``
``raiatea_npu.v``                 netlist without fill, tap and decap cells (74,585 cells, 9 SRAMs)
``raiatea_npu_physical.v``        netlist with them and with the supply pins (191,452 cells)
``raiatea_npu.lef``               abstract from ``write_abstract_lef -bloat_occupied_layers``
``raiatea_npu_{ss,tt,ff}.lib``    timing models, ``func`` mode, one corner each (and, from release
                                  1.0.1, ``raiatea_npu_{ss,tt,ff}_early.lib``)
``raiatea_npu_{slow,fast}.spef``  parasitics of the routed block
``raiatea_npu_{mode}.sdc``        sign-off constraints of ``func``, ``scan_shift`` and ``mbist``
``power_virus.saif``              power-virus activity from ``make virus-activity``
``ir/``                           sign-off's node voltages of VDD and VSS, with pictures
================================  =================================================================

``make handoff-views`` builds all but the last two rows, which ``make
handoff-power`` copies, and ``make handoff`` does both. The pictures show
worst drops of 13.16 mV on VDD and 12.16 mV on VSS, those of route-4's
sign-off run. ``make
handoff-update`` copies the abstract and the models into ``views/``, and
``make signoff`` builds the views before it runs the command.

The models are timed in the functional mode, with ``raiatea_npu_func.sdc``
as sign-off reads it, and each corner is written in an openroad session of
its own. The cells come from the platform's lists for each corner:
``WC_NLDM_LIB_FILES`` (SS, 0.63 V, 100 C), ``TC_NLDM_LIB_FILES`` (the TT
NLDM files of all three flavours, 0.70 V, 25 C) and ``BC_NLDM_LIB_FILES``
(FF, 0.77 V, 0 C). The SRAMs have typical views only, and the same three
files (``ADDITIONAL_LIBS``) are read at every corner, as in the flow and in
sign-off. ``write_timing_model`` drops every derate of the SDC, so the 10%
that sign-off puts on the SRAMs does not enter the models either. No port
path that the check compares starts or ends at an SRAM (each starts or ends
at a flop), so the port arcs do not rest on the SRAM views. Every figure that
rests on an SRAM's timing, which here means paths inside the block, remains
an estimate at SS and FF.

Two commands of the SDC are left out while the models are written, because
``write_timing_model`` keeps them in the arcs and the die top would add its
own again. Both were measured at SS against the block (model minus block
slack, the comparison described below):

===================================================  ===================  ===================  ===================
Model written with                                   Input setup (ps)     Input hold (ps)      Output setup (ps)
===================================================  ===================  ===================  ===================
driving cell on data inputs, ``set_load`` kept       -3.9 to +30.0        +15.2 to +57.6       -27.8 to -9.4
no driving cell, ``set_load`` kept                   +7.0 to +40.5        +9.1 to +27.5        -27.8 to -9.4
no driving cell, no ``set_load`` (as built)          +7.0 to +40.5        +9.1 to +27.5        +1.5 to +8.2
===================================================  ===================  ===================  ===================

A data input's driving cell (about 56 ps on ``pix_valid`` at SS) was counted
once in the model and again by the wrapper's driver, which hid up to 30 ps of
input hold. The output load was counted twice, because the SDC's arrival
queries fix the nets' reduced parasitics before the model takes the load off.
The clock ports' driving cell was left out from the first trial on.

ASAP7 has one RC rule set, so there is one extraction. The slow and fast
SPEF files are the same file, given under both names so that the top's
corner setup needs no special case, and they equal sign-off's own SS, TT and
FF extraction of this layout apart from the date line. The top's slow and
fast corners therefore differ only in their cell libraries.

Each mode's SDC is its file in ``constraints/`` with
``raiatea_npu_common.sdc`` put in place of the line that sources it, which
is the order in which sign-off reads them. The merged files still source
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets the port budgets.
Read in a session on the block, each merged file gave the same
``write_sdc`` output as the original pair (680, 682 and 680 lines).

The models and the abstract have no date. Two SS models written with one
and with two threads were identical byte for byte, a second ``make
handoff-views`` gave the same three models, and the abstract equalled one
written in an earlier session. The sessions run with two
threads (``HANDOFF_THREADS``). ``make handoff-views`` took 6 minutes.

Abstract
--------

The abstract is 244.674 x 167.4 um. Its 213 signal pins lie on the edges that
the floorplan check expects: 102 pixel and weight-load pins on the west edge
and 67 result pins on the east edge, all on M4, and 44 clock, reset, ring and
test pins on the south edge on M5, west of the keep-out's column. VDD and VSS
are pins on their M9 straps (31 rectangles each). Every layer that the block
uses, M1 to M9, is obstructed over the block up to 0.25 um below its north
edge (the extent of its shapes), so the keep-out (x 53.66 to 109.46 um,
the same as ``make check-floorplan`` reports) is closed to the die top on
every layer. ``make handoff-check`` reads these figures from the LEF and
holds them to the rules of ``scripts/check_floorplan.tcl``.

Timing check
------------

For each corner, ``make handoff-check`` reads the model and the abstract in a
wrapper netlist that has the block's ports and one instance of the block,
reads the ``func`` SDC on it, and takes every port's worst setup and hold
slack. A session on the block with the same libraries, the same SDC and
``6_final.spef`` gives the block's own slacks, which equal sign-off's (for
example ``res_valid`` +39.76 ps and ``mbist_done`` +265.36 ps at SS).

The block's budgets count from the register nearest the mean clock arrival,
while the wrapper has no register, so its budgets count from the clock's
edge. The check moves the wrapper's slacks by the block's reference arrival
before comparing them. The die top must do the same: a port budget of the
block counts from ``core_clk`` at the block's pin plus the arrival below.

======  =====================================  =====================================
Corner  ``core_clk`` reference, late / early   ``ring_clk`` reference, late / early
======  =====================================  =====================================
SS      376.3 / 320.8 ps                       80.7 / 68.0 ps
TT      289.0 / 251.1 ps                       60.5 / 51.2 ps
FF      244.0 / 209.5 ps                       49.4 / 42.0 ps
======  =====================================  =====================================

Worst slacks over the ports with a budget (119 inputs, 87 outputs), and the
model's slack minus the block's over all of them:

======  =============  ===============  ===============  ================
Corner  Check          Block (ps)       Model (ps)       Model - block
======  =============  ===============  ===============  ================
SS      input setup    14.3             54.8             +7.0 to +40.5
SS      input hold     38.9             56.5             +9.1 to +27.5
SS      output setup   39.8             41.7             +1.5 to +8.2
SS      output hold    100.1            102.9            +1.7 to +282.4
TT      input setup    180.4            209.9            +5.2 to +29.6
TT      input hold     25.4             34.8             +6.0 to +19.0
TT      output setup   135.3            134.2            -1.5 to +5.2
TT      output hold    68.1             70.5             +1.7 to +230.0
FF      input setup    241.1            265.6            +4.3 to +24.5
FF      input hold     0.0              14.3             +4.1 to +17.5
FF      output setup   194.5            192.9            -1.8 to +3.3
FF      output hold    49.0             51.3             +1.9 to +197.8
======  =============  ===============  ===============  ================

The differences have three causes:

* The model's setup and hold arcs carry no derate, while inside the block
  the clock and data paths are derated by 5% early and late. Inputs
  therefore read better from the model, by up to a tenth of the clock's
  arrival. At FF the block's tightest input hold (``pix_data[41]``, 0.0 ps)
  reads +14.3 ps from the model.
* For outputs, the model's clock-to-output arcs are delay arcs, which the
  top's SDC derates like the block's own paths, so output setup agrees
  within 8 ps.
* ``write_timing_model`` keeps only the latest clock-to-output delay of each
  output, and the top uses it for hold as well. Output hold is therefore
  read up to 282 ps too well (``wld_ready``, whose shortest path is far
  shorter than its longest). The check printed these figures and did not
  compare them.

All three causes are removed in release 1.0.1 (below).

The raw resets are bounded by ``set_max_delay`` and have no port budget, so
their paths are not compared. The check fails when an input lies outside
-10 ps to +10 ps plus 10% of its clock's late reference arrival, or an
output setup slack outside -10 to +10 ps, when a port is timed in one of
the two sessions only, or when a session does not finish.

A copy of the views was damaged to see the check fail: 50 ps added to every entry
of ``res_valid``'s rising clock-to-output table in the SS model, and
``pix_valid`` moved to the east edge in the abstract. With
``HANDOFF_CHECK_VIEWS=build/handoff_check/damaged`` (and a work folder of its
own), ``make handoff-check`` then failed with::

    FAIL abstract: 1 problem(s)
        pix_valid is on the east edge, not west
    FAIL SS outputs setup: 1 ports outside -10 to +10 ps
        res_valid: block 39.8 ps, model -10.8 ps (-50.5)
    HANDOFF CHECK FAIL

and passed every other item. The check took 11 minutes.

Not run
-------

At the time of route-4 no whole sign-off run had compared the committed
views, so the ``[[rebuilt]]`` entries had only been read by ``signoff
validate`` (closure-1 and the release below did compare them). The
models of ``scan_shift`` and ``mbist`` were not written, and no die top was
timed with these views. The activity file and the IR voltages were copied as
they stood: the activity from ``make virus-activity`` on the final netlist,
and the voltages from route-4's whole sign-off run. ``make handoff`` must be
run again after the closure run replaces this database.

Closure-1
---------

The views were built again from run closure-1's database (``make
handoff-views handoff-update``, then committed), and ``make handoff-check``
passed on them. Model minus block, in ps:

======  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup
======  ===============  ===============  ===============
SS      +7.0 to +38.0    +9.1 to +26.9    +4.1 to +8.0
TT      +5.2 to +27.0    +6.0 to +20.2    +0.6 to +5.0
FF      +4.3 to +21.8    +4.1 to +16.7    -0.4 to +3.1
======  ===============  ===============  ===============

The abstract again had 213 pins on their edges, VDD and VSS on M9 and the
keep-out obstructed on M1 to M9. The block's reference arrivals of
``core_clk`` were 360.9 / 312.9 ps at SS, 278.4 / 240.7 ps at TT and
232.0 / 201.2 ps at FF (late / early). The whole sign-off run of closure-1
found the committed views equal to the ones built (``rebuilt``, 4 of 4).
The limits above, output hold and the missing input derates, hold as
before.

Release 1.0
-----------

The committed views are those of run closure-3 (``make handoff-views
handoff-update``, commit ce25ded). Run release-2 built them again from a
clean checkout of commit 563c781, and both of its sign-off runs found them
equal to the committed ones (``rebuilt``, 4 of 4). ``make handoff-check`` on
closure-3's views and database, which equal release-2's, passed in 10
minutes. Model minus block, in ps:

======  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup
======  ===============  ===============  ===============
SS      +7.0 to +38.1    +9.1 to +27.0    +4.0 to +8.0
TT      +5.2 to +27.0    +6.0 to +20.4    +0.6 to +5.0
FF      +4.3 to +21.8    +4.1 to +16.8    -0.5 to +3.1
======  ===============  ===============  ===============

The block's worst port slacks were: at SS input setup 28.2 ps
(``pix_first``), input hold 37.9 ps (``scan_in[6]``) and output setup
39.0 ps (``res_valid``); at TT input hold 19.0 ps (``wld_data[1]``); at FF
input hold 6.6 ps (``wld_data[1]``, 17.8 ps from the model). The block's
reference arrivals of ``core_clk`` were 360.8 / 312.9 ps at SS, 277.8 /
241.1 ps at TT and 232.0 / 201.0 ps at FF (late / early), and of
``ring_clk`` 80.6 / 67.9, 60.4 / 51.2 and 49.4 / 42.0 ps. The abstract had
213 pins on their edges, VDD and VSS on M9 and the keep-out obstructed on
M1 to M9. The limits above, output hold and the missing input derates, hold
as before.

Abstract opening and bump landings
----------------------------------

The 1.0 abstract could not be placed or supplied by the die top. It came
straight from ``write_abstract_lef -bloat_occupied_layers``, which obstructs
every occupied layer over the whole block, so the TSV keep-out was closed on
M1 to M9, on Pad and on the implant layers, and the TSV field could not be
placed in it. Pad was obstructed everywhere, so the package bumps had nowhere
to land, and the VDD and VSS pins were the full M9 straps, so under every
landing the other net's straps were pin shapes too.

``flow/handoff_abstract.tcl`` now keeps the tool's signal pins and list of
occupied layers and writes the rest itself from release-2's database and the
floorplan's own rules (``keepout_box`` and ``bump_positions`` of
``flow/geometry.tcl`` with the bump offset of ``flow/floorplan.mk``). Every
occupied layer is obstructed over the die less the keep-out, Pad also less a
26 um opening at each of the 14 landings, and M9 also less the supply pins.
The VDD and VSS pins are the two own-net straps under each landing, clipped to
the 20 um square, and an ``OVERLAP`` obstruction gives the die less the
keep-out as the outline. Sign-off's IR feed points were left as they were,
because they already sit on those straps.

``make handoff-abstract-check`` (``scripts/handoff_abstract_check.py``) takes
the die, keep-out, landings, straps, ports and used layers from release-2's
database in one openroad session, reads the abstract after the kit's tech LEF
in a second, and holds the file to the first. The keep-out is therefore the
one that the floorplan rounds to its grid (x 53.622 to 109.512 um), not the
unrounded square of ``scripts/handoff_check.py`` (x 53.66 to 109.46 um). The
check fails unless the signal pins lie on their edges on M7 or below and the
supply pins on M9, nothing is obstructed inside the keep-out on any layer, the
``OVERLAP`` outline is the die less the keep-out, and the rest of the die is
obstructed on every used layer except at pins and landings. At each landing
Pad must be open, its own net's straps must be pin shapes that carry
sign-off's feed points, and the other net's straps must be obstructed.
On the 1.0 abstract (commit 77e287e) it failed::

    PASS read: read_lef after the tech LEF gave every obstruction and pin shape
    PASS pins: 213 signal pins on their edges and on M7 or below, VDD and VSS on M9 only, SIZE equal to the die
    FAIL opening: 17 problem(s)
        no OVERLAP outline
        LVTN: 1 obstruction(s) inside the keep-out, such as x 0.000 to 244.674, y 0.000 to 167.153 um
        M1: 1 obstruction(s) inside the keep-out, such as x 0.000 to 244.674, y 0.000 to 167.153 um
    FAIL obstruction: 16 problem(s)
        M1: 60.4 um2 open outside the keep-out, pins and landings, such as x 0.000 to 244.674, y 167.153 to 167.400 um
    FAIL landings: 88 problem(s)
        VDD landing x 17.500 to 37.500, y 23.700 to 43.700 um: Pad obstructed
        VDD landing x 17.500 to 37.500, y 23.700 to 43.700 um: VSS pin shapes exposed under it
        VDD pin shape x 18.970 to 20.570, y 0.261 to 167.139 um lies outside the VDD landings
    ABSTRACT CHECK FAIL

The obstruction failure is a second fault of the old file. Its obstructions
stopped at the block's shapes (y 167.153 um), which left a 0.25 um strip
along the north edge open on every layer. On the abstract built from
release-2's database (``make build/handoff/raiatea_npu.lef``, then copied to
``views/``) it passed in 8 seconds::

    PASS read: read_lef after the tech LEF gave every obstruction and pin shape, with OVERLAP reported as undefined (ODB-0176), since the kit's tech LEF has no OVERLAP layer
    PASS opening: nothing obstructed inside the keep-out on 17 layers, OVERLAP outline is the die less the keep-out (4 rectangles)
    PASS obstruction: the block less the keep-out obstructed on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, RVTN, RVTP, SLVTN, SLVTP, open only at the pins and the landings
    PASS landings: 14 landings (7 VDD, 7 VSS) open on Pad, 14 VDD and 14 VSS strap pieces under their own landings as pin shapes, the other net's straps obstructed there, 42 + 42 sign-off feed points on them
    ABSTRACT CHECK PASS

=====================================  ===========================  ===========================
Abstract                               1.0 (commit 77e287e)         1.0.1
=====================================  ===========================  ===========================
obstructed layers                      M1 to M9, Pad, 6 implants    the same 16
keep-out (x 53.622 to 109.512 um)      obstructed on all 16         open on all 16 and OVERLAP
obstruction extent                     y 0 to 167.153 um            the die, y 0 to 167.4 um
``OVERLAP`` outline                    none                         die less keep-out
Pad at the 14 landings                 obstructed                   open, 26 um squares
VDD, VSS pin shapes                    30 full straps each          14 straps under own landings
other net's straps under a landing     pin shapes                   obstructed on M9
OpenROAD ``read_lef``                  no message                   one warning, ODB-0176
``make handoff-abstract-check``        FAIL                         PASS
=====================================  ===========================  ===========================

Four damaged copies of the new abstract also failed, each on its own item: a
Pad rectangle taken out (``obstruction``, 5,064.8 um2 of Pad open), a 1 um
square added on M5 inside the keep-out (``opening``), one VDD pin shape moved
onto a VSS strap (``landings``, with its three feed points on no VDD pin) and
one ``OVERLAP`` rectangle taken out (``opening``).

The kit's tech LEF has its ``OVERLAP`` layer commented out, so OpenROAD
reports the abstract's ``OVERLAP`` shapes as an undefined layer and ignores
them. OpenROAD drops the rest of an obstruction after such a layer, so the
generator writes ``OVERLAP`` last, and the check compares every other
obstruction and pin shape that OpenROAD read with the file. Any other error
or warning from ``read_lef`` fails the check.

``make handoff-check`` was run with the new abstract, the committed models and
release-2's netlist (``HANDOFF_CHECK_VIEWS``). Its timing part read the
abstract and passed at SS, TT and FF with the same model minus block ranges
as for release 1.0 above. Its abstract part failed, as it must, on the rule
that the 1.0 file met::

    FAIL abstract: 9 problem(s)
        no obstruction covers the keep-out on M1
    HANDOFF CHECK FAIL

That part of ``scripts/handoff_check.py`` still wants the keep-out
obstructed, and ``make handoff-abstract-check`` now covers the abstract. No
die top was placed or routed with the new abstract, and no top-level DRC was
run on a bump landed in an opening.

Release 1.0.1 models
--------------------

The release 1.0 models read better than the block at the die top.
``write_timing_model`` sets every derate of the SDC aside, so the setup and
hold arcs had no OCV, and it keeps only the latest clock-to-output delay of
each output, which the top also used for hold. Input setup read up to 38 ps
better at SS, input hold at FF 17.8 ps on ``wld_data[1]`` where the block
has 6.6 ps, and output hold up to 282 ps better. The check allowed +10 ps
plus 10% of the reference on inputs and did not compare output hold, and the
top was asked for margin of its own.

``flow/handoff_model.tcl`` still writes the tool's model for its pins, table
templates and load axes, and then takes every number that the top reads from
the block's own timing in the same session, with the sign-off SDC and its
derates:

* Each input's setup and hold, per transition, from its worst path: the data
  delay less the capture clock's latency plus the setup time, and the
  latency less the data delay plus the hold time.
* Each output's clock-to-output table, moved so that it gives the latest
  derated arrival at the 10 fF load (plus the pin's capacitance, which the
  top's tool adds) in ``raiatea_npu_<corner>.lib``, and the earliest in
  ``raiatea_npu_<corner>_early.lib``.
* The delay of every input and clock net is counted as the top counts it.
  The top drives the model pin's capacitance as one lump, while the block's
  own timing has the driving cell on the net's parasitics, so each port net
  is made a lumped capacitance in the session (``set_pi_model``) and the
  block's arrivals are taken less that delay.

The arcs therefore hold the OCV, and the die top reads the late model with
``-max``, the early one with ``-min``, and sets its cell-delay derate on the
block instance to 1.0 (integration notes, "Timing models").
``scripts/handoff_ports.tcl`` reads the models in exactly this way, and
``scripts/handoff_check.py`` now holds all four comparisons (input setup and
hold, output setup and hold) at every port with a budget at SS, TT and FF to
-10% of the reference to +1 ps. The worst path of each port is now taken by
slack across path groups. The raw resets keep the writer's arcs (no OCV) and
stay uncompared, since they have a one-period bound and no budget.

Two faults of the generator were found by the check and fixed before the
figures below. A first version subtracted the block's clock-net delay from
the latency instead of the top's, which put a uniform 17.4 ps into every
``core_clk`` arc at SS. A later one read each bus's own capacitance (0 fF in
the ``bus`` group) in place of its last bit's, so ``ring_in_data[0]``,
``pix_data[0]`` and ``scan_in[0]`` were lumped too light and read up to
1.5 ps better in input hold at SS.

``make handoff-views`` (10 minutes) and ``make handoff-check`` (11 minutes)
on release-2's database gave, in ps:

======  ============  ===========================  ===========================  =============
Corner  Check         Block, worst (ps)            Model, worst (ps)            Model - block
======  ============  ===========================  ===========================  =============
SS      input setup   28.2 (``pix_first``)         28.2 (``pix_first``)         -0.0 to +0.0
SS      input hold    37.9 (``scan_in[6]``)        37.9 (``scan_in[6]``)        -0.0 to +0.0
SS      output setup  39.0 (``res_valid``)         39.0 (``res_valid``)         -0.0 to +0.0
SS      output hold   101.0 (``res_data[53]``)     101.1 (``res_data[53]``)     -0.0 to +0.0
TT      input setup   204.8 (``res_ready``)        204.9 (``res_ready``)        -0.0 to +0.0
TT      input hold    19.0 (``wld_data[1]``)       19.0 (``wld_data[1]``)       -0.0 to +0.0
TT      output setup  143.0 (``res_valid``)        143.0 (``res_valid``)        -0.0 to +0.0
TT      output hold   68.7 (``ring_out_data[7]``)  68.7 (``ring_out_data[7]``)  -0.0 to +0.0
FF      input setup   259.0 (``res_ready``)        259.0 (``res_ready``)        -0.0 to +0.0
FF      input hold    6.6 (``wld_data[1]``)        6.6 (``wld_data[1]``)        -0.0 to +0.0
FF      output setup  204.0 (``res_valid``)        204.0 (``res_valid``)        -0.0 to +0.0
FF      output hold   49.3 (``ring_out_data[7]``)  49.3 (``ring_out_data[7]``)  -0.0 to +0.0
======  ============  ===========================  ===========================  =============

Every comparison passed (``HANDOFF CHECK PASS``), over 119 inputs and 87
outputs at each corner, and the abstract check passed as before. The
references were those of the 1.0 record (``core_clk`` 360.8 / 312.9 ps at
SS, 277.8 / 241.1 ps at TT, 232.0 / 201.0 ps at FF). The models agree with
the block to within 0.05 ps, because every number in their arcs is the
block's own, and the block's port paths carry no clock reconvergence credit
(0.000 ps in their reports), which the models could not reproduce.

The failing run used the release 1.0 models (commit 77e287e) in
``build/handoff_check/release_1_0``, each also copied as the early model with
its library renamed, since 1.0 gave the top one model a corner, with the
current abstract and netlist. ``make handoff-check
HANDOFF_CHECK_VIEWS=build/handoff_check/release_1_0`` failed at every corner
and in all four comparisons (12 FAIL lines), for example::

    FAIL SS inputs setup: 119 ports outside -10% of the reference to +1 ps
        pix_first: block 28.2 ps, model 66.3 ps (+38.1, reference 360.8 ps)
    FAIL SS outputs hold: 87 ports outside -10% of the reference to +1 ps
        wld_ready: block 183.8 ps, model 496.2 ps (+312.5, reference 312.9 ps)
    FAIL FF inputs hold: 119 ports outside -10% of the reference to +1 ps
        pix_valid: block 27.7 ps, model 44.5 ps (+16.8, reference 201.0 ps)
    HANDOFF CHECK FAIL

Read the new way, the 1.0 models also lose the top's derate on their
clock-to-output arcs, so their output setup reads about 5% better than it did
before (``res_valid`` +40.8 ps at SS).

``make handoff-update`` then copied the abstract and the six models into
``views/``. Not run: a whole sign-off run, which compares the committed views
with the ones built (``[[rebuilt]]``). No die top was timed with the models,
and the models of ``scan_shift`` and ``mbist`` were not written. The arcs
hold for the specification's driver and load, and a slower driver at the top
must be timed flat or given margin.


Closure-4
---------

The views of run closure-4 (the ECO round in one attempt, see its record)
were built with the generators above by ``make handoff-views`` and copied to
``views/`` by ``make handoff-update``. ``make handoff-check`` now runs the
models' timing check and then ``make handoff-abstract-check``, whose own
record is the abstract section above, and the timing script no longer has an
abstract part. Both passed:

======  =============  ========================  ========================  ===============
Corner  Check          Block worst (ps)          Model worst (ps)          Model - block
======  =============  ========================  ========================  ===============
SS      input setup    27.5 (``pix_first``)      27.5                      -0.0 to +0.0
SS      input hold     37.1 (``scan_in[6]``)     37.1                      -0.0 to +0.0
SS      output setup   39.8 (``res_valid``)      39.8                      -0.0 to +0.0
SS      output hold    101.1                     101.1                     -0.0 to +0.0
TT      input setup    204.7 (``res_ready``)     204.7                     -0.0 to +0.0
TT      input hold     18.8 (``wld_data[1]``)    18.8                      -0.0 to +0.0
TT      output setup   143.2 (``res_valid``)     143.2                     -0.0 to +0.0
TT      output hold    68.7                      68.7                      -0.0 to +0.0
FF      input setup    259.2 (``res_ready``)     259.2                     -0.0 to +0.0
FF      input hold     6.7 (``wld_data[1]``)     6.7                       -0.0 to +0.0
FF      output setup   203.9 (``res_valid``)     203.9                     -0.0 to +0.0
FF      output hold    49.3                      49.3                      -0.0 to +0.0
======  =============  ========================  ========================  ===============

The references of ``core_clk`` were 361.5 / 312.1 ps at SS, 278.0 / 240.9 ps
at TT and 231.9 / 201.2 ps at FF (late / early), and those of ``ring_clk``
80.6 / 67.9, 60.4 / 51.2 and 49.4 / 42.0 ps. Those of ``core_clk`` differ
from release-2's by up to 0.8 ps after the 50 nets were routed again; whether
the reference register or only its arrival changed was not looked into. The
abstract check gave::

    PASS opening: nothing obstructed inside the keep-out on 17 layers, OVERLAP outline is the die less the keep-out (4 rectangles)
    PASS landings: 14 landings (7 VDD, 7 VSS) open on Pad, 14 VDD and 14 VSS strap pieces under their own landings as pin shapes, the other net's straps obstructed there, 42 + 42 sign-off feed points on them
    ABSTRACT CHECK PASS

The abstract built from closure-4's database equals the one built from
release-2's. ``signoff run signoff/raiatea_npu.toml --only rebuilt`` then
found the seven committed views equal to the ones built (7 of 7).
Hand-off SDCs
-------------

Release 1.0's hand-off SDCs were the sign-off constraints of each mode as one
file, and they still sourced ``/opt/signoff/sdc.tcl`` by its install path
and called its ``at_mean_arrival`` for the budget reference. A die top
without the sign-off command could not read them. ``flow/handoff_sdc.py``
now resolves the reference on the closed database: for each mode and corner
an openroad session reads ``6_final.odb``, ``6_final.spef``, the platform's
libraries for the corner (with the clock-gate copies below) and the mode's
sign-off constraints as sign-off reads them, and records the register that
``at_mean_arrival`` takes and the clock arrival at every register. The SDC
rule of ``flow/handoff.mk`` runs it (nine sessions, 20 minutes on run
closure-4's database).

Sign-off times one corner a session, so ``at_mean_arrival`` takes the
register nearest that corner's mean, and each corner takes another one.
Closure-4's database gave these, with each register's midpoint arrival
(halfway between late and early) minus the mean at each corner:

=====================  ======  ================================================  =======  =======  =======
Mode                   Corner  ``core_clk`` register                             SS (ps)  TT (ps)  FF (ps)
=====================  ======  ================================================  =======  =======  =======
``func``, ``mbist``    SS      ``u_seq.g_layer[2].done_after[4]$_SDFF_PP0_``     0.00     +0.06    +0.39
``func``, ``mbist``    TT      ``u_seq.g_layer[3].d0[20]$_SDFFE_PN0P_``          -2.76    0.00     +1.95
``func``, ``mbist``    FF      ``u_seq.g_layer[4].d0[23]$_SDFFE_PN0P_``          -4.54    -1.84    0.00
``scan_shift``         SS      ``u_wfetch.g_bank[0].raw_data[31]$_SDFFE_PN0P_``  +0.02    +1.21    +1.74
``scan_shift``         TT      ``u_seq.layers_m1[0]$_SDFFE_PN0P_``               -0.06    0.00     +0.32
``scan_shift``         FF      ``u_seq.next_half$_SDFFE_PN1P_``                  -0.78    -0.44    +0.01
=====================  ======  ================================================  =======  =======  =======

For ``ring_clk`` (100 registers) every mode takes
``u_cdc.u_snapshot.dst_pending_q[2]`` at SS, ``u_cdc.u_write.src_hold_q[3]``
at TT and ``u_cdc.copy_q[12]`` at FF, all within 0.11 ps of the mean at
every corner. A budget moves one for one with its reference's arrival. On
release-2's database, with the TT register named at SS in ``func``, every
``core_clk`` input's setup slack moved by +1.568 ps and its hold slack by
-1.230 ps, the two registers' difference in late and in early arrival, and
every output the other way. On closure-4 the register nearest all three
choices at once, by late and early arrival, is 0.36 ps from one of them in
``func`` and ``mbist`` (``u_seq.cand[2]``), but 0.85 ps in ``scan_shift``,
more than the 0.5 ps allowed. The files therefore carry each corner's
reference arrival, late and early, as figures (listed under "Hand-off
constraints" in the integration notes), and are read with
``raiatea_npu_corner`` set. Each budget counts from the clock's edge plus the
figure. A register per corner would have needed the corner as well, and the
timing models have no register to name.

Clock gates
~~~~~~~~~~~

The first version of the generator and its check read the kit's libraries as
delivered. Each clock gate there has a falling-only ``CLK`` to ``GCLK`` arc
under ``when : "(ENA) + (!ENA * SE)"``, and where case analysis holds
``ENA`` or ``SE`` at 1, OpenSTA takes that arc and drops the unconditional
one, so the registers behind the gate get no rising edge. In ``scan_shift``
(``test_mode``, and with it every gate's ``SE``, at 1) and in ``mbist`` this
left ports untimed in both of the check's sessions, which the check then
took as equal, and it moved the registers' mean (release-2: 3.4 to 5.2 ps in
``scan_shift``). Sign-off reads its own copies of the sequential libraries
without that condition.

``flow/icg_liberty.py`` now writes such copies of the nine sequential files
into ``build/handoff_liberty``, for the SDC rule and for both sessions of the
check. It deletes that one ``when`` line in each of the ten clock gates of a
file, in the ``timing ()`` group of pin ``GCLK`` whose ``related_pin`` is
``CLK``, and stops unless it finds exactly one in each gate. The copies
differ from the ones that closure-4's sign-off run wrote only in white space
(sign-off leaves a line of spaces) and in a first comment line (``diff`` on
two of the nine files, the LVT SS and the RVT FF). Every other library is
read as delivered. With the copies, the generator's ``core_clk`` and
``ring_clk`` register of every mode and corner is the one that closure-4's
sign-off records name (``effective.sdc`` under ``timing/MODE/CORNER``).

The check
~~~~~~~~~

``make handoff-sdc-check`` (``scripts/handoff_sdc_check.py`` with
``scripts/handoff_sdc_ports.tcl``) first reads each hand-off SDC as text and
fails on a first line that does not say that the file is generated, on an
absolute path, on a name in one of the project's folders, and on a command
that reads a file not in the hand-off folder. Then, for each mode and
corner, it runs two sessions, one after the other:

* ``sta`` with ``raiatea_npu.v``, ``raiatea_npu_slow.spef`` and the mode's
  hand-off SDC from the hand-off folder, the platform's standard-cell
  libraries for the corner with the clock-gate copies, and sign-off's SRAM
  views (``build/views``). The session refuses to source any file outside
  the hand-off folder.
* ``openroad`` with the same netlist, parasitics and libraries, the kit's
  LEF files (so that the helper leaves the SRAMs out of the mean, as on the
  database) and ``constraints/raiatea_npu_MODE.sdc`` with the sign-off
  helper.

Both read the parasitics again after the SDC, as sign-off does, and take
every port's worst setup and hold slack. Each session also notes which ports
the SDC gives a budget: the sides (setup, hold) that a ``set_input_delay`` or
``set_output_delay`` gives a port and that no case analysis on the port,
``set_max_delay``, ``set_min_delay`` or ``set_false_path`` from or to it
takes away. The check fails when

* a port's slack differs by more than 0.5 ps, or a port is timed in one
  session only or against another clock,
* a side of a port with a budget has no timed path in either session
  ("untimed"),
* the two sessions give a port different budgets, or
* a session does not finish.

A port without a budget in a mode is compared where it is timed, and
otherwise named as not compared, with the reason. So is a port with a budget
whose every path, in both sessions, ends at registers whose clock pin case
analysis holds at a constant, and the registers are named.

On release 1.0's SDCs (as the earlier ``flow/handoff_sdc.py`` writes them,
copied to a folder of their own beside the netlist and the parasitics), the
check failed in 5 minutes with 18 ``FAIL`` lines, three for each file's text
and one for each mode and corner, such as::

    FAIL func SDC: line 1 names constraints/raiatea_npu_func.sdc, outside the hand-off folder
    FAIL func SDC: line 1 names flow/handoff_sdc.py, outside the hand-off folder
    FAIL func SDC: line 39 names source /opt/signoff/sdc.tcl, outside the hand-off folder
    FAIL func SS: the hand-off SDC's session failed: SLACKS FAIL: build/handoff_1.0/raiatea_npu_func.sdc:
        SLACKS refused: source /opt/signoff/sdc.tcl, outside /var/cache/h_sdc/handoff_1.0
    HANDOFF SDC CHECK FAIL

Since no hand-off session finished, the sign-off sessions were not run and
no slack was compared.

The "untimed" rule failed once on the kit's libraries as delivered, read in
both sessions, for ``scan_shift`` at SS (``python3
scripts/handoff_sdc_check.py build/handoff DIR --modes scan_shift --corners
SS``, with the platform's SS list and ``build/views/*.lib`` in
``SDC_CHECK_LIBS_SS``), in 5 minutes::

         scan_shift SS core_clk: sign-off's reference u_seq.g_layer[5].d0[26]$_SDFFE_PN0P_/CLK 365.336 / 314.937 ps,
             hand-off SDC 360.538 / 312.925 ps
    FAIL scan_shift SS: 345 problem(s)
        untimed: 11 ports with a budget have no timed path in either session: scan_in[2] setup and hold,
            scan_in[3] setup and hold, scan_in[4] setup and hold, scan_in[5] setup and hold, scan_in[6] setup and hold,
            scan_out[1] setup and hold, scan_out[2] setup and hold, scan_out[3] setup and hold,
            scan_out[4] setup and hold, scan_out[5] setup and hold, scan_out[6] setup and hold
        pix_data[0] setup: sign-off 9276.108 ps, hand-off 9280.907 ps (+4.799)
        pix_data[0] hold: sign-off 89.453 ps, hand-off 87.441 ps (-2.012)
        ...
    HANDOFF SDC CHECK FAIL (scan_shift at SS only)

The registers behind the gates drop out of the mean there as well, so the
sign-off helper takes another reference register in that session, 4.8 ps
later (late) and 2.0 ps later (early) than the hand-off SDC's figure, and
every other ``core_clk`` port's slack differs by that much, which gives the
other 344 problems. The first version of the check would have compared the
11 ports as untimed in both sessions and said nothing about them.

On closure-4's hand-off files (``make handoff-sdc-check``) it passed in
36 minutes, with each session's reference register equal to the one
behind the file's figures. Hand-off minus sign-off, worst slack difference
over the ports timed in each mode and corner:

==============  ======  =====  ==========  =========
Mode            Corner  Ports  Setup (ps)  Hold (ps)
==============  ======  =====  ==========  =========
``func``        SS      208    -0.001      -0.001
``func``        TT      208    -0.001      +0.001
``func``        FF      208    -0.001      +0.001
``scan_shift``  SS      203    +0.002      -0.001
``scan_shift``  TT      203    +0.001      -0.001
``scan_shift``  FF      203    -0.001      -0.001
``mbist``       SS      208    -0.001      -0.001
``mbist``       TT      208    -0.001      +0.001
``mbist``       FF      208    -0.001      +0.001
==============  ======  =====  ==========  =========

Against release-2's run of the first version, ``scan_shift`` compares 11
more ports (``scan_in[2]`` to ``scan_in[6]``, ``scan_out[1]`` to
``scan_out[6]``) and ``mbist`` 3 more (``mbist_start``, ``mbist_done``,
``mbist_fail``).

The remaining 0.001 to 0.002 ps is the rounding of the figures to 1 fs.
These ports were named as not compared, in every corner:

==============  ==========================================  ====================================================
Mode            Ports                                       Reason
==============  ==========================================  ====================================================
every mode      ``test_mode``, ``scan_enable``,             case analysis
                ``mbist_mode``
``func``,       ``core_rst_n``, ``ring_rst_n`` (hold only)  ``set_false_path -hold`` (their setup side is
``mbist``                                                   compared, under ``set_max_delay``)
``scan_shift``  ``core_rst_n``, ``ring_rst_n``              case analysis
``scan_shift``  ``mbist_start``, ``mbist_done``,            no clock at ``u_mbist.start_q``,
                ``mbist_fail``                              ``u_mbist.mbist_done`` and ``u_mbist.mbist_fail``,
                                                            whose clock pins case analysis holds at 0
==============  ==========================================  ====================================================

In ``scan_shift`` the BIST clock gate has ``ENA`` at 0 (``mbist_mode`` at
0) and ``SE`` at 1, and OpenSTA evaluates its output to a constant 0, copies
or not. Before that case was told apart, the check failed on these three
ports in ``scan_shift`` at SS.

Sign-off's own records
~~~~~~~~~~~~~~~~~~~~~~

Closure-4's sign-off run (``build/signoff/raiatea_npu``, finished with
SIGNOFF PASS on the same ``6_final.odb``) was read, not checked by a
script. Its reference registers (``effective.sdc`` of each mode and corner)
are the ones behind the hand-off SDCs' figures in all nine cases. The mean
``core_clk`` and ``ring_clk`` arrival of its ``port_skew`` items in
``report.json``, which it gives in ns to four digits, agrees with the
generator's mean within that rounding:

==============  ============  ===============  ===============  ===============
Mode            Clock         SS (ps)          TT (ps)          FF (ps)
==============  ============  ===============  ===============  ===============
``func``        ``core_clk``  336.817 / 336.8  259.445 / 259.4  216.522 / 216.5
``scan_shift``  ``core_clk``  336.716 / 336.7  259.382 / 259.4  216.480 / 216.5
``mbist``       ``core_clk``  336.817 / 336.8  259.445 / 259.4  216.522 / 216.5
every mode      ``ring_clk``  74.240 / 74.24   55.795 / 55.80   45.705 / 45.70
==============  ============  ===============  ===============  ===============

(generator / sign-off). The release-2 difference of 3.4 to 5.2 ps in
``scan_shift`` is gone with the copies. The port paths in its ``setup.rpt`` and ``hold.rpt`` (each endpoint's worst
path, 88 port paths over the nine sessions) were set beside the check's
hand-off session. Every output, and every input whose path there is the
port's worst, is within 0.05 ps, the reports' rounding (``scan_out[2]``
setup in ``scan_shift`` at SS, for example, is 5678.4 ps reported and
5678.376 ps in the check). Two inputs show a better path than the port's
worst, since the reports list paths by endpoint: ``res_ready`` (260.1 ps
reported at FF, 259.172 ps in the check) and ``core_rst_n`` (734.0 ps at SS,
711.078 ps in the check). Sign-off's own timing records of the same
sessions give these two ports 259.173 ps and 711.077 ps.

Not checked
~~~~~~~~~~~

The files were read one corner a session only, and not on the timing models
in a wrapper or in a die top. ``raiatea_npu_fast.spef`` was not timed
separately, since it is the same file as the slow one. The timing models
(``func`` only) are still written with the kit's libraries as delivered,
which was not changed or checked here. A port with a budget is taken as
having none in a mode only when its paths number fewer than 100, all end at
registers and every such register's clock pin is held at a constant in both
sessions. Otherwise the port fails as untimed.

Release-3
---------

Run release-3 (release 1.0.1, commit cfbac53, a clean checkout with an
empty build folder) built the views again, and both of its sign-off runs
found the seven committed views equal to the ones built (``rebuilt``, 7 of
7). On its views ``make handoff-check`` passed in 4 minutes with model minus
block -0.0 to +0.0 ps in all four comparisons at SS, TT and FF, and the
references of closure-4 above; ``make handoff-sdc-check`` passed in 20
minutes, within -0.001 to +0.002 ps in every mode and corner, as in the
closure-4 table.

The check's scripts had been moved onto one shared report helper since
closure-4, so they were seen to fail once more. A copy of release-3's
netlist, abstract and six models in a folder of its own, with the SS late
model replaced by release 1.0's (commit 77e287e), was checked with ``make
handoff-check HANDOFF_CHECK_VIEWS=...`` and a work folder of its own. It
failed::

    FAIL SS inputs setup: 119 ports outside -10% of the reference to +1 ps
        pix_first: block 27.5 ps, model 65.6 ps (+38.1, reference 361.5 ps)
    FAIL SS outputs setup: 87 ports outside -10% of the reference to +1 ps
        wld_ready: block 72.1 ps, model 116.8 ps (+44.7, reference 361.5 ps)
    HANDOFF CHECK FAIL

Every other comparison passed: SS input hold and output hold, which the
check reads from the models (the early SS model for hold), and every
comparison at TT and FF, whose models were release-3's own.

