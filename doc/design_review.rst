Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case that was shown, its severity, the
change made to the plan or the reason for none, and the test or run that covers
it. Rows R1 to R10 come from the review of the first plan, rows R11 to R16 from
a second reading of the plan, and rows R17 to R24 from the review of the clock
distribution plan of release 1.3 (``runs/017-clock-trunk.rst``). A test named here is a run of the top-level
testbench (``tb/otx_tb.sv``, by its ``+test=`` name) unless another file is
given. The status column says what has been run, on the RTL frozen at commit
2e1cfea and the layout of run 016, judged by the whole sign-off run of
``make signoff`` on a clean clone of commit 254f0c7 (SIGNOFF PASS: 28 checks
pass, six have nothing to judge).

.. list-table::
   :header-rows: 1
   :widths: 5 24 6 30 20 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The egress chain cannot stall, so a two-entry output FIFO carries only
       2 of the 8 to 13 beats of the credit loop, and the block falls to an
       order every 24 to 39 cycles.
     - high
     - The merge issues one beat request a cycle against credits, and the
       output FIFO is as deep as the measured loop.
     - ``workload`` (order interval), ``backpressure`` (``m_axis_tready`` low
       for 1,000 cycles in the largest message)
     - ``workload`` passes, 7.2 cycles an order with four lanes; ``backpressure`` passes
   * - R2
     - A select tree between the output FIFO and the pins leaves no room in the
       35% of the period that the east edge allows.
     - high
     - Every egress output comes straight from a flip-flop at its pin, and
       ``m_axis_tready`` drives only that stage's load enable and the FIFO's
       read pointer.
     - sign-off slack and port budgets in ``func`` and ``upper_off``
     - closed at +4.9 ps in ``func`` and +7.9 ps in ``upper_off`` at SS (run
       016; +3.3 and +4.1 ps on run 015), the smallest margin in the block: the egress output register
       loads on ``m_axis_tready`` through a multiplexer, because a clock gate
       on it missed its enable check by 72 ps in run 005. In run 012 every
       setup miss that sign-off named ran from ``m_axis_tready`` into that
       register (-15.0 ps). Port registers at the mean (runs 011, 012) and two
       output banks (run 013, not kept) missed; run 014 took a hold buffer off
       the port's trunk (-0.7 ps); run 015 repaired setup in sign-off's own
       modes with the port budgets counted as sign-off counts them
       (``runs/egress-setup.rst``, ``runs/015-eco-in-signoff-modes.rst``); run
       016 padded the hold of three of its egress registers on their short
       paths alone (``runs/016-scan-order-by-clock-leaf.rst``)
   * - R3
     - The units as first described needed 10,000 to 18,000 cells a lane, past
       what one sign-off run can hold with eight lanes.
     - high
     - Lean choices were written into the plan, and ``LANES`` is set from the
       first synthesis count.
     - first synthesis count in ``runs/``
     - done: ``runs/001-first-synthesis.rst``; the block is still above its planned size
   * - R4
     - Two long fields can complete two assembly words in one cycle, and the
       single-port SRAM can write only one.
     - high
     - A 96-byte staging window writes one word a cycle, and the offset loop
       holds render and flatten while a second full word waits.
     - ``offsets``
     - ``offsets`` passes
   * - R5
     - Egress reads of one message and assembly writes of the next meet on the
       assembly SRAM port under sustained load.
     - high
     - A granted message's reads own the port and assembly holds. At the
       ingress SRAM the dispatch write wins.
     - ``workload``, ``mixed``
     - ``workload`` and ``mixed`` pass
   * - R6
     - A fabric reset alone dropped ``pwr_sw_req`` while the clamps stayed
       open, so ``VDD_SW`` fell under live logic.
     - high
     - One state machine in the ``clk`` domain owns the region, reset by
       ``rst_n`` only. ``pwr_sw_req`` leaves through an ``hclk`` synchronizer
       that ``hresetn`` does not clear.
     - ``resets``, ``power``, power-off simulation
     - ``resets`` and ``power`` pass; the power-off simulation of the final netlist (``make gate-power``) passes
   * - R7
     - Power-down clamped a lane whose last message was still leaving under
       back-pressure, and the merge waited for a ``tlast`` that never came.
     - high
     - Power-down waits until the last upper message's ``tlast`` has left the
       merge and the upper lanes and chain are idle.
     - ``power`` (``m_axis_tready`` held low in the last upper message)
     - ``power`` passes
   * - R8
     - Slot-free flags, status and the switched scan outputs left the region
       without a clamp.
     - high
     - Clamp columns stand on the ``VDD`` side of the region's west and east
       edges, and every signal leaving the region passes one.
     - clamp structure check (``scripts/check_clamps.py``), power-off
       simulation
     - clamp check passes on the synthesized and final netlists, the scan chains' clamps included, and fails with one clamp removed; the power-off simulation of the final netlist passes and fails with one clamp bypassed
   * - R9
     - A write right after ``hresetn`` rose, a fabric reset in mid-handshake,
       a wait during core reset and broadcasts to powered-off lanes each
       misbehaved at the control port.
     - high
     - ``hresetn`` is used synchronously, each crossing holds its fields and
       survives a reset of either side, ``clk``-domain accesses answer ERROR in
       core reset, and lane accesses reach only writable lanes.
     - ``resets``, ``registers``, ``bist``
     - ``resets``, ``registers`` and ``bist`` pass
   * - R10
     - The technology LEF gives M8 and M9 no resistance, and a narrow strip
       takes no 16 um bump.
     - medium
     - The flow sets M8, M9 and V8 resistance from the kit's extraction
       figures, and the east strip is 30 um wide with a bump column.
     - sign-off ``ir`` on ``VDD`` and ``VDD_SW``, the flow's own drop report
     - sign-off's ``ir`` on runs 012 and 014 passes: 1.86% on ``VDD``, 1.06% on
       ``VDD_SW`` and 1.71% on ``VSS`` against 2.4%, with five M9 straps under
       each pad and M8 straps every 6.25 um a net
       (``runs/012-clock-tree-and-grid.rst``)
   * - R11
     - An order written into an upper lane in the cycle before a power-down
       request was still in the ingress store when the drain condition held,
       so it was lost and its ticket stopped the merge.
     - high
     - Drain also waits until dispatch has no upper transfer in flight, no
       upper ticket is queued or served, and every upper lane is idle.
     - ``power``, protocol model
     - ``power`` and the protocol model pass; the model fails with the weaker drain condition
   * - R12
     - Converters sized for the 48-cycle interval gave about 71 cycles of
       latency for an order of seven 64-bit fields.
     - high
     - One pipelined converter per lane takes a value a cycle, so a pair of
       numbers takes two cycles, with at most 12 cycles of latency.
     - ``latency``
     - ``latency`` passes, 45 cycles at most
   * - R13
     - A group count larger than the message walked past its end into other
       slots and overflowed the assembly ring, which stopped every lane.
     - high
     - Every field and group entry is checked against the message length, and
       a body over 1,900 bytes is discarded. A discarded message keeps its
       place and is counted.
     - ``malformed``
     - ``malformed`` passes
   * - R14
     - Power-up took an old ``pwr_sw_good`` and opened the clamps onto a rail
       that was falling.
     - high
     - ``pwr_sw_req`` stays low until the synchronized good has fallen, and a
       low good returns every state to OFF.
     - ``power``, protocol model
     - ``power`` and the protocol model pass
   * - R15
     - Descriptor writes reached running lanes in mid-template, and a lane
       disabled for BIST missed a broadcast.
     - high
     - Descriptor writes and BIST starts are accepted only for powered,
       disabled and drained lanes, a broadcast reaches all such lanes, and
       descriptors are written again after BIST.
     - ``registers``, ``bist``
     - ``registers`` and ``bist`` pass
   * - R16
     - After a core reset in mid-message the rest of an order was taken as a
       new order.
     - medium
     - The integration notes require ``rst_n`` to be asserted together with a
       reset of both stream neighbours, which restart at a message boundary.
     - ``resets``, integration notes
     - specification and integration notes changed; ``resets`` passes
   * - R17
     - The planned clock junction at x 151.25 um lies on the shared edge of
       the lane 0 ingress and lane 1 descriptor SRAMs, with no row within
       18.7 um, so the west branch grows from 104 to 123 um.
     - medium
     - None: the trunk was dropped (R18).
     - ``runs/017-clock-trunk.rst``
     - run 017 legalized the junction and region gate about 19 um east
   * - R18
     - The planned trunk reaches its taps at about 140 to 167 ps, over its
       120 ps aim, and nothing balances the six separately built local trees
       against each other.
     - high
     - The trunk was dropped. The tree builder keeps its own upper levels,
       with SLVT cells and gates that drive their registers.
     - ``runs/017-clock-trunk.rst``
     - run 017: taps at 148 to 168 ps, mean 325.6 ps, against 304.0 ps
       without the trunk
   * - R19
     - The fourteen wide clock gates keep a tree behind them while the other
       gates lose their buffer, so under the trunk the ``m_axis_`` bank
       arrives about a level late and its +7.0 ps hold at FF fails.
     - high
     - The trunk was dropped, and the tree builder balances the wide gates'
       trees with the rest of the tree.
     - sign-off ``clocks`` and ``slack``
     - run 017 with the trunk: 570 port registers up to 133.6 ps late;
       without it the port registers are within the clock check
       (``runs/020-eco-margins.rst``)
   * - R20
     - A choice of SRAM clock net by arrival alone can hang an always-on
       macro on a ``VDD_SW`` net across the mid-line, ignores hold at FF and
       the macro's own 25 fF pin.
     - high
     - The candidates were the nets from the macro's own leaf to its own
       root, and each was timed with the pin attached. A check of the final
       layout fails any always-on clock pin behind a ``VDD_SW`` cell.
     - ``make check-clock-supply``, ``tests/cases/clock_supply_bad``
     - the drivers were not kept (``runs/018-sram-clock-drivers.rst``); the
       check passes on the release layout
   * - R21
     - The port clock step's BUFx2 adds 31 to 56 ps at SS, so no step places
       a port register within 25 ps of the mean.
     - medium
     - None yet. Moving port registers that are more than 5 ps early
       instead of 10 changed sign-off's worst setup by 1 ps and was not kept
       (``runs/020-eco-margins.rst``).
     - sign-off ``clocks``
     - see the README's targets table
   * - R22
     - The plan left 10 ps of spread for routing, where release 1.2 grew by
       25 ps between the tree and the routed layout.
     - medium
     - The spread is judged on the routed layout.
     - ``make -f tools/otx.mk clock-tree``
     - run 017: 24.6 ps at the tree, 41.4 ps routed
   * - R23
     - The gate sizing rule named 2 to 64 sinks and a tree for gates over 16,
       where the netlist has gates of 2 to 16 and of 263 to 297 registers,
       and the specification still said every gate drives a buffer.
     - low
     - The specification's Clocking section names the fourteen wide gates
       and the ICGx5 swap.
     - the clock script's gate report (``cts: 2410 clock gates now``)
     - specification changed
   * - R24
     - ICGx5 in SLVT costs about 0.1 mW of leakage at TT over LVT for 5 ps a
       gate.
     - low
     - None: the clock network's leakage rose from 0.03 to 0.15 mW while its
       power fell by 4.7 mW, and SLVT stays within its limit.
     - sign-off ``power``, ``scripts/check_slvt.py``
     - run 017: clock network 24.51 mW against 29.24
