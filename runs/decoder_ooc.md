# decoder out-of-context run

Unit `decoder` (rtl/decoder), alone, at 125 MHz, which is `decode_clk`
(93.75 MHz) plus a third. Yosys 0.69, nextpnr-ecp5 0.11.1.

```
yosys -p "read_verilog rtl/decoder/decoder.v rtl/decoder/decoder_queue.v \
          rtl/decoder/decoder_templates.v rtl/decoder/decoder_context.v; \
          synth_ecp5 -nowidelut -top decoder -json decoder.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json decoder.json \
    --out-of-context --placer static --freq 125 --seed N      # N = 1, 2, 3
```

## Result

The final netlist uses the resources in the following table.

| Resource | Synthesis | Placed |
|---|---|---|
| LUT4 | 4,785 | |
| CCU2C | 335 | |
| TRELLIS_COMB (LUT sites) | | 6,135 |
| TRELLIS_FF | 3,757 | 3,757 |
| TRELLIS_DPR16X4 / TRELLIS_RAMW | 68 | 68 |
| DP16KD | 3 | 3 |

The three EBR hold the descriptor words of the template table (the synthesis
log reports `mapping memory decoder.templates.word0_high via $__PDPW16KD_`
for each). The 68 LUT RAM blocks are the three 16-beat context queues (54) and
the rest of the template table (14).

Each seed met 125 MHz, as listed in the following table.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 132.10 | capture-stage rotation, `version == 2`, to the EBR read address, 7.57 ns |
| 2 | 136.56 | message target of a context, through the row index, to the EBR read address, 7.32 ns |
| 3 | 135.21 | setup-stage item kind to an item register enable, 7.40 ns |

```
Info: Max frequency for clock 'clk': 132.10 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 136.56 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 135.21 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source s1_prev_TRELLIS_FF_Q_22.Q
Info:      setup  0.17  7.57 Source templates.word2.0.0.ADB9
Info: 1.83 ns logic, 5.74 ns routing
```

The worst paths are now routing-dominated, with four to seven LUT levels.

## Iterations

The runs that decided the structure are listed in the following table. All
figures are for seed 1 unless noted.

| Step | LUT4 + CCU2C (synthesis) | TRELLIS_COMB | Fmax seeds 1 / 2 / 3 (MHz) | Change |
|---|---|---|---|---|
| 1 | 6,203 + 705 | not placed | | every context with its own arithmetic |
| 2 | 5,052 + 352 | 6,702 | 101.6 | arithmetic and field data shared per stage |
| 3 | 5,090 + 323 | 6,402 | 110.5 / 113.1 | descriptor words in EBR, row index from the capture stage |
| 4 | 5,029 + 323 | 6,341 | 111.4 / 112.7 | time valid flag, constants through extraction |
| 5 | 5,007 + 359 | 6,423 | 119.6 / 119.1 | end-of-packet check in the setup stage |
| 6 | 4,889 + 359 | 6,305 | 122.4 / 120.9 | setup operands sampled in the schedule stage |
| 7 | 4,922 + 335 | 6,266 | 121.9 / 126.3 | row fields derived after the EBR register |
| 8 | 4,937 + 335 | 6,287 | 129.5 / 125.5 / 127.3 | issue choice registered a cycle ahead |
| 9 | 4,899 + 335 | 6,249 | 132.2 / 126.4 / 127.7 | one-hot stage selects, formats at issue, row re-read for fits |
| 10 | 4,892 + 335 | 6,242 | 128.9 / 130.9 / 131.4 | extraction kept apart from the constant select |
| 11 | 4,937 + 335 | 6,287 | 124.0 / 125.3 / 127.4 | end items only inside a packet (small change, seed 1 failed) |
| 12 | 4,901 + 335 | 6,249 | 121.0 / 124.4 / 124.2 | sign fill of the constants kept as a net (all seeds failed) |
| 13 | 4,796 + 335 | 6,146 | 136.1 / 132.2 / 132.1 | no read-during-write bypass on the template EBR |
| 14 | 4,785 + 335 | 6,135 | 132.1 / 136.6 / 135.2 | a loop variable per process, flat field registers (no latch or memory warnings left) |

Step 1 gave each context its own copies of every adder and of the field
multiplexers, although only one context is in each stage in any cycle. Step 2
moved all arithmetic into the shared stages, with each context presenting its
operands and latching the results. The field registers then take data only
from the shared setup stage, so they need no multiplexer of their own.

Step 2 failed at 101.6 MHz on the template read. The row index went through
the context multiplexer into the LUT RAM in the schedule stage, and the row
then fed the field-reach adders. Step 3 forms the index in the capture stage,
with a bypass for a template id still on its way into its register, and puts
the descriptors in three EBR read with that index. This also freed about 300
LUT sites of LUT RAM.

Steps 4 to 7 removed chains from the schedule and setup stages. The
end-of-packet length compare moved to the setup stage, the room for the first
entry is precomputed when the row is loaded, and the setup stage now works on
operands registered in the schedule stage instead of multiplexing them again.
Step 5 put the field-reach adders right after the EBR, whose clock-to-out is
4.26 ns, which made that the worst path. Step 7 moved them back behind a
register.

Step 8 fixed the issue arbitration. The queue counts went through the grant
into the enable of every issue register of the chosen context. The choice for
the next cycle is now made from the queue occupancy after this cycle's push
and pop, and registered.

Steps 10 to 12 fought the path from the EBR data through the descriptor
constants, which kept three LUT levels after the 4.26 ns clock-to-out. Step
12 failed on all seeds and showed the cause, one LUT that every EBR output
passed before any logic of the decoder. Yosys had built a bypass (86
registers and a multiplexer per bit) to give the template memories
read-old-data behaviour when a configuration write meets a read of the same
row. A row is never rewritten while a packet uses it, so step 13 marks the
memories `no_rw_check`. This removed the bypass, 77 LUTs and 125 registers,
and every seed then passed with at least 7 MHz to spare.

## Open points

The unit is 23% over its budget of 5,000 LUTs (6,135 LUT sites placed). The
largest parts were estimated at steps 3 and 9 by synthesizing copies with a
part removed and the context module alone. They are the six generic field
extractors (about 950 LUTs, a 4-byte rotation per field plus width and sign
handling), the item multiplexer that assembles a 434-bit item from any of
three contexts (about 600), and the three context state machines (about
1,700).

Only the unit alone was placed. Timing inside the full design was not run.
The functional figures (latency of 5 cycles, 6 with one beat of the other
first copy) come from a scratch self-check testbench against a Python model,
not from a committed testbench.

## Area round

The decoder was 23% over its budget of 5,000 LUTs. This round cut the cells
that the formats do not need, out of context with the flow above (seeds 1
and 2 side by side). Each candidate was first measured by packing a copy of
the netlist with `nextpnr-ecp5 --pack-only`, so the count below is the
packer's TRELLIS_COMB figure, which is also the placed one.

The result is listed in the following table.

| Resource | Before | After |
|---|---|---|
| LUT4 | 4,785 | 4,354 |
| CCU2C | 335 | 299 |
| TRELLIS_DPR16X4 | 68 | 62 |
| TRELLIS_COMB (LUT sites) | 6,135 | 5,572 |
| TRELLIS_FF | 3,757 | 3,885 |
| DP16KD | 3 | 3 |
| Fmax seed 1 / 2 (MHz) | 132.1 / 136.6 | 130.63 / 134.05 |

```
Info:         TRELLIS_COMB:    5572/  83640     6%
Info: Max frequency for clock 'clk': 130.63 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 134.05 MHz (PASS at 125.00 MHz)
```

The worst path of seed 1 starts at the template EBR output (4.26 ns clock
to out) and has 4.64 ns of logic in 7.66 ns.

The changes, each with its saving in LUT sites, are listed in the following
table.

| Change | Saving |
|---|---|
| A field fits its entry when its last byte is below `entry_length`, so the field-end adders of the setup stage are gone | 101 |
| The reload target and the next-entry target of a field share one adder, with the operands selected in front | 90 |
| Row bits 1 to 9 moved into the EBR of word 0, which had 14 bits to spare, removing 6 LUT RAM blocks and their read multiplexer, and each context takes the receive time from its own queue head, so the 32-bit time no longer passes the issue multiplexer | 147 together |
| Each 4:1 byte rotation of the window written as a 16-bit and then an 8-bit 2:1 shift, which the mapper did not find by itself from the case form; nine rotations drop from three LUTs a bit to two | 178 |
| The sign fill of the row constants is no longer a kept net, so it merges into the reload multiplexer. The extraction stays kept, so the EBR data still meet only the last LUT | 47 |

The timing of each step was checked on seeds 1 and 2. After the first four
changes the seeds gave 129.45 and 133.71 MHz, after the rotation change
137.68 and 132.70 MHz. The keep attribute on the constant fill was added in
step 12 above, which failed, so removing it was timed on its own: keeping
only the fill and not the extraction gave 129.03 MHz (seed 1) without any
saving, and keeping only the extraction gave the final figures.

The receive time is held in two registers per context: one loaded when the
first beat is issued and one when it reaches the capture stage. The second
is needed because the next packet's first beat may be issued before this
one reaches the schedule stage, where the packet fields are loaded. This
accounts for the 128 extra flip-flops.

## Failed attempt

The message-header and key captures were given one shared rotation in the
capture stage, chosen at issue from the message phase. This would have
saved about 96 LUT sites. It was built on the claim that, while a packet
runs, no beat holds both a message-header capture and one of the first
eight bytes of an entry. A probe in a scratch copy counted six key captures
under the message rotation in the `random_mix` test of the unit testbench,
which then failed seven checks (a context lost ten items). The claim is
false, and the change was dropped without being committed.

## Where the rest goes

Copies of the netlist from before this round, each with one part removed,
give the shares in the following table. They overlap a little, so they do
not add up exactly. The queue row is counted, not measured, and the rotation
change above has since taken about a fifth off the field rotations.

| Part | LUT sites |
|---|---|
| Item multiplexer over three contexts (about 400 bits, two LUTs a bit) | 788 |
| Six 4:1 field rotations of the 56-bit window | 530 |
| Width and sign extension of the six fields | 307 |
| Three 16 x 70 context queues (54 LUT RAM blocks at 6 sites) | 324 |
| Receive time through the queues and the issue multiplexer | 253 |
| Reload targets of the six fields | 239 |
| Schedule-stage operand multiplexer | 123 |
| Issue multiplexer (previous beat, rotations, formats, index) | 69 |

A LUT RAM block costs six LUT sites here, four for the storage and two for
the write port, so moving per-context registers into LUT RAM saves almost
nothing against the two-LUT multiplexer it replaces. The queues cannot go to
block RAM: three queues need three write ports, and the three EBR of the
budget hold the template table, whose 111 row bits need more than the 108
bits that three EBR can read in one cycle.

The remaining 572 LUT sites over the budget were not found in small cuts.
The item multiplexer, the field extractors and the queues are each sized by
the three contexts, the six generic fields and the 4-byte beat that the
specification fixes. Reaching 5,000 needs a different structure, for
example the context state held in one memory and updated by a single copy
of the state logic, with forwarding between the pipeline stages of one
context. That is not attempted here.

## Top-level check

`tb/top/run_verilator.sh --jobs 2 wire_rate decode_mix gap_single dead_mid
bad_line sub_change` was run on the final decoder and MAC RTL of the round,
and once before on the state after the first four decoder changes, with the
same results. Every
scenario fails its latency check as before, and none has a compare failure
other than latency except `dead_mid`, whose four are the known difference.
`decode_mix` and `dead_mid` were also run on the commit before this round,
and their compare logs and latency figures are identical. In `wire_rate`
1,611 live envelopes were checked (best 403.0 ns, mean 514.0 ns, worst
1,014.2 ns, 15 over 700 ns), the same figures as before.

## Not checked

Only the unit alone was placed, on two seeds. Timing inside the full design
was not run. The whole design was synthesized and packed once during the
round, with the decoder at 5,797 LUT sites (before the rotation change) and
the MAC line in its final form. It gave 49,810 LUT4, 3,933 CCU2C, 1,627 LUT
RAM blocks and 136 DP16KD, packed into 70,362 TRELLIS_COMB (84% of the
device).

## Key latency round

The per-entry latency trace of `wire_rate` gave the verdict about 85 ns
after the entry item, against 16 ns in the specification's budget. Every
item, the key included, left the decoder 5 cycles after its beat, so the
lookup started later than the budget assumes. The unit testbench, run on a
scratch copy whose test list measures one template at a time, gave the
figures in the following table (cycles from the beat taken to the item).

| Template | Rate | Key after the beat with byte 7 | Entry after the entry's last beat |
|---|---|---|---|
| 1 | wire (beat every 3 cycles) | 5 | 2 |
| 1 | full (beat every cycle) | 5 | 4 |
| 2 | wire | 5 | 2 |
| 2 | full | 5 | 4 |
| 3 | wire | 5 | -4 |
| 3 | full | 5 | 2 |

The fix lets a key leave from the capture stage, where the seq word is
already formed and the instrument register holds the context's previous
capture. At issue a context flags a beat that completes a key, but only when
its own previous beat was issued at least two cycles earlier, so the key
phase, the run state and the instrument hold every earlier update. In the
capture stage the key takes the item register unless the setup stage has an
item, and the beat then carries a flag that stops the setup stage from
emitting the key again. A blocked key leaves in its own setup stage as
before. The entry item before a flagged key comes from a beat issued at
least three cycles earlier, so it has always left, and the order of one
context is kept. After the change every template gives a key 3 cycles after
its beat at wire rate and 5 at full rate, and the entry figures are
unchanged.

The early path cost 129 LUT sites (4,483 LUT4 against 4,354). Synthesizing
copies with one part removed put 71 on the seq word beside the setup-stage
instrument seq, 30 on the context select of the packet fields and the rest
on the flags. A rotation at issue, so that the capture stage holds a ready
key word, saved 8. One-hot item selects prepared in the schedule stage gave
4,502 to 4,510 LUT4, worse than the plain form, and clearing the field
registers of non-fitting fields instead of masking them gave 4,639. Clearing
the transact time when a row is loaded, instead of masking it with a valid
bit at the item multiplexer, gave 63 back. The root block precedes the
entries, so the words are always final before an entry is emitted. A
planted copy without the clear fails `fields_sign_extension` in the unit
testbench.

The results are listed in the following table. The flow is the one above,
seeds 1 and 2 side by side, and the baseline was run again with it.

| Figure | Before | After |
|---|---|---|
| LUT4 / CCU2C / LUT RAM blocks | 4,354 / 299 / 62 | 4,420 / 299 / 62 |
| TRELLIS_COMB (LUT sites) | 5,572 | 5,638 |
| TRELLIS_FF | 3,885 | 3,884 |
| Fmax seed 1 / 2 (MHz) | 130.63 / 134.05 | 128.73 / 136.78 |
| Key after its beat, wire rate (cycles) | 5 | 3 |
| `wire_rate` key mean, against the last byte at the PHY (ns) | -53.3 | -74.6 |
| `wire_rate` verdict mean, after the entry item (ns) | 84.7 | 63.2 |
| `wire_rate` latency best / mean / worst (ns) | 403.0 / 514.0 / 1,014.2 | 389.1 / 492.6 / 900.5 |
| `wire_rate` envelopes over 700 ns | 15 of 1,611 | 7 of 1,611 |

```
Info:         TRELLIS_COMB:    5638/  83640     6%
Info: Max frequency for clock 'clk': 128.73 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk': 136.78 MHz (PASS at 125.00 MHz)
```

The worst path of seed 1 runs from `s2_raw_key` through the group-header
length checks and a carry chain, with 2.38 ns of logic in 7.77 ns. Seed 2
ends at an item register enable, starting at the template index register.
Neither passes the new logic.

All 1,611 keys of `wire_rate` left early, each 21.3 ns before its earlier
time, and the verdicts gained 21.4 ns on average. The other stage means
moved by less than 0.5 ns.

`tb/top/run_verilator.sh --jobs 2 --plusargs +latency_trace wire_rate
decode_mix gap_single reset_decode sub_change` was run on the commit before
the round and on each of its two RTL commits. Every scenario has 0 compare
failures other than latency, before and after, and the two commits give
identical captures. The latency lines are listed in the following table.

| Scenario | Before: best / mean / worst (ns), over 700 | After |
|---|---|---|
| `wire_rate` | 403.0 / 514.0 / 1,014.2, 15 | 389.1 / 492.6 / 900.5, 7 |
| `decode_mix` | 369.6 / 489.6 / 775.4, 6 | 333.6 / 470.2 / 775.4, 6 |
| `gap_single` | 416.5 / 499.2 / 785.6, 2 | 393.1 / 476.3 / 785.6, 1 |
| `reset_decode` | 413.1 / 501.1 / 1,015.4, 10 | 393.1 / 474.6 / 1,015.4, 8 |
| `sub_change` | 465.6 / 528.4 / 1,521.6, 5 | 449.6 / 505.8 / 1,341.6, 6 |

`sub_change` has one more envelope over 700 ns than before although its
mean and worst fell. The cause was not traced.

### Failed and unchecked

`make test-decoder` fails 5 of 6,177 checks after the change, each one
`[latency] context 0 at wire rate: item N kind 2 came 3 cycles after its
beat, document gives 5`. The check asks 5 cycles of every item and so
rejects the faster key by design. Every other check passes, among them the
contents and order of all items, `random_mix` and the two-copy latency
bound. A copy that lets the key leave while the setup stage has an item
fails 24 checks, lost items among them.

The decoder is 66 LUT sites larger than before the round, 13% over its
budget. An issue-stage exit, which would give 2 cycles, was not attempted,
because it needs a second key rotation on the queue head and the seq word
beside two other sources. Only two seeds were placed and the unit was not
timed inside the full design. The per-template figures come from a scratch
testbench that is not committed.

The specification's reset section keeps template rows 1 to 4 across a
`decode_clk` reset, while this unit reloads their defaults, as the interface
document and the unit testbench's `after_reset` test describe. The
difference is not resolved in this round.

## Field store round

The decoder was still 5,638 LUT sites against 5,000. This round moved the
per-context field registers (three contexts of six 32-bit fields) into LUT
RAM, with the flow of the first section and a pre-pack script holding
`ctx.addClock("clk", 125)`, seeds 1 and 2 side by side.

| Run | Change                                                      | LUT4  | CCU2C | LUT RAM | FF    | LUT sites | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|-------------------------------------------------------------|-------|-------|---------|-------|-----------|--------|--------|--------|--------|
| d0  | start of the round (committed RTL, run again)               | 4,420 | 299   | 62      | 3,884 | 5,638     | 128.73 | 136.78 | not run | not run |
| d1  | field values in a LUT RAM store addressed by context        | 4,045 | 299   | 110     | 3,308 | 5,551     | 138.26 | 137.27 | 133.85 | 131.68 |
| d2  | d1 with instrument, its seq and packet fields in LUT RAM too | 3,855 | 299   | 135     | 3,017 | 5,511     | 123.79 | 132.87 | 133.23 | 130.26 |

```
d0  Info:         TRELLIS_COMB:    5638/  83640     6%
d1  Info:         TRELLIS_COMB:    5551/  83640     6%
d1  Info: Max frequency for clock 'clk': 138.26 MHz (PASS at 125.00 MHz)
d1  Info: Max frequency for clock 'clk': 137.27 MHz (PASS at 125.00 MHz)
d2  ERROR: Max frequency for clock 'clk': 123.79 MHz (FAIL at 125.00 MHz)
```

Before d1 each field bit of the item was an OR over three context registers
and the setup-stage value, each gated by its select, which took three LUT4 a
bit. The fields are written only by the setup stage, for the context in that
stage, and read by the item of the same stage, so one RAM with write and read
address `s3_ctx` replaces the registers and the multiplexer. A field captured
in the emitting beat is still taken from `s3_field_value`. With the selects
formed once per field, each bit of the item is then one LUT4. The store costs
48 LUT RAM blocks (288 LUT sites) and saves 375 LUT4 and 576 flip-flops, 87
LUT sites in all. The RAM is not reset, because the row load writes all six
fields of a context before any entry of its message.

d2 moved the instrument, its seq and the packet number and line the same way,
written by the schedule stage at `s2_ctx` and read at the item's context. It
saved 40 more LUT sites, but seed 1 failed at 123.79 MHz on a path from the
template EBR output (4.10 ns clock to out) through the version decision into a
queue clock enable, which d1 meets with 7.23 ns. The change was dropped. Its
path does not pass the new RAM, so the failure follows the placement, but one
seed of two failing is a loss against d1.

The worst path of d1 seed 1 runs from the template EBR output through the row
group and the entry fit check into an item register enable (7.23 ns, 4.64 ns
of it logic). Seed 2 runs from the template index register through the item
selects into an item register enable (7.28 ns).

`make test-decoder` passes 6,879 checks, 0 failed, before and after d1, and
also on d2. The decoder remains 551 LUT sites over its budget. The remaining
three-way multiplexers (the item words other than the fields, the schedule
operands and the issue outputs) each cost two LUT4 a bit, and the context
state is spread over registers written by three stages, so a further cut
needs the structure named under Open points. Seeds 3 and 4 of d0 were not
run, and hold time was not examined.

The top-level checks of d1 are listed at the end of the packer's
out-of-context record, because they were run on both units together.
