.. ============================================================================
.. interface.rst  Ports, link and registers as seen from outside
.. ============================================================================

==========================================
cierzo-fh Port and Register Interface
==========================================

The card meets the board at four interfaces. Six RGMII lines bring the
market data in, and their transmit halves carry only IGMP joins. A 36-bit
pipelined SRAM holds the sequence table. Sixteen LVDS pairs and a forwarded
clock carry frames to the host-side bridge, and three LVDS pairs bring back
acknowledgements, reader positions and register requests. Every register is
reached over the return pairs and answered in a register-response frame.
Formats that the specification defines are cited by its section numbers and
are not repeated here. Channel ``c`` uses line ``2c`` as line A and line
``2c+1`` as line B.

1. Ports
========

1.1 Port list
-------------

The ports of ``feed_top`` are listed in the following table. Every bank runs
at VCCIO 2.5 V. LVDS ports name the true pin, and the complement is placed
with it. The clock column names the clock that a port is launched or sampled
on.

=================  =====  ===  ==================  ======  ==========================  =============================================
Port               Width  Dir  Standard            Bank    Clock                       Function
=================  =====  ===  ==================  ======  ==========================  =============================================
``ref_clk``        1      in   LVCMOS25            2       own, 25 MHz                 reference of both PLLs
``board_reset_n``  1      in   LVCMOS25, pull-up   7       asynchronous                board reset, active low
``phy_rxc``        6      in   LVCMOS25            0 1 4   own, 125 MHz                RGMII receive clock of line n
``phy_rx_ctl``     6      in   LVCMOS25            0 1 4   ``phy_rxc[n]``, both edges  RX_DV rising, RX_DV xor RX_ER falling
``phy_rxd``        24     in   LVCMOS25            0 1 4   ``phy_rxc[n]``, both edges  receive data, line n on [4n+3:4n]
``phy_txc``        6      out  LVCMOS25, fast      0 1 4   ``sys_clk``                 ``sys_clk`` forwarded, edge-aligned
``phy_tx_ctl``     6      out  LVCMOS25, fast      0 1 4   ``sys_clk``, both edges     transmit control of line n
``phy_txd``        24     out  LVCMOS25, fast      0 1 4   ``sys_clk``, both edges     join and leave frames, line n on [4n+3:4n]
``phy_mdc``        1      out  LVCMOS25, slow      0       ``sys_clk``                 MDIO clock, 2.5 MHz in a frame, low otherwise
``phy_mdio``       1      io   LVCMOS25, pull-up   0       ``sys_clk``                 MDIO data, shared by the six PHYs
``phy_reset_n``    1      out  LVCMOS25, slow      0       ``sys_clk``                 PHY reset, shared by the six PHYs
``sram_clk``       1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM clock, rising in mid-cycle
``sram_cke_n``     1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM clock enable
``sram_ce_n``      1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM chip enable
``sram_we_n``      1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM write enable
``sram_adv_ld``    1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM advance or load
``sram_oe_n``      1      out  LVCMOS25, fast      7       ``sys_clk``                 SRAM output enable
``sram_bw_n``      4      out  LVCMOS25, fast      6       ``sys_clk``                 SRAM byte write enables
``sram_addr``      18     out  LVCMOS25, fast      7       ``sys_clk``                 table word address, the instrument index
``sram_dq``        36     io   LVCMOS25, fast      6       ``sys_clk``                 table word, read on the falling edge
``link_data``      16     out  LVDS                2 3     ``link_eclk``, both edges   forward data pairs, 600 Mb/s
``link_fwd_clk``   1      out  LVDS                2       ``link_eclk``               forwarded 300 MHz clock
``ret_clk``        1      in   LVDS, 100 ohm       3       own, 150 MHz                return clock from the bridge
``ret_data``       2      in   LVDS, 100 ohm       3       ``ret_clk``, both edges     return data pairs, 300 Mb/s
=================  =====  ===  ==================  ======  ==========================  =============================================

"100 ohm" is the on-die differential termination. The timing budget of each
interface is derived in the clock and reset plan, section I/O Timing. The
SRAM never sees a read in the cycle after a write.

1.2 RGMII and management pins
-----------------------------

The pins of each RGMII line are listed in the following table, data bits in
the order 0, 1, 2, 3. Every pin of a line is in one bank.

====  =======  ====  ====  ======  =================  ====  ======  =================
Line  Channel  Bank  RXC   RX_CTL  RXD                TXC   TX_CTL  TXD
====  =======  ====  ====  ======  =================  ====  ======  =================
0     0 A      0     A17   B17     B16 A16 D16 C16    F16   E16     C15 A15 F15 D15
1     0 B      1     E17   F17     D20 F20 A22 B22    C22   D22     E22 F22 A23 B23
2     1 A      0     C17   D17     B14 A14 D14 C14    F14   E14     C13 A13 F13 D13
3     1 B      4     AM28  AM29    AL28 AK28 AK32     AM30  AL30    AK31 AJ31 AM31
                                   AJ32                             AL32
4     2 A      1     A18   C18     D18 F18 A19 B19    C19   D19     E19 F19 A20 C20
5     2 B      4     AG28  AG29    AJ28 AH28 AH30     AK29  AK30    AH32 AG32 AJ29
                                   AG30                             AJ30
====  =======  ====  ====  ======  =================  ====  ======  =================

``phy_mdc`` is on B11, ``phy_mdio`` on A11 and ``phy_reset_n`` on D11, all
in bank 0. ``ref_clk`` is on C28 in bank 2 and ``board_reset_n`` on F2 in
bank 7.

1.3 SRAM pins
-------------

The controls and the address are in bank 7, as listed in the following
table.

===================  ====================================================
Port                 Pins
===================  ====================================================
``sram_clk``         N6
``sram_cke_n``       N7
``sram_ce_n``        P6
``sram_we_n``        P7
``sram_adv_ld``      N3
``sram_oe_n``        N4
``sram_addr[8:0]``   bits 0 to 8: L7 L6 K6 K7 K5 L4 H6 H5 J6
``sram_addr[17:9]``  bits 9 to 17: L2 L3 J4 K4 K2 J1 K1 L1 H2
===================  ====================================================

The data are placed by byte lane in bank 6. Lane ``k`` holds
``sram_dq[9k+8:9k]`` and ``sram_bw_n[k]``, as listed in the following table
with the data pins in ascending bit order.

====  ==========  ============================================  ======  =========
Lane  Bits        Data pins                                     BW_N    DQS group
====  ==========  ============================================  ======  =========
0     [8:0]       P5 P4 R7 T7 R6 T6 U6 U7 R4                    T5      LDQ53
1     [17:9]      P2 P3 R3 T3 N1 P1 U2 U3 R1                    T2      LDQ65
2     [26:18]     Y7 Y6 Y5 W5 Y4 W4 AB7 AC6 AB5                 AB6     LDQ77
3     [35:27]     AB3 AB4 AC5 AD4 W2 Y1 AD3 AE3 AC3             AB2     LDQ89
====  ==========  ============================================  ======  =========

Word ``i`` of the SRAM holds the table word of instrument ``i`` in the layout
of specification section 8.3, bit ``b`` on ``sram_dq[b]``.

1.4 Link pins
-------------

The link pairs are listed in the following table, true pin first.

=================  =======  ====  =================  =======  ====
Port               Pins     Bank  Port               Pins     Bank
=================  =======  ====  =================  =======  ====
``link_data[0]``   F30/E30  2     ``link_data[8]``   P28/P29  3
``link_data[1]``   F31/E32  2     ``link_data[9]``   R27/T27  3
``link_data[2]``   H31/H30  2     ``link_data[10]``  R29/T28  3
``link_data[3]``   K31/J32  2     ``link_data[11]``  P31/P30  3
``link_data[4]``   L31/L30  2     ``link_data[12]``  N32/P32  3
``link_data[5]``   H27/H28  2     ``link_data[13]``  R32/T31  3
``link_data[6]``   K27/K26  2     ``link_data[14]``  T32/U32  3
``link_data[7]``   N30/N29  2     ``link_data[15]``  Y26/Y27  3
``link_fwd_clk``   N27/N26  2     ``ret_clk``        R26/T26  3
``ret_data[0]``    U27/U26  3     ``ret_data[1]``    T29/U28  3
=================  =======  ====  =================  =======  ====

2. Link
=======

2.1 Forward pairs
-----------------

Every ``link_clk`` cycle (6.67 ns) the forward pairs carry one 64-bit word in
four unit intervals of 1.667 ns. Pair ``p`` carries word bits ``[4p+3:4p]``
with bit ``4p`` first, and ``link_fwd_clk`` carries 1, 0, 1, 0 across every
word, edge-aligned with the data, so the bridge centres its own sampling
point. A frame is nine words, and frames follow each other without gaps. The
header, CRC and frame types are those of specification section 5.1, the
payloads those of section 5.2 and the envelope that of section 3.

The frames are sent by the rules in the following table.

================  ==================================  ========================================================
Frame             Frame number                        Sent
================  ==================================  ========================================================
envelope (1)      takes the next number               when its lane has an eligible head (spec 8.6)
event (2)         takes the next number               when no lane that is not backlogged has an eligible
                                                      data head, or after ``EVENT_WAIT`` data frames
response (3)      takes the next number               when no envelope or event frame is offered, or ahead
                                                      of them once it has waited 2.56 us in ``link_tx``
idle (4)          the next number to be sent          when no sequenced frame is ready, in normal operation
training (5)      the next number to be sent          during training and replay, and while replayed frames
                                                      are still queued
================  ==================================  ========================================================

Numbers start at 0 after a ``link_clk`` reset and wrap at 2^16. At most 512
sequenced frames are unacknowledged at a time. Training frames carry the
restart flag (header bit 12) from a ``link_clk`` reset until the first
acknowledgement, and no other frame sets it.

The card retrains when the bridge sends a retrain request, when no good
return message arrives for ``LINK_SILENCE`` cycles (10 us by default), or when
``LINK_CONTROL`` bit 0 is written. Frames already numbered are sent first,
then training frames. Training lasts at least ``LINK_TRAIN_FRAMES`` frames
(128 by default, 7.7 us) and until a valid acknowledgement has arrived after
the trigger. The card then replays every unacknowledged frame in order from
the acknowledged number plus one, with its own number, and resumes. A
replayed frame whose stored word was uncorrectable is sent with flags bit 7
set and a CRC that matches, so it passes the bridge's check.

Envelopes leave the link pins within 700 ns of their entry's last byte at the
PHY pins, as budgeted in specification section 10.2, which also lists the
exemptions (reissued entries, retraining and its backlog, a lane that waits
for host slots, a lane reset, and an offered rate above the link's).

2.2 Return pairs
----------------

The return pairs carry four bits per ``ret_clk`` cycle in the order
``ret_data[0]`` rising, ``ret_data[0]`` falling, ``ret_data[1]`` rising,
``ret_data[1]`` falling. The bridge centres ``ret_clk`` in the data eye. A
message is 96 bits in 24 cycles, with the sync word, body and CRC-16 of
specification section 6.

The card searches every nibble position for a good sync word and CRC. The
first good message locks the framing and is not delivered. While locked, the
card checks only the position 24 cycles after the previous message, counts a
good sync with a bad CRC as a CRC error, and drops the lock on a bad sync.
Messages of an unknown type are counted and discarded without counting as
good.

2.3 Bridge duties
-----------------

The card relies on the bridge to do all of the following:

- send one message every 24 ``ret_clk`` cycles without gaps, an idle message
  (type 0) when it has nothing else to send, because the lock of section 2.2
  needs back-to-back messages and the card retrains after ``LINK_SILENCE``
  without a good one,
- repeat its latest acknowledgement and the reader position of every lane at
  least once in every 32 messages, because the return link has no replay and
  a lost position or acknowledgement is only made good by its repeat,
- acknowledge with the number of the last sequenced frame written in order,
  which is 0xFFFF after a restart until frame 0 arrives, because the card
  takes an acknowledgement ``a`` only when ``a + 1 - base`` (mod 2^16) is at
  most the number of unacknowledged frames and counts any other as outside
  the window,
- accept a sequenced frame only with its expected number, and discard
  frames that it has already written, as a replay shows them again,
- request retraining (type 5) on loss of alignment, a CRC error, a newer
  frame number than expected, or an idle frame whose number is not the
  expected one outside a replay, and write nothing until training frames
  arrive,
- ignore training frames while it is aligned and not retraining, unless
  header bit 12 is set, because the card uses training frames as fillers
  during a replay,
- on a training frame with header bit 12 set, take that frame's number as
  the next expected number and restart every lane, so that its ring, its
  sequence count and its reader position start again from zero,
- restart a lane reset by ``LANE_RESET`` when the write is answered
  (section 4.8),
- write each envelope frame into slot ``(sequence - 1) mod S`` of its lane
  after checking that the sequence word equals its own count plus one, with
  the sequence word last,
- write each event frame as one event envelope into every lane of its mask,
  with the lane byte, that lane's dropped count from bytes ``20 + 2l`` and its
  own next sequence word filled in and word 1 onwards zero,
- send register requests one at a time, give each new request a tag other
  than that of the previous request, repeat an unanswered request with the
  same tag after 4 us, and accept a second answer to a tag, which equals the
  first.

The ring size ``S`` of a lane must equal 2 to the power of the lane's ring
size register (section 3.11).

3. Registers
============

3.1 Access
----------

Registers are reached only through register-write (type 3) and register-read
(type 4) messages. The address is body bits [31:16], and every address names
one 32-bit register, so consecutive registers differ by one. The card
executes one request at a time and answers every request, writes included,
with a register-response frame laid out as in specification section 5.2. The
data field holds the read data of a read and the written data of a write. The
status codes are listed in the following table.

======  ==============================================================================
Status  Meaning
======  ==============================================================================
0       done, and a write to 0x0100 to 0x08FF has been put on the configuration bus
1       no such register, or a write to a read-only register
2       not taken, because a write to 0x0100 to 0x08FF found the configuration bus
        busy for 1,024 ``sys_clk`` cycles (8.2 us) while a domain was in reset, so it
        was neither executed nor stored
======  ==============================================================================

The access codes of the register tables are listed in the following table.

======  ===========================================================================
Access  Meaning
======  ===========================================================================
R       read only, a write answers status 1
RW      read and write
W       held in a unit outside ``regs``, read back from the shadow (section 3.3)
======  ===========================================================================

3.2 Address blocks
------------------

The blocks from 0x0000 to 0x1FFF are listed in the following table with the
unit and clock domain that holds their registers.

=================  ====================================  ==============  ===================================
Addresses          Unit                                  Domain          Contents
=================  ====================================  ==============  ===================================
0x0000 to 0x00FF   ``regs``, ``timebase``                ``sys_clk``     identity, resets, time, MDIO, status
0x0100 to 0x01BF   ``mac_line`` n at 0x0100 + 0x20n      ``sys_clk``     groups, joins
0x0200 to 0x025F   ``ab_arbiter`` c at 0x0200 + 0x20c    ``decode_clk``  timeouts, demotion, line enables
0x0300 to 0x037F   ``decoder``, all three                ``decode_clk``  template rows
0x0400 to 0x045F   ``seq_check`` c at 0x0400 + 0x20c     ``decode_clk``  reserved, no register
0x0500 to 0x0503   ``sram_ctrl``                         ``sys_clk``     sequence table commands
0x0600 to 0x0621   ``packer`` c at 0x0600 + 0x10c        ``decode_clk``  steering table
0x0700 to 0x0731   ``ring_manager``                      ``link_clk``    ring sizes, quotas, lane resets, status
0x0800 to 0x0802   ``link_tx``                           ``link_clk``    training length, silence, retrain
0x1000 to 0x13FF   ``stats``                             ``sys_clk``     counters
=================  ====================================  ==============  ===================================

A read or write of any address in 0x0000 to 0x00FF that section 3.4 does not
list, in 0x0900 to 0x0FFF, or from 0x1400 up is answered with status 1. A
write to an address in 0x0100 to 0x08FF that no unit decodes is answered with
status 0, is stored in the shadow and has no other effect.

3.3 Configuration write path
----------------------------

``regs`` executes a write to 0x0100 to 0x08FF in ``sys_clk``. It waits until
``cfg_busy`` is low, drives the configuration bus for one cycle, stores the
data in the shadow and answers with status 0. The bus reaches the units of
each domain as listed in the following table.

==============  ========================================  ============================================
Domain          Units                                     Path
==============  ========================================  ============================================
``sys_clk``     ``mac_line`` registers                    registered on arrival, in effect three to
                                                          five cycles after the write
``sys_clk``     ``sram_ctrl``                             direct, in the cycle of the write
``decode_clk``  ``ab_arbiter``, ``decoder``,              one ``cfg_bridge`` handshake
                ``seq_check``, ``packer``
``link_clk``    ``ring_manager``, ``link_tx``             one ``cfg_bridge`` handshake
==============  ========================================  ============================================

``regs`` registers the two bridges' busy outputs and waits while either is
high. A bridge is busy from the second cycle after a write until its domain
has taken it, and while either domain or the bridge is in reset. Every
write therefore waits for the previous one to reach both domains, whatever
its block, so writes take effect in request order. A write
is answered before it takes effect in another domain, and it has taken effect
by the time the next write is answered. While ``decode_clk`` or ``link_clk``
is in reset, a write to any block from 0x0100 to 0x08FF, the ``sys_clk``
blocks of ``mac_line`` and ``sram_ctrl`` included, is answered with status 2
after 8.2 us.

A read of 0x0100 to 0x08FF returns the shadow, which holds the last value
written to the address and reads 0 before the first write. The shadow does
not follow a unit's reset, is not cleared by a ``sys_clk`` reset, and returns
the last word written to a table's data register, not a table entry. It has
64 words per 0x100 block, so offsets 0x40, 0x80 and 0xC0 within a block share
a word with offset 0x00. Lines 0, 2 and 4 therefore share one set of shadow
words and lines 1, 3 and 5 another, arbiters 0 and 2 share theirs, and
template rows 16 to 31 share with rows 0 to 15. A read returns the value last
written to any of the addresses that share its word.

3.4 Block 0x0000 (``regs``, ``timebase``)
-----------------------------------------

The registers of ``regs`` are held in ``sys_clk`` and listed in the following
table. Unlisted addresses in the block answer status 1.

=======  ====================  ======  ===========  ==========================================================
Address  Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ==========================================================
0x0000   ``IDENTITY``          R       0x435A4648   identity
0x0001   ``VERSION``           R       0x00010000   version
0x0002   ``SCRATCH``           RW      0            free for software
0x0003   ``STATUS``            R       level        bit 0 link up, 1 table busy, 2 MDIO busy, 3 statistics clear
                                                    busy, 4 PHY reset active
0x0004   ``SOFT_RESET``        RW      0            bits 5:0 line n, 6 ``decode_clk``, 7 ``link_clk``, 8
                                                    ``return_clk``, 9 ``sys_clk`` (section 3.14)
0x0005   ``PHY_RESET``         RW      0            write 1 to bit 0 for a 10 ms PHY reset pulse, read bit 0 pulse active
0x0006   ``STATS_CLEAR``       RW      1 for sweep  write 1 to bit 0 to clear every counter, read bit 0 clear busy
0x0008   ``TIME_LO``           R       time         ``time_ns[31:0]``, the read latches ``TIME_HI``
0x0009   ``TIME_HI``           R       0            ``time_ns[63:32]`` latched by the last ``TIME_LO`` read
0x000A   ``TIME_SET_LO``       RW      0            low word of the time to load
0x000B   ``TIME_SET_HI``       RW      0            a write loads {``TIME_SET_HI``, ``TIME_SET_LO``}
0x000C   ``MDIO_COMMAND``      RW      0            bits 15:0 write data, 20:16 register, 25:21 PHY, 26 read
0x000D   ``MDIO_STATUS``       R       0            bits 15:0 read data, 16 busy, 17 command ignored
0x0010   ``TABLE_RDATA_LO``    R       0            bits 31:0 of the table word after the last table command
0x0011   ``TABLE_RDATA_HI``    R       0            bits 3:0 table word bits 35:32
=======  ====================  ======  ===========  ==========================================================

``STATUS`` bit 0 is ``link_up`` of ``link_tx``, synchronized into
``sys_clk``. Bit 1 is ``table_busy`` of ``sram_ctrl``.

3.5 Block 0x0100 (``mac_line``)
-------------------------------

Line ``n`` has its registers at 0x0100 + 0x20n plus the offset below. They are
held by ``mac_line`` n in ``sys_clk`` and listed in the following table.
Writes to other offsets of the 32-word block are ignored.

======  ===================  ======  =============  ==================================================
Offset  Name                 Access  Reset          Fields
======  ===================  ======  =============  ==================================================
0x00    ``GROUP_ADDRESS``    W       0              bits 31:0 staged IPv4 group address
0x01    ``GROUP_PORT``       W       0              bits 15:0 staged UDP port, 16 staged valid bit
0x02    ``GROUP_WRITE``      W       none           bits 2:0 entry that takes the staged entry
0x03    ``SOURCE_MAC_LOW``   W       0              source MAC bytes 2 to 5, byte 2 in [31:24]
0x04    ``SOURCE_MAC_HIGH``  W       0              source MAC bytes 0 and 1, byte 0 in [15:8]
0x05    ``SOURCE_IP``        W       0              source IPv4 address of the joins
0x06    ``JOIN_INTERVAL``    W       1,250,000,000  report period in ``sys_clk`` cycles (10 s), 0 off
0x07    ``JOIN_CONTROL``     W       none           write 1 to bit 0 to report every group now
======  ===================  ======  =============  ==================================================

The eight group entries are cleared by a ``sys_clk`` reset. The join and
leave frames are those of the mac_line datasheet, section Joins and leaves.

3.6 Block 0x0200 (``ab_arbiter``)
---------------------------------

Channel ``c`` has its registers at 0x0200 + 0x20c plus the offset below. They
are held by ``ab_arbiter`` c in ``decode_clk`` and listed in the following
table. When a write takes effect is given in section 4.7.

======  ===================  ======  =====  ============================================================
Offset  Name                 Access  Reset  Fields
======  ===================  ======  =====  ============================================================
0x00    ``SILENCE_TIMEOUT``  W       256    bits 15:0 cycles without a word that end a copy mid-packet
0x01    ``GAP_TIMEOUT``      W       9,375  bits 23:0 cycles a packet waits for a silent line (100 us)
0x02    ``DEMOTION_RUN``     W       16     bits 7:0 good copies that end a demotion, 0 acts as 1
0x03    ``ENABLES``          W       7      bit 0 line A in use, 1 line B in use, 2 demotion in use
======  ===================  ======  =====  ============================================================

A line that is not in use is treated as down.

3.7 Block 0x0300 (``decoder``)
------------------------------

Word ``w`` of template row ``r`` is at 0x0300 + 4r + w, for ``r`` from 0 to
31 and ``w`` from 0 to 3. A write reaches all three decoders, which hold the
rows in ``decode_clk``. Word ``w`` carries row bits ``[32w+31:32w]``, and word
3 carries bits [111:96] in its bits [15:0]. Row ``r`` serves
``{version == 2, template_id[3:0]} = r``. The row layout is listed in the
following table.

==========  =========  ===========================================
Row bits    Field      Meaning
==========  =========  ===========================================
[0]         valid      row in use
[1]         group      template has a repeating group
[9:2]       time       ``time_offset`` in the root block
[26:10]     price      descriptor 0, envelope word 2
[43:27]     size       descriptor 1, word 3
[60:44]     orders     descriptor 2, word 4
[77:61]     level      descriptor 3, word 5
[94:78]     action     descriptor 4, word 6
[111:95]    type       descriptor 5, word 7
==========  =========  ===========================================

A descriptor holds the offset in bits [5:0], the width in [7:6], the signed
bit in [8] and the constant in [16:9], with the meaning of specification
section 2.5. The reset contents of rows 1 to 4 are listed in the following
table, and every other row is invalid after reset.

===  ============  ============  ============  ============
Row  Word 0        Word 1        Word 2        Word 3
===  ============  ============  ============  ============
1    0x6007_2003   0x4009_0006   0x0014_C00A   0x0000_002A
2    0x6007_2003   0x0009_4006   0x8015_8000   0x0000_002B
3    0x8007_3003   0x0008_A006   0x8180_0009   0x0000_0024
4    0x0000_0001   0x0000_0000   0x0000_0000   0x0000_0000
===  ============  ============  ============  ============

3.8 Block 0x0400 (``seq_check``)
--------------------------------

The checkers have no registers, and the block of checker ``c`` at
0x0400 + 0x20c is reserved. A write to it is stored in the shadow and has no
other effect.

3.9 Block 0x0500 (``sram_ctrl``)
--------------------------------

The sequence table commands are held by ``sram_ctrl`` in ``sys_clk`` and are
listed in the following table.

=======  ==============  ======  =====  ==============================================================
Address  Name            Access  Reset  Fields
=======  ==============  ======  =====  ==============================================================
0x0500   instrument      W       0      bits 17:0 instrument of the next command
0x0501   value           W       0      bits 31:0 word bits 31:0 for a clear, owner in bits 1:0 for
                                        set owner
0x0502   value high      W       0      bits 3:0 word bits 35:32 for a clear
0x0503   command         W       none   bits 2:0 command code, started by the write
=======  ==============  ======  =====  ==============================================================

The commands are listed in the following table. Each is a read-modify-write
in the SRAM pipeline that serves the lookups, and is issued ahead of waiting
lookups.

====  =============  ====================================================  ===========================
Code  Command        Effect on the word of the instrument                  ``TABLE_RDATA`` afterwards
====  =============  ====================================================  ===========================
1     subscribe      bit 33 set, other bits kept                           the new word
2     unsubscribe    bit 33 cleared, other bits kept                       the new word
3     set owner      bits 35:34 take value bits 1:0, other bits kept       the new word
4     read           none                                                  the word as it is
5     clear          every word of the table takes {value high, value}     the clear word
====  =============  ====================================================  ===========================

``STATUS`` bit 1 rises in the cycle after the command write and falls when
the result is in ``TABLE_RDATA_LO`` and ``TABLE_RDATA_HI``. A command written
while the bit is high, or with a code other than 1 to 5, is ignored, and its
register write is still answered with status 0. A read shows the word
without the restores that are still waiting in ``sram_ctrl``. A clear writes
the 262,144 words in 4.2 ms, and no lookup or restore is issued meanwhile.
A clear is made with both line bits of every channel's ``ENABLES`` clear.
Entries that arrive during it may be dropped without a retract, gap event or
flag.

3.10 Block 0x0600 (``packer``)
------------------------------

Channel ``c`` has its steering registers at 0x0600 + 0x10c, held by
``packer`` c in ``decode_clk``, as listed in the following table.

=================  ===================  ======  =====  ==============================================
Address            Name                 Access  Reset  Fields
=================  ===================  ======  =====  ==============================================
0x0600 + 0x10c     ``STEER_INDEX``      W       0      bits 13:0 steering index
0x0601 + 0x10c     ``STEER_LANE``       W       none   bits 3:0 lane for the index, index advances
=================  ===================  ======  =====  ==============================================

An entry is steered by the low 14 bits of its instrument index. After
configuration of the device, index ``i`` holds lane ``i mod 16``. A
``decode_clk`` reset keeps the table and clears the index.

3.11 Block 0x0700 (``ring_manager``)
------------------------------------

The ring registers are held by ``ring_manager`` in ``link_clk`` and listed in
the following table, with ``l`` the lane.

===============  ================  ======  =====  ===============================================================
Address          Name              Access  Reset  Fields
===============  ================  ======  =====  ===============================================================
0x0700 + l       ``RING_SIZE``     W       1      bits 4:0 log2 of the slot count, 1 to 20, clamped to that range
0x0710 + l       ``QUOTA``         W       1,024  bits 10:0 data words the lane may hold while it has host slots
0x0720           ``LANE_RESET``    W       0      bits 15:0 a 1 resets lane ``l``, self-clearing
0x0721           ``EVENT_WAIT``    W       16     bits 7:0 data frames an event may wait before it goes ahead of data
===============  ================  ======  =====  ===============================================================

The pool status is read at 0x0730 and 0x0731, listed in the following
table. ``regs`` serves both from a copy that is sampled from ``link_clk``
through a handshake crossing, so a read shows a value taken less than
100 ns earlier. A write to either answers status 1 and has no effect.

=======  ==================  ======  =====  ===============================================================
Address  Name                Access  Reset  Fields
=======  ==================  ======  =====  ===============================================================
0x0730   ``POOL_STATUS``     R       0      bits 11:0 free words, 23:12 data words, 29:24 event words
0x0731   ``LANE_STATUS``     R       0      bits 15:0 lane ``l`` has no free host slot, 31:16 lane ``l``
                                            is backlogged
=======  ==================  ======  =====  ===============================================================

3.12 Block 0x0800 (``link_tx``)
-------------------------------

The link registers are held by ``link_tx`` in ``link_clk`` and listed in the
following table. The other addresses of the block have no register.

=======  =======================  ======  =====  ======================================================
Address  Name                     Access  Reset  Fields
=======  =======================  ======  =====  ======================================================
0x0800   ``LINK_TRAIN_FRAMES``    W       128    bits 15:0 minimum training frames, below 2 acts as 2
0x0801   ``LINK_SILENCE``         W       1,500  bits 15:0 silence timeout in ``link_clk`` cycles (10 us)
0x0802   ``LINK_CONTROL``         W       0      write 1 to bit 0 to start a retraining
=======  =======================  ======  =====  ======================================================

3.13 Write-only tables
----------------------

The tables that are loaded through a staging or index register are listed in
the following table with their loading sequence. None of them can be read
back, except the sequence table through its read command.

==================  ===============  ===========================================================================
Table               Size             Loading sequence
==================  ===============  ===========================================================================
group entry         8 per line       ``GROUP_ADDRESS``, then ``GROUP_PORT`` with the valid bit, then
                                     ``GROUP_WRITE`` with the entry number. The entry changes whole on the
                                     third write. Then ``JOIN_CONTROL`` 1 reports the groups at once.
template row        32 rows of 4     words 1, 2 and 3 first and word 0 last, because the valid bit in word 0
                    words            takes effect at once
steering table      16,384 per       one ``STEER_INDEX`` write, then one ``STEER_LANE`` write per entry in
                    channel          index order (16,385 writes for a whole table)
sequence table      262,144 words    instrument (0x0500), value (0x0501) and value high (0x0502) as the
                                     command needs, then the command (0x0503), then ``STATUS`` bit 1 polled
                                     until it reads 0 before the next command
==================  ===============  ===========================================================================

A group entry write to a valid entry that clears it or gives it a new address
queues a leave for the old group, sent unless another valid entry still holds
the group. The leave queue holds 16 groups, and a leave that finds it full is
not sent. Because each ``STEER_LANE`` write advances the index, a
``decode_clk`` reset during a load restarts the index at 0, so the load must
be resumed with a ``STEER_INDEX`` write.

3.14 Soft resets
----------------

``SOFT_RESET`` resets one domain at a time. A write sets all ten bits, as
listed in the following table.

=====  ================  =================================================================
Bit    Domain            Length
=====  ================  =================================================================
5:0    ``rx_clk[n]``     held while the bit is set
6      ``decode_clk``    held while the bit is set
7      ``link_clk``      1,024 ``sys_clk`` cycles (8.2 us), then the bit clears itself
8      ``return_clk``    1,024 ``sys_clk`` cycles (8.2 us), then the bit clears itself
9      ``sys_clk``       cleared by the reset it starts, which lasts 1,024 ``sys_clk`` cycles
=====  ================  =================================================================

The link and return bits clear themselves because the register path runs
through those domains. What each reset does at the ports is given in
section 5, and what it does to a register access in section 4.10.

3.15 MDIO and PHY reset
-----------------------

A write to ``MDIO_COMMAND`` while the master is idle starts one Clause 22
frame on ``phy_mdc`` and ``phy_mdio``: 32 preamble ones, start 01, operation
(10 read, 01 write), PHY address, register address, turnaround and 16 data
bits, most significant bit first. Each bit takes 400 ns, 200 ns with MDC low
and 200 ns high, so a frame takes 25.6 us. The card changes ``phy_mdio`` at
the start of the low half and samples it at the end of the low half, just
before MDC rises. In a read it releases ``phy_mdio`` after the register
address. ``MDIO_STATUS`` bits 15:0 hold the read data once bit 16 (busy) is
low. A write while busy is ignored and sets bit 17 until the next accepted
command. MDC rests low between frames.

``phy_reset_n`` is low while the board reset is asserted or a PLL is out of
lock, and for 10 ms (1,250,000 ``sys_clk`` cycles) after every write of 1 to
``PHY_RESET`` bit 0. A soft reset of ``sys_clk`` leaves the PHYs running.

3.16 Time
---------

``time_ns`` advances by 8 every ``sys_clk`` cycle and is 0 after a
``sys_clk`` reset. A write of ``TIME_SET_HI`` loads {``TIME_SET_HI``,
``TIME_SET_LO``} in the cycle after the write executes.

Word 10 of a data envelope, the receive time, is the card time stamped for
the packet's SFD. Measured from the start of the SFD byte at the PHY pins,
it lies between -7 ns and +27 ns, where a negative value is a stamp earlier
than the SFD. The window is derived for the simulation models of the RGMII
input cells in the reference model description, section Receive time, and
the silicon delay of those cells can move it.

3.17 Statistics
---------------

Counter ``k`` is read at 0x1000 + ``k``. Counters are 32 bits, wrap at 2^32
and read zero after a ``sys_clk`` reset and after a ``STATS_CLEAR`` write. A
clear takes effect at once. Events within one bridge scan of a clear may be
counted on either side of it. An index that no event uses reads 0. Each
domain's events reach the counters through one ``stat_bridge``, whose base
and width are listed in the following table.

==============  =========  =====  ==========================================
Domain          Base       Width  Counters
==============  =========  =====  ==========================================
``rx_clk[n]``   8n         6      0 to 5, 8 to 13, ..., 40 to 45
``decode_clk``  64 + 16c   16     64 to 79, 80 to 95, 96 to 111
``sys_clk``     128        3      128 to 130
``link_clk``    160        11     160 to 170
``return_clk``  176        4      176 to 179
==============  =========  =====  ==========================================

The receive counters of line ``n`` are listed in the following table. A frame
is counted at its decision (offset 0, 2, 4 or 5), and an accepted frame at
most once more at its end (offset 1, 3 or 4).

======  ==================================================  ====  ====  ====  ====  ====  ====
Offset  Event                                               0     1     2     3     4     5
======  ==================================================  ====  ====  ====  ====  ====  ====
0       frame accepted                                      0     8     16    24    32    40
1       FCS error (end status 1)                            1     9     17    25    33    41
2       filtered out                                        2     10    18    26    34    42
3       cut short (end status 2)                            3     11    19    27    35    43
4       overrun                                             4     12    20    28    36    44
5       IPv4 header checksum error                          5     13    21    29    37    45
======  ==================================================  ====  ====  ====  ====  ====  ====

The counters of channel ``c`` are listed in the following table. Offsets 6
to 8 count the decoder's three contexts together, so events of two contexts
in one cycle count once, and offset 13 counts both overflows of the checker.

======  ======================  ==========================================  ====  ====  ====
Offset  Unit                    Event                                       0     1     2
======  ======================  ==========================================  ====  ====  ====
0       ``ab_arbiter``          reissue queued                              64    80    96
1       ``ab_arbiter``          packet gap event written                    65    81    97
2       ``ab_arbiter``          demotion                                    66    82    98
3       ``ab_arbiter``          failover, a copy ended by the arbiter       67    83    99
4       ``ab_arbiter``          channel reset event written                 68    84    100
5       ``ab_arbiter``          buffer full drop                            69    85    101
6       ``decoder``             entry decoded                               70    86    102
7       ``decoder``             message skipped, template not decodable     71    87    103
8       ``decoder``             packet malformed                            72    88    104
9       ``seq_check``           verdict deliver with gap                    73    89    105
10      ``seq_check``           verdict deliver late                        74    90    106
11      ``seq_check``           verdict drop duplicate                      75    91    107
12      ``seq_check``           verdict drop foreign                        76    92    108
13      ``seq_check``           log or item overflow                        77    93    109
14      ``packer``              retract sent                                78    94    110
15      ``packer``              data entry dropped, packer queue full       79    95    111
======  ======================  ==========================================  ====  ====  ====

The counters of the ``sys_clk``, ``link_clk`` and ``return_clk`` domains are
listed in the following table.

=====  ==================  ==================================================================
Index  Unit                Event
=====  ==================  ==================================================================
128    ``sram_ctrl``       restore issued
129    ``sram_ctrl``       request with an unknown op discarded
130    ``mac_line``        IGMP report or leave sent, any line
160    ``ring_manager``    data envelope dropped, lane over its quota
161    ``ring_manager``    data envelope dropped, lane over 32 words without host slots
162    ``ring_manager``    data envelope dropped, pool data limit reached
163    ``ring_manager``    event queued
164    ``ring_manager``    event dropped, reserve full or empty mask
165    ``ring_manager``    a lane became backlogged
166    ``ring_manager``    frame read with an uncorrectable error
167    ``ring_manager``    reissue credit returned
168    ``link_tx``         frame replayed
169    ``link_tx``         retraining started, any cause
170    ``link_rx``         message of unknown type
176    ``link_rx``         good return message delivered
177    ``link_rx``         CRC error at a locked position
178    ``link_rx``         lock lost
179    ``link_rx``         return message dropped, crossing FIFO full
=====  ==================  ==================================================================

4. Requests That Meet
=====================

4.1 Subscription change and an entry of the same instrument
-----------------------------------------------------------

A subscribe, unsubscribe or set owner command is a read-modify-write in the
SRAM pipeline that serves the lookups, issued ahead of waiting lookups. A
lookup issued after the command sees its result, and one issued before sees
the word before it, never a mixture. Which of the two an entry near the
command sees is free. Every entry of the owning channel updates the sequence
number whether or not the instrument is subscribed, so after a subscribe the
next entry gets the verdict it would have had without the change. A restore keeps the
subscribed bit and the owner as the word has them, so a change made while a
failing copy is in flight survives its undo.

4.2 Restore and a live lookup
-----------------------------

``sram_ctrl`` serves live lookups ahead of restores. A lookup of an
instrument whose restore is already in ``sram_ctrl`` from the same channel
applies that restore first. Restores of one channel are applied in the order
they arrived, and restores of different channels in either order. A lookup sent before the failed copy's end reaches the checker may see the
failed copy's writes. A lookup of an item that arrives after it waits for
the restores of its own instrument and never sees them (specification
8.4). A restore and a
lookup of the same instrument from different channels may be applied in
either order, which changes nothing because the lookup is foreign. A restore
writes the logged value before only when the word still holds the logged
value after, compared on the sequence number and seen bit, so a write made
by another copy after the failed one stands.

Compare-and-restore cannot tell two equal writes apart. When a copy with a
corrupted packet number is decoded beside the real copy of the same entries,
the real entries are delivered late (flags bit 1), the undo of the corrupted
copy then restores the words to their values before both, the next entry of
each instrument carries the gap flag (flags bit 0), and a repeat of the real
entries would be delivered again.
Likewise, a reissued entry checked after a newer live entry of its
instrument writes nothing, so when that live copy then fails, its undo
restores the value from before both, and the instrument's next entry carries
the gap flag although nothing was missed.

4.3 Two first copies of one packet
----------------------------------

A copy whose header reaches the arbiter while the other line's copy of the
same packet is in flight as a first copy becomes the standby copy, so one
packet has at most one first copy in flight. When both headers arrive
together, which line's copy becomes the first copy is free. The lanes then
differ only in flags bit 3 and word 10.

A first copy that fails leaves its packet unsettled. If no standby copy of it
is kept, the other line's copy that arrives later becomes a new first copy.
Its retract is queued when the failed copy ends, so every lane that the
failed copy reached gets the retract before any envelope of the new copy.
The new copy's entries are judged as section 4.2 describes. If
a standby copy is kept, complete or still arriving, it is reissued on context
2 once it has ended good, and a copy of the packet that arrives after the
reissue is queued is dropped.

A repeat of the packet on the failed line that arrives while the standby
copy is still arriving is kept as a second standby copy when a slot is free.
If the standby copy ends good, the repeat is dropped. If it ends bad, the
repeat is reissued once it has ended good. Either way the packet's entries
are delivered once. A repeat that finds all four slots in use is dropped,
and if the standby copy then ends bad, the packet is reported in a packet
gap event once both lines have passed it. The dropped repeat counts as its
line's pass.

A line whose first copy fails while the other line's copy of the packet is
intact is demoted (``ab_arbiter`` datasheet 11). While a standby slot is
free and the other line is up, a demoted line's copy of a packet that is not
settled, has no first copy in flight and has no kept copy from the other
line is kept as a standby copy, and the other line's copy that arrives later
becomes the first copy. With all four slots in use, the demoted line's copy
is the first copy. A kept copy of a demoted line is reissued once the other
line has passed the packet, is down or has failed it, once the demoted line
has ended a later copy good, after ``GAP_TIMEOUT``, or once the window is
full (the packet 63 places later is settled, or a header 63 or 64 places
later has been taken). Every such reissue also ends the demotion, because
the other line has not delivered the packet by then. From then on the line's
copies are judged by rules 1 to 4 and 6 of ``ab_arbiter`` datasheet 5, so a
copy of a packet with the other line's copy in flight is still kept, and one
of a settled packet is dropped. A copy whose header the arbiter takes within
10 cycles of the releasing end token, plus 4 for each line event taken
first, is still kept as a demoted line's copy (``ab_arbiter`` datasheet 11).
After a reissue for any other reason the demotion ends in the act of the
scan that makes the reissue, and a header taken before that act is still
kept as a demoted line's copy.
The demotion otherwise ends after ``DEMOTION_RUN`` copies of the line, of any
role, have ended good in a row while the line was live.

First copies of two different packets can be in flight together (A's N + 1
while B's N arrives after A lost N). Both are decoded as they arrive. An
entry of N checked after an entry of N + 1 of the same instrument is
delivered with the late flag (flags bit 1).

4.4 Reader position and scheduling
----------------------------------

A lane has ``S - (sent - R)`` free slots, where ``R`` is the last reader
position received for it. A frame is sent only to a lane with a free slot,
and sending it lowers the count in the ``link_clk`` cycle in which the frame
is started. A reader position recomputes the count in a pipeline of at least
five cycles that takes off every frame sent to the lane meanwhile, so no
order of a position and a frame decision lets the card overwrite an unread
slot. How soon a freed slot is used is free. One position is held while the
pipeline is busy, and a newer one replaces it. A difference ``sent - R`` that
is negative or larger than ``S`` gives no free slot.

4.5 Retract and lane data
-------------------------

The packer queues a retract behind the last envelope of its failed copy,
with the lanes that the copy's envelopes entered as its mask. In each lane
the retract is written after every data envelope queued before it, and every
envelope queued after it, the reissue of the same packet included, waits
behind it. Like every event it is sent only when no lane that is not
backlogged has an eligible data head, or once it has waited for
``EVENT_WAIT`` data frames, so live traffic in other lanes delays it. A lane without a free host
slot holds it while the other lanes of the mask receive it. A retract takes
one of 32 event words. When all 32 are held, the retract is dropped and the
dropped count of every lane in its mask rises by one. A lane whose envelopes
of the packet were dropped for its quota still gets the retract.

4.6 Reissue and live data of the same instrument
------------------------------------------------

A reissued entry is checked only while its checker holds one of the card's
three reissue credits, has no restore to send and no failed end waiting,
and it is checked with late allowed. Entries enter their lane in check order, so
a reissued entry and a live entry of the same instrument keep the order in
which they were checked, and which is checked first is free. A reissued entry
checked after a newer live entry is delivered after it with flags bits 1 and
2. The credit returns when the reissued envelope's frame is started, when
it is dropped, when its lane has no free host slot, or when its lane is
reset, so a stopped lane never holds up reissues of the other channels.

4.7 Register write and traffic
------------------------------

The outcome of each configuration write against traffic is listed in the
following table.

=================  ================================================================================
Write              Outcome
=================  ================================================================================
template row       A row must be complete before a packet that uses it and must not be rewritten
                   while such a packet is decoded, because it is read at the ``version`` field and
                   again at the group header. What that packet sees is not specified. A message
                   whose row is invalid is skipped and counted.
steering entry     An entry takes its lane when the packer reads the table, two cycles before the
                   envelope queue. A write applies to every later read, and the order against
                   entries near the write is free. Entries of one packet may then reach two lanes,
                   and its retract goes to both.
group entry        The filter uses the table as it stands at frame byte 30. An entry is rewritten
                   in the receive clock in six cycles that never overlap frame bytes 30 to 37, so a
                   frame sees each entry whole, old or new. A change reaches the filter within
                   1 us of the write. A frame already accepted is forwarded to its end.
quota              The quota is compared at each data envelope's accept or drop decision, so a
                   write applies to decisions after it reaches ``link_clk``, and the order against
                   descriptors in flight is free. Words already held stay queued.
ring size          A write recomputes the lane's free slots from the stored reader position.
                   Software writes the size while the lane is idle and then resets the lane. A size
                   written while the host ring holds unread slots gives a result that is not
                   specified.
arbiter            A write whose ``decode_clk`` copy is strobed in cycle W takes effect in cycle
                   W + 1. Clearing an ``ENABLES`` line bit takes the line down in that cycle, so
                   no beat of a first or standby copy in flight on it is forwarded from cycle
                   W + 1, and a first copy's status 2 end token follows on its context. The copy
                   is repaired like a late FCS failure.
time set           The receive clocks see the time as a Gray count, so a packet whose SFD meets the
                   load may carry a receive time that is neither the old nor the new time.
link control       ``LINK_CONTROL`` starts a retraining at once, which sends frames already numbered
                   and then training frames.
=================  ================================================================================

4.8 Lane reset and queued data
------------------------------

A write of 1 to ``LANE_RESET`` bit ``l`` waits until no frame is being
prepared and then, in one ``link_clk`` cycle, empties lane ``l``, clears its
sent count, reader position, dropped count and backlog flag, and sets its
free slots to its ring size. The lane takes new envelopes from the next
cycle, and its next frame carries sequence word 1. A frame already taken by
``link_tx`` before that cycle is sent with its old sequence word. The words
that the lane held are discarded without being counted as dropped, and an
event held in the lane counts as sent there, so the event reaches its other
lanes. A reissued envelope discarded this way returns its credit. A second
lane reset starts when the discard of the first has finished. Reader
positions of the old count that arrive after the reset give no free slot
until the bridge reports positions of the new count. The bridge restarts
the lane when the write is answered. Software resets a lane only while no
frame of it is queued or in flight, because an event frame carries no
sequence word and could belong to either count.

4.9 Register request repeated with the same tag
-----------------------------------------------

``regs`` remembers the tag and the response of the last request that it
executed. A request with that tag is answered with the remembered response
and is not executed, so a retry after a lost answer never executes twice,
even when it arrives while the first is still executing. Only the last tag
is remembered, and a ``sys_clk`` reset forgets it, so the first request after
that reset is always executed. A new request that reuses the last tag is
answered with the earlier response. ``link_rx`` holds one request until
``regs`` takes it, and a request that arrives meanwhile is dropped without a count, so the bridge's retry is its
only recovery.

4.10 Soft reset and a register access after it
----------------------------------------------

The outcome of a ``SOFT_RESET`` write, and of the first register access after
the reset ends, is listed in the following table for each domain.

==============  ================================================================================
Domain          Outcome
==============  ================================================================================
``rx_clk[n]``   The write is answered normally. Configuration writes are taken during the
                reset, because the line's registers are in ``sys_clk``.
``decode_clk``  The write is answered normally, and so is the write that clears bit 6, because
                ``SOFT_RESET`` is a local register. While bit 6 is set, every write to 0x0100 to
                0x08FF is answered with status 2, and reads are served from the shadow. The
                first configuration write after the reset is taken. A template row word of
                rows 1 to 4 written before the reload of the first four cycles is kept.
``link_clk``    The answer to the write is lost with the link. The retry with the same tag is
                answered from the remembered response once the link has retrained.
``return_clk``  The answer may be lost, and the retry with the same tag is answered from the
                remembered response.
``sys_clk``     The write is answered normally. The reset is asserted only once the response
                has left ``regs`` and no request is being served, so the answer is never
                lost and a retry is not needed. The reset then clears the remembered tag.
==============  ================================================================================

A request that arrives while ``regs`` or the register crossing is in reset is
held in ``link_rx`` and served after the reset. An access in the first cycle
after any reset ends is served normally.

4.11 Events and a lane with no host slot
----------------------------------------

An event is sent to the subset of its lanes that have a free host slot and
whose head is the event, as one frame, and its word is freed after its last
lane. A lane without a host slot keeps the event at its head and receives it
once a reader position frees a slot, while the other lanes receive it at
once. Data queued behind the event in that lane wait for it. While 16 or more events
are held, a lane takes a new event only if it is not backlogged and its
host room covers every envelope and event that it holds and two more, and
otherwise counts it as dropped. Lanes that stop therefore hold at most 16
of the 32 event words for longer than their room lasts. When all 32
are held, every new event (retract, packet gap or channel reset) is dropped
and counted in the dropped count of each lane in its mask. A lane without a host
slot holds at most 32 data words, and further data envelopes for it are
dropped and counted.

4.12 Other shared resources
---------------------------

The remaining meetings are listed in the following table.

==============================================  ==============================================================
Meeting                                         Outcome
==============================================  ==============================================================
two register requests                           one is held in ``link_rx``, the other dropped (section 4.9)
``MDIO_COMMAND`` write while busy               ignored, ``MDIO_STATUS`` bit 17 set
``STATS_CLEAR`` and events                      events within one bridge scan may be counted on either side
counter read and counter update                 the read waits while its counter is in the pipeline and
                                                returns a value that includes every earlier update
second ``STATS_CLEAR`` during the sweep         waits for the sweep, ``STATUS`` bit 3 high meanwhile
table command while ``STATUS`` bit 1 is high    ignored, answered with status 0
``GROUP_WRITE`` while the leave queue is full   the leave for the old group is not sent
==============================================  ==============================================================

5. Resets
=========

5.1 Sources
-----------

Each domain has its own reset, asserted asynchronously and released three
edges of its own clock after its sources clear. A crossing is reset when
either of its domains is, so some resets reach the logic of another domain.
The sources and reach of each reset are listed in the following table.

==============  ===========================================  ===============================================
Domain          Asserted by                                  Also resets
==============  ===========================================  ===============================================
``rx_clk[n]``   ``board_reset_n``, ``SOFT_RESET`` bit n      line n's ``decode_clk`` side
``decode_clk``  ``board_reset_n``, core PLL unlocked,        both sides of all six lines' FIFOs (``rx_rst``
                ``SOFT_RESET`` bit 6                         of every line is asserted with it), the
                                                             checkers and their crossings, the pool's
                                                             write side, the ``decode_clk`` bridges
``sys_clk``     ``board_reset_n``, core PLL unlocked,        the table request and verdict crossings, the
                ``SOFT_RESET`` bit 9                         configuration and register crossings
``link_clk``    ``board_reset_n``, link PLL unlocked,        the return side, the pool, the register
                ``SOFT_RESET`` bit 7                         crossings
``return_clk``  ``board_reset_n``, ``SOFT_RESET`` bit 8      the dispatch side of ``link_rx``
==============  ===========================================  ===============================================

While a domain is in reset, no port of its logic accepts or offers a
transfer. A domain whose clock is absent stays in reset.

5.2 Effects
-----------

The effect of each reset alone, as seen at the pins, in the lanes and in the
registers, is listed in the following table.

==============  ================================================================================
Domain          Effect of its reset alone
==============  ================================================================================
``rx_clk[n]``   Line n goes down. Its first copy in flight is ended by the arbiter with status
                2, so it fails as cut short and is repaired from the other line, and its frames
                are ignored until the PHY reports link up again. Its group table and counters
                survive.
``decode_clk``  Packets in flight on all three channels are lost with their undo logs. Every
                line FIFO is emptied on both sides, and every line is down until its PHY
                reports link up again after the reset. Each arbiter restarts unsynchronized, so the first copy that passes its FCS sets the
                numbering and a channel reset event (kind 4) follows it to all sixteen lanes. The
                arbiter registers return to their reset values, template rows 1 to 4 to their
                reset contents, every other row becomes invalid, and the steering tables are
                kept.
``sys_clk``     The registers of block 0x0000, the time and the counters return to their reset
                values, the remembered tag is forgotten, and the shadow keeps its contents. The
                group tables and join registers of all six lines are cleared and the join
                rounds stop. Every line filters out every frame whose filter decision (frame
                byte 30) comes three ``rx_clk`` cycles or more after the reset is asserted,
                until its groups are written again. The PHYs keep running, and the sequence
                table contents survive. The arbiters are not in this domain, so they keep
                their packet numbering and no channel reset event is sent. Restores waiting in
                ``sram_ctrl`` are lost, so words written by a failed copy may stay. Entries
                whose verdicts were in flight are lost, and so is every reissued entry still
                waiting in a checker's reissue ring (up to 480 per channel), with no packet
                gap event, because the arbiters settled those packets when their reissues
                were queued.
``link_clk``    Queued envelopes are lost, the replay buffer is emptied, frame numbers restart
                at 0 and every lane restarts at sequence word 1. Training frames carry the
                restart flag until the first acknowledgement. Ring sizes, quotas and the link
                registers return to their reset values. The register request in flight is
                lost.
``return_clk``  The return link is deaf for the reset and regains lock within two messages.
                The card retrains only if the silence reaches ``LINK_SILENCE`` (10 us by
                default), which the 8.2 us pulse of ``SOFT_RESET`` bit 8 alone does not.
==============  ================================================================================

After a ``decode_clk`` reset alone the ring manager returns the words that
the write side held, and a ``sys_clk`` reset resets the checkers with their
crossings, which drop every entry that they hold. After a reset, the
configuration held in the reset domain must be written again before traffic
relies on it.
