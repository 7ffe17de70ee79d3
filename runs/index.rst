Runs
====

One row a run of the flow that decided something. WNS and TNS are setup at the
slow corner with ideal clocks unless the stage says otherwise; hold is at the
fast corner. Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - 001 first synthesis, ``LANES`` 4 and 8
     - 933d4b3
     - synthesis
     - -114 (estimate)
     -
     -
     -
     -
     - 37,596
     - 136,542
   * - 002 first placement
     - 7b46dce
     - detailed placement
     - -91.4
     - -15.79
     - -4.9
     - not routed
     - not routed
     - 39,922 (synthesis)
     - 168,898
   * - 003 clock tree trial
     - 7b46dce
     - clock tree and repair
     - -243.8
     - -56.68
     - +2.7
     - not routed
     - not routed
     -
     -
   * - 004 placement with clock gates
     - 20c2024
     - detailed placement
     - -283.2
     - -38.43
     - -7.2
     - not routed
     - not routed
     -
     - 114,357
