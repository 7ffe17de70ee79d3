Run 021: the repaired RTL laid out
==================================

Four faults of the RTL were mended, each with a top-level run that failed
before the mend (``tb/README.rst``, Status):

========================================  =======================  =========================================
fault                                     mend                     run that failed before
========================================  =======================  =========================================
a group whose entries end at descriptor   word 191 ends the entry  ``group_end``
word 191 was walked for one entry         while entries are left
power-up left OFF on the first            OFF waits for 12         ``power_wait``, ``power``
synchronized good at 0                    samples of good at 0
the egress went idle between complete     a lane shows its next    ``egress_gap``, ``lane_rate`` (6 and 8
messages of one lane                      message from the first   lanes)
                                          request of the one
                                          before
a 64-byte order took 49 cycles at 6 and   the beat chain is        ``latency_worst`` (6 and 8 lanes)
8 lanes                                   registered once a half
========================================  =======================  =========================================

The four-lane netlist of the chain change is unchanged. The egress change
reads up to eight message headers ahead in each lane, and synthesis grew from
119,055 cells (28,107 registers, 35,455.5 um2) to 124,580 cells (29,568
registers, 36,275.1 um2). The outline, pins, constraints of ``func`` and
``upper_off``, clock tree settings and ECO margins are those of run 020.

Two checks were made to judge what they stand for. The SLVT share is now
counted on the routed DEF (``make check-slvt``), after the clock tree and the
ECO stages, which add SLVT cells. The ``shift`` constraints hold ``scan_mode``
alone by case analysis and time ``scan_en`` as an input at half the shift
period. Timed against ``clk`` alone, its paths into the control port's
``hclk`` registers read -3.19 ns at SS against the 680 ps crossing bound
(sign-off ``--only slack`` on run 020's layout). Since the tester moves
``scan_en`` in step with both clocks at the shift period, it is now timed
against each clock's own registers and not across them. Sign-off's worst
``shift`` setup is then at a scan flip-flop's SE pin, +418.8 ps at SS, and no
``scan_en`` end is among the worst hold ends.

Hold of the input registers
---------------------------

The first layout of the repaired RTL left the flow's hold at FF at -1.97 ps in
``func`` and -5.03 ps in ``upper_off`` (23 and 63 ends), and sign-off's
``slack`` check read -4.87 ps at ``u_dispatch.skid_data[228]``. The ends were
dispatch's input registers (``skid_data``, ``bus_data``, ``message_user``,
``skid_count``), fed from their ports. The last hold stages pad an end only at
a side pin that the end's longest path does not pass, and each of these ends
has one path, so 162 ends in ``func`` and 331 in ``upper_off`` were left
(``its short path is all on its longest``). Their setup at FF was 246 to
268 ps.

``flow/eco_hold_mode.tcl`` now pads such an end at its own pin where its setup
at the fast corner exceeds 200 ps (``OTX_ECO_HOLD_OWN_PIN_SETUP``). A path
that needs under 140 ps at FF keeps about 100 ps at SS, which is about 1.7
times slower. A pad can leave another path of the same end the shorter one, so
the pass repeats up to three times (``OTX_ECO_HOLD_ROUNDS``):

=====================  ===========================  ===========================
stage                  ``func`` at FF               ``upper_off`` at FF
=====================  ===========================  ===========================
before                 -2.0 ps                      -0.2 ps (after ``func``)
round 1                165 pins, +1.0 ps            191 pins, +1.0 ps
round 2                2 pins, +2.1 ps              7 pins, +5.6 ps
round 3                2 pins, +2.8 ps              1 pin, +5.7 ps
final timing           +6.80 ps                     +5.71 ps
=====================  ===========================  ===========================

The flow's setup was unchanged at +1.64 ps (SS). Sign-off's ``slack`` check on
that layout passed every mode: setup +3.4 ps in ``func`` and ``upper_off`` (lane
0's assembly SRAM read into the BIST's ``assembly_any``), hold +4.94 ps
(``u_dispatch.skid_data[105]`` in ``upper_off`` at FF).

A merge with two ticket FIFOs
-----------------------------

Runs of discarded messages between orders of one lane still leave the egress
idle at 6 and 8 lanes (``egress_gap`` fails there). A merge that retires two
discarded tickets a cycle from two ticket FIFOs passed every top-level run at
4, 6 and 8 lanes, but its layout missed setup: the setup stage in ``func``
ended at -4.7 ps on the ``m_axis_tready`` paths and the checksum adders, with
six and twelve rounds alike and at -4.2 ps with area priced five times higher
(``set_opt_config -area_per_period 100``: ``further steps gained less than
they cost``). Synthesis had built the load gate of ``m_axis_tready`` as an
AND with an inverted fan-out tree and an AO32 at each register, 148 ps from the
pin, against 130 ps through an OR, one buffer and an AO22 on the layout
without it. The change was taken out, and the idle cycles stay a known miss.

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit 5fa0d52, with an empty
build folder, rebuilt this layout (its ``6_final.def`` equal byte for byte to
the experiment's) and its sign-off run ended in ``SIGNOFF FAIL otx: 26 passed;
failed: clocks, constrained``:

- ``clocks``: ``slew/func/TT: 61.119 ps (at most 60),
  g_lane[2].u_lane.entry_data[252]$_DFF_P_/CLK; 5 of 29568 pins over``, the
  same in ``shift``. The tree builder aims at 60 ps at SS, and one leaf in lane
  2 ends above the limit at TT. Run 020 read 50.8 ps. Not mended here.
- ``constrained``: ``crossings/shift: clk to hclk: no bound on the paths to
  u_control.power_good_pin$_DFF_P_/SE ... and 204 more; hclk to clk: no bound
  ... and 29360 more``. The false paths through ``scan_en`` between the clocks
  override the crossing bound. A ``set_max_delay -ignore_clock_latency`` of
  the shift period through ``scan_en`` passed ``constrained`` in an early run
  on this layout's placed DEF, but failed its ``sdc`` check (``limits/shift:
  set_max_delay: 5 (at most 0.68)``). Not mended here.

A first whole run on commit 5ca2066 had failed sign-off's ``design`` check on
the bench's seventeen runs (``17 runs (at most 12)``) and was stopped; the
five new runs now follow five others in the same simulation (commit 5fa0d52).

Figures of the whole run (``runs/signoff.csv``):

=============================================  =======================
figure                                         run 021
=============================================  =======================
setup at SS, ``func`` / ``upper_off`` (ps)     +3.4 / +3.4
setup at FF (ps)                               +88.9
setup in ``shift`` at SS (ps)                  +418.8
hold, worst (ps)                               +4.94 (FF, ``upper_off``)
clock pin slew at TT (ps)                      61.1 (limit 60, missed)
port registers from the mean (ps)              23.5
static drop ``VDD`` / ``VDD_SW`` / ``VSS``     1.54 / 1.03 / 1.57%
power at TT, total / clock network (mW)        147.18 / 24.95
standard-cell area (um2), instances            22,382, 140,774
SLVT share of the routed cells                 14.8%
delay cells, all / SRAM inputs                 9,057 / 4,298
``clk`` insertion at SS, min / mean / max      290.4 / 320.0 / 350.9 ps
=============================================  =======================

Every other step of the run passed: 41 of 42, the equivalence check and every
own check among them, with the gate-level scan shift, memory test, power-off
and four-state runs of the final netlist, the SLVT share of the routed DEF and
the top-level runs at 6 and 8 lanes.
