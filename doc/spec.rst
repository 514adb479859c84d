Raiatea-NPU specification
=========================

Raiatea-NPU is a compressed-weight CNN engine for the logic die of a stacked
image sensor. It runs a small detection network on every frame, row by row,
with all layers fused and every weight resident in its own weight store. The
block is one flat level, ``raiatea_npu``, built in ASAP7 for a 900 MHz
``core_clk``.

Weights are loaded once at boot. For every output row of every layer, each
lane's decoder expands the compressed filter of its current output channel into
that lane's decoded-weight buffer, and the lane applies the filter to each
8-pixel word of the output row. The ``LANES`` lanes work on ``LANES`` output
channels of one layer at the same time. All channels that share the lanes are
pruned with one zero pattern, so every lane needs the same input pixels in the
same cycle and one feature-row word is broadcast to all of them. Requantized
results are written back to the feature rows as the next layer's input rows,
and the last layer's rows leave on the result stream.

``LANES`` is a parameter of the top level. It was set from the first synthesis
as described in `Size and lane count`_.


Network and frame
-----------------

A frame is ``H`` rows of ``W`` pixels in ``C0`` input channels. ``W`` is a
multiple of 8, so a row of one channel is ``G = W / 8`` words of 8 pixels.

==========================  ===============  =====================================
Quantity                    Range            Notes
==========================  ===============  =====================================
``G`` (words per row)       1 to 8           ``W`` = 8 to 64 pixels
``H`` (rows per frame)      1 to 1024
``C0`` (pixel channels)     1 to 16
layers ``L``                1 to 8
kernel ``K``                1 or 3           stride 1, zero padding at every edge
``C_in`` of a layer         1 to 256         ``C0`` for layer 1, else ``C_out`` of
                                             the layer before
``C_out`` of a layer        ``LANES`` to     a multiple of ``LANES``
                            256
nonzeros per filter         0 to 192
image size                  8 to 4096 words
==========================  ===============  =====================================

Every layer keeps the frame's ``W`` and ``H``. The engine has no spatial
downsampling.

An image must keep these rules, and the reference model rejects one that
doesn't. Reserved bits are zero (including bits [31:30] of the two count
words). ``shift`` is at most 23. A layer table lies in words ``2 + 2L`` to
``N - 1``, and every filter stream ends within the ``N`` words. A table has at
most 16 codes and its counts never oversubscribe a length. Zeros after a
filter's last nonzero are not coded, and a gap of exactly 15 positions is an
escape followed by ``r = 0``.

Arithmetic
~~~~~~~~~~

Pixels, activations and weights are INT8 (two's complement). Pixel ``x`` of a
word sits in bits ``[8j+7:8j]`` with ``j = x mod 8``, so pixel 0 is the low
byte.

For output channel ``o`` of a layer, at output pixel ``(y, x)``, the
accumulator starts at the channel's 24-bit bias and takes one product per
nonzero weight, in stream order::

    acc = sat24(acc + a(c, y + ky - p, x + kx - p) * w)

Here ``p = (K - 1) / 2``, ``a`` is the input activation of channel ``c`` (zero
outside the frame) and ``sat24`` clamps to [-2^23, 2^23 - 1] after every
addition. The result is then requantized with the layer's ``shift`` (0 to 23)
and ``relu`` flag::

    v   = acc                                   if shift = 0
    v   = (acc + 2^(shift-1)) >> shift          otherwise (arithmetic, 25 bits)
    out = clamp(v, -128, 127)
    out = max(out, 0)                           if relu

A filter with no nonzero weight (a fully pruned channel group) is run as one
step with weight 0, so its output is the requantized bias.


Weight image
------------

The weight store holds 4096 words of 32 data bits, each kept with 7 SECDED
check bits. The image is loaded from word 0 upwards over the weight-load port.
Word ``n`` lives in weight-store bank ``n mod 2`` at address ``n >> 1``.

Header
~~~~~~

======  ========  ==========================================================
Word    Bits      Field
======  ========  ==========================================================
0       [12:0]    ``N``, the number of words in the image, header included
0       [15:13]   ``L - 1``
0       [18:16]   ``G - 1``
0       [28:19]   ``H - 1``
0       [31:29]   zero
1       [3:0]     ``C0 - 1``
1       [31:4]    zero
======  ========  ==========================================================

Layer descriptors
~~~~~~~~~~~~~~~~~

Layer ``l`` (1 to ``L``) has two descriptor words, ``D0`` at ``2l`` and
``D1`` at ``2l + 1``.

======  ========  ==========================================================
Word    Bits      Field
======  ========  ==========================================================
D0      [0]       ``K3``: 1 for a 3x3 kernel, 0 for 1x1
D0      [1]       ``relu``
D0      [6:2]     ``shift``
D0      [7]       ``pair``: the bank pair of this layer's input rows (0 is
                  banks 0 and 1, 1 is banks 2 and 3)
D0      [15:8]    ``base``: first address of the input rows in both banks
                  of the pair
D0      [23:16]   ``C_in - 1``
D0      [31:24]   ``C_out - 1``
D1      [11:0]    ``T``, the word address of the layer's table
D1      [31:12]   zero
======  ========  ==========================================================

Layer table
~~~~~~~~~~~

=============  ========================================================
Words          Contents
=============  ========================================================
``T`` to       the codebook: entry ``e`` (0 to 15) is the INT8 in bits
``T+3``        ``[8(e mod 4)+7 : 8(e mod 4)]`` of word ``T + e/4``
``T+4``        code-length counts for lengths 1 to 6: the count of
               length ``n`` is in bits ``[5(n-1)+4 : 5(n-1)]``
``T+5``        counts for lengths 7 to 12, length ``n`` in bits
               ``[5(n-7)+4 : 5(n-7)]``
``T+6+f``      filter entry of output channel ``f``: bits ``[16:0]``
               hold the filter's start bit address, ``[24:17]`` its
               nonzero count, ``[31:25]`` are zero
=============  ========================================================

The codebook is stored in canonical order: entries with shorter codes come
first, and the code of rank ``q`` belongs to entry ``q``. Codes are assigned
in the usual canonical way. With ``code = 0`` and ``index = 0``, for each
length ``n`` from 1 to 12 the codes of length ``n`` are ``code`` to
``code + count(n) - 1``, for entries ``index`` to ``index + count(n) - 1``,
after which ``code = (code + count(n)) << 1`` and ``index += count(n)``. A
code is at most 12 bits. A layer with a single codebook entry uses one code of
length 1 (``0``).

Filter stream
~~~~~~~~~~~~~

Bit ``a`` of the image is bit ``31 - (a mod 32)`` of word ``a / 32``, so each
word is read from its most significant bit. A filter's stream starts at its
bit address with the 24-bit bias, most significant bit first. Symbols follow
until the filter's nonzero count is reached. Each symbol begins with a 4-bit
zero-run field ``r``:

* ``r`` = 0 to 14: the position advances by ``r``, a nonzero weight sits at
  the position, its Huffman code follows, and the position then advances by 1.
* ``r`` = 15 is an escape: the position advances by 15 and no code follows.

The position starts at 0. Position ``q`` stands for input channel
``c = q / K^2``, kernel row ``ky = (q / K) mod K`` and kernel column
``kx = q mod K``. Every nonzero lies below ``C_in * K^2``. Codes and fields
are written most significant bit first. A symbol is at most 16 bits.

The filters of channels ``j*LANES`` to ``j*LANES + LANES - 1`` (channel group
``j``) have the same zero pattern and the same nonzero count. Their weights
and codes differ.


Feature rows
------------

The feature rows are four banks of 256 words of 64 bits. The input rows of
layer ``l`` (the pixels for layer 1, else layer ``l-1``'s output) live in the
layer's bank pair from its ``base`` address, in ``K + 1`` row slots for each
input channel. Input row ``r`` uses slot ``s = r mod (K + 1)``. Word ``g`` of
channel ``c`` in slot ``s`` has index ``i = (s * C_in + c) * G + g`` and is
stored in bank ``2*pair + (i mod 2)`` at address ``base + i / 2``. Words that
are neighbours in a row therefore sit in the two different banks of the pair,
and one-word rows alternate between the banks by channel.

Capacity
~~~~~~~~

A layer's rows take ``N_l = (K + 1) * C_in * G`` words, split between the two
banks of its pair, with ``ceil(N_l / 2)`` words in the larger share. Each
layer must satisfy ``base + ceil(N_l / 2) <= 256``, and the address ranges
``[base, base + ceil(N_l / 2))`` of layers that share a pair must not overlap.
So every bank holds at most 256 words and the whole network at most 1,024.
The image generator rejects a network that breaks the rule, and the reference
model checks it for every image that it reads.

For example, with ``G = 8`` a 3x3 layer of 16 input channels takes
4 x 16 x 8 = 512 words, exactly one pair. A 3x3 layer of 20 input channels
(640 words) does not fit, even though the total with a one-channel first layer
is only 672 words.


Sequencing
----------

The work of a layer is split into units. A unit is one output row ``y`` of one
channel group ``j``. For each word ``g`` of the row, and each nonzero ``k``
of the filter in stream order, the engine makes one step, in which every lane
applies one weight to eight pixels. A unit therefore takes
``G * max(nnz, 1)`` steps. A row of layer ``l`` is the units ``j = 0`` to
``C_out / LANES - 1`` in order.

Rows are started by these rules.

* Order. Output row ``y`` of layer ``l`` starts only when every input row
  that it reads is complete: rows up to ``min(y + p, H - 1)`` of the layer
  before (or of the pixels).
* Slot. It also needs its destination slot: unless ``l`` is the last layer,
  the row that held slot ``y mod (K' + 1)`` of layer ``l + 1`` before must
  no longer be needed. With ``K'`` and ``p'`` of layer ``l + 1`` this is
  ``done(l + 1) >= y - K' + p'``, where ``done`` counts a layer's complete
  output rows in the frame. The same rule with layer 1 decides when pixel
  row ``y`` may enter.
* Priority. Of the rows that may start, the deepest layer's goes first.
* Frame. The pixels of the next frame enter only once every layer has
  finished the current frame.

A row is complete when all its words are written to the feature-row banks,
or, for the last layer, taken into the result buffer.

The next unit is chosen when the current one starts to issue, so that the
decoders can expand it into the other half of each decoded-weight buffer.
Within a row the next unit is simply the next group.

Drain
~~~~~

Pixel words wait in two pixel queues of four words, one for each bank of
layer 1's pair, and write-backs wait in the write buffer. A word enters its
bank in a cycle in which that bank is not read, and a pixel word goes before a
write-back. The index ``i`` of the words of a frame rises by one a word, and
the ``K + 1`` slots hold an even number of words, so the words alternate
between the banks and each queue simply counts its addresses up from
``base``. Both queue heads can be written in the same cycle. A pixel row is
complete once its last word has been taken and no word of it is left in the
queues, and rows complete in order.

The write buffer accepts one word from every lane in the same cycle. Before
issuing the last weight of a word group, the sequencer reserves an entry for
each lane, in the write buffer or, for the last layer, in the result buffer,
and it stalls while none is free. Results already inside the lane pipeline are
never held back, so no buffer entry is ever overwritten.

A pixel word at the head of its queue makes the sequencer skip one issue
cycle, so that both banks are free, after it has waited 8 cycles while the
sequencer has no next unit that it may start, or after 256 cycles in any
case, and only once for each word. A word group reads one bank for at most 192
steps, so a word that only waits for its group to end costs no issue cycle,
while a row that the next unit needs is not held up for long.

Consecutive layers must use different bank pairs, so the write-backs of a
running layer never meet its own reads. The pixel writes to layer 1's pair
meet the reads of layers that read that pair. A 3x3 layer reads one bank only
for its centre-column weights, and a 1x1 layer reads one bank for a whole word
group when ``G`` is even, so those cycles carry the writes.

The drain budget follows from this. A pixel row of layer 1 is ``C0 * G``
words, half of them for each bank. With ``G`` even, word ``g`` of every
channel lies in bank ``g mod 2``, so a word group of a 3x3 layer reads that
bank in every step (the centre column alone, the side columns with the
neighbouring word), and only the other bank is free, in about a third of the
steps. A unit of ``G * nnz`` steps thus offers each bank about
``G * nnz / 6`` free cycles, in the word groups of the other parity. In the
power virus (``C0`` = 16, ``G`` = 8, 144 nonzeros) that is about 192 free
cycles for each bank against the 64 words of a row that go to it. The words
for the bank being read wait in their queue while the other queue drains, so
without skips only about eight words enter in a word group. When one unit is
a whole row, the next row must be in before the next unit can start, so its
last words come in through the skips: a 3x3 layer with ``C0`` = 16, ``G`` = 8
and 120 nonzeros, one unit a row, takes 1,005 cycles for each unit during
which a pixel row enters, a lane rate of 95.5% (``+test=eco3_even_g_rate``). With ``G``
odd the words of a channel alternate, and the reads of a word group are
spread over both banks. A 1x1 layer with even ``G`` leaves the other bank free
in every step. With ``G`` = 1 the words of a row alternate between the banks
by channel, so a 1x1 layer leaves a bank free whenever two successive
nonzeros are in channels of the same parity. Filters of fewer than about 120
nonzeros give too few free cycles for a 64-pixel row, and stay below 95%.

Write-backs into the other pair meet reads only when the next layer already
reads complete rows of that pair, and its idle bank cycles carry them in the
same way. In the power virus and ``+test=sparse_fill`` no issue cycle is lost
while a write-back waits for its bank.


Pipeline and cycle budgets
--------------------------

The clock period is 1.111 ns. The activation path is counted from the cycle in
which the sequencer's feature-row address register changes (cycle 0).

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      feature-row address register, beside the banks
1      both banks of the pair capture the address
2      read data, pixel align and zero padding, register beside the banks
3      broadcast repeater registers, north and south of the keep-out
4      each lane's operand register
5      spare, used only where a lane is too far from its repeater
=====  ===================================================================

The weight for the same step is read from the lane's decoded-weight buffer
ahead of the activation and delayed in the lane so that the two meet. The
multiply and the saturating accumulate are separate stages. The decoder's
symbol loop closes in one cycle.


Ports
-----

Every data and handshake port is registered at the block boundary. A transfer
happens on a rising edge of the port's clock at which valid and ready are both
high.

===================  =====  ======  ==========================================
Port                 Dir    Width   Description
===================  =====  ======  ==========================================
``core_clk``         in     1       core clock, 1.111 ns
``core_rst_n``       in     1       core reset, asserted low, asynchronous
``ring_clk``         in     1       ring clock, 10 ns, asynchronous to core
``ring_rst_n``       in     1       ring reset, asserted low, asynchronous
``pix_data``         in     64      eight pixels, pixel 0 in the low byte
``pix_first``        in     1       first word of a frame
``pix_valid``        in     1
``pix_ready``        out    1
``wld_data``         in     32      weight image word
``wld_first``        in     1       word 0 of an image
``wld_valid``        in     1
``wld_ready``        out    1
``res_data``         out    64      eight result pixels
``res_first``        out    1       first result word of a frame
``res_valid``        out    1
``res_ready``        in     1
``ring_in_data``     in     8       ring byte in (``ring_clk``)
``ring_in_valid``    in     1
``ring_out_data``    out    8       ring byte out (``ring_clk``)
``ring_out_valid``   out    1
``test_mode``        in     1       scan test: reset synchronizers bypassed,
                                    clock gates open
``scan_enable``      in     1       scan shift
``scan_in``          in     8       scan chain inputs
``scan_out``         out    8       scan chain outputs
``mbist_mode``       in     1       memory BIST mode
``mbist_start``      in     1       starts the BIST run (``core_clk``)
``mbist_done``       out    1       BIST run finished
``mbist_fail``       out    1       BIST found a mismatch
===================  =====  ======  ==========================================

The budgets outside the block, counted from the mean clock arrival at the
block's registers, are 445 ps for the pixel port, 500 ps for the weight-load
port and 610 ps for the result port, both ways, and 4 ns for the ring. The test
ports (``scan_in``, ``scan_out``, ``mbist_start``, ``mbist_done`` and
``mbist_fail``) take 40% of their clock's period (444 ps on ``core_clk`` in
``func`` and ``mbist``, 4 ns in ``scan_shift`` and for chain 7 on
``ring_clk``). The data ports keep their budgets in ``scan_shift``. Drivers are
``BUFx4_ASAP7_75t_R`` and loads 10 fF.

Pixels arrive row by row. Within a row come the ``C0`` channels in order, each
as ``G`` words. The first word of a frame carries ``pix_first``. After a core
reset, or while no image is loaded, words are taken and dropped until a word
with ``pix_first`` arrives once the engine is loaded and running. A
``pix_first`` on any other word of a frame is ignored and sets
``STATUS.FRAME_ERR``.

The weight image arrives as ``N`` words from word 0, which carries
``wld_first``. Words before a ``wld_first`` are taken and dropped. A word with
``wld_first`` always starts a new load and clears ``STATUS.LOADED``. The image
is loaded when its ``N``-th word has been written, and further words are
dropped until the next ``wld_first``. ``wld_ready`` is low while ``RUN`` is
set or a frame is in progress, so a load never meets a frame. To load a new
image, the pixel source stops after a frame's last word, and the host then
clears ``RUN`` and waits for ``STATUS.BUSY`` to fall. A frame paused by
``RUN`` keeps ``BUSY`` at 1 until ``RUN`` is set again or a core reset ends
it.

Results leave in the order in which they are made: for each row ``y`` of the
last layer, for each channel group ``j``, for each word ``g``, for each lane
``i`` from 0, the word of channel ``j*LANES + i``. The first word of each frame
carries ``res_first``.


Register ring
-------------

The block is one node of a daisy-chained register ring on ``ring_clk``. A
packet is three bytes on consecutive cycles with ``ring_in_valid`` high:

======  ===========================================================
Byte    Contents
======  ===========================================================
0       bit 7 ``done``, bit 6 ``write``, bits [5:0] ``hop``
1       register address
2       data (write data, or the read value on the way back)
======  ===========================================================

Each byte leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives. A
packet with ``done`` set, or with ``hop`` other than 0, is passed on with
``hop`` less one (when ``done`` is clear). A packet with ``done`` clear and
``hop`` equal to 0 is for this node: it is executed and passed on with
``done`` set, and for a read its data byte is replaced by the register value.
Two write packets to this node must start at least eight ``ring_clk`` cycles
apart. A write that arrives while the previous one is still crossing to the
core is dropped and sets ``WDROP``.

========  ============  ======  ===============================================
Address   Name          Access  Bits
========  ============  ======  ===============================================
0x00      ``ID``        RO      0x52
0x01      ``CONFIG``    RO      [3:0] ``LANES``, [7:4] metal revision
0x02      ``CTRL``      RW      [0] ``RUN``, [1] ``ECC_INJ1``, [2] ``ECC_INJ2``,
                                [3] ``CNT_CLR`` (acts once, reads 0)
0x03      ``STATUS``    RO      [0] ``LOADED``, [1] ``BUSY``, [2] ``ECC_DED``,
                                [3] ``FRAME_ERR``, [4] ``MBIST_DONE``,
                                [5] ``MBIST_FAIL``, [6] ``WDROP``
0x04      ``ECC_CNT``   RO      corrected single-bit errors, saturating at 255
0x05      ``FRAMES``    RO      completed frames, modulo 256
========  ============  ======  ===============================================

``CTRL`` lives in the core domain. A write crosses to the core by a toggle
handshake with held data. Reads are answered from a copy of ``CTRL``,
``STATUS``, ``ECC_CNT`` and ``FRAMES`` that the core sends to the ring domain
over and over. ``WDROP`` lives in the ring domain. Other addresses read as 0,
and writes to them or to read-only registers are ignored.

``RUN`` lets pixels enter. ``ECC_INJ1`` flips data bit 0, and ``ECC_INJ2``
data bits 0 and 1, of every word that the load port stores, after the check
bits are computed. ``CNT_CLR`` clears the counters and sticky bits as given
below. A corrected word is
used as corrected. A word with a double error is used as read and sets
``ECC_DED``. Words at or above ``N`` are never written by a load, so a
decoder's prefetch may read them. Their check results are ignored, and they
neither count nor set ``ECC_DED``.

``CNT_CLR`` (from release 1.3, ECO 2). A ``CTRL`` write with bit 3 set
clears ``ECC_CNT``, ``FRAMES``, ``ECC_DED`` and ``FRAME_ERR`` once, in the
core cycle after the write reaches the core, and ``CTRL`` bit 3 reads 0.
Bits 0 to 2 take the written value in the same write, as before. An event in
the clear's cycle is kept: a corrected word leaves ``ECC_CNT`` at 1, a frame
end leaves ``FRAMES`` at 1, and a double error or a ``pix_first`` inside a
frame leaves its sticky bit set. In every other cycle each event counts or
sets its bit, so no event is lost. A write with bit 3 clear clears nothing,
and the two-write sequence of earlier releases (bit 3 written to 1, then to
0) still works: it clears once, at the first write, and events between the
two writes are counted.

``WDROP`` is cleared at the ring node, in the ``ring_clk`` cycle in which the
crossing takes a ``CTRL`` write with bit 3 set. A ``CTRL`` write with bit 3
set that arrives while the crossing is busy is dropped like any other write:
it sets ``WDROP`` and clears nothing, so ``WDROP`` read as 1 after a clear
tells software to write ``CNT_CLR`` again. A clear write that the crossing
has taken is lost if a reset of either domain comes before it reaches the
core (see the interface's reset tables): a core reset clears the core's
counters anyway, and after a ring reset software writes ``CNT_CLR`` again.

Releases up to 1.2 held the counters, the core's sticky bits and ``WDROP`` at
0 for as long as bit 3 was 1, so that an event between the host's two writes
(at least eight ``ring_clk`` cycles and both crossings, well over a hundred
core cycles) was neither counted nor recorded. ECO 2 changes that in metal
alone (see `Spare cells`_).

``CONFIG[7:4]`` reads the metal revision: 0 in every release up to 1.2, and 1
from release 1.3. ``ID`` stays 0x52.


Clocks, resets and modes
------------------------

=============  ===========================================  ===============
Clock          Period                                       Domain
=============  ===========================================  ===============
``core_clk``   1.111 ns in ``func`` and ``mbist``,           all but the ring
               10 ns in ``scan_shift``
``ring_clk``   10 ns, asynchronous to ``core_clk``           ring node
=============  ===========================================  ===============

Each domain has its own reset input. It is asserted asynchronously and
released through a two-flop synchronizer inside the block. All other flops
reset synchronously, because the kit's scan flops have no asynchronous reset.
A reset must last at least two cycles of its own clock. Every clock gate is
enabled while its domain is in reset. In ``test_mode`` the synchronizers are
bypassed from the reset pins.

The ready and valid outputs (``pix_ready``, ``wld_ready``, ``res_valid``,
``ring_out_valid``) are forced low by the asynchronously asserted internal
reset after their boundary register, so no transfer completes at the first
edge of a reset.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``core_rst_n``     The core stops at once. The loaded image, the frame in
                   progress, ``CTRL``, the status bits and the counters are
                   lost, and the image must be loaded again. The ring node goes
                   on passing packets. Reads return the old copy until the
                   core, once out of reset, sends the reset values. A write in
                   flight to the core is dropped.
``ring_rst_n``     The ring node and its copy of the core registers are reset,
                   and ``WDROP`` is cleared. A packet in the node is lost. The
                   core goes on with its frame and keeps ``CTRL``. A write in
                   flight to the core is dropped, and no old write is ever
                   applied again.
=================  ===========================================================

The ring has no ready. After ``ring_rst_n`` rises the node takes no byte for
three ``ring_clk`` cycles (the quiet period). A packet that starts on the
fourth edge or later is handled. The ring master must not send a packet that
starts inside the quiet period and ends after it, because its later bytes
would be taken as a new packet.

The crossings use two-flop synchronizers for single bits and a toggle
handshake with held data for words. A reset of either domain reaches the other
end of every handshake: it is captured asynchronously there, and the near end
is held in reset until the far end shows that it has been cleared. A transfer
in flight is therefore dropped, and never replayed or invented, even for the
shortest legal reset at any phase of the other clock.

===============  ==============================================================
Mode             Settings
===============  ==============================================================
``func``         ``test_mode`` 0, ``scan_enable`` 0, ``mbist_mode`` 0
``scan_shift``   ``test_mode`` 1, ``scan_enable`` 1, ``mbist_mode`` 0,
                 ``core_clk`` at 10 ns
``mbist``        ``test_mode`` 0, ``scan_enable`` 0, ``mbist_mode`` 1
===============  ==============================================================

Clocks, raw resets and the static controls ``test_mode``, ``scan_enable`` and
``mbist_mode`` go from their pins through buffers only.

Memory BIST
~~~~~~~~~~~

A BIST run is a March C- test over all nine SRAMs (``6 + LANES``) at once,
each through the BIST multiplexer in its wrapper. It starts in the first core
cycle in which the BIST controller sees ``mbist_start`` high with
``mbist_mode`` high, after a rising ``mbist_start`` or at the end of a core
reset through which both were held high. When it ends, ``mbist_done`` rises
and ``mbist_fail`` shows whether any read mismatched. Both hold until
``mbist_start`` falls. The wrappers give the macros to the BIST only while a
run is in progress, so ``mbist_mode`` alone changes no SRAM access, and the
functional ports are idle during a run.

A BIST run overwrites every SRAM, the weight store included, so it clears the
image. The run's first core cycle is the first in which the BIST controller
sees ``mbist_start`` high with ``mbist_mode`` high. The loaded flag falls at
the end of that cycle, before the run's first SRAM access, and
``STATUS.LOADED`` reads 0 from then until the next complete load. Every unit
that reads the flag (the decoders, the sequencer, the feature rows and the
fetch arbiter) sees it fall as when a ``wld_first`` word is taken. The flag is
cleared through its register alone, because the run signal comes from
registers on the BIST clock and an extra gate on it ahead of the fetch
arbiter missed setup at SS by 492 ps in run eco1-trial. A load in
progress when the run starts is ended, and its later words are taken and
dropped until the next ``wld_first``, as after a core reset. The clear lasts
until ``mbist_start`` falls, so the image is loaded after that. If the last
word of a load is taken, or its last write happens, in a cycle in which the
clear is active, the clear wins and ``LOADED`` stays 0. Setting
``mbist_mode`` without starting a run leaves ``LOADED`` as it is. The ring
reads the new value through its usual copy of ``STATUS``, so no crossing is
added. In release 1.0.1 a run leaves ``STATUS.LOADED`` as it was, so it can
still read 1 although every SRAM has been overwritten.

A load cannot start during a frame, so a BIST run is the only event that can
clear the flag under a frame in progress. Before a run, as before a load, the
pixel source stops after a frame's last word, and the host then clears ``RUN``
and waits for ``STATUS.BUSY`` to fall. If a run
starts while ``BUSY`` is 1, the fetch arbiter goes on serving the frame until
it ends. The frame then drains on whatever the run left in the store (March C-
ends with every word 0), its results are meaningless, ``BUSY`` falls, and the
image must be loaded again. The block does not hang in this case.

Scan
~~~~

Full scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chains 0 to 6 are on ``core_clk`` and chain 7 is on ``ring_clk``. The scan
ports stand in the RTL, with ``scan_out`` driven low, and the chains are
stitched after placement. Once the clock tree is built, each chain is
reordered so that neighbours share a clock leaf wherever they can. A shift
path between two leaves sees their skew (up to about 90 ps between a gated
lane register and an ungated one), while within a leaf it sees almost none.
A chain keeps its flops and its last flop, so no chain ends on a
synchronizer's first stage.


Floorplan
---------

The two weight-store banks (20.33 x 166.6 um) stand upright and span the
core's height. The kit's abstract would allow them turned by 90 degrees, but
then no signal pin can be reached: each pin is a 24 x 24 nm square on M4 at the
macro's edge, the obstruction covers the rest of the macro on M1 to M4, and
every M4 shape that may touch the pin is at least 44 nm wide (M4.W.5), so it
would enter the obstruction. Upright, the pins are reached along M4 from
outside the macro. Runs route-1 and route-3 show the fault (DRT-0073 on the
turned banks).

The core height ``H`` is therefore the bank height rounded up to whole row
pairs (0.54 um), 166.86 um. The width gives 54% utilization, where
utilization is the area of the standard cells (taps included, fill and decap
left out) and the macros over the core less the TSV keep-out, a square of side
``H / 3``::

    W = ((cell area + macro area) / 0.54 + H^2 / 9) / H

The outline was fixed at RTL freeze from the routed run route-3, which
measured 9,886 um2 of standard cells (taps, fill and decap aside). With
9,900 um2 and 10,426 um2 of macros, ``W`` is 244.134 um on the site grid, so
the core is 244.134 x 166.86 um (1.46:1) and the die, one row height larger on
every side, 244.674 x 167.40 um (40,958 um2). A 2:1 outline and 54% cannot
both be kept with upright banks, since a 2:1 core of this height would hold
the same cells at about 39%. The utilization is kept.

The keep-out is centred a third of the die width from the west edge and at
half height (x 53.62 to 109.51 um, y 55.62 to 111.78 um). It carries a
placement blockage and routing blockages on M1 to M9, and the grid leaves it
out. The macros are placed from the data flow:

* The four feature-row banks stand as two pairs, banks 0 and 1 south of the
  keep-out and banks 2 and 3 north of it, each pair flush with the core's edge
  and facing itself across an 18 um channel.
* The weight-store banks stand east of the lanes, mirrored so that their pins
  face each other across the 24 um fetch channel. An 18 um result strip lies
  between the east bank and the core's east edge.
* The decoded-weight buffers stand in one column against the west
  weight-store bank, lane 0 in the north third of the core and lane 2 in the
  south third, with their pins facing the lanes.
* Every macro's pins face at least 5 um of free core, room for about five
  hold buffers per input, and channels of 18 um or more leave rows long
  enough for a tap cell.

Pixel and weight-load pins are on the west edge, result pins on the east, and
clocks, resets, ring and test pins on the south edge west of the south
feature-row pair. Signals route on M2 to M7, and M8 and M9 carry only the
supply.

The supply grid has M1 and M2 rails, M5 and M6 straps over the logic and the
macros, and a mesh on M7 to M9 under the bumps. The package's bumps stand at a
50 um pitch, VDD and VSS in a checkerboard, each landing a 20 um square
centred on its bump. Every landing spans two M9 straps of its own net and two
of the other, so it joins only its own net's two straps, through vias from the
kit's Pad layer above M9; a solid square on M9 would short the rails. The
array's offset from the die's south-west corner is (27.5, 33.7) um. The
middle of its three rows lies at the keep-out's half height, and the position
at (77.5, 83.7) um falls inside the keep-out and is left out. The landings
next to it are 8.0 um or more from the keep-out, and every landing lies at
least 7.1 um inside the die, so 14 bumps feed the block. The M9 straps are
placed so that every landing covers two straps of its own net.

The clock tree comes from the flow's tree builder, with clock wires
estimated on M5. Its root buffer stands east of the keep-out, near the middle
of the die. Below the root, each tree buffer is moved to the centroid
of its loads, deepest level first: the keep-out is a placement blockage in
the west half, and the builder's branch points there were otherwise
legalized to its east edge, far from the registers they drive. A buffer
whose centroid falls in the keep-out goes beside whichever edge gives the
shortest path round the keep-out from its driver to its farthest load. The SRAM
clock pins are taken off before the tree is built. Each then gets a leaf
buffer of its own beside the pin, driven from the tree net that drives the
leaf buffer of the register nearest the pin, so that the SRAMs see the
registers' insertion delay and no register's leaf net is stretched to reach
a macro.

At most 28% of the standard cells may be SLVT. The flow maps with LVT first,
so flops and clock buffers are LVT, and takes SLVT only where the speed is
needed.



Spare cells
~~~~~~~~~~~

From release 1.2 the routed block carries clusters of spare cells, so that a
later fix can be made in metal alone. Most fixes that this design is likely
to need are in control logic (fetch arbiter, weight load, sequencer, register
ring, BIST), where a wrong condition, a missing qualifier or a missing state
bit is mended with a few gates. Release 1.1's own change is the measure: in
spare terms it took six inverters, six NAND2 gates and a buffer, in three
places, with a register's output as the run signal. A cluster therefore holds
the following, every cell RVT and every input held low by the cluster's own
tie cell.

=========  ========================  =====  =========================================
Cell       Master                    Count  Typical use
=========  ========================  =====  =========================================
INV        ``INVx1_ASAP7_75t_R``     2      polarity, since the flops have QN only
NAND2      ``NAND2x1_ASAP7_75t_R``   2      an added qualifier (AND with an INV)
NOR2       ``NOR2x1_ASAP7_75t_R``    2      the same on active-low terms
AOI21      ``AOI21x1_ASAP7_75t_R``   1      a term added to an enable or select
OAI21      ``OAI21x1_ASAP7_75t_R``   1      the same, other polarity
XOR2       ``XOR2x1_ASAP7_75t_R``    1      a compare or toggle bit (ring, BIST)
BUF        ``BUFx2_ASAP7_75t_R``     1      a hold fix or a split load
DFF        ``DFFHQNx1_ASAP7_75t_R``  2      a sticky flag or a strobe delayed a cycle
TIELO      ``TIELOx1_ASAP7_75t_R``   1      holds every spare input of the cluster
=========  ========================  =====  =========================================

A cluster has 13 cells, 5.72 um of row, 1.55 um2. Spare flops have no scan
pins and stay outside the chains, and their clock pins are tied like their
data pins. Sign-off's check for unconstrained endpoints passed with the
clocks tied (a probe on the placed database), so they are not hung on the
clock tree, which stays exactly as it was.

Clusters stand on a 20 um grid over the core, starting 10 um in from its
south-west corner. A site needs 3 um either side and 1 um above and below
clear of the macros and the keep-out (each with 1 um added), and of the 5 um
in front of every macro's pin edge. These strips are the pin-access and hold
buffer room of the weight-store fetch channel, the feature-row channels and
the decoded-weight buffers, so the broadcast and fetch wiring starts in free
core. A grid point that is not clear moves to the nearest clear point within
10 um, or is dropped when it lies in a macro or the keep-out. Where control
logic is placed the grid is denser: the point between four grid points gets a
site when its 20 um square holds 25 or more named cells of the control units.
Every control unit gets a site inside its placed region (the box of the middle
90% of its named cells in x and in y), and any cell still more than 20 um
from a site gets one of its own. These distances are Manhattan, from a
cell's centre to the site. The target of 25 um is measured from a logic cell's
centre to the farthest cell of its nearest complete cluster, so that a whole
cluster lies within it, and the 5 um left over covers the spread of a cluster
over its fill runs.

The plan (``make spares-plan`` on release 1.1's database) gives:

=================================  =====================================
Item                               Figure
=================================  =====================================
sites on the grid                  42, and 31 moved clear of a macro edge
grid points dropped                23
sites for control logic            20
sites for unit regions             2 (``u_ring``, ``u_mbist``)
sites for uncovered cells          10, at the die's edges
clusters                           105
cells added                        1,365 (162.3 um2)
farthest logic cell from a site    19.9 um
utilization                        53.8% before, 54.2% after
=================================  =====================================

Utilization is taken as in the floorplan check (standard cells, taps and
macros over the core less the keep-out), whose bound is the 54% target plus
one point. A cluster's cells go, widest first, into the fill runs nearest its
site, within 10 um along the rows and 3 um across them, abutted and centred
on the site where a run allows. Only those runs lose their fill, and the gaps
left over are filled again. No start cell moves, and only the 105 tie nets
are routed. The router also takes up nets beside them: ECO 1 took up 31 beside
the 21 that it changed, about 1.5 each, and a tie net has 23 pins against
three or four. Sign-off's goals are therefore set from the plan before the
first run, at 1,365 cells added, no cell moved and 420 nets rerouted (the 105
tie nets and three neighbours each).

A metal-only change may use the signal layers M1 to M7 and the vias V1 to V6.
Every cell and its place, taps and fill, V7, M8, V8 and M9 and the supply
grid stay as they are. A spare input leaves its tie by cutting its branch of
the tie net and wiring the pin to the fix's net, while the inputs that the fix
does not use stay tied. A spare flop gets its clock the same way, from the
leaf net of the nearest register. The extra clock pin (about 0.5 fF) moves
that leaf's arrival by a picosecond or two, which the fix's own sign-off
must show. A spare cell counts as used once any of its inputs leaves the tie
net or its output drives a net, and a cluster with a used cell no longer
counts as complete for the 25 um target.

Release 1.2 (run release-5) met the plan. It added the 1,365 cells with no
start cell moved, and the router took up 238 nets beside the 105 tie nets, so
343 were rerouted. The utilization is 54.2%, and the farthest logic cell lies
22.87 um from a whole cluster (to the farthest cell of its nearest cluster).
The plan's 19.9 um is to a site and the picture's 20.7 um (in the record of
run spares) to a cluster centre, so the three figures differ by the spread of
a cluster around its site. Each control unit's region holds between 1
(``u_ring``, ``u_mbist``) and 18 (``u_seq``) clusters. Timing moved by less
than a picosecond (setup +25.6 ps at SS, hold +5.37 ps at FF).

ECO 2 (release 1.3) is the first change made with the spares. Its plan
(``make eco2-plan`` on release 1.2's database) maps each part of the change
onto the nearest cluster that still holds the cells it needs, the core's
parts first, since they run at ``core_clk``. Distances are from the cluster's
centre to the cell that the part joins.

==============================  =======  ========  ======================================
Part                            Cluster  Distance  Spare cells
==============================  =======  ========  ======================================
``ctrl_q[3]`` hold term tied    010      3.2 um    tie net only
clear and core reset            010      3.1 um    NAND2
``ECC_DED`` event kept          010      5.1 um    INV, OAI21
``FRAME_ERR`` event kept        010      5.2 um    2 NOR2, INV
``FRAMES[0]`` event kept        009      13.5 um   2 NOR2, INV
``ECC_CNT[0]`` event kept       009      9.0 um    INV, OAI21
``CONFIG[4]`` at address 1      001      18.6 um   NOR2, NAND2, INV, OAI21
``WDROP`` clear                 001      20.0 um   NAND2, NOR2, INV
``CTRL`` bit 3 reads 0          010      5.2 um    AOI21 (inputs tied, output 1)
==============================  =======  ========  ======================================

That is 19 spare cells and no spare flop. The nets whose pins change are the
only ones routed: 19 new nets, 18 nets of the logic that gain or lose a pin,
the core reset net and the tie nets of the three clusters, 41 in all, none of
them a clock net. Sign-off's goals are set from the plan: no cell added,
removed, resized or moved, and 41 nets rerouted.

The stage (``make eco2``, ``flow/eco2.tcl``) finds every cell and net of the
change by query on the database, from register names and the gates that
drive their D pins, and fails if a gate is not of the expected kind. Each
used spare input leaves its tie net and takes the net the part needs, and a
register's D pin moves to the spare gate's output, so the replaced gate
stays in place and now drives the spare. Where ``CTRL`` bit 3 must read 0,
the pins that read ``copy_q[25]`` take a constant 1 (its QN at "bit 3 is 0")
from a spare AOI21 whose inputs stay tied low. No cell is added, removed,
resized, moved or turned, no fill is touched, and no repair step runs.

Before routing, sign-off's equivalence check runs on the edited database: it
must pass against ECO 2's synthesized RTL and fail against ECO 1's, which it
does on exactly the nine registers that the change alters.

The detailed router takes up nets beside the ones it routes, the clock trunk
among them, unless a net is fixed: it never rips up, and never writes back, a
regular net whose wire is FIXED. The changed nets are therefore routed in a
scratch session (``flow/eco2_route.py``) that reads the edited design from
DEF with every other routed signal net's wire marked FIXED, so that the
router checks every rule, corner spacing too, against the held wires, and
routes only the changed nets. A whole-block session took 30 GB and 24
minutes, so the scratch design is first cut down to the changed nets' cells
and a 10 um margin: cells, wires and special boxes wholly outside it are
taken out of the scratch copy only. The session fails if a held wire changed,
if a changed net is left unrouted or if the router leaves a marker. The
changed nets' wires are then copied into the edited database opcode by
opcode (``flow/eco2_wires.py``), which checks that every copied net has the
same shapes as in the scratch session. A fresh session then checks the
result with every net regular over the changed nets' region and fails on any
conflict of a changed net, and the flow's last stage writes the GDS and the
extracted parasitics. ECO 2 needs no spare flop, so the clock tree and the
chains are untouched.

An earlier method held the other nets as special wires. The router checks no
corner of a special wire, and runs eco2-1 and eco2-2 left 10 corner-spacing
conflicts (20 nm on M2 and M3) that sign-off's routing check found; the
fresh-session check reports nine of them on that result. Figures of the
method in use are in ``runs/eco2.rst``.

RTL freeze
----------

The RTL is frozen at the commit that fixed the outline above. The first
whole sign-off run on a routed layout (run route-3) called for no RTL change:
equivalence, the gate-level bench and coverage passed, and its misses are in
placement, clock tree, repair and the configuration (see ``signoff/pending``).
From here on an RTL change needs a reason from a report, a review or a
failing test, and the outline (die 244.674 x 167.40 um) is a fixed goal.


Size and lane count
-------------------

``LANES`` was set from the first synthesis with the flow's final synthesis
settings (run ``synth-lanes`` in the table of runs). The count that decides is
the logic cells, buffers and ties aside.

=======  ============  ==========  =============================
LANES    Logic cells   Buffers     Standard-cell area (um2)
=======  ============  ==========  =============================
3        64,486        9,760       8,758
4        81,683        12,373      11,098
=======  ============  ==========  =============================

One lane with its decoder and decoded-weight buffer adds about 17,200 logic
cells, so five lanes would give about 98,900. Three lanes come nearest the
planned 50,000 cells, and ``LANES`` is 3. The block then has nine SRAMs
(``6 + LANES``). The plan's unit estimate was low mainly for the decoders
(about 4,500 cells each, twice the estimate) and the lanes, whose pipeline and
shadow registers all carry a synchronous reset.
