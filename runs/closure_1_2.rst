closure_1_2
===========

The first whole sign-off of release 1.2 ran on the final layout of commit 516a94f (the clock grid on
the macro columns), as ``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on commit
7bdaf39, whose later commits change no layout input. It failed two checks:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1700 s
           fail drop/VSS: 3.0216 % (at most 3), 19 mV at clock_quadrant_1_1 (274.374, 188.46)
   FAIL  clocks       11 of 13 items passed, 3728 s
           fail slew/func/TT: 82.395 ps (at most 60), u_return_select.column_data[780]$_DFFE_PP_/CLK; 81 of 45370 pins over
           fail slew/shift/TT: 82.395 ps (at most 60), u_return_select.column_data[780]$_DFFE_PP_/CLK; 81 of 45370 pins over
   SIGNOFF FAIL periconia_sfr (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, the goals included (power 136.07 mW, die 86,844 um2). Setup at SS was
+1.33 ps and hold at FF +7.57 ps, in both modes.

Static drop
-----------

The worst nodes are all on one row, at the rail's east end beside the macro column at x = 277.3
um. Sign-off's node voltages along that row rise from 3.1 mV at x = 264.7 um to 19.0 mV at the
quadrant buffer (x = 274.4 um). The row's last VSS strap via is at x = 270.08 um; the next strap
pair, at x = 275.5 um, lies past the row's end cap (x = 275.24 um), so the last 5.2 um of the rails
hang from one via. The rails are 18 nm wide, and the quadrant buffer draws 69 uW (0.11 mA), which
over that length drops about 15 mV. Two other quadrant buffers stood within 8 um of a macro side
too (12.8 mV on VSS, 10.2 mV on VDD); no tap buffer was in the worst eight.

The tree places each quadrant buffer at the middle of its taps. The kept fix moves the root and
the quadrant buffers sideways until they are at least 8 um from the side of any macro level with
them (``clear_of_macros`` in flow/clock_tree.tcl), which puts every one of them within the strap
vias. Moving the tap buffers as well was tried first: it changed the tree under every tap, and the
routed repair then ended at -5.0 ps of setup. It was not kept.

Clock-pin slew
--------------

The 81 pins belong to gate copies and gates that the leaf balance had sized down to ``ICGx2``
because they arrived early, under 12 to 24 registers. On the routed tree 247 leaf drivers gave
more than 60 ps at SS, up to 106 ps, where release 1.1's tree reached 56.9 ps at TT. Release 1.2
gates more registers, and its balance still sized by arrival alone. The balance now takes the
slew at each driver's loads too: a driver over 50 ps at SS on the tree stage's estimate goes one
size up whatever its arrival, and one within a quarter of that cap does not go down.

Setup margin
------------

The worst setup path at SS runs inside the chunk pool, from ``map_turn[19]`` through 17 cells to
``offer_chunk[49]``. Its launch register hangs on an east tap and its capture register on a west
one, and the capture clock arrives 65 ps earlier. Release 1.1's worst path had +8.9 ps. Repairing
setup to a margin of 10 ps after routing was tried: on this tree the flow then read +10.5 ps; with
the quadrant buffers moved as above it read +11.4 ps, and ``signoff run --only slack,electrical``
on that layout read -0.8 ps on the input path from ``drain1_ready``, which the flow's view had
above 10 ps. The margin was not kept, and the loss of setup margin against release 1.1 stays
open.
