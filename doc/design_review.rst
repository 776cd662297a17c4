.. ============================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ============================================================================

=====================================
cierzo-fh Design Review Record
=====================================

1. Method
=========

The architecture was reviewed before design work against the customer's
requirements by reviewers who had no part in it. Each finding below was
shown by a concrete failing case. A finding stays in this record with the fix
that the specification adopted and the test or run that covers it. A test
named here that is not built yet, or fails, is also listed in the known
issues of the README.

2. First Review
===============

The findings of the first review are listed in the following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
R1   serious  1,000-byte payloads, B 2 us behind A, A loses packet    Three decoder contexts, both first copies     scenario ``r1_overtake``
              N. A's N+1 was held and drained after B's N had gone     cut-through and logged; late, not duplicate,
              live, so X:101 was checked before X:100 and X:100 was    when the packet is older than the newest
              dropped as a duplicate.                                  checked or is a reissue (spec 8.2, 8.3).
R2   serious  A retract that met a full lane was dropped, and a full  Sixteen lane queues over one pool with a      scenarios ``full_lane``, ``fcs_first``;
              lane lost envelopes while the card's buffer was empty.  quota; a lane without a host slot waits;      model ``link_lanes``
                                                                      events have a reserve (spec 8.5).
R3   serious  Thirty reissued envelopes ahead of a live X:101 in a    Data enter their lane in check order; a       scenario ``r3_reissue_order``;
              catch-up FIFO; the host saw X:101 before X:100.         reissued entry is checked only with the       model ``link_lanes``
                                                                      single reissue token (spec 8.6).
R4   serious  90 restores after a failed 1,472-byte packet held the   Compare-and-restore; the undo log kept in     scenario ``fcs_first``; model
              next packet's lookups past 700 ns.                      hash chains, so a later lookup waits only     ``seq_pipeline``
                                                                      for its own chain (spec 8.4).
R5   serious  An event frame could not carry the lane list of a       Event frame with a 16-bit lane mask and       scenario ``fcs_first`` (retract to
              44-entry retract, and queued events pushed live         per-lane dropped counts; events wait until    several lanes); latency check of every
              envelopes to 908 ns.                                    no data head is eligible (spec 5.2, 8.6).     live envelope in the testbench
R6   serious  A leading line failing every FCS was never failed       Demotion of a line whose copy fails while     scenario ``bad_line``
              over and overloaded the link with reissues.             the other's is intact (spec 8.1).
R7   serious  The pool's Gray pointer could not wrap at 1,792, and    Descriptor and free-address FIFOs of power-   pool unit testbench; crossing list in
              out-of-order freeing broke plain pointers.              of-two depth; the pool is managed in          the clock plan
                                                                      ``link_clk`` (spec 7.9).
R8   minor    A message with an empty root block put its first entry  Root blocks of at least 19 bytes, so item     decoder unit testbench (root block of
              13 bytes after the message start.                       starts are 32 bytes apart (spec 2.3).         18 bytes is malformed)
R9   minor    Instruments 5 and 16,389 share a steering entry.        The aliasing is the routing rule (spec 8.5).  scenario ``wire_rate`` (aliased
                                                                                                                    instruments)
R10  minor    An SRAM capture phase would be a twelfth clock with an  No capture clock: read data are captured by   I/O timing budget in the clock plan
              unlisted crossing.                                      ``sys_clk`` in the input register.
==== ======== ======================================================= ============================================= ======================================

3. Second Review
================

The second review worked six cases through the plan. They are listed in the
following table with their outcome.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
S1   serious  A first copy with bit 20 of its packet number flipped   The expected number, window and newest mark   scenario ``corrupt_header``
              moved the window, and a bad FCS left it there, so the   move only when a first copy passes its FCS
              channel discarded every later packet as old.            (spec 8.1).
S2   serious  Two stopped consumers at the 1,024-word quota held the  A lane without a free host slot holds at      scenario ``full_lane`` (two stopped
              whole pool, and the other fourteen lanes starved.       most 32 words (spec 8.5).                     lanes); model ``link_lanes``
S3   serious  A full lane that resumed sent its 1,024-envelope        A lane that waited is backlogged and served   scenario ``full_lane`` (latency of the
              backlog ahead of live envelopes for 61 us.              only when no other lane has an eligible       other lanes while the backlog drains)
                                                                      data head (spec 8.6).
S4   serious  A subscription made while a bad copy was in flight      Compare and restore only the sequence and     scenario ``unsub_undo``; model
              defeated the compare-and-restore, and the instrument    seen bit; subscribed and owner always come    ``seq_pipeline``
              was dropped as a duplicate from then on.                from the current word (spec 8.4).
S5   serious  One corrupted reader position stopped a full lane for   The bridge repeats reader positions and the   model ``link_lanes``; link_rx unit
              good, and a corrupted register write was lost.          acknowledgement; register requests carry a    testbench (corrupted message)
                                                                      tag, writes are answered and retried, and a
                                                                      tag is executed once (spec 6).
S6   serious  A reissued envelope for a stopped lane held the only    The token returns when the envelope is sent,  model ``link_lanes``; scenario
              token and stopped recovery on every channel.            dropped, or finds its lane without a free     ``full_lane`` with an FCS failure
                                                                      host slot (spec 8.6).
==== ======== ======================================================= ============================================= ======================================

4. Third Review
===============

The third review covered two changes of the architecture. The undo log is
kept as 16 chains by instrument hash, and a lookup after a failure waits only
for the failed copy's verdicts and the restores of its own chain (spec 8.3,
8.4). In the ring manager, an event that finds lanes empty places its marker
in their head registers, and a second event follows it without a link entry
(spec 8.5, 8.6). Restore times below use the checker's replay of four
``decode_clk`` cycles an entry. The cases that failed are listed in the
following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
T1   serious  A failed 1,472-byte first copy holds 44 updates of      Open. A copy's writes of one instrument are   none yet
              instrument X, and the next packet starts with X. The    to be merged into one log entry, and a lookup
              44 restores share one chain and take 176 cycles         whose instrument is still logged is to carry
              (1,877 ns). The next key on the same line arrives       its own compare-and-restore, so the wait no
              114 bytes (912 ns) after the failure and is held about  longer depends on the hash (spec 8.4).
              1.1 us, so its envelopes leave about 1.7 us after their
              last byte. Later keys wait behind it in key order.
T2   serious  Instrument X holds 100. A first copy that fails its     Open. The undo logs and the restore store     none yet (``reset_sys`` and
              FCS carries X:2,147,483,749 (bit 31 of 101 flipped),    must survive a reset of one domain alone,     ``reset_decode`` have no failed copy
              which is written. A reset of ``decode_clk`` or          and the reset table (spec 9) must state the   near the reset)
              ``sys_clk`` alone comes before X's restore is sent      outcome.
              (a window of up to 13.7 us). The log and the store are
              lost while the table keeps its contents, so every
              later X entry is dropped as a duplicate.
T3   serious  Lane 15 is stopped while it holds a lone marker and a   Fixed. Each lane keeps its events in its own  none yet (``sub_change`` has no
              follower, which it keeps until its host reads. Every    queue and each pool word carries its epoch,   stopped lane)
              later event then walks all its lanes at two clocks a    so no event walks its lanes (``ring_manager``
              lane. The two channel reset events of ``sub_change``    datasheet 6.3).
              both walk, the first event frame starts at least 32
              clocks (213 ns) later, and the lane 8 envelope that
              now leaves at 681.6 ns leaves at about 895 ns.
==== ======== ======================================================= ============================================= ======================================

The following cases were worked through without a fault: restores of
different instruments in any order, two failed copies queued together, a
lookup whose key arrives in the gap between two background restores, a
follower whose lone marker is sent in the clock it arrives, data entering a
stale lane, and a lane reset of a stale or follower lane.

5. Fourth Review, Checker and SRAM Controller
=============================================

The fourth review covered four changes from the documents alone: the merged
undo log of ``seq_check`` with the restore store of ``sram_ctrl``, the
arbiter roles, the ring manager's walks and event chain, and the MAC group
filter in LUT RAM. Its findings on the checker and the controller are B1 to
B3, and their fixes are those of the write filter and the restore registers
(spec 8.4). A second review of that plan, also from the documents, gave F1 to
F7. Their fixes are the single-entry filter, the sent marks and the spacing
count of ``seq_check`` (spec 8.4, 10.1). The findings are listed in the
following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
B1   serious  Channel 0's first copy of 45 entries fails, and its     The store is gone. Each channel has one       none yet for the single failing
              instruments share one store bucket. Channels 1 and 2    restore register, so a restore that waits     channel; ``lat_fail_together``
              run at wire rate. The bucket fills in about 180 ns,     holds only its own channel's FIFO, and        covers three failing channels
              and a full bucket stops every channel's lookups for     lookups of other channels are issued ahead
              about 1.46 us.                                          of every restore.
B2   minor    The spacing of background restores was two cycles in    One spacing, eight ``decode_clk`` cycles,     documents only
              the specification and the checker datasheet and three   derived against the SRAM slots that
              in the controller datasheet, and was compared with the  wire-rate lookups leave (spec 8.4).
              store's intake instead of its drain rate.
B3   minor    The controller datasheet listed operations 1, 4, 5 and  Slot A reads have operations 4, 5 and 9       documents only
              9 cycles ahead of a slot A read.                        cycles ahead (``sram_ctrl`` 6).
F1   serious  A first copy of 44 entries fails, and the next packet's A set of the filter that holds one entry      unit test ``filter hit waits for its
              first key, 85 cycles later, is an instrument that the   keeps its log index, and the replay sends     own entry``; top-level scenario of hot
              copy wrote, the oldest of its chain. The lookup waits   that entry at once, ahead of its chain, so    instruments (to be written); the full-set
              for the whole chain, whose restores reach the           the lookup waits for one restore. A full set  fallback is open (README K24)
              controller's register at one a frame, and the envelope  still waits for its chain (``seq_check``
              leaves about 0.9 us after its last byte, or 1.9 us      4.4).
              with 44 instruments in one chain.
F2   serious  Line B's copy of N+1 is queued behind the replay of     While the head lookup waits for a queued      top-level scenario of a second failure
              A's N, and A's N+2 has a key in one of N+1's chains.    copy, the replay in progress is sent without  during a replay (to be written); the
              The replay keeps its spacing, the key waits about       spacing. A queued copy is still tested by     chain test of queued copies is open
              0.9 us, and the envelopes leave about 1.5 us after      its chains, not its filter.                   (README K24)
              their last byte.
F3   minor    Three channels replaying 44-entry logs at wire rate     A channel averages at most one restore every  unit test ``live lookups ahead of a
              need 92.8 M accesses/s against the requirements' 87 M.  ten cycles, counting unpaced ones: 78.65 M/s  45-entry restore burst`` (45 restores
                                                                      against 87 M/s (spec 10.1).                   over at least 430 cycles)
F4   minor    With S1 and S2 queued, a lookup's filter answer read    An answer counts only for the slot that it    unit test ``two queued copies and a
              in S1 two cycles before S2's replay starts could clear  was read from. The RTL already compared the   lookup of the second one's instrument``;
              the lookup for S2, which wrote its instrument.          slot, and the datasheet now says so.          not reachable in the sequence model
                                                                                                                    (``runs/model.md`` 6)
F5   minor    A channel that holds the reissue token when its next    No token is requested, and a held one is      unit test ``token returned during a
              first copy fails keeps it idle for the whole replay,    returned, while a restore or a failed end     replay``
              so the other channels cannot reissue.                   waits (``seq_check`` 4.5).
F6   wording  Statements on the request FIFO, the restore register    Each statement names the unpaced case, spec   documents only
              and the order of restores held only for background      8.4 has one rule for the wait, and interface
              restores, and interface 4.2 kept an order per           4.2 gives the order per channel.
              instrument that the controller does not keep.
F7   wording  The checker datasheet dropped the whole design's block  The datasheet gives 173 of 208 against the    documents only (not synthesized)
              RAM count, 173 with the filters and without the         requirements' 137.
              restore store.
==== ======== ======================================================= ============================================= ======================================

6. Fourth Review, Arbiter and Line Filter
=========================================

The findings of the fourth review on the arbiter roles and the MAC group
filter are listed in the following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
A1   serious  B is demoted and line A stops sending while its PHY     A held copy of a demoted line is reissued     unit test ``held_copy_release``
              stays up. B's next four copies are held in the standby  once its own line ends a later copy good      (``ab_arbiter``)
              slots and are released only by ``GAP_TIMEOUT``, one     (``ab_arbiter`` 5). Not holding a copy
              per 100 us, so the numbering restarts and three held    against a line silent for
              packets are lost.                                       ``SILENCE_TIMEOUT`` was not adopted, because
                                                                      scenarios whose lines pause 2.7 us between
                                                                      packets then change roles on a 500 ns shift.
                                                                      The last copy held before a pause of its
                                                                      own line still waits up to ``GAP_TIMEOUT``
                                                                      (``ab_arbiter`` 11).
A2   serious  A's first copy fails while B's standby copy is still    Such a repeat is kept as a second standby     scenarios ``repeat_before_standby``,
              arriving, and the packet is repeated on line A. The     copy and reissued only if the standby copy    ``repeat_standby_bad``, unit tests
              repeat becomes a first copy and the standby copy is     ends bad (``ab_arbiter`` 5 and 6.2,           ``repeat_during_standby``,
              reissued as well, so every entry is delivered twice.    interface 4.3). Without a free slot the       ``repeat_standby_bad``
                                                                      repeat is dropped.
A3   wording  The time at which an ``ENABLES`` clear takes effect     One figure, given in interface 4.7 only.      documents only
              was the next cycle in the interface and the second
              in the datasheet.
A4   wording  The early role decision was said to cover exactly the   "Sufficient", with the two slower cases in    documents only
              cases of the full rule.                                 the latency table (``ab_arbiter`` 13).
D1   minor    After a ``sys_clk`` reset the lines kept accepting the  The receive copy's valid bits are cleared     scenario ``sys_reset_old_groups``,
              old groups for the reset and up to 1 us after it.       while ``sys_rst`` is asserted, through a      unit test ``sys_reset``
                                                                      synchronizer into ``rx_clk``.                 (``mac_line``)
D2   wording  Envelope word 10 was defined as the SFD time and as     Word 10 is the SFD stamp, within -7 to +27    documents only
              the first payload byte's time, with two windows.        ns of the SFD at the pins (interface 3.16).
D3   wording  The documents disagreed on whether a ``decode_clk``     A ``decode_clk`` reset resets both halves of  scenario ``reset_decode``
              reset resets the write half of the line FIFOs.          every line FIFO (specification 9, clock
                                                                      plan 4).
==== ======== ======================================================= ============================================= ======================================

7. Ring Manager Events and Room Credits
=======================================

Two reviews of the ring manager's event rules found the faults in the
following table. C1 to C4 were found on the event chain, and E1 to E3 on the
per-lane event queues and room credits that replaced it.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
C1   serious  Lane 15 resumes with 1,000 words queued and keeps host  An event goes ahead of the data of backlogged scenario ``event_beside_backlog``,
              room. A packet gap event of channel 0 goes to all       lanes (spec 8.6, ``ring_manager`` 6.4). A     pool unit test ``event beside a
              sixteen lanes, and lanes 0 to 14 take it at their       lone event is decided only for the lanes of   resumed backlog``
              heads. Lane 15 always has a data head with room, so the its mask that hold no data word, so a
              event waits until it is overdue (16 + 2 data frames,    backlogged lane sends it after its own data.
              1.08 us), and an envelope of channel 1 queued behind it
              in lane 3 leaves about 1.6 us after its last byte.
C2   serious  ``QUOTA`` of lane 15 is 2,000 and its consumer resumes  Not a fault. A lane without host room holds   arithmetic only
              with 2,000 words queued. Gap events of three lossy      at most 32 data words, so such a backlog is
              channels are held by lane 15 until it reaches them, so  left only after a retraining or an overload.
              after about 360 us it holds all 32 event indexes and    At 8.2 M envelopes/s (300-byte payloads)
              every later event, retracts included, is dropped.       2,000 words drain in about 235 us, while 32
                                                                      events take 376 us. Datasheet 6.3 and
                                                                      interface 4.11 give the same bound of 16
                                                                      events held by lanes without host room.
C3   minor    Specification 10.2 gives 40 ns to the ring manager, the Specification 10.2 derives the ring manager   arithmetic in specification 10.2,
              read, the correction and the CRC. The datasheet's idle  stage (14 clocks) and the ``link_tx`` CRC     latency check of every live envelope
              path alone takes 7 clocks (46.7 ns) and its normal path stage (7 cycles) from the datasheets and      in the top-level testbench
              14 clocks (93.3 ns), and register-response frames have  lists the sums with response and event
              no share. With one response frame the table sums to 728 frames. The 700 ns bound of the requirements
              to 748 ns.                                              is kept, and the cases over it are recorded
                                                                      there.
C4   wording  Interface 4.4 lowers the free count two cycles after a  The clock counts are kept in ``ring_manager`` documents only
              frame starts and gives a reader position at least five  6.5, and interface 4.4 agrees with them.
              cycles, while the datasheet gives four clocks for both. Interface 2.1 and 4.5 give the ``EVENT_WAIT``
              Interface 2.1 sends an event only when no lane has an   rule.
              eligible data head and omits the overdue rule.
E1   serious  Lane 9 stalls with one free slot, and a packet gap      An event frame carries its lanes' dropped     pool unit test ``drops beside an
              event frame takes its last credit. A retraining with a  counts as they stand in its take clock, and   offered event frame``
              full replay (about 40 us) keeps the frame offered.      no drop, nor a descriptor behind it, waits
              Drops to lane 9 are held until the frame is taken, the  for an offered event frame (``ring_manager``
              second one stops the descriptor stream, and the packers 6.6).
              then drop the data of all three channels, about 300
              envelopes that the replay cannot restore.
E2   minor    Channels 1 and 2 lose the same packet window on both    Open. Specification 10.3 and 10.4 bound this  arithmetic in specification 10.4,
              lines, so two packet gap events go to all sixteen lanes case at 884.7 to 931.3 ns, and up to 1.83 us  scenarios ``lat_gap_events`` (bursts
              just ahead of channel 0's next envelope. It waits two   while other lanes keep live heads, above the  of three gap events) and
              event frames (120 ns) beyond the allowance of 10.2 and  700 ns bound, which is kept. Ordering an      ``lat_stacked`` (929.6 ns)
              leaves about 755 ns after its last byte.                event only against its own channel's data was
                                                                      not adopted.
E3   wording  Interface 4.11 still describes an event whose head is   Interface 2.1, 4.5 and 4.11 and specification documents only
              its marker and says that a stopped lane can exhaust the 8.6 follow the datasheet, with one bound for
              reserve. Interface 2.1 and 4.5 send an event only when  held events. Specification 10.2 as for C3.
              no lane has an eligible data head. Specification 8.6
              and 10.2 do not follow the datasheet.
==== ======== ======================================================= ============================================= ======================================

8. Ring Manager Frame Rate and Event Reserve
============================================

A review of the early commit and of the event count rule found the faults
in the following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
J1   serious  Every steering index on lane 0 and 14.95 M envelopes/s  A lane of two or more words is committed      pool unit test one lane sends a
              offered. The lane's proposals fail while each           with its descriptor in hand, the check waits  frame every nine clocks; scenario
              descriptor is handled, and the check waits eight clocks only in the commit clock and the next, and a  ``lat_single_lane``
              after each commit, so the lane sends one frame every 13 successor that meets an enqueue of its lane
              or 14 clocks and its queue grows without bound.         is not the last word (``ring_manager`` 5,
                                                                      6.2, 6.4).
J2   serious  A backlogged lane with a credit of 1 takes 16 retracts  While 16 or more events are held, a lane      pool unit tests (no case of its own
              while it has room, then loses its room and holds them   takes an event only if it is not backlogged   yet)
              with a stopped lane's 16, so all 32 indexes are held    and its credit covers all it holds and two
              and every later event is dropped.                       more (``ring_manager`` 6.3).
J3   minor    Offers are never closer than nine clocks, so the frame  Datasheet 5 and specification 10.2 state the  arithmetic in specification 10.2
              queue of ``link_tx`` does not fill and a lost clock     nine-clock spacing and the slack of 0 to 8
              beyond the first frame's slack costs a link frame.      clocks. The payload is not registered ahead.
J4   wording  The rules did not say when a failed proposal is         Datasheet 6.4 defines the proposed clock and  documents only
              retried, so a descriptor's check could be read as held  the retry two clocks later.
              for good.
J5   wording  Datasheet 6.2 held the count read off any frame         Datasheet 6.2 uses the rule of 6.4.           documents only
              decision.
J6   wording  Datasheet 5 said that an event offer holds the next     It holds the next proposal.                   documents only
              commit.
==== ======== ======================================================= ============================================= ======================================

9. Undo Chains per Set and End of Demotion
==========================================

A review of the per-set undo chains of the checker and of the end of a
demotion at a held copy's release found the faults in the following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
G1   serious  Instruments X and Y share filter set 0x00. A failed     Each failed slot counts its unsent entries    unit test two instruments alternating
              copy holds 22 entries alternating X, Y, none merged.    and leaves every walk when the count reaches  in one filter set (``seq_check``)
              The first X and Y lookups send every restore, but the   zero, and the background walk takes a turn
              slot still counts as not replayed, so every later X or  after every lookup that walked. An entry of
              Y lookup walks 22 sent entries (47 cycles) while keys   another instrument whose fold differs costs
              arrive every 24 cycles, the background walk never gets  one cycle. The stream is bounded at 105
              the log, and once 8 keys are open about every second    cycles key to verdict with no key dropped
              entry of the next packets is dropped.                   (seq_check 6).
G2   serious  By the sums of specification 10.2 a lookup behind a     Open. Specification 10.5 bounds each case     latency check of every scenario;
              late FCS failure takes 751 to 794 ns, and about 1.2 us  after a failure, and with the full allowance  ``lat_fail_random``,
              in the G1 stream, and no exemption covers it.           of frames ahead every one exceeds 700 ns, a   ``lat_fail_run_sets``,
                                                                      known issue. The testbench checks every live  ``lat_fail_shared_sets``
                                                                      envelope.
G3   minor    The after-failure sum of 10.2 left out the barrier wait Specification 10.5 adds the barrier term.     arithmetic in specification 10.5
              of up to 18 cycles behind the failed copy's open
              verdicts.
G4   wording  Specification 8.4 put one or two restores ahead of a    The bound is the number of unmerged entries   documents only
              waiting lookup, although a walk can queue up to 23.     of the instrument in the failed copies (8.4,
                                                                      sram_ctrl 7.1).
G5   wording  The paired restore was said to go in the next frame,    "A later frame, the next one unless a table   documents only
              although a table command or a lower channel's pair can  command or a lower channel's pair takes it"
              take that frame.                                        (8.4, sram_ctrl 1 and 7.1).
G6   wording  Log rows were called 71 bits wide, although bit 71      72 bits throughout seq_check.                 documents only
              holds the sent mark.
G7   wording  Specification 11 did not say what the sequence model    Specification 11 names the omitted filter     documents only
              leaves out.                                             sets, links, generations, walk cost and
                                                                      spacing.
H1   serious  A demoted, B up but silent. A's N-1 ends bad, so E      A full window (E + 63 settled) releases E     scenario ``window_release_held``
              waits at N-1 for GAP_TIMEOUT while A's held N to N+3    like the wait timer (ab_arbiter 7).
              fill the slots. With 100-byte payloads A's N+63 ends
              after about 84 us and restarts the numbering, which
              discards the four good held copies and reports no gap.
H2   minor    A demoted and B in lockstep; B loses E. A's E+1 ends    None. Every scan release ends the demotion,   unit tests
              good and B's E+1 passes, so the demotion ended at a     because a demotion kept across such gaps      ``single_gap_held_demoted``,
              single-line gap of B.                                   fills the slots with queued reissues and      ``single_gap_standby_demoted``,
                                                                      loses a packet. The cost is a retract and a   ``single_gaps_slots_full``
                                                                      reissue (ab_arbiter 11 and 15).
H3   wording  Interface 4.3, specification 8.1 and datasheet 15       Aligned with datasheet 5, 6.2 and 11.         documents only
              disagreed with datasheet 5, 6.2 and 11 on when the
              line's copies are first copies, on the demotion run and
              on a repeat's slot.
==== ======== ======================================================= ============================================= ======================================

10. Window Release Behind a Failed Packet
=========================================

A review of the window release and of the demotion end at a timer release
found the faults in the following table.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
M1   serious  As H1, but the demoted line's copy of E+63 fails its    The window also counts as full while the      scenarios ``window_release_failed``,
              FCS, so the window never becomes full, and E+64 passes  newest live header numbered E+63 or E+64 is   ``window_release_lost``; the skipped-
              outside the window and restarts the numbering,          that far ahead, whatever its status           packet case is untested
              discarding the good held copies.                        (ab_arbiter 7). Good held copies are still
                                                                      discarded at a restart by a line that skips
                                                                      two or more packets while E waits.
M2   minor    A single-line gap of B just before a pause longer than  None, for the reason given under H2           unit test ``single_gap_pause_demoted``
              GAP_TIMEOUT ends the demotion through the timer         (ab_arbiter 11).                              (``ab_arbiter``)
              release.
M3   wording  Interface 4.3 gave only the release after an own-line   Interface 4.3 and specification 8.1 name the  documents only
              good end, and specification 8.1 did not cover copies    timer and window releases.
              held behind a missing packet.
==== ======== ======================================================= ============================================= ======================================

11. Single-Lane Rate, Response Order and Latency Bound
======================================================

A review of the single-lane rate of the ring manager, of the order of
frames and register responses in ``link_tx`` and of the busy-period bound of
specification 10.2 to 10.5 found the faults in the following table. It was
made from the documents and one excerpt of ``link_tx``, and nothing was
simulated.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
P1   serious  Two packet gap events take the slow path (18 clocks)    Open in part. Specification 10.2 adds the     arithmetic in specification 10.4; no
              because a stopped lane holds an earlier event, and a    event chains (42 + 9N, and 39 + 9N behind two scenario
              register response is taken in the gap after them. The   events) and 10.4 lists the case as over 700
              live envelope behind them leaves 738.0 ns after its     ns.
              last byte, while the bound assumed every ring manager
              frame ahead offered within 7 + d clocks.
P2   minor    Specification 10.2 and 10.3 still gave the former       Specification 10.1 to 10.3 give the rate of   documents only
              single-lane rate of 13 or 14 clocks, and a lane of one  the normal path, the idle path offered eight
              word with a descriptor in hand loses up to 4 clocks,    clocks after a take, and the 4 lost clocks.
              which no document stated.
P3   minor    A lane whose host room has come back drains at the link Specification 10.3 counts up to three frames  arithmetic in specification 10.4
              rate, and a lone live envelope of another lane finds up of a draining backlog, and 10.4 lists the
              to three frames of the drain ahead of it (598.0 ns),    case.
              while 10.3 counted none.
P4   minor    The measured table of the bound left out its own worst  The latency bound run record recounts it with runs/latency_bound.md
              traced envelope of lat_stacked, 94 clocks from its      eight frames ahead.
              descriptor to the pins.
P5   minor    After a link_clk reset the reference model allowed 3.06 The model allows 3.4 us a request after a     scenario reset_link
              us a request, below the 3.38 us of a response that      link_clk reset (Reference Model, register
              waits out RESPONSE_WAIT, so the sync could come before  timing).
              the last answer.
P6   wording  Link datasheet 4.6 argued that a response that waited   The argument is dropped, and specification    documents only
              out RESPONSE_WAIT goes ahead only of exempt frames,     10.3 counts one response ahead.
              although reissue and event frames fill the link beside
              live envelopes.
==== ======== ======================================================= ============================================= ======================================

12. End of Demotion, Held Merge Entries and Backlog Withdraw
============================================================

A review of the end of a demotion at every scan reissue, of the checker's
four held merge entries, and of the ring manager's backlog withdraw and pool
read copies found the faults in the following table. It was made from the
documents and the RTL of the three units. The unit testbenches of the
arbiter, the checker and the pool were run on ``f4a0f26`` and failed only on
listed misses, and the cases of Q1 and Q4 were run on scratch copies of two
of them. The pool read copies gave no failing case.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
Q1   minor    Line A runs 400 ns ahead of B and fails every odd       Specification 8.4 counts every reissue, scan  scratch copy of the arbiter unit
              1,452-byte packet, and B loses single even packets.     reissues included, and gives the case. The    testbench, not kept, with the
              Each scan reissue of A's held copy ends A's demotion,   loss itself is none yet, because a demotion   ``demoted_gaps`` input, B losing
              so A's next odd copy goes first and fails, and every    kept across such gaps lost packets in the     N + 2, N + 6 and N + 10 and A failing
              loss of B queues two reissues instead of one. With B    ``demoted_gaps`` tests (H2, K33).             its odd copies, 45 us a reissue.
              losing one packet in six on all three channels they                                                   N + 11 and N + 13 are lost on f4a0f26
              need 93 to 114 us of token time and replay every                                                      (3 buffer full drops) and none with
              72.9 us, and the slots fill within 0.3 to 0.5 ms,                                                     the arbiter of 636b831
              although the failed first copies are 72.9 us apart,
              more than the 44.2 to 54.7 us that specification 8.4
              asked of them.
Q2   minor    Specification 8.4 let a channel that alone fails every  Specification 8.4 corrected. The fifth packet arithmetic in specification 8.4
              44-entry packet fall behind by 2.6 to 6.1 us a packet,  of the example is still lost at 49.0 us.
              and the first reissue of the three-channel example hold
              its slot until 61 to 72 us. A replaying checker takes
              no token, so each later failed copy stops the reissue
              for 4.8 us of every 12.1 us, and the figures are 7.4 to
              10.9 us and about 90 to 105 us.
Q3   minor    Specification 8.4 undid a run of one instrument, or of  Each first-copy context has a bank of two     unit test ``live keys beside a first
              up to four in turn, with one restore per instrument,    held entries, so the other context's writes   copy of the other line (700 ns)``: one
              and a walk sent at most 9 restores. Both first-copy     take no place (``seq_check`` datasheet 4.4,   restore of X and one of Y
              contexts share the four held entries. When a first copy decision 8), and specification 8.4 says so.
              of the other line logs a write of another instrument
              after each write of the copy, a run of one instrument
              keeps an entry every fourth write (12 of 45), and an
              instrument on every third write keeps 15.
Q4   serious  The alternating stream of ``seq_check`` datasheet 6,    Each first-copy context has a bank of two     unit test ``live keys beside a first
              with A's copy of N - 1 lost, so that B's copy is        held entries (``seq_check`` datasheet 4.4),   copy of the other line (700 ns)``: 40
              decoded as a first copy beside A's failed N and writes  so N keeps one entry of X and one of Y        to 45 cycles at 8 of 11 offsets on
              22 other instruments, one after each write of N. N      whatever the other line's first copy writes.  deaba24, 17 to 26 cycles with one
              keeps 6 entries of X and 6 of Y instead of 2 and sends                                                restore each on f44eaa9
              12 restores, and the keys of N + 1 take 40 to 44 cycles
              to verdict against the bound of 30 that specification
              10.5 uses. With no frame ahead an envelope then leaves
              802.0 to 848.7 ns after its last byte, where 10.5 lists
              the stream as met.
Q5   wording  Specification 8.1, interface 4.3 and model 5.1 said     The other line has not delivered the packet   documents only
              that a scan reissue ends the demotion because the other by then (8.1, interface 4.3, model 5.1).
              line has lost the packet. A line that lags by more than
              a packet delivers its copy after the reissue, and that
              copy is dropped as settled.
Q6   wording  ``seq_check`` datasheet 4.4 said that a write after a   The datasheet names the case.                 documents only
              change by the other context or a restore is never
              merged. When the other line's failed copy wrote the
              instrument and its restore put the value back, the
              write is merged, and the merged entry restores the same
              word as two entries would.
Q7   minor    The pool unit test of a backlog drain beside a live     The test reads the ring manager's commits     unit test ``backlog drains beside a
              head fails a backlog frame only if the frame before it  through a probe and checks the withdraw rule  live head``, both consumers: a copy
              was offered in or after the live take clock, so it      at every commit of a backlogged lane.         without the take term of the withdraw
              passes a commit in the clock after the take. Ring       Testbench document 13 states the exact rule.  fails at 4 of 48 offsets in each,
              manager datasheet 6.4 forbids that commit, and only the                                               the committed RTL at none (``96b1fe3``)
              withdraw's term for a data descriptor taken in the
              clock before prevents it. The testbench document states
              the looser rule.
==== ======== ======================================================= ============================================= ======================================

13. Reissue Ring and Composite Walk Restore
===========================================

A review of the checker's reissue ring and of the composite restore of a
walk found the faults in the following table. It was made from the
documents and the RTL of the checker and the decoder. ``make test-seq`` was
run on ``e1e0198`` and failed only on K5. Scratch copies of its testbench
ran the composite with one copy writing an instrument 1 to 15 times in a
rotation of three instruments, with a chain broken by the other context's
write, and with two failed copies writing one instrument, for lookups 0 to
160 cycles after the failed end, and every lookup saw the word that
restoring the entries one by one gives. A composite differs from one-by-one
restores only when the word holds the value before of a joined entry other
than the first. The word returns to a value that the failed copy overwrote
only through the restore of another copy's write from that value, whose
entry is then sent, and no such case was found. The round trip, the fill
times of the three-channel and one-channel runs and the model's slot bound
in specification 8.4 and model 6 were recomputed without a fault, and the
16 rows that the ring holds back cover what the decoder can still deliver.
Two failed copies that wrote one instrument are restored in the order of
their failed ends, which is the known weakness of specification 11.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
R11  minor    A ``sys_clk`` reset alone resets the checkers, and with None. Specification 9 and interface 5.2 state none, derived from specification 8.4
              them every item in the reissue rings. In                the loss, and it is listed as K68. A report   and interface 5.2
              ``fcs_run_alternating`` on all three channels each ring of the lost packets would need the checker to
              gains about 38 items a failing packet (specification    tell the arbiter which reissues it dropped.
              8.4), so after the eighth about 300 entries and ends,
              some six 44-entry packets a channel, wait for the token
              and take 0.3 to 0.4 ms to drain. A ``SOFT_RESET`` bit 9
              write in that time drops them. The arbiters settled
              these packets when their reissues were queued and freed
              the slots when the decoder took the end tokens, and
              they are not reset, so no packet gap or channel reset
              event follows. Specification 9 says that the checkers
              lose only the entries whose verdicts were in flight,
              and the model's optional window covers lookups from 5
              us before the reset.
R12  minor    Specification 10.5 lists which cases meet 700 ns with   None. The walk is serial, and the case is     top-level scenario
              no frame ahead, but not an instrument that the failed   listed as K67 with the scenario that misses.  ``lat_fail_rotation`` (K67), unit
              copy wrote several times while its writes rotated                                                     tests of the rotation in one set and
              through three instruments, so that nothing merges. The                                                in three sets
              walk then costs two cycles a further entry and the
              composite one controller frame. A scratch copy of the
              unit testbench on ``e1e0198``, with the lookup 20 to 58
              cycles after the failed end, measured ``K`` of 28 to 32
              cycles for three writes, 32 to 35 for five and 52 to 55
              for fifteen, which gives up to 720.7, 752.7 and 966.0
              ns.
R13  minor    No test of the unit testbench walks two entries of one  Unit tests of a rotation of three instruments ``make test-seq``, 1,982 passed, 1
              instrument, so the composite's join compare is never    in one set and in three sets, of a chain      failed (K5); a join that ignores its
              exercised. A scratch copy of ``seq_check`` that joins   broken by the other context, and of a lookup  compare fails 15 checks
              every later entry whatever its value after passes       during the background replay, each checking
              ``make test-seq`` exactly as the design does (1,268     the restores against one-by-one restores.
              passed, 1 failed, K5). A copy whose chain of X is
              broken by the other context's write (X 101, 102, 104
              and 105, with 103 written by the other context) then
              restores X to 100 instead of 103, and the next packet's
              X:106 is judged against 100.
R14  wording  ``seq_check`` datasheet 4.5 said that the decoder keeps The datasheet and testbench document 15.2     unit test ``reissue ring closes at 480
              up to 16 reissue beats after ``reissue_go`` falls,      state the decoder's rule. The 16-row reserve  rows`` (482 items with a 16-clock
              which can bring about five entries and ends. The        holds with room.                              decoder model)
              decoder issues no context-2 beat while ``reissue_go``
              is low, and 16 beats of 4 bytes cannot hold five
              entries and ends anyway. Only the beats issued in the
              last five cycles still bring items, at most an entry
              and its end.
R15  wording  Specification 8.2 gave context 2 at least two cycles in Specification 8.2 corrected.                  documents only
              three at wire rate. Beside two first copies, each
              taking at most a beat every three cycles, it gets one
              in three, which specification 8.4 (11.6 us for a
              44-entry reissue) and the model's slot bound use.
R16  wording  In the demotion example of specification 8.4, the 68.1  Specification 8.4 and README K33 corrected.   arithmetic in specification 8.4
              us that the replay leaves of a 72.9 us period check     The conclusion stands.
              54.8 to 67.8 entries at ``k = 3``, not 55 to 69. The
              ring then gains 22 to 35 items a period and closes
              after 14 to 22 periods (1.0 to 1.6 ms).
R17  wording  ``seq_check`` datasheet 6 gave 15 restores for a lookup Datasheet 6 corrected.                        scratch run of R12 with the three
              after a copy that rotates three instruments through one                                               instruments in one set and one fold:
              set and one fold. With the composite a walk sends two.                                                at most two walk restores, ``K`` of
                                                                                                                    112 to 115 cycles
==== ======== ======================================================= ============================================= ======================================

14. Reissue Credits, Parked Reissues and the Two-Way Merge Table
================================================================

A review of the plan for three reissue credits, parked reissues and the
checker's merge table found the faults in the following table. It was made
from the plan, the specification and the datasheets of the pool units and
the checker, by working cases clock by clock, and no simulation was run for
it. Findings R22 to R25 and R27 were then measured in the top-level runs of
the parked reissues, which led to the quiet link of specification 8.6. The
Gray-coded return count, several returns in one clock, host-room changes,
the instrument order within a lane and the merge table against starts, slot
reuse, the other context's writes, restores and lost writes gave no failing
case, and the SRAM load of two channels replaying beside one reissuing at
the full credit rate was recomputed at 83.8 M accesses/s against 87 M/s.
The review also found that the former single token was lost for good at a
``sys_clk`` reset while a checker held it, and that a ``link_clk`` reset
alone could bring the token home twice or lose it. The credits' recovery of
R26 covers both.

==== ======== ======================================================= ============================================= ======================================
ID   Severity Failing case                                            Fix                                           Covering test or run
==== ======== ======================================================= ============================================= ======================================
R21  serious  A checker drops a promoted reissued entry, and in the   The checker counts the returns it owes and    unit test dropped entry's return and a
              cycle of the drop's ``tok_free`` it also returns a held pulses ``tok_free`` once a cycle until the    held credit's return (eight offsets,
              credit because a failed end has arrived. The two        count is zero (seq_check datasheet 4.5).      twice), which merged the returns at
              returns share one pulse, one credit is lost, and after                                                offset 6 on 357e580
              three such losses no reissued entry is checked on any
              channel until a ``decode_clk`` reset.
R22  serious  Four reissued words of one instrument wait in lane 3    Three credits, granted at most once every 12  top-level fcs_run_alternating,
              when a live envelope for lane 3 is taken, and all four  cycles, and a second or third credit only     fcs_run_beside, lat_fail_run,
              leave ahead of it (744.7 to 791.3 ns with nothing else  while the link is quiet (live load below      lat_fail_together, lat_fail_run_sets,
              ahead). With older live words of two other lanes each   about 4.7 M envelopes/s, specification 8.6).  a4_demoted_repair within 700 ns; K71
              behind two reissued words, six frames are ahead (864.7  Under load a reissue takes its age turn with
              to 911.3 ns). With three credits and parked lanes the   one credit out, as with the former token, so
              top-level runs found 1 to 3 reissued frames ahead of 13 one reissued frame at most is ahead of a live
              of 14 envelopes over 700 ns.                            envelope. On a quiet link up to three can be
                                                                      ahead in the envelope's own lane, which is
                                                                      listed as K71.
R23  serious  A parked lane counted as a live data head for the event Events go ahead of parked lanes as of         fcs_run_alternating and fcs_run_beside
              rule, so a retract waited behind parked reissues until  backlogged ones, in rule 3, the lone-event    within 700 ns; run record Pool out of
              overdue (2.7 to 2.9 us) and the live envelopes behind   test and the event-or-winner choice           context, section 24
              it in its lane left about 2 us late.                    (ring_manager 6.4).
              fcs_run_alternating gave 2,529.1 ns.
R24  serious  Live traffic that leaves no gap of 22 link clocks       Parked lanes that see no parked frame start   top-level lat_fail_run,
              between takes holds every parked reissue. A 1,024-word  for 47 clocks contend as live until one       fcs_run_alternating; longest gap
              backlog drain holds them for 61 us, and three channels  starts a frame, so a reissued frame leaves at between reissued frames 553 ns on
              at wire rate let about 0.47 M reissued entries/s out,   least every 54 to 62 clocks (2.42 M           0c530bf (run record Pool out of
              so a channel failing one packet in four closes its ring entries/s) under any load. Under load the     context, section 24)
              after about 1 ms.                                       credits fall back to one and no new lane is
                                                                      parked.
R25  moderate The plan's 9.7 to 11.9 M entries/s on an idle link is   Specification 8.4 gives 6.8 M entries/s on a  arithmetic in specification 8.4;
              not reached. The gate after a take lets one parked      quiet link. Reissued descriptors no longer    fcs_run_long (thirty failing 44-entry
              frame out per 22 clocks (6.82 M/s), and a reissued      make a lane live or withdraw a parked         packets, 12.744 us apart) delivers
              descriptor withdrew a parked proposal.                  proposal.                                     every packet
R26  serious  The credit count went wrong across resets: a            Both sides of the Gray return count are reset unit tests check_rst brings held
              ``decode_clk`` reset alone restarted one side of the    with the pool's crossing from either reset,   credits home, reclaim forgets trackers
              return count, a ``link_clk`` reset alone lost credits,  ring_manager forgets its trackers and waiting and returns, credits capped at three
              and a ``sys_clk`` reset lost every credit that a        returns during ``reclaim``, the credits held
              checker held (the former single token was lost the same by each checker come home as the checkers'
              way).                                                   reset ends, and the credits home are capped
                                                                      at three.
R27  moderate After a live word ends a lane's parking, the reissued   None. The extra logic cost 111 LUT4. The      none beyond K71
              words behind the first take their own older stamps and  frames are counted in the own-lane term of
              can go ahead of older live words of other lanes.        K71.
R28  moderate Two instruments of one set and one fold (5 and 65,541)  The merge table has two ways in each of eight unit tests instruments 5 and 65,541 in
              written in turn evicted each other in a one-way merge   sets per context (seq_check 4.4), so the two  turn (two entries, exact restores);
              table, so a 22-write copy left 22 entries where the     newest entries of a context are always held.  the 30-clock bound of the alternating
              former held entries left two (1,090 to 1,137 ns for the                                               pair fails at some controller frame
              next lookup).                                                                                         phases, K70
R29  minor    Two logged writes of one set in consecutive verdict     None needed: the way and its link are written unit tests of logged writes of one
              takes might need the first write's way and link before  at the end of the second cycle after the      merge set three clocks apart
              the LUT RAM holds them.                                 take, and the earliest next take reads them
                                                                      (seq_check 4.4).
R30  minor    A live envelope entering an empty lane while a reissue  A reissue never takes the idle path, so a     pool unit test one parked frame at
              is parked could miss the idle path and wait up to 7     parked lane cannot hold it. A live envelope's most ahead of a live envelope; no test
              clocks more.                                            idle path tests only its own lane.            of a live envelope on the idle path
                                                                                                                    beside a parked lane
==== ======== ======================================================= ============================================= ======================================
