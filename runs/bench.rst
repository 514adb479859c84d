bench: testbench, coverage and mutants on the RTL
=================================================

``signoff run signoff/raiatea_npu.toml --only lock,design,bench,coverage,mutants``
on the RTL with ``LANES`` = 3, from a clean checkout of commit 39ba8ec as
``make ci`` runs it. All twelve runs pass::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_lane_rate_pct=97.76 bench_cycles=19639 bench_sparse_lane_rate_pct=92.25
    PASS  coverage     lines 99.926 % (1349 of 1350), branches 99.481 % (575 of 578)
    PASS  mutants      all: 26 of 30 caught (86.7 %); control: 18 of 20 caught (90 %)

The power virus applies 19,200 steps in 19,639 cycles, counted from the first
pixel taken to the last result word, so each lane applied a weight in 97.76%
of the cycles (goal 95%). The sparse network fills 944 of the 1,024
feature-row words (92.2%) and runs at 92.25%.

Not covered: ``rtl/npu_lane.v:125`` (one line and its branch),
``rtl/npu_reset_sync.v:24`` (the ``test_mode`` bypass, which the bench never
sets; the scan-shift simulation drives it) and ``rtl/npu_wfetch.v:287``.

The mutant check draws 30 mutants over all modules, of which 26 must be
caught, and 20 more in control logic, of which 14 must be caught. The recorded
figures count each draw on its own, so the run has six survivors, four in the
first draw and two in the second. Each was read against what it changes, and
none is reachable with an input that the specification allows. The same check
was run again on commit f117e93 (release 1.0.1's RTL and bench, ``signoff run
signoff/raiatea_npu.toml --only mutants``) and gave the same draw, the same
figures and the same six survivors.

====  =======  ======================  ====================================  ============================================
No.   Draw     Place                   Mutation as printed                   Why no legal test catches it
====  =======  ======================  ====================================  ============================================
10    all      ``npu_wload.v:72``      ``port_data[12:1] == 12'd0`` stuck    The first word is also the last only for an
                                       at 0 in the last-word test of         image of fewer than two words. The
                                       ``u_wload``                           specification's images have 8 to 4,096.
24    all      ``npu_decoder.v:127``   ``build_step[1]`` stuck at 1 in       It raises the cap for code lengths 1, 4, 5,
                                       ``13'd1 << build_step``               8 and 9 (length 12 keeps no limit). The
                                       (``build_cap`` of lane 0)             clamp acts only when the counts
                                                                             oversubscribe a length, which a legal table
                                                                             never does.
27    all      ``npu_decoder.v:225``   ``start`` inverted as the condition   ``entry_addr`` then follows ``dec_*`` while
                                       of ``if (start)`` (``entry_addr`` of  the decoder is busy. It differs only if the
                                       lane 1)                               sequencer changed ``dec_*`` during a decode,
                                                                             which it never does.
30    all      ``npu_decoder.v:144``   bit 3 of the reset value of           Every table build writes the offset (build
                                       ``g_length[11].offset`` inverted      step 11) before the first symbol.
                                       (lane 2)
105   control  ``npu_frow.v:120``      ``word != 7'd0`` stuck at 0 in        A redundant term. Once a row's first word is
                                       ``ready_stay``                        taken the row stays below ``pix_allow``,
                                                                             which only grows within a frame.
108   control  ``npu_decoder.v:490``   ``busy`` stuck at 1 in the clock      The decoder's clock gate stays open. Every
                                       enable of lane 1's decoder            register holds by its own enable, so it only
                                                                             costs power.
====  =======  ======================  ====================================  ============================================


ECO 1 testbench (run eco1-bench)
--------------------------------

Release 1.1 changes one behaviour: a BIST run clears ``STATUS.LOADED`` from
its first core cycle until the next complete load. The frozen testbench stays
as it is, and the new tests are a patch in ``eco/`` that ``make eco-source``
applies to a copy under ``build/eco/src`` together with the RTL patch.

The sign-off bench takes twelve runs at most, and release 1.0.1 already has
twelve. The patched bench therefore accepts several tests in one run, joined
by commas (``+test=mbist,eco_bist_reload``). Each test after the first starts
from both resets and a clean bench, and the watchdog adds up the tests'
budgets. Every new test follows an existing test of the same subject, which
runs first and unchanged. Each new test also runs alone with its own
``+test=NAME``.

The new tests enter and leave ``mbist`` mode without a core reset, because a
core reset alone already clears ``LOADED``. The interface's BIST sequence,
with a core reset on each side of the mode change, stays covered by
``+test=mbist``. Every BIST run is checked for ``mbist_done`` exactly 20,483
cycles after the first edge that samples ``mbist_start`` high, ``mbist_fail``
low, and both outputs low two cycles after ``mbist_start`` falls.

=========================  =============================================  ==================================================
Test                       Run                                            What it asserts
=========================  =============================================  ==================================================
``eco_bist_reload``        ``mbist,eco_bist_reload,eco_mbist_mode_only``  After a load and a good frame, a BIST run makes
                                                                          ``STATUS`` read ``LOADED`` 0 during the run and
                                                                          0x00 after it. A frame offered with ``RUN`` set is
                                                                          taken and dropped with no result word and
                                                                          ``FRAMES`` unchanged. A new load brings ``LOADED``
                                                                          back and the next frame matches the model.
``eco_mbist_mode_only``    as above                                       ``mbist_mode`` high without ``mbist_start`` leaves
                                                                          ``STATUS`` at ``LOADED`` alone, in the mode and
                                                                          after it, and the next frame matches the model.
``eco_bist_partial_load``  ``smoke,eco_bist_partial_load``                Half an image, a whole BIST run, then the other
                                                                          half without ``wld_first``. Every word is taken,
                                                                          ``STATUS`` stays 0x00 over three reads, a frame
                                                                          with ``RUN`` set is dropped, and a full load then
                                                                          gives a frame that matches the model.
``eco_bist_core_reset``    ``reset_core,eco_bist_core_reset``             ``LOADED`` 0 during a run, a core reset half way
                                                                          through it (``mbist_done`` and ``mbist_fail`` low,
                                                                          then ``STATUS``, ``CTRL`` and ``FRAMES`` 0), a new
                                                                          load and a matching frame. A second reset early in
                                                                          a run that stays in ``mbist`` mode is followed by
                                                                          a full run of the exact length.
``eco_bist_ring_reset``    ``reset_ring,eco_bist_ring_reset``             A ring reset at the run's first edge, before the
                                                                          copy can have seen ``LOADED`` fall, and another
                                                                          while ``mbist_done`` holds. The ``STATUS`` read in
                                                                          the first packet after each quiet period shows
                                                                          ``LOADED`` 0, and later reads show the core's
                                                                          value (``LOADED`` 0, then ``MBIST_DONE`` 1).
``eco_bist_busy``          ``ecc,eco_bist_busy``                          A run started with a frame in progress (``BUSY``
                                                                          1, held by ``res_ready`` low). ``LOADED`` reads 0
                                                                          and ``BUSY`` 1. Once results flow again the frame
                                                                          takes all its pixels and gives all 24 result words
                                                                          with one ``res_first``. ``BUSY`` falls within the
                                                                          bound below and before the run ends, ``FRAMES``
                                                                          counts the frame and the run still passes. ``RUN``
                                                                          is cleared, the image loaded again, and the next
                                                                          frame matches the model.
``eco_bist_last_word``     ``reset_short,eco_bist_last_word``             A load's last word taken from 4 edges before to 2
                                                                          edges after a run's first edge, in runs of one and
                                                                          of 60 cycles. The bench asserts the offset it
                                                                          made. ``STATUS`` reads 0x00 after each of the 14
                                                                          runs, and a new load gives a matching frame.
=========================  =============================================  ==================================================

In ``eco_bist_busy`` the results flow again 7,000 cycles into the run, in
March C-'s third element (r1 w0), so the decoders read all-ones words and see
filters of up to 255 nonzeros. The bound is the bench's frame budget (4 x
steps + 40 x result words + 20 x pixel words + 4,000 cycles) with every filter
at 255 nonzeros, the most that a filter entry's 8-bit count can give. For the
smoke case that is 4 x 255 x 8 + 40 x 24 + 20 x 8 + 4,000 = 13,280 cycles.
``BUSY`` read 0 after 1,131 cycles, the ring read included. Outside the bench,
the same test on seven other cases, with the results released at 1,000, 3,000,
7,000 and 15,000 cycles and with no hold at all, never hung. The longest
drain was 35,219 cycles (``sparse_fill``, released at 15,000). Released in
the third element, the drained frame sets ``ECC_DED``, because an all-ones
word reads as a double error, so the test clears the sticky bits with
``CNT_CLR`` before its last frame.

Run eco1-bench is ``signoff run signoff/raiatea_npu_eco1.toml --only
bench,coverage,mutants`` on commit 8825835 with this patch and run list::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.926 % (1352 of 1353), branches 99.484 % (578 of 581)
    PASS  mutants      all: 26 of 30 caught (86.7 %); control: 18 of 20 caught (90 %)

The mutant draw and its verdicts are the same as release 1.0.1's, mutant for
mutant, so the survivors are the six above and their reasons stand (mutant 10
now stands at ``npu_wload.v:75`` of the patched file). No mutant fell on a
line of the RTL patch. Its logic was therefore checked with faults put in by
hand, one at a time, in a copy of the patched RTL, each with the seven new
tests run alone:

========================================  ========================================================
Fault in the patched RTL                  Result
========================================  ========================================================
fetch arbiter enabled by the loaded flag  ``eco_bist_busy`` fails: ``BUSY`` still 1 13,292 cycles
alone (without the frame in progress)     after ``res_ready`` rose, so the frame hangs
last write not held off by the clear      ``eco_bist_last_word`` fails on the one-cycle run with
                                          the last word at its first edge (``STATUS`` 0x05)
load not ended by the run                 ``eco_bist_partial_load`` and ``eco_bist_last_word``
                                          fail
loaded register not cleared by the run    ``eco_bist_reload``, ``eco_bist_ring_reset``,
                                          ``eco_bist_busy`` and ``eco_bist_last_word`` fail
clear taken from ``mbist_mode`` instead   ``eco_mbist_mode_only`` fails
of the run
flag cleared one cycle late (from the     not caught
register only)
========================================  ========================================================

The last fault moves ``LOADED`` by one core cycle at the start of a run. The
ring's copy shows it only if a snapshot is taken in that cycle, and with the
engine idle, as the host contract asks, nothing else reads the flag then.
From commit 8d98d1a on, this is the design: the first version's run gate ahead
of the fetch arbiter missed setup at SS by 492 ps in mbist mode (run
eco1-trial in ``eco1.rst``), so the run clears the flag through its register.
The seven tests pass on that RTL too (``--only lock,design,bench``, 16 of 16
bench items).

Run eco1 is the whole ECO sign-off run on the ECO database of commit 8d98d1a's
patch (``eco1.rst``). Its mutant draw differs from eco1-bench's because the
patched source differs::

    PASS  mutants      all: 27 of 30 caught (90 %; 2 proved equivalent, 2 set aside); control: 18 of 20 caught (90 %)

Its survivors are 10, 24 and 27 of the all draw and 105 and 108 of the
control draw, the same mutants as above with the same reasons; mutant 30 was
set aside by rule in that draw.

The patched bench was also run once on release 1.0.1's RTL (the frozen
``rtl/``), each new test alone. Six of the seven fail, each at its first new
check:

=========================  ======  ==================================================================
Test                       Errors  First failure
=========================  ======  ==================================================================
``eco_bist_reload``        32      ``STATUS.LOADED during a BIST run: register 0x03 still reads 0x01
                                   after 40 reads``, and later 24 unexpected result words from the
                                   frame offered with ``RUN`` set
``eco_bist_partial_load``  25      ``STATUS after the rest of a load cut by a BIST run: register 0x03
                                   reads 0x01``, then 21 unexpected result words, and the run stops
                                   on ``pixel port took 1 of 8 words in 360 cycles``
``eco_bist_core_reset``    2       ``STATUS.LOADED during a BIST run: register 0x03 still reads 0x01
                                   after 40 reads``
``eco_bist_ring_reset``    8       ``STATUS after a ring reset at the start of a BIST run: register
                                   0x03 reads 0x01``
``eco_bist_busy``          5       ``STATUS after a BIST run started under a frame: register 0x03
                                   still reads 0x03 after 40 reads``
``eco_bist_last_word``     42      ``STATUS after a load's last word -4 edges from the first of a
                                   1-cycle BIST run: register 0x03 reads 0x01``, and the same for all
                                   14 runs
``eco_mbist_mode_only``    0       passes, since it checks a behaviour that the ECO keeps
=========================  ======  ==================================================================

In ``eco_bist_ring_reset`` the read in the first packet after the quiet period
passes on release 1.0.1 too, because the ring's copy reads 0 until its first
snapshot. The reads after it fail.

With the patch, ``signoff run signoff/raiatea_npu_eco1.toml --only
lock,design,bench`` (the CI step) took 39 s of wall time with ``-j 4``, and
the bench check alone 40 s. Run eco1-bench took 5 min 33 s (bench 105 s,
coverage 106 s and mutants 331 s, partly in parallel). The new tests add
about 0.6 s of simulation to the RTL runs (1.25 s against 0.62 s), so the bench time is mostly the
build. The gate-level simulation of the new tests on the ECO's netlists was
not run here.
