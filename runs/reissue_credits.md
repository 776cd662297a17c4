# Reissue credits and the quiet link

## Cause

With one reissue token the card checks one reissued entry per round trip of
335 to 414 ns, 2.4 to 3.0 M entries/s, and none while a channel replays a
failed copy's log. A channel that fails every 44-entry packet needs about
5.6 M entries/s outside its replays, so its reissue ring fills and the
standby copies of later packets find every slot in use. The scenario
`fcs_run_long` (channel 1 alone, thirty failing first copies 12.744 us
apart, the other copy 504 ns behind) loses packets 26 and 30 on `357e580`
as packet gap events.

## Runs

The top-level scenarios with failure runs were run on five forms of the
pool (Verilator, `tb/top/run_verilator.sh`). The worst live envelope of
each is listed in ns, with the failed latency checks where there were any.

| Scenario | `357e580`, one token | three credits, age order (`8b2e454`) | three credits, parked always (`0c530bf`) | parked and extra credits on a quiet link below 64 (`40f8522`) | the same below 160 (`f925da6`) |
|---|---|---|---|---|---|
| `fcs_run_alternating` | 604.0 | 837.6 | 705.6 | 608.5 | 608.5 |
| `fcs_run_beside` | 628.5 | 863.4 | 742.2 | 630.2 | 630.2 |
| `fcs_run_long` | packets lost | not run | not run | 559.4 | 559.4 |
| `lat_fail_run` | 632.0 | 759.4 | 717.1 | 645.1 | 645.1 |
| `lat_fail_together` | 600.5 | 775.4 | 708.5 | 624.5 | 656.5 |
| `lat_fail_run_sets` | 635.4 | 774.2 | 731.4 | 643.4 | 643.4 |
| `lat_fail_random` | 647.4 | 743.4 | 737.1 | 677.6 | 677.6 |
| `a4_demoted_repair` | 597.6 | 778.2 | 764.0 | 622.2 | 613.6 |
| `lat_stacked` (K61) | 785.6 | 743.4 | 741.1 | 861.1 | 877.1 |
| `lat_reissue_ahead` | 732.5 | not run | 672.5 (`1964658`) | 732.5 | 672.5 |

Three credits in age order put up to three reissued frames ahead of live
envelopes of three channels at wire rate. Parking them in frames that live
traffic leaves removed most of that, but a live word queued into a lane that
held parked reissues still had them ahead of it, and 13 of the 14 traced
envelopes over 700 ns on `0c530bf` had one to three reissued words ahead in
their own lane (run record Pool out of context, section 24). Giving the
second and third credit, and the parking, only while the live load is low
keeps the scenarios with three channels at wire rate at one reissued frame
ahead, as with the token, and lets a channel that fails alone reissue at
about 6.7 M entries/s.

With the level of 64 the one-entry bursts of `lat_reissue_ahead` made the
link busy at the moment of its reissue, and the reissued frame was again
ahead of the late envelope. The level of 160 allows bursts of four. A third
form that kept a parked lane parked after the link turned busy gave
`lat_stacked` 937.1 ns, because the parked lanes were then promoted in the
middle of the burst, and was not kept.

## Still open

`lat_stacked` is worse than with the token (877.1 against 785.6 ns). Three
reissued frames of channel 0's packet 4, checked while the link was quiet,
were ahead of the envelopes of packet 6 when the burst made the link busy
and released them (K61, K71). Under a live load above about 4.7 M
envelopes/s the card still reissues at the token's rate, so the ring limit
of K33 stands for failure runs on all three channels. The reference model's
check window of reissued entries follows the same two rates (model
document 6).
