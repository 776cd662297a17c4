.. ============================================================================
.. envelope_buffer.rst  Envelope pool write side, read port and credits
.. ============================================================================

==========================
envelope_buffer Datasheet
==========================

1. Design
=========

``envelope_buffer`` holds the envelope pool: 2,048 words of 576 bits, each
word eight SECDED codewords in the buffer word layout of the specification
(section 4). The pool is 64 DP16KD blocks in 2,048 x 9 mode, instantiated
through ``ebr_outreg`` with the read port's output register enabled, as
eight groups of eight blocks, one group per codeword. Its write port is
clocked by ``decode_clk`` and its read port by ``link_clk``. Every block
holds nine bits of every word, so neither port needs an output multiplexer.

The blocks are instantiated rather than inferred because Yosys maps an
inferred block RAM with ``REGMODE_B = NOREG``. Its library for ``memory_libmap``
describes no output register for the DP16KD, and the pass has no option to
add one. Without it the block's clock to output is 4.26 ns, which leaves
0.74 ns at 200 MHz, so the read side could not close. With the output
register the clock to output is 0.72 ns. Simulation uses the behavioural
model of the block in ``tb/prims``.

The write side takes the three packers' envelopes round robin, one a clock,
into free words whose addresses come back from ``ring_manager``. It encodes
each envelope, writes it, and then sends a descriptor of the word to
``link_clk``. Free addresses are used in the order they arrive, and the
descriptors leave in the same order, which ``ring_manager`` relies on to
reclaim the words lost by a write side reset. The read side returns a
corrected envelope a fixed five clocks after ``rd_en``. The unit also holds
the card's three reissue credits.

The two clock crossings are ``async_fifo`` instances of depth 16. The
descriptor FIFO is 35 bits wide and the free address FIFO 11 bits wide. Both
are built from LUT RAM.

2. Ports
========

The ports are listed in the following table. Channel ``N`` (0 to 2) is fixed
by the port that an envelope arrives on.

====================== ========== ===== === ==================================================
Port                   Clock      Width Dir Meaning
====================== ========== ===== === ==================================================
``decode_clk``                    1     in  write side clock, 93.75 MHz
``decode_rst``         decode_clk 1     in  write side reset, active high
``envN_valid``         decode_clk 1     in  envelope from packer N
``envN_ready``         decode_clk 1     out envelope taken
``envN_data``          decode_clk 512   in  envelope, lane, dropped and sequence zero
``envN_lane``          decode_clk 4     in  lane of a data envelope
``envN_class``         decode_clk 2     in  0 data, 1 reissued data, 2 event
``envN_mask``          decode_clk 16    in  lanes of an event
``tok_req``            decode_clk 3     in  credit request per channel, level
``tok_gnt``            decode_clk 3     out credit grant per channel, one-clock pulse
``tok_free``           decode_clk 3     in  credit given back by a checker, pulse
``check_rst``          decode_clk 1     in  the checkers' reset, level
``link_clk``                      1     in  read side clock, 150 MHz
``link_rst``           link_clk   1     in  read side reset, active high
``desc_valid``         link_clk   1     out descriptor of a written word
``desc_ready``         link_clk   1     in  descriptor taken
``desc_addr``          link_clk   11    out word address
``desc_lane``          link_clk   4     out ``envN_lane`` of the envelope
``desc_class``         link_clk   2     out ``envN_class`` of the envelope
``desc_mask``          link_clk   16    out ``envN_mask`` of the envelope
``desc_channel``       link_clk   2     out channel N
``free_valid``         link_clk   1     in  free word address offered
``free_ready``         link_clk   1     out free address taken (FIFO not full)
``free_addr``          link_clk   11    in  free word address
``rd_en``              link_clk   8     in  read the word at ``rd_addr``, one copy per codeword
``rd_addr``            link_clk   88    in  word address, one 11-bit copy per codeword
``rd_data``            link_clk   512   out corrected envelope, five clocks after ``rd_en``
``rd_corrected``       link_clk   1     out a codeword of that read had a single-bit error, six clocks after ``rd_en``
``rd_uncorrectable``   link_clk   1     out a codeword of that read had a double-bit error, six clocks after ``rd_en``
``tok_return``         link_clk   1     in  credit returned from the link side, pulse
``link_quiet``         link_clk   1     in  live load low, more than one credit may be out
====================== ========== ===== === ==================================================

The unit has no registers and no statistics outputs. Corrected and
uncorrectable reads are counted by ``ring_manager``, which sees the flags.

3. Write Path
=============

3.1 Acceptance
--------------

An envelope is accepted in a clock where the unit holds a prefetched free
address and fewer than four descriptors are in flight between acceptance and
the descriptor FIFO. Among the valid ports the grant goes to the first one
after the port served last, in the order 0, 1, 2. ``envN_ready`` depends on
the three ``envN_valid`` inputs in the same clock. No port is ready while
``decode_rst`` is asserted.

Two free addresses are kept in registers and up to 16 more wait in the free
address FIFO, so 18 words are held outside the ring manager's free list when
the FIFO is full.

3.2 Pipeline
------------

The accepted envelope is registered (clock 1), encoded into eight codewords
(clock 2) and written into the pool on the next edge. The seven Hamming check
bits come from ``secded_encode``. The overall parity bit is formed directly
from the 35 data bits whose Hamming position has an even number of ones
(mask 0x972CD2D32DA65CB7), which gives the same bit as the parity over the
data and check bits with a tree of 35 inputs instead of 71.
The same edge pushes its descriptor into a four-entry holding queue, which
feeds the descriptor FIFO. A descriptor therefore enters the FIFO at least
one ``decode_clk`` edge after the edge that wrote its word. The write
pipeline never stalls. The four-descriptor credit in 3.1 keeps the holding
queue from overflowing when the descriptor FIFO is full.

3.3 Word ordering against the descriptor
----------------------------------------

A descriptor must not be seen in ``link_clk`` before its word is written. The
word is written on edge W of ``decode_clk``. The descriptor's FIFO entry and
the FIFO's Gray write pointer change on edge W+1 or later, 10.7 ns after W at
the least. The read side sees the pointer only after it has passed its two
synchronizer flops and the registered empty flag, which takes at least two
full ``link_clk`` periods (13.3 ns). ``ring_manager`` may read the word as
soon as it takes the descriptor: ``rd_en`` is high in the next clock and the
block samples the address at the end of that clock, two ``link_clk`` periods
later. The earliest read edge is therefore more than 37 ns after W, far
beyond the DP16KD's write to read separation for one address on the two
ports. No path between the ports needs a timing exception.

4. Read Path
============

The eight blocks of codeword ``g`` take bit ``g`` of ``rd_en`` as their
clock enable and bits ``11g`` to ``11g + 10`` of ``rd_addr`` as their
address. ``ring_manager`` drives the eight copies from identical registers,
so each register reaches eight blocks rather than 64. The copies must be
equal. The read pipeline's own valid flag follows bit 0.

The read latency is five ``link_clk`` clocks: ``rd_data`` belongs to a read
whose ``rd_en`` was high in clock t when it is seen in clock t+5, and
``rd_corrected`` and ``rd_uncorrectable`` for that read are seen in clock
t+6. The specification's interface section names two clocks. Two of the
five are the block and its output register. The other three keep every
stage within three LUT levels behind the long routes from the 64 blocks.

The stages are listed in the following table.

===== ===================================================================
Clock Stage
===== ===================================================================
t     ``rd_en`` and ``rd_addr`` sampled by the memory
t+1   block output register loaded
t+2   per block of nine bits, its share of the seven syndrome bits and of
      the overall parity, and the data bits registered
t+3   shares summed into the syndrome and parity of each codeword
t+4   data bits corrected, per-codeword error flags registered
t+5   ``rd_data`` valid
t+6   ``rd_corrected`` and ``rd_uncorrectable`` valid
===== ===================================================================

The result is the same as ``secded_decode`` per codeword. A codeword with
odd overall parity is counted as corrected, and its data bit at the
syndrome's position, if any, is inverted. A codeword with even parity and a
nonzero syndrome is uncorrectable, and its data are passed as read.
``rd_corrected`` and ``rd_uncorrectable`` are the OR over the eight
codewords and are high for the one clock t+6 only. The flags follow the
data by a clock because their OR over the eight codewords would not fit
behind the correction.

``rd_data`` keeps its value until the data of the next read replace it, five
clocks after the next ``rd_en``. ``ring_manager`` passes it to ``link_tx``
without a register and starts no read while a frame is offered.

5. Reissue Credits
==================

The card holds three reissue credits, counted here in ``decode_clk``. A
checker checks one reissued entry per credit, so up to three reissued entries
are in flight at once, against one with a single token. While a credit is
home, no grant was made in the last 11 cycles, a ``tok_req`` bit is high and
either all three credits are home or ``link_quiet`` of ``ring_manager``
(passed through two synchronizer flops) is high, one credit is granted with a one-clock ``tok_gnt`` pulse to the first
requesting channel after the one granted last. A channel whose ``tok_gnt``
is high in the cycle is passed over, because its ``tok_req`` falls only in
the next. The spacing of 12 cycles (128 ns) lets a reissued envelope leave
the link before the next one reaches ``ring_manager`` whenever the link keeps
up, so the credits raise the reissue rate without queuing reissued frames
ahead of live ones on a link that is not loaded.

A credit comes home on each ``tok_free`` bit (several in one cycle count
separately) and on each ``tok_return`` pulse of ``ring_manager``. The pulses
come at most one a ``link_clk`` cycle and advance a 3-bit Gray count, which
passes two synchronizer flops into ``decode_clk``, so no return is merged
however close together they come. The difference of the count since the
previous cycle is added to the credits home three to four ``decode_clk``
cycles after the pulse. The credits home never exceed three, and a return
beyond that is dropped.

The credits held by each checker are counted from its grant until its
reissued envelope is taken from its packer (class 1) or until its
``tok_free``, saturating at 0 and 3. A reset of the checkers alone
(``check_rst``, the ``sys_clk`` reset) loses the entries that held them, so
as ``check_rst`` falls these counts are added to the credits home and
cleared. An envelope that was still in the packer's queue at that moment
brings its credit home a second time, and the cap drops it.

6. Resets
=========

``decode_rst`` clears the write pipeline, the holding queue, the prefetched
addresses and the round robin state, and sets the three credits home.
``link_rst`` clears the read flags and the return count. The two FIFOs are reset from
both domains' resets together, and neither side of a FIFO accepts a transfer
while its reset is asserted. The pool contents are not cleared.

A reset of ``decode_clk`` alone loses the free addresses and descriptors in
flight. The level that holds the crossings' ``link_clk`` side in reset also
drives ``reclaim`` of ``ring_manager``, which then returns exactly those
words to its free list (section 6.11 of its datasheet). The queues keep the
order of the free addresses, so the lost words are the ones handed out
last.

7. Resources and Timing
=======================

The unit uses 64 DP16KD for the pool and LUT RAM for the two FIFOs. The
routed out-of-context figures, at 125 MHz for ``decode_clk`` and 200 MHz for
``link_clk``, are kept in the pool run record. Both clocks meet their
targets on seeds 1 to 3.

The synthesis figures of ``332b671`` are listed in the following table.

=============== =======
Cell            Count
=============== =======
LUT4            3,208
CCU2C           12
TRELLIS_DPR16X4 21
TRELLIS_FF      3,277
DP16KD          64
=============== =======

The LUTs are spent almost entirely on the datapath: the 3 to 1 selection of
512 bits (about 1,000 LUT4), the encoder of 64 check bits (about 640) and
the syndrome and correction logic of the read side (about 1,500, of which
the per-block shares take about 1,000). This datapath alone is close to the
3,500 LUTs budgeted for the buffer and the ring manager together.

8. Decisions
============

The following points are left open by the specification and are fixed here:

- the read latency is five clocks for the data and six for the error
  flags (section 4),
- free addresses are used, and descriptors sent, in the order the addresses
  arrive (section 1),
- the channel number of a descriptor is the index of the input port,
- ``envN_mask`` is passed unchanged for every class, and a class value of 3
  is passed as it is (``ring_manager`` treats it as an event),
- the round robin of the inputs and of the credits starts after port 2, so
  port 0 is first after reset.
