handoff-route-4: first views for the die top, and their check
=============================================================

``make handoff`` built the die top's views from the routed and repaired
database of run route-4 (commit 17e2aa0), and ``make handoff-check`` timed
the Liberty models in a wrapper against the block itself and held the
abstract to the floorplan's rules. The abstract and the three models were
committed in ``views/``, and every whole sign-off run compares them with the
ones just built (``[[rebuilt]]``).

================================  =================================================================
File in ``build/handoff``         Contents
================================  =================================================================
``raiatea_npu.gds``               layout, the flow's ``6_final.gds``
``raiatea_npu.v``                 netlist without fill, tap and decap cells (74,585 cells, 9 SRAMs)
``raiatea_npu_physical.v``        netlist with them and with the supply pins (191,452 cells)
``raiatea_npu.lef``               abstract from ``write_abstract_lef -bloat_occupied_layers``
``raiatea_npu_{ss,tt,ff}.lib``    timing models, ``func`` mode, one corner each
``raiatea_npu_{slow,fast}.spef``  parasitics, one file under both names (one RC rule set)
``raiatea_npu_{mode}.sdc``        sign-off constraints of ``func``, ``scan_shift`` and ``mbist``
``power_virus.saif``, ``ir/``     activity and sign-off's node voltages (13.16 mV VDD, 12.16 mV VSS)
================================  =================================================================

Models
------

The models were written in the functional mode, one openroad session a
corner, with the platform's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C) cell lists. The SRAMs have typical views only, read at every
corner as in sign-off, but no compared port path starts or ends at an SRAM.

``write_timing_model`` keeps the SDC's driving cell and ``set_load`` in the
arcs, where the die top adds its own again. A data input's driving cell
(about 56 ps on ``pix_valid`` at SS) was counted twice and hid up to 30 ps of
input hold, and the output load was counted twice. Both were left out while
the models were written. Model minus block slack at SS:

===================================================  ================  ================  ================
Model written with                                   Input setup (ps)  Input hold (ps)   Output setup (ps)
===================================================  ================  ================  ================
driving cell on data inputs, ``set_load`` kept       -3.9 to +30.0     +15.2 to +57.6    -27.8 to -9.4
no driving cell, ``set_load`` kept                   +7.0 to +40.5     +9.1 to +27.5     -27.8 to -9.4
no driving cell, no ``set_load`` (as built)          +7.0 to +40.5     +9.1 to +27.5     +1.5 to +8.2
===================================================  ================  ================  ================

The models and the abstract carry no date. Two SS models written with one
and with two threads were identical, and a second ``make handoff-views``
(6 minutes) gave the same files.

Abstract
--------

The abstract is 244.674 x 167.4 um, with 102 pixel and weight-load pins on
the west edge and 67 result pins on the east edge on M4, and 44 clock,
reset, ring and test pins on the south edge on M5. VDD and VSS are pins on
their M9 straps (31 rectangles each). M1 to M9 are obstructed over the block
up to 0.25 um below its north edge, so the keep-out (x 53.66 to 109.46 um)
is closed to the die top on every layer.

Timing check
------------

For each corner, the check reads the model and the abstract in a wrapper
with the ``func`` SDC, and a session on the block with ``6_final.spef`` gives
the block's own slacks, which equal sign-off's (``res_valid`` +39.76 ps and
``mbist_done`` +265.36 ps at SS). The block's budgets count from the register
nearest the mean clock arrival, so the wrapper's slacks are moved by that
reference arrival:

======  =====================================  =====================================
Corner  ``core_clk`` reference, late / early   ``ring_clk`` reference, late / early
======  =====================================  =====================================
SS      376.3 / 320.8 ps                       80.7 / 68.0 ps
TT      289.0 / 251.1 ps                       60.5 / 51.2 ps
FF      244.0 / 209.5 ps                       49.4 / 42.0 ps
======  =====================================  =====================================

Worst slacks over the 119 inputs and 87 outputs with a budget, and model
minus block over all of them:

======  =============  ==========  ==========  ================
Corner  Check          Block (ps)  Model (ps)  Model - block
======  =============  ==========  ==========  ================
SS      input setup    14.3        54.8        +7.0 to +40.5
SS      input hold     38.9        56.5        +9.1 to +27.5
SS      output setup   39.8        41.7        +1.5 to +8.2
SS      output hold    100.1       102.9       +1.7 to +282.4
TT      input setup    180.4       209.9       +5.2 to +29.6
TT      input hold     25.4        34.8        +6.0 to +19.0
TT      output setup   135.3       134.2       -1.5 to +5.2
TT      output hold    68.1        70.5        +1.7 to +230.0
FF      input setup    241.1       265.6       +4.3 to +24.5
FF      input hold     0.0         14.3        +4.1 to +17.5
FF      output setup   194.5       192.9       -1.8 to +3.3
FF      output hold    49.0        51.3        +1.9 to +197.8
======  =============  ==========  ==========  ================

The model's setup and hold arcs carry no derate, while the block derates
clock and data by 5%, so inputs read better from the model (the block's
tightest input hold at FF, ``pix_data[41]`` at 0.0 ps, reads +14.3 ps).
Output setup agrees within 8 ps, because the top derates the model's
clock-to-output arcs like the block's own paths. ``write_timing_model``
keeps only the latest clock-to-output delay, which the top also uses for
hold, so output hold reads up to 282 ps too well (``wld_ready``). The check
printed output hold and did not compare it. Release 1.0.1 removes all three
causes (``handoff-release-2.rst``).

The check failed on an input outside -10 ps to +10 ps plus 10% of its
clock's late reference arrival, on an output setup slack outside -10 to
+10 ps, on a port timed in one session only, and on a session that did not
finish. The raw resets have no budget and were not compared. With 50 ps
added to ``res_valid``'s rising clock-to-output table in a copy of the SS
model, and ``pix_valid`` moved to the east edge in a copy of the abstract,
it failed::

    FAIL abstract: 1 problem(s)
        pix_valid is on the east edge, not west
    FAIL SS outputs setup: 1 ports outside -10 to +10 ps
        res_valid: block 39.8 ps, model -10.8 ps (-50.5)
    HANDOFF CHECK FAIL

and passed every other item. The check took 11 minutes.

Not run
-------

No whole sign-off run compared the committed views at the time of route-4
(``[[rebuilt]]`` was read only by ``signoff validate``). The models of
``scan_shift`` and ``mbist`` were not written, and no die top was timed with
these views. The activity and the IR voltages were copied as they stood,
from ``make virus-activity`` on the final netlist and from route-4's whole
sign-off run.
