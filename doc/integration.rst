Raiatea-NPU integration notes
=============================

``raiatea_npu`` is one flat hard block in ASAP7. It sits on the logic die
beside the TSV field that brings the pixel data down from the sensor die, and
that field passes through a square hole in the block's west third. The supply
comes from the package bumps straight onto the block's own M9 straps, and the
signal pins are on the west, south and east edges. What the ports do is in the
Raiatea-NPU interface, and how the block works is in the Raiatea-NPU
specification.

These notes describe release 1.4, which the flow lays out from ECO 2's RTL
with ECO 3's change, with spare cells added to its routed database. Figures
measured on the layout come from run release-8, a clean build of release 1.4,
and name it. Figures without a run are fixed settings of the design. Whether
the release is signed off, and which items stay open, is given in the
Raiatea-NPU releases under "Release 1.4" and "Open items".


Changes from release 1.3
------------------------

The abstract built from release 1.4's database equals release 1.3's byte for
byte (run release-8), so the outline, pins, pin order and bump landings are
unchanged and the die top's floorplan and power grid stay as they are. The
netlist, parasitics, timing models, GDS, scan chain order and spare cells are
new, and the die top takes every view of the release again.

Two things differ at the ports. ``mbist_mode`` may now change with the clocks
running once ``mbist_start`` has been low for two ``core_clk`` cycles,
because the SRAMs go to the BIST only during a run. In release 1.3 it could
change only with the core idle and no descriptor read in progress, or with
``core_rst_n`` low. With ``G`` even, pixel words enter through two queues,
one for each bank, so a frame with 64-pixel rows takes fewer cycles and
``pix_ready`` is low in other cycles than before. ``CONFIG`` still reads 0x13
and ``ID`` 0x52, so software cannot tell the two releases apart by their
registers.


Outline and pins
----------------

The die is 244.674 x 167.40 um and was fixed at RTL freeze. The core lies one
row height (0.27 um) inside it on every side. The TSV keep-out is blocked for
cells and for routing on M1 to M9, and nothing of the die top may cross it on
any layer either.

Signal pins are 24 x 192 nm shapes at the die edge, on M4 along the west and
east edges and on M5 along the south edge. The north edge has no pins. The
pixel and weight-load ports are on the west edge, the result port on the east,
and the clocks, resets, ring and test ports on the south edge west of the
keep-out.

The tables below are generated from release 1.4's final database by ``make
pin-table`` (run release-8).

.. include:: integration_pins.rst

Aspect ratio
~~~~~~~~~~~~

The outline is 1.46:1 rather than near 2:1. The two weight-store banks
(``fakeram7_2048x39``) are 166.6 um tall. The plan turned them by 90 degrees
into strips along the north and south edges, which the kit's abstract allows,
but then no pin of a bank can be reached. Each pin is a 24 nm square on M4 at
the edge of the macro's M1 to M4 obstruction, and any M4 shape that touches it
enters the obstruction (row R1 and its outcome in the Raiatea-NPU design
review). The banks therefore stand upright and set the core height at
166.86 um, and 54% utilization over the core less the keep-out sets the width.
A 2:1 core of that height would hold the same cells at about 39%. The miss
stays listed as ``aspect`` in the sign-off pending list.

Every macro stands upright (R0 or mirrored about the vertical axis). A
production memory that allows only the cell rows' orientation fits the same
floorplan.

Keep-out in the abstract
~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out is x 53.622 to 109.512 um and y 55.620 to 111.780 um (55.89 x
56.16 um), a square of a third of the die height centred a third of the die
width in from the west edge, rounded outward to the placement grid. The block
has no cell, wire, via or strap inside it.

The abstract (``raiatea_npu.lef``, built from release 1.4's database in run
release-8) obstructs the whole die on M1 to M9, on Pad and on the six
threshold-voltage implant layers, with the keep-out cut out of every one of
them. Its ``OVERLAP`` shapes are the die less the keep-out (four rectangles),
so a placer that reads them sees a rectilinear block with a square hole and
can place the TSV field there. Note that the kit's tech LEF has its
``OVERLAP`` layer commented out. OpenROAD therefore warns once when it reads
the abstract (ODB-0176, undefined layer ``OVERLAP``) and takes the block as
its full rectangle, although it reads every other obstruction and pin. With
OpenROAD the TSV field has to be placed by hand and fixed in the hole. No die
top has been built with this abstract.

The opening only tells the top's tools that the block has nothing there. To
keep its own wires out, the die top must put a placement blockage and a
routing blockage on every layer over the keep-out, M1 to M9 and Pad, and leave
out of the blockage only the shapes that the TSV field itself needs. Its power
grid must not run straps across the keep-out either.


Supply
------

The block has no supply pins on its edges. The package's bumps land on its M9
straps, each 1.6 um wide. Each net has a strap every 10 um, with VDD centred at
x = 9.77 um plus multiples of 10 um and VSS 5 um to the west of each. The
straps run the height of the die and stop 1 um short of the keep-out.

======================================  ==========================================
Bump array                              Value
======================================  ==========================================
first bump from the die's SW corner     (27.5, 33.7) um
pitch                                   50 um in x and y
positions                               5 columns, 3 rows
net                                     VDD where column plus row is even (the
                                        first bump is VDD), VSS elsewhere
left out                                (77.5, 83.7) um, inside the keep-out
bumps on the block                      7 VDD, 7 VSS
landing                                 20 um square centred on the bump
======================================  ==========================================

Every landing covers two straps of its own net and two of the other. A landing
must therefore join only its own net's two straps, through vias from the kit's
Pad layer above M9, because a solid 20 um square on M9 would short the rails.
The offset is derived under "Floorplan" in the Raiatea-NPU specification.

The abstract leaves each landing open on Pad, in a 26 um square centred on the
bump. The opening is 3 um wider than the landing on every side, which is the
Pad layer's spacing for wide shapes, so that the top's own 20 um landing keeps
its spacing to the obstruction. Under each landing the two straps of its own
net are pin shapes of that net (1.6 x 20 um each), and the other net's two
straps are covered by the M9 obstruction. The VDD and VSS pins have no other
shapes, 14 on each net. For example, the first bump (VDD at 27.5, 33.7 um) has
its opening at x 14.5 to 40.5 um and y 20.7 to 46.7 um, VDD pin shapes at
x 18.97 and 28.97 um (y 23.7 to 43.7 um), and the VSS straps at x 23.97 and
33.97 um obstructed.

The die top draws the Pad landing and its V9 vias onto the two pin shapes.
Sign-off's IR analysis feeds each rail at three points along each of its two
straps under every landing (``[power] sources`` in the sign-off
configuration), and all 42 points of each rail lie on pin shapes of their own
net. The block's IR figures below therefore hold for bumps landed as
the abstract shows them, and ``make handoff-abstract-check`` checks it.

IR drop budget
~~~~~~~~~~~~~~

The specification allows a static drop of 3% of the 0.7 V supply (21 mV)
per rail at 1.25 times the power-virus power. The die top and the package
share this limit with the block, since their drops add. The block's own drop,
from the landings to the cells, was measured by sign-off at the virus power
on run release-8, and static drop scales linearly with current.

====  ========================  =====================  =======================
Rail  At virus power            At 1.25 x virus power  Left above the block
====  ========================  =====================  =======================
VDD   12.9 mV (1.85%)            16.2 mV (2.31%)         4.8 mV (0.69%)
VSS   11.0 mV (1.57%)            13.8 mV (1.97%)         7.2 mV (1.03%)
====  ========================  =====================  =======================

The block's figure takes the feed points as ideal, so the bumps, the package
and anything between them and the landings must fit in the last column. The
virus power on release-8 is 48.28 mW, which is 69 mA
per rail at 0.7 V and 86 mA at 1.25 times, shared by
seven bumps on each rail. ``make ir-maps`` draws the drop maps of both rails
from sign-off's IR results and prints these figures, and ``make
virus-activity`` writes the virus's activity on the final netlist.


Clocks and port budgets
-----------------------

``core_clk`` (1.111 ns, and 10 ns in scan shift) and ``ring_clk`` (10 ns) are
asynchronous to each other and need no phase or frequency relation. Both trees
are inside the block, and the SRAM clock pins are on the ``core_clk`` tree
with the registers. The mean clock arrival at the block's registers, from the
clock pin, was measured by sign-off on release-8 with extracted parasitics:

============  ====================  ====================  ====================
Clock         SS                    TT                    FF
============  ====================  ====================  ====================
``core_clk``  335 ps                258 ps                216 ps
``ring_clk``  75 ps                 56 ps                 46 ps
============  ====================  ====================  ====================

The port budgets are listed under "Integration notes" in the Raiatea-NPU
interface. Each is counted from this mean arrival, not from the clock pin, and
holds both ways (as the maximum delay outside the block, with a minimum of
zero). The die top should therefore clock the registers that drive and take
the block's ports at the same time as the block's registers, that is, balance
its tree to the pin arrival plus the insertion delay above at each corner. Any
offset comes out of one side of the budget. A top register clocked early gives
the paths into the block more setup time and the paths out of it less, and the
reverse for hold, which assumes that no input changes before the mean
arrival.

For example, the pixel port's 445 ps run from the block registers' mean
arrival to ``pix_data`` settling at the pin. If the image signal processor's
output register is clocked 335 ps after the ``core_clk`` pin at
SS, its clock to output and its wire to the pin must fit in those 445 ps.

The block's own port registers lie within 48.2 ps of the mean at
every corner (release-8), against a limit of 55.6 ps.


Timing models
-------------

The Liberty models of the block are written from the routed and extracted
database, one mode and corner a file, and come in pairs. The late model
serves setup and the early model serves hold. Those of the functional mode
are:

======  =========================  ===============================
Corner  ``read_liberty -max``      ``read_liberty -min``
======  =========================  ===============================
SS      ``raiatea_npu_ss.lib``     ``raiatea_npu_ss_early.lib``
TT      ``raiatea_npu_tt.lib``     ``raiatea_npu_tt_early.lib``
FF      ``raiatea_npu_ff.lib``     ``raiatea_npu_ff_early.lib``
======  =========================  ===============================

Both files of a corner have the same setup and hold arcs on the inputs. They
differ in the clock-to-output delays, which are the latest arrival of each
output in the late model and the earliest in the early one, so output hold
is timed on the block's shortest path. In OpenSTA the late file is read
first (with ``-corner`` when several corners are loaded), because the
netlist links to the first library that defines ``raiatea_npu``.

Every arc already carries the block's sign-off OCV, 5% early and late on
clock and data. The die top must therefore not derate the block instance a
second time. After its own global derates it sets, for an instance
``u_npu``::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_npu]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_npu]

and puts no ``-cell_check`` derate on it. The top's own cells and nets keep
their derates.

The arcs count from the block's pins. The top's tool adds the delay of each
net into the block, computed for its own driver on the pin's capacitance
(which holds the block's wire), and it does the same for ``core_clk`` and
``ring_clk``. The setup and hold values are single numbers taken with the
specification's driver (``BUFx4_ASAP7_75t_R``) on every input, and the
clock-to-output tables are exact at the specification's 10 fF load. A driver
with a slower edge than that buffer slows the block's first gate, so such a
driver must be timed flat or given the difference as margin.

Port budgets count from the clock at the block's pin plus the block's
reference arrival of that clock: the late arrival in setup analysis and the
early arrival in hold analysis. The figures are the ``func`` and
``ring_clk`` rows of the table under "Hand-off constraints" below.

Read in this way, at every port with a budget the models give the block's own
setup and hold slack or up to a tenth of this reference arrival less, so the
die top needs no margin of its own for the block's ports. ``make
handoff-check`` times the models exactly so against the block at all three
corners. The arcs of ``core_rst_n`` and ``ring_rst_n`` come from the block's
one-period bound on the raw resets, have no budget and carry no OCV.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off folder holds the sign-off constraints of each mode as one file
(``raiatea_npu_func.sdc``, ``raiatea_npu_scan_shift.sdc`` and
``raiatea_npu_mbist.sdc``), and no file reads or names anything outside that
folder. Sign-off counts every budget from the clock arrival at one register,
the one nearest the registers' mean, and it times one corner in each
session, so it takes a different register at each corner. A budget moves one
for one with that register's arrival, late for a maximum delay and early for
a minimum delay. The files therefore carry the reference arrival of each
corner as figures (run release-8):

==============  ============  =======================  =======================  =======================
Mode            Clock         SS, late / early         TT, late / early         FF, late / early
==============  ============  =======================  =======================  =======================
``func``        ``core_clk``  357.926 / 311.499        278.108 / 238.100        231.181 / 200.231
``scan_shift``  ``core_clk``  360.941 / 308.334        276.131 / 239.992        232.169 / 199.197
``mbist``       ``core_clk``  357.926 / 311.499        278.108 / 238.100        231.181 / 200.231
every mode      ``ring_clk``  81.469 / 68.627          61.050 / 51.630          49.837 / 42.350
==============  ============  =======================  =======================  =======================

The figures are in ps, from the clock pin, and each file names the register
behind each figure in a comment. A file is read with the Tcl variable
``raiatea_npu_corner`` set to the session's corner, and stops with an error
when it is not set::

    set raiatea_npu_corner SS
    source raiatea_npu_func.sdc

Each budget then counts from the clock's edge at the block's pin plus the
figure, which is added on inputs and taken off on outputs. In ``func`` at SS,
for example, the pixel inputs get a maximum input delay of 802.926 ps
(445 ps plus the late figure) and a minimum of 311.499 ps (the early
figure), and the result outputs a maximum output delay of 252.074 ps
(610 ps less the late figure) and a minimum of -311.499 ps.

The die top can use the files in two ways:

* To time the block itself, on ``raiatea_npu.v`` and
  ``raiatea_npu_slow.spef`` (or the identical ``_fast`` file), one corner a
  session, with the clock-gate libraries described below. The port slacks
  then equal those of sign-off's own constraints on the same netlist and
  parasitics within 0.5 ps (``make handoff-sdc-check``, run release-8).
* To budget the paths around the block when it is read through its timing
  models and abstract. The models have no registers, so a budget counts from
  the clock at the block's pin plus the figure above, and the ``func``
  figures are the reference arrivals by which the hand-off check of the
  models moves their slacks. The top's registers that drive and take the
  ports should be clocked that much after the block's clock pin, as
  described above. The files themselves were not read on the models.

Port delays cannot differ by corner within one session, so a session with
several corners loaded cannot use these files. Read them once per corner, as
sign-off does.

Clock gates in the kit's libraries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate of the kit (``ICGx1`` to ``ICGx8DC``) has three ``CLK`` to
``GCLK`` arcs: a falling one under ``when : "(ENA) + (!ENA * SE)"`` (gate
open), a falling one under ``when : "(!ENA * !SE)"`` (gate closed) and an
unconditional one with both edges. Where case analysis holds ``ENA`` or
``SE`` at 1, OpenSTA takes the open-gate arc and drops the unconditional
one, so no rising edge reaches the registers behind the gate and they are
not timed. With the libraries as delivered, ``scan_in[i]`` is untimed in
``scan_shift`` when chain i begins at a register behind a clock gate, and
``scan_out[i]`` when it ends at one, and ``mbist_start``, ``mbist_done`` and
``mbist_fail`` are untimed in ``mbist``. The reference arrivals then move
with the registers that drop out of the mean. Which scan ports are untimed
in this way on release 1.4's chains, and by how much the reference arrivals
move, was not measured.

Sign-off times these registers, and so must the die top. It reads its own
copies of the nine sequential libraries
(``asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib``) with one
edit: in each of the ten clock gates of a file, in pin ``GCLK``, the line ::

    when : "(ENA) + (!ENA * SE)";

is deleted from the ``timing ()`` group whose ``related_pin`` is ``CLK``.
The same condition in the ``internal_power`` groups and on the ``CLK`` pin's
``min_pulse_width`` stays, and every other library is read as delivered.
The figures above and the hand-off check were made with such copies, which
``flow/icg_liberty.py`` writes into ``build/handoff_liberty`` and which
equal the copies that sign-off reads, apart from white space and a first
comment line. With them, the reference register of every mode and corner
is the one named in sign-off's own records of run release-8.

The copies do not time ``mbist_start``, ``mbist_done`` and ``mbist_fail``
in ``scan_shift``, where the BIST is off. With ``mbist_mode`` at 0 the BIST
clock gate (``u_mbist_gate.u_cell``) has ``ENA`` at 0 and ``SE`` at 1, so it
passes the clock in silicon. OpenSTA's constant propagation, however (its
``Sim::clockGateOutValue``, as its public source reads), gives the output
of an integrated clock gate whose output pin has no ``function`` (the kit's
gates have a ``state_function``) the value 0 whenever the pin marked
``clock_gate_enable_pin`` is 0, and does not read the test enable, so the
27 BIST registers behind the gate (on scan chains
4 and 5) get no clock in that mode. Sign-off's own records of
release-8 give these three ports no slack in ``scan_shift`` either, and they
give them slack in ``func`` and ``mbist``. A die top that reads the same
copies will see these ports and registers untimed in ``scan_shift`` too.
The project's ``make scan-shift-timing`` times them with the gate's ``ENA``
held at 1, which takes the same open-gate arc. On release-8 the worst hold among
them is +15.77 ps at FF. A die top with the same timer can do
the same, with ``set_case_analysis 1`` on ``u_mbist_gate.u_cell/ENA`` in its
shift mode only.

Models of the test modes
~~~~~~~~~~~~~~~~~~~~~~~~

The die top times its scan and BIST connections with models of their own,
written in the same way from the same database with that mode's sign-off
constraints, one mode and corner a session. The functional files keep their
names, and a test mode's files carry the mode:

==============  =====================================  ===========================================
Mode            ``read_liberty -max``                  ``read_liberty -min``
==============  =====================================  ===========================================
``func``        ``raiatea_npu_ss.lib``                 ``raiatea_npu_ss_early.lib``
``scan_shift``  ``raiatea_npu_scan_shift_ss.lib``      ``raiatea_npu_scan_shift_ss_early.lib``
``mbist``       ``raiatea_npu_mbist_ss.lib``           ``raiatea_npu_mbist_ss_early.lib``
==============  =====================================  ===========================================

The table gives the SS files, and TT and FF follow the same pattern. Each
file defines the cell ``raiatea_npu``, so the top reads one mode's pair in
each of its sessions for that mode and treats it as described above: late
file first, no second derate on the instance, and budgets from the clock at
the block's pin plus the reference arrival. For the test modes these are the
``scan_shift`` and ``mbist`` rows of the table under "Hand-off
constraints". The test modes' models are written with the clock-gate copies
of the sequential Liberty, so the scan and BIST ports behind clock gates
that case analysis holds open have their arcs. The arcs do not depend on the
clock period, but ``scan_shift`` must be timed with ``core_clk`` at 10 ns,
as the block's own shift constraints have it, and each test-mode file names
the periods that it was written with in a comment at its top.

Some ports have no arcs in a mode:

==============  ===========================================  ===========================================
Mode            Ports                                        Reason
==============  ===========================================  ===========================================
every mode      ``test_mode``, ``scan_enable``,              held by case analysis
                ``mbist_mode``
``scan_shift``  ``core_rst_n``, ``ring_rst_n``               held at 1 by case analysis
``scan_shift``  ``mbist_start``, ``mbist_done``,             untimed, since the timer takes the BIST
                ``mbist_fail``                               clock gate as shut
==============  ===========================================  ===========================================

The BIST is off in shift, so the top may leave the last three connections
untimed there, or time them flat with the gate's ``ENA`` held at 1, as
``make scan-shift-timing`` does for the block. Each test-mode file lists
its ports without arcs and the reason in comment lines after its first
line, and ``make handoff-check`` fails where the block and the model
disagree on them. In ``mbist`` the resets keep their one-period arcs, as in
``func``, and every other arc equals the functional one. On release 1.4's
database the check found every mode's models within 0.05 ps
of the block at all three corners (run release-8).


Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer inside the block. All other flops
reset synchronously, so the clock must run while the reset is held, for at
least two cycles of that domain's clock. The two resets need no order, and
either can be asserted at any time.

The core domain (``core_rst_n``, ``core_clk``) comes up as follows:

#. Assert ``core_rst_n`` for at least two ``core_clk`` cycles with the clock
   running. ``pix_ready``, ``wld_ready`` and ``res_valid`` fall at once.
#. Release it. ``pix_ready`` and ``wld_ready`` rise after the third
   ``core_clk`` edge, so the first word can be taken on the fourth.
#. With ``CTRL.RUN`` clear, load the weight image over the weight-load port
   from word 0, which carries ``wld_first``.
#. Set ``CTRL.RUN`` over the ring. The next pixel word with ``pix_first``
   starts a frame.

The ring domain (``ring_rst_n``, ``ring_clk``) comes up as follows:

#. Assert ``ring_rst_n`` for at least two ``ring_clk`` cycles with the clock
   running. ``ring_out_valid`` falls at once.
#. Release it. The node takes no byte on the first three ``ring_clk`` edges,
   so the ring master starts no packet before the fourth.
#. Reads of the core's registers return 0 until the first snapshot arrives,
   within 12 ``ring_clk`` cycles.

A reset of one domain alone drops any transfer in flight between the clocks,
and a core reset loses the weight image, which must then be loaded again. The
effect of each reset alone is listed under "Resets" in the Raiatea-NPU
interface.


Test
----

The signed-off modes are ``func``, ``scan_shift`` and ``mbist``, set by the
static pins ``test_mode``, ``scan_enable`` and ``mbist_mode`` as listed under
"Test ports and modes" in the Raiatea-NPU interface. These pins reach the
logic through buffers only. Sign-off holds them constant in each mode and
times no path from them, so ``test_mode`` and ``scan_enable`` must change only
while the clocks are stopped. ``mbist_mode`` may change with the clocks
running, under the rule given with the ports in the Raiatea-NPU interface.

Scan
~~~~

To enter scan shift, the tester stops both clocks, holds ``core_rst_n`` and
``ring_rst_n`` high, sets ``test_mode`` and ``scan_enable`` to 1 with
``mbist_mode`` at 0, and then runs both clocks at 10 ns. ``test_mode`` opens
every clock gate and drives every internal reset straight from its pin, so a
low reset pin would clear the chains. Capture, with ``test_mode`` at 1 and
``scan_enable`` at 0, is not a signed-off mode.

The chains of run release-8:

=======  ============  ===============================  ==================  ================
Chain    Clock         Ports                            Flops               ``scan_out``
=======  ============  ===============================  ==================  ================
0        ``core_clk``  ``scan_in[0]``, ``scan_out[0]``  1,193               inverted
1        ``core_clk``  ``scan_in[1]``, ``scan_out[1]``  1,194               true
2        ``core_clk``  ``scan_in[2]``, ``scan_out[2]``  1,193               inverted
3        ``core_clk``  ``scan_in[3]``, ``scan_out[3]``  1,194               true
4        ``core_clk``  ``scan_in[4]``, ``scan_out[4]``  1,193               inverted
5        ``core_clk``  ``scan_in[5]``, ``scan_out[5]``  1,194               true
6        ``core_clk``  ``scan_in[6]``, ``scan_out[6]``  1,194               true
7        ``ring_clk``  ``scan_in[7]``, ``scan_out[7]``  98                  true
=======  ============  ===============================  ==================  ================

Every scan flop has an inverting output, so a chain of odd length gives its
data inverted at ``scan_out``. A full load takes 1,194 shift
cycles (11.94 us). The eight reset-synchronizer flops have an
asynchronous set and reset, have no scan version and are on no chain. The
flow writes the order of the flops in each chain into its results folder
(``scan_chains_cts.txt``, written once the clock tree is built), and the
order can change with every run. ``make scan-shift`` passed through all
eight chains on the final database of run release-8.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over all nine SRAMs at once, at speed on ``core_clk``,
with the sequence listed under "Memory BIST" in the Raiatea-NPU interface.
``mbist_mode`` is set and cleared under the rule given with the ports in the
interface. The run starts in the first core cycle in which the BIST sees
``mbist_start`` high with ``mbist_mode`` high, after a rising ``mbist_start``
or at the end of a core reset through which both were held high, and
``mbist_done`` rises 20,483 cycles later (22.8 us at 1.111 ns) with
``mbist_fail`` valid beside it. ``mbist_start``
must fall before ``mbist_mode`` does, or both outputs stay frozen until the
next core reset. The functional ports must be idle during the run.

The run overwrites every SRAM, the weight store included, so the host must
load the weight image again and set ``CTRL.RUN`` before the next frame.


Spare cells and metal-only fixes
--------------------------------

The block holds 106 clusters of spare cells
(1,378 cells), placed in the fill of its routed database for
later metal-only fixes (run release-8). The spare cells are not part of any scan
chain, and their flip-flops have no clock until a fix connects one.

A metal-only fix inside the block changes only M1 to M7 and the vias V1 to
V6. V7, M8, V8, M9, the bump landings and the abstract stay as they are, so
the die top can take such a fix with new models and a new GDS, and no change
of its own as long as the models still meet its budgets.


Estimates
---------

The kit's SRAM views (``fakeram7_2048x39``, ``fakeram_256x64`` and
``fakeregfile_128x64``) are typical only. Sign-off reads the same view at SS,
TT and FF, with a 10% derate on the SRAMs' delays and checks. The following
figures rest on these views and are estimates:

* setup and hold on every path into or out of an SRAM, at every corner,
* the SRAMs' clock arrival, against which the tree balances the registers,
* the SRAM power, which is the 4.0, 2.5 and 2.0 mW per macro that the
  specification gives for IR analysis rather than the model's own
  (23.54 mW of the virus power on release-8), and with it the supply
  current and the IR drop above.
