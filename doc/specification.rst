.. ============================================================================
.. specification.rst  Feed handler functional specification
.. ============================================================================

=====================================================
cierzo-fh Three-Channel Feed Handler: Specification
=====================================================

1. Design
=========

The card receives three market-data channels, each on an A and a B gigabit
line, and writes every subscribed book entry as a 64-byte envelope into one of
sixteen host rings. The device is an LFE5U-85F-8BG756 (83,640 LUT4, 208 EBR of
18 Kbit). The design is Verilog-2005 and is budgeted at about 54,400 LUTs and
137 EBR.

Packets are decoded as their bytes arrive. An entry's envelope leaves the card
before the packet's FCS is known, so a packet that later fails its FCS is
repaired by a retract event and a reissue of the other line's copy.

The units of one channel and the shared units are listed in the following
table. Channel ``c`` uses lines ``2c`` (A) and ``2c+1`` (B).

========================= ============ ===== ===========================================
Module                    Clock        Count Function
========================= ============ ===== ===========================================
``mac_line``              rx_clk[n]    6     RGMII receive, FCS, multicast filter, join jobs
``mac_igmp``              sys_clk      1     IGMP report and leave frames of all six lines
``ab_arbiter``            decode_clk   3     first-copy choice, gaps, standby buffer
``decoder``               decode_clk   3     SBE decode, 4 bytes a cycle, 3 contexts
``seq_check``             decode_clk   3     table requests, undo logs, packet marks
``sram_ctrl``             sys_clk      1     sequence table read-modify-write
``packer``                decode_clk   3     envelope build, lane steering, retracts
``envelope_buffer``       decode/link  1     2,048 x 576-bit SECDED pool
``ring_manager``          link_clk     1     lane queues, quotas, events, scheduling
``link_tx``               link_clk     1     framing, CRC-32, replay, training
``link_rx``               return/link  1     return deserializer, CRC-16, dispatch
``regs``, ``stats``       sys_clk      1     register file, statistics, MDIO
``timebase``              sys_clk      1     nanosecond time of day
========================= ============ ===== ===========================================

The top level ``feed_top`` holds only the I/O cells, the two PLLs, the edge
clock network and the reset synchronizers around the core ``feed_core``.

2. Wire Format
==============

2.1 Frames and filtering
------------------------

Each line carries Ethernet II frames with an IPv4 header of 20 bytes (IHL 5)
and a UDP header. The UDP payload therefore starts at frame byte 42 after the
SFD. A frame is accepted when all of the following hold, and is otherwise
discarded before any payload byte is forwarded:

- the destination MAC is the IPv4 multicast address of a group in the line's
  group table (``01:00:5E`` followed by the low 23 bits of the group address),
- the EtherType is 0x0800, the IP version is 4, IHL is 5, the protocol is 17
  and the header checksum is correct,
- the IP destination and the UDP destination port match the same group table
  entry,
- the UDP length is at least 8 + 44 and the frame holds that many bytes.

The UDP checksum is not checked, because the payload is forwarded before it is
complete. The FCS is checked at the end of the frame and its result follows the
last payload beat. Bytes after the UDP length (Ethernet padding) are ignored.

2.2 Packet
----------

The UDP payload is one packet. All integers are little-endian, as in SBE. The
packet starts with a 12-byte header, followed by messages that fill it exactly.

====== ===== ======================== =========================================
Offset Bytes Field                    Notes
====== ===== ======================== =========================================
0      4     ``packet_seq``           channel packet sequence number
4      8     ``sending_time``         publisher time, ns (not forwarded)
====== ===== ======================== =========================================

2.3 Message
-----------

A message starts with a 2-byte size and the 8-byte SBE message header. The
root block follows, then at most one repeating group of entries.

====== ===== ======================== =========================================
Offset Bytes Field                    Notes
====== ===== ======================== =========================================
0      2     ``msg_size``             whole message in bytes, at least 32
2      2     ``block_length``         root block bytes, 19 to 255
4      2     ``template_id``          1 to 15
6      2     ``schema_id``            1
8      2     ``version``              1 (2 is reserved for the second version)
10     n     root block               ``block_length`` bytes
10+n   2     ``entry_length``         group block length, 32 to 255
12+n   1     ``entry_count``          entries in the group, 0 to 255
13+n   ...   entries                  ``entry_count`` x ``entry_length``
====== ===== ======================== =========================================

The group header is present only when the template has a group. A template
without a group has a root block of at least 22 bytes, so no message is
shorter than 32 bytes. With a group the first entry starts at least 32 bytes
after the message start, and every entry is at least 32 bytes long, so
successive item starts (message, first entry, next entry) are at least 32 bytes
apart. ``msg_size`` decides where the next message starts. Bytes of a message
beyond its group are skipped, as are bytes of an entry beyond the fields that
the template table names.

A message whose schema, version or template has no valid row in the template
table is skipped by its ``msg_size`` and counted. A message whose
``msg_size`` is below 32, or which runs past the packet, ends decoding of the
packet, which is then counted as malformed. A group that runs past
``msg_size`` is decoded as far as its entries fit, because entries leave
before the overrun is known, and decoding of the packet then ends as
malformed. Entries already decoded stand.

Every entry starts with the instrument index and the instrument sequence
number, so the table lookup is issued as soon as the first eight bytes of an
entry are in.

====== ===== ======================== =========================================
Offset Bytes Field                    Notes
====== ===== ======================== =========================================
0      4     ``instrument``           table index, below 262,144 to be valid
4      4     ``instrument_seq``       per-instrument sequence number
====== ===== ======================== =========================================

2.4 Templates of schema 1, version 1
------------------------------------

The templates are listed in the following table. Prices are signed tick
counts.

=== ================ ===== ====== ==============================================
ID  Name             Root  Entry  Entry fields (offset:width)
=== ================ ===== ====== ==============================================
1   ``BookUpdate``   19    32     price 8:i4, size 12:u4, orders 16:u2,
                                  level 18:u1, action 19:u1, type 20:u1
2   ``Trade``        19    32     price 8:i4, size 12:u4, orders 20:u2,
                                  action 22:u1 (aggressor side), type 23:u1
3   ``Snapshot``     19    40     level 8:u1, type 9:u1, orders 10:u2,
                                  price 12:i4, size 16:u4, action constant 3
4   ``Heartbeat``    22    none   no entries
=== ================ ===== ====== ==============================================

Every root block of templates 1 to 3 holds ``transact_time`` (u8 bytes, ns)
at offset 0 and ``match_event`` (u1) at offset 8. The remaining root bytes
are reserved. Trade entries hold a trade identifier at offset 16 that is not
forwarded.

2.5 Template table
------------------

The decoder reads field positions from a template table of 32 rows, indexed
by ``{version == 2, template_id[3:0]}``. A second schema version therefore adds
rows, not logic. Each row holds the fields below, and its reset contents are
the rows of section 2.4. The table is writable through the registers.

=========== ===== ==============================================================
Field       Bits  Meaning
=========== ===== ==============================================================
valid       1     row in use
group       1     template has a repeating group
time_offset 8     offset of ``transact_time`` in the root block
descriptor  17    six, for price, size, orders, level, action, type
=========== ===== ==============================================================

A field descriptor is ``{const[7:0], signed, width[1:0], offset[5:0]}``, so a
row is 112 bits. Width 0 means that the field takes the constant, 1 a byte,
2 two bytes and 3 four bytes. A signed field is sign-extended to 32 bits and
any other is zero-extended. The offset counts from the start of the entry.

3. Envelope
===========

An envelope is 64 bytes: a 12-byte header, twelve 32-bit words and a
sequence word, after the layout of the PCIe reference (section Cross-PCIe
Actor Messages). All fields are little-endian. Byte ``k`` of the envelope is
bits ``[8k+7:8k]`` of the 512-bit envelope bus.

====== ===== ================= =================================================
Offset Bytes Field             Notes
====== ===== ================= =================================================
0      1     ``kind``          1 data, 2 retract, 3 packet gap, 4 channel reset
1      1     ``flags``         bit 0 instrument gap, 1 late, 2 reissue, 3 line B,
                               7 uncorrectable buffer error
2      1     ``channel``       0 to 2
3      1     ``lane``          0 to 15, filled in when sent
4      4     ``packet_seq``    packet of the entry, or of the event
8      2     ``dropped``       lane envelopes dropped since the previous one sent
10     2     ``template_id``   data only, else 0
12     48    words 0 to 11     see below
60     4     ``sequence``      lane running count, written last into the ring
====== ===== ================= =================================================

The twelve words of a data envelope are listed in the following table.

==== ================== ========================================================
Word Field              Source
==== ================== ========================================================
0    instrument         entry
1    instrument_seq     entry
2    price              entry, ticks, sign-extended
3    size               entry
4    orders             entry
5    level              entry
6    action             entry or template constant
7    type               entry or template constant
8    transact_time low  root block
9    transact_time high root block
10   receive time       card time of the packet's SFD at the PHY, ns, low 32
11   entry index        position of the entry in its packet, from 0
==== ================== ========================================================

Event envelopes share the header. Their ``dropped`` field is the lane's own
count. Word 0 of a packet gap is the number of missing packets starting at
``packet_seq``. Every other event word is zero. A retract tells the host to
discard every data envelope of its channel and packet that the lane received
before it.

The ``sequence`` word is the lane's running count of envelopes, starting at 1
after the lane is reset. Slot ``(sequence - 1) mod S`` of a ring of ``S`` slots
holds it. The card writes its own count into the frame, and the bridge checks
it against its count before writing it last.

4. Buffer Word
==============

The envelope pool and the replay buffer hold 576-bit words: eight 72-bit
SECDED codewords. Codeword ``i`` holds envelope bits ``[64i+63:64i]`` as its
data bits and is stored at ``[72i+71:72i]`` as ``{check[7:0], data[63:0]}``.
The code is the extended Hamming code with seven Hamming check bits over the
72-bit codeword positions that are not powers of two and an overall parity bit
(``secded_encode`` and ``secded_decode`` in ``rtl/common/secded72.vh``).
Every read corrects a single-bit error and flags a double-bit error. A
corrected error and an uncorrectable error are counted, and an uncorrectable
envelope is sent as read, with bit 7 of ``flags`` set.

5. Forward Link
===============

5.1 Frames
----------

Sixteen data pairs at 600 Mb/s carry one 64-bit word per ``link_clk`` cycle.
Pair ``p`` carries word bits ``[4p+3:4p]``, and bit ``4p`` leaves first. The
forwarded clock pair carries 1,0,1,0 in every cycle. A frame is nine words,
a header word followed by eight payload words, so the link carries one frame
every 60 ns (16.67 M frames/s).

=========== ===== ==============================================================
Header bits Width Field
=========== ===== ==============================================================
[7:0]       8     type: 1 envelope, 2 event, 3 register response, 4 idle,
                  5 training
[11:8]      4     lane (envelope), 0 otherwise
[12]        1     restart: set in training frames from a ``link_clk`` reset
                  until the first acknowledgement, 0 in every other frame
[15:13]     3     0
[31:16]     16    frame sequence number
[63:32]     32    CRC-32 of header bits [31:0] and the 64 payload bytes
=========== ===== ==============================================================

The CRC is CRC-32 as used by Ethernet (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final complement) over 68 bytes: header bytes 0 to 3
and then payload bytes 0 to 63, where payload word ``k`` (1 to 8) carries
envelope bytes ``8(k-1)`` to ``8(k-1)+7``.

Envelope, event and register-response frames are sequenced: each takes the
next frame sequence number and stays in the 512-frame replay buffer until it
is acknowledged. Idle and training frames carry the number of the next
sequenced frame to be sent, without taking it. The card never holds more
than 512 unacknowledged frames, so with 16-bit numbers a good frame whose
number is 1 to 512 behind the bridge's expected number is an old frame.

5.2 Payloads
------------

An envelope frame carries the envelope with ``lane``, ``dropped`` and
``sequence`` filled in.

An event frame carries one event for a set of lanes. Its payload is the event
envelope with ``lane`` set to 0xFF and the ``sequence`` word zero, except that
bytes 16 to 17 hold the 16-bit lane mask, and bytes 20 to 51 hold sixteen
16-bit dropped counts, one per lane (lane ``l`` at byte ``20 + 2l``), and word
0 (bytes 12 to 15) keeps its meaning. The bridge writes one event envelope into
each lane of the mask, with that lane's dropped count and its own next
sequence word, and word 1 onwards zero.

A register-response frame carries, at payload bytes 0 to 11: tag (1 byte),
status (1 byte, 0 done, 1 no such register), operation (1 byte, 1 write,
2 read), reserved (1 byte), address (4 bytes), data (4 bytes).

An idle frame has an all-zero payload. A training frame has payload word
``k`` equal to ``0xA5C3_5A3C_0F1E_2D00 | k``.

6. Return Link
==============

Two data pairs, double data rate on the bridge's 150 MHz return clock, carry
four bits per ``return_clk`` cycle: ``ret_data[0]`` rising, ``ret_data[0]``
falling, ``ret_data[1]`` rising, ``ret_data[1]`` falling, as nibble bits 0 to
3, bit 0 first. A message is 96 bits, sent as 24 nibbles, bit 0 first: a
16-bit sync word 0xD5C3 in bits [15:0], a 64-bit body in bits [79:16] and a
CRC-16 of the body in bits [95:80] (CRC-16/CCITT-FALSE: polynomial 0x1021,
initial value 0xFFFF, body bytes in order, each byte most significant bit
first, no final complement). The return link carries 6.25 M messages/s.

The body fields are listed in the following table. Bits are of the body.

==== ================= ==========================================================
Type Message           Body fields
==== ================= ==========================================================
0    idle              none
1    acknowledge       [31:16] last frame sequence number received in order
2    reader position   [11:8] lane, [63:32] slots consumed, running count
3    register write    [15:8] tag, [31:16] address, [63:32] data
4    register read     [15:8] tag, [31:16] address
5    retrain request   none
==== ================= ==========================================================

Bits [3:0] hold the type and unused bits are zero. The card discards a
message with a bad CRC or an unknown type. Because the return link has no
replay, the bridge repeats its latest acknowledgement and every lane's reader
position at least once every 32 messages, and numbers register requests with
the tag. The card executes a tag once, answers every request, writes
included, and answers a repeated tag again without executing it. The bridge
retries a request that is not answered within 4 us.

7. Unit Interfaces
==================

7.1 Conventions
---------------

A stream transfers one word on a rising edge of its clock where ``valid`` and
``ready`` are both high. ``valid`` never depends on ``ready`` within a cycle.
A stream without ``ready`` must be taken in every cycle that it is valid, and
its receiver is sized so. Every unit has an active-high reset ``rst`` in each
of its clocks, asserted asynchronously and released synchronously by
``reset_sync``. While a unit's reset is asserted, its ``ready`` outputs are low
and its ``valid`` outputs are low, so no port accepts or offers a transfer.
Crossings between clocks are made only by ``async_fifo`` (Gray pointers,
power-of-two depth), ``cdc_handshake`` (request and acknowledge toggles, each
through two flops) and ``sync_bits`` (two flops, for levels and Gray counts),
all in ``rtl/common``. A unit with ports in two clocks lists the clock of
every port.

7.2 Configuration and statistics
--------------------------------

Every register address names one 32-bit register. The registers are
written by ``regs`` in ``sys_clk`` and are carried to every other domain as a
configuration bus, ``cfg_valid``, ``cfg_addr[15:0]`` and
``cfg_data[31:0]``, through one ``cdc_handshake`` per domain. Each unit decodes
the writes in its own address block and keeps its own configuration
registers. The blocks are listed in the following table.

============= ============================== ======================================
Address       Unit                           Contents
============= ============================== ======================================
0x0000-0x00FF ``regs``, ``timebase``         identity, resets, time, MDIO, status
0x0100-0x01BF ``mac_line`` n at 0x0100+0x20n groups, joins
0x0200-0x025F ``ab_arbiter`` c, 0x200+0x20c  timeout, demotion run, window
0x0300-0x037F ``decoder``, all three         template table rows
0x0400-0x045F ``seq_check`` c                reserved, no registers
0x0500-0x05FF ``sram_ctrl``                  table commands
0x0600-0x06FF ``packer`` c                   steering table access
0x0700-0x07FF ``ring_manager``               ring sizes, quotas, lane resets
0x0800-0x08FF ``link_tx``, ``link_rx``       training length, silence timeout
0x1000-0x1FFF ``stats``                      counters, read only
============= ============================== ======================================

Every unit reports events for the statistics as a vector of one-cycle
pulses, ``stat[N-1:0]`` in its own clock. ``stat_bridge`` accumulates them in
small local counters and moves the sums into ``stats`` in ``sys_clk``.

7.3 Line stream (``mac_line`` to ``ab_arbiter``)
------------------------------------------------

``mac_line`` crosses the accepted UDP payload from ``rx_clk[n]`` to
``decode_clk`` in its own FIFO and presents it as 4-byte beats. Beat ``k``
holds payload bytes ``4k`` to ``4k+3``, byte ``4k`` in bits [7:0]. An end
token follows the last beat of every packet whose first beat was sent.

=============== ===== ============================================================
Signal          Width Meaning
=============== ===== ============================================================
``line_valid``  1     beat or end token valid
``line_ready``  1     from the arbiter, high except in reset
``line_data``   32    payload bytes
``line_bytes``  3     valid bytes in a beat, 1 to 4 (4 except in the last beat),
                      0 in an end token
``line_first``  1     first beat of a packet
``line_end``    1     end token
``line_status`` 2     in the end token: 0 good, 1 FCS error, 2 cut short
                      (receive error, carrier lost, shorter than the UDP length,
                      longer than 1,536 bytes), 3 FIFO overrun
``line_time``   32    with the first beat: card time of the SFD, ns, low 32 bits
``line_up``     1     level: the PHY reports link up and the line is not in reset
=============== ===== ============================================================

The card time reaches ``rx_clk[n]`` as a 29-bit Gray count of 8 ns ticks
(``time_gray`` from ``timebase``), and the receive time is that count times
8, taken two ``rx_clk`` edges before the SFD byte is registered. Its window
against the SFD at the pins is given in the interface specification,
section Time.

7.4 Context streams (``ab_arbiter`` to ``decoder``)
---------------------------------------------------

The arbiter drives three context streams of the line stream's form:
context 0 carries first copies from line A, context 1 first copies from line
B, and context 2 reissues from the standby buffer. Each adds ``ctx_seq[31:0]``
(the packet sequence number) and ``ctx_time[31:0]`` (the copy's receive time)
with the first beat, and ``ctx_line`` (0 A, 1 B).
The decoder keeps contexts 0 and 1 ready in every cycle outside reset. It
takes each into a short queue, and first-copy beats win the shared datapath,
so first copies are never held back. Context 2 is ready only while the checker
asserts ``reissue_go``.

The arbiter sends packet gap and channel reset events straight to the packer
on an event stream: ``evt_valid``, ``evt_ready``, ``evt_kind[2:0]`` (3 packet
gap, 4 channel reset, as in the envelope), ``evt_seq[31:0]`` and
``evt_count[31:0]`` (missing packets).

7.5 Item stream (``decoder`` to ``seq_check``)
----------------------------------------------

The decoder emits at most one item per cycle, without ``ready``. Items of one
context keep their order, and items of different contexts interleave.

=========== ===== ===============================================================
Signal      Width Meaning
=========== ===== ===============================================================
item_valid  1
item_ctx    2     context 0, 1 or 2
item_kind   3     1 start, 2 key, 3 entry, 4 end
item_data   434   fields by kind, below
=========== ===== ===============================================================

=============== ================================================================
Bits            Field
=============== ================================================================
[383:0]         entry: words 0 to 11 of the envelope (word k at [32k+31:32k]);
                key: [31:0] instrument, [63:32] instrument_seq;
                start: [351:320] receive time; end: [1:0] status
[399:384]       entry: template_id
[431:400]       every kind: packet_seq
[432]           every kind: line (0 A, 1 B)
[433]           end: malformed (decoding stopped early; status is still the FCS)
=============== ================================================================

A context's items for one packet are a start, then for every entry a key
followed, at least five cycles later, by its entry, then an end. The entry
item leaves when the last byte that the template names has arrived, or byte
27 of the entry, whichever is later, and an entry cut short before that
point gets a key but no entry. The end status is
the line status: 0 good, 1 FCS error, 2 cut short, 3 overrun (treated as cut
short).

7.6 Table requests and verdicts (``seq_check`` and ``sram_ctrl``)
-----------------------------------------------------------------

Each channel has one request FIFO (``decode_clk`` to ``sys_clk``) and one
verdict FIFO back. Verdicts return in request order. A restore has no
verdict. The request is 88 bits.

=========== ===== ===============================================================
Bits        Field Meaning
=========== ===== ===============================================================
[1:0]       op    1 lookup, 2 restore
[2]         late  lookup: the entry may be late (older packet or reissue)
[3]         inrng instrument index below 262,144
[21:4]      inst  instrument index, low 18 bits
[53:22]     seq   lookup: entry sequence; restore: sequence before
[54]        seen  restore: seen before
[86:55]     aseq  restore: sequence after
[87]        aseen restore: seen after
=========== ===== ===============================================================

The verdict is 70 bits: ``code[2:0]`` (0 deliver, 1 deliver with gap,
2 deliver late, 3 drop duplicate, 4 drop unsubscribed, 5 drop foreign),
``wrote[3]``, ``before_seq[35:4]``, ``before_seen[36]``, ``after_seq[68:37]``
and ``after_seen[69]``.

7.7 Checked stream (``seq_check`` to ``packer``)
------------------------------------------------

The checker passes every delivered entry and every end, in check order, as
``chk_valid``, ``chk_ctx[1:0]``, ``chk_kind[2:0]`` (3 entry, 4 end),
``chk_data[433:0]`` (the item layout) and ``chk_flags[7:0]`` (the envelope
flags). Dropped entries are not passed. The stream has no ``ready``.

Reissue credits are requested per channel with ``tok_req`` (level) and
granted with ``tok_gnt`` (pulse), both in ``decode_clk``. A checker checks
one reissued entry per credit. It returns the credit with ``tok_free`` when
the verdict drops the entry. A delivered reissue keeps its credit in the
pool until the link side returns it (section 8).

7.8 Envelope stream (``packer`` to ``envelope_buffer``)
-------------------------------------------------------

=========== ===== ===============================================================
Signal      Width Meaning
=========== ===== ===============================================================
env_valid   1
env_ready   1
env_data    512   envelope, with lane, dropped and sequence zero
env_lane    4     data: the lane
env_class   2     0 data, 1 reissued data, 2 event
env_mask    16    event: its lanes; data: one bit for the lane
=========== ===== ===============================================================

7.9 Pool interfaces (``envelope_buffer`` and ``ring_manager``)
--------------------------------------------------------------

The buffer's write side in ``decode_clk`` takes the three packers' envelopes
round robin, one a cycle, into free words, and sends a descriptor per word to
``link_clk``: ``desc_addr[10:0]``, ``desc_lane[3:0]``, ``desc_class[1:0]``,
``desc_mask[15:0]`` and ``desc_channel[1:0]``. Free addresses come back from
the ring manager through a FIFO (``free_valid``, ``free_addr[10:0]``). The
ring manager reads a word with ``rd_en[7:0]`` and ``rd_addr[87:0]``, one
copy of the enable and of the 11-bit address for each codeword's eight
blocks, and gets the corrected envelope a fixed number of cycles later
(``doc/units/envelope_buffer.rst``) on ``rd_data[511:0]`` with
``rd_corrected`` and ``rd_uncorrectable``. It returns each reissue credit
with a one-cycle ``tok_return`` pulse in ``link_clk``. The buffer also reads
the checkers' reset (``check_rst``) to bring home the credits that they held.

7.10 Frame stream (``ring_manager`` to ``link_tx``)
---------------------------------------------------

``frm_valid``, ``frm_ready``, ``frm_type[2:0]`` (1 envelope, 2 event),
``frm_lane[3:0]`` and ``frm_payload[511:0]``, with ``lane``, ``dropped`` and
``sequence`` already filled in (for an event, the mask and dropped counts).
``link_tx`` raises ``frm_ready`` only while the link is up, it is not
replaying, and the replay buffer has room. Register responses reach
``link_tx`` on ``rsp_valid``, ``rsp_ready`` and ``rsp_payload[95:0]`` (the
first twelve payload bytes). A frame goes ahead of a response offered with
it, and a response goes ahead of frames once it has waited 384 ``link_clk``
cycles (2.56 us, link datasheet, section 4.1).

7.11 Return messages (``link_rx``)
----------------------------------

``link_rx`` presents good return messages in ``link_clk``: ``ack_valid`` with
``ack_seq[15:0]`` and ``retrain_req`` to ``link_tx``; ``rdpos_valid``,
``rdpos_lane[3:0]`` and ``rdpos_count[31:0]`` to the ring manager;
``msg_ok`` (a pulse per good message) to ``link_tx`` for the silence
timeout; and register requests to ``regs`` as ``rreq_valid``, ``rreq_ready``,
``rreq_write``, ``rreq_tag[7:0]``, ``rreq_addr[15:0]`` and
``rreq_data[31:0]``, crossed to ``sys_clk`` by a handshake. Responses return
from ``regs`` as ``rrsp_valid``, ``rrsp_ready`` and ``rrsp_payload[95:0]``,
crossed to ``link_clk`` by a handshake.

7.12 Sequence table commands (``regs`` to ``sram_ctrl``)
--------------------------------------------------------

Subscription and ownership changes are read-modify-writes in the same SRAM
pipeline as lookups, written through the configuration bus in ``sys_clk``.
A command names an instrument and an operation: subscribe, unsubscribe,
set owner, read, or clear the whole table to a given word. ``sram_ctrl``
shows the result of a read and a busy flag on ``table_rdata[35:0]`` and
``table_busy``, which ``regs`` maps into its status registers.

8. Operation
============

8.1 Arbitration
---------------

Each channel keeps the next expected packet number and a window of 64
packets from it, each marked delivered, unverified or missing. The copy whose
header reaches the arbiter first is the first copy. It is forwarded on its
line's context as it arrives. The other line's copy of the same packet is the
standby copy and is stored in the 8 KB standby buffer while the first copy is
unverified, or discarded at once when the first copy has already passed its
FCS. The first copy passes when its end token reports a good FCS, and only
then are the expected number, the window and the channel's newest-packet mark
moved. A first copy that fails leaves them as they were, so a corrupted
header costs nothing.

A first copy fails when its FCS is bad, when it is cut short, or when its line
dies while it is arriving. A line dies when it reports link down, when its
reset is asserted, or when it delivers no beat for 256 ``decode_clk`` cycles
(2.73 us) in the middle of a packet. The arbiter then ends the context's packet itself with status 2. The
failed packet's standby copy, once it has arrived in full with a good FCS, is
reissued on context 2. Without such a copy the packet is declared missing.

While the standby copy of a failed first copy is still arriving, the packet
waits for it. A later copy on the standby copy's line is dropped. One on the
failed line is kept as a repeat while a slot is free, and is reissued only if
the standby copy ends bad (interface 4.3). A standby copy that ends good is
reissued.

A packet missing on both lines becomes a packet gap event once both lines
have passed it. When one line is down, the packet is declared missing as soon
as the other line has passed it. When a line is up but silent, the packet is
declared missing 100 us after the first later packet, or as soon as the
packet 63 places after it has been delivered or a copy 63 or 64 places
after it has started arriving, whichever comes first, so that a line
delivering in order never leaves the 64-packet window, even when one of its
copies fails. A line
that is down or not in use passes no packet.

A line whose copy fails while the other line's copy of the same packet is
intact is demoted. A demoted line's copies are stored only as standby copies,
so a line that corrupts every packet is failed over as surely as a silent
one. A demoted line's copy is forwarded as the first copy when every standby
slot is in use. A stored copy of a demoted line is discarded when the other
line's copy of its packet passes. It is reissued on context 2 instead once
the other line has passed the packet, is down or has failed the packet, once
the demoted line has ended a later copy good, or once the silent-line limit
above (100 us or 63 later packets) has been reached. The demotion ends when the line
has ended 16 copies in a row good, of any role, or at every such reissue,
because the other line has not delivered the packet by then. This holds
whether the other line keeps pace with single-packet gaps, lags by more than
a packet, pauses or has stopped. The demoted line's later copies then go first, so a
packet lost on the other line costs one reissue and not a standby slot for
every later packet. When the other line's upstream stops while its PHY
stays up, the copies already stored leave one packet after they arrived,
or, when the packet ahead of them is missing on both lines, once the window
is full or the 100 us limit has run. None is lost unless the demoted line
skips two or more packets meanwhile, which restarts the numbering and
discards the stored copies. The line is demoted again on its next failure
while the other line's copy is intact.

8.2 Decoding
------------

Each decoder has three contexts over one shared datapath that takes one
4-byte beat a cycle. Contexts 0 and 1 carry first copies, cut-through, so two
first copies in flight at once (A's N+1 while B's N is still arriving) are
both decoded as they arrive. Context 2 carries reissues from the standby
buffer and takes only the cycles that first copies leave. A first copy at
wire rate takes at most a beat every three cycles, so these are at least
two in three beside one first copy and one in three beside two. Item starts
are at least 32 bytes apart, so a context starts a new item at most every
eight of its beats, and the next-offset recurrence may take several
pipelined cycles.

8.3 Sequence checking
---------------------

The sequence table holds, for each of the 262,144 instruments, a 36-bit word:
the last sequence number in bits [31:0], seen in bit 32, subscribed in bit 33
and the owning channel in bits [35:34] (3 means unassigned). Every entry of
the owning channel is tracked whether or not the instrument is subscribed,
and the subscription only gates delivery. The verdicts of a lookup are listed
in the following table, in order of precedence.

=============================== ========================= ========= ==============
Condition                       Verdict                   Table     Envelope
=============================== ========================= ========= ==============
index >= 262,144 or owner wrong drop foreign              unchanged none
not seen                        deliver                   written   if subscribed
seq = last + 1                  deliver                   written   if subscribed
seq > last + 1                  deliver with gap          written   if subscribed
seq <= last, late allowed       deliver late              unchanged if subscribed
seq <= last                     drop duplicate            unchanged none
=============================== ========================= ========= ==============

A delivering verdict on an unsubscribed instrument becomes drop unsubscribed.
Sequence numbers compare as unsigned 32-bit integers. last + 1 does not wrap,
so after 0xFFFFFFFF every entry of the instrument is a duplicate until its
word is written, and a feed must not wrap an instrument's number. Late is allowed when the
entry is a reissue, or when its packet is older than the newest packet checked
on the channel, counting the committed mark and every first copy in flight
that has checked an entry.

Every access is a read-modify-write in ``sram_ctrl``. A read of an instrument
whose write is still in the pipeline takes the newer value, so back-to-back
updates of one instrument need no stall. Subscription changes from the
registers are read-modify-writes in the same pipeline, so an entry sees a
change exactly when its read is ordered after it.

8.4 Late FCS failure
--------------------

The checker logs every table write of every first copy in flight as
instrument, value before and value after. Each first-copy context keeps its
newest entries in a merge table of eight sets, chosen by bits [2:0] of the
fold ``inst[3:0] ^ inst[7:4]``, with two entries in each set. A write of the
same copy and instrument as an entry held in its set, with a value before
equal to that entry's value after, moves the entry's value after instead of
adding an entry. A run of updates to one instrument, two instruments in
turn, or a rotation through up to 16 instruments of which no three share a
set is therefore undone by one restore per instrument, whatever the other
first-copy context logs meanwhile. Three or more instruments of one set
written in turn evict each other and leave one entry per write.
When the copy's end reports a
failure, and once all its verdicts are back, the log is replayed as restores,
newest first for each instrument, and the copy's retract is queued for the
lanes it reached. Restores of different instruments can leave in any order,
because they commute. A
restore is a compare-and-restore on the sequence number and seen bit only:
when the word still holds the logged value after, it gets the logged value
before. The subscribed bit and the owner always stay as the word has them, so
a subscription change made while the copy was in flight survives the undo.

The entries of a copy are linked into one chain per write filter set
(``inst[7:0] ^ inst[15:8]``, 256 sets), newest first. The filter holds, for
each log slot and set, the index of the set's newest entry and the slot's
generation when it was written, so the chains of a new copy need no
clearing. Failed ends are taken in their order, and a failed end lifts its
barrier only once every earlier verdict is back, so the log of one failed
copy never waits behind a lookup of another.

A lookup of an item that arrived after the failure is sent once every
verdict of the failed copy is back and every restore of its own instrument
has been sent. It finds those restores by walking its set's chain in every
failed copy whose barrier has lifted and whose replay has not ended, in the
order of the failed ends, and compares the whole instrument of each entry.
The walk sends the newest unsent entry of its instrument in each copy at
once and passes over the other instruments. It joins the older unsent
entries of its instrument in that copy while each one's value after equals
the value before of the entry joined last, and sends them as one restore
from the first one's value after to the last one's value before when the
copy's walk ends, or when an entry does not join. That composite gives the
word that restoring the entries one by one, newest first, gives whenever the
word still holds the newest value after, so a walk sends two restores of its
instrument per failed copy, one when it wrote the instrument once, and more
only where another copy's write broke the chain. A lookup is never sent while the checker's
restore register holds a restore, so a restore of its instrument that the
background replay sent is always ahead of it. A failed copy gains no
entries, so once its last unsent entry is sent, by a walk or by the
background, its replay ends and no lookup walks it again.

In the background, the replayed copy's entries are sent from the newest
index down, and entries that a walk has sent are passed over. Both send the
entries of one instrument in one copy newest first, and the copies in the
order of their failed ends. Background restores are spaced so that a
channel averages at most one restore every ten ``decode_clk`` cycles,
counting the restores of walks, and they leave only when no lookup is
ready. The background reads at least one entry after every lookup that
walked, so a replay ends in bounded time however many lookups walk its
copy (``seq_check`` section 5). The SRAM load of three channels replaying
at once is derived in 10.1, and a 45-entry log takes about 4.8 us. The restores
of a walk, at most two per failed copy unless a chain breaks, wait in the
request FIFO ahead of the lookup.

``sram_ctrl`` takes each channel's requests in order. A restore moves from
the FIFO head into the channel's restore register, and the requests behind
it go on. A second restore of the channel waits at the FIFO head, with the
requests behind it, until the register is issued, and a register is filled
at most once a controller frame. A lookup waits only while that register
holds a restore of its own instrument. That restore is then issued in the
first read slot of a later frame, ahead of every lookup, and the lookup in
the second, where it takes the restored word through the forwarding path,
so it never sees the failed copy's write. The frame is the next one unless
a table command or a lower channel's pair takes it. Other restores are issued in read
slots that no lookup needs. The reissued copy is then checked with late
allowed, once every restore of its copy has been sent. A checker neither
requests nor keeps a reissue credit while it has restores to send or a
failed end waiting, so the other channels can reissue during its replay.

A channel repairs failed first copies only as fast as the card reissues
them. Its four standby slots are shared by stored copies and queued
reissues, and a queued reissue keeps its slot until the decoder has taken
its end token. The decoder takes context 2 in the cycles that first copies
leave while the checker's reissue ring has room, and the items wait in the
ring for a reissue credit (``seq_check`` 4.5). The ring holds 496 entries
and ends of the channel and is closed to the decoder at 480. The card holds
three credits, and a checker checks one reissued entry per credit (8.6).
The terms of one credit's round trip on an idle link are listed in the
following table.

=============================================== ================ ============== ============================
Step                                            Cycles           ns             Source
=============================================== ================ ============== ============================
credit home to ``tok_gnt``                      1 decode         10.7           ``envelope_buffer`` 5
grant to lookup sent                            1 to 2 decode    10.7 to 21.3   ``seq_check`` 4.5 and 6
lookup to verdict taken                         15 to 18 decode  160.0 to 192.0 ``seq_check`` 6
verdict to ``chk_valid``                        2 decode         21.3           ``seq_check`` 6
packer                                          3 decode         32.0           ``packer`` 5
write pipeline and descriptor crossing          none             41.3 to 67.4   10.2
descriptor taken to ``tok_return``              11 link          73.3           ``ring_manager`` 5, 6.4
                                                                                and 6.8
``tok_return`` to credit home                   3 to 4 decode    32.0 to 42.7   ``envelope_buffer`` 5
round trip ``t``                                                 368 to 447
=============================================== ================ ============== ============================

Each frame that leaves the link ahead of the reissued envelope adds 60 ns
to ``t``, and a checker that is replaying a failed copy's log takes no
credit. While the link is quiet (8.6), three credits are out at once, one
granted at most every 12 ``decode_clk`` cycles, and the parked frames leave
at most one every 22 link clocks, so the card checks about 6.7 M reissued
entries/s, against 2.2 to 2.7 M/s for one credit. While the link is busy,
one credit is out at a time. The credits are granted to the requesting
channels in turn, so while ``k`` channels reissue, each gets one grant in
``k``.

The slot is held only while the reissue is decoded. The 363 beats of a
44-entry packet's payload take 3.9 us of ``decode_clk`` cycles alone, 5.8
us beside one first copy at wire rate and 11.6 us beside two, after the
reissues queued ahead of it on the channel's context 2. At wire rate a reissue
therefore leaves its slot before the next packet has arrived, and the
capacity limit is set by the ring and the credits:

- A channel that fails alone keeps the link quiet, because its own first
  copies bring at most 3.74 M live envelopes/s. A failing 44-entry packet
  every 12.1 us then costs 4.8 us of replay and 44 reissued entries in
  about 6.6 us, so its ring does not grow and every packet is repaired
  (top-level scenario ``fcs_run_long``, thirty failing packets 12.744 us
  apart).
- Under a live load above about 4.7 M envelopes/s the card checks one
  reissued entry per round trip (2.2 to 2.7 M entries/s), shared by the
  channels that reissue, as the former single token did.
- A run of faster failures is absorbed while the channel's ring holds the
  items not yet checked, up to 480, ten 44-entry reissues with their ends.
  Once the ring is closed, the reissue on context 2 keeps its slot, and a
  failing first copy whose standby copy then finds four slots in use is
  lost.

The reissues are the repairs of failed first copies and the scan reissues
of a demoted line's held copies (8.1).
Every scan reissue ends the demotion, so a line that still fails some of
its copies goes first again and can add a failed first copy, and its
repair, for each packet that the other line loses. For example, line A
runs 400 ns ahead of line B and fails every odd 44-entry packet, and B
loses one even packet in six, on all three channels. Each loss of B then
costs the reissue of A's held copy and the repair of A's next odd packet,
two reissues every 72.9 us, 90 items. Three channels at wire rate keep the
link busy, so at ``k = 3`` one credit checks 51 to 61 entries of the
channel in the 68.1 us that its replay leaves of that period, the ring
gains 29 to 39 items a period and closes after 12 to 17 periods (0.9 to
1.2 ms), although the failed first copies are 72.9 us apart. With the demotion kept across B's
losses the same stream needs one reissue a period and is absorbed.

When all three channels fail 44-entry packets back to back at wire rate
(``k = 3``), the link is busy and each ring gains 45 items every 12.1 us.
The channels replay their logs of 44 entries at the same time, about 4.8 us
of every 12.1 us, so one credit checks only 5 to 7 entries of each channel a
packet. The rings close after about 12 packets (150 us), the reissue on
context 2 and the standby copies of the next three packets then hold the
four slots, and a run of about 15 failing packets a channel is repaired
whole.

In the top-level runs on 8b6ccc9, with one token, consecutive reissued
envelopes of a channel that reissued alone (``fcs_first``, ``fcs_standby``)
left the link pins 360 to 480 ns apart, 420 ns at the median, because a
frame starts only on a 60 ns link frame. With all three channels reissuing
(``lat_fail_run``, ``a4_demoted_repair``) the median was 1,260 ns, three
round trips.

8.5 Lanes and the pool
----------------------

The packer picks a lane from its channel's steering table, indexed by the low
14 bits of the instrument index, so instruments that differ only above bit 13
share a lane. This aliasing is the routing rule. Data envelopes enter their
lane queue in check order, and the three channels' envelopes interleave freely
within a lane.

The pool holds 2,048 words. 32 are reserved for events, and data may hold at
most 2,000, so that 16 words always circulate through the write side, where a
drop is decided only after its word is written. A lane with free host slots
may hold up to its quota (1,024 words by default). A lane without a free
host slot may hold at most 32, so sixteen stopped lanes hold at most 512 and
never starve the others. A data envelope that finds its lane over its limit is
dropped, its word is freed, and the count is carried in the ``dropped`` field
of the lane's next envelope. An envelope that the packer cannot queue, because
the pool has no free word, is counted the same way: the packer puts its own
count into the envelope's ``dropped`` field and the ring manager adds it to
the lane's. An event that finds the reserve full is dropped and counted in
every lane of its mask. Once 16 events are held, a lane takes a new event
only if it is not backlogged and its free host slots cover everything that
it holds, so events addressed to stopped lanes cannot hold the reserve for
good.

The ring manager keeps, for each lane, the ring size ``S``, the running count
of envelopes sent and the last reader position ``R`` from the bridge. The lane
has ``S - (sent - R)`` free slots. A lane without a free slot waits, so no
unread slot is overwritten and a full lane never blocks the others.

8.6 Scheduling
--------------

The oldest eligible data head is sent first. A register response is sent
when no frame is offered, or once it has waited 2.56 us (7.10). A lane that
has waited for host slots is backlogged until its queue empties, and is
served only when no other lane has an eligible data head, so
a lane that resumes with a long queue does not hold up live envelopes in the
others. An event goes to a lane after every data envelope queued before it in
that lane, and data queued after it wait behind it. Events are sent when no
lane that is not backlogged has an eligible data head, so they go ahead of a
backlog, or ahead of every data head once they have waited for 16 frames, so
a retract cannot wait without bound under sustained traffic.
Each goes as one frame for the subset of its lanes that are ready, and the
event's word is freed after the last of its lanes.

A reissued entry is checked only with one of the card's three reissue
credits. The credit returns when its envelope is sent, dropped, or finds
its lane without a free host slot, so a reissued envelope in a stopped lane
keeps its place but not its credit, and two reissues of one instrument still
go to one lane in check order. A reissue therefore never reverses the order
of two entries of one instrument and cannot be held by a stopped lane.

Reissues drain behind live traffic as far as the link allows. The ring
manager keeps a live load level, to which every live descriptor adds 32
and which drains by one a link clock, and the link is quiet while the level
is below 160, that is while live envelopes arrive at less than 4.7 M/s in
bursts of at most four. While the link is busy, one credit is out at a time
and a reissued envelope takes its age turn like live data, as a single
token would, so it delays a live envelope by at most one frame. While the
link is quiet, up to three credits are out, and a lane whose data words are
all reissued envelopes is parked:

- A parked lane contends only when no lane is live, with the backlogged
  lanes, and its frame is proposed only while no frame is read or offered
  and 14 link clocks or more after the last take, so at most one parked
  frame is taken ahead of a live envelope that arrives after it.
- Events go ahead of parked lanes.
- Parked lanes that have seen no parked frame start for 47 clocks contend
  as live until one does, so a reissued frame leaves at least every 54 to
  62 clocks (360 to 413 ns) whatever the live traffic.
- A live descriptor queued into a parked lane gives the lane its own age,
  and the reissued words ahead of it leave at its turn. Such a live
  envelope has up to three reissued frames ahead of it in its own lane.
- When the link turns busy, every parked lane is released and its head
  takes its own age turn.

8.7 Link drop, retraining and replay
------------------------------------

The bridge asks for retraining over the return pairs when it loses alignment,
sees a CRC error or a gap in the frame numbers. The card also starts
retraining on its own when no good return message has arrived for 10 us.
The card sends training frames, at least 128 of them (7.7 us), and goes on
until a good acknowledgement arrives after training began. It then replays
every unacknowledged frame from the acknowledged number plus one, in order,
and resumes. The bridge discards frames it has already written, so nothing is
lost or duplicated. A bridge that is aligned ignores training frames and keeps
its expected number, because the card may retrain on a silence that the
bridge did not see. The bridge keeps one register request outstanding and
ignores a response whose tag is not outstanding, since a retry and a replayed
original can both be answered.

The training length follows from the pool. At full load into one lane the
envelopes arrive at up to 11.7 M/s, and one lane may hold 1,024 words, which
last 87 us. Replay of 512 frames takes 30.7 us and the silence timeout 10 us,
which leaves 46 us for training and the acknowledgement round trip. 128
frames fit with a margin of more than five times.

Latency is exempt while the link retrains and replays and until the backlog
built up meanwhile has drained (10.2).

9. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
synchronously. The board reset and the PLL lock reset every domain. A soft
reset register resets one domain alone. A crossing between two domains is
reset when either of them is. What a reset of one domain alone does is listed
in the following table.

============== =================================================================
Domain         Effect of its reset alone
============== =================================================================
rx_clk[n]      line n goes down: its packet in flight fails as cut short and the
               other line takes over; its receive copy of the group table is
               kept, so a frame in the first cycle after the reset is filtered
               as before it, and the refresh from the ``sys_clk`` copy goes on
decode_clk     the arbiters, decoders, checkers, packers, the receive sides of
               all six MACs in ``rx_clk`` and ``decode_clk`` and the pool's
               write side are reset, so packets in flight are lost with their
               undo logs; every line FIFO is emptied on both sides and every
               line is down until its PHY reports link up again; each channel
               restarts on its next good packet and sends a channel reset event
               after that packet's envelopes; the ring manager reclaims the
               words that the write side held; the steering tables survive,
               template rows 1 to 4 return to their reset contents and the
               other rows become invalid
sys_clk        every register in ``sys_clk`` returns to its reset value, so the
               MACs' group tables and join settings must be written again and
               the time restarts; the MACs' receive copies of the group tables
               are invalid from the reset on, so no frame is accepted until the
               groups are written again; the checkers are reset with it, losing the
               entries whose verdicts were in flight and every reissued entry
               and end in their reissue rings, whose packets the arbiters
               have already settled, so no event reports them; the sequence table's
               contents survive; the PHYs keep running
link_clk       the link restarts: queued envelopes and the replay buffer are
               lost, frame numbers and lane counts restart, and training frames
               carry the restart flag (header bit 12) until the first
               acknowledgement
return_clk     the return link is silent for the 8.2 us reset pulse; the card
               retrains only if the silence reaches its 10 us timeout
============== =================================================================

No port accepts a transfer while the logic behind it is in reset, and an
access in the first cycle after a reset ends is served normally.

10. Budgets
===========

10.1 Throughput
---------------

A gigabit line carries 125 MB/s. A frame adds 66 bytes to its payload
(preamble and SFD 8, headers 42, FCS 4, gap 12), so a 1,472-byte payload
arrives at 119.6 MB/s and a 100-byte payload at 75.5 MB/s. Entries are at least
32 bytes, so a channel at wire rate brings at most 3.74 M entries/s and the
card 11.2 M entries/s. The throughput of each shared resource is derived in
the following table.

======================== ========================================== ==========================
Resource                 Demand                                     Capacity
======================== ========================================== ==========================
Decoder, per channel     125 MB/s at wire rate, 250 MB/s with two    4 B x 93.75 MHz = 375 MB/s
                         first copies at once
SRAM accesses            2 per entry: 22.4 M/s at wire rate,        87 M/s (70% of 125 MHz,
                         70.3 M/s with all decoders at 375 MB/s,    rounded down as the
                         plus 2 per restore                         requirements give it)
Link frames              11.2 M/s of envelopes at wire rate (5.74     16.67 M/s (8.53 Gb/s of
                         Gb/s of envelope bytes), plus events and     envelope bytes)
                         register responses, one first copy per
                         channel; up to 22.4 M/s with two first
                         copies on every channel
Return messages          16 reader positions and 1 acknowledgement    6.25 M/s
                         every 32 messages, plus register requests
======================== ========================================== ==========================

The customer's figures give a fully subscribed output of twice the wire bytes,
6 Gb/s in all, against a framed capacity of 8.53 Gb/s, which meets the
required 6.5 Gb/s after framing. Decoders drain at three times the wire rate,
so a burst held on the standby line drains at 250 MB/s above live traffic.

Twice the wire bytes is a bound that no feed reaches, because every frame
spends 66 bytes on framing, 12 on the packet header and 32 on the message
header. A payload of at most 1,472 bytes therefore holds at most 44 entries
of 32 bytes, which fill a 1,452-byte payload and 1,518 byte times on the
line. A channel at wire rate then brings 3.62 M entries/s and the card
10.87 M envelopes/s, 5.57 Gb/s of envelope bytes or 1.855 times the wire
bytes. The 11.2 M entries/s of the table counts the whole payload as
entries. The 6 Gb/s would need 11.72 M envelopes/s and stays the figure
against which the link is sized. The release scenario ``long_full`` offers
the 10.87 M envelopes/s for 3.0 ms, and on commit ``c7099b9`` every live
envelope left within 609.1 ns (run record Full-length run at the fully
subscribed rate).

The SRAM row includes restores after late FCS failures. A checker averages
at most one restore every ten ``decode_clk`` cycles (8.4), 9.375 M/s, so three
channels replaying at once while all three run at wire rate need
3 x 9.375 M x 2 = 56.25 M accesses/s for restores and 22.4 M/s for lookups,
78.65 M/s against the 87 M/s of the requirements. The controller's frame of
two reads and two writes in five cycles gives 100 M accesses/s, which is the
design's own figure and is not used as the capacity. A restore that leaves
without spacing still adds to the spacing count, so the restores after it
wait longer and the average holds. While the decoders drain at full speed, lookups
alone need 70.3 M/s, and restores then take only the read slots that lookups
leave, so a replay lasts longer.

A channel decodes two first copies at once when line A's packet N + 1 arrives
while B's copy of N is decoded after A lost N (8.2). With two first copies on
every channel at wire rate and 32-byte entries, the card offers up to 22.4 M
envelopes/s. The link carries 16.67 M frames/s, and even without framing its
9.6 Gb/s would carry only 18.75 M envelopes/s, so the excess queues in the
pool, and the wait grows by one frame time (60 ns) for each envelope queued
ahead. The
customer's figures allow no design to keep 700 ns while this lasts.

On the normal path one lane sends at most one frame every 9 clocks, the
link's own rate, and keeps that rate while data descriptors arrive for it,
because a lane that holds two or more words is committed with a descriptor
in hand. The idle path can offer a frame 8 clocks after the previous take. A load
steered into one lane, for example two first copies on channel 0 and wire
rate on channels 1 and 2 with every steering index on lane 0 (14.95 M
envelopes/s), is therefore sent as it arrives. In the pool unit bench, lane
0 fed from three ports at 17.6 M envelopes/s was sent one frame every 9.00
clocks, and at 14.1 M envelopes/s every 10.66 clocks, the rate of its load
(ring manager datasheet, section 5). The scenario ``lat_single_lane`` offers
14.55 M envelopes/s to lane 0 in two stretches of 30 us, and its worst live
envelope leaves 629.6 ns after its last byte.

10.2 Latency
------------

The budget runs from an entry's last byte at the PHY pins, on the copy that
is decoded, to its envelope's last bit at the link pins, and must stay under
700 ns. It is split at the clock in which ``ring_manager`` takes the
envelope's descriptor. The stages before that clock serve the envelope on
its own, and the time after it is set by the frames that leave the link
ahead of it. The testbench checks every live envelope against 700 ns. The
bound applies to every live envelope, with the following exemptions.

- A reissued entry is exempt, because its bytes arrived on the standby line
  before the failure, or the absence of the other line's copy, was known.
  Its latency is bounded by the reissue rate instead, at least one entry
  per 413 ns on a quiet link and one per credit round trip under load.
- Every envelope is exempt from the start of a retraining until the backlog
  built up meanwhile has drained (8.7).
- An envelope that waits for a host slot of its lane is exempt, and so is
  every envelope of that lane until its backlog has drained (8.6), because
  only the host can free a slot.
- A reset lane's envelopes are exempt from its ``LANE_RESET`` write until the
  bridge reports a reader position of its new count. Other lanes keep the
  bound.
- While the offered envelope rate exceeds the link's frame rate, for example
  with two first copies on every channel (10.1), envelopes queue in the pool
  and the bound holds again once the queues have drained.

The upstream time ``U`` of an envelope that finds no descriptor ahead of it
is the sum of the stages in the following table, each at the worst figure
of its datasheet. A checker figure holds at wire rate, where the key beat
comes at least 17 cycles before the beat with the entry's last byte and the
verdict, 15 to 18 cycles after the key, is back by the time the entry item
is.

==================================================== ========== ======== ===============================
Stage                                                Cycles     ns       Source
==================================================== ========== ======== ===============================
RGMII input, MAC, line FIFO crossing, up to three    none       92.0     ``mac_line`` 7, 68 ns measured
bytes of beat assembly                                                   and 24 ns of assembly
Arbiter, beat to context                             2 decode   21.3     ``ab_arbiter`` 13
Decoder, one beat of the other first copy ahead      6 decode   64.0     ``decoder`` 4
Checker, entry item to ``chk_valid``                 2 decode   21.3     ``seq_check`` 6
Packer, pool ready and queue empty                   3 decode   32.0     ``packer`` 5
Write pipeline and descriptor crossing to the take   none       67.4     top-level latency trace, write
                                                                         and descriptor stages
Total ``U``                                                     298.0
==================================================== ========== ======== ===============================

The last row is the worst write and descriptor time of the traced scenarios
in which no descriptor was ahead (``gap_single``, ``lat_gap_events``). The
same path measured 41.3 to 48.0 ns in the pool bench (``ring_manager``
section 5), and 65 ns follow from its clock counts. The shortest ``U`` seen
is 162 ns, for entries whose emission byte lies before their last beat, and
227 ns for 32-byte entries, so two
entries of one channel reach ``ring_manager`` at least 256 - 136 = 120 ns
apart at wire rate.

The link sends one frame every 9 ``link_clk`` clocks. A frame's header
goes out at the later of the previous header plus 9 clocks and the first
frame boundary after its own ready time. A frame that follows another on
the ring manager's normal path is offered 9 clocks after the previous offer
or 7 clocks after its take (``ring_manager`` section 5), so it is ready
before the previous header plus 9. Its 7 extra clocks therefore overlap the
frames ahead and add nothing. Let ``N`` be the number of frames that leave
the link after the descriptor's take clock and ahead of the envelope. The
time from the take to the pins is then at most the largest of three chains:
from the frame in progress at the take (21 + 9N clocks), from the first
frame ahead that became ready by itself (31 + 9N + d when it is a frame of
``ring_manager``, whose descriptor was taken at least 3 clocks earlier, and
34 + 9N + d when it is a register response taken after the take), and from
the envelope itself (34 + d). An event on the slow path of ``ring_manager``
is offered 18 clocks after its descriptor, so a first frame ahead that is
such an event, with its descriptor taken k >= 3 clocks before the take, has
its header out by 33 - k and gives 45 - k + 9N clocks. That is 42 + 9N for
one event (k = 3) and 39 + 9N when two events lead (k >= 6). A frame that
follows an event is offered 9 clocks after the event's take and is ready
before the event's header plus 9. The terms are listed in the following
table.

========================================================= ======= =========================
Term                                                      Clocks  Source
========================================================= ======= =========================
descriptor to ``frm_valid``, idle path                    7       ``ring_manager`` 5
descriptor to ``frm_valid``, event on the slow path       18      ``ring_manager`` 5
take to header, frame in progress                         7 to 15 link datasheet 4.4
header to the last bit at the pins                        12      link datasheet 4.4
``d``, normal path with no frame ahead (a reader          0 to 7  ``ring_manager`` 5
position applied to the lane, or a frame decided while
another is read or offered)
each frame ahead                                          9       link frame
first frame ahead from ``ring_manager``, taken earlier    -3      ``ring_manager`` 6.2
first frame ahead a slow-path event, taken k earlier      -k      ``ring_manager`` 6.3
each link frame lost beyond the burst's slack             9       ``ring_manager`` 5
========================================================= ======= =========================

The latency is therefore at most ``U + (34 + d + 9N) x 6.67 ns`` when the
first frame ahead is a register response, 3 clocks less when it is a data
frame of ``ring_manager``, and ``U + (42 + 9N) x 6.67 ns`` when it is an
event on the slow path, plus 60 ns for each lost link frame. The first frame
of a burst is offered 0 to 8 clocks ahead of its boundary, and a clock lost
later in the burst costs a link frame only beyond that slack. Clocks are
lost in the following cases:

- up to 4 clocks while a lane of one word has a data descriptor in hand and
  its proposals fail (``ring_manager`` 6.4), for example a word queued at 3
  whose lane takes a second descriptor at 5, so that the proposals at 6 and
  8 fail and the commit comes at 11 instead of 7,
- while a reader position is applied to the lane,
- while an unfold count of 8 holds proposals,
- in an intake cycle of ``link_tx`` skipped for an acknowledgement (one
  clock).

The bound was compared with the traced frames of six scenarios
(``gap_single``, ``lat_gap_events``, ``lat_fail_run``,
``lat_two_first_copies``, ``reset_link`` outside its retraining and
``lat_stacked``), all traced on a ring manager that predates the
single-lane rate of 10.1. The worst time from the descriptor's take to the
pins for each ``N`` is listed in the following table (run record Latency
bound, section Measured). The bound is 34 + 7 clocks with no frame ahead and
42 + 9N clocks otherwise.

=== ======================== ==============
N   Worst measured (clocks)  Bound (clocks)
=== ======================== ==============
0   36                       41
1   44                       51
2   49                       60
3   56                       69
4   61                       78
5   66                       87
6   79                       96
7   89                       105
8   94                       114
=== ======================== ==============

10.3 Frames Ahead of an Envelope
--------------------------------

``ring_manager`` serves the oldest eligible data head, so most frames ahead
of an envelope are older than it. Younger frames go ahead of it in three
cases: a register response, an event that is overdue, and data of other
lanes while the envelope's own lane has no data head. That lane has none
while an event is its head and for the five clocks after each start of one
of its frames, until the successor becomes the head. The sources of frames
ahead of a live envelope at wire rate are listed in the following table.

============================================ ========= ================================================
Source                                       Frames    Reason
============================================ ========= ================================================
frame on the link at the take                0         covered by the 7 to 15 clocks of ``link_tx``
data of each other channel                   1, or 2   entries are at least 32 bytes (256 ns) apart at
                                                       the pins and at least 120 ns apart at
                                                       ``ring_manager``, so a second one can be ahead
                                                       when the frames ahead take longer than 120 ns
data of its own channel                      0, or 1   as above, one entry back
reissue, busy link                           1         one credit out, returned when the envelope is
                                                       sent; the next reissue comes a round trip later
reissue, quiet link                          1, or up  one parked frame taken before the envelope's take,
                                             to 3      or a promoted one; up to three reissued words in
                                                       its own lane ahead of it, or ahead of an older
                                                       live word of another lane (8.6)
register response                            1         one request outstanding, responses at least
                                                       473 ns apart in every traced run; a response
                                                       goes after a frame offered with it (7.10), but
                                                       one taken while no frame is offered, between
                                                       two offers, takes the next link frame
event queued before it in its lane           1 each    its own channel's retract, other channels'
                                                       retracts, packet gap and channel reset events
younger data of other lanes                  1 per     while its lane's successor is on its way
                                             frame of
                                             its lane
                                             ahead
younger data while an event heads its lane   up to 18  the event goes only when no lane without
                                                       backlog has an eligible data head, or once
                                                       overdue: 16 data frames (0x0721) plus 2
overdue event of another lane                1         rule 1 of ``ring_manager`` 6.4
backlogged lanes                             up to 3   those committed no later than the take clock of
                                                       the busy period's first live descriptor, at
                                                       most 2 taken by ``link_tx`` and not yet sent and
                                                       1 in ``ring_manager``, or 1 taken and 2 in
                                                       ``ring_manager`` (offered, and committed during
                                                       the offer), and none while a lane is live
                                                       (``ring_manager`` 6.4)
============================================ ========= ================================================

An event on the slow path counts once in its row but is offered 18 clocks
after its descriptor, so 10.2 gives it its own chain. A lane whose host
room has come back drains at link rate. A proposal of the drain that meets
a live lane at its commit is withdrawn, so the drain's frames ahead of a
live envelope are those committed by the take clock of the first live
descriptor of its busy period, the run of clocks in which some lane is live
without a break. They go ahead of it back to back and are bounded by the
chain of the frame in progress (21 + 9N).

10.4 Latency Cases
------------------

The bound of 10.2 for the cases of the normal path is listed in the
following table, without and with the 7 clocks of ``d``, and with no link
frame lost. Each row takes the largest chain that its frames allow. A chain
led by an event on the slow path does not depend on ``d``, and a packet gap
event, which heads every lane, can lead the frames of all other lanes. The
measured figures are the worst live envelope of the named scenario (run
record Latency bound, section Measured).

=========================================================== === ========= ======== ======== ============= ===================
Case                                                        N   First     d = 0    d = 7    700 ns        Measured
=========================================================== === ========= ======== ======== ============= ===================
idle link, no frame ahead                                   0   none      524.7    571.3    met
lone live envelope behind a draining backlog                3   frame in  618.0    618.0    met
                                                                progress
one frame ahead                                             1   data      564.7    611.3    met
one event ahead on the slow path                            1   event     638.0    638.0    met
two frames ahead                                            2   data      624.7    671.3    met
an event on the slow path, then a register response taken   2   event     698.0    698.0    met
between its take and the next offer
older envelope of each other channel and a reissue          3   data      684.7    731.3    d <= 2 only
two packet gap events on the slow path, then a register     3   two       738.0    738.0    exceeded
response                                                        events
older envelope of each other channel, a reissue and a       4   response  764.7    811.3    exceeded
register response
as above, and one event in its lane                         5   event     878.0    878.0    exceeded
as above, and two packet gap events in its lane (E2)        6   two       918.0    931.3    exceeded      ``lat_gap_events``
                                                                events,                                   661.1
                                                                response
three channels' entries in one lane behind two packet gap   7   two       978.0    991.3    exceeded      ``lat_stacked``
events, with a reissue and a response                           events,                                   929.6
                                                                response
an event in its lane while other lanes keep live heads      21  response  1,784.7  1,831.3  exceeded
(18 data frames, two events, a response)
=========================================================== === ========= ======== ======== ============= ===================

On a quiet link (8.6) a live envelope can have up to three reissued words
ahead of it in its own lane, or ahead of an older live word of another
lane, which the rows above do not count. The link is quiet only while live
envelopes arrive at less than 4.7 M/s in bursts of at most four, so few
other frames are ahead then. Three reissued frames and nothing else give
``U + (31 + 27 + d) x 6.67 ns``, 684.7 to 731.3 ns, which meets 700 ns for
``d`` of 2 or less (K71). Under load a reissue counts as one frame, as in
the rows above.

Every lost link frame adds 60 ns to a row. A draining backlog can add up to
three frames to the frames ahead of any row, all of them committed by the
take of the first live descriptor of the busy period (10.3). The bound of
700 ns is shown by arithmetic for up to two frames ahead, with one event on
the slow path and a response, and for three data frames when ``d`` is at
most 2 clocks. It is exceeded with three data frames ahead and ``d`` of 3 or
more (704.7 ns), with two slow-path events and a response (738.0 ns, which a
lane stopped with an earlier event held and packet gap events of two
channels can cause), and in every row below. In the backlog row the drain's
frames are taken 9 clocks apart, so the worst phase gives 45 clocks (598.0
ns) against the 48 of the chain. The last row is reached only if live data
keep some other lane eligible at every decision for 18 data frames (1.08
us), which wire-rate entries of the three channels can do only while extra
frames keep the link busy, and no scenario holds that case. The drain and
the slow-path event rows were worked by hand and not traced.

``lat_stacked`` reaches seven frames ahead when the three channels' entries
of one round share a lane. Envelope 2 of channel 0, packet 6, left 929.6 ns
after its last byte, 94 clocks after its take. The frame in progress at the
take was followed by one more of the previous round (its header 1 clock
after the take), an idle frame, and then the two packet gap events, the
other two channels' envelopes of its lane, a reissue, a register response
and an envelope of lane 11 that was 256 ns younger, so eight frames were
ahead. The first gap event's header left 19 clocks after the take, and the
seven frames from it give 19 + 63 + 12 = 94 clocks, the figure of the data
chain at ``d`` = 0.

The rules of event and response order can be changed as follows. If every
event takes its age turn like data, the 10.3 row of younger data while an
event heads its lane falls to zero and the last row of this table no longer
arises. If ``link_tx`` takes a response only while no frame is offered or
being prepared, a response ahead is taken before the first other frame
ahead is committed, and the response chain of 10.2 falls within the others.
The rows of an event and a response and of two events and a response then
give at most 644.7 and 684.7 ns (both met), the row of a reissue and a
response gives 744.7 to 791.3 ns, and the rows of two packet gap events in
its lane and of ``lat_stacked`` give 918.0 and 978.0 ns for every ``d``.
The other rows keep their figures, provided that the slow path keeps its 18
clocks.

10.5 Latency After a Late FCS Failure
-------------------------------------

A lookup that follows a late FCS failure waits in the checker (8.4), so
its key-to-verdict time ``K`` grows beyond 18 cycles, and ``U`` grows by
``K - 18`` cycles of ``decode_clk``. The cases are listed in the following
table with the key-to-verdict figures of ``seq_check`` section 6.

=========================================================== ========= ========= =========== ===========
Case                                                        K         Added     N = 0,      N = 3,
                                                            (cycles)  (ns)      d = 0 to 7  d = 0 to 7
=========================================================== ========= ========= =========== ===========
walk of a set without its instrument                        21        32.0      556.7 to    716.7 to
                                                                                603.3       763.3
paired restore: instrument written once, no other entry in  25        74.7      599.3 to    759.3 to
its set                                                                         646.0       806.0
instrument written twice, one other instrument in its set   27        96.0      620.7 to    780.7 to
                                                                                667.3       827.3
instrument not written, eight other instruments in its set  29        117.3     642.0 to    802.0 to
                                                                                688.7       848.7
two failures, instrument written by the queued copy         28        106.7     631.3 to    791.3 to
                                                                                678.0       838.0
lookup during its own channel's 45-entry replay             41        245.3     770.0 to    930.0 to
                                                                                816.7       976.7
two instruments alternating in one set, 22 writes merged    30 to 33  128.0 to  652.7 to    812.7 to
into two entries                                                      160.0     731.3       891.3
crowded set: 45 entries in one set and one fold, or a       117       1,056.0   1,580.7 to  1,740.7 to
rotation of three instruments of one merge set                                  1,627.3     1,787.3
rotation of three instruments of one set and three merge    31        138.7     663.3 to    823.3 to
sets, 44 writes merged into three entries, any lookup                           710.0       870.0
rotation of three instruments in three sets, 44 writes,     29        117.3     642.0 to    802.0 to
any lookup                                                                      688.7       848.7
=========================================================== ========= ========= =========== ===========

A failed end's barrier adds up to 18 cycles (192 ns) to any row when the
lookup's key follows the failed copy's last key within 18 cycles, which
only a second first copy of the other line can do. The paired restore with
the barrier then gives 791.3 to 838.0 ns with no frame ahead. Each further
entry of the lookup's set in the failed copy adds one cycle (10.7 ns) when
the fold ``inst[3:0] ^ inst[7:4]`` of its instrument differs from the
lookup's and two (21.3 ns) otherwise, each further failed copy not yet
replayed about three (32 ns), and the second restore of its instrument in a
failed copy one controller frame (40 ns). With no frame ahead, the walk,
the paired restore, the two-instrument and eight-instrument sets, the queued
copy and the rotation through three sets meet 700 ns, the alternating pair
at its worst phase for ``d`` of 2 or less, the rotation in one set for
``d`` of 5 or less, and the own
replay, the barrier and the crowded set do not. With the full allowance
every row exceeds it.

The alternating pair's ``K`` is the unit testbench's measured range for
that stream over 15 phases of the controller's frame. On commit
``ef52fba`` the bound of 30 clocks held at 1 phase of 15 for instruments 5
and 65,541 and at 4 of 15 for a pair of folds 13 and 2, and the others gave
31 to 33 clocks (K70). The crowded set's is derived from the
walk of ``seq_check`` section 5 (93 cycles), the restore and the request
port (6) and the round trip (18), and was not measured. The merge table
holds two entries of each of its eight sets per first-copy context (8.4),
so a copy whose writes rotate through up to 16 instruments, no three of
them in one merge set, leaves one entry per instrument, and the walk reads
one entry of each instrument of the lookup's set. Three or more
instruments of one merge set written in turn get no merge, and 45 such
writes in one set and one fold fall in the crowded-set row. The rotation
rows were measured by the unit testbench on commit ``f400af5`` with three
folds (31 and 29 clocks at worst).

The other key-to-verdict figures were measured with the three checkers and
``sram_ctrl`` alone. A table command takes a controller frame ahead of every
lookup, and a third lookup in one frame waits for the next, so each can add
40 ns to ``K`` that no figure above includes.

11. Protocol Model Results
==========================

Two Murphi models were checked with Rumur before the RTL of the blocks they
cover: the link and lane protocol, and the sequence table's read-modify-write
pipeline. The sequence model holds the undo rule of 8.4 as it stands, with
each lookup walking its own set in every failed copy whose barrier has
lifted. It leaves out the filter sets, links and generations, the sent
marks and unsent counts, the cost of a walk and the restore spacing. It runs in two forms. In the first, each of two first copies passes
or fails. In the second, both fail, and a lookup of a third copy that
arrived after both failures walks the copy queued behind the replay of the
other. Their sizes, state counts and what they leave out are recorded in
``runs/model.md``. The faults they found, and the rules adopted above, are
listed in the following table. Each counterexample other than L3 is a
scenario in ``tests/cases``.

==== ============================================================ ============================== ======================
ID   Counterexample                                               Rule adopted                   Scenario
==== ============================================================ ============================== ======================
L1   A reissued envelope under its lane's quota was accepted      The data limit and the event   ``l1_pool_full``
     while the pool had no free data word.                        reserve are checked when a
                                                                  word is enqueued; the excess
                                                                  is dropped and counted (8.5).
L2   A lost return message made the card retrain while the        An aligned bridge ignores      ``l2_retrain_aligned``
     bridge stayed aligned.                                       training frames (8.7).
L3   With 1-bit frame numbers and a 2-frame window, a stale       Numbers wrap at 2^16 against   link unit testbench
     acknowledgement made the card replay a written frame.        a window of 512, and an old    (number wrap)
                                                                  frame is 1 to 512 behind
                                                                  (5.1).
L4   A reissued envelope in a stopped lane held the only token    A credit returns when its      ``l4_token_stopped``
     while a second reissue waited.                               lane has no free host slot
                                                                  (8.6).
S1   An entry of packet N was checked after one of N+1 from the   Late is allowed against every  ``s1_check_order``
     other line, before N+1 passed its FCS, and was dropped as a  first copy in flight that has
     duplicate.                                                   checked an entry (8.3).
S2   A copy failed while one of its lookups was still open, and   The undo log is replayed only  ``s2_open_lookup``
     the empty log was replayed.                                  after every verdict of the
                                                                  copy is back (8.4).
S3   Both copies failed, the later one's barrier lifted on its    A failed end lifts its barrier ``s3_failed_ends``
     own verdicts, and the earlier one's lookup then waited for   only once every earlier
     the later one's chain while the earlier slot waited for      verdict is back, in the order
     that lookup (deadlock).                                      of failed ends (``seq_check``
                                                                  4.4).
==== ============================================================ ============================== ======================

With that barrier, both forms pass every property. A lookup of an item that
arrived after a failure is issued only after the failed copies' restores of
its instrument, queued copies included, and never reads a value that a
failed copy wrote. Restores of other instruments may still be in the checker
or in the controller's restore register when it is issued. A reissue's
entries are checked once its copy's restores are sent, not applied, and each
of its lookups is issued after the restores of its own instrument.

Two cases are allowed by these rules and are listed as known weaknesses. When
both first copies that wrote one instrument fail, the second restore puts back
the first copy's value, which stays until the first copy's reissue checks it
again, so entries checked in between can carry a gap or late flag that an
exact undo would not give (``two_failed_copies``). When a corrupted first copy
and the real copy of the same entries are in flight together, the real
entries are delivered late, the undo of the corrupted copy then restores the
value before both, and the next entry of each instrument carries a spurious
gap flag (``corrupt_overlap``).
