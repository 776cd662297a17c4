.. ============================================================================
.. sram_ctrl.rst  Sequence table read-modify-write controller
.. ============================================================================

====================================================
sram_ctrl: Sequence Table Read-Modify-Write Pipeline
====================================================

1. Design
=========

``sram_ctrl`` owns the 256K x 36 sequence table in the external SRAM. It
serves the lookups and restores of the three channels and the table commands
of the registers, every one of them as a read-modify-write, and returns one
verdict per lookup in each channel's request order. One instance is used, in
``sys_clk``, and it drives the command port of ``sram_io``.

The bus runs in frames of five cycles: two reads, the two writes of earlier
operations and one idle cycle. The idle cycle keeps a read from following a
write, which would make the SRAM drive the data bus while ``sram_io`` still
drives the write word. Two operations start in every frame, 50 M operations
or 100 M accesses a second. An operation writes its word back seven cycles
after its read, unchanged when it makes no change. A read that is still ahead
of the writes of the three operations before it takes the newest of their
results instead (section 6).

Verdicts are written into the channels' verdict FIFOs as they are computed,
without a ready. A checker holds at most nine lookups open (eight first-copy
keys and one reissued entry), so a verdict FIFO of 16 places never holds more
than nine verdicts. Its write side sees the read pointer a few cycles late,
which can add at most four to the count it sees, so it never reports full
when a verdict is written. The unit testbench fails on any verdict written
into a full FIFO.

In front of the pipeline, each channel's FIFO head is registered as a
snapshot. A restore at the head moves into the channel's restore register,
so it does not hold up the lookups behind it, and it is issued in a read
slot that no lookup needs. A lookup waits only while its channel's restore
register holds a restore of the same instrument. That restore is then
issued in slot A of a later frame and the lookup in slot B, where it reads
the restored word through the forwarding path. The frame is the next one
unless a table command or a lower channel's pair takes it.

2. Ports
========

All ports are in ``sys_clk``. Channel ``c`` uses bit ``c`` of the valid and
ready vectors and bits ``[88c+87:88c]`` of ``req_data`` and ``[70c+69:70c]`` of
``vrd_data``, in the formats of the specification, section Table requests and
verdicts. The ports are listed in the following table.

=============== ===== ==== =====================================================
Port            Width Dir  Meaning
=============== ===== ==== =====================================================
``clk``         1     in   ``sys_clk``, 125 MHz
``rst``         1     in   reset, active high
``req_valid``   3     in   request FIFO heads valid
``req_ready``   3     out  request taken (read strobe of the FIFO)
``req_data``    264   in   request FIFO heads
``vrd_valid``   3     out  verdict to the verdict FIFO, one-cycle pulse
``vrd_ready``   3     in   verdict FIFO not full, not used (section 1)
``vrd_data``    210   out  verdicts
``cfg_valid``   1     in   configuration write strobe
``cfg_addr``    16    in   configuration address
``cfg_data``    32    in   configuration data
``table_rdata`` 36    out  word after the last table command
``table_busy``  1     out  table command pending or under way
``addr``        18    out  SRAM word address
``ce_n``        1     out  chip enable, low with each command
``we_n``        1     out  write enable, low for a write
``adv_ld``      1     out  always 0 (load a new address)
``oe_n``        1     out  output enable, 0 out of reset
``bw_n``        4     out  byte writes, 0000 with a write, 1111 otherwise
``cke_n``       1     out  always 0
``wdata``       36    out  write data, two cycles after its write command
``wdata_oe``    1     out  drive the data bus with ``wdata``
``rdata``       36    in   read data, four cycles after its read command
``stat``        8     out  statistics pulses, section 4
=============== ===== ==== =====================================================

The SRAM ports follow the contract of ``sram_io``: a command at the ports in
cycle t is on the pins in t+1, its write data is taken from ``wdata`` in t+2,
and its read data is on ``rdata`` in t+4.

3. Registers
============

The table commands use the block at 0x0500. The registers are write-only on
the configuration bus, and ``regs`` shows ``table_rdata`` and ``table_busy`` in
its status registers. They are listed in the following table.

======= =============== ====== ===============================================
Address Name            Bits   Meaning
======= =============== ====== ===============================================
0x0500  instrument      [17:0] instrument of the next command
0x0501  value           [31:0] word bits [31:0] for clear, owner in [1:0] for
                               set owner
0x0502  value high      [3:0]  word bits [35:32] for clear
0x0503  command         [2:0]  1 subscribe, 2 unsubscribe, 3 set owner,
                               4 read, 5 clear the table to the value
======= =============== ====== ===============================================

Writing the command register starts the command, unless ``table_busy`` is
high or the code is not 1 to 5, in which case the write is ignored.
``table_busy`` rises in the cycle after the write and falls when the result is
on ``table_rdata``. A read shows the word as it is, a subscribe, unsubscribe
or set owner shows the new word, and a clear shows the clear word. Subscribe
and unsubscribe set and clear bit 33, and set owner writes bits [35:34].

4. Statistics
=============

Each bit of ``stat`` is a one-cycle pulse for the event in the following
table.

=== ===============================================================
Bit Event
=== ===============================================================
0   lookup issued
1   restore issued
2   restore wrote its value before (the word still held the value after)
3   restore issued while a lookup of its instrument waits behind it
4   cycle in which a restore waits at a FIFO head for its register
5   table command finished (a clear counts once, at its end)
6   request with an unknown op discarded
7   clear finished
=== ===============================================================

5. Pipeline
===========

5.1 Frame
---------

The phases of a frame are listed in the following table. A read is decided in
the cycle before its slot, and a write command is loaded from stage s6 in the
cycle before its slot.

===== ============== =========================================================
Phase Bus            Control
===== ============== =========================================================
0     read (slot A)  decision for slot B
1     read (slot B)  write command of slot A's operation loaded
2     write (A)      write command of slot B's operation loaded
3     write (B)      idle loaded
4     idle           decision for slot A
===== ============== =========================================================

An operation read in cycle r writes in r+7 in both slots: slot A's write
falls in phase 2 of the next frame and slot B's in phase 3.

5.2 Front end
-------------

A request at a channel's FIFO head is registered as a snapshot in the cycle
it is first at the head (cycle 0). The snapshot data is loaded only while
the snapshot is not fresh and the head is valid, so a head popped in a
decision stays in the snapshot for the next cycle, where s0 takes its value.
In the same cycle a lookup's eligibility is registered: its channel's
restore register is empty or holds another instrument. In cycle 1 the
channel to issue is picked round robin among the eligible ones and
registered, leaving out a channel popped in that cycle or the one before,
and from cycle 2 the lookup is issued at the next decision. Every input of a
decision is a flop. A decision issues, in order of priority:

1. a table command other than a clear,
2. in slot A, the restore of a channel whose FIFO head is a lookup of the
   same instrument, and in the slot B decision that follows, that lookup,
3. an eligible lookup,
4. the restore of a channel's restore register, round robin.

The pair of rule 2 is picked in phase 3, in which no decision falls, from the
registered match of each channel's head with its register, the lowest
channel first. It is registered as the restore to issue with no lookup
eligible for slot A, and in phase 4 as the lookup to issue in slot B. A
table command that takes the slot A decision cancels the pair, and the
lookup then waits for the next one.

A restore at a fresh snapshot is copied into its channel's restore register
and popped in the same cycle, when that register is empty. The channel's
next request reaches the snapshot two cycles later. The restore to issue is
picked from the registers that are full and were not issued in that cycle,
and registered, so one register is issued at most once and two registers
can be issued in one frame. A register is empty again in the cycle after
its restore is issued.

5.3 Stage table
---------------

Every operation then passes the stages in the following table, where s0 is
the cycle of its read.

====== ====== ==================================================================
Stage  Cycle  Action
====== ====== ==================================================================
s0     r      Read command at the ports. The lookup's value, late and range
              bits are taken from the snapshot, a restore's values from
              its register, copied at the decision, and the address is
              compared with the operations in s1, s4, s5, s6 and s9.
s1     r+1    Restore values registered apart from the rest.
s3     r+3    The word of a forwarding source is picked (section 6).
s4     r+4    Read data on ``rdata`` registered; the forwarded word compared.
s5     r+5    The current word chosen unless the source is one cycle ahead.
              The owner check and the sequence compare are made for the word
              chosen, and for both results that the operation one cycle ahead
              can give.
s6     r+6    The new word computed and registered, write command loaded.
s7     r+7    Write command at the ports. Verdict computed and registered.
s8     r+8    Verdict on ``vrd_valid`` of its channel for one cycle.
s9     r+9    New word on ``wdata`` with ``wdata_oe``.
====== ====== ==================================================================

A verdict is on ``vrd_valid`` 11 to 14 cycles after the lookup was first at
the head of its FIFO, the spread being the wait for a decision cycle.

5.4 Operations
--------------

A lookup computes its verdict from the current word as the specification
requires, in section Sequence checking, with sequence numbers compared as
unsigned integers. A write sets seen and the new sequence number, and keeps
subscribed and owner. The verdict's value before is the current word's
{seen, sequence}, and its value after is the new word's, equal to the value
before when nothing is written. A lookup with ``inrng`` clear is foreign and
reports the word at the low 18 bits of its instrument.

A restore writes its value before into {seen, sequence} when the current word
holds its value after, and otherwise leaves the word as it is. Subscribed and
owner always stay as the current word has them. A restore has no verdict.

A command changes the current word as section 3 describes. A clear waits
until the pipeline holds no operation, then writes one word every other
cycle without reads, 262,144 words in 524,288 cycles (4.2 ms), and leaves
three idle cycles before the next read. No lookup or restore is issued
meanwhile.

6. Forwarding
=============

An SRAM write reaches the array with its data, three cycles after its command
at the ports, so a read sent up to two cycles after a write command would
still find the old word. The controller assumes that a read whose command is
at least three cycles after a write's command returns the written word, which
holds for a pipelined late-write SRAM with or without its own address
comparators.

An operation read in cycle r writes in r+7, so a read in cycle r sees the
writes of operations read in r-10 and earlier. Reads fall in phases 0 and 1,
so the operations in between are 4, 5 or 9 cycles ahead of a slot A read
and 1, 5 or 6 cycles ahead of a slot B read, at most three of them. In s0 an
operation compares its address with the operations in s1, s4, s5, s6 and s9
and keeps the nearest one with the same address. Empty slots never match.

A source four or more cycles ahead has its result registered by the time its
follower reaches s3, where the word is picked, and s4 compares it. The
source one cycle ahead is the slot A operation of the same frame, which is in
s6 while its follower is in s5. Its result is either its current word
unchanged or its current word with the value it writes, so s5 prepares the
follower's owner check, write decision and restore compare for both, and s6
picks one with the registered flag that tells whether slot A changed the word.
A slot A operation never forwards from one cycle ahead, because no read
precedes it by one cycle, so its current word in s6 is final. Back-to-back
operations on one instrument are served in every slot without a stall.

7. Restores
===========

7.1 Restore registers
---------------------

Each channel has one restore register, which holds the instrument and the
values before and after. A restore leaves its FIFO as soon as the register
is empty, so the requests behind it are not held. A second restore waits at
the FIFO head until the first is issued, and the channel's later requests
wait behind it. A register is filled at most once a frame, so restores that
arrive together drain at one a frame (40 ns). The checker spaces background
restores to one every ten ``decode_clk`` cycles on average, and these find
the register empty. Restores that the checker sends without spacing, the restores of a walk
or of walks in several slots, queue at the head in this way, with the
lookups behind them. A walk sends every unmerged entry of its instrument in
the failed copies, up to 23 for one copy whose entries alternate between
two instruments, so its lookup can wait that many frames.

A lookup whose instrument equals that of its channel's register is not
eligible on its own. Its restore is issued in slot A of a later frame,
ahead of every lookup, and the lookup in slot B, one cycle later, where it
takes the restore's result from the operation one cycle ahead (section 6).
Restores and lookups of one instrument from one channel are so applied in
request order. The pair is picked once a frame, and the next frame is used
unless a table command (section 5.2) or the pair of a lower channel takes
it. The lookup therefore waits up to a frame, one frame more for each lower
channel with a pair in the same frame, and longer while table commands
are written. The other channels' lookups can wait one frame more.

7.2 Order
---------

The controller keeps the following orders.

- Every channel's requests are taken in FIFO order, and verdicts return in
  each channel's lookup order.
- A lookup is issued after every restore of its instrument that came from its
  channel before it.
- Restores of one channel are issued in the order they arrived.
- Table commands are issued in the order written, ahead of waiting lookups,
  and a lookup issued after a command sees its result.

A restore and a lookup of the same instrument that come from different
channels at about the same time may be applied in either order. A read
command shows the word without the restores still in the registers.

8. Throughput and latency
=========================

The figures in the following table were measured in the unit testbench and
in a copy of it with the same controller stimulus, with every verdict taken
at once.

========================================= ================================================
Load                                      Operations
========================================= ================================================
three channels with lookups at every head one every 2.50 cycles, 3,000 lookups
two channels                              one every 2.50 cycles, 2,000 lookups
one channel                               one every 5.01 cycles (25 M/s)
========================================= ================================================

The frame gives 100 M accesses a second against the 70.3 M needed while all
decoders drain at full speed, so the SRAM is 70% busy in that case. One
channel is limited by its own turnaround: after a pop its next head is
eligible a cycle later and picked a cycle after that, which misses the other
decision of the frame. 25 M lookups a second is 2.1 times what one channel's
decoder can bring (11.7 M/s at 375 MB/s with 32-byte entries).
Restores take read slots that no lookup uses. A restore register is filled
at most once a frame, so one channel's restores are issued at up to 25 M/s
and all three at up to 50 M/s less the lookups.

9. Resources
============

The resources in the following table are from the out-of-context run.

================ ======= ===========================================================
Resource         Count   Use
================ ======= ===========================================================
LUT sites        1,602   of 1,398 LUT4 and 89 carry cells
Flip-flops       1,966   pipeline stages, snapshots, restore registers, forwarding
                         results
DP16KD           0
================ ======= ===========================================================

The unit is 7% over its 1,500-LUT estimate. Most of it is the forwarding of
section 6, which prepares two outcomes of the operation ahead, and the
three-way snapshot and restore register multiplexers.

The request and verdict FIFOs are the ``async_fifo`` crossings outside the
controller, in LUT RAM.

10. Resets
==========

A reset clears the pipeline, the restore registers and the snapshots,
deselects the SRAM and holds ``req_ready`` and ``vrd_valid`` low.
Requests are taken from the first cycle after the reset. The table contents
stay as last written. Restores in the registers, operations in the pipeline
and verdicts not yet taken are lost.

The write data flops after the command port have no reset. A write whose
command reached the pins before the reset therefore still gets its word two
cycles later, and the table word is not left undefined.

The controller holds registered copies of the FIFO heads and the lookups in
its pipeline. It must therefore be reset whenever the checkers' side of the
crossings is, or a verdict of the old traffic would be paired with a new
lookup.

11. Decisions
=============

The following points were left open by the specification and are decided
here.

1. The register map of section 3, and a command written while
   ``table_busy`` is high is ignored.
2. A frame holds two reads and two writes, so no read follows a write. One
   operation every two cycles would need the whole bus, which the turnaround
   rules out.
3. Every operation writes its word back, so the write slot is fixed before the
   result is known. A lookup that makes no change writes the word it read.
4. A lookup of the instrument of its channel's restore register is issued in
   slot B of the frame whose slot A issues that restore, rather than with it
   in one operation. Forwarding from one cycle ahead gives the same word, and
   the pipeline keeps one kind of operation per slot. The pair is taken only
   with slot A first, so that it is picked in a phase without a decision.
5. Each channel has one restore register. A second restore waits at its
   FIFO head. The checker's spacing of ten ``decode_clk`` cycles makes this
   rare for background restores, but the restores of a walk wait there one
   a frame, up to 23 for one failed copy (section 7.1).
6. A lookup with ``inrng`` clear reports the aliased word in its values before
   and after.
7. A request with op 0 or 3 is discarded and counted.
8. A clear blocks lookups and restores, and leaves restores already in the
   registers to be applied afterwards.
9. A clear writes one word every other cycle, which the interface map gives
   as 4.2 ms.
10. Verdicts are written without a ready, on the checker's bound of open
    lookups (section 1). A verdict buffer of four places would cost 18 LUT
    RAM blocks a channel.
