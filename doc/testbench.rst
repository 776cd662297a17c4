.. ============================================================================
.. testbench.rst  Top-level testbench of feed_top
.. ============================================================================

===========================
Top-Level Testbench
===========================

1. Design
=========

The top-level testbench ``tb_top`` drives every pin of ``feed_top`` from
models of the board: the 25 MHz oscillator, six RGMII PHYs, the pipelined
SRAM and the host-side bridge. The reference model writes the input files of
one scenario (``refmodel gen``, described in the reference model document),
the testbench plays them against the card and captures every host ring slot
written, and ``refmodel compare`` then checks the captured lanes against the
expected ones. The testbench itself checks the link protocol, the ring
rules, the register path, the SRAM bus, the join frames and the 700 ns
latency of every live envelope.

All configuration reaches the card through the bridge's return link, as on
the board. The only exception is the sequence table set-up, which is loaded
into the SRAM model (section 4.5).

The same sources run in Verilator 5 (``--binary --timing``) and in Icarus 13
(``-g2012``). One Verilator build serves every scenario, and the scenario
is chosen at run time with ``+case``.

2. Files
========

The files of the testbench are listed in the following table. All are in
``tb/top``.

========================  ======================================================
File                      Contents
========================  ======================================================
``tb_top.sv``             pins, oscillator, board reset, scenario settings, probes,
                          four-state output check, end-of-run report
``tb_pkg.sv``             shared state, check counters, CRC-32 and CRC-16, entry
                          end times, latency statistics
``tb_phy.sv``             RGMII PHY model, one instance per line
``tb_sram.sv``            256K x 36 pipelined no-turnaround SRAM model
``tb_bridge.sv``          bridge: forward link, rings, return link, register
                          requests, link drops
``tb_player.sv``          script player
``tb_regmap.svh``         script actions mapped onto register addresses
``tb_probes.svh``         hierarchical probes into the design
``card_model.sv``         behavioural card with the pins of ``feed_top``, for the
                          testbench's own self-test (section 9)
``run_verilator.sh``      CI, release, coverage and self-test runs in Verilator
``run_icarus.sh``         four-state run in Icarus
``run_netlist.sh``        smoke test on the synthesized netlist (section 10)
``coverage_report.py``    line coverage of the RTL against its target (section 11)
========================  ======================================================

3. Running
==========

``tb/top/run_verilator.sh`` builds the reference model into
``build/tbtop/refmodel``, generates each scenario into
``build/tbtop/cases/NAME``, builds the testbench once, runs the scenarios in
parallel and compares each one. A scenario passes when the simulation ends
with ``TB RESULT PASS`` and exit status 0 and the compare passes. A
scenario that cannot be generated, a build error, a crash and a time-out are
failures. The script ends with ``N passed, M failed`` over the scenarios and
exits non-zero on any failure. Its arguments are listed in the following
table.

=====================  =========================================================
Argument               Effect
=====================  =========================================================
``NAME``               one scenario of ``tests/cases``
``ci``, ``short``      every scenario except ``long_run`` and ``long_full``
``release``            every scenario, the two full-length runs included
``--coverage``         line coverage build, report per RTL file (section 8)
``--card-model``       build against ``card_model`` instead of ``feed_top``
``--selftest``         card-model runs plus the planted faults of section 9
``--jobs N``           scenarios in parallel (default: processor count)
``--timeout S``        wall-clock limit per scenario (default 1,800 s)
``--plusargs "..."``   extra plusargs for every run
=====================  =========================================================

Each run writes ``sim.log``, ``capture.txt`` and ``compare.log`` into
``build/tbtop/runs/NAME``. The plusargs of the testbench are listed in the
following table.

=============================  ====================================================
Plusarg                        Effect
=============================  ====================================================
``+case=DIR``                  directory written by ``refmodel gen`` (required)
``+out=DIR``                   directory of ``capture.txt`` (default: ``+case``)
``+stop_ns=N``                 end the run at N ns instead of the scenario's end
``+table_regs``                owners and subscriptions of the set-up by register
``+drop_response=N``           discard the first answer to the Nth register request
``+corrupt_every=N``           flip one payload bit of every Nth frame received
``+ret_ppm=N``                 return clock offset in ppm (default 50)
``+phy_clock_runs``            keep a dead line's receive clock running
``+sram_trace``                log every SRAM command
``+latency_trace``             stage times of every live entry (section 6.1)
``+xcheck``                    check every output for X and Z (section 7)
``+xcheck_from_ns=N``          start of that check
``+xcheck_min_envelopes=N``    data envelopes that a four-state run must deliver
                               (default 16)
``+verbose``                   more progress lines
=============================  ====================================================

The run script passes ``+drop_response=4`` to every run, so every scenario
exercises a register retry and the execute-once rule. ``+corrupt_every``
makes the card retrain on a bridge request, but the model does not know of
these retrainings, so the compare's latency rule then fails around them.

The PLL model is built with ``EHXPLLL_LOCK_NS`` set to 5,000 in Verilator
and 2,000 in Icarus, so the link is up about 13 us after the board reset.

4. Board Models
===============

4.1 Clocks
----------

The clock sources are listed in the following table.

=================  =========  ===================================================
Clock              Frequency  Offset
=================  =========  ===================================================
``ref_clk``        25 MHz     none, so that card time follows testbench time
``phy_rxc[n]``     125 MHz    drift of the line from ``bench.txt``, plus a
                              200 us triangle of a quarter of it (20 ppm at most)
``ret_clk``        150 MHz    +50 ppm (``+ret_ppm``)
=================  =========  ===================================================

A line without drift runs exactly at 8 ns, because the generator leaves such
a line no slack between back-to-back frames.

4.2 RGMII PHY
-------------

Each PHY reads ``lineN.txt`` and starts every frame on the first edge of its
own clock at or after the record's time, one byte per cycle. The low nibble
and RX_DV are driven on the rising edge, the high nibble and RX_DV xor
RX_ER on the falling edge, and ``phy_rxc`` is the clock delayed by 2 ns, so
the card samples 2 ns into each 4 ns half-cycle (RGMII-ID). Between frames
RXD carries the in-band status: link up, 125 MHz, full duplex (0xD), or link
down (0x0). A link-down record drives the down status for 1 us and then stops
the clock low until the link-up record, which restarts it. The generator
writes a frame that starts as the link comes up ahead of the link-up record
of the same time, and the PHY takes them in the right order.

Before a frame is sent, its payload is decoded by the wire format with the
template table as reset, and the PHY records the end of the last byte of
every entry (the clock edge that ends that byte) in a table keyed by line,
packet number and entry index. The entries that fit in a group or message
running past its bounds are kept, because the decoder sends them before the
overrun is known. An entry whose last byte is past the UDP payload or after
the end of a frame cut short is recorded as cut short. The first record of
a key stands, so a repeated copy later on the same line does not move it,
unless it is a cut-short record. The line files of the reference model do
not mark where entries end, so this decode repeats the one of the model.

On the transmit side the PHY samples TXD and TX_CTL 2 ns after each TXC edge
and decodes every frame. It checks the FCS, that the frame is IPv4 IGMP, the
IPv4 header checksum, the IGMP checksum and, for a version 2 report, that
the destination MAC is the group's. Every join is logged. A line whose group
was configured must have sent a join by the end of the run, because the
player asks for one at once after each group write. TX_CTL outside a frame
and ``phy_reset_n`` low after the set-up are failures.
The sharing of ``mac_igmp`` by the six lines is checked in the ``mac_line``
unit testbench, which runs six ``mac_line`` instances and the sender, and
compares every frame of every line byte for byte with the job it was taken for.

``phy_mdio`` has a pull-up and no PHY answers on it.

4.3 SRAM
--------

The SRAM model is 256K x 36, pipelined and no-turnaround. A read sampled on
rising edge n drives its data after edge n+1 and is taken by the card at
edge n+2, and the write data of a command at edge n is sampled at edge n+2.
Burst advance (``adv_ld`` high) and ``cke_n`` are modelled, and ``oe_n``
gates the drivers. Times are taken at the FPGA pins, with both board flights
added to the SRAM's output times, as listed in the following table.

========================================  ========
Event at the FPGA pins, after sram_clk    ns
========================================  ========
Board flight, each way                    0.5
Read data driven (X), tKQLZ 1.0           2.0
Read data valid, tKQ 2.6                  3.6
Previous read data held, tKQX 1.0         2.0
Drivers released, tKQHZ 2.6               3.6
========================================  ========

The bus checks are listed in section 5. The table contents of the set-up
are loaded into the model before the run (section 4.5).

4.4 Bridge
----------

The bridge samples ``link_data`` and ``link_fwd_clk`` half a unit interval
(0.833 ns) after every edge of the forwarded clock. It collects four columns
into a candidate word, pair ``p`` giving word bits ``[4p+3:4p]`` with bit
``4p`` first, and finds the word phase and the frame position from three
successive training payload words. While aligned it takes one word every
four unit intervals and checks that the forwarded clock reads 1,0,1,0 across
the word. The frame in progress when the alignment is found is skipped,
because its header was missed.

Every frame's CRC-32 is checked. A sequenced frame (envelope, event,
register response) is accepted only with the expected frame number. One with
an older number is discarded during a replay and is a failure otherwise. A
newer number, a CRC error, an unknown type or an idle frame whose number is
not the expected one (outside a replay) makes the bridge stop accepting and
request retraining until training frames arrive. A training frame with the
restart flag (header bit 12) makes the bridge take its frame number as the
next expected number, reset every ring and lane count and write a lane reset
record for each lane. At power-up the first training frames set the
numbering with or without the flag, and no lane reset records are written.

The return link sends 96-bit messages (sync, body, CRC-16) as 24 nibbles on
both edges of the bridge's clock, with ``ret_clk`` a quarter period after
the data. Seventeen cyclic messages, the acknowledgement and one reader
position per lane, share the link with requests. Retrain requests and
register requests take at most 15 of any 32 messages, so each cyclic
message repeats within 32. Before the first training frame, and while
requesting retraining, the acknowledgement slot is left idle.

Register requests are sent one at a time with an 8-bit tag that advances
with each new request. A request unanswered after 4 us is sent again with
its tag. The answer must carry the request's tag, operation and address and
status 0. A late second answer to a tag must equal the first. Where the
configuration bus probe is defined (``tb_probes.svh``), every write to a
unit block (0x0100 and above) must appear on the bus exactly once between
its first sending and its answer.

Each lane has a host ring of the scenario's size. For an envelope frame the
bridge checks the kind, the lane byte, the channel and that the sequence
word equals its own lane count plus one, then writes the slot, sequence word
last. An event frame is checked (kind 2 to 4, lane byte 0xFF, sequence 0,
non-empty mask) and written as one event envelope into each lane of its mask,
with that lane's dropped count and next sequence word. Writing a slot whose
previous occupant is unread is a failure. Every slot written goes into
``capture.txt`` as a type 1 record with the time of the frame's last bit.

A reader per lane consumes slots, at once by default, at one slot per period
after a ``reader`` action, or not at all when stopped. It checks the
sequence word of each slot that it reads (rings up to 8,192 slots). A reader
that reports every N slots sends, in its cyclic message, the last multiple of
N that it has consumed, so the card sees no progress between two multiples.

When the answer to a ``LANE_RESET`` write is accepted, the bridge restarts
each lane named in it. The lane's ring, its count and its reader position
start again from zero, and a type 2 record is written for it. The interface
document asks software to reset only a lane with no frame queued or in
flight, so the scenarios reset a lane only while it has no host room.

A ``link drop`` action makes the bridge ignore the forward link and send
all-zero bits on the return pairs for its length. The card then sees no good
return message and retrains after its silence timeout. When the drop ends,
the bridge requests retraining.

4.5 Script player
-----------------

The player reads ``script.txt`` and performs every action at or after its
time, in file order, each one only after the previous one has been
answered. A ``sync`` reached after its time is a failure. After a soft
reset the player waits for the reset's length past the answer, because the
reset may have run up to a register round trip before it. The mapping of
the actions onto registers is listed in the following table. Addresses
count 32-bit registers.

======  ==================  ====================================================
Action  Name                Register writes
======  ==================  ====================================================
01      table fill          loaded into the SRAM model in the set-up; later:
                            0x0501, 0x0502 fill word, 0x0503 command 5
02      owner               0x0500 index, 0x0501 owner, 0x0503 command 3
03      subscribe           0x0500 index, 0x0503 command 1 or 2
04      group               0x0100+0x20n: +0 group, +1 ``{valid, port}``,
                            +2 entry, +7 join now
05      source              +5 source IP, +4 MAC bytes 0 and 1, +3 MAC bytes 2 to 5
06      steering            0x0600+0x10c index (left out when the index is the
                            next one), 0x0601+0x10c lane
07      ring size           0x0700+lane, log2 of the slots
08      quota               0x0710+lane
09      gap timeout         0x0201+0x20c, ns x 0.09375 (``decode_clk`` cycles)
0A      demotion run        0x0202+0x20c
0B      time set            0x000A testbench time + 900 ns, then 0x000B 0
0C      reset               0x0004 ``SOFT_RESET`` bit of the domain; lines and
                            ``decode_clk`` are cleared again after the length,
                            ``link_clk``, ``return_clk`` and ``sys_clk``
                            (bit 9) clear themselves
0D      probe               read of 0x0000, which must be 0x435A4648
0F      reader              bridge reader of the lane
10      link drop           bridge link drop
12      arbiter enables     0x0203+0x20c ``ENABLES``
13      lane reset          0x0720 with bit A set
14      retrain             0x0800 ``LINK_TRAIN_FRAMES`` A, then 0x0802
                            ``LINK_CONTROL`` 1
======  ==================  ====================================================

The blocks of ``regs``, ``mac_line``, ``ab_arbiter``, ``packer``, ``link_tx``,
``ring_manager`` and ``sram_ctrl`` follow their unit documents.

The set-up owners and subscriptions are loaded into the SRAM model with the
fill word, as the reference model allows, because two register messages per
instrument do not fit the 500 ns per set-up action that the scenarios
allow. ``+table_regs`` sends them through the registers instead. Timed
subscription changes always go through the registers. The model assumes
that instrument ``i`` is SRAM word ``i`` with the table word on
``sram_dq[35:0]`` as is.

Ten microseconds before the end of a run that is not cut short, the player
reads ``POOL_STATUS`` and then the accepted-frame counter of every line
(counter 8n for line n, regs unit document 5.2). A line cannot accept more
frames than reached its pins since the last ``sys_clk`` reset, so each
counter must stay at or below that number of frames. Frames that ended up to
2 us before the reset write count as reached, because the write executes
about 500 ns after it is sent and a count takes up to a microsecond to cross
into ``sys_clk``. ``sim.log`` gives both numbers per line. A run that ends
before the counters are read fails.

After a time set the testbench reads the card time through the probe of
``tb_probes.svh`` on a ``sys_clk`` edge and writes the difference to
testbench time as a type 3 record into ``capture.txt``, which the compare
applies to the receive times.

5. Checks
=========

The checks are counted per category and listed at the end of ``sim.log``.
A run fails on any failed check. The categories are listed in the following
table.

==========  ===================================================================
Category    Checks
==========  ===================================================================
link        CRC-32 of every frame, frame numbers, training payload, idle
            payload, restart flag only in training frames, forwarded clock
            pattern; a link error outside a link drop or a link or return
            reset is a failure
ring        kind, lane and channel of every envelope, sequence word equal to
            the bridge's count, no unread slot overwritten, event frame
            layout, sequence word of every slot read
latency     700 ns for every live data envelope (section 6)
register    tag, operation, address and status of every answer, repeated
            answers equal, execute-once (with the probe), no request left
            unanswered, accepted-frame counters at the end (section 4.5)
sram        no read in the cycle after a write, bus equal to the SRAM's
            value while it drives, no X on write data of enabled lanes, no X
            on controls, no verdict written into a full verdict FIFO (with
            the probe)
phy         join frames: FCS, IPv4 and IGMP checksums, destination MAC; a
            join from every configured line; TX_CTL idle between frames;
            ``phy_reset_n`` high during traffic
script      every sync reached in time, the script finished
xcheck      no X or Z on an output, traffic through the card (section 7)
run         files present and parsed, link up
==========  ===================================================================

A bus clash is found by value: while the SRAM drives, the bus must read its
value. In Icarus a second driver shows as X. In Verilator only the bits that
differ show, so the command check (a read right after a write) covers the
rest.

6. Latency
==========

For every data envelope without the reissue flag, the bridge takes the
line from the channel and flag bit 3, looks up the end of that entry's last
byte at the PHY pins, and checks that the frame's last bit at the link pins
follows within 700 ns. An entry whose frame ended before its last byte has
no such time, because its line died in the packet or its group or message
ran past the packet. Its envelope is counted as cut short and is not
checked. An envelope whose entry has no record at all fails.

The specification (section 10.2) exempts the envelopes of a backlogged lane
and those sent while the link retrains and replays and until the backlog
built up meanwhile has drained. The testbench applies these
rules to the card's own lane queues and link state, sampled on every
``link_clk`` edge. An envelope is exempt when one of the following holds.

- When its lane queue released it, the queue had held a node without a
  break since an edge at which the lane had no host room.
- When its lane queue released it, ``link_tx`` had left normal operation,
  and there had been no edge since then at which ``link_tx`` was in normal
  operation and every lane queue was either empty or backlogged.
- ``link_tx`` left normal operation between the release and the frame's
  arrival at the bridge, so the frame was lost or held by the replay.

A lane with an empty queue is therefore never backlogged, so an envelope
queued after its lane's queue emptied is checked, and a backlog in one lane
never exempts an envelope of another. The link rule waits for every lane
that is not backlogged to be empty at one edge, because until then live
envelopes queue behind the older ones that built up during the outage.

These states are read through the probes of ``tb_probes.svh``: the
``nonempty`` and ``slot`` flags of ``ring_manager``, its data dequeue, the
envelope frames that ``link_tx`` takes and ``link_up`` of ``link_tx``.
The pins cannot show them. An idle frame is sent whenever ``link_tx`` has
no finished frame at a frame boundary, for example just after a replay, so
it does not prove that the queues are empty, and the frames of a backlogged
lane interleave with those of other lanes. The flags of each release travel
with the envelope's payload to the bridge, which matches every accepted
envelope frame to its release. Releases whose frames never arrive, as in a
link restart, are passed over and counted, and an accepted envelope frame
without a release fails. The card model reports the same states through
``tb_pkg``. A netlist run has no such probes, so no envelope is exempt
there, and a run in which the link was disturbed after it came up or a
host ring filled fails.

Note that host room is taken from the card's own ``slot`` flags. A card
that reported no room for a lane with free slots would have that lane's
late envelopes exempted, and only the opposite error is caught, by the ring
check of section 5.

The run reports the number of envelopes checked, exempt under each rule
and cut short, the best, mean and worst latency and a histogram in 50 ns
bins. The compare checks latency again from the capture with the model's
own latest last byte and its own exemptions (reference model document,
section 7).

6.1 Latency trace
-----------------

With ``+latency_trace`` the testbench follows every entry through the card
and writes ``latency_trace.txt`` next to ``capture.txt``. It reads the
streams between the units through ``TB_TRACE_CORE`` in ``tb_probes.svh``
and keeps its times in associative arrays, so the trace is available on the
RTL in Verilator only. A card-model, netlist or Icarus build fails the run
when the plusarg is given. Without the plusarg nothing is
sampled and the run is unchanged.

An entry is known by its channel, line, packet number and index. On the
line and context streams the testbench walks the messages of the payload as
the beats are taken, in the same way as the PHY model, and marks the beat
that carries each entry's last byte. The other stages carry the packet and
index in the item, the envelope or the frame. A pool word is matched to its
descriptor by its address. The stages are listed in the following table, in
the order an entry passes them.

============ ======== ==========================================================
Stage        Clock    Time taken
============ ======== ==========================================================
``mac``      decode   beat with the last byte taken from ``mac_line``
``arbiter``  decode   that beat taken by the decoder from its context
``key``      decode   key item of the entry (lookup issued)
``item``     decode   entry item leaves the decoder
``verdict``  decode   entry passed on the checked stream
``packer``   decode   envelope taken by ``envelope_buffer``
``write``    decode   envelope selected into the write pipeline
``desc``     link     descriptor taken by ``ring_manager``
``offer``    link     first cycle of ``frm_valid`` with the envelope
``sent``     link     frame taken by ``link_tx``
``pin``      pins     last bit at the link pins, as the bridge times it
============ ======== ==========================================================

Each live data envelope gives one ``entry`` line: the pin time, lane,
channel, line, packet, index and PHY time, then for every stage the time
spent since the previous stage, and the total. The key is shown against
the PHY time instead, because it leaves before the entry's last byte, and
the item can be negative for the same reason. Every frame taken by
``link_tx`` gives one ``frame`` line with its offer and take times, type,
lane, channel, line, packet, index, kind and event mask, and register
responses are listed as well, so the frames that held a late envelope can be
read back. Envelopes exempt under the link rule are left out. At the end of the run ``sim.log`` gives the mean and worst time of
each stage over all traced envelopes and the mean over those above 700 ns.

7. Four-State Run
=================

``tb/top/run_icarus.sh`` builds the RTL, the primitive models and the
testbench in Icarus and runs one scenario with ``+xcheck``. From 1.5 us
after the PLLs lock, every output of ``feed_top`` is sampled every
nanosecond and must be 0 or 1. ``phy_mdio`` may float (it has a pull-up)
and ``sram_dq`` may float, but neither may be X while the SRAM model is
silent. The rest of the testbench's checks run as well. The run ends with
``1 passed, 0 failed`` or ``0 passed, 1 failed``.

``make test-xcheck`` runs ``xcheck_short`` to its end (``--full``), so the
lanes are also compared with the model. Its set-up has four instruments per
channel and is complete at 57 us in Icarus and 64 us in Verilator, whose PLL
model locks later. Three packets per channel follow from 71 us, so the SRAM
pins and the link are checked under traffic within a 100 us run. The script prints the bridge's count of data and event envelopes
and the SRAM model's count of reads and writes. ``--min-envelopes N`` fails
a run that wrote fewer than N data envelopes, and CI asks for one, so a
run that ends before the traffic cannot pass. The options are listed in the
following table.

=====================  ===================================================``TB_XCHECK_INTERNAL`` includes ``tb_xcheck_internal.svh``, in which the
design can list internal valid and ready signals as
``xcheck_signal("name", unknown(path));``.

7.1 Link unit testbench
-----------------------

``make test-link-icarus`` runs the link unit testbench
(``tb/units/link/tb_link.sv``) in Icarus with the same tests as
``make test-link``. On every ``link_clk`` edge after reset each output of
``link_tx`` and ``link_rx`` must be 0 or 1, and a data output must be known
while its valid is high. The same check runs on ``stat_return`` at
``return_clk``. Verilator cannot fail it.

The two simulators order a clock edge differently. Verilator 5 applies a
write that the testbench makes on an edge, blocking or not, before the
always blocks of that edge run. Icarus, as the standard allows, can run
them before or after a blocking write, and runs them before a nonblocking
one takes effect. The testbench therefore drives every input that changes
on an edge with a nonblocking assignment or on the falling edge, so the
design and the monitors always see the same value. Stimulus can still land
one cycle later in Icarus than in Verilator, and no check depends on that
cycle.

The results on the shared build machine are listed in the following table.
The Verilator build used two jobs. Two Icarus runs took 4 min 57 s and
7 min 48 s, depending on the load of the machine.

=========================  ======  ===========  ====================
Run                        Build   Simulation   Result
=========================  ======  ===========  ====================
``make test-link``         15 s    2 s          165 passed, 0 failed
``make test-link-icarus``  1 s     5 to 8 min   146 passed, 0 failed
=========================  ======  ===========  ====================

The response rule tests (a frame offered with a response, frames offered
back to back for ``RESPONSE_WAIT`` cycles, no frame offered) gave 162
passed, 3 failed on the ``link_tx`` that took a response ahead of any frame.
The Icarus figure is from before those tests were added, and they were not
run in Icarus. Verilator counts one more check, because with
its ordering the ``stat_return`` check already runs on the edge that
releases ``return_rst``, before the first test starts. The wrap test at 2^16 sends
66,000 frames and takes most of the Icarus time, so the Icarus run is kept
out of CI. Its time-out is 1,200 s (``BACK_ICARUS_TIMEOUT``).

8. Line Coverage
================

``tb/top/run_verilator.sh --coverage release`` builds with
``--coverage-line``, runs every scenario, merges the ``coverage.dat`` files
with ``verilator_coverage --write-info`` and writes the covered fraction of
each file under ``rtl/`` to ``build/tbtop/coverage.txt``.

9. Self-Test
============

``card_model.sv`` has the pins of ``feed_top``. It trains and runs the
link, answers return messages, executes register requests once per tag,
sends a join after each join request and exercises the SRAM every 50 us in
addresses no scenario uses. It replays the expected lanes of the scenario
from ``expect.txt`` as the card would: each envelope after its decision
and last byte plus 300 ns, with lane order kept, optional envelopes left
out, reissues at most one per 250 ns, a backlogged lane last and events
grouped into one frame for every lane whose head they are. Each event drop
record adds one to the dropped count of its lane's first frame after the
record's time, and a ``LINK_CONTROL`` write starts a retraining of
``LINK_TRAIN_FRAMES`` frames. A live data
envelope may pass up to 255 queued reissues of other instruments in its
lane, as the card may check them anywhere in their window. The card model
still sends live envelopes of ``lat_fail_run``, ``lat_fail_run_sets`` and
``lat_fail_together`` up to 40 us late, and those three scenarios fail their
latency check against it. The cause in the card model has not been traced.

``run_verilator.sh --selftest ci`` runs every short scenario against the
card model, and then one run per planted fault. A planted run passes only
if its own check fails. ``+card_late=N`` holds the Nth envelope for 1 us,
and ``+card_late_lane=L`` with ``+card_late_at=NS`` holds the first live
data envelope of lane L due after NS. The planted faults are listed in the
following table.

============================================  ============  ===============================
Plusarg                                       Scenario      Check that must fail
============================================  ============  ===============================
``+card_bad_seq=40``                          gap_single    ring (sequence word)
``+card_late=60``                             gap_single    latency
``+card_bad_crc=100``                         gap_single    link (CRC error)
``+card_gap=120``                             gap_single    link (frame number gap)
``+card_skip=50``                             gap_single    compare (missing envelope)
``+card_overwrite``                           full_lane     ring (unread slot overwritten)
``+card_late_lane=4 +card_late_at=280000``    full_lane     latency (lane 5 backlogged)
``+card_late_lane=5 +card_late_at=400000``    full_lane     latency (lane 5 emptied)
``+card_late_lane=3 +card_late_at=340000``    link_drop     latency (link backlog drained)
``+card_dup_exec``                            gap_single    register (executed twice)
``+card_bad_igmp``                            gap_single    phy (join FCS)
``+card_sram_clash``                          gap_single    sram (read after write)
============================================  ============  ===============================

``run_icarus.sh --card-model --plusargs +card_x_output`` drives ``phy_mdc``
to X and must fail the four-state check.

10. Netlist Smoke Test
======================

10.1 Operation
--------------

``tb/top/run_netlist.sh JSON`` runs the ``gap_single`` scenario against
the synthesized netlist, normally ``build/synth/feed_top.json`` from
``make synth``. ``make netlist-smoke`` runs it on that file in
``build/netlist`` with ``TB_JOBS`` build jobs (default: processor count).
The netlist is written as Verilog (``read_json``, ``write_verilog
-noattr``) into ``build/netlist/feed_top_netlist.v`` after two changes
that leave the logic as it is.

Two nets get names for the testbench probes: ``netlist_sys_clk`` on
``core.sys_clk`` and ``netlist_card_time_ns`` on the flops that load
``core.timebase.time_next[31:0]`` on that clock. The flops are found by
their connections, because synthesis can leave the name
``core.timebase.time_ns`` on a net without a driver. A bit with no such
flop, or with more than one, fails the run.

The ``TRELLIS_IO`` pads are mapped back to the ``IB``, ``OB`` and ``BB``
cells that synthesis made them from, one map per direction, and
``opt_clean`` then joins every pad to its port. Verilator cannot build the
``TRELLIS_IO`` model of Yosys, because it drives input pads with z and
compares its T pin with z. A single map with an inout pin is not enough,
because ``write_verilog`` then joins output pads to their ports with an
assign in the wrong direction, and the card drives no output.

The same pass writes ``build/netlist/netlist_cells.txt``, which lists every
cell type outside the Yosys library with the count of each distinct
parameter setting, the ``INITVAL`` rows summed up as zero or set. The run
prints this list, and it decides which models of ``tb/prims`` are built. A
type without a model file fails the run before the build.

The cell models are listed in the following table. The Yosys files are read
where Yosys installs them (``yosys-config --datdir``), with ``NO_INCLUDES``
defined so that their techmap wrappers stay out. The ``$scopeinfo`` cells
hold no logic and are not written out.

======================================  ========================================
Cells                                   Model
======================================  ========================================
``LUT4``, ``TRELLIS_FF``,               ``lattice/common_sim.vh`` of Yosys
``TRELLIS_DPR16X4``
``CCU2C``                               ``lattice/ccu2c_sim.vh`` of Yosys
``DP16KD``                              ``tb/prims``, because the Yosys model is
                                        a blackbox
``IB``, ``OB``, ``BB``                  ``tb/prims``, in place of ``TRELLIS_IO``
``EHXPLLL``, ``DCCA``, ``ECLKSYNCB``,   ``tb/prims``, because Yosys has
``ECLKBRIDGECS``, ``CLKDIVF``,          blackboxes only
``DELAYG``, ``IDDRX1F``, ``ODDRX1F``,
``ODDRX2F``
======================================  ========================================

The testbench is built with ``TB_NETLIST`` defined, which points the card
time probe of ``tb_probes.svh`` at the renamed nets. No name of the
configuration bus valid survives synthesis, so the execute-once check is
left out of the netlist run. The RTL runs do not define ``TB_NETLIST``.

Beside the netlist build, the script runs the same scenario on the RTL
with ``run_verilator.sh`` in ``build/netlist/rtl``. Both runs get
``+drop_response=4``. The netlist run passes when it ends with
``TB RESULT PASS``, exit status 0 and a passing compare. Where the RTL
itself fails the scenario, the netlist run passes only if it gives exactly
the RTL's result: the same generated inputs, an identical ``capture.txt``
and ``compare.log``, and the same check counts, of which the register
checks are compared by their failed count alone because of the missing
probe. The netlist must therefore come from the same checkout as the RTL.
A netlist that fails where the RTL passes, a missing input, tool or model,
an unsupported cell setting, a build error and a time-out are failures.
The script ends with ``1 passed, 0 failed`` or ``0 passed, 1 failed`` and
exits non-zero on a failure. Its arguments are listed in the following
table.

=======================  =======================================================
Argument                 Effect
=======================  =======================================================
``JSON``                 netlist written by ``synth_ecp5 -json`` (required)
``--case NAME``          scenario of ``tests/cases`` (default ``gap_single``)
``--jobs N``             build jobs of each build (default: processor count)
``--timeout S``          wall-clock limit of each run (default 3,600 s)
``NETLIST_BUILD``        build folder (default ``build/netlist``)
``NETLIST_PRIMS``        folder of primitive models (default ``tb/prims``)
=======================  =======================================================

10.2 Block RAM Model
--------------------

``tb/prims/DP16KD.v`` follows the behaviour of the sysMEM block RAM given in
the ECP5 and ECP5-5G Memory Usage Guide (the sections on true and pseudo
dual-port block RAM), and the block RAM description that Yosys maps to. Each parameter
and the values that the model accepts are listed in the following table.
Any other value stops the simulation at time zero with ``$fatal``, and a
parameter that the model does not declare (for example ``WEAMUX``) fails
the Verilator build.

=========================  ====================================================
Parameter                  Values modelled
=========================  ====================================================
``DATA_WIDTH_A``, ``_B``   1, 2, 4, 9, 18 on either port, 36 on port B only
                           with 36 on port A (pseudo dual-port)
``REGMODE_A``, ``_B``      ``NOREG``, ``OUTREG``
``RESETMODE``              ``SYNC``, ``ASYNC``
``ASYNC_RESET_RELEASE``    ``SYNC``, ``ASYNC``, and ``ASYNC`` with an
                           asynchronous reset
``CSDECODE_A``, ``_B``     ``0b000`` to ``0b111``
``WRITEMODE_A``, ``_B``    ``NORMAL``, ``WRITETHROUGH``, ``READBEFOREWRITE``
``CLKAMUX``, ``CLKBMUX``   ``CLKA`` or ``CLKB``, ``INV``
``GSR``                    any, without effect
``INITVAL_00`` to ``_3F``  any
=========================  ====================================================

The array holds 2,048 nine-bit bytes and starts at the ``INITVAL`` contents,
which are zero unless given. An x18 word is the byte pair at address bits
[13:4], low byte first, with the byte enables on bits [1:0]. An x36 word is
four bytes at bits [13:5], written from ``{DIB, DIA}`` with the byte enables
on ``ADA[3:0]`` and read onto ``{DOB, DOA}``. Widths 1, 2 and 4 use the
eight data bits of each byte. A port writes when CE is high and its chip
select matches. ``NORMAL`` leaves the read latch as it was during a write,
``WRITETHROUGH`` loads the written word and ``READBEFOREWRITE`` the old
word. A synchronous reset clears the read latch and output register
whether or not CE is high, and that port does not write in the same
cycle. An asynchronous reset clears them at once and leaves writes alone.
With ``OUTREG`` the latch is copied into the output register while OCE is
high. The latches and registers start at zero, as after configuration,
because the design has no GSR cell.

The distinct ``DP16KD`` settings of the netlist of commit ``00b9ded`` are
listed in the following table, all of them modelled. Every inferred block
has all-zero ``INITVAL`` rows, ``CLKAMUX`` of ``CLKA`` and ``CLKBMUX`` of
``CLKB``. Every block has chip select ``0b000`` and ``GSR`` disabled.

=========  ======  ===============  ========  ========  =====  ==========
Width      Reset   Write mode       Port A    Port B    Count  Source
=========  ======  ===============  ========  ========  =====  ==========
9          SYNC    NORMAL           NOREG     OUTREG    84     ebr_outreg
18         SYNC    NORMAL           NOREG     OUTREG    2      ebr_outreg
1          ASYNC   READBEFOREWRITE  NOREG     NOREG     12     inferred
9          ASYNC   READBEFOREWRITE  NOREG     NOREG     12     inferred
18         ASYNC   READBEFOREWRITE  NOREG     NOREG     2      inferred
36 (PDP)   ASYNC   not given        NOREG     NOREG     24     inferred
=========  ======  ===============  ========  ========  =====  ==========

The model is also built into the RTL runs through ``ebr_outreg``. Its
contents now start at zero there as well, so the four-state run of section 7
sees zero in a block RAM that was never written, as the silicon does after
configuration, where the former model gave X. ``make test-xcheck`` still
passes on commit ``00b9ded`` (1 passed, 0 failed, no X or Z in 402,865
output samples).

10.3 Runs
---------

The netlist was synthesized with ``make synth`` from the RTL of commit
``b9bba79``, which is unchanged in ``00b9ded`` (49,839 ``LUT4``, 136
``DP16KD``). The runs on that netlist are listed in the following table.
Each ran with ``--jobs 1``, so the RTL reference and the netlist build ran
side by side on one process each.

=====================================================  ===========================
Run                                                    Result
=====================================================  ===========================
``run_netlist.sh`` on ``build/synth/feed_top.json``    1 passed, 0 failed, by the
                                                       second criterion (build
                                                       780 s, run 259 s)
The same with ``REGMODE_B`` of                         0 passed, 1 failed, the
``core.lines[0].mac.crossing.mem.0.0`` set to          compare passes 0 of 16
``OUTREG`` (planted)                                   lanes and 514 capture lines
                                                       differ from the RTL's 492
``run_netlist.sh`` with no netlist, a missing          0 passed, 1 failed, each
netlist and an unknown scenario
``NETLIST_PRIMS`` without ``DELAYG.v``                 0 passed, 1 failed, before
                                                       the build
``DP16KD`` alone in Icarus with width 3, write mode    ``$fatal`` at time zero,
``BOGUS``, chip select ``0b0x1``, an asynchronous      each
reset with synchronous release, and width 36 on
port B beside 18 on port A
``DP16KD`` alone in Verilator with ``WEAMUX``          build error
                                                       ``PINNOTFOUND``
=====================================================  ===========================

The RTL fails ``gap_single`` on two live envelopes (worst 785.6 ns against
700 ns), and its compare passes 14 of 16 lanes. The netlist gives an
identical capture of 492 lines, an identical compare report and the same
check counts except the register passes (365 against 544, because the
execute-once check is left out), so the second criterion decided. The
Verilator build of the netlist took 729 s, of which 380 s went to
conversion and 279 s to compiling the C++ at ``-O0``.

11. Coverage Report
===================

``make coverage`` removes ``build/tbtop-coverage/runs``, runs
``run_verilator.sh --coverage ci`` there and then ``coverage_report.py``
on the ``coverage.dat`` of every short scenario by name. The scenarios'
own verdicts belong to ``make test-top``, so the first step may fail
without stopping the target. The report then fails on any scenario that
left no data, such as one that crashed or timed out, or whose build
failed. ``run_verilator.sh --coverage`` also calls the report on its own
runs and writes the table to ``coverage.txt`` (section 8).

``tb/top/coverage_report.py`` merges the ``coverage.dat`` files with
``verilator_coverage --write-info`` and lists, for every file under
``rtl/``, the lines that carry a coverage point and those hit, then the
total against the target. The target is 90% of the RTL's lines. A line
counts as hit when any point on it was hit. Verilator places line points in
procedural code only, so a file of instances and assigns has none, and the
report names such files on one line. A file with procedural code and no
points was not built, and fails the report. The report also fails when the
total is under the target, when a data file is missing, when
``verilator_coverage`` is missing or fails, and when a line of its output
is not understood. It ends with ``1 passed, 0 failed`` or ``0 passed,
1 failed``.

``make coverage BUILD=build TB_JOBS=2`` on commit ``00b9ded`` took 12
minutes and ended with 92.8% of 4,472 lines (4,151 hit), target met. All 31
short scenarios failed their own checks, 29 on latency alone and
``reset_sys`` and ``reset_return`` on latency and script, so the figures
show which lines ran, not which were checked. The files under the 90%
target are listed in the following table. Every other file with line
points is at 91.5% or above.

=========================  ======  ======  ======
File                       Lines   Hit     Cover
=========================  ======  ======  ======
``common/secded72.vh``     41      12      29.3%
``regs/regs.v``            215     163     75.8%
``io/link_tx_io.v``        14      11      78.6%
``link/link_tx.v``         410     328     80.0%
``arbiter/ab_queue.v``     16      13      81.2%
``link/link_rx.v``         130     106     81.5%
total of ``rtl/``          4,472   4,151   92.8%
=========================  ======  ======  ======

The report was seen to fail on each bad input in the following table, run
on the data of that coverage run.

=====================================================  ===========================
Input                                                  Result
=====================================================  ===========================
the merged data as measured                            1 passed, 0 failed, 92.8%
``--target 95``                                        0 passed, 1 failed
one named scenario without ``coverage.dat``            0 passed, 1 failed
the records of ``packer.v`` removed                    0 passed, 1 failed, not
                                                       built
an unknown record appended                             0 passed, 1 failed
a data file of text                                    0 passed, 1 failed, no
                                                       line under ``rtl/``
no merged file                                         0 passed, 1 failed
``verilator_coverage`` not on the path                 0 passed, 1 failed
=====================================================  ===========================

12. Status
==========

The runs against ``card_model`` are listed in the following table.

===========================================================  ======================
Run                                                          Result
===========================================================  ======================
``run_verilator.sh --selftest ci`` (63 scenarios and the 12  72 passed, 3 failed
planted faults of section 9)
``run_verilator.sh --card-model long_run`` (12 ms,           1 passed, 0 failed
78 s wall clock)
``run_icarus.sh --card-model --full gap_single`` (420 us,    1 passed, 0 failed
four-state check on, lanes compared)
``run_icarus.sh --card-model --plusargs +card_x_output``     0 passed, 1 failed, as
                                                             planted
``run_verilator.sh --card-model --coverage gap_single``      coverage report of the
with ``COVERAGE_PREFIX=tb/top/``                             testbench files
===========================================================  ======================

The three self-test failures are ``lat_fail_run``, ``lat_fail_run_sets``
and ``lat_fail_together`` (section 9). Every planted fault is caught.

The ``long_run`` report of the card model shows the form of the release
figures, as in the following lines from ``sim.log``. They are the card
model's, not the design's.

::

  bridge: 8.798 M data envelopes/s over 9631.7 us, 4.50 Gb/s of envelope bytes
  bridge: link utilisation 52.8% (84760 sequenced of 160496 frames)
  latency: best 274.6 ns, mean 407.5 ns, worst 654.2 ns (limit 700 ns)

The first run of ``run_verilator.sh ci`` against ``feed_top`` ended with
0 passed, 24 failed, on the register map, the SRAM bus turnaround, the
subscription command layout and the receive window. Each was fixed at its
cause. On commit ``a4e0976`` the 31 short scenarios match the reference
model in every field and order, and 21 of them pass every check. The other
10 fail only their latency check, for the reasons that the README lists
under K7. The ``latency_trace`` run of section 6.1 found the largest cause
before that commit: a channel reset event held the ring manager's
descriptor path while it was placed in its sixteen lanes.

The netlist smoke test and the coverage report are described with their
runs in sections 10 and 11. On the netlist of commit ``2f652f5`` the smoke
test gave the RTL's capture, compare and check counts on ``gap_single``.

13. Pool Unit Testbench
=======================

``tb/units/pool/tb_pool.sv`` runs ``envelope_buffer`` and ``ring_manager``
together against a scoreboard of every lane (``make test-pool``). Six of its
tests write ``LANE_RESET`` for a lane that has no free host slot and holds
events ahead of any data: one channel reset event, two events with a gap or
back to back, or three events in a row. They check that every event held in
the lane counts as sent there and reaches its other lanes, that the event
word is freed with its last lane and not before, that no event is counted
as a discarded data word, and that the lane restarts with sequence word 1,
dropped count 0 and as many free slots as its ring size. A seventh test
sends the three events and releases the stopped lanes instead, to check the
order of events and data in every lane.

The results on the committed ``ring_manager`` and on scratch copies outside
the repository, each with one part of the lane reset removed, are listed in
the following table.

=============================================  ========================
``ring_manager.v``                             ``make test-pool``
=============================================  ========================
``fa33bb5``                                    16,681 passed, 0 failed
held events not counted by the reset           16,632 passed, 66 failed
dropped count not cleared by the reset         16,677 passed, 4 failed
free slots not restored by the reset           16,628 passed, 52 failed
lane not emptied by the reset                  16,596 passed, 70 failed
=============================================  ========================

Two further tests cover the event rules. ``event beside a resumed backlog``
sends an event to lanes 0 and 1 while lane 0 is backlogged with ten data
words, at 24 offsets from the reader position that returns its room, and
checks that lane 0 sends the event after its data and loses nothing.
``drops beside an offered event frame`` keeps an event frame offered to a
stalled link after it took lane 3's last slot, sends 40 envelopes to the
lane, and checks that the descriptors behind its 8 drops are taken and that
the frame carries the 8 drops when it is taken. Their results on the
committed ``ring_manager`` and on two earlier files of it are listed in the
following table.

=============================================  =========================================
``ring_manager.v``                             ``make test-pool``
=============================================  =========================================
as committed                                   17,539 passed, 0 failed
``ab9eaf4``, first test only                   17,437 passed, 36 failed (offsets 3 to 5)
before ``fa33bb5``, both tests                 17,496 passed, 27 failed (offsets 4 and 5,
                                               and 3 in the second test)
=============================================  =========================================

Four tests cover the frame timing of the ring manager datasheet (sections
5, 6.4 and 6.6). ``sustained load`` feeds 600 envelopes from the three
ports, one envelope in eight decode clocks on each port (the decoders' rate
for 32-byte entries), into sixteen or three lanes. The link is always ready,
or takes frames as ``link_tx`` does (intake as in the link datasheet 4.1, one
frame sent at phase 0 of every nine-clock link frame once its header has been
the queue head for a clock). A frame whose successor was queued six clocks
before its offer must be followed 7 clocks after its take, or 8 when the take
came in the first two clocks of the offer. Successors in the lane of the
frame before and successors whose lane had a data descriptor in hand from 12
clocks before the offer are left out and counted. With the ``link_tx``-like
consumer no link frame may go out idle while an envelope queued 21 clocks
earlier waits. ``oldest head keeps its turn with a descriptor in hand`` queues
a head in lane 6 and a younger one in lane 1, and takes a further descriptor
for lane 6 at 32 offsets. The three frames must leave in age order, and at
least one offset must put the descriptor before the commit of lane 6.
``frame start ahead of its read`` checks that the frame behind an offered
data frame returns its reissue token, takes its lane's last slot and reads
its lane's dropped count before the offered frame is taken, and that a drop
after that start goes with the lane's next frame. ``event frame holds the next
commit`` checks that no token is returned while an event frame is offered and
that the next frame follows the event's take by 9 clocks and a data frame's
late take by 7. A monitor in every test checks that an offered frame keeps its
kind, lane and payload until its take, apart from an event frame's dropped
counts. ``data judged after the event takes the last slot`` counts the
descriptors that must be judged without room from the clock in which the
event frame starts (the lane's no-slot flag rises a clock later) rather than
from its read.

The results on the committed ``ring_manager``, on that of ``d65a483`` and on
scratch copies outside the repository with one rule broken are listed in the
following table. The failures on the committed file are the known misses K58
and K59.

===================================================== ========================= ==========================================
``ring_manager.v``                                    ``make test-pool``        Failing tests
===================================================== ========================= ==========================================
as committed (``a5f580f``)                            20,190 passed, 7 failed   sustained load, always ready, 16 and 3
                                                                                lanes (K58); ``link_tx``-like consumer,
                                                                                3 lanes, 11 idle link frames (K59)
``d65a483``                                           20,175 passed, 35 failed  all four sustained loads (every timed
                                                                                frame 9 to 12 clocks after its take, 2
                                                                                and 1 idle link frames), age order at 7
                                                                                of 32 offsets, frame start, event hold
                                                                                (the data frame's 7 clocks)
limit of a lane without room not applied              20,235 passed, 12 failed  event last slot (27 of 27 accepted),
                                                                                stopped lanes, drops beside an event
sequence word not held from the capture               20,190 passed, 189 failed offered frame changed before its take
                                                                                (91 times, in 7 tests and the event
                                                                                placement sweeps)
next frame committed while an event frame is offered  20,028 passed, 36,814     event hold (token returned during the
                                                      failed                    offer, next frame 7 clocks after the
                                                                                take), event placement sweeps
===================================================== ========================= ==========================================

Two tests cover the event rule beyond 16 held events (ring manager
datasheet 6.3). Both start with lane 8 stopped behind its two slots and
holding 16 retracts. ``events beyond 16 held, backlogged lane at credit 1``
backlogs lane 5 with three data words, keeps it from being served with 450
envelopes for lanes 0 to 4, gives it a credit of 1 and sends it a retract
every microsecond, 20 in all. Lane 5 must take none of them and must report
all 20 in its dropped count. The events held must never exceed 16, must be
the 16 of lane 8 once lane 5 has sent its head, and a retract sent to the
running lane 2 after the load must be taken and sent. ``credit edge for an
event beyond 16 held`` sends an event to lane 2 with a credit of exactly its
data words not yet started plus its events plus two, and one to lane 3 with
one less. This is done once with both lanes empty (credits 2 and 1) and once
with the link stalled and 14 and 15 words queued at a credit of 16. Lane 2
must send the event and lane 3 must drop and count it. The results on the
committed ``ring_manager``, on the file before the rule (``767d456``) and on
a scratch copy that requires the credit to exceed the sum are listed in the
following table. The other failures are the known misses K58 and K59.

=================================== ========================= ==========================================
``ring_manager.v``                  ``make test-pool``        Failing checks of the two tests
=================================== ========================= ==========================================
as committed (``b68714b``)          20,851 passed, 5 failed   none
``767d456``                         20,840 passed, 16 failed  10: events held peak at 32 and stay at 32,
                                                              lane 5 takes 16 of 20 retracts and
                                                              reports 4, lane 2's retract is dropped,
                                                              lane 3 takes both events
credit must exceed the sum          20,849 passed, 7 failed   2: lane 2 takes neither event
=================================== ========================= ==========================================

Four tests cover the frame rate of a single lane (ring manager datasheet 5,
specification 10.1). ``one lane sends a frame every nine clocks`` offers
2,100 envelopes to lane 0 from one port, one every 9 link clocks or one
every 8, with an always-ready link or the ``link_tx``-like consumer. The
lane's reader position arrives every 768 clocks, as the return link repeats
it. A frame whose successor was offered to the write side 24 clocks or more
before its own offer must be followed at exactly V + 9 or T + 7, whichever
is later (offer V, take T), or one clock later when a reader position of
the lane came in between. Frames of an empty lane follow their envelopes
and are not timed. The descriptors must be taken as often as the envelopes
are offered. At one envelope in 8 clocks the lane must offer one frame
every 9 clocks on average (8.95 to 9.05) and queue the rest with the
``link_tx``-like consumer, and follow its load with the always-ready link,
whose takes let the idle path offer a frame 8 clocks after a take. At one in
9 clocks it may hold at most five envelopes between their offer and their
take, which allows about 32 clocks for the write side, the crossing, the
ring manager's normal path and a ``link_tx`` take. The results are listed
in the following table. On ``15fd864`` the other failures are the
sustained-load checks that the same mend cleared.

=================================== ========================= ==========================================
``ring_manager.v``                  ``make test-pool``        Failing checks of the four tests
=================================== ========================= ==========================================
``15fd864``                         29,271 passed, 33 failed  28: every test, frames 11.00 clocks apart,
                                                              descriptors taken every 10.996 clocks, up
                                                              to 384 envelopes held at one per 9 clocks
``f0eecf4``                         29,045 passed, 2 failed   2: one envelope every 8 clocks with an
                                                              always-ready link, frames 8.000 clocks
                                                              apart and none queued, before the check
                                                              followed the idle path of datasheet 5
as committed (``4aaf15f``)          29,046 passed, 0 failed   none
=================================== ========================= ==========================================

``backlog drains beside a live head`` gives lane 5 back 24 slots while it
holds 24 words without host room, and queues one envelope for another lane
at 48 offsets from that reader position, with an always-ready and a
``link_tx``-like consumer. A backlogged lane is served only when no other
lane has an eligible data head (specification 8.6). Commits are not seen at
the ports, so the testbench reads them by hierarchical reference into
``u_ring``. It takes the commit (``decide_data``, or ``decide_fast`` on the
idle path) and the committed lane, and in the clock before a commit it
takes the data proposal of a backlogged lane (``propose_data`` with the
winner's ``backlog`` bit) and the lane flags of the liveness rule
(``slot``, ``backlog``, ``head_is_data``, ``data_busy``, ``head_wait_bus``
and ``pending_lanes``). The data descriptor take is read at the ports. The
test fails on any of the following:

- a backlogged lane's proposal committed although, in its proposal clock, a
  lane was live, a data descriptor was taken, or one was being handled for
  a lane without backlog (ring manager datasheet 6.4),
- a lane 5 commit after the take clock of the live descriptor and before
  the commit of the live frame, with the take clock taken from the
  testbench's own descriptor log,
- a lane 5 frame ahead of the live frame whose previous frame was offered
  in or after the take clock, because a commit comes at least two clocks
  after that offer (ring manager datasheet 5).

At least one live take must fall in each clock from the one before a lane 5
offer to two after it, and in each mode at least one backlogged proposal
must be made in a take clock while no lane is live, so that the take term
of the withdraw decides a commit. The results on the committed
``ring_manager`` and on a scratch copy outside the repository whose
withdraw lacks the data descriptor take term (``data_take`` removed from
``live_now``) are listed in the following table. The other failures are the
known misses K62 and K63.

=================================== ========================= ==========================================
``ring_manager.v``                  ``make test-pool``        Failing checks of the two tests
=================================== ========================= ==========================================
as committed (``96b1fe3``)          32,462 passed, 68 failed  none
without the take term               32,461 passed, 86 failed  18: a lane 5 commit in the clock after the
                                                              take at 4 of 48 offsets in each mode, 8 by
                                                              the withdraw rule, 8 by the live window and
                                                              2 summaries, while the offer check passes
                                                              every offset
=================================== ========================= ==========================================

14. Scenarios of the Architecture Changes
=========================================

The scenarios in the following table hold the failing cases that design
reviews found in the arbiter roles, the checker's undo log and write filter,
the ring manager's event queues and room credits, and the line filter. Each
expects what the requirements ask of a correct card: no loss, no duplicate,
and every live envelope within 700 ns except the exemptions of
specification 10.2. Each was seen to fail on the RTL before its fix, except
``bucket_restores``, ``lane_reset_events``, ``credit_recheck``,
``lat_restore_behind`` and ``s3_failed_ends``, which passed when written,
and ``lat_fail_rotation``, which failed its latency check on the RTL of
both ``79e891b`` and ``e1e0198`` and passes with the merge table. ``fcs_run_long`` and
``lat_fail_rotation_lines`` hold the cases that the reissue credits,
parked reissues and the checker's merge table repair, and both fail on the
RTL of ``357e580``. The results of the last CI run are in the README.

=========================== ==============================================================
Scenario                    Case
=========================== ==============================================================
``repeat_before_standby``   A's first copy fails and the packet is repeated on line A
                            while B's standby copy is still being written. The repeat is
                            kept as a second standby copy and dropped when B's copy ends
                            good, so every entry arrives once.
``repeat_standby_bad``      As above, but B's copy fails as well and A loses the next two
                            packets. The kept repeat is reissued, so packet 5 arrives once
                            and no gap is reported.
``silent_line_held``        B leads, fails a packet and is demoted, and A stops sending
                            with its PHY up. B's first held copy must be reissued when
                            B's next copy ends, which ends the demotion, so the copy held
                            beside it follows one packet later and B's later copies go
                            first, with no gap and no channel reset event.
``window_release_held``     A is demoted, B stops with its PHY up, and A fails the next
                            packet and fills the four slots with held copies. The
                            100-byte packets that follow fill the window inside the gap
                            timeout, so the failed packet must be one gap and the held
                            copies reissued, with no channel reset event.
``window_release_failed``   As ``window_release_held``, but A's copy of the packet that
                            would fill the window fails its FCS. Its header fills the
                            window, so the held copies must still be reissued, and the
                            failed packet is a second gap by the gap timeout.
``window_release_lost``     As above, but that copy is lost upstream, so the header of the
                            next packet fills the window.
``a2_demoted_full``         A is demoted and loses a packet, so its held copies fill the
                            four slots, and its later copies must go first.
``a4_demoted_repair``       A is demoted and then alone sends four copies while the other
                            channels' reissues hold the token. A's next copy goes first and
                            fails, and B's intact copy 2 us behind it must be reissued, with
                            no gap.
``fcs_run_alternating``     Every channel fails eight 44-entry packets in a row, 12.8 us
                            apart, with two intact packets before and after them. The
                            lead changes line with every packet, so the failing line is
                            never the demoted one, and the other copy follows 0.6 us
                            behind. Every packet must be delivered once, with no gap.
``fcs_run_beside``          Channels 1 and 2 fail as above, while channel 0 fails every
                            third of 24 packets of 44 entries. These are 12.3 us apart,
                            and 12.8 us where the lead changes line after each failure.
                            Every packet must be delivered once, with no gap.
``fcs_run_long``            Channel 1 alone fails thirty 44-entry packets in a row,
                            12.744 us apart, the lead changing line with every packet and
                            the other copy 504 ns behind. Every packet must be delivered
                            once, with no gap. On ``357e580``, with one reissue token,
                            each reissue takes about 27 us, packets 26 and 30 are
                            reported as packet gap events, and when the run ends only
                            packets 2 to 19 and 31 entries of packet 20 are reissued.
``sys_reset_old_groups``    Frames of the old groups during and just after a ``sys_clk``
                            reset must be filtered out and reported as one gap.
``bucket_restores``         Three failed 44-entry copies whose restores share one hash,
                            with channels 1 and 2 at wire rate.
``lat_hot_instruments``     The next packet updates instruments that a failed copy wrote.
``lat_filter_set``          An unwritten instrument in a full write filter set.
``lat_filter_generation``   A failure after 132 copies through one undo-log slot.
``lat_fail_replaying``      A second copy fails during the first one's replay.
``lat_restore_behind``      Lookups right behind the restore of their own instrument.
``lat_fail_alternating``    Two instruments alternate in one write filter set, 22 entries
                            a packet. The next packet's first lookups of both walk the 22
                            log entries of a failed copy, on channels 0 and 1.
``lat_fail_rotation``       Three instruments of one write filter set are updated in turn,
                            45 entries a packet, so the failed copy logs 45 unmerged
                            entries in one chain, and the next packet's first X, Y and
                            Z lookups each walk it.
``lat_fail_rotation_lines`` In four rounds a failed 44-entry copy rotates X, Y and Z of
                            one write filter set with three folds, and the other line,
                            504 ns behind, then sends three live packets of the rotation
                            back to back. Every live envelope must leave within 700 ns.
                            On ``357e580`` the first entries of the packet after the
                            failure leave up to 2,057.1 ns after their last byte, 40 of
                            724 over 700 ns.
``s3_failed_ends``          Two failed copies end in the reverse order of their verdicts.
``event_beside_backlog``    Packet gap events while a 16-slot lane drains a backlog beside
                            wire-rate traffic.
``event_offered_retrain``   An event frame that took a stopped lane's last slot stays
                            offered through a 30 us link drop, while that lane drops. The
                            other lanes must lose nothing.
``lane_reset_events``       A stopped lane holding two events is reset, one event meets
                            the reset and three follow it.
``credit_recheck``          Stale reader positions of a 256-slot lane and a filled
                            128-slot lane, each during an 8.5 us return silence.
``lat_single_lane``         Every instrument steered to lane 0. For two stretches of
                            30.2 us channel 0 decodes two first copies at once beside
                            channels 1 and 2 at wire rate, 14.49 M envelopes/s of
                            32-byte entries into one lane. It failed on the RTL of
                            ``15fd864`` (design review J1).
``lat_backlog_resume``      Lanes 4 and 11 have 16-slot rings whose readers stop in each
                            of twelve rounds. All three channels send a 60 us burst of
                            20- to 40-entry packets at wire rate, and after 10 us a
                            30 us burst, 12 us into which both readers catch up. Five
                            live envelopes leave 701.1 to 713.6 ns after their last
                            byte on the RTL of ``2b7a3e1``, and the worst is 681.1 ns
                            with the backlog withdraw of ``332b671``.
``lat_reissue_ahead``       Channels 0 and 2 lose every even one-entry packet on line A,
                            so B's copy of it is decoded beside A's copy of the next
                            one, and every 2.4 us the four entries end within 6 ns of
                            each other. Meanwhile channel 1 fails three 28-entry first
                            copies, whose other copies are reissued, and its live
                            envelopes reach the ring manager between rounds. On the RTL
                            of ``357e580`` the last envelope of a round leaves 672.5 ns
                            after its last byte, and 732.5 ns in the three rounds in
                            which a reissued envelope is older than it and leaves ahead
                            of it. In those rounds the reissue's lookup also delays its
                            verdict by 32 ns. The ring manager of ``8b2e454``, with
                            three reissue credits in age order, gives the same figures
                            in two rounds. With the parked reissues of ``f925da6`` the
                            reissued frame leaves after the round and the worst is
                            672.5 ns.
=========================== ==============================================================

A backlogged lane that holds every event index has no scenario. It needs a
lane with host room and a long queue, which only a link outage can build,
because a lane without host room holds at most 32 words.

15. Arbiter Unit Testbench
==========================

``tb/units/ab_arbiter/tb_ab_arbiter.sv`` runs one ``ab_arbiter`` with a
driver on each line and a monitor on the three contexts and the event port
(``make test-ab_arbiter``). A line sends one beat every three cycles, which
is wire rate, and the bytes of a packet follow from its number, so every
copy on a context is checked on its own.

15.1 Queued Reissues and the Standby Slots
------------------------------------------

In the tests of this section, context 2 is held for a fixed wait at the
start of every reissue. The wait stands for the other two channels' reissues
holding the card's reissue credits, so a queued reissue keeps its standby
slot for at least that long. Each packet has a payload of 1,449 to 1,452
bytes, and the packets are sent back to back, one every 1,139 cycles
(12.144 us), with the second copy 38 cycles (400 ns) behind the first. Each
test requires that:

- every packet is delivered exactly once, by a first copy that passes or by
  one reissue, with its bytes and receive time intact
- a packet whose copy failed on one line is delivered from the other line's
  copy
- no other packet reaches a context, and no reissue is still waiting at the
  end
- the channel reset event is the only event, and the buffer full drop
  statistic (bit 9) stays at 0

The inputs are listed in the following table, where N is the first packet
whose first copy fails.

=========================== =============================================== =========
Test                        Input                                           Wait (us)
=========================== =============================================== =========
``demoted_gaps``            A's copy of N fails and B's passes, so A is     45, 48,
                            demoted. A sends N + 1 to N + 14, and B loses   50, 52
                            N + 1, N + 3, N + 5, N + 7, N + 9 and N + 11
                            alone. A's copies of N + 13 and N + 14 fail.
``demoted_even_gaps``       As above, but B loses N + 2, N + 4, N + 6,      52
                            N + 8, N + 10 and N + 12.
``demoted_mixed_gaps``      As above, but B loses N + 1, N + 4, N + 6,      45
                            N + 9 and N + 11.
``failing_run``             The first copies of N to N + 5 all fail. A      45, 52
                            leads N, N + 2 and N + 4 and B the others, so
                            the demotion moves to the failing line each
                            time.
=========================== =============================================== =========

The results on the RTL of commit ``f16769c``, whose scan reissue of a held
copy ended the demotion only while the other line gave no sign of
delivering, and on that of ``17fd33b``, where every scan reissue ends it,
are listed in the following table. The failures on ``17fd33b`` are known
miss K33.

=========================== ============= ================= ================= =================
Run                         Failed checks Buffer full drops Packets lost      On ``17fd33b``
=========================== ============= ================= ================= =================
``demoted_gaps_45us``       1             1                 none              pass
``demoted_gaps_48us``       1             1                 none              pass
``demoted_gaps_50us``       4             2                 N + 14            pass
``demoted_gaps_52us``       4             3                 N + 14            pass
``demoted_even_gaps_52us``  4             2                 N + 14            pass
``demoted_mixed_gaps_45us`` 4             2                 N + 13            pass
``failing_run_45us``        4             1                 N + 4             as before
``failing_run_52us``        5             2                 N + 4, N + 5      as before
=========================== ============= ================= ================= =================

At every buffer full drop in these runs, the four slots held four queued
reissues, or three and a held copy. A packet was lost where its first copy
failed after its copy on the other line had been dropped, and it was then
reported in a packet gap event. On ``f16769c`` ``make test-ab_arbiter`` gave
1,403 passed and 31 failed, and ``make test-ab_arbiter-icarus`` gave the
same. The other 4 failures were those of ``single_gaps_slots_full``. On
``17fd33b`` it gives 1,436 passed and 9 failed, all in ``failing_run``, which
exceeds the reissue rate of specification 8.4. The line and byte checks,
which this RTL passes, were seen to fail on scratch copies of
``ab_standby`` that invert the reissue's line bit (119 failures in these
runs) or one data bit (73). The checks for a duplicate, for a packet that
was never sent and for a reissue still waiting have not been seen to fail.

The ``demoted_gaps`` input has no top-level scenario. With channels 1 and 2
failing the first copies of six packets each, 40 us apart, the reference
model rejects it with ``a demoted line's copy at 1073.488 us finds a standby
slot free or not, depending on when a reissue ends`` (K45).
The sequence unit testbench (``tb/units/seq/tb_seq.sv``) runs the stream of
``lat_fail_alternating`` into the checker in its test ``live keys after a
failed alternating copy (700 ns)``. The failed copy of packet N is followed
by N+1 to N+3 on the other context at wire rate, a key every 24 clocks with
its entry 18 clocks behind, and the first key of N+1 comes 1 to 1,000 clocks
after the failed end in 21 rounds. An envelope with no frame ahead reaches
the link pins at most 571.3 ns after its last byte when its verdict comes 18
clocks after its key (specification 10.4, idle link with ``d`` of 7), and
each further clock adds 10.7 ns (specification 10.5). The 128.7 ns left
allow 12 more clocks, so the test checks that every key of N+1 to N+3 gets
its verdict within 30 clocks. Frames ahead leave less, so a key within the
bound can still miss 700 ns at the top level. The test also checks the verdicts on the values from
before N, and that one restore of each instrument is sent and takes its
value back to that before N, because the 22 writes of N merge into one
entry per instrument (``seq_check`` datasheet 4.4).

The results on the checker of commit ``636b831`` are listed in the following
table. The two planted faults were run in scratch copies of the checker
outside the repository, with the unit test alone.

============================================  ==========================================
Run                                           Result
============================================  ==========================================
``lat_fail_alternating``                      latency 214 passed, 6 failed (the first
                                              three entries of packet 3 on each
                                              channel), worst 1,031.4 ns on channel 1
                                              and 1,013.6 ns on channel 0, compare
                                              failures other than latency 0
unit test                                     19 of 21 rounds over 30 clocks (68 to 84),
                                              18 and 17 clocks at offsets 400 and
                                              1,000, 11 restores of each instrument
unit test, sent marks ignored                 up to 16 restores of one instrument, 19
                                              first lookups read 101 instead of 100, and
                                              the restores stop above 100
unit test, head lookup sent without its       38 first lookups read the failed copy's
walks                                         111, and the restores stop above 100
============================================  ==========================================

The test ``live keys beside a first copy of the other line (700 ns)`` runs
the same stream while line B's copy of N-1, decoded as a first copy on
context 1 because line A lost its own, writes 22 other instruments (0x31000
upward in steps of 8, outside set 0xFE). Each of these writes comes 12 clocks
after a write of N, so the logged writes of the two contexts interleave. N+1
starts on context 1 after the end of N-1, and its first key comes 16 to 1,000
clocks after the failed end in 11 rounds. The test checks the bound of 30
clocks for every key of N+1 to N+3, every verdict of N-1 and of N+1 to N+3,
and that the restores touch only X and Y, take each back to 100 and number
one for each. Each first-copy context merges into a bank of held entries of
its own (``seq_check`` decision 8), so the writes of N-1 leave the merges of
N intact. The results on the checker of commit ``fec87be`` are listed in the
following table.

==============  ========================  ========================
First key at    Worst key to verdict      Restores of X and Y
==============  ========================  ========================
16 clocks       24 clocks                 1 and 1
18 clocks       26 clocks                 1 and 1
20 clocks       25 clocks                 1 and 1
24 clocks       24 clocks                 1 and 1
32 clocks       19 clocks                 1 and 1
48 clocks       18 clocks                 1 and 1
64 clocks       17 clocks                 1 and 1
100 clocks      18 clocks                 1 and 1
200 clocks      18 clocks                 1 and 1
400 clocks      18 clocks                 1 and 1
1,000 clocks    18 clocks                 1 and 1
==============  ========================  ========================

Every verdict, table word and restore check of the test passed in that run.
A scratch copy of the testbench that ends N-1 with a failed FCS fails the
table checks of its 22 instruments and the check that every restore is of X
or Y. The restore count of both tests was run against two checkers outside
the repository with the testbench of commit ``fec87be``. A copy of the
checker with merging disabled sends 11 restores of X and 11 of Y in every
round and fails all 64 count checks. The limit of 300 printed failures was
raised for that run, because the wire-rate test ahead prints more. The
checker of commit ``deaba24``, whose held entries were shared by both
contexts, sends 6 and 6 in every round of this test and fails its 22 count
checks, while the test of the failed copy alone passes.

15.2 Reissue Ring
-----------------

The last five tests of the sequence unit testbench run the checker's
reissue ring (``seq_check`` datasheet 4.5). A decoder model in the
testbench offers reissues of 44 entries and an end at full decoder speed,
a key every 8 clocks with its entry 6 clocks behind, and goes on for 16
clocks after ``reissue_go`` falls, more than the decoder, which issues no
context-2 beat while ``reissue_go`` is low, can still deliver. Every
context-2 entry and end on the checked stream is compared in all 434 bits,
and in arrival order, with the item that was fed. The tests are listed in
the following table.

===================================================== ================================= =========================================
Test                                                  Input                             Checks
===================================================== ================================= =========================================
reissue ring open during a failed end and its replay  channel 1, a failed first copy    ``reissue_go`` high in every clock, no
                                                      of 45 entries, four reissues      statistic 9, every item passes, every
                                                      from about 190 clocks before      reissue lookup has the late bit
                                                      its end
reissue ring closes at 480 rows                       channel 0, the token held by      ``reissue_go`` high in a clock exactly
                                                      another channel, 24 reissues      when fewer than 480 rows were in use in
                                                                                        the clock before, so it falls two clocks
                                                                                        after the 480th item, no statistic 9,
                                                                                        nothing passes
context-2 item with the ring full                     the decoder model overruns the    no loss up to 496 items, the 497th
                                                      ring by one entry                 pulses statistic 9 once and gets no
                                                                                        lookup
first copies beside a full reissue ring               40 first-copy keys on contexts 0  key to verdict 15 to 18 clocks, as on the
                                                      and 1, one every 8 clocks         empty ring, every entry delivered
reissue ring drains under the token and wraps         the token granted again and       every item passes bit-exact, the lost
                                                      returned 20 clocks after each     one excepted, no further statistic 9
                                                      reissued entry
===================================================== ================================= =========================================

The results on the checker of commit ``58c7cde`` and, with the same
testbench, on the checker of commit ``3e204a9``, which kept six reissue
buffers, are listed in the following table.

===================================================== ================================= =====================================
Test                                                  ``58c7cde``                       ``3e204a9``
===================================================== ================================= =====================================
reissue ring open during a failed end and its replay  pass, 59 items arrived during     fail, ``reissue_go`` low in 7,879
                                                      the failed end and replay         clocks, no item during the replay
reissue ring closes at 480 rows                       pass, 482 items held              fail, ``reissue_go`` falls at the
                                                                                        first item, 3 items arrive
context-2 item with the ring full                     pass                              fail, 491 items lost
first copies beside a full reissue ring               pass, 15 to 18 clocks             fail, the ring is not full (the
                                                                                        first copies keep 15 to 18 clocks)
reissue ring drains under the token and wraps         pass, 1,080 arrivals through the  fail, items lost and out of order
                                                      496 rows, 1,079 items passed
``make test-seq``                                     1,268 passed, 1 failed (K5)       1,254 passed, 151,547 failed
===================================================== ================================= =====================================

Scratch copies of the checker outside the repository were run with this
testbench. A ring that closes at 479 rows fails the ``reissue_go`` rule, a
ring of 497 rows fails the rule and the overflow, and a write pointer that
wraps from row 511 to row 17 fails the drain test on the data of the items
after the wrap.

The arbiter tests ``failing_run_ring_45us`` and ``failing_run_ring_52us``
send the input of ``failing_run`` (section 15.1), but context 2 follows a
model of the channel's ring instead of a fixed wait. Context 2 is ready in
cycles without a first-copy beat while the model holds fewer than 480
entries and ends. A reissue adds 45 items when its first beat is taken,
and from then on the model checks one entry every 45/44 or 52/44 us, the
end leaving with its last entry. On the RTL of commit ``58c7cde`` both
tests deliver every packet once with no buffer full drop, and the model
holds at most 210 and 218 items. A scratch copy of the testbench whose
model closes at 45 items fails both, with one buffer full drop each.
These tests show how the arbiter's slots behave when context 2 is taken
as an open ring allows. The model does not follow the checker, whose
drain pauses during replays and depends on the other channels' use of the
token, nor the decoder's own queue.

15.3 Composite Restores
-----------------------

Four tests at the end of the sequence unit testbench run failed copies
that write X, Y and Z in turn, 15 times each, so no write merges and a walk
meets many entries of its own instrument in one slot (``seq_check``
datasheet 4.4). Each test counts the restores of an instrument that reach
the request port between a live key and its lookup, at most two for one
failed copy, and applies every restore of the slot in request order to the
failed copy's last value, which must give what one-by-one restores give.
The tests are listed in the following table.

===================================== ====================================== ==================================
Test                                  Input                                  Checks
===================================== ====================================== ==================================
three instruments in turn in one      a failed copy of 45 entries, X, Y      restores waited for, every live
filter set                            and Z in set 0x00 with folds 1, 2      verdict and final word, the first
                                      and 0, three live packets of the       live key within 87 clocks (18 more
                                      rotation at wire rate, first key 1     behind the failed end)
                                      to 400 clocks after the failed end
three instruments in turn in three    as above, X, Y and Z in sets 0x00,     as above, the first live key within
filter sets                           0x01 and 0x06                          57 clocks
composite restore split by the other  a failed copy of 12 entries, and a     X reads 102, no restore of X
context's write                       passing copy on context 1 that         across the other copy's write,
                                      writes X:102 between its X:101 and     three restores of X after its key
                                      X:103
walk after the background has sent    one live key of X 20 to 420 clocks     X reads 100, Y and Z restored to
some entries                          after the failed end, 41 points        100, two restores of X waited for
===================================== ====================================== ==================================

The first live key's bounds follow from specification 10.5: 25 clocks for
an instrument written once, two for each further entry of its fold, one for
each entry of another fold in its set and four for the second restore. The
keys queued behind it also wait for the walks ahead of them. No document
bounds that wait, so their figures are printed only. The results on the
checker of ``e1e0198`` and, with the same testbench, on the checker of
``79e891b`` are listed in the following table.

===================================== ====================================== ==================================
Test                                  ``e1e0198``                            ``79e891b``
===================================== ====================================== ==================================
one filter set                        pass, first key 82 to 88 clocks,       7 of 8 rounds fail, up to 15
                                      queued keys up to 175                  restores waited for, queued keys
                                                                             up to 168
three filter sets                     pass, first key 53 to 62 clocks,       14 failures, first key 51 to 81
                                      queued keys up to 92                   clocks, queued keys up to 142
split by the other context's write    pass                                   5 failures, four restores of X
background has sent some entries      pass                                   37 of 41 points fail, up to 15
                                                                             restores waited for
``make test-seq``                     1,982 passed, 1 failed (K5)            1,919 passed, 64 failed
``lat_fail_rotation``                 worst live envelope 2,069.6 ns,        2,009.6 ns, 9 over 700 ns
                                      10 over 700 ns
===================================== ====================================== ==================================

The value checks pass on ``79e891b`` too, because one restore per entry is
exact. A scratch copy of the checker whose composite joins every entry
fails the split test, and one whose composite keeps its first value before
fails all four (run record Walk's composite restore).

16. Planted Faults
==================

``scripts/mutants.py`` plants each fault of ``tests/mutants.tsv`` in its own
copy of the tracked files and runs the row's make target there (``make
mutants``, a CI step). A row gives the file, the text of the line, the
operator and the target that must fail. The line is found by its text, so a
fault follows its line when the line moves. When the line is rewritten, the
row's text is changed to the new line and the operator stays.

16.1 Drawing Rows
-----------------

``mutants.py draw --seed N --count K --check TARGET FILE...`` lists every
line of the files that occurs once and that an operator applies to, shuffles
the list with the seed and prints K new rows on different lines. Their
numbers follow the last row of the table. Rows are only added, and a row is
removed only when its copy does not build or its line is deleted from the
design. The fixed operators are listed in the following table.

==================  ===========  ==============================================
Operator            Files        Fault
==================  ===========  ==============================================
``cond-invert``     RTL          ``if (c)`` becomes ``if (!(c))``
``eq-ne``           RTL          first ``==`` becomes ``!=``
``ne-eq``           RTL          first ``!=`` becomes ``==``
``and-or``          RTL          first ``&&`` becomes ``||``
``or-and``          RTL          first ``||`` becomes ``&&``
``add-sub``         RTL          first ``+`` becomes ``-``
``const-inc``       RTL          first decimal constant plus one
``bit-flip``        RTL          first ``1'b0`` or ``1'b1`` inverted
``lpf-iotype``      pin file     ``IO_TYPE=LVDS`` becomes ``LVCMOS25``
``lpf-site``        pin file     site becomes ``AG1``
``lpf-freq``        pin file     ``FREQUENCY`` constraint halved
==================  ===========  ==============================================

16.2 Pass Rule
--------------

Every target named by the rows runs first on an unplanted copy of the tree,
in the same way as on a planted copy. One rule judges both runs. A target
passes when make exits 0 and every ``N passed, M failed`` line of its output
has M of 0 and the last has N above 0. It also passes when each of its
``FAIL`` lines matches a row of ``tests/known_misses.tsv`` listed under that
same target (``test-ab_arbiter`` carries K33). Anything else fails: another
exit, a missing summary line, a missing tool or file, or the 900 s time-out
(``--timeout``).

A target that does not pass on the unplanted tree is reported on a ``FAIL``
line, and each of its rows fails without being planted. A planted copy is
caught when its target does not pass. A fault whose only failures are lines
of a listed known miss is therefore reported as ``SURVIVED``. The last line
of the run counts the rows.

16.3 Results
------------

The results of ``make mutants`` on ``c69198e`` are listed in the following
table. The step took 74 s, against 40 s without the runs on the unplanted
tree.

====  =================================  ==========  ===================  ========================  ================
Row   File                               Operator    Target               Unplanted tree            Planted copy
====  =================================  ==========  ===================  ========================  ================
M1    ``rtl/packer/packer.v``            and-or      ``test-packer``      829 passed, 0 failed      816 passed,
                                                                                                    9 failed
M2    ``rtl/decoder/decoder_context.v``  and-or      ``test-decoder``     6,879 passed, 0 failed    6,876 passed,
                                                                                                    3 failed
M3    ``rtl/arbiter/ab_arbiter.v``       eq-ne       ``test-ab_arbiter``  1,518 passed, 9 failed,   1,485 passed,
                                                                          all K33                   32 failed
M4    ``constraints/feed_top.lpf``       lpf-site    ``test-pins``        15 passed, 0 failed       14 passed,
                                                                                                    1 failed
====  =================================  ==========  ===================  ========================  ================

Every row is caught (4 passed, 0 failed). M3's first failure outside K33 is
in ``first_copy_either_line``.
