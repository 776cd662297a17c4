# Whole-design place and route

## Result

The whole design has not routed. Every routing run on the LFE5U-85F-8BG756
with the frozen pin file (R1 to R4, R6 to R8, R10 to R19 and R21) was stopped. The closest, R16 (static placer, seed
3, router2), came within 52 overused wires of a legal route at pass 126 and
then diverged. No routed Fmax, hold figure, crossing delay or bitstream
exists yet. Three different fixes were each run: the fill was cut from 86%
to 80% of the logic cells, the four resets with the largest fan-out were
moved onto primary clock networks, and the timing weights were taken out
of the router. The cause that remains is the fill in the middle of the
device.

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

The picture `runs/placement_seed3.png` is the placement of S6 with seed 3,
the placement that R16 routed (R20, `--no-route`), drawn by
`scripts/placement_png.py` with one colour per unit.

## Next

Cutting the fill further is the fix that all runs point at, with the
largest units over their estimates first: the pool (about 9,900 logic cells
against 3,500), the SRAM controller and the arbiters. The middle of the
device can also be relieved without removing logic: the envelope buffer's
3 to 1 selection of 512-bit words draws all three channels to one spot, and
a narrower write path from each packer (the packers need one envelope every
25 cycles at most) would spread that traffic. Floorplan regions per channel
were not tried.

## Open

Timing is far from closure: every unit met a third above its clock out of
context except the ring manager and one seed of link_tx, but inside the
full device the estimates fall to half. The paths behind the estimates were
not read in this round. The fill is still 80% of the logic cells against the
plan's 65%, with 172 of 208 block RAMs.
