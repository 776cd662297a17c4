# seq_check out-of-context run

Unit `seq_check` (rtl/seq/seq_check.v), alone, at 125 MHz, which is
`decode_clk` (93.75 MHz) plus a third. Yosys 0.69, nextpnr-ecp5 0.11.1.

```
yosys -p "read_verilog rtl/seq/seq_check.v; \
          synth_ecp5 -nowidelut -top seq_check -json seq_check.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json seq_check.json \
    --out-of-context --placer static --freq 125 --seed N      # N = 1, 2
```

## Result

The final netlist uses the resources in the following table.

| Resource | Synthesis | Placed |
|---|---|---|
| LUT4 | 1,008 | |
| CCU2C | 100 | |
| TRELLIS_COMB (LUT sites) | | 1,514 |
| TRELLIS_FF | 777 | 777 |
| TRELLIS_DPR16X4 / TRELLIS_RAMW | 38 | 38 |
| DP16KD | 14 | 14 |

Twelve EBR hold bits 431 to 0 of the 16 item buffers (`mapping memory
seq_check.pool via $__PDPW16KD_`), and two the undo logs. The LUT RAM holds
the line and malformed bits of the buffers, the lookup queue, the check
order, the reissue keys and the record fields.

Both seeds met 125 MHz, as listed in the following table.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 144.57 | restore state through the log index to the log read address, 6.92 ns |
| 2 | 134.39 | the same path from `restore_load`, 7.44 ns |

```
Info: Max frequency for clock 'clk': 144.57 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 134.39 MHz (PASS at 125.00 MHz)
```

## Item buffers in block RAM

The unit took 2,072 LUT sites against its estimate of 1,600, and 654 of them
were the 109 LUT RAM blocks of the 16 item buffers. The buffers moved into
block RAM, read into the EBR's own output register, which is now `chk_data`.
The read address is the registered head index, so the checked stream keeps
its timing. A DP16KD takes 36 bits a cycle and an item of 434 bits is
written in one cycle, so bits 431 to 0 take twelve EBR. The line and
malformed bits stay in one LUT RAM block, since the line flag is read
combinationally as the record leaves. With the timing fixes that followed,
the unit ends 558 LUT sites and 384 flip-flops smaller and twelve EBR
larger. The three checkers use 36 more
EBR than before, 42 against the budget's 6. The whole design goes from 136 to
172 DP16KD of the 208 (full synthesis and `make pack` with the final
checker and round 21 of the controller).

The rounds on the new buffer are listed in the following table.

| Round | LUT4 + CCU2C | TRELLIS_COMB | Fmax seeds 1 / 2 (MHz) | Change |
|---|---|---|---|---|
| 7 | 918 + 100 | 2,072 | 130.75 / 125.74 | previous version, 16 buffers in LUT RAM |
| 8 | 970 + 100 | 1,476 | 96.57 / 101.35 | buffers in twelve EBR, direct key send to the request port |
| 9 | 969 + 100 | 1,475 | 116.02 / 114.03 | end fields copied out of the EBR register before the mark compare |
| 10 | 1,008 + 100 | 1,514 | 144.57 / 134.39 | empty-log flag stored in the restore queue |

Round 8 started every worst path at the EBR output, whose clock-to-out is
4.26 ns, into the mark compare of an end (`Info: clk-to-q 4.26 4.26 Source
pool.0.11.DOB15`). The end's status, packet number, side and slot are now
registered first and the end bookkeeping runs two cycles after the end
leaves. A good end's live mark is cleared in the same cycle as the committed
mark is set, so the late bit sees no gap. Round 9 then failed on the path
from the log count of the slot at the head of the restore queue to the
barrier pop (8.6 ns, 6.4 ns of it routing), which had already been the
marginal path of round 7. The count is final when the failed end is queued,
because the end leaves only after every verdict of its packet is logged, so
the queue now stores whether the log is empty.

The direct send of round 8 puts a key on `req_data` in the cycle it arrives
when the lookup queue is empty and no barrier is up. It saves one
`decode_clk` cycle of the round trip and took the room that the controller's
registered decision needed.

## Earlier rounds

These rounds precede the buffer move and used three seeds. The first
version kept every record field in flip-flops and took the head's buffer
number from a flip-flop queue, so retiring a record went through two
16:1 multiplexers in series (100.45 MHz, 2,320 LUT sites). The order queue and
the fields written once per record moved to LUT RAM, the head index became a
register (a record now retires at most every other cycle), and the failed
packet's mark was folded into the per-context marks. The verdict was then
registered before the log write, which removed the path from the lookup queue
through the slot's entry count to the EBR. The last step resized the buffer
regions after the decoder's 16-beat context-2 queue was known.

| Step | LUT4 + CCU2C | TRELLIS_COMB | Fmax seeds 1 / 2 / 3 (MHz) | Change |
|---|---|---|---|---|
| 1 | 1,164 + 117 | 2,320 | 100.45 | record fields and order queue in flip-flops |
| 2 | 795 + 85 | 1,903 | 131.54 / 113.19 | order queue and write-once fields in LUT RAM, registered head index |
| 3 | 783 + 85 | 1,891 | 140.17 / 140.69 / 140.10 | verdict registered before the log write |
| 4 | 805 + 88 | 1,923 | 133.85 / 135.43 / 132.12 | ten first-copy and six reissue buffers instead of twelve and four |
| 5 | 909 + 88 | 2,027 | 116.65 / 114.65 / 116.71 | restore barrier: lookups after a failed end wait for its restores |
| 6 | 1,608 + 95 | 3,562 | 111.16 / 110.10 / 124.56 | 32 buffers, to hold the items that pile up behind a barrier (not kept) |
| 7 | 918 + 100 | 2,072 | 130.75 / 125.74 / 132.43 | back to 16 buffers; barrier front and log-full flags in registers |

Steps 5 to 7 came after an independent testbench written from the
specification showed that the next packet's lookup of an instrument saw the
failed copy's write, because lookups went ahead of restores that the checker
had not yet sent. The barrier fixes that ordering. In step 5 its front
position was multiplexed out of the barrier FIFO in the request path
(8.57 ns), and the log-count path came back at 8.15 ns on one seed. Step 6
showed that enough buffers to absorb a barrier at full decoder speed cost
1,500 LUT sites and 125 MHz, so it was dropped.

## Budget

The unit is within its 1,600-LUT estimate, at 1,514 LUT sites, and 12 EBR
over its estimate of 2.

## Simulation

`make test-seq` (Verilator 5.046) on the final RTL gives 194 passed and 5
failed, the four K3 rows and the K5 throughput row. The unloaded round trip
from key to verdict is 15 to 18 `decode_clk` cycles (160 to 192 ns), measured
in a copy of the unit testbench that prints it (not kept), and the
testbench's own check of it passes.

```
FAIL [live lookups ahead of a 45-entry restore burst] channel 1 key 6008:101 of packet 301 got no lookup
FAIL [live lookups ahead of a 45-entry restore burst] live verdicts during the burst within 40 clocks of the request, 79
```

The restore barrier (K3) is unchanged. Keys behind a 45-entry failed copy
still find no buffer, and the lookups sent after it wait behind the restores
in the request FIFO, which the controller takes at one every three
`sys_clk` cycles.

The top-level scenarios run with this version of the checker are listed in
the `sram_ctrl` run record. The whole design was synthesized and packed once
with the new buffers and round 21 of the controller, as listed in the
following table. It was not placed.

| Figure | Before | After |
|---|---|---|
| LUT4 | 49,839 | 50,720 |
| CCU2C | 4,612 | 4,678 |
| TRELLIS_DPR16X4 | 1,693 | 1,369 |
| TRELLIS_FF | 48,071 | 46,944 |
| DP16KD | 136 | 172 |
| TRELLIS_COMB after packing | 72,453 | 71,538 |

```
pack  DP16KD             172 /    208   82%
pack  TRELLIS_COMB     71538 /  83640   85%
```

## Live lookups ahead of restores

The restore barrier held every lookup behind a failed copy until the copy's
last restore had left, about 110 cycles for 45 entries, so the unit
testbench's burst dropped keys and its top-level scenario `two_failed_copies`
had 4 envelopes over 700 ns (worst 1,212.5 ns). The barrier now lifts when
the failed end leaves, that is once every verdict of the copy is logged. The
log entries of a slot are linked into 16 chains by instrument hash, and a
lookup waits only for the restores of its own chain, which the replay sends
first. Restores that no lookup waits for go at most every three cycles.

The first placement missed 125 MHz by far (88.92 / 91.02 MHz), on the pick
of the chain through the chain-head LUT RAM to the log EBR address. The
chain and its head are now registered first (four cycles per entry), and the
clash test of the queue head is registered (108.20 / 98.29 MHz before that,
`lookup_send` through the lookup queue and the chain flags to the request
port). The same command as above gives the figures in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,008 | 1,525 |
| CCU2C | 100 | 100 |
| TRELLIS_FF | 777 | 870 |
| TRELLIS_DPR16X4 (LUT RAM) | 38 | 47 |
| DP16KD | 14 | 14 |
| TRELLIS_COMB (placed) | 1,514 | 2,085 |
| Fmax seed 1 / 2 (MHz) | 144.57 / 134.39 | 130.31 / 136.89 |

```
Info: Max frequency for clock 'clk': 130.31 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 136.89 MHz (PASS at 125.00 MHz)    (seed 2)
Info:   clk-to-q  4.10  4.10 Source log_mem.0.1.DOA3
```

Both worst paths start at the log EBR output (4.10 ns clock-to-out) and end
at the log write data. The unit is now 485 LUT sites over its 1,600-LUT
estimate. Most of the growth is the 64 chain flags with their two write
sources and the chain multiplexers.

`make test-seq` gives 195 passed and 1 failed (K5), and both K3 checks pass.
The burst lookups take 14 to 27 cycles from request to verdict (limit 40),
measured in a copy of the unit testbench that prints them (not kept).
`make test-units-back` gives 17,413 passed and 1 failed, against 17,411 and
5 before. The top-level scenarios `two_failed_copies`, `fcs_both`,
`fcs_first`, `fcs_standby`, `r2_full_retract`, `wire_rate` and `gap_single`
pass, and `sub_change` fails its latency check as before (741.6 ns, K20).
These ran on commit d24be5c, before the replay and the clash test were
registered, and were not repeated on the final RTL.

## Area after the chained log

The chained undo log took the unit from 1,514 to 2,085 LUT sites. Knocking
out one group at a time in synthesis (copies not kept) showed where the LUT4
went. The clash test of the head lookup, four 16:1 multiplexers of chain
flags, took 135, and the pick took 73 more. The second write source of the
flags cost one LUT4, so merging the flag writes would have gained nothing.
In the first eight-chain version, older logic weighed as much: the 48 record
flags with their indexed writes took 168, the second log row with its link
118 and the 32-bit compare of the live packet 77.

The log now has eight chains, hashed on `inst[2:0] ^ inst[10:8]`, and the
chain of a lookup is computed from its instrument instead of being stored.
Eight chains alone made `two_failed_copies` miss 700 ns on 4 envelopes
(worst 776.5 ns), because a waiting lookup saw six restores of its chain at
four cycles each. The replay therefore stays on a chain and reads the next
entry from the registered link as the current one leaves, two cycles an
entry, unless the head lookup waits for another chain. Both log rows carry
the instrument and the value before, so the second row needs a 20-bit
multiplexer and no data register. The record flags became one LUT RAM written
by the item of the cycle, and the verdict of the head record is known from a
count of verdicts stored against lookup records retired. The live packet's
end is recognized by its buffer. Request bits 87 to 54, which a lookup does
not use, follow the restore register for every op. The barrier and restore
queues moved to LUT RAM, and the four log counters share one incrementer.

The first placement with the link written straight into the log reached
127.50 MHz on seed 1. Its worst path ran from the replay state through the
chain-head address multiplexer and the link into the log data input. The
chain-head port is now selected by the registered verdict, and the choice
to stay on the chain is registered (the intermediate run without the latter
failed at 120.77 MHz). Last, a restore skips the three-cycle spacing only
when it belongs to the chain that the head lookup waits for, as the
specification states.

The rounds are listed in the following table (same commands as above).

| Round | LUT4 + CCU2C | LUT RAM | TRELLIS_COMB | Fmax seeds 1 / 2 (MHz) | Change |
|---|---|---|---|---|---|
| 11 | 1,525 + 100 | 47 | 2,085 | 130.31 / 136.89 | 16 chains (previous version) |
| 12 | 1,285 + 94 | 46 | 1,819 | 131.91 / 143.97 | 8 chains, chain from the instrument |
| 13 | 1,121 + 88 | 47 | not placed | | record state in LUT RAM, verdict counts |
| 14 | 1,096 + 88 | 47 | 1,616 | 127.50 / 135.08 | two-cycle chain walk, shared log row bits |
| 15 | 1,090 + 88 | 47 | 1,610 | 138.89 / 138.97 | chain-head port and stay choice registered |
| 16 | 1,056 + 88 | 47 | 1,576 | 143.35 / 145.03 | live packet end by its buffer |
| 17 | 930 + 76 | 49 | 1,426 | 138.70 / 133.01 | request bits 87:54, verdicts by lookup, queues in LUT RAM |
| 18 | 935 + 76 | 49 | 1,431 | 131.72 / 131.86 | spacing kept for chains no lookup waits for |

The resources before and after are compared in the following table.

| Figure | Before (round 11) | After (round 18) |
|---|---|---|
| LUT4 (synthesis) | 1,525 | 935 |
| CCU2C | 100 | 76 |
| TRELLIS_FF | 870 | 681 |
| TRELLIS_DPR16X4 (LUT RAM) | 47 | 49 |
| DP16KD | 14 | 14 |
| TRELLIS_COMB (placed) | 2,085 | 1,431 |
| Fmax seed 1 / 2 (MHz) | 130.31 / 136.89 | 131.72 / 131.86 |
| burst lookups, request to verdict (cycles) | 14 to 27 | 14 to 38 |

```
Info:         TRELLIS_COMB:    1431/  83640     1%
Info: Max frequency for clock 'clk': 131.72 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 131.86 MHz (PASS at 125.00 MHz)    (seed 2)
Info:      setup  0.13  7.59 Source log_mem.0.1.DIB14
```

Both worst paths now run from the registered verdict through the chain-head
LUT RAM and the link into the log data input, 7.59 ns with 5.8 ns of
routing. The unit is 169 LUT sites under its 1,600-LUT estimate and 83 under
the version before the chained log.

The whole design was synthesized and packed with `make synth pack` on the
previous version and on this one, as listed in the following table. Neither
was placed.

| Figure | e998693 | f85468e |
|---|---|---|
| LUT4 | 51,680 | 49,990 |
| CCU2C | 4,121 | 4,051 |
| TRELLIS_DPR16X4 | 1,251 | 1,257 |
| TRELLIS_FF | 45,834 | 45,267 |
| DP16KD | 172 | 172 |
| TRELLIS_COMB after packing | 70,440 (84%) | 68,562 (81%) |

```
pack  TRELLIS_COMB     68562 /  83640   81%
```

`make test-seq` gives 195 passed and 1 failed (K5), and `make
test-units-back` 17,413 passed and 1 failed (K5), as before. `make lint` is
clean. The top-level scenarios were run on e998693 and on f85468e with
`tb/top/run_verilator.sh --jobs 2`, and all pass on both. Their latencies
are listed in the following table.

| Scenario | Worst before (ns) | Worst after (ns) | Mean before (ns) | Mean after (ns) |
|---|---|---|---|---|
| `two_failed_copies` | 656.5 | 656.5 | 434.5 | 435.2 |
| `fcs_both` | 556.0 | 556.0 | 446.4 | 446.0 |
| `fcs_first` | 544.5 | 544.5 | 429.2 | 429.2 |
| `fcs_standby` | 587.4 | 587.4 | 447.3 | 447.1 |
| `r2_full_retract` | 623.4 | 623.4 | 486.8 | 486.8 |
| `corrupt_overlap` | 565.6 | 565.6 | 445.2 | 445.2 |
| `wire_rate` | 602.2 | 602.2 | 440.3 | 440.3 |
| `gap_single` | 542.2 | 542.2 | 424.4 | 424.4 |

The burst figures come from a copy of the unit testbench that prints every
lookup of the burst (not kept). With eight chains each waiting lookup finds
about six restores of its chain ahead of it in the controller, so the worst
request to verdict time of the burst rose from 27 to 38 cycles against the
testbench's limit of 40, while the last restore of the burst left 67 cycles
sooner. Spacing every restore instead gave 40. Specification 8.4 still states 16 chains and the
hash `inst[3:0] ^ inst[11:8]`, and must be changed with this version.

The four-state run `make test-seq-icarus` gives 170 passed and 33 failed on
both versions, with the same failing lines (the 19-cycle unloaded round trip
and the `decode_clk` reset test). These misses are not in the known-issues
list and were not investigated. The other 23 short scenarios, the front-end
unit testbenches and a placement of the whole design were not run.

## Undo entries merged, restores two cycles apart

A late FCS failure held the next packet's lookups, so their envelopes missed
700 ns. Local top-level scenarios on the previous RTL (not kept, because the
latency tests are written separately) showed the wait in the verdict stage
of the latency trace. A 44-entry failed copy over all eight chains with the
next packet right behind it on the same line gave 721.6 ns (verdict 288 ns
after the entry). A copy of 44 updates of one instrument, with the next
packet looking up instruments of the same chain, gave 1,441.6 ns (verdict
981 ns), because its chain held 44 entries at two cycles each.

Two changes mend these cases. A write that continues the last logged entry
of its slot (same instrument, value before equal to that entry's value
after) now only moves the entry's value after, so a run of updates to one
instrument is one restore. The value before sits in a block RAM of its own,
which a merge does not write. Background restores are spaced two cycles
instead of three, the rate of the chain walk, so a 44-entry log is mostly
sent before the next packet's keys arrive at wire rate.

The first placement with the merge failed 125 MHz on both seeds (121.40 and
122.73 MHz), on two paths: the 53-bit merge compare into the log write
enables, and the new link multiplexer after the chain-head LUT RAM into the
log data input. The compare is now made as the verdict is taken, a cycle
early, and the link row is written in the second write cycle from a
register, so the chain-head read ends at a flip-flop. The same commands as
above give the figures in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 935 | 1,034 |
| CCU2C | 76 | 76 |
| TRELLIS_FF | 681 | 749 |
| TRELLIS_DPR16X4 (LUT RAM) | 49 | 49 |
| DP16KD | 14 | 14 |
| TRELLIS_COMB (placed) | 1,431 | 1,530 |
| Fmax seed 1 / 2 (MHz) | 131.72 / 131.86 | 140.49 / 132.17 |

```
Info:         TRELLIS_COMB:    1530/  83640     1%
Info: Max frequency for clock 'clk': 140.49 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 132.17 MHz (PASS at 125.00 MHz)    (seed 2)
Info:      setup  0.00  7.57 Source restore_index_TRELLIS_FF_Q_1.DI     (seed 2)
```

The before column is the previous record's figures, and a fresh synthesis
of the previous RTL gave the same 935 LUT4. The merge costs 99 LUT sites,
and the unit stays 70 under its 1,600-LUT estimate.

`make test-seq` gives 196 passed and 1 failed (K5). The 45-entry burst of
the unit testbench, whose instruments are all different, takes 14 to 39
cycles from request to verdict (limit 40), measured in a copy of the
testbench that prints it (not kept). `make lint` is clean, and
`tb/top/run_verilator.sh --jobs 3 ci` gives 31 passed, 0 failed on the
final RTL. The sequence model with the merge passes in both layouts
(`runs/model.md`).

The local scenarios gave the figures in the following table, worst live
envelope in ns, on the previous RTL and on the final one.

| Case | Before | After |
|---|---|---|
| 44 entries over eight chains, next packet right behind | 721.6 | 617.6 |
| 44 updates of one instrument, next packet in its chain | 1,441.6 | 613.1 |
| three channels, a 40-entry first copy fails on each at once | 3,537.1 | 3,537.1 |
| `two_failed_copies` | 656.5 | 656.5 |

The three-channel case still fails, with verdicts up to 2.9 us late and six
entries dropped for lack of a buffer (README K29). `make test-units-back`
gives 18,353 passed and 1 failed (K5). Not run: the four-state unit runs,
`make synth pack` and a placement of the whole design.

## Write filter and paced replay

After a late FCS failure the checker held the next packet's lookups for the
whole hash chain of their instrument, and the controller's restore store
drained one bucket at one restore per frame, so the request FIFOs filled
with restores. `lat_fail_chains` missed 700 ns on 10 of 840 envelopes
(759.4 ns), and `lat_fail_together` lost two envelopes and reached
2,809 ns. A probe in a scratch copy of the checker (not kept) showed the
first live key after a failure waiting 213 to 235 ns in the checker and
then 224 to 267 ns from request to verdict, against 160 to 192 ns
unloaded.

The checker now keeps a write filter beside the undo log (one DP16KD, one
18-bit word per slot and set with a 7-bit generation), and a lookup passes
the chain of the slot being replayed when that slot never wrote its
instrument. Background restores leave the log at most every eight cycles.
The controller's store became one restore register per channel (see the
`sram_ctrl` record).

The first placement failed 125 MHz on seed 1 (104.07 MHz) on the path from
the filter's block RAM output (4.26 ns clock-to-out) through the compare
to the head registers. The filter word is now registered first, which adds
a cycle for a lookup that only the filter clears. The next placement failed
by 0.15 ns (122.67 MHz) on the existing path from the slot's log count to
the log write enable, which the compare of the count with 64 had
lengthened. A slot never counts past 64, so bit 6 alone now tells that it is
full. The same commands as above give the figures in the following table.
The before column is a fresh synthesis and placement of the previous RTL.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,034 | 1,164 |
| CCU2C | 76 | 80 |
| TRELLIS_FF | 749 | 881 |
| TRELLIS_DPR16X4 (LUT RAM) | 49 | 49 |
| DP16KD | 14 | 15 |
| TRELLIS_COMB (placed) | 1,530 | 1,672 |
| Fmax seed 1 / 2 (MHz) | 140.49 / 132.17 | 132.31 / 138.14 |

```
Info:         TRELLIS_COMB:    1672/  83640     1%
Info: Max frequency for clock 'clk': 132.31 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 138.14 MHz (PASS at 125.00 MHz)    (seed 2)
Info:      setup  0.26  7.56 Source log_low.0.0.CEB                      (seed 1)
```

The worst path of seed 1 runs from the barrier queue to the log block RAM's
enable, that of seed 2 from the filter's port A address register into the
block RAM. The unit grew by 142 LUT sites and is now 72 over its 1,600-LUT
estimate. The filter costs its address multiplexer, the set hash three
times, the two compares with their generation multiplexers and the probe
registers. Not tried: a 4-bit generation and a probe without the path for a
key that enters an empty queue.

`make test-seq` gives 196 passed and 1 failed (K5), as before. `make lint`
is clean. `tb/top/run_verilator.sh --jobs 2 ci` gives 39 passed and 3
failed, the three K31 scenarios of events and backlog, which are unchanged
(717.1, 961.1 and 701.1 ns). It ran on the final RTL except the count
change, which gives the same logic. The three latency scenarios of the
failures gave the figures in the following table.

| Scenario | Before worst (ns) | After worst (ns) | Before over 700 ns | After over 700 ns |
|---|---|---|---|---|
| `lat_fail_chains` | 759.4 | 569.6 | 10 of 840 | 0 of 840 |
| `lat_fail_run` | 701.1 | 624.0 | 1 of 960 | 0 of 960 |
| `lat_fail_together` | 2,809 | 613.1 | not counted, 2 envelopes lost | 0 of 960, none lost |

The first version, without the filter register and with the pacing at the
request port, gave 569.6, 628.5 and 613.1 ns. `lat_fail_one_chain` stays at
569.6 ns and `two_failed_copies` at 568.5 ns. Not run: the four-state unit run (`make test-seq-icarus`, K27), `make synth
pack` and a placement of the whole design.

## Single-entry jumps, sent marks and the spacing count

After a late FCS failure a lookup of an instrument that the failed copy
wrote waited for the whole hash chain of that instrument, and the
controller takes a chain at one restore a frame. In the unit testbench's
new test of 32 instruments in one chain, whose next packet updates the
oldest first, the worst key took 104 cycles to its verdict on the previous
RTL. The filter word of a set that holds one entry now keeps that entry's
log index, and the replay reads and sends that entry at once, out of chain
order. Entries that have left are marked in bit 71 of their row 2i, and
the walk passes over marked entries. Every restore adds ten cycles to a
spacing count that background restores wait for.

The first placement failed at 83.76 MHz on seed 1. Its worst path ran from
the log block RAM's output (4.10 ns clock-to-out) through the jump's
instrument compare and the restore decision into the chain-head LUT RAM's
write enable, because a chain head now moves only when its entry leaves.
The restore decision no longer waits for the restore register to empty in
the same cycle, and the mark and instrument tests were registered from
row 2i. The next placement failed by 0.22 ns (124.61 MHz) on the instrument
compare straight after the block RAM, so the row's instrument is now
registered and compared in the next cycle. The same commands as above give
the figures in the following table. The before column is the previous
record's run.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,164 | 1,282 |
| CCU2C | 80 | 95 |
| TRELLIS_FF | 881 | 971 |
| TRELLIS_DPR16X4 (LUT RAM) | 49 | 49 |
| DP16KD | 15 | 15 |
| TRELLIS_COMB (placed) | 1,672 | 1,832 |
| Fmax seed 1 / 2 (MHz) | 132.31 / 138.14 | 134.34 / 141.96 |

```
Info:         TRELLIS_COMB:    1832/  83640     2%
Info: Max frequency for clock 'clk': 134.34 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 141.96 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 1.84 ns logic, 5.61 ns routing                                    (seed 1)
```

Both worst paths end at `restore_index` through the jump decision, three
quarters of them routing. The unit is now 232 LUT sites over its 1,600-LUT
estimate. Not tried: a jump started from the filter word without its
register, which would save a cycle of the wait on the path that is already
the worst.

`make test-seq` gives 312 passed and 1 failed (K5). The new tests are the
single-entry case (worst key to verdict 29 cycles against a bound of 32),
two queued failed copies with a lookup of the second one's instrument at 16
offsets around the change of the replayed slot, and the reissue token
during a replay. The slot test was seen to fail with the slot compare of the
filter answer removed (`offset 0: 34000:101 delivered on 100 after both
undos (3, 101)`), and the single-entry and token tests fail on the previous
RTL. The burst test now waits for every replay to end before it checks the
table, because the replay takes 450 cycles, and it checks that its 45
restores are spread over at least 430 cycles. That check fails on the
previous RTL (`45 restores spread over 318 clocks, at least 430`). `make lint` is clean. The
controller (`sram_ctrl`) did not change. Not run: the four-state unit run
(K27), `make synth pack` and a placement of the whole design.

Icarus refused the checker since the write filter was added, because
`head_hit` was read before its declaration, so the four-state runs of the
checker and of the whole design could not be built. The declaration moved
up, and the filter's block RAM starts all zero in simulation, as the device
powers up, so that the probe of an unwritten word is not unknown. `make
test-seq-icarus` then gives 287 passed and 33 failed, the 33 checks of K27
(before the initial contents, 166 passed and 151 failed, with the replay
stalled on an unknown filter answer), and `make test-xcheck` passes (`PASS
icarus_xcheck_short: four-state run to the end, lanes compared`).

The last two changes leave the logic as it was, but Yosys maps the moved
declaration differently. The same commands on the final RTL give the
figures in the following table.

| Figure | Value |
|---|---|
| LUT4 (synthesis) | 1,295 |
| CCU2C | 95 |
| TRELLIS_FF | 971 |
| TRELLIS_COMB (placed) | 1,845 |
| Fmax seed 1 / 2 (MHz) | 139.31 / 128.06 |

```
Info:         TRELLIS_COMB:    1845/  83640     2%
Info: Max frequency for clock 'clk': 139.31 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 128.06 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 1.84 ns logic, 5.97 ns routing                                    (seed 2)
```

Both worst paths run from the logged verdict through the chain-head LUT
RAM's address into `restore_index`, about three quarters routing.

## Undo chains per filter set and the lookup's own walk

After a late FCS failure a lookup whose write filter set held two entries
waited for its whole hash chain, and a lookup behind a copy queued for
replay waited for every entry of its chain in that copy. `lat_filter_set`
reached 921.1 ns and `lat_filter_generation` 805.6 ns. The log is now linked
into one chain per filter set, with the chain's head and the slot's
generation in the filter word, so the eight chain-head LUT RAMs and their
flags are gone. A head lookup walks its set in every failed slot not yet
replayed, oldest failure first, compares whole instruments and sends the
unsent entries of its own instrument. The background walk runs from the
newest index down.

The first placement failed 125 MHz on seed 1 (121.71 MHz) on a path from
the request port through `send_now` into the register of slots that the
head still has to walk. That register now takes a new head's slots in the
head's first cycle, in which it is never sent, so `send_now` no longer
feeds it. The next placement gave 122.49 MHz on seed 1, from the entering
key's instrument through the reissue multiplexer to the filter's port B
address. The probe of a key that enters an empty queue now takes the
instrument from the item, because a reissue never enters during a replay.
The third gave 127.71 MHz, from the instrument compare of the entry in hand
through the end of the walk into the same register. A walk's entry now
waits for the restore register and the mark whether or not it is sent, so
its next step no longer depends on the compare. The same commands as above
give the figures in the following table. The before column is a fresh
synthesis and placement of the previous RTL.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,295 | 1,085 |
| CCU2C | 95 | 109 |
| TRELLIS_FF | 971 | 964 |
| TRELLIS_DPR16X4 (LUT RAM) | 49 | 41 |
| DP16KD | 15 | 15 |
| TRELLIS_COMB (placed) | 1,845 | 1,631 |
| Fmax seed 1 / 2 (MHz) | 139.31 / 128.06 | 143.51 / 136.52 |
| deepest path, `scripts/lut_levels.py` | 8 LUT levels | 7 LUT levels |

```
Info:         TRELLIS_COMB:    1631/  83640     1%
Info: Max frequency for clock 'clk': 143.51 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 136.52 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 1.78 ns logic, 5.18 ns routing                                    (seed 1)
```

The worst path of seed 1 now runs from the filter word's generation compare
into the link of the log's row 2i, that of seed 2 from the lookup queue to
the check order head. The unit is 31 LUT sites over its 1,600-LUT estimate.

`make test-seq` gives 343 passed and 1 failed (K5). The three new or
tightened bounds are listed in the following table, with the figures of
the same testbench on the previous RTL, where each of them fails.

| Test | Bound (cycles) | Previous RTL | This RTL |
|---|---|---|---|
| filter hit waits for its own entry, worst key to verdict | 26 | 29 | 25 |
| full filter set waits for its own instrument (X twice, X' in its set, 20 more in X's hash chain) | 30 | 104 | 29 |
| two queued copies, lookup of the second one's instrument, offsets 18 to 90 | 30 | 44 | 28 |

```
INFO [filter hit waits for its own entry] worst key to verdict 25 clocks
INFO [two queued copies and a lookup of the second one's instrument] worst key to verdict from offset 18 28 clocks
INFO [full filter set waits for its own instrument] worst key to verdict 29 clocks
343 passed, 1 failed
```

A lookup whose instrument the failed copy did not write waits three cycles
more than without the failure (key to request 4 cycles in the burst test,
against 1). `make test-seq-icarus` gives 318 passed and 33 failed, the same
33 checks of K27 as before (the unloaded round trip, 31 checks of the
`decode_clk` reset test and the K5 throughput row), and `make test-xcheck`
passes (`PASS icarus_xcheck_short: four-state run to the end, lanes
compared`). Not run: `make synth pack` and a placement of the whole
design.

## Skim of a walk over other instruments

In `lat_fail_random`, entry 0 of channel 0's packet 5, the packet right
behind a failed copy on line A, left 721.6 ns after its last byte, with a
verdict stage of 213.3 ns. A probe of the checker and `sram_ctrl` in the
top-level testbench (hierarchical `$display` of the restore state, the
walk's answer, the lookup queue pointers and the request port each
`decode_clk` cycle from 1,175.3 to 1,175.9 us, in a separate build outside
the tree) showed the cause. The key (instrument 106,096, not written by the
failed copy) arrived at 1,175,513.3 ns. Its filter answer hit a set that
held six entries of other instruments, because the pool's step of 680 puts
its 240 instruments in 42 sets. The walk read them at two cycles each
(`RS_SECOND`, `RS_ASSEMBLE`), the lookup was sent 17 cycles after its key,
and the verdict came 17 cycles after the request, the usual round trip. The
restore register, the barrier, the spacing count and the request port
added nothing.

```
D 1175513.3 it=10/2 pk=5 inst=106096 | ... rs=1 ... pend=0001
D 1175545.3 ... rs=1 fw=0 ans=1/1 ...                  pick of the answer
D 1175556.0 ... rs=2 fw=1 ...  (rs 2, 3 six times to 1175673.3)
D 1175694.7 ... req=1/1 op=1 inst=106096                lookup sent
D 1175876.0 ... vrd=1/1                                 verdict taken
```

The filter word now holds, in bits 16 to 13, the fold `inst[3:0] ^ inst[7:4]`
of its head entry's instrument, and row 2i of every entry holds, in bits 3
to 0, the fold of the entry it links to. Both bits were free, because row
2i's copy of the value before is not read. A walk therefore knows before it
reads an entry whether that entry is of another instrument. Such an entry's
row 2i+1 is not read, the next entry's row 2i is read from the link as it
leaves the block RAM, and the registered set test decides one cycle later
whether that read is used. An entry of another instrument now costs one
cycle when its fold differs from the lookup's, and two otherwise.

The first form compared the fold of the entry just read from the block RAM
output and failed 125 MHz (seed 1 102.74 MHz, seed 2 103.14 MHz), from
`log_high` through six LUT levels into the log's read address. With the
fold carried one entry ahead, the block RAM output passes only the link's
multiplexer. The pending mark of an entry is now compared as the entry is
taken, from registered copies of the mark, and no longer from the read
address. The commands above give the figures in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,085 | 1,142 |
| CCU2C | 109 | 109 |
| TRELLIS_FF | 964 | 990 |
| TRELLIS_DPR16X4 (LUT RAM) | 41 | 41 |
| DP16KD | 15 | 15 |
| TRELLIS_COMB (placed) | 1,631 | 1,688 |
| Fmax seed 1 / 2 (MHz) | 143.51 / 136.52 | 135.59 / 129.18 |

```
Info:         TRELLIS_COMB:    1688/  83640     2%
Info: Max frequency for clock 'clk': 135.59 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 129.18 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 4.80 ns logic, 2.94 ns routing                                    (seed 2)
```

Both worst paths run from the block RAM output of `log_high` (4.26 ns
clock to out) through the link's multiplexer into the read address of
`log_low`. The unit is 88 LUT sites over its 1,600-LUT estimate. `sram_ctrl`
is unchanged and was not placed again (208.59 / 189.79 MHz in its own run
record).

The unit testbench has a new test, a failed copy of eight instruments in
one write filter set and a lookup of a ninth instrument of that set. Its
key to verdict is 36 cycles on the previous RTL, where the bound of 30
fails, and 29 on this one. `make test-seq` gives 358 passed and 1 failed
(K5), and `make test-units-back` 29,116 passed and 1 failed (the same K5
row). On the previous RTL the same testbench gives 357 passed and 2 failed.
`make test-seq-icarus` gives 333 passed and 33 failed, the same 33 checks
of K27 as before, and the new test's key to verdict there is 30 cycles,
at its bound.

| Test | Bound (cycles) | Previous RTL | This RTL |
|---|---|---|---|
| filter hit waits for its own entry | 26 | 25 | 25 |
| two queued copies, offsets 18 to 90 | 30 | 28 | 28 |
| full filter set waits for its own instrument | 30 | 29 | 26 |
| walk over a set of other instruments | 30 | 36 | 29 |

`tb/top/run_verilator.sh --jobs 4 ci` gives 60 passed and 3 failed, the
listed misses K50 (`lat_two_first_copies`, 769.6 ns), K52
(`event_reserve_full`) and K53 (`event_stopped_limit`). The worst live
latency of every latency scenario is listed in the following table, the
before column from the same script on the previous RTL.

| Scenario | Before (ns) | After (ns) |
|---|---|---|
| `lat_backlog_drain` | 669.1 | 669.1 |
| `lat_fail_chains` | 553.1 | 553.1 |
| `lat_fail_one_chain` | 547.4 | 547.4 |
| `lat_fail_random` | 721.6 | 647.4 |
| `lat_fail_replaying` | 557.1 | 557.1 |
| `lat_fail_run` | 614.2 | 614.2 |
| `lat_fail_run_sets` | 651.4 | 636.5 |
| `lat_fail_shared_sets` | 551.4 | 543.4 |
| `lat_fail_together` | 600.5 | 600.5 |
| `lat_filter_generation` | 501.6 | 501.6 |
| `lat_filter_set` | 567.4 | 541.1 |
| `lat_gap_events` | 661.1 | 661.1 |
| `lat_hot_instruments` | 535.4 | 535.4 |
| `lat_restart_events` | 577.1 | 577.1 |
| `lat_restore_behind` | 609.6 | 609.6 |
| `lat_two_first_copies` | 769.6 | 769.6 |

The worst verdict stage of `lat_fail_random` fell from 224.0 to 160.0 ns.
An entry of another instrument with the lookup's fold still costs two
cycles, and instruments chosen to share a set and a fold lengthen every
walk in that set as before. The order of restores and lookups is unchanged,
so the sequence models were not run again. Not run: `make synth pack`, a
placement of the whole design, and the card-model self-test.

## Unsent counts and the background's turn

A failed copy that writes two instruments of one set in turn leaves a chain
of one entry per write, because no write follows an entry of its own
instrument. Every later lookup of either instrument walked the whole chain,
entries already sent included, while the slot waited for the background,
and the background dropped its entry in hand whenever a head lookup had the
slot to walk. A copy of the unit testbench outside the tree, with X =
0x00101 and Y = 0x00202 alternating in a 22-entry failed copy and six
packets of the same entries behind it, showed the effect on the previous
RTL. With a key every 24 cycles every lookup of the first packet behind the
failure waited 51 to 63 cycles, and with a key every 8 cycles keys were
dropped for lack of a buffer from the sixth key on (`key 514:106 of packet
901 got no lookup`).

Each failed slot now counts its entries not yet sent, loaded from its log
count when its failed end is queued and lowered by every restore. The
restore that sends the last one removes the slot from the pending and walk
sets, ends the walk in progress at that entry and clears the background's
remaining entries, so the slot is freed at the next pick. A slot queued
behind the replay whose count is already zero is freed as it is loaded.
After every lookup that walked, the background has the next pick when its
spacing count allows, and it keeps the entry read on that turn. A replay
therefore ends in bounded time whatever the lookups do. The turn is given
per lookup rather than per walked slot, because a turn between the two
slots of one lookup put three cycles into the two-queued-copies test
(31 cycles against its bound of 30). A pick with no background entry left
now ends the replay without waiting for the head lookup's walks.

The same copy of the testbench gives the figures in the following table,
worst key to verdict in cycles of packets N+1 to N+6, with N+1 placed 20
cycles after N's failed end.

| Key spacing | Previous RTL | This RTL |
|---|---|---|
| 24 cycles, wire rate | 63, every later key 51 to 54 | 63, from the third key on 15 to 19 |
| 8 cycles, full decoder speed | keys dropped | 85, none dropped |

With N+1 placed two cycles after the failed end, so that its first key
waits at the barrier, this RTL gives 73 at wire rate and 103 at full
decoder speed, again with no key dropped.

That copy is not kept. The test of this stream is written from the bound
in `doc/units/seq_check.rst` section 6 (105 cycles, no key dropped), which
is derived from the cycle figures and not from these runs.

The commands of the first section give the figures in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,142 | 1,196 |
| CCU2C | 109 | 125 |
| TRELLIS_FF | 990 | 1,028 |
| TRELLIS_DPR16X4 (LUT RAM) | 41 | 41 |
| DP16KD | 15 | 15 |
| TRELLIS_COMB (placed) | 1,688 | 1,790 |
| Fmax seed 1 / 2 (MHz) | 135.59 / 129.18 | 132.56 / 135.81 |

```
Info:         TRELLIS_COMB:    1790/  83640     2%
Info: Max frequency for clock 'clk': 132.56 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 135.81 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 2.51 ns logic, 4.72 ns routing                                    (seed 1, mark_valid to bg_turn)
```

The unit is now 190 LUT sites over its 1,600-LUT estimate. `make test-seq`
gives 358 passed and 1 failed (K5). The unit test bounds hold, as listed
in the following table.

| Test | Bound (cycles) | Previous RTL | This RTL |
|---|---|---|---|
| filter hit waits for its own entry | 26 | 25 | 25 |
| two queued copies, offsets 18 to 90 | 30 | 28 | 28 |
| full filter set waits for its own instrument | 30 | 26 | 27 |
| walk over a set of other instruments | 30 | 29 | 29 |

The order in which the restores of one instrument leave is unchanged, since
a slot is removed only when it holds no unsent entry, and the sequence model
already waits only for unsent entries of the lookup's instrument. The
sequence models were therefore not run again.

`make test-units-back` gives 29,116 passed and 1 failed (K5).
`tb/top/run_verilator.sh --jobs 4 ci` gives 60 passed and 3 failed, the
listed misses K50, K52 and K53, as before. The worst live latency of every
latency scenario is the same as on the previous RTL, as listed in the
following table.

| Scenario | Before (ns) | After (ns) |
|---|---|---|
| `lat_backlog_drain` | 669.1 | 669.1 |
| `lat_fail_chains` | 553.1 | 553.1 |
| `lat_fail_one_chain` | 547.4 | 547.4 |
| `lat_fail_random` | 647.4 | 647.4 |
| `lat_fail_replaying` | 557.1 | 557.1 |
| `lat_fail_run` | 614.2 | 614.2 |
| `lat_fail_run_sets` | 636.5 | 636.5 |
| `lat_fail_shared_sets` | 543.4 | 543.4 |
| `lat_fail_together` | 600.5 | 600.5 |
| `lat_filter_generation` | 501.6 | 501.6 |
| `lat_filter_set` | 541.1 | 541.1 |
| `lat_gap_events` | 661.1 | 661.1 |
| `lat_hot_instruments` | 535.4 | 535.4 |
| `lat_restart_events` | 577.1 | 577.1 |
| `lat_restore_behind` | 609.6 | 609.6 |
| `lat_two_first_copies` | 769.6 | 769.6 |

A failed copy whose entries crowd one set and one fold still costs up to
93 cycles a walk, and keys of that set can then be dropped until the slot's
last unsent entry is sent. No test covers that case yet. Not run: `make
synth pack`, a placement of the whole design, the four-state unit run and
the card-model self-test.

## Slot release on a start without an end

A first-copy start now releases the log slot of its context's last packet
when that packet had no end (`open_ok` still set), before it takes a new
slot. The change adds one decoded clear of `slot_busy`. Seed 1 only was
placed for this change, with the commands above.

```
Info: Max frequency for clock 'clk': 131.54 MHz (PASS at 125.00 MHz)
Info: 2.19 ns logic, 5.41 ns routing
```

The result is compared with the previous RTL's seed 1 in the following
table.

| Figure | Previous RTL (seed 1) | This RTL (seed 1) |
|---|---|---|
| Fmax (MHz) | 132.56 | 131.54 |
| Worst path | `mark_valid` to `bg_turn` | `entry_link_valid` through `bg_turn` to the log read address (`log_low` ADB9), 7.60 ns |
| LUT4 / CCU2C | 1,196 / 125 | 1,211 / 125 |
| TRELLIS_COMB (LUT sites) | 1,790 | 1,805 |
| TRELLIS_FF | 1,028 | 1,028 |
| DP16KD | 15 | 15 |

The worst path does not pass the new clear. The estimate before routing
was 117.91 MHz, and the routed figure is the one that counts. Seed 2 was
not run, so the spread between seeds on this RTL is not known.

## Four held entries for merging

The single last entry for merges became four held entries (slot, index,
instrument, value after and link), with one compare each made as the
verdict is taken and registered, as before. Both seeds were placed on
the previous RTL (636b831) and on this one (37dfc91) with the commands of
the first section, as listed in the following table.

| Figure | Before | After |
|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,211 / 125 | 1,431 / 125 |
| TRELLIS_FF | 1,028 | 1,245 |
| TRELLIS_DPR16X4 (LUT RAM) | 41 | 41 |
| DP16KD | 15 | 15 |
| TRELLIS_COMB (placed) | 1,805 | 2,025 |
| Fmax seed 1 / 2 (MHz) | 131.54 / 132.40 | 134.92 / 128.58 |

```
Info: Max frequency for clock 'clk': 134.92 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 128.58 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 2.19 ns logic, 5.59 ns routing                                    (seed 2)
```

The worst path of seed 1 runs from a packet mark through the 32-bit
late compare into the lookup queue's write data, and that of seed 2 from
`entry_link_valid` to the read address of the log (`log_high` ADB11).
Neither passes the new compares. The three added places cost 220 LUT
sites and 217 flip-flops, and the unit is now 425 LUT sites over its
1,600-LUT estimate. Not run: `make synth pack` and a placement of the
whole design.

## Held merge entries per context

Design review Q4 showed the four shared held entries failing the
alternating stream when the other line's first copy logs a write after
each write of the copy: the copy kept 12 entries and its next packet's keys
took 40 to 44 cycles to verdict. Each first-copy context now has its own
bank of four held entries (eight in all), chosen by the context that took
the slot. The compares are made and registered as before. Both seeds were
placed with the commands of the first section on `65de3e3`.

| Figure | Four shared (37dfc91) | Four per context (65de3e3) |
|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,431 / 125 | 1,745 / 125 |
| TRELLIS_FF | 1,245 | 1,530 |
| TRELLIS_COMB (placed) | 2,025 | 2,339 |
| Fmax seed 1 / 2 (MHz) | 134.92 / 128.58 | 127.44 / 127.23 |

```
Info: Max frequency for clock 'clk': 127.44 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 127.23 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 2.56 ns logic, 5.28 ns routing                                    (seed 1)
```

Both seeds keep the third above `decode_clk` (125 MHz), by 2.2 to 2.4 MHz.
The unit is now 739 LUT sites over its 1,600-LUT estimate. The worst paths
were not traced to their cells. Not run: seeds 3 and 4 and hold.

## Two held entries per context

The whole design with eight held entries per checker (S26) did not route on
any of four seeds (`runs/pnr_full.md`, R97 to R100), so each context's bank
now holds two entries, four in all as in the shared form. The stream of
two instruments in turn still merges to one entry each beside the other
line's first copy. Both seeds were placed on `f44eaa9` with the commands
of the first section.

| Figure | Four per context (65de3e3) | Two per context (f44eaa9) |
|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,745 / 125 | 1,439 / 125 |
| TRELLIS_FF | 1,530 | 1,251 |
| TRELLIS_COMB (placed) | 2,339 | 2,033 |
| Fmax seed 1 / 2 (MHz) | 127.44 / 127.23 | 124.01 / 127.15 |

```
ERROR: Max frequency for clock 'clk': 124.01 MHz (FAIL at 125.00 MHz)   (seed 1)
Info: Max frequency for clock 'clk': 127.15 MHz (PASS at 125.00 MHz)    (seed 2)
Info: 1.96 ns logic, 6.10 ns routing                                    (seed 1)
```

Seed 1 misses the third above `decode_clk` by 0.99 MHz. Its worst path runs
from `taken_info` through the merge decision into `log_write` and on to the
write data of the log's upper block RAM, 6.10 of 8.06 ns routing. The merge
decision was on that path with a single held entry too. Not run: seeds 3
and 4 and hold.

## Reissue ring

Context-2 entries and ends now wait in a ring of 496 rows of the item block
RAMs, with their keys in two block RAMs of their own, so that `reissue_go`
can stay high while the token is elsewhere. The unit was placed on
`58c7cde` with the commands of the first section, on seeds 1 to 3.

| Figure | Two per context (f44eaa9) | Reissue ring (58c7cde) |
|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,439 / 125 | 1,480 / 150 |
| TRELLIS_FF | 1,251 | 1,306 |
| TRELLIS_DPR16X4 (LUT RAM) | 41 | 45 |
| DP16KD | 15 | 17 |
| TRELLIS_COMB (placed) | 2,033 | 2,168 |
| Fmax seed 1 / 2 / 3 (MHz) | 124.01 / 127.15 / not run | 116.36 / 129.75 / 124.64 |

```
ERROR: Max frequency for clock 'clk': 116.36 MHz (FAIL at 125.00 MHz)   (seed 1)
Info: Max frequency for clock 'clk': 129.75 MHz (PASS at 125.00 MHz)    (seed 2)
ERROR: Max frequency for clock 'clk': 124.64 MHz (FAIL at 125.00 MHz)   (seed 3)
```

The worst paths of seeds 1 and 3 run from `entry_link_valid` through the
walk's end, `pick_answer` and the pending slots into the enable of
`bg_turn`, nine LUT levels in 8.59 and 8.02 ns. The ring's logic is on
none of them, and the same path was the worst of the slot release round at
131.54 MHz, so the loss on seed 1 comes from the placement of a larger
unit. The 9-bit ring counters add the 25 carry cells. Not run: seed 4 and
hold.

## Composite restore of a walk

The walk joins the later entries of its instrument in a slot into one
composite restore. Its first forms (e1e0198, 22f3798) made the next walk
entry wait for the join compare, and seed 3 of 22f3798 ran from
`entry_link_valid` through that stall and `entry_take` into the log read
address (111.10 MHz). The
stall was not needed, because every sent entry's mark already holds the
next one (405a2d9). Seed 1 then ran from `restore_gap` through
`restore_emit` into the enable of the 88-bit restore register, which the
register now takes from its valid flag alone (fbfcb0b). The unit was
placed on each form with the commands of the first section.

| Figure | Reissue ring (58c7cde) | Composite (e1e0198) | Composite, final (fbfcb0b) |
|---|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,480 / 150 | 1,621 / 150 | 1,617 / 150 |
| TRELLIS_FF | 1,306 | 1,490 | 1,454 |
| TRELLIS_COMB (placed) | 2,168 | 2,309 | 2,305 |
| Fmax seed 1 / 2 / 3 (MHz) | 116.36 / 129.75 / 124.64 | 129.87 / 122.49 / 127.24 | 120.67 / 126.25 / 127.19 |

```
ERROR: Max frequency for clock 'clk': 120.67 MHz (FAIL at 125.00 MHz)   (seed 1)
Info: Max frequency for clock 'clk': 126.25 MHz (PASS at 125.00 MHz)    (seed 2)
Info: Max frequency for clock 'clk': 127.19 MHz (PASS at 125.00 MHz)    (seed 3)
```

Seed 1 of the final form misses 125 MHz on the path that missed on
`f44eaa9`, from `taken_info` through the merge decision into the log
write, 6.27 of 8.28 ns routing. The form of `22f3798`, which takes the
composite's instrument from the head lookup, gave 126.95, 116.74 and 111.10
MHz, and `405a2d9` 122.77, 125.42 and 120.29 MHz. Not run: seed 4 and hold.

## Merge table

The two held entries per first-copy context merged only a copy that
alternates between two instruments. A copy that wrote three instruments of
one write filter set in turn left one entry per write, and every lookup
after its failure walked the whole chain, one entry a cycle. The unit
testbench gave up to 175 cycles from key to verdict for that stream, and
the top-level scenario `lat_fail_rotation` missed 700 ns at 2,069.6 ns.

The held entries are replaced by a merge table of 16 places per context,
one per fold `inst[3:0] ^ inst[7:4]`, in LUT RAM, with the 32 valid bits in
registers. The compare stays at the verdict take and the logged verdict
still holds `vrd_ready` low for two cycles. The place is written with row
2i of the log, when its link is known. The first form (04ea2c5) addressed
the table from a prefetched copy of the head lookup's info word, with the
fold computed after the lookup RAM. Seed 2 then ran from `lookup_done`
through `vrd_ready`, `verdict_take`, the prefetch address and the fold XOR
into `done_fold` (7.95 ns). The lookup queue now stores the fold in place
of instrument bits 3:0 (2ef7fa5), and the instrument is rebuilt from it
after the register.

Both forms were placed with the commands of the first section, on seeds 1
to 3, as listed in the following table.

| Figure | Composite, final (fbfcb0b) | Merge table (04ea2c5) | Merge table (2ef7fa5) |
|---|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,617 / 150 | 1,495 / 150 | 1,511 / 150 |
| TRELLIS_FF | 1,454 | 1,241 | 1,237 |
| TRELLIS_DPR16X4 (LUT RAM) | 45 | 77 | 77 |
| DP16KD | 17 | 17 | 17 |
| TRELLIS_COMB (placed) | 2,305 | 2,375 | 2,391 |
| Fmax seed 1 / 2 / 3 (MHz) | 120.67 / 126.25 / 127.19 | 120.50 / 125.71 / 112.98 | 127.37 / 132.73 / 125.44 |

```
Info: Max frequency for clock 'clk': 127.37 MHz (PASS at 125.00 MHz)    (seed 1)
Info: Max frequency for clock 'clk': 132.73 MHz (PASS at 125.00 MHz)    (seed 2)
Info: Max frequency for clock 'clk': 125.44 MHz (PASS at 125.00 MHz)    (seed 3)
Info: 1.65 ns logic, 6.32 ns routing                                    (seed 3)
```

All three seeds of 2ef7fa5 meet 125 MHz. Seed 1 runs from
`entry_link_valid` through `bg_turn` to the read address of `log_low`
(7.85 ns), and seed 3 from the walk's entry through `hold_load` into the
enable of `bg_turn` (7.97 ns). Seed 2 runs from the reissue key window
through the fold of `lookup_push_info` into the lookup RAM's write data
(7.53 ns), so the fold on the push side is the table's nearest path. The
merge decision, which missed on seed 1 of fbfcb0b, is on none of them. The
two seed 1 and seed 3 misses of 04ea2c5 were on the walk's path to the log
read address, which no merge logic feeds.

A copy of fbfcb0b whose compare was tied off, so that synthesis removes
the held entries, gives 2,001 LUT sites and 1,161 flip-flops after packing
(copy not kept). The cost of each form of merge logic against that copy is
listed in the following table.

| Merge logic | LUT sites | Flip-flops | LUT RAM blocks |
|---|---|---|---|
| four held entries (fbfcb0b) | 304 | 293 | 0 |
| merge table with its prefetch (2ef7fa5) | 390 | 76 | 32 |

The table misses the aim of no more LUT sites than the held entries by 86.
The 32 LUT RAM blocks take 192 LUT sites. The 32 valid bits with their
read take about 85 LUT4 (a copy of 04ea2c5 that reads no valid bit is
85 LUT4 smaller), and the compare multiplexes every field between the two
contexts' tables. The table saves 217 flip-flops. The unit is now 791 LUT
sites over its 1,600-LUT estimate.

`make test-seq` gives 1,983 passed and 1 failed (K5) on both forms, as on
the previous RTL. Every INFO line of the two rotation tests, the split
composite and the walk after the background changed, and no other line
did. The rotation tests now leave one restore per instrument, as listed in
the following table (worst key to verdict of any live key, in cycles).

| Test | Previous RTL | Merge table |
|---|---|---|
| three instruments in turn in one filter set | 175 (first key 88) | 31 |
| three instruments in turn in three filter sets | 92 (first key 62) | 29 |

The split composite now sends two restores of x after its key and one of
y and z, against three, two and three. The walk after the background waits
for one restore of x at most, against two. Both tests were written to
build chains of several entries of one instrument through a rotation, and
with the table those chains are one entry long, so the composite join is
no longer exercised by them.

The latency scenarios of failed copies were run with
`tb/top/run_verilator.sh --jobs 3` on an export of the previous RTL
(357e580) and on 2ef7fa5. `lat_fail_rotation` now passes, with 0 of 225
live envelopes over 700 ns against 10, and every other scenario passes on
both. The worst live latency of each is listed in the following table.

| Scenario | Before (ns) | After (ns) |
|---|---|---|
| `lat_fail_alternating` | 487.4 | 487.4 |
| `lat_fail_chains` | 555.4 | 555.4 |
| `lat_fail_one_chain` | 537.1 | 537.1 |
| `lat_fail_random` | 647.4 | 647.4 |
| `lat_fail_replaying` | 557.1 | 557.1 |
| `lat_fail_rotation` | 2,069.6 | 481.6 |
| `lat_fail_run` | 632.0 | 632.0 |
| `lat_fail_run_sets` | 635.4 | 608.5 |
| `lat_fail_shared_sets` | 543.4 | 525.1 |
| `lat_fail_together` | 600.5 | 600.5 |
| `lat_filter_generation` | 501.6 | 501.6 |
| `lat_filter_set` | 541.1 | 541.1 |
| `lat_two_first_copies` | 649.6 | 649.6 |

```
FAIL 275989.2 ns [latency] lane 7: 2069.6 ns from the last byte of channel 0 packet 3 entry 2   (before)
latency: best 396.5 ns, mean 435.8 ns, worst 481.6 ns (limit 700 ns)                          (after)
```

Not run: seed 4, hold, the other top-level scenarios, `make synth pack`
and a placement of the whole design, which decides whether the 86 LUT
sites route. The sequence models were not run again, because the table
changes which entries exist but not the order of restores and lookups.

## Merge table, two ways

The table of 16 places per context kept one entry per fold. Two
instruments of one write filter set and one fold, such as 5 and 65,541,
evicted each other at every write, so a copy of 22 writes that alternated
between them kept 22 entries, and a lookup after its failure walked all 22.

Each context now has eight merge sets on `fold[2:0]` with two ways, held in
two LUT RAMs of 16 rows (`merge_way0`, `merge_way1`), and a register bit
per set names the older way (`merge_older`). A new entry takes the way
that holds its slot and instrument when there is one, and the older way
otherwise, so a set never holds two entries of one instrument in one slot.
The way written by a merge or a new entry becomes the newer. The compare
stays at the verdict take and the way is written at the end of the second
held cycle, which the earliest next take reads (f400af5).

Both the one-way table (8199631, placed again with the same tools) and the
two-way table were placed with the commands of the first section on seeds
1 to 3, as listed in the following table.

| Figure | One way (8199631) | Two ways (f400af5) |
|---|---|---|
| LUT4 / CCU2C (synthesis) | 1,511 / 150 | 1,542 / 150 |
| TRELLIS_FF | 1,237 | 1,254 |
| TRELLIS_DPR16X4 (LUT RAM) | 77 | 77 |
| DP16KD | 17 | 17 |
| TRELLIS_COMB (placed) | 2,391 | 2,422 |
| Fmax seed 1 / 2 / 3 (MHz) | 127.37 / 132.73 / 125.44 | 121.77 / 124.32 / 121.67 |

```
ERROR: Max frequency for clock 'clk': 121.77 MHz (FAIL at 125.00 MHz)   (seed 1)
ERROR: Max frequency for clock 'clk': 124.32 MHz (FAIL at 125.00 MHz)   (seed 2)
ERROR: Max frequency for clock 'clk': 121.67 MHz (FAIL at 125.00 MHz)   (seed 3)
Info: 2.01 ns logic, 6.21 ns routing                                    (seed 3)
```

No seed meets 125 MHz. Seed 1 runs through `log_write` and the select
between the log row and a waiting mark into the data of `log_high` (8.21
ns). Seed 2 runs from the lookup request RAM through `walk_join` and
`hold_load` into the enable of `restore_hold_valid` (8.04 ns), and seed 3
from `entry_link_valid` through `entry_take` to the read address of
`log_low` (8.22 ns). None of them passes through the compare, the way
choice or the way write. The table's 31 added LUT4 (a second compare of 50
bits, the select of index and link, and the read of the older bit) moved
the placement, and paths that were 0.03 to 0.47 ns inside the 8 ns period
before now miss it. The LUT RAM holds 63 bits by 16 rows per way, the same
32 blocks as before.

`make test-seq` gives 1,983 passed and 1 failed (K5), with every INFO and
FAIL line, start times included, the same as on 8199631. None of its tests
puts two instruments in one merge set (folds 1, 2 and 3, and 1, 3 and 5),
so the second way and the older bit change nothing there. A scratch copy
of the RTL (not kept) printed every verdict taken in the cycle after a way
write. Over `make test-seq` there were 7, none of them in the set just
written, because the testbench's verdicts rarely come at the three-cycle
spacing. That a take in that cycle reads the new way, link and older bit
therefore rests on the cycle order of the RTL (datasheet 4.4) and was not
seen in simulation.

Not run: the tests of the two-way rule, seed 4, hold, the top-level
latency scenarios, `make synth pack`, a placement of the whole design and
the sequence models.
