Subotica-OTX specification
==========================

Subotica-OTX translates orders from Simple Binary Encoding (SBE) into FIX
tag=value messages. It is one flat ASAP7 block clocked at 1.47 GHz with
``LANES`` translation lanes (4 as built; even, 4 to 8). Each lane owns three
SRAM macros. The upper half of the lanes (``LANES/2`` to ``LANES-1``) sits in a
region on the switched rail ``VDD_SW``. Everything else is on ``VDD``.

An order enters on the west edge as one AXI4-Stream packet, is stored in one
lane, is flattened, rendered and assembled there, and leaves on the east edge.
Messages leave in the order in which they were accepted, which keeps every
session in order. The ports and registers are given in the interface
specification (``doc/interface.rst``).

Names
-----

============================  =====================================================
item                          name
============================  =====================================================
level, signoff configuration  ``otx`` (``signoff/otx.toml``)
top module                    ``otx_top``
sizing parameter              ``LANES`` in ``otx_pkg``
core clock and reset          ``clk`` (0.680 ns), ``rst_n`` (active low, asynchronous)
fabric clock and reset        ``hclk`` (1.250 ns), ``hresetn`` (active low, deasserted synchronously to ``hclk``)
modes                         ``func``, ``upper_off`` (``VDD_SW`` off), ``shift`` (both clocks 5.0 ns)
supplies                      ``VDD``, ``VDD_SW``, ``VSS`` (shared)
============================  =====================================================

Input format
------------

A message is one packet of 1 to 4 beats, 128 bytes at most. Bytes are in AXI
order (byte 0 in ``tdata[7:0]``). Only the last beat may have ``tkeep`` bits
clear, and it may have none set. Its set bits are contiguous from bit 0. The
message length ``L`` is the number of bytes with ``tkeep`` set. ``tuser`` is sampled on the first beat:
the session index in bits [4:0] and MsgSeqNum in bits [36:5].

Integers are little-endian. The message starts with the SBE message header.

======  ====  ===========================================
offset  size  field
======  ====  ===========================================
0       2     blockLength, the root block's length in bytes
2       2     templateId
4       2     schemaId (not used)
6       2     version (not used)
8       BL    root block
======  ====  ===========================================

A template may have one repeating group. Its dimension header follows the root
block at byte ``G = 8 + blockLength``: the entry length in bytes (two bytes)
and numInGroup (one byte). Entry ``i`` starts at byte ``G + 3 + i * entry length``.

Descriptor store
----------------

Each lane holds its own copy of the descriptor store, a 256 x 128-bit SRAM. It
is written through the control port and is not readable there.

=======  ===============================================
words    contents
=======  ===============================================
0-15     template directory, two 64-bit entries a word
16-191   field descriptors, two 64-bit descriptors a word
192-255  session text, two words a session
=======  ===============================================

A word's slot 0 is bits [63:0] and slot 1 is bits [127:64]. Directory entry
``t`` (templateId 0 to 31) is slot ``t % 2`` of word ``t / 2``.

Directory entry:

=======  =================================================================
bits     field
=======  =================================================================
7:0      first descriptor word of the template (16 to 191)
8        valid
23:16    MsgType, first character
31:24    MsgType, second character (0 for a one-character MsgType)
=======  =================================================================

Field descriptor:

=======  =================================================================
bits     field
=======  =================================================================
6:0      offset in bytes, from the root block's start or the entry's start
11:8     type (table below)
16:12    size in bytes, for ``TEXT`` only (1 to 20)
17       group end: last descriptor of a group entry
18       last: last descriptor of the template
20:19    tag length minus one (1 to 4 digits)
55:24    tag digits in ASCII, first digit in bits [31:24], digits past the
         tag length ignored
=======  =================================================================

Bits not named are written as 0. Session ``s`` uses word ``192 + 2s`` for
SenderCompID (tag 49) and word ``193 + 2s`` for TargetCompID (tag 56), each 16
ASCII bytes with byte 0 in bits [7:0], ending at the first NUL byte or after 16.

Field types:

====  =========  ===========  =======================================
code  type       bytes        null value
====  =========  ===========  =======================================
0     NONE       0            slot unused, renders nothing
1     U8         1            0xFF
2     U16        2            0xFFFF
3     U32        4            0xFFFFFFFF
4     U64        8            0xFFFFFFFFFFFFFFFF
5     I8         1            0x80
6     I16        2            0x8000
7     I32        4            0x80000000
8     I64        8            0x8000000000000000
9     CHAR       1            0x00
10    TEXT       size         first byte 0x00
11    PRICE      9            mantissa 0x8000000000000000
12    GROUP      3 (header)   none; a count of 0 renders nothing
====  =========  ===========  =======================================

Codes 13 to 15 render nothing, as NONE does. A PRICE is an int64 mantissa
followed by an int8 exponent.

The offset of a GROUP descriptor is not used, because the dimension header is
always at ``G``. NONE and codes 13 to 15 have no bytes, their offset is not
used and they are never checked against ``L``. Bytes past the last field read,
bytes after the group included, are not used, and a template without a group does not use blockLength. TEXT and
CHAR bytes are copied as they are, SOH and ``=`` included.

Templates follow these rules, which the hardware does not check:

- descriptors of the root block and of an entry are in ascending offset order
  (equal offsets allowed), and fields may overlap;
- a word holds at most one TEXT descriptor;
- a GROUP descriptor is in slot 0 of its word and slot 1 of that word is NONE;
  its entry descriptors start at the next word and end at the descriptor with
  group end set, which also has last set (the group comes last);
- a descriptor with last set in slot 0 ends the template, and slot 1 is ignored;
- every field of an entry lies inside the entry, and in a template with a group
  every root field lies inside the root block.

Output format
-------------

A FIX message is sent as one packet. The byte sequence is::

    8=FIX.4.4<SOH>9=<BodyLength><SOH><body>10=<CheckSum><SOH>

where SOH is 0x01 and the body is::

    35=<MsgType><SOH>49=<SenderCompID><SOH>56=<TargetCompID><SOH>34=<MsgSeqNum><SOH><fields>

The fields follow in descriptor order. Each is rendered as its tag digits,
``=``, the value and SOH, and null fields are dropped. A GROUP renders its tag
with the entry count, then each entry's fields in descriptor order.
Tags 49 and 56 are rendered as TEXT fields of 16 bytes and tag 35 as a TEXT
field of its MsgType, so an empty one is dropped like a null field.
Tag 34 is rendered as a U32 field, so a MsgSeqNum of 0xFFFFFFFF is dropped
like a null field. BodyLength is the number of body bytes, from the byte after
the SOH that ends ``9=`` through the SOH before ``10=``. CheckSum is the sum of every byte from ``8=`` through that SOH,
modulo 256, written as three digits with leading zeros.

============  ==================================================================
type          rendering
============  ==================================================================
U8 to U64     decimal, no leading zeros (``0`` for zero)
I8 to I64     as unsigned, with ``-`` ahead of a negative value
CHAR          the byte
TEXT          the bytes up to the first NUL or ``size``
PRICE         mantissa ``m`` and exponent ``e`` (-18 to 0): the decimal digits of
              ``|m|``, padded with leading zeros to at least ``1 - e`` digits, a
              point before the last ``-e`` digits, trailing fraction zeros and
              then a bare point removed, ``-`` ahead when ``m < 0``
============  ==================================================================

Examples of PRICE: (1234500, -4) gives ``123.45``, (5, -3) gives ``0.005``,
(-100, -2) gives ``-1``, (0, -9) gives ``0``, (42, 0) gives ``42``.

Discarded messages
------------------

A message is discarded, with no output and with ``DROP_COUNT`` incremented, when

- ``L`` is under 8;
- its templateId is 32 or more, or its directory entry is not valid;
- a root field, a dimension header or a group entry field ends past byte ``L``;
- a group's entry length is 0 while its count is not 0;
- a non-null PRICE has an exponent outside -18 to 0;
- its body would exceed ``BODY_MAX`` (1,900 bytes).

The last rule bounds the assembly ring whatever the descriptors hold. A
discarded message still takes its place in the dispatch order and retires it
without a beat.

Throughput and latency
----------------------

A lane accepts an order every 48 cycles, so ``LANES`` lanes take one every
``48 / LANES`` cycles (6 cycles with 8 lanes). The egress carries 32 bytes a
cycle. A 64-byte order has the shape of the example below: up to seven 64-bit
root fields and no group, with any values and CompIDs of up to 16 characters.
For a 64-byte order whose FIX form fits 192 bytes, the stream is limited by the
lanes and not by the egress. From the ``clk`` edge that takes the last ingress
beat of a 64-byte order to the edge that takes its first egress beat, with
``m_axis_tready`` high and no other message in the way, takes at most 48
cycles.

Render processes a pair of fields in at most two cycles: one pipelined
converter per lane takes one value a cycle, so a pair of two integers or
prices takes two cycles and a pair with one non-numeric field takes one. The
converter's latency is at most 12 cycles. A 64-byte order of seven 64-bit
fields and MsgSeqNum (four pairs) therefore finishes render 8 cycles after its
first pair plus the converter latency, well inside the latency budget.

Units
-----

=====================  ==========  ===================================================================
unit                   domain      function
=====================  ==========  ===================================================================
dispatch               VDD         ingress skid, lane choice, ticket, broadcast bus
ingress store          lane        12 slots of 5 words in the 64 x 256 ingress SRAM
flatten                lane        directory, descriptors and session text, 64-byte window, two fields a cycle, group walk, checks
render                 lane        pipelined binary-to-decimal converter, price and text formatting, tag and SOH, pair packing
assemble               lane        running offset, placement into a 96-byte staging window, 2 KB assembly ring, BodyLength, CheckSum, header and trailer
lane egress            lane        shows its next message, reads each one beat per request and aligns it to the header
BIST engine            lane        march test of the lane's three SRAMs
egress chain, merge    VDD         chain of lane beats, ticket-ordered grant, credits, output FIFO, output register
control                VDD         AHB-Lite slave on ``hclk``, crossings, registers, descriptor writes, power state machine, BIST control
clamps                 VDD         AND and OR cells on every signal leaving the region, driven by the clamp register
=====================  ==========  ===================================================================

Dispatch
~~~~~~~~

Dispatch takes one beat a cycle into a two-entry skid. A lane is eligible when
it is enabled, has a free slot, and is a lower lane or an upper lane while the
power state allows dispatch to it. Dispatch chooses a lane round robin a cycle
ahead, from the lanes eligible in the cycle before, and gives it to a first
beat when that beat leaves the skid. The lane number is pushed into the
merge's ticket FIFO at that moment. The skid takes one beat whenever it is
empty, so with no lane eligible one beat is taken and held, and
``s_axis_tready`` then stays low until a lane is eligible. Nothing is lost or
reordered. Every data beat goes onto the broadcast bus, and after the last beat one metadata transfer carries the
session, MsgSeqNum and length, so a message of ``k`` beats holds the bus for
``k + 1`` cycles.

Ingress store
~~~~~~~~~~~~~

Slot ``n`` (0 to 11) uses words ``5n`` to ``5n + 4``: the metadata word, then up
to four data words. The dispatch write always wins the SRAM port, and flatten's
read waits. A queue of slot numbers in flip-flops keeps the order of arrival.

Flatten
~~~~~~~

Flatten reads the metadata word and the directory entry, then walks the
template a descriptor word a cycle. It keeps the current message word in
a window register and loads the next word when a field needs it. It checks
every field and dimension header against ``L``, and passes two field values a
cycle to render: the raw bytes with their type, tag and size. It emits the
header fields (35, 49, 56, 34) first. It frees the slot when the message has
been read.

Render
~~~~~~

Render converts integers and price mantissas to decimal in a pipelined
converter, places the decimal point, trims zeros and text, prefixes the tag and
appends SOH. It packs the pair into one string of at most 64 bytes (each field
at most 32) and hands it to assemble with its length.

Assemble
~~~~~~~~

The running offset is a one-cycle loop: offset plus the width of the pair. The
pair is rotated into a 96-byte staging window, and one whole word a cycle is
written to the 64 x 256 assembly SRAM, used as a 2 KB ring. Assemble holds
render and flatten while a second full word is pending and while lane egress
owns the port. A message's body starts one word after its header word; once the
body is complete, BodyLength and CheckSum are known, the trailer ``10=NNN<SOH>``
is written after the body and the header ``8=FIX.4.4<SOH>9=N<SOH>`` is written
right-aligned in the header word, which keeps the alignment shift at egress to
a few values.

Lane egress and merge
~~~~~~~~~~~~~~~~~~~~~

A lane shows ``msg_ready`` and the beat count of its first message not yet
started, so the next message of a lane is shown from the first request of the
one before. A discarded message is shown for one cycle with 0 beats, and the
merge counts it and retires its ticket without a request. The merge serves
tickets in order. For the head ticket's lane it
issues one beat request a cycle while it has credit, the last marked with
``req_last``. The lane answers each request a fixed number of cycles later
with one beat on its chain port. The chain is registered once in each half of
the lane row, in the tile nearest the merge, and every lane's path to the merge
has the same latency, so beats of consecutive messages never meet. The output FIFO is as deep as the credit loop
(12 entries or more), so the egress is not idle while a complete message of
another lane waits. Behind a message of the same lane, behind messages of
other lanes that take, together with the last message of the waiting message's
lane, four beats or fewer (two at ``LANES`` 4), and while the merge retires the
tickets of discarded messages (one a cycle), it may be. Every egress output is driven from a flip-flop at its pin.
``m_axis_tready`` drives only the load enable of that stage and the FIFO's read
pointer.

A granted message's reads own the assembly SRAM port. Assembly waits in those
cycles.

Control
~~~~~~~

The AHB-Lite slave runs on ``hclk``. Every access to a register in the ``clk``
domain crosses by a request and acknowledge handshake whose fields are held
until acknowledged, and ``hreadyout`` is low meanwhile. Descriptor and session
writes are collected in four staging registers and committed as one 128-bit
word by a command write.

Requests that meet
------------------

=================================  =================================================================
resource                           outcome
=================================  =================================================================
ingress SRAM port                  the dispatch write wins, flatten's read waits a cycle
assembly SRAM port                 a granted message's reads win, assembly holds
descriptor SRAM port               a descriptor write is accepted only while the lane is disabled and drained, so it never meets a read; BIST owns the port while running
control access to a lane           ERROR while the lane is off, in reset, enabled, not drained or under BIST (descriptor writes and BIST start)
control access in core reset       ERROR for every ``clk``-domain register, a pending access too
two AHB accesses                   AHB-Lite serializes them; the second waits on ``hreadyout``
broadcast descriptor write         reaches every lane that is powered, disabled, drained and not under BIST; ERROR when there is none
=================================  =================================================================

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 60 12

   * - reset
     - domain
     - effect
     - minimum
   * - ``rst_n``
     - ``clk``
     - Dispatch, lanes, merge and the core side of control return to their
       reset state. The power state machine goes to OFF (clamped, region in
       reset, clock stopped). ``s_axis_tready`` and ``m_axis_tvalid`` are low
       from the third rising edge of ``clk`` after assertion.
     - 16 ``clk``
   * - ``hresetn``
     - ``hclk``
     - The AHB slave and the ``hclk`` side of the crossings return to their
       reset state. ``pwr_sw_req`` and the power state are kept.
     - 8 ``hclk``

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. ``hresetn`` is deasserted synchronously to ``hclk`` and used
directly. Each crossing is safe against a reset of either side alone: the other
side drops its half of the handshake and an AHB access in flight ends with
ERROR. While ``rst_n`` is asserted, and until the core side has left reset,
every access to a ``clk``-domain register answers ERROR.

``rst_n`` leaves the lower lanes' descriptor stores as they are. An AHB access
not ended 6 ``hclk`` cycles after ``rst_n`` falls answers ERROR, and one started
16 ``hclk`` cycles after ``rst_n`` rises is served.

``rst_n`` is asserted together with a reset of both stream neighbours, which
discard partial messages and restart at a message boundary. A message cut by
``rst_n`` is not completed on the egress.

Power sequence
--------------

One state machine in the ``clk`` domain, on ``VDD``, owns the clamps, the
region's synchronous reset, its clock enable and dispatch to the upper lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 8 9 9 7 57

   * - state
     - clamps
     - region rst
     - region clk
     - pwr req
     - leaves when
   * - OFF
     - set
     - asserted
     - stopped
     - 0
     - power-up is requested and the synchronized good has been 0 for 12
       consecutive cycles counted from the entry into OFF
   * - REQUEST
     - set
     - asserted
     - stopped
     - 1
     - the synchronized good is 1
   * - HOLD
     - set
     - asserted
     - running
     - 1
     - 16 cycles have passed
   * - RELEASE
     - set
     - released
     - running
     - 1
     - 4 cycles have passed
   * - ON
     - open
     - released
     - running
     - 1
     - power-down is requested
   * - DRAIN
     - open
     - released
     - running
     - 1
     - the upper lanes are idle, no upper ticket is queued or served, no beat
       request to an upper lane is outstanding and no upper beat is in the
       chain, dispatch holds no message for an upper lane (from its first beat
       to its metadata transfer) and no bus register holds an upper transfer.
       DRAIN does not wait for BIST, and power-down stops a test of an upper
       lane.

DRAIN returns to OFF. A synchronized good of 0 returns the machine to OFF from
HOLD, RELEASE, ON and DRAIN, ahead of every other exit. REQUEST waits for a
good of 1 and is not left on a good of 0. A fall of good in ON or DRAIN is a
power fault: the clamps and region reset are set within 8 core cycles of
``pwr_sw_good`` falling at the pin, and ``POWER_FAULTS`` counts the event.
``pwr_sw_req`` is low in OFF, and OFF waits for the synchronized good to have
been low, so an old good level is never taken for a new one.

While the region is clamped, the merge retires upper tickets at the head of its
FIFO without output, treats the upper lanes' ``msg_ready`` as low, issues no
beat request to an upper lane and stops serving an upper message. It counts
the upper tickets queued when the region is clamped and retires them at the
head without output, also after the region is on again. Later orders for the
upper lanes leave intact and in order behind them, and power-up does not wait
for a stalled egress. A cut upper message ends with a beat that has ``tlast``
1, ``tkeep`` 0 and abort 1 only if at least one of its beats has entered the
output FIFO. That beat follows the message's last beat and precedes every beat
of a later message. A cut message with no beat out is dropped like a queued
ticket. A message that dispatch sends to an upper lane in the cycle after a
power fault is one of the fault's losses.

The upper lanes' descriptor copies are lost with power and after BIST, and must
be written again before those lanes are enabled.

``pwr_sw_good`` is captured at its pin by an ``hclk`` register and passed into
``clk`` by a two-flop synchronizer. ``pwr_sw_req`` leaves through a two-flop
``hclk`` synchronizer that ``hresetn`` does not clear.

Floorplan
---------

The block is a 3:2 outline, wider from west to east, whose core held the
synthesized cells of the frozen RTL at 63% utilization. The outline was fixed
at RTL freeze, and the flow gets it directly (``DIE_AREA`` and ``CORE_AREA``),
so that a netlist change can no longer move it.

=====  ======================================  ==========
area   corners (um)                            size (um2)
=====  ======================================  ==========
die    (0, 0) to (296.270, 198.856)            58,915
core   (2.052, 2.160) to (294.246, 196.830)    56,881
=====  ======================================  ==========

The upper half of the core between two strips is the switched region
(``VDD_SW``).

=================  ==================================================================
area               contents
=================  ==================================================================
west strip         dispatch and the ingress pins; at least 20 um, widened (to 45 um
                   at most) until the westernmost column of supply bumps fits in it
east strip         merge, output FIFO and egress pins; 30 um, so that a column of
                   supply bumps lands in it
lower half         lanes 0 to ``LANES/2 - 1``, always-on
region             lanes ``LANES/2`` and up, their bus, request and chain stages
clamp columns      2.16 um wide, just outside the region's west and east edges
=================  ==================================================================

The lanes pair up in ``LANES/2`` tiles across the core, a lower lane below the
mid-line and an upper lane above it. In each tile the descriptor SRAM stands at
the west side with its pins east, and the ingress and assembly SRAMs are
stacked at the east side with their pins west, so that all pins face the
channel between them. The upper macros are mirrored about the mid-line. Macros
stand ten M4 tracks (0.48 um) apart across the mid-line and at least three
tracks apart within a stack, so that their pins and obstructions on M4 keep
their spacing. The mid-line lies on a row boundary that carries the shared
``VSS`` rail, and the rows of the upper half stop 0.54 um short of the region's
edges.

Ingress pins are on M4 over the middle 200 um of the west edge (or all of it
but 5 um at each end), egress pins on M4 within 55 um of the middle of the
east edge, and the control, power, clock and test pins on M5 along the south
edge. Signals are routed on M2 to M7. M8 and M9 carry supplies only.

Supplies
--------

The chip's bumps are 16 um pads on a 50 um pitch for each rail. Supply columns
run from the middle of the east strip westwards, with supply rows 25 um off the
mid-line, and the ``VSS`` bumps sit 25 um off both. A supply bump wholly inside
the region is ``VDD_SW``, one wholly outside it ``VDD``. The flow writes the
feed points (the M9 straps of the bump's net under each pad) for sign-off's
drop analysis.

=====  ===================================  =========  ==========================
layer  straps                               width      pitch
=====  ===================================  =========  ==========================
M1/M2  rails on the cell rows               0.018 um   0.54 um
M5     both nets                            0.12 um    5.4 um
M6     both nets                            0.288 um   5.4 um
M7     both nets                            0.544 um   12.8 um
M8     both nets, alternating               2.0 um     6.25 um a net
M9     five of a net under each pad, one    2.0 um     4 um within a pad column,
       more of each in the strips                      50 um between columns
=====  ===================================  =========  ==========================

M8 and M9 carry most of the drop, because sign-off takes 0.4 ohm a square on
both and every strap is 2 um wide at most (the kit's widest). M8 is filled to
64% with straps, and M9 takes five straps under each 16 um pad, so that the
whole pad feeds the grid and a column carries its current down the core in
parallel. The grid builder drops a strap that comes within a few microns of an
earlier call's strap, so each pad column is one call. The always-on and
switched grids stop short of each other. The ``VSS`` straps of the two are
bridged on M8 and M9 across the gap, so ``VSS`` is one grid. Vias from M6 to
M7 and from M8 to M9 take cut pitches of 0.078 and 0.114 um, which the kit's
via spacing rules need. The kit's technology LEF gives M8, M9 and V8 no
resistance, so the flow's own drop analysis takes them from the kit's
extraction rules. That analysis is a report only: sign-off's ``ir`` check
judges the drop, fed at the bumps' feed points.

Clocking
--------

``clk`` and ``hclk`` enter at the middle of the south edge. Each has one tree,
built by the tree builder from its pin with SLVT buffers (BUFx8 and BUFx12, a
BUFx16f at the root) and estimated on M5. Clock gates with 2 to 64 registers
are swapped from ICGx1 to ICGx5 in SLVT before the tree is built, so that each
drives its registers itself. The registers are reached through nine to eleven
levels, gates included. Cell delay is most of the insertion (318 of 351 ps on
the earliest register of release 1.2), so the cells are chosen for speed rather
than for shorter wires. A trunk placed by hand to one tap in each strip and
lane tile half was tried and reached its taps later than the tree builder's own
upper levels do (``runs/017-clock-trunk.rst``). The region's branch starts at
``u_region_clock_gate``, which is always-on and placed below the mid-line. The region is taken down while the
tree is built and set up again after, because the tree builder keeps new cells
out of a region: in run 011 the region's buffers piled up along its edges and
drove wires of 30 to 70 um to their registers, which broke the clock pin slew
bar and made the worst drop spots of ``VDD_SW`` and ``VSS``. The buffers behind
the region's gate join the switched domain.

=============================  =========================================================
target                         value
=============================  =========================================================
clock pin slew, sign-off       60 ps at the typical corner
slew aim of the tree           60 ps at the slow corner, where the kit's buffers switch
                               1.5 times slower than at the typical one, so about 40 ps
                               at the typical corner and a third of the bar left for the
                               routed wires
clock pin slew kept by repair  80 ps at the slow corner (about 53 ps typical)
leaf                           at most 20 sinks within 30 um, about 10 fF of pins and
                               6 fF of wire, which a BUFx8 drives in 30 ps at the slow
                               corner
clock gates                    a gate with 2 to 64 registers drives them itself as an
                               ICGx5; the clock script stops if a gate drives more than
                               a leaf's sinks. The fourteen wide gates (the ingress
                               skid, the egress output bank and twelve merge FIFO
                               entries) and the region's gate keep ICGx1 and a tree
                               behind them, balanced with the rest
=============================  =========================================================

The SRAM clock pins are held out of the tree builder and hung on the leaf net
of the register tree whose driver is nearest to them, so that the macros are
clocked with their registers. Their read data goes to registers of the same
lane, and their address and write data come from them, so an arrival with the
registers leaves the read paths the whole cycle less the macro's own access
time.

Registers on port paths must be clocked within 30 ps of the mean arrival of
their clock, because the port budgets count from the register nearest to it.
With the region off (``upper_off``) the mean counts the always-on registers
alone, so each mode has its own. The clock script delays a port register that
is more than 10 ps earlier than the later of the two means, after the tree on
estimated wires and again after routing on extracted ones, and reports one that
is more than 30 ps later than the earlier mean.

=========================  ==========================================
margin                     value
=========================  ==========================================
``clk`` period             680 ps
``hclk`` period            1,250 ps
setup uncertainty          20 ps (``clk``), 35 ps (``hclk``)
hold uncertainty           8 ps
on-chip variation          5% on cells and nets, 10% on SRAM cells
hold margin in repair      3 ps, after the tree and on the routed design
=========================  ==========================================

Scan
----

The flow swaps every register for a scan flip-flop after the floorplan and
stitches 40 chains by location after the first global placement. Each chain
keeps to one clock and one supply: the always-on chains come first, then the
switched ones, and the last chain is the ``hclk`` one. A chain holds at most
800 flip-flops. Switched chains leave the region through a clamp on the
always-on side. Clock gates that synthesis inferred open on ``scan_mode``, as
the instantiated ones do. The flip-flops of the power state machine and of the
switch request's synchronizer stay off the chains and hold their value while
``scan_en`` is high, so that shifting leaves the power state and the clamps as
they are. Before shifting, the region is powered up through the control port.
