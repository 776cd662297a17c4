# standby_reserve_tests.md  Standby slot tests of the demotion end

## Rule and tests

The standby slot rules are those of `ab_arbiter` datasheet 5. A demoted
line's copy is stored while any slot is free and goes first when none is. A
held copy of a demoted line that is reissued after its own line has ended a
later copy good also ends the demotion (datasheet 11), so a line whose
partner lags or has stopped sends its later copies first instead of keeping
one queued reissue per packet while the reissue token is busy. The reference
model follows the same rule (model document 5.1). A rule that let a demoted
line's copy take a slot only while two were free was written into the model
and the tests before this rule was chosen. It is not built, so it was taken
out of the model, and the tests below were derived again from the datasheet.

The unit tests hold context 2 back, as the other channels' reissues hold the
card's token, so every queued reissue keeps its slot.

- `demoted_repair`: A is demoted by 1401 and alone sends 1402 to 1405, then
  a bad 1406 with B's intact copy 38 cycles (400 ns) behind. A's good 1403
  releases 1402 and ends the demotion, so 1404 to 1406 go first and B's 1406
  is stored and reissued.
- `demoted_first_kept`: A is demoted by 1401 and leads 1402 to 1407 by
  1,875 cycles (20 us), and B loses 1406. A's 1406 must be delivered, and
  1404 to 1407 go first.
- `demoted_queued_first` and `demoted_queued_repair`: A is demoted by 1501,
  B is silent, and A sends 1502 to 1505 six periods apart, so each leaves at
  the 300-cycle gap timeout with A still demoted. The four queued reissues
  fill the slots and A's 1506 goes first. It passes in the first test. In
  the second it fails and B's intact copy 400 ns behind is dropped as a
  buffer full drop, so 1506 is reported in a packet gap event. The test
  expects 1506 from B's copy and fails, and it is listed under known issue
  K33 in `tests/known_misses.tsv`.
- `a4_demoted_repair` (top level): A is demoted on channel 0 and alone sends
  packets 3 to 6 of 44 entries back to back, then a bad 7 with B's copy 2 us
  behind, while channels 1 and 2 fail A's first two copies and queue 44-entry
  reissues just ahead of channel 0's. B lags 2 us rather than 400 ns because
  the model moves line B by up to 500 ns.
- Model tests (`test_slot_sharing`): the fault sequence in short packets is
  predicted with one demotion end and B's copy of 7 reissued; four held
  copies behind a lost packet followed by a failing first copy and the other
  line's copy are rejected (no slot for that copy); four copies released by
  the gap timeout keep the demotion, and a fifth copy inside their check
  windows is rejected because the slot count depends on when a reissue ends;
  a repeat still takes any free slot.

The merged model accepts the back-to-back timing of `lat_fail_run` and
`lat_fail_together` (1,344 envelopes each), so the change that sent A's copy
of packet 8 3.2 us later was not kept. `a2_demoted_full` keeps its four held
copies and its expectations of 9 and 10 going first.

## Results

The runs are listed in the following table. The d65a483 column runs the
branch's tests on the arbiter RTL of `d65a483` (a copy of the tree with
`rtl/arbiter/ab_arbiter.v` of that commit), or on the model of `d65a483`
with the branch's model tests and scenarios.

| Run                                   | d65a483                | Branch                        |
|---------------------------------------|------------------------|-------------------------------|
| `make test-model`                     | 896 passed, 15 failed  | 1,136 passed, 0 failed        |
| `make test-ab_arbiter`                | 763 passed, 32 failed  | 814 passed, 5 failed          |
| `make test-ab_arbiter-icarus`         | not run                | 814 passed, 5 failed          |
| `make test-units-front`               | not run                | 11,109 passed, 5 failed       |
| `run_verilator.sh a4_demoted_repair`  | 0 passed, 1 failed     | 1 passed, 0 failed            |
| `run_verilator.sh --jobs 4 ci`        | not run                | 56 passed, 2 failed           |

The failed checks of each arbiter test are counted in the following table.

| Test                    | d65a483 | Branch | On d65a483                                               |
|-------------------------|---------|--------|----------------------------------------------------------|
| `demoted_repair`        | 12      | 0      | 1402 to 1405 queued, 1406 first and failed, B's copy dropped, gap |
| `demoted_first_kept`    | 7       | 0      | 1402 to 1405 reissued, 1406 and 1407 first, nothing lost  |
| `demoted_queued_first`  | 0       | 0      | as on the branch                                          |
| `demoted_queued_repair` | 5       | 5      | as on the branch (K33)                                    |
| `demoted_slots_full`    | 6       | 0      | changed with the rule                                     |
| `held_copy_release`     | 2       | 0      | changed with the rule                                     |

On `d65a483` the model's 15 failures are the fault sequence of
`test_slot_sharing` and `a4_demoted_repair`, both rejected, and 13 checks of
`silent_line_held`, whose expectations changed with the rule:

```
FAIL line 817: demoted line's first copy repaired from the other line: channel 0: a demoted line's copy at 262.272 us finds a standby slot free or not, depending on when a reissue ends
FAIL line 1151: a4_demoted_repair: channel 0: a demoted line's copy at 1069.136 us finds a standby slot free or not, depending on when a reissue ends
```

`a4_demoted_repair` on the RTL of `d65a483` loses packet 7 in all 16 lanes
(236 compare failures other than latency), and 5 and 6 arrive as reissues
instead of first copies:

```
FAIL a4_demoted_repair: sim exit 0, TB RESULT PASS, compare 0 passed, 16 failed, failed checks: none; compare failures other than latency: 236
    capture line 950: unexpected or duplicate envelope: data ch 0 packet 5 instrument 244 seq 1 entry 12 flags 4
    capture line 1023: unexpected or duplicate envelope: gap ch 0 packet 7 count 1
```

```
FAIL [demoted_repair] demoted A alone sends 1402 to 1405, A's 1406 fails, B's copy 400 ns behind: 2 events, expected 1 (seen: (4 1400 0) (3 1406 1))
FAIL [demoted_queued_repair] 1 buffer full drops, expected 0
```

On the branch the two top-level failures are `lat_filter_generation` and
`lat_filter_set`, on latency only (K24). `a4_demoted_repair` passes with a
worst latency of 573.6 ns, `lat_fail_run` with 645.1 ns and
`lat_fail_together` with 584.5 ns. The five unit failures are those of
`demoted_queued_repair`, and `scripts/known_misses.py` matches every
failure of `test-units-front` and of the top-level run to a listed miss.

## Not checked

`demoted_first_kept` fails on `d65a483` only in the roles of 1404 to 1407,
because that RTL also delivers every packet of it. `demoted_queued_first`
passes on both RTLs and `demoted_queued_repair` fails on both, since a
release by the gap timeout keeps the demotion in both. The four-reissue case
has no top-level scenario, because the model rejects it. Only
`a4_demoted_repair` was run at top level on the RTL of `d65a483`. Planted
fault M3 is judged by `test-ab_arbiter`, which now always fails on
`demoted_queued_repair`. A run of M3 failed 24 further checks, but the
mutant script cannot tell the difference (K34). The card-model self-test,
`make test-xcheck`, synthesis and coverage were not run.
