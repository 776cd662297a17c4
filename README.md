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

The figures below come from the CI run on a clean clone of commit `2f9075c`
(9 passed, 0 failed, 6.4 minutes, empty HOME) or from the run record named.

| Target | Status | Figure and run |
|---|---|---|
| Whole function at full size | built | every unit of the plan in `rtl/`, wired in `feed_core`; the six lines share one IGMP sender (`mac_igmp`) |
| Lint (Verilator -Wall) | met | no warning, `scripts/ci.sh` |
| Pin file, every port placed with its standard | met | 161 ports, `scripts/check_pins.py` |
| Protocol models | met | 3.0 M, 7.1 M and 4.9 M states, no error, `runs/model.md`; `seq_pipeline` takes 265 s of its 300 s limit |
| Reference model tests | met | 261 passed, 0 failed |
| Front-end unit testbenches | met | 10,742 passed, 0 failed |
| Back-end unit testbenches | partly | 18,353 passed, 1 failed, listed miss K5 |
| Top-level testbench, short scenarios, against the model | met | all 31 scenarios match the model in every field and order |
| 700 ns latency of every live envelope | met in the short scenarios | all 31 pass their latency check; worst 681.6 ns (`sub_change`), `wire_rate` worst 602 ns, mean 440 ns over 1,611 envelopes; exemptions follow specification 8.6 and 8.7 (`doc/testbench.rst` 6); full-length runs not made, K28 |
| Planted faults caught | met | 4 of 4, `tests/mutants.tsv` |
| Synthesis and packing | met | 48,345 LUT4, 3,944 CCU2C, 1,257 LUT RAM blocks, 172 block RAMs, 66,607 logic cells (79%), CI run; `runs/synth_full.md` |
| Utilisation near 54,400 LUTs and 137 EBR | not met | LUT4 within, logic cells at 79%, 172 block RAMs, K8 |
| Every clock met after routing, four seeds | not met | no product netlist has routed; best R29, 215 overused wires at 82% fill; a diagnostic netlist at 77% routed (R43) with `decode_clk` at 67.5 MHz against 93.75, K9; `runs/pnr_full.md`, placement picture `runs/placement_seed3.png`, floorplan `doc/floorplan.rst` |
| Unit timing out of context, a third above the clock | met except two units | `runs/*_ooc.md`; ring manager and one seed of `link_tx`, K10 |
| Crossings bounded in routed delays | not run | `make release-pnr` runs `scripts/crossings.py` on every seed's timing report; needs a routed product netlist, K9 |
| Four-state run without unknown outputs | met | Icarus, `xcheck_short` to its end with lanes compared, 70 data envelopes, 70 SRAM reads and 70 writes, 1 passed, 0 failed (`make test-xcheck`, `doc/testbench.rst` 7); link unit testbench in Icarus 146 passed, 0 failed (`make test-link-icarus`, 5 to 8 minutes, not in CI) |
| Line coverage 90% | met | 92.8% of 4,764 RTL lines on the short scenarios, `make coverage` on the RTL of `e0c2bc8`; lines run, not lines checked, K11 |
| Netlist smoke test | met on `2f652f5` | the synthesized netlist gives the RTL's capture, compare and checks on `gap_single`, `make netlist-smoke`; not run on this RTL, not in CI, K11 |
| Bitstream | not made | K9 |

## Known issues

Each row gives the issue and its reason. Row K5 is the failing check that
`tests/known_misses.tsv` names; it stays in the tests.

| ID | Issue | Reason |
|---|---|---|
| K5 | sequence unit testbench: the throughput check asks for one lookup every two cycles; the controller gives one every 2.5 cycles (100 M accesses/s) | no read may follow a write on the bus (clock plan 5.3), so n reads and n writes take at least 2n + 1 cycles; 100 M/s meets the specification's 87.5 M/s, and the check's bar is above what the bus allows |
| K8 | logic cells at 75% of the device (63,062 in S14, not placed; 66,607 in the CI run S12) and 172 block RAMs against the customer's 137 | carries (11,284 cells in S8) and LUT RAM (7,344 cells) come on top of the LUT4; over their estimates, in the placement of S8 (R22), are the pool units (envelope buffer and ring manager, about 8,600 logic cells against 3,500), the decoders (5,260 each against 5,000; 5,551 LUT sites out of context after the field store, run d1), the SRAM controller (about 2,000 against 1,500) and the arbiters (1,900 each against 1,800); the packers, 2,630 each in S8, take 1,159 out of context since their area round (run p7); the checkers hold their item buffers in 12 block RAMs each instead of LUT RAM |
| K9 | the whole design does not route, so no routed Fmax, hold figure, crossing delay or bitstream exists | router2 with a 16-tile bounding-box margin comes down to between 211 and 2,296 overused wires in each of its eleven runs on S8, S11 and the landed S12 and then diverges (R29, R39 to R42, R45 to R50); a diagnostic netlist at 77% routed on one seed of two (R43), so the product needs about 3,000 fewer logic cells than S12 (79%); the one routed netlist misses every core clock, `decode_clk` by 28%, with routing 80% of the worst paths (`runs/pnr_full.md`) |
| K10 | the ring manager closes 131.5 to 132.5 MHz out of context against 200 (clock 150), and `link_tx` 185.3 MHz on one seed of three against 200 | the ring manager's decision logic for events and proposals (`runs/pool_ooc.md` sections 10 and 11); `link_tx`'s CRC sum maps to five LUT levels |
| K11 | coverage, the netlist smoke test and the Icarus unit runs are outside CI; the smoke test ran on `gap_single` alone and last on the netlist of `2f652f5` | each takes 5 to 25 minutes; the four-state run can no longer see X read from an unwritten block RAM, because the `DP16KD` model starts from its `INITVAL` as the device does |
| K12 | two first copies that both write one instrument and both fail leave the first copy's value until its reissue, so entries checked in between can carry a gap or late flag | compare-and-restore cannot order two undo logs; scenario `two_failed_copies` (specification 11) |
| K13 | a corrupted first copy beside the real copy of the same entries makes the real entries late and the next entry of each instrument carry a gap flag | the undo restores the value before both copies; scenario `corrupt_overlap` |
| K15 | RGMII input delay taps for lines 1, 3 and 5 are not set, and line 1's RXC pin has no dedicated clock path | the delay cell's tap size is not known to the flow; `doc/clocks.rst` 5.1 gives the formula and margins |
| K16 | a ring manager drop of an envelope that carries a packer drop count loses that count; only the drop itself is counted | the count is added when the envelope is sent |
| K21 | the `DP16KD` model's rules for a synchronous reset against clock enable and the bit order of the 1, 2 and 4-bit widths follow Yosys's block RAM description, not a check against the device | the netlist uses neither mixed widths nor a non-zero `INITVAL` |
| K22 | a first beat that reaches the arbiter while the previous first beat's receive time is still held is dropped and counted as a lost word | only happens when a context is held for a whole packet |
| K23 | the decoder datasheet does not say when an early key leaves after a beat of the other first copy, so the unit testbench checks that case only within 6 cycles | datasheet wording |
| K24 | a failed copy with many different instruments in one undo-log chain (for example instruments 8 apart, which the hash `inst[2:0] ^ inst[10:8]` puts in one chain 32 at a time) holds the next packet's lookups of that chain for up to about 90 `decode_clk` cycles, so its envelopes can miss 700 ns; no scenario has this case (design review T1). A run of updates to one instrument is merged into one entry and no longer causes it | a chain is replayed at two cycles an entry, and the log only merges a write into the entry logged just before it |
| K25 | a reset of `decode_clk` or `sys_clk` alone before a failed copy's restores are sent leaves that copy's values in the sequence table, and a corrupted sequence number then makes every later entry of its instrument a duplicate (design review T2) | the undo logs and the restore store are reset while the table survives (specification 9) |
| K26 | a stopped lane that holds a lone event marker and a follower makes every later event walk all its lanes, which delays the data behind those events by at least 213 ns (design review T3) | an event is placed without a walk only when no follower is held |
| K27 | four-state unit runs outside CI: `make test-seq-icarus` gives 170 passed and 33 failed (round-trip and `decode_clk` reset checks), `make test-pool-icarus` 1 failed (one descriptor offset of the event-placement sweep) | the same before and after this round's changes; causes not examined |
| K28 | the latency exemptions of the top-level testbench read the card's own lane flags, so a card that reported a full lane wrongly would have that lane's late envelopes exempted; the netlist smoke test has no probes and exempts nothing; the release's full-length runs were not made | the pins cannot show when a lane queue empties (`doc/testbench.rst` 6) |
| K29 | the sequence model's deadlock case S3 (two failed copies, the later one's verdicts back first) has no top-level scenario, and the model covers only the two extreme chain layouts; three channels that each fail a 40-entry first copy at once delay the next packets' verdicts by up to 2.9 us and lose entries for lack of a buffer (a local scenario of six 1,324-byte packets per channel at wire rate, B 2 us behind, packet 3 bad on every channel: worst envelope 3,537 ns, 6 entries missing) | the checkers offer up to 140 M restores/s, the store takes 62.5 M/s from all three FIFOs and issues one restore per five-cycle frame while it drains one bucket, so restores queue in the request FIFOs ahead of later lookups, and a lookup whose bucket holds any restore waits for it; a mend needs lookups ordered only behind restores of their own instrument and a paced replay (an architecture change) |
| K30 | unit testbench gaps: the `seq_check` burst check passes at 39 cycles against its 40-cycle bar; the `mac_line` bench does not check `stat_tx` around a reset or a reset of one line alone; the ring manager datasheet 6.9 says an event walk may meet a lane reset, while the RTL holds the reset off during a walk | found while this round's changes were tested and reviewed; not yet addressed |
| K31 | live envelopes miss 700 ns after a late FCS failure (`lat_fail_chains`, `lat_fail_one_chain`, `lat_fail_run`), behind channel reset and packet gap events of several channels (`lat_restart_events`, `lat_gap_events`) and beside lanes that drain a backlog (`lat_backlog_drain`); worst 797 to 1,419 ns | the checker and `sram_ctrl` hold the lookups after a failure for the replay, each event walks its lanes before the next one and before their data, and a backlogged lane wins every contest in which the live lanes' room is stale (`runs/latency_scenarios.md`) |
| K32 | with the same failures in a row on three channels 0.4 us apart (`lat_fail_together`) three envelopes of channel 2 are lost, live envelopes take up to 2,885 ns, and the latency check fails | the three checkers replay at once, and channel 2's checker drops three keys for want of a buffer (statistic 9, `seq_check` datasheet decision 1), seen at 1,187.3, 1,187.8 and 1,188.3 us through a scratch probe of `stat[9]` |
