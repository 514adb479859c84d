handoff-closure-4: views of closure-4, and stand-alone hand-off SDCs
====================================================================

The views of run closure-4 (the ECO round in one attempt) were built with the
generators of release 1.0.1, the late and early models and the abstract with
the keep-out opening (``handoff-release-2.rst``), and copied to
``views/`` by ``make handoff-update``. On this database the hand-off SDCs
were made to stand alone, and ``make handoff-sdc-check`` was added.

Views
-----

``make handoff-check`` now runs the models' timing check and then ``make
handoff-abstract-check``, and the timing script has no abstract part any
more. Both passed:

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
from release-2's by up to 0.8 ps after the 50 nets were routed again, and
whether the reference register or only its arrival changed was not looked
into. The abstract equals the one built from release-2's database, and its
check gave::

    PASS opening: nothing obstructed inside the keep-out on 17 layers, OVERLAP outline is the die less the keep-out (4 rectangles)
    PASS landings: 14 landings (7 VDD, 7 VSS) open on Pad, 14 VDD and 14 VSS strap pieces under their own landings as pin shapes, the other net's straps obstructed there, 42 + 42 sign-off feed points on them
    ABSTRACT CHECK PASS

``signoff run signoff/raiatea_npu.toml --only rebuilt`` found the seven
committed views equal to the ones built (7 of 7).

Hand-off SDCs
-------------

Release 1.0's hand-off SDCs sourced ``/opt/signoff/sdc.tcl`` by its install
path and called its ``at_mean_arrival`` for the budget reference, so a die
top without the sign-off command could not read them. ``flow/handoff_sdc.py``
now resolves the reference on the closed database. For each mode and corner
an openroad session reads ``6_final.odb``, ``6_final.spef``, the corner's
libraries and the mode's sign-off constraints as sign-off reads them, and
records the register that ``at_mean_arrival`` takes and the clock arrival at
every register (nine sessions, 20 minutes).

Sign-off times one corner a session, so each corner takes another register.
Each register's midpoint arrival minus the mean, at each corner:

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

For ``ring_clk`` every mode takes ``u_cdc.u_snapshot.dst_pending_q[2]`` at
SS, ``u_cdc.u_write.src_hold_q[3]`` at TT and ``u_cdc.copy_q[12]`` at FF, all
within 0.11 ps of the mean. A budget moves one for one with its reference's
arrival. On release-2's database, with the TT register named at SS in
``func``, every ``core_clk`` input's setup slack moved by +1.568 ps and its
hold slack by -1.230 ps. The register nearest all three choices is 0.36 ps
from one of them in ``func`` and ``mbist`` (``u_seq.cand[2]``), but 0.85 ps
in ``scan_shift``, more than the 0.5 ps allowed. The files therefore carry
each corner's late and early reference arrival as figures, and are read
with ``raiatea_npu_corner`` set.

The kit's clock gates have their ``CLK`` to ``GCLK`` arc under ``when :
"(ENA) + (!ENA * SE)"``, and where case analysis holds ``ENA`` or ``SE`` at 1
OpenSTA takes that falling-only arc, so the registers behind the gate get no
rising edge. In ``scan_shift`` and ``mbist`` this left ports untimed in both
sessions of the first check, which took them as equal, and it moved the
registers' mean (release-2: 3.4 to 5.2 ps in ``scan_shift``). Sign-off reads
its own copies without that condition. ``flow/icg_liberty.py`` now writes
such copies of the nine sequential files into ``build/handoff_liberty``,
deleting that one ``when`` line in each of the ten clock gates of a file,
and stops unless it finds exactly one in each. They differ from the copies
of closure-4's sign-off run only in white space and a first comment line.

The check
---------

``make handoff-sdc-check`` first reads each hand-off SDC as text, and fails
on a first line that does not say that the file is generated, an absolute
path, a name in one of the project's folders, and a command that reads a
file outside the hand-off folder. For each mode and corner it then runs
``sta`` on the hand-off netlist, parasitics and SDC, refusing any file
outside the hand-off folder, and ``openroad`` on the same netlist with
``constraints/raiatea_npu_MODE.sdc`` and the sign-off helper. It fails when
a port's slack differs by more than 0.5 ps, a port is timed in one session
only or against another clock, a side of a port with a budget has no timed
path in either session ("untimed"), the sessions give a port different
budgets, or a session does not finish.

On release 1.0's SDCs it failed in 5 minutes with 18 ``FAIL`` lines, three
for each file's text and one for each mode and corner, such as::

    FAIL func SDC: line 39 names source /opt/signoff/sdc.tcl, outside the hand-off folder
    FAIL func SS: the hand-off SDC's session failed: SLACKS FAIL: build/handoff_1.0/raiatea_npu_func.sdc:
        SLACKS refused: source /opt/signoff/sdc.tcl, outside /var/cache/h_sdc/handoff_1.0
    HANDOFF SDC CHECK FAIL

No hand-off session finished, so no slack was compared. With the kit's libraries as delivered in both sessions, the "untimed" rule
failed for ``scan_shift`` at SS in 5 minutes::

    FAIL scan_shift SS: 345 problem(s)
        untimed: 11 ports with a budget have no timed path in either session: scan_in[2] setup and hold,
        ...
        pix_data[0] setup: sign-off 9276.108 ps, hand-off 9280.907 ps (+4.799)
    HANDOFF SDC CHECK FAIL (scan_shift at SS only)

Sign-off's helper took another reference register there, 4.8 ps later
(late) and 2.0 ps later (early), which gives the other 344 problems. The
first version of the check would have compared the 11 ports as untimed in
both sessions and said nothing.

On closure-4's hand-off files it passed in 36 minutes, with each session's
reference register equal to the one behind the file's figures. Hand-off
minus sign-off, worst over the ports timed:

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

The rest is the rounding of the figures to 1 fs. Against release-2's run of
the first version, ``scan_shift`` compares 11 more ports (``scan_in[2]`` to
``scan_in[6]``, ``scan_out[1]`` to ``scan_out[6]``) and ``mbist`` 3 more
(``mbist_start``, ``mbist_done``, ``mbist_fail``). The check named these
ports as not compared, in every corner:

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

In ``scan_shift`` the BIST clock gate has ``ENA`` at 0 and ``SE`` at 1, and
OpenSTA evaluates its output to a constant 0, copies or not. Before that
case was told apart, the check failed on these three ports in
``scan_shift`` at SS.

Closure-4's sign-off run (SIGNOFF PASS on the same ``6_final.odb``) was read
beside the check, not checked by a script. Its reference registers are the
ones behind the files' figures in all nine cases, and the mean arrival of
its ``port_skew`` items agrees with the generator's within its rounding
(generator / sign-off):

==============  ============  ===============  ===============  ===============
Mode            Clock         SS (ps)          TT (ps)          FF (ps)
==============  ============  ===============  ===============  ===============
``func``        ``core_clk``  336.817 / 336.8  259.445 / 259.4  216.522 / 216.5
``scan_shift``  ``core_clk``  336.716 / 336.7  259.382 / 259.4  216.480 / 216.5
``mbist``       ``core_clk``  336.817 / 336.8  259.445 / 259.4  216.522 / 216.5
every mode      ``ring_clk``  74.240 / 74.24   55.795 / 55.80   45.705 / 45.70
==============  ============  ===============  ===============  ===============

Its 88 port paths in ``setup.rpt`` and ``hold.rpt`` agree with the check's
hand-off session within 0.05 ps wherever the path is the port's worst
(``scan_out[2]`` setup in ``scan_shift`` at SS is 5678.4 ps reported and
5678.376 ps in the check).

Not checked
-----------

The files were read one corner a session only, and not on the timing models
in a wrapper or in a die top. ``raiatea_npu_fast.spef`` was not timed
separately, since it is the same file as the slow one. The timing models
(``func`` only) are still written with the kit's libraries as delivered,
which was not changed or checked here. A port with a budget is taken as
having none in a mode only when its paths number fewer than 100, all end at
registers and every such register's clock pin is held at a constant in both
sessions. Otherwise the port fails as untimed.
