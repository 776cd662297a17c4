# event_latency_scenarios.md  Event word and latency scenarios on the RTL of d65a483

## Scenarios

Six scenarios were added to `tests/cases` for three faults seen at the
ports of `feed_top` on the RTL of `d65a483`. They are listed in the
following table.

| Scenario | Case |
|---|---|
| `event_reserve_full` | a `LINK_CONTROL` retraining of 3,000 frames, and 13 rounds of three packet gap events back to back during it |
| `event_stopped_limit` | lane 5 (16 slots) without host room while 20 packet gap events arrive in seven rounds within 36 us |
| `lat_fail_shared_sets` | a failed 44-entry copy that writes 22 instruments twice, over all eight undo chains, and a live packet of 44 other instruments in its 22 full write filter sets |
| `lat_fail_run_sets` | `lat_fail_run` with packets 3 to 6 in seven groups of 20 instruments over one set of 20 write filter sets |
| `lat_fail_random` | random packets from 1,200 bytes on three channels, five failed copies, pools stepping by 680 (240 instruments in 42 filter sets) |
| `lat_two_first_copies` | two first copies at once on channels 0 and 2 and one on channel 1, below the link's frame rate |

## Results

Each scenario was run with `tb/top/run_verilator.sh --jobs 4 NAME`, and
the latency scenarios with `--plusargs +latency_trace`, whose runs give the
figures below. `OMP_NUM_THREADS=4 make test-top BUILD=build` on the tree of
`175f84f` then gave `55 passed, 8 failed` in 6 min 18 s, with the same
compare results as the trace runs. Its latency figures were not kept. A
separate run of `lat_two_first_copies` without the trace gave the same two
misses, 769.6 and 753.6 ns. The eight failures are the six new
scenarios and `lat_filter_set` and `lat_filter_generation` (K24), and
`scripts/known_misses.py test-top` matched every one of them to a listed
miss (K24 and K50 to K53).

The event scenarios fail on the compare. The results are listed in the
following table.

| Scenario | Expected in every lane named | Seen |
|---|---|---|
| `event_reserve_full` | 32 gap events once each, 7 counted drops | channel 2's event for 3025 twice, the first in the place of its event for 3023, which is missing; 6 drops; one event word held at the end of the run (2,029 free) |
| `event_stopped_limit` | lane 5: 16 gap events once its reader resumes, 4 counted drops | 17 events (both 2015 and 3015 of the sixth round), 3 drops |

```
    capture line 562: unexpected or duplicate envelope: gap ch 2 packet 3025 count 1
    missing gap ch 2 packet 3023 count 1
    dropped count 6 in a lane without drops, with 0 optional envelopes missing and 7 events dropped
FAIL 390529.2 ns [ring] pool holds 0 data and 1 event words at the end of the run
    dropped counts sum to 3 but 0 envelopes are missing and 4 events dropped
```

The latency scenarios fail on latency alone, with no other compare failure
and no exempt envelope. Their figures are listed in the following table,
with the stage that holds the excess in `latency_trace.txt`.

| Scenario | Live envelopes | Over 700 ns | Worst (ns) | Stage of the excess, worst (ns) |
|---|---|---|---|---|
| `lat_fail_shared_sets` | 312 | 36 | 2,169.1 | verdict, 1,770.7 |
| `lat_fail_run_sets` | 960 | 3 | 769.6 | verdict, 277.3 |
| `lat_fail_random` | 3,303 | 15 | 1,223.4 | verdict, 725.3 |
| `lat_two_first_copies` | 135 | 2 | 769.6 | offer, 360.0 |

Every miss of the first three is in the packet right behind a failed copy.
Some trace lines follow (pin time, lane, channel, line, packet, index, PHY
time, then mac, arbiter, key, item, verdict, packer, write, desc, offer,
sent, pin and the total).

```
entry 556910.0 6 2 A 4 6 554740.9 79.1 21.3 -59.6 21.3 1760.0 32.0 10.7 44.7 46.7 0.0 153.3 2169.1 over
entry 1065650.0 2 0 A 4 2 1064880.4 83.6 21.3 -55.0 21.3 256.0 42.7 10.7 54.0 113.3 0.0 166.7 769.6 over
entry 1440290.0 3 1 A 28 4 1439066.6 84.0 21.3 -54.6 21.3 714.7 32.0 10.7 52.7 113.3 0.0 173.3 1223.4 over
entry 267890.0 6 0 A 1008 3 267120.4 83.6 21.3 -55.0 21.3 21.3 32.0 10.7 52.7 360.0 0.0 166.7 769.6 over
entry 268130.0 7 0 A 1008 4 267376.4 83.6 21.3 -55.0 21.3 32.0 32.0 10.7 72.7 313.3 0.0 166.7 753.6 over
```

In `lat_two_first_copies` the link frames before entry 3 of 1008 leave
60 ns apart with gaps of 73.3 or 93.3 ns every four or five frames, and
B's entry 3 of 3007, whose last byte came 174 ns later, is sent before it.

## Offered load of `lat_two_first_copies`

`scripts/offered_queue.py` serves the frames of a generated scenario from
one queue at 60 ns a frame, each data envelope at its entry's last byte and
each event once. For `lat_two_first_copies` its largest queue is 4 frames,
the one being sent included. It gives 5 for a form with line B of channel 0
8.64 us behind, channel 1 at 250.3 us and channel 2 at 250.1 us, and fails
with `--limit 4` there.

The committed timing was taken from a sweep of 200 forms (line B of channel
0 8.0 to 8.56 us behind, channels 1 and 2 starting 0.2 to 0.7 us after
channel 0). 163 of them keep the queue at 4 or less, and four of those miss
700 ns on this RTL (701.1 to 769.6 ns), so most timings of this case pass.
The sweep forms are not kept.

## Reference model

The model gained the `retrain` directive (script action 14) and follows the
event words (model document, section 5.5), with an event drop record per
lane in `expect.txt` that the compare adds to the dropped counts. The
results are listed in the following table.

| Check | Result |
|---|---|
| `expect.txt`, `script.txt`, `line0.txt` and `bench.txt` of every earlier scenario, `long_run` included | identical to those of the model of `d65a483` |
| `make test-model` | 999 passed, 0 failed |
| `run_verilator.sh --card-model event_reserve_full event_stopped_limit` | 2 passed, 0 failed |

The unit tests show the compare failing on an event word given to two
events, a dropped event delivered, an event drop not counted and a
seventeenth event in the stopped lane. `lat_fail_random` was rejected by the
model in three earlier placements of its failures, as depending on a guard.

## Not checked

The scenarios ran in Verilator on the RTL only, one seed each, and not in
Icarus, on the netlist or under coverage. The compare checks the number of
events that a lane counts as dropped, but not which event of an optional
group it received, so a card that delivered all three events of the
eleventh round of `event_reserve_full` and still counted seven drops would
pass.
