handoff-release-2: release 1.0's views, then the abstract and models of 1.0.1
=============================================================================

Release 1.0 hands over the views of run closure-3 (``make handoff-views
handoff-update``, commit ce25ded). Run release-2 built them again from a
clean checkout of commit 563c781, and both of its sign-off runs found them
equal to the committed ones (``rebuilt``, 4 of 4). On this database the
abstract and the models were then rebuilt for release 1.0.1, because the
die top could neither place nor supply the 1.0 abstract, and the 1.0 models
read better than the block.

Release 1.0 views
-----------------

``make handoff-check`` on closure-3's views and database, which equal
release-2's, passed in 10 minutes. Model minus block, in ps:

======  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup
======  ===============  ===============  ===============
SS      +7.0 to +38.1    +9.1 to +27.0    +4.0 to +8.0
TT      +5.2 to +27.0    +6.0 to +20.4    +0.6 to +5.0
FF      +4.3 to +21.8    +4.1 to +16.8    -0.5 to +3.1
======  ===============  ===============  ===============

The block's reference arrivals of ``core_clk`` were 360.8 / 312.9 ps at SS,
277.8 / 241.1 ps at TT and 232.0 / 201.0 ps at FF (late / early), and of
``ring_clk`` 80.6 / 67.9, 60.4 / 51.2 and 49.4 / 42.0 ps. At FF the block's
worst input hold was 6.6 ps (``wld_data[1]``), which the model read as
17.8 ps. Output hold was not compared, and the input arcs had no derate, as
in ``handoff-route-4.rst``.

Abstract
--------

The 1.0 abstract came straight from ``write_abstract_lef
-bloat_occupied_layers``, which obstructs every occupied layer over the
whole block. The TSV keep-out was closed on M1 to M9, Pad and the implant
layers, Pad was closed everywhere so the bumps had nowhere to land, and the
VDD and VSS pins were the full M9 straps, so the other net's straps under a
landing were pin shapes too. The obstructions also stopped at the block's
shapes (y 167.153 um) and left a 0.25 um strip open along the north edge.

``flow/handoff_abstract.tcl`` now keeps the tool's signal pins and list of
occupied layers, and writes the rest from the database and the floorplan's
own rules (``keepout_box`` and ``bump_positions`` of ``flow/geometry.tcl``).
Every occupied layer is obstructed over the die less the keep-out, Pad also
less a 26 um opening at each of the 14 landings, and M9 also less the supply
pins. The VDD and VSS pins are the two own-net straps under each landing,
clipped to the 20 um square, and an ``OVERLAP`` obstruction gives the die
less the keep-out as the outline.

``make handoff-abstract-check`` takes the die, keep-out, landings, straps,
ports and used layers from the database, reads the abstract after the kit's
tech LEF, and holds the one to the other. On the 1.0 abstract (commit
77e287e) it failed::

    FAIL opening: 17 problem(s)
        no OVERLAP outline
        M1: 1 obstruction(s) inside the keep-out, such as x 0.000 to 244.674, y 0.000 to 167.153 um
    FAIL obstruction: 16 problem(s)
        M1: 60.4 um2 open outside the keep-out, pins and landings, such as x 0.000 to 244.674, y 167.153 to 167.400 um
    FAIL landings: 88 problem(s)
        VDD landing x 17.500 to 37.500, y 23.700 to 43.700 um: Pad obstructed
    ABSTRACT CHECK FAIL

On the abstract built from release-2's database it passed in 8 seconds::

    PASS opening: nothing obstructed inside the keep-out on 17 layers, OVERLAP outline is the die less the keep-out (4 rectangles)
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

Four damaged copies of the new abstract each failed on their own item: a Pad
rectangle taken out, a 1 um square added on M5 inside the keep-out, one VDD
pin shape moved onto a VSS strap, and one ``OVERLAP`` rectangle taken out.
The kit's tech LEF has its ``OVERLAP`` layer commented out, so OpenROAD
reports those shapes as an undefined layer (ODB-0176) and ignores them. It
also drops the rest of an obstruction after such a layer, so the generator
writes ``OVERLAP`` last, and any other message from ``read_lef`` fails the
check.

``make handoff-check`` with the new abstract, the committed models and
release-2's netlist passed its timing part at SS, TT and FF. Its abstract
part still wanted the keep-out obstructed and failed, as it must
(``FAIL abstract: 9 problem(s)``, no obstruction covers the keep-out on M1).
``make handoff-abstract-check`` now covers the abstract.

Release 1.0.1 models
--------------------

``write_timing_model`` sets every derate of the SDC aside, so the 1.0 setup
and hold arcs had no OCV, and it keeps only the latest clock-to-output delay,
which the top also used for hold. Input setup read up to 38 ps better at SS,
input hold at FF 17.8 ps on ``wld_data[1]`` where the block has 6.6 ps, and
output hold up to 282 ps better.

``flow/handoff_model.tcl`` still writes the tool's model for its pins and
table templates, and then takes every number that the top reads from the
block's own timing in the same session, with the sign-off SDC and its
derates. Each input's setup and hold come from its worst path, each output's
clock-to-output table gives the latest derated arrival at 10 fF in
``raiatea_npu_<corner>.lib`` and the earliest in
``raiatea_npu_<corner>_early.lib``, and each port net is lumped
(``set_pi_model``) so that its delay is counted as the top counts it. The
check now holds input setup and hold and output setup and hold at every
budgeted port and corner to -10% of the reference to +1 ps.

The check found two faults of the generator before the figures below. A
first version took the block's clock-net delay off the latency instead of
the top's, which put a uniform 17.4 ps into every ``core_clk`` arc at SS. A
later one read each bus's own capacitance (0 fF in the ``bus`` group) in
place of its last bit's, so ``ring_in_data[0]``, ``pix_data[0]`` and
``scan_in[0]`` read up to 1.5 ps better in input hold at SS.

``make handoff-views`` (10 minutes) and ``make handoff-check`` (11 minutes)
on release-2's database gave HANDOFF CHECK PASS over 119 inputs and 87
outputs, with the references of the 1.0 views above:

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

The models agree with the block within 0.05 ps, because every number in
their arcs is the block's own. With the release 1.0 models (commit 77e287e,
each also copied as the early model), the same check failed at every corner
and in all four comparisons (12 FAIL lines), for example::

    FAIL SS inputs setup: 119 ports outside -10% of the reference to +1 ps
        pix_first: block 28.2 ps, model 66.3 ps (+38.1, reference 360.8 ps)
    FAIL SS outputs hold: 87 ports outside -10% of the reference to +1 ps
        wld_ready: block 183.8 ps, model 496.2 ps (+312.5, reference 312.9 ps)
    HANDOFF CHECK FAIL

Read the new way, the 1.0 models also lose the top's derate on their
clock-to-output arcs, so their output setup reads about 5% better than
before (``res_valid`` +40.8 ps at SS). ``make handoff-update`` then copied the abstract and the six models into
``views/``.

Not run
-------

No whole sign-off run compared these views with the ones built. No die top
was placed, routed or timed with the new abstract and models, and no
top-level DRC was run on a bump landed in an opening. The models of
``scan_shift`` and ``mbist`` were not written. The arcs hold for the
specification's driver and load, so a slower driver at the top must be
timed flat or given margin. The raw resets keep the writer's arcs, without
OCV, and are not compared, since they have a one-period bound and no budget.
