# Whole-design place and route

## Result

The product's netlist of the tree, S33 (`runs/synth_full.md`, 66,912 logic
cells, 80%, the RTL of `f925da6`), routed on none of fourteen seeds
(R125 to R138). Its trial form S32 (`f4a00f9`, 66,852) routed on seed 2 of
four (R122): `sys_clk` 89.29 MHz against 125, `decode_clk` 56.39 against
93.75, `link_clk` 89.45 against 150, no hold violation, and two crossings
over their bound. The last finished layout of a landed netlist is R113 of
S30 (65,911 logic cells, the RTL of `fbfcb0b`, the committed seed 1), which
reached 75.04, 53.77 and 77.84 MHz. The best of any run remain R84's 105.90
MHz in `sys_clk` and R76's 79.23 and 105.81 MHz in `decode_clk` and
`link_clk`. Earlier netlists (R1 to R59, up to 88% fill) did not route,
apart from the diagnostic R43.

## Runs

All runs used `nextpnr-ecp5 0.11.1 --85k --package CABGA756 --speed 8
--lpf constraints/feed_top.lpf` on the netlists of `runs/synth_full.md`.
Runs R1 to R5 are from the first round; R6 onwards from this one. Router2
ran on two threads (`--threads 2`) from R7 on.

| Run | Netlist | Placer, router, seed | Outcome |
|---|---|---|---|
| R1 | S2 (75,789 cells, 90%) | static, router1, 1 | placed in 17 min; after 1,100 s of routing 309,000 of 344,000 arcs still unrouted; stopped |
| R2 | S3 (74,138 cells, 88%) | static, router2, 1 | strict legalisation ran over 50 min; stopped |
| R3 | S3 | static, router2, 2 | same as R2; stopped |
| R4 | S3 | heap, router2, 1 | overuse fell from 99,557 to 13,470 wires in 13 passes, then rose to 26,638 at pass 22; stopped |
| R5 | S3 | heap, no route, 1 | placement only, for the first picture |
| R6 | S4 (72,453 cells, 86%) | static, router1, 1 | after about 15 min of routing 330,000 arcs were still unrouted, falling by under 1,000 in 16,000 iterations; stopped |
| R7 | S4 | static, router2, 1 | overuse fell to 6,553 wires at pass 16, rose to 19,000 at pass 32; stopped |
| R8 | S4 | as R7, with congestion heat maps | heat maps of passes 1 to 24 (below); stopped |
| R9 | S4 | static, no route, 1 | placement only, for its timing estimates |
| R10 | S4 | static, router2, 1, `--no-tmdriv` | minimum 8,196 wires at pass 13, then rising; stopped |
| R11 | S5 (67,571 cells, 80%) | static, router2, 1 | minimum 1,198 wires at pass 25, 10,136 at pass 50; stopped |
| R12 | S5 | static, router2, 2 | minimum 4,245 at pass 18, then rising; stopped |
| R13 | S5 | heap, router2, 1 | 8,254 at pass 15, falling slowly; stopped for CPU |
| R14 | S6 (resets on clock networks, 80%) | static, router2, 1 | minimum 2,879 at pass 21, then rising; stopped |
| R15 | S6 | static, router2, 2 | minimum 7,575 at pass 14; stopped |
| R16 | S6 | static, router2, 3 | minimum 52 wires near pass 120, then rising to 2,648 at pass 292; stopped |
| R17 | S6 | static, router2, 4 | minimum 257 wires at pass 61, 2,092 at pass 88; stopped |
| R18 | S6 | static, router2, 3, `--no-tmdriv` | minimum 1,655 at pass 26, then rising; stopped |
| R19 | S6 | static, router2, 1, `--no-tmdriv` | minimum 3,452 at pass 18, then rising; stopped |
| R20 | S6 | static, no route, 3 | placement of R16 again, for the picture |
| R21 | S7 (68,722 cells, 82%) | `make pnr SEED=3` on the CI clone of `7efb71e` | minimum 2,561 at pass 22, 3,932 at pass 30; stopped |

S6 is the netlist of commit `2f652f5` (49,315 LUT4, 3,994 CCU2C, 1,229 LUT
RAM blocks, 45,115 FF, 172 DP16KD), packed into 67,571 logic cells. It
differs from S5 by the four reset buffers described below.

## Cause and fixes

The first round blamed the fill, 88% of the logic cells, and the unit
rounds since then brought it to 80% (S5). Router2's congestion heat map of
R8 put the overuse in the middle of the device, where the three channels'
checkers, packers and decoders meet the envelope buffer's write side. The
nets with the most overused wires were `decode_rst` (160), LUT RAM write
ports of the checkers and packers, and the buffer's 3 to 1 selection. A count
of the netlist's LSR pins showed why the reset led: `decode_rst` drives 19,802
flops, `sys_rst` 4,109, `decode_cfg_rst` 2,525 and `link_rst` 2,238, all on
general routing, because nextpnr promotes only nets that drive clock pins.
The design had four primary clock networks to spare, so S6 puts those four
resets on them through DCCA buffers in `feed_top`. R14 to R16 then reached
lower minimums than R11 and R12, and seed 3 came within 52 wires.

Every router2 run so far turned back up after its minimum. In router2's
wire cost (`score_wire_for_arc` in the nextpnr source), the present
congestion term is scaled by 1 - crit squared, so an arc whose criticality is
near 1 pays almost nothing for overuse. The placement estimates are half the
targets (below), so most arcs of the three slow clocks are near-critical,
keep their contested wires, and the history cost then spreads the others.
R18 and R19 routed the same netlist without timing weights (`--no-tmdriv`),
which lets every arc yield. They diverged as well, from 1,655 and 3,452
wires, so the timing weight is not what stops these runs: the congestion
itself is. R10 had tried this at 86% fill with the same outcome.

The placement estimates of R14 are listed in the following table. They are
nextpnr's figures before routing, not routed figures.

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| sys_clk | 61.4 | 125 |
| decode_clk | 62.7 | 93.75 |
| link_clk | 100.9 | 150 |
| return_clk | 215.9 | 150 |
| rx_clk[0] to [5] | 152.7, 152.5, 144.7, 98.5, 88.2, 69.9 | 125 |

The placement picture of S17 with seed 1 (since replaced by that of R76)
(R60), the first routed product netlist, drawn by `scripts/placement_png.py`
with one colour per unit. Earlier pictures are in the history of the
repository.

## Router settings, seeds and fill (R22 to R44)

These runs used netlist S8, the synthesis of commit `7f4e82f` (50,148 LUT4,
4,135 CCU2C, 1,224 LUT RAM blocks, 45,558 FF, 172 DP16KD, 68,778 logic cells,
82%). Each seed was placed once with `--placer static --no-route --write`
(R22 for seeds 1 to 4, R38 for seeds 5 to 8, about 11 minutes each), and the
routing runs read that placement with `--no-pack --no-place`. Router2's cost
settings are not command-line options of nextpnr-ecp5 but are read from a
`settings` object in the netlist, which `scripts/route_settings.py` writes,
and a netlist's settings take precedence over the command line. Because the
PLL output constraints are derived during packing, a `--pre-route` script
gave `sys_clk`, `decode_clk`, `link_clk` and the link's edge clocks their
frequencies again in these runs.

The count of logic cells of S8 by mode shows where the fill comes from:
50,150 logic LUTs, 11,284 carry cells (4,135 CCU2C in 749 chains, with their
feed-in cells), and 7,344 cells for the 1,224 LUT RAM blocks (four RAM and
two write-port cells each). The runs are listed in the following table
(overused wires at the lowest pass, with the pass number).

| Run | Seed | Setting | Lowest overuse | Then |
|---|---|---|---|---|
| R23 | 1 | committed flow (margin 3) | 4,445 at pass 19 | 7,008 at 27 |
| R24 to R27 | 1 to 4 | bounding-box margin 8 | 2,881, 7,027, 426, 2,866 | rising |
| R28 | 3 | margin 8, no timing weights | 1,053 at 29 | 4,564 at 57 |
| R29 | 3 | margin 16 | 215 at 77 | 638 at 134 |
| R30 to R32 | 3, 1, 4 | margin 16, no timing weights | 945, 2,453, 3,097 | rising |
| R33, R34 | 1, 3 | margin 16, envelope buffer and replay block RAMs fixed (`doc/floorplan.rst` 4) | 4,220, 5,574 | rising |
| R35 | 3 | margin 16, router2's alternate weights | 1,897 at 143 | 2,041 at 154 |
| R36 | 3 | margin 32 | 443 at 65 | 1,637 at 108 |
| R37 | 1 | margin 16, alternate weights | 7,393 at 30 | stopped |
| R39 to R42 | 5 to 8 | margin 16 | 253, 284, 280, 2,296 | rising |
| R43 | 3 | margin 16, diagnostic netlist at 77% | 0 at 145 | routed |
| R44 | 5 | margin 16, diagnostic netlist at 77% | 192 at 45 | 670 at 146, stopped |
| R45 to R47 | 3, 1, 7 | margin 16, netlist S11 at 80% (`make pnr` flow in one run) | 529, 1,559, 211 | rising |
| R48 to R50 | 3, 7, 5 | `make pnr SEED=n` on the CI clone of `2f9075c` (S12, 79%) | 1,150, 1,328, 2,253 | rising |

Router2 keeps each net inside its bounding box plus a margin, and the margin
of 3 tiles leaves no room to go around the crowded tiles. A margin of 16
lowered the best overuse on every seed (seed 3 from 2,561 in R21 to 215),
while 32 gave no further gain, so the committed flow now uses 16 (`make pnr`).
Taking the timing weights out (R28, R30 to R32) and the alternate weights
(constant present-congestion cost, R35, R37) were worse. A synthesis without
`-nowidelut` (S9) gave 69,119 logic cells and 5,008 PFUMX, no gain.

Router2's congestion maps of R30 and R33 show the overuse in small areas
rather than in one region: the lower right corner, where `mac_line` 3's logic
sits on line 5's pins, the top edge beside the lines' pins, and, with the
block RAMs fixed, the decoders in the lower middle. Four of the eight seeds stop between 215 and 284 overused wires (R29, R39
to R41) and the other four higher, and every one then diverges, which points
at the fill and not at one seed's placement.

The diagnostic netlist S10 is the RTL of `e998693` with the body of
`mac_join` replaced by a register of the configuration writes (no IGMP
sender, no group sweep): 47,200 LUT4, 3,874 CCU2C, 1,131 LUT RAM blocks,
41,898 FF, 172 DP16KD, 64,554 logic cells (77%). It was placed and routed in
one run with the committed settings (R43, seed 3) and came to a legal route.
It is not a product netlist, and its files were not kept in the repository.

S11 is the shared IGMP sender (the `igmp` work at `f0d9e18`) merged with
`9ac2e97`, which has the smaller checker: 48,549 LUT4, 3,941 CCU2C, 1,257 LUT
RAM blocks, 44,597 FF, 172 DP16KD and 66,801 logic cells (80%). Its three
seeds (R45 to R47) stopped at 211 to 1,559 overused wires, so the 2,000 cells
that the shared sender saved were not enough.
S12, the landed RTL (`2f9075c`, 66,607 logic cells, 79%), did no better with
the committed flow on seeds 3, 7 and 5 (R48 to R50, lowest 1,150 wires).

## Routed timing of the diagnostic netlist (R43)

The timing report of R43 is the first one after routing. Its figures are
listed in the following table.

| Clock | Routed Fmax (MHz) | Target (MHz) |
|---|---|---|
| sys_clk | 80.9 | 125 |
| decode_clk | 67.5 | 93.75 |
| link_clk | 98.4 | 150 |
| return_clk | 160.8 | 150 |
| rx_clk[0] to [5] | 101.0, 111.3, 97.2, 116.2, 101.9, 101.8 | 125 |
| link edge clock | 733.7 | 300 |

Routing takes most of every worst path (decode_clk 1.74 ns logic and 13.08
ns routing, sys_clk 2.56 and 9.81, link_clk 1.65 and 8.51). The units
themselves met a third above their clocks alone, so the loss is in the
distances that the full device puts between their cells. The worst paths
are:

    decode_clk  packer 0: retract decision -> queue_push -> write enable of
                the 116 LUT RAM blocks of the envelope queue
                routing  7.95 14.56 Net core.channels[0].packer.queue_push (56,50) -> (69,40)
    sys_clk     regs: request address -> register read selection, ten LUT
                levels -> result_data
    link_clk    ring_manager: proposal -> check_in -> accepted, two hops of
                2.32 and 1.92 ns between rows 77 and 42
    rx_clk[5]   mac_rx: receive byte -> word assembly enable, eight LUT
                levels spread from (113,88) to (90,75) and back

No hold check, crossing delay or clock skew of R43 was read, and no
bitstream was made from it.

## Routing of S15 to S17 (R51 to R63)

These runs followed the packer, arbiter, checker, ring manager and MAC
rounds. R51 and R52 tried the heap placer on S12 with the committed router
settings. R53 to R55 ran the committed flow in one process per seed on S15,
R56 to R59 placed S16 alone and routed the placement in a second process, and
R60 to R63 ran the committed flow on S17.

| Run | Netlist | Placer, seed | Lowest overuse | Then |
|---|---|---|---|---|
| R51 | S12 | heap, 3 | 2,402 at pass 25 | 4,614 at 36, stopped |
| R52 | S12 | heap with `--placer-heap-beta 0.84`, 1 | 4,159 at 20 | 5,512 at 25, stopped |
| R53 to R55 | S15 (75%) | static, 3, 5, 7 | 218 at 66, 1,394 at 23, 7,081 at 10 | 588 at 232; rising; stopped for CPU |
| R56 to R59 | S16 (75%) | static, 1 to 4 | 116, 126, 715, 275 | all rising, stopped |
| R60 to R62 | S17 (74%) | static, 1, 2, 3 | 0 at 58, 114 and 50 | routed |
| R63 | S17 | static, 4 | 8,086 at 9 | still falling when this record was written |

Router2's congestion by net (`--router2-heatmap`) for R58 put 1,446 overused
wires at pass 32 almost entirely in the MAC lines' receive logic beside their
pins: 487 in line 4's receiver, 135 and 86 in logic named after the RGMII
inputs of lines 1 and 5, and 28 to 102 in the other receivers, against a few
in the core. The worst nets were the receiver's destination address and port
registers, the group table copy (8 entries of 49 flops with eight 48-bit
compares) and its update bus. Lines 0, 1, 2 and 4 sit on the top edge, and
lines 1 and 4 share the top right corner. The fill alone was therefore not
the cause, as the failure of S16 at 75% showed after S10 had routed at 77%.
S17 holds each line's group table in LUT RAM laid out by header byte, so
every header byte is compared with the eight entries as it passes, and
converts the SFD time from Gray code one bit per byte instead of every
cycle. This took 251 logic cells and 454 flops off each line (run record of
`mac_line`), and S17 routed on three seeds of four.

The routed figures of S17 are listed in the following table (MHz, from
`scripts/report.py pnr`).

| Clock | Target | R60 (seed 1) | R61 (seed 2) | R62 (seed 3) |
|---|---|---|---|---|
| sys_clk | 125 | 69.66 | 72.17 | 73.87 |
| decode_clk | 93.75 | 68.06 | 62.10 | 61.10 |
| link_clk | 150 | 93.73 | 73.66 | 76.83 |
| return_clk | 150 | 175.96 | 166.20 | 149.25 |
| rx_clk[0] to [5] | 125 | 136.8, 108.1, 73.1, 103.2, 113.8, 115.2 | 126.3, 136.7, 107.8, 107.4, 134.6, 69.5 | 123.5, 90.0, 107.6, 134.0, 99.7, 114.0 |
| link_pll_clk (sequencer) | 300 | 552.18 | 712.76 | 788.64 |
| hold violations | 0 | 0 | 0 | 0 |

The worst paths of R60 are short in logic and long in wire:

    decode_clk  2.56 ns logic, 12.14 ns routing
                channels[1].arbiter.line_b.input_queue.read_ptr -> arbiter.standby.write_addr
    sys_clk     2.19 ns logic, 12.16 ns routing
                regs.shadow_index -> regs.result_data
    link_clk    1.84 ns logic, 8.83 ns routing
                ring_manager.drop_fire -> ring_manager.lane_dropped[14].count
    rx_clk[2]   1.65 ns logic, 12.03 ns routing
                rgmii[2].receive.rx_dv -> lines[2].mac.receiver.fifo_word

`scripts/crossings.py` on the timing reports found every planned crossing
within its bound on R62 and two over it on R60 (`sys_clk` to `return_clk`
7.86 ns against 6.67, `sys_clk` to `rx_clk[3]` 8.16 against 8.00) and one on
R61 (`sys_clk` to `return_clk` 7.60). These are configuration writes, which
the clock plan holds quasi-static. The sequencer clock's path into
`link_clk` (3.40 to 3.57 ns) is listed in the clock plan as a timing arc and
not a crossing, so the script rejects it as unplanned, and it is longer
than the one `link_pll_clk` cycle (3.33 ns) that the plan allows.
`scripts/report.py` also fails every seed because nextpnr prints no Fmax
line for the edge clock (`link_eclk`), which clocks only the output gearing
primitives. The bitstream of R60 was packed with `ecppack --compress`
(1.7 MB) as a check of the flow only and was not kept.

## Placement trials on S17 (R64 to R66)

The endpoint slacks of R60 (read from the arrival times in its timing
report) put 6,842 register inputs below their clock: 2,211 in `sys_clk`,
2,094 in `decode_clk`, 2,063 in `link_clk` and 471 in the receive clocks.
The placer's own estimate after placement was already 69.3, 61.1 and 90.7 MHz
for the three core clocks, so the routed figures follow the placement, and
the units are spread (the receiver of line 2 over columns 4 to 101, the
decoder of channel 1 over columns 21 to 83). Three placements of the same
netlist were tried against that cause, each on seed 1 with the committed
router settings.

| Run | Placement | Result |
|---|---|---|
| R64 | heap placer, seeds 1 and 2, no constraint | estimate after placement `sys_clk` 59.8 and 52.6, `decode_clk` 62.6 and 55.9, `link_clk` 102.8 and 99.5 MHz; router2 of seed 1 still had 191 overused wires after 263 passes and was stopped |
| R65 | static placer with 26 unit regions (`constraints/floorplan_trial.txt`) and block RAMs fixed inside them | the strict legaliser had not finished after 45 minutes (63,701 cells) and was stopped, on both the region-only and the region plus block RAM version |
| R66 | static placer with only the 172 block RAMs fixed at sites of their units' regions | routed: `sys_clk` 68.58, `decode_clk` 65.42, `link_clk` 85.26 MHz, `rx_clk` 98.8 to 136.3; 6,394 failing register inputs against 6,842 |

The static placer spreads cells without regard to regions and only then
moves each constrained cell into its region by a random search that widens
one tile at a time, which is why R65 did not end. Fixing the block RAMs
alone moved the failing inputs between clocks (fewer in `sys_clk` and the
receive clocks, more in `link_clk`) without raising any clock. None of the
three is used by the flow. The trial's inputs are committed: the region table,
`scripts/list_bels.py` (run as a `--pre-place` script to list the sites) and
`scripts/floorplan.py`, which writes the `--pre-place` script from the netlist
that `nextpnr-ecp5 --pack-only --write` gives (`--bram-only` for R66).

## Routing of S19 and S20 (R69 to R76)

These runs followed the rounds that registered the `sys_clk` boundaries of
the register block, the IGMP sender and the line joiners, loaded the
packer's envelope register whenever its output is free, replaced the ring
manager's walks by event queues and room credits, and added the checker's
write filter. S19 (R69 to R72) used the committed flow on all four seeds.
Seed 2 did not converge (2,346 overused wires at pass 228) and was stopped,
and the other three routed. Their sequencer arc ran 3.59 to 4.31 ns from a
single `gear_rst` flip-flop at X123/Y5, because synthesis had merged the
three copies of the gearbox reset written in the RTL. S20 makes the copies
differ in redundant terms of the step register, so the netlist holds three
flip-flops. S20 routed on all four seeds (R73 to R76, router2 347 to 456 s).

The routed figures are listed in the following table (MHz, from
`scripts/report.py pnr --routed`).

| Clock | Target | R73 (seed 1) | R74 (seed 2) | R75 (seed 3) | R76 (seed 4) |
|---|---|---|---|---|---|
| sys_clk | 125 | 98.05 | 92.95 | 66.14 | 89.77 |
| decode_clk | 93.75 | 64.36 | 72.76 | 61.14 | 79.23 |
| link_clk | 150 | 68.18 | 76.56 | 75.43 | 105.81 |
| return_clk | 150 | 158.25 | 169.98 | 150.13 | 183.62 |
| rx_clk[0] to [5] | 125 | 115.1, 113.0, 81.4, 140.1, 105.9, 115.4 | 127.1, 130.3, 106.7, 84.4, 80.5, 120.1 | 125.5, 103.0, 112.6, 118.7, 115.7, 134.9 | 139.9, 102.5, 137.3, 95.8, 91.3, 95.3 |
| link_eclk (routed netlist) | 300 | pass | pass | pass | pass |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossings over bound | 0 | 3 | 0 | 8 | 5 |
| failing register inputs | 0 | 4,799 | 4,215 | 7,274 | 2,778 |

Against S17 (R60 to R62, 6,842 failing register inputs on seed 1) the
failing inputs of `sys_clk` fell on three seeds of four, to 309 to 535, and
those of `decode_clk` to 471 to 1,068. The best seed reaches 98.05 MHz in
`sys_clk`, 79.23 in `decode_clk` and 105.81 in `link_clk`, but no clock
meets its target, and the spread between seeds grew. Seed 3 placed the
register block's sources far from the lines again and lost `sys_clk`. The
largest group left is the ring manager in `link_clk` (1,554 to 2,903
failing inputs), which also misses out of context (K10). The sequencer arc
now takes 2.10 to 2.69 ns against its 3.33 ns bound on every seed. The
crossings still over their bound are configuration paths from `sys_clk`:
into `return_clk` (7.36 to 9.87 ns against 6.67), `link_clk` (7.25 ns on
R75) and the receive clocks (8.03 to 9.99 ns against 8.00). The clock plan
holds these transfers quasi-static, but the check bounds them at one period,
so they fail it as written. An
arbiter round that registered every line input reached 136 MHz out of context
but added a `decode_clk` cycle to every line word, and `xcheck_short` then
missed 700 ns (737.1 ns), so it was not merged. The configuration of R76
packs with `ecppack --compress` (1.7 MB); it was not kept.

    R76  Info: Max frequency for clock '$glbnet$decode_clk': 79.23 MHz (FAIL at 93.76 MHz)
    R76  Info: Max frequency for clock         '$glbnet$sys_clk': 89.77 MHz (FAIL at 125.00 MHz)
    R76  Info: Max frequency for clock        '$glbnet$link_clk': 105.81 MHz (FAIL at 150.01 MHz)
    R74  link_tx_io.sequence_clk      $glbnet$link_clk                  2.61      3.33 ok (arc)

The placement picture of R76 was replaced by that of R84.

## Routing of S21 and S22 (R77 to R84)

S21 and S22 carry the mends of the latest fault round: the ring manager's
event count, early commit, age order and event rule beyond 16 held, the
checker's per-set undo chains, fold, unsent counts and log slot release, the
controller's restore and lookup pair, and the arbiter's demotion end and
window releases (`runs/synth_full.md`). S21 (R77 to R80) was routed while
the last mends were still being made, and S22 (R81 to R84) is the netlist of
the RTL on the branch that landed, whose later commits move one declaration
and change no logic. Both used the committed flow on all four seeds. Both netlists
came from multi-threaded Yosys, before the synthesis recipe was made
single-threaded (`runs/synth_full.md`), and neither was smoke-tested, so
their logic is not shown to equal the RTL's.

The outcomes and routed figures are listed in the following table (MHz,
from `scripts/report.py pnr --routed`; crossings from `scripts/crossings.py`).

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|
| R77 | S21, 1 | router2 overuse rising from 3,598 wires at pass 65 to 5,742 at pass 77; stopped | | | | | | |
| R78 | S21, 2 | routed, router2 295 s | 87.92 | 71.51 | 82.99 | 83.11 | 0 | 0 |
| R79 | S21, 3 | routed, router2 425 s | 91.47 | 53.84 | 79.23 | 104.24 | 0 | 0 |
| R80 | S21, 4 | routed, router2 377 s | 79.34 | 65.54 | 92.46 | 75.08 | 0 | 7 |
| R81 | S22, 1 | router2 overuse down to 48 wires at pass 85, back up to 2,544 at pass 169; stopped after about 35 min of routing | | | | | | |
| R82 | S22, 2 | router2 overuse rising to 4,681 wires at pass 64, whose passes took minutes each; stopped | | | | | | |
| R83 | S22, 3 | router2 overuse rising to 2,210 wires at pass 48; stopped | | | | | | |
| R84 | S22, 4 | routed, router2 279 s | 105.90 | 71.02 | 83.35 | 59.70 | 0 | 0 |

R84 gives the best `sys_clk` of any run, 105.90 MHz against 125, but
`decode_clk` (71.02 against 93.75) and `link_clk` (83.35 against 150) are
below the best seeds of S20 (79.23 and 105.81 on R76). About 3,290 register
inputs arrive after their clock period on R84 (2,160 in `link_clk`, 910 in
`decode_clk` and 215 in `sys_clk`, counted from the latest arrival of each
endpoint in the timing report, without the setup time). The worst paths of
R78 to R80 start in `link_tx` and end in the ring manager's dropped counts
and order matrix, run inside a checker into its item buffer and from a reset register into a packer's drop counts, and cross the
line joiners and the statistics bridges in `sys_clk`. The edge clock passes
and the sequencer arc takes 2.18 to 2.56 ns against 3.33 on every routed
seed. Three of the four S22 seeds did not converge, against none of S20's
four, at 76% of the logic cells against 74%, so the routing margin of the
flow at this fill is gone. The placement picture is `runs/placement_seed4.png`
(R84).

    R84  Info: Max frequency for clock         '$glbnet$sys_clk': 105.90 MHz (FAIL at 125.00 MHz)
    R84  Info: Max frequency for clock      '$glbnet$decode_clk': 71.02 MHz (FAIL at 93.76 MHz)
    R84  Info: Max frequency for clock        '$glbnet$link_clk': 83.35 MHz (FAIL at 150.01 MHz)
    R84  link_tx_io.sequence_clk      $glbnet$link_clk                  2.31      3.33 ok (arc)

## Routing of S23 and S24 (R85 to R92)

S23 is the single-threaded netlist of `15fd864`, whose RTL is that of
`2fcaf28`, and S24 the single-threaded netlist of `4aaf15f`, which adds the
single-lane rate of the ring manager and the response order of `link_tx`
(`runs/synth_full.md`). Both are the first single-threaded netlists to be
routed. Both used the committed flow on four seeds side by side. The netlist
smoke test passed on S24 (`make netlist-smoke`, 1 passed, 0 failed).

The outcomes and routed figures are listed in the following table (MHz,
from `scripts/report.py pnr --routed`; crossings from `scripts/crossings.py`).

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | return_clk | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| R85 | S23, 1 | router2 overuse rising from 3,575 wires at pass 16 to 8,793 at pass 27; stopped | | | | | | | |
| R86 | S23, 2 | overuse down to 4 wires at pass 157, back up to 2,168 at pass 520; stopped | | | | | | | |
| R87 | S23, 3 | overuse down to 97 at pass 69, 1,822 at pass 128; stopped | | | | | | | |
| R88 | S23, 4 | routed, router2 455 s | 79.30 | 66.90 | 82.13 | 87.71 | 182.95 | 0 | 8 |
| R89 | S24, 1 | routed, router2 426 s | 81.01 | 70.04 | 71.14 | 84.96 | 166.72 | 0 | 0 |
| R90 | S24, 2 | routed, router2 356 s | 80.14 | 69.87 | 96.61 | 79.67 | 187.44 | 0 | 1 |
| R91 | S24, 3 | routed, router2 472 s | 74.85 | 66.09 | 81.94 | 90.31 | 159.31 | 0 | 1 |
| R92 | S24, 4 | overuse down to 83 at pass 68, 2,645 at pass 145; stopped | | | | | | | |

S24 routed on three seeds of four, against one of four for S22 and S23,
but every core clock is slower than on R84. The worst paths of R89 are
almost all routing: `sys_clk` 10.51 of 12.35 ns, from the statistics
block's operation index to a candidate register's clock enable;
`decode_clk` 11.62 of 14.28 ns, inside channel 2's arbiter window RAM;
`link_clk` 13.40 of 14.05 ns, the ring manager's read enable to the clock
enable of block 60 of the 64 pool blocks. The crossing over its bound on
R90 and R91 is a `sys_clk` path into an `rx_clk` domain (8.04 ns against
8.00 on R90). Router2's congestion map of R87 (`--router2-heatmap`) put the
overuse in the middle of the device, in the envelope buffer (816 wires at
pass 129), channel 1's decoder (461) and the packers (369, 293 and 180),
not at the line pins as in R58. The placement picture is
the placement picture of R89, since replaced.

    R89  ERROR: Max frequency for clock        '$glbnet$link_clk': 71.14 MHz (FAIL at 150.01 MHz)
    R89  ERROR: Max frequency for clock      '$glbnet$decode_clk': 70.04 MHz (FAIL at 93.76 MHz)
    R89  ERROR: Max frequency for clock         '$glbnet$sys_clk': 81.01 MHz (FAIL at 125.00 MHz)
    R90  $glbnet$sys_clk              rx_clk[3]                         8.04      8.00 OVER

## Routing of S25 to S27 (R93 to R104)

S25 is the netlist of `849b6e7` (the end of demotion at every scan reissue,
four shared held merge entries in each checker, the ring manager's backlog
withdraw and one pool read register copy per eight blocks), S26 that of
`411b86b` (eight held entries per checker, four per context) and S27 that
of `17fd33b` (two per context, four in all). All three come from the CI
runs of their commits (`runs/synth_full.md`) and used the committed flow on
four seeds side by side. The outcomes and routed figures are listed in the
following table (MHz, from `scripts/report.py pnr --routed`; crossings from
`scripts/crossings.py`).

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | return_clk | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| R93 | S25, 1 | routed, router2 391 s | 90.07 | 68.72 | 96.26 | 96.77 | 172.53 | 0 | 0 |
| R94 | S25, 2 | overuse down to 869 wires at pass 20, 3,392 at pass 59; stopped | | | | | | | |
| R95 | S25, 3 | 3,932 wires at pass 20, 4,127 at pass 21; stopped when S26 replaced the netlist | | | | | | | |
| R96 | S25, 4 | overuse down to 1,285 at pass 19, 5,722 at pass 44; stopped | | | | | | | |
| R97 | S26, 1 | overuse down to 4,115 at pass 16, 5,866 at pass 24; stopped | | | | | | | |
| R98 | S26, 2 | overuse down to 549 at pass 40, 3,192 at pass 83; stopped | | | | | | | |
| R99 | S26, 3 | overuse down to 3,398 at pass 19, 5,093 at pass 26; stopped | | | | | | | |
| R100 | S26, 4 | overuse down to 4,292 at pass 18, 6,001 at pass 24; stopped | | | | | | | |
| R101 | S27, 1 | routed, router2 350 s | 88.51 | 74.95 | 98.38 | 67.43 | 160.38 | 0 | 1 |
| R102 | S27, 2 | overuse down to 2,417 at pass 24, 5,042 at pass 33; stopped | | | | | | | |
| R103 | S27, 3 | overuse down to 2,866 at pass 18, 3,179 at pass 22; stopped | | | | | | | |
| R104 | S27, 4 | overuse down to 32 at pass 93, 3,141 at pass 184; stopped | | | | | | | |

The pool read copies took the read enable off the worst `link_clk` path:
`link_clk` rose from 71.14 MHz on R89 to 96.26 on R93 and 98.38 on R101,
whose worst path now runs from the ring manager's `accepted` register into
the event proposal (8.87 of 10.17 ns routing). `sys_clk` and `decode_clk`
gained 7.5 and 4.9 MHz on R101 over R89, with worst paths from the MDIO
busy flag into the timebase (10.54 of 11.30 ns routing) and from channel
0's template index into a decoder queue (10.97 of 13.34 ns). `rx_clk[3]`
fell to 67.43 MHz on R101, on a path from its line's `rx_er` input register
to the receiver's FIFO word that is 13.17 of 14.83 ns routing, so that line
was placed far from its pins. The crossing over its bound on R101 is a
`regs` register into the `return_clk` statistics synchronizer (7.59 ns
against 6.67).

S26, at 78% of the logic cells (65,936), routed on no seed, and the checker
went back to two held entries per context (S27, 65,116 cells). S25 and S27
routed on one seed of four each, against three for S24 at 64,522 cells.
The netlist smoke test passed on S25, S26 and S27 (1 passed, 0 failed each),
and the configuration of R101 packs with `ecppack --compress` (1.75 MB).
The placement picture was then of R101.

    R101 ERROR: Max frequency for clock        '$glbnet$link_clk': 98.38 MHz (FAIL at 150.01 MHz)
    R101 ERROR: Max frequency for clock      '$glbnet$decode_clk': 74.95 MHz (FAIL at 93.76 MHz)
    R101 ERROR: Max frequency for clock         '$glbnet$sys_clk': 88.51 MHz (FAIL at 125.00 MHz)
    R101 $glbnet$sys_clk              return_clk                        7.59      6.67 OVER

## Routing of S28 (R105 to R108)

S28 is the netlist of `58c7cde`, S27 with the checkers' reissue rings
(422 logic cells and six block RAMs more). It ran with the committed flow
on four seeds side by side. The outcomes are listed in the following table,
in the form of the table above.

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | return_clk | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| R105 | S28, 1 | overuse down to 430 wires at pass 34, 949 at pass 58; stopped | | | | | | | |
| R106 | S28, 2 | routed, router2 474 s | 88.09 | 71.66 | 85.22 | 87.09 | 147.30 | 0 | 1 |
| R107 | S28, 3 | overuse down to 828 at pass 27, 6,632 at pass 56; stopped | | | | | | | |
| R108 | S28, 4 | overuse down to 929 at pass 30, 3,505 at pass 69; stopped | | | | | | | |

The worst paths of R106 are mostly routing, as before: `link_clk` from the
ring manager's `flush_pick` (10.51 ns routing, 1.22 ns logic), `decode_clk`
from channel 0's arbiter window RAM (11.94 and 2.02), `sys_clk` from line
0's group join bus into the shared IGMP sender (10.96 and 0.40), and
`rx_clk[2]`, `[4]` and `[5]` from the reset register of their line's
crossing FIFO (9.30 to 10.80 ns routing, 0.68 ns logic). `return_clk`
misses 150 MHz for the first time, by 2.70 MHz, on a path from
`link_rx`'s `check_body` (5.67 of 6.79 ns routing). The crossing over its
bound is a `sys_clk` path into `rx_clk[3]` (8.04 ns against 8.00), and the
`sys_clk` path into the `return_clk` statistics synchronizer that was over
on R101 is within its bound. The configuration of R106 packs with
`ecppack --compress` (1.78 MB), and the placement picture was then of
R106.

    R106 ERROR: Max frequency for clock        '$glbnet$link_clk': 85.22 MHz (FAIL at 150.01 MHz)
    R106 ERROR: Max frequency for clock      '$glbnet$decode_clk': 71.66 MHz (FAIL at 93.76 MHz)
    R106 ERROR: Max frequency for clock         '$glbnet$sys_clk': 88.09 MHz (FAIL at 125.00 MHz)
    R106 $glbnet$sys_clk              rx_clk[3]                         8.04      8.00 OVER

The committed seed 1 did not converge on S28, which routed on one seed of
four, as S25 and S27 did. The fill rose from 77% to 78% (422 logic cells),
less than the 821 cells by which S26 stopped every seed.

## Routing of S29 and S30 (R109 to R116)

S29 is S28 with the walk's composite restore in each checker (411 logic
cells more), and S30 the same with the join stall and the restore
register's enable taken off the walk's paths (38 cells fewer). Each ran
with the committed flow on four seeds side by side. The outcomes are
listed in the following table.

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | return_clk | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| R109 | S29, 1 | overuse down to 710 wires at pass 24, 2,931 at pass 45; stopped | | | | | | | |
| R110 | S29, 2 | overuse down to 735 at pass 27, 3,186 at pass 44; stopped | | | | | | | |
| R111 | S29, 3 | 5,143 at pass 15, 5,903 at pass 18; stopped with R109 and R110 | | | | | | | |
| R112 | S29, 4 | 7,025 at pass 13; stopped with R109 and R110 | | | | | | | |
| R113 | S30, 1 | routed, router2 699 s | 75.04 | 53.77 | 77.84 | 108.06 | 171.26 | 0 | 0 |
| R114 | S30, 2 | overuse down to 2,961 at pass 15, 4,313 at pass 24; stopped | | | | | | | |
| R115 | S30, 3 | overuse down to 42 at pass 94, 537 at pass 178; stopped | | | | | | | |
| R116 | S30, 4 | routed, router2 469 s | 85.47 | 71.65 | 85.75 | 91.12 | 156.15 | 0 | 2 |

On R113 the worst `decode_clk` path runs from channel 0's checker
`item_side` to the write address of one of its twelve item block RAMs,
17.28 of 18.60 ns routing, so those block RAMs were placed far apart; the
write address is nine bits wide since the reissue ring. The worst
`link_clk` path is a pool block RAM's output into the envelope buffer's
read register (12.13 ns routing), and the worst `sys_clk` path runs from
the register block's request address into the soft reset logic (11.85 ns
routing). On R116 the worst `sys_clk` path runs from the `sys_clk` reset
register into line 3's group-table crossing (10.77 ns routing), because
the reset also gates the crossing's ready, and the two crossings over
their bound are the same register into line 3's and line 5's table clear
synchronizers (8.88 and 9.31 ns against 8.00), because Yosys shares one
source register among the six lines. Every crossing is within its bound on
R113. The configuration of R113 packs with `ecppack --compress` (1.80 MB),
and the placement picture `runs/placement.png` is now of R113.

    R113 ERROR: Max frequency for clock        '$glbnet$link_clk': 77.84 MHz (FAIL at 150.01 MHz)
    R113 ERROR: Max frequency for clock      '$glbnet$decode_clk': 53.77 MHz (FAIL at 93.76 MHz)
    R113 ERROR: Max frequency for clock         '$glbnet$sys_clk': 75.04 MHz (FAIL at 125.00 MHz)
    R116 $glbnet$sys_clk              rx_clk[5]                         9.31      8.00 OVER

S29 routed on no seed, as S26 (65,936 cells) did not, and S30, 38 cells
smaller, routed on two. The fill of 78% sits at the edge of what router2
converges on with this flow.

## Trial S31 (R117 to R120)

S31 was a trial netlist of S30 with two changes aimed at R116's worst
`sys_clk` path and its two crossings: the crossing handshake took its word
on valid and an idle handshake alone, with its reset gating only the ready
port, and each line registered the `sys_clk` reset level for its table
clear on its own. It was 93 logic cells smaller than S30 (65,818, 44,908
LUT4) and passed CI, but routed on no seed, so the changes were not kept.
The outcomes are listed in the following table.

| Run | Netlist, seed | Outcome |
|---|---|---|
| R117 | S31, 1 | overuse down to 4,352 wires at pass 17, 7,293 at pass 23; stopped |
| R118 | S31, 2 | overuse down to 7,845 at pass 14, 11,968 at pass 21; stopped |
| R119 | S31, 3 | overuse down to 5,726 at pass 14, 6,401 at pass 18; stopped |
| R120 | S31, 4 | overuse down to 1,536 at pass 27, 3,826 at pass 40; stopped |

A smaller netlist that routes on no seed where S30 routed on two shows
that at 78% of the logic cells convergence depends on the placement that a
netlist happens to get more than on its size.

## Routing of S32 and S33 (R121 to R138)

S32 is the trial netlist of the reissue credits, the parked reissues and
the two-way merge table (`f4a00f9`, 66,852 logic cells, 79%), and S33 the
landed one (`f925da6`, 66,912, 80%), which adds the event rule, the
promotion of parked lanes and the live load level. S32 ran on four seeds
and S33 on fourteen, with the committed flow, at most eight nextpnr runs side by
side beside the simulation runs. A run whose overuse rose for several passes
after its lowest point was stopped. The outcomes are listed in the following
table.

| Run | Netlist, seed | Outcome | sys_clk | decode_clk | link_clk | rx_clk worst | return_clk | hold | crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| R121 | S32, 1 | overuse down to 3,832 wires at pass 18, 6,464 at pass 26; stopped | | | | | | | |
| R122 | S32, 2 | routed, router2 877 s, 96 passes | 89.29 | 56.39 | 89.45 | 86.73 | 169.20 | 0 | 2 |
| R123 | S32, 3 | overuse down to 4,649 at pass 13, 4,803 at pass 20; stopped | | | | | | | |
| R124 | S32, 4 | overuse down to 501 at pass 32, 1,510 at pass 53; stopped | | | | | | | |
| R125 | S33, 1 | overuse down to 1,061 at pass 25, 2,562 at pass 36; stopped | | | | | | | |
| R126 | S33, 2 | overuse down to 65 at pass 57, 2,945 at pass 127; stopped | | | | | | | |
| R127 | S33, 3 | overuse down to 324 at pass 39, 1,325 at pass 71; stopped | | | | | | | |
| R128 | S33, 4 | overuse down to 765 at pass 24, 3,286 at pass 43; stopped | | | | | | | |
| R129 | S33, 5 | 8,937 at pass 13; stopped | | | | | | | |
| R130 | S33, 6 | overuse down to 1,865 at pass 21, 3,017 at pass 29; stopped | | | | | | | |
| R131 | S33, 7 | overuse down to 9,526 at pass 13, 9,862 at pass 14; stopped | | | | | | | |
| R132 | S33, 8 | overuse down to 5,091 at pass 16, 5,527 at pass 19; stopped | | | | | | | |
| R133 | S33, 9 | overuse down to 4,222 at pass 16, 4,569 at pass 20; stopped | | | | | | | |
| R134 | S33, 10 | 7,510 at pass 11; stopped | | | | | | | |
| R135 | S33, 11 | overuse down to 65 at pass 48, 1,168 at pass 128; stopped | | | | | | | |
| R136 | S33, 12 | overuse down to 2,580 at pass 21, 2,736 at pass 22; stopped | | | | | | | |
| R137 | S33, 13 | overuse down to 800 at pass 28, 1,613 at pass 38; stopped | | | | | | | |
| R138 | S33, 14 | overuse down to 5,596 at pass 13, 6,141 at pass 17; stopped | | | | | | | |

On R122 the two crossings over their bound are those of R116: the `sys_clk`
register that Yosys shares among the six lines' table clear synchronizers
reaches `rx_clk[4]` and `rx_clk[5]` in 8.34 and 8.19 ns against 8.00.

S33 routed on none of the fourteen seeds. Only R126 and R135 came below
100 overused wires, and both rose again from there. S32, 60 logic
cells smaller, routed on one seed of four, as S30 (65,911) did on two and
S29 (65,949) on none, so at 79 to 80% of the logic cells convergence is a
matter of the placement a netlist gets. The configuration of R122 does not
pack: `ecppack --compress` stops with `sink G_BDCC1CLKI has no driver named
G_JLLMPCLKCIB3`, an arc of tile `MIB_R95C67:BMID_0V` into a bottom clock
buffer that the Trellis database lacks (README K73, not traced). The last
finished layout of a landed netlist remains R113 (S30, the RTL of
`fbfcb0b`), whose configuration packed.

## Next

The ring manager needs its decision and per-lane updates cut to four LUT
levels before it can meet `link_clk` in the device. `decode_clk` needs the
arbiter's line paths shortened without a cycle of latency, and the
configuration crossings need their data registered at the destination side
or a bound that the clock plan derives for quasi-static transfers. Each
line's receive logic needs to be kept near its pins (`rx_clk[3]` on R101).
The fill must come down before more seeds converge: S26, 821 logic cells
above S27, routed on none.

## Open

Every core clock misses its target on every routed seed, and the netlist
of the tree (S33, 80% of the logic cells, 179 of 208 block RAMs) has no
finished layout. The committed seed of the last landed layout (R113, S30)
misses `sys_clk` by 40%, `decode_clk` by 43% and `link_clk` by 48%, and
four `rx_clk` domains miss 125 MHz; `return_clk` meets 150 MHz. Three
placement methods (R64 to R66) and the RTL rounds of S18 to S27 have been
tried against the spread of the units.
