Raiatea-NPU design review
=========================

The architecture plan was reviewed before any design work, against the
requirements alone. Each fault below was shown with a concrete failing case,
worked through the plan step by step, and the plan or the specification was
then fixed. Rows R1 to R15 come from that review. Rows S1 to S5 come from a
second reading of the plan against the requirements, in which nothing was run.
No requirement was eased.

Rows E1 to E8 are the hazards of ECO 1 (release 1.1), in which a BIST run
clears ``STATUS.LOADED``. Their tests are bench tests of the ECO's patched
testbench, run on the patched RTL under the ECO's sign-off configuration.
They are planned until the testbench patch is in ``eco/``.

Rows E9 to E23 are the cases of ECO 2 (release 1.3), in which ``CNT_CLR``
clears once, the clear write that the crossing takes clears ``WDROP``, and
``CONFIG`` shows the metal revision. They were worked cycle by cycle on both
clocks from the ECO's RTL change and the specification. Their tests are bench
tests of ECO 2's testbench patch, run on ECO 2's RTL under ECO 2's sign-off
configuration (``eco/eco2_tb.patch``). E9 and E11
rest on logic outside the change, which was then read in the RTL. E23 found
an error in the interface, since corrected, and E16 and E22 ask for the
specification to say more, which it does not yet.

Rows E24 to E36 are the cases of ECO 3 (release 1.4), in which the SRAM
wrappers go to the BIST only during a run and the pixel queue becomes one
four-word queue for each bank of layer 1's pair, with row tags and a skip
rule that follows the sequencer's ``row_wait``. They were worked cycle by
cycle from the ECO's RTL change, the specification and the interface, and the
cases were run on the ECO's RTL with its testbench and the RTL's assertions
compiled in, in copies of the testbench with review tests of their own. E24
found a gap in the interface's rule for ``mbist_mode``, since closed in the
interface. Where the ECO 3 bench list does not reach a case, the last column
says so.

The last column names the testbench run (``+test=...``), the check or the flow
run that covers the case. Cases whose run does not exist yet are marked
"planned".

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the macros limited to R0 and MY, the 166.6 um weight-store banks
       forced a 220 x 176 um die (1.25:1) instead of 2:1, although the kit's
       abstract declares ``SYMMETRY X Y R90``.
     - The banks were first turned into 166.6 x 20.3 um strips on the north
       and south edges. Run route-1 then showed that no pin of a turned bank
       can be reached (DRT-0073): each pin is a 24 nm square on M4 at the edge
       of an M4 obstruction, and any M4 shape wide enough to touch it enters
       the obstruction. The banks now stand upright and set the core height
       (166.86 um), and the width keeps 54%, so the outline is 1.46:1. The
       2:1 aspect is given up, as the specification's floorplan section
       states.
     - ``make check-floorplan`` in CI (outline, utilization, orientation of
       every macro), runs route-3 and route-4 (routed with upright banks) and the layout
       picture in ``runs/``
   * - R2
     - high
     - ``pix_ready`` was a boundary flop with a synchronous reset, so it still
       read 1 at the first edge after the internal reset asserted, and the ISP
       counted a word that the logic dropped. A ring byte sent in the first two
       cycles after ``ring_rst_n`` rose was lost.
     - The handshake outputs are forced low by the asynchronously asserted
       internal reset after their boundary flop. The ring has a quiet period of
       three ``ring_clk`` cycles after its reset.
     - ``+test=reset_core``, ``+test=reset_ring`` (each reset alone in
       mid-traffic, a transfer in the first cycle after it on every port, a
       packet on both sides of the quiet period)
   * - R3
     - high
     - A toggle handshake with one end reset saw a stale toggle. After
       ``core_rst_n`` alone the core applied an old register write again, and
       after ``ring_rst_n`` alone it wrote a reset value into a live register.
     - Each domain's reset also resets both ends of every handshake. A
       transfer in flight is dropped, never replayed or invented, as
       "Clocks, resets and modes" in the specification states.
     - ``+test=reset_core``, ``+test=reset_ring`` (each after an odd number of
       ring writes, checking that no register changes and no packet appears)
   * - R4
     - high
     - Flops behind a closed clock gate miss a synchronous reset. In four-state
       simulation the BIST done and fail flags stayed X, and a lane gated off
       during reset kept a stale shadow word.
     - Every clock gate is enabled while its domain is in reset, and a reset
       lasts at least two cycles.
     - ``scripts/reset_xcheck.sh`` (four-state Icarus reset simulation, no
       control output X after reset), also on the netlist of run route-4;
       sign-off ``gatesim`` on that netlist passed
   * - R5
     - high
     - The sequencer stalled only on a full write buffer. With one-nonzero
       filters and ``res_ready`` low, about seven word groups per lane were
       still in the pipeline when it filled, and 24 words were overwritten
       without an error.
     - The sequencer reserves a buffer entry for each lane before it issues a
       word group's last weight, and stalls while none is free. The buffer
       takes one word from every lane per cycle. RTL assertions fail on any
       overwrite of a write-buffer or result-buffer entry.
     - ``+test=narrow`` (long ``res_ready`` backpressure, filters of 1 to 8
       nonzeros)
   * - R6
     - high
     - Nothing ordered reads after writes between fused layers. On 8-pixel
       rows, layer L+1 could read row y about ten cycles before layer L's last
       words of it reached the bank, and so read the slot's previous row.
       Pixel rows had the same gap.
     - A row scoreboard per layer. An output row starts only when its input
       rows are complete, a slot is reused only when no later row needs it,
       and ``pix_ready`` waits for a free slot. An RTL assertion checks every
       feature-row read.
     - ``+test=order`` (first nonzero of every filter at the last channel and
       last kernel row)
   * - R7
     - high
     - The four banks (1,024 words) could not hold a plausible fused network.
       Two 64-pixel layers of 16 input channels already needed all of them,
       and one-word rows left the second bank of each pair empty.
     - A capacity rule in the specification, with the reference network sized
       to it (refined by S2). The words of a row alternate between the banks
       of a pair, so one-word rows alternate by channel.
     - ``python3 -m unittest`` (``model/test_model.py``, class ``Capacity``),
       ``+test=sparse_fill`` (944 of 1,024 words at three lanes)
   * - R8
     - medium
     - The plan took a bank pair to be idle at every channel step. A 3x3 layer
       leaves it idle only 3 cycles in 9, and a 1x1 layer writing to the pair
       it reads never drains, so the lane rate fell to 67 to 80%.
     - Consecutive layers use different bank pairs, so write-backs never meet
       their own layer's reads. "Drain" in the specification gives the cycles
       in which 3x3 and 1x1 layers leave a bank free, and a pixel word kept
       waiting makes the sequencer skip one issue.
     - ``+test=power_virus`` (``bench_lane_rate_pct``, goal 95% or more),
       ``+test=sparse_fill`` (``sparse_lane_rate_pct``)
   * - R9
     - high
     - The SRAMs' typical views carry 1.345 pJ per clock edge (2.4 mW per
       clock pin at 900 MHz, 33.9 mW over 14 pins), and ``macro_mw`` added the
       client's figures on top, for 59.9 mW of SRAM power against the
       specified 26 mW and false hot spots beside the keep-out.
     - Power and IR read run-time copies of the views with internal power
       removed and timing untouched, named under ``[[macro]]``. ``macro_mw``
       carries the specification's figures alone.
     - Sign-off ``power`` in run route-4: ``macro_power_mw`` 23.54 mW
       against 2 x 4.0 + 3 x 2.5 + 4 x 2.0 = 23.5 mW
   * - R10
     - medium
     - Registering every port also registered ``test_mode``, ``scan_enable``
       and ``mbist_mode``. Shift then started one edge late and corrupted the
       chain load, and case analysis on the port did not pass the flop, so the
       reset bypass looked live in ``func`` and the reset crossing failed.
     - Clocks, raw resets and the static test controls go from their pins
       through buffers only.
     - ``make scan-shift`` through every chain on the routed database of run
       route-4; sign-off ``sdc`` and ``crossings`` passed there in every mode
   * - R11
     - medium
     - With case analysis on the test controls in the flow's SDC, the shift
       paths behind the clock gates (about 40,000 cells) got no hold repair in
       the flow and would first fail at sign-off.
     - The flow's SDC leaves ``test_mode`` and ``scan_enable`` free. Case
       analysis stays in the sign-off SDCs.
     - Sign-off ``slack`` in run route-4: ``scan_shift`` hold at the fast
       corner misses on two endpoints (-41.6 ps), the one miss left by the ECO
       stage's routing, listed in ``signoff/pending``; route-3 had 229
   * - R12
     - medium
     - The unit table summed to 54,600 cells at ``LANES = 4``, not 52,000, so
       the choice of the count nearest 50,000 hung on a few hundred cells.
     - Table corrected. ``LANES`` is set from sign-off's ``logic_cells`` of the
       first synthesis with the final synthesis settings.
     - run synth-lanes in ``runs/``: 64,486 logic cells at three lanes and
       81,683 at four, so ``LANES`` is 3
   * - R13
     - medium
     - With the first bump at (25, 25) um, a bump row sat 1 um from the die
       edge, half a landing off the block, and a VSS landing wider than 15 um
       reached over the keep-out. The landing size was not stated.
     - Landings are 20 um squares on M9. The array offset is set with the
       outline at RTL freeze, so that exactly one bump falls in the keep-out
       and every other landing lies inside the die and at least 5 um from the
       keep-out.
     - ``make check-floorplan`` (bump offset); sign-off ``ir`` in run route-4
       with sources at the landings passed (VDD 1.88%, VSS 1.74%, at most
       2.4%)
   * - R14
     - medium
     - Both weight-store banks stood R0 side by side, so the eastern bank's 92
       pins faced the back of the western bank across a 4 um gap with no room
       for hold buffers.
     - The upright banks are mirrored so that their pins face each other
       across a 24 um fetch channel, with no bank's pins facing the back of
       another macro.
     - ``make check-floorplan`` (pins of every macro facing free core); run
       route-4 (5,045 hold buffers at the clock tree and 348 in the ECO)
   * - R15
     - medium
     - The plan measures utilization over the core less the keep-out, while
       sign-off's ``utilisation_pct`` counts the whole core, so the two differ
       by about 5 points.
     - No change. The keep-out is a hard blockage on every layer and belongs
       to the TSV field, while sign-off's figure counts the bounding box. Both
       figures are reported, and only the project's definition sets the
       outline.
     - ``make check-floorplan`` prints both (54.3% and 50.2% on the routed
       database of run route-4; route-3 reached 55.3% by the project's
       definition before the outline was fixed)
   * - S1
     - high
     - A two-cycle core reset (1.0 to 3.3 ns, ``ring_clk`` edges at 0, 10 and
       20 ns) after one word has crossed from ring to core. The ring end keeps
       its toggle until 10 ns, a plain two-flop synchronizer misses the pulse,
       and the core end takes the old held word again, then sees a second
       false transfer when the ring toggle clears.
     - Fixed in the specification ("Clocks, resets and modes"). Each reset is
       captured asynchronously in the far domain, and the near end stays in
       reset until the far end shows that it is cleared.
     - ``+test=reset_short`` (two-cycle core resets at ten ``ring_clk``
       phases, with and without a write in flight)
   * - S2
     - high
     - The capacity rule bounded only the total at 1,024 words, but a layer's
       rows sit in one bank pair of 512. A 64-pixel network with a 3x3 layer of
       20 input channels needs 640 words in one pair while the total (672) is
       legal.
     - Fixed in the specification ("Capacity"). Each layer is limited per bank
       from its pair and the word interleaving, layers sharing a pair may not
       overlap, the image generator rejects such a network and the reference
       model checks every image.
     - ``python3 -m unittest`` (class ``Capacity``, the 640-word example),
       ``+test=power_virus`` and ``+test=sparse_fill`` (one pair filled
       exactly)
   * - S3
     - high
     - An intermediate output row could start without a free destination slot
       (fast pixels, first ready in descriptor order) and overwrite a row that
       the next layer had not yet read.
     - Fixed in the specification ("Sequencing"). The Slot rule starts a row
       only with its destination slot free for every output channel, and the
       deepest ready layer goes first.
     - ``+test=power_virus``, ``+test=sparse_fill`` (pixels always offered,
       every result compared with the reference model)
   * - S4
     - high
     - After ``core_rst_n`` alone in mid-frame, the block restarted its row
       count while the ISP went on with the frame, so every later frame was
       misaligned. The weight load had the same fault.
     - Fixed in the specification ("Ports"). ``pix_first`` and ``wld_first``
       mark the start, words before them are dropped, and ``res_first`` marks
       the first result word of a frame.
     - ``+test=reset_core`` (reset mid-frame and mid-load, then the rest of
       the cut frame and image offered before a marked one)
   * - S5
     - high
     - A fully pruned channel group (``nnz = 0``) had no last weight, so no
       write-buffer entry was reserved and its word groups never ended. The
       engine hung or wrote stale data.
     - Fixed in the specification ("Arithmetic", "Sequencing"). Such a filter
       runs as one zero-weight step at the centre of channel 0, so the
       requantized bias is written.
     - ``+test=narrow`` (one channel group of layer 2 fully pruned)
   * - E1
     - high
     - In release 1.0.1 a BIST run leaves ``STATUS.LOADED`` at 1 after a
       complete load, although March C- has overwritten the weight store. A
       host that trusts ``LOADED`` sets ``RUN`` and computes frames from the
       test pattern, and no error is shown.
     - A run clears the loaded flag at the end of its first core cycle, before
       its first SRAM access, until the next complete load, as the specification's "Memory BIST" states. Pixels
       offered before the new load are dropped like any frame without an
       image.
     - ``+test=eco_bist_reload`` (load, run, ``STATUS`` read over the ring
       with ``LOADED`` 0, a frame dropped with no result, then a new load and
       a frame that matches the model)
   * - E2
     - high
     - A load in progress when a run starts. In release 1.0.1 the load goes
       on through and after the run, and its last word sets ``LOADED`` over a
       store that holds the test pattern in part.
     - The run ends the load. Later words are taken and dropped until the
       next ``wld_first``, as after a core reset, and ``LOADED`` stays 0.
     - ``+test=eco_bist_partial_load`` (a load stopped half way, a run, then
       the rest of its words without ``wld_first``)
   * - E3
     - medium
     - A core reset during a run stops it while the clear is active. Should
       the clear or the ended load outlive the reset, the next complete load
       would not set ``LOADED``.
     - None needed. The BIST controller's start register is reset with the
       core, since its clock gate is enabled during reset, and the load logic
       comes out of reset with ``LOADED`` 0 as after any core reset.
     - ``+test=eco_bist_core_reset`` (a core reset during a run, then a load
       and a frame that matches the model)
   * - E4
     - low
     - A ring reset during a run resets the ring's copy of ``STATUS``. A
       read in the first packet allowed after the quiet period must not
       return a ``LOADED`` older than the run.
     - None needed. The copy reads 0 after its reset and is refilled from
       the core's snapshot, which carries ``LOADED`` 0 from the run's first
       cycle. No crossing is added.
     - ``+test=eco_bist_ring_reset`` (a ring reset during a run and a
       ``STATUS`` read in the first packet allowed after it)
   * - E5
     - high
     - A run started while ``BUSY`` is 1, outside the host contract. With the
       clear alone, the fetch arbiter masks every request once the loaded
       flag falls, so the decoders wait for words that never come, the frame
       never ends and ``BUSY`` stays 1 until a core reset.
     - The fetch arbiter goes on serving while a frame is in progress, so
       the frame drains on what the run left in the store and ``BUSY``
       falls. Its results are meaningless and the image is loaded again.
       Before a run the pixel source stops after a frame's last word, and
       the host then clears ``RUN`` and waits for ``BUSY`` 0, as the
       interface states.
     - ``+test=eco_bist_busy`` (a run started during a frame, ``BUSY``
       falling, then a new load and a frame that matches the model)
   * - E6
     - low
     - With the change of E5 the fetch arbiter grants reads while the loaded
       flag is low, so a load write could meet a fetch read in the weight
       store.
     - None needed. No load can start while a frame is in progress
       (``wld_ready`` is low), so in every sequence that was legal in release
       1.0.1 the arbiter works as before. The one overlap, a load begun with
       ``RUN`` set within two cycles of a frame start, already gives
       undefined results.
     - The bench tests of release 1.0.1, on the patched RTL under the ECO's
       configuration
   * - E7
     - medium
     - A load's last word taken, or its last write made, in the cycle in
       which a run starts. Its set of ``LOADED`` would follow the clear by a
       cycle and leave ``LOADED`` at 1 over a store that the run overwrites.
     - The clear has priority over the set in the load logic, so ``LOADED``
       stays 0.
     - ``+test=eco_bist_last_word``
   * - E8
     - low
     - A clear taken from ``mbist_mode`` instead of from a run would drop an
       image that no run has touched, and the host would load it again for
       nothing.
     - The clear comes from the BIST controller's registered start, gated by
       ``mbist_mode``, so setting the mode alone leaves ``LOADED`` as it is.
     - ``+test=eco_mbist_mode_only``
   * - E9
     - high
     - One ``CTRL`` write of 0x0B (``RUN``, ``ECC_INJ1`` and ``CNT_CLR``) with
       ``ECC_CNT`` at 5 and ``FRAME_ERR`` set. Let the write reach the core at
       core edge t, where bits 0 to 2 take 0x3. Should bit 3 be stored, or the
       clear last more than one cycle, events after it would be lost as in
       release 1.2 and ``CTRL`` would read 0x0B.
     - None needed. ``ctrl_q[3]`` becomes a strobe (``write_ctrl &
       write_word[3]``), high only from edge t to edge t + 1 and set by the
       same ``write_ctrl`` as bits 0 to 2, so a write is applied whole or not
       at all. The counters clear at edge t + 1 and count again from t + 2. The
       patch leaves ``hold_clear`` as it was and does not show its source; the
       RTL outside the patch (``npu_cdc``) has ``hold_clear = ctrl_q[3]``, so
       the case holds. The
       ring's copy still carries the strobe in ``copy_q[25]``, and
       ``copy_ctrl`` leaves it out, so ``CTRL`` reads 0x03 even from a snapshot
       taken in the clear's cycle.
     - ``+test=eco2_clear_once`` (``CTRL`` read as 0x03, and the counters read
       at 15 ``ring_clk`` cycles or later hold exactly the events from the
       clear's cycle on)
   * - E10
     - high
     - A corrected word against the clear, with ``ECC_CNT`` at 5. A count that
       reaches ``ECC_CNT`` at edge t gives 6 and then 0, one at edge t + 1 must
       give 1, and one at t + 2 gives 1 (2 with another at t + 1). Release 1.2
       read 0 for every count until the second write.
     - None needed. In the clear's cycle the counter loads ``{7'd0,
       ev_ecc_corr}`` instead of 0, and every other cycle counts as before. An
       event up to edge t, the write's own cycle included, is cleared with the
       rest. The interface ("Ring registers") now says so and names the cycle
       in which the write reaches the core.
     - ``+test=eco2_clear_ecc`` (the clear's cycle is not seen at the ports, so
       corrected words are swept one core cycle at a time across it. A single
       word reads 0 and then 1, and a pair in adjacent cycles reads 0, then 1
       at exactly one offset, then 2.)
   * - E11
     - medium
     - Both weight-store banks correct a word in one cycle, and the second
       count reaches ``ECC_CNT`` a cycle later ("Weight store" in the
       interface). A pair in the clear's cycle must leave 2, and a pair at edge
       t leaves 1, since its second count arrives in the clear's cycle. The
       specification gave neither outcome.
     - None needed, but not shown by the patch. It takes ``ev_ecc_corr`` as
       one bit, and where the second count waits is outside its lines. Had it
       waited in the counter's own block, the ``hold_clear`` branch would have
       had to set it too. The RTL outside the patch keeps the second count in
       the fetch unit's backlog (``npu_wfetch``), ahead of ``ev_ecc_corr``, so
       the pair reads 2. Both outcomes are now in the interface ("Ring
       registers").
     - ``+test=eco2_clear_ecc`` (pairs from both banks in one cycle, swept
       across the clear, read 0, then 1 at exactly one offset, then 2)
   * - E12
     - high
     - A word with a double error against the clear, ``ECC_DED`` set before.
       Set at edge t, it must read 0 after the clear. Set at edge t + 1, it
       must stay set, and at t + 2 it is set again after the clear.
     - None needed. The clear loads ``ev_ecc_ded``. A double error and a
       corrected word in the one clear cycle leave ``ECC_DED`` set and
       ``ECC_CNT`` at 1, because each register takes its own event in the same
       branch.
     - ``+test=eco2_clear_ecc`` (words stored with ``ECC_INJ2``, swept across
       the clear, read 0 and then set)
   * - E13
     - high
     - A frame ends (its last result words reach the result buffer) in the
       clear's cycle, with ``FRAMES`` at 7. It must read 1, and 2 once the next
       frame ends. A frame that ends at edge t leaves 0.
     - None needed. The clear loads ``ev_frame_done``. ``BUSY`` and the result
       stream do not see the clear.
     - ``+test=eco2_clear_frame`` (frame ends swept across the clear, with
       ``FRAMES`` read at 15 ``ring_clk`` cycles or later)
   * - E14
     - high
     - A ``pix_first`` taken inside a frame, so that ``FRAME_ERR`` is set in
       the clear's cycle. It must stay set, and read 0 when set at edge t.
     - None needed. The clear loads ``ev_frame_err``. The four registers take
       their own events, so all four events in one clear cycle would leave
       ``ECC_CNT`` and ``FRAMES`` at 1 and both sticky bits set.
     - ``+test=eco2_clear_frame_err`` (``pix_first`` swept across the clear)
   * - E15
     - medium
     - A ``CTRL`` write of 0x01, then a write of 0x08 whose data byte arrives
       while the crossing is still busy, with ``WDROP`` 0 and the counters not
       0. Should the refused write clear anything, ``WDROP`` would not show
       that the clear is missing.
     - None needed. ``clear_write`` needs ``~wr_busy``, and the refused write
       sets ``WDROP`` in the branch with priority. It never reaches the
       crossing, so the core clears nothing. A later clear write that the
       crossing takes clears ``WDROP`` at the ring edge after its data byte,
       and the counters in the core. ``clear_write`` takes the crossing's own
       condition, because release 1.2 already sets ``WDROP`` from ``wr_req &
       wr_busy`` for every refused write, those during a core reset included.
     - ``+test=eco2_drop``
   * - E16
     - low
     - Two ``CNT_CLR`` packets without a gap, against the eight-cycle rule, so
       that the second data byte arrives three ``ring_clk`` cycles after the
       first. The interface gives the busy time as "about three" cycles, so the
       second write can find the crossing busy or free.
     - The patch handles both. If busy, the second sets ``WDROP`` and clears
       nothing, and the first clear stands. If free, it is taken, leaves
       ``WDROP`` at 0 and clears again about 27 core cycles after the first, so
       the events between the two clears are gone. The specification is unclear
       and should give the busy time in whole ``ring_clk`` cycles. Until then
       the test accepts either outcome and checks the counters against the
       ``WDROP`` that it reads.
     - ``+test=eco2_back_to_back`` (events between the two clears, counted when
       ``WDROP`` reads 1 and gone when it reads 0)
   * - E17
     - medium
     - The ring no longer clears ``WDROP`` from the core's copy, so the ring
       (``clear_write``) and the core (``write_ctrl & write_word[3]``) each
       decode a clear write. A write of 0x08 to ``STATUS``, ``ECC_CNT`` or
       address 0x0A or 0x82, or a ``CTRL`` write of 0x07, must clear nothing
       and leave ``WDROP`` as it is. Should the decodes differ, ``WDROP`` and
       the counters would clear apart.
     - None needed in the ring, which compares all eight address bits with 0x02
       and tests the data bit that the crossing carries (``wr_addr`` and
       ``wr_data`` are the same registers). The core's decode in ``write_ctrl``
       is not in the patch. It already keeps writes to other addresses out of
       ``CTRL`` in release 1.2, and the strobe uses it unchanged.
     - ``+test=eco2_clear_decode`` (those writes with ``WDROP`` set by a drop
       and the counters not 0, then a ``CTRL`` write of 0x08 that clears both)
   * - E18
     - medium
     - Software of release 1.2 writes ``CTRL`` 0x09 and, at least eight
       ``ring_clk`` cycles later, 0x01, with frames and corrected words between
       the writes. Release 1.2 lost every event in that window.
     - None needed. The first write clears once in the core and clears
       ``WDROP`` when taken. The second has bit 3 clear, so it writes bits 0 to
       2 and leaves ``WDROP`` alone. Events between the writes count from the
       edge after the first clear, and a drop between them now sets ``WDROP``.
     - ``+test=eco2_two_write``
   * - E19
     - medium
     - A host reads soon after a clear write. A read of ``ECC_CNT`` a few
       cycles after it returns the count from before the clear, while
       ``WDROP``, read directly, is already 0. A driver of release 1.2 that
       read ``CTRL`` until bit 3 showed 1 before its second write now waits
       forever.
     - The patch is right, but the specification was silent on when a read
       shows the clear, which acts one core cycle after bits 0 to 2 and can
       miss their first snapshot. The interface ("Reads and writes across the
       clocks") now gives 15 ``ring_clk`` cycles from the write's data byte
       (two to act, at most one for the clear, 12 to the copy) and says that
       bit 3 is never seen as 1.
     - ``+test=eco2_clear_once`` (reads at 15 ``ring_clk`` cycles)
   * - E20
     - medium
     - ``ring_rst_n`` rises at ring edge 0. The quiet period takes edges 1 to
       3, so the first packet allowed starts at edge 4 and its data byte
       arrives at edge 6. In that packet a read of ``ID``, ``CONFIG``, ``CTRL``
       or ``STATUS``, or a ``CNT_CLR`` write. Also a clear write taken by the
       crossing and a ring reset asserted in the next ring cycle, before it
       reaches the core.
     - None needed. The patch keeps the reset of ``wdrop_q``, and ``ID`` and
       ``CONFIG`` are constants, so the first packet reads 0x52 and ``{1,
       LANES}``, while ``CTRL``, ``STATUS`` bits 0 to 5 and the counters read 0
       until the first snapshot, within 12 cycles. The clear write in the first
       packet is handled like any packet that starts on the fourth edge, so it
       clears the core once and ``WDROP`` stays 0. The clear write in flight is
       applied whole (bits 0 to 2 and the clear come from one ``write_ctrl``)
       or dropped whole, and never replayed. Note that a host that sets
       ``CNT_CLR`` by read-modify-write within those 12 cycles reads ``CTRL``
       as 0 and so clears ``RUN``.
     - ``+test=eco2_ring_reset`` (the clear in flight applied or dropped whole,
       depending on the phase, and never later)
   * - E21
     - medium
     - ``core_rst_n`` rises during ring traffic, and a ``CNT_CLR`` write's data
       byte arrives in the first ``ring_clk`` cycle after it. Also a clear
       write taken by the crossing and a core reset asserted before it reaches
       the core, and a core reset first seen at the clear's edge t + 1.
     - None needed. A write in the first two ``ring_clk`` cycles can be refused
       (``wr_busy``), and then it sets ``WDROP`` and clears nothing, while the
       counters are 0 from the reset anyway. A write that is taken clears
       ``WDROP`` and clears the core once. The write in flight is dropped, and
       ``ctrl_q[3]`` can rise only from a ``write_ctrl`` after the reset, so no
       clear comes later. Reset has priority over the strobe and over
       ``hold_clear``, so a reset at t + 1 leaves 0 like any reset. Reads
       return the old copy for up to 12 cycles, with bit 3 as 0.
     - ``+test=eco2_core_reset`` (a load and corrected words after the reset,
       with no clear seen)
   * - E22
     - low
     - ``mbist_mode`` set with the counters not 0, a run, and ``CNT_CLR``
       written during the run and after ``mbist_start`` falls. Also a run
       started during a frame (E5), whose drained frame counts in ``FRAMES``
       and can set ``ECC_DED``, with a clear in the cycle of that frame's end.
     - None needed in the patch, which has no term on ``mbist_mode`` or the
       run, so the clear acts in ``mbist`` mode as in ``func`` and the ring
       goes on. The run clears only ``LOADED``, and the cut frame's events meet
       the clear as in E10 to E14. The specification does not say whether the
       run's own SRAM reads can count in ``ECC_CNT`` or set ``ECC_DED``, and it
       should. Until it does, the test checks the counters only after a clear
       written once ``mbist_start`` has fallen.
     - ``+test=eco2_bist``
   * - E23
     - medium
     - ``CONFIG`` reads ``{METAL_REV, LANE_COUNT}``, 0x13 with ``LANES`` at 3
       (the specification's "Size and lane count"). The interface gives its
       reset value as 0x14, right only for four lanes. ``npu_ring`` defaults
       ``LANES`` to 4, so a test that expects 0x14 passes only if the top level
       does not pass ``LANES`` down, and then ``CONFIG[3:0]`` is wrong.
     - The patch is right and the interface was wrong. Its register table now
       gives 0x13 (0x10 + ``LANES``, with ``LANES`` at 3 as built), and the
       test must expect ``{1, LANES}`` from the top-level parameter. ``ID`` stays 0x52, read
       directly like ``CONFIG``.
     - ``+test=eco2_config`` (expecting 0x13 and 0x52, also in the first packet
       after a ring reset)
   * - E24
     - medium
     - ``mbist_mode`` falls before ``mbist_start``, which the interface
       forbids, three cycles into a run (element 0, address 1, a write of 0
       pending), and ``mbist_start`` falls four cycles later. The BIST clock
       is stopped, so ``start_q`` stays 1 and ``state_q`` stays ``RUN``. The
       host loads the image again and runs a frame, which matches. Some 3,000
       cycles after ``mbist_start`` fell it raises ``mbist_mode`` for three
       cycles during the next frame of ``smoke``, which "Ports" allows. Until
       the first core edge after the rise, ``start`` is 1 again, so
       ``bist_sel``, ``bist_en`` and ``bist_we`` are 1 and every SRAM takes a
       write of 0 at address 1 at that edge, and ``mbist_run`` clears
       ``LOADED``. The frame gave 18 of 24 result words wrong and ``STATUS``
       read 0x00. With the controller stopped in ``DONE`` instead, the same
       pulse takes the macros from the core for that edge (2 words wrong,
       ``ECC_DED`` set, ``LOADED`` cleared), and ``mbist_done``, held at 1,
       clears at the pulse rather than at the next core reset as the
       interface says. Release 1.3 fails the same way, but there the pulse
       was itself outside the rules.
     - The interface's rule now covers it: ``mbist_mode`` may change once
       ``mbist_start`` has been low for two cycles with ``mbist_mode`` high,
       or since a core reset, and after an early fall of ``mbist_mode`` it is
       raised again only with ``core_rst_n`` low. The RTL is unchanged.
       Enabling the BIST clock gate while ``start_q`` is 1 (``mbist_mode ||
       start_q || !core_reset_n``) passed both sequences on a copy of ECO 3's
       RTL, but it changes when ``mbist_done`` clears and makes the gate's
       enable depend on a register in ``scan_shift``, so it was not taken.
     - None, since the sequence is outside the rule. A review test that
       makes it fails on ECO 3's RTL as above.
   * - E25
     - high
     - ``mbist_mode`` toggled every 23 and 61 cycles with ``mbist_start`` low
       throughout, through a load, the descriptor read and every frame of
       ``few_layers``, ``narrow``, ``order``, ``deep`` and ``power_virus``
       (ECO 3's own defect, extended to frames). Also a change of the pin
       inside the setup window of the gate's latch, since the pin is now
       asynchronous to ``core_clk``.
     - None needed. With ``start_q`` at 0, ``start``, ``bist_sel`` and
       ``mbist_run`` stay 0 and the SRAMs stay with the core. Every BIST
       register then has its next value equal to its present one, so even a
       short pulse from the gate changes nothing. All frames matched the
       model with ``LOADED`` kept. Release 1.3 fails the same runs (431
       errors in ``few_layers``, and ``power_virus`` never finished).
     - ``+test=eco3_mode_after_load`` (432 pulses 0 to 110 edges after a
       load's last word, across the descriptor read, and pulses early and
       late in a frame and between two frames). During a load, none. A test
       that toggles the pin through a load would.
   * - E26
     - medium
     - A run's first access. The run's first cycle follows the edge at which
       ``start_q`` rises. ``bist_sel`` needs ``state_q`` out of ``IDLE``, so
       it rises one edge later, and the first access (``w0`` at address 0)
       is made at the edge after that, once ``LOADED`` has fallen at the end
       of the first cycle. A functional access in the first cycle, a load's
       last write for example, still reaches its macro.
     - None needed. The clear has priority over that write (E7), and the
       run overwrites the whole store anyway.
     - ``+test=eco_bist_last_word`` (last word -4 to 2 edges from the run's
       first edge), ``+test=eco_bist_reload``
   * - E27
     - medium
     - ``mbist_start`` falls mid-run, in runs of 1 and 60 cycles.
     - None needed. ``start_q`` falls at the next edge and ``bist_sel`` with
       it, so the macros return to the core one edge after ``mbist_start``
       falls. The state resets an edge later, and ``access_q`` still at 1 in
       that cycle reaches no macro. Release 1.3 kept the macros until
       ``mbist_mode`` fell.
     - ``+test=eco_bist_last_word`` (each short run followed by a load and a
       frame checked against the model)
   * - E28
     - medium
     - A core reset during a run, and a run with ``mbist_start`` and
       ``mbist_mode`` held high through the reset.
     - None needed. The gate is enabled during reset, so ``start_q`` and the
       state reset, and ``bist_sel`` stays 0 until the new run's second
       cycle. The held start gave ``mbist_done`` 20,486 cycles after
       ``core_rst_n`` rose (three edges of synchronizer and start register,
       then 20,483) with ``mbist_fail`` 0, and a load and a frame after it
       matched the model.
     - ``+test=eco_bist_core_reset`` for a reset during a run with
       ``mbist_start`` lowered inside the reset. A start held through the
       reset, none. A test that holds both through it would.
   * - E29
     - medium
     - In ``mbist`` mode release 1.3's ``bist_sel`` was the pin, constant
       under the mode's case analysis. It is now ``start_q & (state_q !=
       IDLE)`` from registers on the BIST clock, and it selects the
       multiplexer of every SRAM input (some 600 inputs, on both sides of the
       keep-out).
     - None shown. The flow's constraints leave ``mbist_mode`` free, so a
       path from the pin through these selects has been timed and buffered
       since release 1.0.1, and ``bist_en`` and ``bist_data`` take the same
       trip from the same registers. The new path adds an AND and a two-bit
       compare.
     - Sign-off's setup check in ``mbist`` on release 1.4's routed database
       (run release-7): +5.1 ps at SS, the same worst slack as ``func``.
   * - E30
     - high
     - Pixel port with the input register between port and queues. A word
       taken at edge t enters its queue at edge t + 1, while the port may
       take the next word, for the other queue, at the same edge. Worked with
       both queues at three and four words.
     - None needed. After a take, ``ready_q`` is computed from the room of
       the next word's queue (the other one), and without a take from the
       waiting word's own queue, whose count already holds the word in the
       input register, so no word is taken without room. A full queue whose
       head waits on a read holds ``pix_ready`` low only until the head is
       written, at most 263 cycles (E34), so the port cannot deadlock.
     - ``+test=power_virus`` and ``+test=eco3_even_g_rate`` (a queue is
       full in 1,940 and 4,779 cycles, and the port waits for room in about
       as many), with the RTL's assertion that a fill finds a free entry
   * - E31
     - high
     - Row order and completion: one-word rows with K = 3 (``C0 * G`` = 1),
       two-word rows, rows of 3, 9 and 15 words, a 1x1 first layer, three
       rows in flight at a frame start, H = 1024, frames back to back. With
       one-word rows, row y + 1 in queue 1 is written while row y waits in
       queue 0.
     - None needed. The oldest open row completes once ``row`` has passed
       ``done_tag``, no word of it is in the input register, and neither
       queue's head after this cycle's write carries its tag. Each queue is
       in row order, so a head is the only place such a word can be, and row
       y + 1 completes at the earliest in the cycle after row y. ``row`` is at most three
       rows ahead of ``done_tag`` (rows 0 to 2 at a frame start with K = 3,
       two after that), so the 2-bit tags never alias. At a frame end the
       queues are empty, and ``done_tag``, ``row`` and the parity return to 0
       together. Cases of every shape above matched the model.
     - ``+test=order`` (``deep``, one-word rows), ``+test=narrow``,
       ``+test=smoke``, ``+test=power_virus``, with the RTL's assertion that
       no word of a completed row is left. Odd rows of more than one word, a
       1x1 first layer and H = 1024, none: every bench case has a 3x3 first
       layer and even or one-word rows. A case with a 1x1 first layer and
       3-word rows would.
   * - E32
     - high
     - Address counters of the queues. With K = 3 a queue wraps after
       ``2 * pix_row_words`` words, with K = 1 after ``pix_row_words``.
       Cases: 128-word rows at base 0 with K = 3 (``slot_words`` 256), 15-word
       rows with K = 3 at base 226 and with K = 1 at base 241, 128-word rows
       with K = 1 at base 128, one-word rows with K = 1 (one address a queue)
       and K = 3 (two).
     - None needed. The capacity rule keeps ``base + slot_words`` within 256,
       so ``last_addr`` is at most 255, and 256 words a queue occur only at
       base 0, where the 8-bit sum gives 255. Every case above ends each
       queue at 255 or at its own last address and matched the model.
     - K = 3: ``+test=eco3_even_g_rate`` and ``+test=power_virus`` (wrap at
       255 from base 0), ``+test=order`` (``deep``). K = 1, none. A case with
       a 1x1 first layer would.
   * - E33
     - medium
     - A core reset mid-frame, and ``RUN`` cleared and set again while a
       frame's pixels are still entering (7 and 11 pauses in the frames
       of ``power_virus`` and ``even_g``).
     - None needed. The reset clears the counts, head addresses, tags, row
       and parity in one edge. With ``RUN`` clear ``pix_ready`` falls, the
       words already taken are written, the open row stays incomplete and
       ``BUSY`` stays 1, and the row goes on when ``RUN`` is set. Every frame
       matched the model.
     - ``+test=reset_core`` (reset half way through the pixels and a third
       into the results, then a frame). ``RUN`` cleared mid-frame, none. A
       test that pauses a frame over the ring would.
   * - E34
     - high
     - A head waiting for a bank that is read. After 8 cycles with
       ``row_wait``, or at its 256th cycle in any case, ``pix_overdue`` sets
       ``skip`` for one cycle, and ``skipped`` holds until the head is
       written. Can a word wait forever, or skips starve the lanes?
     - None needed. Every bank read comes from an issue, so the lost issue
       leaves both banks unread six cycles later and the head is written by
       then, at most 263 cycles after it became the head. A word causes at
       most one skip, so skips never outnumber pixel words. ``row_wait`` is
       ``can_choose && !choose``, registered, so it is high only while no
       next unit is chosen.
     - ``+test=eco3_even_g_rate`` (405 skips, every one with ``row_wait``).
       The 256-cycle skip fires in no bench test (the longest head wait is
       141 cycles, in ``power_virus``). It needs more than 256 cycles of
       reads of one bank, longer than a word group, so only units back to
       back on one bank reach it. None. A case built for that would.
   * - E35
     - high
     - Pixel writes against write-backs to layer 1's pair, now that two heads
       can claim both banks in the same cycle.
     - None needed. A bank whose queue has a head is never given to a
       write-back, even while a read holds the head off. The bank's address
       and data select use the same head bit, so the two are never written
       in one cycle. A write-back waits at most until its bank's queue
       empties, which follows within a few cycles once the sequencer stalls
       for write credit. Three-layer cases with layer 3 on pair 0 at G = 8
       gave 4 to 13 cycles with a pixel head and a write-back for one free
       bank, and matched the model.
     - None. In all 12 runs of the ECO 3 bench list no cycle has a pixel
       head and a write-back for the same bank, so dropping the pixel
       priority goes unseen. Such a three-layer case would cover it.
   * - E36
     - medium
     - New paths in the feature rows: ``row_wait`` from the sequencer to the
       ``skip`` register through a compare and an OR, the pop through the
       next head's tag to ``done_tag`` and ``pix_row_done``, and the input
       register now loading eight queue entries for each bit instead of four.
     - None shown. Each is one or two gates deeper than release 1.3's
       matching path.
     - Sign-off's setup check in ``func`` on release 1.4's routed database
       (run release-7): +5.1 ps at SS. Which paths set that figure was not
       read.

One observation was not a fault. Without a bias, 192 products of INT8 values
cannot saturate a 24-bit accumulator (3.1 M against 8.4 M). Each accumulator is
now preloaded with its channel's 24-bit bias, so saturation can occur, and
``+test=saturate`` covers it.
