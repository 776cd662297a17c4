# reissue_ring_scenarios.md  Failed first copies faster than the token

## Cause

A failed first copy is repaired from its standby copy, which keeps one of
the channel's four standby slots until the decoder has taken the
reissue's end token. The checker of `3e204a9` let the decoder take
context 2 only while all six of its reissue buffers were free, so the end
token passed only after every entry ahead of it had had the one reissue
token, 44 to 55 us for a 44-entry reissue while three channels reissue.
When first copies fail back to back, four reissues then hold the slots, the
other line's copy of the next failing packet is dropped as a buffer full
drop, and that packet becomes a packet gap event.

## Fix

The checker of `58c7cde` keeps context-2 entries and ends in a ring of 496
rows, open to the decoder while fewer than 480 are in use, so a reissue is
decoded at the decoder's own speed and frees its slot within about 12 us
(specification 8.4). The reference model now frees the slot at an unknown
moment between the reissue's start and a bound of 1 us plus 32 ns per
payload beat after the channel's previous reissue, and rejects a scenario
in which a channel's reissued items still inside their check windows could
reach 480 (model document 6). The former model rejected both scenarios
below, for example `fcs_run_alternating.scn: rejected: channel 0 needs more
than four standby slots at 277.832 us`.

## Test

`fcs_run_alternating` fails eight 44-entry packets in a row on every
channel, the lead changing line with every packet so that the failing line
is never the demoted one. `fcs_run_beside` does the same on channels 1 and
2 while channel 0 fails every third of 24 packets. The copy behind follows
0.6 us later instead of 400 ns, because a lag within the model's 500 ns
line guard makes the first copy depend on the guard, and this sets the
spacing of the alternating packets to 12.8 us. Both scenarios were run with
`tb/top/run_verilator.sh` on this tree and on a scratch worktree of
`3e204a9` that held this model and the two scenarios.

## Results

The results on the two RTLs are listed in the following table.

| Scenario | Figure | RTL of `3e204a9` | RTL of `58c7cde` |
|---|---|---|---|
| `fcs_run_alternating` | lanes passing the compare | 0 of 16 | 16 of 16 |
| | packet gap events | 8 (packets 7 and 10 of channel 0, 7, 8 and 10 of channels 1 and 2) | none |
| | worst live envelope | 604.0 ns | 604.0 ns |
| | span of the data envelopes at the bridge | 320.1 us | 483.6 us |
| `fcs_run_beside` | lanes passing the compare | 0 of 16 | 16 of 16 |
| | packet gap events | 6 (packets 7, 8 and 9 of channel 1, 7, 8 and 10 of channel 2) | none |
| | worst live envelope | 628.5 ns | 628.5 ns |

The compare on `3e204a9` fails every lane, for example:

```
lane  0  FAIL     248 envelopes     0 dropped
    capture line 1262: unexpected or duplicate envelope: gap ch 0 packet 7 count 1
    capture line 1538: unexpected or duplicate envelope: gap ch 1 packet 8 count 1
    107 errors, 107 other than latency
```

The testbench's own checks passed on both RTLs, so only the compare with
the model catches the loss. The shorter span on `3e204a9` comes from the
packets that were lost and never reissued.

`tb/top/run_verilator.sh --jobs 6 ci` on `7b79b2e` gave 72 passed and 1
failed, `lat_stacked` at 785.6 ns (K61), with both scenarios at the
figures above, and `make test-model` 1,857 passed and 0 failed.

## Not checked

On `3e204a9` channel 0 of `fcs_run_beside` lost no packet, so the scenario
fails there through channels 1 and 2 and does not show channel 0's own
reissues filling its slots. No scenario closes a checker's reissue ring,
because the model cannot predict the slots once it closes. The arbiter
unit tests of K33 still hold context 2 back and were not run.
