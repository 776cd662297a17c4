# Counter Reset and Release Report Checks

## 1. Runs

Four new checks were run on the RTL of `4d60710`, which has the counter and
report faults described below. Each one fails there, which is the intended
result until the RTL and the flow scripts are mended. The runs are listed in
the following table.

| Check                                   | Command                                                  | Result on `4d60710`      |
|-----------------------------------------|----------------------------------------------------------|--------------------------|
| regs unit bench, counters across resets | `make test-regs`                                         | 11,522 passed, 32 failed |
| line counters at the end of a run       | `tb/top/run_verilator.sh --jobs 3 ci`                    | 30 passed, 1 failed      |
| four-state run carries traffic          | `tb/top/run_icarus.sh gap_single` (30 us)                | 0 passed, 1 failed       |
| routing report self-test                | `make test-flow-reports`                                 | 7 passed, 12 failed      |

## 2. Counters After a sys_clk Reset

`stats` resets its epoch bit to 0 and then starts a clear that flips it to 1.
Counters written since the last reset already carry epoch 1, so they read as
current again and keep their old counts. The unit bench now takes a soft
reset, counts traffic, takes a second soft reset and reads all 1,024
counters 14 us later. It then checks a counter read held through a 1 us hard
reset, the events counted during the sweep after it, and a soft reset that
meets the sweep of the one before. On `4d60710` 27 counters still held their
counts:

```
INFO [counters across sys_clk resets] 14 us after a second soft reset: counter 67 reads 208, expected 0
FAIL [counters across sys_clk resets] 14 us after a second soft reset: 27 of 1,024 counters read a wrong value
FAIL [counters across sys_clk resets] counter read in the first cycle after the reset reads 0 (... data 000004ad)
FAIL [counters across sys_clk resets] events counted during the reset sweep: 27 of 1,024 counters read a wrong value
```

The same fault is seen at the pins in `reset_sys`. Every line accepted 6
frames before the reset and 8 after it, and its counter reads 14:

```
player: frames accepted of frames reached, lines 0 to 5: 14/9 14/9 14/9 14/9 14/9 14/9
FAIL 411049.2 ns [register] line 0 accepted 14 frames, but 9 reached it since the last sys_clk reset
```

`gap_single` gives 13/13 15/15 15/15 13/13 14/14 14/14, and the other 29
short scenarios pass the check.

The statistics bridges of the bench are reset from both domains, as in
`feed_top`. With the `sys_clk` side reset alone, the destination sees the
source's request toggle again after the reset and adds the last update a
second time (1 to 3 counts in this bench).

Two trial builds of `stats` were run and not committed. Their results are
listed in the following table.

| Trial                                                         | Bench                     | `reset_sys` |
|---------------------------------------------------------------|---------------------------|-------------|
| epoch bit kept through reset                                  | 11,553 passed, 1 failed   | pass        |
| epoch bit and sweep kept, a reset during a sweep restarts it  | 11,554 passed, 0 failed   | not run     |

The first trial fails the reset that meets a sweep, because the second flip
of the epoch makes the counters that the sweep has not reached current
again.

## 3. Four-State Run

The four-state run stopped at 30 us, and the first packets of `gap_single`
start at 230 us, so it never saw traffic. It now needs 16 data envelopes in
the rings and SRAM reads and writes. Its figures are listed in the following
table.

| Window      | Data envelopes | SRAM reads | SRAM writes | Result | Wall time |
|-------------|----------------|------------|-------------|--------|-----------|
| 30 us       | 0              | 0          | 0           | fail   | 35 s      |
| 250 us      | 63             | 63         | 63          | pass   | 292 s     |

The length of the run in CI was not changed here.

## 4. Routing Report Checks

`make_excerpts.py` routed a wrapper with the eleven product clocks out of
context in nextpnr 0.11.1 with three sets of constraints. nextpnr times a
clock without a constraint at 12 MHz, and `report.py` took that as a pass:

```
Info: Max frequency for clock   'link_clk': 198.69 MHz (PASS at 12.00 MHz)
```

No small run produced a hold violation, so the hold lines were written in
nextpnr's own wording (`N Hold/min time violations (showing 10 worst
paths):`). The crossing delays above their bound were also edited in. On
`4d60710` the self-test gives the following verdicts.

| Case                                       | report.py or crossings.py | release   |
|--------------------------------------------|---------------------------|-----------|
| good log, good report                      | pass                      |           |
| `link_clk` at nextpnr's 12 MHz             | pass, must fail           |           |
| `link_eclk` absent, `sys_clk` at 100 MHz   | pass, must fail           |           |
| hold violation, as error or as warning     | pass, must fail           |           |
| no clock figures, router stopped           | fail                      |           |
| crossing 6.90 ns against 6.67 ns           | fail                      |           |
| crossing 7.00 ns, `link_clk` at 12 MHz     | pass, must fail           |           |
| `return_clk` absent from the report        | pass, must fail           |           |
| report without `critical_paths`            | fail                      |           |
| `report.json` of each seed read            |                           | not read  |

Trial versions of `report.py`, `crossings.py` and `release-pnr` that compare
every constraint with the required frequency, count the hold lines and call
`crossings.py` for each seed passed all 19 checks. They were not committed.

## 5. Not Run

The netlist smoke test, the Icarus unit runs and the line coverage were not
run with the new testbench code. No product netlist has routed, so neither
script has read a real report of the whole design.
