.. ============================================================================
.. ring_manager.rst  Lane queues, quotas, events and frame scheduling
.. ============================================================================

=======================
ring_manager Datasheet
=======================

1. Design
=========

``ring_manager`` owns the envelope pool in ``link_clk``. It keeps the free
list of the 2,048 pool words, sixteen lane queues, the per-lane host ring
state, the pending events, and the scheduler that turns queued words into
frames for ``link_tx``.

Each lane keeps its data words as a linked list and its events as a queue of
event indexes. A pool word links to the next word of its lane through
``pool_link`` (2,048 entries). A link entry holds the next word (11 bits),
its 6-bit enqueue stamp, its 6-bit epoch, which is the number of events
that had entered the lane when the word was queued, and its class bit (1
for a reissued envelope). Each lane counts the
events that have entered it (``event_write``) and those it has sent or
discarded (``event_read``), and holds the indexes in between in its own
32-entry LUT RAM. The head of a lane is its first data word when that
word's epoch equals ``event_read``, and otherwise the event at
``event_read``. The order of data and events in a lane is therefore the
order of their descriptors, an event enters all the lanes of its mask in one
clock, and an event frame leaves all its lanes in one clock.

The free list is a 2,048 x 11 circular list in block RAM. After reset the
addresses come from a counter (0 to 2,047), so the list needs no fill. Freed
words are pushed on the list, and the head of the list is offered to the
write side through ``free_valid``, ``free_ready`` and ``free_addr``.

The scheduler looks at all sixteen lanes at once, so the occupancy, the
head epochs, the event counts, the head ages, the host room credits and the
backlog flags are kept in registers. Everything that is read for one lane
at a time is kept in LUT RAM: the list tails and heads, the enqueued and
sent data word counts, whose difference is the lane's queue length, the
frames sent, the low bits of the reader position, the quota and the ring
size. The dropped counts are registers, so an event frame carries the counts
of all its lanes at once. The frame payload is not registered here. It is
the buffer's read word with the filled-in fields laid over it.

A head can be written twice in one clock, by a new head in an empty lane
and by a successor in another lane. The heads are therefore held in two LUT
RAM copies, one per writer, and a flag per lane records which copy holds
the lane's head. The flag is registered with the lane when a frame is
proposed, so the commit reads the copy without a selection by lane. No
head is written between a lane's proposal and its commit. The enqueue and
the start of a lane reset never read a tail in the same clock and share one
read port of the tails. The successor check has its own.

All block RAMs are instantiated through ``ebr_outreg`` with the output
register enabled, so every read returns two clocks after its request and no
logic follows the 4.26 ns output of an unregistered block. The memories are
listed in the following table.

================= =========== ========= =================================================
Memory            Size        Blocks    Contents
================= =========== ========= =================================================
``pool_link``     2,048 x 24  3 DP16KD  next word, its stamp, epoch and class bit, per pool word
free list         2,048 x 11  2 DP16KD  free word addresses
event queues      16 x 32 x 5 LUT RAM   event indexes of each lane in placement order
tails             16 x 11     LUT RAM   last data word per lane
heads             2 x 16 x 11 LUT RAM   first data word per lane, one copy per writer
ring size         16 x 5      LUT RAM   log2 of the slot count, with a written flag per lane
reset credit      16 x 7      LUT RAM   credit that a lane reset gives, written with the size
``enq_count``     16 x 12     LUT RAM   data words queued per lane, running count
``deq_count``     16 x 12     LUT RAM   data words sent per lane, running count (two copies)
``sent_count``    16 x 32     LUT RAM   frames sent per lane, less the unfolded ones
``reader``        16 x 21     LUT RAM   low bits of the last valid reader position
``dropped``       16 x 16     registers dropped envelopes per lane
quota             16 x 11     LUT RAM   written quotas, with a written flag per lane
event table       32 x 21     LUT RAM   word, lanes left, free index list
handed-out queue  64 x 11     LUT RAM   free addresses handed out and not yet returned
================= =========== ========= =================================================

The free list needs its own two blocks, because the link memory's two ports
are taken by the enqueue write and the dequeue read. The three link blocks
hold 27 bits of every word in 2,048 x 9 mode, so the class bit needs no
further block.

2. Ports
========

All ports are in ``link_clk``. They are listed in the following table.

====================== ===== === ================================================================
Port                   Width Dir Meaning
====================== ===== === ================================================================
``link_clk``           1     in  150 MHz
``link_rst``           1     in  reset, active high
``reclaim``            1     in  level, high while the pool crossings are held in reset (6.11)
``desc_valid``         1     in  descriptor from ``envelope_buffer``
``desc_ready``         1     out descriptor taken
``desc_addr``          11    in  word address
``desc_lane``          4     in  lane of a data envelope
``desc_class``         2     in  0 data, 1 reissued data, 2 or 3 event
``desc_mask``          16    in  lanes of an event
``desc_channel``       2     in  channel, used for the statistics only
``free_valid``         1     out free word address offered
``free_ready``         1     in  address taken by the free address FIFO
``free_addr``          11    out free word address
``rd_en``              8     out read a pool word, one copy per codeword
``rd_addr``            88    out word address, one 11-bit copy per codeword
``rd_data``            512   in  corrected envelope, five clocks after ``rd_en``
``rd_corrected``       1     in  single-bit error corrected, six clocks after ``rd_en``
``rd_uncorrectable``   1     in  double-bit error, six clocks after ``rd_en``
``rdpos_valid``        1     in  reader position from ``link_rx``, no ready
``rdpos_lane``         4     in  lane
``rdpos_count``        32    in  slots consumed, running count
``frm_valid``          1     out frame offered to ``link_tx``
``frm_ready``          1     in  frame taken
``frm_type``           3     out 1 envelope, 2 event
``frm_lane``           4     out lane of an envelope frame, 0 for an event frame
``frm_payload``        512   out payload, fields filled in (section 6.6), not registered
``tok_return``         1     out reissue credit returned, one-clock pulse per credit
``link_quiet``         1     out live load below the quiet level (section 6.4)
``cfg_valid``          1     in  configuration write
``cfg_addr``           16    in  register address
``cfg_data``           32    in  register data
``status_pool``        32    out pool counts (section 3)
``status_lanes``       32    out lane flags (section 3)
``stat``               15    out statistics pulses (section 4)
====================== ===== === ================================================================

Bit ``g`` of ``rd_en`` and bits ``11g`` to ``11g + 10`` of ``rd_addr``
drive the eight pool blocks of codeword ``g`` in ``envelope_buffer``. The
eight copies are identical registers, so no register drives more than eight
blocks. Each copy's process carries a ``keep`` attribute, because the
``opt_merge`` pass of Yosys joins identical flip-flops otherwise. The
address copies are loaded in every clock and hold the word address only
while ``rd_en`` is high, because an address enable would reach all 88
registers.

``frm_payload`` is ``rd_data`` with the filled-in fields multiplexed in
from registers. The path from the buffer's output register to ``link_tx``
therefore passes one LUT here, and ``link_tx`` registers the payload as it
takes the frame.

3. Registers
============

The unit decodes writes in block 0x0700. Each address is one 32-bit
register. The registers are listed in the following table.

=============== ====== ======= ==================================================================
Address         Bits   Reset   Meaning
=============== ====== ======= ==================================================================
0x0700 + lane   4:0    1       ring size as log2 of the slot count, 1 to 20; smaller values
                               are taken as 1 and larger as 20
0x0710 + lane   10:0   1,024   quota: data words the lane may hold while it has host room
0x0720          15:0   0       lane reset, one bit per lane, self-clearing (section 6.9)
0x0721          7:0    16      event wait limit: data frames an event may wait (section 6.4)
=============== ====== ======= ==================================================================

The status words are levels on ``status_pool`` and ``status_lanes``, for
``regs`` to present as read-only registers at 0x0730 and 0x0731. They are
listed in the following table.

================ ======= =====================================================
Word             Bits    Meaning
================ ======= =====================================================
``status_pool``  11:0    words on the free list, including the offered one, two
                         clocks late for a push
``status_pool``  23:12   data words held (queued or being sent)
``status_pool``  29:24   events held (section 6.3)
``status_lanes`` 15:0    lanes without host room
``status_lanes`` 31:16   backlogged lanes
================ ======= =====================================================

The reset ring size of two slots is safe for any host ring. Software writes
the real size while the lane is idle and then resets the lane.

4. Statistics
=============

``stat`` carries one-clock pulses, listed in the following table.

=== ===============================================================
Bit Event
=== ===============================================================
0   data envelope of channel 0 queued
1   data envelope of channel 1 queued
2   data envelope of channel 2 queued
3   data envelope dropped, lane over its quota (lane has room)
4   data envelope dropped, lane over 32 words without host room
5   data envelope dropped, pool data limit reached
6   event queued
7   event dropped, event reserve full, empty mask or no lane takes it
8   a lane became backlogged
9   envelope frame taken by ``link_tx``
10  event frame taken by ``link_tx``
11  data word discarded by a lane reset
12  frame taken whose read had a corrected error
13  frame taken whose read had an uncorrectable error
14  reissue credit returned
=== ===============================================================

5. Latency
==========

The path of a live envelope through an idle unit is listed in the following
table. Clock 0 is the clock in which ``desc_valid`` first shows its
descriptor, and each step takes effect on the edge that ends its clock.

===== ====================================================================
Clock Step
===== ====================================================================
0     descriptor taken, speculative read of its word registered
1     ``rd_en`` high, lane count and limit read
2     accept or drop decided
3     word queued, and its frame decided (idle path)
4     frame started: dequeue, counts
5     sent count read
6     ``rd_data`` valid, sequence word written, filled-in fields registered
7     ``frm_valid`` high with the filled-in payload
===== ====================================================================

The idle path applies when no other lane that is neither backlogged nor
parked is eligible (a promoted parked lane counts, 6.4), no event is
overdue, no frame is being prepared, and a live word (class 0) enters an
empty lane with host room that no reader position is being applied to. A reissued word never takes it (6.4). The
speculative read is made whenever a data descriptor is taken while no frame
is being read or offered, and is used if its word is sent on the idle path.
Otherwise the frame starts its own read two clocks after the decision, and
``frm_valid`` follows eight clocks after the decision. The speculative read
waits for the take of an offered frame, so a frame on the idle path is
offered eight clocks after the previous take at the earliest, whatever its
lane. With a consumer that takes every frame in its first clock, a lane fed
one envelope every eight clocks is therefore sent on the idle path at that
rate.

On the normal path a frame is proposed from the registered winner or event
choice in one clock and committed in the next. A frame committed while no
frame is offered starts its read on the commit, and ``frm_valid`` rises
seven clocks after the commit. While a data frame is offered, the next frame
is proposed in the clock after ``frm_valid`` rises and committed in the
clock after that, and its read starts in the clock of the take, because the
offered payload is the read port's data. A frame whose offer rises in clock
``V`` and is taken in clock ``T`` is therefore followed by an offer in clock
``V + 9`` or ``T + 7``, whichever is later. Offers on the normal path are
at least nine clocks apart, the rate of the link, and a frame that ``link_tx`` takes in its first
clock leaves the frame queue of ``link_tx`` empty.

Under load the link therefore sends data frames back to back only while
each frame is offered before its link frame boundary. The first frame of a
burst is offered 0 to 8 clocks ahead of its boundary, depending on the phase
of the link, and every clock lost later in the burst is taken from that
slack. A clock lost to an acknowledgement in ``link_tx``, a reader position
or a failed proposal costs no link frame while slack is left, and otherwise
delays the rest of the burst by one link frame (60 ns). The offered payload
is not registered here to read a frame ahead, because that would add 512
registers behind the capture enable, which is already among the longest
paths of the unit. The latency bound of specification section 10.2 adds a
link frame for each clock lost beyond the slack.

The offer of an event frame holds the next proposal until its take, so the
frame that follows an event is proposed in the clock after the take and
offered nine clocks after it.

A single lane sends at most one frame every nine clocks, because its next
head is a data head five clocks after a start and the contest, the winner,
the proposal and the commit take four more. Data descriptors for the lane do
not slow it while it holds two or more words. Such a lane is committed with
a descriptor in hand, and the descriptor's check waits only in the commit
clock and the clock after it (sections 6.2 and 6.4). A lane that holds one
word and has a descriptor in hand is committed within three clocks after
the descriptor is queued, and then holds two words. A lane fed at or above the
link's rate therefore sends one frame every nine clocks (16.67 M frames/s),
and a slower load is sent as it arrives.

The rate was measured in a bench of both pool units with an always-ready
link, with 450 envelopes fed to lane 0 from the three ports (pool run
record, section 20). The mean spacing of the takes, over the middle 250
frames, is listed in the following table.

======================== ======================
Offered to lane 0        Mean spacing of takes
======================== ======================
35.2 M envelopes/s       9.00 clocks
17.6 M envelopes/s       9.00 clocks
16.5 M envelopes/s       9.06 clocks
15.6 M envelopes/s       9.60 clocks
14.1 M envelopes/s       10.66 clocks
======================== ======================

Measured in a bench of both pool units with an always-ready link, every
one of 200 spaced-out envelopes was offered seven clocks after its
descriptor, 88.0 to 94.7 ns after the write side accepted it. The seven
clocks are set by the buffer's read. The frame cannot be offered with the
data in clock 6, because the uncorrectable flag, which sets bit 7 of byte 1,
follows the data by a clock. The read is started a clock after the
descriptor appears because ``rd_en`` and ``rd_addr`` are registered on their
way to the 64 pool blocks (section 2).

An event costs data that are not queued behind it no more than its frame
time on the link. Its descriptor holds the descriptor stream for three
clocks (sorting, counting and allocation), and no lane leaves the contest
for it. The event is written into its lanes' queues a clock after the
allocation. Data queued behind an event in a lane wait for its frame. An
event that finds no data head with host room and no other event held is
decided in the clock it is placed and is read through the speculative read
of its descriptor, as on the idle data path. Otherwise its head index is
valid two clocks after the placement, and the candidate logic takes five
clocks more, one each for the registered heads, the first lane, the index,
the lanes and live heads, and the readiness. The frame is then proposed,
committed and offered seven clocks after the commit, 18 clocks after the
descriptor. Events in a row are offered nine clocks apart, the rate of the
link, and go ahead of the data of backlogged lanes.

6. Behaviour
============

6.1 Pool accounting
-------------------

The 2,048 words are shared as follows. At most 32 events are held at a time,
one word each. Data words are accepted only while fewer than 2,000 are held,
so that 2,048 - 2,000 - 32 = 16 words are always outside the queues. Those
circulate through the free address FIFO (16 deep), the two prefetched
addresses and the write pipeline, so a data envelope that will be dropped
can always be written, and no channel waits on a full pool. A data word
counts as held from its acceptance until it is freed after its frame is
taken, or until a lane reset discards it. A freed word leaves the count one
clock after it is pushed on the free list, so the limit may apply one clock
early, never late.

6.2 Data envelopes
------------------

Descriptors are taken one at a time. For a data envelope (class 0 or 1) the
lane's count and limit are read in the clock after it is taken, the accept
or drop decision is registered in the next, and the decision is applied in
the clock after. The envelope is queued at the tail of its lane when all of
the following hold at the decision, and is otherwise dropped:

- the lane holds fewer data words than its limit, which is the quota while
  the lane has host room and 32 while it has none,
- fewer than 2,000 data words are held in the pool.

A data word counts against its lane's limit from its acceptance until its
frame is taken. The count is not read while the lane is proposed (section
6.4) nor in the clock after a commit of the lane or after a send on the idle
path. A descriptor behind the lane's last word is therefore decided after
the send has emptied the lane and enters it as a new head. A count read in
the clock of a take may be one high. A data descriptor is handled in
three clocks at best (50 M/s).

A dropped envelope's word goes straight back to the free list and the
lane's dropped count rises by one, saturating at 65,535. The drop is held
as a request of its lane for the clock in which the lane's count is read for
an envelope frame or cleared by a reset of the lane, and is added a clock
after it is released. A frame of the same lane in between carries the
earlier count, and the new drop goes with the lane's next frame. A lane
whose request is still held takes no new drop, so a data descriptor or an
event that would drop into it waits, for two clocks at most. The dropped count is carried in bytes 8 to 9 of the
lane's next envelope frame, or in the lane's entry of its next event frame,
and is then cleared.

6.3 Events
----------

An event descriptor (class 2 or 3) takes one of 32 event indexes and enters
each lane of its mask that takes it. The event word is shared by those lanes
and is freed once every lane has sent the event or been reset.

The lanes are sorted as the descriptor is taken and counted in the next
clock, and the event index is allocated in the clock after that. The event
is placed a clock later. Its index is written into the event queue of every
lane that takes it, at the lane's ``event_write``, which then counts up. Nothing of the data lists is
touched, so the next descriptor is taken a clock later whatever its lane,
and a data word queued after the event carries the new count as its epoch
and waits behind it. A lane holds each held event at most once, so its queue
of 32 cannot overflow.

An event counts as held from the clock after its allocation to the clock
after the release of its index, both included. The index is released when
the event has left its last lane, two clocks after the take of that lane's
frame at the earliest, or a clock after a lane reset counts it as sent
(section 6.9). The release waits while the word of an earlier event waits
for the free list port (section 6.7) or another count update is being
written. An event therefore stops counting in the fourth clock after its
last frame is taken at the earliest. An event that is dropped is never
held.

The rules below are applied with the count of the clock in which the
descriptor is taken. The next descriptor is taken in the clock after an
allocation at the earliest, so every earlier event that was neither
dropped nor released counts, and the reserve may fill a few clocks early
after a release but never late. The count is shown in ``status_pool``, which takes an
allocation a clock later.

A lane takes the event whatever the count only if it is not backlogged and
its credit exceeds by at least two the data words not yet started and the
events that it holds. This condition is registered in two stages and is
two clocks old at the take, and since descriptors finish at least three
clocks apart, at most one more can have entered the lane meanwhile. A start
lowers the credit and the counts alike, so every event taken this way can be
sent from credit in hand. Any other lane takes the
event only while fewer than 16 events are held. Otherwise the event skips
that lane, and the lane's dropped count rises by one. A lane that stops
therefore holds beyond the first 16 only events that its credit covers, and
these are sent without a reader position. Stopped lanes hold at most 16 of
the 32 indexes for longer than their credit lasts, and the rest stay
available to the running lanes. The count also holds events that are
waiting for or being sent to lanes with room, so it can stand above 16
while the stopped lanes hold 16. Which lanes take the event is decided
once, as the descriptor is taken.

An event whose mask is empty is dropped. An event whose descriptor is taken
while 32 events are held, or that no lane of its mask takes, is dropped, and
the dropped count of every lane of its mask rises by one, so the host sees
the loss.

6.4 Scheduling
--------------

A lane's head is data when its first data word's epoch equals its
``event_read`` and no successor is on its way after a send, and is an event
when the lane holds an event ahead of every data word. A lane is eligible
when its head is data and it has host room. A lane is live when it has host
room, is neither backlogged nor parked and has a data head, a successor on
its way or a live data descriptor (class 0) being handled. A reissued
descriptor never makes its lane live, because its word either parks the lane
or joins a lane that is live already. The set of contending lanes is
registered every clock and the winner among them in the next. A frame is
proposed in one clock from the registered winner and event choice, recording
whether its lanes are usable now, and committed in the next.

The unit keeps a live load level. Every live data descriptor (class 0) that
it takes adds 32, the level drains by one a clock and saturates at 255, and
the link is quiet (``link_quiet``) while the level is below 160. The level
stays below 160 while live envelopes arrive at less than one per 32 clocks
(4.7 M/s) on average, in bursts of at most four. ``envelope_buffer`` grants
more than one reissue credit only while the link is quiet (its section 5).

A lane is parked while the link is quiet, and while it has host room, is
not backlogged, holds no event and holds data words that are all reissued
envelopes (class 1). When the link turns busy every parked lane is released
and its head takes its own age turn, as a reissued head did with the single
token. The lane
learns the class of each new head from its descriptor or from the link
entry, and counts its reissued words modulo 8 beside its count of words not
yet started. It holds only reissued words exactly when that count of
unstarted words is 1 to 7 and equal to the reissued count. The parked flag
is a register. It is set a clock early when a reissued word enters an empty
lane or a lane's last event leaves, and cleared a clock early when a live
word or an event enters a parked lane or the lane is reset, so that it is
exact in every clock in which the lane can be eligible.

A lane counts as proposed in the clock in which its proposal is committed
or fails, the clock after the proposal is made. A proposal is made only
while none is pending, so a failed proposal is made again two clocks later
at the earliest, and the lane is not proposed in the clock between.

A data lane that holds one word is not usable while a data descriptor for
it is being handled, from the clock after its take to the clock in which it
is queued or dropped, because a send would otherwise free the word that the
descriptor is being linked to. Such a lane stays the winner, its proposals
fail, and it is committed once the descriptor is done, so the oldest head
keeps its turn. A lane of two or more words is usable with a descriptor in
hand, because the send takes its head and the descriptor is linked to its
tail. A descriptor taken in the proposal clock does not stop the commit,
because the check of a descriptor waits while its lane is proposed and in
the clock after a commit of the lane. A failed proposal holds the check for
one clock only, so no descriptor waits for good. A successor whose link
entry is compared with the lane's tail, or applied, in the clock of an
enqueue into its lane is not taken as the last word. A room recomputation
never gives less credit than the slots left after the sends it has seen, so
no lane stops being usable between proposal and commit.

1. If an event is overdue, it is sent first.
2. If any lane is live, the oldest head among the eligible lanes that are
   neither backlogged nor parked is sent, and a backlogged or parked lane
   is not sent even in a clock in which the live lane is not eligible.
   Otherwise the oldest head among the eligible backlogged and parked lanes
   is sent.
3. If no lane that is neither backlogged nor parked has a data head with
   host room or a successor on its way, and no such lane is the winner, an
   event is sent ahead of any backlog and any parked reissue, for every lane
   whose head is that event and which has host room. The event is the one at
   the head of the lowest such lane.

A parked lane is proposed only while no frame is being read or offered and
14 clocks or more after the last take of any frame. A frame taken in clock
``t`` has its header on the link by ``t + 15`` at the latest (link
datasheet 4.4). A live data descriptor taken in the proposal clock ``P``
withdraws the proposal (below), so the first live descriptor that the
parked frame can go ahead of is taken in ``P + 1``. With ``t + 15 <= P +
1`` every frame taken earlier has started by then, and the parked frame is
the only one of its tier ahead of that envelope. A reissued word never
takes the idle path, so every parked frame passes this gate. On an
otherwise idle link the gate allows one parked frame every 22 clocks (6.82
M frames/s), because the commit follows the proposal by a clock, the offer
comes seven clocks after the commit and the next proposal 14 clocks after
the take.

Live traffic that never leaves the link idle for 22 clocks would hold the
parked lanes for good, so they are promoted after a fixed wait. A count
runs while any lane is parked and restarts two clocks after every start of
a parked lane's frame, whichever tier it came from. When the count reaches
47 (``PARK_LIMIT``), the parked lanes are promoted in the next clock. A
promoted lane is treated as live: it contends in the first tier by the age
of its head, passes no gate, and counts as live for the event rules and for
the withdrawal of backlog proposals. The promotion ends with the start of
the first parked lane's frame, so it yields one frame, the oldest parked
head's unless its lane is not eligible at that moment. The steps from one
parked start to the next promoted start are listed in the following table.

========== =============================================================
Clock      Step
========== =============================================================
``s``      parked frame starts
``s + 2``  count restarts at 0
``s + 49`` count at 47
``s + 50`` parked lanes promoted
``s + 51`` contest registered with the promoted lanes
``s + 52`` winner registered, frame proposed
``s + 53`` commit
``s + 54`` promoted frame starts
========== =============================================================

While frames are offered back to back a proposal is made only in the clock
after an offer, which adds up to 8 clocks. The next parked frame under any
load therefore starts 54 to 62 clocks (360.0 to 413.3 ns) after the
previous one, plus 9 clocks for each live head older than the parked head
and each event sent first. That is one reissued envelope per 413.3 ns or
better for the card (2.42 M entries/s), at least one reissue per round
trip of a single token on an idle link (335 to 414 ns, specification 8.4).

A promoted frame goes ahead of a live envelope only at its age turn, as a
live frame older than the envelope. Two reissued frames from the gate or a
promotion start at least 54 clocks apart, because a gate frame restarts the
count as well, and a promoted frame taken before a gate proposal has its
header out before the first live descriptor that the gate frame can go
ahead of. A live envelope that meets 700 ns with the upstream time of 298.0
ns (specification 10.2) has its last bit within 60 clocks of its take and
its header within 48. A frame ahead of it starts at least 13 clocks before
its own header and 9 clocks before the envelope's, so no later than 26
clocks after the take. While ``link_tx`` takes each frame in its first
clock, a frame whose header follows the take started at most 21 clocks
before it (offer 6 clocks after the start, header at most 15 clocks after
the take). The 47 clocks between these limits hold one such start, so the
gate and the promotion together put at most one reissued frame ahead of a
live envelope within its budget.

The contest, the winner and the proposal take three clocks, so a lane can
turn live after a backlogged or parked lane has won. A proposal therefore
records whether it comes from a contest in which no lane was live, and such
a proposal is withdrawn at the commit, as a failed proposal, when in the
clock before a lane was live, a live data descriptor was taken, or a live
data descriptor was being handled for a lane that is not backlogged, with
or without host room. A reissued descriptor does not withdraw it. The
condition is registered with the proposal to keep the reduction over
sixteen lanes off the commit. Every lane that turns live
in a commit clock meets one of these conditions a clock earlier. The one exception is a lane whose backlog ends
while a descriptor for it is being handled, and its envelopes are exempt
until the backlog has drained (specification 10.2). No frame is committed
between an event frame's commit and its take, so the start of an event frame
makes no lane live in a commit clock. A backlogged or parked lane therefore
never takes a frame that a live lane could have used, apart from the frames
that are already offered or committed when the first lane turns live, and
these cannot be taken back. For a backlog they are at most one offered frame
and one more committed no later than the take clock of the first live
descriptor. For the parked lanes the gate leaves one frame, committed no
later than that take clock, and every frame taken before it has started by
then.

An event that finds no data head with host room outside a backlog or a
parked lane, no successor on its way outside them, no winner outside them,
no other event held and no retire in progress is decided in the clock it
is placed, for the lanes of its mask that have host room and hold no data
word. A backlogged or parked lane with data words keeps the event behind
them and sends it later from its own head. A lane whose room is rewritten
in the allocation clock is also left to its own head. A data descriptor never waits for an event of its lane,
because an event changes only the lane's event counts.

An event is overdue when more data frames than the event wait limit (0x0721,
default 16) have been taken while some event was ready to send. The count
restarts when an event frame is taken or when no event is ready. An event
therefore waits at most the limit plus two data frames, the second being
the frame already decided when the event becomes overdue, and the limit 0
sends every ready event ahead of data within two frames.

Age is the enqueue order of the heads. The unit keeps a 16 x 16 order
matrix of the heads. A head that enters an empty lane is the newest, and
its row is cleared through the synchronous reset of the cells. The cells
are not reset with the unit, because every lane's row and column are
rewritten when it gets a head, before it can contend. A head
that follows a sent word takes its age from the 6-bit stamp in the link
entry, compared with the other heads' ages, which count enqueues up to 63.
The order is exact for heads enqueued less than 63 data enqueues apart, and
older heads keep their relative order. If the order ever yields no winner
among contending lanes, the lowest contending lane is taken for one
decision, so a corrupted order cannot stop the lanes. A lane is backlogged
from the clock in which it holds a data word or an event and has no host
room until it holds neither.

A live word queued into a parked lane ends the parking and gives the lane
the age of the new word. The lane's row and column of the order matrix are
rewritten and its age register cleared, as for a head that enters an empty
lane, so the reissued head leaves at the live word's turn, immediately
before it. A reissued word that becomes the head after that takes the age
of its own stamp, like any successor. That age is older than the live
word's, so the word leaves no later than the live word's turn. An event
placed into a parked lane also ends the parking, and the head keeps its own
age. A reissued word in a lane that is not parked, for example one queued
behind a live word that is still waiting, contends at its own age like a
live word.

The reissued words that a live envelope can meet are therefore the
following:

- one frame from the gate, committed no later than the take clock of the
  first live descriptor of the busy period, or one promoted frame at its
  age turn, never both within the envelope's budget,
- the reissued words of a lane whose parking a live word ended, when that
  lane is the envelope's own or its live word is older than the envelope,
  and the reissued words behind such a lane's head whose own stamps are
  older than the envelope, at most one per reissue credit (three) in all.

The scheduling does not bound the second case below the credit count, and
each such word costs the envelope a link frame (60 ns).

6.5 Host ring room
------------------

A lane has room while its credit is above zero. The credit is the number of
free host slots, capped at 63, and goes down by one in the clock a frame for
the lane starts, data or event. The sent count of a lane is its word in
``sent_count`` plus its 4-bit ``unfold`` count of frames started since the
last fold. A pointer folds one lane into the memory in every clock in which
the memory's read port is free and then moves to the next lane, so every
lane is folded within 16 free clocks of the port. No frame is proposed while
an unfold count is 8 or more.

A reader position is valid when sent - ``rdpos_count``, as a 32-bit
difference, is below the ring size. It is applied in seven clocks. The
sent count is read, the difference is formed, the free slots are computed
and capped, the credit less the frames started for the lane up to then is
registered with and without one more frame, and the credit is written. The
second value is taken when the lane starts a frame in the clock before the
write or in the write clock. Both cannot happen, because no frame is
decided in the clock in which the previous one starts. A valid position is stored as its low 21 bits and
gives the lane room. Any other position, negative or at least the ring size
behind, is stored as sent - 2^20, which leaves no room until a valid
position arrives. One position is held while it waits, and a newer position
replaces it, which loses nothing because positions are running counts that
the bridge repeats.

A credit computed from more than 63 free slots is not exact. Once such a
credit falls below 32, the lane's room is recomputed from the stored reader
position in the same pipeline, as it is after a ring size write. A
recomputation waits at most for a position and those of the other fifteen
lanes, eight clocks each or 128 clocks, while 32 frames take at least 288, so a lane with
free slots never runs out of credit.

6.6 Frames
----------

An envelope frame carries the word as read, with these fields filled in:
byte 3 the lane, bytes 8 to 9 the sum of the dropped count in the word (the
packer's own drops) and the lane's dropped count, saturating at 65,535, and
bytes 60 to 63 the lane's sent count after this frame (1 for the first frame
after a lane reset). An event frame carries the event word with byte 3 set
to 0xFF, bytes 16 to 17 the mask of the lanes it is sent to, bytes 20 to 51
the dropped counts of those lanes (lane ``l`` at byte ``20 + 2l``, zero for
lanes outside the mask) and bytes 60 to 63 zero. Bytes 8 to 9 of an event
frame are passed as read. The sent count of every lane in the mask rises by
one. In both kinds bit 7 of byte 1 is set when the read was uncorrectable.

``frm_valid`` stays high until ``frm_ready``. The payload does not change
meanwhile, because no read starts while a frame is offered and the buffer
holds its read data until the next read, except for the dropped counts of an
event frame. These are the lanes' counts as they stand, so a drop during the
offer is carried by the frame, and ``link_tx`` registers the payload in the
clock it takes the frame.

A frame starts in the clock after its commit. Its lane's head, host credit,
sent count and dropped count are then updated and the credit of a tracked
reissue is returned (6.8), so under load the next frame starts while a data
frame is offered. The offered frame's kind, lane, word, dropped count and
sequence word are registered as its read is done and are not changed by the
next start.

An event frame is offered as soon as its read is done. Its lanes' dropped
counts are laid over the payload from their registers and are cleared in the
clock the frame is taken. The event leaves all its lanes in the
clock the frame starts, when their ``event_read`` counts up and their
credits go down. It is retired after the frame is taken, and its word is
freed with its last lane. The sequence word of an envelope frame is read
from the count port in the clock after the frame starts and is added in the
clock its read is done.

6.7 Freeing words
-----------------

A data word is freed in the clock after its frame is taken. An event word
is freed once its last lane's frame is taken. The free list has one write
port and registers every push. A dropped word takes it first, then a word
freed after its frame, then a word discarded by a lane reset, then an event
word, then a reclaimed word. Every waiting word is held in its own register
until it gets the port.

6.8 Reissue credits
-------------------

The card holds three reissue credits (``envelope_buffer`` section 5), and a
reissued envelope (class 1) that arrives here holds one of them. Up to three
such envelopes are tracked, each by its word and lane, in the trackers of
the following table.

====================== ==== ==============================================
Register               Bits Contents
====================== ==== ==============================================
``tracker_valid``      3    tracker ``t`` holds a reissued envelope
``tracker[t].word``    11   word of the envelope
``tracker[t].dest``    4    lane of the envelope
``return_found``       4    returns found in the clock before
``return_owed``        3    returns counted and not yet sent
====================== ==== ==============================================

The credit is returned with a ``tok_return`` pulse when the envelope is:

- dropped on arrival (over its limit or the pool limit),
- queued into a lane without host room, in the clock of queuing,
- in a lane that loses its host room while it waits,
- started as a frame (its counts updated), or
- discarded by a reset of its lane.

The first two return without a tracker. The returns found in a clock are
registered before they are counted, and a pulse leaves two clocks after the
clock in which its condition is seen, which is three clocks after the start
of a reissued frame. A pulse returns one credit, so returns that fall in
one clock, for example those of a lane reset that discards two tracked
envelopes, wait in ``return_owed`` and leave one a clock.

Parked reissues leave through the gate of section 6.4 once every 22
clocks on an otherwise idle link (6.82 M entries/s for the card), which is
below the rate at which ``envelope_buffer`` can grant the three credits.
Under load they leave at the age turn of a promotion, one at least every 62
clocks (2.42 M entries/s), and through the gate in any gap of live traffic
of 22 clocks or more.

A reissued envelope that finds all three trackers in use is queued
untracked and returns nothing. That happens only while a checker still
holds a credit granted before a reset of the write side, so the excess
credit is removed. While ``reclaim`` is high no credit is returned, and the
trackers and the waiting returns are cleared, because the write side's
reset has already set every credit home.

6.9 Lane reset
--------------

Writing a 1 to bit ``l`` of 0x0720 resets lane ``l``. The reset is armed for
one clock, waits until no frame is being prepared, no descriptor is being
handled, no room recomputation or successor is in flight, no drop is held
and the previous reset has counted its events, is started a clock later,
and then in one clock empties the lane's data list and clears its sent
count, reader position, dropped count, data word counts and backlog flag,
and gives it a credit of its ring size (at most 63). The reset blocks frame
decisions in its own clock and the next. The lane accepts new envelopes
from the next clock, and its first frame carries sequence word 1. The data
words that the lane held are then freed in the background, three clocks a
word, and the events it held when the reset started are counted as sent
there, one each two clocks. Meanwhile the lane sends no event, and data
and events queued after the reset wait behind those being counted. A second
lane reset starts when the previous one has freed its words and counted its
events. Reader positions of the lane's old count that arrive after the reset
give a room of zero until the bridge reports positions of the new count.

6.10 Unit reset
---------------

While ``link_rst`` is asserted, ``desc_ready``, ``free_valid``, ``frm_valid``,
``rd_en`` and ``tok_return`` are low. After it, every lane is reset in turn
as in 6.9 (50 clocks), and ``desc_ready`` stays low until that is done.
The free list restarts from the counter, so the pool contents and everything
in flight in the crossings are forgotten. ``link_rst`` must therefore reset
the crossings too, as they are wired.

6.11 Reclaim after a write side reset
-------------------------------------

A reset of ``decode_clk`` alone resets the write side and both crossing
FIFOs, which loses the free addresses waiting there, the prefetched ones,
the words being written and the descriptors in flight. The write side uses
free addresses in the order it receives them and returns descriptors in the
same order, so the words handed out and not yet returned form a queue. The
unit records every address taken by the free address FIFO in a 64-entry
queue and retires the oldest entry with every descriptor it takes. At most
38 entries are outstanding (16 in the free FIFO, 2 prefetched, 4 in the
write pipeline and holding queue, 16 in the descriptor FIFO).

``reclaim`` is a level that is high while the crossings' ``link_clk`` side is
held in reset. While it is high, and until the words are back, no
descriptor is taken. After it falls, every entry that was outstanding when
it fell is pushed back on the free list, one each two clocks at the
lowest push priority, about 80 clocks for a full queue. The lanes, their
queues and the events are not touched, and frames go on being sent
throughout. No descriptor can arrive while the crossings are in reset, so a
word is either returned by its descriptor or reclaimed, never both.

7. Decisions
============

The following points are left open by the specification and are fixed here:

- the data limit is 2,000 words rather than 2,048 - 32, to keep 16 words
  circulating (section 6.1),
- an event beyond the reserve of 32, with an empty mask or taken by no lane,
  is dropped and counted in every lane of its mask (section 6.3),
- a lane takes an event while 16 or more are held only if it is not
  backlogged and its credit covers all it holds and two more, and otherwise
  counts the event as dropped (section 6.3),
- an event waits at most the event wait limit (default 16) of data frames
  before it is sent ahead of data heads (section 6.4),
- the ring size and quota reset to two slots and 1,024 words,
- the sequence word of an envelope frame is the lane's sent count after the
  frame, counting event frames, starting at 1 after a lane reset,
- the dropped count of an envelope frame is the packer's count in the word
  plus the lane's own, saturating; the packer's count in an envelope that
  this unit drops is lost, only the drop itself is counted,
- ages are compared with 6-bit stamps (section 6.4),
- a credit returns when the reissued envelope's frame is started rather
  than when ``link_tx`` takes it, and when it is queued into a lane without
  room (section 6.8),
- returns of one clock are sent one a clock, and a reissued envelope that
  finds no free tracker returns nothing (section 6.8),
- a lane reset discards what the lane holds without counting it as dropped
  (section 6.9),
- when two lanes hold different events at their heads, the lowest lane's
  event is sent first,
- a lane is backlogged while it holds any data word or event and has no
  host room, until it holds neither (section 6.4),
- host room is a credit capped at 63 and is recomputed from the stored
  reader position when a credit that is not exact falls below 32
  (section 6.5),
- an event that finds no data head and no other event is decided in the
  clock it is placed (section 6.4),
- the dropped counts of an event frame are those of the clock in which it is
  taken, so a drop never waits for an event frame (section 6.6),
- an event goes ahead of the data of backlogged and parked lanes (section
  6.4),
- the next frame is committed and started while a data frame is offered,
  and its read starts with the take (section 5),
- a lane that holds one word and whose data descriptor is being handled
  keeps its turn and is committed after the descriptor is done, and a lane
  of two or more words is committed with its descriptor in hand (section
  6.4),
- a proposal of a backlogged or parked lane is withdrawn at the commit when
  a lane was live, a live data descriptor was taken, or one was being
  handled for a lane without backlog in the clock before, and a reissued
  descriptor never withdraws it (section 6.4),
- parked lanes are promoted into the live tier for one frame after 47
  clocks without a parked start, which bounds the reissue rate under load
  from below (section 6.4),
- a parked lane contends with the backlogged lanes by age, and is proposed
  only while no frame is read or offered and 14 clocks or more after the
  last take (section 6.4),
- a reissued word never takes the idle path (section 5),
- a live word that ends a lane's parking gives the lane its age, and the
  reissued words behind the head keep the ages of their stamps (section
  6.4),
- reissued words are counted modulo 8 per lane, and a lane is seen as
  parked only while it holds 1 to 7 words, which covers the three reissued
  envelopes that the credits allow (section 6.4).

8. Resources and Timing
=======================

The synthesis figures of ``0c530bf`` are listed in the following table.

=============== =======
Cell            Count
=============== =======
LUT4            6,628
CCU2C           905
TRELLIS_DPR16X4 144
TRELLIS_FF      3,523
DP16KD          5
=============== =======

The largest structures are the head order (the 16 x 16 matrix, its winner
logic and the sixteen 6-bit ages), the sixteen event queues (64 LUT RAM
blocks), the sixteen dropped counts with their incrementers, the sixteen
counts of words and events held behind the event rule of section 6.3, and
the frame overlay. The eight copies of the pool read enable and address take
96 registers. The parked lanes, the reissue trackers and the reset credit
table added about 500 LUT4 and 144 registers to the figures of ``332b671``,
and the promotion of parked lanes with the live descriptor mask added 74
LUT4 and 24 registers to those of ``7be352c``. The routed out-of-context
figures are kept in the pool run record (section 24). The unit closes at
125.6 and 130.6 MHz on seeds 1 and 2, against 130.3 and 133.0 MHz for
``7be352c``, below the 200 MHz that is asked of it out of context and below
its real clock of 150 MHz. Neither worst path passes through the logic of
the promotion.
