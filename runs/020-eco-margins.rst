Run 020: ECO margins for the new tree
=====================================

Run 017's layout met the clock targets but left sign-off's setup at +0.7 ps in
``func`` and +4.0 ps in ``upper_off``, and hold at +6.7 ps, where release 1.2
had +4.9, +7.9 and +7.0 ps. The flow's ECO stages (5_5 to 5_9) aim at their own
margins in views that count the port budgets as sign-off does, and on this
layout the flow read the worst ends far better than sign-off did:

====================================================  =========  =============
end (sign-off's worst)                                flow (ps)  sign-off (ps)
====================================================  =========  =============
``s_axis_tdata[37]`` to ``u_dispatch.bus_data[37]``   +13.9      +0.7
lane 0 assembly SRAM read to ``u_bist.assembly_all``  +11.2      +4.0
====================================================  =========  =============

The input path runs 78 um from its pin on the west edge to the dispatch
registers, through a delay cell (HB2xp67) that the routed repair had used as a
buffer for two loads. That cell drives 12.8 fF with a 176 ps edge, and sign-off
reads it 8.5 ps slower than the flow's extraction, and the path's reference
register 5.5 ps later. The ECO stages were run again from the routed database
(``5_route_before_5_5_eco_func.odb``) with other margins, each judged by
sign-off's ``slack`` check alone:

=========================================================  ==============  ===================  =====
ECO setting                                                setup ``func``  setup ``upper_off``  hold
=========================================================  ==============  ===================  =====
release 1.2's: setup 6, hold 5 ps                          +0.7            +4.0                 +6.7
setup 12, hold 6.5 ps                                      +2.7            +4.1                 +6.65
setup 12, hold 7.2 ps                                      +0.8            +4.4                 +6.65
setup 20, hold 7.5 ps                                      +0.45           +1.9                 +4.7
port registers moved at 5 ps early, setup 12, hold 6.5 ps  +1.7            +4.1                 +6.6
port registers moved at 5 ps early, setup 12, hold 7.2 ps  +1.7            +4.7                 +6.6
port registers moved at 5 ps early, setup 16, hold 7.5 ps  +3.4            +4.8                 +5.0
=========================================================  ==============  ===================  =====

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

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit 2557071 rebuilt this
layout (the flow's own setup +8.61 ps and hold +6.53 ps, as above) and its
sign-off run ended in ``SIGNOFF PASS otx: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures are in
``runs/signoff.csv``:

=============================================  =======================
figure                                         run 020
=============================================  =======================
setup at SS, ``func`` / ``upper_off`` (ps)     +2.7 / +4.1
setup at FF (ps)                               +87.1
hold, worst (ps)                               +6.65 (FF)
clock pin slew at TT (ps)                      50.8
port registers from the mean (ps)              25.6
static drop ``VDD`` / ``VDD_SW`` / ``VSS``     1.34 / 1.03 / 1.63%
power at TT, total / clock network (mW)        145.71 / 24.51
standard-cell area (um2), instances            21,337.9, 133,668
delay cells, all / SRAM inputs                 8,618 / 4,437
``clk`` insertion at SS, min / mean / max      288.3 / 303.3 / 329.6 ps
=============================================  =======================

Of the run's 40 steps, 34 passed. The six gate-level runs of the final netlist
stopped at once, because the simulation models had no ICGx5 clock gate, and
the memory test's bad case passed on that stop. The model was added and the
bad case now counts only a failure in the memory test; the gate-level steps
then ran again in the same clone (README, Release 1.3).
