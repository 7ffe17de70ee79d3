Clock tree and top grid
=======================

Run 011 failed sign-off on the clock pin slew (79.9 ps at TT on 53 pins,
against 60 ps) and on the static drop of ``VDD_SW`` (2.59%) and ``VSS``
(3.20%, both against 2.4%). Run 012 is the layout of commit 1432d34, built
from a clean checkout with ``make route`` at four threads. The same inputs at
five threads gave a DEF byte for byte equal.

Clock tree
----------

The worst drop spots of run 011 were clusters of leaf buffers of the region's
tree: six of them stood within 2 um of each other at (176, 99.9) um on the
region's lower edge and five at (41, 186) um on its west edge, and the middle
of their loads lay up to 73 um away. Their cells read 10.8 mV (``VSS``) and
8.4 mV (``VDD_SW``) above the median of their 6 um bin. The tree builder keeps
its new cells out of a region, so every buffer of the region's tree ended on
the region's edge nearest to where it belonged, and drove a long wire from
there. The same long wires made the slow clock edges.

=====================================  =========  =====================  =========
tree buffers after the tree            run 011    region type inclusive  run 012
=====================================  =========  =====================  =========
buffers                                3,813      4,050                  3,966
on the region's edges                  134        199                    19
over 25 um from their loads' middle    153        211                    84
skew of ``clk`` (estimate)             42.1 ps    54.7 ps                43.7 ps
=====================================  =========  =====================  =========

Setting the region inclusive for the tree changed nothing, since the builder
keeps new cells out of any region. Moving the region's buffers to the middle of
their loads after the tree cleared the piles, but left the tree unbalanced:
setup read -307.5 ps after repair, against -117.4 ps. The clock script now takes
the region down while the tree is built and sets it up again with its group
after. The tree also builds with BUFx8 and BUFx12 only, aims at 60 ps at the
slow corner with leaves of at most 20 sinks within 30 um, and later repairs keep
clock pins under 80 ps at the slow corner (doc/spec.rst, Clocking). Every one
of the 2,425 clock gates drives one buffer of its own tree.

Grid
----

On sign-off's 0.4 ohm a square, M8 and M9 carried most of the drop of run 011:
``VSS`` was 8 mV or more even beside its bumps, and an M9 strap of 2 um takes
about 6 mV over half the 50 um between bumps at the current of one bump. Two
changes went in. M9 takes five straps under each 16 um pad at a 4 um pitch in
place of three, and M8 straps stand every 6.25 um a net in place of 12.5 um.
The grid builder dropped the extra M9 straps without a message when each offset
was a call of its own, so each pad column is one call now.

The M9 change alone leaves the placement exactly as it was (global placement
byte for byte), while the M8 change moves it, as in run 011's trial. Both were
judged with sign-off's own ``ir`` check on their routed layouts.

=============================  =========  ====================  =========
static drop (sign-off)         run 011    M9 alone, run 011's   run 012
                                          placement
=============================  =========  ====================  =========
``VDD``                        passed     1.46%                 1.86%
``VDD_SW``                     2.59%      1.42%                 1.06%
``VSS``                        3.20%      2.35%                 1.71%
=============================  =========  ====================  =========

The limit is 2.4%. With M9 alone ``VSS`` passed by 0.05 points at the west
strip, fed over 30 um of M8 from the nearest ``VSS`` column. Run 012 keeps both
changes. The new feed points (78, 40 and 75 on ``VDD``, ``VDD_SW`` and
``VSS``) are in ``signoff/power_sources.toml``.

Timing
------

Port registers are now aimed at the later of the two modes' mean arrivals,
after the tree and again in three passes on the extracted routed design. The
two means lay 1.1 ps apart at the slow corner (374.3 and 375.4 ps). The passes
delayed 22 registers' clocks, then 8, then none. Hold is repaired to 3 ps over
the 8 ps uncertainty in every stage.

==========================================  ===========  ===========
figure                                      run 011      run 012
==========================================  ===========  ===========
flow setup WNS after the ECO stage          -1.6         -16.2
flow setup TNS after the ECO stage (ns)     -0.002       -0.70
flow hold                                   +6.9         +6.3
global route overflow                       568 on 549   460 on 440
                                            edges        edges
router violations                           0            0
instances without fill, taps and decaps     154,745      151,972
delay cells among them                      26,410       23,422
sign-off setup, func at SS                  -2.5         -15.0
sign-off setup, upper_off at SS             -11.8        -13.1
sign-off hold, worst                        +6.3         +5.6
sign-off clock pin slew at TT               79.9         54.4
==========================================  ===========  ===========

The run 012 sign-off figures come first from one ``signoff run --only
ir,clocks`` on this layout. The whole sign-off run below passed the same two
checks on the same layout, with the same drop and hold figures; its clock pin
slew figure was not read out of its reports. The flow's worst paths run from ``u_control.u_power.clamp_open``
to the scan outputs, which the flow times with ``scan_en`` free and sign-off's
modes do not fail, and from ``m_axis_tready`` into the egress output register.
The latter is the only setup miss of sign-off (record egress-setup.rst).

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit fdb7b4c, with an empty
build folder, rebuilt this layout (flow setup -16.2 ps, hold +6.3 ps, overflow
460 on 440 edges, as above) and ran ``signoff run signoff/otx.toml -j 4
--record`` whole, in 5,656 s, then the equivalence check and the own checks.
Its summary lines::

    OPEN  slack        52 of 54 items passed, 2159 s
            fail setup/func/SS: -0.015001 ns (at least 0), m_axis_tready to u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D; 155 of 61029 endpoints miss, by 0.9472 ns
            fail setup/upper_off/SS: -0.013124 ns (at least 0), m_axis_tready to u_merge.u_egress.m_axis_tdata[38]$_DFFE_PP_/D; 140 of 36058 endpoints miss, by 0.67...
    PASS  ir           3 of 3 items passed, 2630 s
    PASS  gatesim      24 of 24 items passed, 3941 s
    PASS  drc          3 of 3 items passed, 4739 s
    PASS  mutants      2 of 2 items passed, 4986 s
    PASS  clocks       24 of 24 items passed, 5655 s
    SIGNOFF OPEN otx (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that pass are lock, size, structure, design, placement, grid,
crossings, equiv, lvs, bench, coverage, power, macros, parasitics, electrical,
corners, rtl, ir, gatesim, routing, drc, mutants, exceptions, clocks,
constrained, sdc and goals. The only open items are the two setup rows of the
pending list. Hold is met everywhere, +5.6 ps at worst; sign-off's power
figure is 150.7 mW. The run's figures are in ``runs/signoff.csv``. An earlier
start of the same run was stopped by the kernel's out-of-memory killer after
20 minutes; the run that finished had 24 GB of swap besides the 48 GB of
memory.

Not checked here
----------------

Placement with the M9 change alone was compared through global placement, not
through detailed placement. The layout with M9 alone was not timed by sign-off.
