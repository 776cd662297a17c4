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
