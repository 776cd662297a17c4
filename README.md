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
| `doc/testbench.rst` | top-level testbench |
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

The figures below come from the CI run on a clean clone of commit `4d55391`
(10 passed, 0 failed, 7.1 minutes, empty HOME), whose RTL is that of the
tree, or from the run record named. Place and route is from runs R73 to R76
on the netlist of that RTL (S20).

| Target | Status | Figure and run |
|---|---|---|
| Whole function at full size | built | every unit of the plan in `rtl/`, wired in `feed_core`; the six lines share one IGMP sender (`mac_igmp`) |
| Lint (Verilator -Wall) | met | no warning, `scripts/ci.sh` |
| Pin file, every port placed with its standard | met | 161 ports, `scripts/check_pins.py`, 15 passed, 0 failed |
| Protocol models | met | 3.0 M, 6.1 M and 4.9 M states, no error, `runs/model.md`; `seq_pipeline` takes 211 s of its 300 s limit |
| Reference model tests | met | 837 passed, 0 failed (`make test-model`) |
| Routing report checks, self-test | met | 39 passed, 0 failed, `make test-flow-reports` |
| Front-end unit testbenches | met | 10,961 passed, 0 failed |
| Back-end unit testbenches | partly | 31,752 passed, 8 failed, listed misses K5, K58 and K59 (`make test-units-back`, Verilator `-j 4`) |
| Top-level testbench, short scenarios, against the model | met | 57 of 57 scenarios match the model in every field and order |
| 700 ns latency of every live envelope | not met | 55 of 57 scenarios pass their latency check (worst 669.1 ns in `lat_backlog_drain`; `wire_rate` worst 602.2 ns, mean 439.7 ns; after late FCS failures `lat_fail_run` 645.1 ns, `lat_restore_behind` 665.6 ns); `lat_filter_set` (921.1 ns) and `lat_filter_generation` (805.6 ns) miss it, K24; the budget of specification 10.2 sums to 735 ns, K39; exemptions as in specification 10.2 (`doc/testbench.rst` 6); full-length runs not made, K28 |
| Planted faults caught | met | 4 of 4, `tests/mutants.tsv`, K34 |
| Synthesis and packing | met | 43,051 LUT4, 3,777 CCU2C, 1,502 LUT RAM blocks, 41,499 flops, 173 block RAMs, 62,513 logic cells (74%); `runs/synth_full.md` S20 |
| Utilisation near 54,400 LUTs and 137 EBR | not met | LUT4 within, logic cells at 74%, 173 block RAMs, K8 |
| Routing of the whole design | met on four seeds of four | S20 routed on seeds 1 to 4 with `make pnr`'s flow (R73 to R76, router2 347 to 456 s); `runs/pnr_full.md`, placement picture `runs/placement_seed4.png`, floorplan `doc/floorplan.rst` |
| Every clock met after routing, four seeds | not met | `sys_clk` 66.14 to 98.05 MHz against 125, `decode_clk` 61.14 to 79.23 against 93.75, `link_clk` 68.18 to 105.81 against 150, `rx_clk` 80.5 to 140.1 against 125, `return_clk` 150.13 to 183.62 against 150 (R73 to R76), K9 |
| Edge clock | met | `link_eclk` loads only gearing pins on every seed, 300 MHz against the edge clock limit of 400 MHz (assumed, `doc/clocks.rst` 1.3), `scripts/report.py pnr --routed` |
| Hold after routing | met | 0 hold violations on R73 to R76 |
| Unit timing out of context, a third above the clock | met except three units | `runs/*_ooc.md`; ring manager (138.5 and 134.9 MHz on seeds 1 and 2 against 200), arbiter (one seed of five at 125) and one seed of `link_tx`, K10 |
| Crossings bounded in routed delays | not met | every crossing within its bound on R74; configuration paths from `sys_clk` over their bound on R73 (3), R75 (8) and R76 (5); the sequencer arc into `link_clk` takes 2.10 to 2.69 ns against 3.33 on every seed, K9 |
| Four-state run without unknown outputs | met | Icarus, `xcheck_short` to its end with lanes compared, 1 passed, 0 failed (`make test-xcheck`, `doc/testbench.rst` 7) |
| Line coverage 90% | met | 93.9% of 5,042 RTL lines on the 57 short scenarios, `make coverage` on a clean clone of `4d55391`; lines run, not lines checked, K11 |
| Netlist smoke test | met on `gap_single` | the synthesized netlist of `4d55391` gives the RTL's capture, compare and checks on `gap_single`, `make netlist-smoke`, 1 passed, 0 failed; not in CI, K11 |
| Bitstream | packs | the configuration of R76 packs with `ecppack --compress` (1.7 MB); not a release, since timing is not met, K9 |

## Known issues

Each row gives the issue and its reason. The rows that
`tests/known_misses.tsv` names are failing checks; they stay in the tests.

| ID | Issue | Reason |
|---|---|---|
| K5 | sequence unit testbench: the throughput check asks for one lookup every two cycles; the controller gives one every 2.5 cycles (100 M accesses/s) | no read may follow a write on the bus (clock plan 5.3), so n reads and n writes take at least 2n + 1 cycles; 100 M/s meets the specification's 87.5 M/s, and the check's bar is above what the bus allows |
| K8 | logic cells at 74% of the device and 173 block RAMs against the customer's 137 | carries (about 7,500 cells) and LUT RAM (about 9,000 cells) come on top of the LUT4; over their LUT estimates out of context are the ring manager (8,015 logic cells; with the envelope buffer about 10,300 against 3,500), the decoders (5,551 each against 5,000), the arbiters (2,511 each against 1,800), the checkers (1,845 each against 1,600) and the SRAM controller (1,552 against 1,500); the packers (1,144) and the MAC lines (1,456 each plus the shared IGMP sender, 970) are within theirs; the checkers hold their item buffers in 12 block RAMs each and their write filters in one more (`runs/synth_full.md`, S20) |
| K9 | every core clock misses its target after routing on all four seeds (R73 to R76), so no release bitstream exists, and the release checks of the routed seeds fail on the clocks and, on three seeds, on configuration crossings from `sys_clk` (7.25 to 9.99 ns against 6.67 and 8.00) | the placer spreads each unit over a large part of the device at 74% fill, so routing is most of every worst path; three placement methods (heap placer, unit regions, block RAMs fixed in unit regions, R64 to R66) gave no faster clock, and the RTL rounds of S18 to S20 (registered `sys_clk` boundaries, packer load, ring manager pipelining) cut the failing register inputs from 6,842 to 2,778 on the best seed and raised the best `sys_clk` from 73.9 to 98.1 MHz, `decode_clk` from 68.1 to 79.2 and `link_clk` from 93.7 to 105.8; the ring manager (K10) holds most failing `link_clk` inputs, an arbiter input round that reached 136 MHz out of context cost a `decode_clk` cycle of latency and was not merged, and the configuration transfers are quasi-static but bounded at one period (`runs/pnr_full.md`) |
| K10 | the ring manager closes 138.5 and 134.9 MHz out of context on seeds 1 and 2 and 130.2 and 131.5 MHz on seeds 3 and 4 against 200 (clock 150), the arbiter 125.16 and 130.19 MHz on seeds 1 and 2 of its latest RTL against 125 (run i4, seeds 3 to 5 not run; earlier rounds gave 117.99 to 128.1), and `link_tx` 185.3 MHz on one seed of three against 200 | the ring manager's lane reset credit and the lane choice of its count port are six to seven LUT levels with three quarters of the delay in routing, its deepest register inputs are seven levels, and a few changed registers move its figure by about 10 MHz (`runs/pool_ooc.md` 15); the arbiter's header select and line dispatcher paths are 75% routing (`runs/ab_arbiter_ooc.md`); `link_tx`'s CRC sum maps to five LUT levels |
| K11 | coverage, the netlist smoke test and the Icarus unit runs are outside CI; the smoke test runs `gap_single` alone; no out-of-context run checked hold | each takes 5 to 25 minutes; the four-state run can no longer see X read from an unwritten block RAM, because the `DP16KD` model starts from its `INITVAL` as the device does |
| K12 | two first copies that both write one instrument and both fail leave the first copy's value until its reissue, so entries checked in between can carry a gap or late flag | compare-and-restore cannot order two undo logs; scenario `two_failed_copies` (specification 11) |
| K13 | a corrupted first copy beside the real copy of the same entries makes the real entries late and the next entry of each instrument carry a gap flag | the undo restores the value before both copies; scenario `corrupt_overlap` |
| K15 | RGMII input delay taps for lines 1, 3 and 5 are not set, and line 1's RXC pin has no dedicated clock path | the delay cell's tap size is not known to the flow; `doc/clocks.rst` 5.1 gives the formula and margins |
| K16 | a ring manager drop of an envelope that carries a packer drop count loses that count; only the drop itself is counted | the count is added when the envelope is sent |
| K21 | the `DP16KD` model's rules for a synchronous reset against clock enable and the bit order of the 1, 2 and 4-bit widths follow Yosys's block RAM description, not a check against the device | the netlist uses neither mixed widths nor a non-zero `INITVAL` |
| K22 | a first beat that reaches the arbiter while the previous first beat's receive time is still held is dropped and counted as a lost word | only happens when a context is held for a whole packet |
| K23 | the decoder datasheet does not say when an early key leaves after a beat of the other first copy, so the unit testbench checks that case only within 6 cycles | datasheet wording |
| K24 | a lookup after a late FCS failure whose write filter set is full (two instruments in the set, or one instrument logged twice) waits for its whole undo-log chain, which the controller takes at one restore a frame, so `lat_filter_set` (921.1 ns) and `lat_filter_generation` (805.6 ns, a set left with a current generation after 128 copies) miss 700 ns; a lookup of an instrument that the failed copy wrote once waits for that entry's restore, about 100 ns more, so with every other stage of specification 10.2 at its allocation its envelope would take 736 ns, although `lat_hot_instruments` passes; a lookup waits for every chain entry of a copy queued behind another copy's replay (F2), although `lat_fail_replaying` passes (617.1 ns) | design review T1, F1 and F2; a per-instrument wait for full sets needs a log index per instrument, not per set (`seq_check` datasheet 4.4) |
| K25 | a reset of `decode_clk` or `sys_clk` alone before a failed copy's restores are sent leaves that copy's values in the sequence table, and a corrupted sequence number then makes every later entry of its instrument a duplicate (design review T2) | the undo logs and the restore registers are reset while the table survives (specification 9) |
| K27 | `make test-seq-icarus` gives 287 passed and 33 failed (the 19-cycle unloaded round trip, 31 checks of the `decode_clk` reset test and the K5 throughput row), the same checks that failed before the write filter | cause not examined; `make test-pool-icarus` passed (16,681 passed, 0 failed) on an earlier round of the ring manager and was not run again |
| K28 | the latency exemptions of the top-level testbench read the card's own lane flags, so a card that reported a full lane wrongly would have that lane's late envelopes exempted; the netlist smoke test has no probes and exempts nothing; the release's full-length runs were not made | the pins cannot show when a lane queue empties (`doc/testbench.rst` 6) |
| K29 | the sequence model's deadlock case S3 (two failed copies, the later one's verdicts back first) has no top-level scenario; the model's filter tag is exact and its generations are not modelled, and with two first copies it cannot reach a lookup that waits across a change of the replayed copy (F4, covered by the unit testbench); every restore adds ten `decode_clk` cycles to the spacing count, so three channels replaying at once need 78.65 M accesses/s at wire rate against the requirements' 87 M, but a 45-entry replay takes about 4.8 us before its reissue starts, and while the decoders drain at full speed restores take only the read slots that lookups leave; a second restore of a channel waits at its FIFO head, with the lookups behind it, until the first leaves the controller's restore register | the checker cannot see the other channels' load, and the controller keeps one restore register per channel |
| K30 | unit testbench gaps: the `seq_check` burst check passes at 39 cycles against its 40-cycle bar; the `mac_line` bench does not check `stat_tx` around a reset or a reset of one line alone, nor a line reset during a group table rewrite (an entry can then hold old and new bytes for up to 1 us); the verdict FIFO's room, which the controller no longer checks, is checked by the unit testbench and by a probe of the top-level testbench, not by the design | found while this round's changes were tested and reviewed |
| K33 | a copy that finds no free standby slot while the other line's first copy of its packet is in flight is dropped, so the packet is lost if that first copy then fails; this includes a demoted line's copy that went first for want of a slot; the reference model rejects such scenarios; unit test `single_gaps_slots_full` (a demoted line beside single-line gaps of the other line, context 2 held back) fails on it | the four standby slots are shared by standby copies and queued reissues (`ab_arbiter` datasheet 5) |
| K34 | `scripts/mutants.py` counts a planted fault as caught on any failure of its check and does not first show that the check passes on the unmutated tree | CI's own steps run each check on the tree, but a step that already fails would hide a surviving fault |
| K35 | untested or unmodelled inputs: an `ENABLES` value with bit 2 (demotion) clear, a line bit set again inside a frame, and `board_reset_n` at top level (the counter reset is tested in the `regs` unit bench only) | the scenario language and the bridge model lack them |
| K36 | after a `sys_clk` reset the counter wipe holds updates for up to about 200 cycles and a counter read for up to about 1,030 cycles, and `regs` waits for the read without a time-out | the wipe clears all 1,024 counters before any is updated (`regs` datasheet 5.1) |
| K37 | a clear of `ENABLES` in the cycle between an arbiter role decision and the role reaching the line fails the copy with no beat sent, and its header is then presented again and dropped; a copy that started while its line was down and ends after it returns passes its packet | the same handling as a link-down; the reference model ignores such a copy |
| K38 | the packer's envelope register has no reset and holds the last envelope, or X in simulation, while `env_valid` is low; the decoder's field store is not reset; `cdc_handshake` resends its last transfer if only its destination side is reset | the pool masks the envelope with its grant, a row load writes every field before an entry, and `feed_top` resets both sides of every handshake (other uses not audited) |
| K39 | the last rounds of the ring manager (registered event placement and room credit) and of the checker (single-entry filter, sent marks, spacing count) were not given to a reviewer again; the review of the ring manager's event queues read documents that were still being written; findings E2 (two event frames ahead of an envelope) and F2 stay open, and the latency budget of specification 10.2 sums to 735 ns on its normal path | time; the earlier plans of all four changes were reviewed (`doc/design_review.rst` 5 to 7), and each change was tested by an engineer who did not write it |
| K40 | when last run as a whole, the card model sent live envelopes of `lat_fail_run` and `lat_fail_together` up to 40 us late, so the card-model self-test gave 48 passed and 2 failed (it was not run again on the 57 scenarios) and cannot show that a correct card passes those two scenarios; the routing report self-test uses hold lines and over-bound delays edited into real nextpnr output, since no small run gave a hold violation | not traced; `doc/testbench.rst` action table lacks action 11 (return silence) |
| K45 | the reference model keeps a queued reissue's standby slot for its whole check window (2 us plus 1 us per entry), so a demoted line's copies that meet queued reissues are predicted only when packets are spaced wider than that window; `silent_line_held` therefore sends 200-byte packets of four entries 6 us apart instead of 300-byte packets at wire rate (2.93 us), and `a2_demoted_full` fills the four slots with held copies, not with queued reissues | the slot is freed when the reissue's end token is queued on context 2, which waits for the decoder and the card's one reissue token, and the model does not time that moment (as for K33); the unit testbench fills the slots with queued reissues while context 2 is held back in test `single_gaps_slots_full` (K33); `demoted_slots_full` now ends the demotion with two slots free |
| K46 | a repeat that arrives while its failed first copy's standby copy is still being written is dropped when all four standby slots are in use, so its packet is lost and reported in a packet gap event if that standby copy then ends bad; the reference model rejects scenarios in which the slot count at the repeat depends on when a reissue ends | the slots are shared by standby copies, repeats and queued reissues (`ab_arbiter` datasheet 5), as for K33 |
| K48 | an event frame reports ring manager drops that came after the event in its lane's order; a lane reset clears the dropped count, so drops before the reset are never reported; the bridge restarts a lane when the `LANE_RESET` write is answered, which interface 3.3 lets happen before the reset takes effect in `link_clk` (0.47 us of margin in `lane_reset_events`); interface 4.8 asks for no frame of the lane queued or in flight at a lane reset, which a lane holding events does not meet | found while `event_offered_retrain` and `lane_reset_events` were written; the compare checks only a lower bound of the dropped count |
| K49 | `scripts/lut_levels.py` counts LUT levels of a synthesized netlist but is not run in CI, and it does not tell clocks apart | a design aid, used in the run records of `regs`, `mac_igmp`, `mac_line` and the packer |
| K58 | pool unit testbench, sustained load with an always-ready link: of the frames whose successor was in another lane with no descriptor for it in hand, 3 of 541 (sixteen lanes) and 1 of 372 (three lanes) are offered 14 to 22 clocks after a take, against the 7 or 8 of ring manager datasheet 5 | one case of an earlier run of the same load was traced: no frame was proposed for 10 clocks because a lane's unfold count reached 8 (datasheet 6.5); why the fold fell behind and the other cases were not traced |
| K59 | pool unit testbench, sustained load on three lanes with a `link_tx`-like consumer: 11 of 615 link frames go out idle while envelopes are queued (with the ring manager of `d65a483`, 1 of 606 on three lanes and 2 of 608 on sixteen) | data descriptors for the winning lane taken back to back keep its proposals failing (datasheet 6.4), so frames follow a take by up to 26 clocks in this load, longer than the frames that the frame queue of `link_tx` holds |
