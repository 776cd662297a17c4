# sram_ctrl out-of-context run

Unit `sram_ctrl` (rtl/seq/sram_ctrl.v), alone, at 167 MHz, which is
`sys_clk` (125 MHz) plus a third. Yosys 0.69, nextpnr-ecp5 0.11.1.

```
yosys -p "read_verilog rtl/seq/sram_ctrl.v; \
          synth_ecp5 -nowidelut -top sram_ctrl -json sram_ctrl.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sram_ctrl.json \
    --out-of-context --placer static --freq 167 --seed N      # N = 1, 2
```

## Result

The final netlist uses the resources in the following table.

| Resource | Synthesis | Placed |
|---|---|---|
| LUT4 | 1,808 | |
| CCU2C | 89 | |
| TRELLIS_COMB (LUT sites) | | 2,456 |
| TRELLIS_FF | 1,934 | 1,934 |
| TRELLIS_DPR16X4 / TRELLIS_RAMW | 74 | 74 |
| DP16KD | 2 | 2 |

The two EBR hold the restore values. The LUT RAM holds the verdict buffers
(54 blocks) and the restore instruments (20).

Both seeds met 167 MHz, as listed in the following table.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 176.52 | enqueue stall through the decision to the address register, 5.66 ns |
| 2 | 185.91 | the same path, 5.38 ns |

```
Info: Max frequency for clock 'clk': 176.52 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 185.91 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source enq_write_LUT4_Z_D_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.66 Source addr_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.19 ns routing
```

## Frame of two reads and two writes

The previous version ran a three-cycle slot (read, write, idle) and gave
83.3 M accesses/s against the specification's 87.5 M/s. The unit testbench
also failed its round trip (20 `decode_clk` cycles, 213 ns) and saw a write
command without its data when the controller was reset in mid-write.

The slot became a five-cycle frame with two reads, their two writes and one
idle cycle, so no read follows a write. Forwarding now takes sources 1, 4, 5,
6 or 9 cycles ahead. A lookup whose bucket in the restore store is empty is
issued at once, and the tag examination ahead of every lookup was removed.
A lookup whose bucket holds restores waits while that bucket drains. The
write data flops lost their reset. The first out-of-context run of this
version reached 128 MHz, with 2,337 LUT sites against 1,999 before.

The rounds that followed each removed the worst path of the round before, as
listed in the following table. Rounds 1 to 10 are the previous version.

| Round | LUT4 | TRELLIS_COMB | Fmax seeds 1 / 2 (MHz) | Change |
|---|---|---|---|---|
| 10 | 1,493 | 1,999 | 171.32 / 178.70 | three-cycle slot (previous version) |
| 11 | 1,725 | 2,337 | 128.21 / 128.01 | five-cycle frame, empty-bucket lookups issued at once, unreset write data |
| 12 | 1,860 | 2,472 | 142.65 / 135.28 | drain head and readiness registered, drain scan on the current bucket |
| 13 | 1,753 | 2,365 | 146.82 / 149.45 | verdict next-number compare against a precomputed decrement, command word in s1 |
| 14 | 1,873 | 2,521 | 160.69 / 163.64 | forwarded word picked in s3 and compared in s4, both outcomes of the operation ahead prepared in s5, lookup value taken in s0 |
| 15 | 1,880 | 2,528 | 160.23 / 159.59 | restore values registered alone after the EBR |
| 16 | 1,875 | 2,523 | 176.87 / 158.68 | early write decision moved into s6, lookup issue from an OR of flops |
| 17 | 1,862 | 2,510 | 155.84 / 147.60 | restore instrument registered a cycle ahead, write address staged |
| 18 | 1,811 | 2,459 | 160.95 / 162.44 | no head bypass for a bucket that has just issued, pop masked by a flop |
| 19 | 1,818 | 2,466 | 151.22 / 159.85 | bucket counters follow the issue a cycle later |
| 20 | 1,798 | 2,446 | 149.70 / 163.88 | channel to issue picked and registered a cycle ahead |
| 21 | 1,782 | 2,430 | 171.76 / 178.00 | head place and instrument read in two registered steps |
| 22 | 1,808 | 2,456 | 176.52 / 185.91 | snapshot loads only a valid head |

Most of the paths of rounds 15 to 20 were two thirds routing. Rounds 18 to
21 therefore moved logic out of the decision until it read only flops: the
pick, the restore's head, instrument and readiness, and the write address.
The cost is one cycle of the head-to-verdict time (11 to 14 cycles, was 10
to 13 in round 14), which the checker gives back by sending a key straight
to the request port when its lookup queue is empty.

Round 22 followed the Icarus four-state run of the top-level `gap_single`
scenario, which failed with `output sram_bw_n/sram_addr is X or Z after
reset` in every sample. An idle decision loads the address register from the
snapshot of channel 0, and the snapshot had loaded the unwritten head of an
empty FIFO. It now loads only a valid head, and the run passes (`PASS
icarus_gap_single: four-state run to 30 us`).

In round 14 the lookup's value was first taken from the snapshot in s0. The
unit testbench's controller test, which changes a head in the cycle of its
pop, then got 999 wrong verdicts. The snapshot now holds its data while it
is fresh, and the test passes.

## Simulation

`make test-seq` (Verilator 5.046) on the final RTL gives 194 passed and 5
failed. The round trip (K4), the clear at one word every two cycles and the
write data through a reset (both K5 and K6) now pass. The failing checks are
the four K3 rows and one K5 row:

```
FAIL [live lookups ahead of a 45-entry restore burst] channel 1 key 6008:101 of packet 301 got no lookup
FAIL [live lookups ahead of a 45-entry restore burst] live verdicts during the burst within 40 clocks of the request, 80
FAIL [controller throughput, lookups at every head] 3,000 lookups in 7510 cycles: one every two cycles or better
```

The throughput row asks for one lookup every two cycles, which is every bus
cycle in use. Since a read may not follow a write, n reads and n writes take
at least 2n + 1 cycles, so the bar is out of reach for any batch size that
keeps the forwarding window short. The frame gives 2.50 cycles a lookup,
100 M accesses/s, above the specification's 87.5 M/s. The burst latency went
from 59 clocks before this work to 80, because a bucket now issues at most one
restore every four cycles. That row fails for the reason K3 gives either way.

A copy of the unit testbench with extra measurements (not kept) gave the
figures in the following table, with every verdict taken at once.

| Measurement | Result |
|---|---|
| key to verdict, unloaded | 15 to 18 `decode_clk` cycles (160 to 192 ns) |
| three channels, lookups at every head | 3,000 in 7,509 cycles, 2.50 each |
| two channels | 2,000 in 5,008 cycles, 2.50 each |
| one channel | 1,000 in 5,007 cycles, 5.01 each |
| head to `vrd_valid`, ten phases, one lookup at a time | 11 to 13 cycles |

## Top-level scenarios

`tb/top/run_verilator.sh --jobs 2` ran eight short scenarios on the commit
before this work, on round 21 of the controller and on the final RTL. Rounds
21 and 22 gave the same figures, and the Icarus four-state run of
`gap_single` passes on round 22. No scenario has a compare
failure other than latency, before or after. Every scenario still fails its
latency check (known issue K7). The effect on the live envelopes is listed in
the following table.

| Scenario | Mean before / after (ns) | Worst before / after (ns) | Over 700 ns before / after |
|---|---|---|---|
| wire_rate | 514.0 / 479.6 | 1,014.2 / 900.5 | 15 / 7 |
| gap_single | 499.2 / 467.0 | 785.6 / 785.6 | 2 / 1 |
| fcs_first | 500.9 / 461.7 | 817.1 / 817.1 | 3 / 2 |
| unsub_undo | 510.6 / 467.1 | 835.4 / 835.4 | 4 / 3 |
| sub_change | 528.4 / 489.6 | 1,521.6 / 1,461.6 | 5 / 4 |
| s1_check_order | 509.6 / 470.2 | 1,025.6 / 829.6 | 6 / 4 |
| s2_open_lookup | 533.9 / 503.0 | 835.4 / 835.4 | 4 / 3 |
| two_failed_copies | 513.1 / 478.6 | 1,348.5 / 1,348.5 | 10 / 10 |

```
latency: best 403.0 ns, mean 514.0 ns, worst 1014.2 ns (limit 700 ns)    (wire_rate, before)
latency: best 362.8 ns, mean 479.6 ns, worst 900.5 ns (limit 700 ns)     (wire_rate, after)
```

The best case moves by about 40 ns, the four `sys_clk` cycles that the
examination step took and the `decode_clk` cycle of the direct send, less
the registered pick. The worst envelopes still come from the queue at the
link.

Not run: the controller was not placed with the rest of the design, and the
back-end unit testbenches other than `test-seq` were not run.

## Live lookups ahead of restores

The unit testbench's 45-entry restore burst failed its latency check, with
the next packet's lookups 79 `decode_clk` cycles from request to verdict.
The store took a restore from the FIFO heads only every three cycles (pick,
copy and pop, check, write in series), while the checker offered one every
two `decode_clk` cycles, so the next packet's lookups queued in the request
FIFO behind restores.

A restore is now picked, copied and popped in the cycle its snapshot is
fresh, checked in the next and written in the one after, and the next one
can be taken in the write cycle. The store so takes one every other cycle.
The first version computed the place in the pick cycle and missed 167 MHz at
8.52 ns (`enq_pick` through the bucket count to `enq_slot`). The check stage
came back, and the enqueue fields now load whenever the register is open, so
their enable no longer waits for the pick (seed 2 was at 166.97 MHz before
that). The same command as above gives the figures in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,801 | 1,828 |
| CCU2C | 89 | 89 |
| TRELLIS_FF | 1,934 | 1,931 |
| TRELLIS_DPR16X4 (LUT RAM) | 74 | 74 |
| DP16KD | 2 | 2 |
| TRELLIS_COMB (placed) | 2,456 | 2,476 |
| Fmax seed 1 / 2 (MHz) | 176.52 / 185.91 | 184.13 / 181.55 |

```
Info: Max frequency for clock 'clk': 184.13 MHz (PASS at 167.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 181.55 MHz (PASS at 167.00 MHz)    (seed 2)
Info:      setup  0.00  5.43 Source enq_inst_TRELLIS_FF_Q_1.DI          (seed 1)
Info:      setup  0.00  5.51 Source stage_forward[1]_TRELLIS_FF_Q_1.DI  (seed 2)
```

The before figures are a fresh synthesis of the previous RTL with the same
Yosys. The worst paths are the pop mask into the enqueue fields and the s0
address compare, both a third logic and two thirds routing. With the
checker's chained undo log (`seq_check` run record), `make test-seq` passes
every check but the K5 throughput row, and the burst lookups take 14 to 27
cycles from request to verdict.

A lookup still waits while its bucket holds any restore, and one bucket
still issues at most one restore per frame. The K5 throughput row is
unchanged (3,000 lookups in 7,510 cycles). The controller was not placed
with the rest of the design.

## Verdicts without buffers

The controller was 2,476 LUT sites against its 1,500-LUT estimate, and 324 of
them were the 54 LUT RAM blocks of the verdict buffers, four places of 70
bits per channel, each block using 4 of its 16 words. The yosys log names
the snapshot arrays (`Replacing memory \snap_inst with list of
registers`). They cannot move to LUT RAM, because all three are written in
one cycle and a LUT RAM block has one write port, and they cost no LUT
sites as flip-flops beyond their read multiplexers.

The buffers were only there so that a verdict never met a full verdict FIFO.
A checker holds at most nine lookups open (eight first-copy keys, because a
key needs three free buffers of ten, and one reissued entry under the
token), so a 16-place verdict FIFO never holds more than nine verdicts, and
its write side sees at most four more because its read pointer is late. The
verdict is now registered in s7 and written straight into its channel's
FIFO in s8, without a ready, and the per-channel reservation counters went
with the buffers. The unit testbench counts verdicts written into a full
FIFO and fails on any. That check was seen to fail once, on a copy of the
testbench that sent the controller-alone lookups into the FIFOs and never
read them (`FAIL [end] verdict FIFO never full when a verdict is written
(2952 refused)`).

The same commands as above give the figures in the following table. The
before column is a fresh synthesis and placement of the previous RTL.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,828 | 1,768 |
| CCU2C | 89 | 89 |
| TRELLIS_FF | 1,931 | 1,974 |
| TRELLIS_DPR16X4 (LUT RAM) | 74 | 20 |
| DP16KD | 2 | 2 |
| TRELLIS_COMB (placed) | 2,476 | 2,092 |
| Fmax seed 1 / 2 (MHz) | 184.13 / 181.55 | 177.27 / 171.26 |

```
Info:         TRELLIS_COMB:    2092/  83640     2%
Info: Max frequency for clock 'clk': 177.27 MHz (PASS at 167.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 171.26 MHz (PASS at 167.00 MHz)    (seed 2)
Info:      setup  0.00  5.84 Source addr_TRELLIS_FF_Q_4.DI              (seed 2)
Info: 1.48 ns logic, 4.36 ns routing
```

The before Fmax figures are those of the last section, not a new run. Both
worst paths end in the decision registers, three quarters of them routing.
The unit is still 592 LUT sites over its estimate. What is left is mostly
logic: the forwarding compares and the two prepared outcomes of section 6
(four 32-bit and four 33-bit compares), the 16 bucket counters and the
three-way snapshot multiplexers.

`make test-seq` gives 196 passed and 1 failed (K5), with the new check.
The top-level short scenarios all pass (`tb/top/run_verilator.sh --jobs 3
ci`, 31 passed, 0 failed). The controller was not placed with the rest of
the design.

## Restore registers in place of the store

The 64-place restore store issued at most one restore per frame while it
drained one bucket (about 25 M/s), a lookup waited while its bucket held a
restore of any instrument, and a restore that found its bucket full stopped
every channel's lookups. With three checkers replaying at once, restores
filled the request FIFOs ahead of later lookups. The store, its bucket
counters, tag LUT RAM, drain and
enqueue pipelines and both DP16KD are gone. Each channel now has one
restore register, loaded from the FIFO head, and a lookup waits only while
its own channel's register holds its instrument. Restores are issued in
decisions that no lookup takes, two a frame over the three registers, and
the checker spaces them eight `decode_clk` cycles apart.

The same commands as above give the figures in the following table. The
before column is a fresh synthesis and placement of the previous RTL.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,768 | 1,348 |
| CCU2C | 89 | 89 |
| TRELLIS_FF | 1,974 | 1,963 |
| TRELLIS_DPR16X4 (LUT RAM) | 20 | 0 |
| DP16KD | 2 | 0 |
| TRELLIS_COMB (placed) | 2,092 | 1,552 |
| Fmax seed 1 / 2 (MHz) | 177.27 / 171.26 | 178.67 / 178.67 |

```
Info:         TRELLIS_COMB:    1552/  83640     1%
Info: Max frequency for clock 'clk': 178.67 MHz (PASS at 167.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 178.67 MHz (PASS at 167.00 MHz)    (seed 2)
Info: 1.48 ns logic, 4.12 ns routing
```

The two seeds placed differently (post-placement estimates 190.01 and
204.46 MHz) and routed to the same figure on two paths of the forwarding
logic (seed 1 from `stage_value[5]` to the near-owner compare, seed 2 from
`stage_addr[0]` to the forward select). The unit is now 52 LUT sites over
its 1,500-LUT estimate, 540 fewer than before.

`make test-seq` gives 196 passed and 1 failed (K5). The K5 throughput row is
unchanged (3,000 lookups in 7,510 cycles). `make lint` is clean. The
controller was not placed with the rest of the design.

## Rerun with the checker's single-entry jumps

`sram_ctrl` did not change with the checker's jumps and spacing count. The
same commands on this version give the same figures as the last section,
1,552 LUT sites and 178.67 MHz on both seeds (post-placement estimates
190.01 and 204.46 MHz).

```
Info: Max frequency for clock 'clk': 178.67 MHz (PASS at 167.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 178.67 MHz (PASS at 167.00 MHz)    (seed 2)
```

## Restore and lookup in one frame

A lookup of the instrument in its channel's restore register was eligible
only a cycle after that restore was issued, and restores took only the
read slots that no lookup needed, so the lookup followed its restore by
about a frame (40 ns) and longer under load. The pair is now picked in
phase 3 from the registered match of each head with its register. The
restore takes slot A of the next frame ahead of every lookup, and the
lookup slot B, forwarding from the operation one cycle ahead. The pick
overrides the registered choices of the decision (`hold_channel`,
`hold_ready`, `look_channel`, `look_valid`), so the decision itself is
unchanged.

The same commands as above give the figures in the following table. The
before column is a fresh synthesis and placement of the previous RTL.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,348 | 1,398 |
| CCU2C | 89 | 89 |
| TRELLIS_FF | 1,963 | 1,966 |
| TRELLIS_COMB (placed) | 1,552 | 1,602 |
| Fmax seed 1 / 2 (MHz) | 178.67 / 178.67 | 208.59 / 189.79 |
| deepest path, `scripts/lut_levels.py` | 6 LUT levels | 6 LUT levels |

```
Info:         TRELLIS_COMB:    1602/  83640     1%
Info: Max frequency for clock 'clk': 208.59 MHz (PASS at 167.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 189.79 MHz (PASS at 167.00 MHz)    (seed 2)
```

The deepest path is six LUT levels before and after, from the frame phase
into the address register, and the new pick adds paths of six levels into
`hold_channel` and `look_channel`. In the unit testbench's single-entry test
the request to verdict time of the lookups right behind their restores fell
from 15 to 20 to 15 to 18 `decode_clk` cycles (14 to 17 unloaded), and the
worst key to verdict from 28 to 25 cycles with the new checker on both. `make test-seq` gives 343
passed and 1 failed (K5), and the K5 throughput row is unchanged (3,000
lookups in 7,510 cycles). The controller was not placed with the rest of
the design.
