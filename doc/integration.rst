Integration notes
=================

Subotica-OTX is delivered as one flat hard block, ``otx_top``, of
296.27 um x 198.86 um, built with ``LANES`` = 4. The lower lanes (0 and 1),
dispatch, merge and control are on ``VDD``. Lanes 2 and 3 sit in a region in
the upper half of the core on ``VDD_SW``, which the chip's power controller
switches. The block needs two clocks, two resets, three supplies from the
chip's bumps and that controller. Its ports and registers are given in the
interface specification, and the figures below are those of layout run 016,
the layout of release 1.2 (commit 254f0c7), unless another source is named.

Run 016 is signed off: its whole sign-off run ended in SIGNOFF PASS (the
README, Release 1.2). Its smallest setup margin is +4.9 ps at SS, from
``m_axis_tready`` into the egress FIFO's read pointer, and its smallest hold
margin +7.0 ps at FF, from ``m_axis_tready`` into an egress output register,
both in the block alone. The chip's flat timing must confirm them.

Clocks and resets
-----------------

============  ==========  ===========================================================
signal        clock       requirement
============  ==========  ===========================================================
``clk``                   core clock, 0.680 ns (1.47 GHz) or slower but no slower
                          than ``hclk``, unrelated to ``hclk``
``hclk``                  fabric clock of the AHB-Lite port, 1.250 ns (800 MHz) or
                          slower, 368 MHz or more while ``pwr_sw_req`` is high, may
                          start later than ``clk``
``rst_n``     ``clk``     active low, asserted asynchronously for at least 16 ``clk``
                          cycles with ``clk`` running, after which ``clk`` may stop
                          while ``rst_n`` stays asserted
``hresetn``   ``hclk``    active low, applied once ``hclk`` runs, asserted for at
                          least 8 ``hclk`` cycles and deasserted synchronously to
                          ``hclk``, timed like the other AHB inputs
============  ==========  ===========================================================

The reset figures in ``hclk`` cycles rest on ``clk`` being no slower than
``hclk``. A fall of ``pwr_sw_good`` is captured on ``hclk`` and then
synchronized into ``clk``, so the 8-cycle bound to the clamps (Power) is one
``hclk`` period and about four ``clk`` periods.

``rst_n`` is released inside the block through a two-flop synchronizer.
``hresetn`` is used directly. The effects of each reset are given in the
specification (Resets). The points that concern the chip are these:

- ``rst_n`` turns the upper lanes off. ``pwr_sw_req`` falls, and software must
  power the region up again and write the upper lanes' descriptors. The lower
  lanes keep their descriptors.
- ``rst_n`` must be asserted together with a reset of the ingress and egress
  stream neighbours, which discard a partial message and restart at a message
  boundary. The block cannot tell the rest of a cut message from a new one.
- ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third rising edge
  of ``clk`` after ``rst_n`` is asserted.
- Every ``clk``-domain register answers ERROR while the core is in reset. An
  access started 16 ``hclk`` cycles after ``rst_n`` rises is served.
- ``hresetn`` alone leaves the power state, ``pwr_sw_req``, the lanes and the
  traffic as they were.
- Every output is defined from the 20th ``clk`` cycle after both resets end.

Power
-----

=============  =======  ============================================================
supply         voltage  contents
=============  =======  ============================================================
``VDD``        0.7 V    dispatch, lanes 0 and 1, merge, control, clamps, the power
                        state machine and the region's clock gate
``VDD_SW``     0.7 V    lanes 2 and 3 with their six SRAMs, and the upper half's
                        bus, request and chain stages
``VSS``        0 V      shared by both, one grid
=============  =======  ============================================================

The chip's power controller switches ``VDD_SW`` outside the block on
``pwr_sw_req`` and reports the rail in range on ``pwr_sw_good``. The block
contains no power switch, and the kit has no isolation cell. The controller
must keep these rules:

- ``pwr_sw_good`` rises only when ``VDD_SW`` is within its range, and only
  while ``pwr_sw_req`` is high. It stays low while ``pwr_sw_req`` is low.
- While ``pwr_sw_req`` is high, ``pwr_sw_good`` falls at least 8 ``clk``
  cycles (5.44 ns) before ``VDD_SW`` leaves its range, because the block takes
  that long to set its clamps and reset the region after a fall at the pin.
- After ``pwr_sw_req`` falls, ``pwr_sw_good`` falls once the rail is off or
  going off.
- The controller acts on the level of ``pwr_sw_req``. The block raises
  ``pwr_sw_req`` again only after it has seen ``pwr_sw_good`` low for 12
  ``clk`` cycles, so an old good level is never taken for a new one.

``pwr_sw_good`` is captured at its pin by an ``hclk`` register and passed to
``clk`` through a two-flop synchronizer. ``pwr_sw_req`` leaves through a
two-flop ``hclk`` synchronizer that ``hresetn`` does not clear. Both pins are
timed on ``hclk``.

Power state machine
~~~~~~~~~~~~~~~~~~~

One state machine on ``VDD`` in the ``clk`` domain owns the clamps, the
region's synchronous reset, its clock enable and dispatch to the upper lanes
(the specification, Power sequence). Software drives it through these
registers:

==========  ================  ======  =====================================================
address     register          access  fields used here
==========  ================  ======  =====================================================
0x0008      ``LANE_ENABLE``   RW      [3:0] lanes open to dispatch
0x000C      ``LANE_STATUS``   RO      [7:0] drained, [15:8] powered and out of reset,
                                      [23:16] under BIST
0x0010      ``POWER_CTRL``    RW      [0] upper lanes requested on
0x0014      ``POWER_STATUS``  RO      [2:0] state (0 OFF, 1 REQUEST, 2 HOLD, 3 RELEASE,
                                      4 ON, 5 DRAIN), [8] synchronized ``pwr_sw_good``,
                                      [9] power request
0x0018      ``POWER_FAULTS``  RW1C    [15:0] power faults
==========  ================  ======  =====================================================

Power-up runs as follows:

#. Software writes 1 to ``POWER_CTRL``. The machine leaves OFF once the
   synchronized good has been 0 for 12 consecutive cycles, and raises the
   request in REQUEST.
#. ``pwr_sw_req`` rises at the pin. The controller switches ``VDD_SW`` on and
   raises ``pwr_sw_good``.
#. HOLD runs the region's clock for 16 cycles with the region in reset and
   clamped.
#. RELEASE releases the region's reset and keeps the clamps set for 4 cycles.
#. ON opens the clamps, and dispatch may send to lanes 2 and 3.
#. Software reads state 4 in ``POWER_STATUS``, writes the upper lanes'
   descriptors again and then sets their bits in ``LANE_ENABLE``.

Power-down runs as follows:

#. Software writes 0 to ``POWER_CTRL`` in ON. In DRAIN dispatch sends nothing
   more to the upper lanes, and their messages leave in order.
#. Once the upper lanes, their tickets, beat requests and chain are empty, the
   machine returns to OFF. It sets the clamps, resets the region, stops its
   clock and lowers ``pwr_sw_req``.
#. The controller switches ``VDD_SW`` off and lowers ``pwr_sw_good``.

The upper lanes' ``LANE_ENABLE`` bits must be cleared before power-up, also
after a power fault, and set only once their descriptors have been written
again in ON. A fall of ``pwr_sw_good`` in ON or DRAIN is a power fault. The
clamps and the region's reset are set within 8 ``clk`` cycles of the fall at
the pin, ``POWER_FAULTS`` counts it and ``POWER_CTRL`` is cleared. An upper
message that was leaving ends with an abort beat (``tlast`` 1, ``tkeep``
0, ``tuser[5]`` 1) if any of its beats had entered the output FIFO, and is
dropped otherwise (the specification, Power sequence).

Clamps
~~~~~~

Every signal that leaves the region passes a clamp on the ``VDD`` side of the
region's edge. A clamp is an ``AND2x2_ASAP7_75t_L`` whose second input is the
clamp enable ``u_control.u_power.clamp_open``, so every clamped signal is held
at 0 while the region is clamped. The register is set (clamps closed) in OFF,
REQUEST, HOLD and RELEASE, and open in ON and DRAIN. The clamps stand in two
columns 2.16 um wide just outside the region's west and east edges. ``N`` is
2 or 3, one set of clamps for each upper lane.

==================================================  =====  ======  ===============================================
clamp instances                                     cells  column  signals held at 0
==================================================  =====  ======  ===============================================
``g_upper[N].u_clamp_west_slot_free``               2      west    free slot of each upper lane, so dispatch
                                                                   chooses neither
``g_upper[N].u_clamp_east_message``                 14     east    message ready and beat count, so the merge
                                                                   sees no message
``g_upper[N].u_clamp_east_status``                  10     east    idle, drop pulse, BIST busy, done and failed
``g_upper[3].g_chain_exit.u_clamp_east_beat``       295    east    the upper chain's beat (data, keep, session,
                                                                   last, valid)
``scan_out_clamp_23`` to ``scan_out_clamp_38``      16     east    ends of the switched scan chains, at the
                                                                   column's foot
==================================================  =====  ======  ===============================================

Signals that enter the region are not clamped.

UPF
~~~

``flow/otx.upf`` describes the supplies in UPF 2.1. It has supply ports and
nets ``VDD``, ``VDD_SW`` and ``VSS``, the domain ``PD_AON`` for the whole
block on ``VDD``, and the domain ``PD_UPPER`` on ``VDD_SW`` with the elements
``g_lane[2]``, ``g_lane[3]`` and ``g_half[1]``. Its power state table
``otx_states`` has the states ``all_on`` and ``upper_off``. Both rails are at
0.7 V, so there is no level shifter. There is no retention. There is no
isolation strategy either, because the clamps are ordinary cells of the
netlist.

The element list names the RTL hierarchy. The final netlist is flat, and
13,557 of its 66,194 ``VDD_SW`` standard cells were added by the clock tree
and repair under other names. With the flat netlist the domain of a cell must
therefore be taken from the supply connections of the power-aware netlist,
which connect every cell's power pin to ``VDD`` or ``VDD_SW`` and every ground
pin to ``VSS``. The UPF then gives the chip the supply ports, their states and
the power state table.

IR drop budget
--------------

The limit is a static drop of 3% of 0.7 V (21 mV) at 1.25 times the peak
workload's power. The peak workload is every lane rendering orders of the
greatest length back to back. Static drop scales with current, so sign-off
checks 2.4% (16.8 mV) at the workload's own power, on ``VDD``, ``VDD_SW`` and
``VSS`` (``signoff/otx.limits.toml``). Each SRAM counts 3 mW, an estimate.

The drop is measured from the feed points, the M9 straps of a net under each
of its bumps, to the cell rails. The drop of the chip above the bumps
(package, bumps and their redistribution) lies outside it. The drops of the
levels of a hierarchy add, so the limit is shared between them. This block,
which is one flat level, takes the whole 3% as its share from its feed points.
The chip must budget its own drop above the bumps on top of it.

==========  =============================  ==================================
supply      run 016 (sign-off ``ir``)      limit at the workload's power
==========  =============================  ==================================
``VDD``     2.03% (14.2 mV), passes        2.4%
``VDD_SW``  1.06% (7.5 mV), passes         2.4%
``VSS``     1.65% (11.6 mV), passes        2.4%
==========  =============================  ==================================

Sign-off's power figure of run 016 is 150.6 mW (``runs/signoff.csv``).

Bump map
~~~~~~~~

Each supply bump is a 16 um square pad, and the bumps of each rail stand on a
50 um pitch. Supply columns run westwards from the middle of the east strip,
with supply rows 25 um off the mid-line, and the ``VSS`` bumps sit 25 um off
both (the specification, Supplies). A bump wholly inside the region is
``VDD_SW``, and one wholly outside it ``VDD``. The table gives the pad centres
in um from the die's lower left corner, written from
``signoff/power_sources.toml`` with the middle of the five feed points under
each pad as its centre. That file holds the feed points of the frozen
outline, and CI compares it with those that the flow writes.

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
y \\ x     29.261   54.261   79.261   104.261  129.261  154.261  179.261  204.261  229.261  254.261  279.261
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
174.36     VDD               VDD_SW            VDD_SW            VDD_SW            VDD_SW            VDD
149.36              VSS               VSS               VSS               VSS               VSS
124.36     VDD               VDD_SW            VDD_SW            VDD_SW            VDD_SW            VDD
99.36               VSS               VSS               VSS               VSS               VSS
74.36      VDD               VDD               VDD               VDD               VDD               VDD
49.36               VSS               VSS               VSS               VSS               VSS
24.36      VDD               VDD               VDD               VDD               VDD               VDD
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

There are 16 ``VDD``, 8 ``VDD_SW`` and 15 ``VSS`` bumps. The feed points of a
pad lie on its five M9 straps, 2 um wide at a 4 um pitch, from 8 um west to
8 um east of its centre. The two ``VDD`` pads of the west column at y 124.36
and 174.36 have four, since the grid has no strap at x 37.261 there.

Scan
----

The flow stitches 40 chains by location after placement, then stitches them
again once the clock tree is built (``flow/scan_order.tcl``). Each chain keeps
to one clock and one supply (the specification, Scan). Within a class the
flip-flops are taken leaf after leaf of the clock tree, in the tree's own
order, so that a chain passes from one clock leaf to the next as seldom as the
leaves allow: 3,224 of the 28,048 links cross between leaves, against 16,135
in the order by location. The order has no lockup latch. Chain counts and
lengths come from the flow's chain report of run 016, the layout of release
1.2 (``scan_chains.json`` in the flow's reports, written again by the clock
tree stage; the order by location stays beside it as
``scan_chains_placed.json``). The hand-off's ``otx_top.scandef`` gives every
chain's order.

========  ==========  ===============================  ==========  ==================  ==========
chains    class       clock root                       supply      flip-flops a chain  flip-flops
========  ==========  ===============================  ==========  ==================  ==========
0 to 22   always-on   ``clk``                          ``VDD``     712 to 731          16,585
23 to 38  switched    ``u_region_clock_gate.u_icg``    ``VDD_SW``  700 to 714          11,299
39        fabric      ``hclk``                         ``VDD``     204                 204
========  ==========  ===============================  ==========  ==================  ==========

The scan flip-flops have only an inverted output, so a chain of odd length
inverts its data. The inverting chains are 2, 4, 6 to 12, 15, 20 to 22, 24,
26, 28, 29, 31, 32 and 36. The 17 flip-flops of the power state machine and
the 2 of the ``pwr_sw_req`` synchronizer are on no chain. They hold their
value while ``scan_en`` is high, so that shifting leaves the power state and
the clamps as they are. The switched chains leave through their clamps at the
foot of the east clamp column, each followed by a buffer. The ScanDEF lists
each clamp as the chain's last element with no bit.

=================  =====  ==================================================================
port               width  function
=================  =====  ==================================================================
``scan_mode``      1      test mode, opens every clock gate, the region's included. Held
                          high for the whole test and low in operation.
``scan_en``        1      shift enable, low in operation
``scan_in``        40     chain inputs, bit ``n`` for chain ``n``
``scan_out``       40     chain outputs, bit ``n`` for chain ``n``. Chains 23 to 38 leave
                          through a clamp and read 0 unless the region is in ON or DRAIN.
=================  =====  ==================================================================

A scan test runs as follows. Both resets are applied and released. The region
is powered up through the control port (``POWER_CTRL`` 1, then state ON in
``POWER_STATUS``), and ``pwr_sw_req`` and ``pwr_sw_good`` stay high from then
on. Both clocks run at the shift period of 5.0 ns. ``scan_mode`` is set, then
``scan_en``, and the chains are shifted. The ``shift`` constraints hold
``scan_mode`` at 1 and time shift and capture at 5.0 ns. ``scan_en`` reaches
the registers of both clocks, so it is bounded as the crossings between
``clk`` and ``hclk`` are: 680 ps from the clock's edge at its pin to every SE
pin, with no hold check. The chip therefore changes ``scan_en`` at least
0.68 ns before a shift edge and no sooner than 0.5 ns after one (over the
clock tree's largest insertion, 0.35 ns at the slow corner, and the
registers' hold window); the shift simulation of the final netlist checks
that its own stimulus keeps to this. Inside the block ``scan_en`` runs through
a tree of its own, built in the clock tree stage
(``flow/scan_enable_tree.tcl``).
The shift simulation of the final netlist (``make gate-scan``) passed through
all 40 chains of run 016 in the own checks of the release's ``make signoff``.

Memory BIST
-----------

Each lane has a BIST engine that runs one March C- over the lane's three
SRAMs together (ingress and assembly, 64 x 256, and descriptor, 256 x 128). The
built design therefore tests 12 macros in 4 lanes. The test is started and read
through the control port, and a lane must be powered, out of reset, disabled
in ``LANE_ENABLE`` and drained before it can be tested (the specification,
Requests that meet).

==========  ===============  ======  ========================================================
address     register         access  fields
==========  ===============  ======  ========================================================
0x0024      ``BIST_CTRL``    WO      [7:0] lanes to test, reads 0
0x0028      ``BIST_STATUS``  RO      [7:0] done, [15:8] failed. A lane's bits clear when
                                     its test starts.
==========  ===============  ======  ========================================================

The test runs as follows:

#. Power up the region if lanes 2 and 3 are to be tested.
#. Clear the lanes' bits in ``LANE_ENABLE`` and wait until ``LANE_STATUS``
   shows them drained.
#. Write the lanes to ``BIST_CTRL``. The write answers ERROR and starts
   nothing if any lane named is not writable. ``LANE_STATUS`` [23:16] shows
   the lanes under test.
#. Poll ``BIST_STATUS`` until the lanes' done bits are set. The test takes
   2,565 ``clk`` cycles.
#. Read the failed bits. A failed bit covers all three SRAMs of its lane.
#. Write the lanes' descriptors again, since the test overwrites the stores,
   and enable the lanes.

While a lane is under test, a descriptor write to it and a new start answer
ERROR. The test passed on the final netlist of run 016 (``make gate-bist`` in
the own checks of the release's ``make signoff``, run again after the disk
filled, the README, Release 1.2), on all four lanes. The run record Memory
test of the final netlist has the lines of earlier runs.

Timing model and constraints
----------------------------

The SDC of each mode (``func``, ``upper_off`` and ``shift``) comes with the
block. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as
loaded with 10 fF, and port budgets count from the mean clock arrival at the
registers (the interface specification, Ports). The chip inherits these
exceptions:

==============================================  ============================  ===========================================
exception                                       modes                         reason
==============================================  ============================  ===========================================
``rst_n`` bounded to 680 ps, no hold check      all                           asynchronous, through its own synchronizer
``clk`` to ``hclk`` and back bounded to         all                           handshake crossings hold their fields until
680 ps, no hold check                                                         acknowledged
``scan_en`` and ``scan_mode`` at 0              ``func``, ``upper_off``       operation
``scan_mode`` at 1                              ``shift``                     test mode
``scan_en`` bounded to 680 ps from its pin,     ``shift``                     reaches the registers of both clocks, so it
no hold check                                                                 is bounded as the crossings are; the chip
                                                                              changes it away from the clock edges
clamp register set, region clock gate off       ``upper_off``                 ``VDD_SW`` off
==============================================  ============================  ===========================================

The Liberty models are written from the routed and extracted layout, one for
each of the SS and FF corners in ``func`` and in ``upper_off``. They hold the
arcs between the ports and the registers behind them for both clocks, with the
layout's clock tree and wires. The internal paths and the crossings are timed
inside the block by sign-off and are not in the models. ``shift`` has
constraints but no model.

The kit's SRAMs have one typical view, which the flow and sign-off use at SS
and at FF alike, with a derate of 10% in place of the 5% on other cells. Every
figure of a path to or from an SRAM pin therefore rests on that view and is an
estimate, and so is the SRAM power in the drop analysis. The ports themselves
are registered (every egress output comes from a flip-flop at its pin, and
``m_axis_tready`` drives only that stage and the output FIFO's read pointer),
so no port arc passes through an SRAM.

Hand-off views
--------------

``make handoff`` builds the views from the flow's routed layout into
``build/handoff/``.

=======================  ==================================================================
view                     contents
=======================  ==================================================================
GDS                      the routed block merged with the kit's cells and the SRAM layouts
netlist                  the final netlist written from the routed database, in plain
                         Verilog
power-aware netlist      the same netlist with the ``VDD``, ``VDD_SW`` and ``VSS``
                         connections of every cell
UPF                      ``flow/otx.upf``
SDC                      one file for each of ``func``, ``upper_off`` and ``shift``
LEF                      outline, signal pins on their edges and layers, obstructions on
                         M1 to M7, and ``VDD``, ``VDD_SW`` and ``VSS`` pins on M9 at the
                         bump sites
Liberty                  SS and FF, each for ``func`` and ``upper_off``
SPEF                     SS and FF
=======================  ==================================================================

The power-off simulation of the final netlist runs with ``make gate-power``,
and it passed on run 016 in the own checks of the release's ``make signoff``.
The run record Power-off simulation of the final netlist has the lines of
earlier runs.

Pin orders
----------

Ingress pins are on M4 on the west edge, egress pins on M4 near the middle of
the east edge, and the control, power, clock and test pins on M5 along the
south edge (the specification, Floorplan). The order of each edge follows.

.. include:: pin_orders.rst
