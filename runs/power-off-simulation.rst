Power-off simulation of the final netlist
=========================================

The power-off run was repeated on the final netlist of run 011, the netlist
written from the routed database of the layout built from commit 61f639e, with
that layout's DEF. The testbench and the run's scripts were those of commit
7db9d30. The figures in the notes of the power-off run (``tests/gate/power``)
are still those of the placed netlist of ``3_place.odb``, and the table below
sets the two side by side::

    make gate-power GATE_NETLIST=build/equiv/netlist/otx_top.layout.v \
      GATE_DEF=build/flow/results/asap7/otx_top/base/6_final.def
    make gate-power-bad GATE_NETLIST=... GATE_DEF=...   (the same two files)

Both runs used seed 1 and one simulation thread, and they ran at the same time.
The simulator took 327 s and 3.1 GB for ``gate-power``, and the whole target
342 s with the cell models and the list of switched cells.

The run passed. Excerpt of ``build/gate/power/sim.log``::

    5682.5 ns: VDD_SW off, 68117 switched nets unknown
    5775.4 ns: upper lanes alone after power-up
    5848.8 ns: VDD_SW on, 68117 switched nets released and every switched register unknown
    otx_tb power: 1613 messages in, 1613 egress messages (0 aborted), 0 discarded, 0 lost at resets or faults, 27589 cycles
    BENCH PASS
    gate: 66200 switched cells, 68117 switched nets, 18053 always-on registers sampled 1381 times, 0 turned unknown with VDD_SW on
    gate: VDD_SW off 3 times for 310.0 ns in all, on 4 times; 63 egress messages while off, 154 from the upper lanes alone
    GATE PASS

=============================================  ==================  ==================
figure                                         placed netlist      final netlist
=============================================  ==================  ==================
switched instances (group and upper SRAMs)     49,623              66,200
switched registers and SRAMs                   9,425               12,473
switched nets                                  51,307              68,117
always-on registers sampled (12 left out)      14,999              18,053
power-downs, time off                          3, 301 ns           3, 310 ns
egress messages while ``VDD_SW`` is off        57                  63
egress messages from the upper lanes alone     153                 154
wall time, peak memory                         221 s, 3.4 GB       342 s, 3.1 GB
=============================================  ==================  ==================

What the log shows
------------------

Every always-on output known with ``VDD_SW`` off. The wrapper turns on the
testbench's own four-state check of every output port from the 20th ``clk``
cycle after both resets to the end of the run, and that check stops the run
with an error at the first unknown output. The log holds no such error and ends
with ``BENCH PASS``. Note that the log has no line that counts these checks, so
the proof is the absence of an error. No always-on register turned unknown
either, with the region off (sampled every cycle) or on.

Lanes 0 and 1 translating unchanged while ``VDD_SW`` is off. 63 egress
messages left while the region was off after its first power-up, and the
testbench compared each with case ``mixed`` byte for byte. Dispatch uses an
upper lane only in state ON, so these messages came from lanes 0 and 1. The log
does not name the lane of a message.

Lanes 2 and 3 translating again after power-up and reset. At every power-up
the wrapper set every switched register to X, and the power state machine held
the region in its synchronous reset through HOLD and RELEASE. After the first
power-down the testbench enabled only the upper lanes, wrote their descriptors
again and sent traffic. 154 messages then came from the upper lanes alone and
were all correct. The log does not split them between lane 2 and lane 3.
``rst_n`` is not asserted in this run, so the reset after power-up is the
region's own.

A bypassed clamp
----------------

``gate-power-bad`` replaced the clamp of lane 2's drop pulse
(``g_upper[2].u_clamp_east_status.g_bit[1].g_low.u_clamp``) by a
``BUFx2_ASAP7_75t_L`` in a copy of the netlist, and the run failed as it must.
The first error came at 27.7 ns, while ``VDD_SW`` was still off before the
first power-up, and the unknown drop count reached the control port's read
data (excerpt of ``build/gate/power_bad/run/sim.log`` and the target's
output)::

    bypass_clamp: g_upper[2].u_clamp_east_status.g_bit[1].g_low.u_clamp is now a BUFx2_ASAP7_75t_L from net2953 to _10862_
    gate: always-on register u_control.u_core.drop_count[17]$_DFF_P_.IQN turned unknown with VDD_SW off
    ahb: hrdata unknown in a read of 0x001c
    DROP_COUNT reads xxxxxxxx, expected 00000000 in the bits ffffffff
    BENCH FAIL: 10 errors, the first: an output of the hclk domain is unknown: hreadyout 0, hresp 0, pwr_sw_req 1, hrdata xxxxxxxx
    GATE FAIL: 19 errors, the first: always-on register u_control.u_core.drop_count[17]$_DFF_P_.IQN turned unknown with VDD_SW off
    gate power: simulator exit 2 after 343.67 s, 3352 MB at most
    expect_fail: the power-off run failed as expected with clamp g_upper[2].u_clamp_east_status.g_bit[1].g_low.u_clamp bypassed

The target took 362 s in all.

Not checked
-----------

The run has no delays, so neither the order of clamp and supply changes within
a cycle nor glitches at power-up are checked. A power fault (``pwr_sw_good``
falling in ON) and ``rst_n`` were not run on the netlist, since the ``fault``
and ``resets`` runs of the testbench were not run with the supply model. Only
seed 1 was run.

Run 012
-------

The same targets ran on the final netlist of run 012 (commit 1432d34's layout,
testbench of commit 0a8a6f0, seed 1) as steps of ``make checks``:
``gate-power`` passed in 498 s, ``gate-power-bad`` failed as it must (316 s,
first on ``drop_count[17]`` turning unknown with ``VDD_SW`` off), and
``gate-xcheck`` passed in 74 s. Excerpt of ``build/gate/power/sim.log``::

    5682.5 ns: VDD_SW off, 64487 switched nets unknown
    5775.4 ns: upper lanes alone after power-up
    5848.8 ns: VDD_SW on, 64487 switched nets released and every switched register unknown
    otx_tb power: 1613 messages in, 1613 egress messages (0 aborted), 0 discarded, 0 lost at resets or faults, 27589 cycles
    BENCH PASS
    gate: 62570 switched cells, 64487 switched nets, 18053 always-on registers sampled 1381 times, 0 turned unknown with VDD_SW on
    gate: VDD_SW off 3 times for 310.0 ns in all, on 4 times; 63 egress messages while off, 154 from the upper lanes alone
