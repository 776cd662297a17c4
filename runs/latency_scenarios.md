# latency_scenarios.md  Latency scenarios on the RTL of 4d60710

## Scenarios

Seven scenarios were added to `tests/cases` for live envelopes that leave
the link pins more than 700 ns after their entry's last byte (specification
10.2). None of them retrains the link or holds a live lane without host
room, so every live envelope outside the two stopped lanes of
`lat_backlog_drain` is checked. The scenarios are listed in the following
table.

| Scenario | Case |
|---|---|
| `lat_fail_chains` | nine first copies of 44 entries over all eight undo chains fail, each with a live packet back to back behind it, whose instruments start at chain 7 |
| `lat_fail_one_chain` | three first copies of 44 updates of one instrument fail, the packet behind uses 31 other instruments of the same chain |
| `lat_fail_run` | eight packets of 40 entries back to back on line A of every channel, packets 3 to 6 with a bad FCS, line B 2 us behind, channels 4 us apart |
| `lat_fail_together` | the same with the channels 0.4 us apart |
| `lat_restart_events` | the three channels jump 1,000 packets ahead within 300 ns, six times, with six-entry packets |
| `lat_gap_events` | the three channels lose one packet on both lines at once, six times |
| `lat_backlog_drain` | lanes 3 and 9 (16-slot rings) stop twice for 60 to 70 us and then drain while all three channels run at wire rate, steered in runs of four entries per lane |

## Results

The runs used `tb/top/run_verilator.sh --jobs 3 ci` on the RTL and
testbench of `4d60710` with the reference model of this change, and were
repeated with the same figures by `make test-top` (`31 passed, 7 failed`,
every failure a listed known miss). The 31 earlier short scenarios pass.
The results of the new ones are listed in the following table. The wall
times are from the first run, and under a heavier load the second took 21
to 61 s a scenario.

| Scenario | Live envelopes checked | Over 700 ns | Worst (ns) | Compare | Wall time (s) |
|---|---|---|---|---|---|
| `lat_fail_chains` | 840 | 11 | 797.1 | latency only | 25 |
| `lat_fail_one_chain` | 312 | 12 | 1,419.4 | latency only | 17 |
| `lat_fail_run` | 960 | 3 | 793.6 | latency only | 45 |
| `lat_fail_together` | 957 | 47 | 2,885.1 | latency, 3 envelopes missing | 52 |
| `lat_restart_events` | 648 | 5 | 837.1 | latency only | 11 |
| `lat_gap_events` | 756 | 43 | 1,173.1 | latency only | 13 |
| `lat_backlog_drain` | 1,956 (138 exempt) | 185 | 1,161.1 | latency only | 19 |

Some lines of the reports follow.

```
FAIL 444289.2 ns [latency] lane 1: 797.1 ns from the last byte of channel 2 packet 4 entry 1
FAIL 344629.2 ns [latency] lane 0: 1419.4 ns from the last byte of channel 1 packet 4 entry 0
FAIL 269329.2 ns [latency] lane 1: 837.1 ns from the last byte of channel 2 packet 1007 entry 5
FAIL 433729.2 ns [latency] lane 10: 941.1 ns from the last byte of channel 2 packet 7 entry 34
    missing data ch 2 packet 4 instrument 40128 seq 1 entry 8 flags 0
```

The `+latency_trace` runs place the time in the `verdict` stage after a
failure (up to 363 ns in `lat_fail_chains` and 2,400 ns in
`lat_fail_together`) and in the `offer` stage behind events and backlogged
lanes. The first failures of `lat_restart_events` and `lat_gap_events`, at
253 us, follow the channel reset events of the first synchronization, which
arrive in the same way.

## Forms that passed

The following forms were tried first and met 700 ns on the same RTL, so a
pass of the committed scenarios depends on their timing. In
`lat_fail_chains` the misses come from the first two entries behind the
failure, and three of its nine failures stayed under 700 ns.

| Form | Worst (ns) |
|---|---|
| failures in a row on channel 0 alone, other inputs as `lat_fail_run` | 517.6 |
| restarts with the channels 8 ns apart and one lane pattern for all | 645.1 |
| backlog drain with instruments steered in turn over the lanes | 601.1 |
| `lat_backlog_drain` without the stopped readers (control) | 629.1 |

## Reference model

The reference model rejected the first form of `lat_fail_run` with
`channel 0 needs more than four standby slots at 295.040 us`. It counted
the open reissue windows of all channels against the four slots of one
channel, while each arbiter has slots of its own. The count is now kept per
channel. With that fixed, the compare of the 4 us form reported
`placed after later envelopes of its channel` for entries 37 to 39 of
channel 0's reissue of packet 3. The envelope buffer grants the reissue
token to the channels in turn, so a later reissue of another channel slows
an open one, which the window did not allow for. An open window now widens
by 1 us per entry of every reissue of another channel queued while it is
open. The model tests were seen to fail on that rule with the widening
removed (`299 passed, 1 failed`).

| Check | Before | After |
|---|---|---|
| `lat_fail_run`, three channels | rejected, four standby slots | generated, 1,344 envelopes |
| `lat_fail_run`, compare other than latency | 3 errors (order in channel) | 0 |
| `make test-model` | 261 passed, 0 failed | 300 passed, 0 failed |
| the 31 earlier short scenarios | 31 passed | 31 passed |

## Loss and what was not checked

The three envelopes lost in `lat_fail_together` are keys that channel 2's
checker dropped for want of a buffer. A scratch copy of the testbench that
printed `stat[9]` of each `seq_check` showed three item overflows on
channel 2, at 1,187.268, 1,187.780 and 1,188.292 us, and none elsewhere.
That copy is not kept. The new scenarios were not run in Icarus, on the netlist or under
coverage. The figures above are from one seed of each scenario.

## After the write filter and the restore registers

The checker's write filter, the paced replay and the controller's restore
registers (specification 8.4) were run with `tb/top/run_verilator.sh
--jobs 2 ci`, which gave 39 passed and 3 failed. The three failures are the
event and backlog scenarios of K31, with the same figures as before. The
scenarios of late FCS failures are compared in the following table.

| Scenario | Worst before (ns) | Worst after (ns) | Over 700 ns after | Compare after |
|---|---|---|---|---|
| `lat_fail_chains` | 759.4 | 569.6 | 0 of 840 | all lanes match |
| `lat_fail_one_chain` | under 700 | 569.6 | 0 of 312 | all lanes match |
| `lat_fail_run` | 701.1 | 624.0 | 0 of 960 | all lanes match |
| `lat_fail_together` | 2,809 | 613.1 | 0 of 960 | all lanes match, none lost |

```
PASS lat_fail_chains: sim exit 0, TB RESULT PASS, compare 16 passed, 0 failed, failed checks: none; compare failures other than latency: 0
PASS lat_fail_together: sim exit 0, TB RESULT PASS, compare 16 passed, 0 failed, failed checks: none; compare failures other than latency: 0
latency: best 396.5 ns, mean 463.6 ns, worst 613.1 ns (limit 700 ns)
```

Before the change, a probe in a scratch copy of the checker (not kept)
showed the first live key after a failure in `lat_fail_chains` waiting 213
to 235 ns in the checker for its chain, behind a request FIFO full of
restores, and 224 to 267 ns from request to verdict. The next packet's
instruments are not in the failed copy, so the filter now lets them go.
No scenario has a later packet update an instrument that the failed copy
wrote, which still waits for its chain (README K24). A scratch form of
`lat_fail_chains` with that traffic was rejected by the reference model
(`result depends on timing within a guard`), so it was not run.

## Scenarios after late FCS failures

Six scenarios were added for the checker's write filter and paced replay and
for the restore registers of `sram_ctrl` (specification 8.4). They were run
with `tb/top/run_verilator.sh --jobs 3 ci` on the RTL and testbench of
`be69bb1`, which gave 41 passed and 7 failed in 5 min 18 s. The seven
failures are the three K31 scenarios, with the figures above, and four of
the new ones, each on latency alone. All 48 short scenarios match the
reference model in every field, flag and order. The results of the new
scenarios are listed in the following table.

| Scenario | Case | Live envelopes | Over 700 ns | Worst (ns) |
|---|---|---|---|---|
| `lat_hot_instruments` | next packet updates 16 instruments of the failed copy | 420 | 3 | 775.4 |
| `lat_filter_set` | unwritten instrument in a full filter set | 408 | 6 | 947.4 |
| `lat_filter_generation` | filter word current again after 128 copies | 352 | 1 | 745.6 |
| `lat_fail_replaying` | second failure during a replay | 444 | 12 | 1,423.4 |
| `lat_restore_behind` | lookup right behind its own restore | 420 | 0 | 699.4 |
| `s3_failed_ends` | sequence model case S3 | 90 | 0 | 481.6 |

The gap flags of the live updates and the late flags of the reissued
entries are as the specification gives them in every scenario, and no
envelope is lost or repeated. The one miss of `lat_filter_generation` is
its entry in set 0x17, the set whose word packet 5 left with the
generation of the failed packet 133, so the generation repeat was reached.
Against the card model, `tb/top/run_verilator.sh --jobs 3 --card-model`
with the six names gave 6 passed, 0 failed, so a card that keeps the
latency budget passes them.

```
FAIL 385429.2 ns [latency] lane 7: 741.6 ns from the last byte of channel 0 packet 4 entry 6
FAIL 383809.2 ns [latency] lane 1: 913.6 ns from the last byte of channel 0 packet 4 entry 1
FAIL 475609.2 ns [latency] lane 0: 745.6 ns from the last byte of channel 0 packet 134 entry 2
FAIL 386509.2 ns [latency] lane 0: 1389.6 ns from the last byte of channel 0 packet 5 entry 0
```

### Cause

A `+latency_trace` run of `lat_hot_instruments` and `lat_filter_set` puts
the excess in the `verdict` stage: 352 to 384 ns for the first lookup that
waits for a chain of five entries, and 501 to 533 ns for one that waits for
ten. Later lookups of the same chain are not held, because the chain has
been sent by then. An `+sram_trace` run of `lat_filter_set` shows the ten
restores of chain 7 read 40 ns apart, from 383,208 to 383,416 ns, and the
waiting lookup read at 383,408 ns.

```
383208.0 ns  sram: ce_n 0 we_n 1 adv_ld 0 addr 0102f bw_n f oe_n 0 ->  read 0102f
383248.0 ns  sram: ce_n 0 we_n 1 adv_ld 0 addr 01027 bw_n f oe_n 0 ->  read 01027
383408.0 ns  sram: ce_n 0 we_n 1 adv_ld 0 addr 01215 bw_n f oe_n 0 ->  read 01215
383416.0 ns  sram: ce_n 0 we_n 1 adv_ld 0 addr 01017 bw_n f oe_n 0 ->  read 01017
```

The checker sends a chain that a lookup waits for at two cycles an entry,
but `sram_ctrl` moves a restore into the channel's one restore register only
when the register is empty and issues it at the next free decision, which is
one restore per 40 ns frame. The checker datasheet counts 14 cycles (149 ns)
for a six-entry chain and leaves this rate out. An evenly spread 44-entry
copy puts five or six entries in every chain, so any update of its
instruments that arrives before the paced background replay reaches its
chain misses 700 ns. In `lat_fail_replaying` the live lookups wait for the
queued log of packet 4, which is tested by its chains alone, until the
paced replay of packet 3 has ended. No fix is made here. The misses are
listed under K24.

`lat_restore_behind` passes with 0.6 ns to spare. Its lookups wait for a
chain of one entry, so they show the controller's wait for the restore
register and not the chain rate.

### Shaping and what was not checked

The reference model sends the restores of a failed copy up to 1.8 us after
the failure and lets lookups before then see the failed writes, which the
checker never allows. Every live update of a failed copy's instrument was
therefore placed 2.4 us or more after the failure, and line B runs 8 us
behind so that no reissue window opens before it. Closer forms were not
generated, so a hot update in the first 1.8 us after a failure has no
scenario. At the top level the open lookup of the copy that fails first has
already left the checker's queue when the ends arrive, so `s3_failed_ends`
covers the order of the ends and the open lookup, not the queue state of
the model's trace. Each scenario ran on one seed in
Verilator only, not in Icarus, on the netlist or under coverage.

## After the single-entry jumps and the spacing count

The checker's single-entry jumps, sent marks, spacing count of ten cycles
and the token return (specification 8.4) were run with
`tb/top/run_verilator.sh --jobs 3 ci` on the final RTL, which gave 41 passed
and 5 failed in 4 min 46 s. The failures are the event and backlog
scenarios of K31 and K42 with the same figures as before, and
`a2_demoted_full` (K44), which the reference model rejects.
`repeat_before_standby` (K41) and `sys_reset_old_groups` (K43) passed in
this run. The scenarios of late FCS failures are compared in the following
table.

| Scenario | Worst before (ns) | Worst after (ns) | Over 700 ns after | Compare after |
|---|---|---|---|---|
| `lat_fail_chains` | 569.6 | 569.6 | 0 of 840 | all lanes match |
| `lat_fail_one_chain` | 569.6 | 569.6 | 0 of 312 | all lanes match |
| `lat_fail_run` | 624.0 | 692.0 | 0 of 960 | all lanes match |
| `lat_fail_together` | 613.1 | 629.1 | 0 of 960 | all lanes match, none lost |
| `bucket_restores` | not recorded | 573.6 | 0 of 1,492 | all lanes match |
| `two_failed_copies` | 568.5 | 568.5 | 0 of 449 | all lanes match |

```
latency: best 397.6 ns, mean 473.1 ns, worst 692.0 ns (limit 700 ns)      (lat_fail_run)
latency: best 396.5 ns, mean 465.1 ns, worst 629.1 ns (limit 700 ns)      (lat_fail_together)
```

`lat_fail_run` lost 68 ns of its margin and `lat_fail_together` 16 ns. A
rerun of `lat_fail_run` with `--plusargs +latency_trace` (1 passed) puts the
worst envelope's time in the link, not the checker. It spent 21.3 ns in the
verdict stage and 313.3 ns in the offer stage, behind frames of the other
channels whose reissues now start later. The longest verdict stage of the
run, which includes the waits for jumps, was 85.3 ns, on an envelope that
left after 538.2 ns.

```
entry 1207850.0 6 2 B 5 6 1207158.0 78.0 21.3 -60.7 21.3 21.3 32.0 10.7 67.3 313.3 0.0 126.7 692.0
entry 1203950.0 7 1 B 5 7 1203411.8 80.2 21.3 -58.4 21.3 85.3 32.0 10.7 47.3 73.3 0.0 166.7 538.2
```

No scenario yet has a packet update instruments whose filter sets are full,
which still wait for their whole chain (README K24). `lat_fail_together` was
not traced.

## After the per-set undo chains

The checker now links its undo log per write filter set and a lookup walks
its own set in every failed slot not yet replayed, and `sram_ctrl` issues a
restore and the lookup behind it in one frame (`seq_check` and `sram_ctrl`
run records). `tb/top/run_verilator.sh --jobs 3 ci` gives 57 passed and 0
failed, against 55 passed and 2 failed before, and every lane matches the
model. The scenarios after late FCS failures give the figures in the
following table. The before column of the first five rows is a run of the
previous RTL with the same command and `--plusargs +latency_trace`, the
others are from the README's status.

| Scenario | Worst before (ns) | Worst after (ns) | Over 700 ns after |
|---|---|---|---|
| `lat_filter_set` | 921.1 | 567.4 | 0 of 408 |
| `lat_filter_generation` | 805.6 | 501.6 | 0 of 352 |
| `lat_hot_instruments` | 597.1 | 535.4 | 0 of 420 |
| `lat_fail_chains` | 555.4 | 553.1 | 0 of 840 |
| `lat_fail_run` | 645.1 | 614.2 | 0 of 960 |
| `lat_fail_replaying` | 617.1 | 557.1 | 0 of 444 |
| `lat_restore_behind` | 665.6 | 609.6 | 0 of 420 |
| `lat_fail_together` | not recorded | 600.5 | 0 of 960 |

The traced runs (`--jobs 2 --plusargs +latency_trace` on the five first
scenarios, 5 passed, 0 failed) give the verdict stage, which holds the
checker's and the controller's waits, in the following table.

| Scenario | Verdict mean before (ns) | Worst before | Mean after | Worst after |
|---|---|---|---|---|
| `lat_filter_set` | 37.5 | 501.3 | 35.2 | 138.7 |
| `lat_filter_generation` | 29.3 | 384.0 | 28.8 | 96.0 |
| `lat_hot_instruments` | 38.9 | 170.7 | 34.4 | 106.7 |
| `lat_fail_chains` | 33.6 | 96.0 | 38.0 | 96.0 |
| `lat_fail_run` | 31.6 | 96.0 | 32.2 | 85.3 |

```
latency: best 395.4 ns, mean 440.9 ns, worst 567.4 ns (limit 700 ns)      (lat_filter_set)
latency: best 397.6 ns, mean 427.9 ns, worst 501.6 ns (limit 700 ns)      (lat_filter_generation)
trace: verdict           35.2      138.7               0.0                (lat_filter_set)
```

The mean verdict stage of `lat_fail_chains` rose by 4.4 ns, because every
lookup behind a failure now walks its set, three cycles when the failed
copy did not write its instrument. Not run: `long_run`, the netlist smoke
test and a placement of the whole design.
