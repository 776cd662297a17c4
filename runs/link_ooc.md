# link_ooc.md  Out-of-context runs of link_tx and link_rx

## Commands

Each module was synthesized alone and placed and routed with three seeds side
by side, at 200 MHz, a third above the 150 MHz `link_clk` and `return_clk`.

```
yosys -p "read_verilog -Irtl/common rtl/link/link_tx.v" \
      -p "synth_ecp5 -nowidelut -top link_tx -json link_tx.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json link_tx.json \
      --out-of-context --placer static --freq 200 --seed N      # N = 1, 2, 3
```

`link_rx` was run the same way with `rtl/common/async_fifo.v` and
`rtl/common/sync_bits.v` added to the read.

## Results

Resources from the nextpnr utilisation report of seed 1:

| Module  | LUT (TRELLIS_COMB) | RAM write slices | FF    | EBR |
|---------|--------------------|------------------|-------|-----|
| link_tx | 3,089              | 47               | 2,305 | 17  |
| link_rx | 366                | 15               | 399   | 0   |
| total   | 3,455              | 62               | 2,704 | 17  |

Yosys maps the replay buffer to 16 DP16KD and the type and lane side memory to
a 17th. The frame queue and descriptor queue are 47 TRELLIS_DPR16X4, the
return crossing FIFO 15.

Fmax after routing:

| Module  | Clock      | Seed 1     | Seed 2     | Seed 3     | Target |
|---------|------------|------------|------------|------------|--------|
| link_tx | link_clk   | 181.55 MHz | 181.79 MHz | 180.05 MHz | 200    |
| link_rx | return_clk | 261.78 MHz | 264.97 MHz | 256.21 MHz | 200    |
| link_rx | link_clk   | 295.60 MHz | 254.65 MHz | 315.56 MHz | 200    |

`link_tx` misses 200 MHz on every seed and meets 150 MHz with about 1.1 ns
of slack. Its worst path on all three seeds runs from a block RAM output
into the flip-flop that captures it:

```
clk-to-q  4.26  4.26 Source replay_mem.0.11.DOB5
routing   0.95  5.21
logic     0.18  5.39 (route-through LUT)
setup     0.00  5.51 Sink read_pair_raw.DI
```

The 4.26 ns is the DP16KD clock-to-output without its output register, which
Yosys does not infer, so an inferred EBR read cannot close much above 190 MHz
whatever follows it. Reaching 200 MHz would need the output register, that
is a DP16KD instance with `REGMODE = "OUTREG"`, which the unit rules exclude.

## What changed

The first build put the CRC, SECDED and queue logic straight behind the
frame intake and the block RAM outputs. Each run below removed the path that
limited the one before.

| Run | Change                                                                 | Seed 1 | Seed 2 | Seed 3 | Worst path after the change          |
|-----|------------------------------------------------------------------------|--------|--------|--------|--------------------------------------|
| 1   | first build, 4,096 x 72 replay memory, one-cycle decode                | 132.82 | 131.23 | 132.98 | side RAM output into CRC input mux   |
| 2   | 2,048 x 144 replay memory with no depth banking, side RAM registered   | 124.19 | 138.83 | 145.01 | intake handshake into adder chains   |
| 3   | three-stage acknowledgement pipeline, intake gate registered, CRC state cleared after each frame | 164.72 | 156.99 | 147.41 | 128-input CRC sums, six LUT levels |
| 4   | header share folded into the last chunk, sums split at 32-bit quarters, wide registers loaded on the gate | 158.96 | 167.95 | 166.47 | one-cycle SECDED decode |
| 5   | decode over two cycles                                                 | 162.65 | 168.89 | 171.44 | encoder and syndrome XOR trees       |
| 6   | encoder and syndrome split at the word halves (linear, summed a cycle later), decode over three cycles | 177.75 | 164.28 | 163.13 | frame queue read into output word |
| 7   | head descriptor registered, flag repair decided in the CRC pipeline    | 159.87 | 168.83 | 168.95 | acknowledgement into intake fanout   |
| 8   | intake ready from one register, filler choice registered               | 175.84 | 170.88 | 167.95 | payload queue read into output word  |
| 9   | payload queue output registered, window test on bit 9                  | 183.62 | 185.80 | 184.50 | block RAM output through a LUT       |
| 10  | both memories read every cycle into plain flip-flops                   | 181.55 | 181.79 | 180.05 | block RAM output (above)             |

Run 10 removed the read enables so that no logic sits between a block RAM and
its capture flip-flop; nextpnr still places a route-through LUT there. The
small loss against run 9 is placement noise on the same path.

For `link_rx`, the first build reached 186.19 MHz on seed 3 in `link_clk`,
from the crossing FIFO's distributed RAM read through the type decode into
the request register enables. Registering the FIFO output before the decode
gave the figures above.

The changes cost latency only in the replay path, where it does not matter,
except for the registered head descriptor, which adds one cycle to the worst
case of a frame that just misses a frame boundary.

## Checks run

Scratch testbenches in the build folder, not committed:

- `link_tx` against a bridge model that checks every frame's CRC-32 with a
  bit-serial reference, payload, type, lane and order, with corrupted frames,
  a 30 us silence, a full window of 512, and a replay over one single-bit and
  one double-bit error planted in the replay memory. Verilator 5.046:
  8,743 frames taken and delivered once each in order, 41 corrupted frames
  recovered, 6,080 replayed words decoded identically to `secded_decode`,
  `RESULT PASS`. Icarus 13 ran earlier versions of the same testbench.
- The testbench failed, as it must, on two planted faults: the CRC repair for
  the flags bit removed (`ERROR CRC mismatch type 1 num 8055`) and replay
  starting one frame late (`ERROR gap: frame 3330 expected 3329`).
- `link_rx` against a message generator with its own CRC-16 (checked on
  "123456789" = 0x29B1), 50 corrupted messages and a one-nibble slip, with
  slightly different clocks: no corrupted message delivered, order kept, one
  lock loss, `RESULT PASS` (Icarus 13). It failed on a planted fault that
  drops the CRC comparison (`ERROR delivered body ... not found`).
- Verilator `--lint-only -Wall` is clean on both modules without waivers.

Not run: the units inside the top-level testbench, a gate-level simulation,
and timing with the I/O gearing of `link_tx_io`.

## Second revision of link_tx

### Cause and fix

The worst path of run 10 was the replay memory's block output into its
capture flip-flop (4.26 ns clock to output). Both memories are now DP16KD
blocks instantiated through `rtl/common/ebr_outreg.v` with the output
register enabled, because Yosys maps inferred block RAM without it and its
`memory_libmap` library for the DP16KD has no such option. A read returns a
cycle later, so the replay read pipeline has one more stage. That made the
replay reader fall behind the output when an acknowledgement held a start
back, and a training filler appeared between replayed frames (the scratch
bench then saw a number gap after a corrupted replay frame). The reader may
now reserve four frames in the queue instead of two, which keeps it ahead.

The following runs then removed one path each: the comparison of the
replay pointer with the newest number is registered, the flag repair is
applied to the CRC as the descriptor is queued, and the filler header and
its training choice are registered a cycle ahead. A descriptor that enters
the empty queue is registered as the head straight from the CRC stage,
which takes a cycle off the latency.

Training frames carry the restart flag (header bit 12) from reset until the
first valid acknowledgement, as the specification's reset section requires;
the CRC constant of a training frame with the flag is precomputed like the
others.

### Commands

```
yosys -p "read_verilog -Irtl/common rtl/common/ebr_outreg.v rtl/link/link_tx.v" \
      -p "synth_ecp5 -nowidelut -top link_tx -json link_tx.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json link_tx.json \
      --out-of-context --placer static --freq 200 --seed N      # N = 1, 2, 3
```

### Results

| Run | Change                                                               | LUT4  | Seed 1 | Seed 2 | Seed 3 |
|-----|----------------------------------------------------------------------|-------|--------|--------|--------|
| 10  | first revision (measured again on the committed file)                | 2,572 | 181.46 | 180.83 | 169.46 |
| 11  | block output registers, four frames reserved for replay, restart flag, head bypass | 2,449 | 177.90 | 185.19 | 185.63 |
| 12  | replay comparison registered, flag repair at queueing                | 2,459 | 194.97 | 176.49 | 187.06 |
| 13  | filler header and its training choice registered                     | 2,477 | 195.31 | 197.47 | 194.97 |

Resources of run 13 from the nextpnr utilisation report of seed 1: 2,999
TRELLIS_COMB (3,084 before), 2,184 FF (2,305), 47 RAM write slices, 17 DP16KD.
`link_tx` misses 200 MHz by 0.06 to 0.13 ns of slack on all seeds (194.97 to
197.47 MHz) and meets 150 MHz. The worst paths are five LUTs of control logic with
3.7 to 3.8 ns of routing, for example seed 1:

```
Info: Max frequency for clock 'clk': 195.31 MHz (FAIL at 200.00 MHz)
Info: 1.29 ns logic, 3.83 ns routing
```

A frame taken in cycle t has its header on `word` at t+8 at the earliest
(t+9 before). The CRC engine takes 128 bits a cycle and needs seven of the
eight cycles. A 512-bit engine would save three cycles for about 2,600 LUT4
more (a 512-bit CRC-32 alone synthesizes to 3,385 LUT4, the 128-bit one to
800), which the area did not allow.

### Checks run

The scratch bench of the first revision was run again on run 13 (Icarus 13,
copied to `build/linkside/sim/tb_link_tx.sv`), with the replay memory's bit
flips written into the block models and a check that training frames carry
bit 12 exactly until the first acknowledgement: 8,743 frames delivered once
each in order, 52 corrupted frames recovered, 6,568 replayed words decoded
identically to `secded_decode`, 7 training frames with the restart flag,
`RESULT PASS`. The first build of run 11, without the deeper replay
reserve, failed with `ERROR gap: frame 4887 expected 4885`, and the first
build of run 13, with the filler header registered but not its training
choice, failed with `ERROR CRC mismatch type 4 num 8555`. Both were fixed as
described. Verilator `--lint-only -Wall` is
clean, and so is the lint of the whole design.

Not run: the committed unit testbench `tb/units/link/tb_link.sv`, which
flips bits in `u_tx.replay_mem` as an array; gate-level simulation; timing
with the I/O gearing.

## Third revision

### Cause and fix

A frame spent eight cycles in `link_tx` from intake to its header on `word`,
of which the chunk sums and a separate register that added the four quarter
sums and the header share took two. The CRC register now adds the quarter
sums directly, with the header share and the flag repair registered beside
the last chunk, so the header leaves one cycle earlier. The frame format
places the CRC in the header, which is sent first, so the payload words can
not be sent ahead of it. Starting the CRC before intake was not done either,
because `frm_payload` is combinational behind the ring manager's read and
event multiplexers.

The committed file of the second revision measured 186.29, 181.95 and
191.17 MHz on seeds 1 to 3, against 195 to 197 in the table above for run
13. Its worst paths were control cones of five LUTs: the output word
multiplexer decoding `phase`, the replay end comparing `replay_ptr` with
`next_seq`, the acknowledgement window test feeding `can_accept`, and the
training counter enable with its 16-bit saturation test. Each was cut by a
register computed a cycle ahead (runs 14 to 18). The last round writes the
CRC as one flat sum, which moved the seed figures but left the sum itself as
the worst path.

`link_rx` lost the return message that starts in the first cycle after a
return reset (K2), because the first good candidate only gains the lock. The
position of that message is known, so it is now checked like a locked slot
and delivered. The unit testbench also resets one side of the return
crossing alone (K1), which left stale FIFO entries behind. `link_rx` now
resets both sides of its FIFO from either reset through its own two-flop
synchronizers, as the specification's reset section asks of every crossing.

### Commands

```
yosys -p "read_verilog -Irtl/common rtl/common/ebr_outreg.v rtl/link/link_tx.v" \
      -p "synth_ecp5 -nowidelut -top link_tx -json link_tx.json"
yosys -p "read_verilog -Irtl/common rtl/common/async_fifo.v rtl/common/sync_bits.v rtl/link/link_rx.v" \
      -p "synth_ecp5 -nowidelut -top link_rx -json link_rx.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json link_tx.json \
      --out-of-context --placer static --freq 200 --seed N      # N = 1, 2, 3
```

Yosys 0.69 and nextpnr-ecp5 0.11.1, with two runs side by side.

### Results

The rounds on `link_tx` are listed in the following table. LUT4 is the Yosys
count, COMB the TRELLIS_COMB count of the nextpnr utilisation report.

| Run | Change                                                                | LUT4  | COMB  | Seed 1 | Seed 2 | Seed 3 |
|-----|-----------------------------------------------------------------------|-------|-------|--------|--------|--------|
| 13  | second revision, committed file measured again                        | 2,469 | 2,991 | 186.29 | 181.95 | 191.17 |
| 14  | CRC register adds the quarter sums, one cycle less                    | 2,456 | 2,978 | 182.48 | 187.51 |        |
| 15  | word selects, replay end and acknowledgement sums registered          | 2,514 | 3,036 | 193.39 | 186.05 |        |
| 16  | intake waits on a pending acknowledgement, not on its window test     | 2,507 | 3,029 | 202.22 | 186.53 |        |
| 17  | replay reader idle and queue room registered                          | 2,514 | 3,036 | 199.12 | 182.92 |        |
| 18  | training limit flag, flag repair folded into the header share         | 2,511 | 3,033 | 202.84 | 182.18 | 191.98 |
| 19  | CRC written as one flat sum (committed)                               | 2,506 | 3,028 | 185.29 | 201.41 | 201.41 |

Run 19 meets 200 MHz on seeds 2 and 3. On seed 1 it reaches 185.29 MHz, and
the worst path is the CRC sum itself into the descriptor queue's write data:

```
Info:   clk-to-q  0.40  0.40 Source desc_entry_LUT4_Z_23_B_LUT4_Z_B_TRELLIS_FF_Q_1.Q
Info:    routing  1.27  5.33 Net desc_entry[25] (54,44) -> (51,40)
Info:      setup  0.00  5.40 Source desc_mem.0.6$DPRAM_COMB1.WD
Info: 1.29 ns logic, 4.10 ns routing
```

The mapper shares terms between CRC bits and builds five LUT levels where
three would do. The following rounds were tried on top of run 19 and were
not kept, because none met 200 MHz on two seeds:

| Change tried                                                           | LUT4  | Seed 1 | Seed 2 | Seed 3 |
|------------------------------------------------------------------------|-------|--------|--------|--------|
| state and chunk sums as three `keep` wires                             | 2,560 | 192.23 | 197.67 | 203.17 |
| descriptor written to the queue a cycle after the push                 | 2,573 | 198.06 | 199.32 | 199.60 |
| the same, and the silence counter counting down to a zero test         | 2,558 | 197.01 | 202.72 | 192.57 |
| sum as a `keep` tree of four-input nodes, three levels                 | 2,598 | 195.62 | 192.01 | 197.75 |

With the descriptor write deferred, the CRC sum was the worst path on every
seed, ending at the head or state registers instead of the queue. A `keep`
attribute holds the net but not the logic behind it, so the mapper still
shared two-term sums between bits and the tree stayed five levels deep.

`link_rx` before and after is listed in the following table (seed 3 of the
old file was not run).

| File   | LUT4 | COMB | FF  | return_clk, seeds 1 to 3 (MHz) | link_clk, seeds 1 to 3 (MHz) |
|--------|------|------|-----|--------------------------------|------------------------------|
| before | 264  | 366  | 399 | 261.78, 264.97                 | 295.60, 254.65               |
| after  | 268  | 380  | 409 | 252.59, 232.67, 226.71         | 284.90, 271.74, 263.16       |

Area was not reduced. Replacing the CRC engine by a pass-through removes
864 LUT4, and removing the intake and replay multiplexer in front of the
chunk register removes 689 LUT4, of which about 200 are the replay decode. An
explicit syndrome predecode saved 4 LUT4 and the response zeroing of the
hold register none, because Yosys already maps both that way. The remaining
large saving would be to keep the payload only in the replay memory and
read the frame from there, which removes the 32 TRELLIS_DPR16X4 of the
payload queue but rebuilds the output and replay paths.

### Latency

The cycles from intake to the header on `word` were measured with a scratch
copy of the unit testbench that offers a frame every 61 cycles, so that all
nine phases occur: 8 to 16 before, 7 to 15 after. On that idle link a frame
was taken in the cycle it was offered in 37 of 40 cases, and one cycle later
in the other three, where an acknowledgement was pending. The testbench then
offered frames at 60 + i cycles and met only some phases, so it saw 8 to 15
both times. It now offers them every 61 cycles, fails unless all nine phases
occur, and holds the latency to 7 to 15 cycles (146 passed, 0 failed).

The top-level scenarios gave the following latency lines (ns).

| Scenario           | Best, before | Best, after | Mean, before | Mean, after | Worst, before | Worst, after |
|--------------------|--------------|-------------|--------------|-------------|---------------|--------------|
| wire_rate          | 403.0        | 394.2       | 514.0        | 507.5       | 1,014.2       | 1,014.2      |
| gap_single         | 416.5        | 396.5       | 499.2        | 494.7       | 785.6         | 785.6        |
| link_drop          | 413.1        | 401.1       | 1,182.2      | 1,156.0     | 17,365.6      | 17,365.6     |
| l2_retrain_aligned | 405.1        | 394.2       | 816.7        | 809.6       | 11,373.1      | 11,373.1     |
| reset_link         | 400.9        | 392.9       | 1,520.6      | 1,514.3     | 17,140.3      | 17,080.3     |
| reset_return       | 405.1        | 398.2       | 510.9        | 504.1       | 1,026.2       | 1,026.2      |

The worst cases do not move, because they are envelopes queued behind
others, which leave one frame slot (60 ns) apart whatever the CRC takes. The
header still leaves `link_tx` 46.7 ns after intake, which by itself exceeds
the 40 ns that the specification's budget gives the ring manager's read, ECC
correction and CRC together.

### Checks run

- `make test-link`: 145 passed, 0 failed (143 passed, 23 failed before, all
  of them K1 and K2). The K2 check had failed on the old file and passes now.
  With the message delivery fixed and the crossing still reset from one side
  only, the testbench showed a further `never delivered` line in the
  `link_clk` reset test, caused by the same stale pointers, which the
  crossing reset then removed.
- Top-level scenarios `wire_rate gap_single link_drop l2_retrain_aligned
  reset_link reset_return` on the final files: every scenario reports
  `compare failures other than latency: 0`, as before.
- `make lint` is clean.
- `make synth pack` of the whole design on the final files: 49,904 LUT4,
  4,615 CCU2C, 1,693 TRELLIS_DPR16X4, 48,078 FF, 136 DP16KD, packed into
  72,528 TRELLIS_COMB (86%). The whole-design record gives 49,839 LUT4 and
  72,453 TRELLIS_COMB for the tree before this revision.
- `make test-xcheck` (Icarus, `gap_single` to 30 us): 403,467 passed, 0
  failed, so the crossing reset flops with their power-up value show no
  unknown output.

Not run: the full unit and top-level suites, gate-level simulation, and
timing with the I/O gearing of `link_tx_io`. The pin figures of the unit
datasheet follow from the ODDRX2F model, not from a routed design.

## Response order in link_tx

### Cause and fix

`link_tx` took a register response ahead of a frame offered in the same
cycle, so every live envelope carried a response frame in its latency
budget. A frame now goes first, and a response is taken when no frame is
offered or once it has waited `RESPONSE_WAIT` = 384 `link_clk` cycles
(2.56 us), which keeps it inside the bridge's 4 us retry (link datasheet,
section 4.6). A counter runs while `rsp_valid` is high and the response is
not taken.

The first build gated the intake with the wait flag,
`accept = can_accept && (rsp_valid || (frm_valid && !response_due))`, so that
a flag left over when the response crossing is reset could not take a
frame. The extra term put a second LUT level between `frm_valid` and the
`reserved` adder, which became the worst path on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source frm_ready_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  1.48  3.03 Net frm_lane_LUT4_B_Z_LUT4_Z_5_D_LUT4_D_Z_LUT4_Z_101_D[2] (46,52) -> (59,43)
Info:      logic  0.18  3.21 Source accept_LUT4_Z.F
Info: 1.62 ns logic, 4.08 ns routing
```

The committed build keeps the old intake term, `(rsp_valid || frm_valid) &&
can_accept`, and moves the flag into the ready outputs and the payload
select instead: `frm_ready` is low only while the flag and `rsp_valid` are
both high, so a stale flag lets a frame through.

### Commands

The file of the main branch and the new file were run side by side, with the
commands of the third revision, Yosys single-threaded and nextpnr with
`--threads 1`.

### Results

The runs are listed in the following table (MHz at a 200 MHz target).

| File                       | LUT4  | COMB  | FF    | Seed 1 | Seed 2 | Seed 3 |
|----------------------------|-------|-------|-------|--------|--------|--------|
| before (run 19)            | 2,506 | 3,028 | 2,181 | 185.29 | 201.41 | 201.41 |
| first build, gated intake  | 2,512 | 3,048 | 2,191 | 175.53 | 174.86 |        |
| committed                  | 2,516 | 3,052 | 2,191 | 196.85 | 190.66 | 189.04 |

On seeds 1 and 2 the committed file averages 193.8 MHz against 193.4 before.
Seed 3, run afterwards, is 12.4 MHz lower. The worst path of the committed
file is the CRC sum on every seed (seed 1 into the chunk sums, seeds 2 and 3
into the descriptor queue), as in run 19, and no path through the new logic
is among them. Every seed meets the 150 MHz of `link_clk` with more than
1.3 ns of slack.

### Checks run

- `make lint` is clean.
- `make test-link` (Verilator, build limited to two jobs): 147 passed, 0
  failed. Before the testbench was changed it gave 146 passed, 2 failed,
  both on the old order (next item).
- Two checks of `tb/units/link/tb_link.sv` asserted the old order and were
  changed. The intake monitor's `frm_ready high while a response is offered`
  now fails when a frame and a response are taken in one cycle. The test
  `register responses first` is now `register response offered with frames`
  and checks that the response and the four frames offered with it are all
  taken, in either order. The monitor check failed on a copy of `link_tx`
  whose `rsp_ready` ignored `frm_valid` (`a frame and a response taken in
  one cycle`), and the test check on a copy that refused responses during
  the test (`4 taken, 0 responses`).

- `tb/top/run_verilator.sh --jobs 4 ci`: 66 passed, 1 failed (67 passed
  before). Every scenario matches the model, and `reset_link` fails only its
  script check:

  ```
  FAIL reset_link: sim exit 0, TB RESULT FAIL, compare 16 passed, 0 failed, failed checks: script; compare failures other than latency: 0
      FAIL 321489.2 ns [script] actions before the sync at 320192 ns finished at 321489 ns
  ```

  The 17 register requests that follow the `link_clk` reset start at
  308.7 us, while the link is busy with the traffic held during the
  retraining, and the reference model allows 500 ns a request before the
  sync. With frames first, a request can take up to 3.4 us while frames are
  offered back to back. The same scenario on the tree before the change
  gives `1 passed, 0 failed`. The miss is listed as K60, and the model's
  allowance is unchanged.

Not run: a test of the new order itself and of the wait, a top-level
scenario that holds frames back to back long enough for the wait to run
out, the rest of `make test`, gate-level simulation, and timing of the
whole design. The time each register request took in `reset_link` was not
measured.
