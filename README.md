# cierzo-fh

Production image of a three-channel market-data feed handler for the
LFE5U-85F-8BG756 (CABGA756, speed grade 8), in Verilog-2005. Each channel
arrives on an A and a B gigabit line (RGMII) as UDP multicast of SBE
messages. The card picks the first copy of each packet, decodes its entries
cut-through at four bytes a cycle on 93.75 MHz, checks per-instrument
sequence numbers in a 256K-entry table in external synchronous SRAM, and
writes 64-byte envelopes into sixteen host rings over a 16-pair LVDS link
with replay. Late FCS failures are retracted and repaired from the standby
copy.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, unit interfaces, operation, resets, budgets, protocol model results |
| `doc/interface.rst` | pins, register map, outcomes where requests meet |
| `doc/pins.rst`, `constraints/feed_top.lpf` | pin and bank plan (frozen) |
| `doc/clocks.rst` | clocks, crossings, resets, I/O timing budgets |
| `doc/floorplan.rst` | device resources, where the units are placed, routing hot spots |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/model.rst` | reference model, scenario language, compare rules |
| `doc/testbench.rst` | top-level testbench, planted faults |
| `doc/units/*.rst` | one datasheet per unit |
| `runs/*.md` | run records: what was run, figures, causes and fixes |

## Test command

```
scripts/ci.sh
```

It runs lint, the reference model's tests, the pin checker, the self-test
of the routing report checks (`make test-flow-reports`), the unit
testbenches, the top-level testbench in Verilator on the short scenarios, the
four-state run in Icarus and the planted-fault check, with synthesis and
packing of the whole design beside them, and ends with one `N passed, M
failed` line. A step whose only failures are rows of
`tests/known_misses.tsv` passes and prints each miss; every row is listed
below. `.ci/run` installs what is missing and calls it.

Other targets: `make model` (Murphi models, needs the `rumur` package),
`make pnr SEED=n`, and `make release` (all of the above from a clean
checkout, four seeds, bitstream, coverage, netlist smoke test and the
full-length runs).

## Status

The figures below come from the CI run on a clean clone of commit
`49b3178` (10 passed, 0 failed, 18.6 minutes with four place and route runs
beside it, empty HOME), or from the run record named; the later commits
change documents only, apart from `41b00d2`, which names one wire in
`envelope_buffer` without changing its logic (`make lint` clean, `make
test-pool` 39,322 passed, 76 failed, as before). Synthesis S33 is of the netlist of commit `f925da6`, whose
RTL is that of the tree. S33 has no finished layout: it routed on none of fourteen
seeds (R125 to R138). The last finished
layout is R122 of the trial netlist S32 (`f4a00f9`), which lacks the event
rule, the promotion of parked lanes and the live load level, and the last
finished layout of a landed netlist is R113 of S30, the RTL of `fbfcb0b`,
routed on the committed seed.

| Target | Status | Figure and run |
|---|---|---|
| Whole function at full size | built | every unit of the plan in `rtl/`, wired in `feed_core`; the six lines share one IGMP sender (`mac_igmp`) |
| Lint (Verilator -Wall) | met | no warning, `scripts/ci.sh` |
| Pin file, every port placed with its standard | met | 161 ports, `scripts/check_pins.py`, 15 passed, 0 failed |
| Protocol models | met | `link_lanes` 3,046,044 states in 63 s, `seq_pipeline` 4,972,136 in 161 s, `seq_pipeline_queued` 1,362,575 in 34 s, no error, every broken copy caught, `make model` on `07ffc04`, and the same state counts after the merge rule became a search for the newest entry of the instrument (`45dbcd2`, `runs/model.md`) |
| Reference model tests | met | 2,832 passed, 0 failed (`make test-model`) |
| Routing report checks, self-test | met | 39 passed, 0 failed, `make test-flow-reports` |
| Front-end unit testbenches | partly | 11,813 passed, 9 failed, listed miss K33 (`failing_run`, which holds context 2 as a closed reissue ring does) |
| Back-end unit testbenches | partly | 59,278 passed, 118 failed, listed misses K5, K62, K63 and K70 |
| Top-level testbench, short scenarios, against the model | partly | 76 of 77 scenarios pass; `lat_stacked` misses its latency check, listed miss K61; every scenario matches the model in every field and order, among them `fcs_run_long` (thirty failing 44-entry first copies of one channel, every packet delivered), `lat_fail_rotation_lines` (four rotations of three instruments of one write filter set after a late FCS failure) and `lat_reissue_ahead` (a reissue beside two first copies on two channels), which fail on `357e580` |
| 700 ns latency of every live envelope | partly | `lat_stacked` misses it at 877.1 ns, K61; every live envelope of the other short scenarios passes its latency check, worst 681.1 ns (`lat_backlog_resume`; `lat_fail_random` 677.6, `lat_reissue_ahead` 672.5, `lat_gap_events` 661.1, `lat_fail_together` 656.5, `lat_two_first_copies` 649.6, `lat_fail_rotation_lines` 525.1, `lat_fail_rotation` 481.6), `tb/top/run_verilator.sh ci` in the CI run; 621.7 ns in the full-length run `long_run` (8.80 M envelopes/s, 4.50 Gb/s) and 609.1 ns in `long_full` (10.87 M envelopes/s, 5.57 Gb/s, no envelope exempt), both passing on `f9e344f` (RTL of `f925da6`, `runs/long_run.md` and `runs/long_full.md`); the bound of specification 10.2 to 10.5 exceeds 700 ns for three frames ahead with `d` of 3 or more, for four or more frames ahead, for a lookup behind a crowded write filter set after a late FCS failure, and on a quiet link for a live envelope behind three reissued words in its own lane, K24, K39 and K71; exemptions as in specification 10.2 (`doc/testbench.rst` 6); the full-length runs cover wire rate with gaps and a fully subscribed card at 5.57 Gb/s of envelope bytes, not 6 Gb/s, K28 |
| Planted faults caught | met | 4 of 4, `tests/mutants.tsv`, each target passing first on the unplanted tree (`test-ab_arbiter` with its listed miss K33), `make mutants` on `c69198e` (testbench document 16) |
| Synthesis and packing | met | 45,412 LUT4, 4,307 CCU2C, 1,589 LUT RAM blocks, 43,223 flops, 179 block RAMs, 66,912 logic cells (80%), single-threaded Yosys; `runs/synth_full.md` S33, the same figures in the CI run |
| Utilisation near 54,400 LUTs and 137 EBR | not met | LUT4 within, logic cells at 80%, 179 block RAMs, K8 |
| Routing of the whole design | not met for the tree's netlist | S33, the netlist of the tree (66,912 logic cells, 80%), routed on none of fourteen seeds (R125 to R138, the committed seed 1 among them); the trial netlist S32 (`f4a00f9`, without the event rule, the promotion of parked lanes and the live load level) routed on seed 2 of four (R122, router2 877 s); the last finished layout of a landed netlist is R113 of S30 (the RTL of `fbfcb0b`, the committed seed 1), placement picture `runs/placement.png` (R113); `runs/pnr_full.md`, floorplan `doc/floorplan.rst` |
| Every clock met after routing, four seeds | not met | R122 (S32, seed 2): `sys_clk` 89.29 MHz against 125, `decode_clk` 56.39 against 93.75, `link_clk` 89.45 against 150, `rx_clk` 86.73 to 117.54 against 125, `return_clk` 169.20 against 150; R113 (S30, the former committed seed): 75.04, 53.77, 77.84, 108.06 to 128.30 and 171.26 MHz, K9 |
| Edge clock | met on R122 | `link_eclk` loads only gearing pins (1 CLKDIVF, 17 IOLOGIC, 2 ECLKBUF), 300 MHz against the edge clock limit of 400 MHz (assumed, `doc/clocks.rst` 1.3), `scripts/report.py pnr --routed` |
| Hold after routing | met on the routed seeds | 0 hold violations on R122, and on R89 to R91, R93, R101, R106, R113 and R116 |
| Unit timing out of context, a third above the clock | met except four units | `runs/*_ooc.md`; ring manager 131.77 and 132.75 MHz on seeds 1 and 2 against 200 (`runs/pool_ooc.md` 21), `link_tx` 189.04 to 196.85 on three seeds against 200 (`runs/link_ooc.md`), the arbiter 130.67, 124.98 and 129.87 on seeds 1 to 3 against 125 (`runs/ab_arbiter_ooc.md`), and the checker 120.67, 126.25 and 127.19 on seeds 1 to 3 against 125 (`runs/seq_check_ooc.md`), K10 |
| Crossings bounded in routed delays | not met on R122 | 33 of 35 crossings within their bound; the `sys_clk` register that feeds the six lines' table clear synchronizers is over its bound into `rx_clk[4]` and `rx_clk[5]` (8.34 and 8.19 ns against 8.00), as on R116, `scripts/crossings.py`, K9 |
| Four-state run without unknown outputs | met | Icarus, `xcheck_short` to its end with lanes compared, 1 passed, 0 failed (`make test-xcheck`, `doc/testbench.rst` 7) |
| Line coverage 90% | met | 94.1% of 5,277 RTL lines on the short scenarios, `make coverage` on `f9e344f` (RTL of `f925da6`); lines run, not lines checked, K11 |
| Netlist smoke test | met on `gap_single` | the single-threaded netlist S33 gives the RTL's capture, compare and checks on `gap_single`, `make netlist-smoke` on `f925da6`, 1 passed, 0 failed; not in CI, K11 |
| Bitstream | not produced | S33 has no routed configuration; the configuration of R122 stops `ecppack --compress` at a clock arc into the bottom DCC (`sink G_BDCC1CLKI has no driver named G_JLLMPCLKCIB3`), K73; the configuration of R113 (S30) packed (1.80 MB) |

## Known issues

Each row gives the issue and its reason. The rows that
`tests/known_misses.tsv` names are failing checks; they stay in the tests.

| ID | Issue | Reason |
|---|---|---|
| K5 | sequence unit testbench: the throughput check asks for one lookup every two cycles; the controller gives one every 2.5 cycles (100 M accesses/s) | no read may follow a write on the bus (clock plan 5.3), so n reads and n writes take at least 2n + 1 cycles; 100 M/s meets the specification's 87.5 M/s, and the check's bar is above what the bus allows |
| K8 | logic cells at 80% of the device (S33) and 179 block RAMs against the customer's 137 | carries (8,608 cells) and LUT RAM with the rest (about 12,300 cells) come on top of the LUT4; over their LUT estimates out of context are the ring manager (6,628 LUT4 and 905 carry cells out of context on `0c530bf`, with the parked reissues and three reissue trackers, 529 LUT4 more than before them; the budget for it with the envelope buffer is 3,500), the decoders (5,551 each against 5,000), the arbiters (2,638 each against 1,800), the checkers (2,422 LUT sites each against 1,600, with the two-way merge table in 32 LUT RAM blocks, the reissue ring and the walk's composite restore) and the SRAM controller (1,602 against 1,500); the packers (1,144) and the MAC lines (1,456 each plus the shared IGMP sender, 970) are within theirs; the checkers hold their item buffers and reissue rings in 12 block RAMs each, the ring's keys in two more and their write filters in one more (`runs/synth_full.md`, S22 and S28) |
| K9 | every core clock misses its target after routing on every routed seed, so no release bitstream exists and the release checks fail on the clocks; S33, the netlist of the tree (66,912 logic cells, 80%), routed on none of fourteen seeds (R125 to R138), and the trial S32 (`f4a00f9`, 66,852) on one of four (R122, seed 2); S30 routed on two seeds of four (R113, the committed seed, and R116), S29 on none (R109 to R112), S28 on one (R106), S27 on one (R101), S26 on none (R97 to R100) and S25 on one (R93); on R116 one `sys_clk` register, which Yosys shares among the six lines' table clear synchronizers, is over its bound into `rx_clk[3]` and `rx_clk[5]` (8.88 and 9.31 ns against 8.00) | routing is most of every worst path (R113: 17.28 of 18.60 ns in `decode_clk`, from channel 0's checker into the write address of its item block RAMs, 11.85 of 13.33 in `sys_clk`, 12.13 of 12.85 in `link_clk`; R116: 10.77 of 11.71 ns in `sys_clk`, from the reset register into a line's table crossing); the pool read enable and address copies lifted `link_clk` from 71.14 MHz (R89) to 98.38 (R101); router2's overuse sits in the middle of the device (envelope buffer, decoder, packers), and the 841 logic cells of S26 over S25 were enough to stop every seed converging; three placement methods (R64 to R66) gave no faster clock; the best figures of any run remain R84's 105.90 MHz in `sys_clk` and R76's 79.23 and 105.81 MHz in `decode_clk` and `link_clk` (`runs/pnr_full.md`) |
| K10 | the ring manager closes 125.63 and 130.55 MHz out of context on seeds 1 and 2 against 200 (clock 150) with the parked reissues (`0c530bf`, before the live load level; `runs/pool_ooc.md` 24), against 131.77 and 132.75 before them; `link_tx` 189.04 to 196.85 MHz on three seeds against 200; the arbiter 124.98 MHz on seed 2 against 125 (130.67 and 129.87 on seeds 1 and 3, `12d17b1`); the checker 121.77, 124.32 and 121.67 MHz on seeds 1 to 3 against 125 with the two-way merge table (`f400af5`, `runs/seq_check_ooc.md`), none of the three worst paths through the table | three quarters of the ring manager's worst paths are routing (`runs/pool_ooc.md` 18, 20 and 21); the arbiter's seed 2 path (a line's lost word into a context's status enable) and its header select and line dispatcher paths are 75% routing (`runs/ab_arbiter_ooc.md`); the checker's worst paths run from the log write into the log's write data, through the walk's join into the restore register's enable, and from a walk entry's link into the log's read address (`runs/seq_check_ooc.md`, merge table, two ways); `link_tx`'s CRC sum maps to five LUT levels |
| K11 | coverage, the netlist smoke test and the Icarus unit runs are outside CI; the smoke test runs `gap_single` alone; no out-of-context run checked hold | each takes 5 to 25 minutes; the four-state run can no longer see X read from an unwritten block RAM, because the `DP16KD` model starts from its `INITVAL` as the device does |
| K12 | two first copies that both write one instrument and both fail leave the first copy's value until its reissue, so entries checked in between can carry a gap or late flag | compare-and-restore cannot order two undo logs; scenario `two_failed_copies` (specification 11) |
| K13 | a corrupted first copy beside the real copy of the same entries makes the real entries late and the next entry of each instrument carry a gap flag | the undo restores the value before both copies; scenario `corrupt_overlap` |
| K15 | RGMII input delay taps for lines 1, 3 and 5 are not set, and line 1's RXC pin has no dedicated clock path | the delay cell's tap size is not known to the flow; `doc/clocks.rst` 5.1 gives the formula and margins |
| K16 | a ring manager drop of an envelope that carries a packer drop count loses that count; only the drop itself is counted | the count is added when the envelope is sent |
| K21 | the `DP16KD` model's rules for a synchronous reset against clock enable and the bit order of the 1, 2 and 4-bit widths follow Yosys's block RAM description, not a check against the device | the netlist uses neither mixed widths nor a non-zero `INITVAL` |
| K22 | a first beat that reaches the arbiter while the previous first beat's receive time is still held is dropped and counted as a lost word | only happens when a context is held for a whole packet |
| K23 | the decoder datasheet does not say when an early key leaves after a beat of the other first copy, so the unit testbench checks that case only within 6 cycles | datasheet wording |
| K24 | a lookup after a late FCS failure walks its write filter set in every failed copy not yet replayed and waits for the restores of its own instrument; each first-copy context merges a copy's writes in a two-way merge table of eight sets (specification 8.4), so a run of one instrument, an alternating pair or a rotation through up to 16 instruments with no three in one merge set leaves one entry per instrument, while three or more instruments of one merge set written in turn, or many distinct instruments of one write filter set and one fold, leave one entry per write; by specification 10.5 a lookup then adds 32 to 245 ns to the upstream time, 192 ns more behind the whole barrier wait, and about 1,056 ns for 45 entries that crowd one set and one fold, so the arithmetic shows 700 ns only with few or no frames ahead (design review G2, R12 and R28); `lat_fail_rotation` (481.6 ns), `lat_fail_rotation_lines` (525.1 ns), `lat_fail_alternating`, `lat_fail_random` and `lat_fail_run_sets` meet it | the walk is exact but serial, and a restore needs the request port and a controller frame before its lookup (`seq_check` datasheet 4.4 and 6) |
| K25 | a reset of `decode_clk` or `sys_clk` alone before a failed copy's restores are sent leaves that copy's values in the sequence table, and a corrupted sequence number then makes every later entry of its instrument a duplicate (design review T2) | the undo logs and the restore registers are reset while the table survives (specification 9) |
| K27 | `make test-seq-icarus` gave 565 passed and 34 failed on `240e95c` (the 19-cycle unloaded round trip, 31 checks of the `decode_clk` reset test, the K5 throughput row and the walk over a set of other instruments at 30 clocks against its bound of 29), the same on the checker before its four held entries; on the checker of `58c7cde` its simulator stopped with a segmentation fault in the wire-rate test of the alternating stream, after the same round-trip failure, so the later tests, the reissue ring tests among them, have not run in Icarus; `make test-pool-icarus` builds but its simulator stops with a segmentation fault before the first result | causes not examined; the pool bench and the ring manager elaborate in Icarus since the declarations of `starve_scan` and `proposal_ok` were moved ahead of their first use |
| K28 | the latency exemptions of the top-level testbench read the card's own lane flags, so a card that reported a full lane wrongly would have that lane's late envelopes exempted; the netlist smoke test has no probes and exempts nothing; the full-length runs pass, `long_run` on `272b298` (8.80 M envelopes/s, 4.50 Gb/s of envelope bytes, worst live envelope 621.7 ns, `runs/long_run.md`) and `long_full` on `c7099b9` (every instrument subscribed, 10.87 M envelopes/s, 5.57 Gb/s of envelope bytes, link utilisation 65.2%, worst live envelope 609.1 ns, `runs/long_full.md`), but no run shows the requirements' 6 Gb/s of a fully subscribed card, which needs 11.72 M envelopes/s | the pins cannot show when a lane queue empties (`doc/testbench.rst` 6); a frame at wire rate spends 110 bytes on framing, packet header and message header, so its envelopes carry at most 1.855 times its wire bytes (specification 10.1) and `long_full` offers the most that three channels at wire rate can |
| K29 | the sequence model's deadlock case S3 has no top-level scenario; the model finds an instrument's entries exactly and does not model filter sets, links, generations, folds, sent marks, the walk's cost or the controller's pair priority across channels, and its queued form fixes P to X:1 and the register change to one subscription; every restore adds ten `decode_clk` cycles to the spacing count, so three channels replaying at once need 78.65 M accesses/s at wire rate against the requirements' 87 M, a 45-entry replay takes about 4.8 us before the reissued entries are checked, and while the decoders drain at full speed restores take only the read slots that lookups leave | the checker cannot see the other channels' load, and the controller keeps one restore register per channel (specification 11) |
| K30 | unit testbench gaps: the `seq_check` burst check passes at 39 cycles against its 40-cycle bar; the `mac_line` bench does not check `stat_tx` around a reset or a reset of one line alone, nor a line reset during a group table rewrite (an entry can then hold old and new bytes for up to 1 us); the verdict FIFO's room, which the controller no longer checks, is checked by the unit testbench and by a probe of the top-level testbench, not by the design | found while this round's changes were tested and reviewed |
| K33 | a copy that finds no free standby slot while the other line's first copy of its packet is in flight is dropped, so the packet is lost if that first copy then fails; a queued reissue keeps its slot until the decoder has taken its end token, which the checker's reissue ring lets it do at its own speed until the ring holds 480 entries and ends; on a quiet link (live load below about 4.7 M envelopes/s) three reissue credits check about 6.7 M entries/s, so a channel that fails alone repairs a failing 44-entry packet every 12.1 us indefinitely (`fcs_run_long`, thirty failures 12.744 us apart, every packet delivered), but under a heavier load one credit checks 2.2 to 2.7 M entries/s for the card, and the rings close after about 12 back-to-back failing 44-entry packets on all three channels, or after 0.9 to 1.2 ms of a line failing every odd packet beside single losses of the other line on all three channels (specification 8.4, no scenario); unit tests `failing_run_45us` and `failing_run_52us` hold context 2 for 45 or 52 us at the start of every reissue, as a closed ring would, and lose the fifth, or the fifth and sixth, with four reissues queued; the reference model predicts a run of failures only while no channel's ring can close (K45) | the four standby slots are shared by standby copies and queued reissues (`ab_arbiter` datasheet 5 and 8.2), and under load the card gives reissues one credit, because three credits there put up to three reissued frames ahead of a live envelope in its own lane (design review R22: eight top-level scenarios over 700 ns on `0c530bf`) |
| K35 | untested or unmodelled inputs: an `ENABLES` value with bit 2 (demotion) clear, a line bit set again inside a frame, and `board_reset_n` at top level (the counter reset is tested in the `regs` unit bench only) | the scenario language and the bridge model lack them |
| K36 | after a `sys_clk` reset the counter wipe holds updates for up to about 200 cycles and a counter read for up to about 1,030 cycles, and `regs` waits for the read without a time-out | the wipe clears all 1,024 counters before any is updated (`regs` datasheet 5.1) |
| K37 | a clear of `ENABLES` in the cycle between an arbiter role decision and the role reaching the line fails the copy with no beat sent, and its header is then presented again and dropped; a copy that started while its line was down and ends after it returns passes its packet | the same handling as a link-down; the reference model ignores such a copy |
| K38 | the packer's envelope register has no reset and holds the last envelope, or X in simulation, while `env_valid` is low; the decoder's field store is not reset; `cdc_handshake` resends its last transfer if only its destination side is reset | the pool masks the envelope with its grant, a row load writes every field before an entry, and `feed_top` resets both sides of every handshake (other uses not audited) |
| K39 | the latency bound of specification 10.2 to 10.4 (upstream 298.0 ns, then 34 + d + 9N link clocks for N frames ahead, 42 + 9N behind a slow-path event and 39 + 9N behind two, d of 0 to 7) exceeds 700 ns for three frames ahead with d of 3 or more (704.7 to 731.3 ns), for two slow-path packet gap events and a response (738.0 ns, no scenario yet), for four or more frames ahead (764.7 ns and up) and for an event at the head of a lane while other lanes keep live heads (up to 1,831.3 ns); each clock lost beyond a burst's slack adds 60 ns; the measured figures of `runs/latency_bound.md` were traced on the ring manager of `15fd864`; the checker's key-to-verdict figures were not measured with a table command or three lookups in one controller frame (40 ns each); findings E2, F2's budget term and G2 stay open, and the review of this round's changes (`doc/design_review.rst` 11) was of their documents only; two first copies of one channel in flight at once on two channels, without any overload of the link, put more frames ahead than the rows of specification 10.3 count (a live envelope of a stress run left 710.8 ns after its last byte on `357e580` with seven frames ahead, one of them a reissued frame); the reissued frame is no longer ahead on a quiet link (`lat_reissue_ahead`, 732.5 ns on `357e580`, 672.5 ns now), and the other six are older live envelopes | frames ahead of an envelope each take a link frame, younger data of other lanes go ahead while an event heads its lane or its successor is on its way (K62, K63), and the upstream datasheet figures exceed the former allocations by 23 ns (`runs/latency_bound.md`) |
| K40 | when last run as a whole, the card model sent live envelopes of `lat_fail_run` and `lat_fail_together` up to 40 us late, so the card-model self-test gave 48 passed and 2 failed (it was not run again on the 57 scenarios) and cannot show that a correct card passes those two scenarios; the routing report self-test uses hold lines and over-bound delays edited into real nextpnr output, since no small run gave a hold violation | not traced; `doc/testbench.rst` action table lacks action 11 (return silence) |
| K45 | the reference model frees a queued reissue's standby slot at an unknown moment between the reissue's start and a bound of 1 us plus 32 ns per payload beat after the later of that start and the channel's previous bound (model document 6), so a demoted line's copy or a repeat that meets queued reissues is predicted only where the slot count is the same throughout that range; `silent_line_held` sends 200-byte packets of four entries 6 us apart, and `a2_demoted_full` fills the four slots with held copies, not with queued reissues; a scenario in which a channel's reissued entries and ends still inside their check windows could reach 480 is rejected, because the checker's reissue ring could then close and the bound would not hold | the slot is freed when the decoder has taken the reissue's end token, which waits for the beats of the first copies and for room in the checker's reissue ring (specification 8.4), and the model bounds that moment without timing it; the unit testbench fills the slots with queued reissues while context 2 is held back in the `demoted_gaps` and `failing_run` tests (K33); `demoted_slots_full` now ends the demotion with two slots free |
| K46 | a repeat that arrives while its failed first copy's standby copy is still being written is dropped when all four standby slots are in use, so its packet is lost and reported in a packet gap event if that standby copy then ends bad; the reference model rejects scenarios in which the slot count at the repeat depends on when a reissue ends | the slots are shared by standby copies, repeats and queued reissues (`ab_arbiter` datasheet 5), as for K33 |
| K48 | an event frame reports ring manager drops that came after the event in its lane's order; a lane reset clears the dropped count, so drops before the reset are never reported; the bridge restarts a lane when the `LANE_RESET` write is answered, which interface 3.3 lets happen before the reset takes effect in `link_clk` (0.47 us of margin in `lane_reset_events`); interface 4.8 asks for no frame of the lane queued or in flight at a lane reset, which a lane holding events does not meet | found while `event_offered_retrain` and `lane_reset_events` were written; the compare checks only a lower bound of the dropped count |
| K49 | `scripts/lut_levels.py` counts LUT levels of a synthesized netlist but is not run in CI, and it does not tell clocks apart | a design aid, used in the run records of `regs`, `mac_igmp`, `mac_line` and the packer |
| K50 | a demoted line that skips two or more packets while the arbiter waits at E can still pass a packet outside the window and restart the numbering, which discards the good held copies behind E without a gap event; a copy with a corrupted header number that lands on E + 63 or E + 64 releases E early, so E can be reported as a gap while its copy is still coming; a forward jump of exactly 64 packets is reported as gaps, and a restart needs 65 or more | the window release reads the newest far-ahead header, not every skipped number (`ab_arbiter` datasheet 7 and 12); design review M1 |
| K51 | the S2 unit test feeds two starts for one packet, and no unit test checks that a log slot is freed; no bound is given at full decoder speed (a key every 8 clocks) for two instruments alternating in one filter set of a failed copy, and a scratch run of that stream (not kept) dropped no key with verdicts within 42 clocks | the slot release is seen only with a probe, and the full-speed figure comes from a copy of the unit testbench (`seq_check` datasheet 6) |
| K61 | `lat_stacked` fails its latency check: a live envelope of channel 0 leaves 877.1 ns after its last byte (785.6 ns with the single token of `357e580`), behind packet gap events, the other two channels' envelopes of its lane, reissued frames of channel 0 checked while the link was quiet, and younger data of other lanes; every lane matches the model | an event at the head of a lane is sent only when no live lane has an eligible data head, or when it is overdue, so younger data go first while the data behind the event wait (K62), and a lane's successor is not eligible while it is on its way to the head (K63); specification 10.3 and 10.4, `runs/latency_bound.md` |
| K62 | pool unit testbench, event age order: an event for lanes 8 to 11 that is younger than 3 or 8 data heads and older than 16 data envelopes queued after it leaves behind 9 or 10 of the younger data frames, against the age turn of the ring manager's scheduling rule | the ring manager sends an event only when no live lane has an eligible data head, or once it is overdue (datasheet 6.4) |
| K63 | pool unit testbench, oldest head after a start: a younger head of lane 1 queued 6 to 10 clocks before the offer of lane 6's first word goes ahead of lane 6's second word, with and without a lane 6 descriptor in hand (10 of 48 offsets each); the same happens between a parked reissue and the live word that ended its parking (`live word behind a parked reissue`, one younger frame between them in 4 of 4 cases with each consumer) | a lane is not eligible while its successor is on its way to the head, five clocks after a start (datasheet 6.4, specification 10.3) |
| K64 | after a `link_clk` reset the reference model allows each register request 3.4 us, so `reset_link` leaves 844 of its envelopes optional (411 before), and a ring-size rewrite that landed late would not be caught there | `link_tx` takes a response ahead of frames only after 384 cycles while frames are offered back to back (link datasheet 4.1 and 4.6), so the time at which the rewrites take effect is known only within that bound |
| K68 | a reset of `sys_clk` alone loses every reissued entry and end still waiting in the checkers' reissue rings, up to 480 a channel, with no packet gap or channel reset event; after eight failing 44-entry packets in a row on all three channels about 300 wait per channel for 0.3 to 0.4 ms (design review R11) | the checkers are reset with `sys_clk`, while the arbiters, which settled those packets when their reissues were queued and freed their standby slots when the decoder took them, are not (specification 9, interface 5.2); the checker does not tell the arbiter which reissues it dropped |
| K70 | checker unit testbench, alternating pair: the key-to-verdict time of a live key after a failed copy that alternated between two instruments of one write filter set reaches 31 to 33 clocks at some phases of the controller's frame against the 30 that specification 10.5 gives for 700 ns with no frame ahead (instruments 5 and 65,541 at 14 of 15 phases, folds 13 and 2 at 11 of 15); the folds 13 and 2 pair gives the same on the checker of `357e580` | a lookup and the restores ahead of it wait for the read slots of the controller's frame (specification 8.4), which the 30-clock figure did not sweep |
| K71 | on a quiet link a live envelope can have up to three reissued frames ahead of it in its own lane, or ahead of an older live word of another lane, which gives 684.7 to 731.3 ns with nothing else ahead (specification 10.4); when the link turns busy, the up to three reissued envelopes checked while it was quiet are released and take their age turns together, so a live envelope can meet three of them at once (`lat_stacked`, 877.1 ns, K61) | a live descriptor queued into a parked lane must follow the reissued words already in it, to keep the order of an instrument's entries (design review R22 and R27) |
| K72 | after a reset of `decode_clk` alone the ring manager forgets the reissued envelopes that it tracked, which stay queued in their lanes while three new credits go out, so up to six reissued envelopes can wait at once until the forgotten ones are sent; a checker reset brings home the credits of entries still in the packer's queue a second time, and the cap at three drops the excess only as they return; the reference model bounds the live load from descriptors that reach `ring_manager` 162 to 298 ns after their entry's last byte, which a descriptor held in the crossing or behind a stalled ring manager does not meet | the write side's reset already sets every credit home (`envelope_buffer` datasheet 5 and 6, `ring_manager` 6.8, model document 6.2); no test covers these cases |
| K73 | the configuration of R122 does not pack: `ecppack --compress` stops with `sink G_BDCC1CLKI has no driver named G_JLLMPCLKCIB3`, an arc of tile `MIB_R95C67:BMID_0V` that nextpnr routed into a bottom clock buffer and the Trellis database lacks | not traced; R113 and the earlier routed seeds packed |
