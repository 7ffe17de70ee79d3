Run 023: the merge's retirement of discarded tickets mended
===========================================================

A message could leave ahead of earlier messages of its session. When the
merge retired a discarded ticket and the next ticket named the same lane, it
loaded ``head_dropped`` as 0 for that ticket whatever the lane still counted,
while ``head_ready`` already showed the lane's complete message behind its
discarded ones. The merge then sent that message for the second discarded
ticket, ahead of every message of other lanes whose tickets lay between.
``head_dropped`` now loads from the lane's count less the ticket retired in
that cycle (commit 7cbf28c). The testbench run ``drop_order`` failed on the
merge before the change at 4, 6 and 8 lanes (``egress message 4 (case message
6): byte 12 is 32, expected 31``) and passes on it. Run 023 is the layout that
``make route`` builds from commit dae8f91.

Netlist
-------

Synthesis maps the whole block at once, so the change of a few gates in the
merge gave a netlist that differs in every lane: 124,500 cells against run
022's 124,568, lane 1 alone 27,482 against 27,319. Placement and the paths
that bind setup moved with it.

Layouts
-------

Each step below was judged on the routed layout by the flow's extracted
timing at SS (setup) and FF (hold) in ``func`` and ``upper_off``, and where
named by sign-off.

==========================================  ===========  ======  ==========================================
layout                                      setup        hold    what it left
==========================================  ===========  ======  ==========================================
run 022's flow on the new netlist           not reached  ``-``   the clock tree stage stopped: a chain's
                                                                 link ran through a ``CKINVDCx16`` that
                                                                 placement's repair had put among its
                                                                 buffers, and the trace passed only BUF,
                                                                 HB and INV cells (``FLW-0762``)
links traced through clock inverters        -31.7 ps     +6.5    ``u_merge.u_egress.upper_taken`` 269 um
(commit 8855eb0)                                                 from ``m_axis_tready``; 116 endpoints
                                                                 short in ``func``, 11 in ``upper_off``
                                                                 (-23.4 ps)
``upper_taken`` placed beside its port,      +9.5 ps      +4.5    sign-off ``slack`` passed (54 of 54),
slew repair at global route with a fifth                         ``electrical`` failed on slew: 16 pins
of each limit in hand (commit b1f33c1)                           over 320 ps at SS, all on one net
the same, layout rebuilt                    +12.6 ps     +6.9    sign-off ``slack`` passed (+14.0 ps
                                                                 ``func``, +10.7 ps ``upper_off``, hold
                                                                 +3.25 ps), ``electrical`` failed on the
                                                                 same 16 pins (364 ps)
nets of case-analysed ports repaired, the   +12.3 ps     +5.7    (this run)
long net cut in halves (commit dae8f91)
==========================================  ===========  ======  ==========================================

``upper_taken`` takes ``m_axis_tready`` through one gate and feeds the
merge's count of upper beats, which placement put in the west strip. Global
placement followed that count and left the register at x 32 um, 269 um from
the port. Placement's repair strung 170 ps of buffers on the way, and the
path, which has about 80 ps after the port's budget, missed by 31.7 ps::

    762.01  762.01 ^ input external delay
     18.71  785.09 ^ input371/Y (BUFx12f_ASAP7_75t_SL)
     11.45  796.54 v remap15599/Y (NAND2x2_ASAP7_75t_SL)
     19.90  816.44 v rebuffer11339/Y (BUFx12f_ASAP7_75t_SL)
     42.49  858.93 v load_slew12026/Y (BUFx12f_ASAP7_75t_SL)
     46.24  905.16 v load_slew12027/Y (BUFx12f_ASAP7_75t_SL)
     38.15  943.32 v rebuffer11340/Y (BUFx6f_ASAP7_75t_SL)
                  -31.65   slack (VIOLATED)

The ECO rounds could not shorten that wire, undid each round for too little
gain and left the lanes' ``check_sum`` paths at -13.6 ps as well. Every other
one of the 3,574 cells of ``u_merge.u_egress`` lay at x 270 um or more. Before
repair at placement, ``flow/port_registers.tcl`` now puts a register that
captures an input port through buffers and at most one gate beside the port's
first cell, with that gate, when global placement left it more than 150 um
away (``OTX_PORT_REGISTER_REACH``). On this netlist only ``upper_taken``
qualifies. The long wire is then on its output, which has a whole period.

Sign-off's ``electrical`` check then failed on 16 pins at SS (7 at TT and
FF): the worst, 363 ps against 320, was at the far end of a 647 um net with
63 loads that carries ``scan_mode`` to clock gates' test enables, where the
flow read 312 ps. Global route's slew repair was given a margin of 20% of each
limit (``OTX_GRT_SLEW_MARGIN``), which left that net as it was: repair keeps
the nets of ports under case analysis whole unless told (``-case_ports``),
and with that option it still reported the net's driver as ``still not met``.
``flow/long_nets.tcl``, run at global route after the repair, cuts a net of
more than 16 loads whose pins span more than 200 um into halves along the
longer side of their box, gives each half away from the driver a buffer at its
centre, and cuts a half again while it is still too wide. It put in 4 buffers
on that net, and the flow reads its far end at 113 ps. No other net of the
layout has more than 7 loads over 200 um.

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit dae8f91, with an empty
build folder, rebuilt this layout (its ``6_final.def`` and synthesized netlist
equal byte for byte to the experiment's) and its sign-off run ended in
``SIGNOFF PASS otx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
All 42 steps of the invocation passed (``steps: 42 passed, 0 failed``): the
layout, the sign-off run, the equivalence check and every own check, among
them the gate-level scan shift, memory test, power-off and four-state runs of
the final netlist, and the top-level runs at 6 and 8 lanes with
``egress_gap`` and ``drop_order``.

Sign-off's mutant check caught 29 of the 30 mutants drawn over all modules
and found the last one equivalent, and caught 17 of the 20 drawn in control
logic. One survivor is new: ``skip`` in the merge held at 0, so a discarded
ticket behind a started message is retired in a cycle of its own after it.
That costs one idle cycle for each such ticket, which the interface (Egress)
now allows, so no run of the top-level bench can catch it; the egress unit
bench's ``drop_stream`` test does (``tests/unit/egress/README.rst``). The
other three are release 1.2's (``tb/README.rst``, Mutants).

Figures of the whole run (``runs/signoff.csv``; delay cells and insertion from
the run's own checks), with run 022's:

=============================================  =======================  =======================
figure                                         run 022                  run 023
=============================================  =======================  =======================
setup at SS, ``func`` / ``upper_off`` (ps)     +12.5 / +18.0            +13.8 / +11.0
setup at FF (ps)                               +92.6                    +90.7
setup in ``shift`` at SS (ps)                  +247.4                   +187.6
hold at FF (ps)                                +3.49 (``upper_off``)    +1.64 (``func``)
clock pin slew at TT (ps)                      45.2                     42.5
port registers from the mean (ps)              22.8                     33.5
static drop ``VDD`` / ``VDD_SW`` / ``VSS``     1.65 / 1.03 / 1.51%      1.44 / 1.19 / 1.65%
power at TT, total / clock network (mW)        147.16 / 24.98           147.18 / 25.33
standard-cell area (um2), instances            22,400.5, 140,865        22,344.1, 139,663
SLVT share of the routed cells                 15.2%                    14.5%
delay cells, all / SRAM inputs                 8,604 / 4,137            7,120 / 3,789
``clk`` insertion at SS, min / mean / max      286.9 / 316.3 / 338.6    299.8 / 318.8 / 351.7
=============================================  =======================  =======================

Setup in ``upper_off`` is at the output ``m_axis_tdata[237]``, and hold at
``u_merge.u_egress.m_axis_tlast`` in ``func`` and ``shift`` at FF. The
port register furthest from the mean clock arrival is
``g_lane[3].u_lane.u_render.u_convert.state_q[3][87]``, 33.5 ps after it at
SS in ``func``, against the limit of 34. Both margins are thinner than run
022's and were not worked on.
