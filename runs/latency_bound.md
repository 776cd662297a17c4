# latency_bound.md  Latency bound of the busy period on the RTL of 15fd864

## Cause

The latency budget of specification 10.2 added every stage at its worst in
series: the ring manager's normal path of 14 clocks, a frame in progress of
a whole frame time and 60 ns for each frame ahead. Under load the 7 extra
clocks of the normal path overlap the frame ahead, so the sum was loose
there, while the upstream stages had allocations below their own
datasheets. The section now bounds the time from the descriptor's take to
the pins by the busy period of the link: 34 + d clocks with no frame ahead
and 34 + d + 9N clocks with N frames ahead (3 fewer when the first frame
ahead comes from the ring manager), d being the 0 to 7 clocks of a normal
path with no frame ahead, plus 60 ns for each lost link frame.

The upstream allocations and the figures of the stage datasheets differ as
listed in the following table.

| Stage | Allocation (ns) | Datasheet worst (ns) | Source |
|---|---|---|---|
| RGMII input, MAC, beat assembly | 72 | 92.0 with the FIFO crossing | `mac_line` 7: 59 to 68 ns measured, plus 24 ns of assembly |
| line FIFO crossing, arbiter | 64 | 21.3 | `ab_arbiter` 13, 2 cycles |
| decoder | 64 | 64.0 | `decoder` 4, 6 cycles |
| verdict after the last beat | 16 | 21.3 | `seq_check` 6, 2 cycles |
| packer, ECC, buffer write, descriptor crossing | 59 | 99.4 | `packer` 5 (32.0) and the traced write and descriptor stages (67.4) |
| sum to the descriptor's take | 275 | 298.0 | |

The pool bench gives 41.3 to 48.0 ns from the write side's acceptance to
the descriptor (`ring_manager` 5, 88.0 to 94.7 ns to the offer less 7
clocks), while the top-level trace gives 52.7 to 67.4 ns for the same span
with no descriptor ahead. The cause of the difference was not traced, and
the bound uses the larger figure.

## Measured

`tb/top/run_verilator.sh --jobs 2 --plusargs +latency_trace` (and `--jobs
3`, `--jobs 1`) was run on `reset_link`, `lat_two_first_copies`,
`lat_gap_events`, `lat_fail_run`, `gap_single` and `lat_stacked`. A
scratch script (not kept) rebuilt the header time of every frame from the
take times in `latency_trace.txt` and the pin times of the envelopes, with
no mismatch against any envelope's pin time, counted for each live envelope
the frames whose header left after its descriptor's take and before it, and
took the worst time from the take to the pins for each count. The window
of the link reset of `reset_link` (279 to 300 us) was left out. The results
are listed in the following table, in clocks of `link_clk`, with the bound
of specification 10.2 (41 clocks with no frame ahead, 42 + 9N otherwise).

| N | gap_single | lat_gap_events | lat_fail_run | lat_two_first_copies | reset_link | lat_stacked | Bound, 41 or 42 + 9N |
|---|---|---|---|---|---|---|---|
| 0 | 36 | 36 | 36 | 36 | 36 | 36 | 41 |
| 1 | 43 | 43 | 43 | 40 | 44 | 44 | 51 |
| 2 | | 49 | 48 | 46 | 48 | 47 | 60 |
| 3 | | 49 | 52 | 46 | 46 | 56 | 69 |
| 4 | | 52 | | 51 | 55 | 61 | 78 |
| 5 | | | | 61 | 65 | 66 | 87 |
| 6 | | | | | 78 | 79 | 96 |
| 7 | | | | | 89 | 85 | 105 |
| 8 | | | | | | 94 | 114 |

The worst upstream time, from the last byte to the descriptor's take, was
279.3 ns in `lat_two_first_copies` and 281.0 ns in `lat_gap_events`,
under the bound's 298.0 ns, and the shortest 162.2 ns (`reset_link`). The
stage maxima were 87.1 ns for the MAC stage and 21.3 ns for the arbiter in
every run. Consecutive register responses were never closer than 473.3 ns.

```
latency: best 330.2 ns, mean 438.2 ns, worst 681.6 ns (limit 700 ns)      (reset_link)
latency: best 403.4 ns, mean 472.5 ns, worst 649.6 ns (limit 700 ns)      (lat_two_first_copies)
latency: best 395.4 ns, mean 454.3 ns, worst 661.1 ns (limit 700 ns)      (lat_gap_events)
latency: best 397.6 ns, mean 466.8 ns, worst 632.0 ns (limit 700 ns)      (lat_fail_run)
latency: best 336.5 ns, mean 424.0 ns, worst 542.2 ns (limit 700 ns)      (gap_single)
```

## lat_stacked

`lat_stacked` lines up the three channels' 32-byte entries at the PHY
pins in twelve rounds, with a reissue, two packet gap events for all
sixteen lanes and four register reads in each round. The scenario language
gained the `probe at T` directive for the reads. The reference model
rejected the first forms as depending on timing within its guards: failures
inside a round with line B 0.5 or 1.0 us behind, because a shift of line B
by 500 ns swaps the first and standby copies or the demotion, and a 900-byte
failing packet. The committed form has line B 1.536 us behind. An earlier
form, whose gap events came when the reissue had ended, passed with 692.0
ns.

The committed form fails on latency alone, every lane otherwise matching
the model:

```
FAIL lat_stacked: sim exit 0, TB RESULT FAIL, compare 10 passed, 6 failed, failed checks: latency; compare failures other than latency: 0
    FAIL 307249.2 ns [latency] lane 10: 929.6 ns from the last byte of channel 0 packet 6 entry 2
latency: best 397.6 ns, mean 538.5 ns, worst 929.6 ns (limit 700 ns)
entry 307250.0 10 0 A 6 2 306320.4 83.6 21.3 -55.0 21.3 64.0 32.0 10.7 70.0 413.3 13.3 200.0 929.6 over
```

The steering tables give entry k of every channel the same lane, so the
three channels' entry 2 all went to lane 10. The worst envelope's
descriptor was taken at 306,623 ns, and the frames in the following table
left ahead of it.

| Take (ns) | Frame |
|---|---|
| 306,663.3 | packet gap event of channel 1 |
| 306,723.3 | packet gap event of channel 2 |
| 306,783.3 | lane 10, channel 1 entry 2 |
| 306,836.7 | lane 13, reissue of channel 0 packet 4 entry 5 |
| 306,876.7 | register response |
| 306,930.0 | lane 10, channel 2 entry 2, offered 40 ns before its take |
| 306,990.0 | lane 11, channel 1 entry 3, 256 ns younger |
| 307,050.0 | the envelope |

Eight frames were ahead. The frame of lane 9 for channel 0, taken at
306,563.3 ns, left its header at 306,630.0 ns (its last bit at 306,710.0 ns
less 80 ns), one clock after the take, and an idle frame followed it before
the first gap event. One frame was younger than the envelope, because its
lane had no head while the successor of channel 2's frame was on its way.
Its upstream time was 302.9 ns, 70.0 ns of it in the descriptor stage
behind the other two channels' descriptors, and 413.3 ns went from the take
to the offer. From the take at 306,623.3 ns to the last bit at 307,250.0 ns
is 626.7 ns, or 94 clocks, with N = 8. The first gap event's header left at
306,750.0 ns, 19 clocks after the take, and the seven frames from it give
19 + 63 + 12 = 94 clocks, the data chain's figure at d = 0.

## Event and drain terms

The bound assumed that a first frame ahead from the ring manager is offered
within 7 + d clocks of its descriptor. An event on the slow path is offered
18 clocks after its descriptor, so an event whose descriptor was taken k
clocks before the take has its header out by 33 - k, and the chain is
45 - k + 9N clocks. Worked by hand from the ring manager datasheet 5: one
event taken 3 clocks before the take (51 clocks, 638.0 ns), the same event
with a register response taken between its take and the next offer
(60 clocks, 698.0 ns), and two packet gap events on the slow path at -6 and
-3 with a response (66 clocks, 738.0 ns, over 700 ns). A backlog that drains
at link rate leaves up to three frames ahead of a lone live envelope, which
the chain of the frame in progress bounds at 48 clocks (618.0 ns), and the
worst phase gives 45 (598.0 ns). The specification now carries both terms.

The measured table missed the worst traced envelope of `lat_stacked`. It
was recounted by hand from the frame lines of `latency_trace.txt` of the
traced run above and has eight frames ahead, 94 clocks, now in row 8. A
scratch script (not kept) that rebuilt the headers on the 9-clock grid of
the envelopes' pin times agreed for N = 6, 7 and 8 (79, 85 and 94 clocks)
and did not reproduce the rows below N = 6, so those were left as recorded.

The bound of the changed rows of specification 10.4 before and after is
listed in the following table.

| Case | Before (ns) | After (ns) |
|---|---|---|
| one event ahead on the slow path | 564.7 to 611.3 (as one frame) | 638.0 |
| event and a response | 624.7 to 671.3 (as two frames) | 698.0 |
| two slow-path events and a response | 684.7 to 731.3 (as three frames) | 738.0, exceeded |
| lone live envelope behind a drain | 524.7 to 571.3 (no frame ahead) | 618.0 |
| three older frames, a response and one event in its lane (N = 5) | 824.7 to 871.3 | 878.0 |
| as above and two packet gap events (N = 6) | 884.7 to 931.3 | 918.0 to 931.3 |
| `lat_stacked` case (N = 7) | 944.7 to 991.3 | 978.0 to 991.3 |

None of the new cases was simulated. All traces of this record were made on
the ring manager of 15fd864, before the single-lane rate change, and were not
repeated on the present one.

## Link response rule

The link unit testbench gained three tests of the response rule of the link
datasheet (a frame and a response offered together, frames offered back to
back for `RESPONSE_WAIT` = 384 cycles, no frame offered). On the
`link_tx` that always took a response first, `make test-link` gave `162
passed, 3 failed`, and with the response order of the link datasheet 4.1
`165 passed, 0 failed`, the response taken 388 cycles after its offer
behind 44 frames:

```
FAIL [response rule, frame and response together] frame taken before the response offered with it (types 3, 1)
FAIL [response rule, frames back to back] response taken 0 cycles after its offer, 0 frames ahead of it (wait 384)
FAIL [response rule, frames back to back] frames taken back to back meanwhile (0)
```

## CI runs

`tb/top/run_verilator.sh --jobs 4 ci` on the tree before the response order
of `link_tx` was merged gave `67 passed, 1 failed`, the failure being
`lat_stacked` (K61), with `reset_link` the worst of the others at 681.6 ns.
With the response order merged, the same command in a separate build folder
gave `66 passed, 2 failed`, `lat_stacked` (K61) and `reset_link` (K60, its
script sync), and `scripts/known_misses.py test-top` matched both. A traced
run of `lat_stacked` on that tree gave the same frames ahead of the worst
envelope and the same 929.6 ns: the register response was taken at
306,876.7 ns, 13.3 ns before the next offer, so the new order does not keep
it out of the envelope's latency.

| Run | Result | Worst live envelope of the passing scenarios |
|---|---|---|
| `ci`, before the response order | 67 passed, 1 failed | 681.6 ns, `reset_link` |
| `ci`, with the response order | 66 passed, 2 failed | 661.1 ns, `lat_gap_events` and `lat_backlog_drain` |
| `make test-link`, with the response order | 165 passed, 0 failed | |
| `make test-link`, `link_tx` before the response order | 162 passed, 3 failed | |

## Not run

The new tests were not run in Icarus, on the netlist or under coverage, and
each scenario on one seed. The key-to-verdict figures of the checker were
not measured with a table command or three lookups in one controller frame,
which can each add 40 ns. No scenario holds an event at the head of a lane
while other lanes keep live heads for 18 data frames, the largest row of
specification 10.4. Only `make test-link` of the back-end unit testbenches
was run.

## Trial of event age order and a response gate

A trial version of the ring manager gave every event index a 6-bit age and
sent an event before younger data heads, and gave `link_tx` a registered
signal from the ring manager (a frame in preparation) that held a register
response until no frame was offered or prepared, or until its wait ran out.
It was run on the tree of `4aaf15f` and was not merged. The figures are
listed in the following table.

| Figure | Tree | Trial |
|---|---|---|
| `lat_stacked` worst live envelope | 785.6 ns | 757.1 ns, still over 700 ns |
| `reset_sys` | passes | fails its script check: the register actions before the sync at 317,092 ns finish at 321,409 ns |
| Ring manager out of context, seeds 1 and 2 | 135.87 and 139.59 MHz | 131.96 and 134.46 MHz, 513 LUT4 more |
| `make test-units-back` | 40,874 passed, 1 failed (K5) | the same |

The gate holds a response whenever a frame is being prepared, so under
traffic most register requests take up to the full wait of 2.56 us, and
the scenario's register script no longer fits its timing. A response can
still be taken in the clocks before a lane's heads become eligible, which
leaves one frame ahead in `lat_stacked`, and a lane's successor still loses
its turn (K63). The pool test of the event age turn (K62) passed on the
trial and the successor test did not.
