Run 018: chosen SRAM clock arrivals
===================================

In run 017 each macro's clock pin still hangs on the register leaf nearest to
it, and its 25 fF pin slows that leaf: the macros are clocked 312 to 331 ps at
SS against a register mean of 303.3 ps, and their write data, one gate behind a
register, needs two delay cells a pin for the macro's 50 ps hold time. A macro
clocked earlier needs less padding on its inputs, loses the same time on its
input setup and gains it on its read side. This run chose each macro's arrival
from those slacks and gave the chosen macros a clock driver of their own
(``patches/018-sram-clock-drivers.diff`` on commit e8a5813, a BUFx12f SLVT at
the macro's pin, fed from the tree net on the way from its leaf to the root
that lands nearest to the asked arrival).

Slacks at run 017's global route, in ps, decided the leads:

====================  =============  ============  =============  ==========  ====  =====
macro                 in setup       in hold       read           hold cells  lead  given
====================  =============  ============  =============  ==========  ====  =====
lane 0 assembly       12.5           18.3          -14.8          482         12    24.4
lane 1 assembly       13.0           21.0          54.5           503         10    22.0
lane 2 assembly       75.8           20.5          38.2           8           40    25.2
lane 3 assembly       88.4           16.6          74.4           390         45    51.8
ingress, 4 macros     -28.6 to -0.9  6.4 to 17.2   81.4 to 122.3  317 to 515  0
descriptor, 4 macros  -2.4 to 5.4    16.5 to 18.3  86.4 to 112.4  3 to 115    0
====================  =============  ============  =============  ==========  ====  =====

Hold cells count the delay cells in a chain straight ahead of each pin. The
assembly macros' inputs had room or their read side wanted an earlier clock,
so each was asked for about as much as its input setup allowed (lanes 0 and 1)
or about half of it (lanes 2 and 3). The ingress and descriptor macros' address
inputs bind setup, so they stay on their leaf. A driver of its own on the same
leaf already comes 22 to 25 ps earlier than the loaded leaf, which is the
coarsest step the choice has.

Outcome
-------

==========================================  ===============  ===============
figure                                      run 017          run 018
==========================================  ===============  ===============
insertion at SS, min / mean / max (ps)      288.2 / 303.3 /  282.9 / 297.5 /
                                            329.6            324.0
spread at SS (ps)                           41.4             41.2
hold buffers after the tree / global route  4,479 / 2,740    3,670 / 2,695
setup / TNS at global route (ps)            -58.8 / -3,551   -52.3 / -10,889
delay cells, all                            8,617            7,929
delay cells on SRAM inputs                  4,437            3,987
delay cells, functional from registers      2,155            1,879
delay cells, functional from input ports    1,644            1,461
instances                                   133,668          133,013
standard-cell area (um2)                    21,338.7         21,262.8
sign-off setup, ``func`` / ``upper_off``    +0.7 / +4.0      -1.6 / -1.0
sign-off hold, worst                        +6.7             +4.5
==========================================  ===============  ===============

The four assembly macros lost 573 cells on their inputs (1,383 to 810 by the
chain count), and the lane 0 assembly macro's read side went from +11.2 to
+15.6 ps in the flow. The layout fails sign-off's slack check: ``m_axis_tready``
into ``m_axis_tdata[11]`` at -1.6 ps in ``func`` and -1.0 ps in ``upper_off``,
and hold +4.5 ps on the scan path from ``scan_in[21]``. Neither path touches a
macro. Both are paths whose slack moved by several ps between runs 016, 017 and
018 with no change near them, and the ECO stages were set to release 1.2's
margins. The SRAM input class stayed at 3,987 cells, because the ingress and
descriptor macros, 1,600 of the remaining cells, cannot move without losing
their address setup.

A second layout gave a driver to the lane 3 assembly macro alone (lead 45 ps),
with run 020's ECO margins: 8,355 delay cells, but sign-off's setup at
``m_axis_tready`` into ``m_axis_tdata[113]`` was -6.6 ps. With the wider
margins, the ECO stages could not move the ``m_axis_tready`` ends of the first
layout either (``eco func: before, setup -3.0 ps``, ``after, setup -3.0 ps``),
and sign-off read them at -4.3 ps.

The drivers were not kept: they took 450 delay cells off the macros and
brought all delay cells under 8,500, but every layout with them missed sign-off's
setup, and their gain on the SRAM class is far short of the 2,500 aim. Power,
drop and clock slew were not checked on these layouts.
