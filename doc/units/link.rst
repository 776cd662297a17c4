.. ============================================================================
.. link.rst  Forward and return link units, link_tx and link_rx
.. ============================================================================

=======================================
Link Units: ``link_tx`` and ``link_rx``
=======================================

1. Design
=========

``link_tx`` turns frames from the ring manager and register responses into the
forward link's word stream, one 64-bit word per ``link_clk`` cycle, in the
format of the specification, section 5. It numbers the sequenced frames, keeps
each one in a 512-frame replay buffer until the bridge acknowledges it, and
retrains and replays when the bridge asks for it or the return link falls
silent. ``link_rx`` finds the 96-bit return messages in the nibble stream of
``return_clk``, checks their CRC-16 and delivers the good ones in ``link_clk``.

A frame passes through ``link_tx`` in four steps. It is taken from the frame
or response port and numbered, its 512-bit payload enters a CRC-32 engine that
takes 128 bits a cycle, and the payload waits in a frame queue until the CRC is
known. At each frame boundary the output stage sends the head of the queue, or
an idle or training frame when the queue has no finished frame. Payload words
leave the output register one a cycle and are written back, SECDED coded, into
the replay buffer at the frame's slot.

The replay buffer holds 512 frames of eight 72-bit codewords in 16 EBR,
organized as 2,048 entries of two codewords, and the type and lane of each
frame in a side EBR. A replayed frame is read one codeword a cycle, corrected,
and sent through the same CRC engine and frame queue as a new frame, so its
CRC covers exactly the payload that is sent.

Both memories are DP16KD blocks instantiated through ``ebr_outreg`` with the
read output register enabled, because Yosys maps inferred block RAM without
it and the 4.26 ns clock to output of an unregistered block leaves no time
for routing at 200 MHz. A read returns two cycles after its address.

2. Ports
========

2.1 ``link_tx``
---------------

All ports of ``link_tx`` are in ``link_clk``. They are listed in the following
table.

=============== ===== ====== ====================================================
Port            Width Dir    Meaning
=============== ===== ====== ====================================================
``clk``         1     in     ``link_clk``, 150 MHz
``rst``         1     in     reset, asserted asynchronously
``frm_valid``   1     in     frame offered by the ring manager
``frm_ready``   1     out    frame taken when both are high
``frm_type``    3     in     1 envelope, 2 event
``frm_lane``    4     in     lane of an envelope; ignored for events
``frm_payload`` 512   in     envelope or event payload, byte k at [8k+7:8k]
``rsp_valid``   1     in     register response offered
``rsp_ready``   1     out    response taken when both are high
``rsp_payload`` 96    in     payload bytes 0 to 11 of a register-response frame
``ack_valid``   1     in     acknowledgement pulse from ``link_rx``
``ack_seq``     16    in     last frame number the bridge received in order
``retrain_req`` 1     in     retrain request pulse from ``link_rx``
``msg_ok``      1     in     pulse per good return message
``cfg_valid``   1     in     configuration write, from ``cfg_bridge``
``cfg_addr``    16    in     byte address
``cfg_data``    32    in     write data
``word``        64    out    forward link word, to ``link_tx_io``
``link_up``     1     out    level, high in normal operation
``stat``        12    out    statistics pulses, section 8
=============== ===== ====== ====================================================

2.2 ``link_rx``
---------------

``link_rx`` has ports in two clocks, listed in the following table.

=============== ========== ===== ====== =============================================
Port            Clock      Width Dir    Meaning
=============== ========== ===== ====== =============================================
``return_clk``  \-         1     in     bridge return clock, 150 MHz
``return_rst``  return_clk 1     in     reset of the return side
``nibble``      return_clk 4     in     four return bits a cycle from ``link_rx_io``
``link_clk``    \-         1     in     150 MHz
``link_rst``    link_clk   1     in     reset of the dispatch side
``ack_valid``   link_clk   1     out    acknowledge message
``ack_seq``     link_clk   16    out    body bits [31:16]
``retrain_req`` link_clk   1     out    retrain request message
``rdpos_valid`` link_clk   1     out    reader position message
``rdpos_lane``  link_clk   4     out    body bits [11:8]
``rdpos_count`` link_clk   32    out    body bits [63:32]
``msg_ok``      link_clk   1     out    pulse per good message of a known type
``rreq_valid``  link_clk   1     out    register request held for ``regs``
``rreq_ready``  link_clk   1     in     request taken when both are high
``rreq_write``  link_clk   1     out    1 write, 0 read
``rreq_tag``    link_clk   8     out    body bits [15:8]
``rreq_addr``   link_clk   16    out    body bits [31:16]
``rreq_data``   link_clk   32    out    body bits [63:32] of a write, 0 for a read
``stat_return`` return_clk 4     out    statistics pulses, section 8
``stat_link``   link_clk   6     out    statistics pulses, section 8
=============== ========== ===== ====== =============================================

Every output pulse lasts one ``link_clk`` cycle. At most one message is
delivered per cycle.

3. Registers
============

The link registers sit in the block 0x0800 to 0x08FF and arrive on the
configuration bus. They are write-only here; reads are served from the shadow
in ``regs``. They are listed in the following table.

======= ===================== ===== ======= ===========================================
Address Name                  Bits  Reset   Meaning
======= ===================== ===== ======= ===========================================
0x0800  ``LINK_TRAIN_FRAMES`` 15:0  128     minimum training frames per retraining
0x0801  ``LINK_SILENCE``      15:0  1,500   silence timeout in ``link_clk`` cycles
0x0802  ``LINK_CONTROL``      0     0       write 1 to start a retraining
======= ===================== ===== ======= ===========================================

A training length below 2 acts as 2, because the replay buffer writes of the
last frames sent before training must land before the replay reads them.

4. Normal Operation
===================

4.1 Intake and numbering
------------------------

The ports take at most one frame or response a cycle. A frame goes ahead of
a response offered in the same cycle, and a response is taken in a cycle in
which the ports are ready and no frame is offered. Once a response has been
offered for ``RESPONSE_WAIT`` cycles (384, 2.56 us, section 4.6), counted from
the first cycle of ``rsp_valid``, it goes ahead of a frame instead, and
``frm_ready`` stays low until the response is taken. ``frm_ready`` and
``rsp_ready`` are driven from registers and depend only on the other port's
valid: ``rsp_ready`` is low while a frame is offered and the response has not
waited out ``RESPONSE_WAIT``, and ``frm_ready`` is low while a response that
has waited it out is offered. The ports are ready in a cycle only if all of
the following held in the previous cycle:

- the link was in normal operation and no retraining started,
- fewer than 511 frames were unacknowledged,
- at most two frames were waiting in the frame queue,
- the replay reader was idle,
- the last chunk of the previous frame was entering the CRC engine or had
  entered it, and no frame was taken,
- no acknowledgement was waiting for its window test.

The last condition keeps intake out of the cycle in which an acknowledgement
is applied or rejected. A new frame can therefore be taken at most every four
cycles, and the window reaches exactly 512 unacknowledged frames.

The taken frame receives the next frame number, which starts at 0 after reset
and wraps at 2^16. The header carries type {5'd0, ``frm_type``} or 3 for a
response, and the lane only for an envelope (``frm_type`` = 1). A response
fills payload bytes 0 to 11 and the other bytes are zero.

4.2 CRC
-------

The engine starts every frame from a zero register and takes the four
128-bit payload chunks in order, one a cycle. The header's share is an affine
function of the header bits, precomputed for the frame preset of all ones, and
is added with the last chunk. A chunk is registered, its 128-input sums are
split at 32-bit quarters with a register between, and the CRC register adds
the four quarter sums to its own advanced value in one flat sum. The header's
share and the flag repair of section 5.3 are registered beside the last
chunk's quarter sums and are zero beside the others, so the final CRC is
formed in the same cycle as the last state update. Idle and training frames
do not use the engine. Their CRC is a constant for the type and restart flag
plus a linear function of the 16-bit number, computed at the output.

4.3 Frame queue and output
--------------------------

Payload chunks wait in a 16-entry queue in distributed RAM and a descriptor
(CRC, number, type, lane, replay mark, flag repair) in a 4-entry queue. The
output stage counts phases 0 to 8. At phase 0 it sends the head descriptor as
the header if one was present in the previous cycle, and otherwise a filler
frame. Phases 1 to 8 carry payload words 1 to 8.

The filler is an idle frame in normal operation and a training frame in
training, in replay, and while replayed frames are still queued. An idle frame
carries the number of the next sequenced frame to be sent, which is the
bridge's expected number in normal operation.

4.4 Latency
-----------

A frame taken in cycle t on an idle link reaches the pins as listed in the
following table. The later figure applies when the frame just misses a frame
boundary. The pin figures follow from ``link_tx_io``, which registers
``word`` once, and from its ODDRX2F gearboxes, which send a word during the
second cycle after they take it.

=========================================== ======== ========
Event                                       Earliest Latest
=========================================== ======== ========
Last chunk sums registered                  t+5      t+5
Header registered as the queue head         t+6      t+6
Header on ``word``                          t+7      t+15
Header at the gearbox inputs                t+8      t+16
First header bit at the pins                t+10     t+18
End of the last payload bit at the pins     t+19     t+27
=========================================== ======== ========

The chunk register and the four chunk sums take five cycles, and the head and
output registers one each, so the header leaves ``link_tx`` 46.7 ns after
intake at best. From the header on ``word`` to the end of the last bit takes
twelve cycles (80 ns). A descriptor that enters the empty queue is registered
as the head straight from the CRC stage, the filler header is registered every
cycle, and the word selects are decoded a cycle ahead, so the output stage
reads only flip-flops. The phase wait is the frame in progress of the latency
budget. Back-to-back frames follow each other on the link without gaps.

4.5 Acknowledgements
--------------------

An acknowledgement of number a is valid when d = a + 1 - base (mod 2^16) is
at most the number of unacknowledged frames, where base is the oldest
unacknowledged number. A valid acknowledgement frees d frames, d = 0 included.
An invalid one is counted and ignored. Acknowledgements pass a three-stage
pipeline, and one that arrives while the previous one is still in it is
dropped, which is harmless because the bridge repeats its latest
acknowledgement.

5. Retraining and Replay
========================

5.1 Triggers
------------

Retraining starts, outside training, on any of the following:

- a ``retrain_req`` pulse,
- ``LINK_SILENCE`` cycles without ``msg_ok`` (default 10 us),
- a write of 1 to ``LINK_CONTROL`` bit 0.

Requests and timeouts during training are ignored. The silence counter is
held at zero during training. After reset the link starts in training.

5.2 Training
------------

``link_up`` and the ready ports drop in the cycle after the trigger. First
frames already numbered are sent, then training frames follow. Training ends
once at least ``LINK_TRAIN_FRAMES`` training frames have been sent and a valid
acknowledgement has arrived after the trigger. If no frame is then
unacknowledged, normal operation resumes; otherwise replay starts at the
oldest unacknowledged number.

From reset until the first valid acknowledgement, training frames carry the
restart flag in header bit 12, and their CRC covers it. The bridge restarts
its frame numbering at 0 and its lane counts when it sees the flag (the
specification, section 9). Training frames after a retrain trigger later on
carry no flag.

5.3 Replay
----------

The replay reader reads one frame every nine cycles, from the oldest
unacknowledged number up to the newest numbered frame, as long as the frame
queue has room for it with up to four frames reserved. Its comparison with the
newest number is registered, so it neither starts a frame nor ends the replay
in the cycle after the pointer moved. The room test is also a cycle old, which
is safe because only a start adds to the reservation and no start follows
another within nine cycles. Four frames keep the reader ahead of the output
through the block output register and an acknowledgement that holds a start
back, so a replay sends no filler between its frames. An acknowledgement
during replay frees frames as usual and moves the reader past any frame it
frees. Replayed frames go through the CRC engine and the queue, and every
frame sent is written back, so a replay also scrubs the words it corrected.
When the reader reaches the newest frame, the link returns to normal operation
and new frames queue behind the replayed ones. A retrain trigger during replay
stops the reader after its current frame and starts training again.

A single-bit error in a replayed word is corrected and counted. A double-bit
error is counted and the frame is sent as read. For an envelope or event frame
bit 7 of the flags byte (payload bit 15) is then set if it was clear, and the
CRC is corrected for that bit, so the frame passes the bridge's check.

5.4 Training length
-------------------

A lossless replay at full load into one lane is bounded by the lane quota.
With the default quota of 1,024 buffer words and 11.7 M envelopes/s arriving,
the lane fills in 87.5 us, and nothing leaves it from the loss of the link
until the replay ends. The outage is the detection time, the training and the
replay.

========================== ========== ===================================================
Part                       Time       Origin
========================== ========== ===================================================
Detection, worst case      10.0 us    silence timeout; a retrain request takes under 1 us
Training, 128 frames       7.7 us     the acknowledgement arrives within 5.2 us (32
                                      messages of 160 ns), inside the training time
Replay, 512 frames         30.7 us    60 ns a frame
Pipeline and margins       0.5 us
Total                      48.9 us
========================== ========== ===================================================

The total stays under the 55 us that the buffer budget allows for retraining
and replay. The training length may be raised to 229 frames before the total
reaches 55 us.

4.6 Response wait
-----------------

Frames go first because live envelopes have a latency bound and register
responses have none. A response still has to be answered before the bridge
repeats its request after 4 us (the specification, section 6), and the ring
manager can offer a frame at every intake for as long as an overload lasts,
for example two first copies on every channel. ``RESPONSE_WAIT`` bounds the
wait and is derived from that 4 us. The round trip of a request other than
the wait is listed in the following table, for a read of a statistics
counter, the slowest access of ``regs`` in normal operation.

=============================================== ========
Part                                            Time
=============================================== ========
Request message on the return pairs             160 ns
``link_rx`` to its ``link_clk`` outputs (6.3)   73 ns
Request crossing into ``sys_clk``               40 ns
``regs`` intake and counter read, 12 cycles     96 ns
Response crossing into ``link_clk``             28 ns
Intake gate after the wait, two frame times     120 ns
Two frames queued ahead, CRC, own frame to the  300 ns
last bit at the pins (4.4)
Total                                           817 ns
=============================================== ========

The wait may therefore be up to 3.18 us (477 cycles) before the bridge
repeats. ``RESPONSE_WAIT`` = 384 cycles (2.56 us) leaves 0.62 us of margin,
and the answer reaches the bridge within 3.38 us. A repeat that does happen,
for example after a retraining, is answered from the remembered response of
``regs`` and costs nothing else.

A response taken at the end of its wait delays the frame offered in that
cycle by one frame time (60 ns). A response taken while no frame is
offered, for example in the clocks between two offers of ``ring_manager``,
still takes the next link frame ahead of the frames offered after it.
Specification section 10.3 counts one response ahead of a live envelope for
either case. The wait is counted while the link retrains as well, so a
response that has waited it out before the link resumes is the first frame
taken after it.

6. Return Link Receive
======================

6.1 Search and lock
-------------------

Nibbles enter a 96-bit window with the newest at the top, so the window holds
message bits [95:0] once a message is complete. In every cycle the window is
a candidate: sync word 0xD5C3 in bits [15:0] and a CRC-16/CCITT-FALSE of bits
[79:16] equal to bits [95:80], with bit 80 as CRC bit 0.

While unlocked, the first good candidate at any nibble position locks the
framing and is not delivered, because a false sync inside a body passes the
CRC once in 65,536 tries. While locked, only the position 24 cycles after the
previous message is checked. A good message is delivered, a good sync with a
bad CRC is counted as a CRC error, and a bad sync drops the lock. After a slip
the link therefore loses at most two messages besides the damaged one.

After a return reset the message whose first nibble is on ``nibble`` in the
first cycle after the reset reaches the check 28 cycles after the reset ends.
That one position is checked as if it were locked, so a good message there is
delivered and gains the lock. Hunting runs alongside, and
the position is dropped once it has passed or another candidate has gained
the lock. A bridge that is not aligned with the reset is therefore found as
before.

6.2 Dispatch
------------

Delivered bodies cross to ``link_clk`` through an 8-entry ``async_fifo``, are
registered, and are decoded by bits [3:0]. Types 0 to 5 produce ``msg_ok`` and
their outputs of the specification, section 6. Other types are counted and
discarded without ``msg_ok``. Unused body bits are ignored. A register request
is held in the ``rreq`` register until ``regs`` takes it; a request that
arrives while one is held is dropped and counted, and the bridge retries it
with the same tag.

6.3 Latency
-----------

A message is delivered five ``return_clk`` cycles after its last nibble is on
``nibble``. It appears on the ``link_clk`` outputs five to six ``link_clk``
cycles later, of which three are the FIFO's pointer synchronization.

7. Resets
=========

A reset of ``link_clk`` alone returns ``link_tx`` to training with frame number
0, an empty replay buffer and the default registers, and clears the dispatch
side of ``link_rx``. The training frames then carry the restart flag until the
first acknowledgement, and the bridge restarts its expected number at 0 and
its lane counts. A reset of ``return_clk`` alone drops the lock. A message
that starts in the first cycle after the reset is delivered (section 6.1), and
otherwise the lock is regained within two messages.

Both sides of the FIFO between the clocks are reset by either reset, through
a two-flop synchronizer in each clock. Each side is held at once and released
two cycles of its own clock after both resets end, so a reset of one side
alone leaves no stale entry. A message that is delivered while the write side
is held is dropped and counted as a full crossing FIFO.

8. Statistics
=============

The pulse vector of ``link_tx`` is listed in the following table.

=== =================================================================
Bit Event
=== =================================================================
0   envelope frame sent for the first time
1   event frame sent for the first time
2   register-response frame sent for the first time
3   idle frame sent
4   training frame sent
5   frame replayed
6   retraining started by a retrain request
7   retraining started by the silence timeout
8   retraining started by ``LINK_CONTROL``
9   replayed word corrected
10  replayed word uncorrectable
11  acknowledgement outside the window
=== =================================================================

The pulse vectors of ``link_rx`` are listed in the following table.

=========== === =============================================================
Vector      Bit Event
=========== === =============================================================
stat_return 0   good message delivered
stat_return 1   CRC error at a locked position
stat_return 2   lock lost
stat_return 3   message dropped, crossing FIFO full
stat_link   0   acknowledge message
stat_link   1   reader position message
stat_link   2   register request passed to ``regs``
stat_link   3   retrain request message
stat_link   4   message of unknown type
stat_link   5   register request dropped, previous one still held
=========== === =============================================================

9. Decisions
============

The specification leaves the following points open, and the units decide
them as stated:

- Idle and training frames carry the number of the next sequenced frame to be
  *sent*, not the next to be assigned, because numbered frames may still be in
  the CRC engine.
- Fillers during replay are training frames, so a replay from an older
  acknowledgement never shows the bridge an idle frame with a number below
  its own. The bridge must ignore training frames when it is not retraining.
- An acknowledgement with no new frames (d = 0) counts as the acknowledgement
  that ends training.
- The replay buffer applies the envelope buffer's rule for uncorrectable
  words, section 5.3.
- The framing lock of section 6.1, including the message that gains lock not
  being delivered, except at the one position known after a return reset.
- ``link_rx`` resets its own crossing from both resets, so it does not rely
  on the core resetting both of its sides together.
- A register request that meets a held request is dropped.
- A frame goes ahead of a register response offered with it, and a response
  goes first only after ``RESPONSE_WAIT`` cycles, section 4.6.
- The side memory for type and lane is a 17th EBR, because the 16 EBR of the
  replay buffer are full with codewords.
- The restart flag ends with the first acknowledgement that passes the window
  check after reset, the empty one (d = 0) included.
- The filler header is registered a cycle ahead, so a change of mode or of
  the restart flag can reach the fillers one frame late.
