handoff-modes: timing models of scan_shift and mbist
====================================================

Until now the block was handed off with models of the functional mode only,
so a die top had nothing to time its scan and BIST connections with. The
same generator now writes a late and an early model for ``scan_shift`` and
``mbist`` at SS, TT and FF as well, each from that mode's sign-off
constraints in an openroad session of its own, and ``make handoff-check``
holds every mode's models against the block timed with that mode's
constraints, to the bounds of the functional check (model minus block at
most +1 ps, and no worse than a tenth of the reference arrival). The test
modes' models and their check read the clock-gate copies of the sequential
Liberty, as sign-off and the hand-off SDCs do. The functional models are
still written from the kit's libraries as delivered.

The database was release 1.0.1's final database as ``make final`` rebuilt it
in the main build folder from an empty start during the ECO 1 work. Its six
functional models and its abstract came out equal byte for byte to the
committed views of release-3, and the functional part of the check printed
the same lines as the check of commit f117e93 on the same views.

Models
------

``make -j2 handoff-views HANDOFF_DIR=build/handoff_modes HANDOFF_THREADS=2``
(with the clock-gate copies and the SDC work folder also moved into folders of
their own) built the 18 models, the abstract and the three SDCs in 13 minutes
and 19 seconds, with two sessions at a time. A model session took about
1.5 minutes and 1.4 GB.

The ``mbist`` models differ from the functional ones only in their library
names and comment lines, so every arc is the same in both modes. The
``scan_shift`` models have no arcs for the two resets, which that mode holds
at 1, and none for the three BIST ports, whose registers the timer leaves
without a clock behind the BIST clock gate (the ``scan_shift_bist_clock``
row of the sign-off pending list). The writer names such ports in comment
lines and stops on any other port without a path. For ``scan_shift`` at FF::

    /* Clock periods in scan_shift: core_clk 10000 ps, ring_clk 10000 ps */
    /* No arcs in scan_shift, held by case analysis: core_rst_n, mbist_mode, ring_rst_n, scan_enable, test_mode */
    /* No arcs in scan_shift, untimed: mbist_start, mbist_done, mbist_fail (the timer holds the clock of
       u_mbist.mbist_done$_SDFFE_PN0P_, u_mbist.mbist_fail$_SDFFE_PN0P_, u_mbist.start_q$_SDFF_PN0_ at a constant behind the clock gate u_mbist_gate.u_cell (ENA 0, SE 1)) */

Check
-----

``make handoff-check`` on these views passed in 12 minutes and 30 seconds
(18 openroad sessions one after the other, then the abstract check). The
functional lines are those of the release-3 record. The test modes gave:

==============  ======  ============  =====  ==============================  =========  =============
Mode            Corner  Check         Ports  Block worst (ps)                Model      Model - block
==============  ======  ============  =====  ==============================  =========  =============
``scan_shift``  SS      input setup   118    5687.6 (``scan_in[1]``)         5687.6     -0.0 to +0.0
``scan_shift``  SS      input hold    118    37.9 (``scan_in[6]``)           37.9       -0.0 to +0.0
``scan_shift``  SS      output setup  85     5678.4 (``scan_out[2]``)        5678.4     -0.0 to +0.0
``scan_shift``  SS      output hold   85     101.0 (``res_data[53]``)        101.0      -0.0 to +0.0
``scan_shift``  TT      input setup   118    5786.2 (``scan_in[1]``)         5786.2     -0.0 to +0.0
``scan_shift``  TT      input hold    118    18.6 (``wld_data[1]``)          18.6       -0.0 to +0.0
``scan_shift``  TT      output setup  85     5770.7 (``scan_out[2]``)        5770.7     -0.0 to +0.0
``scan_shift``  TT      output hold   85     68.7 (``ring_out_data[7]``)     68.7       -0.0 to +0.0
``scan_shift``  FF      input setup   118    5828.6 (``scan_in[6]``)         5828.6     -0.0 to +0.0
``scan_shift``  FF      input hold    118    6.5 (``wld_data[1]``)           6.5        -0.0 to +0.0
``scan_shift``  FF      output setup  85     5821.9 (``scan_out[2]``)        5821.9     -0.0 to +0.0
``scan_shift``  FF      output hold   85     49.3 (``ring_out_data[7]``)     49.3       -0.0 to +0.0
``mbist``       SS      input setup   119    27.5 (``pix_first``)            27.5       -0.0 to +0.0
``mbist``       SS      input hold    119    37.1 (``scan_in[6]``)           37.1       -0.0 to +0.0
``mbist``       SS      output setup  87     39.8 (``res_valid``)            39.8       -0.0 to +0.0
``mbist``       SS      output hold   87     101.1 (``ring_out_data[3]``)    101.1      -0.0 to +0.0
``mbist``       TT      input setup   119    204.7 (``res_ready``)           204.7      -0.0 to +0.0
``mbist``       TT      input hold    119    18.8 (``wld_data[1]``)          18.8       -0.0 to +0.0
``mbist``       TT      output setup  87     143.2 (``res_valid``)           143.2      -0.0 to +0.0
``mbist``       TT      output hold   87     68.7 (``ring_out_data[7]``)     68.7       -0.0 to +0.0
``mbist``       FF      input setup   119    259.2 (``res_ready``)           259.2      -0.0 to +0.0
``mbist``       FF      input hold    119    6.7 (``wld_data[1]``)           6.7        -0.0 to +0.0
``mbist``       FF      output setup  87     203.9 (``res_valid``)           203.9      -0.0 to +0.0
``mbist``       FF      output hold   87     49.3 (``ring_out_data[7]``)     49.3       -0.0 to +0.0
==============  ======  ============  =====  ==============================  =========  =============

Read from the sessions' port tables, which hold slacks to 0.01 ps, model
minus block lies within -0.01 and +0.01 ps in every mode, check and corner.
The ``scan_shift`` references of ``core_clk`` were 360.5 / 312.9 ps at SS,
278.1 / 240.7 ps at TT and 232.0 / 201.0 ps at FF (late / early), those of
``mbist`` equal the functional ones, and ``ring_clk``'s are the same in every
mode. These are the figures of the hand-off SDCs. The scan ports' setup
slacks are large because shift runs ``core_clk`` at 10 ns.

In a test mode every port side that neither the block nor the model times is
named with its reason, and the check fails on any without one, or where the
model's comment lines and the block disagree. In ``scan_shift`` it printed,
at each corner::

    scan_shift SS: not compared: core_rst_n, mbist_mode, ring_rst_n, scan_enable, test_mode (case analysis)
    scan_shift SS: not compared: mbist_done, mbist_fail, mbist_start (no clock at u_mbist.mbist_done$_SDFFE_PN0P_, u_mbist.mbist_fail$_SDFFE_PN0P_, u_mbist.start_q$_SDFF_PN0_, whose clock pins case analysis holds at a constant, as the models state)

and in ``mbist`` the three mode pins (case analysis) and the resets' hold
side (``set_false_path -hold``), beside their setup side under
``set_max_delay`` as in ``func``.

Wrong views
-----------

``make handoff-check-test`` copies the views twice, damages each copy and
checks it at one mode and corner. Both faults failed the check, in 3
minutes together. With the functional SS models in place of the
``scan_shift`` SS ones, under the ``scan_shift`` library names::

    FAIL scan_shift SS mbist_done: max path in the model only
    ...
    FAIL scan_shift SS outputs setup: 4 ports outside -10% of the reference to +1 ps
        wld_ready: block 9235.0 ps, model 8960.1 ps (-274.9, reference 360.5 ps)
        res_valid: block 9180.4 ps, model 8927.8 ps (-252.6, reference 360.5 ps)
        pix_ready: block 9272.7 ps, model 9026.9 ps (-245.8, reference 360.5 ps)
        ring_out_valid: block 5795.8 ps, model 5766.1 ps (-29.6, reference 80.6 ps)
    FAIL scan_shift SS ports without arcs: 5 problem(s)
        core_rst_n: without a path in the block (case analysis), and the model does not say so
        ...
    HANDOFF CHECK FAIL (scan_shift at SS only)

The functional model times the three BIST ports, and its clock-to-output
arcs of the ready and valid outputs are the longer functional paths. The
second fault took 5 ps off both setup values of ``pix_first`` in the two
``mbist`` FF models::

    FAIL mbist FF inputs setup: 1 ports outside -10% of the reference to +1 ps
        pix_first: block 330.5 ps, model 335.5 ps (+5.0, reference 231.9 ps)
    HANDOFF CHECK FAIL (mbist at FF only)

A first choice of arc for this fault, the first setup arc in the file, fell on
``core_rst_n``, which the check does not compare, and the check passed. The
target then reported the fault as not caught, and the fault now names
``pix_first``.

Not checked
-----------

No die top read the test modes' models, and they were not read in one
session with other modes or corners. The check compares port slacks at the
specification's driver and load only. The three BIST ports have no arcs in
``scan_shift``, so their shift timing rests on ``make scan-shift-timing``
alone. Sign-off's ``rebuilt`` comparison was not run, and ``views/`` still
holds the six functional models only.
