.. ============================================================================
.. clocks.rst  Clock, reset and I/O timing plan of feed_top
.. ============================================================================

=======================
Clock and Reset Plan
=======================

A 25 MHz oscillator on pin C28 feeds two PLLs. The core PLL makes the
125 MHz ``sys_clk`` and the 93.75 MHz ``decode_clk``. The link PLL makes a
300 MHz clock that drives the edge clocks of banks 2 and 3 through the edge
clock bridge, and a CLKDIVF divides that edge clock down to the 150 MHz
``link_clk``. The six RGMII receive clocks and the bridge's return clock
enter on pins. These eleven clocks are treated as asynchronous to each other,
the two outputs of the core PLL included. The clock primitives are in
``rtl/io/clock_gen.v`` and ``rtl/io/link_tx_io.v``, and the pad cells in the
other modules of ``rtl/io``.

1  Clock Sources
================

1.1  Core PLL
-------------

The core PLL takes the reference over the primary clock network, because the
dedicated input pin of its own corner is not used. Its settings are listed in
the following table. The legal ranges are those of the ECP5 family data sheet,
section sysCLOCK PLL Timing (PFD 3.125 to 400 MHz, VCO 400 to 800 MHz).

=================  =======================  ===================================
Setting            Value                    Result
=================  =======================  ===================================
Site               X1/Y4/EHXPLL_UL          fixed by a BEL attribute
CLKI               ref_clk through a DCCA   25 MHz, PFD 25 MHz
CLKI_DIV           1
CLKFB_DIV          5                        feedback from CLKOP
FEEDBK_PATH        CLKOP
CLKOP_DIV          6                        VCO 750 MHz, ``sys_clk`` 125 MHz
CLKOS_DIV          8                        ``decode_clk`` 93.75 MHz
CLKOP/OS_CPHASE    3, 3                     rising edges coincide every 32 ns
CLKOP/OS_FPHASE    0, 0
=================  =======================  ===================================

1.2  Link PLL
-------------

The link PLL is the upper-right PLL, the only one whose dedicated input is
C28 (URC_GPLL0T_IN). Its settings are listed in the following table.

=================  =======================  ===================================
Setting            Value                    Result
=================  =======================  ===================================
Site               X125/Y4/EHXPLL_UR        fixed by a BEL attribute
CLKI               ref_clk, dedicated path  25 MHz, PFD 25 MHz
CLKI_DIV           1
CLKFB_DIV          12
FEEDBK_PATH        INT_OP                   internal feedback from CLKOP
CLKOP_DIV          2                        VCO 600 MHz, ``link_pll_clk`` 300 MHz
CLKOP_CPHASE       1
=================  =======================  ===================================

nextpnr derives 125.0, 93.8 and 300.0 MHz for the three PLL outputs from the
25 MHz constraint on ``ref_clk`` and raises no VCO range message. With
``CLKOP_DIV`` of the link PLL set to 4 in a trial, it reported "Derived VCO
frequency 1200.5 MHz ... out of legal range", so the check does see the
dividers.

1.3  Edge Clock Bridge and Divider
----------------------------------

The 17 forward pairs span banks 2 and 3. ``link_pll_clk`` enters an
ECLKBRIDGECS (both inputs on the PLL output, SEL low), and one ECLKSYNCB on
the bridge output makes ``link_eclk``. nextpnr places the ECLKSYNCB on the
bridge synchronizer BRGECLKSYNC0 and promotes ``link_eclk`` to ECLK0 of bank 2
and ECLK0 of bank 3, so both halves of the bus are clocked from one edge
clock. A CLKDIVF with DIV "2.0" on ``link_eclk`` gives ``link_clk``, which
drives the SCLK input of every ODDRX2F and the link fabric over the primary
network.

``link_eclk`` runs at 300 MHz. The edge clock limit of speed grade 8 is
assumed to be 400 MHz. The limit belongs in the ECP5 and ECP5-5G Family Data
Sheet, section External Switching Characteristics, whose table was not
available to this plan. The ECP5 and ECP5-5G High-Speed I/O Interface
technical note gives 400 MHz as the maximum speed of its GDDRX2 examples in
the sections on receive and transmit timing constraints.

1.4  Edge Clock Start-Up
------------------------

The gearboxes and the divider must leave reset on the same edge clock cycle,
or the pairs can start a word apart and the divided clock can come up out of
phase with the gearboxes. ``link_tx_io`` therefore stops the edge clock,
releases the resets and restarts it. The sequencer is a shift register on a
primary-network copy of ``link_pll_clk``, because ``link_clk`` itself is held
during the sequence. The steps are listed in the following table, counted in
``link_pll_clk`` rising edges after ``rst`` is released.

=====  ===================================================================
Edge   Action
=====  ===================================================================
0      ``rst`` high: CLKDIVF and ODDRX2F in reset, edge clock running
4      ECLKSYNCB STOP asserted, edge clock stops low
7      CLKDIVF and ODDRX2F resets released while the edge clock is stopped
9      STOP released, the first edge clock rising edge starts ``link_clk``
       and every gearbox together
=====  ===================================================================

``rst`` is asserted asynchronously whenever the link PLL is unlocked, and the
sequence repeats on every relock. The sequencer registers power up in the
reset state. The gearbox reset is held in three copies (``gear_rst`` for the
divider and the clock pair, ``gear_rst_upper`` for pairs 0 to 7 and
``gear_rst_lower`` for pairs 8 to 15), so each copy is placed beside its own
gearing cells.

2  Clock Networks
=================

Every clock reaches its loads on a primary clock network through a DCCA,
except ``link_eclk``, which uses the edge clock network. The eleven clocks
are listed in the following table. The DCC sites are those of a routed test
build (seed 1) and are chosen by nextpnr.

==============  ==========  ===============================  ==========================  ===========
Clock           Frequency   Source                           Network                     Test site
==============  ==========  ===============================  ==========================  ===========
rx_clk[0]       125 MHz     A17 (PCLKT0_1), dedicated path   primary, DCCA               TDCC4
rx_clk[1]       125 MHz     E17 (PCLKT1_1), general routing  primary, DCCA               TDCC0
rx_clk[2]       125 MHz     C17 (PCLKT0_0), dedicated path   primary, DCCA               TDCC2
rx_clk[3]       125 MHz     AM28, general routing            primary, DCCA               BDCC1
rx_clk[4]       125 MHz     A18 (PCLKT1_0), dedicated path   primary, DCCA               TDCC1
rx_clk[5]       125 MHz     AG28, general routing            primary, DCCA               BDCC0
sys_clk         125 MHz     core PLL CLKOP                   primary, DCCA               TDCC11
decode_clk      93.75 MHz   core PLL CLKOS                   primary, DCCA               TDCC3
link_eclk       300 MHz     link PLL CLKOP, bridge           edge, bank 2 and 3 ECLK0    BRGECLKSYNC0
link_clk        150 MHz     CLKDIVF of ``link_eclk``         primary, DCCA               RDCC4
return_clk      150 MHz     R26 (PCLKT3_0), dedicated path   primary, DCCA               RDCC2
==============  ==========  ===============================  ==========================  ===========

Six more primary nets are not among the eleven clocks. Two are clocks, the
reference into the core PLL (25 MHz) and the copy of ``link_pll_clk`` that
clocks the ten sequencer registers of section 1.4. Four are the resets with
the largest fan-out, which ``feed_top`` drives through DCCA buffers because
on general routing they were the most congested nets of the device. They are
listed in the following table, with the sites of the routed builds R73 to
R76.

==================  ==========  =======================================  =============
Reset               Domain      Source                                   Site
==================  ==========  =======================================  =============
``decode_rst``      decode_clk  ``decode_sync``, last synchronizer flop  TDCC5
``sys_rst``         sys_clk     ``sys_sync``, last synchronizer flop     TDCC2
``link_rst``        link_clk    ``link_sync``, last synchronizer flop    TDCC3
``decode_cfg_rst``  decode_clk  ``decode_cfg_sync``, last flop           LDCC0
==================  ==========  =======================================  =============

All sixteen primary networks are therefore in use. The pad-to-DCCA delays of
the receive clocks are given in the pin and bank plan, section Design Notes.

3  Clock Crossings
==================

Every crossing of the architecture is listed in the following table with its
mechanism. Each synchronizer has two flops. nextpnr does not time a path
between unrelated clocks, but its timing report (``--report``) holds the
longest routed path for every ordered pair of domains. The bound of a
crossing, in the last column, is the period of the faster clock of the pair
at its required frequency. For a Gray-coded pointer this keeps the skew
between its bits below one destination cycle, and for a handshake it keeps
the request, acknowledge and held data within one cycle of each side.

``make release-pnr`` runs ``scripts/crossings.py`` on the report of every
seed. A row covers both directions, because every FIFO and handshake returns
a pointer or an acknowledge. The check fails on a path at or above its bound,
on a pair of clocks that no row lists, and on a row with no path in the
report. Paths from a pin or into a reset synchronizer have no launching clock
in the report and are counted but not bounded. The same target runs
``scripts/report.py pnr`` on every log, which fails on a clock missing from
the Fmax lines after routing, on a clock constrained below the frequency of
section 2, and on any hold violation.

==============  ==============  ==========================================  =========================================  =======
From            To              Data                                        Mechanism                                  Bound
==============  ==============  ==========================================  =========================================  =======
rx_clk[n]       decode_clk      UDP payload in 4-byte beats, status         dual-clock FIFO per line, Gray pointers    8.0 ns
sys_clk         rx_clk[n]       timestamp                                   Gray-coded low bits, synchronizer          8.0 ns
sys_clk         rx_clk[n]       group table reset level                     synchronizer                               8.0 ns
decode_clk      sys_clk         lookup, restore, subscription requests      dual-clock FIFO per channel                8.0 ns
sys_clk         decode_clk      verdicts                                    dual-clock FIFO per channel                8.0 ns
decode_clk      link_clk        envelopes and their descriptors             dual-clock buffer EBR, descriptor FIFO     6.67 ns
link_clk        decode_clk      free buffer addresses                       dual-clock FIFO                            6.67 ns
link_clk        decode_clk      reissue credit returns                      3-bit Gray count, synchronizer             6.67 ns
link_clk        decode_clk      quiet link level                            synchronizer                               6.67 ns
return_clk      link_clk        return messages                             dual-clock FIFO                            6.67 ns
link_clk        sys_clk         register requests and responses             handshake                                  6.67 ns
link_clk        sys_clk         pool and lane status                        handshake, sampled continuously            6.67 ns
all             sys_clk         statistics events                           local counters, handshake transfer         per pair
sys_clk         all             configuration                               handshake, quasi-static                    per pair
==============  ==============  ==========================================  =========================================  =======

The envelope words cross inside the buffer EBR. A word is written in
``decode_clk`` before its descriptor enters the descriptor FIFO, and the
descriptor takes at least two ``link_clk`` cycles to cross, so the read
never overtakes the write. "Per pair" means the bound of the pair of domains
concerned, 8.0 ns for ``sys_clk`` with ``rx_clk[n]`` or ``decode_clk`` and
6.67 ns with ``link_clk`` or ``return_clk``.

Three timing arcs are not crossings. The SRAM read data is taken on the
falling edge of ``sys_clk`` and leaves the IDDRX1F on the next rising edge,
so it stays in ``sys_clk`` and needs no capture clock of its own. The
sequencer outputs of section 1.4 are static controls. STOP is taken by the
ECLKSYNCB on its own clock, and the resets are released while the edge clock
is stopped. They are timed as paths of the sequencer clock, within one
``link_pll_clk`` cycle (3.33 ns). Reset synchronizer inputs are asynchronous
by design.

nextpnr reports the reset arc (the three ``gear_rst`` copies to the LSR pins
of the gearing cells) as a pair from ``link_tx_io.sequence_clk`` to ``link_clk``, and the
STOP arc without a capturing clock. ``crossings.py`` bounds the reset arc at
3.33 ns in that direction only. It fails when the arc is at or above the
bound, when it is missing from the report, and on a pair from ``link_clk`` to
the sequencer clock.

``link_eclk`` has no fabric load, so nextpnr prints no Fmax line for it.
``make release-pnr`` therefore gives ``report.py`` the routed netlist of each
seed (``routed.json``), and the edge clock passes only when all of the
following hold:

- every load of the edge clock nets is the ECLK pin of an I/O logic cell in a
  gearing mode, the CLKI pin of the CLKDIVF or an edge clock bank buffer
- at least one gearing cell is loaded, and the nets are driven only by the
  ECLKSYNCB and the bank buffers
- the netlist is routed for speed grade 8
- every frequency that nextpnr derives for the edge clock nets is at least
  300 MHz and at most the limit of section 1.3

A fabric cell on the edge clock, a missing net, an unreadable netlist or a
log without a derived frequency fails the seed.

4  Resets
=========

Each domain has its own reset, asserted asynchronously and released on its
own clock by ``rtl/io/reset_sync.v`` after three rising edges. The
synchronizer flops power up asserted, so a domain is held in reset from
configuration even if its reset input shows no edge. The resets are listed in
the following table.

==============  ====================================================  ==========================================
Domain          Asserted by                                           Released
==============  ====================================================  ==========================================
sys_clk         ``board_reset_n`` low or core PLL unlocked            3 ``sys_clk`` edges after both clear
decode_clk      ``board_reset_n`` low or core PLL unlocked            3 ``decode_clk`` edges after both clear
rx_clk[n]       ``board_reset_n`` low                                 3 edges of the line's RXC after it clears
link_eclk       link PLL unlocked                                     start-up sequence of section 1.4
link_clk        ``board_reset_n`` low or link PLL unlocked            3 ``link_clk`` edges after the sequence
return_clk      ``board_reset_n`` low                                 3 ``return_clk`` edges after it clears
==============  ====================================================  ==========================================

The release of the four resets of section 2 that ride primary networks is
an ordinary path of its domain. It starts at the last synchronizer flop,
which is clocked by the domain's clock, and passes the DCCA and the network
to the LSR pins, and nextpnr times it against one period of that clock like
any other register-to-register path. The network part of that path is 1.3 to
5.5 ns on R73 to R76, with ``decode_cfg_rst`` the slowest. The other resets
are released on general routing and timed in the same way.

At power-up the release order follows from the clocks. Both PLLs lock
together, ``sys_clk`` is released 24 ns and ``decode_clk`` 32 ns after lock,
and ``link_clk`` starts 30 ns after lock and is released 20 ns later. An RGMII
domain is released once its PHY delivers a clock, and ``return_clk`` once the
bridge does. A domain whose clock is absent stays in reset. No port accepts a
transfer while the logic behind it is in reset, so the crossings of section 3
need no ordering between domains.

A crossing is reset when either of its domains is. For the line FIFO of
``mac_line``, ``rx_rst`` and the line's ``decode_clk`` reset come from one
pair of synchronizers fed by the line's reset and the ``decode_clk`` reset,
so a ``decode_clk`` reset also asserts ``rx_rst`` of all six lines. The group table handshake is the exception. Each of its sides
is reset by its own domain only, because the receive copy must survive a
line reset. While the ``sys_clk`` side is in reset, the receive copy's valid
bits are cleared through a synchronizer of that reset, and afterwards the
refresh rewrites every entry from the cleared ``sys_clk`` table.

The return message FIFO in ``link_rx`` holds both of its sides in reset
while ``return_rst`` or ``link_rst`` is asserted, and releases each side two
edges of its own clock after both have ended, through ``reset_sync`` with
two stages, so a reset of one side alone cannot leave a stale message
behind.

5  I/O Timing
=============

nextpnr does not time paths to and from pins, so each external interface is
budgeted here. Figures marked (A) are assumed and must be confirmed against
the data sheets of the parts fitted. FPGA figures marked (A) are assumed
because the family data sheet values were not available to this plan.

5.1  RGMII Receive
------------------

The PHYs add the receive clock delay, so RXC is centred in the data at the
pins. Data and RX_CTL go through a DELAYG into an IDDRX1F clocked by the
line's ``rx_clk``. The budget of a line with a dedicated PCLK path is derived
in the following table, per edge and per side of the sampling point.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Data valid before and after RXC at the pins (A)             1.20
FPGA setup and hold, DELAYG SCLK_CENTERED, PCLK clock (A)   0.52
Board skew, RXC to data (A)                                 0.10
Margin each side                                            0.58
==========================================================  ========

Lines 1, 3 and 5 reach their DCCA through general routing, 0.53 to 0.95 ns
(line 1), 1.42 to 1.51 ns (line 3) and 1.86 to 1.91 ns (line 5) later than a
dedicated path in the routed test builds. The delay moves the sampling point
towards the end of the data window, so these lines use DEL_MODE
"USER_DEFINED" with a tap count that adds the same delay to the data:
``DEL_VALUE = (t_centered + t_extra) / t_tap``, where t_centered is the delay
that SCLK_CENTERED inserts and t_tap the tap step (25 ps (A)). The residual
error is the spread of the extra route over process, voltage and temperature,
taken as 20% of it (A), plus half a tap. The budget of these lines is listed in
the following table.

======  ============  ================  ==================
Line    Extra route   Residual error    Margin each side
======  ============  ================  ==================
1       0.95 ns       0.20 ns           0.38 ns
3       1.51 ns       0.31 ns           0.27 ns
5       1.91 ns       0.39 ns           0.19 ns
======  ============  ================  ==================

The extra route changes with each placement, so the DCCA of lines 1, 3 and 5
must be fixed to one site in ``feed_top`` and the route delay read from the
routed design before DEL_VALUE is set. t_centered is not yet known, so the
tap counts are not yet set.

5.2  RGMII Transmit
-------------------

TXD, TX_CTL and TXC leave from ODDRX1F cells on ``sys_clk``. TXC carries
1 then 0 each cycle, so it is edge-aligned with the data, and the PHY adds the
transmit clock delay. The budget is derived in the following table.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Half cycle                                                  4.00
Output skew, TXC to data, same bank (A)                     0.30
Board skew (A)                                              0.10
PHY internal clock delay, range (A)                         1.50-2.50
PHY setup and hold after its delay (A)                      0.80
Setup margin at 1.50 ns delay                               0.30
Hold margin at 2.50 ns delay                                0.30
==========================================================  ========

5.3  SRAM
---------

Commands, write data and the output enable leave from I/O cell registers on
the rising edge of ``sys_clk``. ``sram_clk`` leaves an ODDRX1F with 0 then 1,
so it rises in the middle of each cycle and the SRAM takes each command and
each write word in the middle of the cycle in which it is on the pins. Read
data is taken by an IDDRX1F on the falling edge, in the middle of its valid
window, and reaches ``rdata`` on the next rising edge. The timing contract of
``sram_io`` is given in the following table, where cycle t is the
``sys_clk`` cycle in which a command is at the ports and every value is
sampled by the rising edge that ends its cycle.

============  =========  =====  =======  ==========================================
Port          Direction  Width  Cycle    Contents
============  =========  =====  =======  ==========================================
addr          input      18     t        address
ce_n          input      1      t        chip enable
we_n          input      1      t        write enable
adv_ld        input      1      t        advance or load
oe_n          input      1      t        output enable
bw_n          input      4      t        byte write enables
cke_n         input      1      t        clock enable
wdata         input      36     t+2      write data of a write in cycle t
wdata_oe      input      1      t+2      drive the bus in cycle t+3
rdata         output     36     t+4      read data of a read in cycle t
sram_addr     output     18     t+1      on the pins
sram_dq       inout      36     t+3      write data on the pins
============  =========  =====  =======  ==========================================

A read must not be issued in the cycle after a write. The write word is on
the bus for all of cycle t+3, and a read in cycle t+1 would have the SRAM
drive its data from the middle of cycle t+3, about 2 ns before the FPGA lets
go. One idle cycle removes the overlap. A write may follow a read directly.
A simulation of ``sram_io`` against a pipelined SRAM model showed the overlap
for a read right after a write and none with the gap.

The budget is derived in the following table. The SRAM is a 256K x 36
pipelined no-turnaround part of the 250 MHz speed class, run at 125 MHz.

==========================================================  ========
Item                                                        ns
==========================================================  ========
SRAM setup and hold, tS and tH (A)                          1.40, 0.40
SRAM clock to data, tKQ max and tKQX min (A)                2.60, 1.00
SRAM clock to low and high impedance, tKQLZ min, tKQHZ (A)  1.00, 2.60
FPGA clock to pad, range (A)                                1.00-2.50
FPGA skew between SRAM outputs, same side (A)               0.30
FPGA IDDRX1F setup and hold at the pad (A)                  0.52
Board flight each way, matched (A)                          0.50
Command and write data, setup margin at the SRAM            2.30
Command and write data, hold margin at the SRAM             3.30
Read data, setup margin at the falling edge                 1.38
Read data, hold margin at the falling edge                  2.48
Read then write, gap between drivers at the FPGA pins       0.10
Write then read with one idle cycle, gap between drivers    5.70
==========================================================  ========

The read setup margin is one cycle, from the SRAM edge that launches the data
to the falling edge that takes it, less the clock to pad, the round-trip
flight, tKQ and the IDDRX1F setup. The read-then-write gap is the half cycle
between the SRAM's last read edge and the FPGA's first drive, less the
round-trip flight, tKQHZ and the output skew.

5.4  Link
---------

The forward link sends 600 Mb/s per pair (UI 1.667 ns) with a forwarded
clock that carries 1, 0, 1, 0 per ``link_clk`` cycle, so the clock is
edge-aligned and the bridge centres its sampling point. The return link
sends 300 Mb/s per pair (UI 3.333 ns) with a centred clock into IDDRX1F cells
behind DELAYG SCLK_CENTERED, clocked from the dedicated PCLK path of R26. The
budgets are derived in the following table.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Forward UI                                                  1.667
Forward data to clock skew at the pins, GDDRX2 (A)          +-0.16
Bank 2 to bank 3 edge clock skew through the bridge (A)     0.10
Board skew between pairs (A)                                0.10
Forward data eye at the bridge                              1.147
Bridge receiver setup plus hold (A)                         0.60
Forward margin                                              0.547
Return half UI                                              1.667
Return clock to data skew at the bridge (A)                 0.20
Board skew (A)                                              0.05
FPGA setup and hold, DELAYG SCLK_CENTERED, PCLK clock (A)   0.52
Return margin each side                                     0.897
==========================================================  ========

The GDDRX2 skew is the 400 MHz example value of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section on transmit clock-to-out
constraints, taken here for 300 MHz.

6  I/O Module Latency
=====================

The latencies of the I/O modules, as given by the primitive models in
``tb/prims``, are listed in the following table. The silicon latency of the
DDR cells is not stated in the documents used, so the link and RGMII models
of the testbench must align on frame content rather than on a count of
cycles. The SRAM contract of section 5.3 is the exception, because it rests
on the edge used by each cell rather than on internal pipelining.

=============  ==========================================================
Module         Latency in the models
=============  ==========================================================
rgmii_rx_io    byte whose low nibble is taken at RXC edge e is at
               ``rx_data`` from ``rx_clk`` edge e+2
rgmii_tx_io    byte at ``tx_data`` in cycle t is on the pins in cycle t+2
link_tx_io     word at ``word`` in cycle t leaves during ``link_clk``
               cycle t+3, ``word[4p]`` first on pair p
link_rx_io     bits taken at ``return_clk`` edges e and e+1/2 are at
               ``nibble`` from edge e+1
sram_io        section 5.3
=============  ==========================================================

7  Simulation Models
====================

``tb/prims`` holds behavioural models of every primitive that ``rtl/io``
instantiates (EHXPLLL, DCCA, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, ODDRX2F,
ODDRX1F, IDDRX1F, DELAYG, IB, OB and BB), written from the primitives'
documented behaviour. They run in Verilator 5 with ``--timing`` and in
Icarus 13 with ``-g2012``.

The PLL model measures its input period, waits for eight steady cycles and a
lock delay of 50 us (set ``EHXPLLL_LOCK_NS`` to change it), and then starts
every output on one input rising edge. Each edge is computed from the lock
instant, so the periods are exact to the femtosecond precision of the model
over any run (8.000, 10.667 and 3.333 ns here) and ``sys_clk`` and
``decode_clk`` rise together every 32 ns. The model checks the PFD and VCO
ranges of section 1.1. DELAYG passes its input through without delay unless
``DELAYG_TAP_PS`` is defined.

8  Verification Status
======================

Every file of ``rtl/io`` is lint-clean in Verilator ``-Wall`` against the
models. A test design that ties the I/O modules to the ports of ``feed_top``
was synthesized with ``synth_ecp5`` and placed and routed with nextpnr-ecp5
on seeds 1, 2 and 3 with the committed pin file. Every primitive, site and
IO_TYPE was accepted, all 149 DDR and register cells were packed into I/O
logic, and every clock was routed on a primary or edge network. Short
Icarus and Verilator runs of the models checked the PLL periods, the bit
order of ODDRX2F and IDDRX1F, the RGMII byte order and the SRAM contract of
section 5.3. No figure of section 5 has been measured, and the DEL_VALUE of
lines 1, 3 and 5 is open.
