Layout of the frozen RTL
========================

This run built the frozen RTL (commit 2e1cfea, the nine-stage converter) with
the kept scan clamps and the ECO in rounds. Synthesis, floorplan and placement
ran once (as a run of their own, with eight threads); the clock tree and all
later stages ran again after two findings:

- The first pass gave 165,478 instances, over the ceiling of 164,000, because
  hold repair put a buffer on most scan links (25,959 hold buffers after the
  tree). The flow now leaves the kit's delay cells (``HB1xp67`` to ``HB4xp67``)
  free for repair, which the platform's list of barred cells had caught with
  every other cell under x1 drive. Hold repair after the tree then took 15,905
  cells, and the block came to 159,557 instances.
- Sign-off of run 007 found 16 of the switched chains' clamps rebuilt by repair
  as new cells (``remap*``), which the domain hook then put on ``VDD_SW``
  behind their switched drivers, and the clamp check failed on their outputs.
  The scan clamps are now kept like the RTL's, with a free buffer after each
  for the way to the pin. Kept without that buffer, they held the 65 fF of
  wire to the south edge and the scan outputs missed by 306 ps.

=======================================  ================================
figure                                   value
=======================================  ================================
synthesized cells, registers             119,055, 28,107
die                                      296.27 x 198.86 um (58,916 um2)
west strip                               36.2 um
placed cells, SLVT share                 125,570, 16.2%
scan chains                              40: 16,585 always-on flops on
                                         23, 11,299 switched on 16, 204
                                         fabric on one, 722 at most; 19
                                         held
clock tree of ``clk``                    27,901 sinks, 3,596 buffers,
                                         371 to 420 ps, 49.5 ps skew
final instances (without fill, taps)     159,557 and 12 SRAMs
delay cells among them                   31,134
final SLVT share                         10.7%
utilization after routing                72%
router violations                        0
=======================================  ================================

=============================  ==========  ===========  ==========
stage                          WNS (ps)    TNS (ns)     hold (ps)
=============================  ==========  ===========  ==========
placed, ideal clocks           -134.7      -4.35        -13.8
clock tree, after repair       -98.5       -9.17        +8.0
global route, after repair     -77.3       -8.72        +9.5
detailed route                 -52.4                    +7.2
after the ECO stage            -41.7       -3.74        +10.9
=============================  ==========  ===========  ==========

The flow's figures after routing come from its own extraction with each
corner's SPEF read separately. On the layout of run 007 they read 8.6 ps
below sign-off's (-33.3 against -24.7 ps). A second ECO round gained nothing,
so what remains is the spread of the gated clock branches, not a missed
repair. Layouts built from the same RTL with small changes in the scan
stitching came out between -33 and -54 ps at this stage, so one placement
against another moves the result by about 20 ps.

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/otx.toml -j 3``)
was stopped after 82 minutes, when its gate-level simulation had built the
synthesized netlist and started its runs, and its routing, DRC and clock
checks had not ended. The checks that had finished, with the lines that the
pending list does not explain (a FAIL below is only the pending list's own
item, a row whose check now passes)::

    PASS  lock, size, design, bench (16 of 16), coverage (3 of 3)
    FAIL  antenna, structure, grid, lvs, equiv, placement, crossings, rtl, power,
          macros, electrical, parasitics, corners: every item but the pending row passed
    OPEN  slack  52 of 54 items passed
          fail setup/func/SS: -0.028103 ns, g_lane[0].u_lane.u_assemble.parts[74] to
          g_lane[0].u_lane.u_assemble.body_sum[6]; 281 of 61029 endpoints miss, by 2.804 ns in all
          fail setup/upper_off/SS: -0.028103 ns; 200 of 36058 endpoints miss, by 1.677 ns in all
    OPEN  ir  2 of 3 items passed
          fail drop/VSS: 3.2461 % (at most 2.4), 22.7 mV at clkbuf_leaf_124__05518_ (181.278, 99.9)
          note: VDD at the 48 points of power.sources; VDD_SW at the 24; VSS at the 45

Hold passed in every mode and corner. Of the 281 setup misses in ``func``, 220
run from ``m_axis_tready`` into the egress output register's multiplexer. The
data path takes 150 ps after the port's 442 ps budget, but the output register
is clocked at 344 ps against the reference register's 410 ps, with the 5%
derate on top, and the worst misses by 24.6 ps. The flow's port clock step,
right after the tree, had read every port register within 27.7 ps of the mean
(with one delay buffer added); it runs before hold repair and routing and takes
the SRAM clock pins into the mean, so it did not see this.
The ``VSS`` drop peaks on the mid-line, where the always-on and switched grids'
``VSS`` straps meet only through the bridges of ``flow/supplies.tcl``.

The early run on the placed DEF passed lock, placement, exceptions,
constrained and sdc. The project's own checks passed on this layout (``make
checks`` as it then stood: 25 of 26 steps, ``final_setup`` failing as listed), and so did
the equivalence check of both netlists and the memory test of the final netlist (``make
gate-bist``, 97 s).

A later sign-off run of the clock, routing and DRC checks alone on this layout
was stopped after 55 minutes without a verdict, to close the session between runs. CI of
commit 79f0cc2 rebuilt the layout from scratch at four threads (run 009): its
flow read -26.4 ps after the ECO stage, with 161,174 instances and no router
violation, which again shows the spread from one placement to another.
