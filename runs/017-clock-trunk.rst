Run 017: a designed clock trunk, and the tree's cells
=====================================================

Release 1.2 (run 016) reaches its 27,901 ``clk`` registers in 9 to 12 levels,
350.6 to 419.3 ps at SS (mean 382.5 ps, spread 68.7 ps). This run measured where
that time goes, tried a trunk placed by hand to one tap in each area of the die,
and kept what the measurement called for: faster cells in the tree and clock
gates that drive their own registers. The trunk itself was judged after the
tree and not routed. Figures come from ``make -f tools/otx.mk clock-tree`` and
``delay-cells`` on each layout, and from sign-off's ``power`` and ``slack``
checks run alone (``signoff run signoff/otx.toml --only power`` and
``--only slack``).

Where the insertion goes
------------------------

The areas are the two strips and the four lane tile halves that the switched
region marks out. Release 1.2, routed, at SS:

============  =========  ===========  ======  =======  ======  ======
area          registers  levels       min ps  mean ps  max ps  spread
============  =========  ===========  ======  =======  ======  ======
west strip    4,301      9 to 11      361.3   385.0    410.8   49.4
tile 0 lower  3,090      9 to 11      357.7   383.7    411.1   53.4
tile 0 upper  5,292      10 to 12     362.5   384.3    408.5   46.0
tile 1 lower  4,231      9 to 11      350.6   379.2    419.3   68.7
tile 1 upper  6,007      10 to 12     362.5   383.7    416.9   54.4
east strip    4,980      9 to 11      360.7   379.0    409.4   48.7
============  =========  ===========  ======  =======  ======  ======

Cells carry the delay. The earliest register (350.6 ps, 9 levels) spends
317.9 ps in cells and 32.7 ps in wires, the latest (419.3 ps, 11 levels)
359.5 ps in cells and 59.8 ps in wires. Each LVT BUFx8 or BUFx12 stage costs 31
to 42 ps. The first two levels are already a trunk: a BUFx12 at the pin drives
94 um to a second BUFx12, which drives the region's gate and three branches
over 144 um and reaches them at 84.5 to 93.9 ps. Behind 2,400 of the 2,425
clock gates the tree put a buffer of its own, because an ICGx1 cannot drive
its registers, so 22,627 registers sit one level deeper than they need to::

    7   clkbuf_leaf_31_clk                 BUFx12  39.4 ps   fan-out 9   42.0 um
    8   g_lane[1].u_lane.clockgate$_311    ICGx1   33.1 ps   fan-out 1   16.9 um
    9   clkbuf_0_g_lane_1__u_lane__06453_  BUFx12  34.1 ps   fan-out 8    8.3 um

The two largest hold classes part late in the tree. The worst 20 SRAM input
ends share 8 of 9 levels with their launching registers (CRPR credit about
24 ps), and the capture clock at the macro comes 42 to 45 ps after the launch
before the credit, because each macro's 25 fF clock pin hangs on a register
leaf and slows it. The worst ten functional ends from registers are all
stage-to-stage paths of ``u_render.u_convert``, where each pipeline stage has
its own clock gate:

====  ====================================  ==========================  ======  ================  ====  =====
rank  path (lane: start to end)             branch point                common  capture - launch  CRPR  slack
====  ====================================  ==========================  ======  ================  ====  =====
1     2: ``side_q[3][17]`` to ``[4][17]``   ``clkbuf_5_1__f__05518_``   8/11    34.0              24.0  11.9
2     0: ``side_q[1][39]`` to ``[2][39]``   ``clkbuf_leaf_37_clk``      7/10    33.1              23.5  12.2
3     2: ``side_q[1][35]`` to ``[2][35]``   ``clkbuf_leaf_6__05518_``   8/11    33.5              23.7  12.3
4     0: ``state_q[1][44]`` to ``[2][51]``  ``clkbuf_6_2__f_clk``       7/10    34.1              23.2  12.3
5     0: ``state_q[2][32]`` to ``[3][39]``  ``clkbuf_leaf_37_clk``      7/10    33.5              23.5  12.4
6     2: ``side_q[5][12]`` to ``[6][12]``   ``clkbuf_5_1__f__05518_``   8/11    34.5              24.0  12.5
7     3: ``state_q[4][52]`` to ``[5][59]``  ``clkbuf_leaf_23__05518_``  8/11    35.7              24.9  12.5
8     2: ``side_q[4][43]`` to ``[5][43]``   ``clkbuf_leaf_6__05518_``   8/11    34.2              23.7  12.5
9     0: ``state_q[1][43]`` to ``[2][50]``  ``clkbuf_6_2__f_clk``       7/10    34.1              23.2  12.6
10    0: ``state_q[2][34]`` to ``[3][41]``  ``clkbuf_leaf_37_clk``      7/10    33.5              23.5  12.6
====  ====================================  ==========================  ======  ================  ====  =====

Times are at FF in ps and the slack is after the padding. Launch and capture
part three levels above the registers, at the buffers that feed two stages'
gates, and about 10 ps of skew is left after the credit.

Power, read one way
-------------------

Sign-off's ``power`` check gives four groups in ``report.json``
(``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``,
``macro_power_mw``), which add up to ``power_mw``. The clock group holds every
instance with an output pin that carries a clock: the tree buffers, the
port clock delay buffers and all clock gates. The registers go whole to the
sequential group, clock pins included. The macro group holds each SRAM's
Liberty power (about 4.2 mW each, 50.0 mW in all) plus the 3 mW a macro that
the limits add as an estimate (36.0 mW). Leakage is inside every group, not a
fifth one.

Release 1.2's README split the same total into 114.58 mW of standard cells and
36.00 mW of SRAMs. That was a misreading: the 114.58 mW are the column sums of
the instance table, SRAM rows included, and the 36.00 mW are the estimate
alone. Run 016 reads:

======================  =========  ========  =========  =======  ========
group                   instances  internal  switching  leakage  total mW
======================  =========  ========  =========  =======  ========
clock network           6,477      15.93     13.28      0.03     29.24
sequential              28,107     24.59     1.05       0.09     25.73
combinational           244,157    3.37      6.00       0.24     9.60
SRAMs, Liberty          12         47.21     1.24       1.55     50.00
SRAMs, estimate         12                                       36.00
total                                                            150.58
======================  =========  ========  =========  =======  ========

The clock network's power is the clock group, 29.24 mW on run 016, and
``scripts/power_groups.py`` prints it from a sign-off power folder. The
README's 1.2 table is corrected to this reading.

The trunk
---------

The plan was written with the first run and reviewed against the requirements; the
findings are rows R17 to R24 of ``doc/design_review.rst``.

Shape and taps. A spine runs from the ``clk`` pin (south edge, x 169.6 um) to a
junction on the always-on side, three rows below the middle of the region's
lower edge. The junction drives a branch buffer west and east, each under its
lower tile's tap, and the region clock gate, which moves to the junction. Each
branch drives its lower tile's tap and its strip's tap. The region gate drives
the two upper taps alone, which stand inside the region and feed switched
registers only. One tap per area, at the centroid of the area's clock pins,
follows the register density (2,963 to 6,033 registers an area).

Cells and layers. Root and junction BUFx24, branches and taps BUFx16f, the
region gate ICGx8DC, all SLVT, because cells carry 86 to 91% of the insertion. The
trunk's wires are estimated on M5, as the tree's are, and routed by the router
between M2 and M7.

Aims at SS on placement parasitics: 120 ps to the tap inputs with under 20 ps
between taps, local trees of 4 to 6 levels and 150 ps, a mean under 300 ps and
a spread under 40 ps before routing.

Modes. In ``upper_off`` the region gate is closed and its taps are dead, and
the always-on side sees only the gate's clock pin. In ``shift`` every gate opens
on ``scan_mode`` and both clock pins run through their trees. ``hclk`` keeps
its tree (206 registers, 3 to 4 levels, 143 ps at SS in release 1.2).

The script is ``patches/017-clock-trunk.diff`` on commit e8a5813, run with
``OTX_CLOCK_TRUNK=1 OTX_TRUNK_ROOT=BUFx24_ASAP7_75t_SL
OTX_TRUNK_JUNCTION=BUFx24_ASAP7_75t_SL OTX_TRUNK_BRANCH=BUFx16f_ASAP7_75t_SL
OTX_TRUNK_TAP=BUFx16f_ASAP7_75t_SL OTX_TRUNK_REGION_GATE=ICGx8DC_ASAP7_75t_SL
OTX_CTS_GATE_SINKS=16``. The tree builder built one local tree under each tap
(``clock_tree_synthesis -clk_nets``).

=============  =========  ==================  ==============================
tap            registers  at (um)             tap input at SS, placement
=============  =========  ==================  ==============================
tile 0 lower   2,963      (90.9, 60.9)        148.1 ps
tile 1 lower   4,275      (205.6, 59.1)       150.0 ps
east strip     4,968      (274.7, 75.6)       161.3 ps
west strip     4,396      (19.5, 116.3)       163.5 ps
tile 0 upper   5,266      (90.6, 141.5)       166.2 ps
tile 1 upper   6,033      (207.9, 153.1)      167.9 ps
=============  =========  ==================  ==============================

The trunk's own skew at the tap inputs was 19.8 ps, but the taps were reached
at 148 to 168 ps, where the tree builder's own second level is reached at 85 to
94 ps. The junction and the region gate could not stand at the middle (two SRAMs
meet there) and were legalized about 19 um east, and the region gate drove
100 um to each upper tap.
The local trees took 3 to 5 levels and 111 to 153 ps, and three of them left
register clock pins at 104 to 127 ps of slew. The fourteen wide gates (the
ingress skid, the egress output bank and twelve merge FIFO entries, 263 to 297
registers each) had to be given trees of their own, which the tree builder does
not balance against the taps, so 570 port registers came 133.6 ps late. Mean
insertion was 325.6 ps. The trunk was not routed.

The same cells under the tree builder's own upper levels, with no trunk, gave
the figures below at the tree (placement parasitics, CTS report), each one step
from release 1.2:

======================================================  ===================  =========  ==========
tree                                                    register arrival     mean ps    port regs
======================================================  ===================  =========  ==========
release 1.2: LVT BUFx8/BUFx12, ICGx1                    370.9 to 414.6       383.3      30.1
SLVT BUFx8/BUFx12, BUFx16f root                         307.0 to 348.9       316.0      33.7
and gates of 2 to 64 registers as ICGx3 SLVT            308.8 to 336.7       312.0      17.0
and gates as ICGx5 SLVT                                 299.8 to 324.4       304.0      19.3
LVT, leaves of 32 sinks in 40 um                        388.4 to 427.9
designed trunk, SLVT, ICGx5 SLVT                                             325.6      133.6
======================================================  ===================  =========  ==========

The last column is the port register furthest from the mean, as the clock
script reads it before its own delays. ICGx5 drives its registers with no buffer
behind it, so the tree made 1,095 buffers instead of 3,966. The trunk adds four
levels above taps that still need three to five, so it cannot beat a tree whose
upper levels are already two long buffers. The cells were kept (commit e8a5813)
and the trunk was not.

Routed with the kept cells
--------------------------

The layout with SLVT tree cells and ICGx5 gates went to GDS with the flow of
release 1.2 otherwise unchanged.

===========================================  ===============  ===============
figure                                       run 016          run 017
===========================================  ===============  ===============
``clk`` insertion at SS, min / mean / max    350.6 / 382.5 /  288.2 / 303.3 /
(ps)                                         419.3            329.6
spread at SS (ps)                            68.7             41.4
levels                                       9 to 12 (10.19)  9 to 11 (9.63)
insertion at FF, min / mean / max (ps)       201.4 / 229.6 /  185.2 / 199.7 /
                                             257.1            222.1
hold buffers after the tree / global route   6,098 / 3,725    4,479 / 2,740
setup at global route (ps)                   -65.8            -58.8
delay cells, all                             11,276           8,617
delay cells on SRAM inputs                   5,077            4,437
delay cells, functional from registers       4,107            2,155
instances                                    139,744          133,668
standard-cell area (um2)                     22,061.5         21,338.7
clock network power at TT (mW)               29.24            24.51
total power at TT (mW)                       150.58           145.68
sign-off setup, ``func`` / ``upper_off``     +4.9 / +7.9      +0.7 / +4.0
sign-off hold, worst                         +7.0             +6.7
===========================================  ===============  ===============

Power and slack are from sign-off's checks run alone on run 017. The clock
network drops to 3,535 cells (2,410 ICGx5, 1,108 buffers, 15 ICGx1, 2 others);
its leakage rises from 0.03 to 0.15 mW with the SLVT gates, and its internal
and switching power fall by 3.9 and 1.0 mW.

Timing is short of release 1.2's margins. Sign-off's worst setup in ``func`` is
``s_axis_tdata[37]`` into ``u_dispatch.bus_data[37]`` (+0.7 ps), where the flow
read +13.9 ps; in ``upper_off`` it is the lane 0 assembly SRAM's read data into
``u_bist.assembly_all`` (+4.0 ps, flow +11.2 ps). The worst hold is the lane 2
descriptor SRAM's ``wd_in[61]`` from ``u_core.command_desc[61]`` at FF
(+6.7 ps). The SRAM input class is still 4,437 cells against the aim of 2,500.
Runs 018 and 019 try the SRAM side; run 020 takes up the margins.

Not checked on this layout: drop, clock pin slew at TT, and the port registers
as sign-off's ``clocks`` check reads them.
