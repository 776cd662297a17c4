.. ============================================================================
.. model.rst  Reference model, feed generator and lane compare
.. ============================================================================

===================================================
cierzo-fh Reference Model and Feed Generator
===================================================

1. Design
=========

The reference model reads a scenario file and produces everything the
top-level testbench needs for one run: the byte stream of each of the six
lines as the PHY puts it on the wire, a timed script of register and bench
actions, and the envelopes expected in each of the sixteen lanes. A second
command compares the expected lanes with the lanes that the testbench's bridge
model captured. The model is written from the specification and the unit
datasheets, in C++17,
under ``refmodel/``.

Generation runs in three steps. The scenario is parsed and its packets are
encoded as SBE payloads (section 2 of the specification). Every packet is then
framed once for line A and once for line B of its channel, with the
scenario's lag, faults and dead intervals applied, which gives the line
streams. Finally the behaviour of the card is simulated event by event on the
copies: header arrival, the key of every entry (its first eight bytes), the
end of every copy with its status, link changes, register actions and resets.
The simulation covers the MAC filter, the A/B arbiter, the decoder, the
checker with its packet marks and undo logs, the sequence table and the lane
steering, and it records every envelope with the time at which it is decided.
Where a unit datasheet settles a point that the specification leaves open,
the model follows the datasheet, and section 8 lists what the model still
decides itself.

Parts of the result can depend on the hardware's exact timing, for example
whether a standby copy has arrived when its first copy fails. The model
therefore runs every scenario 30 times, at nominal timing and with line B,
the register actions and the reissue and restore timing moved to the edges of
their guards (section 6). A required envelope that differs between the runs
means that the scenario depends on timing closer than a guard, and the
scenario is rejected with the first envelope that differs.

2. Building and Running
=======================

The model is built with ``make -C refmodel`` into ``build/refmodel/`` using
``g++ -std=c++17 -O2``. The targets are listed in the following table.

=================== =============================================================
Target              Result
=================== =============================================================
``all``             ``refmodel`` and ``refmodel_tests``
``test``            runs the unit tests, which end with ``N passed, M failed``
``cases``           generates every scenario of ``tests/cases/`` into
                    ``build/refmodel/cases/<name>/``
=================== =============================================================

The command line has two forms. ``refmodel gen SCENARIO OUTDIR`` writes the
files of section 4 into ``OUTDIR`` and prints the number of frames and of
expected envelopes. A rejected scenario prints the reason and exits with 1.
``refmodel compare EXPECTED_DIR CAPTURED_DIR`` reads ``expect.txt`` and
``bench.txt`` from the first directory and ``capture.txt`` from the second,
prints one verdict per lane and a final ``N passed, M failed`` line, and
exits with 1 on any failure or on a file that cannot be read.

3. Scenario Language
====================

3.1 Form
--------

A scenario is a text file with one directive per line. Text after ``#`` is a
comment. Numbers are decimal or ``0x`` hexadecimal. Times carry a unit
(``ns``, ``us`` or ``ms``) and may have a fraction (``64.368us``). A line is
named by its channel and side (``0 A`` is line 0, ``2 B`` is line 5). Frame
start times are rounded up to the next 8 ns.

3.2 Directives
--------------

The directives are listed in the following table. Only ``end`` is required.

=============================================== ===================================================
Directive                                       Meaning
=============================================== ===================================================
``name WORD``                                   scenario name (default: file name)
``seed N``                                      seed of every pseudo-random field (default 1)
``start T``                                     time by which the set-up script must be complete
``end T``                                       end of the run
``lag C T``                                     B's copies are sent T after A's (negative: B leads)
``drift C A|B PPM``                             line clock drift for the PHY model, -200 to 200
``group C A|B IP PORT``                         multicast group of a line
``timeout C T``                                 gap timeout of the arbiter (default 20 us)
``demote C N``                                  good copies that promote a demoted line (default 16)
``ring L|all N``                                ring size in slots, a power of two (default 256)
``quota L|all N``                               lane quota in pool words (default 1,024)
``reader L|all PERIOD|stop [report N] [at T]``  bridge reader: one slot per PERIOD (``0ns`` at
                                                once), position reported every N slots
``instruments C FIRST N [step S] [unsub]``      owner C, subscribed unless ``unsub``, steered
``    [lane L | lanes LOW HIGH]``               round robin over lanes LOW to HIGH (default 0 to 15)
``owner I C|none [sub]``                        owner of one instrument, unsubscribed unless ``sub``
``steer C I L``                                 steering entry of channel C for instrument I
``subscribe I at T``, ``unsubscribe I at T``    subscription change during the run
``enables C VALUE at T``                        ``ENABLES`` of channel C's arbiter written VALUE,
                                                which must keep bit 2 (demotion) set
``traffic C from T count N [options]``          generated packets, see 3.3
``packet C SEQ at T [trailer N] MESSAGES``      one explicit packet, see 3.4
``fault C SEQ[-LAST[/STEP]] A|B KIND [VALUE]``  fault on one line's copies, see 3.5
``dead C A|B at T [up T]``                      the line goes down at T, and up again
``reset DOMAIN at T for T``                     domain reset: ``rx C A|B``, ``sys``, ``decode``,
                                                ``link`` or ``return``
``linkdrop at T for T``                         the bridge forces a forward link drop
``silence at T for T``                          the bridge sends nothing on the return pairs and
                                                keeps taking forward frames
``lanereset L at T``                            ``LANE_RESET`` written for lane L
``probe at T``                                  a read of the identity register (script action
                                                0D), answered by a register-response frame
``retrain at T frames N``                       ``LINK_TRAIN_FRAMES`` written N, then
                                                ``LINK_CONTROL`` written 1, which starts a
                                                retraining of at least N frames
=============================================== ===================================================

Every instrument that a channel delivers must have a steering entry. Two
instruments whose low 14 bits are equal share one entry, so giving them
different lanes is an error. The ``sys_clk``, link and return soft resets end
by themselves 1,024 ``sys_clk`` cycles (8.192 us) after the write that starts
them, so the ``for`` of these three domains is ignored.

3.3 Generated traffic
---------------------

``traffic`` adds N packets to channel C, numbered from the channel's next
packet number (or ``first SEQ``). The options are listed in the following
table.

=========================== ====================================================
Option                      Meaning
=========================== ====================================================
``every T``                 one packet every T
``wire``                    back to back at 1 Gb/s on line A (default)
``size N`` or ``size L-H``  UDP payload bytes, drawn per packet (default 1,472)
``templates 1,2,3,4``       template of each message, in turn
``entries N``               at most N entries per message
``pool FIRST N [step S]``   instruments, used in turn (required)
``heartbeat K``             every Kth packet starts with a heartbeat
``stretch K``               every second message has entries K bytes longer
``pad K``                   every other message has K bytes after its group
``skip K``                  every Kth entry skips a sequence number
``repeat K``                every Kth entry repeats the entry before it
``trailer N K``             every Kth frame has N bytes after the UDP payload
=========================== ====================================================

A packet is filled with messages of the listed templates, each holding as
many entries as fit. When the space left cannot hold a message with one
entry, a heartbeat whose root block takes the rest is used, and fewer than
32 bytes left become padding of the last message. Each instrument's sequence
number starts at 1 and counts per channel across all directives. Field values
and reserved bytes are pseudo-random from the seed, so prices take both
signs. The transact time of message k is the packet's sending time minus
1,000 plus k.

Back-to-back frames leave the 12-byte gap, plus 16 ns on a channel with a
drifting line so that a slow PHY clock never pushes a frame late.

3.4 Explicit packets
--------------------

An explicit packet lists messages, each a template token followed by
entries. An entry is ``I`` (the instrument's next sequence number),
``I:SEQ``, or a range ``LOW..HIGH`` of instruments with their next numbers.
A ``/`` between messages is ignored. The template token is ``tN`` followed
by any of the modifiers in the following table, each after a colon
(``t1:el36:pad8``).

============ ==================================================================
Modifier     Effect
============ ==================================================================
``vN``       version N (2 has no template row, so the message is skipped)
``sN``       schema N
``sizeN``    ``msg_size`` written as N
``countN``   ``entry_count`` written as N
``blN``      root block length N
``elN``      entry length N
``padN``     N bytes after the group
============ ==================================================================

Template numbers 5 to 15 have no row at reset and are skipped.

3.5 Faults
----------

A fault applies to the copies of packets SEQ to LAST (every STEP) on one
line. The kinds are listed in the following table.

=============== ============================================================
Kind            Copy as sent
=============== ============================================================
``lost``        not sent
``fcs``         FCS bit 16 inverted, so the end status is an FCS error
``flip B``      bit B of ``packet_seq`` inverted after the FCS was computed
``cut N``       the frame stops after payload byte N-1 (carrier lost)
``rxer``        RX_ER on the first FCS byte, so the status is cut short
``delay T``     sent T later
``dup T``       sent again T after the first copy, without the copy's
                ``fcs``, ``flip``, ``cut`` or ``rxer`` fault
``nogroup``     sent to group 239.255.255.1, dropped by the MAC filter
``ipsum``       IPv4 header checksum wrong, dropped by the MAC filter
=============== ============================================================

A ``dead`` line truncates the frame in progress at T to the bytes sent by
then, sends nothing until ``up``, and reports link down in between.

4. Output Files
===============

4.1 Conventions
---------------

Every file is plain text with one record per line. Fields are hexadecimal
without a prefix and are separated by single spaces, so a testbench reads
them with ``$fscanf(fd, "%h", ...)`` in Verilator and Icarus. Times are
nanoseconds of testbench time. The files hold no comments.

4.2 Line streams
----------------

``line0.txt`` to ``line5.txt`` hold the six lines, in time order. A record
is ``TIME OP COUNT`` followed by COUNT byte tokens.

==== ============================================================================
OP   Record
==== ============================================================================
0    frame starting at TIME: the bytes from the first preamble byte to the
     last FCS byte, two hex digits each, or three digits with bit 8 set when
     RX_ER is asserted with that byte
1    link down from TIME (COUNT is 0)
2    link up from TIME (COUNT is 0), first record of every file at time 0
==== ============================================================================

The PHY model starts a frame on the first of its clock edges at or after
TIME and sends one byte per cycle of its own drifting clock. The generator
keeps every gap wide enough for this, and it rejects frames that overlap
or leave less than the 12-byte gap.

4.3 Bench parameters
--------------------

``bench.txt`` holds fixed-width records ``KIND A B C``.

==== ===== ============ ============================================================
KIND A     B            Meaning
==== ===== ============ ============================================================
1    line  drift        drift of the line's PHY clock in ppm, 32-bit two's complement
2    lane  ring size    slots of the lane's host ring
3    end   0            end of the run
==== ===== ============ ============================================================

4.4 Script
----------

``script.txt`` holds the testbench actions in time order, as records
``TIME ACTION A B C D``. An action is performed at or after TIME and in file
order. The actions name what is to be configured rather than register
addresses, so that the testbench maps each one onto the register map of the
specification. The set-up actions carry time 0 and must all be complete when
the first ``sync`` is reached.

====== ================ ============================================================
Action Name             Fields
====== ================ ============================================================
01     table fill       fill the sequence table with word ``{A[3:0], B}``
02     owner            instrument A, owner B (set owner changes only that field)
03     subscribe        instrument A, subscribed B (1 subscribe, 0 unsubscribe)
04     group            line A, group slot B, group address C, UDP port D
05     source           line A, source address B, source MAC ``{C[15:0], D}``
06     steering         channel A, index B (instrument bits 13:0), lane C
07     ring size        lane A, slots B
08     quota            lane A, words B
09     gap timeout      channel A, nanoseconds B
0A     demotion run     channel A, good copies B
0B     time set         set the card time equal to testbench time
0C     reset            domain A (0 to 5 a line's ``rx_clk``, 6 ``sys_clk``, 7
                        ``decode_clk``, 8 ``link_clk``, 9 ``return_clk``) for B ns
0D     probe            a register read of the identity register, which must be
                        answered
0E     sync             every earlier action must be complete, or the run fails
0F     reader           lane A reads one slot every B ns (0 at once, FFFFFFFF
                        stopped) and reports its position every C slots
10     link drop        the bridge drops the forward link for A ns
11     return silence   the bridge sends nothing on the return pairs for A ns and
                        keeps taking frames from the forward link
12     arbiter enables  channel A, ``ENABLES`` value B
13     lane reset       ``LANE_RESET`` written for lane A
14     retrain          ``LINK_TRAIN_FRAMES`` written A, then a retraining started
                        by ``LINK_CONTROL``
====== ================ ============================================================

The table may be filled by loading the SRAM model instead of action 01, and
the expected lanes are the same either way. The fill word is ``C_0000_0000``
(owner 3, unsubscribed, unseen).

The testbench turns each action into the register requests of the register
map, and the bridge keeps one request outstanding. The design answers one
request every 480 ns, and the model allows 500 ns for each. The requests per
action are listed in the following table.

================== =====================================================
Action             Requests
================== =====================================================
01 table fill      4
02 owner           3
03 subscribe       2
04 group           3, or 4 in the set-up, which also asks for a join
                   round
05 source          3
06 steering        1, or 2 when the index does not follow the
                   channel's previous entry
07 to 0A, 0D, 12,  1
13
0B time set, 14    2
0C reset           1 for ``sys_clk``, ``link_clk`` and ``return_clk``,
                   and 2 for the others, whose bit is cleared again
0E, 0F, 10, 11     none
================== =====================================================

The testbench loads the table words of actions 01 to 03 of the set-up into
the SRAM model. A scenario's ``start`` must leave 500 ns for each set-up
action, and 500 ns for each request of the set-up actions other than 01 to
03 where these are more, so the register path can keep up with the script.

After a reset the script repeats the configuration that the reset cleared,
then probes the registers, then syncs. The ``sys_clk``, link and return
resets start when their write executes, which is taken as 500 ns after the
reset's time, and end 8.192 us later. The ``rx_clk`` and ``decode_clk``
resets end with the write that clears their bit, sent at the reset's time
plus its ``for``. The actions after the reset carry the time from which the
design can take them. Requests sent while the return link is in reset are
lost, and the link relocks within two messages, so after a ``return_clk``
reset the actions wait a further 500 ns. After a ``link_clk`` reset they wait
20 us for the link to retrain. The sync follows by 500 ns per request, the
clearing write included, plus 3 us. After a ``link_clk`` reset each request
is allowed 3.4 us instead, because the link then sends its backlog back to
back and ``link_tx`` takes a response ahead of frames only after it has
waited 384 cycles, so a request is answered within 3.38 us (link datasheet
4.6). The timing of each domain is listed in
the following table, from the reset's time T and its length L.

============== ========================================= ======== ============= ================
Domain         Repeated after the reset                  Requests Actions from  Sync
============== ========================================= ======== ============= ================
``rx_clk``     nothing, the line rebuilds its receive    2        T + L         T + L + 4 us
               table from the master copy
``decode_clk`` gap timeouts and demotion runs            8        T + L         T + L + 7 us
``sys_clk``    time set first, then source and group of  39       T + 8.692 us  T + 31.192 us
               every line
``link_clk``   ring sizes of all lanes, quotas other     17 or    T + 28.692 us T + 89.492 us or
               than 1,024                                more                   later
``return_clk`` nothing                                   1        T + 9.192 us  T + 12.692 us
============== ========================================= ======== ============= ================

The time set comes first after a ``sys_clk`` reset, so every frame accepted
after the reset is stamped in the new time base and captured after the new
offset record. On a ``link_clk`` reset the bridge resets its rings and its
sequence counts when the restart training arrives, and writes a lane reset
record (section 4.6) for every lane.

Actions 11 (return silence), 12 (arbiter enables), 13 (lane reset) and 14
(retrain), and the event drop records of ``expect.txt`` (section 4.5), are
the only changes to the file formats. A testbench that does not know one of
the actions must fail the run on it.

4.5 Expected lanes
------------------

``expect.txt`` starts with one lane record per lane, ``1 LANE DROPS COUNT``,
where DROPS is 1 when quota drops are possible in the lane and COUNT is the
number of envelope records that follow for it. An event drop record
``4 LANE TIME 0`` follows for each event that the lane does not receive and
counts as dropped, decided at TIME (section 5.5). Envelope records follow,
per lane in time order, as 28 fields.

===== ============== ===========================================================
Field Name           Meaning
===== ============== ===========================================================
0     type           2
1     lane           lane of the envelope
2     source         packet copy that produced it (events: see below)
3     index          order within the source: 0 channel reset, entry index plus
                     1 for data, FFFFFFFF for a retract or packet gap
4, 5  time           earliest and latest time at which the card decides the
                     envelope (key arrival, or the event's cause)
6     optional       1 when the envelope may be missing (resets, or an event
                     whose order decides whether it gets an event word)
7     flag mask      flag bits that must match (``FF``, or ``FC`` where the gap
                     and late flags are free, section 6)
8, 9  receive window lowest and highest receive time (word 10) in testbench time
10    last byte      latest time of the entry's last byte at the PHY pins, or 0
                     when latency is not checked
11    follow         for a retract, the source of the reissue that follows
12-27 words          the envelope as sixteen 32-bit words, byte k of the
                     envelope in bits ``8(k mod 4)+7 : 8(k mod 4)`` of word k/4
===== ============== ===========================================================

The envelope words are as they must appear in the ring, with the lane byte
filled in, except that ``dropped``, word 10 and the sequence word are zero.
Events carry flags 0 and words 1 to 11 zero.

``summary.txt`` is for people. It lists the envelopes of every lane by kind
and the model's counts of verdicts, copies, gaps, retracts and reissues.

4.6 Captured lanes
------------------

The bridge model writes ``capture.txt``, one record per ring slot written,
in the order written. The record types are listed in the following table.

==== =================================== =========================================
Type Fields                              Meaning
==== =================================== =========================================
1    ``LANE SLOT TIME W0 ... W15``       slot SLOT of the lane written with the
                                         envelope W0 to W15, whose frame's last
                                         bit left the card's link pins at TIME
2    ``LANE``                            the bridge reset the lane's ring
3    ``OFFSET``                          card time minus testbench time, 32-bit,
                                         for the records that follow (default 0)
==== =================================== =========================================

5. Predicted Behaviour
======================

5.1 Exact results
-----------------

Every field of every required envelope is predicted exactly, and so is the
set of envelopes in each lane and the order of the envelopes of one packet
copy within a lane. The rules that decide them are the specification's and
the unit datasheets', with the choices of section 8 where both are silent.
In normal operation they are as follows.

A copy whose first beat reaches the arbiter gets its role in the order of the
arbiter datasheet. It is dropped when its line is down or its ``ENABLES``
bit is clear, and it then passes no packet. It is kept as the
standby copy when the other line's first copy of the same packet is in
flight. It is dropped when its packet is settled (delivered, reissued or
reported missing, or 1 to 64 packets below the expected one). While its
failed first copy's standby copy is still arriving it is kept as a repeat in
a free slot, and it is dropped when no slot is free. It is kept as a
standby copy when its line is demoted, the other line is up, no standby
copy from the other line is kept and one of the four slots is free. Otherwise
it is a first copy, and two first copies of different packets may be in
flight at once, one on each line.

Clearing a line's ``ENABLES`` bit takes the line down when the write is made,
so a copy in flight on it ends there with status 2, as when the line dies.
Envelopes of that line's copies decided within 2.5 us of the write are
optional, because the register guard moves the write by 2 us.

Entries of a first copy are looked up in the order of their keys. An entry
whose key arrived gets a lookup even if the copy then ends before the entry
is complete. The entry gives an envelope when its emission byte arrived, that
is entry byte 27 or the last byte of a later field inside the entry, as the
decoder emits it. A frame that ends cut short sends only whole beats, so the
last one to three bytes before the cut are lost. A message that fails one of
the decoder's checks ends its packet, and the entries before it stand.

The verdict of a lookup follows the table word. An instrument out of range
or owned by another channel is foreign. An unseen word gives a delivery, a
newer sequence gives a delivery with the gap flag when it is not the next
one, and an older or equal sequence is late when the entry may be late and a
duplicate otherwise. An entry may be late when it comes from a reissue, or
when its packet is older, in serial 32-bit arithmetic, than the committed
mark (the newest packet whose first copy ended good) or than the packet of
the other line's first copy from that copy's first key until its restores
have been sent. Unsubscribed deliveries are dropped, but their table writes
are made.

When a first copy ends with a bad status, its log is replayed newest first
as compare-and-restore on ``{seq, seen}``, and a lookup issued before a
restore is sent still sees the failed copy's write. A retract goes to every
lane that received an envelope of the copy. Its standby copy is reissued at
once when it has ended good, or when it does, and the failing line is then
demoted. A repeat is discarded when the standby copy ends good. When that
copy ends bad, the repeat is reissued at once if it has ended good, or when
it does, and no line is demoted. A good first copy settles its packet and demotes the other line when
that line's last failed first copy was the same packet. Demoting one line
clears the demotion of the other, and no line is demoted while the other is
down. A demoted line is promoted after its demotion run of good copies of any
role, or when the scan reissues a held copy of it for any reason, because
the other line has not delivered that packet by then.

A line has passed every packet up to its newest copy that ended good, in any
role. The arbiter then scans the expected packet E in packet order. A held
standby copy of E is reissued once the other line has passed E, is down, or
has failed its first copy of E, once its own line has ended a later copy
good, or after the gap timeout. Without any copy,
E is a gap once both lines have passed it, or once one has and the other is
down or the gap timeout has run. Once packet E + 63 is settled, or while the
newest header taken at E + 63 or E + 64 on a live line is still at that
distance, the window is full, and E is released as if the gap timeout had
run. The scan stops at the first packet that
must wait, and consecutive gaps found together form one packet gap event.

After power-up and every ``decode_clk`` reset the arbiter is unsynchronized.
The first copy that passes its FCS, or whose standby copy is reissued,
restarts the numbering at its packet, and a channel reset event carrying that
number follows its data in every lane. A first copy that lies outside the
window when it passes restarts the numbering the same way, which takes a
forward jump of 65 or more packets.

5.2 Resets
----------

What each reset does to the expected lanes is listed in the following table.

============== ==============================================================
Domain         Effect in the model
============== ==============================================================
``rx_clk``     the line is down for the reset, its copy in flight ends cut
               short, and frames are filtered out until 1 us after the reset
               while the receive table is rebuilt
``decode_clk`` every line is down for the reset and filters frames for 1 us
               after it, the copies in flight, standby copies and pending
               reissues are lost, and the arbiters restart unsynchronized
               with ``ENABLES`` at 7, while the group, steering and template
               tables are kept
``sys_clk``    the lines filter every frame until the script has written the
               groups again, the checkers lose their marks, copies and
               pending restores, the arbiters keep their numbering, standby
               copies and demotions, and no channel reset event is sent
``link_clk``   envelopes decided from 5 us before the reset until 2 us after
               the sync that follows it are optional, and the lane counts
               restart at the bridge's lane reset record
``return_clk`` the lanes are as without the reset
============== ==============================================================

Lookups from 5 us before a ``decode_clk`` or ``sys_clk`` reset to 2.5 us after
its end may be lost with the table words they would have written, so their
envelopes are optional and their instruments must not be used again. The
same holds for the instruments of restores not yet made at a ``sys_clk``
reset.

The arbiter follows a first copy that is in flight at a ``sys_clk`` reset to
its end, and settles its packet when the copy passes its FCS. The checker has
forgotten the copy, so its later entries are optional with free gap and late
flags, and its end sets no committed mark.

A lane reset at T discards what the lane holds, events included, without a
count. Every envelope of that lane decided before T + 2.5 us (the register
guard and one request) and after its previous lane reset is therefore
optional, and the envelopes decided after it are required with sequence words
from 1. The model does not follow the lane's host room, so it cannot tell
which of the earlier envelopes were sent before the reset.

5.3 Freedom left to the design
------------------------------

A lane has drops when its reader stalls at some time in the scenario (a
period other than 0), when it reports its position less often than every
half ring, or when the data envelopes decided from the start of a link drop
until 51 us after its end reach the lane quota less 32, or the pool's limit
of 2,000 data words less 64. The compare allows exactly the freedoms listed
in the following table, and each is there because the order or value depends
on the design's timing.

============================ ===================================================
Freedom                      Reason
============================ ===================================================
receive time within          the stamp is taken two ``rx_clk`` edges before the
SFD + 1 to SFD + 27 ns       SFD byte is registered, section 5.4
interleaving of channels     the lanes are filled by three independent channels
within a lane
order of envelopes of two    event and data paths differ in latency by a few
copies of one channel whose  hundred ns, and a reissue is checked anywhere in
times are less than 1 us     its window
apart
missing data envelopes in    quota drops depend on the reader and the link, and
a lane with drops            each must be counted (section 7)
optional envelopes           a reset loses what its domain held, and the
                             envelopes decided near it may or may not survive
============================ ===================================================

A copy that was on its line within 5 us before a ``sys_clk`` reset may be
captured after the offset record of the new time set, so its receive window
is widened by 1 us on each side.

5.4 Receive time
----------------

The SFD time S of a frame is its start time plus 56 ns. The receive time is
derived from the PHY pins to the stamp in the following table, in testbench
time.

================== ==========================================================
Time               Step
================== ==========================================================
P, S to S + 8 ns   the PHY drives the SFD's low nibble, 7 cycles after its
                   first edge at or after the frame start
P + 2 ns           the ``rx_clk`` edge e that takes it (RXC delayed 2 ns)
P + 26 ns          ``mac_line`` registers the SFD byte at edge e + 3, because
                   the I/O cell model puts it on ``rx_data`` from edge e + 2
P + 10 ns          the Gray time is sampled two edges before that, at e + 1
P + 2 to P + 10 ns the count held then is the last ``sys_clk`` tick at or
                   before it
0 or + 8 ns        the offset record is read at a ``sys_clk`` edge, before or
                   after that edge's update
S + 2 to S + 26 ns receive time
================== ==========================================================

The testbench document does not say which value of the time register the
offset record takes, so both are allowed, and the window is 8 ns wider than
it would otherwise be. A line clock 250 ppm off (200 ppm and the testbench's
modulation) moves the sample by under 0.02 ns over the eight cycles from the
frame start, and 1 ns of margin is added on each side for it and for
rounding, which gives S + 1 to S + 27 ns. The first runs against the design
showed stamps at S + 0, one nanosecond below that edge, because the offset
record and the 8 ns tick boundary fall closer together than the derivation
assumes. The lower edge is therefore one tick lower, and the window is
S - 7 to S + 27 ns. The window rests on the latencies of the I/O cell models
in simulation, which the silicon may not share.

5.5 Event words
---------------

The ring manager holds at most 32 events, and a lane without host room
takes a new event only while fewer than 16 are held (interface document,
section 4.11). The model counts the event words held when each event
arrives. A word is held until the last lane that took its event has sent
it: within 2 us while the link is up and the lanes have room, until the
link takes frames again after an outage, and until a reader position gives
room back to a lane without it. An event that arrives while 32 are held is
dropped, and one that a lane without room may not take skips that lane.
Each lane that does not receive an event counts it as dropped, and an event
drop record of that lane stands for the count.

The link takes no frame from a ``retrain`` action, within its register
guard, until its training frames have been sent and a round of
acknowledgements (6 us) has passed, and from 10 us after the start of a link
drop or of a return silence of 9 us or more until it ends. The model follows
host room only for a lane whose reader stops after reading at once. The
bridge has then reported the lane's count at the stop, and the lane has no
room from 2 us after the envelope that fills its ring until 6 us after its
reader resumes. Elsewhere its room is unknown, and a scenario in which an
event meets the limit of 16 in such a lane is rejected.

Events decided less than 200 ns apart may reach the ring manager in either
order. The model tries every order, with the fewest and with the most words
that may still be held, and an event that a lane receives in some of these
runs only is optional in that lane. The number of events that each lane
counts as dropped must be the same in all of them, or the scenario is
rejected, and so is a group of more than six events.

6. Timing Guards
================

A scenario is rejected when its result changes under any of the shifts in the
following table, applied together in all 30 combinations.

==================== =========== =================================================
Guard                Shift       Covers
==================== =========== =================================================
line                 B by -500,  first copy, standby arrival against a failure,
                     -250, 250,  the check order of two first copies, gap and
                     500 ns      demotion decisions against arrivals
register             -2, 0, 2 us subscription changes, ``ENABLES`` writes and
                                 resets against entries
reissue and restore  window      the check time of reissued entries, early or
                                 late, and restores sent at the failure or from
                                 400 ns after it, one every 32 ns
==================== =========== =================================================

The line guard of 500 ns is about five times the difference estimated
between the two lines' paths to the checker (beat assembly, the crossing
into ``decode_clk`` and one beat of the other context), which has not been
measured on the design. The register guard covers the bridge, the return
link, the configuration handshake and the SRAM pipeline. The checker
replays a failed copy's log once its verdicts are back, one restore every two
cycles, and the late edge of 400 ns and 32 ns per restore covers the verdict
latency and lookups sent ahead of the restores.

6.1 Reissue Check Window
------------------------

A reissue of a packet is checked between the moment it is ready (the
failure, or the end of its standby copy) and a late edge. The card holds
three reissue credits and grants at most one every 12 ``decode_clk`` cycles
(128 ns), to the requesting checkers in turn. A credit comes home one round
trip after its grant, 335 to 414 ns on an idle link (specification 8.4),
plus 60 ns for every link frame taken ahead of the reissued frame. More
than one credit is granted, and reissued frames are parked, only while
``ring_manager`` reports a quiet link (section 6.2). Otherwise a reissue
takes its age turn with at most one credit out, one entry per round trip,
as with the former single token. The model therefore has two figures, which
are compared in the following table.

=================== ========== =============== ===================================
Link                Base       Each entry      Round trip allowed
=================== ========== =============== ===================================
quiet               1 us       200 ns          600 ns for three credits, which
                                               leaves (600 - 414) / 60 = 3 frames
                                               ahead of each reissued frame
loaded              2 us       1 us            1 us for one credit, 9 frames ahead
=================== ========== =============== ===================================

The base covers the arbiter's start of the reissue, the decoding of its
first entry and the last verdict. A window is walked in time, first its
base and then one step for each entry that it must wait for. A step takes
the quiet figure only where the load is surely quiet from 1 us before the
step until its quiet end, and the loaded figure elsewhere. The 1 us is one
loaded round trip, so at the start of a quiet step every credit still out
was granted on a quiet link and comes home within the quiet round trip. The
terms of the walk are listed in the following table.

=============================== ============================== ================================================
Term                            Late edge                      Reason
=============================== ============================== ================================================
start                           the later of the reissue's     the reissues of one channel are checked in
                                start, the late edge of the    order
                                channel's previous reissue
                                and the end of a replay
                                before the start
base                            one step of 1 or 2 us          pipeline of the reissue
each entry                      one step of 200 ns or 1 us     one grant
each entry of another           one step of 200 ns or 1 us,    credits are granted in turn, so each such
channel's reissue open beside   at most one per own entry plus entry can take a grant ahead of this one's
it, queued before or after it   one, per other channel         entries, but never two between two of its own
each failed first copy of the   a pause of 400 ns plus 110 ns  the checker takes no credit while it replays
channel while the window is     per logged write               the log, about 4.8 us for 45 entries
open                                                           (specification 8.4)
floor                           1 us after the slot release    no entry is checked before context 2 has
                                bound, plus 1 us for every     decoded it, and on a loaded link the last one
                                other channel with a reissue   can then wait a turn of the single credit for
                                open on a loaded link          each such channel
=============================== ============================== ================================================

The entries of another channel's reissue and a replay are charged once to a
channel, to the window that is in progress at their time, or else to the
next window that opens while that reissue is still open. The late edge in
force never moves earlier, and the windows are walked again until no edge
moves, because a window that another one counted can grow after the walk
that read it.

On a quiet link a failed 44-entry copy adds 5.24 us for its replay, and with
three channels reissuing at once an entry of one channel can take 600 ns. A
channel that fails a 44-entry packet every 12.744 us, as in
``fcs_run_long``, adds 15.04 us of late edge with each failure (5.24 us of
replay, the 1 us base and 8.8 us for the entries), so its late edges fall
2.3 us further behind with every packet. Its live load stays surely quiet
(section 6.2), and all 30 of its windows take the quiet figure (model of
commit ``2369b49``). A 44-entry
reissue beside two channels at wire rate takes 46 us after its replay,
against 9.8 us on a quiet link.

The live load depends on the live entries of the run, and these can depend
on when reissues are checked. Each guard run is therefore made first with
every window at the quiet figure, to find the live entries, and then again
on their load. It is repeated on the larger load until a run finds no live
entry outside the load that it was given, and after four repeats the
scenario is rejected. ``summary.txt`` counts the windows that took the
loaded figure for at least one step (``reissues_loaded``).

A live entry that is checked inside the window of a reissue of its channel
that carries its instrument can be checked before or after the reissued
entries of that instrument, because nothing orders a reissued lookup against
a live one. The gap flag of the live entry and the late flags of the
reissued entries then depend on that order. Where the guard runs differ only
in these two flags of such entries, the flags are left free (flag mask
``FC``), and the compare still checks the instrument order of what arrives
(section 7). Any other difference rejects the scenario, for example a live
entry that repeats a reissued sequence number, which is a duplicate in one
order and a delivery in the other.

6.2 Live Load
-------------

``ring_manager`` keeps a live load level in ``link_clk`` (6.67 ns). Every
live data descriptor that it takes (class 0) adds 32, the level drains by
one every clock and saturates at 255, and the link is quiet while the level
is below 160. Reissued descriptors and events do not count. A steady stream
keeps the link quiet while live descriptors come less often than one every
32 clocks (213 ns, 4.7 M/s), in bursts of at most four. The model takes the
quiet figure of 6.1 only where the level is surely below 64, well inside
the card's quiet range, because near 160 parked reissues leave only in the
frames that live traffic leaves and the 200 ns per entry is not shown.

The model bounds the level from above. Every live envelope of a first copy,
required or optional, has a descriptor window from 162 ns after the earliest
time of its entry's last byte at the PHY pins to 298 ns after the latest
(specification 10.2). The two times differ by the edge allowance of 8 ns on
each side and the drift term, so a window on a line without drift is 152 ns
wide. An entry whose last byte never arrives has a window from its key to
298 ns after the end of its frame. With a(n) windows opening in clock n and
C(n) windows open in it, the bound is

``U(n) = min(255 + 32 C(n), max(U(n-1) - 1 + 32 a(n), 32 C(n)))``

and it is never below the level plus 32 for every descriptor whose window
is open and which has not yet been taken. A descriptor is thus counted from
the start of its window and held until its end before it drains, and the
level itself never exceeds 255. The link is surely quiet wherever U(n) is
below 64. Each span in which it is not is extended by 50 ns, because a
grant sees the level through the ``link_quiet`` register (6.7 ns) and a
two-flop synchronizer into ``decode_clk`` (up to three cycles, 32 ns).

One channel at wire rate with 44 entries in a 1,452-byte payload sends a
descriptor every 264 ns. Its 152 ns windows leave 112 ns (16 clocks) between
them, so the bound peaks at 32 - 16 + 32 = 48 and the link is surely quiet.
With two such channels the windows overlap and the bound passes 64, and
after the traffic stops it falls from at most 255 to 63 within 1.28 us.

6.3 Constraints Checked Directly
--------------------------------

Frames on one line must not overlap. The standby copies and queued
reissues of a channel must fit in that channel's four slots. A queued reissue frees its slot when the decoder has
taken its end token, which the model places anywhere from the reissue's
start to a release bound. Context 2 of a channel takes one reissue at a
time, in the cycles that first copies leave, which are at least one
``decode_clk`` cycle in three. The bound is therefore 1 us after the later
of the reissue's start and the bound of the channel's previous reissue, plus
32 ns per payload beat (12.6 us for a 1,452-byte payload), and the 1 us
covers the arbiter's start of the reissue with margin. A demoted line's copy
or a repeat must not arrive while the slot count depends on when a slot is
freed. The bound holds only while the checker's reissue ring is open, so a
scenario is rejected when the entries and ends of a channel's reissues whose
check windows have not ended could reach the ring's 480 open rows. With the
late edges above, a channel alone that fails a 44-entry packet every 12.8 us
reaches it at the 41st failure, and ``fcs_run_long`` keeps at most eight
reissues (360 items) inside their windows.
An envelope must be decided at least 10 us before the end of the run. After
a ``decode_clk`` or ``sys_clk`` reset, an instrument that was looked up from
5 us before the reset to 2.5 us after its end, or by a first copy in flight at
a ``sys_clk`` reset, or that had a restore pending at a ``sys_clk`` reset, must
not be looked up again, because its table word is not known. A first copy in
flight at a ``sys_clk`` reset must pass its FCS, because the undo of a copy
that the checker no longer holds is not predicted. No frame may reach the
filter from 2 us before the end of an ``rx_clk`` or ``decode_clk`` reset until
3 us after it on the lines it reset. Around a ``sys_clk`` reset no frame may
reach the filter within 2 us of the reset's write (500 ns after its time),
or from 2 us before the first group write (2.5 us after the reset ends) until
2 us after the sync that follows it, on any line. Frames between these two
windows are predicted as filtered out.

7. Compare
==========

The compare matches each captured envelope to an expected one of the same
lane by kind, channel, packet, template and words 0 to 9 and 11, with equal
flags under the mask, taking the first unmatched match in expected order.
It then checks the rules in the following table for each lane.

================================ ================================================
Rule                             Check
================================ ================================================
sequence word                    counts from 1, by one, restarting after a lane
                                 reset record
slot                             slot is ``(sequence - 1) mod ring size``
lane byte                        equals the lane
no unexpected envelope           every envelope matches, so a duplicate fails
receive time                     word 10 minus the offset is in the window
latency                          capture time minus last byte is at most 700 ns
                                 where a last byte is given
order of one copy                index rises within a source
order of one channel             no envelope is placed after one of its channel
                                 decided more than 1 us later
retract                          after every envelope of its copy and before
                                 every envelope of its reissue
instrument order                 an envelope not flagged late is newer than
                                 every earlier one of its instrument in the
                                 lane, after removing retracted packets
missing envelopes                only optional ones, or data envelopes of a lane
                                 with drops, and never events
dropped counts                   their sum lies between the missing required and
                                 the missing data envelopes, each plus the
                                 lane's event drop records, and every missing
                                 envelope or dropped event decided more than
                                 1 us before an envelope is counted by the time
                                 it arrives; in a lane without drops the sum
                                 is at least the event drop records and at most
                                 these and the optional data envelopes missing
================================ ================================================

Latency is not checked for reissued entries, events, optional envelopes, lanes
with drops, entries decided from 1 us before a link drop, a return silence
of 9 us or more or a ``retrain`` action until 100 us after it ends, entries
decided from 1 us before
a ``link_clk`` reset until 100 us after its sync, entries of a reset lane
decided from 2 us before its lane reset until 5.5 us after it, or entries
whose last byte never arrived. A shorter silence stays below the card's 10 us
silence limit and does not retrain the link, so it is not exempt.

8. Decisions Not Settled by the Documents
=========================================

The model needed the choices in the following table, where neither the
specification nor a unit datasheet settles the point. Each is written so that
it can be moved into the specification or a datasheet, or changed there.

=== ====================================================================================
No. Decision
=== ====================================================================================
1   A ``sys_clk`` reset restarts the checkers and leaves the arbiters, which are in
    ``decode_clk``, as they were, so no channel reset event follows it. This is the
    reset table of the specification (section 9) and what the design does. The reset
    effects of the interface document (section 5.2) say instead that each channel sends
    a channel reset event after the reset.
2   A first copy in flight at a ``sys_clk`` reset may be checked to its end or not, so
    its later entries are optional with free gap and late flags, and it sets no
    committed mark.
3   A second copy of a packet from the line whose standby copy of it is kept is dropped.
4   The receive table of a line is taken as rebuilt 1 us after an ``rx_clk`` or
    ``decode_clk`` reset ends. After a ``sys_clk`` reset it is clear from the reset's write
    and holds the groups once the script has written them. Frames near these edges are
    rejected rather than predicted.
5   A ``decode_clk`` reset does not restart the lanes. The pool datasheets ask for
    ``link_rst`` to be asserted with ``decode_rst``, which would also restart them, and
    that is not modelled.
6   The checker sends a failed copy's restores from 400 ns after the failure at the
    latest, one every 32 ns, and lookups sent earlier see the failed writes.
7   Lanes that a link drop can fill are marked as lanes with drops (section 5.3).
8   The set-up fills the table with owner 3, unsubscribed and unseen, and then sets the
    owner and subscription of each instrument of the scenario.
=== ====================================================================================

Two results of the rules should be looked at when the specification is
completed. A first copy whose packet number is corrupted while the real copy
is decoded on the other line at the same time (``corrupt_overlap``, and
channel 2 of ``corrupt_header``) makes the real entries late, and its undo
then restores the table to the value before them, because compare-and-restore
cannot tell the two writes apart. The next entry of each instrument gets the
gap flag, and a repeat of the real entries would be delivered again. When two
first copies write one instrument and both fail (``two_failed_copies``), the
older copy's restore runs first and finds the newer value, and the newer
copy's restore then puts back the value that the older, failed copy wrote. The
next check of that instrument is then judged against a value that the host
has been told to discard. Both scenarios expect what the design's rules give, not what an
exact undo would give.

9. Scenarios
============

The scenarios in ``tests/cases/`` are listed in the following table with the
envelopes expected in all lanes, with the optional ones among them in
parentheses. ``long_run`` and ``long_full`` are the full-length runs and the
others are short.

=========================== =========== ============================================
Scenario                    Envelopes   Contents
=========================== =========== ============================================
``a1_idle_line``            50          B out of use leads A by a whole copy, no gap
``a2_demoted_full``         112         a demoted line's held copies wait behind a
                                        packet it lost and fill the slots, so its
                                        next two copies go first
``a3_disable_mid``          138 (29)    ``ENABLES`` cleared inside B's first copy,
                                        retract and reissue from A
``a4_demoted_repair``       1,068       a demoted line alone sends four copies while
                                        the other channels reissue, and its next
                                        copy fails and is reissued from the other
                                        line
``window_release_held``     187         a demoted line's held copies wait behind a
                                        packet it failed while the other line is
                                        silent with its PHY up, until the window is
                                        full, then one gap and four reissues
``window_release_failed``   204         as above, with the copy that would fill the
                                        window failed, so its header fills it, and
                                        a second gap by the gap timeout
``window_release_lost``     202         as above, with that copy lost upstream
``wire_rate``               1,659       all six lines at wire rate, mixed templates,
                                        drifting clocks, standby copies filtered
``long_run``                84,883      1,400 packets per channel at wire rate with
                                        single- and double-line losses
``long_full``               33,048      250 packets per channel at wire rate, each of
                                        44 32-byte entries of subscribed instruments,
                                        17 single-line losses
``decode_mix``              210         skipped and malformed messages, foreign and
                                        unsubscribed instruments
``gap_single``              491         one line of each channel loses packets
``gap_double``              452         both lines lose packets, one gap by timeout
``duplicates``              334         repeated copies after their packet settled,
                                        repeated and old entries
``fcs_first``               424         late FCS failure with standby reissue, with live
                                        B copy, and a copy cut inside an entry
``fcs_standby``             396         a first copy on the lagging line fails and
                                        demotes it, bad standby copies, a demoted line's
                                        copy reissued
``fcs_both``                448         both copies bad, retract and packet gap
``fcs_run_alternating``     2,784       eight failed first copies of 44 entries in
                                        a row on every channel, the lead changing
                                        line with every packet
``fcs_run_beside``          3,312       the same on channels 1 and 2, while
                                        channel 0 fails every third packet
``fcs_run_long``            2,822       thirty failed first copies of 44 entries
                                        in a row on channel 1 alone, 12.744 us
                                        apart, the lead changing line with every
                                        packet and the other copy 504 ns behind
``dead_mid``                441         lines die inside first and standby copies
``dead_between``            433         lines die between packets, gap while one is down
``bad_line``                548         a line fails ten packets, is demoted and promoted
``sub_change``              449         eight subscription changes in wire-rate bursts
``full_lane``               968         a stopped reader and a slow one, counted drops
``link_drop``               2,801       a forced 20 us link drop at wire rate
``reset_rx``                556 (24)    line A reset inside its first copy
``reset_sys``               884 (58)    ``sys_clk`` reset with every line in a frame
``reset_decode``            930 (56)    ``decode_clk`` reset with every line in a frame
``reset_link``              1,909 (411) ``link_clk`` reset at wire rate
``reset_return``            1,890       ``return_clk`` reset, lanes as without it
``corrupt_header``          368         bit 20 of a packet number flipped, three timings
``corrupt_overlap``         320         corrupt number beside the real copy, gap flags
                                        on the next entries
``unsub_undo``              337         subscription swapped inside a copy that fails
``r1_overtake``             488         B lags 2 us, A loses a 1,004-byte packet, X:100
                                        is delivered late after X:101
``r2_full_retract``         294         a retract meets a full lane, positions reported
                                        every 64 slots of a 128-slot ring
``r3_reissue_order``        423         two channels reissue at once beside live traffic
``l1_pool_full``            2,955       two lanes and the pool full during a 240 us link
                                        drop, a reissue into the full pool
``l2_retrain_aligned``      1,945       the card retrains on a 12 us return silence
                                        while the bridge is aligned
``l4_token_stopped``        460         a reissue into a stopped lane, and a second
                                        channel's reissue within its window
``s1_check_order``          488         X:3 of packet 6 checked before X:1 of packet 5,
                                        X:1 delivered late
``s2_open_lookup``          307         a copy fails while the lookup of its only entry
                                        is open, the reissue is in order
``s3_failed_ends``          140         two failed copies end in the reverse order
                                        of their verdicts, one lookup still open
``two_failed_copies``       575         two first copies writing one instrument fail,
                                        the reissue carries the weakness's gap flag
``lat_fail_chains``         1,428       nine failed copies over all eight undo chains,
                                        each with a live packet right behind
``lat_fail_one_chain``      495         three failed copies of 44 updates of one
                                        instrument, the next packet in its chain
``lat_fail_run``            1,344       packets 3 to 6 fail on line A of every
                                        channel, channels 4 us apart
``lat_fail_together``       1,344       the same with the channels 0.4 us apart
``lat_restart_events``      936         three channels restart their numbering within
                                        300 ns, six times
``lat_gap_events``          1,092       packet gap events on three channels at once,
                                        six times
``lat_backlog_drain``       2,160       two 16-slot lanes stop and drain twice beside
                                        wire-rate traffic in runs per lane
``lat_backlog_resume``      11,478      two 16-slot lanes stop in twelve rounds of
                                        wire-rate bursts and catch up during the
                                        second burst of each round
``lat_hot_instruments``     648         the next packet updates 16 instruments that
                                        a failed copy wrote, with gap flags, and the
                                        reissue delivers them late
``lat_filter_set``          630         an instrument that the failed copy did not
                                        write waits for its chain in a full write
                                        filter set
``lat_filter_generation``   400         a failure after 132 copies through one log
                                        slot, whose filter words from 128 copies
                                        back read as current
``lat_fail_random``         3,627       random packets from 1,200 bytes, five
                                        failed copies, the next packet in full
                                        write filter sets of the failed one
``lat_fail_replaying``      684         a second copy fails during the first one's
                                        replay, with a live packet right behind
``lat_fail_run_sets``       1,344       ``lat_fail_run`` with the packets after
                                        each failure in its full write filter sets
``lat_fail_shared_sets``    540         a live packet of 44 other instruments in
                                        the full write filter sets of a failed
                                        44-entry copy
``lat_restore_behind``      642         lookups right behind the restore of their
                                        own instrument, three channels at once
``lat_fail_alternating``    300         a failed copy of 22 entries that alternate
                                        between two instruments of one write filter
                                        set, the next packet right behind it, on
                                        channels 0 and 1
``lat_fail_rotation``       289         a failed copy of 45 entries that update three
                                        instruments of one write filter set in turn,
                                        the next packet right behind it
``lat_fail_rotation_lines`` 928         four rounds of a failed 44-entry copy that
                                        rotates three instruments of one write
                                        filter set, the other line's copy 504 ns
                                        behind it and then three live packets of
                                        the rotation back to back
``lat_two_first_copies``    188         two first copies at once on channels 0 and
                                        2 and one on channel 1, below the link's
                                        frame rate
``lat_reissue_ahead``       304         three reissues of 28 entries while two
                                        channels decode two one-entry first copies
                                        at once every 2.4 us
``xcheck_short``            118         four instruments per channel and three packets
                                        right after the set-up, for the four-state run
``repeat_before_standby``   170         a failed first copy repeated on its line while
                                        its standby copy is still being written
``bucket_restores``         1,720       three failed copies whose restores share one
                                        ``sram_ctrl`` bucket, two channels at wire rate
``event_beside_backlog``    2,928       packet gap events while a 16-slot lane drains
                                        a backlog beside wire-rate traffic
``sys_reset_old_groups``    192         frames of the old groups during and just after
                                        a ``sys_clk`` reset, then a packet gap event
``silent_line_held``        360         a demoted line's copies held while the other
                                        line is silent with its PHY up, the first
                                        reissued when the next one ends, which ends
                                        the demotion
``repeat_standby_bad``      170         a repeat kept while the standby copy is
                                        written, which then fails, so the repeat is
                                        reissued
``event_offered_retrain``   496         an event frame that took a stopped lane's last
                                        slot stays offered through a retraining while
                                        that lane drops
``event_reserve_full``      576 (48)    39 packet gap events in rounds of three
                                        during a 3,000-frame retraining, 32 held
                                        and 7 dropped in every lane
``event_stopped_limit``     379 (3)     20 packet gap events in rounds of three
                                        while a 16-slot lane without room holds
                                        16 of them and counts 4
``lane_reset_events``       816 (108)   a stopped lane holding two events is reset, an
                                        event meets the reset and three follow it
``credit_recheck``          708         stale positions of a 256-slot lane and a
                                        128-slot lane filled, each during an 8.5 us
                                        return silence
=========================== =========== ============================================

The scenarios ``l1_pool_full`` to ``s3_failed_ends`` are the protocol model's
counterexamples L1, L2, L4, S1, S2 and S3 at full size. For L4, S1 and S2, and for
the two weaknesses above, the unit tests show that the compare fails when the
lanes hold what the draft rule or an exact undo would give. They also show
it for a held copy of ``silent_line_held`` that waits for the gap timeout or
goes first, for a copy of that scenario's line after its demotion ended that
is reissued, and for a packet gap of ``repeat_standby_bad`` or a reissued
entry missing in its place. The draft rules of
L1 and L2 go wrong in the pool and on the link rather than in the lanes, so
those two are not shown by the unit tests. The draft rule of S3 stops the
checker, so ``s3_failed_ends`` shows only that the design finishes with the
expected lanes. At the top level the open lookup of the copy that fails
first has already left the checker's queue when the ends arrive, so the
scenario reaches the order of the failed ends and the open lookup of S3, not
its queue state. The unit tests check the counts of
this table per lane. The data total of ``gap_single``
(443) was derived by hand from its packet sizes and templates, and the other
counts are the model's own and guard against regressions.

The scenarios from ``lat_fail_chains`` on hold the cases in which live
envelopes have been seen, or are expected, to leave more than 700 ns after
their last byte. None of them retrains the link or holds a live lane without
host room, so the unit tests check that the model gives a last byte, and
with it a latency check, to every live envelope outside a lane with drops. Their results on
the design are kept in the run records.

In ``lat_hot_instruments``, ``lat_filter_set``, ``lat_filter_generation``
and ``lat_restore_behind`` a live entry that updates an instrument of a
failed copy comes at least 2.4 us after the failure. The model sends the
restores of a 44-entry copy up to 1.8 us after the failure (section 8,
decision 6) and lets lookups made before then see the failed writes, while
the checker holds such a lookup until the restores of its instrument are
sent (specification 8.4). Closer timing is rejected as depending on a guard.
The reissue windows open only after these entries, because line B is 8 us
behind, and in ``s3_failed_ends`` the two failed copies write different
instruments, so the undo does not depend on the order of their ends.

In ``lat_fail_alternating`` the first X entry of packet 3 comes about 0.9 us
after the failure, before the last restore of X that the model may send
(1.07 us for 22 entries). Every restore timing of the guard has undone at
least one write of X by then (the first at 432 ns at the latest), so the
entry finds X below 22, the failed copy's last value, and carries the gap
flag either way. The first Y entry follows 256 ns later and does the same.
Line B is 2.5 us behind, because a lag within the 500 ns line guard would
make the first copy depend on the guard. The reissue window of packet 2
opens with the end of B's copy, 2 us or more after the failure, so the
reissue finds X and Y newer than all its entries. Packet 3 goes first on
line A, which the reissue then demotes, so packets 4 and 5 come from line B.

``lat_fail_rotation`` follows the same plan with X, Y and Z in 45-entry
packets, the first X, Y and Z entries of packet 3 coming about 0.9, 1.2
and 1.4 us after the failure. With line B 1.2 us or less behind, the line
guard moves the end of B's copy of packet 2, and with it the start of the
reissue window and the demotion of line A, across the first entries of
packet 3, and the scenario is rejected, so line B is 2.5 us behind.

In ``lat_fail_rotation_lines`` the other line's copy of packet N ends 504 ns
after the failure and N+1 follows it on the same line, so the first X, Y and
Z entries of N+1 always fall inside the reissue window of N. Their gap flags
and the late flags of the 44 reissued entries are free (section 6), and
every other flag of the round is checked. In ``fcs_run_long`` each failed
packet updates four instruments of its own, so no reissued verdict depends
on its check time.

Traffic in ``reset_sys`` resumes at 320 us. The reset at 285.9 us ends
8.692 us later, and the source and group registers of the six lines then take
36 writes, one at a time. At one return message (160 ns) each these need at
least 5.8 us, so packets sent from 300 us would find the group tables of the
last lines still clear, whatever the design.

10. Limits
==========

The model predicts the lanes and nothing else. Join frames on the transmit
pins, statistics counters, MDIO, register read data and the link's frame
sequence are not modelled. Template table writes and the second schema
version are not supported by the scenario language. Quota drops are not
predicted, only allowed and counted. The event words are followed as in
section 5.5, and a lane whose host room the model does not follow is taken
to have room while fewer than 16 events are held. The compare checks the
number of events that a lane counts as dropped, but not which of a group of
optional events it received. The reissue credits are modelled only through
the reissue window, and a credit lost with a reset is not. The live load
bound takes the upstream range of 162 to 298 ns for every descriptor, so a
descriptor held longer in the crossing FIFO behind others, or while
``ring_manager`` takes none, is not covered. The per-entry figures of
section 6.1 rest on the frames allowed ahead of a reissued frame (three on a
quiet link, nine on a loaded one), not on measured round trips. The guards are
sampled at their edges and centre, so a result that changes only between two
samples is not caught.
