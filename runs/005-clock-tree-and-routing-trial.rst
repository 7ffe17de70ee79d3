Clock tree, routing and GDS trial
=================================

This run took the placed database of run 004 (commit 20c2024, the netlist that
CI placed for commit e0f590d) through the project's own clock tree, global route
and ECO scripts, detailed routing, fill and the GDS merge, with eight threads.
Its purpose was to find what the later stages need before the RTL changes
landed. The scan chains were not yet stitched and the grid was that of run 004.
From the placed database to the GDS took about six minutes.

=============================  ============  ============  ============
figure                         clock tree    global route  after ECO
=============================  ============  ============  ============
setup WNS at SS                -68.6 ps      -80.7 ps      -65.9 ps
setup TNS at SS                -9.30 ns      -7.64 ns
hold WNS at FF                 +9.5 ps       +7.1 ps       +8.5 ps
=============================  ============  ============  ============

The tree of ``clk`` has 22,329 sinks and 2,962 buffers, with a latency of 380 to
420 ps and 39.9 ps of skew. The registers on port paths came within 24.4 ps of
the mean arrival, so the port clock step added no delay. Hold repair after the
tree inserted 8,714 buffers, most of them at the SRAM inputs, which need about
50 ps of hold. Global routing left 129 gcell edges over the adjusted capacity,
all with free tracks.

The worst endpoint after the tree and after routing was the clock gate of the
egress output register::

    m_axis_tready (in) -> OR3 -> u_merge.u_egress.u_output_clock_gate.u_icg/ENA   -71.50

``m_axis_tready`` comes at 65% of the period after the mean clock arrival, and
the gate is clocked 200 ps ahead of the registers it drives, because it sits
high in the tree. The output register now loads on ``m_axis_tready`` through a
multiplexer, and its clock gate only stops it while it is empty (commit
465ca29).

Detailed routing left 13 violations::

    Corner Spacing / Metal Spacing  M4  lower-lane SRAM against the upper-lane SRAM across the mid-line   (10)
    Metal Spacing                   M4  ingress SRAM rd_out[0] wire against the assembly SRAM below it    (4 lanes)
    Outside Die                     M5  s_axis_tdata[0]

The lower and upper macros touched at the mid-line, the ingress and assembly
macros of a stack touched each other, and the ingress pins were spread over
200 um of a 193 um edge. The floorplan now leaves ten M4 tracks between macros
(at least three within a stack) and keeps the pin span inside the edge.

Sign-off's timing of this layout (``--only`` placement, grid, macros, slack;
the routing check was stopped after an hour on its tiles) read setup
-45.4 ps and hold +3.4 ps in ``func`` at SS, close to the flow's -65.9 ps.
Placement, grid and macros passed.
