Repair of the routed layout
===========================

Run 010 left 424 setup misses after the ECO stage (-26.4 ps), and its second
round of repair gained nothing. The stage's own rounds call ``repair_timing``
on the extracted layout, legalize, route the touched nets again and extract
once more. Their repair weighs each step's area against the slack it buys, and
it stopped with about 54% of free area left. The stage now hands the routed
design to the router's own routed-timing repair (``tools/routed_repair.tcl``),
which extracts the nets that decide timing exactly after each round, repairs,
routes and extracts again, and takes back a round that loses. Every stage up to
``5_route`` is unchanged from run 010, so the two runs share their placement,
clock tree and routing.

Global routing left 568 tracks over capacity on 549 gcell edges, all with free
tracks, as read in the final congestion report and the last overflow line of
this run's ``5_1_grt.log``. The repair in the same stage brought that to 388
tracks on 380 edges.

=============================  ==========  ===========  ==========
ECO stage                      WNS (ps)    TNS (ns)     hold (ps)
=============================  ==========  ===========  ==========
routed, before the ECO stage   -58.4       -12.92       +0.2
run 010, after two rounds      -26.4       -3.62        +8.5
run 011, after round 1         -17.9       -3.14        +8.8
run 011, after round 2         -1.5        -0.003       +6.9
run 011, after round 3         -1.5        -0.002       +6.9
=============================  ==========  ===========  ==========

Rounds 4 and 5 were taken back for too little gain. The second round resized
43 cells on the egress and lane paths after the first round's routing had been
extracted. The two endpoints that still miss in the flow's view are
``u_merge.u_egress.m_axis_tdata[146]`` (-1.56 ps) and ``[240]`` (-0.78 ps), on
the path from ``m_axis_tready``. The flow's final report reads -1.6 ps and
-2.3 ps of TNS, with hold at +6.9 ps.

The ECO stage also repairs hold to 3 ps now, in place of the 10 ps margin of
the earlier stages. With the full margin, each of run 010's rounds put in over
4,000 hold buffers while the worst hold slack stayed at 8.5 ps.

============================================  ==========  ==========
figure                                        run 010     run 011
============================================  ==========  ==========
instances without fill, taps and decaps       not kept    154,745
delay cells among them                        not kept    26,410
router violations                             0           0
============================================  ==========  ==========

Tried and left out
------------------

- A higher price of area against period for the router's repair gave the same
  result in the stage's own rounds, and -1.75 ps with the new repair.
- The stage's own rounds with the 3 ps hold margin alone stayed at -26.4 ps,
  with 4,879 nets routed again in the first round instead of 8,981.
- M8 straps at twice the density, put in by the grid step, moved the placement.
  After the tree the design read -246.5 ps against -144.3 ps, and the new
  repair stopped at -43.1 ps, at paths from the clamp register
  ``u_control.u_power.clamp_open`` to the scan outputs. The flow's own drop on
  ``VSS`` fell from 9.24% to 5.64% in that layout.
- The same straps added after routing (the placement kept) took the flow's own
  ``VSS`` drop only from 9.24% to 8.39% and ``VDD`` from 5.06% to 4.66%, so
  most of the gain above came with the other placement. They were left out,
  since no DRC run had judged them.

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/otx.toml -j 4
--record``) ended after 10,479 s with SIGNOFF FAIL, and wrote
``runs/signoff.csv``. Excerpt::

    PASS  lock, size, design, placement, structure, grid, crossings, equiv, lvs,
          macros, bench (16 of 16), parasitics, electrical, corners, coverage,
          power, rtl, gatesim (24 of 24), routing (6 of 6), mutants, exceptions,
          constrained, sdc, goals
    FAIL  slack  52 of 54 items passed
          fail setup/func/SS: -0.002523 ns, m_axis_tready to
          u_merge.u_egress.m_axis_tdata[146]; 42 of 61029 endpoints miss, by 0.02079 ns in all
          fail setup/upper_off/SS: -0.011766 ns, the same path; 297 of 36058 endpoints miss
    FAIL  ir  1 of 3 items passed
          fail drop/VDD_SW: 2.5936 % (at most 2.4), 18.2 mV at clkbuf_leaf_22__05518_ (40.986, 186.03)
          fail drop/VSS: 3.1969 % (at most 2.4), 22.4 mV at clkbuf_leaf_88__05518_ (175.824, 99.9)
    FAIL  drc  3 of 4 items passed (only the pending row, whose check now passes)
    OPEN  clocks  21 of 24 items passed
          fail slew/func/TT: 79.859 ps (at most 60), g_lane[1].u_lane.entry_data[60]/CLK;
          53 of 28107 pins over (also in upper_off and shift)
          pass port_skew/func/SS/clk: 0.024977 ns (at most 0.034), 0 of 959 port registers over

Hold is met in every mode and corner (+6.3 ps at worst). Every setup miss runs
from ``m_axis_tready`` into the egress output register. That register is
clocked through its own clock gate at 347 ps, against 388 ps for the reference
register in ``upper_off``, where the switched registers leave the mean, so the
input budget loses 41 ps before the 5% derate. The next step is a delay on that
gate's clock branch, which the port clock step after the tree does not add
because its tolerance of 25 ps is judged before repair and routing. DRC passed
on the 120 windows that the deck judged. The memory test passed in sign-off's
gate-level runs of both netlists.

The project's own checks (``make equiv checks``) passed on this layout: both
netlists equivalent, 27 of 29 steps passing and ``final_setup`` and
``flow_ir`` failing as listed, SLVT 16.6%. A rebuild from scratch at commit
61f639e with six threads gave a DEF and netlist byte for byte equal to this
layout.
