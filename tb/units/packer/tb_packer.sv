// ============================================================================
// tb_packer.sv  Unit testbench of the envelope packer
// ============================================================================
`timescale 1ns / 1ps

module tb_packer;

  localparam int CHANNEL = 2;
  localparam int LOG_SIZE = 8192;

  // ==========================================================================
  // Clock, DUT and stimulus signals
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         chk_valid = 1'b0;
  logic [1:0]   chk_ctx = 2'd0;
  logic [2:0]   chk_kind = 3'd0;
  logic [433:0] chk_data = '0;
  logic [7:0]   chk_flags = 8'd0;
  logic         evt_valid = 1'b0;
  wire          evt_ready;
  logic [2:0]   evt_kind = 3'd0;
  logic [31:0]  evt_seq = 32'd0;
  logic [31:0]  evt_count = 32'd0;
  wire          env_valid;
  logic         env_ready = 1'b1;
  wire  [511:0] env_data;
  wire  [3:0]   env_lane;
  wire  [1:0]   env_class;
  wire  [15:0]  env_mask;
  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_addr = 16'd0;
  logic [31:0]  cfg_data = 32'd0;
  wire  [3:0]   stat;

  always #5 clk = ~clk;

  packer #(.CHANNEL(CHANNEL)) dut (
    .clk(clk), .rst(rst),
    .chk_valid(chk_valid), .chk_ctx(chk_ctx), .chk_kind(chk_kind),
    .chk_data(chk_data), .chk_flags(chk_flags),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind),
    .evt_seq(evt_seq), .evt_count(evt_count),
    .env_valid(env_valid), .env_ready(env_ready), .env_data(env_data),
    .env_lane(env_lane), .env_class(env_class), .env_mask(env_mask),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .stat(stat)
  );

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  string test_name = "";

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL [%s] %s", test_name, what);
    end
  endfunction

  // ==========================================================================
  // Output log
  // ==========================================================================
  int           cycle = 0;
  int           out_count = 0;
  logic [511:0] out_data  [0:LOG_SIZE-1];
  logic [3:0]   out_lane  [0:LOG_SIZE-1];
  logic [1:0]   out_class [0:LOG_SIZE-1];
  logic [15:0]  out_mask  [0:LOG_SIZE-1];
  int           out_cycle [0:LOG_SIZE-1];
  int           in_cycle_last = 0;
  int           evt_taken = 0;
  int           stat_count [0:3];
  int           reset_leaks = 0;
  int           reset_valid = 0;
  int           reset_ready = 0;
  int           out_start [0:LOG_SIZE-1];
  int           present_start = 0;
  int           drop_first = -1;
  int           drop_last = -1;
  int           hold_breaks = 0;
  logic         held = 1'b0;
  logic [511:0] held_data;
  logic [3:0]   held_lane;
  logic [1:0]   held_class;
  logic [15:0]  held_mask;

  initial for (int i = 0; i < 4; i++) stat_count[i] = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (chk_valid) in_cycle_last <= cycle;
    if (rst && (env_valid || evt_ready)) reset_leaks <= reset_leaks + 1;
    if (rst && env_valid) reset_valid <= reset_valid + 1;
    if (rst && evt_ready) reset_ready <= reset_ready + 1;
    if (!rst) begin
      for (int i = 0; i < 4; i++) if (stat[i]) stat_count[i] <= stat_count[i] + 1;
      if (stat[3]) begin
        if (drop_first < 0) drop_first <= cycle;
        drop_last <= cycle;
      end
      if (env_valid && !held) present_start <= cycle;
      if (held && !(env_valid && env_data == held_data && env_lane == held_lane &&
                    env_class == held_class && env_mask == held_mask))
        hold_breaks <= hold_breaks + 1;
      held <= env_valid && !env_ready;
      held_data <= env_data;
      held_lane <= env_lane;
      held_class <= env_class;
      held_mask <= env_mask;
      if (evt_valid && evt_ready) evt_taken <= evt_taken + 1;
      if (env_valid && env_ready) begin
        if (out_count < LOG_SIZE) begin
          out_data[out_count]  <= env_data;
          out_lane[out_count]  <= env_lane;
          out_class[out_count] <= env_class;
          out_mask[out_count]  <= env_mask;
          out_cycle[out_count] <= cycle;
          out_start[out_count] <= (env_valid && !held) ? cycle : present_start;
        end
        out_count <= out_count + 1;
      end
    end else
      held <= 1'b0;
  end

  // ==========================================================================
  // Expected envelopes
  // ==========================================================================
  int           exp_count = 0;
  logic [511:0] exp_data  [0:LOG_SIZE-1];
  logic [3:0]   exp_lane  [0:LOG_SIZE-1];
  logic [1:0]   exp_class [0:LOG_SIZE-1];
  logic [15:0]  exp_mask  [0:LOG_SIZE-1];
  logic [3:0]   steer [0:16383];

  initial for (int i = 0; i < 16384; i++) steer[i] = i[3:0];

  function automatic [31:0] mix(input [31:0] x);
    logic [31:0] h;
    h = x ^ 32'h9E37_79B9;
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h * 32'h2545_F491;
  endfunction

  function automatic [383:0] entry_words(input [31:0] inst, input [31:0] iseq, input [31:0] tag);
    logic [383:0] w;
    w = '0;
    w[31:0]  = inst;
    w[63:32] = iseq;
    for (int k = 2; k < 12; k++) w[32*k +: 32] = mix(tag * 16 + k);
    return w;
  endfunction

  function automatic [511:0] make_env(input [7:0] kind, input [7:0] flags, input [31:0] pseq,
                                      input [15:0] dropped, input [15:0] tmpl, input [383:0] words);
    logic [511:0] e;
    e = '0;
    e[7:0]     = kind;
    e[15:8]    = flags;
    e[23:16]   = CHANNEL;
    e[63:32]   = pseq;
    e[79:64]   = dropped;
    e[95:80]   = tmpl;
    e[479:96]  = words;
    return e;
  endfunction

  function automatic void expect_env(input [511:0] d, input [3:0] lane, input [1:0] cls, input [15:0] mask);
    exp_data[exp_count]  = d;
    exp_lane[exp_count]  = lane;
    exp_class[exp_count] = cls;
    exp_mask[exp_count]  = mask;
    exp_count++;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic idle();
    @(negedge clk);
    chk_valid = 1'b0;
    chk_kind  = 3'd0;
    cfg_valid = 1'b0;
  endtask

  // Drives one entry in the next cycle and records the envelope it should make
  task automatic put_entry(input [1:0] ctx, input [31:0] inst, input [31:0] iseq,
                           input [31:0] pseq, input [7:0] flags, input [15:0] tmpl,
                           input [31:0] tag, input bit expected);
    logic [383:0] w;
    logic [3:0] lane;
    w = entry_words(inst, iseq, tag);
    @(negedge clk);
    cfg_valid = 1'b0;
    chk_valid = 1'b1;
    chk_ctx   = ctx;
    chk_kind  = 3'd3;
    chk_flags = flags;
    chk_data  = '0;
    chk_data[383:0]   = w;
    chk_data[399:384] = tmpl;
    chk_data[431:400] = pseq;
    chk_data[432]     = flags[3];
    lane = steer[inst[13:0]];
    if (expected)
      expect_env(make_env(8'd1, flags, pseq, 16'd0, tmpl, w), lane,
                 (ctx == 2'd2) ? 2'd1 : 2'd0, 16'd1 << lane);
  endtask

  task automatic put_end(input [1:0] ctx, input [31:0] pseq, input [1:0] status, input bit malformed);
    @(negedge clk);
    cfg_valid = 1'b0;
    chk_valid = 1'b1;
    chk_ctx   = ctx;
    chk_kind  = 3'd4;
    chk_flags = 8'd0;
    chk_data  = '0;
    chk_data[1:0]     = status;
    chk_data[431:400] = pseq;
    chk_data[433]     = malformed;
  endtask

  task automatic expect_retract(input [31:0] pseq, input [15:0] mask);
    expect_env(make_env(8'd2, 8'd0, pseq, 16'd0, 16'd0, 384'd0), 4'd0, 2'd2, mask);
  endtask

  task automatic put_other_kind(input [2:0] kind);
    @(negedge clk);
    chk_valid = 1'b1;
    chk_ctx   = 2'd0;
    chk_kind  = kind;
    chk_data  = '1;
    chk_flags = 8'hFF;
  endtask

  task automatic cfg_write(input [15:0] addr, input [31:0] data);
    @(negedge clk);
    chk_valid = 1'b0;
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
  endtask

  // Presents one arbiter event and waits until it is taken
  task automatic put_event(input [2:0] kind, input [31:0] seq, input [31:0] count, input int limit);
    int start;
    int waited;
    start = evt_taken;
    waited = 0;
    @(negedge clk);
    evt_valid = 1'b1;
    evt_kind  = kind;
    evt_seq   = seq;
    evt_count = count;
    while (evt_taken == start && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    evt_valid = 1'b0;
    check(evt_taken == start + 1, $sformatf("event kind %0d taken within %0d cycles", kind, limit));
  endtask

  task automatic expect_event(input [2:0] kind, input [31:0] seq, input [31:0] count);
    logic [383:0] w;
    w = '0;
    if (kind == 3'd3) w[31:0] = count;
    expect_env(make_env({5'd0, kind}, 8'd0, seq, 16'd0, 16'd0, w), 4'd0, 2'd2, 16'hFFFF);
  endtask

  task automatic drain(input int quiet);
    int still;
    int last;
    still = 0;
    last = out_count;
    while (still < quiet) begin
      @(negedge clk);
      if (out_count != last) begin
        last = out_count;
        still = 0;
      end else
        still++;
    end
  endtask

  task automatic clear_log();
    out_count = 0;
    exp_count = 0;
  endtask

  task automatic do_reset(input int cycles);
    #2 rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  function automatic string field_diff(input [511:0] seen, input [511:0] want);
    string s;
    s = "";
    if (seen[7:0] != want[7:0]) s = {s, $sformatf(" kind %0d/%0d", seen[7:0], want[7:0])};
    if (seen[15:8] != want[15:8]) s = {s, $sformatf(" flags %02h/%02h", seen[15:8], want[15:8])};
    if (seen[23:16] != want[23:16]) s = {s, $sformatf(" channel %0d/%0d", seen[23:16], want[23:16])};
    if (seen[31:24] != want[31:24]) s = {s, $sformatf(" lane %0d/%0d", seen[31:24], want[31:24])};
    if (seen[63:32] != want[63:32]) s = {s, $sformatf(" packet_seq %0h/%0h", seen[63:32], want[63:32])};
    if (seen[79:64] != want[79:64]) s = {s, $sformatf(" dropped %0d/%0d", seen[79:64], want[79:64])};
    if (seen[95:80] != want[95:80]) s = {s, $sformatf(" template %0d/%0d", seen[95:80], want[95:80])};
    for (int k = 0; k < 12; k++)
      if (seen[96+32*k +: 32] != want[96+32*k +: 32])
        s = {s, $sformatf(" word%0d %08h/%08h", k, seen[96+32*k +: 32], want[96+32*k +: 32])};
    if (seen[511:480] != want[511:480]) s = {s, $sformatf(" sequence %0h/%0h", seen[511:480], want[511:480])};
    return {s, " (seen/expected)"};
  endfunction

  // Compares the output log with the expected list, in order
  task automatic compare_log(input string what);
    int n;
    check(out_count == exp_count, $sformatf("%s: %0d envelopes out, %0d expected", what, out_count, exp_count));
    n = (out_count < exp_count) ? out_count : exp_count;
    for (int i = 0; i < n; i++) begin
      check(out_data[i] == exp_data[i], $sformatf("%s: envelope %0d fields:%s", what, i, field_diff(out_data[i], exp_data[i])));
      check(out_lane[i] == exp_lane[i], $sformatf("%s: envelope %0d env_lane %0d, expected %0d", what, i, out_lane[i], exp_lane[i]));
      check(out_class[i] == exp_class[i], $sformatf("%s: envelope %0d env_class %0d, expected %0d", what, i, out_class[i], exp_class[i]));
      check(out_mask[i] == exp_mask[i], $sformatf("%s: envelope %0d env_mask %04h, expected %04h", what, i, out_mask[i], exp_mask[i]));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int latency_seen = -1;
  logic [31:0] rng = 32'h1234_5678;

  function automatic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // --------------------------------------------------------------------------
  task automatic test_reset_quiet();
    test_name = "reset_quiet";
    rst = 1'b1;
    env_ready = 1'b1;
    // Traffic offered during reset must not be taken
    put_entry(2'd0, 32'd3, 32'd1, 32'd7, 8'd0, 16'd1, 32'd1, 1'b0);
    put_entry(2'd1, 32'd4, 32'd1, 32'd7, 8'd0, 16'd1, 32'd2, 1'b0);
    @(negedge clk);
    evt_valid = 1'b1;
    evt_kind = 3'd3;
    repeat (5) @(negedge clk);
    chk_valid = 1'b0;
    evt_valid = 1'b0;
    repeat (5) @(negedge clk);
    check(reset_valid == 0, $sformatf("env_valid high in %0d reset cycles", reset_valid));
    check(reset_ready == 0, $sformatf("evt_ready high in %0d reset cycles", reset_ready));
    rst = 1'b0;
    drain(20);
    check(out_count == 0, $sformatf("%0d envelopes from items offered in reset", out_count));
    check(evt_taken == 0, "event offered in reset was taken");
    clear_log();
  endtask

  // --------------------------------------------------------------------------
  task automatic test_layout();
    test_name = "layout";
    clear_log();
    put_entry(2'd0, 32'd7, 32'hA1B2_C3D4, 32'h0102_0304, 8'h00, 16'd1, 32'd11, 1'b1);
    idle();
    drain(10);
    compare_log("single entry");
    if (out_count > 0) latency_seen = out_cycle[0] - in_cycle_last;
    check(latency_seen == 3, $sformatf("entry latency %0d cycles, document gives 3", latency_seen));

    // Lone entries on line B and the reissue context
    for (int c = 1; c < 3; c++) begin
      clear_log();
      put_entry(c[1:0], 32'd8 + c, 32'd1, 32'h0102_0305, 8'h00, 16'd1, 32'd20 + c, 1'b1);
      idle();
      drain(10);
      compare_log($sformatf("single entry on context %0d", c));
      check(out_count == 1 && out_cycle[0] - in_cycle_last == 3,
            $sformatf("entry latency on context %0d %0d cycles, document gives 3", c,
                      (out_count > 0) ? out_cycle[0] - in_cycle_last : -1));
    end

    // Every flags bit, template and line B, back to back
    clear_log();
    put_entry(2'd1, 32'd262143, 32'hFFFF_FFFF, 32'hDEAD_BEEF, 8'h09, 16'd2, 32'd12, 1'b1);
    put_entry(2'd1, 32'd65535, 32'd0, 32'h8000_0000, 8'h83, 16'd3, 32'd13, 1'b1);
    put_entry(2'd0, 32'hFFFF_FFFF, 32'd5, 32'd0, 8'h02, 16'hFFFF, 32'd14, 1'b1);
    put_entry(2'd0, 32'd1, 32'd6, 32'd1, 8'h01, 16'd15, 32'd15, 1'b1);
    put_other_kind(3'd1);
    put_other_kind(3'd2);
    put_entry(2'd0, 32'd2, 32'd7, 32'd1, 8'h00, 16'd1, 32'd16, 1'b1);
    idle();
    drain(10);
    compare_log("back-to-back entries, start and key items ignored");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_default_steering();
    logic [31:0] inst;
    test_name = "default_steering";
    clear_log();
    for (int i = 0; i < 40; i++)
      put_entry(2'd0, i, 32'd1, 32'd100, 8'd0, 16'd1, 32'd100 + i, 1'b1);
    for (int i = 0; i < 40; i++) begin
      inst = next_random() & 32'h3FFFF;
      put_entry(2'd1, inst, 32'd2, 32'd101, 8'd0, 16'd1, 32'd200 + i, 1'b1);
    end
    put_entry(2'd0, 32'd5, 32'd3, 32'd102, 8'd0, 16'd1, 32'd300, 1'b1);
    put_entry(2'd0, 32'd16389, 32'd3, 32'd102, 8'd0, 16'd1, 32'd301, 1'b1);
    idle();
    drain(10);
    compare_log("lane = instrument mod 16");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_written_table();
    logic [15:0] base;
    logic [3:0] lane;
    test_name = "written_table";
    base = 16'h0600 + 16'h10 * CHANNEL;

    // Index 100 onwards by auto-increment
    cfg_write(base, 32'd100);
    for (int i = 0; i < 32; i++) begin
      lane = 4'(15 - (i % 16));
      cfg_write(base + 16'd1, {28'hABCDEF0, lane});
      steer[100 + i] = lane;
    end
    // Instrument 5 and its alias 16,389 share index 5
    cfg_write(base, 32'd5);
    cfg_write(base + 16'd1, 32'd11);
    steer[5] = 4'd11;
    cfg_write(base, 32'h0000_C000 | 32'd16383);
    cfg_write(base + 16'd1, 32'd9);
    steer[16383] = 4'd9;
    // Channel 0 addresses and a neighbouring address must not touch this table
    cfg_write(16'h0600, 32'd5);
    cfg_write(16'h0601, 32'd2);
    idle();

    clear_log();
    for (int i = 0; i < 32; i++)
      put_entry(2'd0, 100 + i, 32'd1, 32'd110, 8'd0, 16'd1, 32'd400 + i, 1'b1);
    put_entry(2'd0, 32'd5, 32'd9, 32'd111, 8'd0, 16'd1, 32'd500, 1'b1);
    put_entry(2'd1, 32'd16389, 32'd9, 32'd111, 8'd0, 16'd1, 32'd501, 1'b1);
    put_entry(2'd1, 32'd16389 + 32'd16384, 32'd9, 32'd111, 8'd0, 16'd1, 32'd502, 1'b1);
    put_entry(2'd0, 32'd6, 32'd9, 32'd111, 8'd0, 16'd1, 32'd503, 1'b1);
    put_entry(2'd0, 32'd16383, 32'd9, 32'd111, 8'd0, 16'd1, 32'd504, 1'b1);
    put_entry(2'd0, 32'd32767, 32'd9, 32'd111, 8'd0, 16'd1, 32'd505, 1'b1);
    put_entry(2'd2, 32'd16389, 32'd9, 32'd111, 8'h04, 16'd1, 32'd506, 1'b1);
    idle();
    drain(10);
    compare_log("written lanes and aliasing of 5 and 16,389");
    check(out_count > 33 && out_lane[32] == 4'd11 && out_lane[33] == 4'd11,
          "instruments 5 and 16,389 both in written lane 11");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_reissue();
    test_name = "reissue_class";
    clear_log();
    put_entry(2'd2, 32'd21, 32'd4, 32'd120, 8'h04, 16'd1, 32'd600, 1'b1);
    put_entry(2'd2, 32'd22, 32'd4, 32'd120, 8'h06, 16'd3, 32'd601, 1'b1);
    put_entry(2'd2, 32'd23, 32'd4, 32'd120, 8'h0D, 16'd2, 32'd602, 1'b1);
    put_end(2'd2, 32'd120, 2'd1, 1'b0);
    idle();
    drain(10);
    compare_log("reissued entries, class 1, failed reissue end makes no retract");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_retract();
    test_name = "retract";

    // Good ends close whatever earlier tests left open on both contexts
    clear_log();
    put_end(2'd0, 32'd198, 2'd0, 1'b0);
    put_end(2'd1, 32'd199, 2'd0, 1'b0);
    idle();
    drain(10);
    compare_log("good ends make no retract");

    // Failed first copy: retract after its last envelope with its lanes
    clear_log();
    put_entry(2'd0, 32'd1, 32'd1, 32'd200, 8'd0, 16'd1, 32'd700, 1'b1);
    put_entry(2'd0, 32'd5, 32'd1, 32'd200, 8'd0, 16'd1, 32'd701, 1'b1);
    put_entry(2'd0, 32'd16393, 32'd1, 32'd200, 8'd0, 16'd1, 32'd702, 1'b1);
    put_entry(2'd0, 32'd5, 32'd2, 32'd200, 8'd0, 16'd1, 32'd703, 1'b1);
    put_end(2'd0, 32'd200, 2'd1, 1'b0);
    expect_retract(32'd200, (16'd1 << 1) | (16'd1 << steer[5]) | (16'd1 << steer[9]));
    idle();
    drain(10);
    compare_log("FCS failure on context 0");

    // Good copy, malformed good copy, and failed empty packet: no retract
    clear_log();
    put_entry(2'd1, 32'd3, 32'd1, 32'd201, 8'h08, 16'd1, 32'd710, 1'b1);
    put_end(2'd1, 32'd201, 2'd0, 1'b0);
    put_entry(2'd1, 32'd4, 32'd1, 32'd202, 8'h08, 16'd1, 32'd711, 1'b1);
    put_end(2'd1, 32'd202, 2'd0, 1'b1);
    put_end(2'd0, 32'd203, 2'd1, 1'b0);
    put_end(2'd1, 32'd204, 2'd2, 1'b0);
    idle();
    drain(10);
    compare_log("good, malformed good and empty failed packets");

    // Status 2 and 3 on context 1
    clear_log();
    put_entry(2'd1, 32'd14, 32'd1, 32'd205, 8'h08, 16'd1, 32'd720, 1'b1);
    put_end(2'd1, 32'd205, 2'd2, 1'b0);
    expect_retract(32'd205, 16'd1 << steer[14]);
    put_entry(2'd1, 32'd15, 32'd1, 32'd206, 8'h08, 16'd1, 32'd721, 1'b1);
    put_end(2'd1, 32'd206, 2'd3, 1'b0);
    expect_retract(32'd206, 16'd1 << steer[15]);
    idle();
    drain(10);
    compare_log("cut short and overrun");

    // Mask cleared by a good end of the same context
    clear_log();
    put_entry(2'd0, 32'd1, 32'd3, 32'd207, 8'd0, 16'd1, 32'd730, 1'b1);
    put_end(2'd0, 32'd207, 2'd0, 1'b0);
    put_entry(2'd0, 32'd2, 32'd3, 32'd208, 8'd0, 16'd1, 32'd731, 1'b1);
    put_end(2'd0, 32'd208, 2'd1, 1'b0);
    expect_retract(32'd208, 16'd1 << steer[2]);
    idle();
    drain(10);
    compare_log("mask restarts after an end");

    // Two first copies interleaved with a reissue, one fails
    clear_log();
    put_entry(2'd0, 32'd0, 32'd4, 32'd210, 8'd0, 16'd1, 32'd740, 1'b1);
    put_entry(2'd1, 32'd3, 32'd4, 32'd211, 8'h08, 16'd1, 32'd741, 1'b1);
    put_entry(2'd2, 32'd7, 32'd4, 32'd190, 8'h04, 16'd1, 32'd742, 1'b1);
    put_entry(2'd0, 32'd16, 32'd5, 32'd210, 8'd0, 16'd1, 32'd743, 1'b1);
    put_entry(2'd1, 32'd12, 32'd4, 32'd211, 8'h08, 16'd1, 32'd744, 1'b1);
    put_entry(2'd0, 32'd13, 32'd4, 32'd210, 8'd0, 16'd1, 32'd745, 1'b1);
    put_end(2'd1, 32'd211, 2'd1, 1'b0);
    expect_retract(32'd211, (16'd1 << steer[3]) | (16'd1 << steer[12]));
    put_entry(2'd0, 32'd8, 32'd4, 32'd210, 8'd0, 16'd1, 32'd746, 1'b1);
    put_end(2'd0, 32'd210, 2'd0, 1'b0);
    idle();
    drain(10);
    compare_log("interleaved contexts");

    // A retract on both contexts in back-to-back cycles
    clear_log();
    put_entry(2'd0, 32'd9, 32'd4, 32'd220, 8'd0, 16'd1, 32'd750, 1'b1);
    put_entry(2'd1, 32'd10, 32'd4, 32'd221, 8'h08, 16'd1, 32'd751, 1'b1);
    put_end(2'd0, 32'd220, 2'd1, 1'b0);
    expect_retract(32'd220, 16'd1 << steer[9]);
    put_end(2'd1, 32'd221, 2'd2, 1'b0);
    expect_retract(32'd221, 16'd1 << steer[10]);
    idle();
    drain(10);
    compare_log("two retracts back to back");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_events();
    int taken_before;
    test_name = "events";
    clear_log();
    expect_event(3'd3, 32'd300, 32'd4);
    put_event(3'd3, 32'd300, 32'd4, 20);
    expect_event(3'd4, 32'd301, 32'd0);
    put_event(3'd4, 32'd301, 32'd0, 20);
    expect_event(3'd3, 32'hFFFF_FFFF, 32'd64);
    put_event(3'd3, 32'hFFFF_FFFF, 32'd64, 20);
    drain(10);
    compare_log("gap and channel reset to all lanes");

    clear_log();
    expect_event(3'd4, 32'd302, 32'd7);
    put_event(3'd4, 32'd302, 32'd7, 20);
    drain(10);
    compare_log("channel reset word 0 is zero whatever evt_count holds");

    // An event waits for the queue to empty
    clear_log();
    taken_before = evt_taken;
    @(negedge clk);
    env_ready = 1'b0;
    for (int i = 0; i < 6; i++)
      put_entry(2'd0, i, 32'd8, 32'd303, 8'd0, 16'd1, 32'd800 + i, 1'b1);
    idle();
    fork
      begin
        expect_event(3'd3, 32'd304, 32'd1);
        put_event(3'd3, 32'd304, 32'd1, 200);
      end
      begin
        repeat (20) @(negedge clk);
        check(evt_taken == taken_before, "event not taken while data are queued and the pool is stalled");
        env_ready = 1'b1;
      end
    join
    drain(10);
    compare_log("event behind queued data");
  endtask

  // --------------------------------------------------------------------------
  // Conservation check: per lane, envelopes out plus dropped counts equal entries in
  int lane_in [0:15];
  int lane_out [0:15];
  int lane_dropped [0:15];

  task automatic tally(input string what);
    for (int l = 0; l < 16; l++) begin
      lane_out[l] = 0;
      lane_dropped[l] = 0;
    end
    for (int i = 0; i < out_count; i++)
      if (out_data[i][7:0] == 8'd1) begin
        lane_out[out_lane[i]]++;
        lane_dropped[out_lane[i]] += out_data[i][79:64];
      end
    for (int l = 0; l < 16; l++)
      check(lane_out[l] + lane_dropped[l] == lane_in[l],
            $sformatf("%s: lane %0d in %0d, out %0d, dropped fields add to %0d", what, l, lane_in[l], lane_out[l], lane_dropped[l]));
  endtask

  // Checks that the envelopes out are a subsequence of the expected list
  task automatic check_subsequence(input string what);
    int j;
    int bad;
    logic [511:0] seen;
    j = 0;
    bad = 0;
    for (int i = 0; i < out_count; i++) begin
      seen = out_data[i];
      seen[79:64] = 16'd0;
      while (j < exp_count && exp_data[j] != seen) j++;
      if (j == exp_count) bad++;
      else j++;
    end
    check(bad == 0, $sformatf("%s: %0d envelopes out of order, duplicated or altered", what, bad));
  endtask

  // The whole count rides on the first envelope of the lane presented after the
  // last drop, and every other envelope of the lane carries zero.
  task automatic check_drop_carry(input string what, input [3:0] lane, input int count);
    int carrier;
    carrier = -1;
    for (int i = 0; i < out_count; i++)
      if (out_lane[i] == lane && out_data[i][7:0] == 8'd1 && out_start[i] > drop_last && carrier < 0)
        carrier = i;
    check(carrier >= 0, $sformatf("%s: a lane %0d envelope presented after the drops", what, lane));
    for (int i = 0; i < out_count; i++)
      if (out_lane[i] == lane && out_data[i][7:0] == 8'd1)
        check(out_data[i][79:64] == ((i == carrier) ? count : 0),
              $sformatf("%s: envelope %0d (presented in cycle %0d, drops in cycles %0d to %0d) dropped field %0d, expected %0d",
                        what, i, out_start[i], drop_first, drop_last, out_data[i][79:64], (i == carrier) ? count : 0));
  endtask

  task automatic test_backpressure();
    int accepted;
    logic [31:0] inst;
    test_name = "backpressure";

    // Stalled pool, 20 entries into lane 3
    clear_log();
    drop_first = -1;
    drop_last = -1;
    for (int l = 0; l < 16; l++) lane_in[l] = 0;
    @(negedge clk);
    env_ready = 1'b0;
    for (int i = 0; i < 20; i++)
      put_entry(2'd0, ((i % 16) << 14) | 3, 32'd1, 32'd400, 8'd0, 16'd1, 32'd900 + i, 1'b1);
    idle();
    repeat (10) @(negedge clk);
    check(out_count == 0, "nothing taken while env_ready is low");
    check(env_valid == 1'b1, "env_valid held while the pool is stalled");
    env_ready = 1'b1;
    drain(10);
    accepted = out_count;
    $display("INFO [%s] stalled pool: %0d of 20 entries held, %0d dropped", test_name, accepted, 20 - accepted);
    check(accepted >= 14 && accepted <= 15, $sformatf("%0d of 20 entries held in a stalled queue, document gives 14 places (15 with the output register)", accepted));
    check(stat_count[3] >= 20 - accepted, "drop pulses counted");
    // The next lane 3 envelope carries the drops, lane 4 carries none
    put_entry(2'd0, 32'd4, 32'd1, 32'd401, 8'd0, 16'd1, 32'd930, 1'b0);
    put_entry(2'd0, 32'd19, 32'd1, 32'd401, 8'd0, 16'd1, 32'd931, 1'b0);
    put_entry(2'd0, 32'd35, 32'd1, 32'd401, 8'd0, 16'd1, 32'd932, 1'b0);
    idle();
    drain(10);
    check(out_count == accepted + 3, "entries after the stall all pass");
    check_drop_carry("stalled lane 3", 4'd3, 20 - accepted);
    if (out_count == accepted + 3)
      check(out_data[accepted][79:64] == 16'd0, $sformatf("lane 4 envelope dropped field %0d, expected 0", out_data[accepted][79:64]));
    check(out_data[0] == exp_data[0], $sformatf("first envelope after stall:%s", field_diff(out_data[0], exp_data[0])));

    // Random pool stalls under a stream to random lanes
    clear_log();
    for (int l = 0; l < 16; l++) lane_in[l] = 0;
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          inst = next_random() & 32'h3FFFF;
          lane_in[steer[inst[13:0]]]++;
          if (next_random() % 4 == 0) begin
            idle();
          end
          put_entry(2'(next_random() % 3), inst, i, 32'd500 + i / 40, 8'd0, 16'd1, 32'd1000 + i, 1'b1);
        end
        idle();
      end
      begin
        for (int i = 0; i < 4200; i++) begin
          @(negedge clk);
          env_ready = (next_random() % 8) < 5;
        end
        env_ready = 1'b1;
      end
    join
    // Make every lane carry its outstanding count out
    for (int l = 0; l < 16; l++) begin
      put_entry(2'd0, 32'd3200 + l, 32'd1, 32'd600, 8'd0, 16'd1, 32'd5000 + l, 1'b1);
      lane_in[steer[3200 + l]]++;
      idle();
      repeat (3) @(negedge clk);
    end
    drain(10);
    $display("INFO [%s] random stalls: %0d entries, %0d envelopes out", test_name, exp_count, out_count);
    tally("random stalls");
    check_subsequence("random stalls");
    check(hold_breaks == 0, $sformatf("envelope changed or withdrawn while stalled, %0d times", hold_breaks));
  endtask

  // --------------------------------------------------------------------------
  task automatic test_saturation();
    int base;
    test_name = "dropped_saturation";
    clear_log();
    drop_first = -1;
    drop_last = -1;
    @(negedge clk);
    env_ready = 1'b0;
    for (int i = 0; i < 65600 + 15; i++)
      put_entry(2'd0, 32'd6, i, 32'd700, 8'd0, 16'd1, 32'd7000, 1'b0);
    idle();
    repeat (5) @(negedge clk);
    env_ready = 1'b1;
    drain(10);
    base = out_count;
    put_entry(2'd0, 32'd22, 32'd1, 32'd701, 8'd0, 16'd1, 32'd7001, 1'b0);
    put_entry(2'd0, 32'd38, 32'd1, 32'd701, 8'd0, 16'd1, 32'd7002, 1'b0);
    idle();
    drain(10);
    check(out_count == base + 2, "two envelopes after the saturated stall");
    check(65600 + 15 - base > 65535, "more than 65,535 drops made");
    check_drop_carry("saturated lane 6", 4'd6, 65535);
  endtask

  // --------------------------------------------------------------------------
  task automatic test_retract_full();
    int first_retract;
    logic [15:0] entered;
    logic [15:0] entered1;
    test_name = "retract_full_queue";

    // Both first copies fill a stalled queue and fail
    clear_log();
    put_end(2'd0, 32'd798, 2'd0, 1'b0);
    put_end(2'd1, 32'd799, 2'd0, 1'b0);
    idle();
    drain(10);
    check(out_count == 0, "good ends make no retract");
    @(negedge clk);
    env_ready = 1'b0;
    for (int i = 0; i < 12; i++)
      put_entry(2'd0, i, 32'd2, 32'd800, 8'd0, 16'd1, 32'd8000 + i, 1'b1);
    for (int i = 0; i < 8; i++)
      put_entry(2'd1, 32'd8 + i, 32'd2, 32'd801, 8'h08, 16'd1, 32'd8100 + i, 1'b1);
    put_end(2'd0, 32'd800, 2'd1, 1'b0);
    put_end(2'd1, 32'd801, 2'd2, 1'b0);
    idle();
    repeat (10) @(negedge clk);
    env_ready = 1'b1;
    drain(10);
    entered = 16'd0;
    entered1 = 16'd0;
    first_retract = -1;
    for (int i = 0; i < out_count; i++) begin
      if (out_data[i][7:0] == 8'd1 && out_data[i][63:32] == 32'd800) entered |= 16'd1 << out_lane[i];
      if (out_data[i][7:0] == 8'd1 && out_data[i][63:32] == 32'd801) entered1 |= 16'd1 << out_lane[i];
    end
    check(out_count >= 2 && out_data[out_count - 2][7:0] == 8'd2 && out_data[out_count - 1][7:0] == 8'd2,
          $sformatf("both retracts survive a full queue and come last (%0d envelopes out)", out_count));
    if (out_count >= 2) begin
      check(out_data[out_count - 2][63:32] == 32'd800 && out_class[out_count - 2] == 2'd2,
            "context 0 retract names packet 800");
      check((out_mask[out_count - 2] & entered) == entered,
            $sformatf("context 0 retract mask %04h covers the lanes reached %04h", out_mask[out_count - 2], entered));
      check(out_data[out_count - 1][63:32] == 32'd801,
            "context 1 retract names packet 801");
      check((out_mask[out_count - 1] & entered1) == entered1,
            $sformatf("context 1 retract mask %04h covers the lanes reached %04h", out_mask[out_count - 1], entered1));
      if (out_mask[out_count - 2] != entered || out_mask[out_count - 1] != entered1)
        $display("INFO [%s] retract masks %04h %04h name lanes of dropped entries too (reached %04h %04h)",
                 test_name, out_mask[out_count - 2], out_mask[out_count - 1], entered, entered1);
    end
  endtask

  // --------------------------------------------------------------------------
  task automatic test_stats();
    int data_out;
    int retracts;
    int events;
    test_name = "statistics";
    for (int i = 0; i < 4; i++) stat_count[i] = 0;
    clear_log();
    put_entry(2'd0, 32'd1, 32'd1, 32'd900, 8'd0, 16'd1, 32'd9000, 1'b1);
    put_entry(2'd2, 32'd2, 32'd1, 32'd880, 8'h04, 16'd1, 32'd9001, 1'b1);
    put_end(2'd0, 32'd900, 2'd1, 1'b0);
    expect_retract(32'd900, 16'd1 << steer[1]);
    idle();
    drain(10);
    expect_event(3'd3, 32'd901, 32'd2);
    put_event(3'd3, 32'd901, 32'd2, 20);
    drain(10);
    compare_log("statistics traffic");
    data_out = 0;
    retracts = 0;
    events = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_data[i][7:0] == 8'd1) data_out++;
      if (out_data[i][7:0] == 8'd2) retracts++;
      if (out_data[i][7:0] >= 8'd3) events++;
    end
    check(stat_count[0] == data_out, $sformatf("stat[0] %0d pulses, %0d data envelopes", stat_count[0], data_out));
    check(stat_count[1] == retracts, $sformatf("stat[1] %0d pulses, %0d retracts", stat_count[1], retracts));
    check(stat_count[2] == events, $sformatf("stat[2] %0d pulses, %0d events", stat_count[2], events));
    check(stat_count[3] == 0, $sformatf("stat[3] %0d pulses without a drop", stat_count[3]));
  endtask

  // --------------------------------------------------------------------------
  task automatic test_reset_mid_traffic();
    int taken_before;
    logic [15:0] base;
    test_name = "reset_mid_traffic";
    base = 16'h0600 + 16'h10 * CHANNEL;
    clear_log();
    reset_valid = 0;
    reset_ready = 0;

    // Stalled queue and a first copy in flight
    @(negedge clk);
    env_ready = 1'b0;
    for (int i = 0; i < 10; i++)
      put_entry(2'd0, i, 32'd3, 32'd1000, 8'd0, 16'd1, 32'd10000 + i, 1'b0);
    @(negedge clk);
    chk_valid = 1'b0;
    evt_valid = 1'b1;
    evt_kind  = 3'd3;
    evt_seq   = 32'd999;
    evt_count = 32'd1;
    @(negedge clk);
    env_ready = 1'b1;
    @(posedge clk);
    // Asserted between edges, held for five cycles
    #2 rst = 1'b1;
    repeat (5) @(negedge clk);
    evt_valid = 1'b0;
    check(reset_valid == 0, $sformatf("env_valid high in %0d reset cycles", reset_valid));
    check(reset_ready == 0, $sformatf("evt_ready high in %0d reset cycles", reset_ready));

    // Entry in the first cycle after reset, then a failed end of the lost packet
    clear_log();
    rst = 1'b0;
    chk_valid = 1'b1;
    chk_ctx   = 2'd1;
    chk_kind  = 3'd3;
    chk_flags = 8'd0;
    chk_data  = '0;
    chk_data[383:0]   = entry_words(32'd5, 32'd4, 32'd10100);
    chk_data[399:384] = 16'd1;
    chk_data[431:400] = 32'd1001;
    chk_flags = 8'h08;
    chk_data[432] = 1'b1;
    expect_env(make_env(8'd1, 8'h08, 32'd1001, 16'd0, 16'd1, entry_words(32'd5, 32'd4, 32'd10100)),
               steer[5], 2'd0, 16'd1 << steer[5]);
    put_end(2'd0, 32'd1000, 2'd1, 1'b0);
    idle();
    drain(10);
    compare_log("after reset: nothing stale, first-cycle entry in its written lane, no retract of lost lanes");

    // Index cleared, table kept
    clear_log();
    cfg_write(base + 16'd1, 32'd13);
    steer[0] = 4'd13;
    idle();
    put_entry(2'd1, 32'd0, 32'd1, 32'd1002, 8'h08, 16'd1, 32'd10101, 1'b1);
    put_entry(2'd1, 32'd16389, 32'd1, 32'd1002, 8'h08, 16'd1, 32'd10102, 1'b1);
    put_entry(2'd1, 32'd100, 32'd1, 32'd1002, 8'h08, 16'd1, 32'd10103, 1'b1);
    idle();
    drain(10);
    compare_log("index cleared and table kept by reset");

    // Event in the first cycle after a reset
    do_reset(3);
    clear_log();
    taken_before = evt_taken;
    expect_event(3'd4, 32'd1003, 32'd0);
    evt_valid = 1'b1;
    evt_kind  = 3'd4;
    evt_seq   = 32'd1003;
    evt_count = 32'd0;
    @(negedge clk);
    check(evt_taken == taken_before + 1, "event offered in the first cycle after reset taken in that cycle");
    while (evt_taken == taken_before) @(negedge clk);
    evt_valid = 1'b0;
    drain(10);
    compare_log("event after reset");

    // Configuration write in the first cycle after a reset
    @(negedge clk);
    #2 rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    cfg_valid = 1'b1;
    cfg_addr  = base;
    cfg_data  = 32'd40;
    cfg_write(base + 16'd1, 32'd1);
    steer[40] = 4'd1;
    idle();
    clear_log();
    put_entry(2'd0, 32'd40, 32'd1, 32'd1004, 8'd0, 16'd1, 32'd10104, 1'b1);
    idle();
    drain(10);
    compare_log("register write in the first cycle after reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_packer.vcd");
      $dumpvars(0, tb_packer);
    end
    repeat (3) @(negedge clk);
    test_reset_quiet();
    test_layout();
    test_default_steering();
    test_written_table();
    test_reissue();
    test_retract();
    test_events();
    test_backpressure();
    test_saturation();
    test_retract_full();
    test_stats();
    test_reset_mid_traffic();
    $display("INFO latency packer chk_valid to envelope taken: %0d cycles", latency_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "packer unit test failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL [timeout] simulation ran past 20 ms of simulated time");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "packer unit test timed out");
  end

endmodule
