# single_lane_rate.md  Frame rate of one lane, pool unit tests and lat_single_lane

## Tests

The known issue K52 (design review J1) is a lane that receives a data
descriptor in every frame time and still sends fewer frames than the link
carries. Two tests were written for it from ring manager datasheet 5 and
specification 10.1, and run on the RTL of `15fd864`.

| Test | Case |
|---|---|
| `one lane sends a frame every nine clocks` (pool unit testbench, four runs) | 2,100 envelopes to lane 0 from one port, one every 9 or every 8 link clocks, always-ready link or `link_tx`-like consumer, reader position every 768 clocks |
| `lat_single_lane` (top level) | every instrument on lane 0, two stretches of 30.2 us in which channel 0 decodes two first copies at once beside channels 1 and 2 at wire rate, 14.49 M envelopes/s of 32-byte entries |

## Results on `15fd864`

`make test-pool` (Verilator with `-j 4` in place of `-j 0`) gives
`29,275 passed, 31 failed`. Every one of the four new runs fails, and the
other five failures are K58 and K59. The lane sends one frame every 11
clocks (13.6 M frames/s), and because the ring manager then takes its
descriptors at the same rate, the envelopes wait on the write side.

```
INFO [one lane sends a frame every nine clocks, an envelope every 9 clocks, always ready] descriptors taken every 10.996 clocks on average
FAIL [one lane sends a frame every nine clocks, an envelope every 9 clocks, always ready] frame 6 offered 11 clocks after the offer and 11 after the take of frame 5, 9 expected
INFO [one lane sends a frame every nine clocks, an envelope every 9 clocks, always ready] 2094 frames with the next envelope offered in time, 2094 late, 0 one clock late beside a reader position, worst 2 clocks over, 11.00 clocks from offer to offer
FAIL [one lane sends a frame every nine clocks, an envelope every 9 clocks, always ready] lane 0 held up to 384 envelopes at one every 9 clocks, 5 allowed
```

| Run | Clocks from offer to offer | Envelopes held at the end of the offer |
|---|---|---|
| every 9 clocks, always ready | 11.00 | 383 |
| every 9 clocks, `link_tx`-like consumer | 11.00 | 383 |
| every 8 clocks, always ready | 11.00 | 574 |
| every 8 clocks, `link_tx`-like consumer | 11.00 | 574 |

The datasheet derives 13 or 14 clocks for this case. The measured 11
clocks are closer to the link's 9, but still below the 14.49 M envelopes/s
of the scenario.

`tb/top/run_verilator.sh --jobs 4 lat_single_lane` gives `0 passed, 1
failed`. 950 of the 1,804 live envelopes miss 700 ns, the first at
297.6 us in the first stretch. The compare finds no failure other than
latency.

```
latency: 1804 live data envelopes checked, 0 exempt (0 backlogged lane, 0 link), 0 cut short
latency: best 403.4 ns, mean 1053.1 ns, worst 3437.6 ns (limit 700 ns)
checks: latency         854 passed     950 failed
```

`scripts/offered_queue.py` on the generated case counts 14.55 M frames/s
offered in 294.8 to 325.0 us and 14.54 M frames/s in 367.7 to 397.8 us,
and a largest queue of 2 frames when they are served every 60 ns. With
`--frame 70`, a link slower than the offered rate, the queue of the first
stretch reaches 15 frames and `--limit 4` fails.

## Not checked

Both tests ran in Verilator only, one seed each. Only the steering entries
of the 132 instruments used were written to lane 0, not all 16,384 indexes
of each channel. The bound of five envelopes and the 24-clock rule for a
timed frame are derived from the datasheet's clock counts and were not
seen to pass on any RTL of this tree. Neither test is listed in
`tests/known_misses.tsv`, so `make test` fails on them.
