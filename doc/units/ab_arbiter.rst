.. ============================================================================
.. ab_arbiter.rst  A/B arbiter, gap detector and standby buffer
.. ============================================================================

==========================================================
ab_arbiter: A/B Arbiter, Gap Detector and Standby Buffer
==========================================================

1. Design
=========

``ab_arbiter`` merges the A and B lines of one channel. For every packet it
sends the copy whose header arrives first straight to the decoder, on
context 0 for line A or context 1 for line B, and keeps the other copy in an
8 KB standby buffer until the first copy's FCS is known. A first copy that
fails is repaired by reissuing the standby copy on context 2. Packets that
are missing on both lines become packet gap events, and a restart of the
publisher's numbering becomes a channel reset event. Three instances are
used, one per channel, all in ``decode_clk``.

Each line has an input queue of 16 words and a dispatcher. A word is kept in
the queue as 36 bits: the four data bytes, the first and end flags, and a
two-bit code that holds the byte count less one in a beat and the status in
an end token. The receive time of a first beat is held beside the queue
until that beat leaves. The dispatcher holds a packet's first beat at the
head of its queue until the control has given the copy a role, and then
sends every beat of the copy to its context, to the standby buffer, or
nowhere.

The control takes one event at a time (a header, the end of a copy, or a
scan of the expected packet) in four steps (pick, look, decide, act), so
every decision sees the state that the previous one left and no two events
race. A header is taken ahead of a scan: it enters look directly in the
cycle after its first beat arrives, in place of a scan that has not yet
reached act, and the dropped scan is simply repeated. A first copy of a
line that is not demoted is told its role in decide and sends its first
beat while the control acts. Every other role is given in act. The standby
buffer is 2,048 words of 34 bits in four DP16KD, split into four slots of
512 words, and a reader sends the queued reissues to context 2.

The module files are ``ab_arbiter`` (top and control), ``ab_line`` (queue and
dispatcher, one per line), ``ab_standby`` (buffer, write merge and reissue
reader) and ``ab_queue`` (small queue in LUT RAM).

2. Ports
========

All ports are in ``decode_clk``. The line inputs follow the specification,
section Line stream, and the contexts section Context streams. The ports are
listed in the following table, where X is A or B and N is 0, 1 or 2.

================= ===== ==== ===================================================
Port              Width Dir  Meaning
================= ===== ==== ===================================================
``decode_clk``    1     in   decode clock, 93.75 MHz
``decode_rst``    1     in   reset, active high
``lineX_valid``   1     in   beat or end token from line X
``lineX_ready``   1     out  high except in reset
``lineX_data``    32    in   payload bytes
``lineX_bytes``   3     in   valid bytes, 0 in an end token
``lineX_first``   1     in   first beat
``lineX_end``     1     in   end token
``lineX_status``  2     in   end status
``lineX_time``    32    in   receive time, taken with the first beat
``lineX_up``      1     in   line up
``ctxN_valid``    1     out  beat or end token on context N
``ctxN_ready``    1     in   decoder ready
``ctxN_data``     32    out  payload bytes
``ctxN_bytes``    3     out  valid bytes, 0 in an end token
``ctxN_first``    1     out  first beat
``ctxN_end``      1     out  end token
``ctxN_status``   2     out  end status, always 0 on context 2
``ctxN_seq``      32    out  packet number, held for every word of the packet
``ctxN_line``     1     out  line of the copy: 0 on context 0, 1 on context 1
``ctxN_time``     32    out  ``lineX_time`` of the copy, held for the packet
``evt_valid``     1     out  event valid
``evt_ready``     1     in   packer ready
``evt_kind``      3     out  3 packet gap, 4 channel reset
``evt_seq``       32    out  first missing packet, or the new packet number
``evt_count``     32    out  packets missing, 0 for a channel reset
``cfg_valid``     1     in   configuration write strobe (``decode_clk`` copy)
``cfg_addr``      16    in   configuration address
``cfg_data``      32    in   configuration data
``stat``          13    out  statistics pulses, section 10
================= ===== ==== ===================================================

The parameter ``CHANNEL`` (0 to 2) selects the register block. The
packet number is payload bytes 0 to 3 of the first beat, so ``ctxN_seq``
equals ``ctxN_data`` in the first beat.

3. Registers
============

The registers sit at ``0x0200 + 0x20 * CHANNEL`` plus the offset below, one
32-bit register per address, write only. They are listed in the following
table.

====== ==================== ====== ======= ================================================
Offset Name                 Bits   Reset   Meaning
====== ==================== ====== ======= ================================================
0x00   ``SILENCE_TIMEOUT``  15:0   256     cycles without a word that end a copy mid-packet
0x01   ``GAP_TIMEOUT``      23:0   9,375   cycles a packet waits for a silent line (100 µs)
0x02   ``DEMOTION_RUN``     7:0    16      good copies that end a demotion, 0 acts as 1
0x03   ``ENABLES``          0      1       line A in use
\                           1      1       line B in use
\                           2      1       demotion in use
====== ==================== ====== ======= ================================================

A line that is not in use is treated as down. Writes take effect in the next
cycle.

4. Packet state
===============

The control keeps the following state. A packet is settled when one good
copy of it has been delivered (a first copy whose FCS passed, or a reissue
that has been queued) or when it has been reported as a gap.

- ``expected`` (E): the oldest packet that is not settled.
- The window: one bit per packet from E to E + 63, set when the packet is
  settled out of order. Packets E - 64 to E - 1 count as settled.
- Per line: the packet number of the first copy in flight, the last first
  copy that failed, the newest packet number of a copy whose FCS passed while
  the line was live (the line has "passed" every packet up to it), and the
  demotion flag.
- One run of good copies, which belongs to the demoted line.
- Per standby slot: state (free, filling, held, queued), line, packet number,
  beat count and whether its first copy has failed.

Following the second-review rule, E, the window and the newest-packet marks
change only when a copy's FCS passes or a gap or reset is declared. A first
copy that fails, or whose header was corrupted, leaves them as they were.

5. Roles of a copy
==================

When a first beat reaches the head of its line queue, the copy gets one of
three roles. The rules are applied in the following order.

===== ================================================================ ===========
Order Condition                                                        Role
===== ================================================================ ===========
1     the line is down or not in use                                   dropped
2     the other line has a first copy of the same packet in flight     standby
3     the packet is settled                                            dropped
4     the packet's first copy has failed while a standby copy of it    standby
      is still being written (a repeat)
5     the line is demoted, the other line is up, and no standby copy   standby
      of the packet from the other line is kept
6     otherwise                                                        first copy
===== ================================================================ ===========

A first copy goes cut-through on its line's context. A failed first copy
leaves its packet unsettled. While its standby copy is still being written,
that copy is the repair, and a repeat of the packet is kept beside it as a
second standby copy (section 6.2). Without a standby copy, a copy of the
packet that arrives later is judged afresh and normally becomes a first copy
itself. Two first copies can therefore be in flight at once, one on each
line (A's packet N + 1 while B's packet N arrives after A lost N).

Rules 2, 4 and 5 need a free slot, and any free slot serves all three. A
copy under rule 2 that finds no free slot is dropped and counted as a buffer
full drop. Its packet is then lost only if the first copy in flight fails as
well. A repeat that finds no free slot is dropped and counted in the same
way, and its packet is then lost only if the standby copy ends bad. A repeat
is also dropped when a copy of the packet from its own line is already kept.
With all four slots in use, a demoted line's copy under rule 5 becomes a
first copy instead, because it may be the only copy of its packet. Section
11 gives when a line is demoted and when the demotion ends.

6. End of a copy
================

6.1 First copy
--------------

When a first copy ends with status 0 its packet is settled, and every
standby copy of the packet is discarded at once, also one still being
written (its remaining beats are dropped). If the other line's last failed
first copy was the same packet, the other line is demoted.

When a first copy ends with status 1, 2 or 3, its packet stays unsettled and
is remembered as the line's last failed first copy. A standby copy of the
packet that is complete and good is queued for reissue at once, the packet
is settled, and the failing line is demoted. A standby copy still being
written is reissued when it ends good.

6.2 Standby copy
----------------

A standby copy that ends with a bad status is discarded. A good one is
discarded if its packet was settled meanwhile, queued for reissue if its
first copy has already failed, and otherwise held. A held copy waits for its
first copy, or, if no first copy comes, for the scan of section 7. When a
standby copy is queued, the other line is demoted if its last failed first
copy was the same packet.

A repeat waits for the standby copy that was kept before it. If that copy
ends good, it is reissued and the repeat is discarded, also while the
repeat is still being written. If that copy ends bad, the repeat takes its
place. A repeat that is already complete and good is then queued at once,
and one still being written is queued when it ends good. A repeat that ends
bad is discarded. The packet is therefore delivered once whichever of the
two ends bad.

7. Expected packet, gaps and timers
===================================

When no line event is waiting, the control scans E and takes one of these
actions, in this order:

1. A channel reset or a gap run waiting to be reported is written to the
   event register.
2. If E is settled, E advances by one.
3. If a first copy of E is in flight, or a standby copy of E is being
   written, the scan waits.
4. If a standby copy of E is held, it is reissued as soon as one of the
   following holds: the other line has passed E, the other line is down,
   E's first copy has failed, the held copy's own line has ended a later
   copy with status 0 while live, the wait timer has reached
   ``GAP_TIMEOUT``, or the window is full. Step 3 has already made sure
   that no copy of E is in flight on the other line. The reissue ends the
   demotion of the held copy's line (section 11).
5. If no copy of E exists, E is a gap when both lines have passed it, when
   one line has passed it and the other line is down or the wait timer has
   reached ``GAP_TIMEOUT``, or when the window is full. E then advances by
   one.
6. Otherwise the scan waits.

The window is full when packet E + 63 is settled, or when the newest header
taken on a live line at E + 63 or E + 64 since the last restart is still
at E + 63 or E + 64. The next packet in order would
otherwise lie outside the window, and its pass would restart the numbering
(section 12) and discard every held copy. Releasing E instead keeps a line
that delivers packets in order inside the window however long the other
line is silent. The header test covers a copy of E + 63 that fails its FCS
or is lost upstream, because the header of E + 64 then fills the window and
E moves on before that copy ends. With 100-byte payloads a line passes 63
packets in about 84 µs, inside the 100 µs of ``GAP_TIMEOUT`` at reset. E
needs at most two scans (a reissue and an advance) for each packet of that
line, and the end tokens of one line are at least 46 cycles apart. A line
that skips two or more packets while E waits can still pass a packet
outside the window and restart the numbering, and the held copies behind E
are then discarded.

The wait timer counts ``decode_clk`` cycles while exactly one line has
passed E, or while a held copy waits at E, and restarts when E moves or a
held copy of E is reissued.
Consecutive gaps form one run, and the run is reported as one packet gap
event (``evt_seq`` the first missing packet, ``evt_count`` the number) in the
first scan that does not find another gap. A run holds at most 63 packets,
because the pass that ends it was taken while E was at or before the run's
first packet, and a passed packet lies inside the window, so the run count
is kept in seven bits. Only a standby copy of a packet outside the window
that ends good before its first copy ends could pass a packet further
ahead, and that needs the two copies of one packet to take different times
on their lines. A packet that has failed on one
line and was never received good on the other is a gap by the same rule
once both lines have passed it. The event register holds one event for the
packer. While it is full the scan takes no action and waits.

8. Standby buffer and reissue
=============================

8.1 Slots
---------

The 8 KB buffer holds four slots of 512 words. A copy takes a whole slot,
whatever its length. Word 511 holds its receive time, and words 0 to 510
its beats, each with its byte count. The largest payload the MAC forwards
(1,490 bytes) needs 373 beats. When all four slots are in use, section 5
decides what becomes of the copy. Both lines write through one port,
alternating when both have a beat in the same cycle.

8.2 Reissue
-----------

Reissues leave in the order they were queued. The reader sends the copy's
beats on context 2 with ``ctx2_seq``, ``ctx2_line`` and ``ctx2_time`` of the
stored copy, then an end token with status 0, and frees the slot when the
end token has been queued. Context 2 may be held back by the decoder for any
time, and queued copies keep their slots meanwhile. How fast the card
reissues, and so how many failed first copies a channel can repair before
its queued reissues hold every slot, is derived in the specification,
section Late FCS failure.

8.3 Reissue timing
------------------

The first beat of a reissue is offered on context 2 at least 11 cycles after
the later of two end tokens enters its line port: the failing first copy's
and the standby copy's own. With the control idle and context 2 empty the
delay was 11 to 14 cycles in simulation. It grows by 4 cycles for each line
event that the control takes first, and a reissue waits until the previous
one has left context 2. The failing first copy's own end token is offered on
its context 2 cycles after it enters, so it leads the reissue's first beat
by at least 9 cycles. When the arbiter ends a first copy itself (section 9)
and the standby copy is already complete, the reissue's first beat follows
the status 2 end token on the first copy's context by 8 to 12 cycles. A held copy
that is reissued by the scan (section 7) takes the same path from the scan's
decision. When the decision follows a later good end on the held copy's own
line, the first beat leaves 15 to 18 cycles after that end token. A repeat
that replaces a standby copy counts from the later of its own end token and
the standby copy's bad one.

9. Dead line
============

A copy whose line has shown no word for ``SILENCE_TIMEOUT`` cycles, once the
words already queued have been sent, or whose line reports link down, is
ended by the arbiter with status 2. Link down takes effect once the queue is
empty and 8 cycles have passed without a word, because ``lineX_up`` falls
a few cycles ahead of the MAC's last beats.

Clearing a line's ``ENABLES`` bit ends its first copy or standby copy in
flight with status 2, whatever is still queued, at the time given in the
interface specification, section Register write and traffic. A dropped copy
on that line runs to its end token and passes nothing (section 15).

For a first copy whose first beat has been sent, the arbiter sends the end
token on its context itself. Words of the copy that arrive later, and its
end token, are discarded until the next first beat. The copy then counts as
a failed copy of section 6, so its standby copy is reissued, and the other
line's copies take every later packet because the dead line's copies are
absent or dropped. Failover therefore completes within one packet.

10. Statistics
==============

The pulse vector is listed in the following table. Each bit pulses for one
cycle per event.

=== ========================================================================
Bit Event
=== ========================================================================
0   first copy from line A
1   first copy from line B
2   standby copy stored (slot taken)
3   standby copy discarded because its packet is settled, on arrival or
    from a slot
4   reissue queued
5   packet gap event written
6   demotion
7   failover: a copy ended by the arbiter (silence, link down or
    ``ENABLES`` bit cleared)
8   channel reset event written
9   buffer full drop: a copy under rule 2 or 4 of section 5 found no free
    slot
10  standby copy ended with a bad status
11  word lost because a line queue was full, or a first beat that found the
    held receive time in use (section 14)
12  event lost: a channel reset found the previous one not yet written
=== ========================================================================

11. Demotion
============

A line is demoted when its first copy fails while the other line's copy of
the same packet is intact: the other copy is reissued from the buffer, or it
arrives later and passes as a first copy. Demoting a line clears the
demotion of the other, so both lines are never demoted together and one run
counter serves both. Demotion is not applied while the other line is down.
A demoted line's copies are kept as standby copies (rule 5 of section 5),
and a held copy of a demoted line is reissued by the scan when the other
line lost the packet.

The demotion ends in either of two ways:

- The line has ended ``DEMOTION_RUN`` copies in a row with status 0,
  whatever their role. A bad status restarts the count, and only ends taken
  while the line is live count.
- The scan reissues a held copy of the line (step 4 of section 7), for any
  of the reasons listed there.

At that reissue the held copy is the only good copy of E. A copy of E that
passed would have settled it, and a first copy of E in flight or a standby
copy still being written makes the scan wait. The other line has therefore
not delivered E, and the demotion ends whether that line keeps pace with
single-packet gaps, lags by more than one packet, pauses or has stopped
with its PHY up. Copies of the line that are already held are reissued in
turn as E reaches them, and the line's later copies go first. A packet that
the other line loses then costs one queued reissue, not one held slot for
every later packet while the reissue credits are busy. The line is demoted
again by the rule above on its next first copy that fails while the other
line's copy is intact.

When the release follows a later good end of the held copy's own line and
the control is idle, the demotion flag is cleared 10 cycles after that end
token enters its line port, 6 cycles before the context takes the
reissue's first beat (section 8.3), and each line event that the control
takes first delays it by 4 cycles. A copy whose header the control
takes before then is still given the role of a demoted line's copy. After a
release for any other reason the flag is cleared in the act of the scan
that reissues the copy.

The last copy held before a pause of its own line has no later good end to
release it. It waits at E for the other line's pass or for the wait timer,
so it is reissued at most ``GAP_TIMEOUT`` cycles (100 µs at reset) after E
reaches it, and that reissue ends the demotion as well.

12. Numbering
=============

A first copy whose packet number lies outside E - 64 to E + 63 (a forward
jump, or a restart of the numbering) is still sent cut-through. If the
number still lies outside when its FCS passes, or when its standby copy is
reissued, the control restarts at that number: E becomes that packet
(already settled), the window is cleared, every standby copy that is not
queued is discarded, both lines' newest-packet marks are cleared, and a
channel reset event (``evt_seq`` the new number, ``evt_count`` 0) follows in
the next scan, after any gap run of the old numbering. Packets skipped by
the jump are not reported as gaps. A header numbered E + 64 fills the window
(section 7), so E moves on before that copy ends. A forward jump therefore
restarts the numbering only from 65 packets, and a jump of exactly 64 is
reported as gaps. A copy with a corrupted number fails its FCS, so it
changes nothing, unless the number is E + 63 or E + 64, which releases E
early.

After ``decode_rst`` the arbiter is not synchronized: every packet counts as
outside the window, and the first copy that passes its FCS sets the
numbering and produces a channel reset event.

13. Latency
===========

Latencies are counted from the clock edge that takes a word from the line
to the edge that takes it on the context, with the context ready. The
latencies in the following table were measured in the unit testbench.

============================================= ===================================================
Path                                          Latency in ``decode_clk`` cycles
============================================= ===================================================
beat of a first copy, line to context         2
first beat of a first copy                    3, or 4 when the control is acting in the cycle
                                              after it arrives
first beat of a first copy on a demoted line  4, or 5 when the control is acting in the cycle
(other line down, or every slot in use)       after it arrives
first beat with an end waiting                up to 4 more per event that the control takes
                                              first
end token of a first copy                     2
reissue, section 8.3                          11 to 14 after the later end token
packet gap event                              20 after the end token of the good copy that
                                              lets both lines pass, plus 4 per further gap
channel reset event                           13 after the end token of the copy that
                                              restarts the numbering
============================================= ===================================================

A first beat of 3 to 4 cycles is 32 to 43 ns, inside the 64 ns that the
specification's latency budget gives the line FIFO crossing and the
arbiter. The first beat is held for look and decide only. Look takes the
header in the cycle after the beat arrives, unless the control is acting or
is working on the end of a copy, and decide tells the line, so the beat is
registered on the context while the control acts. The terms used in decide
(line live, no first copy of the packet in flight on the other line, the
packet not settled and not awaiting its standby copy, the line not demoted)
are sufficient for the first-copy role of section 5 but not necessary. A
demoted line's copy that goes first because the other line is down, or
because every slot is in use, is given its role in act, one cycle later, as
the table shows.

14. Resets and stalls
=====================

During ``decode_rst`` every ready and valid output is low, and all state is
cleared, including the queues, the slots, the event register, the registers and
the numbering. Words of a packet that was in progress when the reset ended
are discarded until the next first beat. Packets in flight at the reset are
lost, and a late copy of a packet delivered before the reset is delivered
again, because the arbiter starts unsynchronized (section 12). The channel
reset event that follows marks the restart. The first configuration write
after the reset is accepted.

The lines are never stalled. Contexts 0 and 1 should be ready in every
cycle. A context that is not ready holds its line's words in the line queue,
and a word that finds the queue full is lost and ends the copy as cut short
(statistic 11). A first beat that arrives while the held receive time of an
earlier first beat is still in the queue is lost in the same way. This needs
a context held for a whole packet.

15. Decisions left open by the specification
============================================

- A copy that arrives after its first copy has failed is not a standby copy
  but a new first copy, unless the failed copy's standby copy is still being
  written, in which case it is kept as a repeat. A repeat is reissued only if
  that standby copy ends bad, so the standby copy keeps priority and the
  latency of the common case does not change.
- At most two copies of one packet are kept, one per line. A repeat that
  finds no free slot is dropped, and its packet is reported as a gap if the
  standby copy then ends bad, because the dropped repeat still counts as a
  pass of its line.
- Silence of the other line between packets does not release a demoted
  line's copies. With ``SILENCE_TIMEOUT`` as the limit, an ordinary pause
  between packets would end the demotion's effect, and in 4 of the 43
  short scenarios the role of a copy then depends on line timing within
  500 ns. A later good end of the held copy's own line releases it instead,
  and the last held copy before a pause waits for the bound of section 11.
- While the other line lags by more than one packet, a demoted line's held
  copy is reissued one packet after it arrived rather than waiting for the
  other line's copy.
- Every reissue of a demoted line's held copy by the scan ends the
  demotion. A line kept demoted would turn every packet that the other line
  loses into a queued reissue that keeps its slot until the card's reissue
  credits have sent it. Once such reissues fill the four slots, the
  demoted line's next copy goes first for want of a slot, and if it fails,
  the other line's intact copy finds no slot and the packet is lost. The
  rule costs latency instead. A line that corrupts every second packet goes
  first again after each single-line gap of the other line, and its next
  corrupt first copy costs a retract and a reissue.
- A full window releases E like the wait timer rather than letting the next
  pass restart the numbering. Both lose E if its copy was still to come,
  but the restart would also discard the held copies behind E and report no
  gap. The header of E + 63 or E + 64 counts, whatever the copy's status,
  because a failed or lost E + 63 would otherwise never fill the window.
  Held copies are still discarded at a restart rather than reissued.
- Copies under rules 2, 4 and 5 take any free slot. A slot kept free for
  rule 2, for example by storing a demoted line's copy only while two slots
  are free, would cover only the first failure of a run, because a demoted
  line's copy that goes first and fails makes its packet's repair a queued
  reissue that keeps a slot. It would also put a count of free slots on the
  header role path. A repeat gives up its slot when the standby copy beside
  it ends good, and keeps it as the queued reissue when that copy ends bad
  (section 6.2). While that standby copy is still arriving,
  neither line can bring a copy under rule 2, because the standby copy's
  line is still sending that copy, so it neither starts another copy nor
  has a first copy in flight.
- The line "passes" a packet through its newest FCS-good copy of any role
  whose end is taken while the line is live. A line that is down or not in
  use passes nothing, so its copies never cause a gap. A mark left from
  before the line went down still counts as that line's pass, and a gap
  then needs the other line to pass the packet, be down, or time out. A line
  that only delivers bad copies never passes anything, and its packets become
  gaps through the wait timer.
- A demoted line's copy that finds no free slot goes first rather than being
  dropped. A copy under rule 2 that finds no free slot is still dropped,
  because the packet's first copy is already in flight on the other line.
- Clearing an ``ENABLES`` line bit ends first and standby copies, not dropped
  copies, so the failover statistic counts only copies that mattered.
- The window is 64 packets: numbers from E - 64 to E - 1 are late copies,
  numbers outside E - 64 to E + 63 restart the numbering.
- The standby buffer is four fixed slots, so it holds at most four copies.
- Demotion counts the demoted line's good copies of any role.

16. Resources
=============

Out of context (run i5 of the arbiter's out-of-context run record, RTL of
8b6ccc9) the unit takes 2,605 TRELLIS_COMB cells (1,883 LUT4, 213 CCU2C and
31 LUT RAM blocks), 1,554 flip-flops and four DP16KD. It meets 125 MHz on
seed 1 (130.67 MHz) and seed 3 (129.87 MHz) and misses it on seed 2
(124.98 MHz). Seeds 4 and 5 were not run on this RTL. The budget is 1,800
LUTs and four block RAMs, so the unit is 45% over in logic. The early header path costs about 250 LUT4 (the select of the
header number ahead of the compares, a second read of the window and the
early role).
