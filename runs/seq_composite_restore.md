# seq_composite_restore.md  Walk's composite restore, unit and top level

## Tests

Four tests at the end of the checker unit testbench run failed copies whose
writes get no merge, so a walk meets many entries of its own instrument in
one slot. Each failed copy writes X, Y and Z in turn, 15 times each, on
context 0. The rotation tests place three live packets of the same
rotation on context 1 behind it at wire rate, the first key 1 to 400 clocks
after the failed end. X, Y and Z are 0x00101, 0x00202 and 0x00303 (set
0x00, folds 1, 2 and 0), then 0x00101, 0x00203 and 0x00305 (sets 0x00,
0x01 and 0x06). The split test has a passing copy on context 1 write X
between the failed copy's first two writes of X, so the failed copy's X
entries form two runs, 105 to 102 and 101 to 100. The background test sends
one live key of X at 41 points from 20 to 420 clocks after the failed end,
while the background replay of the slot is sending X's entries.

Every test counts the restores of an instrument that reach the request
port between a live key and its lookup, and applies all restores of the
slot in request order to the failed copy's last value. The result and every
live verdict must be what one-by-one restores, newest first, give. The
first live key of a rotation walks alone and is held to 87 clocks (one set)
or 57 (three sets), plus 18 when it arrives before the failed end has left.
These come from the costs of specification 10.5: 25 clocks for an
instrument written once, two for each further entry of its fold, one for
each entry of another fold and four (40 ns) for the second restore. The
keys queued behind it also wait for the walks ahead of them, for which the
documents give no bound, so their figures are printed only.

`lat_fail_rotation` sends the same one-set stream through `feed_top`, 45
entries in one message, line A failing packet 2 and packets 3 to 5 behind
it. Line B runs 2.5 us behind. With 0.6 us the reference model rejects the
scenario (`result depends on timing within a guard ... reissue late:
missing lane 3 kind 1 flags 8 channel 0 packet 3 ... instrument 257 seq
31`), because the reissue window of packet 2 opens at the end of B's copy,
before packet 3's first X entry on either line.

## Results

The testbench and scenario were run on the checker of `e1e0198` (commits
`e413779` and `56880e1`) and, from scratch copies outside the repository,
on the checker of `79e891b`. The results are listed in the following table.

| Test | `e1e0198` | `79e891b` |
|---|---|---|
| rotation, one set | pass; first key 82 to 88 clocks, queued keys up to 175; at most 2 restores waited for; 2 to 3 restores of each instrument in all for first keys up to 20 clocks after the end, 15 at 400 | 7 of 8 rounds fail; up to 15 restores waited for; first key 81 to 88, queued keys up to 168 |
| rotation, three sets | pass; first key 53 to 62 clocks, queued keys up to 92; at most 2 restores waited for | 14 failures; first key 51 to 81 clocks, over the bound in 7 of 8 rounds; queued keys up to 142; up to 15 restores waited for |
| split by the other context's write | pass; 3 restores of X after its key, none across Q's write; X reads 102 | 5 rounds fail, 4 restores of X after its key; X reads 102 |
| background has sent some of X | pass; at most 2 restores waited for at all 41 points | 37 of 41 points fail, 2 to 15 restores waited for |
| `make test-seq` | 1,982 passed, 1 failed (K5) | 1,919 passed, 64 failed |
| `lat_fail_rotation` | latency 215 passed, 10 failed, worst 2,069.6 ns; compare failures other than latency 0 | latency 216 passed, 9 failed, worst 2,009.6 ns; compare failures other than latency 0 |

The value checks pass on `79e891b` as well, because one restore per entry
is exact. Two faults planted in scratch copies of the current checker show
that they can fail. A composite that joins every entry
(`comp_joins = comp_valid`) fails the split test in 15 checks (`restores of
x take 105 to 100/1, 102 needed`). A composite whose value before never
moves fails 247 checks in all four tests (`packet N+1 entry 0 verdict 1 on
100 (code 1, read 113)`).

## Top-level cause

The latency trace of `lat_fail_rotation` on `56880e1` gives the following
lines for the first entries of packet 3, whose verdict stage takes 736,
1,205 and 1,664 ns.

```
entry 274550.0 3 0 A 3 0 273408.4 78.3 21.3 -60.4 21.3 736.0 32.0 10.7 42.0 46.7 0.0 153.3 1141.6 over
entry 275270.0 5 0 A 3 1 273664.4 78.3 21.3 -60.4 21.3 1205.3 32.0 10.7 43.3 46.7 0.0 146.7 1605.6 over
entry 275990.0 7 0 A 3 2 273920.4 78.3 21.3 -60.4 21.3 1664.0 32.0 10.7 42.0 46.7 0.0 153.3 2069.6 over
entry 276050.0 3 0 A 3 3 274176.4 78.3 21.3 -60.4 21.3 1440.0 32.0 10.7 43.3 73.3 0.0 153.3 1873.6 over
```

Each of the first X, Y and Z lookups walks the whole 45-entry chain of set
0x00, and the Y and Z lookups wait in the lookup queue for the walks ahead
of them. Entries 3 to 9 are late only because they follow Z in the lookup
queue and in check order. The composite restore reduces each walk's restores of its
instrument from up to 15 to two, but the walks, not the restores, set the
time, and the one-set stream is 7 clocks slower in the unit test and 60 ns
slower at the top level than on `79e891b`. Three sets, whose walks meet only
their own instrument's entries, gain about 50 clocks. The miss is listed as
README K67.

## Not run

The whole CI, the other unit testbenches and the other top-level
scenarios were not run on these commits. Icarus was not run (README K27).
The one-set stream was run with folds that differ, not with one fold.
