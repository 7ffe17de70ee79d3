First full pass to GDS
======================

This run took the RTL of commit 465ca29 (bus register in every lane, the
re-pipelined render, assemble, dispatch and ticket FIFO, and the egress output
register off its clock gate) with 40 scan chains through the whole flow to GDS
at eight threads: synthesis, floorplan, placement with scan stitching, the
clock tree, global and detailed routing, the ECO stage, fill and the GDS merge.
Synthesis took 45 s and the layout about 25 minutes. Its database is the
layout that sign-off judged in this session.

=======================================  ============================
figure                                   value
=======================================  ============================
synthesized cells, registers             116,701, 26,815
die                                      294.0 x 197.3 um (58,020 um2)
west strip                               33.9 um
placed cells, SLVT share                 122,989, 10.2%
scan chains                              40: 15,939 always-on flops on
                                         23, 10,653 switched on 16,
                                         204 fabric on one; 19 held
clock tree of ``clk``                    26,609 sinks, 3,265 buffers,
                                         358 to 403 ps, 44.8 ps skew
hold buffers after the tree              25,587
final instances (without fill, taps)     156,677 and 12 SRAMs
final SLVT share                         10.0%
utilization after routing                73%
router violations                        0
=======================================  ============================

=============================  ==========  ===========  ==========  ==========
stage                          WNS (ps)    TNS (ns)     hold (ps)   source
=============================  ==========  ===========  ==========  ==========
placed, ideal clocks           -233.6      -15.32       -13.7       no repair
clock tree, after repair       -97.0       -24.09       +0.7        flow
global route, after repair     -58.5       -9.69        +2.5        flow
detailed route                 -38.8                    +1.5        extracted
after the ECO stage            -33.3       -3.13        +5.0        extracted
=============================  ==========  ===========  ==========  ==========

The placed figure is taken before any timing repair, with wires as placed
and unsized drivers (slews up to 160 ps), so it overstates what repair leaves.
The worst routed paths run through render's converter stages in the upper
lanes. On such a path the launching register sits three buffers below its
clock gate and the capturing one a single buffer below another, so the capture
clock comes 128 ps early with the 5% derate on a 360 ps tree::

    g_lane[3].u_lane.u_render.u_convert.state_q[3][80] -> state_q[4][81]   data 564 ps   -33.27

A second ECO with a 25 ps setup margin left the worst slack where it was, so
what remains is the spread of the gated branches and not a missed repair.
Shift-path hold repair, with ``scan_en`` left free in the layout, accounts for
about 17,000 of the hold buffers: a scan flop's QN straight into the next SI
misses hold at the fast corner by up to 57 ps.

Own checks on this layout: the chain check, the routed design's checks
(constraints read without a warning, macros legal, every supply pin connected,
every net routed, no router violation), the clamp structure, the SLVT share,
the four-state runs, the scan shift of all 40 chains, and the equivalence check of the
synthesized and final netlists against the RTL (equivalent, 67 s and 112 s,
the final one with ``scan_en`` and ``scan_mode`` at 0). The eight unread AHB
inputs (``hburst``, ``hprot``, ``htrans[0]``) showed as unconstrained endpoints
and are now counted apart.

Global routing left 358 tracks over capacity on 345 gcell edges, all with free
tracks, and 173 tracks on 172 edges after the repair in the same stage. This
record had no overflow, so the figure comes from the final congestion report in
``5_1_grt.log`` of a later rerun of commit bb89e12 up to global route with
three threads. The rerun matched this run's west strip, clock tree, hold
buffers and global-route timing to the last digit, but its synthesis counted
115,967 cells against the 116,701 in the table above.
