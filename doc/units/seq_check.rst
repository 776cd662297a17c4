.. ============================================================================
.. seq_check.rst  Subscription and sequence checker
.. ============================================================================

==============================================
seq_check: Subscription and Sequence Checker
==============================================

1. Design
=========

``seq_check`` sits between a channel's decoder and its packer. It turns every
key of the item stream into a lookup of the sequence table, pairs the
verdicts that come back in request order with the entries, and passes the
delivered entries and every end to the packer in check order. It logs every
table write of the two first-copy contexts and replays the log of a failed
copy as restores. Repeated writes of an instrument by one copy are merged
into one log entry. A lookup of an item that came after the failure waits only
for the restores of its own instrument, which it finds by walking one short
chain of the log in each failed copy.
It also keeps the packet marks that decide whether a stale
entry is late or a duplicate, and it meters the reissue context through
``reissue_go`` and the reissue credits. Three instances are used, one per
channel, all in ``decode_clk``.

Items are taken in every cycle. Every key and first-copy end takes one of ten
buffers of 434 bits, so an entry that arrives before its verdict waits there.
The buffers are rows 0 to 9 of twelve DP16KD, 36 bits wide, whose read
register is ``chk_data`` itself, and their line and malformed bits are LUT
RAM, because the line flag is needed as the record leaves. Rows 16 to 511 of
the same block RAMs are the reissue ring, which holds context-2 entries and
ends until they may be checked, so the decoder takes a reissue at its own
speed whatever the credits do. A queue of pool rows gives the check order,
and its head leaves as soon as its record is complete. A lookup queue
of 16 places holds each lookup from its key until its verdict, and the undo
logs are two DP16KD used as 512 rows of 72 bits. Their entries are linked
into one chain per write filter set, and the filter, one more DP16KD, holds
the chains' heads.

2. Ports
========

All ports are in ``decode_clk``. The item, request, verdict and checked
streams follow the specification, sections Item stream, Table requests and
verdicts, and Checked stream. The ports are listed in the following table.

=============== ===== ==== =====================================================
Port            Width Dir  Meaning
=============== ===== ==== =====================================================
``clk``         1     in   ``decode_clk``, 93.75 MHz
``rst``         1     in   reset, active high
``item_valid``  1     in   item from the decoder, taken in every cycle
``item_ctx``    2     in   context 0, 1 or 2
``item_kind``   3     in   1 start, 2 key, 3 entry, 4 end
``item_data``   434   in   item fields
``reissue_go``  1     out  the decoder may take context-2 beats
``req_valid``   1     out  request to the request FIFO
``req_ready``   1     in   request FIFO not full
``req_data``    88    out  lookup (op 1) or restore (op 2)
``vrd_valid``   1     in   verdict from the verdict FIFO
``vrd_ready``   1     out  verdict taken
``vrd_data``    70    in   verdict
``chk_valid``   1     out  checked item, no ready
``chk_ctx``     2     out  context of the item
``chk_kind``    3     out  3 entry, 4 end
``chk_data``    434   out  the item as it arrived
``chk_flags``   8     out  envelope flags, section 4.2
``tok_req``     1     out  reissue credit wanted (level)
``tok_gnt``     1     in   reissue credit granted (pulse)
``tok_free``    1     out  reissue credit returned (pulse)
``cfg_valid``   1     in   configuration write strobe (unused)
``cfg_addr``    16    in   configuration address (unused)
``cfg_data``    32    in   configuration data (unused)
``stat``        10    out  statistics pulses, section 3
=============== ===== ==== =====================================================

The checker has no registers. Its block at 0x0400 + 0x20c is reserved.

3. Statistics
=============

Each bit of ``stat`` is a one-cycle pulse for the event in the following
table.

=== ===============================================================
Bit Event
=== ===============================================================
0   lookup sent
1   verdict deliver
2   verdict deliver with gap
3   verdict deliver late
4   verdict drop duplicate
5   verdict drop unsubscribed
6   verdict drop foreign
7   restore sent
8   log overflow: a table write not logged, or a failed copy without a log
9   item overflow: a key, end or reissue item dropped for lack of a buffer
=== ===============================================================

4. Operation
============

4.1 Lookups and check order
---------------------------

A first-copy key takes the next buffer, enters the check order and queues a
lookup in the same cycle. The lookup carries the key's instrument and
sequence number, ``inrng`` set when the instrument is below 262,144, and the
late bit of section 4.3. Lookups go to ``req_data`` in key order, one a cycle
while ``req_ready`` is high, ahead of restores. The lookup at the head of the
queue waits only behind a failed end's barrier, for the walks that send the
restores of its own instrument and for an empty restore register (section
4.4). A key that finds the lookup queue empty and no restore
under way is placed on ``req_data`` in the cycle it arrives, one cycle sooner
than through the queue. The entry that follows a key
on the same context is written into the key's buffer. An end that arrives
while its context still waits for an entry marks that key as cut short, and
the key's verdict is then only logged.

The check order is the order of the records in the order queue, which is the
order in which the lookups reach the request FIFO. The record at the head
leaves when it is complete, that is an end, or a key whose verdict is back and
whose entry has arrived or was cut short. The head index is registered, so a
record leaves at most every other cycle, four times the highest key rate.

Every record field is held in LUT RAM with one writer. The entry state
(filled or cut short) is written by the item of the cycle, which either takes
a buffer or settles the key that waits on its context. Verdicts are stored by
lookup number, because lookups and verdicts keep the check order. The verdict
of the head record is therefore back once more verdicts are stored than
lookup records have left.

Bits 87 to 54 of ``req_data`` are restore fields. They are loaded from the
restore register whatever the op, so a lookup carries the value after of the
last restore built there. The specification leaves these bits undefined for a
lookup.

4.2 Verdicts and output
-----------------------

Verdicts are taken in request order and attached to their records through the
lookup queue. A delivering verdict (codes 0, 1 and 2) passes the entry, and a
dropping verdict (codes 3, 4 and 5) removes it silently. Every end is passed,
whatever its status. The checked stream carries the item as it arrived, and
its flags are set as in the following table.

==== ===================== =====================================================
Bit  Flag                  Set when
==== ===================== =====================================================
0    instrument gap        entry with verdict 1
1    late                  entry with verdict 2
2    reissue               context 2, entries and ends
3    line B                item bit 432 (line) is 1, entries and ends
==== ===================== =====================================================

Bits 7 to 4 are zero. A verdict after a logged write holds ``vrd_ready`` low
for two cycles, because the log entry takes two rows and the write filter a
read and a write (section 4.4).

4.3 Late bit
------------

The late bit of a lookup is set for every reissue, and for a first copy whose
packet is older, in serial 32-bit arithmetic, than one of the following:

- the committed mark, the newest packet whose first-copy end was good,
- the packet of the other first-copy context, from its first key until its
  end leaves the checker, or until its restores are all sent when the end
  failed.

The committed mark moves only on a good first-copy end, and only forward. A
failed packet keeps counting until its restores are sent, so an older packet
in flight on the other line is judged late, not duplicate, against the values
that the failed packet wrote.

Only the packet of the last key on a context can be in flight in this sense.
Its end is recognized by the buffer that it takes, which is recorded per
context when the end arrives after a key of its packet, and a later key on the
context clears the record. No packet number is compared as the end leaves.

4.4 Undo logs and restores
--------------------------

The log has four slots of 64 entries. A first-copy start takes a free slot for
its packet, and every verdict with ``wrote`` set for that packet's lookups adds
an entry of instrument, value before and value after, in two rows. A good end
frees the slot when it leaves the checker. A start that finds no free slot
leaves its packet unlogged, and each of its writes, and its failed end, pulse
statistic 8. A start on a context whose last packet had no end releases that
packet's slot before it takes one, because no end will ever free it. The
item stream of the specification never sends such a start, so this only
keeps a malformed stream from holding a slot until a reset.

Repeated writes of an instrument are merged through a merge table per
first-copy context. The table of a write is that of the key's context,
whose start took the write's slot. It has eight merge sets, one for each
value of ``fold[2:0]``, where the fold is ``inst[3:0] ^ inst[7:4]``, and
each merge set has two ways. The ways are two LUT RAMs of 16 rows
(``merge_way0`` and ``merge_way1``) addressed by {context, fold[2:0]}. The
valid bit of each way and the older-way bit of each merge set are
registers with the same bit order (``merge_valid0``, ``merge_valid1`` and
``merge_older``). The fields are listed in the following table.

============ ===== ============================================================
Field        Bits  Content
============ ===== ============================================================
slot         2     log slot of the entry
index        6     log index of the entry
instrument   14    instrument bits [17:4]
fold bit 3   1     bits [3:0] of the instrument follow from the fold and bits
                   [7:4]
value after  33    value after of the newest write merged into the entry
link         7     link valid and link index of row 2i
valid        1     the way holds an entry (register, one per way)
older        1     way 1 is the older way of the merge set (register, one per
                   merge set)
============ ===== ============================================================

A logged write is merged into a way of its merge set when the way is valid,
holds the write's slot and instrument, and its value after equals the
write's value before. Only the entry's value after moves, so 44 updates of
one instrument leave one entry and one restore. A merge needs no free
entry, so it is made in a full slot too. Every logged write that is not
merged is a new entry. It takes the way that holds its slot and instrument
when either way does, and the older way otherwise, and the way is then
valid with the new entry's slot, index, instrument, value after and link.
A merge or a new entry makes its way the newer one. No merge set therefore
holds two entries of one instrument in one slot, and a valid way always
holds the newest entry of its instrument in its slot, which the merge
needs.

The newest entries of the last two instruments written in a merge set are
always held, and with them the two newest entries of the context unless
both are of one instrument. A copy that writes two instruments in turn,
while nothing else writes them, leaves one entry per instrument whatever
their folds, for example 5 and 65,541, which share a write filter set and a
fold. A copy that rotates through up to 16 instruments leaves one entry per
instrument while no merge set receives more than two of them. Three or more
instruments of one merge set, written in turn, evict each other. A
first-copy start clears the 16 valid bits of its context, and a write that
is not logged (statistic 8) clears all 32. The older-way bits are not
cleared. The writes of the other context do not take a way in the table.

The compare is made in the cycle in which the verdict is taken, from a
registered address, and a logged verdict holds ``vrd_ready`` low for the
two cycles that follow. The lookup queue's info word of the head lookup is
read a cycle ahead and registered (``done_info``) for this. The steps of a
logged verdict taken in cycle T are listed in the following table.

===== ========================================================================
Cycle Step
===== ========================================================================
T     Both ways of the merge set, their valid bits and the older bit are
      read. The compare result (``taken_match``), the way to write
      (``taken_way``) and the index and link of the way that holds the
      instrument are registered. Port A of the write filter reads the set.
T+1   The merge decision (``log_merge``) is made and row 2i+1 is written.
T+2   Row 2i is written with the link, which comes from the registered
      filter word for a new entry and from the way for a merge. The way is
      written with the same fields and link at the end of the cycle, and
      its valid bit and the older bit with it.
T+3   The next verdict can be taken. Its compare reads the way, link,
      valid bit and older bit written at the end of T+2.
===== ========================================================================

A verdict taken two cycles after a logged write (row 2i+1 in T+1) is
therefore compared against that write's way and link, and a merge into
that entry carries its link. The LUT RAM write lands before the read, so
no forwarding is needed. A start in cycle T stops the merge, and a start
in cycle T+1 does not clear the way that the write takes.

A merge into an entry that entries of other instruments have followed
gives the same table as the two entries would. Restores of different
instruments commute, and the entry is the newest of its instrument in the
slot, so compare-and-restore of the merged entry gives the word that the
two restores give whenever the word holds the new value after. A write of
the other context or a restore in between makes the value before differ
from the way's value after, and the write is not merged, unless the word
has come back to that value. That happens when the other line's failed
copy wrote the instrument and its restore put the value back, and the
merged entry then still restores the word that the two entries would.
The entry keeps its index, instrument, link and the fold of its
linked entry, so the chain, the filter word, the walk and the background
are unchanged. A slot gains merges only while its packet is in flight,
before any of its entries can be sent, so no sent mark is lost.

The entries of a slot are linked into one chain per write filter set
``inst[7:0] ^ inst[15:8]``, newest first. The two rows of an entry are laid
out as in the following table.

======== ======================================= ==============================
Bits     Row 2i                                  Row 2i+1
======== ======================================= ==============================
[3:0]    fold of the linked entry                value before, bits [3:0]
[32:4]   value before                            value before
[50:33]  instrument                              instrument
[63:51]  value after, bits [32:20]               value after, bits [12:0]
[70:64]  link valid [70], link index [69:64]     value after, bits [19:13]
[71]     sent mark                               unused
======== ======================================= ==============================

Bits 50 to 4 are the same in both rows. Row 2i+1 is written first, and row
2i a cycle later with the link and the fold of the linked entry, which come
from the filter word read for the same verdict and registered by then. The
fold of an instrument is ``inst[3:0] ^ inst[7:4]``. Row 2i is read first,
for the instrument, the link and the sent mark. Bits 35 to 0 are held in a block RAM
of their own, which a merge leaves as it is, so the value before stays that
of the first write of the run. A merge rewrites bits 71 to 36 of both
rows of its entry, with the link of row 2i taken from the way.

The write filter is a DP16KD of 1,024 words of 18 bits. Word {slot, set}
holds the fields in the following table.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
[17]    unused       zero
[16:13] fold         fold of the instrument of the set's newest entry
[12:7]  head         log index of the set's newest entry
[6:0]   generation   the slot's generation when the word was written
======= ============ =========================================================

A word is current when its generation equals the slot's, which counts up
when a start takes the slot, so the words of an earlier packet need no
clearing. Port A reads the set in the cycle the verdict is taken and, for
every logged write that is not merged, writes it two cycles later with the
new entry as the head. The new entry links to the old head when the word is
current and the old head is below the new index. A generation matches an
old word again after 128 starts of its slot, and the index test keeps every
link pointing to an older entry, so every chain ends. A merge leaves the
word as it is. A copy of 45 different instruments leaves about four of its
256 sets with two entries.

Port B reads the set of the head lookup, or of the key that enters an empty
queue, in the oldest slot that the lookup has still to walk. The word is
registered out of the block RAM before use, so its answer is known two
cycles after the read. The answer carries the lookup and the slot that it
was read from, and it counts only while both are unchanged.

A failed end (status 1, 2 or 3) places a barrier in the lookup queue when it
arrives. Lookups queued before it are sent as usual. The end leaves the
checker only after every earlier verdict, so when it leaves, every write of
its copy is logged. The barrier then lifts and the slot is queued for replay.

From then on, every head lookup walks its set in each slot that is replayed
or queued, oldest failure first. A word that is not current, or whose head
is not below the slot's count, ends the walk of that slot at once.
Otherwise the walk reads the chain's entries in turn, compares the whole
instrument of each with the lookup's, sends the entries of its own
instrument that were not sent before and passes over the others. It
follows a link only while the entry is in the lookup's set, which ends a
chain that a stale word joined to another set. A walk's restores go without
waiting for the spacing count. Each failed slot counts its entries not yet
sent, from its log count when its end is queued. A failed slot gains no
entry, so when its last unsent entry is sent, by a walk or by the
background, the slot leaves every walk at once, the walk in progress ends
there, and the slot's replay ends at the next pick, or as it is loaded
when it is still queued. The lookup may leave once it has walked every
such slot and the restore register is empty, so every restore of its
instrument is in the request FIFO ahead of it. A slot queued while the
lookup waits is added to its walk. The slots of a new head are taken in its
first cycle, in which it is never sent.

In the background, the replayed slot's entries are read from the newest
index down. An entry takes three cycles: a pick, in which row 2i is read, a
cycle for row 2i+1 and an assembly. Within a walk, an entry whose fold
differs from the lookup's is of another instrument, and two instruments of
one set, which differ in their low byte, mostly differ in their fold. The
walk knows an entry's fold before it reads the entry, from the filter
answer or from the row that links to it. The row 2i+1 of such an entry is
not read. In the cycle in which its row 2i leaves the block RAM, the next
entry's row 2i is read from the link in that row, and the registered set
test of the following cycle decides whether that read is used, so such an
entry costs one cycle. Any other entry goes through the assembly, where the
next entry's row 2i is read from the registered link, and costs two cycles.
A background entry is read only when the spacing count is two or less.
After every lookup that walked, the background has the next pick if its
spacing count allows, and keeps the entry that it reads on that turn.
Otherwise the walks come first, and an entry in hand is dropped when a
head lookup has a slot to walk, and read again later. The background
therefore reads at least one entry between two walking lookups, so a
stream of lookups that walk the slot cannot hold its replay open. The walk and the background send the entries of one instrument
in one slot newest first, and the slots in the order of their failed ends.

A walk sends the first unsent entry of its instrument in a slot as a
restore of its own, as the background does. It joins every later one in a
composite: the first joined entry sets the composite's value after and value
before, and each further entry whose value after equals the composite's
value before moves the value before to its own. An entry that does not join
sends the composite and starts a new one. A joined entry is registered for a
cycle before the compare, because the block RAM's clock-to-out leaves no
time for it. When the slot's chain ends, the composite is sent before any
other pick, so neither the background nor the walk of the next slot can
send an older entry of the instrument ahead of it, and the lookup waits for
it as for any restore. Every joined entry sets its sent mark as a sent
entry does.

Every entry sent, by the background or by a walk, sets a sent mark in bit
71 of its row 2i. Both read the mark with the row and pass over a marked
entry. The mark is written back into the log with the rest of the row, in
the first cycle in which no verdict is logged, and an entry whose mark is
still waiting to be written counts as marked. Log writes clear the mark, so
only entries of the current packet are compared. The mark and the
instrument are tested on row 2i after it is registered, so that the block
RAM's output drives no further logic, apart from the link of a walk's next
read and the fold compare of the entry that it links to, which is
registered. A restore leaves the log only into an empty restore register
and with no mark waiting. A walk's entry that reaches the assembly waits
for both whether or not it is sent, which keeps the instrument compare off
the walk's next step, and the background's three cycles an entry stretch
while lookups hold the request port or verdicts are logged.

Every restore adds ten cycles to a spacing count, which falls by one a
cycle. A background restore is sent only when the count is zero and no
lookup is sent in that cycle, so the restores of a channel average at most
one every ten cycles whatever else is sent. Slots are replayed in the order
of their failed ends, and a slot is freed after its last entry.

Restores of different instruments commute, so sending the entries of other
instruments in any order gives the same table. ``sram_ctrl`` takes a
channel's requests in order, so every lookup of an item that arrived after
the failure reaches it after the restores of its instrument.

4.5 Reissue
-----------

Context-2 starts and keys are ignored, because an entry carries its instrument
and sequence number in words 0 and 1. A context-2 entry or end takes the next
row of the reissue ring on arrival, rows 16 to 511 in turn, and its key, line
bits and end flag go into a block RAM of their own at the same index. The
oldest keys are read ahead into a window of six places in LUT RAM, which an
item reaches two cycles after its arrival. The oldest item of the window
joins the check order in a cycle with no first-copy key or end: an end at
once, an entry only while the checker holds a reissue credit and has no
restore to send and no failed end waiting. The entry's lookup is sent with
the late bit set and is not logged. Its row is freed when its record leaves
the check order.

``tok_req`` is high while the oldest reissue item is an entry, no credit is
held, and the checker has no restore to send and no failed end waiting. It
falls in the cycle after ``tok_gnt``. The credit is used by the promoted
entry, and ``tok_req`` rises again for the next entry, so a checker can have
several reissued entries in flight, up to the card's three credits. A
delivered entry keeps its credit with its envelope. A verdict that drops the
entry returns the credit, and so does a credit that is held while a restore
or a failed end waits, so that another channel can reissue during the
replay. Both can fall in one cycle, so the returns wait in a count and
``tok_free`` pulses once a cycle, two cycles after the dropping verdict is
taken when nothing waits.

``reissue_go`` is registered, and is high in the cycle after one in which
fewer than 480 of the ring's 496 rows were in use. The decoder issues no
context-2 beat while ``reissue_go`` is low (``decoder`` section 3), so once
it falls, items arrive only from beats issued before, for at most five
cycles. The items that arrive after the 480th are then at most an entry and
the end that follows it, because the entries of a packet are at least eight
beats apart, and the 16 rows held back cover them. A reissue is therefore
decoded in the cycles that first copies leave, also while the checker
replays a failed copy, and its items wait in the ring for a credit. A
context-2 item that finds the ring full is lost and raises statistic 9.

5. Sizes
========

The undo log must cover a failing packet of each first-copy context and a new
packet on the same context while the first one's restores are still being
sent. A 1,472-byte payload holds at most 45 entries of 32 bytes, and a
1,536-byte frame limit caps a packet at 47, so four slots of 64 entries cover
two packets per context. Each entry takes two 72-bit rows, 512 rows in all.

A record is held from its key until its verdict, which takes 15 to 18 cycles
unloaded. Behind a failed end, its lookup also waits for the rest of the
failed copy's verdicts, up to 18 cycles, and for its walks. The walk of one
failed slot reads each entry of the lookup's set once, after three cycles
for the filter answer, so with E entries in the set it takes at most
3 + 2E cycles, 93 for a copy of 45 entries that share one set and one fold.
Its restores then leave ``sram_ctrl`` at one a controller frame. A slot is
walked only while it holds an unsent entry, and the background reads at
least one entry after every walking lookup, so a replay of n entries ends
after at most n background entries. Each is separated from the next by at
most one walking lookup and the spacing count, which bounds a 45-entry
replay at about 45 x (93 + 3 + 10) = 4,770 cycles (51 us) whatever the
lookups do.

The ten first-copy buffers keep two for ends, so at most eight keys are
open, and a key that finds fewer than three free is dropped with
statistic 9. At wire rate eight keys span 192 cycles, so the stream of two
instruments in one set in section 6 drops no key. At full decoder speed,
where eight keys span 64 cycles, it kept at most six open in the run that
section 6 gives. A failed copy whose entries crowd one set and one fold makes every
lookup of that set wait up to 93 cycles for its walk, more than three keys
at wire rate, so keys of such a set can be dropped until the slot's last
unsent entry is sent (decision 9).

The reissue ring takes the block RAM rows that the first-copy buffers leave.
Its 480 open rows hold ten reissues of 44 entries with their ends, while the
card checks up to three reissued entries per credit round trip of 335 to
414 ns (specification, section Late FCS failure), so a channel's run of failed
first copies no longer holds the arbiter's standby slots for the time that
their checking takes.

The resources of one instance are listed in the following table, from the
out-of-context run of commit f400af5.

================ ======= =============================================================
Resource         Count   Use
================ ======= =============================================================
LUT sites        2,422   placed, of 1,542 LUT4, 150 carry cells and 77 LUT RAM blocks
Flip-flops       1,254   marks, queue pointers, merge valid and older-way bits, the
                         walk's composite, request and output registers
DP16KD           17      12 for buffer bits 431 to 0 and the reissue ring, 2 for the
                         undo logs (512 x 72), 1 for the write filter and chain heads
                         (1,024 x 18), 2 for the ring's keys (512 x 54)
================ ======= =============================================================

The LUT RAM blocks hold the two ways of the merge table (32), the lookup queue (13 for
the requests, 6 for the verdict fields), the window of reissue keys (14),
the record fields, check order, line bits and verdicts (9), the barrier
marks (2) and the restore queue (1).

The buffers take twelve block RAMs because a whole 434-bit item is written in
one cycle and a DP16KD takes at most 36 bits a cycle. They replace 109 LUT RAM
blocks (654 LUT sites). The three checkers so use 51 DP16KD against the
budget's 6, and the whole design 179 of the device's 208 against the
requirements' 137. The unit is 822 LUT sites over its 1,600-LUT estimate,
and the chain heads take no LUT RAM because they share the filter's block
RAM. The alternative, writing an item in
two cycles into seven DP16KD, would need a 434-bit staging register and add a
cycle to every envelope.

6. Latency
==========

The latencies in the following table were measured in simulations of the
three checkers, their FIFOs and ``sram_ctrl`` with no other load. The key to
verdict figures are from the unit testbench, the entry figures from the
earlier self-check simulation, which the buffer change does not alter. The
rows after a failure are the worst of the unit testbench's tests of one
failed copy (the burst, the single filter entry, the full set and the set
of other instruments) and of two queued copies from the offsets at which
the second one's barrier has lifted. Their bounds in the testbench are 26,
30, 29 and 30 cycles for the last four rows.

================================================ ==================================
Path                                             Cycles of ``decode_clk``
================================================ ==================================
key to ``req_valid``, lookup queue empty         1
key to verdict taken                             15 to 18 (160 to 192 ns)
entry to ``chk_valid``, verdict already back     2
entry to ``chk_valid``, decoder at full speed    12 to 17
request to verdict during a 45-entry replay      40 or fewer
key to verdict after a failure, instrument not   18 to 21
written by the failed copy
key to verdict after a failure, instrument       25 or fewer (267 ns)
written once, no other entry in its set
key to verdict after a failure, instrument       27 or fewer
written twice, one other instrument in its set
key to verdict after a failure, instrument not   29 or fewer
written, eight other instruments in its set
key to verdict after two failures, instrument    28 or fewer
written by the copy queued behind the replay
================================================ ==================================

Of the 15 to 18 cycles, ``sram_ctrl`` takes 11 to 14 ``sys_clk`` cycles from
the head of its FIFO to the verdict, and the two crossings and the checker's
own registers take the rest. At wire rate an entry's last byte comes 24 bytes,
or 192 ns, after its first eight, so the verdict and the entry arrive at about
the same time and the checker adds 2 cycles (21 ns). When the decoder drains
at full speed the entry follows its key by six cycles and waits for the
verdict.

A lookup of the packet that follows a failed copy waits in the checker for
the rest of the copy's verdicts and then for its walks. The walk of a slot
that holds no entry of its set takes three cycles (the filter read, its
register and the answer). When the copy wrote its instrument once, the
filter answer, the two row reads, the restore register and the request port
take six cycles, and in ``sram_ctrl`` the lookup shares a frame with its
restore (``sram_ctrl`` section 7), so at wire rate its verdict comes about
75 ns after the entry's last byte instead of 16 ns. Each further entry of
its set in the copy adds one cycle when its fold differs from the lookup's
and two otherwise, each further failed slot about three,
and each further restore of its instrument one controller frame (40 ns),
because a second restore waits at the FIFO head for the channel's restore
register. The 45-entry row is from the unit testbench's burst, whose first
key after the failure is an instrument that the failed copy wrote.

Two instruments that alternate in one set are the stream that
verification uses for the merges of section 4.4. Channel 0 owns X = 0x00101
and Y = 0x00202, both in set 0x00, with folds 1 and 2. The first copy of
packet N carries 22 entries that write X and Y in turn, X first, each with
the next sequence number of its instrument. Every write after the first of
its instrument merges into that instrument's entry, so the slot holds two
entries. N ends with a failed FCS. Packets N+1 and later are first copies
on the other line with the same 22 entries in the same order, at wire
rate, one key every 24 cycles, and the first key of N+1 arrives at any
time after N's failed end. The bounds of this stream are listed in the
following table.

============================================ ==================================
Quantity                                     Bound
============================================ ==================================
entries in the failed slot                   2, one restore per instrument,
                                             from 111 to 100
end of the replay after the failed end       56 cycles (18 + 2 x (6 + 3 + 10))
key to verdict, every key of N+1 and later   30 cycles or fewer (320 ns)
keys dropped (statistic 9)                   none
============================================ ==================================

When the barrier lifts, the background sends Y's entry and, after the
spacing count, X's, so the replay ends about 20 cycles later and every
later lookup goes without a walk. A first X key that comes before that
waits for the rest of the barrier, walks Y's entry in one cycle, because
the folds differ, and its own in two, and shares a controller frame with
its restore, like the row of an instrument written once in the table
above. The unit testbench measured 18 to 29 cycles from key to verdict and
replay ends 15 to 24 cycles after the failed end, for first keys 1 to
1,000 cycles after the failed end, with at most two keys open (commit
37dfc91).

A copy that writes up to 16 instruments in turn leaves one entry per
instrument while no merge set receives more than two of them (section 4.4).
Three instruments written in turn by a copy of 45 entries, in one filter
set with folds 1, 2 and 3, leave three entries and one restore each. The
unit testbench measured at most 31 cycles from key to verdict for any live
key, for a first key one cycle after the failed end, and at most 18 when
the first key comes 40 cycles or more after it. With the three instruments
in three filter sets the worst was 29 cycles (commits 2ef7fa5 and f400af5).
Before the merge table the same streams gave up to 175 and 92 cycles.

Three or more instruments of one merge set evict each other, so a copy that
rotates through them gets no merge, and each of its writes adds an entry. A
lookup after its failure then waits as section 5 gives, for a walk of up to
3 + 2E cycles for E entries of its set and one controller frame for the
second restore of its instrument, because the walk joins the later entries
of its instrument into one composite (section 4.4). Three instruments of
one filter set and one fold, written in turn by a copy of 45 entries, give
a walk of 93 cycles and two restores.

At full decoder speed (a key every 8 cycles, the entry 6 cycles behind)
the stream has no bound of its own. A copy of the unit testbench's stream
at that rate, with every start of N+2 and later placed after the previous
end, dropped no key, kept at most six open and gave 18 to 42 cycles from
key to verdict, the highest for first keys within 12 cycles of the failed
end (commit 37dfc91, run record Alternating stream of one filter set).

7. Resets
=========

A reset clears every buffer, queue, log slot, mark, the credit flag and the
count of owed returns, and holds ``req_valid``, ``vrd_ready``, ``chk_valid``,
``tok_req`` and ``reissue_go`` low. Credits held at the time of the reset are
not returned here. ``envelope_buffer`` counts them and brings them home as
the reset ends.
Lookups in flight are forgotten, so the checker, its two crossings and
``sram_ctrl`` must be reset together. A checker that kept running across a
reset of the other side would wait for verdicts that never come, and a
controller that kept running would return verdicts of the old traffic.

8. Decisions
============

The following points were left open by the specification and are decided
here.

1. Keys that do not fit are dropped with their entries, and counted. Ends
   have a reserve of two buffers. An end that still does not fit is dropped
   and its log slot freed, so its restores are lost, and counted. The unit
   testbench's 45-entry burst drops no key. The self-check stress that
   dropped 8 of about 2,800 keys at full decoder speed ran with the earlier
   barrier, which held every later lookup for the whole replay, and has not
   been repeated.
2. Context-2 keys and starts are not used. A context-2 entry without a key,
   or a key without an entry, is therefore handled without a lookup.
3. A lookup of an item that arrived after a failed end waits for the failed
   copy's other verdicts and then only for the restores of its instrument,
   which it sends itself by walking its set in every failed slot not yet
   replayed (section 4.4). A lookup of the other line's packet that was sent
   before the failed end arrived sees the failed copy's writes, because the
   failure was not known yet.
4. A failed packet counts toward the late bit of the other context until its
   restores are sent (section 4.3).
5. A reset drops every entry in the checker, not only those whose verdicts
   were in flight, which covers the reset table of the specification when
   the checker is reset with its crossings.
6. The statistics count verdicts as they are taken, reissue verdicts
   included.
7. The background sends a slot's entries from the newest index down, and a
   walk the entries of its instrument newest first, so the entries of one
   instrument leave in the order that compare-and-restore needs. Every
   restore adds ten cycles to the spacing count, and background restores
   wait for it, so a channel averages at most one restore every ten cycles.
   The spacing is fixed, because the checker cannot see the load of the
   other channels.
8. A write is merged only into a way of its merge set in its context's
   merge table, because a search of the slot for the instrument would cost
   a comparator per entry. Two ways, with the older one replaced, hold the
   newest entries of the last two instruments of each merge set and so
   cover two instruments in turn whatever their folds, which one place per
   fold did not. Each context has a table of its own, so the other
   context's writes take no way. The table is held in LUT RAM, because
   banks of four held entries per context in registers made the whole
   design unroutable on four seeds (run record Whole-design place and
   route, R97 to R100). The two ways take the 32 LUT RAM blocks of 16
   places per context, and out of context the unit grew by 31 LUT sites and
   17 flip-flops over the one-way table (run record Merge table, two ways).
   A merge into the set's head entry alone would not help the alternating
   stream, whose head is always the other instrument's entry.
9. The log links the entries of a set rather than of an instrument, because
   the filter word has room for one head and the log row for one link. A
   walk therefore passes over the entries of other instruments in its set,
   at one cycle each when their fold differs from the lookup's and two
   otherwise. Instruments chosen so that many share a set would lengthen
   every walk in that set, up to 45 entries for one copy, and keys of that
   set can then be dropped until the slot's last unsent entry is sent
   (section 5).
10. A lookup is never sent while the restore register holds a restore,
    whatever its instrument, because that costs at most a cycle and saves
    an instrument compare on the request path.
11. A failed slot leaves every walk as soon as its count of unsent entries
    reaches zero, rather than when the background reaches its last index,
    so entries that walks have already sent are not walked again. Sent
    entries stay linked, because unlinking one in the middle of a chain
    would rewrite its predecessor's row.
12. The background takes a turn after every walking lookup and keeps the
    entry that it reads on that turn, so a replay ends in bounded time
    whatever the lookups do. This costs a walk at most three cycles.
