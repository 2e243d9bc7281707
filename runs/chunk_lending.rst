Run chunk_lending
=================

At the last free chunks a port that opened frames on its two streams a cycle apart lost one of
them whole. This run replaces the chunk pool's hand-over with lending on a forecast, checks it on
the testbench before and after, and lays the repaired RTL out again from synthesis in the same
outline, with the flow, constraints and settings of run port_buffers.

Cause
-----

After every map is empty the only free chunks are those held ahead. The hand-over decided a cycle
ahead from a flag that counted at most one take a port (a port was urgent while it held none and
a frame was opening or near a chunk boundary), and a chunk held ahead could be taken only by its
holder. In ``pool_two_streams`` ports 0 and 3 hold two chunks each and ports 1 and 2 none. Both
givers chose port 1 in the first urgent cycle, so port 2 got its chunk a cycle later and was then
no longer urgent, while port 0 topped up port 1, which needed nothing more. Port 2's stream-0 frame
took its chunk, and the first word of its stream-1 frame found none: POOL_EMPTY 32 and
DROPPED_FRAME 1 on port 2, and STATUS read 1 free where it must read 0.

Repair
------

Each unpacker forecasts, from its stage 2 registers and flags of each stream's state, whether the
words that it registers at the next edge start a chunk and whether such a word opens its frame.
The reassembly drops the forecast for a frame that is already truncated and passes it on as a
need, which the pool registers; the registered need stands for the port's take in the current
cycle. Once every map is empty, a port that needs a chunk in the next cycle and holds none after
the current take borrows one from the ports that hold more than their take now and their need
next: second chunks first, ports in order, then first chunks, borrowers in port order. A borrower
has nothing to lend, so at most two chunks are lent a cycle. The busy, urgent and idle flags and
the hand-over rules are gone (commit e36bbbc).

Runs
----

Verilator, ``tests/run_bench.sh``, on the RTL of commit 2c79065 and of commit e36bbbc:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - before
     - after
   * - ``pool_two_streams``
     - fails as listed: access 3, STATUS read 1, expected 0 (cycle 1450)
     - passes
   * - ``pool_random_fill`` with its 48 new trials at the last free chunks
     - fails at access 338: STATUS read 1, expected 0 (cycle 111933)
     - passes (237,673 cycles, 13 s)
   * - the other 26 runs
     - pass
     - pass

The new trials were first drawn with each port's frames spread at random over the ports and the
fill started at random offsets; on the RTL before, 24 such trials all passed, so the fill now
gives each port a quarter of the frames and starts the ports together in half of the trials.

The bound check of the forecast (tb/sfr_tb_forecast.sv, run by ``tests/run_bench.sh`` only)
compares each unpacker's forecast with the words that it registers one edge later, and passes on
all 28 runs. Two changed forecasts were run to see it fail: counting a packet with four head
dwords as a chunk start failed run ``errors`` on port 2 at cycle 169 out of reset (``forecast 1
... words 01 at 1``), and dropping the term of a frame inside one packet made the pool's new
assertion fail (``port 0 took a chunk without a forecast need``, cycle 185).

Sign-off's function checks on commit e36bbbc (``signoff run --only
lock,design,bench,mutants,coverage``) passed: the twelve runs, coverage, and mutants 27 of 30 and
18 of 20. The pool's survivor 5 of the draw before, a term of the hand-over, is gone with it.

Layout trials
-------------

``make final THREADS=8`` in a folder of its own for each, judged at placement and after the
routed repair (the flow's own reports, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - form of the pick
     - placement WNS
     - routed repair WNS
     - worst path
   * - the rank of each of eight spare entries and four borrowers by adders
     - +0.5 ps
     - -6.3 ps
     - an unpacker's stream state to the pool's offer registers, after the routed repair too
   * - a first and a second spare entry to the first and second borrower
     - +15.2 ps (the pool's offers +25.7 ps)
     - +1.6 ps
     - ``drain2_ready`` to its port registers; the pool's map search +2.3 ps
   * - the same, with a forecast term that no input reaches taken out (commit e36bbbc, kept)
     - +13.0 ps (the pool's offers +22.0 ps)
     - +1.7 ps
     - the bank scheduler to ``rd_grant_valid[0]``

The first form computed a three-bit count of the spare entries ahead of each entry and a two-bit
count of the borrowers ahead of each port, and its adders sat between the forecast's arrival and
the offer registers. The kept form needs only whether one or two spare entries come first.

Kept layout
-----------

``make final THREADS=8`` on commit e36bbbc, in the outline, flow and settings of run
port_buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - port_buffers (c599fd0)
     - chunk_lending (e36bbbc)
   * - synthesized cells / flops (sign-off's count)
     - 132,659 / 45,420
     - 133,943 / 45,404
   * - flow's setup WNS at SS after the tree; after the routed repair
     - +1.8 ps; +3.2 ps
     - +7.4 ps; +1.7 ps
   * - flow's hold WNS at FF, functional and shift
     - +10.0 and +10.0 ps
     - +10.1 and +10.1 ps
   * - standard cells after layout / hold buffers / on scan-in paths
     - 160,362 / 4,966 / 812
     - 161,283 / 4,924 / 859
   * - design area with the macros (``make hold-cells``)
     - 53,709 um2
     - 53,815 um2
   * - core_clk insertion SS / FF; skew SS / FF
     - 358.9 / 250.4 ps; 56.6 / 43.2 ps
     - 364.9 / 254.4 ps; 56.6 / 46.5 ps
   * - core_clk port registers from their mean, SS / FF
     - 23.6 / 16.4 ps
     - 16.3 / 16.0 ps
   * - axi_clk insertion SS / FF; ``axi_clk_out`` SS / FF
     - 375.5 / 254.0 ps; 108.7 / 54.7 ps
     - 368.4 / 246.4 ps; 130.8 / 66.6 ps

Every stage's port buffer check passed, the router left no marker, and the clock report passed
every check. ``make handoff`` passed every read-back. The abstract changed only in the pins that
follow the units (AXI and ``timebase`` pins by fractions of a micrometre, scan pins with their
chains), and the abstract and the SS, TT and FF models were committed (commit f9f8938). On the
models the worst setup is 7.9 ps (``drain1_ready`` at SS) and the worst hold 13.0 ps (ingress at
FF).

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on commit 1531055, alone on the
machine:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1223 s
   PASS  mutants      2 of 2 items passed, 4057 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS periconia_sfr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - port_buffers
     - chunk_lending
   * - setup WNS at SS
     - +11.2 ps (``rd_grant_valid[2]`` to bank 8)
     - +7.7 ps (``drain1_ready`` to its port registers)
   * - hold WNS at FF, functional and shift
     - +7.2 and +7.2 ps
     - +6.7 and +7.6 ps (``timebase[22]`` to its register)
   * - power on the workload at SS; clock
     - 137.7 mW; 27.5 mW
     - 138.7 mW; 28.1 mW
   * - static IR drop, worst rail
     - 1.48%
     - 1.86% (11.7 mV, VSS)
   * - coverage, lines / branches
     - 98.8% / 97.8%
     - 98.5% / 97.3%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Coverage fell because none of the twelve sign-off runs lends a chunk: the three lines that take a
lent chunk into a borrower's offers are the pool's part of the uncovered list, and the pool runs
outside the twelve reach them. The power rose by 1.0 mW, 0.4 mW of it in the clock trunk and 0.4
mW in the bank units' repair buffers (the project's power breakdown); the locked goal of 140.5 mW
is met by 1.8 mW.

The project's checks in the same run passed but one: ``make equiv-final`` gave no answer in its
layout step (the final netlist against the placed one, register by register), "registers without
partner (clock gates)", 2,671 of them. A script that followed each gate copy's enable back
through buffers and inverters found 34 copies, of the unpackers' stream state gates among
others, whose enable came from the logic as synthesized while their originals' enables had been
rebuilt by timing repair; the layout of commit c599fd0 had 14 and passed. With those 34 copies
moved onto their originals' enable nets the one-step proof passed. ``make equiv-final`` now moves
every copy onto its original's enable net in a copy of the final netlist, proves that copy
against the placed netlist, and proves the final netlist as it is against the copy, each copy
then paired by its own name (``scripts/netlist_edit.py --tie-gate-copies``, tools/equiv.mk). On
this layout all three steps are EQUIVALENT, and ``make equiv-final-bad`` rejects its netlist with
an inverter before ``drain0_data[0]``. Sign-off's own ``equiv`` check, the final netlist against
the synthesized one, had passed in the run itself. A proof of the final netlist against the RTL in
one step, registers free, gave no answer after about 16 minutes, and one in the mode that frees
the registers (settled) gave none either.

Not run or open
---------------

- No pool run was made at ``LANES = 16``.
- The need counts a forecast word that a full writer queue or end storage then drops, and the
  next word of a frame that lost a word that way in the cycle before. In that overload a chunk can
  be held back for a cycle while another port's word is refused. No run reaches it.
- ``pool_handover_race`` no longer reaches the state that it was made for, a giver taking its only
  chunk as another port asks: under lending a port's only chunk is never lent while its forecast
  says it may take it. Its input is kept, and it now checks a lender's own take in the cycles in
  which another port starts to borrow.
