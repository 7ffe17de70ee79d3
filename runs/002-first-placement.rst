First placement
===============

The first full-size placement ran the complete RTL at ``LANES`` = 4 through the
designed floorplan: a 313.9 x 210.6 um die (core 309.9 x 206.3 um, width to
height 1.502) at 63.1% starting utilization, the lane tiles with their SRAMs
back to back along the mid-line at 105.26 um, the switched region over the
upper half 19.98 um from the west edge and 30.02 um from the east edge, and
clamps outside its west and east edges. Scan flip-flops were swapped in after
the floorplan, which raised utilization to 66.5%.

================================  ===================
figure                            value
================================  ===================
placed instances                  168,898
SLVT share                        15.9%
setup WNS at SS, ideal clocks     -91.4 ps
setup TNS at SS                   -15.79 ns
hold WNS at FF                    -4.9 ps
run time, synthesis to placement  2.5 min, 2.0 GB
================================  ===================

The three worst groups of paths were these:

- -91 ps: the clamp-enable register in the power state machine drives 319
  clamp cells and the control block, and placement leaves the net unbuffered;
- -73 ps: with four lanes each half holds only one lane pair, so the dispatch
  bus reaches the far lanes' ingress SRAM in one cycle with no register stage;
- -57 ps: inside the render converter.

The floorplan check passed on the placed DEF, and the early sign-off run passed
its lock, placement, exceptions, constrained and sdc items in all three modes.
The flow's own static drop analysis, fed at the bump points, read 39% on
``VDD``, 33% on ``VSS`` and 0.57% on ``VDD_SW``, so the M5 to M7 grid over the
always-on strips needs more metal. Not yet done: a register copy or buffer tree
for the clamp enable, a bus register for four lanes, and the grid.

A trial of the clock tree stage on this database (run 003) repaired hold to
+2.7 ps with 8,751 buffers, but setup read -244 ps at ``m_axis_tdata``. The
constraints were not sourced again after the tree, so the egress port delays
still counted from the ideal clock while the output registers sat behind the
tree and the output register's clock gate. The clock tree stage needs the
post-tree constraint step before its figures mean anything.
