Run 019: a later clock for the registers that write the SRAMs
=============================================================

After runs 017 and 018 the SRAM inputs still held 3,987 to 4,437 delay cells.
The paths show why. All 2,560 write data pins (``wd_in``) are driven by the
memory test's select (an AOI21 or OA21, some with an inverter), and behind it
by registers that drive nothing else but the next flop's scan input
(``u_assemble.pending_data``, ``u_ingress.entry_data`` and their like). The
address, write enable and chip enable inputs come through longer logic and
bind the macros' setup. So the write data needs the padding and the address
forbids an earlier macro clock. A later clock on the writing registers alone
would give the write data its hold without touching the address paths, and
the writers' own outputs have a whole cycle to the macro.

The script (``patches/019-sram-writer-clocks.diff`` on commit e8a5813) finds
the registers within two gates of a data pin whose every load other than the
scan path lies in that cone (2,027 registers), groups them by leaf, and puts
each group behind a buffer of its own, the slowest of eight BUFx2 to BUFx12f
cells that keeps the group at or before the tree's latest register (327.9 ps at
SS) and within the 60 ps slew aim. It ran before the scan chains are ordered
by leaf, so the chains keep each group together. 1,938 writers came later
through 214 buffers. Judged at global route:

==========================================  ===========  ===========  =================
figure at global route                      run 017      run 019      run 019 with 018
==========================================  ===========  ===========  =================
hold buffers added at global route          2,740        3,272        3,511
setup / TNS (ps)                            -58.8 /      -85.7 /      -88.4 /
                                            -3,551       -6,036       -6,921
delay cells on SRAM inputs                  4,428        3,587
delay cells, functional from registers      1,940        2,686
delay cells, scan links across leaves       81           142
delay cells, all                            8,400        8,411
==========================================  ===========  ===========  =================

The SRAM class fell by 841 cells, and the paths into the writers took 746 more:
the writers capture their data from the stage before them through short
pipeline paths, and a later capture clock moves the same hold shortfall one
stage up. Setup at global route lost 27 ps. The attempt with run 018's drivers
added (last column) did worse still. Neither was routed.

Three attempts have now missed the aim of 2,500 delay cells on the SRAM inputs.
The cause is in the netlist: each macro's write data is one gate from a
register, against a hold time of 50 ps at every corner in the kit's
typical-only model, and its address logic holds its clock within about 10 ps of
where it is. Fewer cells would need a register stage that the frozen RTL does
not have, or a slower delay cell per pin. The release goes out with the best
figure that keeps release 1.2's targets (README, release 1.3).
