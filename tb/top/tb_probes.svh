// ============================================================================
// tb_probes.svh  Hierarchical probes into the design under test
// ============================================================================

// These probes look inside the card, because the pins cannot show them:
//   TB_CFG_CLK, TB_CFG_VALID, TB_CFG_ADDR, TB_CFG_DATA
//     the configuration bus of regs, for the check that every register
//     write runs exactly once
//   TB_CARD_TIME_CLK, TB_CARD_TIME
//     the card time in ns (low 32 bits), to measure the offset left by a
//     time set
//   TB_QUEUE_*
//     the ring manager's lane queues and host room, its data dequeues and
//     frames, and the link state of link_tx, which decide the latency
//     exemptions; the card model reports the same through tb_pkg itself
//   TB_VERDICT_CLK, TB_VERDICT_LOST
//     a verdict that sram_ctrl writes while its verdict FIFO is full, which
//     the controller does not check because a checker keeps too few lookups
//     open to fill it
// The latency trace (+latency_trace) reads the streams between units through
// TB_TRACE_CORE. It keeps its times in associative arrays, which Icarus 13
// does not support, so it runs on the RTL in Verilator only.
// A probe that is not defined leaves its check out, and the run says so.

`ifdef TB_CARD_MODEL
`define TB_CFG_CLK       tb_top.dut.sys_clk
`define TB_CFG_VALID     tb_top.dut.cfg_valid
`define TB_CFG_ADDR      tb_top.dut.cfg_addr
`define TB_CFG_DATA      tb_top.dut.cfg_data
`define TB_CARD_TIME_CLK tb_top.dut.sys_clk
`define TB_CARD_TIME     tb_top.dut.card_time
`elsif TB_NETLIST
// No name of the configuration bus valid survives synthesis, so netlist
// runs leave the execute-once check out. run_netlist.sh names the time
// register and its clock in the netlist before it writes it.
`define TB_CARD_TIME_CLK tb_top.dut.netlist_sys_clk
`define TB_CARD_TIME     tb_top.dut.netlist_card_time_ns[31:0]
`else
`define TB_CFG_CLK       tb_top.dut.core.sys_clk
`define TB_CFG_VALID     tb_top.dut.core.sys_cfg_valid
`define TB_CFG_ADDR      tb_top.dut.core.sys_cfg_addr
`define TB_CFG_DATA      tb_top.dut.core.sys_cfg_data
`define TB_CARD_TIME_CLK tb_top.dut.core.sys_clk
`define TB_CARD_TIME     tb_top.dut.core.time_ns[31:0]
`define TB_QUEUE_CLK       tb_top.dut.core.ring_manager.link_clk
`define TB_QUEUE_RESET     tb_top.dut.core.ring_manager.link_rst
`define TB_QUEUE_BUSY      tb_top.dut.core.ring_manager.nonempty
`define TB_QUEUE_ROOM      tb_top.dut.core.ring_manager.slot
`define TB_QUEUE_DEQUEUE   (tb_top.dut.core.ring_manager.pick_valid && !tb_top.dut.core.ring_manager.pick_event)
`define TB_QUEUE_DEQ_LANE  tb_top.dut.core.ring_manager.pick_lane
`define TB_QUEUE_TAKE      (tb_top.dut.core.frm_valid && tb_top.dut.core.frm_ready && tb_top.dut.core.frm_type == 3'd1)
`define TB_QUEUE_TAKE_LANE tb_top.dut.core.frm_lane
`define TB_QUEUE_PAYLOAD   tb_top.dut.core.frm_payload
`define TB_QUEUE_LINK_UP   tb_top.dut.core.link_up
`define TB_VERDICT_CLK     tb_top.dut.core.sys_clk
`define TB_VERDICT_LOST    (tb_top.dut.core.table_vrd_valid & ~tb_top.dut.core.table_vrd_ready)
`ifdef VERILATOR
`define TB_TRACE_CORE    tb_top.dut.core
`endif
`endif
