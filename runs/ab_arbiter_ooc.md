# ab_arbiter_ooc.md  Out-of-context runs of ab_arbiter

## Flow

```
yosys -p "read_verilog rtl/arbiter/*.v; synth_ecp5 -nowidelut -top ab_arbiter -json ab_arbiter.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ab_arbiter.json --out-of-context \
    --placer static --pre-pack clocks.py --seed N
```

The pre-pack script holds the single line `ctx.addClock("decode_clk", 125)`,
which is the same target as `--freq 125`.

## Result

Seeds 1, 2 and 3 were run side by side on the final RTL.

| Seed | decode_clk (MHz) |
|------|------------------|
| 1    | 132.50           |
| 2    | 137.17           |
| 3    | 135.24           |

All seeds pass 125 MHz. Resources, from the synthesis log and the seed 1
placement:

```
     1634   LUT4
      206   CCU2C
       64   TRELLIS_DPR16X4
     1643   TRELLIS_FF
        4   DP16KD
Info:           TRELLIS_COMB:    2532/  83640     3%
Info:           TRELLIS_RAMW:      64/  10455     0%
```

The four DP16KD are the 8 KB standby buffer (2,048 x 34 bits), as budgeted.
The 2,532 LUT sites are 41% over the 1,800 of the budget. In the synthesis
hierarchy the control takes 996 LUT4 and 141 CCU2C, each line queue and
dispatcher 185 LUT4 and 21 CCU2C with 18 LUT RAM blocks, the standby buffer
logic 243 LUT4, and the event queue 17 LUT RAM blocks. The largest single
items in the control are eight 32-bit equality compares of packet numbers
(about 25 LUT4 each, found by narrowing them in a trial build) and three
32-bit subtractors. The budget did not provide for the two 16-word line
queues, which hold a copy's first beat while its role is decided, or for the
compares that keep the state committed only on an FCS pass.

Worst path on the slowest seed (1):

```
decode_clk  7.55 ns  standby.buffer DOB (4.26 ns clock to out) -> byte count and end token select
                     -> standby.out_queue LUT RAM write data
            4.80 ns logic, 2.74 ns routing
```

## Changes

| Step | Change                                                   | LUT4 | CCU2C | COMB | Fmax seed 1 |
|------|----------------------------------------------------------|------|-------|------|-------------|
| 1    | first build, control in three phases, shifting window    | 2330 | 237   | 3280 | 86.40       |
| 2    | decide phase added, circular window, time word kept in the slot, narrower timers, one event word path | 1955 | 227 | 2897 | 139.88 |
| 3    | newest-packet marks kept as last good number, restart marked in the window, end token data not cleared | 1842 | 211 | 2748 | 136.11 |
| 4    | stale standby copies dropped on every settle (function fix) | 1838 | 211 | 2744 | 138.12 |
| 5    | window kept in a 16 x 4 LUT RAM with a stale flag per word | 1634 | 206 | 2532 | 132.50 |

After step 1 the critical path ran from the line queue head through the
header classification (window lookup after the 32-bit subtract, role, free
slot choice) into the slot and role registers, about ten LUT levels. Step 2
added a fourth phase that registers every decision, so the act phase only
applies them. The same step removed a 65-bit event word that was assigned in four places, the
four-way multiplexers for slot time and number in the reader (the time is now
the last word of the slot and the number comes from the first beat), and the
64-bit shifts of the window.

Step 4 fixed a fault found by the randomized self-check: after a demotion
flip both copies of one packet could be kept as standby copies, and the one
not reissued stayed in its slot for good. A demoted line's copy is now kept
back only while the other line's copy can still go first, and every settle
drops all other copies of its packet.

Step 5 followed a trial build without the window, which put the 64
flip-flop window with its set, clear and lookup decoders at about 260 LUT4.
The window bits now sit four to a word in LUT RAM, read and written at one
address per event, and sixteen stale flags make a restart clear it in one
cycle.

## Not checked

Hold time was not examined. Only three seeds were run, and no run placed the
unit inside `feed_core`.

## Header latency round

The first beat of a copy waited 8 to 15 cycles at the head of its line
queue while the control, turning through pick, look, decide and act on a
fixed grid, gave the copy its role. The unit testbench measured 8 to 11
cycles. The specification's latency budget gives 64 ns (six cycles) to the
line FIFO crossing and the arbiter together.

The header now enters look in the cycle after its first beat is taken,
directly from the line input when the line queue is empty, and it replaces
a scan that has not reached act. A first copy of a line that is not demoted
is told its role in decide, so its first beat is registered on the context
while the control acts. The first beat now takes 3 cycles, or 4 when the
control is acting in the cycle after it arrives. Mid-packet beats and end
tokens still take 2.

The same runs took the receive time out of the line queue (71 to 36 bits)
and replaced the eight-entry event queue with one event register, because
the scan writes at most one event per pass.

The runs below used the flow of the first section, seeds 1 and 2 side by
side (post-route MHz, TRELLIS_COMB from the seed 1 placement, LUT4 and LUT
RAM blocks from the synthesis log).

| Run | Change                                                         | LUT4 | LUT RAM | COMB | Seed 1 | Seed 2 |
|-----|----------------------------------------------------------------|------|---------|------|--------|--------|
| a0  | start of the round (committed RTL, same tools)                 | 1640 | 64      | 2538 | 137.46 | 133.03 |
| a1  | header into look, whole role given in decide, 36-bit queue     | 1934 | 46      | 2724 | 99.14  | 98.13  |
| a2  | number select driven by a look-owner flag, not by the take     | 1934 | 46      | 2724 | 100.79 | 104.18 |
| a3  | held-time clash from a register, not from the pop              | 1926 | 46      | 2716 | 99.38  | 107.75 |
| a4  | only a first copy of a line not demoted is told in decide      | 1957 | 46      | 2747 | 103.86 | 107.63 |
| a5  | look reads its own copy of the window                          | 1925 | 47      | 2721 | 109.29 | 98.02  |
| a6  | silence compare registered, standby beats move only in body    | 1960 | 47      | 2756 | 112.23 | 119.06 |
| a7  | header request flop per line, line A first when both wait      | 1908 | 47      | 2704 | 125.82 | 126.97 |
| a8  | context time loaded on the first pop of a copy                 | 1882 | 47      | 2678 | 136.93 | 131.32 |
| a9  | one event register instead of the event queue                  | 1881 | 30      | 2575 | 129.35 | 133.03 |

Runs a1 to a6 failed 125 MHz. Each worst path carried the new early
decision into something that had been a register away from it. In a1 the
take logic selected the header number ahead of a 32-bit subtract and the
window compare:

```
clk-to-q 0.40  ev_kind
logic          fast_take, look_seq select (four LUTs)
logic          delta = look_seq - expected, then delta < 64 (two carry chains)
setup          c_near
Info: 3.62 ns logic, 6.46 ns routing
```

In a2 and a3 the full role of section 5 of the unit document, with its slot
and demotion terms, ran through the line's pop into the held-time clash and
the context registers. Runs a4 to a6 cut that to the four terms of the
first-copy rule, moved the window update off the select, and registered the
silence compare, which ends a dead copy one cycle later (259 cycles after
the last word instead of 258). Run a7 removed the last two levels of the
select by keeping a header request flop in each line and giving line A the
header slot when both wait. Run a8 loaded the context time on the copy's
first pop instead of decoding the first flag from the LUT RAM output.

The worst path of a9, seed 1, is the select of the header number into the
window compare:

```
clk-to-q 0.40  line_a.role_now ... (look_own, header_req)
logic          look_seq select (two LUTs)
logic          delta subtract, delta < 64 (two carry chains)
setup          c_near
Max frequency for clock 'decode_clk': 129.35 MHz (PASS at 125.00 MHz)
```

The early header path costs about 250 LUT4 against a0 (the number select
ahead of the compares, the second window read, the early role). The
narrower line queues and the event register saved 34 LUT RAM blocks, so the
unit ends 37 cells above a0 and 43% over its budget of 1,800 LUTs. A trial
that moved the header number select from the lines into the control (a10,
2,587 cells) was larger and was not kept.

The unit testbench (`make test-ab_arbiter`) at first passed 437 checks and
failed one, its check that the first beat takes 8 to 15 cycles, which
followed the figure of the former unit document. The testbench now checks
3 to 4 cycles on every first copy and passes 451 checks. It measured:

| Path                                        | a0       | a9       |
|---------------------------------------------|----------|----------|
| first beat, line to context                 | 8 to 11  | 3 to 4   |
| beats from the tenth on                     | 2        | 2        |
| end token                                   | 2        | 2        |
| reissue after the later end token           | 12       | 11 to 12 |
| gap event after the passing end token       | 21       | 20       |
| channel reset event after the end token     | 13       | 13       |
| silence to status 2 end                     | 258      | 259      |

Hold time was not examined, seeds 3 and 4 were not run, and the unit was
not placed inside `feed_core`.

## Line state round

Three rules of the arbiter changed in this round. A line that is down or
out of use no longer passes packets, and the gap scan pairs one line's pass
with the other line's state. A demoted line's copy goes first when every
standby slot is in use instead of being dropped. Clearing an `ENABLES` line
bit ends that line's first or standby copy at once, through an enable input
to `ab_line` kept apart from the PHY state. The unit document states the
rules.

Two area and timing changes went in with them. Both lines share one
demotion run counter, since only one line is demoted at a time. The context
number and receive time are loaded while a copy waits for its role, so the
dispatch decision drives only the context word and `ctx_valid`. Before this,
the worst path on seed 2 ran from the line queue head through the dispatch
decision into the clock enable of the 32 `ctx1_time` flip-flops:

```
clk-to-q 0.40  line_b.input_queue.read_ptr
logic          queue head, pop decision, line_b.send_first (seven LUTs)
setup          ctx1_time CE
Info: 1.84 ns logic, 6.19 ns routing
ERROR: Max frequency for clock 'decode_clk': 124.55 MHz (FAIL at 125.00 MHz)
```

The rule changes alone added 14 to 22 LUT4 (runs r1 and r1b), and with the
shared run counter (r2) seeds 2 and 4 failed 125 MHz on the early-role path
into the same context registers. Runs b0 and f1 used the flow of the
first section on seeds 1 to 4, side by side, and the figures are in the
following table (LUT4 from the synthesis log, TRELLIS_COMB from the
placement, post-route MHz, a dash where the run was not made).

| Run | RTL                                     | LUT4 | FF   | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|-----------------------------------------|------|------|------|--------|--------|--------|--------|
| b0  | start of the round                      | 1892 | 1569 | 2586 | 127.42 | 124.55 | 129.90 | 131.35 |
| r1  | rules, first form with a fourth role code for copies of a down line | 1914 | 1569 | 2608 | 132.36 | 128.85 | - | - |
| r1b | rules as kept, pass gated by the line state | 1906 | 1569 | - | - | - | - | - |
| r2  | r1 and one demotion run counter         | 1864 | 1561 | 2558 | 129.94 | 118.55 | 131.91 | 123.70 |
| f1  | r2 and early context number and time    | 1850 | 1561 | 2544 | 137.42 | 134.39 | 128.24 | 127.80 |

Run f1 meets 125 MHz on all four seeds and is 42 cells smaller than b0.
Its worst path on seed 1 is the window read into the look registers
(2.99 ns logic, 4.28 ns routing). LUT RAM (30 blocks) and the four DP16KD
did not change. A trial that dropped the channel reset number register in
favour of the expected number saved 32 flip-flops but gave 20 more LUT4
after mapping, and it was not kept.

The unit testbench passes 451 checks, and the 31 short top-level scenarios
pass on f1. The three new rules have no test in the committed testbenches
yet. Hold time was not examined, and the unit was not placed inside
`feed_core`.

## Held copy and repeat round

Two rules changed. A repeat of a packet whose failed first copy still has
its standby copy arriving is dropped, and a held copy of a demoted line is
reissued once its own line has ended a later copy good. A first form also
let a demoted line's copies go first, and released held copies, once the
other line had shown no word for `SILENCE_TIMEOUT`. The reference model
then found the roles of copies in four short scenarios (`r3_reissue_order`,
`l4_token_stopped`, `reset_rx`, `two_failed_copies`) changing with a line
shift of 500 ns, because their pauses between packets lie near 2.73 us, so
that form was dropped. The gap run count was narrowed to seven bits
(unit document, section 7), which paid for the new terms.

The runs used the flow of the first section (post-route MHz, TRELLIS_COMB
from the placement, LUT4 and FF from the synthesis log).

| Run | RTL                                                | LUT4 | FF   | COMB | Seed 1 | Seed 2 |
|-----|----------------------------------------------------|------|------|------|--------|--------|
| f1  | start of the round (committed RTL, same tools)     | 1850 | 1561 | 2544 | 137.42 | 134.39 |
| g0  | silence rule, per-slot flags for both lines' ends  | 1883 | 1573 | -    | 129.28 | 128.35 |
| g0b | no silence rule, per-slot flags for own ends       | 1883 | 1569 | 2577 | 125.94 | 134.32 |
| g1  | no silence rule, per-line newest good end          | 1855 | 1567 | 2549 | 126.65 | 130.09 |
| g2  | g1 and a seven-bit gap run count                   | 1831 | 1517 | 2501 | 124.04 | 127.28 |

Seed 3 of g2 reached 125.30 MHz. Run g2 misses 125 MHz on seed 1 by
0.06 ns. Its worst
path lies in line B's dispatcher, which this round did not change:

```
clk-to-q       lineB_up select, line_b.push_lost, input queue head
logic          line_b.send_first (three LUTs), role_now into a clock enable
Info: 2.02 ns logic, 6.05 ns routing
ERROR: Max frequency for clock 'decode_clk': 124.04 MHz (FAIL at 125.00 MHz)
```

Hold time was not examined, and the unit was not placed inside
`feed_core`. The unit testbench passes 599 checks (`make test-ab_arbiter`).

## Repeat kept round

A repeat of a packet whose failed first copy still has its standby copy
arriving was dropped, so the packet was lost when that standby copy then
ended bad, although the repeat was good. The repeat is now kept in a free
slot beside the standby copy. It is discarded when the standby copy ends
good and reissued when that copy ends bad, at once if the repeat is already
held and at its own good end otherwise. A repeat that finds no free slot is
still dropped (known issue K46). The same change stops a standby copy kept
behind a first copy in flight from taking the first-failed mark of an
earlier failure of its packet. With that mark, a copy of B that ended good
while A's repeat of the packet was in flight as a first copy was reissued
beside it, and the packet reached the contexts twice.

The new terms are the repeat's role, the own-line test that keeps at most
one repeat per packet, and the reissue of a held repeat at the standby
copy's bad end. The runs used the flow of the first section, seeds run side
by side (post-route MHz, TRELLIS_COMB from the placement, LUT4 and FF from
the synthesis log, a dash where the seed was not run).

| Run | RTL                                               | LUT4 | FF   | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|-----|---------------------------------------------------|------|------|------|--------|--------|--------|--------|--------|
| g2  | start of the round, from the previous round       | 1831 | 1517 | 2501 | 124.04 | 127.28 | 125.30 | -      | -      |
| h1  | repeat kept beside the standby copy               | 1841 | 1517 | 2511 | 124.29 | 123.69 | 124.02 | 126.10 | 118.16 |
| h2  | h1 with the held repeat found through `here_held` | 1839 | 1517 | 2509 | 122.41 | 123.64 | 122.00 | -      | -      |

Run h1 is kept. It meets 125 MHz on seed 4 only, and misses it on seeds 1
to 3 by 0.05 to 0.11 ns and on seed 5 by 0.46 ns.
Run h2 is the same logic written with the scan's held-slot select, and it
was not kept because it placed worse. The worst paths of h1 are routing
dominated and lie outside the new terms:

```
seed 1  window_ram read -> look_seq select -> look registers        3.03 ns logic, 5.02 ns routing
seed 2  decide register -> early role -> line_b.send_first -> line_b.input_queue.read_ptr CE
                                                                    2.02 ns logic, 6.07 ns routing
ERROR: Max frequency for clock 'decode_clk': 123.69 MHz (FAIL at 125.00 MHz)
seed 5  line_a.input_queue.write_ptr -> line A dispatch -> standby.write_addr -> line_a.beat_index
                                                                    2.02 ns logic, 6.45 ns routing
```

Synthesis runs of h1 with single terms removed (own-line test, held
repeat reissue, first-failed mark) gave 1,839 to 1,853 LUT4, so the
mapping varies by about 10 LUT4 for the same logic, and the growth of 10
LUT4 over g2 could not be traced to one term. LUT RAM (30 blocks) and the
four DP16KD did not change.

The unit testbench passes 666 checks (`make test-ab_arbiter`). The new
tests `repeat_standby_bad` (two passes, the repeat still arriving and
already held when the standby copy fails) and `standby_behind_repeat`
failed 12 checks on the RTL before this round. Hold time was not examined,
and the unit was not placed inside `feed_core`.

## Standby slot round

A packet intact on line B was lost while line A was demoted and the card's
reissue token was held by the other channels. A's held copies of packets
that B never sent were each released one packet later as queued reissues,
and a queued reissue keeps its slot until the token has sent it, so four of
them filled the slots. A's next copy then went first for want of a slot,
B's intact copy of that packet found no slot and was dropped, and A's copy
failed its FCS.

The trials ran in a copy of the unit testbench in the build folder, with
120-byte copies one period (133 cycles) apart. A is demoted by 1201, sends
k copies that B never sends, and then f copies with a bad FCS whose B
copies follow lag cycles behind, with context 2 held back for the whole run.
A packet counts as lost when no good copy of it reached a context.

The first form kept slots back: copies under rules 4 and 5 took a slot only
while two (or three) were free, and a demoted line's copy that found fewer
went first. On the 24 cells with k + f of at most 8 and a lag of 38 cycles
(400 ns) the committed rule lost 4 cells (k = 4), the two-free reserve 7
(k of 3 or more with f of 2 or more) and the three-free reserve 8 (k of 2
or more with f of 3 or more). A demoted line's copy that goes first because
the reserve is reached and then fails makes its packet's repair a queued
reissue, so the reserve covers only the first failure of a run. That form
was not built.

The rule built ends the demotion when a held copy of the demoted line is
reissued after that line has ended a later copy good (`ab_arbiter`
datasheet 11), so the line's later copies go first and its held copies stop
taking a slot per packet. The slot rules are unchanged. The trials of the
kept RTL (i2) gave the following losses, cells with a loss against cells
run.

| Case                                                          | Committed | i2     |
|---------------------------------------------------------------|-----------|--------|
| k = 0 to 4, f = 1 to 5, lag 38 cycles                         | 5 of 25   | 0 of 25 |
| the same grid, lag 188 cycles (2 us, more than one packet)    | 0 of 25   | 0 of 25 |
| the same grid, lag 1,875 cycles (20 us)                       | 0 of 25   | 0 of 25 |
| fault case: four copies of A alone back to back, then a bad A copy with B 38 cycles behind, token held (120 and 1,400 bytes, and 1,400 bytes with B 188 cycles behind) | 3 of 3 | 0 of 3 |
| A demoted, six copies back to back, B 20 us behind loses the fifth (120 and 1,400 bytes, context 2 ready or held) | 0 of 4 | 0 of 4 |
| 400 random mixes of 8 to 15 packets (both good, A alone, B alone, one copy bad), lags of 38 to 1,875 cycles, context 2 held in two of three | 17 of 400 | 13 of 400 |

Every loss left in the random mixes has four reissues queued in the channel
when a first copy fails and the other line's copy of it finds no slot, as in
README K33. A variant that ends the demotion at the demoted line's good end
while any copy of that line is held lost the same cells. It also ends the
demotion when the other line's copy of the held packet arrives late and goes
first, and by its rule it would let A's copies of `a2_demoted_full` go
first before the slots fill (not run at top level), so it was not kept.

The runs used the flow of the first section, seeds 1 and 2 side by side
(post-route MHz, TRELLIS_COMB from the seed 1 placement, LUT4 and FF from
the synthesis log).

| Run | RTL                                                  | LUT4 | FF   | COMB | Seed 1 | Seed 2 |
|-----|------------------------------------------------------|------|------|------|--------|--------|
| i0  | start of the round (h1, same tools)                  | 1841 | 1517 | 2511 | 124.29 | 123.69 |
| i1  | held copy's release ends the demotion, run count cleared | 1864 | 1519 | 2534 | 121.43 | 123.24 |
| i2  | as i1, run count left as it is                       | 1853 | 1519 | 2523 | 128.09 | 121.64 |

Run i2 is kept. The run count needs no clearing, because it counts only
while the line is demoted and every demotion clears it. The new terms are two
decide flags and the update of the demotion flags in act, and neither the
first-copy decision nor the header number select was changed. The worst
paths are those of h1:

```
i1 seed 1  decide register -> early role -> line_a.send_first -> ctx0_status CE
                                                                    2.02 ns logic, 6.22 ns routing
i2 seed 2  line_b.input_queue.read_ptr -> queue head -> line_b.send_first -> ctx1_bytes CE
                                                                    2.02 ns logic, 6.21 ns routing
ERROR: Max frequency for clock 'decode_clk': 121.64 MHz (FAIL at 125.00 MHz)
```

The unit testbench passes 666 checks (`make test-ab_arbiter`), and the first
beat still takes 3 to 4 cycles. The changed expectations of
`demoted_slots_full` and `held_copy_release` failed 8 checks on the
committed RTL. With the control idle, the demotion flag was cleared 10
cycles after the releasing end token entered the line port, and the
reissue's first beat was taken 16 cycles after it, in both tests. Seeds 3 to 5 were not run, hold time was
not examined, and the unit was not placed inside `feed_core`.

## Window release and demotion end while the other line is idle (i3)

The scan now also releases E when packet E + 63 is settled, as if the wait
timer had run out, and a release by the own line's later good end, the
timer or a full window ends the demotion only while the other line has not
passed E, is up, has not failed E and has no first copy in flight
(`ab_arbiter` datasheet 7 and 11). The window test reads a third copy of
the 16 x 4 window at E - 1, from the `expected` register, so it stays off
the header number select. The run used the flow of the first section,
seeds 1 and 2 side by side.

| Run | RTL                                  | LUT4 | CCU2C | LUT RAM | FF   | COMB | Seed 1 | Seed 2 |
|-----|--------------------------------------|------|-------|---------|------|------|--------|--------|
| i2  | held copy's release ends the demotion | 1853 | 194   | 30      | 1519 | 2523 | 128.09 | 121.64 |
| i3  | as i2, window release, idle test     | 1854 | 197   | 31      | 1520 | 2540 | 117.99 | 122.56 |

```
i3 seed 1  decide register -> lineB_up term -> line_b queue head -> line_b.send_first -> ctx1_first CE
                                                                    2.02 ns logic, 6.46 ns routing
i3 seed 2  line_a.input_queue.write_ptr -> standby write select -> standby.write_addr
                                                                    2.02 ns logic, 6.14 ns routing
ERROR: Max frequency for clock 'decode_clk': 117.99 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock 'decode_clk': 122.56 MHz (FAIL at 125.00 MHz)
```

Both worst paths have the logic depth of i1 and i2 and differ in routing
only. Neither touches the new terms, and the first-copy decision and the
header select are unchanged, so the 10 MHz loss on seed 1 is taken as
placement spread. Both seeds miss 125 MHz. Seeds 3 to 5 were not run, hold
time was not examined, and the unit was not placed inside `feed_core`.

## Header at E + 63 and timer release after a single-line gap (i4)

The control keeps the newest live header numbered E + 63 or E + 64 and
counts the window as full while it stays at that distance, and a release by
the wait timer alone keeps the demotion while the other line has passed
E - 1 (`ab_arbiter` datasheet 7 and 11). The new terms are a 32-bit
register with its valid bit, two look flags and a compare of that register
with `expected`, all registered in look, so the first-copy decision and the
header number select are unchanged. The run used the flow of the first
section, seeds 1 and 2 side by side.

| Run | RTL                                    | LUT4 | CCU2C | LUT RAM | FF   | COMB | Seed 1 | Seed 2 |
|-----|----------------------------------------|------|-------|---------|------|------|--------|--------|
| i3  | as i2, window release, idle test       | 1854 | 197   | 31      | 1520 | 2540 | 117.99 | 122.56 |
| i4  | as i3, header fills window, E - 1 test | 1916 | 213   | 31      | 1556 | 2638 | 125.16 | 130.19 |

```
i4 seed 1  line_b.input_queue.write_ptr -> ctx1_valid terms -> lineA_up term -> ctx1_bytes CE
                                                                    2.02 ns logic, 5.97 ns routing
i4 seed 2  look_seq -> line_a.push_lost
                                                                    2.43 ns logic, 5.26 ns routing
Info: Max frequency for clock 'decode_clk': 125.16 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'decode_clk': 130.19 MHz (PASS at 125.00 MHz)
```

Both seeds pass 125 MHz, seed 1 by 0.16 MHz. The worst paths have the
depth of i1 to i3 and touch none of the new terms, so the gain over i3 is
taken as placement spread, not as a property of the change. The unit grows
by 98 LUT sites to 2,638, 47% over the 1,800 of the budget. Seeds 3 to 5
were not run, hold time was not examined, and the unit was not placed
inside `feed_core`.

## Demotion end at every scan reissue (i5)

A scan reissue of a held copy now ends its line's demotion whatever the
other line is doing (`ab_arbiter` datasheet 11). The look flag `c_before`
and the decide terms `other_idle` and `promote_cause` are gone, and the
decide register `d_promote` is set on every scan reissue. The header
select, the early role and the dispatchers are unchanged. The run used the
flow of the first section with the same Yosys (0.69) and nextpnr (0.11.1)
for both columns, seeds 1 and 2 side by side and seed 3 after them. The i4
row was run again from the RTL of `636b831` and gave its recorded figures.

| Run | RTL                                      | LUT4 | CCU2C | LUT RAM | FF   | COMB | Seed 1 | Seed 2 | Seed 3 |
|-----|------------------------------------------|------|-------|---------|------|------|--------|--------|--------|
| i4  | as i3, header fills window, E - 1 test   | 1916 | 213   | 31      | 1556 | 2638 | 125.16 | 130.19 | 127.11 |
| i5  | as i4, every scan reissue ends demotion  | 1883 | 213   | 31      | 1554 | 2605 | 130.67 | 124.98 | 129.87 |

```
i5 seed 1  line_a.input_queue.write_ptr -> lineA_up term -> line_a.push_lost -> ctx0_ready term -> line_a.input_queue.read_ptr CE
                                                                    1.84 ns logic, 5.82 ns routing
i5 seed 2  line_a.push_lost -> line_b.role_now -> line_b.send_first -> ctx1_ready term -> ctx1_status CE
                                                                    1.84 ns logic, 6.17 ns routing
Info: Max frequency for clock 'decode_clk': 130.67 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock 'decode_clk': 124.98 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock 'decode_clk': 129.87 MHz (PASS at 125.00 MHz)
```

The unit is 33 LUT4 smaller. Seed 2 misses 125 MHz by 0.02 MHz on a
dispatcher path that the change does not touch, with the logic depth of i1
to i4, so the swap between seeds 1 and 2 is taken as placement spread.
Seeds 4 and 5 were not run, hold time was not examined, and the unit was
not placed inside `feed_core`.
