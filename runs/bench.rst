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

Surviving mutants, each read against what it changes. None is reachable with
an input that the specification allows, so each stays listed here:

=========  ======================================================================
Survivor   Why no legal test catches it
=========  ======================================================================
10         ``npu_wload`` last-word test for an image of fewer than two words;
           the specification's images have 8 to 4,096 words.
24         ``npu_decoder`` clamp of a code-length limit; it acts only for
           oversubscribed counts, which are illegal.
27         ``npu_decoder`` start condition of ``entry_addr``; visible only if
           the sequencer changed ``dec_*`` while a decoder is busy, which it
           never does.
30         reset value of a length offset that every table build writes
           before the first symbol.
105        a redundant term of ``pix_ready``: once a row's first word is taken
           the row stays below ``pix_allow``, which only grows within a frame.
108        ``npu_decoder`` clock enable stuck on; it only costs power.
=========  ======================================================================
