# Envelope Pool Out-of-Context Runs

## 1. Commands

Both units were synthesized and placed alone, from `build/pool/`, with Yosys 0.69 and nextpnr-ecp5 0.11.1 on the LFE5U-85F-8BG756.

```
yosys -p "read_verilog -Irtl/common rtl/common/async_fifo.v rtl/common/sync_bits.v rtl/pool/envelope_buffer.v; synth_ecp5 -nowidelut -top envelope_buffer -json envelope_buffer.json"
yosys -p "read_verilog -Irtl/common rtl/pool/pool_free_list.v rtl/pool/ring_manager.v; synth_ecp5 -nowidelut -top ring_manager -json ring_manager.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json envelope_buffer.json --out-of-context --placer static --pre-pack eb_clocks.py --seed N
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ring_manager.json --out-of-context --placer static --freq 200 --seed N
```

`envelope_buffer` has two clocks, so its targets were set with a pre-pack script (`ctx.addClock("decode_clk", 125)` and `ctx.addClock("link_clk", 200)`), because an LPF `FREQUENCY PORT` constraint makes nextpnr demand pin constraints for every port of an out-of-context block. Seeds 1, 2 and 3 were run side by side.

## 2. Resources

The figures from the Yosys statistics and the nextpnr utilisation reports are listed in the following table.

| Unit              | LUT4  | CCU2C | LUT RAM (DPR16X4) | FF    | TRELLIS_COMB | DP16KD |
|-------------------|-------|-------|-------------------|-------|--------------|--------|
| `envelope_buffer` | 3,292 | 12    | 21                | 2,955 | 3,460        | 64     |
| `ring_manager`    | 5,036 | 496   | 58                | 3,070 | 6,781        | 5      |

Both units together take 10,241 TRELLIS_COMB cells (LUT4, carry and LUT RAM logic as nextpnr counts them) against a budget of 3,500 LUTs, nearly three times over. The envelope buffer's share is almost all datapath: the 3 to 1 selection of 512 bits (about 1,000 LUT4), the encoder of 64 check bits (about 700) and the syndrome and correction of the read side (about 1,500). The ring manager's share comes from state that is kept for every one of the sixteen lanes (list ends, counts, quota compare, head ages), the 16 x 16 head order with its winner logic, the 512-bit payload assembly, and the selection of head, tail and flags by lane in the enqueue, dequeue and reset paths. The per-lane counters that are only used one lane at a time were moved into LUT RAM, which took the ring manager from 7,789 LUT4 and 513 CCU2C in the first version to 5,166 LUT4. The timing work in section 4 then added about 150 LUT4 and 80 CCU2C of pipeline logic. A further cut needs the lane state itself in block RAM, scanned or pipelined, which would lengthen the enqueue to schedule path.

The block RAMs are 64 for the pool, 2 for the queue links of the 2,048 words, 1 for the event markers' links (512 x 18) and 2 for the free list (2,048 x 11), 69 in all against 66 planned. The free list needs its own blocks because the link memories' two ports are taken by the enqueue write and the dequeue read.

## 3. Timing

The routed maximum frequencies are listed in the following table.

| Unit              | Clock        | Target  | Seed 1     | Seed 2     | Seed 3     |
|-------------------|--------------|---------|------------|------------|------------|
| `envelope_buffer` | `decode_clk` | 125 MHz | 166.42     | 157.11     | 165.89     |
| `envelope_buffer` | `link_clk`   | 200 MHz | 160.59     | 179.60     | 168.41     |
| `ring_manager`    | `link_clk`   | 200 MHz | 131.82     | 130.01     | 136.37     |

The write side of the buffer meets its target on every seed. Its worst path is the round robin grant, which fans out to the 1,024 LUTs of the 512-bit selection:

```
Info:   clk-to-q  0.40  0.40 Source grant_..._TRELLIS_FF_Q.Q
Info:    routing  2.47  5.57 Net grant_LUT4_Z_1_D_LUT4_A_Z[2]
Info:      setup  0.00  6.36 Source a_data_TRELLIS_FF_Q_23.DI
```

The 576-bit read of the buffer misses 200 MHz on all three seeds and meets the real 150 MHz on all three. Its worst path is the pool block's output to the first fabric register, with no logic between them:

```
Info:   clk-to-q  4.26  4.26 Source pool.0.8.DOB8
Info:    routing  1.67  5.94 Net pool_out[80] (91,70) -> (63,69)
Info:      setup  0.00  5.94 Source raw_TRELLIS_FF_Q_62.M
```

Yosys maps inferred block RAM to DP16KD with `REGMODE_B` set to `NOREG` (see `brams_map_16kd.v`), so the block's clock to output is 4.26 ns, and 200 MHz leaves 0.74 ns to reach a register. The three seeds route that net in 1.3 to 2.0 ns. The read is already pipelined as far as it can be behind the block: the fabric register, the syndromes, then the correction, four clocks in all. Closing 200 MHz needs the block's output register, which an inferred block does not get, or an instantiated DP16KD, which the unit rules do not allow.

The ring manager misses both 200 MHz and the real 150 MHz on all seeds. Its worst paths are now short in logic and long in routing, for example the capture of the 512-bit frame payload, whose enable and clear reach every payload register:

```
Info: Max frequency for clock 'link_clk': 130.01 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source deq_fire_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.00  7.69 Source deq_fire_..._TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 6.04 ns routing
```

The three seeds end in the payload capture (five LUTs, 6.0 ns of routing), a dequeue flag (six LUTs) and the room memory's write data (two LUTs, 5.9 ns of routing).

## 4. Iterations

The ring manager was placed after every structural change. The runs that decided something are listed in the following table (worst of the seeds run, MHz).

| Version | Change                                                                                 | LUT4  | Fmax       |
|---------|----------------------------------------------------------------------------------------|-------|------------|
| 1       | first complete version, counts in registers, pick and act in one clock                | 7,789 | 54.7       |
| 2       | counts into LUT RAM, event counts into LUT RAM, single-node flag, backlog class first | 5,166 | not placed |
| 3       | decide and act in separate clocks, registered walk and reset lanes, event index list  | 4,899 | 71.2       |
| 4       | link block outputs registered, successor update in its own clock                      | 4,860 | 85.0       |
| 5       | contest set and winner registered, idle path                                           | 4,907 | 102.3      |
| 6       | count increment a clock later, pool limit compared for both outcomes                   | 4,924 | 103.1      |
| 7       | room update in two clocks, data enqueue decided and applied in two clocks             | 4,911 | 102.8      |
| 8       | one-hot dequeue lane, event count update in two clocks                                 | 4,894 | 115.2      |
| 9       | balanced first-lane encoder, event walk start computed at descriptor load              | 4,946 | 112.8      |
| 10      | enqueue and sequencer exclusive by lane, registered walk release                       | 4,991 | 117.7      |
| 11      | exclusivity from registered values, event candidate over two clocks                    | 4,950 | 111.7      |
| 12      | fourth room stage, one-hot selects for the decision registers                          | 4,978 | 116.8      |
| 13      | a send in the room load clock carried as a pending decrement                           | 4,996 | 115.0      |
| 14      | lane size registered one room stage earlier                                            | 5,036 | 130.0      |

Each step was taken from the worst path of the previous run. Until version 13 those paths were of one kind: a registered state bit, a 16-way selection or reduction by lane, a decision, and the clock enables of many registers, eight to ten LUTs with 0.6 to 1.0 ns of routing each. In version 14 the worst paths have two to six LUTs, and routing is four fifths of the delay. The next steps are duplicated enables for the 512-bit payload capture and the per-lane registers, and a register on the room memory's write data.

## 5. Latency

The self-check testbench (a scratch bench, not committed) measured the time from the buffer's acceptance of an envelope to `frm_valid` for its frame, with the link ready and nothing else queued. The minimum, over a low-rate run (2% offer rate per packer, link always ready, measured after start-up), was 107.3 ns in version 5, where the frame was decided in the clock that queued the word, and is 112.0 ns in version 14, where the descriptor is decided and applied in two clocks. Of that, nine `link_clk` clocks (60 ns) run from the descriptor's appearance to `frm_valid`. The latency budget allots about 99 ns to these steps together (59 ns for encode, write and descriptor crossing, of which the packer's share is not in these units, and 40 ns for the ring manager, the read, the ECC and the CRC in `link_tx`). The read behind the block alone takes four clocks (27 ns).

## 6. Not run or not met

- `ring_manager` does not meet 150 MHz (the real clock) or 200 MHz (the target) on any seed. The routed figures are 130.0 to 136.4 MHz.
- The buffer's read port misses the 200 MHz target on all seeds (160.6 to 179.6 MHz) and meets 150 MHz.
- Both units are about three times over the 3,500 LUT budget.
- The idle latency (112 ns from acceptance to frame offer, before the CRC in `link_tx`) is above the budget's allotment of about 99 ns for these steps.
- Hold times were not examined, and no run combined the units with the rest of the design.

## 7. Simulation

A scratch self-check testbench in the build folder (Verilator 5.046, `--binary --timing`) drives both units together: three packers with random lanes, events and reissued envelopes, ECC single and double errors written into pool words after their write, a link that takes frames at a random rate, and a host model that returns reader positions, stops two consumers for a while and resets lane 6 mid-traffic with 89 to 109 envelopes queued or dropped for it (none in the low-rate run). It checks per-lane order, exactly one delivery of every accepted envelope or a drop counted in a later frame, sequence words, ring occupancy, event masks and dropped counts, payload bytes after correction, the acceptance limits (quota, 32 words without room, 2,000 data words), the token (never granted twice, returned within 400 clocks of its lane losing room) and the free word count at the end. Five variants pass (seeds 1, 3, 5, 7, 9; offer rates 2% and 40%; link ready 15% to 100%; event rate 3% and 12%). Planted faults are caught: a sequence word off by one (4,648 errors), no token return on loss of room (1 error) and no lane limit (432 errors). A short four-state run in Icarus 13 shows no unknown control output in the 400 clocks after reset.

## 8. Second revision: block output registers, speculative read, reclaim

### 8.1 Commands

The units now instantiate their block RAMs through `rtl/common/ebr_outreg.v`, which is added to both reads. The runs were made from `build/linkside/`, seeds 1 to 3 side by side.

```
yosys -p "read_verilog -Irtl/common rtl/common/async_fifo.v rtl/common/sync_bits.v rtl/common/ebr_outreg.v rtl/pool/envelope_buffer.v; synth_ecp5 -nowidelut -top envelope_buffer -json envelope_buffer.json"
yosys -p "read_verilog -Irtl/common rtl/common/ebr_outreg.v rtl/pool/pool_free_list.v rtl/pool/ring_manager.v; synth_ecp5 -nowidelut -top ring_manager -json ring_manager.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json envelope_buffer.json --out-of-context --placer static --pre-pack eb_clocks.py --seed N
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ring_manager.json --out-of-context --placer static --freq 200 --seed N
```

### 8.2 Cause and fix

The buffer's read side missed 200 MHz only because the inferred pool blocks have no output register. Yosys maps inferred block RAM with `REGMODE_B = NOREG`, and neither its DP16KD library for `memory_libmap` nor the pass's options offer the register, so the blocks are now instantiated with `REGMODE_B = OUTREG` (0.72 ns clock to output instead of 4.26 ns). The long routes from the 64 blocks then ended in a syndrome tree seven LUTs deep, so the first stage now forms each block's share of the syndrome and parity (two LUTs), the second sums the shares, the third corrects, and the error flags come a clock after the data. The read takes five clocks instead of four.

The ring manager's worst paths in version 14 were the capture of the 512-bit payload and the room memory's write data. The payload is no longer registered here: `frm_payload` is `rd_data` with the filled-in fields laid over it, and the buffer holds its read data until the next read. The room is now sent - reader modulo 2^21 against a stored size mask, so a send and a reader position each write their own memory, through pipelines of four clocks. The decision was split into a proposal from registered choices and a commit, the block RAMs of the links and the free list got output registers, and every path that the following runs showed (lane reset start, drop counting, walk checks, free-list push, room checks, event sorting) was registered once more. The rounds are listed in the following table (MHz, LUT4 from Yosys).

| Round | Change                                                                                                   | LUT4  | Seed 1 | Seed 2 | Seed 3 |
|-------|----------------------------------------------------------------------------------------------------------|-------|--------|--------|--------|
| 14    | first revision, as above                                                                                 | 5,036 | 131.84 | 137.51 | 132.15 |
| r1    | payload not registered, link and free list blocks with output registers, counts and reader low bits in LUT RAM, speculative read, reclaim, event rules, wait bound | 4,777 | 88.43 | 92.65 | 90.92 |
| r2    | drop without the reset term, freed words counted a clock later, registered lane reset start               | 4,803 | 96.18  | 98.51  | 93.55  |
| r3    | speculative read independent of the decisions, registered position and size starts and overdue flag      | 4,901 | 115.90 | 115.34 | 119.25 |
| r4    | proposal and commit in separate clocks                                                                   | 4,876 | 116.69 | 121.64 | 125.64 |
| r5    | walk's busy check registered, drop counted a clock later, free-list push registered                      | 4,909 | 120.95 | 128.87 | 125.14 |
| r6    | empty and lost events registered at sorting                                                              | 4,926 | 126.28 | 127.10 | 126.25 |
| r7    | ring size read a stage later, read address chosen at the decision                                        | 5,026 | 128.09 | 138.89 | 129.35 |
| r8    | descriptor lanes pending from arrival, usability recorded with the proposal, enqueue tail registered, walk two clocks a lane, proposals while a frame is offered | 5,122 | 139.55 | 138.05 | 138.75 |
| r9    | fifth send stage, third position stage, lane reset waits for an event walk                               | 5,219 | 147.12 | 146.16 | 146.24 |
| r10   | ring sizes stored as masks, proposals from the winner a clock later, event lanes counted after sorting    | 5,559 | 148.10 | 146.43 | 134.21 |
| r11   | population count as a tree                                                                               | 5,558 | 142.80 | 139.24 | 148.21 |
| r12   | order kept: proposals only when idle, from the winner itself, room written back at the fourth send stage, locked lanes kept in the contest; a word counts against its quota until taken | 5,504 | 150.47 | 147.75 | 143.41 |

From round r8 on, the worst paths have two to six LUTs and routing is three quarters of their delay, for example in round r12, seed 3:

```
Info: Max frequency for clock 'link_clk': 143.41 MHz (FAIL at 200.00 MHz)
Info: 2.29 ns logic, 4.68 ns routing
```

The figures move by 10 MHz between rounds that touch nothing on the worst path, which is placement noise of a unit spread over about 7,000 cells. Round r12 undid three timing steps of rounds r8 to r10 because the committed unit testbench showed frames of three lanes leaving out of enqueue order: a lane just sent, or one with a reader position being applied, was missing from the contest when the next frame was proposed. The next frame is now proposed in the clock after a take, which offers frames nine clocks apart under load, the link's own rate.

### 8.3 Resources

The figures of the final rounds are listed in the following table, before and after this revision (Yosys cells, and TRELLIS_COMB and FF from the nextpnr utilisation of seed 1).

| Unit              | Round | LUT4  | CCU2C | DPR16X4 | TRELLIS_COMB | FF    | DP16KD |
|-------------------|-------|-------|-------|---------|--------------|-------|--------|
| `envelope_buffer` | before | 3,199 | 12    | 21      | 3,367        | 2,955 | 64     |
| `envelope_buffer` | after  | 3,262 | 12    | 21      | 3,430        | 3,277 | 64     |
| `ring_manager`    | before | 5,036 | 496   | 58      | 6,774        | 3,070 | 5      |
| `ring_manager`    | after  | 5,504 | 329   | 66      | 6,844        | 2,737 | 5      |

The area did not shrink. The ring manager lost its payload register (512 FF and about 330 LUT4 of overlay), 167 carry cells of per-lane counters and compares, and 32-bit reader and room words, but the pipelining for timing, the handed-out queue for reclaim, the event rules and the stored size masks took more than that back. The largest remaining structure is the age order (16 x 16 matrix and sixteen 6-bit ages, about 810 LUT4 and 100 carry cells, measured by removing it). The buffer's read side grew by the per-block shares (about 1,000 LUT4 for what was a 700 LUT4 syndrome), which buy the 200 MHz read.

### 8.4 Timing

The routed maximum frequencies are listed in the following table.

| Unit              | Clock        | Target  | Before (seeds 1, 2, 3)        | After (seeds 1, 2, 3)      |
|-------------------|--------------|---------|-------------------------------|----------------------------|
| `envelope_buffer` | `decode_clk` | 125 MHz | 166.42, 157.11, 165.89        | 166.17, 167.20, 170.68     |
| `envelope_buffer` | `link_clk`   | 200 MHz | 160.59, 179.60, 168.41        | 226.86, 224.62, 230.79     |
| `ring_manager`    | `link_clk`   | 200 MHz | 131.84, 137.51, 132.15        | 150.47, 147.75, 143.41     |

The before figures of the ring manager were measured again on the committed files in this revision. The buffer's read side meets 200 MHz on all three seeds. The ring manager misses 200 MHz on every seed and meets the real 150 MHz on seed 1 only.

### 8.5 Latency

A scratch bench (`build/linkside/sim/tb_lat.sv`, not committed) runs the buffer, the ring manager and `link_tx` together with an acknowledging bridge and sends 200 single envelopes, spaced out, into empty lanes. It ran on the committed files and on the files of this revision. The results are listed in the following table.

| Measure                                                   | Before          | After           |
|-----------------------------------------------------------|-----------------|-----------------|
| descriptor shown to `frm_valid` (idle path, clocks)       | 9               | 7               |
| buffer acceptance to `frm_valid`, minimum                 | 112.0 ns        | 98.7 ns         |
| descriptor shown to header on `word` (clocks)             | 18 to 26        | 15 to 23        |
| buffer acceptance to header on `word`                     | 172.1 to 232.0 ns | 152.3 to 211.9 ns |

The spread of eight clocks is the phase of the frame in progress. The 40 ns that the budget gives the ring manager, the read, the correction and the CRC is not met: the read alone takes six clocks from the descriptor (speculative read, block, output register, three fabric stages), the dropped count sum one, and `link_tx` eight from the take to the header, of which the 128-bit CRC engine takes seven (see the link run record).

### 8.6 Simulation

The scratch bench of section 7 was extended (in `build/linkside/sim/`): ECC errors are written into the block models, the packer puts its own drop counts (1 to 5) into a quarter of the data envelopes and the bench checks that every frame's dropped field is at least that and that the reported drops add up, a write side reset (both crossings and the write side held for 20 `decode_clk` clocks, `reclaim` high) can be made twice mid-traffic, the event wait is measured against the limit, and the take spacing under backlog is recorded. The runs of the final files are listed in the following table (Verilator 5.046).

| Run                                                        | Result                                                            |
|------------------------------------------------------------|-------------------------------------------------------------------|
| five variants of section 7 (seeds 1, 3, 5, 7, 9)           | pass                                                              |
| write side reset twice, seed 21                            | pass, 19 and 18 envelopes lost in flight, all 2,030 free words back |
| event wait limit 16 and 4, sustained traffic               | pass, longest wait 18 and 6 data frames                           |
| event wait limit 255 (bound off in effect)                 | pass, longest wait 96 data frames                                 |
| link always ready, 60% offer                               | pass, frames taken 9 clocks apart under backlog                   |
| reclaim disabled in a copy of the unit (planted fault)     | fails: drops reported do not match the envelopes skipped          |
| wait bound disabled in a copy of the unit (planted fault)  | `ERROR event waited 228 data frames, limit 16`                    |
| committed unit testbench (`make test-pool`, as it stood)   | 15,663 checks pass; every failure is the read latency: data checked four clocks after `rd_en` (now five) and the specification's two |

A four-state run in Icarus 13 shows no unknown control output in the 400 clocks after reset, and the ring manager raises `desc_ready` 50 clocks after `link_rst`.

### 8.7 Not run or not met

- `ring_manager` misses 200 MHz on every seed (143.4 to 150.5 MHz) and 150 MHz on two of three. The remaining paths are routing over a unit of about 7,000 cells. The next steps are to replace the age matrix with a pipelined tournament over head stamps and to move the list ends into LUT RAM, both of which shrink the unit.
- Neither unit is smaller. The pool units take about 10,270 TRELLIS_COMB cells against 3,500.
- The latency of section 8.5 is above the budget's allotment.
- The committed unit testbench checks the read data four clocks after `rd_en`; with the five-clock read its read-path checks fail, and the rest pass.
- A packer drop count in an envelope that the ring manager drops is lost (only the drop itself is counted).
- Hold times were not examined.

## 9. Third revision: lane state in LUT RAM

### 9.1 Commands

The synthesis and placement commands are those of section 8.1, run from `build/ooc/` with one folder per round. Every ring manager round was placed at seeds 1, 2 and 3 side by side, apart from round a3 (seeds 1 and 2) and round a6 (seed 1). The TRELLIS_COMB and FF figures are from the nextpnr utilisation of seed 1.

### 9.2 Cause and fix

Knock-out runs of the starting files showed where the ring manager's cells went. With the age order removed (every cell constant) the unit lost 831 LUT4, 102 CCU2C and 223 FF. With the frame overlay removed it lost 320 LUT4 and 301 FF. Most of the rest was state kept in registers for every lane and read back through a 16-way selection by lane: the list tails (read by the enqueue, the walk, the lane reset and the successor check), the heads (read by the proposal, the dequeue and the lane reset) and the ring size masks (read by the send and position paths). Each such read of a 12-bit or 21-bit register bank costs about ten LUT4 a bit.

The tails now sit in LUT RAM. The enqueue, the walk and the start of a lane reset never read a tail in the same clock, so they share one read port, and the successor check has its own. The heads can be written twice in one clock (a new head in an empty lane and a successor in another), so they are held in two LUT RAM copies, one per writer, with a flag per lane naming the copy that holds the head. The flag is registered with the lane at a proposal, a decision and a marker visit, because selecting it by lane in the read clock put the LUT RAM read on the worst path of round a2. The marker flag and event index of every head stay in registers for the scheduler. The ring sizes are kept as log2 in LUT RAM with a written flag, as the quotas already were, and expanded into the mask after the read. The age order cells lost their reset. A cell is cleared by its flop's synchronous reset when its row lane gets a new head, which leaves one LUT for its data, and every lane's row and column are rewritten when it gets a head, before it can contend. The free list's word count is a running count instead of a sum of six terms.

Rounds a8 to a11 took the worst paths of the previous round. The enqueue lane is the OR of the data and walk one-hots, each gated by its own fire. The lanes of the held descriptor are registered at the take. The walk's next lane, its entry flag and the last-lane flag are prepared in the clock after the remaining lanes change, which is never a step clock. The empty-winner fallback is detected from the registered winner, which is the same decision in the same clock and keeps the 16-bit zero test off the winner's path. Round a12 registered the lanes with a marker head before the event candidate's first-lane pick. It removed that path from seed 1 but the three seeds came out lower, so it was reverted.

In the buffer, the overall parity bit of each codeword is taken from the 35 data bits whose Hamming position has an even weight. It is the same bit as the parity over the data and the seven check bits, which was checked in Python over 10,000 random words and by `make test-pool`.

The rounds are listed in the following table (ring manager, MHz at 200 MHz requested).

| Round | Change                                                        | LUT4  | CCU2C | LUT RAM | TRELLIS_COMB | FF    | Seed 1 | Seed 2 | Seed 3 |
|-------|---------------------------------------------------------------|-------|-------|---------|--------------|-------|--------|--------|--------|
| r12   | starting point (section 8)                                    | 5,504 | 329   | 66      | 6,844        | 2,737 | 150.47 | 147.75 | 143.41 |
| a1    | list tails in LUT RAM, one shared enqueue read                | 4,894 | 329   | 72      | 6,270        | 2,545 | 145.84 | 155.11 | 140.21 |
| a2    | heads in two LUT RAM copies with a copy flag per lane         | 4,493 | 329   | 90      | 5,977        | 2,465 | 147.62 | 145.35 | 143.60 |
| a3    | copy flag registered with the lane, head read at the commit   | 4,506 | 329   | 90      | 5,990        | 2,457 | 136.91 | 147.19 | not run |
| a4    | ring sizes as log2 in LUT RAM                                 | 4,129 | 331   | 94      | 5,645        | 2,137 | 149.41 | 151.91 | 143.74 |
| a5    | order cells cleared by synchronous reset, not reset           | 3,983 | 331   | 94      | 5,499        | 2,137 | 146.74 | 147.69 | 138.97 |
| a6    | new-head write from the registered occupancy                  | 3,971 | 331   | 94      | 5,487        | 2,137 | 146.37 | not run | not run |
| a7    | free word count as a running count                            | 3,896 | 325   | 94      | 5,396        | 2,149 | 137.04 | 144.18 | 140.25 |
| a8    | enqueue lane gated by each source's fire                      | 3,912 | 325   | 94      | 5,412        | 2,149 | 145.60 | 153.12 | 143.31 |
| a9    | pending descriptor lanes registered at the take               | 3,892 | 325   | 94      | 5,392        | 2,165 | 145.75 | 151.79 | 150.78 |
| a10   | next walk lane prepared a clock ahead                         | 3,892 | 325   | 94      | 5,392        | 2,187 | 149.57 | 151.40 | 149.08 |
| a11   | empty winner detected from the registered winner              | 3,892 | 325   | 94      | 5,392        | 2,188 | 152.23 | 157.80 | 149.59 |
| a12   | marker heads registered before the event pick (reverted)      | 3,900 | 325   | 94      | 5,400        | 2,204 | 147.80 | 143.64 | 152.53 |

The seed 2 and 3 figures of round r12 are those of section 8.2, and seed 1 was run again with the same result. The committed files are those of round a11. The buffer went from 3,262 to 3,196 LUT4 (3,430 to 3,364 TRELLIS_COMB) with the parity change, and its other figures are unchanged. Both units together fell from 10,274 to 8,756 TRELLIS_COMB.

### 9.3 Timing

The ring manager still misses 200 MHz on every seed. It now meets the real 150 MHz on seeds 1 and 2 and misses it by 0.4 MHz on seed 3. The figures move by up to 15 MHz between rounds that touch nothing on the worst path, as in section 8.2, so single rounds are judged against that noise. Moving one block of continuous assignments in the source, with no change of logic, gave 3,895 LUT4 and 149.95, 145.37 and 150.04 MHz instead of the figures of round a11, and the committed files keep the order of round a11. The worst paths of round a11 are:

```
Info: Max frequency for clock 'link_clk': 152.23 MHz (FAIL at 200.00 MHz)
Info: 2.28 ns logic, 4.29 ns routing
Info: Max frequency for clock 'link_clk': 157.80 MHz (FAIL at 200.00 MHz)
Info: 1.48 ns logic, 4.86 ns routing
Info: Max frequency for clock 'link_clk': 149.59 MHz (FAIL at 200.00 MHz)
Info: 1.65 ns logic, 5.03 ns routing
```

Seed 1 ends in the event candidate's first-lane pick (the lanes with a marker head, then a 16-bit carry). Seed 2 runs from the walk's release through `desc_ready` into a clock enable of the reclaim queue, six LUTs. Seed 3 ends in the event ready flag (the marker compare of every lane, then two 16-bit reductions), seven LUTs. Routing is two thirds of the delay on all three. Reaching 200 MHz needs about five LUTs on every path, which means splitting the descriptor acceptance, the event choice and the winner over one more clock each. The winner cannot take one. A lane just sent enters the registered winner in the clock before the next proposal (commit in clock 0, room updated at the end of clock 5, contest registered in clock 6, winner in clock 7, earliest take in clock 7, proposal in clock 8), so the room update after a send would have to be a clock shorter first.

The buffer was placed at seeds 1 to 3 with the new encoder. The results are listed in the following table.

| Clock        | Target  | Seed 1 | Seed 2 | Seed 3 |
|--------------|---------|--------|--------|--------|
| `decode_clk` | 125 MHz | 193.27 | 184.57 | 167.53 |
| `link_clk`   | 200 MHz | 228.94 | 233.70 | 227.27 |

### 9.4 Latency

A scratch bench (`build/ooc/lat/tb_lat.sv`, not committed) runs both units with an always-ready link and sends 200 envelopes, 20 to 26 `decode_clk` clocks apart, into lanes whose ring size is 2^20. On the starting files and on round a11 alike, every frame is offered seven `link_clk` clocks after its descriptor was shown, and 88.0 to 94.7 ns after the buffer accepted the envelope. The seven clocks are set by the buffer's read. The speculative read is registered in the clock that takes the descriptor, the data follow `rd_en` by five clocks and the error flags by six, and the frame is offered with the flags because bit 7 of byte 1 depends on them. Starting the read in the descriptor's own clock would save one clock, but it makes `rd_en` and `rd_addr` combinational from the descriptor FIFO to the 64 pool blocks, so it was not done. The top-level scenario `wire_rate` gives the same latency figures as before (1,611 live envelopes, best 403.0 ns, mean 514.0 ns, worst 1,014.2 ns).

### 9.5 Simulation

`make test-pool` passes after every round (12,958 checks) and `make lint` is clean. The seven top-level scenarios `wire_rate`, `gap_single`, `full_lane`, `l1_pool_full`, `l4_token_stopped`, `r3_reissue_order` and `link_drop` report no compare failure other than latency on rounds a5, a9 and a11. Every scenario still fails its latency check, as before. The four-state run in Icarus (`tb/top/run_icarus.sh gap_single`) passes on rounds a8 and a11. The running free count was compared with the old six-term sum on every clock of one `make test-pool` run in a scratch copy, with no difference. No committed test reaches the fallback for an empty winner. In scratch copies of rounds a10 and a11 with every order cell forced to zero, so that any two contending lanes leave the winner empty, the unit testbench gave the same 11,613 frames in the same clocks for both, and failed the same two checks in both (the enqueue order of three lanes, and 734 envelopes not delivered within the time limit of the link reset test). The cause of the second was not examined.

### 9.6 Not run or not met

- `ring_manager` misses 200 MHz on every seed (149.6 to 157.8 MHz in round a11).
- Both units together take 8,756 TRELLIS_COMB cells against the budget of 3,500 LUTs. The buffer alone needs about 3,200 for its fixed datapath (the 3 to 1 selection of 512 bits, eight encoders and eight decoders), so the budget cannot be met with SECDED on a 576-bit word. The ring manager's age order (about 890 cells after round a5) and frame overlay (about 320 LUT4) are the largest remaining structures.
- The latency of seven clocks from descriptor to frame is unchanged, and the budget's allotment is still not met.
- The pipelined tournament over head stamps suggested in section 8.7 was not built. It needs at least two more clocks from the contest set to the winner, which the proposal after a take does not have.
- Hold times were not examined.

## 10. Fourth revision: events off the data path

### 10.1 Cause

A per-entry latency trace of `wire_rate` showed every envelope over 700 ns waiting behind the channel reset event (all sixteen lanes) that follows each channel's first packet. The event held the descriptor stream for its whole walk of two clocks a lane, and its lanes were pending throughout, so no frame was sent either. Its frame was captured only after the sixteen marker visits and five hold clocks, and lanes whose data descriptor was in handling at the proposal were left out, which split the event into two frames:

```
frame 342950.0 342950.0 2 0 0 0 1 0 4 fe6f
frame 343036.7 343036.7 2 0 0 0 1 0 4 0190
entry 343250.0 7 1 B 1 7 ... 990.2 over
```

### 10.2 Fix

The dropped counts moved from LUT RAM into registers, so an event frame takes and clears the counts of all its lanes when it starts and is offered as soon as its read is done. The visits then run in the background and give way to the dequeue of a data frame and to a reader position, and data frames are decided while they go on. An event lane is released to the enqueue stage by the room update of its own visit instead of at the end of the whole run.

The event descriptor is released a clock after its allocation. Empty lanes that are out of the scheduler's reach take the marker in their head registers at once, and their tail and head memories are fixed up later, one lane a clock. Only occupied lanes are walked. Data descriptors are checked during the walk, and a lane of the mask accepts data once it has been walked or fixed up. The lane of a waiting descriptor is walked, fixed up and visited first. A lane whose data descriptor is only being appended behind the marker takes the event, so the frame no longer splits. The trace of the same event now reads:

```
frame 344196.7 344196.7 2 0 2 0 1 0 4 ffff
```

Three timing repairs followed the first placement: the walk, fix-up and visit priorities are registered and applied after the lane search, a visit no longer reads the head memories (the head it removes is its own event's marker), the descriptor is released from a register, the drop increment is registered, and the data check sees the busy, event and walk lanes through a register that also takes the lanes scheduled in the clock before.

### 10.3 Results

`TBTOP_BUILD=$PWD/build/tbtop tb/top/run_verilator.sh --jobs 3 --plusargs +latency_trace` was run on the eight scenarios of the following table, before (merged pool area round) and after (round e4 of section 10.3). The count is the trace's count of live envelopes over 700 ns. No scenario reports a compare failure other than latency, before or after.

| Scenario           | Best (ns) | Mean before | Mean after | Worst before | Worst after | Over before | Over after |
|--------------------|-----------|-------------|------------|--------------|-------------|-------------|------------|
| `wire_rate`        | 403.0     | 514.0       | 510.7      | 1,014.2      | 689.1       | 15          | 0          |
| `gap_single`       | 416.5     | 499.2       | 497.9      | 785.6        | 614.2       | 2           | 0          |
| `full_lane`        | 413.1     | 1,082.7     | 1,079.7    | 47,441.6     | 47,441.6    | 49          | 45         |
| `l1_pool_full`     | 477.6     | 189,387.9   | 188,196.9  | 265,243.4    | 276,699.4   | 2,160       | 2,111      |
| `l4_token_stopped` | 413.1     | 507.1       | 503.2      | 855.4        | 641.6       | 4           | 1          |
| `r3_reissue_order` | 413.1     | 502.0       | 497.6      | 855.4        | 611.4       | 3           | 0          |
| `link_drop`        | 413.1     | 1,182.2     | 1,180.7    | 17,365.6     | 17,365.6    | 263         | 253        |
| `reset_decode`     | 413.1     | 501.1       | 496.1      | 1,015.4      | 655.4       | 10          | 0          |

`wire_rate`, `gap_single`, `l4_token_stopped`, `r3_reissue_order` and `reset_decode` now pass. The envelope over 700 ns in `l4_token_stopped` is the exempt reissue. The worst cases of `full_lane`, `l1_pool_full` and `link_drop` are stopped lanes, a full pool and link retraining. In `l1_pool_full` the worst figure rose from 265,243.4 to 276,699.4 ns, because a data descriptor is now checked a clock later after its lane is released, which changes which envelopes the full pool drops. The cause of the longer wait itself was not examined. One event case remains in `full_lane`: two channel reset events 260 ns apart, where the second waits for the fix-ups of the first and an envelope of lane 0 waits behind both (797.1 ns).

The unit was synthesized and placed with the commands of section 8.1, seeds 1 to 3 side by side. The results are listed in the following table.

| Measure                 | Round a11 | This revision |
|-------------------------|-----------|---------------|
| LUT4                    | 3,892     | 4,791         |
| CCU2C                   | 325       | 453           |
| TRELLIS_DPR16X4         | 94        | 89            |
| TRELLIS_FF              | 2,188     | 2,631         |
| TRELLIS_COMB (seed 1)   | 5,392     | 6,581         |
| Fmax seed 1, 2, 3 (MHz) | 152.23, 157.80, 149.59 | 135.69, 129.80, 130.40 |

The rounds of this revision are listed in the following table (MHz, seeds 1, 2, 3).

| Round | Change                                                                   | Seed 1 | Seed 2 | Seed 3 |
|-------|--------------------------------------------------------------------------|--------|--------|--------|
| e1    | all of section 10.2, priorities chosen combinationally before the search | 117.30 | 113.12 | 118.85 |
| e2    | walk and fix-up priorities registered, visit order fixed at frame start  | 130.67 | 144.86 | 137.91 |
| e3    | visits read no head memory, priorities applied after the search, descriptor released from a register, drop increment registered | 127.88 | 124.84 | 133.51 |
| e4    | busy, event and walk lanes seen by the data check through a register    | 135.69 | 129.80 | 130.40 |

The worst paths of round e4 run from the proposal lanes through the data check into the speculative read start (nine LUTs), from the walk's priority choice into the drop counting, and from the visit's lane choice into the enqueue lane of the tail memory, with routing two thirds of the delay:

```
Info: Max frequency for clock 'link_clk': 129.80 MHz (FAIL at 200.00 MHz)
Info: 2.58 ns logic, 5.12 ns routing
Info: Max frequency for clock 'link_clk': 130.40 MHz (FAIL at 200.00 MHz)
Info: 2.18 ns logic, 5.49 ns routing
```

### 10.4 Not run or not met

- `ring_manager` is slower than round a11 on every seed (129.8 to 135.7 MHz against 149.6 to 157.8 MHz) and misses the real 150 MHz. The data check and the walk and visit choices, which now share the enqueue lane and the drop counting, need another registered stage each.
- The unit grew by 1,189 TRELLIS_COMB cells, mostly the sixteen 16-bit dropped counters with their incrementers and 256 flops.
- Two events in a row still delay data behind both (`full_lane`, 797.1 ns), because the next event waits for the previous one's fix-ups.
- `make test-pool` (12,958 checks) passed after every step, but it did not catch a fault of an intermediate step in which the event lanes were released from the enqueue stage before their visits. That fault showed only in `link_drop` as a duplicated and a missing envelope. The unit bench has no check of a data descriptor arriving for a lane of an event frame whose visits are under way.
- The latency histogram of `wire_rate` shows one envelope in the 700 to 750 ns bin while its worst figure is 689.1 ns and the check passes. The cause was not examined.
- The four-state run in Icarus (`tb/top/run_icarus.sh gap_single`) passes on the final files. It first failed to build, because the lane registers used three walk registers and `decide_fast` before their declarations, which Verilator and Yosys accept and Icarus does not.
- The netlist smoke test and the other short scenarios were not run.

## 11. Fifth revision: two events in a row

### 11.1 Cause

In `sub_change` one envelope of lane 8 arrived 741.6 ns after its entry's last byte. The trace shows it behind the channel 1 reset event, which was sent 267 ns after the channel 2 reset event:

```
frame 234236.7 234236.7 2 0 2 0 1 0 4 ffff
frame 234503.3 234503.3 2 0 1 0 1 0 4 ffff
frame 234576.7 234576.7 1 8 0 0 2 0 1 0000
entry 234710.0 8 0 A 2 0 233968.4 83.6 21.3 -55.0 21.3 42.7 32.0 10.7 110.0 286.7 0.0 133.3 741.6 over
```

A scratch copy of the unit with `$display` on the enqueue stage and the sequencer gave the order of events. The first event found all sixteen lanes empty, took its markers in the head registers and then spent sixteen clocks on fix-ups of the tail and head memories (234,163 to 234,263 ns). The second event descriptor was taken at 234,157 ns and held `desc_ready` low until the fix-ups ended, 120 ns in all, so the envelope's descriptor waited in the FIFO behind it (110 ns in the `desc` stage). By then the first event frame had been sent and its visits had emptied lanes 0 to 5 only. The second event walked lanes 6 to 15 at two clocks a lane (234,303 to 234,437 ns), the envelope's descriptor waited for the walk of lane 8, and the second event frame could not be proposed until the walk was done.

### 11.2 Fix

The fix-ups are gone. A lane whose marker is placed in its head registers is flagged stale, and its tail is rebuilt as the marker of `lone_event` in that lane whenever the enqueue, the walk or a lane reset reads it. Only one event index is needed, because the next event places its markers this way only if every stale lane is in its mask. Such a lane holds a lone marker, and it takes the new marker as a follower, with no link entry. The visit of the lone marker fetches no successor and makes the follower the head from `lone_event`, as a marker placed in an empty lane is. A lone marker that is visited in the clock the follower arrives, or before it, leaves an empty lane, and the follower becomes a new head there, so followers need no exclusion of lanes in an event frame already proposed. A third event that finds followers still in place, or a stale lane outside its mask, walks all its lanes. Stale lanes accept data at once, and the walk flags (`walk_pending` and `walk_hold`) became one register.

The trace of the same envelope now reads:

```
frame 234236.7 234236.7 2 0 2 0 1 0 4 ffff
frame 234430.0 234430.0 2 0 1 0 1 0 4 ffff
frame 234503.3 234503.3 1 8 0 0 2 0 1 0000
entry 234650.0 8 0 A 2 0 233968.4 83.6 21.3 -55.0 21.3 42.7 32.0 10.7 43.3 280.0 0.0 146.7 681.6
```

The descriptor is taken at once (43.3 ns). The second event frame still waits for the 16 visits of the first and five clocks, by the rule of 6.6 in the ring manager datasheet, and the envelope waits behind it (280.0 ns).

A first version rebuilt the tail of any lone marker lane from the event index in its head registers. The 16-way selection of those registers on two read ports cost 250 LUT4, and the shared `lone_event` replaced it. A second version made the follower the head through the successor pipeline, which carried two flags for three clocks and a selection of the successor node. The step at the dequeue replaced it (4,933 to 4,922 LUT4).

### 11.3 Results

`TBTOP_BUILD=$PWD/build/tbtop tb/top/run_verilator.sh --jobs 2 --plusargs +latency_trace` was run on the scenarios of the following table on the starting files (main at `56cec61`), and the same command with `--jobs 3` and `ci` on this revision. Latency figures are in ns, and a scenario passes when it reports no failed check. No scenario reports a compare failure other than latency, before or after. `two_failed_copies` fails its latency check on four envelopes in both runs, for the reason listed with it in the known issues. The other 18 short scenarios, run on this revision only, pass.

| Scenario            | Mean before | Worst before | Mean after | Worst after | Before | After |
|---------------------|-------------|--------------|------------|-------------|--------|-------|
| `sub_change`        | 445.2       | 741.6        | 444.9      | 681.6       | fail   | pass  |
| `full_lane`         | 437.0       | 561.1        | 437.0      | 561.1       | pass   | pass  |
| `wire_rate`         | 440.3       | 602.2        | 440.3      | 602.2       | pass   | pass  |
| `gap_single`        | 424.4       | 542.2        | 424.4      | 542.2       | pass   | pass  |
| `link_drop`         | 435.9       | 613.6        | 435.9      | 613.6       | pass   | pass  |
| `fcs_first`         | 429.7       | 544.5        | 429.9      | 544.5       | pass   | pass  |
| `fcs_standby`       | 446.9       | 587.4        | 446.9      | 587.4       | pass   | pass  |
| `fcs_both`          | 446.0       | 556.0        | 446.0      | 556.0       | pass   | pass  |
| `r1_overtake`       | 434.2       | 555.4        | 434.2      | 555.4       | pass   | pass  |
| `r2_full_retract`   | 486.8       | 623.4        | 486.8      | 623.4       | pass   | pass  |
| `r3_reissue_order`  | 430.5       | 593.6        | 430.5      | 593.6       | pass   | pass  |
| `reset_decode`      | 420.4       | 595.4        | 420.5      | 595.4       | pass   | pass  |
| `two_failed_copies` | 438.4       | 1,212.5      | 438.5      | 1,212.5     | fail   | fail  |

`make test-pool` passes on this revision (15,740 passed, 0 failed), `make lint` is clean and the four-state run `tb/top/run_icarus.sh gap_single` passes (403,467 checks). The unit was synthesized and placed with the commands of section 8.1 before and after, seeds 1 to 3. The results are listed in the following table.

| Measure                  | Starting files          | This revision           |
|--------------------------|-------------------------|-------------------------|
| LUT4                     | 4,796                   | 4,922                   |
| CCU2C                    | 453                     | 445                     |
| TRELLIS_DPR16X4          | 89                      | 89                      |
| TRELLIS_FF               | 2,631                   | 2,643                   |
| DP16KD                   | 5                       | 5                       |
| TRELLIS_COMB (seed 1)    | 6,586                   | 6,692                   |
| Fmax seed 1, 2, 3 (MHz)  | 132.71, 138.85, 135.57  | 132.49, 132.03, 131.48  |

The starting figures differ slightly from those of section 10.3 (4,791 LUT4, 135.69, 129.80 and 130.40 MHz), which came from an earlier run of the same tools. The worst paths of this revision start at the visit lane choice (seed 1, 2.46 ns logic, 5.09 ns routing), at the registered event lanes, ending in the event proposal (seed 2, 1.65 ns logic, 5.92 ns routing), and at the sequencer's pick flag through `act_event` (seed 3, 1.84 ns logic, 5.77 ns routing). The cell names that Yosys gives after ABC do not show where seeds 1 and 3 end, so it was not established whether they cross the new lane logic:

```
Info: Max frequency for clock 'link_clk': 132.49 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'link_clk': 132.03 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'link_clk': 131.48 MHz (FAIL at 200.00 MHz)
```

### 11.4 Not run or not met

- The unit grew by 126 LUT4 and 12 flops (106 TRELLIS_COMB cells), against the aim of no growth. The stale and follower logic costs more than the removed fix-ups saved. Scratch copies of the second version without one part each were 55 LUT4 smaller without the rebuilt heads of a lane reset, 51 without the rebuilt tails and 29 without the new head for a follower whose marker was sent first. Each of those parts is needed to keep the lists correct.
- `ring_manager` still misses 150 MHz and 200 MHz on every seed. The worst seed went from 132.71 to 131.48 MHz, and the best from 138.85 to 132.49 MHz, both within the spread that section 9.3 found between rounds with no change on the worst path.
- A lane reset of a stale lane was exercised by no committed test when this revision was made. Scratch copies with the rebuilt head of a stale lane or the follower removed from the discard still passed `make test-pool` (15,740 checks), while copies with the rebuilt tails of the enqueue or the walk removed, or with no follower step at the dequeue, failed it (165,125, 52,730 and 844,651 failed checks). The pool unit testbench has since gained lane reset tests of a lone marker, a marker and its follower and three events in a row (testbench document section 13), and both scratch copies fail them.
- `sub_change` passes with 18 ns to spare. The second event frame waits for every visit of the first, which was not changed.
- A third event that finds followers still in place walks all its lanes, the empty ones included. Whether any scenario reaches that case was not measured.
- The latency histogram of `sub_change` shows one envelope in the 700 to 750 ns bin while its worst figure is 681.6 ns and the check passes, as seen before in `wire_rate` (section 10.4). The cause was not examined.

## 12. Sixth revision: events beside live data

### 12.1 Cause

Two rules of the scheduler held live envelopes. An event walk kept every lane it had not reached out of the contest, and the next event descriptor, with every descriptor behind it, waited until the walk was done. A third event that found a follower still in place walked all sixteen lanes, two clocks a lane, so a burst of all-lane events (a channel reset on each channel, packet gap events on several channels, a `decode_clk` reset) held data for hundreds of nanoseconds. Separately, a lane with a live data head and host room dropped out of `eligible` while a descriptor for it was pending or its room was stale after a send, and in those clocks `eligible_fresh` was empty and a backlogged lane won the contest.

### 12.2 Fix

Only the lane loaded in the walk leaves the contest now, and its step waits while the sequencer holds the lane or may take it. Lanes the sequencer held a clock earlier are walked last. The lone markers form a chain (`event_next`), so a stale lane takes any number of events without a walk and the follower register is gone. A run closed by an explicit enqueue keeps its last event per lane (`run_end`), and a registered flag per lane says whether the head marker is the last of its run, which keeps the chain-end read off the dequeue. One further event is queued behind a running walk and its lanes are walked once the first walk has passed them. An event frame waits while a lane still has a data head with room, or holds the candidate marker while its room is updated, because the first placement showed frames split by a send in flight (`make test-pool`, "events to ready lanes", four failures). The contest keeps backlogged lanes out whenever any lane is live. After r7, the four-state unit run (`make test-pool-icarus`) showed the same split once more, in a clock in which a reader position locked a lane as its readiness was registered, so an event is now proposed only while every one of its ready lanes is usable.

Rounds r3 to r7 took the worst paths that the placements showed: the walk's next-lane choice (5 LUTs and a 16-bit carry into `walk_next_in`, 89.7 to 90.0 MHz in r2), the chain-end compare on the dequeue (r3), and the event start into the chain entry's write enable (r6). In the same rounds the event frame's 256-bit copy of the dropped counts was replaced by the count registers themselves, held still from the frame's start to its take, the dequeue stopped reading the head copies, and the free list counts from its registered push. Two faults of intermediate rounds were caught: an event started twice from one descriptor (unit testbench, 857,965 failed checks) and a queued walk lost when the first walk ended in the clock that queued it (scratch scenario below, a lane left holding an event word). A third, the queued lanes cleared by a load in the clock that queued them, was caught by the unit testbench ("two events back to back").

### 12.3 Results

The unit was synthesized and placed with the commands of section 8.1 (`--freq 200`), seeds 1 and 2 side by side, on main at `4d60710` and on the final files. The results are listed in the following table.

| Measure                  | `4d60710`        | This revision    |
|--------------------------|------------------|------------------|
| LUT4 (Yosys)             | 4,922            | 5,603            |
| CCU2C                    | 445              | 445              |
| TRELLIS_DPR16X4          | 89               | 93               |
| TRELLIS_FF               | 2,643            | 2,567            |
| TRELLIS_COMB (seed 1)    | 6,692            | 7,397            |
| Fmax seed 1, 2 (MHz)     | 132.49, 132.03   | 128.22, 125.72   |

The rounds are listed in the following table (MHz at 200 MHz requested).

| Round | Change                                                                  | LUT4  | TRELLIS_COMB | Seed 1 | Seed 2 |
|-------|-------------------------------------------------------------------------|-------|--------------|--------|--------|
| r1    | starting point, `4d60710`                                               | 4,922 | 6,692        | 132.49 | 132.03 |
| r2    | walk beside live data, lone chain, live-lane rule, queued walk          | 5,413 | 7,255        | 89.98  | 89.65  |
| r3    | walk choice from one mask, event counts from the registers, no head read at the dequeue | 5,567 | 7,373 | 96.76 | 90.40 |
| r4    | run-end flag registered per lane                                        | 5,582 | 7,376        | 116.13 | 109.08 |
| r5    | walk owner decided at the load                                          | 5,567 | 7,361        | 123.64 | 120.28 |
| r6    | free count from the registered push                                     | 5,571 | 7,365        | 126.63 | 129.94 |
| r7    | chain entry written a clock after the placement                         | 5,603 | 7,397        | 128.22 | 125.72 |

The worst paths of r7 are routing for three quarters of their delay:

```
Info: Max frequency for clock 'link_clk': 128.22 MHz (FAIL at 200.00 MHz)
Info: 1.65 ns logic, 6.14 ns routing
Info: Max frequency for clock 'link_clk': 125.72 MHz (FAIL at 200.00 MHz)
Info: 1.84 ns logic, 6.12 ns routing
```

`make test-pool` passes on every round from r2 (16,681 passed, 0 failed on r7, 16,680 on the final files), `make test-pool-icarus` passes on the final files (16,680 passed, 0 failed), `make lint` is clean, and `tb/top/run_icarus.sh gap_single` passes on the files of r6 (403,467 checks). `TBTOP_BUILD=$PWD/build/tbtop tb/top/run_verilator.sh --jobs 3 --plusargs +latency_trace ci` passes all 31 short scenarios on each committed step, with the same worst latency as before in every scenario that was compared (`sub_change` 681.6 ns, `link_drop` 613.6 ns, `wire_rate` 602.2 ns, `reset_decode` 595.4 ns, `full_lane` 561.1 ns, `gap_single` 542.2 ns). A scratch scenario, not committed, in which the three channels send six-entry packets and restart their numbering together three times, was run on `4d60710` and on r7. The results are listed in the following table.

| Measure                                   | `4d60710`            | r7                   |
|-------------------------------------------|----------------------|----------------------|
| worst live latency                        | 657.1 ns             | 637.1 ns             |
| mean live latency                         | 482.8 ns             | 482.6 ns             |
| event frames of the first burst (masks)   | `ffff`, `bfff`, `4000` | `ffff`, `ffff`, `ffff` |
| spacing of event frames in a burst        | 173 to 360 ns        | 187 to 220 ns        |

### 12.4 Not run or not met

- The case of three channel resets whose last envelopes left 747 to 749 ns after their last byte was not reproduced here, and no committed test measures it. The scratch scenario places its events after the packets' data. The backlog rule has no committed test either.
- A third event descriptor still waits until the first walk is done, two clocks for each lane it walks, so a burst of three or more events with data in many lanes can still hold the descriptor stream. The next event frame still waits for every visit of the previous one and five clocks (`sub_change`, unchanged at 681.6 ns).
- The unit grew by 705 TRELLIS_COMB cells against the aim of 4,000, and no cut of the age order, the per-lane counts or the payload overlay was made. It misses 200 MHz and the real 150 MHz on both seeds, 4 to 6 MHz below the starting point.
- The last change (an event proposal waits while one of its ready lanes is locked) was not synthesized or placed, so the figures above are those of r7 without it.
- Seeds 3 and 4, hold times, the netlist smoke test and the whole-design synthesis were not run.

## 13. Seventh revision: event queues per lane and room credits

### 13.1 Cause

Three latency scenarios of the top-level testbench missed 700 ns on the ring manager alone (`lat_restart_events` 717.1 ns, 1 of 648 envelopes over, `lat_gap_events` 961.1 ns, 32 of 756, `lat_backlog_drain` 701.1 ns, 1 of 1,956). Each all-lane event was placed by a walk of its non-empty lanes, two clocks a lane, and a walked lane took no data and was not sent from. Each event frame was followed by a visit of every lane, one a clock, to dequeue the marker and update the sent count and room, and the next event frame waited for the visits and five clocks. The latency trace of `lat_gap_events` shows the three gap events of one burst 200 and 173 ns apart, with every lane's data behind them:

```
frame 383536.7 383536.7 2 0 0 0 44 0 3 ffff
frame 383736.7 383736.7 2 0 1 0 44 0 3 ffff
frame 383910.0 383910.0 2 0 2 0 44 0 3 ffff
entry 384230.0 10 2 A 46 0 383268.9 84.4 21.3 -54.2 21.3 64.0 32.0 10.7 100.7 506.7 0.0 120.0 961.1 over
```

In `lat_backlog_drain` the backlogged lane 9 won two frames between frames of live lane 2, in clocks in which lane 2's next descriptor was still being queued.

### 13.2 Fix

Each lane now keeps its events as a queue of event indexes in its own 32 x 5 LUT RAM, with a count of events placed and a count of events sent, and each pool word carries in its link entry the lane's count of placed events when it was queued (its epoch). A lane's head is its first data word when that word's epoch equals the count of sent events, and otherwise the event at that count. An event is placed in every lane of its mask in one clock, and its frame dequeues every lane in the clock it starts, so there is no walk and no visit. The marker link memory, the lone chain, the walk and the visit logic are gone. The link entries grew to 23 bits and take three blocks of 2,048 x 9, which is the count of the two link memories before.

Host room is a per-lane credit of free slots, capped at 63, taken down in the clock a frame starts. Every frame is counted in a 4-bit unfold count of its lane, which a rotating pointer adds to the sent count memory, so the sent count is always the memory word plus the unfold count. A reader position is applied in six clocks and takes off the frames started since its read, so no lane is locked, and a credit that is not exact is recomputed from the stored reader position when it falls below 32. A lane that is live (host room, not backlogged, and a data head, a successor on its way or a data descriptor being queued) keeps backlogged lanes out of the contest. An event that finds no data head, no successor on its way and no other event is decided in the clock it is placed, from a speculative read of its word, and an event proposal no longer waits a clock for the previous event's retire.

The first version (r1) read and added the sent count for the sequence word in the frame's start clock (65.89 MHz, 2.5 ns logic and 12 ns of routing through the count port's lane choice, a 32-bit add and the sequence word). The rounds that followed took the worst path of each run: the count port read a clock ahead of the add (r2), the credit written from registered values with a send in the write clock taken off by the lane itself (r3), and the room flag as a register of its own, the head event index registered from the LUT RAM with a valid bit, and the lane reset's discard index registered (r4).

### 13.3 Results

The unit was synthesized and placed with the commands of section 8.1 and `--threads 1`, on the committed file of `9990dfc` and on each round, seeds 1 and 2 side by side (Yosys 0.69, nextpnr-ecp5 0.11.1). The results are listed in the following table.

| Round    | Change                                               | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Seed 1 | Seed 2 |
|----------|------------------------------------------------------|-------|-------|---------|-------|--------------|--------|--------|
| `9990dfc`| starting point                                       | 5,561 | 445   | 93      | 2,567 | 7,355        | 124.08 | 127.89 |
| r1       | event queues, epochs, room credits                   | 4,968 | 586   | 144     | 2,380 | 7,542        | 65.89  | not run |
| r2       | count port read a clock ahead of the add             | 5,154 | 602   | 144     | 2,539 | 7,764        | 101.78 | 101.86 |
| r3       | credit written from registered values                | 5,242 | 608   | 144     | 2,546 | 7,872        | 112.06 | 111.82 |
| r4       | room flag, head index and discard index registered   | 5,296 | 608   | 144     | 2,664 | 7,926        | 120.39 | 125.33 |
| r5       | events ahead of a backlog, no drop held for an event frame | 5,276 | 608 | 144  | 2,663 | 7,906        | 122.26 | 115.73 |

Its worst paths are the event placement's write enable of the sixteen event queues (seed 1) and the event candidate's first-lane pick (seed 2):

```
ERROR: Max frequency for clock 'link_clk': 120.39 MHz (FAIL at 200.00 MHz)
Info: 2.10 ns logic, 6.20 ns routing
ERROR: Max frequency for clock 'link_clk': 125.33 MHz (FAIL at 200.00 MHz)
Info: 2.38 ns logic, 5.60 ns routing
```

The latency scenarios were run with `tb/top/run_verilator.sh --jobs 3 --plusargs +latency_trace` on `9990dfc` and on round r4. The results are listed in the following table (worst live latency in ns).

| Scenario             | `9990dfc`        | r4               |
|----------------------|------------------|------------------|
| `lat_restart_events` | 717.1, fail      | 537.1, pass      |
| `lat_gap_events`     | 961.1, fail      | 661.1, pass      |
| `lat_backlog_drain`  | 701.1, fail      | 669.1, pass      |
| `lat_fail_run`       | 701, fail        | 659.4, pass      |
| `lat_fail_chains`    | 759, fail        | 759.4, fail      |

The three gap events of the burst above now leave 60 ns apart, and the envelope that took 961.1 ns takes 661.1 ns. `lat_fail_chains` misses for the checker's replay (K31), which this revision does not touch.

Two faults of the rules were then mended on top of r4. An event waited while a backlogged lane had a data head with room, so a resumed backlog held every event until it was overdue (16 data frames), and the data of other lanes behind it. Events now go ahead of the data of backlogged lanes (specification 8.6). A drop to a lane of an offered event frame was held until the frame was taken, and a second drop to that lane stopped the descriptor stream, which during a retraining lasts tens of microseconds and makes the packers drop every channel's entries. An event frame now carries its lanes' dropped counts as they stand in its take clock, when `link_tx` registers the payload, and no drop waits for it. Neither case has a test of its own. The lane reset tests of the pool unit testbench were each seen to fail on a scratch copy without the part they check (`doc/testbench.rst` 13).

### 13.4 Not run or not met

- The unit misses 200 MHz on both seeds (122.26 and 115.73 MHz in r5), and the real 150 MHz as well, about where it started. The remaining paths are the event placement and the event candidate, both five to six LUTs with three quarters routing.
- The unit did not shrink. It grew by 551 TRELLIS_COMB cells (r5), mostly the sixteen event queues (64 LUT RAM blocks, about 380 cells) and the 32-bit count adds (163 more carry cells). The buffer and ring manager together remain far above the 3,500 LUTs of the budget.
- Seeds 3 and 4, hold times, the whole-design synthesis and place and route, and the netlist smoke test were not run on this revision.
- The two mends of round r5 (events ahead of a backlog, no drop held for an event frame) have no covering test. The committed file is that of r5.
- The latency budget of specification 10.2 still gives the ring manager, the read, the correction and the CRC 40 ns, while the idle path alone takes seven clocks (46.7 ns), and it has no share for event frames or register responses ahead of an envelope.

## 14. Eighth revision: event placement and room write off the critical paths

### 14.1 Cause

On the committed file of section 13 (round r5) the worst paths were the event allocation into the write enables of the sixteen event queues (64 LUT RAM blocks and the queue counters) and the same allocation through the lone-event decision into the sequencer's `pick_*` registers. Counted on the Yosys netlist, 1,758 register input bits were more than four LUT levels from a register, and the deepest were eight. The two seeds of the starting point gave:

```
ERROR: Max frequency for clock 'link_clk': 122.26 MHz (FAIL at 200.00 MHz)
Info: 1.84 ns logic, 6.34 ns routing
ERROR: Max frequency for clock 'link_clk': 115.73 MHz (FAIL at 200.00 MHz)
Info: 1.65 ns logic, 6.99 ns routing
```

The lone-event decision also had a fault. It sent the event to every lane of its mask with room, including a backlogged lane whose data words were still queued ahead of the event, so that lane passed over its data and then sent nothing more. The pool unit testbench case `event beside a resumed backlog` (24 offsets between the event and the lane's returning room) fails at offsets 3 to 5 on the starting point, and at 4 and 5 on the file before section 13's round r5.

### 14.2 Fix

The rounds below were each synthesized and placed, and every committed round passed `make test-pool`.

- r1: the event is written into its lanes' queues a clock after its allocation, from registered lanes and index. The lone decision is made in that clock from registered flags, for the lanes of the mask that have room and hold no data word. The drop checks of the descriptor's lane and of the event's skipped lanes are registered a clock ahead.
- r2: the event readiness is formed a clock after its two halves (the candidate's lanes and the live heads) are registered. The room pipeline's busy flag and the fold lane are registers.
- r3: the credit of a room write is registered a clock before the write, less the sends seen so far and less one or two more, so a reader position is applied in seven clocks. The candidate heads are registered. The unfold count is read through one multiplexer per reader.
- r4: a frame never starts in the clock after another, so only one late send is possible and two credit values are kept. The three unfold multiplexers (95 LUT4 more) were dropped again after this synthesis, and the recomputation lane is chosen from registers instead (committed as `5103e70`).
- r5: the contest registered as two sets and a live flag. It gained nothing and was not kept.
- r6: the reset lane kept as a one-hot register beside its index (committed as `71bdd1d`).

Duplicating the pool read address for the 64 block RAMs was not done, because it changes `envelope_buffer`, `ebr_outreg` and `feed_core` and only shows in a placement of the whole design. The unit has no register named `drop_fire`. Its per-lane drop increments are already sixteen separate registers.

### 14.3 Results

The unit was synthesized and placed with the commands of section 8.1, `--freq 200` and `--threads 1`, seeds 1 and 2 side by side (Yosys 0.69, nextpnr-ecp5 0.11.1). LUT levels were counted on the Yosys netlist with a scratch script that is not committed. The results are listed in the following table.

| Round               | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Inputs over 4 LUTs | Seed 1 (MHz) | Seed 2 (MHz) |
|---------------------|-------|-------|---------|-------|--------------|--------------------|--------------|--------------|
| start, `ab9eaf4`    | 5,276 | 608   | 144     | 2,663 | 7,906        | 1,758              | 122.26       | 115.73       |
| r1                  | 5,348 | 608   | 144     | 2,704 | 7,978        | 1,450              | 124.55       | 133.83       |
| r2                  | 5,328 | 608   | 144     | 2,743 | 7,958        | 1,394              | 131.37       | 126.15       |
| r3                  | 5,630 | 614   | 144     | 2,802 | 8,280        | 1,344              | 128.97       | 127.47       |
| r4                  | 5,447 | 608   | 144     | 2,795 | not placed   | 1,380              | not placed   | not placed   |
| r4, one multiplexer | 5,352 | 608   | 144     | 2,795 | 7,982        | 1,438              | 130.34       | 138.03       |
| r5                  | 5,406 | 608   | 144     | 2,812 | 8,036        | 1,469              | 130.34       | 138.20       |
| r6                  | 5,365 | 608   | 144     | 2,811 | 7,995        | 1,267              | 137.32       | 133.69       |

On r6, 39 register input bits are still more than seven LUT levels deep (207 at the start), and the deepest are eight. The worst paths of r6 are the lane reset's ring size read into its credit (seed 1, six LUT levels and a short carry chain) and the count port's lane choice into the unfold count multiplexer (seed 2, seven LUT levels):

```
ERROR: Max frequency for clock 'link_clk': 137.32 MHz (FAIL at 200.00 MHz)
Info: 2.21 ns logic, 5.07 ns routing
ERROR: Max frequency for clock 'link_clk': 133.69 MHz (FAIL at 200.00 MHz)
Info: 1.65 ns logic, 5.82 ns routing
```

An event now takes three clocks more from its descriptor to its frame on the normal path (18 clocks against 15), one for the placement and two for the candidate. The latency scenarios were run with `tb/top/run_verilator.sh --jobs 3` on `ab9eaf4` and on `71bdd1d`. The results are listed in the following table (worst live latency).

| Scenario               | `ab9eaf4`      | `71bdd1d`      |
|------------------------|----------------|----------------|
| `lat_restart_events`   | 537.1 ns, pass | 577.1 ns, pass |
| `lat_gap_events`       | 661.1 ns, pass | 661.1 ns, pass |
| `lat_backlog_drain`    | 669.1 ns, pass | 669.1 ns, pass |
| `event_beside_backlog` | 599.4 ns, pass | 599.4 ns, pass |

The three clocks that an event gained show in `lat_restart_events`, whose worst envelope waits behind three channel reset events, 40 ns later than before. `event_beside_backlog` already passed on `ab9eaf4`, so its listed miss (K42) is removed.

`lat_fail_run` (673.1 ns), `sub_change` (561.6 ns) and `wire_rate` (602.2 ns) give the same worst figures on both commits. `tb/top/run_verilator.sh --jobs 3 ci` on `cb2c49f` gives 45 passed, 1 failed, the failure being `a2_demoted_full`, which the model cannot generate (K44):

```
FAIL a2_demoted_full: scenario could not be generated
45 passed, 1 failed
```

`make test-pool` gives 17,539 passed, 0 failed on `cb2c49f`, with the two new cases. The case `drops beside an offered event frame` fails on the file before section 13's round r5 (descriptors stopped at 36 of 43, one drop counted instead of eight) and passes now. `make lint` is clean.

### 14.4 Not run or not met

- The unit misses 200 MHz on both seeds, and at 137.32 and 133.69 MHz it also stays below its real clock of 150 MHz.
- The unit grew by 89 logic cells (7,906 to 7,995), mostly the registered event lanes, heads and room write values. It did not shrink.
- The pool read address was not duplicated, and the whole design was not synthesized or placed on this revision.
- Seeds 3 and 4, hold times and the netlist smoke test were not run.

## 15. Ninth revision: event count at the descriptor tests

### 15.1 Cause

An event descriptor is tested against the event count in the clock it is taken: the reserve of 32 (`event_full`) and the 16-event limit of lanes without host room (`event_open`). Both were formed from `event_count`, which takes an allocation through `alloc_done`, two clocks after `event_alloc`. The next descriptor is taken in the placement clock, the clock after the allocation, so it saw the count one short. With 32 events held it was allocated a 33rd index, `event_spare[spare_read]` beyond the freed indexes, which is still in use, and that event's `event_word` and `event_left` were overwritten. A lane without host room took a 17th event.

A scratch bench of the unit alone (Verilator, in the build folder, not committed) sends event descriptors back to back. The results on `d65a483` and on the mend (`53ba08f`) are listed in the following table.

| Case                                                      | `d65a483`                         | `53ba08f`                         |
|-----------------------------------------------------------|-----------------------------------|-----------------------------------|
| 40 events to every lane, no frame taken                   | 33 queued, 7 dropped, 33 held     | 32 queued, 8 dropped, 32 held     |
| lane 0 without room, 20 events to lane 0 only             | 17 queued, 3 dropped, 17 held     | 16 queued, 4 dropped, 16 held     |

### 15.2 Fix

The tests now add `alloc_done` to the count. Flags are registered from the count's next value for both outcomes, fewer than 16 and 32 held, each with and without one more event, and `alloc_done` selects between them. The lane's room flag, the two flags and `alloc_done` fit one LUT, as before the mend, so the take path into `entry_lanes` and `event_lost` is no deeper. `event_count` and `status_pool` are unchanged, and the datasheet (6.3) states when an event counts as held and that the status takes an allocation a clock later.

A count that takes the allocation in its own clock (`event_alloc` into `event_count`) was tried first (round a in the table below). It puts the allocation's four LUT levels in front of the count's adder, five levels in all against two, and was not kept.

The same pattern was looked for in the other counts that a decision reads. None was found:

- The pool's data word count is taken into `pool_full` a clock after the count, and the next data decision comes two clocks after the previous word is queued, so it sees that word. Freed words leave the count a clock late, which is the safe side.
- A lane's queued words (`enq_count`) are written in the clock the word is queued, before the next check of any lane. The sent words (`deq_count`) follow the take, so a count may be one high, never low.
- Host credits are taken off in the clock a frame starts, together with the room flag, and the room pipeline counts the frames started while it runs.
- `unfold_full` is registered a clock after the unfold counts, but no frame is proposed in the clock after a start, so it is exact at every proposal.
- The held drop requests are registered, and no drop is made between a descriptor's take and its decision or placement.

The data limit of a lane (quota or 32 words) is taken from its host room in the check clock, a clock before the decision, as datasheet 6.2 says. An event frame that starts for the lane in that clock can take its last credit, and the envelope is then judged against the quota.

### 15.3 Results

The unit was synthesized and placed with the commands of section 8.1, `--freq 200` and `--threads 1`, two seeds at a time side by side (Yosys 0.69, nextpnr-ecp5 0.11.1). LUT levels were counted with `scripts/lut_levels.py` on the Yosys netlist. Rounds b and c have the same logic as the committed file, with other register names (b) and without the `count_full` register, which Yosys merges with `event_count[5]` (c). The results are listed in the following table.

| Round                 | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Deepest | Inputs over 4 LUTs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------|-------|-------|---------|-------|--------------|---------|--------------------|--------|--------|--------|--------|
| start, `d65a483`      | 5,365 | 608   | 144     | 2,811 | 7,995        | 8       | 1,197              | 137.32 | 133.69 | 139.18 | 139.20 |
| a, count at decision  | 5,378 | 608   | 144     | 2,811 | 8,008        | 8       | 1,192              | 136.65 | 124.19 | not run | not run |
| b                     | 5,357 | 614   | 144     | 2,814 | 8,007        | 7       | 1,217              | 139.59 | 130.43 | not run | not run |
| c                     | 5,410 | 614   | 144     | 2,814 | 8,060        | 8       | 1,212              | 128.85 | 129.89 | not run | not run |
| committed, `53ba08f`  | 5,365 | 614   | 144     | 2,814 | 8,015        | 7       | 1,227              | 138.48 | 134.86 | 130.19 | 131.54 |

On seeds 1 and 2 the committed file is 1.2 MHz faster than the start. On seeds 3 and 4 it is 9.0 and 7.7 MHz slower:

```
start      ERROR: Max frequency for clock 'link_clk': 139.18 MHz (FAIL at 200.00 MHz)
start      ERROR: Max frequency for clock 'link_clk': 139.20 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 130.19 MHz (FAIL at 200.00 MHz)
committed  Info: 2.16 ns logic, 5.52 ns routing
committed  ERROR: Max frequency for clock 'link_clk': 131.54 MHz (FAIL at 200.00 MHz)
committed  Info: 2.21 ns logic, 5.39 ns routing
```

The worst paths of the committed file on seeds 3 and 4 are the lane reset's ring size read into its credit, the path of the start's seed 1, and do not pass the event count. The paths that start at the lane reset's pick are at most seven LUT levels deep in both netlists. Rounds b and c, the same logic as the committed file, spread from 128.85 to 139.59 MHz over two seeds, so the synthesis and the placement move the figure by about 10 MHz when a few registers change, and these runs cannot resolve a change in the event logic itself. The descriptor mask reaches its registers through at most five LUT levels before and after the mend.

`make lint` is clean. `make test-units-back`, run with Verilator's `-j 2` in place of `-j 0`, gives 29,070 passed, 1 failed, the failure being the K5 throughput row (pool 17,539 passed, 0 failed). `tb/top/run_verilator.sh --jobs 4 ci`, the step of `make test-top` with four jobs, gives 55 passed, 2 failed, the failures being `lat_filter_generation` and `lat_filter_set` (K24):

```
FAIL lat_filter_generation: sim exit 0, TB RESULT FAIL, compare 15 passed, 1 failed, failed checks: latency; compare failures other than latency: 0
FAIL lat_filter_set: sim exit 0, TB RESULT FAIL, compare 14 passed, 2 failed, failed checks: latency; compare failures other than latency: 0
55 passed, 2 failed
```

### 15.4 Not run or not met

- The unit misses 200 MHz and its real clock of 150 MHz on every seed (130.19 to 138.48 MHz). On seeds 3 and 4 the committed file is slower than the start, for the reason given in 15.3.
- The fault has no committed test. The scratch bench above is not a project test, and the tests of the two cases are written separately from the datasheet.
- The whole design was not synthesized or placed on this revision. Hold times, coverage and the netlist smoke test were not run.

## 16. Tenth revision: frame rate and age order under load

### 16.1 Cause

Scenario `lat_two_first_copies` offers envelopes below the link's frame rate (served at 60 ns a frame, its queue never holds more than four frames), yet entries 3 and 4 of channel 0's packet 1008 left 769.6 and 753.6 ns after their last byte. The latency trace (`+latency_trace`) showed two causes.

The next frame was proposed only in the clock after the take of the frame before, so frames were offered exactly nine clocks apart, the link's own rate, and `link_tx` always found its frame queue empty. Any lost clock then cost a whole link frame: the takes were 60 ns apart with gaps of 73.3 and 93.3 ns every four or five frames, and one link slot went out as an idle frame in the busiest 1.5 us.

A data descriptor for a lane took that lane out of the contest from its take until it was queued. Lane 6 held 1008 e3 from 267,383 ns, and 3008 e3's descriptor for lane 6 was taken at 267,590 ns, while lane 6 was the winner. Its proposal failed, the contest moved to lane 1, and 3007 e3 (queued 190 ns after 1008 e3) went first. The failed proposal also cost two clocks, which made one of the 73.3 ns gaps. The 6-bit age stamps, the host room credits and the event logic played no part.

### 16.2 Fix

- The next frame is proposed in the clock after `frm_valid` rises and committed in the clock after that, unless an event frame is offered, and its read starts in the clock of the take (`read_wait`). The offered frame's kind and word (`offer_event`, `offer_word`) and its sequence word are registered as its read is done, so the next frame can start while it is offered. The take updates the sent count, the free list and the event retire from those registers. The offer of an event frame still holds the next commit until its take, because the take reads the event's index, lanes and dropped counts.
- A lane with a data descriptor in hand stays eligible. Its proposals fail until the descriptor is done, so it keeps its turn. The check of a descriptor is held off by a proposal that can commit and by the busy hold after a commit, and no longer by the winner, because a failed proposal would otherwise hold the descriptor off for good (a first trial that also put the failed proposal term into the combinational hold added a LUT level on the check path and fell to 126.63 MHz on seed 1).

The fixed latency was looked at as well. The descriptor stage (43 to 78 ns, buffer write to descriptor taken) is the crossing FIFO and the three clocks a data descriptor holds the descriptor port, both outside the scheduler. The normal path of 14 clocks keeps its registered contest and winner, because proposing from the contest would put the 16 x 16 order matrix in front of the proposal registers. Nothing was cut.

### 16.3 Results

The unit was synthesized and placed with the commands of section 8.1, `--freq 200` and `--threads 1`, before and after side by side (Yosys 0.69, nextpnr-ecp5 0.11.1). LUT levels were counted with `scripts/lut_levels.py`. The results are listed in the following table.

| Round                 | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Deepest | Inputs over 4 LUTs | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------|-------|-------|---------|-------|--------------|---------|--------------------|--------|--------|--------|--------|
| start, `05dbfa3`      | 5,365 | 614   | 144     | 2,814 | 8,015        | 7       | 1,227              | 138.48 | 134.86 | 130.19 | 131.54 |
| first trial           | not counted | not counted | not counted | not counted | not counted | not counted | not counted | 126.63 | 135.12 | not run | not run |
| committed, `a5f580f`  | 5,343 | 614   | 144     | 2,826 | 7,993        | 8       | 1,214              | 135.70 | 128.52 | 134.93 | 139.28 |

```
start      ERROR: Max frequency for clock 'link_clk': 138.48 MHz (FAIL at 200.00 MHz)
start      ERROR: Max frequency for clock 'link_clk': 134.86 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 135.70 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 128.52 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 134.93 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 139.28 MHz (FAIL at 200.00 MHz)
```

The committed file is 2.8 and 6.3 MHz slower on seeds 1 and 2 and 4.7 and 7.7 MHz faster on seeds 3 and 4. Its worst seed (128.52 MHz) is 1.7 MHz below the start's worst (130.19 MHz). The worst paths are the event head readiness (seed 1) and the ring size read into the lane reset's credit (seed 2), which this revision does not touch. Twenty register inputs are now eight LUT levels deep (none before): sixteen registers of the contest and winner stage, two of the event candidate stage and two of the sequencer (one of them a bit of `rd_addr`), all from a lane's head registers. Why the mapping came out one level deeper after a term was removed from the eligible set was not traced.

`lat_two_first_copies` was run with `tb/top/run_verilator.sh --jobs 2 --plusargs +latency_trace` before and after. The results are listed in the following table.

| Figure                                     | `05dbfa3`                          | `a5f580f`                        |
|--------------------------------------------|------------------------------------|----------------------------------|
| result                                     | 0 passed, 1 failed (latency)       | 1 passed, 0 failed               |
| worst live latency                         | 769.6 ns (1008 e3), 753.6 ns (e4)  | 649.6 ns (1008 e3), 633.6 ns (e4)|
| mean live latency                          | 476.1 ns                           | 472.5 ns                         |
| takes, 266.8 to 268.2 us                   | 60 ns, gaps of 73.3 and 93.3 ns    | 53.3 ns, gaps of 60 to 80 ns     |
| link pins over the same frames             | one idle slot (267,710 to 267,830) | 60 ns apart throughout           |
| 1008 e3 against 3007 e3                    | sent after                         | sent before                      |
| offer stage, mean and worst                | 82.7 and 360.0 ns                  | 72.8 and 206.7 ns                |
| pin stage, mean and worst                  | 148.8 and 173.3 ns                 | 155.1 and 200.0 ns               |

The pin stage grows because frames now wait in the frame queue of `link_tx` instead of in the pool, while the whole path shrinks.

`tb/top/run_verilator.sh --jobs 4 ci` on `a5f580f` gives 56 passed, 2 failed, the failures being `lat_filter_generation` (805.6 ns) and `lat_filter_set` (921.1 ns), the K24 misses of section 15 with the same worst figures. `lat_backlog_drain` falls from 669.1 to 661.1 ns, and `wire_rate` (602.2 ns), `lat_fail_run` (645.1 ns) and `lat_restore_behind` (665.6 ns) keep their worst figures:

```
FAIL lat_filter_generation: sim exit 0, TB RESULT FAIL, compare 15 passed, 1 failed, failed checks: latency; compare failures other than latency: 0
FAIL lat_filter_set: sim exit 0, TB RESULT FAIL, compare 14 passed, 2 failed, failed checks: latency; compare failures other than latency: 0
56 passed, 2 failed
```

`make lint` is clean. `make test-units-back`, run with Verilator's `-j 2` in place of `-j 0`, gives 29,082 passed, 1 failed, the failure being the K5 throughput row (pool 17,551 passed, 0 failed). Three stimuli of the pool testbench send one more envelope ahead of the case, because with the link stalled the frame after the offered one is now committed and started: the two reissue token cases in which a reissue must wait in its lane, and the event that takes a lane's last slot, whose envelopes behind it were judged from the event's read clock. With the old stimuli an intermediate version of this RTL gave 17,538 passed, 5 failed on exactly those checks, the frame start having moved ahead of the read.

### 16.4 Not run or not met

- The unit misses 200 MHz and its real clock of 150 MHz on every seed (128.52 to 139.28 MHz), and is slower than the start on seeds 1 and 2.
- The ordering change has no test of its own in the pool testbench, and the early commit none beyond the top-level scenario.
- The whole design was not synthesized or placed on this revision. Hold times, coverage, the netlist smoke test and the self-test were not run.
- The change to the scheduling pipeline was not given to a design review.

## 17. Tests of the early commit and the age order

### 17.1 Cause

Revision 16 had no test of its own in the pool testbench for the early commit or for the lane that keeps its turn with a descriptor in hand (16.4). Four tests were written from the ring manager datasheet (5, 6.4 and 6.6) and run against the committed file and against the file of `d65a483`, each through `make test-pool` with `BACK_RTL_pool` pointing at a copy outside the repository and Verilator's `-j 4` in place of `-j 0`.

The three stimuli that revision 16 changed were read against the datasheet. The two reissue token cases keep their purpose, because with the frame behind the offered one committed and started, a second envelope ahead is what keeps the reissue waiting in its lane with room. The event that takes lane 13's last slot kept its stimulus but not its check, which counted the descriptors judged without room from the event's read. The frame now starts, and takes the slot, up to a frame before its read, so the check counts from the start, seen as the lane's no-slot flag.

### 17.2 Results

The results are listed in the following table.

| Test                                              | `d65a483`                                   | `a5f580f`                                   |
|---------------------------------------------------|---------------------------------------------|---------------------------------------------|
| sustained load, always ready, 16 lanes            | 301 of 301 timed frames late (9 to 11)      | 3 of 541 late (14 and 22 clocks), K58       |
| sustained load, `link_tx`-like consumer, 16 lanes | 300 of 300 late, 2 idle link frames of 608  | passed, 0 idle link frames of 605           |
| sustained load, always ready, 3 lanes             | 127 of 127 late                             | 1 of 372 late (22 clocks), K58              |
| sustained load, `link_tx`-like consumer, 3 lanes  | 97 of 97 late, 1 idle link frame of 606     | timing passed, 11 idle link frames of 615, K59 |
| oldest head keeps its turn                        | 7 of 32 offsets out of age order            | passed, 9 offsets before the commit         |
| frame start ahead of its read                     | 5 failed                                    | passed                                      |
| event frame holds the next commit                 | 1 failed (9 clocks after a data frame)      | passed                                      |
| `make test-pool`                                  | 20,175 passed, 35 failed                    | 20,190 passed, 7 failed                     |

```
FAIL [sustained load, always ready, 16 lanes] frame 464 offered 22 clocks after the take of frame 463 (lane 9), 8 expected
FAIL [sustained load, link_tx-like consumer, 3 lanes] 11 link frames idle while envelopes were queued
```

The idle link frames of K59 were traced in an earlier run of the same load: lane 0 took five descriptors in a row, 3 to 4 clocks apart, while it was the winner, so each of its proposals failed, the pending flag never cleared between two descriptors, and the next frame followed the take by 20 to 24 clocks. The file of `d65a483` sends another lane in that case and loses fewer link frames, but it breaks the age order. One late frame of K58 (an earlier run, 14 clocks) was traced to an unfold count of 8 that held all proposals for 10 clocks. Why that lane's fold fell behind was not traced. A fold slot of the 16-clock rotation that meets the sequence word read of frames 8 clocks apart would explain it. The other late frames were not traced.

Scratch copies with one rule broken were run to see the new checks fail. Applying the quota to a lane without room let 27 of 27 descriptors from the event's start into lane 13. Loading the sequence word in every clock changed 91 offered frames before their take. Committing while an event frame is offered returned the token during the offer and offered the next frame 7 clocks after the event's take.

`make test-units-back`, with `-j 4` in place of `-j 0`, gives 31,752 passed, 8 failed, the failures being K5, K58 and K59.

### 17.3 Not run or not met

- K58 and K59 are open. No RTL was changed.
- The datasheet sentences that frames follow a take by 7 or 8 clocks under load and that a failed proposal costs no link frame hold only without runs of descriptors for the winning lane and without a fold stall.
- The top-level scenarios, the Icarus run of the pool testbench and the out-of-context runs were not run on this tree.

## 18. Eleventh revision: event reserve held by lanes with room

### 18.1 Cause

A lane took an event with no regard to the 16-event limit whenever it had host room in the take clock. A backlogged lane with a credit of 1, passed over for live lanes during an overload, could take one retract a microsecond for 16 us, then send its data head, fall to a credit of 0 and keep all 16 events while its consumer stayed paused. With a stopped lane's 16 that held all 32 indexes, and every later event of every lane was dropped.

The frame rate of a single lane was also derived from the clock counts. A lane with a data descriptor in hand has its proposals fail, and the descriptor's check waits eight clocks after each commit of the lane (the busy hold is set in the commit clock and seen through `dest_blocked` until the eighth clock after it). A lane that gets a descriptor in every frame time therefore sends one frame every 13 or 14 clocks, 10.7 to 11.5 M frames/s, below the 14.95 M/s that one lane can be offered within the link's capacity.

### 18.2 Fix

- Each lane counts its data words not yet started and its events, adds two, and registers whether its credit covers that sum, in two stages. While 16 or more events are held, a lane takes a new event only if that flag is set and it is not backlogged. Descriptors finish at least three clocks apart, so one more at most can have entered the lane in the two clocks, and a start lowers the credit and the counts alike. Every event taken beyond the limit can therefore be sent from credit in hand.
- The single-lane rate was not changed in the RTL. A trial that committed a lane of two or more words while its descriptor was in hand and held the check only off one-word lanes (with the successor's one-word flag cleared by an enqueue in the successor's compare or apply clock) passed an invariant check on every start in the pool testbench, but gave 17,278 passed, 3 failed: `per-lane quota` (the first lane 6 frame started before the drops and carried 0, its second frame 4) and `link_clk reset alone` (276 of 4,445 envelopes accepted after the reset were not seen to arrive). Every lane had drained to its last word when that check ran, and the cause of the second failure was not found in the time, so the trial was not committed. Datasheet section 5 and specification 10.1 state the rate that holds now.

### 18.3 Results

The unit was synthesized and placed with the commands of section 8.1 (with `rtl/common/ebr_outreg.v`), `--freq 200` and `--threads 1`, two seeds at a time side by side (Yosys 0.69, nextpnr-ecp5 0.11.1). The results are listed in the following table.

| Round                                   | LUT4  | CCU2C | FF    | Seed 1 | Seed 2 | Seed 3  | Seed 4  |
|-----------------------------------------|-------|-------|-------|--------|--------|---------|---------|
| start, `a5f580f` (section 16)           | 5,343 | 614   | 2,826 | 135.70 | 128.52 | 134.93  | 139.28  |
| event rule, flag in one stage           | 5,953 | 950   | 3,018 | 130.48 | 124.70 | not run | not run |
| event rule, two stages (committed)      | 6,092 | 902   | 3,306 | 122.01 | 125.68 | 124.39  | 129.42  |

```
one stage  ERROR: Max frequency for clock 'link_clk': 130.48 MHz (FAIL at 200.00 MHz)
one stage  ERROR: Max frequency for clock 'link_clk': 124.70 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 122.01 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 125.68 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 124.39 MHz (FAIL at 200.00 MHz)
committed  ERROR: Max frequency for clock 'link_clk': 129.42 MHz (FAIL at 200.00 MHz)
```

With the flag in one stage both worst paths ran from a lane's event counts through the subtraction, the sum and the credit compare into the flag. With two stages the worst paths are the event proposal (seed 1) and the lane reset's pick into the room pipeline (seed 2), which this revision does not touch, but the unit grew by 749 LUT4, 288 CCU2C and 480 registers, and it is 13.7, 2.8, 10.5 and 9.9 MHz slower than the start on seeds 1 to 4. The loss is seen on three of four seeds and is not the spread of about 10 MHz between rounds of equal logic (section 15.3), which moves seeds in both directions.

`make test-pool`, with Verilator's `-j 2` in place of `-j 0`, gives 17,551 passed, 0 failed on the committed logic. `tb/top/run_verilator.sh --jobs 4 ci` gives 65 passed, 0 failed, and `lat_two_first_copies` keeps its worst figure:

```
latency: best 403.4 ns, mean 472.5 ns, worst 649.6 ns (limit 700 ns)
65 passed, 0 failed
```

`make lint` is clean. `make test-units-back`, with Verilator's `-j 2` in place of `-j 0`, gives 29,128 passed, 1 failed, the failure being the K5 throughput row (pool 17,551 passed, 0 failed).

### 18.4 Not run or not met

- The unit misses 200 MHz and its real clock of 150 MHz on every seed, and is 2.8 to 13.7 MHz slower than the start (worst seed 122.01 against 128.52 MHz). The per-lane counts were not reduced further, for example by sharing one count of words and events per lane.
- The new event rule has no test of its own (a backlogged lane at credit 1 during an overload), and the single-lane rate has no scenario.
- A lane whose credit is cut to zero by a reader position that is not valid (section 6.5) keeps events it took beyond the limit until a valid position arrives or the lane is reset.
- A single lane offered more than about 11 M frames/s queues without bound (datasheet section 5).

## 19. Tests of the event rule beyond 16 held

### 19.1 Cases

The pool testbench gained two tests of the rule of section 18.2. In `events beyond 16 held, backlogged lane at credit 1`, lane 8 is stopped with 16 retracts and lane 5 is backlogged with three data words and a credit of 1. Lanes 0 to 4 are kept busy with 450 envelopes, so lane 5 is not served, while a retract for lane 5 arrives every microsecond (20 in all). After the load a retract is sent to the running lane 2. In `credit edge for an event beyond 16 held`, with lane 8 holding 16 retracts, lane 2 gets an event at a credit of exactly its unsent words plus its events plus two, and lane 3 at one less. This is done with both lanes empty (credits 2 and 1) and with the link stalled and 14 and 15 words queued at a credit of 16.

### 19.2 Results

`make test-pool` was run with Verilator's `-j 4` in place of `-j 0`, on the committed file and on two scratch copies outside the repository. The results are listed in the following table.

| `ring_manager.v`               | `make test-pool`         | Failing checks of the two tests |
|--------------------------------|--------------------------|---------------------------------|
| as committed (`b68714b`)       | 20,851 passed, 5 failed  | none                            |
| before the rule (`767d456`)    | 20,840 passed, 16 failed | 10                              |
| credit must exceed the sum     | 20,849 passed, 7 failed  | 2                               |

```
767d456    FAIL [events beyond 16 held, backlogged lane at credit 1] events held peaked at 32 during the overload, 16 expected
767d456    FAIL [events beyond 16 held, backlogged lane at credit 1] backlogged lane 5 took 16 of 20 retracts beyond the limit
767d456    FAIL [events beyond 16 held, backlogged lane at credit 1] retract of running lane 2 after the overload held and sent
767d456    FAIL [credit edge for an event beyond 16 held] lane 3 at credit 1 does not take the event
767d456    FAIL [credit edge for an event beyond 16 held] lane 3 with 15 words at credit 16 does not take the event
exceeds    FAIL [credit edge for an event beyond 16 held] lane 2 at credit 2 takes the event
exceeds    FAIL [credit edge for an event beyond 16 held] lane 2 with 14 words at credit 16 takes the event
```

The other failures on every file are the sustained-load checks of the known misses K58 and K59. On `767d456` they include the 3-lane always-ready load, which passed in this run on the committed file. `make test-units-back`, with `-j 4` in place of `-j 0`, gives 32,661 passed, 6 failed (pool 20,851 passed, 5 failed, K58 and K59; seq 591 passed, 1 failed, K5; link 147 passed, 0 failed; regs 11,072 passed, 0 failed), and `scripts/known_misses.py` matches every failure to a listed miss.

### 19.3 Not run or not met

- The take checks of the credit edge cannot fail on `767d456`, because a lane with room took every event there. They were seen to fail only on the copy that requires the credit to exceed the sum.
- The case is run at unit level only. No top-level scenario drives a late FCS retract every microsecond during an overload.
- `make test-pool-icarus` does not build, so the new tests have no four-state run. Icarus stops at elaboration on two uses before declaration that the new tests do not touch:

```
tb/units/pool/tb_pool.sv:293: error: Could not find variable ``starve_scan'' in ``tb_pool.clear_model''
rtl/pool/ring_manager.v:843: error: Unable to bind wire/reg/memory `proposal_ok' in `tb_pool.u_ring'
```

## 20. Twelfth revision: single-lane frame rate

A lane that received a data descriptor in every frame time sent one frame
every 11 clocks in the pool bench (13.6 M frames/s), because every proposal
of the lane failed while a descriptor for it was in hand and the check of
the next descriptor waited eight clocks after each commit. A load steered
into one lane above that rate, such as two first copies on channel 0 with
channels 1 and 2 at wire rate, queued without bound. The unfold pointer also
moved on while the read port was busy, so an unfold count could reach 8 and
hold every proposal (known miss K58), and the failing proposals left link
frames idle (K59).

A lane of two or more words is now committed with its descriptor in hand,
the check waits only in the commit clock and the next, and the unfold
pointer moves only after a fold. Three existing pool checks were corrected,
because they relied on the slower intake: the `link_clk` reset test now
counts the envelopes that the pool's data limit dropped (statistic 5), the
quota test lets the drops ride on the first or the second frame of lane 6,
and the test of events beyond 16 held waits 150 clocks for the ring-size
writes before its load.

The unit was synthesized and placed out of context on seeds 1 and 2 side
by side (`--threads 1`), against the figures of section 18.

| Figure | Section 18 | This revision |
|---|---|---|
| LUT4 | 6,092 | 6,076 |
| TRELLIS_FF | 3,306 | 3,287 |
| Seed 1 (MHz) | 122.01 | 135.87 |
| Seed 2 (MHz) | 125.68 | 139.59 |

```
seed 1  ERROR: Max frequency for clock 'link_clk': 135.87 MHz (FAIL at 200.00 MHz)
seed 2  ERROR: Max frequency for clock 'link_clk': 139.59 MHz (FAIL at 200.00 MHz)
```

`make test-pool` (Verilator `-j 4`) gives 20,615 passed, 0 failed, against
20,851 passed, 5 failed before (K58 and K59). `make test-units-back` gives
32,425 passed, 1 failed (K5), and `tb/top/run_verilator.sh --jobs 4 ci` 67
passed, 0 failed. Seeds 3 and 4 were not run.

Each corrected check was seen to fail on a copy of the ring manager with one
planted fault, run in the pool bench outside the repository.

| Planted fault | Corrected check | Failing line |
|---|---|---|
| statistic 5 never pulsed | `link_clk` reset alone | `245 of 4439 envelopes accepted after the link reset never arrived, 0 dropped at the pool's data limit` |
| dropped count held at 3 | per-lane quota | `first or second lane 6 frame carries dropped 4, the other 0: 0 and 3` |
| contest without the fresh-head rule | events beyond 16 held | `lane 5 not served during the overload` |

## 21. Thirteenth revision: backlog commit and pool read copies

A backlogged lane competes only while no lane is live, but the contest,
the winner and the proposal take three clocks. A backlogged lane that won
while no lane was live was therefore committed even after a live lane's
data descriptor had been taken, and its frame went ahead of that envelope
and of the live envelopes queued behind it. Specification 10.3 and 10.4
counted such frames as up to three backlog frames that a draining backlog
could add to any row.

The proposal now registers, beside `proposal_ok`, whether its lane is
backlogged while a lane is live in the proposal clock (`proposal_withdrawn`),
and the commit drops such a proposal as a failed one. Because the test sees
the proposal clock, it also counts a data descriptor in its take clock and
a descriptor being handled for a lane without backlog, with or without
room, which covers the ways a lane can turn live in the commit clock itself
(ring_manager datasheet 6.4). The idle path
sends only into an empty lane with room and the lone path sends only
events, so neither can commit a backlogged lane's data. Successor frames of
a backlogged lane and the commit during an offer pass through the same
commit. The frames of the backlog that are offered or committed by the take
clock of the first live descriptor are still sent, so the row of 10.3 keeps
its three frames, with no later one.

The pool's read enable and address were one register each, reaching the
clock enables and address pins of all 64 blocks, the worst `link_clk` path
of R89 (13.40 of 14.05 ns, `runs/pnr_full.md`). `rd_en` and `rd_addr` are
now 8 and 88 bits wide, one copy per codeword's eight blocks, and
`envelope_buffer` instantiates the pool as eight `ebr_outreg` groups. The
address copies load every clock, because an address enable would fan out to
all 88 of them. Yosys joined the copies, so their processes carry `(* keep *)`.

| `synth_ecp5 -nowidelut` netlist | `rd_en` registers | `rd_addr` registers |
|---|---|---|
| copies without `keep` | 1 | 11 |
| copies with `keep` (committed) | 8 | 88 |

The ring manager was synthesized and placed with the commands of section
8.1, `--freq 200` and `--threads 1`, on seeds 1 to 8, four at a time. Three
forms of the commit test were placed: the first (`996a762`, a liveness flag
and a backlog flag tested together at the commit), the test folded into
`proposal_ok`, and the committed one. The results are listed in the
following table (MHz).

| Netlist | LUT4 | FF | Seed 1 | Seed 2 | Seeds 3 to 8 | Mean of 8 |
|---|---|---|---|---|---|---|
| before, `636b831` | 6,076 | 3,287 | 135.87 | 139.59 | 133.39 128.73 127.19 123.64 134.79 132.59 | 131.97 |
| first test, no copies (`996a762`) | 6,117 | 3,289 | 123.08 | 137.32 | 131.01 128.60 124.94 132.22 134.63 133.99 | 130.72 |
| first test and copies (`2e81766`) | 6,103 | 3,373 | 130.14 | 126.79 | 126.57 131.87 129.90 131.41 127.80 131.73 | 129.53 |
| test in `proposal_ok`, copies | 6,078 | 3,371 | 125.08 | 123.85 | 122.31 120.80 122.94 124.29 124.39 122.79 | 123.31 |
| committed test, no copies | 6,129 | 3,288 | 136.65 | 126.09 | 138.08 135.96 135.06 132.78 129.90 129.72 | 133.03 |
| committed test and copies (`332b671`) | 6,099 | 3,372 | 131.77 | 132.75 | 122.03 132.00 130.63 128.98 133.69 132.15 | 130.50 |

```
636b831  ERROR: Max frequency for clock 'link_clk': 135.87 MHz (FAIL at 200.00 MHz)
636b831  ERROR: Max frequency for clock 'link_clk': 139.59 MHz (FAIL at 200.00 MHz)
332b671  ERROR: Max frequency for clock 'link_clk': 131.77 MHz (FAIL at 200.00 MHz)
332b671  ERROR: Max frequency for clock 'link_clk': 132.75 MHz (FAIL at 200.00 MHz)
```

A single seed moves by up to 13.5 MHz between these netlists, and the worst
paths looked at (seeds 1 and 2 of the first form, seeds 1, 3 and 6 of the
committed one) do not pass through the new logic, so the forms were compared
on the mean of eight seeds. The committed test costs nothing measurable
(133.03 against 131.97 without the copies), while the test in `proposal_ok`
lost 6.2 MHz against the first form. The copies cost about 2.5 MHz out of
context, where no block RAM is placed and only their 84 extra registers and
the fan-out of their inputs show. The worst paths of the committed netlist
on seeds 1 and 3 run from `upd_data` through the count port's lane select
into `seq_unfold` and `count_unfold`, and on seed 6 from the lane reset's
pick into a status register.

`make test-pool` (Verilator `-j 3` or `-j 4`) and `tb/top/run_verilator.sh
ci` gave the following results.

| Run | `636b831` | `332b671` |
|---|---|---|
| `make test-pool` | 29,787 passed, 68 failed | 29,786 passed, 68 failed |
| top-level `ci` | 68 passed, 1 failed (`lat_stacked`, 785.6 ns) | 68 passed, 1 failed (`lat_stacked`, 785.6 ns) |
| `lat_backlog_drain`, worst live | 681.1 ns | 665.1 ns |
| `reset_link`, worst live | 649.6 ns | 621.6 ns |
| `event_beside_backlog`, worst live | 591.4 ns | 561.6 ns |
| `lane_reset_events`, worst live | 569.1 ns | 545.1 ns |
| `full_lane`, worst live | 561.1 ns | 553.6 ns |

The 68 pool failures are the same lines on both (K62 and K63). The pass
count moves with the number of frames in the single-lane rate test. The
other 64 scenarios keep their worst latency.

Six scratch inputs outside the repository stop the readers of lanes 3 and 9
(16-slot rings) and run the three channels back to back on line A with B's
copies 2 us behind, seven packets of 640 to 1,280 bytes per channel and,
70 us after the start, four more. They steer 64 instruments per channel over
all sixteen lanes and release both readers 12 us into the second burst. Frames of lanes 3 and
9 taken by `link_tx` between a live envelope's descriptor take and its own
take were counted from `+latency_trace`.

| Input | Worst live, `636b831` | Worst live, `332b671` | Envelopes with 2 such frames, before and after |
|---|---|---|---|
| seed 11 | 657.1 ns | 617.1 ns | 9, 0 |
| seed 12 | 605.6 ns | 605.6 ns | 5, 2 |
| seed 13 | 689.1 ns | 657.1 ns | 8, 0 |
| seed 14 | 671.4 ns | 631.4 ns | 11, 1 |
| seed 15 | 663.4 ns | 643.4 ns | 9, 1 |
| seed 16 | 621.6 ns | 607.4 ns | 3, 1 |
| `lat_backlog_drain` | 681.1 ns | 665.1 ns | 11, 1 |

No envelope had three. In the six cases that keep two, the first frame was
offered before the descriptor's take and the second was committed during
that offer, no later than the take clock.

`envelope_buffer` (3,208 LUT4 against 3,196, 3,277 FF as before) was
placed with the command of section 8.1 and `--threads 1` on seeds 1 and 2.
Its read port takes the copies as input ports here, so the run shows only
that the unit still meets both targets with the eight groups. The results
are listed in the following table (MHz).

| Netlist | `link_clk` seed 1 | `link_clk` seed 2 | `decode_clk` seed 1 | `decode_clk` seed 2 |
|---|---|---|---|---|
| `636b831` | 228.94 | 233.70 | 193.27 | 184.57 |
| `332b671` | 229.57 | 218.87 | 176.52 | 200.40 |

A copy of the ring manager whose group 5 address register loaded the word
of the last commit in every clock, run in the pool bench outside the
repository, gave 29,784 passed, 47,033 failed, the first failure being
`read of address 1 five clocks after rd_en: not the envelope of its
descriptor (id 3)`, so the existing read checks see a wrong copy.

Not run or not met:

- The fault was not reproduced here. No scenario of the repository and none
  of the scratch inputs left a live envelope over 700 ns on `636b831`, so
  the figures above show the change and not the fix of a miss.
- The whole design was not synthesized or routed, so the effect of the
  copies on the R89 path is not measured.
- `make test-units-back` (Verilator `-j 3`) gives 41,614 passed, 69 failed
  (pool as above, seq 591 passed, 1 failed, K5), and `make test-xcheck`
  1 passed, 0 failed, both on `332b671`. `make test-pool-icarus`, coverage,
  the netlist smoke test and the self-test were not run.
- The unit still misses 200 MHz and its real clock of 150 MHz on every seed.

## 22. Backlog withdraw checked at the commit clock

The unit test `backlog drains beside a live head` bounded each commit by the
offer of the frame before it, so it failed a lane 5 frame only when that
offer came in or after the live take clock. A commit in the clock after the
take, which ring_manager datasheet 6.4 forbids, passed. Only the withdraw's
term for a data descriptor taken in the proposal clock (`data_take` in
`live_now`) prevents that commit, and nothing tested it.

The testbench now reads the commits by hierarchical reference into the ring
manager (`decide_data`, `decide_fast`, the committed lane) and, in each
proposal clock, the backlogged data proposal and the lane flags of the
liveness rule. The take is read at the ports. Every commit of a backlogged
proposal is checked against the rule, and every lane 5 commit between the
live take and the live lane's own commit fails. The offer check is kept.

A scratch copy of `rtl/pool/ring_manager.v` outside the repository, with
`|| data_take` removed from `live_now`, was run in the pool bench of
`96b1fe3` with `make test-pool` (Verilator `-j 4`). The tree's RTL was run
with the same bench. The results are listed in the following table.

| `ring_manager.v` | Bench before (`9f4522b`) | Bench of `96b1fe3` |
|---|---|---|
| as committed | 32,458 passed, 68 failed | 32,462 passed, 68 failed |
| without the take term | not run | 32,461 passed, 86 failed |

```
FAIL [backlog drains beside a live head, always ready] clock 111354: backlogged lane 5 committed, in its proposal clock live lanes 0000, handled 0000, data take 1
FAIL [backlog drains beside a live head, always ready] offset 16: lane 5 committed at take + 1 of lane 1's descriptor, ahead of that lane's commit at take + 9
INFO [backlog drains beside a live head, always ready] 0 of 48 offsets with a late backlog commit, up to 1 lane 5 frames offered after the live take and ahead of the live frame
INFO [backlog drains beside a live head, link_tx-like] 4 of 48 offsets with a probed lane 5 commit between the live take and the live commit, 4 backlogged proposals in a data take clock with no lane live
```

The copy commits lane 5 in the clock after the take at offsets 16, 25, 26
and 43 (always ready) and 7, 25, 26 and 43 (`link_tx`-like). Each gives one
failure of the rule and one of the window, and each mode one summary, 18 in
all, while the offer check reports no late commit at any offset. On the
tree's RTL 3 and 4 backlogged proposals fall in a take clock with no lane
live, and all are withdrawn. The 68 failures on both benches are the same
lines (K62 and K63). On the tree's RTL the four added passes are the two
new summary checks of each mode.

Not run or not met:

- The copy was not run in the old bench, whose offer check the log above
  shows passing it at every offset.
- The probe reads the unit's own lane flags, so a fault in those flags is
  found only by the window check, which sees the live envelope of this test
  alone. The rule is checked only in this test, not in the other pool tests.
- `make test-units-back` (Verilator `-j 4`) gave 45,682 passed, 69 failed on
  `96b1fe3` (pool as above, seq 1,983 passed, 1 failed, K5, link and regs
  with none), and `scripts/known_misses.py` passed every failure as a listed
  miss. `make test-pool-icarus` (K27), the top-level testbench and
  `scripts/ci.sh` were not run.

## 23. Reissue credits and parked reissues

The card checked one reissued entry per round trip of its single reissue
token, 335 to 414 ns, which is below one channel's entry rate at wire rate.
`envelope_buffer` now counts four credits and crosses the returns as a Gray
count, and `ring_manager` tracks four reissued envelopes and returns their
credits one a clock. A lane that holds only reissued words is parked: it
contends only when no lane is live, together with the backlogged lanes, and
is proposed only 14 clocks after the last take with no frame read or
offered (ring_manager datasheet 6.4 and 6.8).

The first committed form (`904e5b4`, then `5299bda`) lost about 14 MHz out
of context. On five of eight seeds of `5299bda` the worst path ran from the
lane reset's pick through the ring size LUT RAM and the credit compare into
`flush_credit`, a path of the tree before the change that had been 7.53 ns
on seed 2 and was now 8.3 to 9.3 ns, mostly routing. On two seeds it ran
from a lane's credit through the tracker's room select and the count of
returns into `return_owed`. `46864bd` keeps the reset credit in a table
written with the ring size and registers the returns found before they are
counted, which moves `tok_return` a clock later. Its worst paths on seeds 1
to 8 run from the lane reset or the sequencer into the room pipeline, as
before the change, and none passes through the new logic.

```
332b671  ERROR: Max frequency for clock 'link_clk': 131.77 MHz (FAIL at 200.00 MHz)
332b671  ERROR: Max frequency for clock 'link_clk': 132.75 MHz (FAIL at 200.00 MHz)
46864bd  ERROR: Max frequency for clock 'link_clk': 131.79 MHz (FAIL at 200.00 MHz)
46864bd  ERROR: Max frequency for clock 'link_clk': 132.17 MHz (FAIL at 200.00 MHz)
```

The ring manager was synthesized with the commands of section 8.1 and
placed with `--freq 200 --threads 1`, up to four seeds at a time. The run of
`332b671` on seeds 1 and 2 was repeated on this machine and gave the same
figures, and its seeds 3 to 8 are those of section 21. The results are
listed in the following table (MHz).

| Netlist | LUT4 | CCU2C | LUT RAM | FF | Seed 1 | Seed 2 | Seeds 3 to 8 | Mean of 8 |
|---|---|---|---|---|---|---|---|---|
| before, `332b671` (tree of `357e580`) | 6,099 | 902 | 144 | 3,372 | 131.77 | 132.75 | 122.03 132.00 130.63 128.98 133.69 132.15 | 130.50 |
| parked flag from the counts (not committed) | 6,575 | 902 | 144 | 3,511 | 113.25 | 116.55 | not run | |
| `904e5b4` | 6,644 | 902 | 144 | 3,527 | 116.73 | 117.97 | not run | |
| `5299bda` | 6,598 | 902 | 144 | 3,511 | 118.64 | 116.93 | 115.10 120.64 107.94 115.66 114.82 119.98 | 116.21 |
| reset credit table alone (not committed) | 6,538 | 902 | 144 | 3,511 | 115.04 | 121.65 | 120.45 120.38 121.43 118.57 121.51 121.32 | 120.04 |
| `46864bd` | 6,601 | 902 | 144 | 3,516 | 131.79 | 132.17 | 135.28 128.24 135.06 138.20 131.42 128.27 | 132.55 |

The two block RAM counts are unchanged, 5 DP16KD, because the class bit
takes the 24th of the 27 bits that the three `pool_link` blocks hold. The
added logic is 502 LUT4 and 144 registers. Knock-out syntheses of
`904e5b4`'s tree gave 483 LUT4 for the parked lanes with everything that
depends on them, 111 of them for keeping the live word's age on the
reissued words behind the head (removed in `5299bda`), and 64 LUT4 for the
three trackers beyond the first. `scripts/lut_levels.py` gives 8 LUT levels
before the change, 10 with the parked flag formed from the counts and 9
with it registered.

`make test-pool` (Verilator `-j 2`) gave 32,452 passed, 87 failed on
`904e5b4`, `5299bda` and `46864bd`, against 32,462 passed, 68 failed
before. The 68 failures of the tree before are the same lines (K62 and
K63). The 19 new ones are in three tests, and each test relies on the rules
that this change replaces:

| Test | New failures | What the test assumes |
|---|---|---|
| `reissue token` | 11 | one token: no second grant while it is out, a grant only after a return, and a reissue in a lane with room sent ahead of an older reissue in a backlogged lane |
| `frame start ahead of its read` | 4 | a reissued envelope behind an offered frame of its lane is committed during that offer and returns its token then |
| `event frame holds the next commit` | 4 | a reissued envelope sent in age order ahead of a younger live envelope of another lane |

The tests were not changed. `make test-units-back` (Verilator `-j 2`) gave
45,672 passed, 88 failed on `5299bda` (pool as above, seq 1,983 passed, 1
failed, K5, link 165 and regs 11,072 with none). `make lint` passes on
every commit of this section.

A scratch copy of the pool bench outside the repository, with the link
always ready and no other traffic, showed the following on `46864bd`. The
bench sends reissued descriptors without credits, so eight of the twelve
in the second case were queued untracked.

| Case | Result |
|---|---|
| one reissued descriptor into an empty lane | queued 3 clocks after its take, proposed at 6, committed at 7, `tok_return` at 11, where the idle path of `332b671` gives 6 by its clock counts |
| twelve reissued envelopes into lanes 4 to 7 | parked frames taken 22 clocks apart, each proposal 14 clocks after the take before it |
| same, while reissued descriptors arrive every 3 clocks | every parked proposal withdrawn until the descriptors stop |
| two more reissued words into lane 6, which still held reissued words of the burst, then live words into lanes 9, 6 and 10 in that order | the head of lane 6 sent at the live word's turn, after lane 9 and before lane 10, and the other words of lane 6 after lane 10 |

`envelope_buffer` of `46864bd` (3,211 LUT4 and 3,289 FF against 3,208 and
3,277) was synthesized and placed with the commands of section 8.1 and
`--threads 1` on seeds 1 and 2. The results are listed in the following
table (MHz).

| Netlist | `link_clk` seed 1 | `link_clk` seed 2 | `decode_clk` seed 1 | `decode_clk` seed 2 |
|---|---|---|---|---|
| `332b671` | 229.57 | 218.87 | 176.52 | 200.40 |
| `46864bd` | 243.19 | 215.56 | 168.01 | 175.16 |

Not run or not met:

- The unit still misses 200 MHz and its real clock of 150 MHz on every seed.
  The whole design was not synthesized or routed with the change.
- `envelope_buffer` was placed on seeds 1 and 2 only.
- No test of the new rules was written here. The top-level testbench,
  `make test-pool-icarus` (K27) and `scripts/ci.sh` were not run, so the
  reissue rate under live traffic and the latency of live envelopes beside
  parked reissues were not measured.

## 24. Events behind parked lanes and the promotion of parked lanes

### 24.1 Cause

On `7be352c` the top-level scenario `fcs_run_alternating` sent live
envelopes up to 2,529.1 ns after their last byte, and `fcs_run_beside` up
to 2,612.0 ns. The latency trace shows channel 1's retract for lanes 8 to
11 (mask `0f00`) at the head of those lanes, with channel 2's live entries
of packet 4 queued behind it. For 2.1 us the link sent only channel 0's
live frames of lanes 12 to 15 and reissued frames of lanes 4 to 7, one
every 250 ns or so, until the retract became overdue. In the earlier
occurrence at 251 us, three reissued frames and no live frame left the link
while the retract waited.

```
frame 256743.3 256743.3 1 6 0 1 3 26 1 0000
frame 256803.3 256803.3 1 13 1 0 5 1 1 0000
frame 256876.7 256876.7 2 0 1 0 4 0 2 0f00
frame 256936.7 256936.7 1 8 2 1 4 28 1 0000
entry 257090.0 8 2 B 4 28 254582.0 78.0 21.3 -60.7 21.3 32.0 32.0 10.7 46.0 2113.3 0.0 153.3 2508.0 over
```

Rule 3 of the scheduling sent an event only when no lane outside a backlog
had a data head with host room, and a parked lane has one. A parked winner
also held the event back, because the event-or-winner choice tested the
winner against the backlog only. The lane whose head was the retract is not
live, so nothing made the parked lanes give way.

### 24.2 Fix

`6f1d6d3` leaves parked lanes out of `live_clear`, `event_alone` and the
event-or-winner choice (a winner of the second tier never holds an event
back). `0c530bf` adds the bound of the parked reissues under load. A count
runs while any lane is parked and restarts two clocks after each start of
a parked lane's frame. At 47 the parked lanes are promoted into the live
tier until one of them starts a frame, so the next parked frame starts 54
to 62 clocks after the previous one (ring_manager datasheet 6.4). The same
commit keeps reissued descriptors out of the live tests (`pending_live`,
`data_take` of class 0 only), so a reissued descriptor no longer withdraws
a parked proposal or holds the parked lanes out of the contest.

### 24.3 Results

The seven scenarios were run with `+latency_trace`, two or four at a time.
The worst live envelope (ns) and the failed latency checks in brackets are
listed in the following table. `lat_reissue_ahead` is not on this branch
and was not run.

| Scenario | `7be352c` | `6f1d6d3` | `0c530bf` |
|---|---|---|---|
| `fcs_run_alternating` | 2,529.1 (97) | 737.6 (2) | 705.6 (2) |
| `fcs_run_beside` | 2,612.0 (95) | 723.4 (2) | 742.2 (2) |
| `lat_fail_run` | 778.2 (6) | 793.1 (6) | 717.1 (2) |
| `lat_fail_together` | 752.5 (6) | 752.5 (6) | 708.5 (4) |
| `lat_fail_run_sets` | 709.1 (2) | 709.1 (2) | 731.4 (2) |
| `a4_demoted_repair` | 685.6 (0) | 685.6 (0) | 764.0 (2) |
| `lat_stacked` | 899.4 (24) | 861.6 (25) | 741.1 (5) |

Every lane matched the model in all 21 runs. In the traces of `0c530bf`,
each of the 14 envelopes over 700 ns outside `lat_stacked` has one to three
reissued frames taken after its descriptor. In 13 of them at least one of
these is a reissued word queued ahead of the envelope in its own lane,
which leaves at the turn of the live word that ended the lane's parking,
and the scheduling does not bound such words below the three credits. The
other reissued frames were not traced to their rule. Four of the five in
`lat_stacked` have no reissued frame ahead.

The promotion shortens the longest wait between reissued frames while a
reissue is under way, and the reissues end sooner, as listed in the
following table.

| Scenario | Longest gap, `7be352c` | Longest gap, `0c530bf` | Reissued frames | Span, `7be352c` | Span, `0c530bf` |
|---|---|---|---|---|---|
| `fcs_run_alternating` | 3,506.6 ns | 553.3 ns | 1,056 | 250.4 us | 219.9 us |
| `lat_fail_run` | 2,260.0 ns | 540.0 ns | 240 | 76.2 us | 65.8 us |

The ring manager was synthesized with the commands of section 8.1 and
placed with `--freq 200 --threads 1` on seeds 1 and 2. The results are
listed in the following table (MHz).

| Netlist | LUT4 | CCU2C | LUT RAM | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| `7be352c` | 6,554 | 902 | 144 | 3,499 | 130.33 | 132.96 |
| `0c530bf` | 6,628 | 905 | 144 | 3,523 | 125.63 | 130.55 |

```
7be352c  ERROR: Max frequency for clock 'link_clk': 130.33 MHz (FAIL at 200.00 MHz)
7be352c  ERROR: Max frequency for clock 'link_clk': 132.96 MHz (FAIL at 200.00 MHz)
0c530bf  ERROR: Max frequency for clock 'link_clk': 125.63 MHz (FAIL at 200.00 MHz)
0c530bf  ERROR: Max frequency for clock 'link_clk': 130.55 MHz (FAIL at 200.00 MHz)
```

The worst path of seed 1 runs from the proposal registers through the
descriptor check block (`dest_busy`) into the enables of the check
registers, 6.30 ns of its 7.96 ns in routing. That of seed 2 runs from the
sequencer into the pool read address copies. Neither passes through the
count, the promotion or `pending_live`.

`make test-pool` (Verilator `-j 2`) gave 32,975 passed, 80 failed on
`7be352c` and 32,978 passed, 77 failed on `0c530bf`. Besides the 68 lines
of K62 and K63 both fail four checks of `frame start ahead of its read` and
four of `event frame holds the next commit`. `7be352c` also fails `reissue
token` (a reissue in a backlogged lane sent after the live one) and three
checks of `three reissued envelopes in flight`, and `0c530bf` only the
third of those (2 returns and 5 grants after the third take), because the
third parked frame waits for the gate after the second take.

The short top-level set (`tb/top/run_verilator.sh --jobs 4 ci`) on
`0c530bf` gave 66 passed, 8 failed. Every failure is of the latency check
alone: the seven scenarios above and `lat_fail_random` (737.1 ns, 2 checks).
`lat_fail_rotation` passed at 481.6 ns. The worst passing scenario was
`lat_restore_behind` at 699.4 ns.

### 24.4 Not run or not met

- The unit misses 200 MHz and its real clock of 150 MHz on both seeds, and
  seed 1 lost 4.7 MHz on a path that the change does not touch.
- The bound of one gate or promoted frame ahead of a live envelope assumes
  that `link_tx` takes each frame in its first clock. No test shows the
  promotion or measures the reissue rate under sustained live load.
- The reissued words that a live word meets in a lane whose parking it
  ended are up to three frames ahead of it. All seven scenarios still miss
  700 ns, and six of them passed in the CI run of `58abfcf`
  (`lat_stacked` is K61).
