# standby_reserve_tests.md  Standby slot reserve tests on the RTL of d65a483

## Rule and tests

A demoted line's copy now takes a standby slot only while at least two
slots are free, so the last slot stays free for the other line's copy of a
packet whose first copy is in flight. A demoted line's copy that finds fewer
than two free slots goes first. A copy under rule 2 and a repeat still take
any free slot. The reference model follows this rule (model document 5.1,
decision 9), and one check now decides every slot question and rejects a
scenario when the answer depends on when a queued reissue frees its slot.

The unit test `demoted_repair` holds context 2 back, so the held copies of
1402 to 1404 keep three slots as queued reissues. A's 1405 and 1406 go
first, A's 1406 fails, and B's copy 405 ns behind must be reissued. Its
second pass `demoted_first_kept` sends no copy of 1406 on B, and A's copy
must pass. The scenario `a4_demoted_repair` does the same at top level with
44-entry packets, while channels 1 and 2 queue 44-entry reissues just before
channel 0's. `demoted_slots_full` and `a2_demoted_full` now expect three held
copies and one more first copy.

## Shaping

The top-level input of the fault, with the held copies released one packet
later and waiting for the token and B 400 ns behind, was rejected by the
model, before the rule and after it:

```
channel 0: a demoted line's copy at 784.784 us finds 2 standby slots free or not, depending on when a reissue ends
channel 0: a demoted line's copy at 796.960 us finds a standby slot free or not, depending on when a reissue ends
```

The model counts a queued reissue's slot as possibly free from the moment
it is queued, so a decision that needs such a slot to be held is never
predictable. In `a4_demoted_repair` the held copies therefore wait behind a
packet lost on both lines, which is reported as one packet gap event, and B
lags by 2 us because 400 ns is inside the 500 ns line guard. Under the new
rule the model also rejected `lat_fail_run` and `lat_fail_together` at A's
back-to-back copy of packet 8, which finds two slots free only if the
reissues of 3 and 4 have ended. A's copy of 8 is now sent 3.2 us after
packet 7, and the expected lanes are as before except the times of packet 8.

## Results

The runs are listed in the following table. The branch columns use the RTL
of `d65a483`. The trial column uses a scratch copy of `ab_arbiter.v` outside
the repository, in which `header_keep` takes a slot only with two slot bits
free.

| Run | Before (`d65a483`) | Branch | Trial RTL |
|---|---|---|---|
| `make test-model` | 837 passed, 0 failed | 940 passed, 0 failed | |
| the same tests on the model of `d65a483` | | 840 passed, 14 failed | |
| `make test-ab_arbiter` | 666 passed, 0 failed | 712 passed, 20 failed | 741 passed, 0 failed |
| `make test-ab_arbiter-icarus` | not run | 712 passed, 20 failed | not run |
| `make test-units-front` | not run | 11,007 passed, 20 failed, all K33 | not run |
| `run_verilator.sh --jobs 4 ci` | not run | 54 passed, 4 failed | 8 passed, 0 failed (8 scenarios) |

The four top-level failures on the branch are `a2_demoted_full` and
`a4_demoted_repair` (K33) and `lat_filter_set` and `lat_filter_generation`
(K24, latency only). `lat_fail_run` passes with a worst latency of 645.1 ns
and `lat_fail_together` with 584.5 ns. The trial ran `a2_demoted_full`,
`a4_demoted_repair`, `lat_fail_run`, `lat_fail_together`,
`silent_line_held`, `fcs_standby`, `bad_line` and `repeat_standby_bad`.
Some lines of the reports on the branch follow.

```
FAIL [demoted_repair] demoted A's 1406 fails, B's copy 400 ns behind: 2 events, expected 1 (seen: (4 1400 0) (3 1406 1))
FAIL [demoted_repair] 1 buffer full drops, expected 0
FAIL a4_demoted_repair: sim exit 0, TB RESULT PASS, compare 0 passed, 16 failed, failed checks: none; compare failures other than latency: 148
    capture line 926: unexpected or duplicate envelope: gap ch 0 packet 8 count 1
    missing data ch 0 packet 8 instrument 276 seq 1 entry 0 flags c
    capture line 1014: unexpected or duplicate envelope: data ch 0 packet 7 instrument 100 seq 3 entry 0 flags 4
```

In `a4_demoted_repair` the 148 compare failures are the gap event of packet 8
in every lane, its 44 reissued entries missing, and the 44 entries of packet
7 reissued instead of sent first. `a2_demoted_full` fails on the 8 entries of
packet 8 in the same way (16 failures).

## Not checked

The RTL that builds the rule was not run. The trial RTL is not the design
and was not linted or synthesized. The other short scenarios were not run on
it, and neither were `make test-xcheck`, the planted faults, synthesis or
coverage on the branch. Planted fault M3 is checked by `test-ab_arbiter`,
which fails on the branch without a planted fault, so M3 counts as caught
there without showing anything (K34). A repeat that needs the last slot is
tested only in the model, which keeps any free slot for it. The model's
repeat test fails when repeats need two free slots (939 passed, 1 failed),
and no scenario's expected lanes change then.
