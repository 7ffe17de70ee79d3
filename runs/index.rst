Runs
====

One row a run of the flow that decided something. WNS and TNS are setup at the
slow corner with ideal clocks up to detailed placement and with the clock tree
and extracted wires after it; hold is at the fast corner. Records of the runs
are in this folder.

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
   * - 005 clock tree and routing trial (run 004's netlist)
     - bb89e12 (scripts), 20c2024 (netlist)
     - GDS
     - -65.9
     -
     - +8.5
     - 129 edges, all with free tracks
     - 13
     -
     -
   * - 006 floorplan and grid (run 004's netlist)
     - bb89e12 (scripts), 20c2024 (netlist)
     - GDS
     - -69.9
     -
     - +3.3
     - not recorded (3,343 tracks on 3,299 edges in a rerun that placed differently)
     - 0
     -
     -
   * - 007 first full pass
     - bb89e12
     - GDS
     - -33.3
     - -3.13
     - +5.0
     - 358 tracks on 345 edges, all with free tracks
     - 0
     - 41,092 (routed, 73%)
     - 156,677
   * - 008 layout of the frozen RTL
     - 2e1cfea
     - GDS
     - -41.7
     - -3.74
     - +10.9
     - 366 edges, all with free tracks
     - 0
     - 41,044 (routed, 72%)
     - 159,557
   * - 009 CI of commit 79f0cc2 from a fresh clone, four threads
     - 79f0cc2
     - GDS
     - -26.4
     - -3.62
     - +8.5
     - 568 tracks on 549 edges, all with free tracks
     - 0
     -
     - 161,174
   * - 010 layout of the committed flow, six threads
     - 476d62f
     - GDS
     - -26.4
     - -3.62
     - +8.5
     - 568 tracks on 549 edges, all with free tracks
     - 0
     -
     -
   * - 011 routed repair in the ECO stage
     - 61f639e
     - GDS
     - -1.6
     - -0.002
     - +6.9
     - 568 tracks on 549 edges, all with free tracks
     - 0
     - 41,373 (routed, 72.7%)
     - 154,745
   * - 012 clock tree with the region down, denser M8 and M9
     - 1432d34
     - GDS
     - -16.2
     - -0.70
     - +6.3
     - 460 tracks on 440 edges, all with free tracks
     - 0
     -
     - 151,972
   * - 013 two egress output banks (RTL trial, not kept)
     - f258141 and ``patches/013-egress-output-banks.diff``
     - GDS
     - -34.0
     - -5.91
     - +5.1
     - 1,098 tracks on 1,085 edges, all with free tracks
     - 0
     -
     - 154,731
   * - 014 trunk hold buffer out of ``m_axis_tready`` (ECO stage)
     - 02fb874
     - GDS
     - -16.3
     - -0.18
     - +4.6
     - 460 tracks on 440 edges, all with free tracks
     - 0
     -
     - 152,305
   * - 015 ECO setup in sign-off's modes, surplus hold cells out
       (``015-eco-in-signoff-modes.rst``)
     - f235d9d
     - GDS, whole sign-off run: SIGNOFF PASS
     - +3.35 (``func``), +4.4 (``upper_off``), sign-off's modes at the slow
       corner, ports counted as sign-off counts them
     - 0
     - +4.7
     - 460 tracks on 440 edges, all with free tracks
     - 0
     -
     - 152,476
   * - 016 scan chains ordered by clock leaf after the tree, hold in
       sign-off's modes last (``016-scan-order-by-clock-leaf.rst``)
     - 254f0c7
     - GDS, whole sign-off run: see the README
     - +4.48 (``func``), +6.2 (``upper_off``), sign-off's modes at the slow
       corner, ports counted as sign-off counts them
     - 0
     - +5.06
     - 284 tracks on 278 edges, all with free tracks
     - 0
     -
     - 139,744
   * - 017 designed clock trunk, judged after the tree; SLVT tree cells
       and clock gates that drive their registers, routed
       (``017-clock-trunk.rst``)
     - e8a5813, trunk ``patches/017-clock-trunk.diff``
     - trunk: clock tree only; cells: GDS, sign-off ``power`` and ``slack``
     - +5.74 (flow, ``func``); sign-off +0.7 (``func``), +4.0
       (``upper_off``)
     - 0
     - +5.62 (flow); sign-off +6.7
     - not read
     - 0
     - 21,338.7
     - 133,668
   * - 018 SRAM clock drivers at chosen arrivals
       (``018-sram-clock-drivers.rst``)
     - e8a5813 and ``patches/018-sram-clock-drivers.diff``
     - GDS, sign-off ``slack``
     - -1.35 (flow, ``upper_off``); sign-off -1.6 (``func``), -1.0
       (``upper_off``)
     -
     - +7.77 (flow); sign-off +4.5
     - not read
     - 0
     - 21,262.8
     - 133,013
   * - 019 later clock for the SRAM write data registers
       (``019-sram-writer-clocks.rst``)
     - e8a5813 and ``patches/019-sram-writer-clocks.diff``
     - global route
     - -85.7 at global route
     - -6.0
     - +7.4 at global route
     - not read
     -
     -
     -
   * - 020 ECO margins for the SLVT tree (``020-eco-margins.rst``)
     - 2557071
     - GDS, whole sign-off run: SIGNOFF PASS
     - +8.61 (flow); sign-off +2.7 (``func``), +4.1 (``upper_off``)
     - 0
     - +6.53 (flow); sign-off +6.65
     - not read
     - 0
     - 21,337.9
     - 133,668
   * - 021 the repaired RTL laid out (``021-repaired-rtl.rst``)
     - 5fa0d52
     - GDS, whole sign-off run: SIGNOFF FAIL (clocks, constrained)
     - +1.64 (flow); sign-off +3.4 (``func``, ``upper_off``)
     - 0
     - +5.71 (flow); sign-off +4.94
     - not read
     - 0
     - 22,382
     - 140,774
   * - 022 ``scan_en`` bounded, with a tree of its own (``022-scan-enable-tree.rst``)
     - 49d7a45
     - GDS, whole sign-off run: SIGNOFF PASS
     - +13.43 (flow); sign-off +12.5 (``func``), +18.0 (``upper_off``)
     - 0
     - +5.11 (flow); sign-off +3.49
     - not read
     - 0
     - 22,400.5
     - 140,865
   * - 023 the merge's retirement of discarded tickets mended (``023-repaired-merge.rst``)
     - dae8f91
     - GDS, whole sign-off run: SIGNOFF PASS
     - +12.33 (flow); sign-off +13.8 (``func``), +11.0 (``upper_off``)
     - 0
     - +5.71 (flow); sign-off +1.64
     - not read
     - 0
     - 22,344.1
     - 139,663

Analyses across runs
--------------------

``egress-setup.rst`` follows the setup misses at ``m_axis_tready`` through runs
011 to 015. ``hold-repair-cost.rst`` sorts run 011's hold cells by class and
records a trial of scan chains ordered by clock leaf, which run 016 takes into
the flow. ``signoff-memory.rst`` gives the memory and time of a whole
``make signoff`` at two jobs of sign-off on run 023, from which the memory
figures of its resource check come.

Gate-level runs
---------------

Simulations of a netlist, each with its record in this folder. Every run used
seed 1 and one simulation thread.

.. list-table::
   :header-rows: 1

   * - record
     - netlist
     - target
     - result
     - wall time
   * - power-off simulation of the final netlist
     - final netlist of run 011
     - ``make gate-power``
     - pass: 63 messages while ``VDD_SW`` is off, 154 from lanes 2 and 3
       alone after power-up
     - 342 s
   * - power-off simulation of the final netlist
     - the same, one clamp bypassed
     - ``make gate-power-bad``
     - fails as it must, on the drop count turning unknown with ``VDD_SW`` off
     - 362 s
   * - memory test of the final netlist
     - final netlist of run 011
     - ``make gate-bist``
     - pass: 4 lanes, 12 SRAMs, 2,565 cycles a test
     - 128 s
   * - memory test of the final netlist
     - the same, a stuck bit in every SRAM model
     - ``make gate-bist-bad``
     - fails as it must, every lane failed
     - 142 s
   * - power-off simulation of the final netlist
     - final netlist of run 012
     - ``make gate-power``, ``gate-power-bad``
     - pass, and fails as it must with one clamp bypassed
     - 498 s, 316 s
   * - memory test of the final netlist
     - final netlist of run 012
     - ``make gate-bist``, ``gate-bist-bad``
     - pass, and fails as it must with stuck bits
     - 145 s, 107 s
