Memory test of the final netlist
================================

The memory test was run on the final netlist of run 011 (layout of commit
61f639e) with that layout's DEF, from the scripts and testbench of commit
7db9d30. It is the ``bist`` run of the testbench inside the power-off wrapper,
with the wrapper's power checks off, so the switched region is unknown until
its first power-up and the testbench's own checks decide::

    make gate-bist GATE_NETLIST=build/equiv/netlist/otx_top.layout.v \
      GATE_DEF=build/flow/results/asap7/otx_top/base/6_final.def
    make gate-bist-bad GATE_NETLIST=... GATE_DEF=...   (the same two files)

Both used seed 1 and one simulation thread. The simulator took 106 s and
2.1 GB for ``gate-bist``, and the target 128 s in all.

The built design has ``LANES`` = 4, so it holds 12 SRAM macros, three a lane.
The requirement's count of 24 macros is that of eight lanes. Each lane's BIST
engine runs one March C- over its three macros together:

==========================================  ===================  ============
instance (lane ``N`` = 0 to 3)              macro                words x bits
==========================================  ===================  ============
``g_lane[N].u_lane.u_ingress_sram.u_mem``   ``fakeram7_64x256``  64 x 256
``g_lane[N].u_lane.u_asm_sram.u_mem``       ``fakeram7_64x256``  64 x 256
``g_lane[N].u_lane.u_desc_sram.u_mem``      ``fakeram_256x128``  256 x 128
==========================================  ===================  ============

The run passed. The testbench started the test twice on every lane, lanes 2 and
3 one at a time and lanes 0 and 1 with one write, and read ``BIST_STATUS`` until
every lane was done. Every read must show no failed lane, and lanes started
together must finish together. After the test it wrote the descriptors again
and sent 120 orders through all four lanes. Excerpt of ``build/gate/bist/sim.log``::

    3940.8 ns: BIST round 0: upper lanes one at a time, then the lower lanes together
    5797.0 ns: BIST round 1: upper lanes one at a time, then the lower lanes together
    bist: done 2565 cycles in, not done 2564 cycles in
    otx_tb bist: 120 messages in, 120 egress messages (0 aborted), 0 discarded, 0 lost at resets or faults, 17116 cycles
    BENCH PASS
    gate: power checks off, the bench's own checks alone
    GATE PASS

The test lasts 2,565 counted ``clk`` edges on this netlist, as on the RTL.
``BIST_STATUS`` has one done and one failed bit a lane, so the log shows four
lanes passing, each over its three macros. It has no result per macro.

``gate-bist-bad`` gives every SRAM a stuck bit (bit 77 of word 37 of each
64 x 256 macro stuck at 1, bit 100 of word 200 of each 256 x 128 macro stuck at
0) and must fail. It failed, with every lane reported failed in the end and
messages corrupted after the descriptors were written again (126 s of
simulation)::

    BIST failed on lanes 04
    BIST_STATUS reads 00000b0b, expected 0000000b in the bits 0000ffff
    BIST failed on lanes 0f
    BENCH FAIL: 20 errors, the first: egress message 24 (case message 24): byte 57 is 6e, expected 4e
    gate bist: FAIL (log build/gate/bist_bad/sim.log)

Run 012
-------

On the final netlist of run 012, as steps of ``make checks`` (seed 1),
``gate-bist`` passed in 145 s and ``gate-bist-bad`` failed as it must in 107 s.
Excerpt of ``build/gate/bist/sim.log``::

    bist: done 2565 cycles in, not done 2564 cycles in
    otx_tb bist: 120 messages in, 120 egress messages (0 aborted), 0 discarded, 0 lost at resets or faults, 17116 cycles
    BENCH PASS

Not checked
-----------

The stuck bits sit in every macro at once, so the failing run does not show
that a fault in one macro alone fails its lane. The SRAMs are the project's
behavioural models of the kit's macros, without delays.
