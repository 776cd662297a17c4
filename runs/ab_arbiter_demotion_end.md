# ab_arbiter_demotion_end.md  Demotion end at every scan reissue

## Cause

A demoted line kept its demotion while the other line kept pace with
single-packet gaps. The scan's reissue of a held copy ended the demotion
only while the other line had not passed E, was up, had not failed E and
had no first copy in flight, and a release by the wait timer alone also
needed the other line to have missed E - 1. Beside single-packet gaps every
packet that the other line lost therefore became a queued reissue of the
demoted line's held copy. While the other channels' reissues kept the
card's one reissue token busy, each of these reissues kept its slot for
tens of microseconds. Once the four slots were full, the demoted line's next
copy went first for want of a slot, and when it failed, the other line's
intact copy was dropped as a buffer full drop and the packet became a
packet gap event. The unit test `single_gaps_slots_full` (K33) failed on it
with the RTL of `636b831`:

```
FAIL [single_gaps_slots_full] ... 2 events, expected 1 (seen: (4 1700 0) (3 1707 1))
FAIL [single_gaps_slots_full] 1 buffer full drops, expected 0
FAIL [single_gaps_slots_full] 1 packet gap events, expected 0
```

## Fix

Every reissue of a held copy by the scan now ends its line's demotion
(`ab_arbiter` datasheet 11). At that reissue the held copy is the only good
copy of E, so the other line has lost it whatever it does otherwise. The
line's later copies go first, and a packet lost on the other line costs one
queued reissue instead of a held slot for every later packet. The RTL
change is confined to decide and act of the scan. `d_promote` is set on
every scan reissue, and the look flag `c_before` and the terms `other_idle`
and `promote_cause` were removed. The header select, the early role and the
dispatchers are unchanged. The reference model follows the rule and counts
`release_promotions`.

Storing a demoted line's copy only while two slots are free was weighed
and not adopted. The copy under rule 2 that takes the spare slot becomes a
queued reissue in turn when its first copy fails, so the spare covers one
failure of a run, and the rule needs a free-slot count on the header role
path. The cost of the chosen rule is latency. A line that corrupts every
second packet goes first again after each single-line gap of the other line,
and each of its failures then costs a retract and a reissue.

## Results

The runs are listed in the following table. The `636b831` column is the
tree of that commit, except the row marked, which runs this change's unit
testbench on the arbiter RTL of `636b831`.

| Run                                                        | 636b831                | 8b6ccc9 and later        |
|------------------------------------------------------------|------------------------|--------------------------|
| `make lint`                                                | not run                | passed, no warnings      |
| `make test-ab_arbiter`                                     | 964 passed, 4 failed   | 971 passed, 0 failed     |
| `make test-ab_arbiter`, this testbench on the old RTL      | 896 passed, 42 failed  | as above                 |
| `make test-ab_arbiter-icarus`                              | not run                | 971 passed, 0 failed     |
| `make test-model`                                          | 1,592 passed, 0 failed | 1,592 passed, 0 failed   |
| `make test-units-front`                                    | not run                | 11,266 passed, 0 failed  |
| `run_verilator.sh --jobs 4`, the 35 cases with a bad FCS   | 34 passed, 1 failed    | 34 passed, 1 failed      |
| `run_verilator.sh --jobs 2 ci`                             | not run                | 68 passed, 1 failed      |
| out of context, seeds 1, 2 and 3 (MHz)                     | 125.16, 130.19, 127.11 | 130.67, 124.98, 129.87   |

The only top-level failure is `lat_stacked`, on latency only (K61), on
both trees, and `scripts/known_misses.py` matches it. The model of each
tree predicts the same expected lanes for all 35 cases, so no existing
top-level scenario reaches the changed rule. The 35 cases are every scenario whose
file mentions a bad FCS, among them `a2_demoted_full`, `a4_demoted_repair`,
`silent_line_held`, `bad_line`, `fcs_first`, `fcs_standby`, `lat_fail_run`,
`lat_fail_together` and the three `window_release` cases. No case named
`demoted_slots_full` exists at top level. The out-of-context figures are
run i5 of the arbiter's out-of-context run record.

Six unit tests expected the old rule, and their expectations were changed
where the new rule demands it. The failed checks of this testbench on
each RTL are counted in the following table.

| Test                         | 636b831 RTL | 8b6ccc9 | Change of expectation                                  |
|------------------------------|-------------|---------|--------------------------------------------------------|
| `single_gaps_slots_full`     | 12          | 0       | 1704 to 1706 first from A, two demotions               |
| `single_gap_held_demoted`    | 3           | 0       | 1604 and 1605 first from A                             |
| `single_gap_standby_demoted` | 3           | 0       | 1604 and 1605 first from A                             |
| `single_gap_pause_demoted`   | 3           | 0       | 1805 and 1806 first from A after the pause             |
| `demoted_queued_first`       | 9           | 0       | the timer release of 1502 ends the demotion, 1503 first |
| `demoted_queued_repair`      | 12          | 0       | as above, and B's 1506 still repairs A's failed copy   |

The checks of `single_gaps_slots_full` that hold the fault (no buffer full
drop, no packet gap event and 1707 reissued from B's copy) are unchanged,
and its row left `tests/known_misses.tsv`. In the model tests the timeout
case of `test_slot_sharing` now expects one timer release and one reissue
instead of two.

## What still loses a packet

The four slots of a channel can still all be held by queued reissues of
failed first copies, when first copies fail faster than the card reissues
them. Specification 8.4 derives one reissue token round trip as 335 to
414 ns on an idle link, and the capacity limit that follows. On the
top-level runs above, reissued envelopes of a channel reissuing alone left
the link pins 360 to 480 ns apart (median 420 ns, `fcs_first`,
`fcs_standby`), and 1,260 ns apart at the median with three channels
reissuing (`lat_fail_run`, `a4_demoted_repair`). A 44-entry reissue then
keeps its slot for about 15 to 18 us alone and 44 to 55 us beside two other
reissuing channels. With all three channels failing 44-entry packets back to
back at wire rate (12.1 us apart), the fifth failure of a channel finds its
four slots held and is lost. A repeat that finds every slot in use (K46) is
lost the same way if its standby copy then ends bad.

## Not run

The regression test of the three-channel fault at top level is not part of
this change, and the fault was not run at top level here. The capacity
limit of specification 8.4 was derived and compared with the spacing of
reissued envelopes, but no run filled the slots of a channel at top level.
`make test-units-back`, `make test-xcheck`, synthesis of the whole design
and coverage were not run. The unit runs limited Verilator to four jobs
(`-j 4` in `UNIT_VFLAGS`), and the CI set of scenarios ran with two jobs
beside the out-of-context runs. Out of context,
seeds 4 and 5 and hold time were not run, and the unit was not placed
inside `feed_core`.
