Protocol model
==============

The ordering of messages between dispatch, the lanes and the merge, with
power-down, power-up and an unexpected fall of ``pwr_sw_good``, is checked by
a Murphi model in ``model/murphi/otx_order.m``. It runs in Rumur. The model is
built at the smallest size at which requests meet: lane 0 on ``VDD``, lane 1 on
``VDD_SW``, two sessions and three messages in flight.

Structure
---------

Each unit is a state machine that exchanges the messages below. A message that
arrives in a state that does not expect it fails an assertion.

======================  =========================  ====================================================
message                 from, to                   meaning
======================  =========================  ====================================================
first beat              ingress, dispatch          a message is accepted, its lane is chosen and its
                                                   ticket is pushed in the same step
data, metadata          dispatch, lane             the broadcast bus, one register deep
ticket                  dispatch, merge            lane number in the ticket FIFO
``msg_ready``           lane, merge                the lane's head message is complete, with its beat
                                                   count (0 for a discarded message)
grant                   merge                      the head ticket is taken once its lane shows ready
beat request            merge, lane                at most two outstanding (the credit)
beat                    lane, merge, egress        returned in request order, as the fixed chain
                                                   latency guarantees
lane idle               lane 1, control            copied with an arbitrary delay, through the clamps
upper enable            control, dispatch          dispatch's registered copy of "state is ON"
``pwr_sw_req``          control, controller        two register stages, either may lag
``pwr_sw_good``         controller, control        one register stage, which may lag
======================  =========================  ====================================================

The power state machine has the six states of the specification. HOLD and
RELEASE are left after an arbitrary time. Entering OFF sets the clamps and the
region reset: lane 1 forgets its messages, its outstanding beat requests are
lost and the merge forgets its ``msg_ready``.

The chip's power controller follows the level of ``pwr_sw_req`` at its pin. It
raises ``VDD_SW`` and then ``pwr_sw_good`` while the request is high, and drops
both while it is low. Once in a run it drops ``pwr_sw_good`` while the rail
stays up. The rail then leaves its range only after the core has seen the fall
and the clamps are set, which is how the model reads the integration
requirement on ``pwr_sw_good``.

A scoreboard keeps the accepted messages in order, with their session and
lane. At a power fault, and for a message that dispatch sends to lane 1 on its
stale enable after the fault, the message is marked as one that may be lost.

Checks
------

==================================================  ==================================================
check                                               how
==================================================  ==================================================
per-session order                                   no earlier message of the session is left when a
                                                    message starts at the egress
acceptance order                                    a starting message is the oldest one left
no interleaving, beat count, ``tlast``              each message's beats are contiguous, two of them,
                                                    the last with ``tlast``
no duplication                                      a beat of a message that has left fails
no loss except declared aborts                      a dropped ticket, a lost transfer or an abort beat
                                                    must belong to a message marked at a fault
no message cut by a normal power-down               as above, since only a fault marks messages
no dispatch to a lane that is off                   dispatch may choose lane 1 only in ON or DRAIN, or
                                                    in OFF on its stale enable right after a fault
lane protocol                                       no first beat into an open message, no metadata
                                                    without its data, no beat request to a lane that
                                                    does not show that message
no upper message left in a lane that is off         invariant
clamps open only while ``VDD_SW`` is in range       invariant, which rejects an old good level
no deadlock                                         liveness: from every state, a state with no message
                                                    left and the upper lanes ON can be reached
==================================================  ==================================================

Size and run time
-----------------

The run is started by ``model/murphi/run.sh``. It compiles Rumur's verifier
with ``-O2 -mcx16`` and two threads, runs it with a limit of five minutes, and
writes everything to ``build/model/murphi``. The script passes only when the
model passes and its copy ``otx_order_weak_drain.m``, in which DRAIN no longer
waits for a queued upper ticket, fails on a lost message.

=======================  ==============================================================
item                     value
=======================  ==============================================================
messages in flight       3, with 3 message tags; a dropped message's transfers still
                         on the bus keep their tag, so dispatch may wait for one
sessions, tags           scalarsets, reduced by symmetry
egress beats             2 for a kept message, 0 for a discarded one
bus depth, credits       1 register, 2 outstanding beat requests
power faults             1 in a run
states                   2,648,532 (16,005,974 rules fired)
run time                 about 150 s with two threads (about 35 s for the search, the
                         rest for the liveness proof), 160 MB
weakened drain           fails after 33,494 states in under a second
=======================  ==============================================================

Unused fields are undefined so that the state space stays small. With two
faults in a run the model also passes, with 5,175,344 states in 311 s, which is
over the limit, so the run keeps one.

What it leaves out
------------------

The model has no clock. Every delay is arbitrary, so the bounds of the
specification (8 cycles from the fall of ``pwr_sw_good`` to the clamps, the
16 and 4 cycles of HOLD and RELEASE, the synchronizer latencies and
``LANE_RESP_LATENCY``) are not checked, and rules that rest on them appear as
conditions on observable state. It also leaves out:

- the slot count of the ingress store and the ``slot_free`` margin (a lane
  takes any number of messages);
- the output FIFO and ``m_axis_tready`` (a beat leaves when the merge forwards
  it, and back-pressure appears only as delay);
- message contents, ingress messages of more than one beat and egress
  messages of other lengths;
- ``msg_ready`` as a level (it is one event per message, so the wait after
  ``req_last`` is not checked), and the RTL's showing of a lane's next message
  from the first request of the one before;
- the RTL's retirement of a discarded message's ticket without a grant, from
  its one-cycle showing with 0 beats (the model grants it);
- ``LANE_ENABLE`` changes, BIST, descriptor writes, ``rst_n`` and ``hresetn``;
- more than one fault in a run, and more than three messages in flight.

Rules the model needed
----------------------

The model rests on the rules below, which belong in the Power sequence and
Lane egress and merge sections of the specification. Without any one of rules
1 to 5 the model fails, as the next section shows. Rule 6 sets what counts as
a loss of the fault, and rule 7 is what the model assumes of the chip's power
controller.

1. DRAIN returns to OFF only when the upper lanes are idle, no upper ticket is
   queued or granted, no beat request to an upper lane is outstanding and no
   upper beat is in the chain, dispatch holds no message for an upper lane
   (from the choice at its first beat to its metadata transfer), no bus
   register holds an upper transfer, and dispatch's registered copy of the
   upper dispatch enable is low.
2. OFF is left for REQUEST only when power-up is requested, the synchronized
   good has been 0 for 12 consecutive cycles counted from no earlier than the
   entry into OFF, no upper ticket is queued or granted, no beat request to an
   upper lane is outstanding, and dispatch holds nothing for an upper lane as
   in rule 1. A low ``pwr_sw_req`` reaches the pin within 3 ``hclk`` periods
   (about 6 cycles), and a good raised before that for the old request reaches
   the core within one ``hclk`` period and 2 cycles (about 4 cycles), so 12
   cycles leave a margin. The RTL replaces the conditions on tickets, beat
   requests and dispatch by the merge's retirement of the upper tickets queued
   when the region is clamped, also after the region is on again, and by
   dispatch cutting the rest of an upper message that is under way when the
   region is clamped. The model leaves both out.
3. A synchronized good of 0 returns the machine to OFF from HOLD, RELEASE, ON
   and DRAIN, and takes precedence over every other exit. REQUEST waits for a
   good of 1 and is not left on a good of 0.
4. While the region is clamped, the merge retires upper tickets at the head of
   its FIFO without output, treats the upper lanes' ``msg_ready`` as low and
   forgets a ``msg_ready`` it had seen, issues no beat request to an upper
   lane, and stops serving an upper message.
5. An upper message cut by a power fault ends with the abort beat only if at
   least one of its beats has entered the output FIFO. The abort beat follows
   the last beat of that message that arrives and precedes every beat of a
   later message. A cut message with no beat out is dropped like a queued
   ticket. An upper message whose last beat passed the clamps before they
   were set leaves complete.
6. A message that dispatch sends to an upper lane on its registered enable in
   the cycle after a power fault is one of the fault's losses.
7. The chip's power controller acts on the level of ``pwr_sw_req`` at its pin,
   raises ``pwr_sw_good`` only while that level is high and keeps it low while
   that level is low.

Counterexamples
---------------

Each row is a copy of the model with one rule removed, the check that failed,
and the testbench run that should cover the case. Only the weakened drain is
kept in the repository. The others were made and run the same way.

=========================  =============================================  =============================================
rule removed               counterexample                                 test
=========================  =============================================  =============================================
rule 1, queued ticket      A message goes to lane 1. Its metadata         Power-down requested in the cycles around the
(``weak_drain``)           arrives while control still sees the lane      metadata transfer of an upper message. The
                           idle, dispatch is idle and the ticket waits.   message must leave intact and
                           DRAIN returns to OFF and the merge drops the   ``POWER_FAULTS`` stay 0.
                           ticket: "message lost without a power fault".
rule 1, upper enable       DRAIN is entered and left before dispatch      Power-down requested while orders stream back
                           has seen the disable, and dispatch then        to back with every lane enabled. No order may
                           chooses lane 1, which is off: "dispatch to     be lost.
                           an upper lane that is off".
rule 2, queued or granted  The merge has granted an upper message and     Fault while the merge serves an upper message
ticket                     waits for credit behind lower beats. A fault   with ``m_axis_tready`` low, then an immediate
                           and a quick power-up follow, and the merge     power-up and more upper orders. The egress
                           sends the old request to the fresh lane:       must show the abort or nothing for the cut
                           "beat request to an empty lane".               message and every later order correct.
rule 2, dispatch busy      A fault falls between the data beat and the    Fault while ``s_axis_tvalid`` is low in the
                           metadata transfer of an upper message. The     middle of a message for an upper lane, with
                           region is powered again and the metadata       power-up requested at once.
                           reaches lane 1 out of reset: "metadata
                           without its data".
rule 2, the wait           A fault in HOLD, a quick return to REQUEST,    Testbench power controller that raises good
(the specification's own   and a good raised for the old request is       again for the old request after a fault in
condition only)            taken. The controller then sees the old low    HOLD, with power-up requested again at once.
                           request and switches the rail off while the    The clamps must not open until a good that
                           clamps open: "clamps open only while VDD_SW    follows the new request.
                           is in range" fails.
rule 3, precedence         Good falls in RELEASE and the timer opens the  ``pwr_sw_good`` falling in the last cycle of
                           clamps after the rail has gone.                HOLD and of RELEASE.
rule 4, ``msg_ready``      Lane 1 shows ready and its ticket waits        Fault while an upper lane shows a complete
                           behind a lower one. After a fault and a        message and a lower message is ahead of it,
                           power-up, the merge takes the old ready for    then power-up and new upper orders.
                           a new message: "msg_ready belongs to another
                           message".
rule 5, lone abort         A fault between the grant and the first beat   Same fault timing. The egress must show no
                           of an upper message gives an abort beat for    abort beat without data ahead of it.
                           a message that never started.
=========================  =============================================  =============================================
