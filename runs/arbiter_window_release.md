# arbiter_window_release.md  Window release and demotion end of the arbiter

## Cause

A demoted line A whose partner B stopped with its PHY up could lose good
held copies. A's copy of N - 1 ended bad, so E waited at N - 1 for the
100 us gap timeout while A's N to N + 3 filled the four slots and A's later
copies went first. With 100-byte payloads A's N + 63 passed about 84 us
later, outside E - 64 to E + 63, and restarted the numbering. The restart
discarded the held N to N + 3 and reported no gap for N - 1. Separately, a
single-packet gap on a B line in lockstep ended A's demotion, because B's
pass and A's later good end released A's held copy together.

## Fix

The scan releases E when packet E + 63 is settled, as if the wait timer had
run out: E becomes a gap, or its held copy is reissued. A release by the
own line's later good end, the timer or a full window ends the demotion only
while the other line has not passed E, is up, has not failed E and has no
first copy in flight. The reference model follows both rules. A release by
the timer now ends the demotion too, so the unit tests
`demoted_queued_first` and `demoted_queued_repair` and the model's timeout
case of `test_slot_sharing` expect 1502 (packet 3 in the model) to end it
and the later copies to go first.

## Results

| Run                                  | integ (da5fa7f)      | arb17c                |
|--------------------------------------|----------------------|-----------------------|
| `make lint`                          | not run              | passed, no warnings   |
| `make test-model`                    | not run              | 1,300 passed, 0 failed |
| `make test-ab_arbiter`               | 814 passed, 5 failed | 823 passed, 0 failed  |
| `make test-units-front`              | not run              | 11,118 passed, 0 failed |
| `run_verilator.sh --jobs 4 ci`       | 62 passed, 2 failed  | 62 passed, 2 failed   |

The two top-level failures are `lat_fail_random` and `lat_two_first_copies`
(K51 and K50), failed on latency only, as on integ. The five unit failures
on integ were `demoted_queued_repair` (K33). On the branch that test passes
under its new expectation, so its row left `tests/known_misses.tsv`. K33
itself stays listed, and no unit test now fails on it.

The H1 case was run once at top level as an uncommitted scenario: A demoted
by a bad 1000, B lost 1001 to 1087, A's 1001 bad, A's 1002 to 1087 at wire
rate in 100-byte packets with a 100 us timeout. The model predicted one
packet gap for 1001, four reissues (1002 to 1005) and no channel reset after
the first. The branch RTL passed it (16 lanes compared, 0 failed), and the
integ arbiter failed it. The model of integ predicted two channel resets and
no reissue for the same case. Tests for the window release and the
single-line gap are not part of this change.

Out-of-context figures are in the arbiter's out-of-context run record (i3).

## Tests of the window release and the demotion end

The scenario `window_release_held` holds the full-window case: A demoted
by a bad 1001, B silent with its PHY up from 1004, A's 1004 bad, A's held
1005 to 1008 in the four slots and A's 1004 to 1093 back to back in
100-byte packets under the 100 us gap timeout. The model expects one
packet gap for 1004, reissues of 1005 to 1008 and one channel reset
event. The unit tests `single_gap_held_demoted` and
`single_gap_standby_demoted` hold the single-line gap: B loses 1602 alone
beside a demoted A, and A must stay demoted. `single_gaps_slots_full`
repeats such gaps with context 2 held back until the slots are full and
A's next first copy fails, and it expects B's intact copy to be reissued.

| Run                                          | integ arbiter                    | arb17c arbiter          |
|----------------------------------------------|----------------------------------|-------------------------|
| `window_release_held`, model of this branch  | 0 passed, 1 failed (compare 0 of 16 lanes: gap of 1004 and held 1005 to 1008 missing) | 1 passed, 0 failed |
| `window_release_held`, model and tree of integ | 1 passed, 0 failed (the model of integ predicts the restart: 2 channel resets, 1 reissue, no gap) | not run |
| `make test-ab_arbiter`                       | 838 passed, 23 failed (both `single_gap` tests, and the two `demoted_queued` tests under their new expectation) | 926 passed, 4 failed |
| `make test-model`                            | not run                          | 1,396 passed, 0 failed  |
| `make test-units-front`                      | not run                          | 11,221 passed, 4 failed |
| `run_verilator.sh --jobs 4 ci`               | not run                          | 63 passed, 2 failed     |

The integ arbiter was run from this tree with `rtl/arbiter` of integ, so the
expected lanes are those of the datasheet as it stands. The unit run on
integ was made before `single_gaps_slots_full` was written. The four unit
failures on arb17c are `single_gaps_slots_full`, listed under K33: B's copy
of 1707 is dropped for want of a slot and 1707 becomes a packet gap. The
two top-level failures are `lat_fail_random` and `lat_two_first_copies`,
on latency only (K51 and K50).

## Header at E + 63 and timer release after a single-line gap

### Cause

The full-window release needed packet E + 63 to be settled. In the case of
`window_release_held`, a bad or lost copy of 1067 (E + 63 while E waits at
1004) left the window short of full, and A's 1068 passed before the 100 us
timer, outside the window. It restarted the numbering, discarded the good
held copies of 1005 to 1008 and reported no gap. Separately, a held copy
released by the timer ended the demotion when B had lost only E before a
quiet period, because B then had no first copy in flight.

### Fix

The control keeps the newest live header at E + 63 or E + 64 and counts
the window as full while that header stays at that distance, whatever the
copy's status. E then moves on at the header of 1068, at least 46 cycles
before its end, and 1068 passes inside the window. A release by the timer
alone ends the demotion only when the other line has not passed E - 1
either. The model follows both rules. `demoted_queued_first`,
`demoted_queued_repair` and the model's timeout case of `test_slot_sharing`
now expect the first timer release to keep the demotion (B has passed the
packet before) and the second to end it. Held copies are still discarded,
not reissued, when a line that skips two or more packets restarts the
numbering.

### Results

| Run                                  | old expectations         | new expectations         |
|--------------------------------------|--------------------------|--------------------------|
| `make lint`                          | passed                   | not rerun (tests only)   |
| `make test-model`                    | 1,394 passed, 2 failed   | 1,396 passed, 0 failed   |
| `make test-ab_arbiter`               | 899 passed, 25 failed    | 926 passed, 4 failed     |
| `make test-units-front`              | not run                  | 11,221 passed, 4 failed  |
| `run_verilator.sh --jobs 4 ci`       | not run                  | 65 passed, 0 failed      |

Both columns are the RTL and model of this change. The 21 extra unit
failures with the old expectations were the checks of the two
`demoted_queued` tests, which saw 1503 reissued instead of sent first, and
the 2 model failures were the timeout case of `test_slot_sharing`. The four
unit failures that remain are `single_gaps_slots_full` (K33), as on the
previous RTL. These runs were not repeated on integ.

The failed-1067 case was run once at top level as an uncommitted copy of
`window_release_held` with `fault 0 1067 A fcs` added and the end moved to
500 us. The model predicted two packet gaps (1004 and 1067), five reissues
(1001 and 1005 to 1008), one window release and one channel reset event.
The branch RTL passed it (16 lanes compared, 0 failed). The integ arbiter
was not run on it. No committed test holds the failed-1067 case or the
single-line gap before a quiet period. Out-of-context figures are in the
arbiter's out-of-context run record (i4).

## Tests of the header release and the timer demotion end

The scenarios `window_release_failed` and `window_release_lost` repeat
`window_release_held` with A's copy of 1067 failed or lost upstream, and
end at 420 us so that the gap timeout of 1067 runs out inside them. The
model expects a packet gap of one for 1004 and for 1067 in every lane,
reissues of the held 1005 to 1008, every other packet from 1000 to 1093
live and one channel reset event. The unit test `single_gap_pause_demoted`
demotes A by 1801 with the lines in lockstep, A 30 cycles ahead, lets B
lose 1804 and then pauses both lines for 1,200 cycles with a 400-cycle
`GAP_TIMEOUT`. A's held 1804 must be reissued 400 to 430 cycles after A's
end token, and A's 1805 and 1806 after the pause must be held while B's
copies pass.

The arb17c arbiter was run from a scratch copy of this tree outside the
repository, with only `rtl/arbiter/ab_arbiter.v` taken from arb17c, so the
testbench, the model and the expected lanes are those of this branch.

| Run                                              | integ arbiter            | arb17c arbiter           |
|--------------------------------------------------|--------------------------|--------------------------|
| `run_verilator.sh --jobs 3` on the two new scenarios and `window_release_held` | 3 passed, 0 failed | 1 passed, 2 failed |
| `make test-ab_arbiter`                           | 964 passed, 4 failed     | 928 passed, 28 failed    |
| `make test-model`                                | 1,586 passed, 0 failed   | not run                  |

On arb17c both new scenarios fail in all 16 lanes. Each lane misses the gap
events of 1004 and 1067 and carries a channel reset event for 1068, and the
lanes of the held 1005 to 1008 miss their reissues. This is the restart
that the header release removes. `window_release_held` passes on both. The
new unit test fails on arb17c with A's 1805 and 1806 sent first on context
0 and four first copies from A instead of two, because the timer release of
1804 ends the demotion. On integ it passes, with the held 1804 reissued 419
cycles after A's end token. The other arb17c unit failures are
`demoted_queued_first` and `demoted_queued_repair`, which expect the new
rule, and `single_gaps_slots_full`. The four integ failures are
`single_gaps_slots_full` (K33). The unit runs used `-j 3` in place of
`-j 0` in `UNIT_VFLAGS`, which limits the build to three jobs.
`make test-units-front`, `make lint` and the CI set of scenarios were not
run.
