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
       in which 3x3 and 1x1 layers leave a bank free, and a pixel word that has
       waited four cycles makes the sequencer skip one issue.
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
       falls. Its results are meaningless and the image is loaded again. The
       host clears ``RUN`` and waits for ``BUSY`` 0 before a run, as the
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

One observation was not a fault. Without a bias, 192 products of INT8 values
cannot saturate a 24-bit accumulator (3.1 M against 8.4 M). Each accumulator is
now preloaded with its channel's 24-bit bias, so saturation can occur, and
``+test=saturate`` covers it.
