.. ============================================================================
.. decoder.rst  Cut-through SBE decoder datasheet
.. ============================================================================

============================
decoder: Cut-Through Decoder
============================

1. Design
=========

One ``decoder`` serves one channel in ``decode_clk``. It takes the three
context streams of the arbiter (first copies from line A, first copies from
line B, and reissues), decodes the SBE messages of each packet as the beats
arrive, and emits start, key, entry and end items to the checker. The three
contexts share one datapath that decodes four bytes a cycle. Each context
keeps its own parse state, so the contexts interleave beat by beat.

Every context has a 16-beat queue in LUT RAM. An issue stage takes one queue
head per cycle into a four-stage pipeline:

======= ========= ============================================================
Stage   Name      Work
======= ========= ============================================================
S0      issue     picks the context, reads its head, compares the beat index
                  with the context's capture targets
S1      capture   forms 4-byte captures from the beat and the context's
                  previous beat, computes the template row index, presents
                  an early key
S2      schedule  updates message and entry positions, reads the template
                  row, checks lengths, decides the item of the beat
S3      setup     loads field targets from the row, stores field values,
                  assembles the item
======= ========= ============================================================

A capture takes the four bytes that end at a known packet position ``X``. The
beat that holds ``X`` and the previous beat of the same context hold all four,
so every capture completes in one beat. The message header, the group header
with the key, each of the six fields and the transact time have their own
capture units, each with a target position per context. The issue stage
compares the index of the beat it issues with the targets of that context.

The next target of a unit is computed in the schedule or setup stage and
must be written before the issue stage compares the beat that needs it. A
target written in the schedule stage is seen by the beat issued three beats
later, and one written in the setup stage four beats later. Every target is
at least five beats ahead of the write that sets it, because item starts are
at least 32 bytes apart and the group header and the first entry lie at
least 22 bytes after the ``version`` field. The transact time, which may start right
after ``version``, is compared in the setup stage itself. This is how the
next-item recurrence through the length fields and the byte-lane shifter is
pipelined, with every path inside one cycle and no multicycle constraint.

The field values of the three contexts are held in one LUT RAM store of
six 32-bit words per context, addressed by the context in the setup stage.
Its read port is the context multiplexer of the entry's fields. A field
captured in the beat that emits the entry is written only at the end of that
stage, so the item takes it from the stage register instead.

The template table (section 8) holds 32 rows. Row bits 1 to 95 sit in
three EBR, read with the index formed in the capture stage. The valid bit is
in registers so that a reset can restore it, and bits 96 to 111 are in LUT
RAM, because the three EBR have only 13 bits to spare.

2. Ports
========

All ports are in ``decode_clk``. The three context ports have the same
signals, with ``N`` = 0, 1, 2. They are listed in the following table.

=============== === ===== ===================================================
Port            Dir Width Meaning
=============== === ===== ===================================================
clk             in  1     ``decode_clk``
rst             in  1     reset, asserted asynchronously, released
                          synchronously
ctxN_valid      in  1     beat or end token valid
ctxN_ready      out 1     queue has room (context 2 also needs reissue_go)
ctxN_data       in  32    payload bytes 4k to 4k+3, byte 4k in bits [7:0]
ctxN_bytes      in  3     valid bytes in a beat, 1 to 4, 0 in an end token
ctxN_first      in  1     first beat of a packet
ctxN_end        in  1     end token
ctxN_status     in  2     line status in the end token
ctxN_seq        in  32    packet sequence number, with the first beat
ctxN_line       in  1     line of the copy (0 A, 1 B), with the first beat
ctxN_time       in  32    receive time of the packet, with the first beat
reissue_go      in  1     context 2 may be taken
item_valid      out 1     item valid, at most one per cycle
item_ctx        out 2     context of the item
item_kind       out 3     1 start, 2 key, 3 entry, 4 end
item_data       out 434   item fields (section 6)
cfg_valid       in  1     configuration write
cfg_addr        in  16    configuration address
cfg_data        in  32    configuration data
stat            out 12    statistics pulses (section 9)
=============== === ===== ===================================================

``ctxN_time`` is an addition to the context stream of the specification,
section 7.4, which does not carry the line stream's ``line_time``. The
arbiter passes ``line_time`` of the copy's first beat on it, and it becomes
word 10 of every entry of the packet.

3. Context Queues and Issue
===========================

A context queue holds 16 beats or end tokens. ``ctx0_ready`` and
``ctx1_ready`` are high in every cycle outside reset unless the queue holds
16 entries. At wire rate the arbiter delivers a beat per line about every
three cycles, and the datapath takes one per cycle, so these queues do not
fill in operation. ``ctx2_ready`` is high when ``reissue_go`` is high and queue 2 has
room.

In each cycle the issue stage takes one queue head, an end token like a
beat, by the following rules:

1. If queues 0 and 1 both hold a beat, the one not taken the last time
   either was taken goes first, so a first copy waits for at most one beat of
   the other.
2. Otherwise a waiting beat of queue 0 or 1 is taken.
3. Otherwise the head of queue 2 is taken if ``reissue_go`` is high in that
   cycle.

No context-2 beat is issued in a cycle where ``reissue_go`` is low. Beats
already issued still produce their items up to five cycles later.

The decoder uses ``ctxN_bytes`` only to know which positions of the last beat
exist. A beat with fewer than four bytes must be the last of its packet.
The first beat's payload bytes 0 to 3 are not used, and ``ctxN_seq`` stands in
for ``packet_seq``.

4. Pipeline and Latency
=======================

A beat transferred at clock edge *t*, with no other beat ahead of it, is
issued in the next cycle and its item is presented on ``item_valid`` in the
cycle that ends with edge *t* + 5. The latency is therefore 5 cycles
(53.3 ns). A beat of the other first copy issued ahead adds one cycle, for
6 cycles (64 ns), which is the decoder's share of the latency budget.

A key can leave two cycles earlier, from the capture stage, and is then
presented in the cycle that ends with edge *t* + 3 (32 ns). It does so when
both of the following hold, and otherwise it leaves with the latency above:

- the previous beat of the same context was issued at least two cycles
  before the key's beat,
- in the cycle after the key's beat is issued, the setup stage holds no item.

At wire rate the beats of one context are three cycles apart, so a key of a
first copy leaves early unless the beat issued two cycles before it produced
an item. Keys of a context whose beats are issued in consecutive cycles, as
from a full queue, leave at 5 cycles.

Each item is produced by one beat, as listed in the following table.

======== ===================================================================
Item     Beat that produces it
======== ===================================================================
start    the first beat
key      the beat holding entry byte 7
entry    the beat holding the entry's emission byte (section 5.3)
end      the end token
======== ===================================================================

The emission byte is at most the entry's last byte, so the latency from an
entry's last byte to its entry item is 5 cycles at most. A key and the entry
item of the same entry are at least five cycles apart, because their beats
are at least five beats apart. The entry item before a key comes from a beat
at least two beats earlier, so it has left when the key leaves early. Items
of one context therefore keep their order, and no beat produces more than
one item.

5. Packet Parsing
=================

5.1 Positions and messages
--------------------------

Positions count payload bytes from the start of the packet. The first
message starts at position 12, and each message starts where the previous
one ends, at its start plus ``msg_size``. A message end beyond position
2,047 is taken as 2,047. Packets are at most 1,536 bytes, so such a message
always runs past its packet.

The message header is taken in three captures: ``msg_size``,
``block_length`` with ``template_id``, and ``schema_id`` with ``version``.
The template row is read with the index ``{version == 2,
template_id[3:0]}``. A message is decoded when all of the following hold,
and is otherwise skipped (section 7):

- ``schema_id`` is 1,
- ``version`` is 1 or 2,
- ``template_id`` is at most 15,
- the row is valid.

5.2 Entries
-----------

A decoded message whose row has the group bit has a group header at position
``G`` = message start + 10 + ``block_length``, and its first entry starts at
``G`` + 3. Entry *j* + 1 starts ``entry_length`` bytes after entry *j*. A
message without the group bit has no entries. The bytes of a message after
its last entry and the bytes of an entry after its fields are skipped.

A field with descriptor width 1, 2 or 3 is 1, 2 or 4 bytes at entry offset
``offset``, little-endian. A signed field is sign-extended to 32 bits, and
any other is zero-extended. A field of width 0 is the descriptor's constant,
sign-extended from 8 bits when the signed bit is set. A non-constant field
whose bytes do not all lie inside the entry (``offset`` + bytes greater than
``entry_length``) reads as 0.

5.3 Emission byte
-----------------

The entry item is produced by the beat holding the entry's emission byte.
This is the larger of entry byte 27 and the last byte of every non-constant
field that lies inside the entry. Byte 27 keeps the entry item at least five
beats after the key, whose byte is 7. The emission byte is never beyond the
entry's last byte, because ``entry_length`` is at least 32.

5.4 Transact time
-----------------

``transact_time`` is the 8 bytes at root block offset ``time_offset``. If
``time_offset`` + 8 is greater than ``block_length``, words 8 and 9 of the
message's entries are 0.

5.5 End of packet
-----------------

When the end token arrives, a key whose byte 7 did not arrive is not emitted,
and an entry whose emission byte did not arrive is not emitted. An entry
whose emission byte arrived has been emitted, even if the packet ends before
its last byte. Status 3 (overrun) is passed on unchanged.

6. Items
========

Every item carries ``packet_seq`` in bits [431:400] and the line in bit
[432]. The other fields depend on the kind, as listed in the following table.
Bits not listed for a kind are 0.

======== ============ ========================================================
Kind     Bits         Field
======== ============ ========================================================
start    [351:320]    receive time (``ctxN_time`` of the first beat)
key      [31:0]       instrument (entry bytes 0 to 3)
key      [63:32]      instrument_seq (entry bytes 4 to 7)
entry    [383:0]      words 0 to 11 of the envelope, word k at [32k+31:32k]
entry    [399:384]    template_id
end      [1:0]        line status of the end token
end      [433]        malformed (section 7)
======== ============ ========================================================

The twelve words of an entry item are listed in the following table.

==== ================== ======================================================
Word Field              Source
==== ================== ======================================================
0    instrument         entry bytes 0 to 3
1    instrument_seq     entry bytes 4 to 7
2    price              descriptor 0
3    size               descriptor 1
4    orders             descriptor 2
5    level              descriptor 3
6    action             descriptor 4
7    type               descriptor 5
8    transact_time low  root block, ``time_offset`` to ``time_offset`` + 3
9    transact_time high root block, ``time_offset`` + 4 to ``time_offset`` + 7
10   receive time       ``ctxN_time`` of the packet's first beat
11   entry index        entries emitted before it in the packet, from 0
==== ================== ======================================================

A context's items for one packet are a start, then a key and an entry for
every decoded entry, then an end. An entry cut short by the end of the packet
may have a key without an entry (section 5.5). An end token that does not
follow a first beat of its context, as after a reset in mid-packet, produces
no item.

7. Skipped and Malformed Messages
=================================

A skipped message produces no items. Decoding goes on at the next message,
and the skip is counted. Only the ``msg_size`` check below applies to it.

A malformed message ends decoding of its packet. No further start, key or
entry item of the packet is produced, every item before it stands, and the
end item has ``malformed`` set. The checks, and the point at which each one
stops the packet, are listed in the following table.

=== ===================================================== =======================
No. Condition                                             Packet stops
=== ===================================================== =======================
1   ``msg_size`` below 32 (any message)                   at the message header
2   ``block_length`` below 19 or above 255                at the message header
3   10 + ``block_length``, plus 3 with a group, exceeds   at the message header
    ``msg_size``
4   ``entry_length`` below 32 or above 255                at the group header
5   ``entry_count`` above 0 and the first entry ends past at the group header
    the message end
6   another entry remains and it would end past the       after the entry item of
    message end                                           the entry before it
7   status 0 and the packet does not end exactly at the   at the end token
    end of its last message (or is shorter than 12 bytes)
=== ===================================================== =======================

Checks 2 to 6 apply to decoded messages only. Check 7 also flags a packet
that stops inside a message header. A packet whose status is not 0 is
flagged only by checks 1 to 6. Checks 5 and 6 together implement "the group
runs past ``msg_size``": every entry that fits is decoded, and the packet
stops before the first entry that does not. The message ends are saturated
as described in section 5.1.

8. Template Table
=================

8.1 Registers
-------------

The table is written through the configuration bus, block 0x0300 to
0x037F, as listed in the following table. It is write-only here.

=================== ====== =========================================================
Address             Access Contents
=================== ====== =========================================================
0x0300 + 4r + w     W      row ``r`` (0 to 31), bits [32w+31:32w]; w = 3 holds
                           bits [111:96] in data bits [15:0]
=================== ====== =========================================================

Row ``r`` is used for ``{version == 2, template_id[3:0]}`` = ``r``, so rows 0
to 15 are version 1 and rows 16 to 31 version 2. A row must be written
completely before a packet that uses it, and must not be rewritten while such
a packet is decoded, because the row is read at the ``version`` field and
again at the group header. The valid bit takes effect immediately, so
software should write words 1 to 3 first and word 0 last.
``cfg_valid`` must be high in at most one cycle of any three, which
``cdc_handshake`` always gives.

8.2 Row layout
--------------

The bit layout of a row is listed in the following table.

========== ========= =========================================================
Bits       Field     Meaning
========== ========= =========================================================
[0]        valid     row in use
[1]        group     template has a repeating group
[9:2]      time      ``time_offset`` in the root block
[26:10]    price     descriptor 0, word 2 of the entry
[43:27]    size      descriptor 1, word 3
[60:44]    orders    descriptor 2, word 4
[77:61]    level     descriptor 3, word 5
[94:78]    action    descriptor 4, word 6
[111:95]   type      descriptor 5, word 7
========== ========= =========================================================

Within a descriptor, bits [5:0] are the offset, [7:6] the width, [8] the
signed bit and [16:9] the constant.

8.3 Reset contents
------------------

After reset, rows 1 to 4 hold the templates of the specification, section
2.4, and every other row is invalid. Their words are listed in the following
table. A level that template 2 does not carry is the constant 0.

=== ============ ============ ============ ============
Row Word 0       Word 1       Word 2       Word 3
=== ============ ============ ============ ============
1   0x6007_2003  0x4009_0006  0x0014_C00A  0x0000_002A
2   0x6007_2003  0x0009_4006  0x8015_8000  0x0000_002B
3   0x8007_3003  0x0008_A006  0x8180_0009  0x0000_0024
4   0x0000_0001  0x0000_0000  0x0000_0000  0x0000_0000
=== ============ ============ ============ ============

Reset restores the valid bits at once. Rows 1 to 4 are reloaded in the first
four cycles after reset that carry no configuration write. A word of these
rows written by software before its reload is kept. The other rows keep
their contents but are invalid until software writes word 0 again. A packet
arriving in the first cycle after reset reads its first row no earlier than
seven cycles later, after the reload.

9. Statistics
=============

The decoder has a ``stat`` vector of one-cycle pulses, four per context, as
listed in the following table. Bit ``4c + i`` is event ``i`` of context
``c``.

=== ===================== ===================================================
i   Event                 Cycle of the pulse
=== ===================== ===================================================
0   message decoded       with the item of the message's version beat
1   entry decoded         with the entry item
2   message skipped       with the item of the message's version beat
3   packet malformed      with the end item that has ``malformed`` set
=== ===================== ===================================================

"With the item of a beat" means the cycle in which that beat's item would be
on ``item_valid``, whether or not the beat produces one. A message that
fails check 2 or 3 is not counted as decoded.

10. Reset
=========

While ``rst`` is high, ``ctxN_ready``, ``item_valid`` and ``stat`` are low.
Reset empties the queues and the pipeline and clears every context. The
field store is not cleared, because the row load at a message's ``version``
field writes all six fields of its context before any entry of the message
can leave. A packet
whose first beat arrives after reset is decoded completely. Beats of a packet
cut by the reset are lost, and a context that resumes in the middle of a
packet produces no items until its next first beat.

11. Resources and Timing
========================

The decoder alone was placed out of context on the LFE5U-85F-8BG756 at
125 MHz, a third above ``decode_clk``. The results are listed in the
following table.

================= ==========================================================
Item              Result
================= ==========================================================
LUT sites         5,551 (LUT4 4,045, CCU2C 299, LUT RAM 110 blocks)
Flip-flops        3,308
EBR               3
Fmax, seeds 1-4   138.26, 137.27, 133.85, 131.68 MHz
================= ==========================================================

The LUT count is 11% above the 5,000 planned. The largest parts are the
item multiplexer over three contexts for the words other than the fields,
the six field rotations with their width and sign extension, the three
context queues (324) and the field store (48 LUT RAM blocks, 288 LUT sites,
which replaced 576 flip-flops and about 380 LUT4 of multiplexer). The early
key path of section 4 costs about 130 LUT sites, of which the seq word beside
the setup-stage item takes about 70, and clearing the transact time at the
row load instead of masking it gives about 60 back. The figures come from
run d1 of the decoder's out-of-context record.
