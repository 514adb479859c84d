Raiatea-NPU interface
=====================

Seen from its ports, ``raiatea_npu`` is a frame processor. A weight image is
loaded once over the weight-load stream, and from then on every frame of pixels
that enters on the pixel stream gives one frame of results on the result
stream. The three streams run on ``core_clk``. Software controls the block and
reads its status through one node of a register ring on ``ring_clk``, which is
asynchronous to ``core_clk``. The remaining ports serve scan and memory BIST.

The network itself (frame size, layers, weights) is set by the weight image,
whose format is in the specification. Everything here holds for any ``LANES``
from 3 to 5.


Ports
-----

Every data and handshake port is registered at the block boundary, so no
combinational path runs from an input port to an output port. The handshake
outputs (``pix_ready``, ``wld_ready``, ``res_valid``, ``ring_out_valid``) are
the boundary flop ANDed with the block's internal reset, so they fall as soon as
their domain's reset pin is asserted. The other outputs take their reset value
at the first clock edge of the reset.

===================  ===  =====  ============  ===========  ===================================
Port                 Dir  Width  Clock         Reset value  Description
===================  ===  =====  ============  ===========  ===================================
``core_clk``         in   1                                 core clock
``core_rst_n``       in   1      async                      core reset, active low
``ring_clk``         in   1                                 ring clock
``ring_rst_n``       in   1      async                      ring reset, active low
``pix_data``         in   64     ``core_clk``               eight pixels, pixel 0 in bits [7:0]
``pix_first``        in   1      ``core_clk``               first word of a frame
``pix_valid``        in   1      ``core_clk``               pixel word offered
``pix_ready``        out  1      ``core_clk``  0 (at once)  block can take a pixel word
``wld_data``         in   32     ``core_clk``               weight image word
``wld_first``        in   1      ``core_clk``               word 0 of an image
``wld_valid``        in   1      ``core_clk``               image word offered
``wld_ready``        out  1      ``core_clk``  0 (at once)  block can take an image word
``res_data``         out  64     ``core_clk``  0            eight result pixels, pixel 0 in
                                                            bits [7:0]
``res_first``        out  1      ``core_clk``  0            first result word of a frame
``res_valid``        out  1      ``core_clk``  0 (at once)  result word offered
``res_ready``        in   1      ``core_clk``               receiver takes the result word
``ring_in_data``     in   8      ``ring_clk``               ring byte from the previous node
``ring_in_valid``    in   1      ``ring_clk``               ring byte present
``ring_out_data``    out  8      ``ring_clk``  0            ring byte to the next node
``ring_out_valid``   out  1      ``ring_clk``  0 (at once)  ring byte present
``test_mode``        in   1      static                     scan test
``scan_enable``      in   1      static                     scan shift
``scan_in``          in   8      see `Scan`_                scan chain inputs
``scan_out``         out  8      see `Scan`_   0            scan chain outputs
``mbist_mode``       in   1      static                     memory BIST mode
``mbist_start``      in   1      ``core_clk``               starts a BIST run
``mbist_done``       out  1      ``core_clk``  0            BIST run finished
``mbist_fail``       out  1      ``core_clk``  0            BIST found a mismatch
===================  ===  =====  ============  ===========  ===================================

Stream and ring inputs are ignored while their domain is in reset.
``mbist_mode`` may change at any time, with the clocks running, once
``mbist_start`` has been low for two ``core_clk`` cycles with ``mbist_mode``
high, or since a core reset. The SRAMs go to the BIST only while a run is in
progress, so nothing that the core captures then
depends on ``mbist_mode``, and the BIST clock gate switches without a glitch.


Streams
-------

A word is transferred on a rising edge of ``core_clk`` at which valid and ready
are both high. The block's ready and valid outputs depend only on its own state,
never on the other side's valid or ready in the same cycle. A source may drop
``pix_valid`` or ``wld_valid`` at any time, since each edge is judged on its
own. Once ``res_valid`` is high, ``res_data`` and ``res_first`` hold until the
word is taken. ``res_valid`` can fall without a transfer only through a core
reset.

Pixels
~~~~~~

A frame is ``H`` rows of ``C0`` channels of ``G`` words, sent row by row, and
within a row channel by channel from channel 0. Word ``n`` of a frame therefore
holds pixels ``8g`` to ``8g + 7`` of row ``y`` in channel ``c``, with

* ``g = n mod G``
* ``c = (n / G) mod C0``
* ``y = n / (G * C0)``

A frame has ``H * C0 * G`` words, and its first word carries ``pix_first``. For
example, with ``G = 2`` and ``C0 = 3`` the words of row 0 are (c0 g0), (c0 g1),
(c1 g0), (c1 g1), (c2 g0), (c2 g1), and word 6 starts row 1.

Between frames the pixel port is idle. While it is idle, ``pix_ready`` is high
and every word taken is dropped unless it carries ``pix_first`` at a time when
the image is loaded, the block has read the image's descriptors, and
``CTRL.RUN`` is set. That word starts the frame. ``pix_ready`` is low while
the block reads the descriptors after a load, within 100 ``core_clk`` cycles
after the last image word is taken. A frame offered before that read starts
may be dropped.

During a frame, ``pix_ready`` is high while a row may enter and the pixel queue
has room. A row enters only when its slot is free (the Slot rule in the
specification's "Sequencing"), so ``pix_ready`` can stay low for a long time
at the start of a row. It is also low while ``RUN`` is clear, which pauses the
frame until ``RUN`` is set again. A ``pix_first`` on any word after the first
of a frame is ignored, the word is used as the next pixel word, and
``STATUS.FRAME_ERR`` is set.

After the last word of a frame, ``pix_ready`` stays low until every layer has
finished the frame, at which point the port is idle again.

Weight image
~~~~~~~~~~~~

An image is ``N`` words sent from word 0, which carries ``wld_first``. The
first word taken with ``wld_first`` starts the load and clears
``STATUS.LOADED``, whatever the port was doing before. The following words are
written in order, and ``STATUS.LOADED`` is set once word ``N - 1`` has been
written. Words taken before any ``wld_first``, or after the last word of an
image, are dropped.

``wld_ready`` is high while ``RUN`` is clear and no frame is in progress. It
falls at the edge after ``RUN`` is set in the core, and rises again once
``RUN`` is clear and the frame in progress has finished.

The block does not check the image. ``N`` must be 8 to 4096 as the
specification says, and an image that breaks one of its rules gives undefined
results. The image must be loaded with ``RUN`` clear. With ``RUN`` set no
load can start, so a load start can meet a frame start only at the first edge
after ``RUN`` is set in the core, and that frame's results are then undefined.

A weight-store word with a single-bit error is corrected when it is read, and
each such read adds one to ``ECC_CNT``. A word with a double error is used as
read and sets ``STATUS.ECC_DED``. The store is read only by the descriptor
read after a load and by the decoders during a frame. The same stored word is
read again for every output row and by every decoder, so one bad word can
count many times.
Reads at or beyond word ``N`` return 0 without an ECC event.

Results
~~~~~~~

Results leave in the order in which they are made. For each row ``y`` of the
last layer, for each channel group ``j``, for each word ``g``, the ``LANES``
words of channels ``j*LANES`` to ``j*LANES + LANES - 1`` leave from lane 0
upwards. A frame has ``H * C_out * G`` result words, where ``C_out`` is that of
the last layer, and the first word of each frame carries ``res_first``.

With ``LANES = 4``, ``G = 2`` and eight output channels, the first twelve words
of a frame are

=====  =====  =====  ======================
Words  Row    Group  Channels, word
=====  =====  =====  ======================
0-3    0      0      0 to 3, word 0
4-7    0      0      0 to 3, word 1
8-11   0      1      4 to 7, word 0
=====  =====  =====  ======================

and word 16 starts row 1.

A frame is complete, ``FRAMES`` counts it and ``STATUS.BUSY`` falls, once its
last result words are in the result buffer. Up to ``2 * LANES + 2`` result
words may still be waiting at the result port at that time. ``res_ready`` may
stay low as long as the receiver needs. The block then stalls and takes no more
pixels, and no result is lost.


Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk`` with no ready. A packet is
three bytes on consecutive cycles with ``ring_in_valid`` high.

======  =======================================================
Byte    Contents
======  =======================================================
0       bit 7 ``done``, bit 6 ``write``, bits [5:0] ``hop``
1       register address
2       write data, or the read value on the way back
======  =======================================================

Every byte is passed on, except bytes taken in the quiet period after a ring
reset, which are dropped. A byte taken on ``ring_in`` at rising edge ``k`` is
driven on ``ring_out`` from edge ``k + 1`` to edge ``k + 2``, with
``ring_out_valid`` high. A packet with ``done`` set passes unchanged. A packet
with ``done`` clear and ``hop`` other than 0 passes with ``hop`` less one. A
packet with ``done`` clear and ``hop`` equal to 0 is for this node: it is
executed and leaves with ``done`` set and ``hop`` 0. For a read, its data byte
leaves replaced by the register value. For a write, the data byte leaves
unchanged.

The node counts bytes in threes from the first valid byte after a cycle with
``ring_in_valid`` low, so packets may follow each other without a gap. A gap
inside a packet ends it, and the next valid byte is taken as a header.

Two examples for a node next to the ring master:

==================================  ================  ================
Packet                              In                Out
==================================  ================  ================
read ``STATUS`` of this node        0x00 0x03 0x00    0x80 0x03 STATUS
write ``CTRL`` = 0x01 three nodes   0x43 0x02 0x01    0x42 0x02 0x01
further on
==================================  ================  ================

Registers
~~~~~~~~~

========  ===========  ======  ===========  =================================
Address   Name         Access  Reset value  Contents
========  ===========  ======  ===========  =================================
0x00      ``ID``       RO      0x52         block identifier
0x01      ``CONFIG``   RO      0x13         [3:0] ``LANES``, [7:4] metal
                                            revision (0 up to release 1.2,
                                            1 from release 1.3)
0x02      ``CTRL``     RW      0x00         control, below
0x03      ``STATUS``   RO      0x00         status, below
0x04      ``ECC_CNT``  RO      0x00         corrected single-bit errors,
                                            saturating at 255
0x05      ``FRAMES``   RO      0x00         completed frames, modulo 256
========  ===========  ======  ===========  =================================

Other addresses read as 0. Writes to them and to read-only registers are
ignored, although they take the crossing like a write to ``CTRL`` (see
`Request collisions`_).

=====  ============  =====================================================
Bit    ``CTRL``      Effect while set
=====  ============  =====================================================
0      ``RUN``       pixels may enter
1      ``ECC_INJ1``  data bit 0 of every word that the load stores is
                     flipped after its check bits are computed
2      ``ECC_INJ2``  data bits 0 and 1 are flipped the same way (with
                     ``ECC_INJ1`` also set, bits 0 and 1 are flipped)
3      ``CNT_CLR``   a write with this bit set clears ``ECC_CNT``,
                     ``FRAMES``, ``ECC_DED``, ``FRAME_ERR`` and ``WDROP``
                     once; the bit reads 0 (from release 1.3)
7:4                  read as 0, writes ignored
=====  ============  =====================================================

From release 1.3 (ECO 2), ``CNT_CLR`` acts once. A ``CTRL`` write with bit 3
set clears ``ECC_CNT``, ``FRAMES``, ``ECC_DED`` and ``FRAME_ERR`` in the core
cycle after the write reaches the core, and clears ``WDROP`` at the ring node
in the ``ring_clk`` cycle in which the crossing takes the write. Bit 3 is not
stored and reads 0; bits 0 to 2 take the written value in the same write. An
event in the core's clear cycle is kept, and in every other cycle no event is
lost (see `Ring registers`_). A write with bit 3 clear clears nothing, so the
sequence of earlier releases, 1 and then 0, still clears once, at the first
write. A clear write that is dropped because the crossing is busy clears
nothing and sets ``WDROP``: read ``STATUS`` after a clear, and write
``CNT_CLR`` again while ``WDROP`` is 1.

Up to release 1.2, ``CNT_CLR`` held these registers at 0 while it was 1, and
software wrote it to 1 and then back to 0. An ECC event, a frame end or a
``pix_first`` inside a frame between the two writes (at least eight
``ring_clk`` cycles plus both crossings) was neither counted nor recorded.
Bit 3 now never reads 1, so a host that read ``CTRL`` until bit 3 showed 1
before its second write would wait forever. It waits 15 ``ring_clk`` cycles
instead (see `Reads and writes across the clocks`_).

=====  ==============  ======  ==============================================
Bit    ``STATUS``      Kind    Meaning
=====  ==============  ======  ==============================================
0      ``LOADED``      level   the image is loaded, from its last word written
                               until the next ``wld_first``, core reset or
                               BIST run
1      ``BUSY``        level   a frame is in progress, from its first word
                               taken until it is complete
2      ``ECC_DED``     sticky  a weight-store read found a double error
3      ``FRAME_ERR``   sticky  a ``pix_first`` came inside a frame
4      ``MBIST_DONE``  level   the value of ``mbist_done``
5      ``MBIST_FAIL``  level   the value of ``mbist_fail``
6      ``WDROP``       sticky  a write to this node was dropped
7                              0
=====  ==============  ======  ==============================================

The sticky bits are cleared only by a ``CNT_CLR`` write and by a reset of
their domain.
``WDROP`` lives in the ring domain, the others in the core domain.

Reads and writes across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``STATUS`` bits 0 to 5, ``ECC_CNT`` and ``FRAMES`` live in the core.
The core sends a snapshot of them to the ring domain over and over, and reads
are answered from the latest copy there. A change in the core reaches the copy
within 12 ``ring_clk`` cycles. ``ID``, ``CONFIG`` and ``WDROP`` are read
directly.

A write to this node crosses to the core by a toggle handshake with held data,
one write at a time. The crossing is busy for about three ``ring_clk`` cycles
after the packet's data byte, and the new ``CTRL`` value acts in the core
within two ``ring_clk`` cycles of that byte. A read whose data byte arrives
12 or more ``ring_clk`` cycles after the write's data byte returns the new
value. A clear by ``CNT_CLR`` acts one core cycle after bits 0 to 2 of the
same write and can miss the first snapshot that carries them. A read whose
data byte arrives 15 or more ``ring_clk`` cycles after the write's data byte
(two cycles to act in the core, at most one for the clear and 12 to reach the
copy) returns the counters and sticky bits as cleared, with only the events
since the clear. Two write packets to this node must start at least eight
``ring_clk`` cycles apart. The crossing takes a write at the ``ring_clk`` edge
after its data byte. A write that finds the crossing busy then, or the core in
reset (``core_rst_n`` low, or the first two ``ring_clk`` cycles after it
rises), is dropped and sets ``WDROP``. A write that the crossing has taken and
a core reset then loses does not set ``WDROP``.


Request collisions
------------------

This section lists every place where two requests can meet on one address or
resource, inside the block or at its registers, and what happens.

Weight store
~~~~~~~~~~~~

==============================  ==============================================
Requests                        Outcome
==============================  ==============================================
load write against fetch read   They never meet. ``LOADED`` falls in the cycle
                                in which a ``wld_first`` word is taken, one
                                cycle before that word is written, and no fetch
                                is granted while ``LOADED`` is low, except to a
                                frame that a BIST run has cut (see `Memory
                                BIST`_), during which no load can start. Should
                                they meet, the write wins and the read is lost.
decoders against the            Each bank has its own round robin over the
descriptor reader               ``LANES`` decoders and the descriptor reader.
                                A waiting requester is granted within
                                ``LANES + 1`` cycles, and each gets its words
                                back in request order. The descriptors are
                                read only between a load and the first frame,
                                when the decoders are idle.
two corrections in one cycle    Both banks can correct a word in the same
                                cycle. The second count reaches ``ECC_CNT`` a
                                cycle later, and none is lost.
==============================  ==============================================

Feature rows and buffers
~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==============================================
Requests                        Outcome
==============================  ==============================================
read against write-back or      The read always wins. Pixel words wait in
pixel write on one bank         two four-word queues, one for each bank of the
                                pair, and write-backs in the write buffer,
                                until a cycle in which their bank is not read.
pixel write against write-back  The pixel word goes first, and the write-back
on one bank                     waits for the next free cycle of that bank.
pixel word kept waiting         When the pixel word at the head of a queue
                                has waited 8 cycles while the sequencer has no
                                next unit that it may start, or 256 cycles in
                                any case, the sequencer skips one issue cycle,
                                so the banks are idle for it.
read against a row not yet      Never happens. A row is read only once every
written                         word of it has left the buffers (the Order
                                rule), and the RTL asserts this on every read.
write-back against a full       Never happens. The sequencer reserves a
write or result buffer          write-buffer or result-buffer entry for every
                                lane before it issues the last weight of a
                                word group, and stalls while none is free.
row slot against a row still    Never happens. A row starts only when its
needed                          destination slot is free for every output
                                channel (the Slot rule).
decoder write against lane      Never happens. Each decoded-weight buffer is
read in a decoded-weight        used in two halves, and the decoders fill one
buffer                          half while the lanes read the other.
==============================  ==============================================

Ring registers
~~~~~~~~~~~~~~

==============================  ==============================================
Requests                        Outcome
==============================  ==============================================
``CNT_CLR`` against a counter   From release 1.3 the event is kept: an
increment or a sticky bit       increment in the clear's core cycle leaves
being set                       ``ECC_CNT`` or ``FRAMES`` at 1, and a double
                                error or a ``pix_first`` inside a frame in
                                that cycle leaves ``ECC_DED`` or
                                ``FRAME_ERR`` set. The write reaches the core
                                in the cycle in which bits 0 to 2 take its
                                value, and the clear acts in the next cycle.
                                An event counts in the cycle in which it
                                reaches its register, and every event before
                                the clear's cycle is cleared with the rest.
                                Two corrections in one cycle (see `Weight
                                store`_) therefore leave ``ECC_CNT`` at 2 when
                                they fall in the clear's cycle and at 1 when
                                they fall in the cycle before it. Up to
                                release 1.2 the clear won, and for as long as
                                ``CNT_CLR`` was 1.
``CNT_CLR`` write against a     Cannot meet: ``WDROP`` is set only by a write
drop (``WDROP``)                that the crossing refuses and cleared only by
                                a ``CTRL`` write with bit 3 that it takes. A
                                refused clear write sets ``WDROP`` and clears
                                nothing. Up to release 1.2 ``WDROP`` followed
                                the ring's copy of ``CNT_CLR``, and a drop
                                while it was 1 was not recorded.
``CNT_CLR`` write against a     The write is lost and clears nothing in the
reset                           core. A core reset clears the core's counters
                                and sticky bits itself. After a ring reset,
                                which clears ``WDROP``, software writes
                                ``CNT_CLR`` again.
ring write while the previous   The new write is dropped and ``WDROP`` is set.
write still crosses             The write already crossing is applied.
ring write during a core reset  A write that the crossing would take (at
                                the ``ring_clk`` edge after its data byte)
                                while ``core_rst_n`` is low, or in the first
                                two ``ring_clk`` cycles after it rises, is
                                dropped and sets ``WDROP``. A write that the
                                crossing has taken and a core reset then loses
                                does not set ``WDROP`` (see `Resets`_).
ring read against a core        The order is free. The read returns the copy,
update                          which is at most 12 ``ring_clk`` cycles old.
``wld_first`` against           The image must be loaded with ``RUN`` clear.
``pix_first``                   With ``RUN`` set no load can start, so the two
                                can meet only at the first edge after ``RUN``
                                is set in the core. Both are then accepted,
                                and that frame's results are undefined.
==============================  ==============================================


Resets
------

Each domain has its own reset pin. A reset is asserted asynchronously and must
last at least two cycles of its own clock. Its release passes through a
two-flop synchronizer, so the internal reset ends on the second clock edge
after the pin rises. The resets need no order between them, and either can be
asserted at any time.

After ``core_rst_n`` rises, ``pix_ready`` and ``wld_ready`` rise after the third
``core_clk`` edge, so the first word can be taken on the fourth edge. The
pixel port then takes and drops words until an image is loaded and ``RUN`` is
set, and the weight port drops words until one carries ``wld_first``.

After ``ring_rst_n`` rises, the node takes no byte on the first three
``ring_clk`` edges (the quiet period). A packet that starts on the fourth edge or
later is handled. Bytes sent during the quiet period are ignored, so the ring
master waits until it has passed.

Either reset is also captured asynchronously in the other domain, where it
resets that domain's end of both crossings. The end in the domain being reset
stays in reset until the far end shows that it is out of reset again. A
transfer in flight across the clocks is therefore dropped, and is never replayed
or invented, even for a two-cycle reset at any phase of the other clock.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

=======================================  =======================================
Item                                     Effect
=======================================  =======================================
``pix_ready``, ``wld_ready``,            low at once
``res_valid``
``res_data``, ``res_first``,             0 from the first ``core_clk`` edge
``mbist_done``, ``mbist_fail``
frame in progress                        lost, with the pixel queues, the rows
                                         and every result not yet taken
load in progress                         lost
loaded image                             lost (``LOADED`` is 0), so the image
                                         must be loaded again
``CTRL``, ``STATUS`` bits 0 to 5,        0 in the core. Ring reads return the
``ECC_CNT``, ``FRAMES``                  old copy until the core sends its
                                         reset values, within 12 ``ring_clk``
                                         cycles after ``core_rst_n`` rises.
ring node and ``WDROP``                  unchanged, and packets keep passing
ring write crossing to the core          dropped, never applied later, and
                                         ``WDROP`` is not set
ring write that the crossing would       dropped, and ``WDROP`` is set. The
take while ``core_rst_n`` is low, or     crossing takes a write at the
in the first two ``ring_clk`` cycles     ``ring_clk`` edge after its data byte.
after it rises
BIST run                                 stopped. If ``mbist_start`` and
                                         ``mbist_mode`` are still high when the
                                         reset ends, a new run starts.
=======================================  =======================================

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

=======================================  =======================================
Item                                     Effect
=======================================  =======================================
``ring_out_valid``                       low at once
``ring_out_data``                        0 from the first ``ring_clk`` edge
packet in the node                       lost. Bytes already passed on stay
                                         passed on, so the next node can see a
                                         cut packet.
``WDROP``                                cleared
ring copy of the core registers          reset, so ``CTRL``, ``STATUS`` bits 0
                                         to 5, ``ECC_CNT`` and ``FRAMES`` read
                                         as 0 until the first snapshot arrives,
                                         within 12 ``ring_clk`` cycles after
                                         ``ring_rst_n`` rises
ring write crossing to the core          dropped if not yet applied, never
                                         applied later
core, ``CTRL``, counters, streams        unchanged. The frame goes on.
=======================================  =======================================


Test ports and modes
--------------------

==============  =============  ===============  ==============  ============
Mode            ``test_mode``  ``scan_enable``  ``mbist_mode``  ``core_clk``
==============  =============  ===============  ==============  ============
``func``        0              0                0               1.111 ns
``scan_shift``  1              1                0               10 ns
``mbist``       0              0                1               1.111 ns
==============  =============  ===============  ==============  ============

``ring_clk`` is 10 ns in every mode. ``test_mode``, ``scan_enable`` and
``mbist_mode`` go from their pins through buffers only, like the clocks and the
raw resets.

Scan
~~~~

``test_mode`` opens every clock gate and drives every internal reset straight
from its pin, bypassing the synchronizers (the cross-domain captures included).
Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 are on ``core_clk`` and chain 7 is on ``ring_clk``. The chains are stitched
after placement, and the flow writes out the chain order. In the
RTL ``scan_in`` is unused and ``scan_out`` is driven low.

Memory BIST
~~~~~~~~~~~

The BIST tests all ``6 + LANES`` SRAMs at once with March C- over 2048
addresses, one access per ``core_clk`` cycle. A memory shallower than 2048
words takes only the addresses below its depth. The sequence is

#. set ``mbist_mode``,
#. raise ``mbist_start``,
#. wait for ``mbist_done``, which rises 20,483 cycles after the first edge that
   samples ``mbist_start`` high (about 22.8 us),
#. read ``mbist_fail`` (1 if any read mismatched),
#. lower ``mbist_start``, which clears both outputs within two cycles,
#. clear ``mbist_mode`` (see `Ports`_).

``mbist_done`` and ``mbist_fail`` hold until ``mbist_start`` falls, and
lowering ``mbist_start`` earlier ends a run. The BIST controller's clock is
gated by ``mbist_mode``, so ``mbist_start`` must fall before ``mbist_mode``
does, or both outputs stay frozen until the next core reset. After such a
fall ``mbist_mode`` is raised again only while ``core_rst_n`` is low, since
the stopped controller would otherwise take the SRAMs for one cycle. The functional
ports must be idle during a run, since the SRAMs ignore functional accesses
while the BIST owns them.

The run overwrites every SRAM, so the image is loaded again afterwards.
The loaded flag falls at the end of the run's first ``core_clk`` cycle (the
first in which the controller sees ``mbist_start`` high with ``mbist_mode``
high), before the run's first SRAM access. ``STATUS.LOADED`` reads 0 from
then until the next complete load, and the block treats the image as gone,
as after a ``wld_first``. A load in progress is ended, and its later words
are taken and dropped until the next ``wld_first``, as after a core reset.
No load can complete before ``mbist_start`` falls. When the last word of a
load meets the start of a run in one cycle, the run wins and ``LOADED``
stays 0. Setting ``mbist_mode`` without raising ``mbist_start`` leaves
``LOADED`` as it is. Ring reads see the new value through the usual copy of
``STATUS``, within 12 ``ring_clk`` cycles. In release 1.0.1 a run leaves
``LOADED`` as it was, so it can read 1 over an overwritten weight store.

Before a run, as before a load, the pixel source stops after a frame's last
word, and the host then clears ``RUN`` and waits for ``STATUS.BUSY`` to fall.
A frame paused by ``RUN`` keeps ``BUSY`` at 1 until ``RUN`` is set again or a
core reset ends it. A run started while ``BUSY`` is 1 does not hang the block.
The frame in progress goes on reading the weight store until it ends, on
whatever the run left there (March C- ends with every word 0), so its results
are meaningless. The frame still counts in ``FRAMES``, and its reads of the
overwritten store can set ``ECC_DED``. ``BUSY`` then falls, and the image
must be loaded again.


Integration notes
-----------------

Pins and budgets
~~~~~~~~~~~~~~~~

=====================================  =====  ==================================
Ports                                  Edge   Delay outside the block
=====================================  =====  ==================================
``pix_*``                              west   445 ps, inputs and outputs
``wld_*``                              west   500 ps, inputs and outputs
``res_*``                              east   610 ps, inputs and outputs
``ring_in_*``, ``ring_out_*``          south  4 ns on ``ring_clk``, also in
                                              ``scan_shift``
clocks, resets, test and BIST ports    south
=====================================  =====  ==================================

The stream budgets hold in ``func`` and ``mbist``. Every input is taken as
driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. The
two clocks are asynchronous, and the block needs no phase or frequency relation
between them.

Macros
~~~~~~

The block contains ``6 + LANES`` kit SRAMs: two ``fakeram7_2048x39`` (weight
store), four ``fakeram_256x64`` (feature rows) and one ``fakeregfile_128x64``
per lane (decoded weights). Their timing views are typical only, so every SRAM
figure (timing, power) is an estimate.

All macros stand upright (R0 or mirrored about the vertical axis). The kit's
abstract of the weight store allows a 90 degree turn, but the turned pins
cannot be reached without entering the macro's M4 obstruction, so the
outline follows from the upright bank height (see the specification's
floorplan section).

Keep-out and supply
~~~~~~~~~~~~~~~~~~~

The TSV field of the pixel die lands in a square keep-out with sides one third
of the die height, centred one third of the die width in from the west edge and
at half height. It holds no cells, wires or straps on any layer.

Signals use M1 to M7, and the supply uses M8 and M9. The supply comes from a
bump array at 50 um pitch, with VDD and VSS alternating in a checkerboard and
each landing a 20 um square on M9. The array's offset is chosen so that exactly
one bump position falls in the keep-out and is left out, and every other
landing lies inside the die and at least 5 um from the keep-out. With the
outline of 244.674 x 167.40 um the first bump position lies at (27.5, 33.7) um
from the die's south-west corner, the array has five columns and three rows,
and the position at (77.5, 83.7) um is the one left out.
