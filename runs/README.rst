Runs
====

Every run is at LANES = 16 with 4 threads, from a clean build folder. Slack is at the slow
corner as the last stage reached reports it, before any clock tree unless the stage says
otherwise. Area is the placed design area, macros included. A record of each run that decided
something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `trial_synthesis <trial_synthesis.rst>`_
     - detailed placement
     - -173.1
     - -35.9
     - not timed
     - not routed
     - not routed
     - 53,794
   * - `first_full_synthesis <first_full_synthesis.rst>`_
     - detailed placement
     - -168.5
     - -11.8
     - not timed
     - not routed
     - not routed
     - 57,395
   * - `clock_gating <clock_gating.rst>`_
     - detailed placement
     - -175.3
     - -10.6
     - not timed
     - not routed
     - not routed
     - 56,440
