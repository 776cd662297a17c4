# Whole-design synthesis and packing

## Runs

Each run synthesized `feed_top` with `synth_ecp5 -nowidelut` (Yosys 0.69) and
packed it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only`.
The figures below are from `scripts/report.py`.

| Run | Tree | Yosys time | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | DP16KD | Logic cells (pack) |
|---|---|---|---|---|---|---|---|---|
| S1 | working tree before 27ffe98 | 27 min | 53,755 | 6,492 | 1,628 | 50,031 | 136 | 81,093 (96%) |
| S2 | working tree after 27ffe98 | 17 min | 50,953 | 5,480 | 1,685 | 49,495 | 136 | 75,789 (90%) |
| S3 | 17351f2 with the pool under rework | 12 min | 49,716 | 4,517 | 2,040 | 47,232 | 136 | 74,138 (88%) |
| S4 | dc34d47, CI on a clean clone | 19 min beside the tests | 49,839 | 4,612 | 1,693 | 48,071 | 136 | 72,453 (86%) |
| S5 | aeff3d4, area and latency rounds of every unit | 9 min | 49,251 | 3,999 | 1,229 | 45,118 | 172 | 67,571 (80%) |
| S6 | 2f652f5, four resets on primary clock networks | 7 min | 49,315 | 3,994 | 1,229 | 45,115 | 172 | 67,571 (80%) |
| S7 | 7efb71e, CI on a clean clone, with the ring manager's event rework | under 10 min beside the tests | 50,092 | 4,135 | 1,224 | 45,558 | 172 | 68,722 (82%) |
| S8 | 7f4e82f, the netlist of R22 to R42 | 8 min | 50,148 | 4,135 | 1,224 | 45,558 | 172 | 68,778 (82%) |
| S9 | 7f4e82f without `-nowidelut` (5,008 PFUMX, 23 L6MUX21) | 5 min | 50,495 | 4,132 | 1,224 | 45,558 | 172 | 69,119 (82%) |
| S10 | e998693 with `mac_join` replaced by a configuration register, diagnostic only (R43, R44) | 6 min | 47,200 | 3,874 | 1,131 | 41,898 | 172 | 64,554 (77%) |
| S11 | `f0d9e18` (shared IGMP sender) merged with `9ac2e97` (smaller checker), the netlist of R45 to R47 | 7 min | 48,549 | 3,941 | 1,257 | 44,597 | 172 | 66,801 (80%) |
| S12 | 2f9075c, CI on a clean clone | 6.4 min for the whole CI | 48,345 | 3,944 | 1,257 | 44,612 | 172 | 66,607 (79%) |
| S13 | 94ca121, packer area round, `make synth pack` | not timed | 45,721 | 3,585 | 1,281 | 43,896 | 172 | 63,229 (75%) |
| S14 | dabe619, S13 with the decoder's field store, `make synth pack` | not timed | 44,702 | 3,581 | 1,425 | 42,168 | 172 | 63,062 (75%) |
| S15 | 9489228, S14 with the arbiter mends, the netlist of R53 to R55 | about 6 min | 44,572 | 3,580 | 1,425 | 42,144 | 172 | not packed alone |
| S16 | a3634f4, S15 with the checker's merged undo log and the smaller `sram_ctrl`, the netlist of R56 to R59 | about 6 min | 44,783 | 3,581 | 1,371 | 42,391 | 172 | 62,819 (75%) |
| S17 | c2c0f11, S16 with the ring manager's event changes and the MAC group filter in LUT RAM, the netlist of R60 to R63 | about 6 min | 43,329 | 3,585 | 1,471 | 39,596 | 172 | 61,977 (74%) |
| S18 | 6b0da88, registered `sys_clk` boundaries of the register block, the IGMP sender and the lines, `make synth pack` | about 6 min | 43,176 | 3,584 | 1,471 | 40,672 | 172 | 61,810 (73%) |
| S19 | 10864aa, S18 with the write filter, the ring manager's event queues and room credits, the arbiter's kept repeats and the packer's free-output load, the netlist of R69 to R72 | about 6 min | 42,978 | 3,783 | 1,502 | 41,497 | 173 | 62,452 (74%) |
| S20 | 52c6955, S19 with three real copies of the link gearbox reset, the netlist of R73 to R76 | about 6 min | 43,051 | 3,777 | 1,502 | 41,499 | 173 | see R73 |
| S21 | 9c0df8f, S20 with the event count mend, the early commit and age order of the ring manager, the per-set undo chains and fold of the checker, the controller's restore and lookup pair, and the arbiter's demotion end and window release, the netlist of R77 to R80 | about 6 min | 42,897 | 3,875 | 1,481 | 41,700 | 173 | not packed alone |
| S22 | 4dead50, S21 with the ring manager's event rule beyond 16 held, the arbiter's far-ahead window release, the checker's unsent counts and log slot release, the netlist of R81 to R84 | about 6 min | 43,701 | 4,216 | 1,445 | 41,808 | 173 | 64,079 (76%) |
| S23 | 15fd864 (RTL of 2fcaf28), single-threaded Yosys, the netlist of R85 to R88 | about 10 min | 43,788 | 4,224 | 1,481 | 42,288 | 173 | 64,402 (77%, CI run of 2fcaf28) |
| S24 | 4aaf15f, S23 with the single-lane rate of the ring manager and the response order of `link_tx`, single-threaded Yosys, the netlist of R89 to R92 | about 10 min | 43,914 | 4,221 | 1,481 | 42,279 | 173 | 64,522 (77%) |
| S25 | 849b6e7, S24 with the end of demotion at every scan reissue, four shared held merge entries in each checker, the backlog withdraw and one pool read register copy per eight blocks, single-threaded Yosys in the CI run, the netlist of R93 to R96 | about 6 min | 44,485 | 4,222 | 1,481 | 43,009 | 173 | 65,095 (77%) |
| S26 | 411b86b, S25 with the held merge entries banked per first-copy context (eight per checker), single-threaded Yosys in the CI run, the netlist of R97 to R100 | about 6 min | 45,308 | 4,229 | 1,481 | 43,864 | 173 | 65,936 (78%) |
| S27 | 17fd33b, S25 with two held merge entries per first-copy context (four per checker), single-threaded Yosys in the CI run, the netlist of R101 to R104 | about 6 min | 44,498 | 4,224 | 1,481 | 43,027 | 173 | 65,116 (77%) |
| S28 | 58c7cde, S27 with the checker's reissue ring (496 rows in the item block RAMs, two block RAMs for its keys), single-threaded Yosys, the netlist of R105 to R108; the CI run of 79e891b gave the same figures | about 6 min | 44,646 | 4,297 | 1,493 | 43,189 | 179 | 65,538 (78%) |
| S29 | 17e5f02, S28 with the walk's composite restore in each checker, single-threaded Yosys, the netlist of R109 to R112 | about 6 min | 45,039 | 4,304 | 1,493 | 43,633 | 179 | 65,949 (78%) |
| S30 | 57ff4ba (RTL of fbfcb0b), S29 without the join stall and with the restore register's enable on its valid flag alone, single-threaded Yosys, the netlist of R113 to R116 | about 6 min | 45,001 | 4,304 | 1,493 | 43,633 | 179 | 65,911 (78%) |
| S32 | f4a00f9 (trial), S30 with three reissue credits, parked reissues without the event and promotion rules, and the two-way merge table, the netlist of R121 to R124 | about 10 min | 45,348 | 4,309 | 1,589 | 43,188 | 179 | 66,852 (79%) |
| S33 | f925da6, S32 with events ahead of parked lanes, the promotion of parked lanes and the quiet link, single-threaded Yosys, the netlist of R125 to R130 | about 11 min | 45,412 | 4,307 | 1,589 | 43,223 | 179 | 66,912 (80%) |

## Causes and fixes

S1 spent 551 s in `hierarchy` and 331 s in `read_verilog`. The packer's
16,384-entry initial loop was evaluated once per parameter set, and the
SECDED functions, written with a running data index, were elaborated per
call site; reading the envelope buffer alone did not finish in 100 s. The
steering table now powers up all-zero and holds the lane XOR the low index
bits, and the SECDED masks and bit gathers are constants. S2 took 17 min.

S2 counted every statistics pulse of every unit in its own clock: 216 local
counters of 10 bits, about 4,700 LUTs. The core now counts a chosen set of
100 events with 6- to 8-bit local counters (S3).

S5 follows a round on every unit. The checkers keep their item buffers in
twelve block RAMs each instead of 146 LUT RAM blocks, the ring manager keeps
its lane tails, heads and ring sizes in LUT RAM, the decoder moved template
bits into its word-0 block RAM and shares adders, and the MACs sum their
checksums one term a cycle. The logic cells fell by 4,882 and the block RAMs
rose by 36, which takes the design over the customer's figure of about 137
block RAMs (K8). A run with `synth_ecp5 -abc9` gave the same cell counts,
because this Yosys runs the ABC9 pass by default (its `synth.log` shows it).
S6 is the netlist that was placed and routed in `runs/pnr_full.md`. The ring
manager's event rework, which removed the largest cause of latency misses,
added about 1,150 logic cells in S7.

S13 takes 3,378 logic cells off S12, about 1,126 per packer, against 1,111
out of context. The packer's drop counters moved into LUT RAM (24 blocks
more) and its envelope register lost about 420 LUT4 of clearing logic. S14
takes 167 more off the three decoders, fewer than the 261 of their
out-of-context runs, and adds 144 LUT RAM blocks for their field stores.
Neither netlist was placed.

S16 takes 54 LUT RAM blocks off S15 with the controller's verdict buffers.
S17 takes 1,506 logic cells and 2,724 flops off the six MAC lines and adds
about 700 to the ring manager, whose walk changes removed latency misses but
no area. The landed RTL differs from S17 only in a loop variable of the ring
manager, and its CI synthesis gives 43,332 LUT4, 3,584 CCU2C and 61,978
logic cells.

S18 registers every `sys_clk` signal between the register block, the IGMP
sender and the six lines on arrival (`runs/regs_ooc.md`,
`runs/mac_igmp_ooc.md`, `runs/mac_line_ooc.md`). Against the landed tree
before it (9990dfc, 43,332 LUT4 and 39,596 flops from the same Yosys command)
it takes 156 LUT4 and 168 packed logic cells off and adds 1,076 flops, 684
of them the sender's arrival registers of the six lines' jobs. The flops
pack beside existing LUTs, so the logic cell count still falls. The netlist
is from before the soft-reset correction of 57db2fc, which changes a few
cells. It was not placed or routed.

S19 adds one block RAM per checker for its write filter and takes the two
of the controller's restore store off, so the design holds 173 block RAMs.
S19 packs 642 more logic cells than S18. Out of context the ring manager
grew by 598 (7,397 to 7,995) and each checker by 315 (1,530 to 1,845), while
the SRAM controller lost 540 (2,092 to 1,552). S20 differs from S19 only in two
flip-flops of `link_tx_io`, and its 73 more LUT4 are a different mapping
of the same logic by ABC, not new logic.

S21 and S22 carry the mends of the latest fault round. S22 is 1,566 logic
cells above S20 (62,513 to 64,079, 76%). Most of it is the ring manager's
event rule beyond 16 held, which added about 750 LUT4 and 290 carry cells
out of context (`runs/pool_ooc.md` 18); the checkers' per-set chains took
about 200 LUT sites each off and their unsent counts and fold added about
170 back, and the arbiters grew by about 130 each. The block RAM count is
unchanged at 173.

One CI run of S22 on a clean clone stopped in Yosys with a segmentation
fault (exit -11), and two of three later runs of trees that differed from it
in one unit stopped the same way; the kernel log put each fault just below
the stack pointer of a thread. Runs that finished gave different mappings of
the same sources (43,593 LUT4 and 41,488 flip-flops on the clean clone
against 43,701 and 41,808 from the working tree), and the netlist of the
working tree failed the netlist smoke test, while the three trees that
replaced the arbiter, the checker or the ring manager by its earlier version
passed it. The synthesis recipe now sets `YOSYS_MAX_THREADS=1`, and the two
runs made so, without any segmentation fault, passed the smoke test. The single-threaded netlist of `2fcaf28` passes it too, and the CI run of
that commit gave 43,788 LUT4, 4,224 CCU2C and 64,402 logic cells.

S23 and S24 come from single-threaded Yosys. S23 matches the CI run of
`2fcaf28` cell for cell, so the mapping now repeats from run to run. S24
adds 126 LUT4 over S23 and packs 120 more logic cells; the ring manager
alone lost 16 LUT4 and 19 flops out of context (`runs/pool_ooc.md` 20),
and the rest was not traced to a unit.
The netlist smoke test passed on S24 (`make netlist-smoke`, 1 passed,
0 failed).

S25 adds 571 LUT4 and 730 flops over S24. Out of context the checkers' four
held merge entries take 220 LUT sites and 217 flops each
(`runs/seq_check_ooc.md`), and the pool read copies add 77 flops to the ring
manager (`runs/pool_ooc.md` 21). S26 banks the held entries per context and
adds 823 LUT4 and 855 flops over S25, close to three times the 314 LUT4 and
285 flops that the change took out of context. The netlist smoke test passed
on S25 (1 passed, 0 failed).

S28 adds the checkers' reissue rings to S27: 148 LUT4, 73 carry cells, 12
LUT RAM blocks, 162 flops and six block RAMs (two per checker, for the
ring's keys), 422 logic cells in all, against 41 LUT4, 25 carry cells and
55 flops out of context (`runs/seq_check_ooc.md`). The ring's data take the
unused rows of the twelve item block RAMs of each checker, so 179 of the
device's 208 block RAMs are used.

S29 adds the walk's composite restore to S28, 393 LUT4 and 444 flops, close
to three times the 137 LUT4 and 148 flops of one checker out of context,
and 411 logic cells. S30 takes the join stall off the walk's next read and
the send decision off the restore register's enable, 38 LUT4 fewer.

S32 and S33 add about 1,000 logic cells to S30. The checkers' merge table
takes 32 LUT RAM blocks each (96 more in all) where the four held entries
took registers (445 flops fewer), and the ring manager's parked lanes,
trackers, promotion and live load add about 580 LUT4 and 170 flops (run
record Pool out of context, sections 23 and 24). A run with `synth_ecp5
-abc9 -nowidelut` on f4a00f9 gave 45,284 LUT4, 64 fewer, and was not
kept.

## Open

S17, at 74% of the logic cells, is the first product netlist that routed
(`runs/pnr_full.md`), once the congestion at the MAC lines' pins was cut. The LUT4
count is within the customer's figure of about 54,400, but carries and LUT
RAM take another 24,000 cells. The units over their LUT estimates are listed
in their own run records and in the README's known issues.
