Run 013: two egress output banks behind a registered select
===========================================================

The third attempt at the setup misses at ``m_axis_tready`` (``egress-setup.rst``).
It changes the output stage, not the tree, and it missed on both sides of the
new stage. The change is not taken into the design.

What was run
------------

The RTL change is ``patches/013-egress-output-banks.diff`` on commit f258141
(``rtl/otx_merge_egress.sv`` only). Two output banks load from the FIFO on an
enable made of registers alone, and ``m_axis_tdata``, ``tkeep``, ``tlast``,
``tuser`` and ``tvalid`` are a multiplexer of the two banks, selected by a
register ``shown`` held in six equal copies of about 50 multiplexers each.
``m_axis_tready`` flips ``shown`` and clears the shown bank's valid flag, so it
reaches 10 register inputs instead of about 300. With the old output register
gone, the synthesis script's clock-gating exception for it was removed, so the
banks get instantiated clock gates enabled by registers.

Before the layout, the testbench passed on this RTL (sign-off's ``bench`` and
``coverage`` checks, run with ``--only bench,coverage``: both pass, an order
every 7.237 cycles, latency 45 cycles, the same figures as the frozen RTL).
Equivalence was not run, since the change was not kept.

``make route`` at four threads from that tree built the layout (synthesis
120,053 cells, 28,411 registers; the frozen RTL gives 119,055). A timing
script on the routed database (extraction, SPEF read for each corner, the
``func`` constraints) reported the paths below.

Results
-------

===============================================  ==========  ==========
figure                                           run 012     run 013
===============================================  ==========  ==========
flow setup WNS after the ECO stage (ps)          -16.2       -34.0
flow setup TNS (ns)                              -0.70       -5.91
flow hold WNS (ps)                               +6.3        +5.1
worst ``m_axis_tready`` path (ps)                -16.2       -31.5
worst clock to ``m_axis_tdata`` (ps)             -3.3        -25.8
global-route overflow (tracks on edges)          460 on 440  1,098 on 1,085
router DRC                                       0           0
instances without fill and taps                  151,972     154,731
===============================================  ==========  ==========

Input side, worst path (``m_axis_tready`` to ``u_merge.u_egress.shown[2]``, SS,
``func``): the reference register's late clock 424.4 ps plus the external 442 ps
starts the port at 866.4 ps; input buffer, a hold buffer of 29 ps and six gates
(``taken``, the select's toggle and its hold mux) take 163 ps; the register's
early clock is 357.7 ps, and with uncertainty and setup the path needs 997.8 ps.
Slack -31.5 ps; ``bank_valid[1]`` and ``bank_valid[0]`` read -26.5 and -23.8 ps.

Output side, worst path (``shown[5]`` to ``m_axis_tdata[250]``): the select's
late clock 437.2 ps, clock to output 56.5 ps, an inverter and a buffer for the
fan-out 48 ps, the multiplexer (AND and AO21) 48 ps and the output buffer 30 ps
arrive at 624.4 ps; the reference register's early clock (369.5 ps), uncertainty
and the external 442 ps leave 598.6 ps. Slack -25.8 ps. The old output register
reached the same ports in one buffer after its clock to output.

Cause
-----

Both sides of a port register lose the 5% derates of the clock branches from
their split to the register and to the reference register: at this tree's
insertion delay of about 400 ps the launching clock came 67 ps (input side) and
56 ps (output side, after 11 ps of common path given back) after the capturing
one, so that each budget of 35% (238 ps) keeps about 160 ps for logic after
uncertainty and setup. The banks take the load select off
``m_axis_tready`` but put a select and a multiplexer on the output side, where
the old register had only its output buffer; the input side kept five gates and
gained a hold buffer, since the port's zero minimum delay needs the same
padding ahead of any register at the mean. The layout also placed differently
(render and assemble paths read -28.6 and -26.8 ps), as any netlist change
does.

Decision
--------

The output stage stays as frozen, and the miss stays listed. The best figures
of the three attempts in whole sign-off runs are those of run 011 (-2.5 ps in
``func``, -11.8 ps in ``upper_off``), whose grid and tree failed the drop and
clock pin slew limits; the current layout, run 012, reads -15.0 and -13.1 ps. What limits it: the derates on the
clock branches between each port register and the reference register, against
a port budget fixed at 35% of the period on each side. A lower insertion delay
at the egress and reference registers, or registers at both ends of a shorter
branch, would be the next step; neither was run.
