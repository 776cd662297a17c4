// ============================================================================
// tb_regmap.svh  Script actions mapped onto card registers
// ============================================================================

// Every register address and field that the testbench uses is in this file.
// The blocks of regs, mac_line, ab_arbiter, packer, ring_manager and link_tx follow
// their unit documents. The sram_ctrl block (table commands) follows no
// published table yet and is the testbench's own choice.

// ============================================================================
// regs
// ============================================================================
localparam logic [15:0] REG_IDENTITY    = 16'h0000;
localparam logic [15:0] REG_SOFT_RESET  = 16'h0004;
localparam logic [15:0] REG_TIME_SET_LO = 16'h000A;
localparam logic [15:0] REG_TIME_SET_HI = 16'h000B;
localparam logic [31:0] IDENTITY_VALUE  = 32'h435A_4648;

// Counters follow the regs unit document (section 5.2): line n counts its
// stat_rx bits 1 to 6 from counter 8n, so 8n is its accepted frames.
localparam logic [15:0] REG_COUNTERS     = 16'h1000;
localparam int          LINE_ACCEPTED    = 8;

// The time loads when TIME_SET_HI executes, one register round trip after
// TIME_SET_LO is sent, so the low word carries the testbench time at its
// sending plus this lead. The offset that remains is measured afterwards
// where the card time can be probed.
localparam real TIME_SET_LEAD_NS = 900.0;

// ============================================================================
// sram_ctrl (unit document, section 3)
// ============================================================================
localparam logic [15:0] REG_TABLE_INSTRUMENT = 16'h0500;
localparam logic [15:0] REG_TABLE_FILL_LOW   = 16'h0501;
localparam logic [15:0] REG_TABLE_FILL_HIGH  = 16'h0502;
localparam logic [15:0] REG_TABLE_COMMAND    = 16'h0503;
localparam int          TABLE_SUBSCRIBE     = 1;
localparam int          TABLE_UNSUBSCRIBE   = 2;
localparam int          TABLE_SET_OWNER     = 3;
localparam int          TABLE_CLEAR         = 5;

// ============================================================================
// mac_line, ab_arbiter, packer, ring_manager (unit documents)
// ============================================================================
localparam logic [15:0] LINE_BASE         = 16'h0100;
localparam int          LINE_STRIDE       = 'h20;
localparam int          LINE_GROUP_IP     = 'h00;
localparam int          LINE_GROUP_PORT   = 'h01;
localparam int          LINE_GROUP_WRITE  = 'h02;
localparam int          LINE_MAC_LOW      = 'h03;
localparam int          LINE_MAC_HIGH     = 'h04;
localparam int          LINE_SOURCE_IP    = 'h05;
localparam int          LINE_JOIN_CONTROL = 'h07;

localparam logic [15:0] ARBITER_BASE      = 16'h0200;
localparam int          ARBITER_STRIDE    = 'h20;
localparam int          ARBITER_GAP       = 'h01;
localparam int          ARBITER_DEMOTE    = 'h02;
localparam int          ARBITER_ENABLES   = 'h03;
localparam real         DECODE_MHZ        = 93.75;

localparam logic [15:0] STEER_BASE        = 16'h0600;
localparam int          STEER_STRIDE      = 'h10;

localparam logic [15:0] RING_SIZE_BASE    = 16'h0700;
localparam logic [15:0] QUOTA_BASE        = 16'h0710;
localparam logic [15:0] LANE_RESET        = 16'h0720;
localparam logic [15:0] POOL_STATUS       = 16'h0730;

// An idle pool shows 2,030 free words, not 2,048, because the write side
// keeps two prefetched addresses and sixteen more in its address FIFO.
localparam int          POOL_IDLE_FREE    = 2048 - 2 - 16;

// ============================================================================
// link_tx (link unit document, section 3)
// ============================================================================
localparam logic [15:0] LINK_TRAIN_FRAMES = 16'h0800;
localparam logic [15:0] LINK_CONTROL      = 16'h0802;

// ============================================================================
// Actions
// ============================================================================
// The steering index advances after every lane write, so consecutive
// indices need no index write. A decode_clk reset clears the index.
int steer_next [0:2];
initial for (int c = 0; c < 3; c++) steer_next[c] = -1;

task automatic push_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input bit time_set);
  int slot;
  wait (req_issued - req_done < REQ_DEPTH);
  slot = req_issued % REQ_DEPTH;
  req_write[slot] = write;
  req_addr[slot] = address;
  req_data[slot] = data;
  req_time_set[slot] = time_set;
  req_lane_reset[slot] = address == LANE_RESET && write ? data[15:0] : 16'd0;
  req_status[slot] = 8'hFF;
  req_issued = req_issued + 1;
endtask

task automatic push_write(input logic [15:0] address, input logic [31:0] data);
  push_request(1, address, data, 0);
endtask

task automatic table_command(input int operation, input logic [31:0] instrument, input logic [1:0] owner);
  push_write(REG_TABLE_INSTRUMENT, {14'd0, instrument[17:0]});
  if (operation == TABLE_SET_OWNER) push_write(REG_TABLE_FILL_LOW, {30'd0, owner});
  push_write(REG_TABLE_COMMAND, {29'd0, 3'(operation)});
endtask

task automatic map_action(input int action, input logic [31:0] a, input logic [31:0] b,
                          input logic [31:0] c, input logic [31:0] d);
  logic [15:0] line_base;
  line_base = LINE_BASE + 16'(LINE_STRIDE * a);
  case (action)
    'h01: begin
      push_write(REG_TABLE_FILL_LOW, b);
      push_write(REG_TABLE_FILL_HIGH, {28'd0, a[3:0]});
      table_command(TABLE_CLEAR, 0, 2'd0);
    end
    'h02: table_command(TABLE_SET_OWNER, a, b[1:0]);
    'h03: table_command(b[0] ? TABLE_SUBSCRIBE : TABLE_UNSUBSCRIBE, a, 2'd0);
    // Joins go out every 10 s by default, so the set-up asks for one at once.
    'h04: begin
      push_write(line_base + 16'(LINE_GROUP_IP), c);
      push_write(line_base + 16'(LINE_GROUP_PORT), {15'd0, 1'b1, d[15:0]});
      push_write(line_base + 16'(LINE_GROUP_WRITE), {29'd0, b[2:0]});
      if (!traffic_started) begin
        push_write(line_base + 16'(LINE_JOIN_CONTROL), 32'd1);
        groups_configured[a] = 1;
      end
    end
    'h05: begin
      push_write(line_base + 16'(LINE_SOURCE_IP), b);
      push_write(line_base + 16'(LINE_MAC_HIGH), {16'd0, c[15:0]});
      push_write(line_base + 16'(LINE_MAC_LOW), d);
    end
    'h06: begin
      if (steer_next[a] != int'(b[13:0])) push_write(STEER_BASE + 16'(STEER_STRIDE * a), {18'd0, b[13:0]});
      push_write(STEER_BASE + 16'(STEER_STRIDE * a + 1), {28'd0, c[3:0]});
      steer_next[a] = (int'(b[13:0]) + 1) % 16384;
    end
    'h07: push_write(RING_SIZE_BASE + 16'(a), 32'($clog2(b)));
    'h08: push_write(QUOTA_BASE + 16'(a), b);
    'h09: push_write(ARBITER_BASE + 16'(ARBITER_STRIDE * a + ARBITER_GAP),
                     32'($rtoi(real'(b) * DECODE_MHZ / 1000.0 + 0.5)));
    'h0A: push_write(ARBITER_BASE + 16'(ARBITER_STRIDE * a + ARBITER_DEMOTE), b);
    'h12: push_write(ARBITER_BASE + 16'(ARBITER_STRIDE * a + ARBITER_ENABLES), {29'd0, b[2:0]});
    'h13: push_write(LANE_RESET, 32'd1 << a[3:0]);
    'h14: begin
      push_write(LINK_TRAIN_FRAMES, {16'd0, a[15:0]});
      push_write(LINK_CONTROL, 32'd1);
    end
    'h0B: begin
      push_request(1, REG_TIME_SET_LO, 32'd0, 1);
      push_write(REG_TIME_SET_HI, 32'd0);
    end
    'h0D: push_request(0, REG_IDENTITY, 32'd0, 0);
    default: fail(CAT_SCRIPT, $sformatf("action %02h has no register mapping", action));
  endcase
endtask

// SOFT_RESET holds bits 5:0 for the receive lines and 6 for decode_clk as
// levels; bits 7 (link_clk) and 8 (return_clk) clear themselves after a
// fixed pulse. The script numbers the domains 0 to 5 (lines), 6 sys_clk,
// 7 decode_clk, 8 link_clk and 9 return_clk. sys_clk has no bit.
task automatic reset_domain(input int domain, input logic [31:0] length);
  int bit_index;
  real started;
  case (domain)
    0, 1, 2, 3, 4, 5: bit_index = domain;
    6:       bit_index = 9;
    7:       bit_index = 6;
    8:       bit_index = 7;
    9:       bit_index = 8;
    default: bit_index = -1;
  endcase
  if (bit_index < 0) begin
    fail(CAT_SCRIPT, $sformatf("SOFT_RESET has no bit for domain %0d", domain));
    return;
  end
  if (domain == 7) for (int c = 0; c < 3; c++) steer_next[c] = -1;
  started = $realtime;
  push_write(REG_SOFT_RESET, 32'd1 << bit_index);
  wait (req_done == req_issued);
  // both writes take the same path, so the clear goes out the length after
  // the set did; the link, return and sys_clk resets end by themselves
  if (bit_index <= 6) begin
    if ($realtime < started + real'(length)) #(started + real'(length) - $realtime);
    push_write(REG_SOFT_RESET, 32'd0);
    wait (req_done == req_issued);
  end
endtask
