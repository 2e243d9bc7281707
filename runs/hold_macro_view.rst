Hold into the macros: the repair's extraction against sign-off's
================================================================

Sign-off read hold into the record queues and banks several picoseconds tighter than the routed
repairs did. On the layout of release 1.1 its worst hold at FF, in both modes, was +6.95 ps from
``g_port[1].u_reassembly.rec_data_n[43]`` to the write data of the port 1 record queue
(``wdata_in[43]``, clocked by ``wclk``), where the repair had left +11.4 ps. Release 1.1 covered
the banks alone, with 4 ps more hold uncertainty on their ``clk`` pins in the shift repair only.

Sign-off's worst macro paths were timed with the repair's own set-up (``7_4_shift.odb``, both
corners, the SDC read as ``flow/eco.tcl`` and ``flow/eco_shift.tcl`` read it), once on the
router's own SPEF and once on sign-off's ``parasitics/FF.spef``. The queue path, shift mode at FF,
in ps:

.. list-table::
   :header-rows: 1

   * - term
     - sign-off
     - repair, own SPEF
     - repair, sign-off's SPEF
   * - launch clock at the register's CLK
     - 193.3
     - 191.6
     - 193.5
   * - register and data path to ``wdata_in[43]``
     - 84.5
     - 87.7
     - 84.5
   * - data arrival
     - 277.8
     - 279.3
     - 277.9
   * - capture clock at ``wclk``
     - 229.0
     - 225.8
     - 228.2
   * - of it, the clock gate stage into ``wclk``
     - 27.1
     - 26.2
     - 26.2
   * - slew at ``wclk``
     - 28.6
     - 27.5
     - 27.5
   * - uncertainty, CRPR
     - 8.0, -16.1
     - 8.0, -15.9
     - 8.0, -16.1
   * - library hold time
     - 50.0
     - 50.0
     - 50.0
   * - slack
     - +6.95
     - +11.44
     - +7.80

The largest term is the data path. The router's extraction gives its three nets 2.56, 3.93 and
9.74 fF where sign-off's gives 2.29, 3.67 and 9.45 fF, and the path is 3.2 ps slower in the
repair. Over the whole layout the router's extraction reads 5 to 19% more wire capacitance than
sign-off's (the most on nets under 2 fF). Our reading is that at a register the capture clock is
slowed as well and takes most of that back, while at a macro it ends in a clock gate that drives
a 25 fF clock pin, where the wire counts for little. The other candidates do not differ. Both read the same macro Liberty, whose
hold time is a flat 50 ps. The derates come from the same SDC, the clocks are propagated in both,
and CRPR follows the parasitics. Timing the fast corner alone gave the same slacks as the two
corners of the repair. Sign-off's copies of the SEQ Liberty differ only in the condition of the
clock gates' falling arc, and reading them changed nothing.

With sign-off's SPEF loaded, the repair's set-up matches sign-off on every end except the queue
pins. The change of slack from sign-off to the repair, median over the ends at FF in shift mode
with sign-off slack under 40 ps (the functional mode gives the same):

.. list-table::
   :header-rows: 1

   * - ends
     - count
     - own SPEF (ps)
     - sign-off's SPEF (ps)
   * - bank data pins (``clk``)
     - 2,124
     - +1.88
     - +0.01
   * - queue write pins (``wclk``)
     - 286
     - +2.78
     - +0.83
   * - queue read pins (``rclk``)
     - 31
     - +2.15
     - +0.83
   * - register SI pins
     - 44,916
     - +0.52
     - 0.00
   * - other register pins
     - 16,503
     - +0.82
     - 0.00

The 0.8 ps left at the queue pins is the router's timer. With the same SPEF and Liberty it gives
the clock gate stage into ``wclk`` and ``rclk`` (ICGx4 and ICGx5) 0.8 ps less delay and 1.2 ps less
slew at the pin than sign-off does, and it agrees within 0.1 ps at the banks' gates. An OpenROAD
session with the repair's set-up, meant to place that term, did not report the path and is not
counted here.

The repair cannot read sign-off's kind of parasitics from its own extractor. OpenROAD's option
values (``-cc_model 10 -context_depth 5 -coupling_threshold 0.1 -max_res 50``) gave the same
timing, and ``-lef_res`` and sign-off's cut resistances did not help. ``-context_depth`` 0 to 3
moved the macro ends from 1.6 ps too tight to 2.5 ps too loose (medians), and no depth brought
banks, queues and registers to sign-off together. The older engines of the router's extraction,
tried for comparison only, left the macro ends 1.1 to 1.8 ps loose.
Every macro clock pin (32 bank ``clk``, 4 ``wclk``, 4 ``rclk``) therefore gets 5 ps of hold
uncertainty over the SDC's 8 ps, in the functional and the shift repair alike
(``macro_clock_hold_uncertainty`` in ``flow/settings.tcl``, ``set_macro_hold_uncertainty`` in
``flow/common.tcl``). The 5 ps is the 99th percentile of that change over the 1,177 macro ends
that the repair read under 25 ps (median 1.7, 95th percentile 3.4, largest 8.2). It replaces the
4 ps on the bank pins in the shift repair.

``7_2_route.odb`` and the later databases of release 1.1 were copied into a build folder of this
run, which then ran
``flow/eco.tcl``, ``flow/eco_shift.tcl`` and ``flow/finish.tcl`` as the Makefile runs them, and
``signoff run signoff/periconia_sfr.toml -j 4 --only slack --out build/so_hold`` (PASS, 36 of 36
items, 875 s). Sign-off's figures at FF, with the repair's own figures where stated:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - hold WNS, functional mode
     - +6.95 ps (queue write data)
     - +7.63 ps (``ingress1_payload[65]``)
   * - hold WNS, shift mode
     - +6.95 ps (queue write data)
     - +8.00 ps (``ingress1_payload[65]``)
   * - worst bank pin
     - +10.76 ps (bank 14 ``wd_in[2]``)
     - +11.36 ps (bank 14 ``addr_in[5]``)
   * - worst queue write pin
     - +6.95 ps (port 1 ``wdata_in[43]``)
     - +12.06 ps (port 1 ``wdata_in[7]``)
   * - worst queue read pin
     - +19.17 ps (port 2 ``raddr_in[1]``)
     - +19.17 ps (unchanged)
   * - setup WNS at SS
     - +8.9 ps
     - +7.9 ps
   * - worst queue write pin, repair's view
     - +11.2 ps
     - +15.3 ps
   * - hold buffers added by the functional and shift repairs
     - 229 and 99
     - 301 and 51
   * - hold buffers in the final layout, on scan-in paths
     - 4,276, 790
     - 4,300, 790

Every macro pin now keeps at least 11.3 ps at sign-off in both modes. The worst hold is now on
the ingress ports of the unpackers, at +7.6 ps (functional) and +8.0 ps (shift). The repair reads
those at +10.2 ps and they are not macro paths, so they stay under the 10 ps margin for the same
extraction reason. Not run: the rest of sign-off (routing, DRC, electrical, equivalence and the
others), the GDS, CI, and the OpenROAD cross-check above. The router's last detailed-route
pass in each repair ended with no violation. The settings comment was reworded after the run, and the value
stayed 13 ps.
