power_recovery
==============

Release 1.1 drew 146.5 mW on the workload at SS (run closure_1_1), against release 1.0's 140.5 mW
and the plan's estimate of 126 mW. The plan's Power section splits that figure by unit and class
and names the causes: the registers that loaded on every edge, the clock network and the repair's
buffers. This record gives every fix that was tried at those causes, kept or not, and the area
fixes that the new outline needed.

Method. Power is sign-off's on the workload at SS (``signoff run signoff/periconia_sfr.toml
--only power``), with the configuration's macro additions, on the final layout that the change was
carried to. A fix that failed timing before routing was not carried to sign-off; its row gives
the placement stage's own ``report_power`` at the slow corner with the tool's default activity,
against the same figure of its baseline, which shows the direction only. Areas are the design
area after the last stage reached (``report_design_area``, macros included).

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 18 18

   * - change
     - layout
     - power (mW)
     - area and timing
     - kept
   * - none (release 1.1)
     - commit eb04b71, outline of release 1.0
     - 146.5, clock 27.2
     - 53,219 um2
     - baseline
   * - clock gates on the return select's column registers, on each event counter and on the
       unpackers' first two stages (commits 0389693, 65835a4)
     - commit 65835a4, outline of release 1.0
     - 135.1, clock 25.8 (internal 82.1, switching 31.6, leakage 7.8)
     - setup and hold met at sign-off
     - yes
   * - ``repair_timing -recover_power`` after the clock tree, at setup margins of 10 and 0 ps
     - the 63% die, placement of commit b1887f1
     - unchanged: the tool took every swap back
     - unchanged
     - no
   * - an enable on the unpackers' ``in_dwords`` (commit 52d22fa; 1.3 mW in release 1.1)
     - the 63% die
     - not measured
     - the control registers moved 60 um west, and the final layout missed the core_clk skew
       (67.9 ps) and the AXI port registers' spread (26.2 ps)
     - no, taken back in d505abb
   * - synthesis for area with high effort (commit fb506e9), for the die
     - the 63% die
     - not measured alone
     - cells with their scan twins 26,557.3 um2 against 26,636.6; die 86,844 against 87,046 um2;
       design area after routing 53,570 against 53,522 um2
     - yes
   * - no buffers kept from timing-driven global placement (``-keep_resize_below_overflow 0``)
     - the 63% die, area synthesis
     - placement estimate 302 against 316 mW
     - placement: 51,779 against 51,934 um2, setup -24.5 against -0.0 ps; after the routed
       repair -14.1 ps (its tree was the sized-down trunk of run outline_clock)
     - no
   * - the clock grid's columns on the macro columns (commit 516a94f), for the skew
     - the 63% die, area synthesis
     - 136.1, clock 26.7 (internal 82.5, switching 32.0, leakage 8.1)
     - 53,543 um2; setup +0.8 ps, hold +10.0 ps in the flow's view
     - yes; the final layout adds the fixes of run closure_1_2: 136.3 mW, clock 26.8, 53,563 um2

The final layout draws 136.3 mW (run release_1_2_record), within release 1.0's 140.5 mW and
10.3 mW above the estimate.

What limits it:

- the macros, 56.7 mW, are the requirements' figures and are fixed: each ``fakeram_256x64`` is
  raised to 1.6 mW and each ``fakeregfile_128x64`` to 1.0 mW, 13.5 mW over their Liberty power;
- the clock network, 26.7 mW, for which the estimate had no line. Gating cut the flops' clock
  pins from 21.9 to 14.4 mW, but added 2.1 mW of gates and copies. The 461 local buffers take
  12.4 mW. The tree is in SLVT cells: in LVT it already reached 374.4 ps at global route
  against the 380 ps cap (run clock_trunk, tree D2);
- the repair's buffers, 11.8 mW, of which 6.5 mW in the trees into the bank macros' inputs. Taking
  the placer's buffers out cost 24.5 ps of setup, and no other fix of them was tried.

Design area. The target of this release, below release 1.1's 53,219 um2, is not met: the final
layout has 53,563 um2. The die grew by 7,634 um2 at the same cells, and the longer wires take more
repair and clock buffers (standard cells after routing 29,593 um2 against 29,289). Synthesis for
area took 79 um2 off the cells, which routing gave back, and the one fix that cut the repair's
buffers failed setup.
