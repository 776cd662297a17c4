# seq_alternating_set.md  Alternating stream of one filter set

## Test

The unit test `two instruments alternating in one filter set (wire rate)`
runs the stream of `seq_check` datasheet 6. Channel 0 owns X = 0x00101 and
Y = 0x00202 in set 0x00. A failed copy of 22 entries writes them in turn,
and six first copies of the same instruments follow on the other line, one
key every 24 clocks with the entry 18 clocks behind it. The first of them
carries the failed copy's own sequence numbers, so each of its lookups must
read the value from before the failure. The first key comes 1 to 1,000
clocks after the failed end, in 21 rounds. The datasheet bounds this stream
at wire rate only, so no faster key rate is checked.

Each round checks that statistics 9 and 8 do not pulse, that every key of
the later packets gets its verdict within 105 clocks on the expected value,
that the 22 restores leave newest first for each instrument with their
logged values, that the last of them goes before the first Y lookup of the
next packet, and that `reissue_go` rises again within 18 + 22 x (36 + 3 +
10) = 1,096 clocks of the failed end. At most six keys may be open at once.

## Results

The same testbench was run on three versions of the checker, the two older
ones from scratch copies outside the repository. The results are listed in
the following table.

| Checker | Keys dropped (rounds) | Worst key to verdict | Keys open | Set of others | `make test-seq` |
|---|---|---|---|---|---|
| before the one-cycle skim (1ab2079) | 18 of 21 | 391 | 31 | 36 | 519 passed, 894 failed |
| one-cycle skim, no unsent counts (654dd93) | 18 of 21 | 308 | 19 | 29 | 535 passed, 548 failed |
| unsent counts, background turn (integ) | none | 82 | 4 | 29 | 591 passed, 1 failed |

On 654dd93 every round whose first key comes within 100 clocks of the
failed end drops keys, from 12 at offset 1 down to 5 at offset 100
(`offset 1: no key dropped, statistic 9 pulsed 12 times`), and the replay
still ends within its bound. The checker before the skim drops 24 down to
11 in the same rounds and also misses the replay bound in 15 of them. On the current checker
the replay ends 81 to 276 clocks after the failed end, and 222 clocks when
no lookup walks. The set-of-others test now holds the datasheet's 29 clocks,
which the checker before the skim misses at 36.

The checks that the older checkers pass were each seen to fail on a planted
fault in a scratch copy of the current checker, as listed in the following
table.

| Planted fault | Check that failed |
|---|---|
| sent marks ignored (`entry_skip` without `entry_marked`) | restore order and values |
| a head lookup sent without its walks (`send_ok` without `need`) | last restore before the first Y lookup, verdict values |
| background never finishes a slot (`pick_finish` held low) | replay end, restore count |

`make test-units-back` gives 29,361 passed and 1 failed (K5).

## Found and not covered

At full decoder speed (a key every 8 clocks, entry 6 clocks behind), the
current checker drops 3 to 7 keys in every round up to offset 200, and its
worst key to verdict is 111 clocks. The datasheet gives no bound for that case, so it is not a test.
In the same run, the log slots leak. The test `undo only after every verdict
of the copy (S2)` already leaves slot 0 of channel 0 busy after every
verdict is back, and each full-speed round leaves one more busy. After four,
a failed copy finds no slot, its writes are not undone (statistic 8), and
the next packet's entries are dropped as duplicates. At wire rate the three
free slots are enough and no write goes unlogged. Not run: the four-state
unit run, the top-level testbench and any synthesis.

## Log slot leak

The slot left busy by the S2 test was traced with a probe of `slot_busy`
in a scratch copy of the unit testbench. The test places a start on
context 0 and then a whole packet, whose own start comes second. The
second start took slot 1 and overwrote `open_slot`, so slot 0 lost its
packet and no end could free it. The full-speed stream does the same on
context 1. Its start of packet N+p is placed 3 clocks ahead of the first
key, which at a key every 8 clocks is ahead of the end of N+p-1, so each
of those ends also cleared `open_ok` of the next packet and left its
writes unlogged (statistic 8). The checker of main (d65a483) leaks slot 0
after the S2 test in the same way, so the fault came with the first log
slots and not with the unsent counts.

The specification's item stream never sends a start before the end of
the context's last packet, so both are out-of-order streams of the
testbench. The checker now releases the slot of a context's last packet
when a start comes before its end. The S2 test checks the restores and
the table but not that the slot is freed, so the probe is the only check
of the release.

The probe gave the results in the following table, slots busy on
channel 0 after each test or round.

| Run | integ | this RTL |
|---|---|---|
| after the S2 test | 0001 | 0000 |
| full speed, starts ahead of the previous end, after offset 1 / 2 / 400 | 0101 / 1101 / 1111 | 0000 / 0000 / 0000 |
| full speed, every start after the previous end, every round | 0001 (from S2) | 0000 |

With starts ahead of the previous end, statistic 8 still pulses 110 times
a round on this RTL, because the early start's packet loses its log to the
previous end. That stream is outside the specification and is not a test.

## Full decoder speed

The scratch copy was run with a key every 8 clocks, the entry 6 clocks
behind, and every start of N+2 to N+6 moved behind the previous end. The
figures are the same on integ and on this RTL, as listed in the following
table.

| Offset of the first key (clocks) | Keys dropped (statistic 9) |
|---|---|
| 1 | 7 |
| 2 to 6 | 6 |
| 8 to 16 | 5 |
| 18 to 100 | 4 |
| 200 | 3 |
| 400, 1,000 | 0 |

```
INFO [two instruments alternating in one filter set (wire rate)] worst key to verdict 111 clocks, 14 keys open at most
```

The open-key count of that line includes the dropped keys, which never get
a verdict. The first X and Y lookups wait about 100 clocks for the barrier,
both walks and the 22 restores, and eight open keys span 64 clocks at this
rate, so the keys behind them find no buffer. The datasheet now states
this case without a bound. The figure of 85 clocks with no key dropped,
found for this stream at full speed when the unsent counts were built,
came from another copy of the testbench and is not reproduced by this one.

On this RTL `make test-seq` gives 591 passed and 1 failed (K5), `make
test-units-back` 32,000 passed and 8 failed (K5, K58 and K59, all listed),
and `tb/top/run_verilator.sh --jobs 4 ci` 65 passed and 0 failed. The
latency figures of the top-level scenarios were not compared with those of
the previous RTL. The full-speed and probe copies are not kept, and no
test checks that a slot is freed.

## Four held entries for merging

### Cause

The stream of `seq_check` datasheet 6 still left 22 log entries in one
set after the failed copy, 11 per instrument. A write was merged only
into the very last entry logged, and X and Y alternate, so no write was
ever merged. Every lookup of X or Y that walked the slot read 22 entries,
each instrument needed 11 restores at one a controller frame, and the
background needed 22 restores at its ten-cycle spacing before the slot
left the walks. The unit figure was 69 to 82 clocks from key to verdict,
and specification 10.5 gave 1,452.7 to 1,499.3 ns for the envelopes of
N+1 with no frame ahead, from the bound of 105 clocks.

### Fix

The checker now holds the last four entries logged (slot, index,
instrument, value after and link) in registers. A write merges into a
held entry of its slot and instrument when its value before equals that
entry's value after, and only the entry's value after changes, in the
upper block RAM of rows 2i and 2i+1. A write that is not merged takes the
place of the oldest held entry and drops any other held entry of its slot
and instrument, so a match is always the newest entry of its instrument
in the slot. The compares stay where the single one was, registered as
the verdict is taken. The stream now leaves two entries, one per
instrument, and the background replays both within about 20 clocks of
the barrier lifting.

The unit test of the stream checked 22 one-step restores and a bound of
105 clocks. It now checks one restore per instrument from 111 to 100, 30
clocks from key to verdict and a replay end within 18 + 2 x 19 clocks,
the bounds that the datasheet now gives. On the previous RTL the changed
test fails (530 passed, 524 failed, for example `offset 1: every key of
N+1 and later to verdict within 30 clocks, worst 81` and `22 restores for
2 entries`).

### Results

The figures before (636b831) and after (37dfc91) are listed in the
following table.

| Figure | Before | After |
|---|---|---|
| key to verdict over the 21 offsets (clocks) | 69 to 82 | 18 to 29 |
| replay end after the failed end (clocks) | 81 to 276 | 15 to 24 |
| keys open at most | 4 | 2 |
| restores sent per round | 22 | 2 |
| full decoder speed, keys dropped per round | 3 to 7 | 0 |
| full decoder speed, worst key to verdict (clocks) | 111 | 42 |
| `make test-seq` | 591 passed, 1 failed | 591 passed, 1 failed |
| out of context, Fmax seed 1 / 2 (MHz) | 131.54 / 132.40 | 134.92 / 128.58 |
| out of context, LUT4 / TRELLIS_FF | 1,211 / 1,028 | 1,431 / 1,245 |
| out of context, LUT sites placed | 1,805 | 2,025 |

```
INFO [two instruments alternating in one filter set (wire rate)] worst key to verdict 82 clocks, 4 keys open at most
INFO [two instruments alternating in one filter set (wire rate)] worst key to verdict 29 clocks, 2 keys open at most
```

The failing row of `make test-seq` is K5 in both runs. The full-speed
rows come from a scratch copy of the testbench with a key every 8 clocks,
the entry 6 clocks behind and every start after the previous end, as in
section Full decoder speed. On 636b831 it gave the drops of that
section for offsets 1 to 10 (7 down to 5) and a worst of 111 clocks, and
the later offsets' drop counts were cut off by the testbench's limit of
300 printed failures. On this RTL it passes every check of the test
except the wire-rate bound of 30 clocks, which rounds whose first key
comes within 12 clocks of the failed end exceed (33 to 42 clocks). The
out-of-context run used the commands of `runs/seq_check_ooc.md`. Neither
worst path passes the new compares (seed 1 ends at the lookup queue's
write data after the late compare, seed 2 at the log read address from
`entry_link_valid`, 7.78 ns).

The 35 top-level scenarios that fail a first copy or name a late FCS
(every `tests/cases` file with an `fcs` fault, and `s1_check_order`) gave
34 passed and 1 failed on both RTLs, the failure being `lat_stacked` at
785.6 ns (K61). Every scenario's latency line is the same before and
after, worst 647.4 ns in `lat_fail_random`, so none of them reaches a
merge past another entry in a way that changes a verdict's timing.
`tb/top/run_verilator.sh --jobs 4 ci` on 37dfc91 gave 68 passed and 1
failed, the same `lat_stacked` (K61), and the worst of the other
scenarios was 681.1 ns in `lat_backlog_drain`. `make lint` is clean.

The four-state unit run `make test-seq-icarus` had stopped at
elaboration since the alternating test came in, because two expected
table words in that test were concatenations of an unsized sum. With
those operands cast to 32 bits it gives 565 passed and 34 failed on this
RTL and on 636b831 alike (README K27).

### Not run

The stream of the datasheet was not run at the ports of `feed_top`, and
no scenario of it is in `tests/cases`. A scratch scenario of it with line
B 400 ns or 1 us behind was rejected by the reference model as timing
dependent, and was not pursued. `make synth pack` and a placement of the
whole design were not run. The Murphi sequence model reaches no merge
past an entry of another instrument of the same copy (`runs/model.md`
section 5).

## Held entries per context

The four held entries were shared by both first-copy contexts, so a first
copy of the other line that logs a write after each write of the failed
copy pushed the copy's entries out (design review Q4). With A's copy of
N - 1 lost, B's N - 1 ran beside A's failed N and wrote 22 other
instruments, N kept six entries of X and six of Y, sent 12 restores, and
the keys of N + 1 took 40 to 45 cycles to verdict against the bound of 30.
Each context now has a bank of held entries of its own, chosen by the
context whose start took the slot. Banks of four (eight entries) made the
whole design unroutable on four seeds (`runs/pnr_full.md`, R97 to R100), so
the banks hold two, four entries in all as before.

The results of the two live tests of the unit testbench are listed in the
following table (`make test-seq`, worst key to verdict over all offsets,
restores of X and Y).

| Test | deaba24 (four shared) | 65de3e3 (four per context) | f44eaa9 (two per context) |
|---|---|---|---|
| live keys after a failed alternating copy | 29, 1 and 1 | 29, 1 and 1 | 29, 1 and 1 |
| live keys beside a first copy of the other line | 40 to 45 at 8 of 11 offsets, 6 and 6 | 17 to 26, 1 and 1 | 17 to 26, 1 and 1 |

`lat_fail_alternating` (the stream at the ports of `feed_top`, channels 0
and 1) gives a worst envelope of 499.4 ns on `17fd33b`, against 1,031.4 ns
on `636b831`. A copy that rotates through three instruments of one set
gets no merge with two held entries, and no scenario or unit test has that
stream (README K24). `make test-seq` gives 1,230 passed and 1 failed (K5).
