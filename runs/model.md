# Protocol Model Checks

## 1. Models

Two Murphi models were checked with Rumur 2025.02.02 (Debian package `rumur`) before the RTL of the link, lane and sequence-table blocks. `make -C model` generates each verifier with two threads (`THREADS`), compiles it with `cc -O2 -mcx16` and runs it with a 300 s limit. A run passes only when the verifier exits with status 0 and prints `No error found`. Every model also carries cover properties, and an uncovered one is an error, so no check passes without reaching its case.

`link_lanes.m` holds the card's lane queues over the shared pool (quota, cap for a lane without host slots, event reserve), the per-lane event queues with lane masks, the reissue token, the scheduler, frame numbering, the replay buffer and the retrain state machine. The forward link loses or corrupts frames, and the return link loses messages. The bridge accepts frames in order, discards old ones, requests retraining, checks the sequence word, fans out events and repeats acknowledgements and reader positions. Host consumers read at any time and may stop for good.

`seq_pipeline.m` is cycle accurate in `sys_clk`. It holds the SRAM with its four-cycle read latency, forwarding of in-flight writes, one channel's request FIFO carrying lookups and restores, the restore register of `sram_ctrl` with the wait of a lookup of its instrument, register changes as read-modify-writes, FCS pass and fail, and the start of a reissue. The checker side holds the lookup queue, the failed-end barrier, the undo logs, the background replay of the oldest failed copy from its newest entry down, and the walk of the head lookup, which sends the unsent entries of its own instrument in every failed copy whose barrier has lifted, oldest failure first, newest entry first. It runs in `decode_clk` and is modelled as rules that fire between any two `sys_clk` cycles. A shadow table executes every access atomically in issue order.

The undo rule has changed five times since the first version of this model. A lookup used to take every pending restore of its instrument at issue in `sram_ctrl`, then waited in the checker for its hash chain, then for its chain only when the write filter showed a write of its instrument, and then for a single entry sent out of chain order when its filter set held one entry. Now the log is linked per filter set, and the model's walk compares instruments exactly, as the RTL's walk does, so a lookup waits while any failed copy whose barrier has lifted, replayed or queued, holds an unsent entry of its instrument. The restore that a walk sends goes next, or a background restore that was already read goes first, and the model explores both orders. The filter answer register, the chains and the two layouts of X and Y are gone, because the exact walk makes the checker's rule independent of which set X and Y share. In `sram_ctrl` a lookup waits only while its channel's restore register holds its instrument, and that restore is then issued next and the lookup after it, which with one channel is the pair of one frame that the controller now issues (`sram_ctrl` datasheet 5.2).

`make -C model` runs the sequence model in two forms. In `seq_pipeline` each of P and Q passes or fails. With two first copies every lookup that waits for a replay belongs to a copy that has not failed, so none can wait for a copy queued behind another. `seq_pipeline_queued`, which the Makefile generates from the same source with `QUEUED` set to 1, makes P and Q fail and adds a third first copy R (packet N+2), whose one entry arrives after both failures and whose lookup therefore walks the copy queued behind the replay of the other (review finding F2). To stay small it fixes P to X:1 and the register change to the subscription of X.

## 2. Sizes

The sizes were chosen as the smallest at which the requests collide, and are listed in the following table.

| Model          | Parameter                    | Value                                         |
|----------------|------------------------------|-----------------------------------------------|
| `link_lanes`   | lanes                        | 2, ring sizes 1 and 2 slots                   |
|                | pool, event reserve          | 3 words, 1 word                               |
|                | quota, cap                   | 2 words, 1 word                               |
|                | replay window, frame number  | 2 frames, 2 bits                              |
|                | training length              | 1 frame                                       |
|                | traffic                      | 2 data envelopes, 1 retract, 1 reissued entry |
| `seq_pipeline` | instruments, sequence values | 2 (X, Y), 0 to 3 (0 to 4 in `_queued`)         |
|                | read latency                 | 4 cycles, write issued in cycle t+5           |
|                | checker lookup queue         | 2 lookups                                     |
|                | request FIFO                 | 2 requests, lookups and restores              |
|                | undo log size                | 2 entries per first copy                      |
|                | restore register             | 1                                             |
|                | undo log                     | exact walk of the head lookup's instrument    |
|                | copies                       | P (packet N), Q (packet N+1), their reissues; R (packet N+2) in `_queued` |
|                | packet contents              | P 1 or 2 entries, Q 1 or 2 entries, 9 choices; in `_queued` P X:1, Q 3 choices, R X:4 or Y:4 |
|                | register changes             | 1 (subscribe X, unsubscribe Y or disown X; subscribe X in `_queued`) |

Lane 0 has a one-slot ring so that a retract can find one of its lanes full while the other is ready. Both rings at two slots need a third data envelope to reach that case. That version has 70 million states and its liveness pass did not finish in 300 s, so it is not run.

The first version of the new model had a checker lookup queue of 3, the four combinations of chain and bucket of the earlier store in one run and nondeterministic chain order in the replay. It reached 40.7 million states in 390 s, and a run of two layouts reached 20.2 million states and was stopped in its liveness pass after 600 s. The queue of 2, the datasheet's replay order (section 5), the split into two runs and a table command that takes any free decision instead of a pending state brought `seq_pipeline` under the limit.

Two-bit frame numbers are safe with a two-frame window. The card replays from the last acknowledgement, which is never older than its oldest unacknowledged frame, so a sequenced frame reaching the bridge is between W behind and W-1 ahead of the expected number. An idle frame carries between 0 and W ahead. Both ranges fit in 2^k values when 2W <= 2^k, and the bridge treats a good frame as already written when the expected number minus the frame number, modulo 2^k, lies in 1 to W. At full size this is 2 x 512 <= 65,536. A run with one-bit numbers and a two-frame window fails (section 4).

## 3. Results

The runs of `make model` with two threads are listed in the following table. Memory was not measured in these runs.

| Model                 | State  | States    | Rules fired | Time  | Result         |
|-----------------------|--------|-----------|-------------|-------|----------------|
| `link_lanes`          | 29 B   | 3,046,044 | 19,947,842  | 69 s  | No error found |
| `seq_pipeline`        | 88 B   | 4,972,136 | 11,768,808  | 168 s | No error found |
| `seq_pipeline_queued` | 88 B   | 1,362,575 | 3,384,409   | 34 s  | No error found |

The sequence model before and after the change of the undo rule compares as follows. The old figures are from a rerun of the old model with two threads.

| Model                       | Rule for a lookup with restores pending       | States    | Time  |
|-----------------------------|-----------------------------------------------|-----------|-------|
| old `seq_pipeline`          | takes them at issue in `sram_ctrl`            | 1,350,083 | 38 s  |
| `seq_pipeline`              | waits for its chain and its bucket, separate  | 7,514,551 | 285 s |
| `seq_pipeline_shared`       | the same, X and Y in one chain and bucket     | 5,165,578 | 178 s |
| `seq_pipeline`, merged log  | chain and bucket, separate                    | 7,078,452 | 265 s |
| `seq_pipeline_shared`, merged log | the same, shared                        | 4,864,992 | 184 s |
| `seq_pipeline`, filter      | filter and chain, restore register            | 6,058,795 | 181 s |
| `seq_pipeline_shared`, filter | the same, X and Y in one chain              | 4,818,275 | 150 s |
| `seq_pipeline`, answer      | registered filter answer, single entry first  | 6,146,514 | 211 s |
| `seq_pipeline_shared`, answer | the same, X and Y in one chain and set      | 4,893,837 | 164 s |
| `seq_pipeline`, now         | exact walk of every failed copy, either order of walk and background | 4,972,136 | 168 s |
| `seq_pipeline_queued`, now  | the same, P and Q fail, R's lookup walks the queued copy | 1,362,575 | 34 s |

The second and third rows are from the model before undo entries were merged (section 5). The last two rows are the runs of the results table. The exact walk removes the answer register and the chain flags from the state, so `seq_pipeline` has about a fifth fewer states than with the registered answer, although both orders of a walk restore and a background restore are explored. The first run of `seq_pipeline_queued` left every start state of `seq_pipeline` in place and had passed 64 million states after 390 s when it was stopped; fixing P and the register change brought it to the figure above.

`seq_pipeline` runs 132 s inside the limit on this machine. A model that reaches the limit is cut further, not given a longer one.

`link_lanes` is unchanged. Its earlier run with 15 threads took 53 s.

The properties checked are listed in the following table.

| Model          | Property                                                           | Kind                |
|----------------|--------------------------------------------------------------------|---------------------|
| `link_lanes`   | envelope written once, in lane order, on its own lane              | assertion at bridge |
|                | sequence word equals the ring position                             | assertion at bridge |
|                | no unread slot overwritten                                         | assertion at bridge |
|                | retract after the packet's envelopes, before its reissued entry    | assertion at bridge |
|                | no envelope ahead of an older event, no event ahead of older data  | assertion at bridge |
|                | pool never over-allocated, event reserve kept                      | invariant           |
|                | reissue token unique                                               | invariant, assertion|
|                | drops counted once                                                 | invariant           |
|                | acknowledgement and reader position within what was sent           | assertion at card   |
|                | every state can reach idle with all envelopes of running lanes written or counted, token home, link aligned | liveness |
| `seq_pipeline` | value seen at read return equals the shadow at issue               | assertion           |
|                | verdict equals the shadow's verdict                                | assertion           |
|                | table equals the shadow whenever the pipeline is empty             | invariant           |
|                | subscribed and owner changed only by register writes               | invariant           |
|                | failed copy's {seq, seen} back to the value before it, unless a later access wrote them, checked per instrument when its last restore is issued | assertion |
|                | no entry of a passing first copy dropped as duplicate              | assertion           |
|                | reissue only after every restore of its copy has been sent          | invariant           |
|                | reissue lookup only after every restore of its copy and instrument has been issued | invariant |
|                | lookup of an item that arrived after a failure issued only after the failed copy's restores of its instrument | assertion at issue |
|                | lookup of an item that arrived after a failure never reads a value the failed copy wrote | assertion at issue |
|                | every state can drain with every copy finished                     | liveness            |

The old invariant that a reissue starts only after its copy's restores are applied no longer describes the design. The checker now starts the reissue once the restores are sent, and a restore of another instrument can still wait in the store while a reissued lookup goes ahead. The invariant was therefore split into the two reissue rows above. The last two assertions are new. They check the rule that the old model enforced by construction, that an item arriving after a failure never sees the failed copy's write, and the planted fault of section 7 is caught by them.

The covers are listed in the following table. Every cover must be hit in both forms. The cover of a walk into a queued copy is reachable only in `seq_pipeline_queued` and holds trivially in `seq_pipeline`.

| Cover                                                      | Case                                                              |
|------------------------------------------------------------|-------------------------------------------------------------------|
| lookups of one instrument forwarded                        | two lookups of one instrument in the pipeline at once              |
| lookup waits for the restore register of its instrument    | replaces the bucket wait of the store                              |
| restore in flight                                          | unchanged                                                          |
| subscribed while the failed write is in place              | unchanged                                                          |
| late entry of a first copy                                 | unchanged                                                          |
| both copies undone                                         | unchanged                                                          |
| lookup held by a restore of its own instrument             | item after a failure waits in the checker for its walk            |
| lookup free to go past an unsent restore of another instrument | the walk passes over other instruments                        |
| restore of the head lookup's instrument sent ahead of the background order | the walk sends an entry that is not the replayed copy's newest |
| head lookup walks a copy queued behind the replay          | R's walk into the second failed copy while the first still has entries (`_queued` only) |
| lookup issued while the restore register holds another instrument | lookup overtakes a restore in `sram_ctrl`                  |
| restore waits at the FIFO head for the register            | second restore of the channel behind a full register               |

The old cover of back-to-back lookups in adjacent stages cannot be reached any more. The eligibility of a channel's lookup is registered, and a channel popped in one cycle is not picked in the next, so one channel issues at most every other cycle. Forwarding is still exercised, because a read issued two cycles after a lookup of the same instrument returns before that lookup's write.

Both models use Rumur's default stuttering deadlock check. The sequence pipeline starts a new scenario once it has drained, so that a drained state has a successor and the check fires only on a stall. Rumur's liveness property holds when some state satisfying it is reachable from every reachable state. It assumes no fairness, so the check shows that no state is stuck, not that every run finishes.

## 4. Counterexamples and fixes

Each case below was run on a copy of the model with the draft rule in place of the rule now in the model. The write filter and the restore register passed both layouts on their first run, so they added no counterexample and no scenario. The exact walk passed `seq_pipeline` on its first run. Its second form failed once on its own stimulus (M1), which was then corrected, and no rule of the design changed. The results are listed in the following table.

| Case | Draft rule                                         | Draft result                                              | States | Rule now in the model                                   |
|------|----------------------------------------------------|-----------------------------------------------------------|--------|---------------------------------------------------------|
| L1   | envelope accepted unless its lane is over quota    | `no free data word in the pool`                           | 874    | drop and count when no data word is free                |
| L2   | bridge leaves retraining on training frames        | `training frame while aligned`                            | 61     | aligned bridge ignores training frames                  |
| L3   | (frame number width)                               | one-bit numbers, `envelope written twice or never sent`   | 27,485 | two-bit numbers, window of 2                            |
| L4   | at most one reissued envelope in the pool          | `one reissued envelope in the pool`                       | 2,920  | wording only, token rule kept                           |
| S1   | newest-packet mark advances on FCS pass            | `entry of a good packet dropped as duplicate`             | 32,815 | mark advances when a first copy's first entry is checked |
| S2   | log replayed when the FCS fails                    | `failed packet not undone exactly`                        | 280    | log replayed once every lookup of the copy has returned |
| S3   | barrier lifts when the copy's own verdicts are back | deadlock                                                  | 355,377 | barrier lifts once every earlier verdict is back        |
| M1   | (stimulus of `seq_pipeline_queued`) R is X:3        | `entry of a good packet dropped as duplicate`             | not recorded | R is X:4, newer than every entry of P and Q     |

**L1.** D1 is queued on lane 0 and D2 on lane 1, which uses both data words of the three-word pool. The packet fails, the retract takes the reserve word, and the reissued D1 finds lane 0 at one word, under its quota of two, so it is accepted with no word left. At full size the quotas add up to 16 x 1,024 words against 2,016 data words, and two lanes at quota already overfill the pool. An envelope that finds no free data word is now dropped and counted on its lane like an over-quota drop.

**L2.** A return message is lost, the card's return-link timer fires and it sends training frames to a bridge that is still aligned. The draft only describes training frames that end a retrain request. The bridge now takes training frames in any state, and an aligned bridge keeps its expected number. The replay that follows is discarded where it is already written.

**L3.** With one-bit numbers the card sends D1 and D2 as frames 0 and 1, and the bridge writes both and expects 0 again. A stale retrain request starts training, the training frame is lost, and the bridge's acknowledgement of frame 1 reads as acknowledging nothing. The card replays frame 0 and the bridge writes D1 a second time.

**L4.** This case adds a second reissued entry and a fourth pool word to the model. Lane 0 has no free host slot after D1, so the reissued D1 waiting there returns its token, and the next reissued entry enters the pool beside it. The token rule is needed so that a stopped lane cannot hold up recovery. The specification should say that at most one reissued envelope waits in a lane with a free host slot. Reissued envelopes in lanes that regain slots are backlogged and are served after live heads, so the one-frame latency term still holds.

**S1.** P is packet N with X:1 and Q is packet N+1 with X:3, both first copies in flight. Q's lookup is issued first and writes X = 3. P's X:1 is not newer, and its packet is not older than the newest packet checked, because that mark waits for Q's FCS. The entry is dropped as a duplicate and P then passes. This is the failing case of review finding R1 again. The mark now advances when a first copy's first entry is checked, while the expected packet number and the 64-packet window still advance only on an FCS pass.

**S2.** P's lookup of X:1 is still in the request queue when P's FCS fails. The log is empty, nothing is restored, and the lookup then writes X = 1, which stays. The checker now replays the log only once every lookup of the copy has returned its verdict.

**M1.** P is X:1 and Q is X:3, both fail, P first, and R, the third copy, carries X:3. After both undos Q's reissue checks X:3 late and writes 3, and R's X:3 is then a duplicate of it. The design's verdict is right, because a later packet repeating an instrument's sequence number is a duplicate, and R's entry was made X:4. No state count was kept for this run.

**S3.** P is X:1 and Q is X:3, and Q's key is still in the checker's lookup queue behind P's lookup. Q's end fails, then P's. P's verdict comes back, so under the specification's wording P's barrier lifts and P's log holds X in chain 0. Q's lookup is at the head of the queue and waits for chain 0, while P's slot waits for Q's slot, which was failed first and cannot lift until Q's lookup returns. In the checker datasheet a failed end leaves only after every earlier verdict, so P's slot is not queued while Q's lookup is open and the lookup goes. The specification should say the same, or limit the chain wait to items that arrived after the failure.

## 5. Decisions

The draft rules left the following points open. The models take the choice given here, and the specification must state it.

| Block    | Point                                   | Choice in the model                                                           |
|----------|-----------------------------------------|-------------------------------------------------------------------------------|
| Link     | old-frame window at the bridge          | good frame is old when expected minus number lies in 1 to W, otherwise a gap |
| Link     | idle frame number                       | must equal the expected number, otherwise a gap                               |
| Link     | training frame numbers                  | ignored                                                                       |
| Link     | acknowledgement in training             | any acknowledgement arriving after the training started ends it, stale or not |
| Link     | acknowledgement during replay           | frees entries, and replay skips frames already acknowledged                   |
| Link     | retrain request during training, replay | ignored in training, restarts training in replay                              |
| Link     | frames during replay                    | replayed frames only, no idle or new frames                                   |
| Link     | bridge while requesting retrain         | keeps repeating acknowledgements and reader positions                         |
| Lanes    | quota and cap count                     | data words only, events live in the reserve                                   |
| Lanes    | retract lane mask                       | lanes where an envelope of the packet was queued, dropped ones excluded        |
| Lanes    | event frame subset                      | every lane ready at the time                                                  |
| Lanes    | token return                            | once per envelope, at the first of sent, dropped or lane without a free slot  |
| Lanes    | retract and reissued entry              | reach the lane queues in order, on one path                                   |
| Table    | undo log                                | every write logged, found by instrument exactly, newest first per instrument  |
| Table    | failed-end barrier                      | lifts once every earlier lookup has its verdict, in the order of failed ends  |
| Table    | lookup after a failure                  | waits for the barrier, then while any failed copy whose barrier has lifted holds an unsent entry of its instrument, then while the restore register holds its instrument |
| Table    | lookup queued before a failed end       | sent as usual, may see the failed copy's writes, waits as above               |
| Table    | replay order                            | either the head lookup's walk, newest entry of its instrument in the oldest failed copy that holds one, or the background, newest entry of the replayed copy |
| Table    | reissue start                           | every restore of its copy sent and no failed end waiting                      |
| Table    | arbitration                             | write, then table command, then eligible lookup, then the restore register; with one channel the register is issued next when the head lookup waits for it, which is the pair of one frame |
| Table    | restore register                        | filled from the FIFO head when it was empty at the start of the cycle         |
| Table    | write-back                              | every access writes, unchanged words too, in the cycle after the read returns |
| Table    | restores applied                        | issued to the SRAM, because later reads take their result by forwarding       |
| Table    | verdicts after an FCS pass              | not logged, so verdicts carry the copy they belong to                         |
| Table    | reissued copy                           | never fails, its FCS is known before it starts                                |

A write is merged into the copy's newest entry of its instrument when its value before equals that entry's value after, as in `seq_check` 4.4. The RTL holds the last two entries that each first-copy context logged for this (four shared entries when this run was made), and a copy of the model logs at most two, so within the model's traffic the two merge in the same cases, a write of the other copy in between included. A copy that writes one instrument twice with the other copy's write of that instrument in between still leaves two entries in one chain, and the newer one is sent first. A merge into an entry that an entry of another instrument of the same copy follows needs three writes of one copy, so the model does not reach it. The rule was written as a search for the newest entry of the instrument when the RTL gained its four held entries. At the model's size it is the same as the merge into the last entry, and the two sequence models explored the same states as before (4,972,136 and 1,362,575, 167 s and 37 s with two threads), and `make -C model mutants` caught all seven broken copies in 89 s.

The barrier follows the checker datasheet, not the wording of the specification, which waits only for the failed copy's own verdicts (case S3). The background replay sends the replayed copy's newest entry, and the walk the newest entry of its instrument. The RTL prefers the walk, but a background entry already read can still leave while the head lookup waits, so the model lets either go whenever both apply.

## 6. Not checked

The following are outside both models:

- register requests, tags and register-response frames
- the CRC itself, the 128-frame training length (one frame is modelled) and every timer, so no bound on retrain time is checked
- more than one frame or message in flight on each link direction
- a dropped count left pending when its lane sends nothing more (the count waits for the lane's next envelope, and this traffic cannot produce the case)
- saturation of the 16-bit dropped count, and events beyond the reserve while a stopped lane holds event words
- a second channel in the sequence pipeline, CLEAR, indices above 262,143, and the verdict crossing into `decode_clk` (a write is logged in the cycle its value is computed)
- the five-cycle bus frame of `sram_ctrl`, its write in r+7 and its forwarding stages (the model writes in t+5 and forwards to every read in flight)
- the snapshot registers, the round-robin pick, the pair of a restore and its lookup in one frame with its priority over other channels' lookups, and the verdict places of `sram_ctrl`, which one channel does not need (one registered eligibility flag is kept)
- the `decode_clk` timing of the checker, the spacing of background restores and the priority of lookups over restores on `req_data` (every order is explored)
- the write filter's sets, links and generations: the model finds an instrument's entries exactly, as the RTL's walk does by comparing whole instruments, so which set X and Y share is not modelled. A stale filter word joined to another set's chain, which the RTL's index and set tests end, is not modelled either
- the sent marks of the log rows: the model removes an entry from its log when it is sent
- the walk's cost, two cycles for each entry passed over, and the list of slots that a head lookup still has to walk, which the model reads from the copies' state
- in `seq_pipeline_queued`, the other contents of P and the other register changes, which `seq_pipeline` covers with two copies
- key and buffer overflow (a full lookup queue holds the decoder back instead of dropping a key), and the reissue token
- a third packet with two entries, or a lookup that arrives between the two failures of `seq_pipeline_queued`

One reachable case is not covered by any property. P writes X:1 and Q writes X:3 on one instrument, then both fail. P's restore runs first and does nothing because X holds 3, and Q's restore returns X to 1, a value of the failed P, until P's reissue checks X:1 again as late. Compare-and-restore cannot undo two interleaved failed copies when the older one is restored first. The effect is limited to the gap and late flags of entries checked in between.

## 7. Broken copies

`make -C model mutants` breaks one rule in a copy of each model and requires the verifier to report an error. The last run, with two threads on the model with the exact walk, gave the following, all seven caught in 90 s. With two threads the first error found can differ from run to run, as it did for `link_gap_accepted`. `seq_filter_blind` left the table with the filter answer that it broke, and `seq_queued_blind` takes its place.

| Copy                | Rule broken                                         | Error reported                               |
|---------------------|-----------------------------------------------------|----------------------------------------------|
| `link_gap_accepted` | bridge accepts a frame one ahead of the expected one | `retract before packet envelope`             |
| `link_token_twice`  | token returned on every return event                | `second reissue token`                       |
| `seq_no_forwarding` | reads in flight ignore the write of an earlier access | `stale table value read`                   |
| `seq_early_reissue` | slot closed and reissue started with a restore unsent | `failed packet not undone exactly`         |
| `seq_own_restore_overtaken` | lookup sent past a restore of its own instrument | `lookup ahead of a restore of its instrument` |
| `seq_queued_blind`  | in `seq_pipeline_queued`, a lookup waits only for the replayed copy, not for the one queued behind it | `lookup ahead of a restore of its instrument` |
| `seq_register_overtaken` | lookup eligible while the restore register holds its instrument | `lookup ahead of a restore of its instrument` |

In `seq_own_restore_overtaken` the checker's wait for its walk is removed, and the error is found after 353,147 states. P is X:1 and Q is X:3. P's lookup is sent, P's FCS fails and Q's key arrives after the failure. P's lookup writes X = 1 and its verdict returns, so P's barrier lifts with its restore of X still in the log. Q's lookup is sent at once and issued, and the assertion fires because the restore it had to follow has not left the checker. Without the check, Q's X:3 would be judged against P's X = 1, and P's restore would then find X = 3 and do nothing. In `seq_queued_blind` the error is found after 78,620 states: Q (Y:2) fails before P (X:1), so P's copy is queued behind Q's replay, and R's lookup of X finds no entry of X in Q and is sent while P's restore of X is still in the log. In `seq_register_overtaken` the error is found after 568,065 states: P's restore of X waits in the restore register and Q's lookup of X, right behind it in the FIFO, is issued first.

`make -C model TIMEOUT=2 link_lanes` fails with `time-out after 2 s`, and a run without `rumur` on the path fails with `rumur not found`.
