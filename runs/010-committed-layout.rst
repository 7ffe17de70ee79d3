Layout of the committed flow
============================

This run rebuilt the layout of the frozen RTL from the committed files of
commit 79f0cc2 (``make route NUM_CORES=6`` at commit 476d62f, whose later
commits change documents only), every stage from synthesis on, with six
threads. Run 008 had been built in pieces: synthesis to placement with eight
threads, and the clock tree and later stages run again after its two findings.

=====================================  ==============  ==============  ==============
figure                                 run 008         run 009 (CI)    run 010
=====================================  ==============  ==============  ==============
threads                                8, then 6       4               6
setup after the ECO stage (ps)         -41.7           -26.4           -26.4
TNS (ns)                               -3.74           -3.62           -3.62
hold (ps)                              +10.9           +8.5            +8.5
router violations                      0               0               0
=====================================  ==============  ==============  ==============

Runs 009 and 010 agree in every figure, so the flow repeats at four and at six
threads, and a layout follows from the committed files alone. The flow now
keeps a key of its inputs' content (the netlist, ``flow/``, ``constraints/``,
the stage list, the router's version and the thread count) and reruns only when
it changes.

The flow's worst paths after the ECO stage:

======================================================  ==========  ===========================
path                                                    slack (ps)  cause
======================================================  ==========  ===========================
lane 2 converter state to ``scan_out[36]``              -26.4       switched chain's end, two
                                                                    clock gates deep (401 ps)
lane 3 ``parts`` to ``check_sum[7]``                    -25.3       adder after the gated clock
lane 0 flatten ``base`` to its clock gate's enable      -21.5       enable path
lane 0 converter stage 8 to stage 9                     -19.3       converter stage
======================================================  ==========  ===========================

Each of the ECO stage's two rounds added over 4,000 hold buffers while the
worst hold slack stayed at 8.5 ps, short of the 10 ps margin, and the second
round gained no setup.

Global routing left 568 tracks over capacity on 549 gcell edges, all with free
tracks, and 388 tracks on 380 edges after the repair in the same stage. The
figure comes from the final congestion report in ``5_1_grt.log`` of a later
rerun of commit 476d62f up to global route with three threads. Its placed,
clock tree and global-route databases are byte for byte those of run 011, which
shares these stages with this run, so the figure holds for runs 009 and 010
alike.

Sign-off
--------

A whole sign-off run (``signoff run signoff/otx.toml -j 4 --record``) was
stopped after 70 minutes, once run 011 had shown the ECO stage's repair to
close most of the remaining setup misses. The checks that had ended all
passed::

    PASS  lock, size, placement, structure, design, grid, crossings, equiv,
          lvs, macros, coverage, rtl, bench (16 of 16), power
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt

Its DRC had judged 31 of 120 windows, and its gate-level simulation had run
57 of its 96 tests, with no failure in those read.
