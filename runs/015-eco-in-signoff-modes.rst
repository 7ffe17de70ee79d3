Run 015: the ECO stage in sign-off's modes
==========================================

Run 014 (commit 02fb874) left setup open at sign-off by -4.2 ps at 8
endpoints in ``func`` and -3.2 ps at 4 in ``upper_off``. This run changes the
ECO stage and the flow's final report, nothing before them: placement, clock
tree and routing up to ``5_route`` are those of run 014 (the synthesized
netlist and the routed database before the ECO stage are byte-identical).

The flow's view against sign-off's
----------------------------------

Until run 014 the layout judged setup in one view: ``func.sdc`` with
``scan_en`` free, both corners loaded. The ECO repair worked from that view's
worst slack, which sat at the scan outputs behind the clamps (-16.3 ps), and
stopped when a round did not improve it. Three differences from sign-off were
found, each by timing run 014's final database in a session of its own
(``scripts/final_timing.tcl``) and comparing with sign-off's tables of the
whole run of 02fb874:

1. **The port budgets' reference register.** Every port delay counts from the
   register nearest the mean clock arrival (``-reference_pin``). For an output,
   the router's timer takes that register's *early* arrival and credits the
   clock path it shares with the launching register; sign-off's timer takes its
   *late* arrival and credits nothing. On ``scan_out[29]`` (from the clamp
   register) this made the flow read -35.0 ps where sign-off read +12.5 ps, and
   the same 45 to 50 ps on every scan output. Timed with sign-off's own
   reference pin the flow still read -29.4 ps, so the choice of register was not
   the cause; with the delay counted from the clock's edge plus the reference's
   late arrival it read +17.1 ps. For inputs both timers take the late arrival.
2. **When the reference is chosen.** The helper picks the register when the
   constraints are read. Read before the parasitics, as the flow's sessions did,
   it chose in ``upper_off`` a register whose midway arrival on extracted wires
   was 387.5 ps, against a mean of about 374 ps, and the ingress and
   ``m_axis_tready`` paths read 11 to 18 ps worse than at sign-off.
3. **Scan enable and modes.** With ``scan_en`` free the flow timed paths that
   no sign-off mode times, and the repair never reached the misses that sign-off
   reported.

With both corners loaded a port delay can carry only one arrival, so the
setup views run one corner a session, as sign-off does.

Changes
-------

* ``flow/ports_as_signoff.tcl``: in a session with one corner, every port
  delay that counts from a reference register is issued again from the clock's
  edge, with the reference's late arrival added for ``-max`` and, for ``-min``,
  the arrival that is harder for hold. The constraints themselves are
  unchanged; sign-off reads them as before.
* ``flow/eco_setup.tcl`` with the stages ``5_5_eco_func`` and
  ``5_6_eco_upper_off``: the routed design is extracted, the mode's constraints
  are read after the parasitics with ``scan_en`` at 0 by case analysis, at the
  slow corner alone, the port delays are counted as above, and setup is
  repaired to ``OTX_ECO_SETUP_MARGIN`` (6 ps) with no hold repair. ``func``
  first, then ``upper_off``.
* ``flow/eco_hold.tcl`` (stage ``5_7_eco_hold``): last, the view with
  ``scan_en`` free at both corners, for hold only; it pads only where a check
  falls short. On this run it found hold at +4.6 ps and changed nothing.
* ``flow/hold_surplus.tcl``, in ``5_4_eco``: for each endpoint within
  ``OTX_ECO_SURPLUS_SETUP`` (8 ps) of setup at the slow corner, the delay cells
  on its worst path (``HB*`` masters, or buffers named ``hold*``) come out,
  largest first, while their delays at the slow corner (larger than at the fast
  one) fit in the hold slack of the tightest of them less the ECO's hold margin
  (3 ps). Hold padding is made before routing, against the clock arrivals and
  port references of that stage; on the routed design some of it is surplus.
  On this run 80 cells came out. A first layout of this run took port
  buffers too (``s_axis_tlast``, ``s_axis_tdata[205]``), and sign-off's
  electrical check failed on ``s_axis_tdata[205]`` meeting logic with no
  buffer; cells on a port's own net now stay.
* ``scripts/final_timing.tcl``: the final report times ``func`` and
  ``upper_off`` at the slow and at the fast corner, a session each, with the
  port delays as sign-off counts them, and the free view at both corners for
  hold; ``scripts/merge_final_timing.py`` puts the worst setup of the two modes
  and the worst hold of all views into ``final_checks.json``, which the own
  checks ``final_setup`` and ``final_hold`` judge. A missing view or figure
  fails the merge (``tests/cases/final_bad``).

The margin
----------

The tables compare the 20 worst setup endpoints of each mode at SS, by
sign-off and by the flow, on run 014 (``scripts/correlate_slack.py`` on
``final_timing_MODE_slow.endpoints.tsv`` and sign-off's ``sta.tsv``; the flow
with the port delays as above and parasitics read first). Gap is the flow's
slack less sign-off's.

``func`` at SS, run 014:

=====================================================  ============================================================  =============  =========  ========
Endpoint                                               Start (sign-off)                                              Sign-off (ps)  Flow (ps)  Gap (ps)
=====================================================  ============================================================  =============  =========  ========
g_lane[0].u_lane.u_render.text_q[3][196]$_DFFE_PP_/SI  scan_in[12]                                                   -4.2           -4.5       -0.3
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[2]       g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN   -3.2           -8.4       -5.2
u_dispatch.skid_count[3]$_DFF_P_/D                     s_axis_tkeep[10]                                              -2.4           -4.2       -1.9
g_lane[1].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D   g_lane[1].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN            -1.1           -7.9       -6.8
u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D          m_axis_tready                                                 -0.7           2.0        +2.8
u_merge.u_egress.m_axis_tdata[113]$_DFFE_PP_/D         m_axis_tready                                                 -0.6           1.1        +1.7
u_merge.u_egress.m_axis_tdata[36]$_DFFE_PP_/D          m_axis_tready                                                 -0.3           2.5        +2.9
g_lane[2].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D   g_lane[2].u_lane.u_assemble.length_digits[6]$_SDFFE_PP0P_/QN  -0.3           -5.9       -5.7
u_merge.u_egress.m_axis_tdata[39]$_DFFE_PP_/D          m_axis_tready                                                 0.0            2.8        +2.8
u_merge.u_egress.m_axis_tdata[140]$_DFFE_PP_/D         m_axis_tready                                                 0.3            2.5        +2.2
u_dispatch.bus_data[255]$_DFF_P_/D                     s_axis_tdata[255]                                             0.4            0.0        -0.4
u_merge.u_egress.m_axis_tdata[17]$_DFFE_PP_/D          m_axis_tready                                                 0.4            3.3        +2.8
g_lane[0].u_lane.u_ingress_sram.u_mem/ce_in            g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN   0.4            -5.5       -5.9
u_merge.u_egress.m_axis_tdata[10]$_DFFE_PP_/D          m_axis_tready                                                 0.6            3.5        +2.9
g_lane[3].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D   g_lane[3].u_lane.u_assemble.parts[19]$_SDFF_PP0_/QN           0.7            -7.3       -8.0
u_dispatch.bus_data[57]$_DFF_P_/D                      s_axis_tdata[57]                                              0.8            0.3        -0.5
g_lane[2].u_lane.u_assemble.body_sum[7]$_SDFF_PP0_/D   g_lane[2].u_lane.u_assemble.parts[11]$_SDFF_PP0_/QN           0.9            -2.5       -3.5
u_dispatch.bus_data[59]$_DFF_P_/D                      s_axis_tdata[59]                                              1.0            1.0        +0.0
g_lane[0].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D   g_lane[0].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN            1.0            -4.9       -5.9
g_lane[0].u_lane.u_assemble.body_sum[6]$_SDFF_PP0_/D   g_lane[0].u_lane.u_assemble.parts[74]$_SDFF_PP0_/QN           1.1            -6.8       -7.8
g_lane[3].u_lane.u_assemble.check_sum[6]$_DFFE_PP_/D   g_lane[3].u_lane.u_assemble.parts[11]$_SDFF_PP0_/QN           3.8            -6.0       -9.8
g_lane[0].u_lane.clockgate$_20/ENA                     g_lane[0].u_lane.u_front.u_flatten.s1_word[1]$_DFFE_PP_/QN    3.1            -3.8       -6.9
g_lane[1].u_lane.u_assemble.body_sum[7]$_SDFF_PP0_/D   g_lane[1].u_lane.u_assemble.parts[0]$_SDFF_PP0_/QN            2.5            -3.7       -6.3
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[3]       g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN   1.9            -3.6       -5.6
g_lane[1].u_lane.u_assemble.body_sum[6]$_SDFF_PP0_/D   g_lane[1].u_lane.u_assemble.parts[50]$_SDFF_PP0_/QN           3.5            -3.5       -6.9
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[0]       g_lane[0].u_lane.u_front.u_flatten.s1_word[80]$_DFFE_PP_/QN   1.6            -3.5       -5.0
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[1]       g_lane[0].u_lane.u_front.u_flatten.s1_word[80]$_DFFE_PP_/QN   2.4            -2.8       -5.2
g_lane[0].u_lane.u_assemble.check_sum[6]$_DFFE_PP_/D   g_lane[0].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN            3.5            -2.1       -5.7
g_lane[0].u_lane.clockgate$_485/ENA                    g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN   6.1            -1.9       -8.0
g_lane[0].u_lane.u_render.out_data_q[208]$_DFFE_PP_/D  g_lane[0].u_lane.u_render.main_q[62]$_DFFE_PP_/QN             6.2            -1.6       -7.8
=====================================================  ============================================================  =============  =========  ========

30 endpoints; flow minus sign-off from -9.8 to +2.9 ps

``upper_off`` at SS, run 014:

===============================================================  ================================================================  =============  =========  ========
Endpoint                                                         Start (sign-off)                                                  Sign-off (ps)  Flow (ps)  Gap (ps)
===============================================================  ================================================================  =============  =========  ========
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[2]                 g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN       -3.2           -8.4       -5.2
g_lane[0].u_lane.u_render.text_q[3][196]$_DFFE_PP_/SI            scan_in[12]                                                       -2.5           -4.3       -1.8
g_lane[1].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D             g_lane[1].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN                -1.1           -7.9       -6.8
u_dispatch.skid_count[3]$_DFF_P_/D                               s_axis_tkeep[10]                                                  -0.7           -4.0       -3.3
g_lane[0].u_lane.u_ingress_sram.u_mem/ce_in                      g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN       0.4            -5.5       -5.9
u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D                    m_axis_tready                                                     0.9            2.3        +1.3
g_lane[0].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D             g_lane[0].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN                1.0            -4.9       -5.9
u_merge.u_egress.m_axis_tdata[113]$_DFFE_PP_/D                   m_axis_tready                                                     1.0            1.4        +0.3
g_lane[0].u_lane.u_assemble.body_sum[6]$_SDFF_PP0_/D             g_lane[0].u_lane.u_assemble.parts[74]$_SDFF_PP0_/QN               1.1            -6.8       -7.8
u_merge.u_egress.m_axis_tdata[36]$_DFFE_PP_/D                    m_axis_tready                                                     1.3            2.8        +1.4
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[0]                 g_lane[0].u_lane.u_front.u_flatten.s1_word[80]$_DFFE_PP_/QN       1.6            -3.5       -5.0
u_merge.u_egress.m_axis_tdata[39]$_DFFE_PP_/D                    m_axis_tready                                                     1.7            3.1        +1.3
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[3]                 g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN       1.9            -3.6       -5.6
u_merge.u_egress.m_axis_tdata[140]$_DFFE_PP_/D                   m_axis_tready                                                     2.0            2.7        +0.7
u_dispatch.bus_data[255]$_DFF_P_/D                               s_axis_tdata[255]                                                 2.1            0.2        -1.8
u_merge.u_egress.m_axis_tdata[17]$_DFFE_PP_/D                    m_axis_tready                                                     2.1            3.5        +1.4
u_merge.u_egress.m_axis_tdata[10]$_DFFE_PP_/D                    m_axis_tready                                                     2.3            3.7        +1.4
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[1]                 g_lane[0].u_lane.u_front.u_flatten.s1_word[80]$_DFFE_PP_/QN       2.4            -2.8       -5.2
u_dispatch.bus_data[57]$_DFF_P_/D                                s_axis_tdata[57]                                                  2.5            0.5        -2.0
g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[5]                 g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN       2.5            -1.2       -3.7
g_lane[0].u_lane.clockgate$_20/ENA                               g_lane[0].u_lane.u_front.u_flatten.s1_word[1]$_DFFE_PP_/QN        3.1            -3.8       -6.9
g_lane[1].u_lane.u_assemble.body_sum[7]$_SDFF_PP0_/D             g_lane[1].u_lane.u_assemble.parts[0]$_SDFF_PP0_/QN                2.5            -3.7       -6.3
g_lane[1].u_lane.u_assemble.body_sum[6]$_SDFF_PP0_/D             g_lane[1].u_lane.u_assemble.parts[50]$_SDFF_PP0_/QN               3.5            -3.5       -6.9
g_lane[0].u_lane.u_assemble.check_sum[6]$_DFFE_PP_/D             g_lane[0].u_lane.u_assemble.parts[2]$_SDFF_PP0_/QN                3.5            -2.1       -5.7
g_lane[0].u_lane.clockgate$_485/ENA                              g_lane[0].u_lane.u_front.u_flatten.s1_word[13]$_DFFE_PP_/QN       6.1            -1.9       -8.0
g_lane[0].u_lane.u_render.out_data_q[208]$_DFFE_PP_/D            g_lane[0].u_lane.u_render.main_q[62]$_DFFE_PP_/QN                 6.2            -1.6       -7.8
g_lane[1].u_lane.u_render.out_data_q[192]$_DFFE_PP_/D            g_lane[1].u_lane.u_render.main_q[76]$_DFFE_PP_/QN                 4.6            -1.5       -6.1
g_lane[1].u_lane.u_assemble.check_sum[6]$_DFFE_PP_/D             g_lane[1].u_lane.u_assemble.parts[17]$_SDFF_PP0_/QN               3.5            -1.4       -4.9
g_lane[1].u_lane.u_render.u_convert.state_q[9][105]$_DFFE_PP_/D  g_lane[1].u_lane.u_render.u_convert.state_q[8][101]$_DFFE_PP_/QN  10.9           -1.1       -11.9
===============================================================  ================================================================  =============  =========  ========

29 endpoints; flow minus sign-off from -11.9 to +1.4 ps

Causes of the gaps over 2 ps, by class:

* Register to register and into the SRAMs, the flow 3.5 to 11.9 ps
  *pessimistic*: extraction. The flow's extraction gives these nets about 4%
  more capacitance than sign-off's (the full adders of the check sum path,
  1.7 fF against 1.63 fF at their sum pins); the clock paths carry it at both
  ends, the data paths at one. The SRAMs' doubled derate is the same in both.
* ``m_axis_tready`` into the egress register, the flow 1.3 to 2.9 ps
  *optimistic*: the reference register. Both pick a register within a fraction
  of a picosecond of their own mean, but the flow's late arrival at its choice
  (401.95 ps) is 1.8 ps earlier than sign-off's at its own (403.7 ps on the
  flow's wires), and the input launches there.
* Ingress ports into dispatch, within 2 ps either way.

The margin is the largest gap in the flow's favour (2.9 ps) and 3 ps on top:
``OTX_ECO_SETUP_MARGIN`` = 6 ps.

The misses, one by one
----------------------

Sign-off's path lines of run 014 (``func`` at SS, ``setup.rpt``), and the
slack after this run from the whole run's tables.

**1. scan_in[12] into g_lane[0] render text_q[3][196]/SI** (-4.2 / -2.5 ps).
The port launches at the reference register (403.2 ps) plus half the period,
and the link carried four delay cells::

    0.3400    0.7432 v input external delay
    0.0160    0.7592 v scan_in[12] (in)
    0.0342    0.7934 v input866/Y (HB1xp67_ASAP7_75t_L)
    0.0805    0.8739 v hold21500/Y (HB4xp67_ASAP7_75t_L)
    0.0801    0.9540 v hold29575/Y (HB4xp67_ASAP7_75t_L)
    0.0457    0.9997 v hold31642/Y (HB2xp67_ASAP7_75t_L)
    0.0001    0.9997 v g_lane[0].u_lane.u_render.text_q[3][196]$_DFFE_PP_/SI
    1.0329  capture clock (after a lane clock gate), 0.0000 reconvergence

Wire is 16 ps of the 257 ps; the delay cells are 206 ps. The chain's first
flop stands 63.8 um from its pin (``scripts/scan_links.tcl``), and at FF the
link had 59 ps of hold slack left. The link length is not what costs hold
padding here; the opposite holds across the 40 chains of run 014:

=====================  =====  ===========
pin to first flop      links  delay cells
=====================  =====  ===========
under 150 um           11     40
150 to 250 um          21     24
over 250 um            8      0
=====================  =====  ===========

A long link brings its own wire delay; a short one needs padding wherever the
first flop's clock comes late against the reference. Stitching each chain to
begin at the flop nearest its pin would shorten the links and add padding, so
the stitching was left as it is. The surplus step took out ``hold31642``
(46.9 ps at SS); the two ``HB4`` cells stay, since their hold is needed. After:
+41.8 ps in ``func`` and +42.6 ps in ``upper_off``.

**2. g_lane[0] flatten s1_word into its ingress SRAM addr_in[2]** (-3.2 /
-3.2 ps). Eighteen gates of address logic, the last an ``OA33x2`` driving
11.6 fF of wire to the macro's pin, into a setup time of 50 ps that carries the
typical-only view's doubled derate::

    0.4182  launch clock, s1_word[13]
    0.0836  0.5019 ^ s1_word[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...     17 gates of SLVT logic, 0.0087 to 0.0413 each
    0.0493  0.9838 ^ g_lane[0].u_lane._45093_/Y (OA33x2_ASAP7_75t_SL)
    0.0061  0.9899 ^ g_lane[0].u_lane.u_ingress_sram.u_mem/addr_in[2]
    1.0473  capture clock at the macro, 0.0094 reconvergence, -0.0500 setup

The macro's read side had 55.1 ps to spare, so a later clock on the macro
would have served; the setup repair in ``func`` resized the logic instead and
the clock arrival stayed as the tree gave it. Both sides of all 12 macros,
worst setup slack in ps from sign-off's tables (``scripts/sram_sides.py``):

=====================================  ==========  ===========  ==========  ===========
SRAM                                   run 014 in  run 014 out  run 015 in  run 015 out
=====================================  ==========  ===========  ==========  ===========
g_lane[0].u_lane.u_asm_sram.u_mem      19.8        5.2          20.4        12.7
g_lane[0].u_lane.u_desc_sram.u_mem     13.8        94.3         26.4        94.3
g_lane[0].u_lane.u_ingress_sram.u_mem  -3.2        55.1         10.6        55.1
g_lane[1].u_lane.u_asm_sram.u_mem      25.7        73.4         25.6        73.5
g_lane[1].u_lane.u_desc_sram.u_mem     13.7        106.8        15.4        106.8
g_lane[1].u_lane.u_ingress_sram.u_mem  7.3         108.9        12.3        108.9
g_lane[2].u_lane.u_asm_sram.u_mem      52.2        16.9         53.4        16.8
g_lane[2].u_lane.u_desc_sram.u_mem     10.6        94.6         17.5        94.6
g_lane[2].u_lane.u_ingress_sram.u_mem  12.3        124.4        16.6        124.4
g_lane[3].u_lane.u_asm_sram.u_mem      91.8        61.1         91.8        61.1
g_lane[3].u_lane.u_desc_sram.u_mem     18.3        80.9         18.3        80.9
g_lane[3].u_lane.u_ingress_sram.u_mem  8.8         88.4         11.9        88.4
=====================================  ==========  ===========  ==========  ===========

**3. s_axis_tkeep[10] into dispatch skid_count[3]** (-2.4 / -0.7 ps). Five
gates of count logic and three delay cells (118 ps at SS)::

    0.3060    0.7092 v input external delay
    0.0244    0.7344 v input792/Y (HB1xp67_ASAP7_75t_L)
    0.0190    0.7534 ^ _14636_/Y (INVx1_ASAP7_75t_L)
    0.0160    0.7694 v _14779_/Y (NAND2x1_ASAP7_75t_L)
    0.0226    0.7920 v _17080_/Y (OA21x2_ASAP7_75t_L)
    0.0405    0.8325 v _17081_/Y (OA211x2_ASAP7_75t_L)
    0.0412    0.8736 v hold32279/Y (HB2xp67_ASAP7_75t_L)
    0.0410    0.9146 v hold29859/Y (HB2xp67_ASAP7_75t_L)
    0.0219    0.9365 v _21473_/Y (AND3x1_ASAP7_75t_L)
    0.0144    0.9509 ^ _21474_/Y (INVx1_ASAP7_75t_L)
    0.0364    0.9873 ^ hold21047/Y (HB2xp67_ASAP7_75t_L)
    1.0287  capture clock (dispatch's skid clock gate)

At FF the path had 51 ps of hold slack. The count does not need a later stage:
the logic ahead of the register is 0.24 ns of the budget, the padding 0.12 ns.
The surplus step took the padding off; the RTL is unchanged. After: +49.4 ps in ``func`` and
+50.2 ps in ``upper_off``.

**4. Assemble check_sum[7] in lanes 1 and 2** (-1.1 and -0.3 ps). A chain of
seven full adders (``FAx1``, a mix of LVT and SLVT) and three gates from
``parts[2]``, 0.623 ns from clock to pin, with 35.9 ps of reconvergence credit.
The setup repair in ``func`` resized and swapped threshold voltages on the
chain (361 cells in all in that stage, 182 of them by threshold voltage). After:
+13.4 ps in lane 1 (both modes) and +12.1 ps in lane 2 (``func``; lane 2 is off
in ``upper_off``).

**5. m_axis_tready into the egress output register** (-0.7 ps in ``func``).
The port launches at the reference plus 65% of the period and reaches the
register's enable multiplexer through the input buffer, the ``load`` gate
(``OR2x6``), a four-stage fan-out tree to 300 loads and two gates::

    0.4420    0.8452 v input external delay
    0.0181    0.8678 v input532/Y (BUFx12f_ASAP7_75t_SL)
    0.0303    0.8981 v _18058_/Y (OR2x6_ASAP7_75t_SL)
    0.0166    0.9147 ^ rebuffer8695/Y (INVx8_ASAP7_75t_SL)
    0.0154    0.9302 v rebuffer6105/Y (INVx8_ASAP7_75t_SL)
    0.0244    0.9545 v rebuffer8697/Y (BUFx12f_ASAP7_75t_SL)
    0.0271    0.9816 v rebuffer8686/Y (BUFx12f_ASAP7_75t_SL)
    0.0121    0.9937 ^ _18247_/Y (NOR2x1_ASAP7_75t_SL)
    0.0154    1.0091 ^ _20901_/Y (AO21x1_ASAP7_75t_SL)
    1.0473  capture clock (egress clock gate, behind a port-clock delay buffer)

The capture register's midway clock arrival is already 20.7 ps after the mean
(sign-off's clock check holds port registers within 34 ps, 5% of the period), so a later clock has
little room left. The setup stage in ``func`` reached +5.6 ps in the flow's
view and stopped: its repair found no further step worth its area even with
area priced low (``set_opt_config -area_per_period 20``). After: +3.6 ps in ``func``
and +4.5 ps in ``upper_off``; the worst ``m_axis_tready`` endpoint is now
``m_axis_tdata[36]``, +3.3 and +4.1 ps.
The output side of the same registers has 47 to 50 ps.

Results
-------

All from the whole sign-off run of ``make signoff RECORD=1`` in a clean clone
of commit f235d9d (empty build folder, one invocation), whose layout is
byte-identical to the one the experiments above built; flow figures from the
same run's final report (``final_checks.json``).

===============================================  ==========  ==========
figure                                           run 014     run 015
===============================================  ==========  ==========
sign-off verdict                                 OPEN        PASS
sign-off setup, ``func`` at SS (ps)              -4.2        +3.3
endpoints that miss, ``func`` at SS              8           0
sign-off setup, ``upper_off`` at SS (ps)         -3.2        +4.1
sign-off setup at FF, worst mode (ps)            +81.0       +83.0
sign-off hold, worst mode and corner (ps)        +5.6        +5.6
flow setup, ``func`` at the slow corner (ps)     -35.0 [1]   +3.35
flow setup, ``upper_off`` at the slow corner     -17.2 [1]   +4.4
flow hold, worst view (ps)                       +1.0 [1]    +4.7
router DRC                                       0           0
instances without fill, taps and macros          152,305     152,476
delay cells, counted in the DEF                  23,768      23,937
delay cells on the 40 scan-input links           64          62
power at TT, workload (mW)                       150.7       150.7
static drop ``VDD`` / ``VDD_SW`` / ``VSS``       1.86 /      1.86 /
                                                 1.06 /      1.06 /
                                                 1.71%       1.71%
clock pin slew at TT (ps)                        54.4        54.5
port registers from the mean, ``clk`` at SS      25.0 of 34  25.0 of 34
===============================================  ==========  ==========

[1] Run 014's final database timed by ``scripts/final_timing.tcl`` with the
constraints read before the parasitics and the ports as the router's timer
counts them, the view that the ECO had then; the first of these sessions.

The instance count rose by 171: the surplus step took out 80 delay cells,
and the repair rounds of ``5_4_eco`` in the view with ``scan_en`` free padded
hold again elsewhere. The flow's worst setup in ``func`` is within 0.1 ps of
sign-off's on the same endpoint. The 20 worst endpoints of each mode after
this run, flow against sign-off:

``func`` at SS, run 015:

============================================================  =============================================================  =============  =========  ========
Endpoint                                                      Start (sign-off)                                               Sign-off (ps)  Flow (ps)  Gap (ps)
============================================================  =============================================================  =============  =========  ========
u_merge.u_egress.m_axis_tdata[36]$_DFFE_PP_/D                 m_axis_tready                                                  3.3            3.4        +0.0
u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D                 m_axis_tready                                                  3.6            3.6        +0.0
u_merge.u_egress.m_axis_tdata[39]$_DFFE_PP_/D                 m_axis_tready                                                  3.7            3.7        -0.0
u_merge.u_egress.m_axis_tdata[17]$_DFFE_PP_/D                 m_axis_tready                                                  4.1            4.1        +0.0
u_merge.u_egress.m_axis_tdata[10]$_DFFE_PP_/D                 m_axis_tready                                                  4.3            4.3        +0.0
u_merge.u_egress.m_axis_tdata[190]$_DFFE_PP_/D                m_axis_tready                                                  5.7            5.3        -0.4
u_merge.u_egress.m_axis_tdata[32]$_DFFE_PP_/D                 m_axis_tready                                                  6.1            5.9        -0.2
u_merge.u_egress.m_axis_tdata[132]$_DFFE_PP_/D                m_axis_tready                                                  6.3            5.7        -0.6
u_merge.u_egress.m_axis_tdata[138]$_DFFE_PP_/D                m_axis_tready                                                  6.5            5.8        -0.7
u_merge.u_egress.m_axis_tdata[113]$_DFFE_PP_/D                m_axis_tready                                                  6.6            5.9        -0.8
u_merge.u_egress.m_axis_tdata[124]$_DFFE_PP_/D                m_axis_tready                                                  6.7            6.2        -0.5
u_merge.u_egress.m_axis_tdata[144]$_DFFE_PP_/D                m_axis_tready                                                  6.7            6.1        -0.6
u_merge.u_egress.m_axis_tdata[128]$_DFFE_PP_/D                m_axis_tready                                                  6.7            5.6        -1.1
u_merge.u_egress.m_axis_tdata[33]$_DFFE_PP_/D                 m_axis_tready                                                  6.9            6.5        -0.4
u_merge.u_egress.m_axis_tdata[34]$_DFFE_PP_/D                 m_axis_tready                                                  6.9            6.5        -0.4
u_merge.u_egress.m_axis_tdata[9]$_DFFE_PP_/D                  m_axis_tready                                                  7.2            6.8        -0.3
u_merge.u_egress.m_axis_tdata[140]$_DFFE_PP_/D                m_axis_tready                                                  7.2            6.8        -0.4
u_merge.u_egress.m_axis_tdata[60]$_DFFE_PP_/D                 m_axis_tready                                                  7.5            6.8        -0.7
u_merge.u_egress.m_axis_tdata[64]$_DFFE_PP_/D                 m_axis_tready                                                  7.5            7.0        -0.5
u_merge.u_egress.m_axis_tdata[59]$_DFFE_PP_/D                 m_axis_tready                                                  7.5            7.2        -0.3
u_dispatch.bus_data[244]$_DFF_P_/D                            s_axis_tdata[244]                                              11.7           6.1        -5.5
g_lane[3].u_lane.u_ingress_sram.u_mem/addr_in[2]              g_lane[3].u_lane.u_front.u_flatten.base[0]$_DFFE_PP_/QN        11.9           6.2        -5.8
g_lane[3].u_lane.u_assemble.parts[20]$_SDFF_PP0_/D            g_lane[3].u_lane.u_assemble.check_sum[0]$_DFFE_PP_/QN          13.6           6.3        -7.3
g_lane[0].u_lane.u_assemble.length_digits[12]$_SDFFE_PP0P_/D  g_lane[0].u_lane.u_render.out_len_q[4]$_SDFFE_PP0P_/QN         12.6           6.4        -6.2
g_lane[0].u_lane.u_render.out_data_q[148]$_DFFE_PP_/D         g_lane[0].u_lane.u_render.main_q[33]$_DFFE_PP_/QN              18.4           6.4        -12.0
g_lane[2].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D          g_lane[2].u_lane.u_assemble.length_digits[10]$_SDFFE_PP0P_/QN  12.1           6.4        -5.7
g_lane[2].u_lane.u_front.u_flatten.data0[85]$_DFFE_PP_/D      g_lane[2].u_lane.u_front.u_flatten.base[1]$_DFFE_PP_/QN        12.5           6.4        -6.0
============================================================  =============================================================  =============  =========  ========

27 endpoints; flow minus sign-off from -12.0 to +0.0 ps

``upper_off`` at SS, run 015:

==============================================================  ===============================================================  =============  =========  ========
Endpoint                                                        Start (sign-off)                                                 Sign-off (ps)  Flow (ps)  Gap (ps)
==============================================================  ===============================================================  =============  =========  ========
u_merge.u_egress.m_axis_tdata[36]$_DFFE_PP_/D                   m_axis_tready                                                    4.1            4.4        +0.3
u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D                   m_axis_tready                                                    4.5            4.7        +0.3
u_merge.u_egress.m_axis_tdata[39]$_DFFE_PP_/D                   m_axis_tready                                                    4.5            4.8        +0.2
u_merge.u_egress.m_axis_tdata[17]$_DFFE_PP_/D                   m_axis_tready                                                    4.9            5.2        +0.3
u_merge.u_egress.m_axis_tdata[10]$_DFFE_PP_/D                   m_axis_tready                                                    5.1            5.4        +0.3
u_merge.u_egress.m_axis_tdata[190]$_DFFE_PP_/D                  m_axis_tready                                                    6.5            6.3        -0.2
u_merge.u_egress.m_axis_tdata[32]$_DFFE_PP_/D                   m_axis_tready                                                    6.9            7.0        +0.1
u_merge.u_egress.m_axis_tdata[132]$_DFFE_PP_/D                  m_axis_tready                                                    7.1            6.8        -0.3
u_merge.u_egress.m_axis_tdata[138]$_DFFE_PP_/D                  m_axis_tready                                                    7.3            6.8        -0.5
u_merge.u_egress.m_axis_tdata[113]$_DFFE_PP_/D                  m_axis_tready                                                    7.5            6.9        -0.5
u_merge.u_egress.m_axis_tdata[124]$_DFFE_PP_/D                  m_axis_tready                                                    7.5            7.3        -0.2
u_merge.u_egress.m_axis_tdata[144]$_DFFE_PP_/D                  m_axis_tready                                                    7.5            7.2        -0.3
u_merge.u_egress.m_axis_tdata[128]$_DFFE_PP_/D                  m_axis_tready                                                    7.6            6.7        -0.9
u_merge.u_egress.m_axis_tdata[33]$_DFFE_PP_/D                   m_axis_tready                                                    7.7            7.6        -0.2
u_merge.u_egress.m_axis_tdata[34]$_DFFE_PP_/D                   m_axis_tready                                                    7.7            7.6        -0.2
u_merge.u_egress.m_axis_tdata[9]$_DFFE_PP_/D                    m_axis_tready                                                    8.0            7.9        -0.1
u_merge.u_egress.m_axis_tdata[140]$_DFFE_PP_/D                  m_axis_tready                                                    8.0            7.8        -0.2
u_merge.u_egress.m_axis_tdata[60]$_DFFE_PP_/D                   m_axis_tready                                                    8.3            7.9        -0.4
u_merge.u_egress.m_axis_tdata[64]$_DFFE_PP_/D                   m_axis_tready                                                    8.3            8.0        -0.3
u_merge.u_egress.m_axis_tdata[59]$_DFFE_PP_/D                   m_axis_tready                                                    8.3            8.3        -0.1
g_lane[0].u_lane.u_assemble.length_digits[12]$_SDFFE_PP0P_/D    g_lane[0].u_lane.u_render.out_len_q[4]$_SDFFE_PP0P_/QN           12.6           6.4        -6.2
g_lane[0].u_lane.u_render.out_data_q[148]$_DFFE_PP_/D           g_lane[0].u_lane.u_render.main_q[33]$_DFFE_PP_/QN                18.4           6.4        -12.0
g_lane[1].u_lane.u_ingress_sram.u_mem/addr_in[5]                g_lane[1].u_lane.u_front.u_flatten.base[1]$_DFFE_PP_/QN          12.3           6.4        -5.9
g_lane[1].u_lane.u_render.u_convert.state_q[9][66]$_DFFE_PP_/D  g_lane[1].u_lane.u_render.u_convert.state_q[8][65]$_DFFE_PP_/QN  18.1           6.6        -11.5
g_lane[0].u_lane.clockgate$_20/ENA                              g_lane[0].u_lane.u_front.u_flatten.base[3]$_DFFE_PP_/QN          13.6           6.7        -6.9
g_lane[1].u_lane.u_render.u_convert.state_q[9][74]$_DFFE_PP_/D  g_lane[1].u_lane.u_render.u_convert.state_q[8][73]$_DFFE_PP_/QN  20.1           6.8        -13.3
g_lane[1].u_lane.u_front.u_flatten.data0[95]$_DFFE_PP_/D        g_lane[1].u_lane.u_front.u_flatten.base[1]$_DFFE_PP_/QN          16.0           6.9        -9.1
g_lane[0].u_lane.u_assemble.check_sum[7]$_DFFE_PP_/D            g_lane[0].u_lane.u_assemble.parts[60]$_SDFF_PP0_/QN              12.2           6.9        -5.3
g_lane[0].u_lane.u_render.out_data_q[188]$_DFFE_PP_/D           g_lane[0].u_lane.u_render.main_q[34]$_DFFE_PP_/QN                14.1           7.0        -7.2
==============================================================  ===============================================================  =============  =========  ========

29 endpoints; flow minus sign-off from -13.3 to +0.3 ps

The gap in the flow's favour is at most +0.3 ps after this run; the margin of
6 ps stands. Sign-off's summary line::

    SIGNOFF PASS otx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Attempts not kept
-----------------

* An ECO setup margin of 5 ps in the view with ``scan_en`` free (run 014,
  before this run): no change, the repair stopped on the scan outputs.
* The setup stages with the constraints read before the parasitics: sign-off
  setup +1.9 ps in ``func`` and +2.3 ps in ``upper_off`` (``--only slack``),
  but the ``upper_off`` stage chased the ingress paths against a reference
  about 13 ps after the mean and stopped at -9.3 ps in its own view.
* A margin of 6 ps with the default area price, on the first layout (whose
  surplus step also took port buffers): sign-off +1.8 ps in ``func`` and
  +4.8 ps in ``upper_off`` (``--only slack``); the ``func`` stage stopped at
  +4.5 ps in its own view, saying that further steps cost more area than they
  gained. Pricing area low is kept; with it, on the final layout, the stage
  stops at +5.6 ps.

A shorter clock distribution from the clock pins to the tiles and strips
(trunk buffers at the tile centres) was not built: every mode meets at every
corner, and the one path under 3 ps at SS is ``m_axis_tready``, whose limit is
its own logic and the clock window of its register, not the insertion delay.

Release run
-----------

``signoff run signoff/otx.toml --release -j 4`` in the same clone after the
whole run, a run of its own (sign-off refuses ``--release`` with
``--record``), about 100 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS otx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
