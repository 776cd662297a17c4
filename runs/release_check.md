# release_check.md  Routed-timing checks of the release on real nextpnr output

## Cause

`make release` judged the routed seeds with `scripts/report.py pnr` alone.
It read each clock's PASS or FAIL against the constraint that nextpnr used,
so a clock whose constraint went missing passed against nextpnr's default of
12 MHz. Its hold pattern (`N hold violations`) cannot match nextpnr 0.11.1,
and `scripts/crossings.py` had no caller.

## Fix

`report.py pnr` maps every clock that the log reports to a clock of the plan
and compares its constraint with the required frequency. It fails on a clock
without a required frequency, on a plan clock without an Fmax line and on
any hold violation. nextpnr prints its hold line after the path reports and
only when the count is not zero:

```
Info: 3 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'sys_clk':
```

The count is therefore read as zero only when the path reports
(`Critical path report for clock`) are present after `Routing complete`.
`release-pnr` now runs `crossings.py` on the `report.json` of every seed as
well, and fails after printing all of them.

The clock names were taken from the netlist of this branch packed by
`nextpnr-ecp5 --pack-only --write` with the committed pin file:
`$glbnet$sys_clk`, `$glbnet$decode_clk`, `$glbnet$link_clk`, `return_clk`,
`rx_clk[0]` to `rx_clk[5]`, `link_tx_io.sequence_clk`, and the edge clock
split per bank into `link_tx_io.eclk$eclk2_0` and `link_tx_io.eclk$eclk3_0`.

## Runs

A scratch design (not committed) has one counter per clock under the plan's
names and a two-flop synchronizer for each of the 17 crossings of the clock
plan. It was placed and routed out of context with router2, seed 1, and
with the clocks set by a `--pre-pack` script. The results are listed in the
following table.

| Run | Clocks | report.py pnr | crossings.py |
|-----|--------|---------------|--------------|
| all | every clock at its required frequency | 1 passed, 0 failed | 18 passed, 0 failed |
| nosys | `sys_clk` left out | `constrained at 12.00 MHz, below the required 125.00 MHz` | not run |
| slow | `decode_clk` at 90 MHz | `constrained at 90.00 MHz, below the required 93.75 MHz` | not run |
| hold | log of "all" with the hold lines above inserted | `3 hold violations` | not run |
| over | report of "all" with 6 ns added to decode_clk to link_clk | not run | `7.14 6.67 OVER` |
| plan | report of "all" less rx_clk[3] to sys_clk, plus a link_pll_clk to link_eclk path | not run | `missing from the report`, `not a crossing of the plan` |

Out of context, `stat_bridge` (N = 32) on `clk` and `sys_clk` gave the
`report.json` form that `crossings.py` reads. Its two cross-domain paths were
1.12 and 1.11 ns, and both scripts reject it because `clk` is not a clock of
the plan.

## Not checked

No product netlist routes (README K9), so neither script has run on the
product. Whether nextpnr reports the `link_clk` to edge clock gearbox
transfer or the sequencer's STOP path as a crossing is not known. Either
would fail `crossings.py` as a pair that the plan does not list. No real
hold violation could be produced on the ECP5 in a small design, so the hold
line was checked only in the form that the nextpnr 0.11.1 binary contains.
