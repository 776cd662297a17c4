# Full-length run

The release's full-length scenario `long_run` (12 ms, three channels at
wire rate with payloads of 64 to 1,472 bytes, single and double-line gaps
and drifting line clocks) was run against `feed_top` in Verilator on
commit `272b298`, whose RTL is that of S30.

```
tb/top/run_verilator.sh --jobs 2 long_run
```

It passed, with every lane matching the reference model and every live
envelope within 700 ns. The bridge model's report gives the rates in the
following lines.

```
PASS long_run: sim exit 0, TB RESULT PASS, compare 16 passed, 0 failed, failed checks: none
bridge: 8.798 M data envelopes/s over 9631.6 us, 4.50 Gb/s of envelope bytes
bridge: link utilisation 52.8% (84748 sequenced of 160527 frames)
latency: best 329.4 ns, mean 434.7 ns, worst 621.7 ns (limit 700 ns)
- Verilator: $finish at 12ms; walltime 439.492 s; speed 27.309 us/s
```

The card model gave the same envelope rate on this scenario (testbench
document 12). The scenario's mix of payload sizes and gaps carries 4.50
Gb/s of envelope bytes, not the requirements' 6 Gb/s of a fully subscribed
card, which no full-length scenario offers yet. The highest offered load of
the short scenarios is that of `lat_single_lane`, 14.55 M envelopes/s in
two stretches of 30 us. Not run: the netlist on `long_run`, and Icarus.

## Run on f9e344f

The RTL of `f925da6` (three reissue credits, parked reissues and the
two-way merge table) was run again with `tb/top/run_verilator.sh long_run
long_full`. Both pass with the figures above (8.798 M data envelopes/s over
9,631.6 us, 4.50 Gb/s, worst live envelope 621.7 ns, 84,739 live envelopes
checked, none exempt).
