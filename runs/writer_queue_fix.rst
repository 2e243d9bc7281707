Run writer_queue_fix
====================

Release 1.0 lost words in the testbench run ``aligned_bursts``: packed 9-dword frames in runs of
17 busy cycles, with the next chunks of all four ports on one bank. This run compares fixes at the
cause, each synthesized and placed with ``make place THREADS=4`` from the same flow, and each run
on the testbench.

Cause
-----

The bench's occupancy monitor (tb/sfr_tb_occupancy.sv) counts on every cycle the slots held by
each writer and reader and the words in each writer queue. On ``aligned_bursts`` at commit
ea4f0f2, writer queue 3 dropped the first word at cycle 701 out of reset, 20 cycles into the
first burst:

::

    - writer queue 3, cycles with 0 to 4 words: 623 50 24 2 2; 80 words arrived, 1 dropped in a full queue, the first at cycle 701 out of reset
    -   writer 3: 624 69 1 5 3; 3 cycles offered and refused, longest run of full slots 2

The trace around it (``+occupancy_trace=701``) shows all four writers holding words for the same
three or four banks (banks 2 to 5 in cycles 690 to 701), and the scheduler granting three writes
a cycle between them against about 4.4 words arriving. The writer then held three of its four
slots. A slot granted in one cycle is free only in the next, so with one grant a cycle a writer
holds three, and its queue took the rest of the backlog until it was full.

Fixes compared
--------------

- Queue of eight words (``WORD_DEPTH = 2 * REQUEST_SLOTS``), the plan's fix of release 1.0.
- A writer that offers two entries a cycle, so that the queue empties into the slots as fast as
  the unpacker fills it (two_entries.patch, the tried change as ``git diff`` against commit
  ea4f0f2, RTL and monitor).
- Queue of sixteen words (``WORD_DEPTH = 4 * REQUEST_SLOTS``), after the new run
  ``aligned_random`` failed with eight.

Figures are synthesis's report, the placed design area and the placement power report (slow
corner, the timer's default activity, macros included), and the setup slack at SS after
placement with ideal clocks. The flow then still sized the die from the synthesized cells at 63%
starting utilization, so each fix was placed on an outline of its own (release 1.0's 320.98 x
246.78 um grew to 336.10 x 258.39 um with the queue of sixteen). The areas and cell counts compare
directly, and the slack only roughly. The chosen fix was then laid out in the specification's
outline (run closure_1_1).

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - placed area (um2)
     - power at placement (mW)
     - placed WNS (ps)
     - aligned_bursts
     - aligned_random
   * - release 1.0, queue of four
     - 116,304
     - 35,106
     - 47,110
     - 326
     - -5.9
     - word lost at cycle 701
     - lost
   * - queue of eight
     - 121,568
     - 38,538
     - 48,751
     - 318
     - +15.7
     - passes (deepest queue 6)
     - word lost at cycle 786
   * - two entries a cycle
     - 119,857
     - 35,106
     - 47,538
     - 323
     - +15.5
     - word lost at cycle 701
     - not run
   * - queue of sixteen
     - 132,401
     - 45,354
     - 52,031
     - 335
     - -25.4
     - passes
     - passes (deepest queue 11)

The two-entry writer fails ``aligned_bursts`` at the same cycle as release 1.0. Its slots fill
with words for the contested banks, so the scheduler still grants one word a cycle to each
writer, and the backlog lies in slots and queue as before. It adds 3,553 cells and no register.

The queue of eight passes ``aligned_bursts`` but not ``aligned_random``, where writer queue 2
dropped a word at cycle 786 with three slots held, and one of the 30 aligned burst draws of
tests/throughput.py lost 17 dwords. With the chunks aligned, the writers fall behind their ports
by different amounts until they write different banks. The deepest queue reached eleven words
in ``aligned_random``, so the queue holds sixteen.

The worst placed paths of the sixteen-word queue are inside the chunk pool's free-map search
(-25.4 ps) and the scheduler's slot flags (-24.7 ps), outside the changed logic; the reassembly's
own paths met. Placed slack moves by this much between placements of one RTL (-5.9 and +15.7 ps
above), and the flow's repair after the clock tree closes it (see run closure_1_1).

Throughput on both queues
-------------------------

``python3 tests/throughput.py DIR`` on commit db4fc05 (queue of sixteen) printed every row of the
plan's Throughput table with no lost dword and ended ``PASS: no row of the lossless load loses a
dword`` (155 s). The same script on a copy of that tree with ``WORD_DEPTH = REQUEST_SLOTS``
(release 1.0's queue) ended ``FAIL: 7 rows of the lossless load lose dwords`` with exit status 1,
which is the script's check seen failing. Lines from the second run:

::

    packed 9-dword frames, random in every 20                               100%  85.0%     33372      36
    packed 9-dword frames, runs of 34 busy cycles                           100%  85.0%     33372     972
    packed 9-, 13- and 17-dword bursts, runs of 17, aligned (30 draws)      100%  81.6%     50032     605  (25 of 30 draws lose)
    packed 9-dword frames, random in every 20, aligned                       95%  85.0%     34412     459

Longest busy run with no loss, ready 100%, from the two runs:

.. list-table::
   :header-rows: 1

   * - frames
     - queue of four, chunks after reset
     - queue of four, chunks on one bank
     - queue of sixteen, chunks after reset
     - queue of sixteen, chunks on one bank
   * - packed 9 dwords
     - 24
     - none (17 loses 396)
     - 160
     - 51
   * - packed 13 dwords
     - 40
     - none (17 loses 546)
     - 192
     - 64
   * - packed 17 dwords
     - 51
     - 34
     - 256 and more
     - 256 and more

What was not run
----------------

The two-entry writer was not run on ``aligned_random`` or through the throughput table, and no
fix was routed except the one chosen.
