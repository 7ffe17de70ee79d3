Run 022: scan_en bounded, with a tree of its own
================================================

Run 021's whole sign-off run failed two checks (``runs/021-repaired-rtl.rst``,
Whole sign-off run): ``constrained``, because the false paths that timed
``scan_en`` against each clock's own registers left its crossings between
``clk`` and ``hclk`` unbounded in ``shift``, and ``clocks``, because five
clock pins of one leaf in lane 2 read 61.1 ps at TT against 60. Run 022 mends
both. The RTL, synthesis and placement are run 021's: the clean rebuild gave
the same netlist and the same ``3_place.odb`` byte for byte. Run 022 is the
layout that ``make route`` builds from commit 49d7a45.

``scan_en`` in ``shift``
------------------------

Sign-off takes a path from ``scan_en`` into a register of the other clock as
a crossing, and a crossing must keep a bound (``set_max_delay
-ignore_clock_latency`` with no hold check) of at most 0.68 ns, the limit of
every ``set_max_delay``. A bound of 0.68 ns cannot hold a port budget of half
the shift period, and one counted from the mean clock arrival (the port
budgets' reference) left 255 ps from the pin to the last SE pin at SS. The
port is therefore bounded as ``rst_n`` is: input delay 0 at ``clk``'s edge,
``set_max_delay 680 -ignore_clock_latency`` from the pin to every SE pin of
either clock, and no hold check. Sign-off then notes ``timed by
set_max_delay alone, with no port budget: rst_n, scan_en``. An early
sign-off run with these constraints on run 021's placed DEF passed
``constrained`` (26 of 26), ``sdc`` and ``exceptions``. A first form kept a
hold check by counting the input delay from the mean clock arrival for both
edges; it also passed those checks, but left the tree too little time (below).

With no hold check, the chip must change ``scan_en`` at least 0.68 ns before
a shift edge and no sooner than 0.5 ns after one, over the clock tree's
largest insertion (0.35 ns at SS) and the registers' hold window (integration
notes, Scan). The shift simulation of the final netlist now fails on any
change of its own stimulus that breaks this, and its bad case lowers
``scan_en`` at a clock edge and must fail on that check; both were seen on
run 021's netlist.

The tree
--------

On run 021 the placement's repair, with ``scan_en`` untimed, had strung the
29,568 SE pins on a chain of 848 buffers and inverters: 1.95 ns from the pin
to the last SE pin at SS. ``flow/scan_enable_tree.tcl``, run in the clock tree
stage, takes that network down and builds a tree: leaves of at most 24 pins
(``BUFx6f``), cut by location from the pins of one supply domain so that a
leaf that drives switched registers joins the switched region, and levels of
at most 16 buffers above them (``BUFx12f`` SLVT), each at the centre of what it
drives: 1,233 leaves, 1,316 cells, four levels with the port's buffer. Steps
of the layout, each judged on its routed result by the flow's extracted timing
at SS (setup slack of the worst SE pin against the bound) and, where named, by
sign-off:

==================================================  ==============  ===========================================
layout                                              ``scan_en``     what it left
                                                    slack
==================================================  ==============  ===========================================
run 021, the placement's chain, under the bound     -1,669 ps       (timed on sign-off's SS parasitics of run
counted from the mean clock arrival                                 021, outside the flow)
tree kept whole from repairs, the same bound        -256.9 ps       the tree 512 ps from the pin
tree kept whole, the bound counted from the         +90.5 ps        sign-off ``slack`` passed (``shift`` +273
clock's edge at the pin (as committed)                              ps at an SE pin), ``electrical`` failed:
                                                                    the port buffer's net reached two branch
                                                                    inputs at 0.5 ns, every corner (limit
                                                                    0.32)
``scan_en`` timed from placement on                 not routed to   the placement's repair strung 1,369
                                                    the end         buffers on it; -86.4 ps at global route,
                                                                    against -29.5
levels above the leaves left to the repairs,        -66.8 ps        the placement's false path still loaded,
``scan_en`` still untimed                                           so the repair took small buffers for slew
                                                                    alone
timed from the clock tree stage on (this run)       +235.3 ps       the tree 387 ps from the pin, at most
                                                                    188 ps of slew on it
==================================================  ==============  ===========================================

So the placement keeps ``scan_en`` untimed, as before, and the clock tree stage
takes that false path off (``unset_path_exceptions``) before it reads the
constraints with the bound; the leaves and their nets are kept from later
repairs, which would string them again, and the levels above them are left to
the repairs.

The SRAM leaves
---------------

The slowest clock pins of run 021 were all on leaves that had taken an SRAM's
clock pin after the tree was built (the flow hangs each SRAM on the nearest
leaf), led by lane 2's ingress SRAM leaf: 78.4 ps at SS in the flow's
extraction, 77.1 ps at SS and 61.1 ps at TT in sign-off's. The clock tree
stage now gives the driver of each such leaf one size up (``BUFx8`` to
``BUFx12``). On this run the slowest register clock pin reads 57.4 ps at SS
in the flow's extraction, on a leaf without an SRAM.

Net names
---------

The first whole sign-off run of this layout (commit 8c50dd7) was stopped
after 24 minutes: each tree buffer and its output net had one name, and
sign-off's reader of the layout netlist refused it (``Cannot add cell
`\scan_en_branch_2_0' because a signal with the same name was already
created``), so ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``
and ``ir`` ended in ERROR, and ``parasitics`` failed on the 1,313 tree nets
(``have no or partial parasitics``). Its other checks had passed by then:
``slack`` (54 of 54), ``electrical`` (19 of 19), ``corners``, ``bench``,
``coverage``, ``macros``, ``lvs``, ``grid``, ``design``, ``size`` and
``placement``. Each net now takes its buffer's name with ``_out``; the
layout is otherwise the same, with the same timing in the flow, and sign-off's
``rtl`` check passed on it in a run of its own (7 of 7).

Whole sign-off run
------------------

``make signoff RECORD=1`` in a clean clone of commit 49d7a45, with an empty
build folder, rebuilt this layout (its ``6_final.def`` equal byte for byte to
the experiment's) and its sign-off run ended in ``SIGNOFF PASS otx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
All 42 steps of the invocation passed (``steps: 42 passed, 0 failed``): the layout, the sign-off run, the equivalence check and every own check, among them the gate-level scan shift with its ``scan_en`` timing check and the bad case that must fail on it, the memory test, the power-off and four-state runs of the final netlist, the SLVT share of the routed DEF and the top-level runs at 6 and 8 lanes.

Figures of the whole run (``runs/signoff.csv``), with run 021's:

=============================================  =======================  =======================
figure                                         run 021                  run 022
=============================================  =======================  =======================
setup at SS, ``func`` / ``upper_off`` (ps)     +3.4 / +3.4              +12.5 / +18.0
setup at FF (ps)                               +88.9                    +92.6
setup in ``shift`` at SS (ps)                  +418.8                   +247.4 (``scan_en``,
                                                                        680 ps bound)
hold at FF, ``upper_off`` (ps)                 +4.94                    +3.49
clock pin slew at TT (ps)                      61.1 (limit 60, missed)  45.2
port registers from the mean (ps)              23.5                     22.8
static drop ``VDD`` / ``VDD_SW`` / ``VSS``     1.54 / 1.03 / 1.57%      1.65 / 1.03 / 1.51%
power at TT, total / clock network (mW)        147.18 / 24.95           147.16 / 24.98
standard-cell area (um2), instances            22,382, 140,774          22,400.5, 140,865
SLVT share of the routed cells                 14.8%                    15.2%
delay cells, all / SRAM inputs                 9,057 / 4,298            8,604 / 4,137
``clk`` insertion at SS, min / mean / max      290.4 / 320.0 / 350.9    286.9 / 316.3 / 338.6
=============================================  =======================  =======================
