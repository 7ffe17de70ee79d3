Subotica-OTX interface
======================

This is what is seen at the ports and registers of ``otx_top``. The formats of
messages and descriptors are given in the specification (``doc/spec.rst``).

Ports
-----

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
Port budgets are shares of the period of the port's clock, counted from the
mean clock arrival at the registers.

=====================  =====  =====  =======  ==================================================
port                   dir    width  edge     function
=====================  =====  =====  =======  ==================================================
``clk``                in     1      south    core clock, 1.47 GHz
``rst_n``              in     1      south    core reset, active low, asynchronous
``s_axis_tdata``       in     256    west     ingress data
``s_axis_tkeep``       in     32     west     ingress byte enables
``s_axis_tlast``       in     1      west     last beat of a message
``s_axis_tuser``       in     37     west     session [4:0], MsgSeqNum [36:5], first beat only
``s_axis_tvalid``      in     1      west     ingress beat valid
``s_axis_tready``      out    1      west     ingress beat accepted
``m_axis_tdata``       out    256    east     egress data
``m_axis_tkeep``       out    32     east     egress byte enables
``m_axis_tlast``       out    1      east     last beat of a message
``m_axis_tuser``       out    6      east     session [4:0], abort [5]; held for every beat
``m_axis_tvalid``      out    1      east     egress beat valid
``m_axis_tready``      in     1      east     egress beat accepted
``hclk``               in     1      south    fabric clock, 800 MHz
``hresetn``            in     1      south    fabric reset, active low, deasserted on ``hclk``
``hsel``               in     1      south    AHB select
``haddr``              in     16     south    AHB byte address
``htrans``             in     2      south    AHB transfer type
``hwrite``             in     1      south    AHB write
``hsize``              in     3      south    AHB size, word (2) only
``hburst``             in     3      south    AHB burst, not used
``hprot``              in     4      south    AHB protection, not used
``hwdata``             in     32     south    AHB write data
``hready``             in     1      south    AHB bus ready
``hreadyout``          out    1      south    AHB slave ready
``hrdata``             out    32     south    AHB read data
``hresp``              out    1      south    AHB response, 1 for ERROR
``pwr_sw_req``         out    1      south    request for ``VDD_SW``
``pwr_sw_good``        in     1      south    ``VDD_SW`` is within range
``scan_en``            in     1      south    scan shift enable
``scan_mode``          in     1      south    test mode, opens the region's clock gate
``scan_in``            in     40     south    scan chain inputs
``scan_out``           out    40     south    scan chain outputs
=====================  =====  =====  =======  ==================================================

============================  =========================  ============================
ports                         clock                      input and output delay
============================  =========================  ============================
``s_axis_*``                  ``clk``                    45% of the period
``m_axis_*``                  ``clk``                    65% of the period
AHB, ``pwr_sw_req``,          ``hclk``                   50% of the period
``pwr_sw_good``
``scan_*``                    clock of the chain         50% of the period
``rst_n``                     asynchronous               bounded by one ``clk`` period
============================  =========================  ============================

Ingress
-------

A beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a
rising edge of ``clk``. A message has 1 to 4 beats. All beats but the last
have every ``tkeep`` bit set. The last beat's set bits are contiguous from bit
0. The dispatch skid takes one beat whenever it is empty, so with no lane
eligible (the specification, Dispatch) one beat is taken and held, and
``s_axis_tready`` then stays low until a lane is eligible. The lane is chosen,
and its ticket pushed, when that beat leaves the skid. Nothing is lost or
reordered. ``s_axis_tready`` is also low for one cycle after each message's
last beat, and while the core is in reset. A message of five or more beats is
not supported.

Egress
------

A beat leaves when ``m_axis_tvalid`` and ``m_axis_tready`` are both high. All
beats of a message but the last are full. The last beat's ``tkeep`` bits are
contiguous from bit 0. ``tuser[4:0]`` is the same on every beat of a message,
and abort is set only on the closing beat of a message cut by a power fault.
Messages leave in the order in which their first beats were taken at the
ingress, less discarded messages. Once a message has started, its beats follow
with no idle cycle while ``m_axis_tready`` is high, and the next message follows
with no idle beat when it is complete and comes from another lane. Behind a
message of the same lane, behind messages of other lanes that take, together
with the last message of the next message's lane, four beats or fewer (two at
``LANES`` 4), and behind discarded messages, idle cycles may come first. A message cut by a power fault ends
with a beat that has ``tlast`` 1, ``tkeep`` 0 and abort 1, which may follow
the message's last beat after idle cycles.

Control port
------------

The slave follows AHB-Lite. Only word transfers (``hsize`` 2) to word-aligned
addresses are accepted. Any other transfer, an unmapped address and a write to a
read-only register answer ERROR. Registers marked ``hclk`` answer with no wait
state. Registers marked ``clk`` are reached through a handshake and answer after
a few wait states. While the core is in reset, and until its reset has ended,
they answer ERROR, and so does an access that was waiting when the reset began.

==========  ================  ======  ======  ==========  ==============================================================
address     register          access  domain  reset       fields
==========  ================  ======  ======  ==========  ==============================================================
0x0000      ``ID``            RO      hclk    0x4F545801  identification
0x0004      ``CONFIG``        RO      hclk    --          [3:0] ``LANES``, [15:8] slots a lane (12)
0x0008      ``LANE_ENABLE``   RW      clk     0           [LANES-1:0] lanes open to dispatch
0x000C      ``LANE_STATUS``   RO      clk     --          [7:0] drained (the lane holds no message, enabled or not),
                                                          [15:8] powered and out of reset (for an upper lane, state ON
                                                          or DRAIN), [23:16] under BIST
0x0010      ``POWER_CTRL``    RW      clk     0           [0] upper lanes requested on
0x0014      ``POWER_STATUS``  RO      clk     --          [2:0] state (0 OFF, 1 REQUEST, 2 HOLD, 3 RELEASE, 4 ON, 5 DRAIN), [8] synchronized ``pwr_sw_good``, [9] power request
0x0018      ``POWER_FAULTS``  RW1C    clk     0           [15:0] power faults; a write clears it
0x001C      ``DROP_COUNT``    RW1C    clk     0           [31:0] discarded messages; a write clears it
0x0020      ``ORDER_COUNT``   RW1C    clk     0           [31:0] messages sent, aborted ones included; a write clears it
0x0024      ``BIST_CTRL``     WO      clk     --          [7:0] lanes to test; reads 0
0x0028      ``BIST_STATUS``   RO      clk     0           [7:0] done, [15:8] failed; a lane's bits clear when its test
                                                          starts, and an upper lane's bits read 0 while the region is
                                                          clamped and after power-up
0x0030      ``DESC_DATA0``    RW      hclk    0           descriptor word bits [31:0]
0x0034      ``DESC_DATA1``    RW      hclk    0           bits [63:32]
0x0038      ``DESC_DATA2``    RW      hclk    0           bits [95:64]
0x003C      ``DESC_DATA3``    RW      hclk    0           bits [127:96]
0x0040      ``DESC_CMD``      WO      clk     --          [7:0] word address, [15:8] lanes, [16] broadcast; reads 0
==========  ================  ======  ======  ==========  ==============================================================

``LANES`` is given per lane from bit 0. Bits beyond ``LANES``, fields not named
and the ``LANE_STATUS`` bits of a lane that is off read 0, and are ignored when
written. Any write to a counter clears the whole counter, whatever the data.
``ORDER_COUNT`` counts a message when its last beat leaves. ``DROP_COUNT``
counts a discard when the lane decides it, which after a long group walk can be
thousands of cycles after the message's last beat.
From the 20th ``clk`` cycle after both resets end, every output is defined,
``m_axis_tdata`` bytes outside ``tkeep`` and ``hrdata`` included. ``scan_out``
shows the last flip-flop of each scan chain, which is defined once a chain has
been shifted.

A lane is writable when it is powered and out of reset, disabled in
``LANE_ENABLE``, drained and not under BIST. A write to ``DESC_CMD`` copies the
four staging registers into the addressed word of the descriptor store of each
lane named in [15:8], and answers ERROR, writing nothing, if any named lane is
not writable. With [16] set, [15:8] is ignored and the word goes to every
writable lane; the write answers ERROR if there is none.

A write to ``BIST_CTRL`` starts the march test on the named lanes, and answers
ERROR, starting nothing, if any named lane is not writable. While a lane is
under BIST its stores are overwritten, so its descriptors must be written again
afterwards.

A write to ``POWER_CTRL`` of 1 in OFF records a power-up request, served once
the synchronized good has been 0 for 12 consecutive cycles in OFF. ``POWER_CTRL`` reads the last value written. A
write of 1 starts power-up from OFF, and of 0 starts power-down from ON.
``POWER_CTRL`` is a level: a 0 written in REQUEST, HOLD or RELEASE takes the
machine through ON to DRAIN and OFF, and a 1 written in DRAIN powers the region
up again after OFF. A loss of ``pwr_sw_good`` clears it, so ``pwr_sw_req``
stays low until software writes 1 again. An event in the cycle of a
clearing write is still counted. ``DESC_CMD`` naming no lane and
without broadcast, and ``BIST_CTRL`` of 0, answer OKAY and do nothing. The
``LANE_ENABLE`` bits of upper lanes must be cleared before power-up, also after
a power fault, and set only once their descriptors have been written again in
ON. Dispatch uses an upper lane only in state ON.
