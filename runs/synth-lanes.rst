synth-lanes: first synthesis and the lane count
===============================================

The block was synthesized twice with the flow's final synthesis settings
(``make synth``: read_slang, CORNER = WC, LVT first, then RVT and SLVT, an empty
adder map, ``-noabc`` with the flow's ABC speed script at 1,111 ps), once with
``LANES`` = 4 and once with ``LANES`` = 3. The count that decides is the logic
cells, buffers and ties aside (design review R12).

From ``reports/.../synth_stat.txt`` of each run::

    LANES = 4:  94058 cells  (12373 BUFx*, 2 TIE*)   Chip area 21805.2 um2
    LANES = 3:  74248 cells  ( 9760 BUFx*, 2 TIE*)   Chip area 19183.8 um2

========  ===========  ==========  ====================  ==========
LANES     Logic cells  Flip-flops  Standard cells (um2)  SLVT share
========  ===========  ==========  ====================  ==========
4         81,683       10,087      11,098                not taken
3         64,486       8,156       8,758                 17.9%
========  ===========  ==========  ====================  ==========

One lane slice (lane, decoder and decoded-weight buffer) is about 17,200 logic
cells, so five lanes would map to about 98,900. Three lanes come nearest the
planned 50,000 and were chosen. The design is still 29% over the plan's
figure. The plan's unit table estimated 2,500 cells for a decoder (each maps
to about 4,500, with its own copy of the layer's code tables) and 7,000 for a
lane (about 8,000, with a synchronous reset on every pipeline flop). A shared
table store for all decoders would save about 2,000 cells. It was not done at
this stage because it changes the decoder interface.

The macro area at three lanes is 2 x 3,387 + 4 x 702 + 3 x 281 = 10,426 um2.
Not measured here: cell area after repair and the tree, which sets the
outline at RTL freeze.
