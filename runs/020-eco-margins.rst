Run 020: ECO margins for the new tree
=====================================

Run 017's layout met the clock targets but left sign-off's setup at +0.7 ps in
``func`` and +4.0 ps in ``upper_off``, and hold at +6.7 ps, where release 1.2
had +4.9, +7.9 and +7.0 ps. The flow's ECO stages (5_5 to 5_9) aim at their own
margins in views that count the port budgets as sign-off does, and on this
layout the flow read the worst ends far better than sign-off did:

================================================  ==========  ==========
end (sign-off's worst)                            flow (ps)   sign-off
================================================  ==========  ==========
``s_axis_tdata[37]`` to ``u_dispatch.bus_data[37]``  +13.9       +0.7
lane 0 assembly SRAM read to ``u_bist.assembly_all``  +11.2      +4.0
================================================  ==========  ==========

The input path runs 78 um from its pin on the west edge to the dispatch
registers, through a delay cell (HB2xp67) that the routed repair had used as a
buffer for two loads. That cell drives 12.8 fF with a 176 ps edge, and sign-off
reads it 8.5 ps slower than the flow's extraction, and the path's reference
register 5.5 ps later. The ECO stages were run again from the routed database
(``5_route_before_5_5_eco_func.odb``) with other margins, each judged by
sign-off's ``slack`` check alone:

==========================================  ==================  ==================  ==========
ECO setting                                 setup ``func``      setup ``upper_off``  hold
==========================================  ==================  ==================  ==========
release 1.2's: setup 6, hold 5 ps           +0.7                +4.0                +6.7
setup 12, hold 6.5 ps                       +2.7                +4.1                +6.65
setup 12, hold 7.2 ps                       +0.8                +4.4                +6.65
setup 20, hold 7.5 ps                       +0.45               +1.9                +4.7
port registers moved when more than 5 ps    +1.7 / +1.7 / +3.4  +4.1 / +4.7 / +4.8  +6.6 / +6.6 /
early, with setup 12 / 12 / 16 and hold                                             +5.0
6.5 / 7.2 / 7.5 ps
==========================================  ==================  ==================  ==========

A wider setup margin sized the delay cell on the input path up and took the
padding that the same cell gave ``u_dispatch.skid_data[37]``, whose hold then
fell to +4.7 ps: the setup end and the hold end share the cell. With the wider
margins the ``m_axis_tready`` paths became the worst setup ends again.

A hold margin over 6.5 ps padded the ``m_axis_tready`` ends in ``upper_off`` at
a side pin (``eco hold upper_off: u_merge.u_egress.m_axis_tdata[112]$_DFFE_PP_/D
short of hold by 0.6 ps, padded at _21469_/A1``) and took their setup down to
+0.8 to +1.7 ps. The two hold ends that sign-off reads lowest were not padded
at all: the scan link into ``g_lane[1].u_lane.u_render.bottom_q[1]`` has one
path, which the stage does not pad because a pad on an end's only path costs
its setup (``its short path is all on its longest``), and the lane 2 descriptor
SRAM's ``wd_in[61]`` reads 0.5 ps better in the flow. A setup guard of 12 ps on
every input port's budget in the setup stages, tried once, left the flow's own
hold at +3.3 ps and was not judged by sign-off.

The flow keeps setup 12 ps and hold 6.5 ps (commit of this record). Sign-off's
setup is then +2.7 ps in ``func`` and +4.1 ps in ``upper_off``, and hold
+6.65 ps, each short of release 1.2's margins of +4.9, +7.9 and +7.0 ps by 2.2,
3.8 and 0.35 ps. The ends are known and the causes above are each a change to
the ECO stages: a pad at a scan link's own pin, whose setup is the shift
period's, and a delay cell that drives a long wire split from the setup-critical
load it shares with a hold-critical one. Neither was built here.
