ECO 3: mbist_mode after a load, and pixel words with G even
===========================================================

Release 1.3 had two defects of function, and ECO 3 (``eco/eco3_rtl.patch``,
applied to ECO 2's RTL) mends both. Since the change adds logic to the feature
rows, it is laid out by a new run of the flow (``release-7.rst``) rather than
in metal.

mbist_mode right after a load
-----------------------------

After every load the sequencer reads the header and the layer descriptors for
about 20 to 25 cycles after ``LOADED`` is set. Neither ``STATUS.BUSY`` nor a
load in progress covers that read, so a host may set ``mbist_mode`` then. The
SRAM wrappers took the macros as soon as the pin was high
(``bist_sel = mbist_mode``), the descriptor reads never reached them, and the
sequencer kept whatever the macros put out. Pulsing ``mbist_mode`` for 1 to 6
cycles, 0 to 21 cycles after the last image word, with ``mbist_start`` low:

=========================  ==========================  =====================
Image                      Release 1.3, runs failing   ECO 3, runs failing
=========================  ==========================  =====================
even ``G`` (106 words)     70 of 132                   0 of 132
``narrow``                 114 of 132                  0 of 132
``order``                  92 of 132                   0 of 132
``narrow``, LANES 5        114 of 132                  0 of 132
=========================  ==========================  =====================

A failing run read ``STATUS`` 0x05 (``LOADED`` and ``ECC_DED``), or gave
wrong results, or never finished its frame. The wrappers now go to the BIST
only while a run is in progress (``bist_sel = start & (state_q != IDLE)``,
with ``start`` the registered ``mbist_start`` gated by ``mbist_mode``), so the
pin alone takes nothing, and a start falling mid-run gives the macros back at
once. The interface's "Ports" gives the one rule for the pin that follows.

``+test=eco3_mode_after_load`` loads a three-layer image again for each
delay from 0 to 110 cycles (every hold length from 1 to 6 cycles up to 32,
then 1, 2 and 5), then checks ``STATUS`` and every result word of a frame
against the reference model. Three more points pulse the pin early and late
in a frame and between two frames. On release 1.3's RTL 112 of the 435
points fail (every delay from 0 to 21, and both points inside a frame, where
a read of the weight store meets the pulse)::

    BENCH FAIL eco3_mode_after_load at 2477.225 ns: mbist_mode from edge 0 for 1 cycle after a load's last word, 10 of 30 result words differ

On ECO 3's RTL all 435 pass. The point between frames passes on both RTLs;
a copy of the testbench that also raised ``mbist_start`` at the three frame
points and at delays from 100 on failed exactly there, so the sweep's late
points and the frame points can fail.

Pixel words with G even
-----------------------

With ``G`` even, word ``g`` of a row lies in bank ``g mod 2``, so a word group
of a 3x3 layer reads that bank in every step and only the other bank is ever
free. The single pixel queue wrote its head only, so a head word for the busy
bank waited four cycles and made the sequencer skip an issue, about every
other word. One 3x3 layer (``C0`` = 16, ``G`` = 8, 120 nonzeros, one unit a
row) took 1,014 to 1,027 cycles for each unit of 960 steps.

The queue is now two queues of four words, one for each bank of the pair. The
words of a frame alternate between the banks, so each queue's address is a
counter and no entry keeps an address. A 2-bit row tag in each entry tells
when a row is complete, in row order. A head waiting for its bank skips one
issue after 8 cycles while the sequencer has no next unit that it may start,
or after 256 cycles in any case. Deeper queues were measured first: with the
256-cycle skip alone, 4, 6, 8 and 10 words a queue gave 1,056, 1,041, 1,031
and 974 cycles a unit, because the next row must be in before the next unit
starts, and a queue holds only a few words of it while its bank is read. Four
words a queue with the 8-cycle skip gave 996.

Lane rate in the bench and in cases run outside it, release 1.3 against ECO 3:

==================================  ===========  =======
Case                                Release 1.3  ECO 3
==================================  ===========  =======
``power_virus``                     97.76%       98.14%
``sparse_fill``                     92.25%       92.25%
even ``G``, 120 nonzeros            92.9%        94.5%
even ``G``, 90 nonzeros             87.4%        92.9%
even ``G``, 60 nonzeros             82.5%        85.3%
even ``G``, 40 nonzeros             74.8%        80.2%
even ``G``, side columns only       85.4%        87.6%
``G`` = 5                           94.0%        96.7%
1x1 layer on the pixels             53.5%        62.7%
two layers, even ``G``              98.7%        99.2%
==================================  ===========  =======

The rows other than the two bench tests come from cases built outside the
testbench, each of 11 units, and count the whole frame. ``+test=eco3_even_g_rate``
counts the units from output row 3 on and fails a unit over 1,010 cycles (95%).
On release 1.3's RTL::

    BENCH FAIL eco3_even_g_rate at 14813.217 ns: output row 3 took 1021 cycles for its 960 steps, more than 1010 (a lane rate under 95%)

and on ECO 3's::

    FIGURE even_g_unit_cycles_worst 1005
    FIGURE even_g_unit_cycles_mean 1005.0
    FIGURE even_g_lane_rate_pct 95.52

The mean and the rate count the units during which pixel words come in
(output rows 3 to 9); the last two rows take 960 cycles each.

Filters of fewer than about 120 nonzeros give a 64-pixel row too few free
cycles and stay below 95%, as before. Write-backs lost no issue cycle to a
bank in ``power_virus``, ``sparse_fill`` and two even-``G`` two-layer cases,
so the write buffer is unchanged. ``sparse_fill`` loses 6.5% of its cycles to
write-buffer reservations on 3-nonzero groups, as in release 1.3, which
draining any entry whose bank is free would not change.

Area
----

The queue data flops are the cost. Synthesized with the flow's settings,
``npu_frow`` grows by 190 to 203 um2 (two runs of the same logic) and the
whole netlist by 259 um2. Five, six and eight words a queue would have cost
304, 395 and 606 um2 in ``npu_frow`` alone, against about 250 um2 left under
the floorplan check's 55% utilization, so four words it is.

Checks
------

Every bench run of ECO 2's list passed on ECO 3's RTL, at LANES 3 and, with
cases made for five lanes, at LANES 5, and with assertions compiled in. New
assertions check that no queue word is read before it is written, that no
word is taken without room, and that no row is reported complete while a
queue holds one of its words. ``make reset-xcheck`` passed on ECO 3's RTL,
``verilator --lint-only -Wall`` gave no new warning, and the reference model
needed no change (its 41 tests pass).

Sign-off's mutation check on ECO 3's RTL and testbench caught 26 of 30
mutants (86.7%, at least 85%) and 17 of 20 control mutants. Of the seven
survivors of a first draw, one (the odd queue's wait counter counting while
the queue is empty) made each even-``G`` unit take 1,008 cycles instead of
1,005, and ``eco3_even_g_rate`` now holds those units to exactly 1,005 and
fails it. The other six were read, not simulated, except 106 and 110, which
were run by hand: 106 (``ready_stay`` without ``word != 0``) and 28 (a
decoder's ``entry_addr`` loaded on the wrong condition) change nothing at
the ports by the RTL's reading, 110 only keeps a decoder's clock gate open
while its flops reload their own values, 10 needs an image of fewer than two
words, 25 a code table that oversubscribes a length and 31 a reset value
that the table build always overwrites, which the specification's image
rules exclude. None of these was proved equivalent.

Four hand-made mutants of the queues were caught (room off by one, the input
register and the head left out of the row check, the address wrap). Two
survived. Taking the pop out of the next head's tag only makes
``pix_row_done`` one cycle late. Dropping the rule that a pixel word goes
before a write-back on the even bank would lose a write-back word, but no
bench test puts a pixel word and a write-back on one bank in the same cycle,
which was already so in release 1.3.
