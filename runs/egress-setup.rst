Setup at m_axis_tready
======================

Every setup miss of sign-off on runs 011 and 012 runs from ``m_axis_tready``
into the egress output register (``u_merge.u_egress``: ``m_axis_tdata``,
``tkeep``, ``tlast``, ``tuser`` and ``tvalid``). The input budget leaves the
block 35% of the period (238 ps) after the external delay of 442 ps, which
counts from the clock arrival of the reference register, the register nearest
the mean. Inside the block ``m_axis_tready`` selects the load of the whole
output register, about 300 register inputs, and the FIFO's pop.

Worst path of run 012 at SS in ``func`` (sign-off's timing of the ``clocks``
run on this layout), in ps:

=============================================  ==========
item                                           ps
=============================================  ==========
reference register's clock, late               403.5
(``g_lane[2].u_lane.u_front.u_flatten``)
external delay                                 442.0
hold buffer, input buffer and OR gate          67.0
four inverters and buffers to 29 loads         83.4
select gates into the register                 27.6
output register's clock, early                 367.3
uncertainty and setup time                     38.9
slack                                          -15.0
=============================================  ==========

The two clocks share only their first two buffers, so the 5% derates on the
rest of each branch count against the path, and the reference register is a
switched one behind the region's gate. In run 011 the output register's clock
came 41 ps before the reference register's. Run 012 places it at the later of
the two modes' means on extracted wires, 1.1 ps apart, which took the func miss
from -2.5 to -15.0 ps because the reference register moved too, and the
``upper_off`` miss from -11.8 to -13.1 ps. The output side of the same register
(clock to ``m_axis_tdata``, against the other 35%) read -3.3 ps in the flow's
view of run 012; sign-off's view of it is below.

=========  ==========================================  ===========  ============
attempt    what                                        func SS      upper_off SS
=========  ==========================================  ===========  ============
run 011    port registers within 25 ps of the mean     -2.5 ps      -11.8 ps
           after the tree
run 012    at the later mode's mean, again on the      -15.0 ps     -13.1 ps
           extracted routed design
run 013    two output banks behind a registered        -31.5 ps     not run
           select (RTL trial, flow's timing only;      (input),
           ``013-egress-output-banks.rst``)            -25.8 ps
                                                       (output)
run 014    the hold buffer on the port's trunk taken   -0.7 ps      meets
           out, hold padded at the loads that need it
           (``014-trunk-hold-buffer.rst``)
run 015    setup repaired in sign-off's modes, port    +3.3 ps      +4.1 ps
           delays counted as sign-off counts them
           (``015-eco-in-signoff-modes.rst``)
=========  ==========================================  ===========  ============

Runs 011 and 012 were judged by whole sign-off runs, run 013 by the flow's
timing of its routed layout alone, runs 014 and 015 by sign-off's slack check
and then a whole sign-off run. On run 015 the ECO's setup stage in ``func``
stopped at +5.6 ps in its own view on these paths: its repair found no further
step worth the area, and the registers' clocks are already about 21 ps after
the mean, of the 34 ps that the clocks check allows.

Both sides in the whole sign-off run
------------------------------------

The whole sign-off run of ``make signoff`` on run 012 (commit fdb7b4c) gives
the margins around the output register in its timing tables
(``timing/MODE/CORNER/sta.tsv``); clock arrivals are without derates, in ps:

=====================================  ==========  ==========  ==========  ==========
figure                                 func SS     upper_off   func FF     upper_off
                                                   SS                      FF
=====================================  ==========  ==========  ==========  ==========
setup, ``m_axis_tready`` to the        -15.0       -13.1       +73.4       +74.2
register
hold, the same paths                   +11.3       +10.6       +11.2       +9.3
setup, register to ``m_axis_*``        +50.0       +48.2       +133.1      +132.3
hold, register to ``m_axis_*``         +104.0      +104.7      +49.1       +51.0
mean clock arrival                     375.0       373.7       224.8       223.4
the 296 output registers' clocks       385.9 to    385.9 to    225.2 to    225.2 to
                                       396.4       396.4       235.7       235.7
=====================================  ==========  ==========  ==========  ==========

The output side has margin at both corners. The registers are already 11 to
21 ps after the mean at SS, and the clocks check holds port registers within
34 ps of it (5% of the period). The worst path's register
(``m_axis_tdata[38]``) is clocked at 395.1 ps, 20.1 ps after the mean, so a
later clock could add at most 13.9 ps there, before derates, against the
15.0 ps it misses by, and would leave the window no margin. Nor can the
path lose its hold buffer: the same paths keep only 9.3 to 11.3 ps of hold
slack.

What the first three attempts left out is in the path itself: 17.9 ps of it
was a hold buffer on the port's trunk, ahead of all 300 loads, although the
worst of them had 36.6 ps of hold slack at FF. Run 014 takes it out and pads
only the loads that need hold, and the miss falls to -0.7 ps in ``func`` and
meets in ``upper_off``. The rest of this section was written before run 014
and states what limited the first three attempts.

The select of 300 register inputs does not fit the input budget with the
derates between two far clock branches, and run 013 showed that moving the
select behind the registers only moves the miss to the output side: the
banks' multiplexer after a select register costs about 50 ps more than the old
register's output buffer, against a budget that the same derates shorten. Three
attempts have missed, so the item stays listed in the pending list with its
figures and this cause. What limits it is the derate on about 400 ps of clock
branch between each port register and the reference register against a fixed
35% budget on each side; a shorter clock branch to the egress and reference
registers was not tried.
