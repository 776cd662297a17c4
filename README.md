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
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/model.rst` | reference model, scenario language, compare rules |
| `doc/testbench.rst` | top-level testbench |
| `doc/units/*.rst` | one datasheet per unit |
| `runs/*.md` | run records: what was run, figures, causes and fixes |

## Test command

```
scripts/ci.sh
```

It runs lint, the reference model's tests, the pin checker, the unit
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

The figures below come from the CI run on a clean clone of commit `7efb71e`
(9 passed, 0 failed, 9.8 minutes, empty HOME) or from the run record named.

| Target | Status | Figure and run |
|---|---|---|
| Whole function at full size | built | every unit of the plan in `rtl/`, wired in `feed_core` |
| Lint (Verilator -Wall) | met | no warning, `scripts/ci.sh` |
| Pin file, every port placed with its standard | met | 161 ports, `scripts/check_pins.py` |
| Protocol models | met | 3.0 M and 1.35 M states, no error, `runs/model.md` |
| Reference model tests | met | 261 passed, 0 failed |
| Front-end unit testbenches | met | 8,404 passed, 0 failed |
| Back-end unit testbenches | partly | 17,411 passed, 5 failed, listed misses K3 and K5 |
| Top-level testbench, short scenarios, against the model | met | all 31 scenarios match the model in every field and order apart from latency |
| 700 ns latency of every live envelope | not met | 21 of 31 scenarios pass every check; `wire_rate` worst 602 ns, mean 440 ns over 1,611 envelopes; misses in 10 scenarios, K7 |
| Planted faults caught | met | 4 of 4, `tests/mutants.tsv` |
| Synthesis and packing | met | 50,092 LUT4, 4,135 CCU2C, 1,224 LUT RAM blocks, 172 block RAMs, 68,722 logic cells (82%), CI run; `runs/synth_full.md` |
| Utilisation near 54,400 LUTs and 137 EBR | not met | LUT4 within, logic cells at 82%, 172 block RAMs, K8 |
| Every clock met after routing, four seeds | not met | not routed; the best run, R16, came down to 52 overused wires and then diverged, K9; `runs/pnr_full.md`, placement picture `runs/placement_seed3.png` |
| Unit timing out of context, a third above the clock | met except two units | `runs/*_ooc.md`; ring manager and one seed of `link_tx`, K10 |
| Crossings bounded in routed delays | not run | needs a routed design, K9 |
| Four-state run without unknown outputs | met | Icarus, `gap_single`, 1 passed, 0 failed |
| Line coverage 90% | met | 92.9% of 4,738 RTL lines on the short scenarios, `make coverage` on the RTL of `a4e0976`, unchanged since; lines run, not lines checked, K11 |
| Netlist smoke test | met on `2f652f5` | the synthesized netlist gives the RTL's capture, compare and checks on `gap_single`, `make netlist-smoke`; not in CI |
| Bitstream | not made | K9 |

## Known issues

Each row gives the issue and its reason. Rows K3, K5 and K7 are the failing
checks that `tests/known_misses.tsv` names; they stay in the tests.

| ID | Issue | Reason |
|---|---|---|
| K3 | sequence unit testbench: after a 45-entry failed copy the next packet's lookups wait (79 clocks from request to verdict in the burst) and keys can be dropped when the decoder drains at full speed | the checker holds later lookups until the failed copy's restores have been sent, and a restore bucket issues one restore every 4 cycles |
| K5 | sequence unit testbench: the throughput check asks for one lookup every two cycles; the controller gives one every 2.5 cycles (100 M accesses/s) | no read may follow a write on the bus (clock plan 5.3), so n reads and n writes take at least 2n + 1 cycles; 100 M/s meets the specification's 87.5 M/s, and the check's bar is above what the bus allows |
| K7 | top-level testbench: live envelopes over 700 ns in 10 of 31 scenarios | three causes. (1) Envelopes of a lane without host slots (`full_lane`, `l1_pool_full`) and after a link drop (`link_drop`, `reset_link`, `l2_retrain_aligned`) wait tens of microseconds: the testbench exempts them only until the lane has a slot again or the bridge sees an idle frame, while the specification (8.6, 8.7) keeps such a lane backlogged until its queue has drained; which rule the check must follow is not settled. (2) In `two_failed_copies` (4 envelopes, worst 1,213 ns) the verdicts of the packet after a failed copy wait up to 832 ns behind its restores (K3), and in `sub_change` (1 envelope, 742 ns) the descriptor waits behind two channel reset events (K20), both seen in the `+latency_trace` records. (3) `decode_mix`, `dead_mid` and `r2_full_retract` (1 to 4 envelopes): the testbench has no entry end time for the entry, cause not found; the model compare of those envelopes passes |
| K8 | logic cells at 82% of the device (80% in the netlist that was placed) and 172 block RAMs against the customer's 137 | carries and LUT RAM on top of 50,092 LUT4; over their LUT budgets are the pool units (about 9,900 logic cells against 3,500), the decoders (5,638 against 5,000), the arbiters (2,575 against 1,800), the packers (2,270 against 2,000), the SRAM controller (2,456 against 1,500) and link framing (3,408 against 3,000); the checkers hold their item buffers in 12 block RAMs each instead of LUT RAM |
| K9 | the whole design does not route | router2 comes within 52 overused wires (R16) and then diverges; the fill of K8 in the middle of the device, where the channels meet the envelope buffer, is the cause (`runs/pnr_full.md`) |
| K10 | the ring manager closes 129.8 to 135.7 MHz out of context against 200 (clock 150), and `link_tx` 185.3 MHz on one seed of three against 200 | the ring manager's event rework for latency added a stage of decision logic (`runs/pool_ooc.md` section 10); `link_tx`'s CRC sum maps to five LUT levels |
| K11 | coverage and the netlist smoke test run outside CI, the smoke test on `gap_single` alone, and coverage counts lines run in scenarios that fail their latency check | each takes 10 to 25 minutes; the four-state run can no longer see X read from an unwritten block RAM, because the `DP16KD` model starts from its `INITVAL` as the device does |
| K12 | two first copies that both write one instrument and both fail leave the first copy's value until its reissue, so entries checked in between can carry a gap or late flag | compare-and-restore cannot order two undo logs; scenario `two_failed_copies` (specification 11) |
| K13 | a corrupted first copy beside the real copy of the same entries makes the real entries late and the next entry of each instrument carry a gap flag | the undo restores the value before both copies; scenario `corrupt_overlap` |
| K15 | RGMII input delay taps for lines 1, 3 and 5 are not set, and line 1's RXC pin has no dedicated clock path | the delay cell's tap size is not known to the flow; `doc/clocks.rst` 5.1 gives the formula and margins |
| K16 | a ring manager drop of an envelope that carries a packer drop count loses that count; only the drop itself is counted | the count is added when the envelope is sent |
| K20 | two events in a row still delay the data behind both; in `full_lane` one envelope waits 797 ns behind two channel reset events 260 ns apart | the second event waits for the first one's memory writes |
| K21 | the `DP16KD` model's rules for a synchronous reset against clock enable and the bit order of the 1, 2 and 4-bit widths follow Yosys's block RAM description, not a check against the device | the netlist uses neither mixed widths nor a non-zero `INITVAL` |
| K22 | a first beat that reaches the arbiter while the previous first beat's receive time is still held is dropped and counted as a lost word | only happens when a context is held for a whole packet |
| K23 | the decoder datasheet does not say when an early key leaves after a beat of the other first copy, so the unit testbench checks that case only within 6 cycles | datasheet wording |
