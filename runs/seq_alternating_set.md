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
