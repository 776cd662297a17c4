# Full-length run at the fully subscribed rate

The release scenario `long_full` offers the highest envelope rate that
three channels at wire rate can carry. Every packet of every channel is
one message of 44 entries of 32 bytes, which fills a 1,452-byte payload
with no padding. Its frame takes 1,506 bytes from preamble to FCS, and
frames follow each other after the 12-byte gap, so each of the six lines
runs at wire rate for 3.04 ms (250 packets from 1.21 ms). Every instrument
of the three pools is subscribed. The frame period is given with `every`,
because the generator's `wire` option spaces frames 1,522 byte times apart,
four bytes more than the gap. Each channel loses 4 or 5 copies on its
leading line, which the lagging line's copy replaces as a live first copy
with no reissue, and one copy on its lagging line. The lines do not drift
and no other fault is injected.

## Rate derived from the wire bytes

The offered rate follows from the frame layout, as listed in the following
table.

| Quantity | Per channel | Card |
|---|---|---|
| Wire bytes per frame (frame and gap) | 1,518 B in 12.144 us | |
| Entry bytes per frame | 1,408 B (44 x 32) | |
| Envelope bytes per frame | 2,816 B (44 x 64) | |
| Wire rate | 1 Gb/s | 3 Gb/s |
| Entries and envelopes | 3.623 M/s | 10.870 M/s |
| Envelope bytes | 1.855 Gb/s | 5.565 Gb/s |

Envelopes carry 1.855 times the wire bytes. The requirements' twice the
wire bytes, 6 Gb/s in all, would need 11.72 M envelopes/s, which is more
than the 11.2 M entries/s bound of specification 10.1. Every frame spends
110 bytes on the frame overhead, the packet header and the message header,
so no feed at wire rate reaches twice its wire bytes. The scenario's 5.57
Gb/s is the most that 32-byte entries and standard frames can offer, and
the 6 Gb/s stays the figure against which the link is sized.

## Run

The scenario was run against `feed_top` in Verilator on commit `c7099b9`,
whose RTL is that of `272b298` (S30).

```
tb/top/run_verilator.sh --jobs 2 long_full
```

It passed. Every lane matches the reference model and every live envelope
left within 700 ns, with none exempt. The following lines are from
`sim.log`.

```
PASS long_full: sim exit 0, TB RESULT PASS, compare 16 passed, 0 failed, failed checks: none; compare failures other than latency: 0
bridge: 10.870 M data envelopes/s over 3035.7 us, 5.57 Gb/s of envelope bytes
bridge: link utilisation 65.2% (33002 sequenced of 50595 frames)
phy: frames sent 245 249 249 245 246 249, entries timed 65252, joins seen 1 1 1 1 1 1
sram: 33000 reads, 33000 writes, 0 bus clashes
latency: 33000 live data envelopes checked, 0 exempt (0 backlogged lane, 0 link), 0 cut short
latency: best 401.6 ns, mean 488.4 ns, worst 609.1 ns (limit 700 ns)
tb: 306918 passed, 0 failed
- Verilator: $finish at 4ms; walltime 152.693 s; speed 28.824 us/s
```

The card model, run on the same scenario with `--card-model`, gave the
same envelope rate and a lower latency, as in the following lines. They are
the card model's, not the design's.

```
bridge: 10.870 M data envelopes/s over 3035.7 us, 5.57 Gb/s of envelope bytes
bridge: link utilisation 65.2% (33003 sequenced of 50585 frames)
latency: best 363.2 ns, mean 433.0 ns, worst 542.9 ns (limit 700 ns)
```

The two full-length runs of the design are compared in the following
table.

| Run | Envelopes/s | Envelope bytes | Link utilisation | Latency worst (mean) |
|---|---|---|---|---|
| `long_run` on `272b298` | 8.798 M | 4.50 Gb/s | 52.8% | 621.7 ns (434.7 ns) |
| `long_full` on `c7099b9` | 10.870 M | 5.57 Gb/s | 65.2% | 609.1 ns (488.4 ns) |

The mean latency is 54 ns higher than in `long_run`. The leading lines of
channels 0 and 2 start together and keep the same frame times, so their
entries end together and one of the two envelopes waits about a frame time
behind the other on the link. A second run with `+latency_trace` gave the
same latency lines and shows this in the time from the descriptor's take to
the pins, as listed in the following table.

| Channel | Envelopes | Mean latency | Worst latency | Mean from take to pins |
|---|---|---|---|---|
| 0 | 11,000 | 531.4 ns | 597.6 ns | 269.5 ns |
| 1 | 11,000 | 446.7 ns | 558.2 ns | 203.8 ns |
| 2 | 11,000 | 487.0 ns | 609.1 ns | 243.3 ns |

Channel 1, whose leading line runs 0.8 us apart from the others, stays
near the mean of `long_run`. The worst envelope is 91 ns inside the limit.

## Not run

The netlist and Icarus were not run on `long_full`. The scenario has no
drifting line, no double-line gap and no late FCS failure, which `long_run`
and the short scenarios cover at lower rates.

## Run on f9e344f

The RTL of `f925da6` (three reissue credits, parked reissues and the
two-way merge table) was run again with `tb/top/run_verilator.sh long_run
long_full`. Both pass with the figures above (10.870 M data envelopes/s
over 3,035.7 us, 5.57 Gb/s, worst live envelope 609.1 ns, 33,000 live
envelopes checked, none exempt).
