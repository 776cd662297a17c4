// ============================================================================
// tb_pool.sv  Envelope buffer and ring manager unit testbench
// ============================================================================
`timescale 1ns / 1ps

// Message built only on a miss, because these run on every transfer
`define CHECK_QUIET(cond, msg) begin if (cond) quiet_ok++; else check(1'b0, msg); end

module tb_pool;

  localparam int MAXE  = 65536;
  localparam int LMAX  = 8192;
  localparam int WORDS = 2048;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic decode_clk = 1'b0;
  logic link_clk   = 1'b0;
  logic decode_rst = 1'b1;
  logic link_rst   = 1'b1;

  always #5.333 decode_clk = ~decode_clk;
  initial begin
    #1.1;
    forever #3.333 link_clk = ~link_clk;
  end

  // ==========================================================================
  // Stimulus and interconnect
  // ==========================================================================
  logic         env_valid [0:2];
  wire          env_ready [0:2];
  logic [511:0] env_data  [0:2];
  logic [3:0]   env_lane  [0:2];
  logic [1:0]   env_class [0:2];
  logic [15:0]  env_mask  [0:2];
  logic [2:0]   tok_req  = 3'b000;
  wire  [2:0]   tok_gnt;
  logic [2:0]   tok_free = 3'b000;
  logic         check_rst = 1'b0;

  wire          desc_valid, desc_ready;
  wire  [10:0]  desc_addr;
  wire  [3:0]   desc_lane;
  wire  [1:0]   desc_class;
  wire  [15:0]  desc_mask;
  wire  [1:0]   desc_channel;
  wire          free_valid, free_ready;
  wire  [10:0]  free_addr;
  wire  [7:0]   pool_rd_en;
  wire  [87:0]  pool_rd_addr;
  wire          rd_en = pool_rd_en[0];
  wire  [10:0]  rd_addr = pool_rd_addr[10:0];
  wire  [511:0] rd_data;
  wire          rd_corrected, rd_uncorrectable;
  wire          tok_return;
  wire          link_quiet;

  logic         rdpos_valid = 1'b0;
  logic [3:0]   rdpos_lane  = 4'd0;
  logic [31:0]  rdpos_count = 32'd0;
  wire          frm_valid;
  logic         frm_ready = 1'b0;
  wire  [2:0]   frm_type;
  wire  [3:0]   frm_lane;
  wire  [511:0] frm_payload;
  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_addr  = 16'd0;
  logic [31:0]  cfg_data  = 32'd0;
  wire  [31:0]  status_pool, status_lanes;
  wire  [14:0]  stat;

  initial begin
    for (int p = 0; p < 3; p++) begin
      env_valid[p] = 1'b0;
      env_data[p]  = '0;
      env_lane[p]  = '0;
      env_class[p] = '0;
      env_mask[p]  = '0;
    end
  end

  // As in feed_top, the pool's crossings are reset from both domains, each
  // side through its own synchronizer, and the ring manager reclaims while
  // the link side of the crossings is in reset.
  logic [2:0] pool_decode_chain = 3'b111;
  logic [2:0] pool_link_chain = 3'b111;
  always @(posedge decode_clk or posedge decode_rst or posedge link_rst)
    if (decode_rst || link_rst) pool_decode_chain <= 3'b111;
    else pool_decode_chain <= {pool_decode_chain[1:0], 1'b0};
  always @(posedge link_clk or posedge decode_rst or posedge link_rst)
    if (decode_rst || link_rst) pool_link_chain <= 3'b111;
    else pool_link_chain <= {pool_link_chain[1:0], 1'b0};
  wire pool_decode_rst = pool_decode_chain[2];
  wire pool_link_rst = pool_link_chain[2];

  envelope_buffer u_buf (
    .decode_clk(decode_clk), .decode_rst(pool_decode_rst),
    .env0_valid(env_valid[0]), .env0_ready(env_ready[0]), .env0_data(env_data[0]),
    .env0_lane(env_lane[0]), .env0_class(env_class[0]), .env0_mask(env_mask[0]),
    .env1_valid(env_valid[1]), .env1_ready(env_ready[1]), .env1_data(env_data[1]),
    .env1_lane(env_lane[1]), .env1_class(env_class[1]), .env1_mask(env_mask[1]),
    .env2_valid(env_valid[2]), .env2_ready(env_ready[2]), .env2_data(env_data[2]),
    .env2_lane(env_lane[2]), .env2_class(env_class[2]), .env2_mask(env_mask[2]),
    .tok_req(tok_req), .tok_gnt(tok_gnt), .tok_free(tok_free), .check_rst(check_rst),
    .link_clk(link_clk), .link_rst(pool_link_rst),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_addr(desc_addr),
    .desc_lane(desc_lane), .desc_class(desc_class), .desc_mask(desc_mask),
    .desc_channel(desc_channel),
    .free_valid(free_valid), .free_ready(free_ready), .free_addr(free_addr),
    .rd_en(pool_rd_en), .rd_addr(pool_rd_addr), .rd_data(rd_data),
    .rd_corrected(rd_corrected), .rd_uncorrectable(rd_uncorrectable),
    .tok_return(tok_return), .link_quiet(link_quiet)
  );

  ring_manager u_ring (
    .link_clk(link_clk), .link_rst(link_rst), .reclaim(pool_link_rst),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_addr(desc_addr),
    .desc_lane(desc_lane), .desc_class(desc_class), .desc_mask(desc_mask),
    .desc_channel(desc_channel),
    .free_valid(free_valid), .free_ready(free_ready), .free_addr(free_addr),
    .rd_en(pool_rd_en), .rd_addr(pool_rd_addr), .rd_data(rd_data),
    .rd_corrected(rd_corrected), .rd_uncorrectable(rd_uncorrectable),
    .rdpos_valid(rdpos_valid), .rdpos_lane(rdpos_lane), .rdpos_count(rdpos_count),
    .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_type(frm_type),
    .frm_lane(frm_lane), .frm_payload(frm_payload),
    .tok_return(tok_return), .link_quiet(link_quiet),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .status_pool(status_pool), .status_lanes(status_lanes), .stat(stat)
  );

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  int    passed = 0;
  int    failed = 0;
  string test_name = "init";
  int    fail_prints = 0;

  // Bit count of a vector, used instead of $countones
  function automatic int ones(input logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += value[i];
    return count;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      fail_prints++;
      if (fail_prints <= 400) $display("FAIL [%s] %s", test_name, what);
    end
  endfunction

  // Checks that run on every transfer count once per test, to keep the
  // totals readable; any miss is counted every time
  int quiet_ok = 0;
  function automatic void check_quiet(input bit ok, input string what);
    if (ok) quiet_ok++;
    else check(1'b0, what);
  endfunction

  // ==========================================================================
  // Envelope contents
  // ==========================================================================
  function automatic [31:0] mix(input int id, input int k);
    logic [31:0] value;
    value = id * 32'h9E3779B1;
    value = value ^ (k * 32'h85EBCA77) ^ (value >> 13);
    return value + k;
  endfunction

  function automatic [511:0] make_data(input int id, input int channel, input bit reissue);
    logic [511:0] d;
    d = '0;
    d[7:0]    = 8'd1;
    d[15:8]   = {4'd0, id[0], reissue, 1'b0, id[1]};
    d[23:16]  = channel[7:0];
    d[63:32]  = mix(id, 99);
    d[95:80]  = 16'd1;
    d[127:96] = id;
    for (int k = 1; k < 12; k++) d[96 + 32*k +: 32] = mix(id, k);
    return d;
  endfunction

  function automatic [511:0] make_event(input int id, input int channel, input int kind,
                                        input int word0);
    logic [511:0] d;
    d = '0;
    d[7:0]    = kind[7:0];
    d[23:16]  = channel[7:0];
    d[63:32]  = id;
    d[127:96] = word0;
    return d;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  // Accepted envelopes, in write-side order
  logic [511:0] acc_data    [0:MAXE-1];
  logic [511:0] acc_flip    [0:MAXE-1];
  bit           acc_uncorr  [0:MAXE-1];
  bit           acc_corr    [0:MAXE-1];
  logic [3:0]   acc_lane    [0:MAXE-1];
  logic [1:0]   acc_class   [0:MAXE-1];
  logic [15:0]  acc_mask    [0:MAXE-1];
  logic [1:0]   acc_channel [0:MAXE-1];
  int           acc_addr    [0:MAXE-1];
  bit           acc_vanish  [0:MAXE-1];
  bit           acc_sent    [0:MAXE-1];
  bit           acc_freed   [0:MAXE-1];
  int           acc_lanes_left [0:MAXE-1];
  int           acc_frame   [0:MAXE-1];
  int           acc_desc_frames [0:MAXE-1];
  int           acc_desc_cycle [0:MAXE-1];
  logic         acc_desc_quiet [0:MAXE-1];
  logic [15:0]  acc_event_lanes [0:MAXE-1];
  logic [15:0]  acc_event_reset [0:MAXE-1];
  int           acc_event_frames [0:MAXE-1];
  int           acc_read_cycle [0:MAXE-1];
  int           id_to_acc   [0:MAXE-1];
  int           acc_count = 0;
  int           desc_count = 0;
  int           next_id = 1;

  // Lane lists of accepted data and events
  int lane_list [0:15][0:LMAX-1];
  int lane_head [0:15];
  int lane_tail [0:15];
  int cum_skipped  [0:15];
  int cum_reported [0:15];
  int last_dropped [0:15];

  // Host side of each lane
  int  tb_sent   [0:15];
  int  tb_reader [0:15];
  int  tb_size   [0:15];
  bit  tb_auto   [0:15];

  // Address tracking: 0 idle, 1 handed to the write side, 2 holds a word
  int  addr_state [0:WORDS-1];
  bit  addr_strict = 1'b1;
  int  addr_owner [0:WORDS-1];

  // Frame log
  int  frame_count = 0;
  int  frame_acc   [0:MAXE-1];
  int  frame_lane  [0:MAXE-1];
  int  frame_kind  [0:MAXE-1];
  int  frame_mask  [0:MAXE-1];
  int  frame_drop  [0:MAXE-1];

  int  stat_count [0:14];
  localparam int CREDITS = 3;
  localparam int GRANT_SPACING = 12;
  int  tok_returns = 0;
  int  tok_grants = 0;
  int  credits_out = 0;
  int  tok_last = 2;
  int  checker_held [0:2];
  int  grant_cycle = -1000;
  int  grant_channels [$];
  int  grant_gaps [$];
  int  return_cycles [$];
  int  rd_corr_count = 0;
  int  rd_unc_count = 0;
  int  rd_seen = 0;
  bit  spec_latency_checked = 1'b0;
  int  accept_last = 2;
  int  reissue_descs = 0;
  int  starve_scan = 0;

  task automatic clear_model();
    acc_count = 0;
    desc_count = 0;
    frame_count = 0;
    for (int l = 0; l < 16; l++) begin
      lane_head[l] = 0;
      lane_tail[l] = 0;
      cum_skipped[l] = 0;
      cum_reported[l] = 0;
      last_dropped[l] = 0;
      tb_sent[l] = 0;
      tb_reader[l] = 0;
      tb_size[l] = 2;
      tb_auto[l] = 1'b0;
      auto_last[l] = 0;
    end
    for (int a = 0; a < WORDS; a++) begin
      addr_state[a] = 0;
      addr_owner[a] = -1;
    end
    for (int i = 0; i < 15; i++) stat_count[i] = 0;
    tok_returns = 0;
    tok_grants = 0;
    credits_out = 0;
    tok_last = 2;
    for (int c = 0; c < 3; c++) checker_held[c] = 0;
    grant_channels.delete();
    grant_gaps.delete();
    return_cycles.delete();
    rd_corr_count = 0;
    rd_unc_count = 0;
    accept_last = 2;
    reissue_descs = 0;
    addr_strict = 1'b1;
    starve_scan = 0;
  endtask

  // ==========================================================================
  // Write side: feeders and acceptance monitor
  // ==========================================================================
  logic [533:0] feed0[$];
  logic [533:0] feed1[$];
  logic [533:0] feed2[$];
  bit           hold [0:2];
  int           accept_cycle [0:2];
  int           decode_cycle = 0;
  int           ready_in_reset = 0;
  int           valid_ready_multi = 0;

  // Decode clocks from one accepted envelope of a port to its next, 0 or 1
  // for back to back
  int           feed_pace = 0;
  int           pace_left [0:2];

  initial for (int p = 0; p < 3; p++) begin
    hold[p] = 1'b0;
    pace_left[p] = 0;
  end

  function automatic int feed_size(input int p);
    case (p)
      0: return feed0.size();
      1: return feed1.size();
      default: return feed2.size();
    endcase
  endfunction

  function automatic [533:0] feed_front(input int p);
    case (p)
      0: return feed0[0];
      1: return feed1[0];
      default: return feed2[0];
    endcase
  endfunction

  function automatic void feed_pop(input int p);
    logic [533:0] unused;
    case (p)
      0: unused = feed0.pop_front();
      1: unused = feed1.pop_front();
      default: unused = feed2.pop_front();
    endcase
  endfunction

  function automatic bit desc_fields_match(input int n);
    return desc_lane == acc_lane[n] && desc_class == acc_class[n] &&
           desc_mask == acc_mask[n] && desc_channel == acc_channel[n];
  endfunction

  function automatic void record_accept(input int p, input [533:0] item);
    int n;
    logic [511:0] d;
    logic [15:0] mask;
    n = acc_count;
    d = item[511:0];
    acc_data[n]    = d;
    acc_flip[n]    = '0;
    acc_uncorr[n]  = 1'b0;
    acc_corr[n]    = 1'b0;
    acc_lane[n]    = item[515:512];
    acc_class[n]   = item[517:516];
    acc_mask[n]    = item[533:518];
    acc_channel[n] = p[1:0];
    if (item[517:516] == 2'd1 && checker_held[p] > 0) checker_held[p]--;
    acc_addr[n]    = -1;
    acc_vanish[n]  = 1'b0;
    acc_sent[n]    = 1'b0;
    acc_freed[n]   = 1'b0;
    acc_frame[n]   = -1;
    acc_desc_cycle[n] = -1;
    acc_event_lanes[n] = '0;
    acc_event_frames[n] = 0;
    acc_event_reset[n] = '0;
    acc_read_cycle[n] = -1;
    if (item[517]) begin
      id_to_acc[d[63:32] & (MAXE - 1)] = n;
      mask = item[533:518];
      acc_lanes_left[n] = ones(mask);
      for (int l = 0; l < 16; l++)
        if (mask[l]) begin
          lane_list[l][lane_tail[l]] = n;
          lane_tail[l]++;
        end
    end else begin
      id_to_acc[d[127:96] & (MAXE - 1)] = n;
      acc_lanes_left[n] = 1;
      lane_list[item[515:512]][lane_tail[item[515:512]]] = n;
      lane_tail[item[515:512]]++;
    end
    acc_count++;
  endfunction

  always @(posedge decode_clk) begin
    int accepted;
    logic [2:0] valid_vector;
    int expected_port;
    decode_cycle++;
    accepted = 0;
    valid_vector = {env_valid[2], env_valid[1], env_valid[0]};
    if (pool_decode_rst && (env_ready[0] || env_ready[1] || env_ready[2])) ready_in_reset++;
    if (pool_decode_rst && tok_gnt != 0) ready_in_reset++;
    if (pool_decode_rst) accept_last = 2;

    expected_port = -1;
    for (int k = 1; k <= 3; k++) begin
      int p;
      p = (accept_last + k) % 3;
      if (expected_port < 0 && valid_vector[p]) expected_port = p;
    end

    for (int p = 0; p < 3; p++) begin
      if (env_valid[p] && env_ready[p] && !pool_decode_rst) begin
        accepted++;
        `CHECK_QUIET(p == expected_port,
                    $sformatf("port %0d accepted, round robin expected port %0d", p, expected_port));
        accept_last = p;
        accept_cycle[p] = decode_cycle;
        pace_left[p] = feed_pace;
        record_accept(p, feed_front(p));
        feed_pop(p);
      end
    end
    if (accepted > 1) valid_ready_multi++;

    for (int p = 0; p < 3; p++) begin
      if (pace_left[p] > 1) begin
        pace_left[p]--;
        env_valid[p] <= 1'b0;
      end else if (feed_size(p) != 0 && !hold[p]) begin
        logic [533:0] item;
        pace_left[p] = 0;
        item = feed_front(p);
        env_valid[p] <= 1'b1;
        env_data[p]  <= item[511:0];
        env_lane[p]  <= item[515:512];
        env_class[p] <= item[517:516];
        env_mask[p]  <= item[533:518];
      end else begin
        env_valid[p] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Reissue credit monitor
  // ==========================================================================
  logic [2:0] tok_req_seen = 3'b000;
  logic [2:0] tok_gnt_seen = 3'b000;
  bit         check_rst_seen = 1'b0;
  int         credit_cycle = 0;
  bit tok_trace = 1'b0;
  always @(posedge decode_clk)
    if (tok_trace && (tok_gnt != 0 || tok_free != 0))
      $display("TRACE %0t gnt %b free %b req %b", $time, tok_gnt, tok_free, tok_req);
  always @(posedge link_clk)
    if (tok_trace && tok_return) $display("TRACE %0t tok_return", $time);

  function automatic void credit_home();
    if (credits_out > 0) credits_out--;
  endfunction

  // Live load model
  // Every live descriptor (class 0) adds LOAD_STEP, the level drains by one
  // a clock and saturates at 255, and link_quiet follows the level a clock
  // later (ring manager datasheet 6.4).
  localparam int LOAD_STEP  = 32;
  localparam int LOAD_QUIET = 160;
  int      load_model = 0;
  int      load_peak = 0;
  bit      quiet_model = 1'b1;
  bit      load_watch = 1'b0;
  int      busy_clocks = 0;
  realtime quiet_seen_time = 0;

  // Clocks until the modelled level has drained to zero
  task automatic wait_load_drained(input int limit);
    int t;
    t = 0;
    while (load_model != 0 && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("live load still %0d after %0d clocks", load_model, limit));
  endtask

  // The model takes a tok_return home in its link clock, three to four
  // decode clocks before the pool does, so a grant can only be later than
  // the model allows, never earlier.
  always @(posedge decode_clk) begin
    logic [2:0] req, gnt_before;
    credit_cycle++;
    req = tok_req_seen;
    gnt_before = tok_gnt_seen;
    tok_req_seen = tok_req;
    tok_gnt_seen = tok_gnt;
    if (tok_gnt != 0 && !pool_decode_rst) begin
      int expected;
      expected = -1;
      for (int k = 1; k <= 3; k++) begin
        int c;
        c = (tok_last + k) % 3;
        if (expected < 0 && req[c] && !gnt_before[c]) expected = c;
      end
      check(ones(tok_gnt) == 1, $sformatf("tok_gnt %b not one-hot", tok_gnt));
      check(credits_out < CREDITS, $sformatf("tok_gnt %b with all %0d credits out", tok_gnt, CREDITS));
      check(credit_cycle - grant_cycle >= GRANT_SPACING,
            $sformatf("tok_gnt %b %0d clocks after the previous grant", tok_gnt, credit_cycle - grant_cycle));
      check(expected >= 0 && tok_gnt[expected],
            $sformatf("tok_gnt %b, round robin expected channel %0d (req %b)", tok_gnt, expected, req));

      // A credit beyond the first needs link_quiet, which passes two
      // synchronizer flops, so it may be up to five decode clocks old
      if (credits_out > 0)
        `CHECK_QUIET($realtime - quiet_seen_time <= 5 * 10.667,
                     $sformatf("tok_gnt %b with %0d credits out, link_quiet last high %0.1f ns before",
                               tok_gnt, credits_out, $realtime - quiet_seen_time));
      for (int c = 0; c < 3; c++)
        if (tok_gnt[c]) begin
          tok_last = c;
          grant_channels.push_back(c);
          if (checker_held[c] < 3) checker_held[c]++;
        end
      grant_gaps.push_back(credit_cycle - grant_cycle);
      grant_cycle = credit_cycle;
      credits_out++;
      tok_grants++;
    end
    for (int c = 0; c < 3; c++)
      if (tok_free[c] && !pool_decode_rst) begin
        credit_home();
        if (checker_held[c] > 0) checker_held[c]--;
      end

    // Credits held at the checkers come home as check_rst falls
    if (check_rst_seen && !check_rst && !pool_decode_rst)
      for (int c = 0; c < 3; c++) begin
        repeat (checker_held[c]) credit_home();
        checker_held[c] = 0;
      end
    check_rst_seen = check_rst;

    if (pool_decode_rst) begin
      credits_out = 0;
      tok_last = 2;
      for (int c = 0; c < 3; c++) checker_held[c] = 0;
    end
  end

  // ==========================================================================
  // Link side monitors
  // ==========================================================================
  int link_cycle = 0;
  int link_reset_leaks = 0;
  int rd_pipe_addr  [0:7];
  bit rd_pipe_en    [0:7];
  int rd_pipe_owner [0:7];
  int ready_mode = 1;
  int pace_count = 0;

  // An allocation and a release in one clock cancel in the events held
  // count, so a release can go unseen but is never invented.
  int events_held_last = 0;
  int events_released = 0;
  int events_done = 0;
  bit event_watch = 1'b0;
  bit strict_lanes = 1'b0;

  // Frame log by clock: offer and take of every frame
  int  frame_offer_cycle [0:MAXE-1];
  int  frame_take_cycle  [0:MAXE-1];
  int  offer_cycle = -1;
  bit  offer_held = 1'b0;
  logic [511:0] offer_payload;
  logic [2:0]   offer_type;
  logic [3:0]   offer_lane;

  // link_tx-like consumer: intake as in the link datasheet 4.1, and one
  // frame sent at phase 0 of every nine-clock link frame once its header
  // has been the queue head for a clock
  int  room_watch = -1;
  int  room_lost_at = -1;
  int  ready_pulses = 0;
  int  consumer_phase = 0;
  int  consumer_waiting [$];
  int  consumer_last_take = -100;
  int  link_slots = 0;
  int  idle_slots = 0;
  int  starved_slots = 0;

  // One watched lane: envelopes held (offered to the write side and not
  // yet taken as frames), their peak, and the clocks in which its reader
  // positions came
  int  rate_lane = -1;
  int  rate_held = 0;
  int  rate_held_peak = 0;
  int  rate_positions [$];

  // Live load level against link_quiet
  always @(posedge link_clk) begin
    if (link_rst) begin
      load_model = 0;
      quiet_model = 1'b1;
    end else begin
      if (load_watch)
        `CHECK_QUIET(link_quiet === quiet_model,
                     $sformatf("clock %0d: link_quiet %b, %b expected from a live load of %0d",
                               link_cycle, link_quiet, quiet_model, load_model));
      if (link_quiet === 1'b1) quiet_seen_time = $realtime;
      else busy_clocks++;
      quiet_model = load_model < LOAD_QUIET;
      load_model = load_model - (load_model != 0) +
                   ((desc_valid && desc_ready && desc_class == 2'd0) ? LOAD_STEP : 0);
      if (load_model > 255) load_model = 255;
      if (load_model > load_peak) load_peak = load_model;
    end
  end

  // Data envelope whose descriptor was taken by the given clock and whose
  // frame has not been taken
  function automatic bit data_waiting_since(input int limit);
    while (starve_scan < acc_count && (acc_sent[starve_scan] || acc_vanish[starve_scan] ||
                                       acc_class[starve_scan][1]))
      starve_scan++;
    for (int n = starve_scan; n < acc_count; n++)
      if (!acc_sent[n] && !acc_vanish[n] && !acc_class[n][1] && acc_desc_cycle[n] >= 0 &&
          acc_desc_cycle[n] <= limit)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge link_clk) begin
    bit taken;
    link_cycle++;
    taken = frm_valid && frm_ready && !link_rst;
    probe_commits();

    // frm_ready: 0 stalled, 1 always, 2 one clock in nine, 3 single takes
    // on request, 4 link_tx-like consumer
    pace_count = (pace_count + 1) % 9;
    consumer_phase = (consumer_phase + 1) % 9;
    if (ready_mode == 4 && consumer_phase == 0) begin
      link_slots++;
      if (consumer_waiting.size() != 0 && consumer_waiting[0] <= link_cycle - 1) begin
        void'(consumer_waiting.pop_front());
      end else begin
        idle_slots++;
        if (data_waiting_since(link_cycle - 21)) starved_slots++;
      end
    end
    if (ready_mode != 4) consumer_waiting.delete();
    if (taken && ready_mode == 4) begin
      consumer_waiting.push_back(link_cycle + 6);
      consumer_last_take = link_cycle;
    end
    case (ready_mode)
      0: frm_ready <= 1'b0;
      1: frm_ready <= 1'b1;
      2: frm_ready <= (pace_count == 0);
      3: begin
        frm_ready <= ready_pulses > 0 && frm_valid && !taken;
        if (ready_pulses > 0 && frm_valid && !taken) ready_pulses--;
      end
      default: frm_ready <= (consumer_waiting.size() <= 2) && !taken &&
                            (link_cycle - consumer_last_take >= 3);
    endcase

    // First clock in which the watched lane shows no host room
    if (room_watch >= 0 && room_lost_at < 0 && !link_rst && status_lanes[room_watch]) room_lost_at = link_cycle;

    // An offered frame holds its kind, lane and payload until it is taken,
    // except for the dropped counts of an event frame (bytes 20 to 51)
    if (frm_valid && !link_rst && !offer_held) offer_cycle = link_cycle;
    if (frm_valid && !link_rst && offer_held)
      `CHECK_QUIET(frm_type == offer_type && frm_lane == offer_lane &&
                   (frm_type == 3'd2 ? ({frm_payload[511:416], frm_payload[159:0]} ==
                                        {offer_payload[511:416], offer_payload[159:0]})
                                     : frm_payload == offer_payload),
                   $sformatf("offered frame changed before its take (type %0d lane %0d, sequence %0d to %0d)",
                             frm_type, frm_lane, offer_payload[511:480], frm_payload[511:480]));
    offer_held = frm_valid && !taken && !link_rst;
    offer_payload = frm_payload;
    offer_type = frm_type;
    offer_lane = frm_lane;
    if (link_rst && (desc_ready || free_valid || frm_valid || pool_rd_en != 0 || tok_return || free_ready)) begin
      if (link_reset_leaks < 4)
        $display("INFO [%s] in link reset: desc_ready %b free_valid %b frm_valid %b rd_en %b tok_return %b free_ready %b",
                 test_name, desc_ready, free_valid, frm_valid, rd_en, tok_return, free_ready);
      link_reset_leaks++;
    end

    for (int i = 0; i < 15; i++) if (stat[i] && !link_rst) stat_count[i]++;

    // Event words released no sooner than their last lanes
    if (!link_rst && status_pool[29:24] < events_held_last)
      events_released += events_held_last - status_pool[29:24];
    events_held_last = status_pool[29:24];
    if (event_watch && !link_rst)
      `CHECK_QUIET(events_released <= events_done,
                   $sformatf("%0d event words released, only %0d events sent to all their lanes",
                             events_released, events_done));

    // Descriptor: matched with the accepted envelopes in order. After a
    // reset, envelopes that may have been lost are passed over; an envelope
    // passed over otherwise never got its descriptor. Its word is checked
    // when the ring manager reads it.
    if (desc_valid && desc_ready && !link_rst && addr_strict && addr_state[desc_addr] == 2) begin
      check(1'b0, $sformatf("descriptor for address %0d (lane %0d) whose word is already queued",
                            desc_addr, desc_lane));
    end else if (desc_valid && desc_ready && !link_rst) begin
      int n, k;
      n = desc_count;
      while (n < acc_count && acc_vanish[n] && !desc_fields_match(n)) n++;
      if (n < acc_count && !desc_fields_match(n)) begin
        k = n + 1;
        while (k < acc_count && k < n + 64 && !desc_fields_match(k)) k++;
        if (k < acc_count && k < n + 64) begin
          for (int j = n; j < k; j++)
            if (!acc_vanish[j]) begin
              check(1'b0, $sformatf("accepted envelope id %0d (lane %0d) never got a descriptor",
                                    acc_data[j][127:96], acc_lane[j]));
              acc_vanish[j] = 1'b1;
            end
          n = k;
        end
      end
      if (n >= acc_count) begin
        check(1'b0, $sformatf("descriptor (address %0d lane %0d class %0d) with no accepted envelope",
                              desc_addr, desc_lane, desc_class));
      end else begin
        `CHECK_QUIET(desc_fields_match(n),
                     $sformatf("descriptor %0d fields lane %0d class %0d mask %h channel %0d",
                               n, desc_lane, desc_class, desc_mask, desc_channel));
        `CHECK_QUIET(!addr_strict || addr_state[desc_addr] == 1 || addr_state[desc_addr] == 3,
                     $sformatf("descriptor %0d uses address %0d not handed out by the free list (state %0d)",
                               n, desc_addr, addr_state[desc_addr]));
        acc_addr[n] = desc_addr;
        acc_vanish[n] = 1'b0;
        acc_desc_frames[n] = frame_count;
        acc_desc_cycle[n] = link_cycle;
        acc_desc_quiet[n] = link_quiet;
        addr_state[desc_addr] = 2;
        addr_owner[desc_addr] = n;
        if (acc_class[n] == 2'd1) reissue_descs++;
        desc_count = n + 1;
      end
    end

    // Free address handed to the write side
    if (free_valid && free_ready && !link_rst) begin
      `CHECK_QUIET(!addr_strict || addr_state[free_addr] != 1,
                  $sformatf("address %0d handed out twice without use", free_addr));
      if (addr_state[free_addr] == 2 && addr_owner[free_addr] >= 0) begin
        acc_freed[addr_owner[free_addr]] = 1'b1;
        if (acc_frame[addr_owner[free_addr]] < 0 && acc_lanes_left[addr_owner[free_addr]] > 0 &&
            !acc_vanish[addr_owner[free_addr]] && acc_class[addr_owner[free_addr]][1])
          check(1'b0, $sformatf("event word %0d freed before it was sent", free_addr));
      end
      addr_state[free_addr] = 1;
      addr_owner[free_addr] = -1;
    end

    // Reads: the word of a descriptor holds its envelope when it is read,
    // the corrected word follows rd_en by five clocks and the error flags by
    // six (envelope_buffer.rst).
    for (int i = 7; i > 0; i--) begin
      rd_pipe_en[i] = rd_pipe_en[i-1];
      rd_pipe_addr[i] = rd_pipe_addr[i-1];
      rd_pipe_owner[i] = rd_pipe_owner[i-1];
    end
    rd_pipe_en[0] = rd_en && !link_rst;
    rd_pipe_addr[0] = rd_addr;
    rd_pipe_owner[0] = (rd_en && addr_state[rd_addr] == 2) ? addr_owner[rd_addr] : -1;
    if (rd_pipe_en[0] && rd_pipe_owner[0] >= 0 && acc_read_cycle[rd_pipe_owner[0]] < 0)
      acc_read_cycle[rd_pipe_owner[0]] = link_cycle;
    if (rd_pipe_en[5] && rd_pipe_owner[5] >= 0 && addr_strict) begin
      int n;
      n = rd_pipe_owner[5];
      `CHECK_QUIET(rd_data == (acc_data[n] ^ acc_flip[n]),
                   $sformatf("read of address %0d five clocks after rd_en: not the envelope of its descriptor (id %0d)",
                             rd_pipe_addr[5], acc_data[n][127:96]));
      spec_latency_checked = 1'b1;
    end
    if (rd_pipe_en[6]) begin
      rd_seen++;
      if (rd_corrected) rd_corr_count++;
      if (rd_uncorrectable) rd_unc_count++;
      if (rd_pipe_owner[6] >= 0 && addr_strict) begin
        int n;
        n = rd_pipe_owner[6];
        `CHECK_QUIET(rd_corrected == acc_corr[n] && rd_uncorrectable == acc_uncorr[n],
                     $sformatf("read of address %0d: flags %b%b six clocks after rd_en", rd_pipe_addr[6],
                               rd_corrected, rd_uncorrectable));
      end
    end
    if (rd_en && !link_rst && addr_strict)
      `CHECK_QUIET(addr_state[rd_addr] == 2,
                   $sformatf("read of address %0d that holds no queued word", rd_addr));

    if (tok_return && !link_rst) begin
      tok_returns++;
      return_cycles.push_back(link_cycle);
      credit_home();
    end

    if (rate_lane >= 0 && !link_rst) begin
      if (taken && frm_type == 3'd1 && frm_lane == rate_lane) rate_held--;
      if (rate_held > rate_held_peak) rate_held_peak = rate_held;
      if (rdpos_valid && rdpos_lane == rate_lane) rate_positions.push_back(link_cycle);
    end

    if (taken) begin
      frame_offer_cycle[frame_count] = offer_cycle;
      frame_take_cycle[frame_count] = link_cycle;
      take_frame();
    end
  end

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  // Walks the lane list to the item and returns the drops passed over,
  // or -1 when the item is not ahead in the lane
  function automatic int lane_advance(input int l, input int n);
    int pos, skipped;
    skipped = 0;
    pos = lane_head[l];
    while (pos < lane_tail[l] && lane_list[l][pos] != n) pos++;
    if (pos >= lane_tail[l]) return -1;
    for (int k = lane_head[l]; k < pos; k++)
      if (!acc_vanish[lane_list[l][k]]) skipped++;
    lane_head[l] = pos + 1;
    return skipped;
  endfunction

  function automatic void take_frame();
    int f;
    f = frame_count;
    frame_count++;
    if (frm_type == 3'd1) begin
      int l, id, n, skipped;
      logic [511:0] expected;
      l  = frm_lane;
      id = frm_payload[127:96];
      n  = (id > 0 && id < MAXE) ? id_to_acc[id] : -1;
      frame_lane[f] = l;
      frame_kind[f] = 1;
      frame_acc[f]  = n;
      frame_drop[f] = frm_payload[79:64];
      if (n < 0 || n >= acc_count || acc_class[n][1]) begin
        check(1'b0, $sformatf("envelope frame on lane %0d with unknown id %0d", l, id));
        return;
      end
      `CHECK_QUIET(acc_lane[n] == l, $sformatf("envelope id %0d sent on lane %0d, queued for lane %0d",
                                              id, l, acc_lane[n]));
      check(!addr_strict || !acc_freed[n] || acc_addr[n] < 0,
            $sformatf("envelope id %0d sent after its word was freed", id));
      skipped = lane_advance(l, n);
      if (skipped < 0) begin
        check(1'b0, $sformatf("envelope id %0d on lane %0d out of lane order or sent twice", id, l));
        return;
      end
      if (strict_lanes)
        check_quiet(skipped == 0, $sformatf("envelope id %0d on lane %0d passed over %0d queued ahead of it",
                                            id, l, skipped));
      cum_skipped[l] += skipped;
      cum_reported[l] += frm_payload[79:64];
      last_dropped[l] = frm_payload[79:64];
      `CHECK_QUIET(cum_reported[l] >= cum_skipped[l],
                  $sformatf("lane %0d: %0d envelopes dropped or lost before id %0d, %0d reported",
                            l, cum_skipped[l], id, cum_reported[l]));
      if (cum_reported[l] < cum_skipped[l]) cum_reported[l] = cum_skipped[l];
      tb_sent[l]++;
      `CHECK_QUIET(tb_sent[l] - tb_reader[l] <= tb_size[l],
                  $sformatf("lane %0d overwrote an unread slot: sent %0d reader %0d size %0d",
                            l, tb_sent[l], tb_reader[l], tb_size[l]));
      expected = acc_data[n] ^ acc_flip[n];
      expected[31:24] = l[7:0];
      expected[79:64] = frm_payload[79:64];
      expected[511:480] = tb_sent[l];
      if (acc_uncorr[n]) expected[15] = 1'b1;
      `CHECK_QUIET(frm_payload == expected,
                  $sformatf("envelope id %0d lane %0d payload (sequence %0d, expected %0d, byte 3 %0d, flags %h)",
                            id, l, frm_payload[511:480], tb_sent[l], frm_payload[31:24], frm_payload[15:8]));
      acc_sent[n] = 1'b1;
      acc_frame[n] = f;
    end else if (frm_type == 3'd2) begin
      int id, n;
      logic [15:0] mask;
      logic [511:0] expected;
      id = frm_payload[63:32];
      n  = (id > 0 && id < MAXE) ? id_to_acc[id] : -1;
      mask = frm_payload[143:128];
      frame_lane[f] = -1;
      frame_kind[f] = 2;
      frame_acc[f]  = n;
      frame_mask[f] = mask;
      `CHECK_QUIET(frm_lane == 0, $sformatf("event frame with frm_lane %0d", frm_lane));
      if (n < 0 || n >= acc_count || !acc_class[n][1]) begin
        check(1'b0, $sformatf("event frame with unknown id %0d", id));
        return;
      end
      `CHECK_QUIET(mask != 0 && (mask & ~acc_mask[n]) == 0,
                  $sformatf("event id %0d frame mask %h outside its lanes %h", id, mask, acc_mask[n]));
      expected = acc_data[n];
      expected[31:24] = 8'hFF;
      expected[79:64] = frm_payload[79:64];
      expected[143:128] = mask;
      for (int l = 0; l < 16; l++) begin
        if (mask[l]) begin
          int skipped;
          skipped = lane_advance(l, n);
          if (skipped < 0) begin
            check(1'b0, $sformatf("event id %0d on lane %0d out of lane order or sent twice", id, l));
          end else begin
            if (strict_lanes)
              check_quiet(skipped == 0, $sformatf("event id %0d on lane %0d passed over %0d queued ahead of it",
                                                  id, l, skipped));
            cum_skipped[l] += skipped;
            cum_reported[l] += frm_payload[160 + 16*l +: 16];
            last_dropped[l] = frm_payload[160 + 16*l +: 16];
            `CHECK_QUIET(cum_reported[l] >= cum_skipped[l],
                        $sformatf("lane %0d: %0d dropped before event id %0d, %0d reported",
                                  l, cum_skipped[l], id, cum_reported[l]));
          end
          tb_sent[l]++;
          `CHECK_QUIET(tb_sent[l] - tb_reader[l] <= tb_size[l],
                      $sformatf("event id %0d overwrote an unread slot of lane %0d", id, l));
          expected[160 + 16*l +: 16] = frm_payload[160 + 16*l +: 16];
          acc_lanes_left[n]--;
        end
      end
      expected[511:480] = 32'd0;
      `CHECK_QUIET((acc_event_lanes[n] & mask) == 0,
                   $sformatf("event id %0d sent again to lanes %h", id, acc_event_lanes[n] & mask));
      acc_event_lanes[n] |= mask;
      acc_event_frames[n]++;
      if (acc_lanes_left[n] == 0) events_done++;
      `CHECK_QUIET(frm_payload == expected,
                  $sformatf("event id %0d frame payload (byte 3 %h, sequence %h)", id,
                            frm_payload[31:24], frm_payload[511:480]));
      if (acc_lanes_left[n] == 0) acc_sent[n] = 1'b1;
      acc_frame[n] = f;
    end else begin
      check(1'b0, $sformatf("frame of type %0d", frm_type));
    end
  endfunction

  // ==========================================================================
  // Host reader positions
  // ==========================================================================
  int rdpos_req_lane[$];
  int rdpos_req_count[$];
  int rdpos_gap = 0;
  int auto_next = 0;

  // Clocks between two automatic positions of one lane, 0 for as often as
  // the port allows
  int auto_spacing = 0;
  int auto_last [0:15];

  always @(posedge link_clk) begin
    rdpos_valid <= 1'b0;
    if (rdpos_gap > 0) rdpos_gap--;
    else if (!link_rst) begin
      if (rdpos_req_lane.size() != 0) begin
        int l;
        l = rdpos_req_lane.pop_front();
        rdpos_valid <= 1'b1;
        rdpos_lane  <= l[3:0];
        rdpos_count <= rdpos_req_count.pop_front();
        rdpos_gap = 7;
      end else begin
        for (int k = 0; k < 16; k++) begin
          int l;
          l = (auto_next + k) % 16;
          if (rdpos_gap == 0 && tb_auto[l] && tb_reader[l] != tb_sent[l] &&
              link_cycle - auto_last[l] >= auto_spacing) begin
            rdpos_valid <= 1'b1;
            rdpos_lane  <= l[3:0];
            rdpos_count <= tb_sent[l];
            tb_reader[l] = tb_sent[l];
            rdpos_gap = 7;
            auto_next = l + 1;
            auto_last[l] = link_cycle;
          end
        end
      end
    end
  end

  // Reader position of a stopped lane: records it when it is driven
  task automatic reader_position(input int l, input int count);
    rdpos_req_lane.push_back(l);
    rdpos_req_count.push_back(count);
    while (rdpos_req_lane.size() != 0) @(posedge link_clk);
    @(posedge link_clk);
    tb_reader[l] = count;
    repeat (8) @(posedge link_clk);
  endtask

  task automatic set_auto(input int l, input bit on);
    tb_auto[l] = on;
  endtask

  // ==========================================================================
  // Configuration writes in link_clk
  // ==========================================================================
  task automatic cfg_write(input [15:0] addr, input [31:0] data);
    @(posedge link_clk);
    cfg_valid <= 1'b1;
    cfg_addr  <= addr;
    cfg_data  <= data;
    @(posedge link_clk);
    cfg_valid <= 1'b0;
    @(posedge link_clk);
  endtask

  task automatic set_ring_size(input int l, input int log2);
    cfg_write(16'h0700 + l, log2);
    tb_size[l] = 1 << log2;
  endtask

  task automatic set_quota(input int l, input int quota);
    cfg_write(16'h0710 + l, quota);
  endtask

  // ==========================================================================
  // Sending
  // ==========================================================================
  function automatic int send_data(input int p, input int lane, input bit reissue);
    int id;
    logic [533:0] item;
    id = next_id;
    next_id++;
    item[511:0]   = make_data(id, p, reissue);
    item[515:512] = lane[3:0];
    item[517:516] = reissue ? 2'd1 : 2'd0;
    item[533:518] = 16'd1 << lane;
    case (p)
      0: feed0.push_back(item);
      1: feed1.push_back(item);
      default: feed2.push_back(item);
    endcase
    return id;
  endfunction

  function automatic int send_event(input int p, input int kind, input [15:0] mask, input int word0);
    int id;
    logic [533:0] item;
    id = next_id;
    next_id++;
    item[511:0]   = make_event(id, p, kind, word0);
    item[515:512] = 4'd0;
    item[517:516] = 2'd2;
    item[533:518] = mask;
    case (p)
      0: feed0.push_back(item);
      1: feed1.push_back(item);
      default: feed2.push_back(item);
    endcase
    return id;
  endfunction

  function automatic int acc_of(input int id);
    return id_to_acc[id];
  endfunction

  // Waits until every fed envelope is accepted and its descriptor taken
  task automatic wait_queued(input int limit);
    int t;
    t = 0;
    while ((feed0.size() != 0 || feed1.size() != 0 || feed2.size() != 0 ||
            desc_count != acc_count) && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("envelopes not all queued after %0d clocks (%0d fed waiting, %0d accepted, %0d descriptors)",
                               limit, feed0.size() + feed1.size() + feed2.size(), acc_count, desc_count));
    repeat (12) @(posedge link_clk);
  endtask

  function automatic bit was_sent(input int id);
    return acc_sent[id_to_acc[id]];
  endfunction

  task automatic wait_sent(input int id, input int limit);
    int t;
    t = 0;
    while (!(id_to_acc[id] < acc_count && id_to_acc[id] >= 0 && acc_sent[id_to_acc[id]]) && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("id %0d not sent within %0d clocks", id, limit));
  endtask

  task automatic wait_frames(input int count, input int limit);
    int t;
    t = 0;
    while (frame_count < count && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("only %0d of %0d frames within %0d clocks", frame_count, count, limit));
  endtask

  task automatic wait_idle(input int limit);
    int t, quiet;
    t = 0;
    quiet = 0;
    while (quiet < 40 && t < limit) begin
      @(posedge link_clk);
      t++;
      if (frm_valid && frm_ready) quiet = 0;
      else quiet++;
    end
  endtask

  // Delivers one envelope to every lane so that every pending drop count
  // is carried, then compares the counts with the envelopes passed over
  task automatic flush_and_account(input string what);
    int ids [0:15];
    for (int l = 0; l < 16; l++) begin
      set_auto(l, 1'b1);
      ids[l] = send_data(l % 3, l, 1'b0);
    end
    wait_queued(4000);
    for (int l = 0; l < 16; l++) wait_sent(ids[l], 20000);
    wait_idle(2000);
    for (int l = 0; l < 16; l++) begin
      check(lane_head[l] == lane_tail[l],
            $sformatf("%s: lane %0d has %0d envelopes never sent", what, l, lane_tail[l] - lane_head[l]));
      check(cum_reported[l] == cum_skipped[l],
            $sformatf("%s: lane %0d reported %0d drops, %0d envelopes passed over",
                      what, l, cum_reported[l], cum_skipped[l]));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic full_reset();
    ready_mode = 1;
    feed_pace = 0;
    auto_spacing = 0;
    rate_lane = -1;
    for (int p = 0; p < 3; p++) hold[p] = 1'b0;
    feed0.delete();
    feed1.delete();
    feed2.delete();
    tok_req = 3'b000;
    rdpos_req_lane.delete();
    rdpos_req_count.delete();
    @(posedge decode_clk);
    decode_rst = 1'b1;
    link_rst = 1'b1;
    repeat (6) @(posedge decode_clk);
    clear_model();
    @(posedge decode_clk);
    decode_rst <= 1'b0;
    @(posedge link_clk);
    link_rst <= 1'b0;
    repeat (40) @(posedge link_clk);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    quiet_ok = 0;
    $display("INFO [%s] start at %0t", name, $time);
  endtask

  task automatic end_test();
    if (quiet_ok != 0) passed++;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_basic();
    int id;
    begin_test("basic frame");
    check(status_pool[23:12] == 0 && status_pool[29:24] == 0,
          $sformatf("idle pool holds %0d data and %0d events", status_pool[23:12], status_pool[29:24]));
    id = send_data(0, 0, 1'b0);
    wait_sent(id, 400);
    repeat (10) @(posedge link_clk);
    check(frame_count == 1 && frame_lane[0] == 0 && frame_drop[0] == 0,
          "one frame on lane 0 with dropped 0");
    check(tb_sent[0] == 1, "sequence word 1 for the first frame of lane 0");
    check(stat_count[0] == 1 && stat_count[9] == 1,
          $sformatf("statistics: channel 0 queued %0d, envelope frame taken %0d", stat_count[0], stat_count[9]));
    end_test();
  endtask

  task automatic test_round_robin();
    int first [0:2];
    int order_ok;
    begin_test("round robin of the inputs");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i * 3 + p) % 16, 1'b0));
    wait_queued(4000);
    order_ok = 1;
    for (int n = 0; n < 120; n++)
      if (acc_channel[n] != n % 3) order_ok = 0;
    check(order_ok == 1, "three valid ports served 0, 1, 2, 0, ... from reset");
    check(valid_ready_multi == 0, "never more than one port accepted in a clock");
    wait_idle(4000);
    check(frame_count == 120, $sformatf("120 frames sent, %0d seen", frame_count));
    for (int l = 0; l < 16; l++)
      check(lane_head[l] == lane_tail[l] && cum_reported[l] == 0,
            $sformatf("lane %0d all sent in order, no drops", l));

    // Uneven valid pattern: port 1 idle
    for (int i = 0; i < 10; i++) begin
      void'(send_data(0, 3, 1'b0));
      void'(send_data(2, 4, 1'b0));
    end
    wait_queued(2000);
    order_ok = 1;
    for (int n = 120; n < 140; n++)
      if (acc_channel[n] != ((n % 2) ? 2 : 0)) order_ok = 0;
    check(order_ok == 1, "ports 0 and 2 alternate while port 1 is idle");
    wait_idle(2000);
    end_test();
  endtask

  task automatic test_oldest_first();
    int ids [0:23];
    int lanes [0:2];
    int ok;
    begin_test("oldest head first, lane order");
    lanes[0] = 2; lanes[1] = 5; lanes[2] = 9;
    for (int k = 0; k < 3; k++) begin
      set_ring_size(lanes[k], 6);
      set_auto(lanes[k], 1'b1);
    end
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    for (int i = 0; i < 24; i++) ids[i] = send_data(0, lanes[(i * 7 + i / 3) % 3], 1'b0);
    wait_queued(2000);
    ready_mode = 1;
    wait_frames(24, 2000);
    ok = 1;
    for (int i = 0; i < 24; i++)
      if (frame_acc[i] != acc_of(ids[i])) ok = 0;
    check(ok == 1, "frames of three lanes leave in enqueue order");
    for (int k = 0; k < 3; k++)
      check(tb_sent[lanes[k]] == 8, $sformatf("lane %0d sequence words 1 to 8", lanes[k]));
    end_test();
  endtask

  task automatic test_host_room();
    int ids [0:9];
    begin_test("free host slots");
    set_ring_size(4, 2);
    for (int i = 0; i < 10; i++) ids[i] = send_data(1, 4, 1'b0);
    wait_queued(2000);
    repeat (100) @(posedge link_clk);
    check(tb_sent[4] == 4, $sformatf("ring of 4 slots, reader 0: 4 frames, %0d sent", tb_sent[4]));
    check(status_lanes[4] == 1'b1, "status shows lane 4 without host room");
    reader_position(4, 1);
    repeat (60) @(posedge link_clk);
    check(tb_sent[4] == 5, $sformatf("reader 1: 5 frames, %0d sent", tb_sent[4]));
    reader_position(4, 5);
    repeat (80) @(posedge link_clk);
    check(tb_sent[4] == 9, $sformatf("reader 5: 9 frames, %0d sent", tb_sent[4]));
    check(status_lanes[20] == 1'b1, "lane 4 backlogged after waiting for room");
    reader_position(4, 9);
    repeat (60) @(posedge link_clk);
    check(tb_sent[4] == 10, $sformatf("reader 9: 10 frames, %0d sent", tb_sent[4]));
    repeat (20) @(posedge link_clk);
    check(status_lanes[20] == 1'b0, "backlog flag cleared once the queue is empty");

    // A reader position ahead of the sent count gives no room
    reader_position(4, 200);
    void'(send_data(1, 4, 1'b0));
    wait_queued(500);
    repeat (60) @(posedge link_clk);
    check(tb_sent[4] == 10, "reader position ahead of the sent count: lane waits");
    reader_position(4, 10);
    repeat (60) @(posedge link_clk);
    check(tb_sent[4] == 11, "lane resumes on a valid reader position");
    end_test();
  endtask

  task automatic test_quota();
    int first, x, f0, f1;
    begin_test("per-lane quota");
    set_ring_size(6, 12);
    set_auto(6, 1'b1);
    set_auto(10, 1'b1);
    set_quota(6, 8);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    x = send_data(2, 10, 1'b0);
    wait_queued(500);
    first = send_data(2, 6, 1'b0);
    for (int i = 1; i < 12; i++) void'(send_data(2, 6, 1'b0));
    wait_queued(2000);
    check(stat_count[3] == 4, $sformatf("4 over-quota drops counted, %0d", stat_count[3]));
    check(status_pool[23:12] == 9, $sformatf("8 data words of lane 6 and 1 of lane 10 held, status %0d",
                                             status_pool[23:12]));
    ready_mode = 1;
    wait_idle(2000);
    check(tb_sent[6] == 8, $sformatf("8 frames on lane 6, %0d", tb_sent[6]));
    // The first lane 6 frame may start behind the offered lane 10 frame
    // before the drops, and then the second carries them.
    f0 = acc_frame[acc_of(first)];
    f1 = -1;
    for (int f = f0 + 1; f >= 0 && f < frame_count && f1 < 0; f++)
      if (frame_kind[f] == 1 && frame_lane[f] == 6) f1 = f;
    check(f0 >= 0 && f1 >= 0 && (frame_drop[f0] == 4 && frame_drop[f1] == 0 ||
                                 frame_drop[f0] == 0 && frame_drop[f1] == 4),
          $sformatf("first or second lane 6 frame carries dropped 4, the other 0: %0d and %0d",
                    (f0 >= 0) ? frame_drop[f0] : -1, (f1 >= 0) ? frame_drop[f1] : -1));
    for (int f = f1 + 1; f1 >= 0 && f < frame_count; f++)
      `CHECK_QUIET(frame_drop[f] == 0, "later frames carry dropped 0");

    // A frame of the lane waiting for the link counts against the quota
    begin_test("quota counts the word being sent");
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    for (int i = 0; i < 10; i++) void'(send_data(2, 6, 1'b0));
    wait_queued(2000);
    check(status_pool[23:12] == 8, $sformatf(
          "lane 6 with quota 8 holds %0d pool words while its first frame waits for the link",
          status_pool[23:12]));
    ready_mode = 1;
    wait_idle(2000);
    end_test();
  endtask

  task automatic test_stopped_lanes();
    int live_ids [$];
    int t, next_drop;
    int first0, first1, expected_frames;
    int last_live_frame;
    int stopped_before_live;
    begin_test("two stopped lanes, cap of 32");
    for (int l = 2; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    for (int l = 0; l < 2; l++) begin
      void'(send_data(0, l, 1'b0));
      void'(send_data(0, l, 1'b0));
    end
    wait_queued(1000);
    repeat (40) @(posedge link_clk);
    check(tb_sent[0] == 2 && tb_sent[1] == 2, "stopped lanes filled their two slots");
    for (int i = 0; i < 40; i++) begin
      void'(send_data(0, 0, 1'b0));
      void'(send_data(1, 1, 1'b0));
    end
    for (int i = 0; i < 60; i++)
      for (int l = 2; l < 16; l++) live_ids.push_back(send_data(l % 3, l, 1'b0));
    wait_queued(20000);
    wait_idle(20000);
    check(stat_count[4] == 16, $sformatf("16 drops at the cap without host room, %0d", stat_count[4]));
    check(status_pool[23:12] == 64, $sformatf("64 data words held by the stopped lanes, %0d",
                                              status_pool[23:12]));
    check(status_lanes[1:0] == 2'b11, "status shows lanes 0 and 1 without room");
    for (int l = 2; l < 16; l++) begin
      check(lane_head[l] == lane_tail[l], $sformatf("lane %0d delivered all 60", l));
      check(cum_reported[l] == 0, $sformatf("lane %0d had no drops", l));
    end
    check(tb_sent[0] == 2 && tb_sent[1] == 2, "stopped lanes sent nothing more");

    // Backlogged lanes wait for live heads of the other lanes
    begin_test("backlogged lanes behind live heads");
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    first0 = frame_count;
    for (int i = 0; i < 6; i++) live_ids.push_back(send_data(2, 3, 1'b0));
    wait_queued(1000);
    set_auto(0, 1'b1);
    set_auto(1, 1'b1);
    tb_reader[0] = 0;
    tb_reader[1] = 0;
    reader_position(0, 2);
    reader_position(1, 2);
    repeat (10) @(posedge link_clk);
    ready_mode = 1;
    wait_frames(first0 + 6, 2000);
    stopped_before_live = 0;
    for (int f = first0; f < first0 + 6; f++)
      if (frame_lane[f] != 3) stopped_before_live++;
    check(stopped_before_live == 0, $sformatf("%0d backlogged frames went ahead of lane 3's live heads",
                                              stopped_before_live));
    check(status_lanes[17:16] == 2'b11, "lanes 0 and 1 backlogged");

    // Live envelopes keep overtaking the backlog while it drains
    ready_mode = 2;
    for (int i = 0; i < 8; i++) begin
      int id, n;
      repeat (30) @(posedge link_clk);
      id = send_data(1, 7, 1'b0);
      wait_sent(id, 400);
      n = acc_of(id);
      check(acc_frame[n] - acc_desc_frames[n] <= 2,
            $sformatf("live envelope waited %0d frames behind the backlog after its descriptor",
                      acc_frame[n] - acc_desc_frames[n]));
    end
    ready_mode = 1;
    wait_idle(20000);
    check(tb_sent[0] == 34 && tb_sent[1] == 34,
          $sformatf("backlogged lanes drained: %0d and %0d frames, 34 each expected", tb_sent[0], tb_sent[1]));
    for (int f = first0; f < frame_count; f++)
      if (frame_acc[f] >= 0 && frame_lane[f] == 0 && acc_lane[frame_acc[f]] == 0) begin
        check(frame_drop[f] == 8, $sformatf("first frame of lane 0 after the stop carries dropped 8, %0d",
                                            frame_drop[f]));
        break;
      end
    check(status_lanes[17:16] == 2'b00, "backlog flags cleared");
    end_test();
  endtask

  task automatic test_events();
    int d1, d4, e, d1b, d7 [0:9], e5, f;
    int pos_e, pos_d1, pos_d4, pos_d1b;
    begin_test("events to ready lanes");
    for (int l = 0; l < 16; l++) set_ring_size(l, 3);
    set_auto(1, 1'b1);
    set_auto(4, 1'b1);
    set_ring_size(2, 1);
    void'(send_data(0, 2, 1'b0));
    void'(send_data(0, 2, 1'b0));
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    for (int i = 0; i < 3; i++) void'(send_data(1, 2, 1'b0));
    wait_queued(500);

    d1  = send_data(0, 1, 1'b0);
    d4  = send_data(0, 4, 1'b0);
    e   = send_event(0, 2, 16'b0000_0000_0001_0110, 0);
    d1b = send_data(0, 1, 1'b0);
    wait_queued(500);
    repeat (100) @(posedge link_clk);
    check(was_sent(d1) && was_sent(d4) && was_sent(d1b), "data around the event sent on lanes 1 and 4");
    f = acc_frame[acc_of(e)];
    check(f >= 0 && frame_mask[f] == 16'h0012,
          $sformatf("event frame for the ready lanes 1 and 4, mask %h", (f >= 0) ? frame_mask[f] : 0));
    check(f > acc_frame[acc_of(d1)] && f > acc_frame[acc_of(d4)] && f < acc_frame[acc_of(d1b)],
          "event after the data queued before it, ahead of data queued after it");
    check(tb_sent[1] == 3, $sformatf("lane 1 sequence word 3 after data, event, data (%0d)", tb_sent[1]));
    check(acc_lanes_left[acc_of(e)] == 1 && status_pool[29:24] == 1, "event word held for lane 2");

    set_auto(2, 1'b1);
    reader_position(2, 2);
    wait_idle(3000);
    check(acc_lanes_left[acc_of(e)] == 0 && status_pool[29:24] == 0, "event sent to lane 2 and freed");
    for (int g = 0; g < frame_count; g++)
      if (frame_kind[g] == 2 && frame_acc[g] == acc_of(e) && g != f) begin
        check(frame_mask[g] == 16'h0004, $sformatf("second event frame mask %h", frame_mask[g]));
        check(g > acc_frame[acc_of(d1b)], "lane 2 event after its three queued envelopes");
      end

    // Events wait for every eligible data head
    begin_test("events after eligible data");
    set_ring_size(7, 8);
    set_auto(7, 1'b1);
    set_auto(5, 1'b1);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    for (int i = 0; i < 10; i++) d7[i] = send_data(2, 7, 1'b0);
    wait_queued(500);
    e5 = send_event(1, 3, 16'h0020, 7);
    wait_queued(500);
    ready_mode = 1;
    wait_idle(2000);
    check(was_sent(e5), "packet gap event to lane 5 sent");
    check(acc_frame[acc_of(e5)] > acc_frame[acc_of(d7[9])],
          "event to an idle lane waits until no data head is eligible");
    end_test();
  endtask

  task automatic test_retract();
    int a1, a2, b1, r, reissue, live;
    begin_test("retract after its packet in each lane");
    set_ring_size(8, 4);
    set_ring_size(9, 1);
    set_auto(8, 1'b1);
    void'(send_data(0, 9, 1'b0));
    void'(send_data(0, 9, 1'b0));
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    a1 = send_data(0, 8, 1'b0);
    b1 = send_data(0, 9, 1'b0);
    a2 = send_data(0, 8, 1'b0);
    r  = send_event(0, 2, 16'h0300, 0);
    reissue = send_data(0, 8, 1'b1);
    live = send_data(0, 9, 1'b0);
    wait_queued(500);
    repeat (100) @(posedge link_clk);
    check(was_sent(a1) && was_sent(a2), "packet's lane 8 envelopes sent");
    check(acc_frame[acc_of(r)] > acc_frame[acc_of(a2)], "retract after the last lane 8 envelope");
    check(was_sent(reissue) && acc_frame[acc_of(reissue)] > acc_frame[acc_of(r)],
          "reissued entry after the retract in lane 8");
    check(!was_sent(b1) && acc_lanes_left[acc_of(r)] == 1, "lane 9 still holds its envelope and the retract");
    set_auto(9, 1'b1);
    reader_position(9, 2);
    wait_idle(2000);
    check(was_sent(b1) && was_sent(live) && acc_lanes_left[acc_of(r)] == 0, "lane 9 drained");
    check(acc_frame[acc_of(b1)] < acc_frame[acc_of(r)] && acc_frame[acc_of(r)] < acc_frame[acc_of(live)],
          "lane 9: packet envelope, retract, later envelope");
    end_test();
  endtask

  task automatic wait_grant(input int c, input int limit, output bit got);
    int t;
    t = 0;
    got = 1'b0;
    while (t < limit && !got) begin
      @(posedge decode_clk);
      if (tok_gnt[c]) begin
        got = 1'b1;
        tok_req[c] = 1'b0;
      end
      t++;
    end
  endtask

  task automatic pulse_free(input int c);
    @(posedge decode_clk);
    tok_free[c] <= 1'b1;
    @(posedge decode_clk);
    tok_free[c] <= 1'b0;
  endtask

  task automatic test_token();
    bit got;
    int r1, r2, r3, r4, x, d, returns;
    begin_test("reissue token");
    tok_trace = 1'b1;
    for (int l = 0; l < 16; l++) set_ring_size(l, 4);
    for (int l = 8; l < 11; l++) set_auto(l, 1'b1);

    // Three grants in turn, none while all are out, and a tok_free brings
    // one home. Channels 1 and 2 keep their first credits to the end of
    // the test, so one credit is passed around below, as the token was.
    tok_req = 3'b111;
    wait_grant(0, 20, got);
    check(got, "first grant goes to channel 0");
    wait_grant(1, 40, got);
    check(got, "second credit granted to channel 1");
    wait_grant(2, 40, got);
    check(got, "third credit granted to channel 2");
    tok_req = 3'b010;
    wait_grant(1, 60, got);
    check(!got, "no fourth grant while the three credits are out");
    pulse_free(0);
    wait_grant(1, 20, got);
    check(got, "tok_free returns a credit, channel 1 granted");
    r1 = send_data(1, 8, 1'b1);
    tok_req[1] = 1'b0;
    tok_req[2] = 1'b1;
    wait_grant(2, 200, got);
    check(got && was_sent(r1), "token back after the reissued envelope is sent, channel 2 granted");
    check(tok_returns == 1, $sformatf("one tok_return, %0d", tok_returns));

    // Reissue waiting in a lane with room keeps the token (L4). The first
    // frame is offered and the second committed behind it.
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    x = send_data(0, 10, 1'b0);
    x = send_data(0, 10, 1'b0);
    wait_queued(500);
    r2 = send_data(2, 9, 1'b1);
    tok_req = 3'b001;
    wait_queued(500);
    wait_grant(0, 150, got);
    check(!got && tok_returns == 1, "reissue waiting in a lane with a free slot keeps the token");

    // Reissue into a lane without room returns it at once
    ready_mode = 1;
    wait_grant(0, 200, got);
    check(got && was_sent(r2) && tok_returns == 2, "token back when the waiting reissue is sent");
    set_ring_size(11, 1);
    void'(send_data(1, 11, 1'b0));
    void'(send_data(1, 11, 1'b0));
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    r3 = send_data(0, 11, 1'b1);
    tok_req = 3'b010;
    wait_grant(1, 200, got);
    check(got && tok_returns == 3 && !was_sent(r3), "reissue queued in a full lane returns the token");

    // Second reissue waits in a lane with room while the first regains
    // room. Lane 11 stays backlogged until it is empty. Lane 12 is parked
    // for far longer than PARK_LIMIT while the link is stalled, so it is
    // promoted into the live tier and leaves ahead of the older backlog.
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    x = send_data(2, 10, 1'b0);
    x = send_data(2, 10, 1'b0);
    wait_queued(500);
    r4 = send_data(1, 12, 1'b1);
    set_auto(12, 1'b1);
    tok_req = 3'b100;
    wait_queued(500);
    set_auto(11, 1'b1);
    reader_position(11, 2);
    repeat (60) @(posedge link_clk);
    check(tok_returns == 3, $sformatf("lane regaining room does not return the token again (%0d)", tok_returns));
    wait_grant(2, 100, got);
    check(!got, "no grant while the second reissue waits");
    ready_mode = 1;
    wait_grant(2, 300, got);
    check(got && was_sent(r4), "second reissue sent, token back");
    wait_idle(1000);
    check(was_sent(r3) && acc_frame[acc_of(r4)] < acc_frame[acc_of(r3)],
          "promoted reissue sent ahead of the older reissue of the backlogged lane");
    check(tok_returns == 4, $sformatf("one return per reissued envelope, %0d for 4", tok_returns));

    // Drop over quota returns the token
    set_quota(13, 1);
    set_auto(13, 1'b1);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    x = send_data(0, 14, 1'b0);
    d = send_data(0, 13, 1'b0);
    wait_queued(500);
    void'(send_data(2, 13, 1'b1));
    tok_req = 3'b001;
    wait_grant(0, 200, got);
    check(got && tok_returns == 5, "reissue dropped over quota returns the token");
    check(stat_count[3] == 1, $sformatf("over-quota drop counted, %0d", stat_count[3]));
    ready_mode = 1;
    wait_idle(1000);
    tok_req = 3'b000;
    pulse_free(0);

    // Lane loses its room while the reissue waits
    set_ring_size(14, 1);
    set_auto(14, 1'b0);
    set_auto(15, 1'b1);
    tb_reader[14] = tb_sent[14];
    reader_position(14, tb_sent[14]);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    tok_req = 3'b010;
    wait_grant(1, 100, got);
    check(got, "channel 1 granted");
    x  = send_data(1, 15, 1'b0);
    wait_queued(500);
    void'(send_data(1, 14, 1'b0));
    void'(send_data(1, 14, 1'b0));
    r1 = send_data(1, 14, 1'b1);
    tok_req = 3'b001;
    wait_queued(500);
    returns = tok_returns;
    ready_mode = 1;
    wait_grant(0, 300, got);
    check(got && tok_returns == returns + 1 && !was_sent(r1),
          $sformatf("reissue in a lane that lost its room returns the token before it is sent (grant %0d, returns %0d, sent %0d, lane 14 sent %0d)",
                    got, tok_returns - returns, was_sent(r1), tb_sent[14]));
    set_auto(14, 1'b1);
    reader_position(14, tb_sent[14]);
    wait_idle(1000);
    check(was_sent(r1) && tok_returns == returns + 1, "sent later without a second return");
    pulse_free(0);
    tok_req = 3'b000;
    check(tok_returns == reissue_descs, $sformatf("%0d returns for %0d reissued envelopes",
                                                  tok_returns, reissue_descs));
    check(stat_count[14] == tok_returns, "statistics count every token return");

    // Credits kept by channels 1 and 2 since the start
    pulse_free(1);
    pulse_free(2);
    tok_req = 3'b111;
    repeat (3 * GRANT_SPACING + 20) @(posedge decode_clk);
    check(credits_out == 3, $sformatf("all three credits granted again at the end (%0d out)", credits_out));
    tok_req = 3'b000;
    end_test();
  endtask

  // ==========================================================================
  // Reissue credits
  // ==========================================================================
  task automatic pulse_free_bits(input logic [2:0] bits);
    @(posedge decode_clk);
    tok_free <= bits;
    @(posedge decode_clk);
    tok_free <= 3'b000;
  endtask

  // A credit for channel c, then its reissued envelope into the lane
  task automatic reissue_with_credit(input int c, input int lane, output int id);
    get_token(c);
    id = send_data(c, lane, 1'b1);
  endtask

  // Live frames of lanes 8 and 9 hold the link, one offered and one
  // started behind it, so that later envelopes wait in their lanes
  task automatic stall_link();
    set_auto(8, 1'b1);
    set_auto(9, 1'b1);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    void'(send_data(0, 8, 1'b0));
    void'(send_data(0, 9, 1'b0));
    wait_queued(500);
    repeat (20) @(posedge link_clk);
  endtask

  // Model side of a lane reset that has already been written
  function automatic void lane_reset_model(input int l);
    for (int k = lane_head[l]; k < lane_tail[l]; k++) acc_vanish[lane_list[l][k]] = 1'b1;
    lane_head[l] = lane_tail[l];
    tb_sent[l] = 0;
    tb_reader[l] = 0;
    cum_skipped[l] = 0;
    cum_reported[l] = 0;
    last_dropped[l] = 0;
  endfunction

  // A run of count returns in consecutive link clocks among those from
  // index first on
  function automatic bit returns_consecutive(input int first, input int count);
    for (int i = first; i + count <= return_cycles.size(); i++) begin
      bit run;
      run = 1'b1;
      for (int k = 1; k < count; k++)
        if (return_cycles[i + k] != return_cycles[i + k - 1] + 1) run = 1'b0;
      if (run) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic grants_within(input logic [2:0] requests, input int clocks, output int count);
    int start_count;
    start_count = tok_grants;
    tok_req = requests;
    repeat (clocks) @(posedge decode_clk);
    tok_req = 3'b000;
    count = tok_grants - start_count;
  endtask

  task automatic test_credit_grants();
    int count;
    begin_test("credit grants, spacing and tok_free bits");

    // All three channels asking
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3 && credits_out == 3, $sformatf("three grants for three requests held (%0d)", count));
    check(grant_channels.size() == 3 && grant_channels[0] == 0 && grant_channels[1] == 1 &&
          grant_channels[2] == 2, "grants in turn to channels 0, 1 and 2");
    check(grant_gaps.size() == 3 && grant_gaps[1] == GRANT_SPACING && grant_gaps[2] == GRANT_SPACING,
          $sformatf("grants %0d and %0d clocks apart, %0d expected", grant_gaps[1], grant_gaps[2],
                    GRANT_SPACING));

    // Two and three tok_free bits in one clock
    pulse_free_bits(3'b011);
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 2, $sformatf("two tok_free bits in one clock bring two credits home (%0d grants)", count));
    check(grant_channels[3] == 0 && grant_channels[4] == 1 && grant_gaps[4] == GRANT_SPACING,
          "round robin goes on after channel 2, grants twelve clocks apart");
    pulse_free_bits(3'b111);
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("three tok_free bits in one clock bring three credits home (%0d grants)", count));

    // Two channels asking
    pulse_free_bits(3'b111);
    grants_within(3'b101, 3 * GRANT_SPACING + 40, count);
    check(count == 3 && grant_channels[8] == 2 && grant_channels[9] == 0 && grant_channels[10] == 2,
          $sformatf("channels 0 and 2 asking after channel 1's grant: %0d grants, to %0d, %0d and %0d", count,
                    grant_channels[8], grant_channels[9], grant_channels[10]));

    // Cap at three
    pulse_free_bits(3'b111);
    pulse_free_bits(3'b111);
    pulse_free_bits(3'b111);
    grants_within(3'b111, 6 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("extra tok_free pulses are dropped at three credits home (%0d grants)", count));
    pulse_free_bits(3'b111);
    end_test();
  endtask

  task automatic test_three_in_flight();
    int ids [0:2];
    int count;
    bit got;
    begin_test("three reissued envelopes in flight");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    stall_link();
    for (int c = 0; c < 3; c++) reissue_with_credit(c, 1 + c, ids[c]);
    wait_queued(500);
    tok_req = 3'b001;
    wait_grant(0, 200, got);
    check(!got && tok_returns == 0,
          $sformatf("no fourth grant while three reissued envelopes wait (grant %0d, %0d returns)", got, tok_returns));

    // The reissues are parked, and the stalled link keeps them parked
    // longer than PARK_LIMIT, so one of them is promoted and starts in the
    // clock after each take, while the frame behind it is offered. Each
    // start returns a credit, and the next grant follows.
    tok_req = 3'b001;
    ready_mode = 3;
    for (int k = 0; k < 4; k++) begin
      take_one(100);
      repeat (5 * GRANT_SPACING) @(posedge link_clk);
      check(tok_returns == (k < 3 ? k + 1 : 3) && tok_grants == (k < 3 ? 4 + k : 6),
            $sformatf("take %0d: %0d returns, %0d grants, %0d and %0d expected", k + 1, tok_returns, tok_grants,
                      k < 3 ? k + 1 : 3, k < 3 ? 4 + k : 6));
    end
    tok_req = 3'b000;
    ready_mode = 1;
    wait_idle(1000);
    check(was_sent(ids[0]) && was_sent(ids[1]) && was_sent(ids[2]), "three reissued envelopes sent");
    check(tok_returns == 3 && reissue_descs == 3, $sformatf("%0d returns for %0d reissued envelopes", tok_returns,
                                                            reissue_descs));
    for (int k = 0; k < 3; k++) pulse_free(0);
    end_test();
  endtask

  // Returns on arrival, with none, one and two other tracked envelopes
  // waiting: dropped over the quota of lane 13, and queued into lane 11,
  // which has no host room
  task automatic test_returns_on_arrival();
    int waiting [$];
    int queued [$];
    int id, returns;
    begin_test("credit returns on arrival beside tracked envelopes");
    for (int l = 0; l < 16; l++) set_ring_size(l, 4);
    for (int l = 0; l < 10; l++) set_auto(l, 1'b1);
    fill_ring(11);
    set_quota(13, 1);
    set_auto(13, 1'b1);
    stall_link();
    void'(send_data(1, 13, 1'b0));
    wait_queued(500);

    for (int k = 0; k < 3; k++) begin
      if (k > 0) begin
        returns = tok_returns;
        reissue_with_credit(k, k, id);
        waiting.push_back(id);
        wait_queued(500);
        repeat (20) @(posedge link_clk);
        check(tok_returns == returns, $sformatf("reissue waiting in lane %0d keeps its credit", k));
      end
      returns = tok_returns;
      reissue_with_credit(0, 13, id);
      wait_queued(500);
      repeat (20) @(posedge link_clk);
      check(tok_returns == returns + 1,
            $sformatf("reissue dropped over quota returns its credit, %0d others tracked", k));
      reissue_with_credit(0, 11, id);
      queued.push_back(id);
      wait_queued(500);
      repeat (20) @(posedge link_clk);
      check(tok_returns == returns + 2 && !was_sent(id),
            $sformatf("reissue queued without host room returns its credit, %0d others tracked", k));
    end
    check(stat_count[3] == 3, $sformatf("three over-quota drops counted (%0d)", stat_count[3]));

    // The waiting ones return as they start, the queued ones never again
    returns = tok_returns;
    ready_mode = 1;
    wait_idle(2000);
    check(tok_returns == returns + 2 && was_sent(waiting[0]) && was_sent(waiting[1]),
          $sformatf("two waiting reissues sent, %0d returns", tok_returns - returns));
    set_auto(11, 1'b1);
    reader_position(11, tb_sent[11]);
    wait_idle(2000);
    foreach (queued[i]) check(was_sent(queued[i]), $sformatf("reissue %0d queued in lane 11 sent later", i));
    check(tok_returns == returns + 2 && tok_returns == reissue_descs,
          $sformatf("one return for each of %0d reissued envelopes, %0d seen", reissue_descs, tok_returns));
    check(stat_count[14] == tok_returns, "statistics count every credit return");
    end_test();
  endtask

  // Lane 14 has two host slots and two live words ahead of the reissues,
  // so it loses its room as the second live frame starts. n reissues wait
  // in lane 14 and the others in lane 1.
  task automatic test_returns_room_lost();
    int ids [0:2];
    int returns, first;
    begin_test("credit returns when a lane loses its room");
    for (int l = 0; l < 16; l++) set_ring_size(l, 4);
    for (int l = 0; l < 11; l++) set_auto(l, 1'b1);
    set_ring_size(14, 1);
    set_auto(14, 1'b0);
    for (int n = 1; n <= 3; n++) begin
      reader_position(14, tb_sent[14]);
      stall_link();
      void'(send_data(1, 14, 1'b0));
      void'(send_data(1, 14, 1'b0));
      wait_queued(500);
      for (int c = 0; c < 3; c++) reissue_with_credit(c, (c < n) ? 14 : 1, ids[c]);
      wait_queued(500);
      repeat (20) @(posedge link_clk);
      returns = tok_returns;
      first = return_cycles.size();
      ready_mode = 1;
      wait_idle(2000);
      check(tok_returns == returns + 3,
            $sformatf("%0d in lane 14 and %0d in lane 1: %0d returns, 3 expected", n, 3 - n, tok_returns - returns));
      for (int c = 0; c < n; c++)
        check(!was_sent(ids[c]), $sformatf("%0d in lane 14: reissue %0d not sent without room", n, c));
      if (n > 1)
        check(returns_consecutive(first, n),
              $sformatf("%0d returns of one clock as pulses in consecutive link clocks", n));

      // Room again: sent without a second return
      set_auto(14, 1'b1);
      reader_position(14, tb_sent[14]);
      wait_idle(2000);
      set_auto(14, 1'b0);
      for (int c = 0; c < n; c++) check(was_sent(ids[c]), $sformatf("%0d in lane 14: reissue %0d sent later", n, c));
      check(tok_returns == returns + 3, $sformatf("%0d in lane 14: no second return", n));
    end
    check(tok_returns == reissue_descs && stat_count[14] == tok_returns,
          $sformatf("%0d returns for %0d reissued envelopes", tok_returns, reissue_descs));
    end_test();
  endtask

  // Lane 5 holds a live word and n reissues behind it. The reset is
  // written while the link is held, and can only start once nothing is
  // offered. That happens after the live frame is taken, while its
  // successor is on its way to the head and the lane is not eligible.
  task automatic test_returns_lane_reset();
    int ids [0:2];
    int live, returns, first, count, discards;
    begin_test("credit returns at lane resets");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    for (int n = 1; n <= 3; n++) begin
      stall_link();
      live = send_data(1, 5, 1'b0);
      wait_queued(500);
      for (int c = 0; c < n; c++) reissue_with_credit(c, 5, ids[c]);
      wait_queued(500);
      repeat (20) @(posedge link_clk);
      returns = tok_returns;
      first = return_cycles.size();
      discards = stat_count[11];
      cfg_write(16'h0720, 32'h0020);
      ready_mode = 1;
      wait_sent(live, 500);
      lane_reset_model(5);
      repeat (100) @(posedge link_clk);
      check(tok_returns == returns + n && (n == 1 || returns_consecutive(first, n)),
            $sformatf("lane reset with %0d reissues: %0d returns, one a clock expected", n, tok_returns - returns));
      check(stat_count[11] == discards + n, $sformatf("lane reset with %0d reissues: %0d discards", n,
                                                      stat_count[11] - discards));
    end

    // Every pulse crossed: three credits home
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("three credits home after returns in consecutive clocks (%0d grants)", count));
    pulse_free_bits(3'b111);
    check(tok_returns == reissue_descs && stat_count[14] == tok_returns,
          $sformatf("%0d returns for %0d reissued envelopes", tok_returns, reissue_descs));
    end_test();
  endtask

  task automatic test_checker_reset_credits();
    int id, count;
    bit got;
    begin_test("credits held by the checkers at check_rst");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    get_token(0);
    get_token(0);
    get_token(1);

    // Channel 2 asks throughout, to show when a credit comes home
    @(posedge decode_clk);
    check_rst <= 1'b1;
    tok_req = 3'b100;
    wait_grant(2, 150, got);
    check(!got, "no credit comes home while check_rst is high");

    // Taken from its packer during the reset, so its credit comes home
    // through the ring manager and not at the fall
    id = send_data(0, 2, 1'b1);
    wait_grant(2, 300, got);
    check(got && was_sent(id), "reissue taken during check_rst returns its credit when sent");
    tok_req = 3'b100;
    wait_grant(2, 150, got);
    check(!got, "no further credit while check_rst is high");
    tok_req = 3'b000;
    repeat (2 * GRANT_SPACING) @(posedge decode_clk);
    @(posedge decode_clk);
    check_rst <= 1'b0;
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("three credits held at the checkers come home as check_rst falls (%0d grants)",
                                count));

    // An envelope still in its packer's queue brings its credit home twice,
    // and the cap drops the second
    pulse_free_bits(3'b110);
    hold[0] = 1'b1;
    id = send_data(0, 3, 1'b1);
    repeat (10) @(posedge decode_clk);
    check_rst <= 1'b1;
    repeat (20) @(posedge decode_clk);
    check_rst <= 1'b0;
    repeat (10) @(posedge decode_clk);
    hold[0] = 1'b0;
    wait_sent(id, 1000);
    repeat (40) @(posedge link_clk);
    grants_within(3'b111, 6 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("credit home twice is capped at three (%0d grants)", count));
    pulse_free_bits(3'b111);
    end_test();
  endtask

  // The write side is reset at the negative edge after the first return
  // pulse, so the pool's link side sees reclaim before the next one.
  bit reset_on_return = 1'b0;
  always @(negedge link_clk)
    if (reset_on_return && tok_return) begin
      decode_rst = 1'b1;
      reset_on_return = 1'b0;
    end

  task automatic write_side_reset_end();
    for (int a = 0; a < WORDS; a++)
      if (addr_state[a] == 1) addr_state[a] = 3;
    repeat (20) @(posedge link_clk);
    @(posedge decode_clk);
    decode_rst <= 1'b0;
    repeat (40) @(posedge link_clk);
  endtask

  task automatic test_reclaim_forgets();
    int ids [0:2];
    int returns, count;
    begin_test("reclaim forgets tracked reissues and waiting returns");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end

    // Three returns of one clock, as lane 14 loses its room
    set_ring_size(14, 1);
    set_auto(14, 1'b0);
    reader_position(14, 0);
    stall_link();
    void'(send_data(1, 14, 1'b0));
    void'(send_data(1, 14, 1'b0));
    wait_queued(500);
    for (int c = 0; c < 3; c++) reissue_with_credit(c, 14, ids[c]);
    wait_queued(500);
    repeat (20) @(posedge link_clk);
    reset_on_return = 1'b1;
    ready_mode = 1;
    repeat (200) @(posedge link_clk);
    check(!reset_on_return && decode_rst, "write side reset at the first return");
    check(tok_returns == 1, $sformatf("%0d returns, the two waiting ones forgotten under reclaim", tok_returns));
    write_side_reset_end();
    returns = tok_returns;
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("three credits home after the write side reset (%0d grants)", count));
    set_auto(14, 1'b1);
    reader_position(14, tb_sent[14]);
    wait_idle(2000);
    check(was_sent(ids[0]) && was_sent(ids[1]) && was_sent(ids[2]), "lane 14 reissues sent once it has room");
    check(tok_returns == returns, $sformatf("no return after the reset (%0d)", tok_returns - returns));
    pulse_free_bits(3'b111);

    // Three tracked reissues waiting as the write side is reset
    stall_link();
    for (int c = 0; c < 3; c++) reissue_with_credit(c, 1 + c, ids[c]);
    wait_queued(500);
    repeat (20) @(posedge link_clk);
    #1 decode_rst = 1'b1;
    write_side_reset_end();
    returns = tok_returns;
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 3, $sformatf("three credits home after the second reset (%0d grants)", count));
    ready_mode = 1;
    wait_idle(2000);
    check(was_sent(ids[0]) && was_sent(ids[1]) && was_sent(ids[2]), "forgotten reissues sent");
    check(tok_returns == returns, $sformatf("forgotten reissues sent without a return (%0d)", tok_returns - returns));
    grants_within(3'b111, 3 * GRANT_SPACING + 40, count);
    check(count == 0, $sformatf("no credit beyond three after the reset (%0d grants)", count));
    pulse_free_bits(3'b111);
    end_test();
  endtask

  task automatic test_pool_exhaustion();
    bit got;
    int r, e, flush2, flush3, held;
    begin_test("pool exhaustion with a reissue (L1)");
    for (int l = 0; l < 4; l++) set_ring_size(l, 20);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    for (int i = 0; i < 1000; i++) begin
      void'(send_data(0, 0, 1'b0));
      void'(send_data(1, 1, 1'b0));
    end
    wait_queued(40000);
    held = status_pool[23:12];
    check(held == 2000, $sformatf("2000 data words held, %0d", held));
    check(stat_count[5] == 0 && stat_count[3] == 0, "no drops up to the data limit");
    void'(send_data(2, 2, 1'b0));
    void'(send_data(2, 2, 1'b0));
    void'(send_data(2, 2, 1'b0));
    wait_queued(2000);
    check(stat_count[5] == 3, $sformatf("3 drops at the pool limit, %0d", stat_count[5]));
    tok_req = 3'b001;
    wait_grant(0, 100, got);
    check(got, "token granted with a full pool");
    r = send_data(0, 3, 1'b1);
    tok_req = 3'b000;
    wait_queued(2000);
    repeat (20) @(posedge link_clk);
    check(stat_count[5] == 4 && tok_returns == 1, "reissue dropped at the pool limit returns the token");
    check(status_pool[23:12] <= 2000, $sformatf("data words held %0d", status_pool[23:12]));
    e = send_event(1, 2, 16'h000C, 0);
    wait_queued(2000);
    check(status_pool[29:24] == 1, "event takes the reserve with a full pool");
    check(status_pool[11:0] + status_pool[23:12] + status_pool[29:24] <= 2048,
          $sformatf("pool accounting %0d free + %0d data + %0d events", status_pool[11:0],
                    status_pool[23:12], status_pool[29:24]));
    for (int l = 0; l < 4; l++) set_auto(l, 1'b1);
    ready_mode = 1;
    wait_idle(40000);
    check(was_sent(e) && tb_sent[0] == 1000 && tb_sent[1] == 1000, "2000 envelopes and the event sent");
    check(last_dropped[2] == 3 && last_dropped[3] == 1, $sformatf(
          "event frame carries dropped 3 on lane 2 and 1 on lane 3 (%0d, %0d)", last_dropped[2], last_dropped[3]));
    flush_and_account("after exhaustion");
    end_test();
  endtask

  // Error injection into the stored word. The unit names no test hook, so
  // the memory is reached by its hierarchical name: 64 DP16KD of 2,048 x 9
  // behind ebr_outreg, eight per codeword, block b holding word bits
  // [9b+8:9b].
  int flip_count = 0;
  int flip_addr = 0;
  int flip_position = 0;
`ifdef POOL_INFERRED_MEMORY
  always @(flip_count)
    if (flip_count != 0) u_buf.pool[flip_addr][flip_position] = ~u_buf.pool[flip_addr][flip_position];
`else
  genvar block;
  generate
    for (block = 0; block < 64; block++) begin : pool_flip
      always @(flip_count)
        if (flip_count != 0 && flip_position / 9 == block)
          u_buf.pool[block / 8].group.block[block % 8].ram.mem[flip_addr][flip_position % 9] =
            ~u_buf.pool[block / 8].group.block[block % 8].ram.mem[flip_addr][flip_position % 9];
    end
  endgenerate
`endif

  task automatic flip_bit(input int id, input int position);
    flip_addr = acc_addr[acc_of(id)];
    flip_position = position;
    flip_count++;
    #0.01;
  endtask

  task automatic test_secded();
    int ids [0:5];
    int corr_before, unc_before;
    begin_test("SECDED correction and detection");
    set_ring_size(5, 1);
    void'(send_data(0, 5, 1'b0));
    void'(send_data(0, 5, 1'b0));
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    for (int i = 0; i < 6; i++) ids[i] = send_data(0, 5, 1'b0);
    wait_queued(500);
    repeat (10) @(posedge link_clk);
    corr_before = stat_count[12];
    unc_before = stat_count[13];

    // Single data bit, single check bit, overall parity bit
    flip_bit(ids[0], 72 * 3 + 17);
    flip_bit(ids[1], 72 * 6 + 64 + 2);
    flip_bit(ids[2], 72 * 0 + 71);
    for (int i = 0; i < 3; i++) acc_corr[acc_of(ids[i])] = 1'b1;
    acc_corr[acc_of(ids[4])] = 1'b1;
    // Double error in one codeword: data passed as read and flagged
    flip_bit(ids[3], 72 * 4 + 5);
    flip_bit(ids[3], 72 * 4 + 40);
    acc_flip[acc_of(ids[3])][64 * 4 + 5] = 1'b1;
    acc_flip[acc_of(ids[3])][64 * 4 + 40] = 1'b1;
    acc_uncorr[acc_of(ids[3])] = 1'b1;
    // One single error in each codeword
    for (int i = 0; i < 8; i++) flip_bit(ids[4], 72 * i + 7 * i + 3);
    // Double error in the check bits
    flip_bit(ids[5], 72 * 2 + 65);
    flip_bit(ids[5], 72 * 2 + 68);
    acc_uncorr[acc_of(ids[5])] = 1'b1;

    set_auto(5, 1'b1);
    reader_position(5, 2);
    wait_idle(2000);
    for (int i = 0; i < 6; i++) check(was_sent(ids[i]), $sformatf("envelope %0d with errors sent", i));
    check(stat_count[12] - corr_before == 4, $sformatf("4 corrected reads counted, %0d",
                                                       stat_count[12] - corr_before));
    check(stat_count[13] - unc_before == 2, $sformatf("2 uncorrectable reads counted, %0d",
                                                      stat_count[13] - unc_before));
    check(rd_corr_count == 4 && rd_unc_count == 2, "rd_corrected and rd_uncorrectable per read");
    end_test();
  endtask

  // ==========================================================================
  // Data meeting an event placement
  // ==========================================================================
  localparam int STOPPED_LANE = 12;
  localparam int OFFSET_SPAN  = 64;
  int offset_seen [0:OFFSET_SPAN-1];
  int case_before [$];
  int case_after  [$];
  int case_events [$];
  int case_ids    [$];
  int case_total  = 0;
  logic [31:0] pick_state = 32'h1234_5678;

  function automatic int pick(input int range);
    pick_state = pick_state * 32'd1103515245 + 32'd12345;
    return int'(pick_state[30:16]) % range;
  endfunction

  // The stopped lane is left with no free host slot and one envelope queued
  task automatic stop_lane();
    int first, second;
    reader_position(STOPPED_LANE, tb_sent[STOPPED_LANE]);
    first  = send_data(2, STOPPED_LANE, 1'b0);
    second = send_data(2, STOPPED_LANE, 1'b0);
    wait_queued(500);
    wait_sent(second, 500);
    case_ids.push_back(first);
    case_ids.push_back(second);
    case_ids.push_back(send_data(2, STOPPED_LANE, 1'b0));
    wait_queued(500);
  endtask

  // Data on port 1 is held until the first event has been accepted on port
  // 0 and then released after delay decode clocks. A delay of -1 lets the
  // data contend with the event from the start.
  task automatic event_case(input string label, input int delay, input logic [15:0] mask1,
                            input logic [15:0] mask2, input bit stopped);
    int target, tries, event_index;
    logic [15:0] lanes;
    test_name = $sformatf("%s, delay %0d", label, delay);
    case_events.delete();
    case_ids.delete();
    if (stopped) stop_lane();

    // Feed
    hold[1] = (delay >= 0);
    @(negedge decode_clk);
    target = acc_count + case_before.size() + 1;
    foreach (case_before[i]) case_ids.push_back(send_data(0, case_before[i], 1'b0));
    case_events.push_back(send_event(0, 2, mask1, case_total));
    if (mask2 != 0) case_events.push_back(send_event(0, 3, mask2, case_total));
    foreach (case_after[i]) case_ids.push_back(send_data(1, case_after[i], 1'b0));
    if (delay >= 0) begin
      tries = 0;
      while (acc_count < target && tries < 200) begin
        @(negedge decode_clk);
        tries++;
      end
      repeat (delay) @(negedge decode_clk);
      hold[1] = 1'b0;
    end
    wait_queued(3000);

    // Drain
    tries = 0;
    while (stopped && lane_head[STOPPED_LANE] != lane_tail[STOPPED_LANE] && tries < 20) begin
      reader_position(STOPPED_LANE, tb_sent[STOPPED_LANE]);
      repeat (30) @(posedge link_clk);
      tries++;
    end
    wait_idle(4000);
    repeat (20) @(posedge link_clk);

    // Every envelope once, every event once per lane
    foreach (case_ids[i])
      check_quiet(was_sent(case_ids[i]), $sformatf("envelope id %0d for lane %0d never sent",
                                                   case_ids[i], acc_lane[acc_of(case_ids[i])]));
    foreach (case_events[i]) begin
      int n;
      n = acc_of(case_events[i]);
      check_quiet(acc_event_lanes[n] == acc_mask[n],
                  $sformatf("event id %0d sent to lanes %h of %h in %0d frames", case_events[i],
                            acc_event_lanes[n], acc_mask[n], acc_event_frames[n]));
    end
    for (int l = 0; l < 16; l++)
      check_quiet(lane_head[l] == lane_tail[l],
                  $sformatf("lane %0d holds %0d entries never sent", l, lane_tail[l] - lane_head[l]));
    check_quiet(status_pool[29:24] == 0 && status_pool[23:12] == 0,
                $sformatf("drained pool still holds %0d events and %0d data words",
                          status_pool[29:24], status_pool[23:12]));

    // Descriptor offsets from the first event
    event_index = acc_of(case_events[0]);
    lanes = mask1 | mask2;
    foreach (case_ids[i]) begin
      int n, offset;
      n = acc_of(case_ids[i]);
      offset = acc_desc_cycle[n] - acc_desc_cycle[event_index];
      if (lanes[acc_lane[n]] && offset >= 0 && offset < OFFSET_SPAN) offset_seen[offset]++;
    end
    case_total++;
  endtask

  task automatic event_sweep(input string label, input logic [15:0] mask1, input logic [15:0] mask2,
                             input bit stopped);
    begin_test(label);
    for (int delay = -1; delay <= 26; delay++) begin
      ready_mode = (delay % 2 == 0) ? 1 : 2;
      if (delay % 3 == 0) @(posedge link_clk);
      event_case(label, delay, mask1, mask2, stopped);
    end
    ready_mode = 1;
    test_name = label;
    end_test();
  endtask

  task automatic test_event_meets_data();
    int lowest, missing;
    begin_test("data during event placement");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, l == STOPPED_LANE ? 1 : 4);
      set_auto(l, l != STOPPED_LANE);
    end
    for (int i = 0; i < OFFSET_SPAN; i++) offset_seen[i] = 0;
    events_released = 0;
    events_done = 0;
    case_total = 0;
    strict_lanes = 1'b1;
    event_watch = 1'b1;

    case_before = {};
    case_after  = '{5, 5, 6, 9};
    event_sweep("event to empty lanes, data behind it", 16'h0068, 16'h0000, 1'b0);

    case_before = '{3, 3, 3, 5, 5, 10};
    case_after  = '{3, 5, 10, 6};
    event_sweep("event to lanes holding data, data behind it", 16'h0468, 16'h0000, 1'b0);

    case_before = '{5};
    case_after  = '{12, 5, 12, 6};
    event_sweep("event to a lane without a free host slot", 16'h1060, 16'h0000, 1'b1);

    case_before = '{3, 6};
    case_after  = '{5, 6, 3, 10, 5};
    event_sweep("two events back to back", 16'h0068, 16'h0460, 1'b0);

    case_before = '{0, 7, 15};
    case_after  = '{15, 0, 12, 7, 8};
    event_sweep("event to all sixteen lanes", 16'hFFFF, 16'h0000, 1'b1);

    // Random cases
    begin_test("data during event placement, random");
    for (int c = 0; c < 160; c++) begin
      logic [15:0] mask1, mask2, lanes;
      bit stopped;
      int count;
      stopped = pick(4) == 0;
      mask1 = pick(65536);
      mask2 = (pick(3) == 0) ? pick(65536) : 0;
      if (!stopped) begin
        mask1[STOPPED_LANE] = 1'b0;
        mask2[STOPPED_LANE] = 1'b0;
      end
      if (mask1 == 0) mask1[pick(12)] = 1'b1;
      lanes = mask1 | mask2;
      case_before = {};
      case_after = {};
      count = pick(6);
      for (int i = 0; i < count; i++) begin
        int l;
        l = pick(16);
        if (l == STOPPED_LANE && !stopped) l = 2;
        case_before.push_back(l);
      end
      count = 1 + pick(6);
      for (int i = 0; i < count; i++) begin
        int l;
        l = pick(16);
        while (pick(4) != 0 && !lanes[l]) l = pick(16);
        if (l == STOPPED_LANE && !stopped) l = 2;
        case_after.push_back(l);
      end
      ready_mode = 1 + pick(2);
      repeat (pick(3)) @(posedge link_clk);
      event_case("data during event placement, random", pick(28) - 1, mask1, mask2, stopped);
    end
    ready_mode = 1;
    test_name = "data during event placement, random";
    end_test();

    // Offsets reached
    test_name = "data during event placement, offsets";
    lowest = -1;
    missing = 0;
    for (int i = 0; i < OFFSET_SPAN; i++) if (lowest < 0 && offset_seen[i] != 0) lowest = i;
    for (int i = (lowest < 0 ? 0 : lowest); i <= 40; i++) if (offset_seen[i] == 0) missing++;
    $display("INFO [%s] %0d cases, data descriptors from %0d clocks after the event, %0d offsets up to 40 missing",
             test_name, case_total, lowest, missing);
    check(lowest >= 0 && lowest <= 4 && missing == 0,
          $sformatf("data descriptors at every offset from %0d to 40 clocks after an event, %0d missing",
                    lowest, missing));
    strict_lanes = 1'b0;
    event_watch = 1'b0;
  endtask

  // A data descriptor taken once the event frame has started, and with it
  // taken the lane's last slot, must be judged against the cap of 32 of a
  // lane without room. The frame starts up to a frame ahead of its read, so
  // the start is taken from the lane's no-slot flag.
  task automatic test_event_room_edge();
    int first, event_id, n, read_at, start_at, late_total, late_sent, early_lost;
    int ids [$];
    begin_test("data judged after the event takes the last slot");
    set_ring_size(0, 4);
    set_auto(0, 1'b1);
    set_ring_size(13, 1);
    set_auto(13, 1'b0);
    first = send_data(0, 13, 1'b0);
    wait_sent(first, 500);

    // Event held back behind an offered frame and the one committed after
    // it, so that it starts only once the link is released
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    void'(send_data(0, 0, 1'b0));
    void'(send_data(0, 0, 1'b0));
    wait_queued(500);
    event_id = send_event(0, 2, 16'h2000, 0);
    for (int i = 0; i < 34; i++) ids.push_back(send_data(0, 13, 1'b0));
    wait_queued(3000);
    check(status_lanes[13] == 1'b0, "lane 13 keeps its last slot while the link is stalled");

    // Release the link with data streaming into the lane
    room_lost_at = -1;
    room_watch = 13;
    for (int i = 0; i < 30; i++) ids.push_back(send_data(1, 13, 1'b0));
    repeat (6) @(posedge decode_clk);
    ready_mode = 1;
    wait_queued(3000);
    wait_idle(2000);
    room_watch = -1;
    n = acc_of(event_id);
    read_at = acc_read_cycle[n];
    start_at = room_lost_at - 1;
    check(read_at >= 0 && acc_event_lanes[n] == 16'h2000,
          $sformatf("event sent to lane 13 with its last slot (read at %0d, lanes %h, lane sent count %0d)",
                    read_at, acc_event_lanes[n], tb_sent[13]));
    check(room_lost_at >= 0 && start_at <= read_at,
          $sformatf("event frame started at %0d, read at %0d", start_at, read_at));

    // Drain
    set_auto(13, 1'b1);
    wait_idle(20000);
    late_total = 0;
    late_sent = 0;
    early_lost = 0;
    foreach (ids[i]) begin
      int m;
      m = acc_of(ids[i]);
      if (acc_desc_cycle[m] >= start_at) begin
        late_total++;
        if (acc_sent[m]) late_sent++;
      end else if (i < 34 && !acc_sent[m]) begin
        early_lost++;
      end
    end
    $display("INFO [%s] event started %0d clocks before its read, %0d descriptors from the start, %0d of them accepted",
             test_name, read_at - start_at, late_total, late_sent);
    check(early_lost == 0, $sformatf("%0d envelopes queued behind the event while the lane had room not sent",
                                     early_lost));
    check(late_total > 0 && late_sent == 0,
          $sformatf("%0d of %0d descriptors taken from the event frame's start accepted into a lane without a slot",
                    late_sent, late_total));
    end_test();
  endtask

  // A lone event meets lane 0 as its room returns, while the lane is still
  // backlogged with data words. Lane 0 must take the event after them.
  task automatic test_event_beside_resumed_backlog();
    int event_id, last_early, offset;
    int early [$];
    bit strict_before;
    strict_before = strict_lanes;
    for (offset = 0; offset < 24; offset++) begin
      full_reset();
      begin_test($sformatf("event beside a resumed backlog, offset %0d", offset));
      strict_lanes = 1'b1;
      set_ring_size(0, 2);
      set_auto(0, 1'b0);
      set_ring_size(1, 3);
      set_auto(1, 1'b1);
      early.delete();
      for (int i = 0; i < 4; i++) early.push_back(send_data(0, 0, 1'b0));
      wait_queued(500);
      wait_idle(500);
      for (int i = 0; i < 10; i++) early.push_back(send_data(1, 0, 1'b0));
      wait_queued(1000);
      check(status_lanes[16] == 1'b1 && status_lanes[0] == 1'b1, "lane 0 backlogged without room");

      // event and returning room meet at a swept offset
      event_id = send_event(2, 3, 16'h0003, 0);
      repeat (offset) @(posedge link_clk);
      reader_position(0, tb_sent[0]);
      wait_idle(3000);
      set_auto(0, 1'b1);
      wait_idle(6000);

      last_early = -1;
      foreach (early[i]) begin
        check(was_sent(early[i]), $sformatf("lane 0 envelope %0d of %0d sent", i, early.size()));
        if (acc_frame[acc_of(early[i])] > last_early) last_early = acc_frame[acc_of(early[i])];
      end
      check(acc_lanes_left[acc_of(event_id)] == 0, "event sent to lanes 0 and 1");
      for (int f = 0; f < frame_count; f++)
        if (frame_kind[f] == 2 && frame_acc[f] == acc_of(event_id) && frame_mask[f][0])
          check(f > last_early, $sformatf("event frame %0d to lane 0 after its data (last at %0d)",
                                          f, last_early));
      end_test();
    end
    strict_lanes = strict_before;
  endtask

  // An event frame takes lane 3's last slot and stays offered while the
  // link is stalled. Drops to the lane over its cap of 32 must not hold the
  // descriptors behind them, and the frame carries them when it is taken.
  task automatic test_drops_beside_offered_event();
    int event_id, live_id, f;
    begin_test("drops beside an offered event frame");
    set_ring_size(3, 1);
    set_auto(3, 1'b0);
    set_auto(5, 1'b1);
    void'(send_data(0, 3, 1'b0));
    wait_queued(500);
    wait_idle(500);

    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    event_id = send_event(1, 3, 16'h0008, 0);
    wait_queued(500);
    repeat (20) @(posedge link_clk);
    check(frm_valid && frm_type == 3'd2, "event frame offered to the stalled link");
    for (int i = 0; i < 40; i++) void'(send_data(i % 3, 3, 1'b0));
    live_id = send_data(2, 5, 1'b0);
    wait_queued(3000);
    check(stat_count[4] == 8, $sformatf("8 drops at the cap of lane 3, %0d", stat_count[4]));

    ready_mode = 1;
    wait_idle(2000);
    check(was_sent(live_id), "lane 5 envelope behind the drops sent");
    f = acc_frame[acc_of(event_id)];
    check(f >= 0 && last_dropped[3] == 8 && cum_reported[3] == 8,
          $sformatf("event frame carries the 8 drops of lane 3 (%0d)", last_dropped[3]));
    set_auto(3, 1'b1);
    wait_idle(20000);
    end_test();
  endtask

  // Stopped lane holding 16 events, so that every later event is beyond the limit
  task automatic hold_sixteen_events(input int l);
    set_ring_size(l, 1);
    set_auto(l, 1'b0);
    void'(send_data(0, l, 1'b0));
    void'(send_data(0, l, 1'b0));
    wait_queued(500);
    wait_idle(500);
    for (int i = 0; i < 16; i++) void'(send_event(0, 2, 16'd1 << l, 0));
    wait_queued(2000);
    repeat (20) @(posedge link_clk);
    check(status_pool[29:24] == 16, $sformatf("stopped lane %0d holds 16 events, %0d held", l, status_pool[29:24]));
  endtask

  task automatic test_event_limit_backlog();
    int live_ids [$];
    int retracts [$];
    int late, peak, taken, backlog_head;
    bit overload;
    begin_test("events beyond 16 held, backlogged lane at credit 1");
    hold_sixteen_events(8);

    // Lane 5 backlogged with three words queued
    set_ring_size(5, 1);
    set_auto(5, 1'b0);
    void'(send_data(1, 5, 1'b0));
    void'(send_data(1, 5, 1'b0));
    backlog_head = send_data(1, 5, 1'b0);
    void'(send_data(1, 5, 1'b0));
    void'(send_data(1, 5, 1'b0));
    wait_queued(500);
    wait_idle(500);
    check(tb_sent[5] == 2 && status_lanes[21] == 1'b1, "lane 5 backlogged behind two slots");

    // Overload on live lanes 0 to 4
    for (int l = 0; l < 5; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    // The new sizes reach the credits through the room pipeline, eight
    // clocks a lane, and a lane that starts frames before that runs out of
    // its reset credit and is backlogged.
    repeat (150) @(posedge link_clk);
    for (int i = 0; i < 90; i++)
      for (int l = 0; l < 5; l++) live_ids.push_back(send_data(i % 2, l, 1'b0));
    repeat (60) @(posedge link_clk);
    reader_position(5, 1);
    check(!was_sent(backlog_head), "lane 5 at credit 1 waits behind the live heads");

    // A retract for lane 5 every microsecond
    peak = 0;
    overload = 1'b1;
    fork
      while (overload) begin
        @(posedge link_clk);
        if (status_pool[29:24] > peak) peak = status_pool[29:24];
      end
      begin
        for (int i = 0; i < 20; i++) begin
          retracts.push_back(send_event(2, 2, 16'h0020, 0));
          repeat (150) @(posedge link_clk);
        end
      end
    join_any
    check(!was_sent(live_ids[live_ids.size() - 1]), "live lanes still busy after the last retract");
    check(!was_sent(backlog_head), "lane 5 not served during the overload");
    wait_sent(live_ids[live_ids.size() - 1], 20000);
    wait_sent(backlog_head, 2000);
    wait_idle(2000);
    overload = 1'b0;
    @(posedge link_clk);

    // Reserve after the overload
    check(peak <= 16, $sformatf("events held peaked at %0d during the overload, 16 expected", peak));
    check(status_pool[29:24] == 16,
          $sformatf("only the stopped lane's 16 events held once lane 5 used its credit, %0d held",
                    status_pool[29:24]));
    late = send_event(0, 2, 16'h0004, 0);
    wait_queued(500);
    wait_sent(late, 2000);
    check(was_sent(late), "retract of running lane 2 after the overload held and sent");

    // Drain lanes 5 and 8
    set_auto(5, 1'b1);
    set_auto(8, 1'b1);
    reader_position(5, tb_sent[5]);
    reader_position(8, tb_sent[8]);
    wait_idle(20000);
    taken = 0;
    foreach (retracts[i]) if (acc_event_lanes[acc_of(retracts[i])][5]) taken++;
    check(taken == 0, $sformatf("backlogged lane 5 took %0d of 20 retracts beyond the limit", taken));
    check(cum_reported[5] == 20, $sformatf("20 retracts counted as dropped on lane 5, %0d", cum_reported[5]));
    end_test();
  endtask

  task automatic test_event_credit_edge();
    int exact_id, short_id, probe;
    begin_test("credit edge for an event beyond 16 held");
    hold_sixteen_events(8);

    // Lane 2 at credit 2, lane 3 at credit 1, both empty
    set_ring_size(2, 2);
    set_ring_size(3, 2);
    for (int i = 0; i < 2; i++) void'(send_data(0, 2, 1'b0));
    for (int i = 0; i < 3; i++) void'(send_data(0, 3, 1'b0));
    wait_queued(500);
    wait_idle(500);
    check(tb_sent[2] == 2 && tb_sent[3] == 3 && status_lanes[19:18] == 2'b00,
          "lanes 2 and 3 empty and not backlogged at credits 2 and 1");

    // Words 0 and events 0, so a credit of 2 takes the event and 1 does not
    exact_id = send_event(1, 2, 16'h0004, 0);
    short_id = send_event(1, 2, 16'h0008, 0);
    wait_queued(500);
    wait_idle(500);
    check(was_sent(exact_id), "lane 2 at credit 2 takes the event");
    check(!acc_event_lanes[acc_of(short_id)][3], "lane 3 at credit 1 does not take the event");

    set_auto(3, 1'b1);
    reader_position(3, tb_sent[3]);
    probe = send_data(1, 3, 1'b0);
    wait_queued(500);
    wait_sent(probe, 2000);
    check(cum_reported[3] == 1, $sformatf("lane 3 counts the dropped event, %0d", cum_reported[3]));

    // Link stalled with 14 and 15 words queued at a credit of 16
    set_auto(2, 1'b0);
    set_auto(3, 1'b0);
    set_ring_size(2, 4);
    set_ring_size(3, 4);
    reader_position(2, tb_sent[2]);
    reader_position(3, tb_sent[3]);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    for (int i = 0; i < 14; i++) void'(send_data(0, 2, 1'b0));
    for (int i = 0; i < 15; i++) void'(send_data(1, 3, 1'b0));
    wait_queued(1000);
    repeat (20) @(posedge link_clk);
    check(status_lanes[3:2] == 2'b00 && status_lanes[19:18] == 2'b00,
          "lanes 2 and 3 keep host room behind the stalled link");
    exact_id = send_event(2, 2, 16'h0004, 0);
    short_id = send_event(2, 2, 16'h0008, 0);
    wait_queued(500);
    ready_mode = 1;
    wait_idle(2000);
    check(was_sent(exact_id), "lane 2 with 14 words at credit 16 takes the event");
    check(!acc_event_lanes[acc_of(short_id)][3], "lane 3 with 15 words at credit 16 does not take the event");
    check(cum_reported[3] == 2, $sformatf("lane 3 counts its second dropped event, %0d", cum_reported[3]));

    set_auto(8, 1'b1);
    reader_position(8, tb_sent[8]);
    wait_idle(20000);
    end_test();
  endtask

  task automatic test_lane_reset();
    int id, free_before;
    begin_test("lane reset");
    set_ring_size(6, 1);
    set_auto(6, 1'b0);
    for (int i = 0; i < 12; i++) void'(send_data(0, 6, 1'b0));
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    check(tb_sent[6] == 2 && status_pool[23:12] == 10, "lane 6 holds 10 words without room");
    free_before = status_pool[11:0];
    for (int k = lane_head[6]; k < lane_tail[6]; k++) acc_vanish[lane_list[6][k]] = 1'b1;
    lane_head[6] = lane_tail[6];
    cfg_write(16'h0720, 32'h0040);
    tb_sent[6] = 0;
    tb_reader[6] = 0;
    repeat (100) @(posedge link_clk);
    check(status_pool[23:12] == 0, $sformatf("lane reset discards the 10 words (%0d held)", status_pool[23:12]));
    check(stat_count[11] == 10, $sformatf("10 discards counted, %0d", stat_count[11]));
    check(status_pool[11:0] == free_before + 10, "discarded words back on the free list");
    id = send_data(1, 6, 1'b0);
    wait_sent(id, 400);
    check(tb_sent[6] == 1 && last_dropped[6] == 0, "first frame after a lane reset: sequence 1, dropped 0");
    end_test();
  endtask

  // Decode domain reset alone, mid-traffic
  task automatic test_decode_reset();
    int idle_free, after_free, id, reset_at_desc, cycle_first;
    int vanished;
    begin_test("decode_clk reset alone");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 8);
      set_auto(l, 1'b1);
    end
    wait_idle(500);
    idle_free = status_pool[11:0];
    for (int i = 0; i < 300; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i + 5 * p) % 16, 1'b0));
    repeat (150) @(posedge decode_clk);
    #1 decode_rst = 1'b1;
    feed0.delete();
    feed1.delete();
    feed2.delete();

    // Envelopes whose descriptors have not crossed may be lost
    vanished = 0;
    for (int n = desc_count; n < acc_count; n++) begin
      acc_vanish[n] = 1'b1;
      vanished++;
    end
    for (int a = 0; a < WORDS; a++)
      if (addr_state[a] == 1) addr_state[a] = 3;
    repeat (10) @(posedge decode_clk);
    $display("INFO [%s] %0d envelopes in flight on the decode side at reset", test_name, vanished);
    check(ready_in_reset == 0, "no envN_ready or tok_gnt while decode_rst is asserted");
    check(!desc_valid, "no descriptor offered while the write side is in reset");

    // Access in the first clock after the reset
    id = send_data(0, 3, 1'b0);
    @(posedge decode_clk);
    decode_rst <= 1'b0;
    wait_sent(id, 2000);
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i + p) % 16, 1'b0));
    wait_queued(5000);
    wait_idle(5000);
    flush_and_account("after decode reset");
    wait_idle(500);
    after_free = status_pool[11:0];
    check(after_free == idle_free, $sformatf(
          "pool reclaims the decode side's words: %0d free when idle before, %0d after", idle_free, after_free));
    end_test();
  endtask

  // Link domain reset alone, mid-traffic
  task automatic test_link_reset();
    int id, first_after, lost, fed, pool_drops;
    begin_test("link_clk reset alone");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 8);
      set_auto(l, l != 3);
    end
    for (int i = 0; i < 300; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, ((i + 3 * p) % 15) + (((i + 3 * p) % 15) >= 3), 1'b0));
    repeat (200) @(posedge link_clk);
    #1 link_rst = 1'b1;
    repeat (10) @(posedge link_clk);
    check(link_reset_leaks == 0, "no desc_ready, free_valid, frm_valid, rd_en or tok_return in reset");

    // Everything accepted before the reset ends may be lost, and the lane
    // counts and ring sizes restart. The pool addresses are tracked no more.
    addr_strict = 1'b0;
    for (int a = 0; a < WORDS; a++) begin
      addr_state[a] = 0;
      addr_owner[a] = -1;
    end

    // Configuration write in the first clock after the reset
    @(posedge link_clk);
    first_after = acc_count;
    for (int n = 0; n < acc_count; n++) acc_vanish[n] = 1'b1;
    for (int l = 0; l < 16; l++) begin
      tb_sent[l] = 0;
      tb_reader[l] = 0;
      tb_size[l] = 2;
      cum_skipped[l] = 0;
      cum_reported[l] = 0;
    end
    link_rst <= 1'b0;
    cfg_valid <= 1'b1;
    cfg_addr  <= 16'h0703;
    cfg_data  <= 32'd4;
    @(posedge link_clk);
    cfg_valid <= 1'b0;
    tb_size[3] = 16;
    for (int l = 0; l < 16; l++) if (l != 3) set_ring_size(l, 8);
    wait_queued(20000);
    wait_idle(20000);

    // Ring size written in the first clock: 16 frames without a reader position
    for (int i = 0; i < 20; i++) void'(send_data(0, 3, 1'b0));
    wait_queued(2000);
    repeat (300) @(posedge link_clk);
    check(tb_sent[3] == 16, $sformatf("ring size written in the first clock after the reset: %0d frames, 16 expected",
                                      tb_sent[3]));
    set_auto(3, 1'b1);

    // Traffic after the reset must come through whole while every word is
    // reused. The load is above the link's rate, so envelopes beyond the
    // pool's data limit are dropped and counted.
    pool_drops = stat_count[5];
    for (int i = 0; i < 1200; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i * 5 + p) % 16, 1'b0));
    wait_queued(40000);
    wait_idle(40000);
    lost = 0;
    fed = 0;
    for (int n = first_after; n < acc_count; n++) begin
      fed++;
      if (!acc_sent[n] && !acc_vanish[n]) lost++;
    end
    pool_drops = stat_count[5] - pool_drops;
    $display("INFO [%s] %0d of %0d envelopes dropped at the pool's data limit", test_name, pool_drops, fed);
    check(lost == pool_drops, $sformatf("%0d of %0d envelopes accepted after the link reset never arrived, %0d dropped at the pool's data limit",
                                        lost, fed, pool_drops));
    flush_and_account("after link reset");
    end_test();
  endtask

  // Both resets together, as the crossings are wired, released in either order
  task automatic test_both_resets(input bit decode_first);
    int idle_free, id, first_after, lost, fed;
    begin_test(decode_first ? "both resets, decode released first" : "both resets, link released first");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 8);
      set_auto(l, 1'b1);
    end
    wait_idle(500);
    idle_free = status_pool[11:0];
    for (int i = 0; i < 300; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i + 7 * p) % 16, 1'b0));
    repeat (200) @(posedge link_clk);
    #1;
    decode_rst = 1'b1;
    link_rst = 1'b1;
    repeat (10) @(posedge link_clk);
    feed0.delete();
    feed1.delete();
    feed2.delete();
    check(ready_in_reset == 0 && link_reset_leaks == 0, "no transfer offered or accepted in reset");

    // Everything before the reset is lost, lanes restart at sequence 1
    for (int n = 0; n < acc_count; n++) acc_vanish[n] = 1'b1;
    desc_count = acc_count;
    first_after = acc_count;
    for (int l = 0; l < 16; l++) begin
      lane_head[l] = lane_tail[l];
      tb_sent[l] = 0;
      tb_reader[l] = 0;
      tb_size[l] = 2;
      cum_skipped[l] = 0;
      cum_reported[l] = 0;
    end
    for (int a = 0; a < WORDS; a++) begin
      addr_state[a] = 0;
      addr_owner[a] = -1;
    end

    // Envelope waiting in the first cycle after the write side's reset
    id = send_data(1, 6, 1'b0);
    if (decode_first) begin
      @(posedge decode_clk);
      decode_rst <= 1'b0;
      repeat (7) @(posedge link_clk);
      link_rst <= 1'b0;
    end else begin
      @(posedge link_clk);
      link_rst <= 1'b0;
      repeat (7) @(posedge decode_clk);
      decode_rst <= 1'b0;
    end
    wait_sent(id, 2000);
    check(tb_sent[6] == 1, "first envelope after the reset carries sequence word 1");
    for (int l = 0; l < 16; l++) set_ring_size(l, 8);
    for (int i = 0; i < 700; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, (i * 3 + p) % 16, 1'b0));
    wait_queued(40000);
    wait_idle(40000);
    lost = 0;
    fed = 0;
    for (int n = first_after; n < acc_count; n++) begin
      fed++;
      if (!acc_sent[n]) lost++;
    end
    check(lost == 0, $sformatf("%0d of %0d envelopes accepted after the reset never arrived", lost, fed));
    flush_and_account("after both resets");
    wait_idle(500);
    check(status_pool[11:0] == idle_free, $sformatf("pool whole again: %0d free when idle, %0d before",
                                                    status_pool[11:0], idle_free));
    end_test();
  endtask

  // ==========================================================================
  // Frame rate under load and age order
  // ==========================================================================
  // A data envelope other than frame f's could be proposed in the first
  // clock of f's offer: its descriptor was taken six clocks before and its
  // frame came after f
  function automatic bit successor_ready(input int f);
    for (int n = 0; n < acc_count; n++)
      if (!acc_class[n][1] && acc_desc_cycle[n] >= 0 && acc_desc_cycle[n] <= frame_offer_cycle[f] - 6 &&
          acc_frame[n] > f)
        return 1'b1;
    return 1'b0;
  endfunction

  // A data descriptor for the lane was taken in the clocks given
  function automatic bit lane_descriptor(input int l, input int from, input int to);
    for (int n = 0; n < acc_count; n++)
      if (!acc_class[n][1] && acc_lane[n] == l && acc_desc_cycle[n] >= from && acc_desc_cycle[n] <= to)
        return 1'b1;
    return 1'b0;
  endfunction

  // Offer of the frame after f, counted from f's take: 7 clocks, or 8 when
  // the take came in the first two clocks of f's offer, and 9 after an
  // event frame
  function automatic int offer_after(input int f);
    if (frame_kind[f] == 2) return 9;
    return (frame_take_cycle[f] - frame_offer_cycle[f] <= 1) ? 8 : 7;
  endfunction

  // Frames [first, last) under load. A frame whose successor could be
  // proposed in its first offer clock must be followed on time, unless a
  // descriptor for the successor's lane was in hand then, which makes the
  // proposal fail (datasheet 6.4).
  task automatic check_offer_gaps(input int first, input int last, input string what);
    int timed, late, blocked, worst;
    timed = 0;
    late = 0;
    blocked = 0;
    worst = 0;
    for (int f = first; f < last - 1; f++) begin
      int gap;
      gap = frame_offer_cycle[f + 1] - frame_take_cycle[f];
      if (!successor_ready(f)) continue;
      if (frame_kind[f + 1] == 1 && (frame_lane[f + 1] == frame_lane[f] ||
          lane_descriptor(frame_lane[f + 1], frame_offer_cycle[f] - 12, frame_offer_cycle[f] + 1))) begin
        blocked++;
        if (gap > worst) worst = gap;
        continue;
      end
      timed++;
      if (gap != offer_after(f)) begin
        late++;
        if (late <= 4)
          check(1'b0, $sformatf("frame %0d offered %0d clocks after the take of frame %0d (lane %0d), %0d expected",
                                f + 1, gap, f, frame_lane[f], offer_after(f)));
      end
    end
    $display("INFO [%s] %0d frames timed, %0d late; %0d after a frame of their lane or behind a descriptor for it, up to %0d clocks after the take",
             what, timed, late, blocked, worst);
    check(timed > 0 && late == 0, $sformatf("%0d of %0d frames offered later than 7 or 8 clocks after the take",
                                            late, timed));
  endtask

  // Sixteen or three lanes fed by three ports at the decoders' entry rate
  // of 32-byte entries (one envelope in eight decode clocks each), over
  // twice the link's frame rate, with an always-ready or a link_tx-like
  // consumer
  task automatic test_sustained_load(input int mode, input int lanes);
    int first, first_slots, first_starved;
    string what;
    if (mode == 1) what = $sformatf("sustained load, always ready, %0d lanes", lanes);
    else what = $sformatf("sustained load, link_tx-like consumer, %0d lanes", lanes);
    begin_test(what);
    for (int l = 0; l < 16; l++) set_ring_size(l, 10);
    wait_idle(200);
    strict_lanes = 1'b1;
    feed_pace = 8;
    ready_mode = mode;
    first = frame_count;
    first_slots = link_slots;
    first_starved = starved_slots;
    for (int i = 0; i < 200; i++)
      for (int p = 0; p < 3; p++) void'(send_data(p, pick(lanes), 1'b0));
    wait_queued(20000);
    wait_idle(20000);
    check(frame_count - first == 600, $sformatf("%0d of 600 envelopes sent", frame_count - first));
    for (int l = 0; l < 16; l++)
      check_quiet(lane_head[l] == lane_tail[l],
                  $sformatf("lane %0d holds %0d envelopes never sent", l, lane_tail[l] - lane_head[l]));
    check_offer_gaps(first, frame_count, what);
    if (mode == 4) begin
      $display("INFO [%s] %0d link frames, %0d idle while envelopes were queued", what,
               link_slots - first_slots, starved_slots - first_starved);
      check(starved_slots == first_starved,
            $sformatf("%0d link frames idle while envelopes were queued", starved_slots - first_starved));
    end
    ready_mode = 1;
    feed_pace = 0;
    strict_lanes = 1'b0;
    end_test();
  endtask

  // One lane with host room is offered a data envelope every period
  // clocks. A frame whose successor was offered 24 clocks or more before its
  // own offer must be followed at V + 9 or T + 7, whichever is later (offer
  // V, take T), because a lane sends one frame every nine clocks on the
  // normal path (ring manager datasheet 5). Frames of an empty lane follow the envelopes and
  // are not timed. The 24 clocks cover the write side, the crossing
  // and the 11 clocks from a descriptor to a commit. A reader position of
  // the lane in between may cost one clock. The positions come every 768
  // clocks, as the bridge's return link repeats them.
  task automatic test_single_lane_rate(input int period, input int mode);
    int first, first_acc, first_starved, count, held_at_end;
    int timed, late, early, close, slipped, worst, gap_sum;
    int pushed [$];
    real desc_interval, offer_interval;
    string what, consumer;
    count = 2100;
    if (mode == 1) consumer = "always ready";
    else consumer = "link_tx-like consumer";
    what = $sformatf("one lane sends a frame every nine clocks, an envelope every %0d clocks, %s",
                     period, consumer);
    begin_test(what);
    set_ring_size(0, 12);
    set_auto(0, 1'b1);
    auto_spacing = 768;
    wait_idle(200);
    strict_lanes = 1'b1;
    ready_mode = mode;
    first = frame_count;
    first_acc = acc_count;
    first_starved = starved_slots;
    rate_positions.delete();
    rate_held = 0;
    rate_held_peak = 0;
    rate_lane = 0;

    // Offer
    for (int i = 0; i < count; i++) begin
      void'(send_data(0, 0, 1'b0));
      pushed.push_back(link_cycle);
      rate_held++;
      repeat (period) @(posedge link_clk);
    end
    held_at_end = rate_held;
    wait_queued(40000);
    wait_idle(40000);
    rate_lane = -1;
    check(frame_count - first == count, $sformatf("%0d of %0d envelopes sent", frame_count - first, count));
    check(lane_head[0] == lane_tail[0],
          $sformatf("lane 0 holds %0d envelopes never sent", lane_tail[0] - lane_head[0]));

    // Descriptors taken as often as envelopes are offered
    desc_interval = real'(acc_desc_cycle[acc_count - 1] - acc_desc_cycle[first_acc]) / (count - 1);
    $display("INFO [%s] descriptors taken every %0.3f clocks on average", what, desc_interval);
    check(desc_interval < period + 0.05,
          $sformatf("descriptors taken every %0.3f clocks, envelopes offered every %0d", desc_interval, period));

    // Offer rate of the lane
    timed = 0;
    late = 0;
    early = 0;
    close = 0;
    slipped = 0;
    worst = 0;
    gap_sum = 0;
    for (int f = first; f < frame_count - 1; f++) begin
      int offer, take, next, expected;
      bit position;
      offer = frame_offer_cycle[f];
      take = frame_take_cycle[f];
      next = frame_offer_cycle[f + 1];
      if (next - offer < 9) close++;
      if (pushed[f + 1 - first] > offer - 24) continue;
      timed++;
      gap_sum += next - offer;
      expected = (offer + 9 > take + 7) ? offer + 9 : take + 7;
      if (next - expected > worst) worst = next - expected;
      if (next == expected) continue;
      if (next < expected) begin
        early++;
        if (early <= 4)
          check(1'b0, $sformatf("frame %0d offered %0d clocks after the offer and %0d after the take of frame %0d, %0d expected",
                                f + 1, next - offer, next - take, f, expected - take));
        continue;
      end
      position = 1'b0;
      foreach (rate_positions[k])
        if (rate_positions[k] >= offer - 9 && rate_positions[k] <= next) position = 1'b1;
      if (next == expected + 1 && position) begin
        slipped++;
        continue;
      end
      late++;
      if (late <= 4)
        check(1'b0, $sformatf("frame %0d offered %0d clocks after the offer and %0d after the take of frame %0d, %0d expected",
                              f + 1, next - offer, next - take, f, expected - take));
    end
    $display("INFO [%s] %0d frames with the next envelope offered in time, %0d late, %0d one clock late beside a reader position, worst %0d clocks over, %0.2f clocks from offer to offer",
             what, timed, late, slipped, worst, timed > 0 ? real'(gap_sum) / timed : 0.0);
    offer_interval = real'(frame_offer_cycle[frame_count - 1] - frame_offer_cycle[first]) / (count - 1);
    $display("INFO [%s] frames offered every %0.3f clocks on average, %0d less than 9 clocks after the one before",
             what, offer_interval, close);
    $display("INFO [%s] %0d envelopes held at the end of the offer, at most %0d", what, held_at_end, rate_held_peak);
    check(early == 0 && late == 0,
          $sformatf("%0d of %0d frames offered earlier and %0d later than V + 9 or T + 7 with the next envelope waiting",
                    early, timed, late));

    // Above the link's rate a link_tx-like consumer holds the lane to one
    // frame every nine clocks and the rest queue. An always-ready consumer
    // takes each frame in its first clock, and the idle path then offers the
    // next one eight clocks after the take, so the lane follows its load.
    if (period < 9 && mode != 1) begin
      check(timed >= count / 2, $sformatf("only %0d of %0d frames had the next envelope offered in time", timed, count));
      check(offer_interval > 8.95 && offer_interval < 9.05,
            $sformatf("frames offered every %0.3f clocks on average with envelopes every %0d, 9 expected",
                      offer_interval, period));
    end
    if (period < 9 && mode == 1)
      check(offer_interval < period + 0.05,
            $sformatf("frames offered every %0.3f clocks on average with envelopes every %0d", offer_interval, period));

    // An envelope takes about 32 clocks from its offer to its take: the
    // write side and the crossing, 14 clocks in the ring manager and up to
    // nine for a link_tx-like take. At one envelope in nine clocks the lane
    // therefore holds at most five.
    if (period >= 9)
      check(rate_held_peak <= 5, $sformatf("lane 0 held up to %0d envelopes at one every %0d clocks, 5 allowed",
                                           rate_held_peak, period));
    if (mode == 4)
      check(starved_slots == first_starved,
            $sformatf("%0d link frames idle while envelopes were queued", starved_slots - first_starved));
    ready_mode = 1;
    auto_spacing = 0;
    set_auto(0, 1'b0);
    strict_lanes = 1'b0;
    end_test();
  endtask

  // Lane 6 holds the oldest head and lane 1 a younger one when a further
  // descriptor for lane 6 is taken, at a swept offset. Lane 6 must keep its
  // turn (datasheet 6.4).
  task automatic test_age_with_descriptor();
    int x, older, younger, later, covered;
    begin_test("oldest head keeps its turn with a descriptor in hand");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    strict_lanes = 1'b1;
    covered = 0;
    for (int offset = 0; offset < 32; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      hold[1] = 1'b1;
      @(negedge decode_clk);
      x       = send_data(0, 3, 1'b0);
      older   = send_data(0, 6, 1'b0);
      younger = send_data(0, 1, 1'b0);
      later   = send_data(1, 6, 1'b0);
      while (!(id_to_acc[younger] >= 0 && id_to_acc[younger] < acc_count)) @(negedge decode_clk);
      repeat (offset / 2) @(negedge decode_clk);
      hold[1] = 1'b0;
      wait_queued(500);
      wait_idle(500);
      check_quiet(was_sent(x) && was_sent(older) && was_sent(younger) && was_sent(later),
                  $sformatf("offset %0d: not every envelope sent", offset));
      check_quiet(acc_frame[acc_of(older)] < acc_frame[acc_of(younger)] &&
                  acc_frame[acc_of(younger)] < acc_frame[acc_of(later)],
                  $sformatf("offset %0d: frames %0d (lane 6, oldest), %0d (lane 1), %0d (lane 6, newest) out of age order",
                            offset, acc_frame[acc_of(older)], acc_frame[acc_of(younger)], acc_frame[acc_of(later)]));
      // The later descriptor came after the older head was queued and
      // before its frame could have been committed
      if (acc_desc_cycle[acc_of(later)] >= acc_desc_cycle[acc_of(older)] + 3 &&
          acc_desc_cycle[acc_of(later)] <= frame_offer_cycle[acc_frame[acc_of(older)]] - 7)
        covered++;
    end
    $display("INFO [%s] %0d of 32 offsets with the descriptor taken while lane 6 waited for its commit",
             test_name, covered);
    check(covered > 0, "no offset put the descriptor before the commit of lane 6");
    ready_mode = 1;
    strict_lanes = 1'b0;
    end_test();
  endtask

  // ==========================================================================
  // Age turn of events and successors
  // ==========================================================================
  // Frames [first, first + count) against the ids in enqueue order, an
  // event taking one or more frames whose masks add up to its lanes
  task automatic check_frame_order(input int first, input int ids [$], input string what);
    int f, misses;
    f = first;
    misses = 0;
    foreach (ids[i]) begin
      int n;
      n = acc_of(ids[i]);
      if (acc_class[n][1]) begin
        logic [15:0] lanes;
        int parts;
        lanes = '0;
        parts = 0;
        while (f < frame_count && frame_kind[f] == 2 && frame_acc[f] == n) begin
          lanes |= frame_mask[f];
          parts++;
          f++;
        end
        if (lanes != acc_mask[n] && misses < 4)
          check(1'b0, $sformatf("%s: event id %0d expected as frame %0d after %0d older frames, its frames there cover lanes %h of %h (frame %0d is id %0d)",
                                what, ids[i], f - parts, i, lanes, acc_mask[n], f,
                                (f < frame_count && frame_acc[f] >= 0) ? acc_data[frame_acc[f]][127:96] : -1));
        if (lanes != acc_mask[n]) misses++;
        if (parts > 1) $display("INFO [%s] %s: event id %0d sent in %0d frames", test_name, what, ids[i], parts);
      end else begin
        if (!(f < frame_count && frame_kind[f] == 1 && frame_acc[f] == n)) begin
          if (misses < 4)
            check(1'b0, $sformatf("%s: frame %0d is %s, expected id %0d (lane %0d, %0d in enqueue order)",
                                  what, f, (f >= frame_count) ? "missing" :
                                  (frame_kind[f] == 2) ? $sformatf("event id %0d", acc_data[frame_acc[f]][63:32]) :
                                  $sformatf("id %0d of lane %0d", acc_data[frame_acc[f]][127:96], frame_lane[f]),
                                  ids[i], acc_lane[n], i));
          misses++;
        end
        f++;
      end
    end
    check(misses == 0, $sformatf("%s: %0d frames away from their place in age order", what, misses));

    // Younger frames ahead of each event and older frames behind it
    foreach (ids[i]) begin
      int n, event_first, ahead, behind;
      n = acc_of(ids[i]);
      if (!acc_class[n][1]) continue;
      event_first = -1;
      for (int g = first; g < frame_count && event_first < 0; g++)
        if (frame_kind[g] == 2 && frame_acc[g] == n) event_first = g;
      ahead = 0;
      behind = 0;
      foreach (ids[k]) begin
        if (k > i && acc_frame[acc_of(ids[k])] < event_first) ahead++;
        if (k < i && acc_frame[acc_of(ids[k])] > event_first) behind++;
      end
      check(event_first >= 0 && ahead == 0 && behind == 0,
            $sformatf("%s: event id %0d sent as frame %0d, behind %0d younger data frames and ahead of %0d older ones",
                      what, ids[i], event_first - first, ahead, behind));
    end
  endtask

  // consumers and older head counts of the event age runs
  int age_turn_modes [2] = '{1, 4};
  int age_turn_older [2] = '{8, 3};

  // Lanes 0 to 7 hold data older than an event for lanes 8 to 11, and data
  // younger than it is queued behind it and in every lane. With older_own
  // set, lane 8 holds an older word ahead of the event as well. The
  // younger data is queued once the event has been placed and the link is
  // stalled meanwhile, so every decision after the first sees all heads.
  task automatic test_event_age_turn(input int mode, input int older_count, input bit older_own);
    int ids [$];
    int old_lanes [0:7];
    int young_lanes [0:15];
    int first;
    string what;
    what = $sformatf("%0d older", older_count);
    if (older_own) what = {what, ", one in lane 8"};
    if (mode == 1) what = {what, ", always ready"};
    else what = {what, ", link_tx-like"};
    begin_test($sformatf("event takes its age turn, %s", what));
    old_lanes = '{5, 2, 7, 0, 3, 6, 1, 4};
    young_lanes = '{8, 12, 0, 9, 13, 1, 10, 14, 2, 11, 15, 3, 8, 4, 12, 9};
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    strict_lanes = 1'b1;
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    first = frame_count;

    // Older data and the event
    for (int i = 0; i < older_count; i++) ids.push_back(send_data(0, old_lanes[i], 1'b0));
    if (older_own) ids.push_back(send_data(0, 8, 1'b0));
    ids.push_back(send_event(0, 3, 16'h0F00, 1));
    wait_queued(1000);
    repeat (40) @(posedge link_clk);

    // Younger data, behind the event and beside it
    for (int i = 0; i < 16; i++) ids.push_back(send_data(0, young_lanes[i], 1'b0));
    wait_queued(1000);
    repeat (20) @(posedge link_clk);
    ready_mode = mode;
    wait_idle(4000);
    check(frame_count - first >= ids.size(),
          $sformatf("%s: %0d frames for %0d envelopes", what, frame_count - first, ids.size()));
    check_frame_order(first, ids, what);
    ready_mode = 1;
    strict_lanes = 1'b0;
    end_test();
  endtask

  // Lane 6 holds the two oldest words, and a younger head for lane 1 is
  // queued at a swept offset so that it meets lane 6's successor on its way
  // to the head. With with_descriptor set, a further descriptor for lane 6
  // follows the younger head at the same offset, so lane 6 may also have a
  // descriptor in hand. Lane 6's second word must go before the younger
  // head (datasheet 6.4).
  task automatic test_age_with_successor(input bit with_descriptor);
    int x, first_word, second_word, younger, later, met, covered;
    int ids [$];
    if (with_descriptor) begin_test("oldest head keeps its turn after a start, descriptor in hand");
    else begin_test("oldest head keeps its turn after a start");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    strict_lanes = 1'b1;
    covered = 0;
    met = 0;
    for (int offset = 0; offset < 48; offset++) begin
      int first, base, f1, f2;
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      wait_idle(500);
      first = frame_count;
      base = acc_count;
      hold[1] = 1'b1;
      @(negedge decode_clk);
      x           = send_data(0, 3, 1'b0);
      first_word  = send_data(0, 6, 1'b0);
      second_word = send_data(0, 6, 1'b0);
      younger     = send_data(1, 1, 1'b0);
      if (with_descriptor) later = send_data(1, 6, 1'b0);
      while (acc_count < base + 3) @(negedge decode_clk);
      repeat (offset / 2) @(negedge decode_clk);
      hold[1] = 1'b0;
      wait_queued(500);
      wait_idle(500);
      ids.delete();
      ids.push_back(x);
      ids.push_back(first_word);
      ids.push_back(second_word);
      ids.push_back(younger);
      if (with_descriptor) ids.push_back(later);
      check_quiet(frame_count - first == ids.size(),
                  $sformatf("offset %0d: %0d frames for %0d envelopes", offset, frame_count - first, ids.size()));
      f1 = acc_frame[acc_of(first_word)];
      f2 = acc_frame[acc_of(second_word)];
      check_quiet(f1 < f2 && f2 < acc_frame[acc_of(younger)] &&
                  (!with_descriptor || acc_frame[acc_of(younger)] < acc_frame[acc_of(later)]),
                  $sformatf("offset %0d: frames %0d, %0d (lane 6), %0d (lane 1, younger), %0d (lane 6, newest) out of age order, younger descriptor %0d clocks before the offer of lane 6's first word",
                            offset, f1, f2, acc_frame[acc_of(younger)],
                            with_descriptor ? acc_frame[acc_of(later)] : -1,
                            frame_offer_cycle[f1] - acc_desc_cycle[acc_of(younger)]));

      // The younger descriptor came between the commit of the first word
      // and the offer of the second, so its head met the successor
      if (f1 >= 0 && f2 >= 0 &&
          acc_desc_cycle[acc_of(younger)] >= frame_offer_cycle[f1] - 7 &&
          acc_desc_cycle[acc_of(younger)] <= frame_offer_cycle[f2] - 7)
        met++;
      if (with_descriptor && f1 >= 0 && f2 >= 0 &&
          acc_desc_cycle[acc_of(later)] <= frame_offer_cycle[f2] - 7)
        covered++;
    end
    $display("INFO [%s] %0d of 48 offsets with the younger head queued while lane 6's successor was on its way, %0d with a lane 6 descriptor in hand before its commit",
             test_name, met, covered);
    check(met > 0, "no offset queued the younger head while lane 6's successor was on its way");
    if (with_descriptor) check(covered > 0, "no offset put a lane 6 descriptor before the commit of its second word");
    ready_mode = 1;
    strict_lanes = 1'b0;
    end_test();
  endtask

  // Single takes on request
  task automatic take_one(input int limit);
    int count, t;
    count = frame_count;
    @(negedge link_clk);
    ready_pulses = 1;
    t = 0;
    while (frame_count == count && t < limit) begin
      @(negedge link_clk);
      t++;
    end
    ready_pulses = 0;
    check(t < limit, $sformatf("no frame taken within %0d clocks", limit));
  endtask

  task automatic wait_offer(input int limit);
    int t;
    t = 0;
    while (!frm_valid && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("no frame offered within %0d clocks", limit));
  endtask

  task automatic get_token(input int c);
    bit got;
    tok_req[c] = 1'b1;
    wait_grant(c, 100, got);
    check(got, $sformatf("token granted to channel %0d", c));
  endtask

  // While a data frame is offered, the next live frame starts: its lane's
  // credit, sent count and dropped count are taken before the offered
  // frame is taken (datasheet 6.6). A reissue behind an offered frame is
  // parked instead, and starts only after the gate that follows the take.
  task automatic test_start_before_read();
    int x, r, z, w, y, returns, drops, f;
    begin_test("frame start ahead of its read");
    set_ring_size(5, 1);
    set_auto(5, 1'b0);
    ready_mode = 3;
    repeat (4) @(posedge link_clk);

    // Credit of the live frame behind an offered one
    x = send_data(0, 5, 1'b0);
    wait_queued(500);
    wait_offer(200);
    y = send_data(1, 5, 1'b0);
    wait_queued(500);
    repeat (20) @(posedge link_clk);
    check(frm_valid && frame_count == 0, "first frame still offered");
    check(status_lanes[5] == 1'b1, "lane 5 without host room once the second of its two slots is started");
    take_one(100);
    wait_offer(100);
    check(frame_offer_cycle[0] >= 0 && link_cycle - frame_take_cycle[0] <= 8,
          $sformatf("second frame offered %0d clocks after the take", link_cycle - frame_take_cycle[0]));
    take_one(100);
    check(was_sent(x) && was_sent(y) && tb_sent[5] == 2, "both frames sent with sequence words 1 and 2");
    check(frame_offer_cycle[1] - frame_take_cycle[0] == 7,
          $sformatf("second frame offered %0d clocks after a late take, 7 expected",
                    frame_offer_cycle[1] - frame_take_cycle[0]));
    z = send_data(0, 5, 1'b0);
    wait_queued(500);
    repeat (40) @(posedge link_clk);
    check(!frm_valid && !was_sent(z), "third envelope waits for a slot");
    set_auto(5, 1'b1);
    take_one(200);
    check(was_sent(z) && tb_sent[5] == 3, "third envelope sent after the reader position");

    // Reissue behind an offered frame of its lane
    set_ring_size(7, 4);
    set_auto(7, 1'b1);
    x = send_data(0, 7, 1'b0);
    wait_queued(500);
    wait_offer(200);
    get_token(1);
    returns = tok_returns;
    r = send_data(1, 7, 1'b1);
    wait_queued(500);
    check(frm_valid && !was_sent(x), "lane 7 frame still offered");
    check(tok_returns == returns,
          $sformatf("%0d credit returns while the frame ahead is offered, 0 expected for a parked reissue",
                    tok_returns - returns));
    take_one(100);
    f = acc_frame[acc_of(x)];
    wait_offer(100);
    take_one(100);
    check(was_sent(r) && acc_frame[acc_of(r)] == f + 1, "reissued frame sent next");
    check(frame_offer_cycle[f + 1] - frame_take_cycle[f] == 22,
          $sformatf("parked frame offered %0d clocks after the take ahead of it, 22 expected",
                    frame_offer_cycle[f + 1] - frame_take_cycle[f]));
    check(tok_returns == returns + 1, "one credit return for the reissued envelope");
    tok_req = 3'b000;
    pulse_free(1);

    // Dropped count of the frame behind an offered one
    set_ring_size(6, 4);
    set_auto(6, 1'b1);
    set_quota(6, 2);
    x = send_data(0, 6, 1'b0);
    y = send_data(0, 6, 1'b0);
    wait_queued(500);
    wait_offer(200);
    repeat (12) @(posedge link_clk);
    drops = stat_count[3];
    w = send_data(0, 6, 1'b0);
    wait_queued(500);
    check(frm_valid && stat_count[3] == drops + 1,
          $sformatf("envelope behind the started frame dropped over quota 2 while the first is offered (%0d drops)",
                    stat_count[3] - drops));
    take_one(100);
    take_one(100);
    z = send_data(0, 6, 1'b0);
    wait_queued(500);
    take_one(100);
    check(was_sent(x) && was_sent(y) && was_sent(z), "lane 6 envelopes sent");
    check(frame_drop[acc_frame[acc_of(x)]] == 0 && frame_drop[acc_frame[acc_of(y)]] == 0,
          $sformatf("frames started before the drop carry dropped %0d and %0d, 0 expected",
                    frame_drop[acc_frame[acc_of(x)]], frame_drop[acc_frame[acc_of(y)]]));
    f = acc_frame[acc_of(z)];
    check(frame_drop[f] == 1, $sformatf("frame after the drop carries dropped %0d, 1 expected", frame_drop[f]));
    ready_mode = 1;
    wait_idle(500);
    end_test();
  endtask

  // The offer of an event frame holds the next commit until its take, and
  // the offer of a data frame does not (datasheet 5). A reissue queued
  // while the last live frame is offered is parked, so it is not started
  // during that offer and leaves after the gate.
  task automatic test_event_holds_commit();
    int e, r, d, g, returns, fe, fd, fg;
    begin_test("event frame holds the next commit");
    for (int l = 6; l < 10; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    ready_mode = 3;
    repeat (4) @(posedge link_clk);
    e = send_event(0, 3, 16'h0080, 0);
    wait_queued(500);
    wait_offer(200);
    check(frm_type == 3'd2, "event frame offered");
    d = send_data(1, 9, 1'b0);
    g = send_data(1, 6, 1'b0);
    wait_queued(500);
    repeat (30) @(posedge link_clk);
    take_one(100);
    wait_offer(100);
    repeat (20) @(posedge link_clk);
    take_one(100);
    wait_offer(100);

    // Reissue behind the offered live frame
    get_token(1);
    returns = tok_returns;
    r = send_data(1, 8, 1'b1);
    wait_queued(500);
    check(tok_returns == returns, "no credit return while the live frame ahead is offered");
    take_one(100);
    wait_offer(100);
    repeat (8) @(posedge link_clk);
    check(tok_returns == returns + 1, "credit returned once the parked frame has started");
    take_one(100);
    fe = acc_frame[acc_of(e)];
    fd = acc_frame[acc_of(d)];
    fg = acc_frame[acc_of(g)];
    check(fe >= 0 && fd == fe + 1 && fg == fd + 1 && acc_frame[acc_of(r)] == fg + 1,
          "event, two live data frames, then the parked reissue");
    check(frame_offer_cycle[fd] - frame_take_cycle[fe] == 9,
          $sformatf("frame after the event offered %0d clocks after its take, 9 expected",
                    frame_offer_cycle[fd] - frame_take_cycle[fe]));
    check(frame_offer_cycle[fg] - frame_take_cycle[fd] == 7,
          $sformatf("frame after a data frame offered %0d clocks after its late take, 7 expected",
                    frame_offer_cycle[fg] - frame_take_cycle[fd]));
    check(frame_offer_cycle[fg + 1] - frame_take_cycle[fg] == 22,
          $sformatf("parked frame offered %0d clocks after the take ahead of it, 22 expected",
                    frame_offer_cycle[fg + 1] - frame_take_cycle[fg]));
    tok_req = 3'b000;
    pulse_free(1);
    ready_mode = 1;
    wait_idle(500);
    end_test();
  endtask

  // ==========================================================================
  // Backlog drain beside a live head
  // ==========================================================================
  localparam int BACKLOG_LANE  = 5;
  localparam int BACKLOG_WORDS = 24;

  // Commits seen through a probe of the ring manager
  bit          commit_watch = 1'b0;
  int          commit_cycle [$];
  int          commit_lane  [$];
  int          proposal_cycle  [$];
  logic [15:0] proposal_winner [$];
  int          reissue_take_cycle  [$];
  logic [15:0] reissue_take_winner [$];
  int          take_only_proposals = 0;
  bit          proposed_backlogged = 1'b0;
  logic [15:0] proposed_live = 16'd0;
  logic [15:0] proposed_handled = 16'd0;
  bit          proposed_take = 1'b0;

  // A backlogged lane's proposal may be committed only if no lane was live,
  // no live data descriptor was taken and none was being handled for a lane
  // without backlog in its proposal clock (ring manager datasheet 6.4). The
  // lane flags are read from the unit, the take from its ports. Called from
  // the link side monitor, so that the clocks match its frame log.
  function automatic void probe_commits();
    logic [15:0] live_lanes;
    if (commit_watch && !link_rst) begin
      if (u_ring.decide_data) begin
        commit_cycle.push_back(link_cycle);
        commit_lane.push_back(int'(u_ring.proposal_lane));
        if (proposed_backlogged)
          `CHECK_QUIET(proposed_live == 16'd0 && proposed_handled == 16'd0 && !proposed_take,
                       $sformatf("clock %0d: backlogged lane %0d committed, in its proposal clock live lanes %h, handled %h, data take %b",
                                 link_cycle, u_ring.proposal_lane, proposed_live, proposed_handled, proposed_take));
      end
      if (proposed_backlogged && proposed_take && proposed_live == 16'd0 && proposed_handled == 16'd0)
        take_only_proposals++;
      if (u_ring.decide_fast) begin
        commit_cycle.push_back(link_cycle);
        commit_lane.push_back(int'(u_ring.desc_dest));
      end
      if (u_ring.propose_data) begin
        proposal_cycle.push_back(link_cycle);
        proposal_winner.push_back(u_ring.winner);
      end
      if (u_ring.propose_data && desc_valid && desc_ready && desc_class == 2'd1) begin
        reissue_take_cycle.push_back(link_cycle);
        reissue_take_winner.push_back(u_ring.winner);
      end
    end

    // proposal clock, where parked lanes that are not promoted and
    // reissued descriptors count as not live
    live_lanes = u_ring.slot & ~u_ring.backlog & ~u_ring.parked_aside
               & (u_ring.head_is_data | (u_ring.data_busy & u_ring.head_wait_bus) | u_ring.pending_live);
    proposed_backlogged = u_ring.propose_data && (u_ring.winner & u_ring.backlog) != 16'd0;
    proposed_live = live_lanes;
    proposed_handled = u_ring.pending_live & ~u_ring.backlog;
    proposed_take = desc_valid && desc_ready && desc_class == 2'd0;
  endfunction

  // Lane 5 drains a backlog of 24 words while one live envelope for another
  // lane is queued at a swept offset from the reader position that gives
  // the room back. A backlog frame may be committed up to the live
  // descriptor's take clock and not again before the live frame's commit
  // (specification 8.6). The offer bound is kept beside the probed commits.
  task automatic test_backlog_beside_live(input int mode);
    int live, live_lane, live_frame, position, first, late, worst_ahead;
    int probed_late, take_only_first;
    int phase_seen [0:3];
    string what;
    if (mode == 1) what = "backlog drains beside a live head, always ready";
    else what = "backlog drains beside a live head, link_tx-like";
    begin_test(what);
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, l == BACKLOG_LANE ? 5 : 10);
      set_auto(l, l != BACKLOG_LANE);
    end
    foreach (phase_seen[k]) phase_seen[k] = 0;
    late = 0;
    probed_late = 0;
    worst_ahead = 0;
    take_only_first = take_only_proposals;
    strict_lanes = 1'b1;

    // Fill the 32-slot ring
    for (int i = 0; i < 32; i++) void'(send_data(2, BACKLOG_LANE, 1'b0));
    wait_queued(2000);
    wait_idle(2000);
    check(status_lanes[BACKLOG_LANE] == 1'b1, "lane 5 without room after 32 frames");

    for (int offset = 0; offset < 48; offset++) begin
      int ahead, live_take, late_frame, live_commit, commits_inside;
      ready_mode = mode;

      // Backlog
      for (int i = 0; i < BACKLOG_WORDS; i++) void'(send_data(2, BACKLOG_LANE, 1'b0));
      wait_queued(2000);
      check_quiet(status_lanes[16 + BACKLOG_LANE] == 1'b1,
                  $sformatf("offset %0d: lane 5 not backlogged with %0d words", offset, BACKLOG_WORDS));
      first = frame_count;
      commit_cycle.delete();
      commit_lane.delete();
      commit_watch = 1'b1;

      // Room for exactly the backlog, then the live envelope
      live_lane = offset % 15;
      if (live_lane >= BACKLOG_LANE) live_lane++;
      position = tb_sent[BACKLOG_LANE] - 32 + BACKLOG_WORDS;
      rdpos_req_lane.push_back(BACKLOG_LANE);
      rdpos_req_count.push_back(position);
      while (rdpos_req_lane.size() != 0) @(posedge link_clk);
      @(posedge link_clk);
      tb_reader[BACKLOG_LANE] = position;
      repeat (offset) @(posedge link_clk);
      live = send_data(offset % 2, live_lane, 1'b0);
      wait_queued(2000);
      wait_idle(2000);
      commit_watch = 1'b0;

      check_quiet(was_sent(live), $sformatf("offset %0d: live envelope of lane %0d never sent", offset, live_lane));
      check_quiet(lane_head[BACKLOG_LANE] == lane_tail[BACKLOG_LANE],
                  $sformatf("offset %0d: lane 5 holds %0d words after its drain", offset,
                            lane_tail[BACKLOG_LANE] - lane_head[BACKLOG_LANE]));
      if (!was_sent(live)) continue;

      // Backlog frames ahead of the live frame
      live_frame = acc_frame[acc_of(live)];
      live_take = acc_desc_cycle[acc_of(live)];
      ahead = 0;
      late_frame = -1;
      for (int f = first; f < live_frame; f++) begin
        if (frame_lane[f] != BACKLOG_LANE) continue;
        if (frame_offer_cycle[f] > live_take) ahead++;
        if (f > first && frame_offer_cycle[f - 1] >= live_take && late_frame < 0) late_frame = f;
      end
      if (ahead > worst_ahead) worst_ahead = ahead;
      if (late_frame >= 0) begin
        late++;
        check(1'b0, $sformatf("offset %0d: lane 5 frame %0d committed %0d or more clocks after the take of lane %0d's descriptor and sent ahead of it (frame %0d, %0d lane 5 frames offered after the take)",
                              offset, late_frame - first, frame_offer_cycle[late_frame - 1] + 2 - live_take,
                              live_lane, live_frame - first, ahead));
      end

      // Lane 5 commits between the live take and the live commit
      live_commit = -1;
      foreach (commit_cycle[i])
        if (live_commit < 0 && commit_lane[i] == live_lane && commit_cycle[i] > live_take)
          live_commit = commit_cycle[i];
      check_quiet(live_commit > live_take,
                  $sformatf("offset %0d: no commit of lane %0d seen after its take", offset, live_lane));
      commits_inside = 0;
      foreach (commit_cycle[i])
        if (commit_lane[i] == BACKLOG_LANE && commit_cycle[i] > live_take && commit_cycle[i] < live_commit) begin
          commits_inside++;
          check(1'b0, $sformatf("offset %0d: lane 5 committed at take + %0d of lane %0d's descriptor, ahead of that lane's commit at take + %0d",
                                offset, commit_cycle[i] - live_take, live_lane, live_commit - live_take));
        end
      if (commits_inside != 0) probed_late++;

      // Takes from the clock before a lane 5 offer to its commit clock
      for (int f = first; f < frame_count; f++)
        if (frame_lane[f] == BACKLOG_LANE && live_take - frame_offer_cycle[f] >= -1 &&
            live_take - frame_offer_cycle[f] <= 2)
          phase_seen[live_take - frame_offer_cycle[f] + 1]++;
    end

    $display("INFO [%s] %0d of 48 offsets with a late backlog commit, up to %0d lane 5 frames offered after the live take and ahead of the live frame",
             test_name, late, worst_ahead);
    $display("INFO [%s] live takes -1 to 2 clocks after a lane 5 offer: %0d %0d %0d %0d", test_name,
             phase_seen[0], phase_seen[1], phase_seen[2], phase_seen[3]);
    $display("INFO [%s] %0d of 48 offsets with a probed lane 5 commit between the live take and the live commit, %0d backlogged proposals in a data take clock with no lane live",
             test_name, probed_late, take_only_proposals - take_only_first);
    foreach (phase_seen[k])
      check(phase_seen[k] > 0, $sformatf("no live take %0d clocks after a lane 5 offer", k - 1));
    check(late == 0, $sformatf("%0d of 48 offsets with a backlog frame committed after the live take", late));
    check(probed_late == 0, $sformatf("%0d of 48 offsets with a lane 5 commit between the live take and the live commit", probed_late));
    check(take_only_proposals > take_only_first, "no backlogged proposal in a data take clock with no lane live");
    ready_mode = 1;
    strict_lanes = 1'b0;
    end_test();
  endtask

  // ==========================================================================
  // Lane reset of lanes holding event markers
  // ==========================================================================
  localparam int RESET_LANE = 12;
  localparam int HELD_LANE  = 9;

  // Lane reset in the model. The lane's words go uncounted, and every event
  // it held counts as sent there.
  task automatic reset_lanes(input logic [15:0] lanes);
    for (int l = 0; l < 16; l++) begin
      if (lanes[l]) begin
        for (int k = lane_head[l]; k < lane_tail[l]; k++) begin
          int n;
          n = lane_list[l][k];
          if (acc_class[n][1]) begin
            acc_lanes_left[n]--;
            acc_event_reset[n][l] = 1'b1;
            if (acc_lanes_left[n] == 0) begin
              events_done++;
              acc_sent[n] = 1'b1;
            end
          end else begin
            acc_vanish[n] = 1'b1;
          end
        end
        lane_head[l] = lane_tail[l];
        tb_sent[l] = 0;
        tb_reader[l] = 0;
        cum_skipped[l] = 0;
        cum_reported[l] = 0;
        last_dropped[l] = 0;
      end
    end
    cfg_write(16'h0720, lanes);
  endtask

  // Both slots of a two-slot ring taken and never read
  task automatic fill_ring(input int l);
    int last;
    set_auto(l, 1'b0);
    set_ring_size(l, 1);
    void'(send_data(0, l, 1'b0));
    last = send_data(1, l, 1'b0);
    wait_queued(500);
    wait_sent(last, 500);
  endtask

  task automatic marker_setup(input logic [15:0] stopped);
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 4);
      set_auto(l, 1'b1);
    end
    for (int l = 0; l < 16; l++) if (stopped[l]) fill_ring(l);
    wait_idle(1000);
    events_released = 0;
    events_done = 0;
    strict_lanes = 1'b1;
    event_watch = 1'b1;
  endtask

  function automatic void check_event_lanes(input int id, input string what);
    int n;
    n = acc_of(id);
    check(acc_event_lanes[n] == (acc_mask[n] & ~acc_event_reset[n]) &&
          (acc_event_lanes[n] & acc_event_reset[n]) == 0,
          $sformatf("%s: event id %0d of lanes %h sent to %h, reset in %h", what, id, acc_mask[n],
                    acc_event_lanes[n], acc_event_reset[n]));
  endfunction

  function automatic void check_stopped(input int l, input bit stopped, input string what);
    check(status_lanes[l] == stopped && status_lanes[16 + l] == stopped,
          $sformatf("%s: lane %0d no-slot flag %b, backlog flag %b, both %b expected", what, l,
                    status_lanes[l], status_lanes[16 + l], stopped));
  endfunction

  task automatic wait_drained(input logic [15:0] lanes, input int limit, input string what);
    int t;
    bit busy;
    t = 0;
    busy = 1'b1;
    while (busy && t < limit) begin
      @(posedge link_clk);
      t++;
      busy = 1'b0;
      for (int l = 0; l < 16; l++) if (lanes[l] && lane_head[l] != lane_tail[l]) busy = 1'b1;
    end
    check(!busy, $sformatf("%s: lanes %h not drained within %0d clocks", what, lanes, limit));
    wait_idle(1000);
  endtask

  // Pool back to its idle state once every lane has drained
  task automatic check_pool_whole(input int idle_free, input string what);
    wait_idle(500);
    for (int l = 0; l < 16; l++)
      check(lane_head[l] == lane_tail[l],
            $sformatf("%s: lane %0d holds %0d entries never sent", what, l, lane_tail[l] - lane_head[l]));
    check(status_pool[11:0] == idle_free && status_pool[23:12] == 0 && status_pool[29:24] == 0,
          $sformatf("%s: %0d free (%0d when idle), %0d data words and %0d events held", what,
                    status_pool[11:0], idle_free, status_pool[23:12], status_pool[29:24]));
    strict_lanes = 1'b0;
    event_watch = 1'b0;
  endtask

  // A lane just reset with a two-slot ring sends sequence words 1 and 2
  // with dropped 0, and the third envelope waits for a reader position of
  // the new count.
  task automatic check_restart(input int l, input string what);
    int ids [0:2];
    for (int i = 0; i < 3; i++) ids[i] = send_data(0, l, 1'b0);
    wait_queued(500);
    wait_sent(ids[1], 500);
    repeat (100) @(posedge link_clk);
    check(was_sent(ids[0]) && frame_drop[acc_frame[acc_of(ids[0])]] == 0,
          $sformatf("%s: first frame of lane %0d after the reset carries dropped 0", what, l));
    check(tb_sent[l] == 2 && !was_sent(ids[2]),
          $sformatf("%s: lane %0d sent %0d frames into its two slots after the reset, 2 expected",
                    what, l, tb_sent[l]));
    reader_position(l, 2);
    wait_sent(ids[2], 500);
    check(tb_sent[l] == 3, $sformatf("%s: lane %0d sequence word 3 after a reader position of 2", what, l));
  endtask

  // One channel reset event finds the stopped lane empty, so the lane
  // holds its marker alone. The lane also carries a drop that no frame
  // has reported yet.
  task automatic test_reset_lone_marker(input logic [15:0] mask);
    int lane, event_id, after_id, before_id, idle_free, discards;
    string what;
    lane = RESET_LANE;
    if (mask == 16'hFFFF) what = "lane reset, lone marker of a channel reset";
    else what = "lane reset, lone marker of a one-lane event";
    begin_test(what);
    marker_setup(16'h0000);

    // Stop the lane with a drop pending and no frame sent
    set_ring_size(lane, 1);
    set_auto(lane, 1'b0);
    set_quota(lane, 0);
    void'(send_data(0, lane, 1'b0));
    wait_queued(500);
    set_quota(lane, 1024);

    // A reader position ahead of the sent count is invalid and leaves no slot
    reader_position(lane, 200);
    wait_idle(500);
    check(stat_count[3] == 1, $sformatf("one drop over quota 0, %0d counted", stat_count[3]));
    idle_free = status_pool[11:0];

    // Marker alone in the stopped lane
    event_id = send_event(0, 4, mask, 0);
    wait_queued(500);
    wait_idle(2000);
    check(acc_event_lanes[acc_of(event_id)] == (mask & ~(16'd1 << lane)),
          $sformatf("event sent to lanes %h before the reset", acc_event_lanes[acc_of(event_id)]));
    check(status_pool[29:24] == 1 && status_pool[23:12] == 0,
          $sformatf("stopped lane holds 1 event, %0d events and %0d data words held",
                    status_pool[29:24], status_pool[23:12]));
    check(status_pool[11:0] == idle_free - 1, "event word off the free list");
    check_stopped(lane, 1'b1, "marker alone");

    // Reset
    discards = stat_count[11];
    reset_lanes(16'd1 << lane);
    repeat (60) @(posedge link_clk);
    check(status_pool[29:24] == 0 && status_pool[11:0] == idle_free,
          $sformatf("event word freed by the reset of its last lane: %0d events held, %0d free of %0d",
                    status_pool[29:24], status_pool[11:0], idle_free));
    check(stat_count[11] == discards,
          $sformatf("marker counted as %0d discarded data words", stat_count[11] - discards));
    check_stopped(lane, 1'b0, "after the reset");

    // Later traffic
    check_restart(lane, what);
    set_auto(lane, 1'b1);
    before_id = send_data(0, lane, 1'b0);
    event_id  = send_event(0, 4, mask, 0);
    after_id  = send_data(0, lane, 1'b0);
    wait_queued(500);
    wait_sent(after_id, 2000);
    wait_idle(2000);
    check_event_lanes(event_id, "event after the reset");
    check(was_sent(after_id) && tb_sent[lane] == 6,
          $sformatf("lane %0d: data, event, data after the reset, sequence word %0d, 6 expected",
                    lane, tb_sent[lane]));
    flush_and_account(what);
    check_pool_whole(idle_free, what);
    end_test();
  endtask

  // Two channel reset events: the stopped lanes hold a marker and its
  // follower. The second event comes right behind the first, or after the
  // first has reached the running lanes.
  task automatic test_reset_follower(input bit spaced, input bit reset_both);
    int first, second, idle_free, discards;
    logic [15:0] stopped;
    string what;
    what = "lane reset, marker and follower";
    what = {what, spaced ? ", spaced" : ", back to back"};
    what = {what, reset_both ? ", both stopped lanes reset" : ", one stopped lane reset"};
    begin_test(what);
    stopped = (16'd1 << RESET_LANE) | (16'd1 << HELD_LANE);
    marker_setup(stopped);
    idle_free = status_pool[11:0];

    // Two events
    first = send_event(0, 4, 16'hFFFF, 0);
    if (spaced) begin
      wait_queued(500);
      wait_idle(2000);
      check(acc_event_lanes[acc_of(first)] == ~stopped, "first event sent to the running lanes");
    end
    second = send_event(1, 4, 16'hFFFF, 0);
    wait_queued(500);
    wait_idle(2000);
    check(acc_event_lanes[acc_of(first)] == ~stopped && acc_event_lanes[acc_of(second)] == ~stopped,
          $sformatf("both events sent to the running lanes (%h, %h)", acc_event_lanes[acc_of(first)],
                    acc_event_lanes[acc_of(second)]));
    check(status_pool[29:24] == 2 && status_pool[11:0] == idle_free - 2,
          $sformatf("2 event words held, %0d", status_pool[29:24]));
    check_stopped(RESET_LANE, 1'b1, "marker and follower");
    check_stopped(HELD_LANE, 1'b1, "marker and follower");

    // Reset
    discards = stat_count[11];
    if (reset_both) begin
      reset_lanes(stopped);
      repeat (100) @(posedge link_clk);
      check(status_pool[29:24] == 0 && status_pool[11:0] == idle_free,
            $sformatf("both event words freed by the resets: %0d events held, %0d free of %0d",
                      status_pool[29:24], status_pool[11:0], idle_free));
      check_stopped(HELD_LANE, 1'b0, "after the reset");
    end else begin
      reset_lanes(16'd1 << RESET_LANE);
      repeat (60) @(posedge link_clk);
      check(status_pool[29:24] == 2 && status_pool[11:0] == idle_free - 2,
            $sformatf("both event words kept for lane %0d: %0d events held, %0d free of %0d",
                      HELD_LANE, status_pool[29:24], status_pool[11:0], idle_free));
      check_stopped(HELD_LANE, 1'b1, "other stopped lane");
    end
    check(stat_count[11] == discards,
          $sformatf("markers counted as %0d discarded data words", stat_count[11] - discards));
    check_stopped(RESET_LANE, 1'b0, "after the reset");

    // Later traffic
    check_restart(RESET_LANE, what);
    if (reset_both) begin
      check_restart(HELD_LANE, what);
    end else begin
      set_auto(HELD_LANE, 1'b1);
      reader_position(HELD_LANE, 2);
      wait_drained(16'd1 << HELD_LANE, 2000, what);
      check(tb_sent[HELD_LANE] == 4 && status_pool[29:24] == 0,
            $sformatf("lane %0d received both events (sequence word %0d), %0d events held", HELD_LANE,
                      tb_sent[HELD_LANE], status_pool[29:24]));
    end
    check_event_lanes(first, what);
    check_event_lanes(second, what);
    flush_and_account(what);
    check_pool_whole(idle_free, what);
    end_test();
  endtask

  // Three events in a row, with data queued ahead of them and behind them.
  // The stopped lanes are then released (0), both reset in one write (1),
  // or one reset while it holds only the three markers and the other
  // released (2).
  task automatic test_reset_three_events(input int mode);
    int events [0:2];
    int idle_free, discards, held_reset, held_other;
    logic [15:0] stopped;
    string what;
    case (mode)
      0: what = "three events in a row, stopped lanes released";
      1: what = "three events in a row, both stopped lanes reset";
      default: what = "three events in a row, lane reset holding only markers";
    endcase
    begin_test(what);
    stopped = (16'd1 << RESET_LANE) | (16'd1 << HELD_LANE);
    marker_setup(stopped);
    idle_free = status_pool[11:0];

    // Data ahead, held behind a stalled link
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    void'(send_data(0, 3, 1'b0));
    void'(send_data(0, 3, 1'b0));
    void'(send_data(0, 5, 1'b0));
    void'(send_data(0, 5, 1'b0));
    void'(send_data(0, HELD_LANE, 1'b0));
    wait_queued(500);

    // Events and the data behind them on one port, so nothing comes between
    events[0] = send_event(0, 4, 16'hFFFF, 0);
    events[1] = send_event(0, 3, 16'hFFFF, 5);
    events[2] = send_event(0, 2, 16'h1E2A, 0);
    // The data word ahead of the events counts in the held lane
    held_reset = 0;
    held_other = 1;
    for (int round = 0; round < 2; round++)
      for (int l = 0; l < 16; l++) begin
        if (l == RESET_LANE && mode == 2) continue;
        void'(send_data(0, l, 1'b0));
        if (l == RESET_LANE) held_reset++;
        if (l == HELD_LANE) held_other++;
      end
    wait_queued(3000);
    ready_mode = 1;
    wait_idle(4000);
    for (int l = 0; l < 16; l++)
      if (!stopped[l])
        check(lane_head[l] == lane_tail[l],
              $sformatf("running lane %0d holds %0d entries", l, lane_tail[l] - lane_head[l]));
    for (int e = 0; e < 3; e++)
      check(acc_event_lanes[acc_of(events[e])] == (acc_mask[acc_of(events[e])] & ~stopped),
            $sformatf("event %0d sent to lanes %h", e, acc_event_lanes[acc_of(events[e])]));
    check(status_pool[29:24] == 3 && status_pool[23:12] == held_reset + held_other,
          $sformatf("stopped lanes hold 3 events and %0d data words: %0d and %0d held",
                    held_reset + held_other, status_pool[29:24], status_pool[23:12]));
    check_stopped(RESET_LANE, 1'b1, "three events");
    check_stopped(HELD_LANE, 1'b1, "three events");

    // Release or reset
    discards = stat_count[11];
    case (mode)
      0: begin
        set_auto(RESET_LANE, 1'b1);
        set_auto(HELD_LANE, 1'b1);
        reader_position(RESET_LANE, 2);
        reader_position(HELD_LANE, 2);
      end
      1: begin
        reset_lanes(stopped);
        repeat (200) @(posedge link_clk);
        check(stat_count[11] - discards == held_reset + held_other,
              $sformatf("%0d data words discarded, %0d held", stat_count[11] - discards,
                        held_reset + held_other));
        check(status_pool[29:24] == 0 && status_pool[23:12] == 0 && status_pool[11:0] == idle_free,
              $sformatf("resets free every word: %0d events and %0d data words held, %0d free of %0d",
                        status_pool[29:24], status_pool[23:12], status_pool[11:0], idle_free));
        check_stopped(HELD_LANE, 1'b0, "after the reset");
        check_restart(HELD_LANE, what);
      end
      default: begin
        reset_lanes(16'd1 << RESET_LANE);
        repeat (60) @(posedge link_clk);
        check(stat_count[11] == discards,
              $sformatf("markers counted as %0d discarded data words", stat_count[11] - discards));
        check(status_pool[29:24] == 3 && status_pool[23:12] == held_other,
              $sformatf("lane %0d still holds 3 events and %0d data words: %0d and %0d held", HELD_LANE,
                        held_other, status_pool[29:24], status_pool[23:12]));
        set_auto(HELD_LANE, 1'b1);
        reader_position(HELD_LANE, 2);
      end
    endcase
    if (mode != 0) begin
      check_stopped(RESET_LANE, 1'b0, "after the reset");
      check_restart(RESET_LANE, what);
    end
    wait_drained(stopped, 4000, what);

    // Every event once in each lane of its mask
    for (int e = 0; e < 3; e++) check_event_lanes(events[e], what);
    flush_and_account(what);
    check_pool_whole(idle_free, what);
    end_test();
  endtask

  // ==========================================================================
  // Parked reissues
  // ==========================================================================
  localparam int PARK_LIMIT = 47;

  // Commit of a lone parked reissue's promotion, in clocks after its
  // descriptor's take. The count starts four clocks after the take, the
  // promoted frame is committed 51 clocks after the count starts, and
  // back to back offers can add 8.
  localparam int PROMOTE_LOW  = 55;
  localparam int PROMOTE_HIGH = 63;
  int credit_ports [$];

  // Credits for the channels of the mask in turn, each channel recorded
  task automatic take_credits(input int count, input logic [2:0] channels);
    int k;
    credit_ports.delete();
    k = 0;
    while (k < count)
      for (int c = 0; c < 3; c++)
        if (channels[c] && k < count) begin
          get_token(c);
          credit_ports.push_back(c);
          k++;
        end
  endtask

  task automatic parked_finish();
    tok_req = 3'b000;
    strict_lanes = 1'b0;
    ready_mode = 1;
    end_test();
  endtask

  function automatic int frame_of(input int id);
    return acc_frame[acc_of(id)];
  endfunction

  function automatic bit reissue_frame(input int f);
    return frame_kind[f] == 1 && frame_acc[f] >= 0 && acc_class[frame_acc[f]] == 2'd1;
  endfunction

  // Clocks from the take of the frame before to the take of frame f
  function automatic int take_gap(input int f);
    if (f <= 0) return 1000;
    return frame_take_cycle[f] - frame_take_cycle[f - 1];
  endfunction

  // A sweep prints its first four misses and then one summary check
  function automatic void sweep_miss(inout int misses, input string what);
    misses++;
    if (misses <= 4) check(1'b0, what);
  endfunction

  function automatic bit listed(input int ids [$], input int id);
    foreach (ids[i]) if (ids[i] == id) return 1'b1;
    return 1'b0;
  endfunction

  // Two lane 15 frames held by a stalled link, one offered and the next
  // committed behind it, so that nothing else can be committed
  task automatic hold_link(output int first_id, output int second_id);
    ready_mode = 0;
    repeat (4) @(posedge link_clk);
    first_id = send_data(0, 15, 1'b0);
    second_id = send_data(0, 15, 1'b0);
    wait_queued(500);
    wait_offer(200);
    repeat (10) @(posedge link_clk);
  endtask

  // One envelope at a time, so that the enqueue order is the call order
  task automatic queue_one(input int p, input int lane, input bit reissue, output int id);
    id = send_data(p, lane, reissue);
    wait_queued(500);
  endtask

  task automatic queue_event(input int p, input logic [15:0] mask, output int id);
    id = send_event(p, 2, mask, 0);
    wait_queued(500);
  endtask

  task automatic parked_lanes_setup();
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    strict_lanes = 1'b1;
  endtask

  // Frames younger than the given envelope (by descriptor order) taken
  // ahead of it, events and reissues left out
  function automatic int younger_ahead(input int first, input int id);
    int count;
    count = 0;
    for (int f = first; f < frame_of(id); f++)
      if (frame_kind[f] == 1 && frame_acc[f] > acc_of(id) && !reissue_frame(f)) count++;
    return count;
  endfunction

  // A live stream into lane 3 and younger live words into lane 5 turn the
  // link busy before two reissues of lane 8 arrive, so the lane is never
  // parked, or is released at once, and each reissue takes its own age
  // turn. The second follows a start of its lane, so one younger frame may
  // go while it is on its way to the head.
  task automatic test_parked_behind_live(input int mode);
    int base, first, start, r1, r2, f1, f2, ahead1, ahead2;
    begin_test($sformatf("reissues beside live heads on a busy link, %s", mode == 1 ? "always ready" : "link_tx-like"));
    parked_lanes_setup();
    take_credits(2, 3'b101);
    base = tok_returns;
    ready_mode = mode;
    first = frame_count;
    start = acc_count;
    hold[0] = 1'b1;
    hold[2] = 1'b1;
    @(negedge decode_clk);
    for (int i = 0; i < 30; i++) void'(send_data(1, 3, 1'b0));
    r1 = send_data(credit_ports[0], 8, 1'b1);
    r2 = send_data(credit_ports[1], 8, 1'b1);
    for (int i = 0; i < 8; i++) void'(send_data(credit_ports[0], 5, 1'b0));
    while (acc_count < start + 6) @(negedge decode_clk);
    hold[credit_ports[0]] = 1'b0;
    while (acc_count < start + 16) @(negedge decode_clk);
    hold[0] = 1'b0;
    hold[2] = 1'b0;
    wait_queued(4000);
    wait_idle(4000);

    check(was_sent(r1) && was_sent(r2), "both reissued envelopes sent");
    check(acc_desc_quiet[acc_of(r1)] === 1'b0 && acc_desc_quiet[acc_of(r2)] === 1'b0,
          $sformatf("link busy at the reissued descriptors (link_quiet %b and %b)",
                    acc_desc_quiet[acc_of(r1)], acc_desc_quiet[acc_of(r2)]));
    f1 = frame_of(r1);
    f2 = frame_of(r2);
    ahead1 = younger_ahead(first, r1);
    ahead2 = younger_ahead(first, r2);
    $display("INFO [%s] reissued frames %0d and %0d, %0d and %0d younger live frames ahead of them",
             test_name, f1 - first, f2 - first, ahead1, ahead2);
    check(ahead1 == 0, $sformatf("%0d younger live frames ahead of the first reissue (frame %0d)", ahead1, f1 - first));
    check(ahead2 <= 1, $sformatf("%0d younger live frames ahead of the second reissue (frame %0d), 1 at most",
                                 ahead2, f2 - first));
    check(tok_returns - base == 2, $sformatf("%0d returns for two reissued frames", tok_returns - base));
    parked_finish();
  endtask

  // Three reissues, each alone in its lane, and one live envelope queued
  // at a swept offset. A parked frame taken in the 14 clocks before the
  // live take, or committed by that take, is the only one ahead of it.
  task automatic test_parked_ahead_of_live();
    int base, first, live, take, live_frame, ahead, late, ahead_seen, behind_seen, misses, unsent;
    int live_commit, withdrawn, committed_late;
    int ids [0:2];
    int near [0:20];
    begin_test("one parked frame at most ahead of a live envelope");
    misses = 0;
    withdrawn = 0;
    committed_late = 0;
    parked_lanes_setup();
    ahead_seen = 0;
    behind_seen = 0;
    foreach (near[k]) near[k] = 0;
    for (int offset = 0; offset < 48; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      wait_idle(1000);
      repeat (20) @(posedge link_clk);
      take_credits(CREDITS, 3'b101);
      base = tok_returns;
      first = frame_count;
      commit_cycle.delete();
      commit_lane.delete();
      proposal_cycle.delete();
      proposal_winner.delete();
      commit_watch = 1'b1;
      hold[1] = 1'b1;
      @(negedge decode_clk);
      for (int i = 0; i < CREDITS; i++) ids[i] = send_data(credit_ports[i], 8 + i, 1'b1);
      live = send_data(1, 2, 1'b0);
      while (!(id_to_acc[ids[0]] >= 0 && id_to_acc[ids[0]] < acc_count)) @(negedge decode_clk);
      repeat (offset) @(negedge decode_clk);
      hold[1] = 1'b0;
      wait_queued(1000);
      wait_idle(2000);
      commit_watch = 1'b0;

      if (!was_sent(live)) begin
        sweep_miss(misses, $sformatf("offset %0d: live envelope never sent", offset));
        continue;
      end
      take = acc_desc_cycle[acc_of(live)];
      live_frame = frame_of(live);
      ahead = 0;
      late = 0;
      for (int f = first; f < live_frame; f++)
        if (reissue_frame(f)) begin
          if (frame_take_cycle[f] > take - 15) ahead++;
          if (frame_offer_cycle[f] > take + 7) late++;
          if (frame_offer_cycle[f] - take >= -10 && frame_offer_cycle[f] - take <= 10)
            near[frame_offer_cycle[f] - take + 10]++;
        end
      unsent = 0;
      foreach (ids[i]) if (!was_sent(ids[i])) unsent++;
      if (ahead > 1 || late != 0 || unsent != 0 || tok_returns - base != CREDITS)
        sweep_miss(misses, $sformatf("offset %0d: %0d parked frames taken from 14 clocks before the live take to the live frame, %0d of them offered more than 7 clocks after the take, %0d reissues never sent, %0d returns for three",
                                     offset, ahead, late, unsent, tok_returns - base));
      else quiet_ok++;
      if (ahead == 1) ahead_seen++;

      // Probed proposals of the parked lanes from the live take to the
      // live commit, each of which must fail
      live_commit = -1;
      foreach (commit_cycle[i])
        if (live_commit < 0 && commit_lane[i] == 2 && commit_cycle[i] > take) live_commit = commit_cycle[i];
      foreach (proposal_cycle[i])
        if ((proposal_winner[i] & 16'h0700) != 16'd0 && proposal_cycle[i] >= take &&
            proposal_cycle[i] < live_commit) begin
          bit done;
          done = 1'b0;
          foreach (commit_cycle[k])
            if (commit_cycle[k] == proposal_cycle[i] + 1 && commit_lane[k] >= 8 && commit_lane[k] < 11) done = 1'b1;
          if (done) committed_late++;
          else withdrawn++;
        end
      for (int f = live_frame + 1; f < frame_count; f++) if (reissue_frame(f)) begin
        behind_seen++;
        break;
      end
    end
    $display("INFO [%s] %0d of 48 offsets with a parked frame taken in the 14 clocks before the live take or after it, %0d with a parked frame behind the live one",
             test_name, ahead_seen, behind_seen);
    $display("INFO [%s] parked offers ahead of the live frame, -10 to 10 clocks from the live take: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             test_name, near[0], near[1], near[2], near[3], near[4], near[5], near[6], near[7], near[8], near[9],
             near[10], near[11], near[12], near[13], near[14], near[15], near[16], near[17], near[18], near[19],
             near[20]);
    check(misses == 0, $sformatf("%0d of 48 offsets with more than one parked frame ahead of the live envelope or another miss",
                                 misses));
    check(ahead_seen > 0 && behind_seen > 0, "the sweep put parked frames both ahead of and behind the live one");
    $display("INFO [%s] %0d probed proposals of the parked lanes from a live take to its commit withdrawn, %0d committed",
             test_name, withdrawn, committed_late);
    check(committed_late == 0, $sformatf("%0d probed proposals of the parked lanes committed after a live take and ahead of the live commit",
                                         committed_late));
    check(withdrawn > 0, "no probed proposal of a parked lane met a live take");
    parked_finish();
  endtask

  // The lane's first frame is checked in the age order of every frame.
  // Its later frames (chain after the first) each follow a start, so they
  // are left out of that order and checked for the frames between them.
  function automatic int unpark_misses(input int first, input int order [$], input int chain [$],
                                       output string first_miss, output int between);
    int expected [$];
    int actual [$];
    int later [$];
    int misses;
    later = chain;
    void'(later.pop_front());
    foreach (order[i]) if (!listed(later, order[i])) expected.push_back(order[i]);
    for (int f = first; f < frame_count; f++)
      if (frame_kind[f] == 1 && frame_acc[f] >= 0 && !listed(later, acc_data[frame_acc[f]][127:96]))
        actual.push_back(acc_data[frame_acc[f]][127:96]);
    misses = 0;
    first_miss = "";
    foreach (expected[i])
      if (i >= actual.size() || actual[i] != expected[i]) begin
        if (misses == 0)
          first_miss = $sformatf("place %0d holds %s, id %0d (lane %0d) expected", i,
                                 (i >= actual.size()) ? "nothing" :
                                 $sformatf("id %0d (lane %0d)", actual[i], acc_lane[acc_of(actual[i])]),
                                 expected[i], acc_lane[acc_of(expected[i])]);
        misses++;
      end
    between = 0;
    for (int k = 1; k < chain.size(); k++)
      if (frame_of(chain[k]) >= 0 && frame_of(chain[k - 1]) >= 0)
        between += frame_of(chain[k]) - frame_of(chain[k - 1]) - 1;
    return misses;
  endfunction

  // Link stalled while the words are queued one at a time, then released
  task automatic run_stalled(input int mode, input int first, input int order [$], input int chain [$],
                             input string what);
    int misses, between;
    string first_miss;
    ready_mode = mode;
    wait_idle(3000);
    misses = unpark_misses(first, order, chain, first_miss, between);
    check(misses == 0, $sformatf("%s: %0d frames away from the age turn of the reissue, %s", what, misses, first_miss));
    check(between == 0, $sformatf("%s: %0d frames between the reissue and the live word behind it", what, between));
    ready_mode = 0;
  endtask

  task automatic test_unpark_order(input int mode);
    int first, x1, x2, r1, r2, a, l, b;
    string what;
    what = (mode == 1) ? "always ready" : "link_tx-like";
    begin_test($sformatf("live word behind a parked reissue, %s", what));
    parked_lanes_setup();

    // Reissue, older live head, live word behind the reissue, younger head
    take_credits(1, 3'b001);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 6, 1'b1, r1);
    queue_one(0, 1, 1'b0, a);
    queue_one(0, 6, 1'b0, l);
    queue_one(0, 2, 1'b0, b);
    run_stalled(mode, first, '{x1, x2, a, r1, l, b}, '{r1, l}, "R6 A1 L6 B2");

    // Younger head between the reissue and the live word
    take_credits(1, 3'b010);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(0, 1, 1'b0, a);
    queue_one(credit_ports[0], 6, 1'b1, r1);
    queue_one(0, 2, 1'b0, b);
    queue_one(0, 6, 1'b0, l);
    run_stalled(mode, first, '{x1, x2, a, b, r1, l}, '{r1, l}, "A1 R6 B2 L6");

    // Two reissues ahead of the live word
    take_credits(2, 3'b011);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 6, 1'b1, r1);
    queue_one(credit_ports[1], 6, 1'b1, r2);
    queue_one(0, 1, 1'b0, a);
    queue_one(0, 6, 1'b0, l);
    queue_one(0, 2, 1'b0, b);
    run_stalled(mode, first, '{x1, x2, a, r1, r2, l, b}, '{r1, r2, l}, "R6 R6 A1 L6 B2");

    // Live word right behind the reissue
    take_credits(1, 3'b100);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 6, 1'b1, r1);
    queue_one(0, 6, 1'b0, l);
    queue_one(0, 1, 1'b0, a);
    run_stalled(mode, first, '{x1, x2, r1, l, a}, '{r1, l}, "R6 L6 A1");

    // A second parked lane stays parked, and the stall outlasts
    // PARK_LIMIT, so it is promoted and leaves first at its own age
    take_credits(2, 3'b101);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 6, 1'b1, r1);
    queue_one(credit_ports[1], 7, 1'b1, r2);
    queue_one(0, 1, 1'b0, a);
    queue_one(0, 6, 1'b0, l);
    queue_one(0, 2, 1'b0, b);
    check(acc_desc_cycle[acc_of(b)] - acc_desc_cycle[acc_of(r2)] > PARK_LIMIT,
          $sformatf("R6 R7 A1 L6 B2: link released %0d clocks after the lane 7 reissue, more than %0d needed",
                    acc_desc_cycle[acc_of(b)] - acc_desc_cycle[acc_of(r2)], PARK_LIMIT));
    run_stalled(mode, first, '{x1, x2, r2, a, r1, l, b}, '{r1, l}, "R6 R7 A1 L6 B2");
    parked_finish();
  endtask

  // A stream over lanes 0 to 3 turns the link busy before a reissue of
  // lane 8 arrives, and a live word follows it into lane 8 at a swept
  // offset. The lane is not parked, so the reissue takes its own age turn
  // rather than the live word's.
  task automatic test_unpark_running();
    int first, base, r, l, misses, out_of_place, between, apart, not_busy;
    int order [$];
    string first_miss;
    begin_test("live word behind a reissue on a busy link");
    misses = 0;
    apart = 0;
    not_busy = 0;
    parked_lanes_setup();
    for (int offset = 0; offset < 32; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      wait_idle(1000);
      take_credits(1, 3'b001);
      first = frame_count;
      base = acc_count;
      hold[0] = 1'b1;
      hold[2] = 1'b1;
      @(negedge decode_clk);
      for (int i = 0; i < 24; i++) void'(send_data(1, i % 4, 1'b0));
      r = send_data(0, 8, 1'b1);
      l = send_data(2, 8, 1'b0);
      while (acc_count < base + 8) @(negedge decode_clk);
      hold[0] = 1'b0;
      while (!(id_to_acc[r] >= 0 && id_to_acc[r] < acc_count)) @(negedge decode_clk);
      repeat (offset) @(negedge decode_clk);
      hold[2] = 1'b0;
      wait_queued(2000);
      wait_idle(2000);
      if (acc_desc_quiet[acc_of(r)] !== 1'b0) not_busy++;
      order.delete();
      for (int n = base; n < acc_count; n++) order.push_back(acc_data[n][127:96]);
      out_of_place = unpark_misses(first, order, '{r, l}, first_miss, between);
      if (out_of_place != 0)
        sweep_miss(misses, $sformatf("offset %0d: %0d frames away from the age turn of the reissue, %s (reissue frame %0d, live word frame %0d)",
                                     offset, out_of_place, first_miss, frame_of(r) - first, frame_of(l) - first));
      else quiet_ok++;
      if (between != 0) apart++;
    end
    check(not_busy == 0, $sformatf("%0d of 32 offsets with link_quiet high at the reissued descriptor", not_busy));
    check(misses == 0, $sformatf("%0d of 32 offsets with frames away from the age turn of the reissue", misses));
    $display("INFO [%s] %0d of 32 offsets with frames between the reissue and the live word behind it", test_name, apart);
    parked_finish();
  endtask

  // An event placed behind a parked reissue ends the parking, and the
  // reissue keeps its own age
  task automatic test_event_behind_parked(input int mode);
    int first, x1, x2, r, a, b, e;
    begin_test($sformatf("event behind a parked reissue, %s", mode == 1 ? "always ready" : "link_tx-like"));
    parked_lanes_setup();

    take_credits(1, 3'b001);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 6, 1'b1, r);
    queue_event(0, 16'h0040, e);
    queue_one(0, 2, 1'b0, b);
    ready_mode = mode;
    wait_idle(3000);
    check_frame_order(first, '{x1, x2, r, b, e}, "R6 E6 B2");
    ready_mode = 0;

    take_credits(1, 3'b010);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(0, 1, 1'b0, a);
    queue_one(credit_ports[0], 6, 1'b1, r);
    queue_event(0, 16'h0240, e);
    queue_one(0, 2, 1'b0, b);
    ready_mode = mode;
    wait_idle(3000);
    check_frame_order(first, '{x1, x2, a, r, b, e}, "A1 R6 E6,9 B2");
    parked_finish();
  endtask

  // The same under load: once the event is placed, nothing younger than
  // the reissue is decided ahead of it
  task automatic test_event_behind_parked_running();
    int first, base, r, e, placed, bound, younger, misses;
    begin_test("event behind a parked reissue under load");
    misses = 0;
    parked_lanes_setup();
    for (int offset = 0; offset < 16; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      wait_idle(1000);
      take_credits(1, 3'b001);
      first = frame_count;
      base = acc_count;
      hold[0] = 1'b1;
      hold[2] = 1'b1;
      @(negedge decode_clk);
      for (int i = 0; i < 30; i++) void'(send_data(1, i % 4, 1'b0));
      r = send_data(0, 8, 1'b1);
      e = send_event(2, 2, 16'h0100, 0);
      while (acc_count < base + 4) @(negedge decode_clk);
      hold[0] = 1'b0;
      while (!(id_to_acc[r] >= 0 && id_to_acc[r] < acc_count)) @(negedge decode_clk);
      repeat (20 + 2 * offset) @(negedge decode_clk);
      hold[2] = 1'b0;
      wait_queued(2000);
      wait_idle(2000);

      // Frames decided by ten clocks after the event's take
      placed = acc_desc_cycle[acc_of(e)] + 10;
      bound = first;
      while (bound < frame_count && frame_take_cycle[bound] <= placed) bound++;
      bound += 2;
      younger = 0;
      for (int f = bound; f < frame_count && f < frame_of(r); f++)
        if (frame_acc[f] > acc_of(r)) younger++;
      if (!was_sent(r) || younger != 0 || frame_of(r) > acc_frame[acc_of(e)])
        sweep_miss(misses, $sformatf("offset %0d: %0d younger frames decided after the event and sent ahead of the reissue (reissue frame %0d, event frame %0d)",
                                     offset, younger, frame_of(r) - first, acc_frame[acc_of(e)] - first));
      else quiet_ok++;
    end
    check(misses == 0, $sformatf("%0d of 16 offsets with the reissue behind younger frames once the event was placed",
                                 misses));
    parked_finish();
  endtask

  // Lane 5 drains a backlog of the given length, and a reissue is queued
  // into lane 8 at a swept offset on a quiet link, followed by four
  // younger words of lane 5. A backlog of three words drains before
  // PARK_LIMIT, so the reissue contends with it by age and leaves through
  // the gate. A backlog of 24 words keeps the link busy past PARK_LIMIT, so
  // the reissue is promoted and leaves ahead of the older backlog words.
  task automatic test_parked_beside_backlog(input int words);
    int base, first, r, position, older_after, older_before, younger_before, worst_younger, lane, misses;
    int gap, commit, wait_low, wait_high, not_quiet;
    begin_test(words > 4 ? "parked reissue promoted beside a backlog" : "parked reissue beside a backlog");
    misses = 0;
    not_quiet = 0;
    wait_low = 1000;
    wait_high = 0;
    lane = BACKLOG_LANE;
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, l == lane ? 5 : 10);
      set_auto(l, l != lane);
    end
    strict_lanes = 1'b1;
    worst_younger = 0;
    for (int i = 0; i < 32; i++) void'(send_data(2, lane, 1'b0));
    wait_queued(2000);
    wait_idle(2000);
    check(status_lanes[lane] == 1'b1, "lane 5 without room after 32 frames");

    for (int offset = 0; offset < 24; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      for (int i = 0; i < words; i++) void'(send_data(2, lane, 1'b0));
      wait_queued(2000);
      check_quiet(status_lanes[16 + lane] == 1'b1, $sformatf("offset %0d: lane 5 not backlogged", offset));
      wait_load_drained(400);
      take_credits(1, 3'b001);
      first = frame_count;
      base = acc_count;
      commit_cycle.delete();
      commit_lane.delete();
      commit_watch = 1'b1;

      // Room for the backlog and the four younger words
      position = tb_sent[lane] - 32 + words + 4;
      rdpos_req_lane.push_back(lane);
      rdpos_req_count.push_back(position);
      while (rdpos_req_lane.size() != 0) @(posedge link_clk);
      @(posedge link_clk);
      tb_reader[lane] = position;
      while (status_lanes[lane]) @(posedge link_clk);
      repeat (offset) @(posedge link_clk);
      r = send_data(0, 8, 1'b1);
      while (!(id_to_acc[r] >= 0 && id_to_acc[r] < acc_count)) @(negedge decode_clk);
      for (int i = 0; i < 4; i++) void'(send_data(2, lane, 1'b0));
      wait_queued(2000);
      wait_idle(2000);
      commit_watch = 1'b0;
      if (acc_desc_quiet[acc_of(r)] !== 1'b1) not_quiet++;

      older_after = 0;
      older_before = 0;
      younger_before = 0;
      for (int f = first; f < frame_count; f++)
        if (frame_lane[f] == lane && frame_acc[f] >= 0) begin
          if (frame_acc[f] < acc_of(r) && f > frame_of(r)) older_after++;
          if (frame_acc[f] < acc_of(r) && f < frame_of(r)) older_before++;
          if (frame_acc[f] > acc_of(r) && f < frame_of(r)) younger_before++;
        end
      if (younger_before > worst_younger) worst_younger = younger_before;
      gap = was_sent(r) ? take_gap(frame_of(r)) : 0;
      commit = -1;
      foreach (commit_cycle[i])
        if (commit < 0 && commit_lane[i] == 8 && commit_cycle[i] > acc_desc_cycle[acc_of(r)]) commit = commit_cycle[i];
      if (commit >= 0) begin
        if (commit - acc_desc_cycle[acc_of(r)] < wait_low) wait_low = commit - acc_desc_cycle[acc_of(r)];
        if (commit - acc_desc_cycle[acc_of(r)] > wait_high) wait_high = commit - acc_desc_cycle[acc_of(r)];
      end
      if (words > 4) begin
        if (!was_sent(r) || older_after == 0 || older_before == 0 || commit < 0 ||
            commit - acc_desc_cycle[acc_of(r)] < PROMOTE_LOW || commit - acc_desc_cycle[acc_of(r)] > PROMOTE_HIGH ||
            lane_head[lane] != lane_tail[lane])
          sweep_miss(misses, $sformatf("offset %0d: reissue committed %0d clocks after its descriptor (%0d to %0d), %0d older backlog words ahead of it and %0d behind, lane 5 holds %0d words after its drain",
                                       offset, commit < 0 ? -1 : commit - acc_desc_cycle[acc_of(r)], PROMOTE_LOW,
                                       PROMOTE_HIGH, older_before, older_after, lane_tail[lane] - lane_head[lane]));
        else quiet_ok++;
      end else begin
        if (!was_sent(r) || older_after != 0 || gap < 15 || lane_head[lane] != lane_tail[lane])
          sweep_miss(misses, $sformatf("offset %0d: reissue sent ahead of %0d older backlog words, taken %0d clocks after the frame before (15 at least), lane 5 holds %0d words after its drain",
                                       offset, older_after, gap, lane_tail[lane] - lane_head[lane]));
        else quiet_ok++;
      end
    end
    check(not_quiet == 0, $sformatf("%0d of 24 offsets with link_quiet low at the reissued descriptor", not_quiet));
    check(misses == 0, $sformatf("%0d of 24 offsets with the reissue out of its %s", misses,
                                 words > 4 ? "promotion" : "age turn or inside the gate"));
    $display("INFO [%s] up to %0d of the four younger backlog words sent ahead of the reissue, reissue committed %0d to %0d clocks after its descriptor",
             test_name, worst_younger, wait_low, wait_high);
    parked_finish();
  endtask

  // ==========================================================================
  // Live load, quiet link and promotion
  // ==========================================================================
  // Live envelopes into lanes 0 to 15 in turn from port 0, each pace decode
  // clocks after the one before (0 for back to back)
  task automatic live_run(input int count, input int pace, output int busy);
    int busy_start;
    wait_load_drained(400);
    busy_start = busy_clocks;
    feed_pace = pace;
    hold[0] = 1'b1;
    @(negedge decode_clk);
    for (int i = 0; i < count; i++) void'(send_data(0, i % 16, 1'b0));
    hold[0] = 1'b0;
    wait_queued(40 * count + 500);
    wait_load_drained(400);
    feed_pace = 0;
    busy = busy_clocks - busy_start;
  endtask

  task automatic test_live_load();
    int busy;
    begin_test("live load and link_quiet");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    load_watch = 1'b1;

    // Bursts at the descriptor rate, one every three clocks at best
    for (int count = 4; count <= 6; count++) begin
      load_peak = 0;
      live_run(count, 0, busy);
      $display("INFO [%s] burst of %0d live descriptors: level peak %0d, %0d clocks busy",
               test_name, count, load_peak, busy);
      if (count == 4) check(busy == 0, $sformatf("burst of four keeps the link quiet (%0d clocks busy)", busy));
      if (count == 6) check(busy > 0, "burst of six turns the link busy");
    end

    // Sustained rates just below and just above one per 32 clocks
    load_peak = 0;
    live_run(48, 23, busy);
    check(busy == 0, $sformatf("one live envelope per 36.8 clocks: %0d clocks busy, level peak %0d", busy, load_peak));
    load_peak = 0;
    live_run(96, 18, busy);
    check(busy > 0, $sformatf("one live envelope per 28.8 clocks: never busy, level peak %0d", load_peak));
    $display("INFO [%s] one per 28.8 clocks: %0d clocks busy, level peak %0d", test_name, busy, load_peak);
    check(link_quiet === 1'b1, "quiet again once the level has drained");
    load_watch = 1'b0;
    end_test();
  endtask

  // A reissue parked while the link is quiet leaves behind a younger live
  // head. Two reissues parked in lanes 8 and 9 are released when a burst
  // of twelve live descriptors turns the link busy, and both leave at
  // their own age turn, ahead of the burst. A promotion alone would send
  // one of them and hold the other for another PARK_LIMIT clocks.
  task automatic test_park_quiet(input int mode);
    int first, x1, x2, r1, r2, a;
    string what;
    what = (mode == 1) ? "always ready" : "link_tx-like";
    begin_test($sformatf("parking only while the link is quiet, %s", what));
    parked_lanes_setup();
    load_watch = 1'b1;

    take_credits(1, 3'b001);
    first = frame_count;
    hold_link(x1, x2);
    r1 = send_data(credit_ports[0], 8, 1'b1);
    while (!(id_to_acc[r1] >= 0 && id_to_acc[r1] < acc_count)) @(negedge decode_clk);
    queue_one(0, 1, 1'b0, a);
    ready_mode = mode;
    wait_idle(3000);
    check(acc_desc_quiet[acc_of(r1)] === 1'b1, "link quiet at the reissued descriptor");
    check_frame_order(first, '{x1, x2, a, r1}, "R8 A1 quiet");
    ready_mode = 0;

    take_credits(2, 3'b101);
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 8, 1'b1, r1);
    queue_one(credit_ports[1], 9, 1'b1, r2);
    check(acc_desc_quiet[acc_of(r1)] === 1'b1 && acc_desc_quiet[acc_of(r2)] === 1'b1,
          "link quiet at both reissued descriptors");
    for (int i = 0; i < 12; i++) void'(send_data(i % 3, i % 4, 1'b0));
    wait_queued(1000);
    check(link_quiet === 1'b0, $sformatf("link busy after twelve live descriptors (level %0d)", load_model));
    ready_mode = mode;
    wait_idle(3000);
    check(frame_of(r1) == first + 2 && frame_of(r2) == first + 3,
          $sformatf("released reissues sent as frames %0d and %0d, 2 and 3 expected", frame_of(r1) - first,
                    frame_of(r2) - first));
    load_watch = 1'b0;
    parked_finish();
  endtask

  // With one credit out, a second is granted only while link_quiet is
  // high, and the first whatever the load
  task automatic test_credit_quiet();
    int count, busy_wait, t;
    bit got, early;
    begin_test("second reissue credit only on a quiet link");
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, 10);
      set_auto(l, 1'b1);
    end
    load_watch = 1'b1;
    wait_load_drained(400);
    count = tok_grants;
    take_credits(2, 3'b011);
    repeat (2) @(posedge decode_clk);
    check(tok_grants - count == 2, $sformatf("two credits granted on a quiet link (%0d)", tok_grants - count));
    pulse_free_bits(3'b011);
    repeat (8) @(posedge decode_clk);

    // Sixty live envelopes back to back hold the level at its ceiling
    for (int i = 0; i < 60; i++) void'(send_data(2, i % 8, 1'b0));
    t = 0;
    while (load_model < 250 && t < 2000) begin
      @(posedge link_clk);
      t++;
    end
    check(t < 2000 && link_quiet === 1'b0, $sformatf("link busy under sixty live envelopes (level %0d)", load_model));
    tok_req[0] = 1'b1;
    wait_grant(0, GRANT_SPACING, got);
    check(got, "first credit granted on a busy link with all three home");

    tok_req[1] = 1'b1;
    early = 1'b0;
    busy_wait = 0;
    while (link_quiet === 1'b0 && busy_wait < 3000) begin
      @(posedge decode_clk);
      busy_wait++;
      if (tok_gnt[1]) early = 1'b1;
    end
    check(!early, "no second credit while link_quiet is low");
    check(busy_wait >= 50, $sformatf("link busy for %0d decode clocks with a request waiting, 50 at least", busy_wait));
    wait_grant(1, GRANT_SPACING + 8, got);
    check(got, "second credit granted once the link is quiet again");
    tok_req = 3'b000;
    wait_queued(2000);
    wait_idle(2000);
    pulse_free_bits(3'b011);
    load_watch = 1'b0;
    end_test();
  endtask

  // A retract for lane 9 is placed while a reissue of lane 8 waits parked
  // behind the held link, and leaves first because events go ahead of
  // parked lanes. The link is released before PARK_LIMIT, since a
  // promoted lane counts as live and would keep the event behind it.
  task automatic test_event_ahead_of_parked(input int mode);
    int first, x1, x2, r, e, t;
    begin_test($sformatf("retract ahead of a parked reissue, %s", mode == 1 ? "always ready" : "link_tx-like"));
    parked_lanes_setup();
    take_credits(1, 3'b001);
    first = frame_count;
    hold_link(x1, x2);
    r = send_data(credit_ports[0], 8, 1'b1);
    e = send_event(credit_ports[0], 2, 16'h0200, 0);
    t = 0;
    while (!(id_to_acc[e] >= 0 && id_to_acc[e] < acc_count && acc_desc_cycle[acc_of(e)] >= 0) && t < 500) begin
      @(posedge link_clk);
      t++;
    end
    repeat (12) @(posedge link_clk);
    check(acc_desc_quiet[acc_of(r)] === 1'b1, "link quiet at the reissued descriptor");
    check(link_cycle - acc_desc_cycle[acc_of(r)] < PARK_LIMIT,
          $sformatf("link released %0d clocks after the reissue, before %0d", link_cycle - acc_desc_cycle[acc_of(r)],
                    PARK_LIMIT));
    ready_mode = mode;
    wait_idle(3000);
    check_frame_order(first, '{x1, x2, e, r}, "R8 E9");
    parked_finish();
  endtask

  // Two reissues are parked in lanes 8 and 9 behind the held link, and
  // twelve younger live words are queued in bursts of four, so the link
  // stays quiet. Once released, the live heads keep frames offered back
  // to back and the gate never opens. The lane 8 reissue, promoted during
  // the hold, starts first, and the lane 9 reissue is promoted and starts
  // 54 to 62 clocks later.
  task automatic test_parked_promoted(input int mode);
    int first, x1, x2, r1, r2, c1, c2, busy_before, live_after, last_live;
    int live [$];
    begin_test($sformatf("parked reissue promoted beside live heads, %s", mode == 1 ? "always ready" : "link_tx-like"));
    parked_lanes_setup();
    take_credits(2, 3'b101);
    busy_before = busy_clocks;
    first = frame_count;
    hold_link(x1, x2);
    queue_one(credit_ports[0], 8, 1'b1, r1);
    queue_one(credit_ports[1], 9, 1'b1, r2);
    for (int burst = 0; burst < 3; burst++) begin
      wait_load_drained(400);
      for (int i = 0; i < 4; i++) live.push_back(send_data(1, i, 1'b0));
      wait_queued(500);
    end
    commit_cycle.delete();
    commit_lane.delete();
    commit_watch = 1'b1;
    ready_mode = mode;
    wait_idle(3000);
    commit_watch = 1'b0;
    check(busy_clocks == busy_before, $sformatf("link quiet throughout (%0d clocks busy)", busy_clocks - busy_before));

    c1 = -1;
    c2 = -1;
    foreach (commit_cycle[i]) begin
      if (c1 < 0 && commit_lane[i] == 8) c1 = commit_cycle[i];
      if (c2 < 0 && commit_lane[i] == 9) c2 = commit_cycle[i];
    end
    last_live = -1;
    foreach (live[i]) if (frame_of(live[i]) > last_live) last_live = frame_of(live[i]);
    live_after = last_live - frame_of(r2);
    check(was_sent(r1) && was_sent(r2) && frame_of(r1) == first + 2,
          $sformatf("lane 8 reissue sent as frame %0d, 2 expected", frame_of(r1) - first));
    check(live_after > 0, $sformatf("live frames still queued after the lane 9 reissue (%0d)", live_after));
    check(c1 >= 0 && c2 >= 0 && c2 - c1 >= 54 && c2 - c1 <= 62,
          $sformatf("lane 9 reissue started %0d clocks after the lane 8 reissue, 54 to 62 expected", c2 - c1));
    $display("INFO [%s] lane 9 reissue started %0d clocks after the lane 8 reissue, %0d live frames between them",
             test_name, c2 - c1, frame_of(r2) - frame_of(r1) - 1);
    parked_finish();
  endtask

  // A reissued descriptor taken in the clock of a parked or backlogged
  // proposal must not withdraw it. Reissues for lanes 8 and 10 park on an
  // idle link, or lane 5 drains a backlog, while a reissue for lane 9
  // arrives at a swept offset. Every proposal of these lanes that met a
  // reissued take must be committed in the next clock.
  task automatic test_reissue_keeps_proposal(input bit backlog);
    int position, base, r, hits, misses;
    logic [15:0] watched;
    begin_test(backlog ? "reissued descriptor leaves a backlogged proposal" :
                         "reissued descriptor leaves a parked proposal");
    watched = backlog ? (16'd1 << BACKLOG_LANE) | 16'h0200 : 16'h0700;
    hits = 0;
    misses = 0;
    for (int l = 0; l < 16; l++) begin
      set_ring_size(l, (backlog && l == BACKLOG_LANE) ? 5 : 10);
      set_auto(l, !(backlog && l == BACKLOG_LANE));
    end
    if (backlog) begin
      for (int i = 0; i < 32; i++) void'(send_data(2, BACKLOG_LANE, 1'b0));
      wait_queued(2000);
      wait_idle(2000);
    end

    for (int offset = 0; offset < 36; offset++) begin
      ready_mode = (offset % 2 == 0) ? 1 : 4;
      if (backlog) begin
        for (int i = 0; i < 12; i++) void'(send_data(2, BACKLOG_LANE, 1'b0));
        wait_queued(2000);
      end
      wait_load_drained(400);
      take_credits(backlog ? 1 : 3, 3'b101);
      reissue_take_cycle.delete();
      reissue_take_winner.delete();
      commit_cycle.delete();
      commit_lane.delete();
      commit_watch = 1'b1;
      if (backlog) begin
        position = tb_sent[BACKLOG_LANE] - 32 + 12;
        rdpos_req_lane.push_back(BACKLOG_LANE);
        rdpos_req_count.push_back(position);
        while (rdpos_req_lane.size() != 0) @(posedge link_clk);
        @(posedge link_clk);
        tb_reader[BACKLOG_LANE] = position;
        while (status_lanes[BACKLOG_LANE]) @(posedge link_clk);
        repeat (9 + offset / 2) @(posedge link_clk);
      end else begin
        base = acc_count;
        hold[credit_ports[1]] = 1'b1;
        void'(send_data(credit_ports[0], 8, 1'b1));
        void'(send_data(credit_ports[2], 10, 1'b1));
        while (acc_count == base) @(negedge decode_clk);
        repeat (offset / 2) @(negedge decode_clk);
        hold[credit_ports[1]] = 1'b0;
      end
      r = send_data(credit_ports[backlog ? 0 : 1], 9, 1'b1);
      wait_queued(2000);
      wait_idle(2000);
      commit_watch = 1'b0;
      check_quiet(acc_desc_quiet[acc_of(r)] === 1'b1, $sformatf("offset %0d: link busy at the reissued descriptor", offset));

      foreach (reissue_take_cycle[i])
        if ((reissue_take_winner[i] & watched) != 16'd0) begin
          bit done;
          done = 1'b0;
          foreach (commit_cycle[k])
            if (commit_cycle[k] == reissue_take_cycle[i] + 1 && reissue_take_winner[i][commit_lane[k]]) done = 1'b1;
          hits++;
          if (!done)
            sweep_miss(misses, $sformatf("offset %0d: proposal of clock %0d (lanes %h) not committed after a reissued descriptor taken in it",
                                         offset, reissue_take_cycle[i], reissue_take_winner[i]));
          else quiet_ok++;
        end
    end
    check(hits > 0, "no proposal met a reissued descriptor");
    check(misses == 0, $sformatf("%0d of %0d proposals withdrawn by a reissued descriptor", misses, hits));
    $display("INFO [%s] %0d proposals met a reissued descriptor", test_name, hits);
    parked_finish();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    clear_model();
    for (int i = 0; i < MAXE; i++) id_to_acc[i] = -1;
    for (int i = 0; i < 8; i++) rd_pipe_en[i] = 1'b0;
    repeat (8) @(posedge decode_clk);
    check(ready_in_reset == 0 && link_reset_leaks == 0, "all ports idle during the power-on reset");

    full_reset();
    test_basic();
    full_reset();
    test_round_robin();
    full_reset();
    test_oldest_first();
    full_reset();
    test_host_room();
    full_reset();
    test_quota();
    full_reset();
    test_stopped_lanes();
    flush_and_account("stopped lanes");
    full_reset();
    test_events();
    flush_and_account("events");
    full_reset();
    test_retract();
    full_reset();
    test_event_meets_data();
    full_reset();
    test_event_room_edge();
    test_event_beside_resumed_backlog();
    full_reset();
    test_drops_beside_offered_event();
    full_reset();
    test_event_limit_backlog();
    flush_and_account("events beyond 16 held");
    full_reset();
    test_event_credit_edge();
    flush_and_account("credit edge");
    full_reset();
    test_age_with_descriptor();
    full_reset();
    foreach (age_turn_modes[m])
      for (int own = 0; own < 2; own++)
        foreach (age_turn_older[o]) begin
          test_event_age_turn(age_turn_modes[m], age_turn_older[o], own[0]);
          full_reset();
        end
    test_age_with_successor(1'b0);
    full_reset();
    test_age_with_successor(1'b1);
    full_reset();
    test_backlog_beside_live(1);
    full_reset();
    test_backlog_beside_live(4);
    full_reset();
    test_start_before_read();
    full_reset();
    test_event_holds_commit();
    full_reset();
    test_sustained_load(1, 16);
    full_reset();
    test_sustained_load(4, 16);
    full_reset();
    test_sustained_load(1, 3);
    full_reset();
    test_sustained_load(4, 3);
    full_reset();
    test_single_lane_rate(9, 1);
    full_reset();
    test_single_lane_rate(9, 4);
    full_reset();
    test_single_lane_rate(8, 1);
    full_reset();
    test_single_lane_rate(8, 4);
    full_reset();
    test_token();
    full_reset();
    test_credit_grants();
    full_reset();
    test_three_in_flight();
    full_reset();
    test_returns_on_arrival();
    full_reset();
    test_returns_room_lost();
    full_reset();
    test_returns_lane_reset();
    full_reset();
    test_checker_reset_credits();
    full_reset();
    test_reclaim_forgets();
    full_reset();
    test_parked_behind_live(1);
    full_reset();
    test_parked_behind_live(4);
    full_reset();
    test_parked_ahead_of_live();
    full_reset();
    test_unpark_order(1);
    full_reset();
    test_unpark_order(4);
    full_reset();
    test_unpark_running();
    full_reset();
    test_event_behind_parked(1);
    full_reset();
    test_event_behind_parked(4);
    full_reset();
    test_event_behind_parked_running();
    full_reset();
    test_parked_beside_backlog(3);
    full_reset();
    test_parked_beside_backlog(24);
    full_reset();
    test_live_load();
    full_reset();
    test_park_quiet(1);
    full_reset();
    test_park_quiet(4);
    full_reset();
    test_credit_quiet();
    full_reset();
    test_event_ahead_of_parked(1);
    full_reset();
    test_event_ahead_of_parked(4);
    full_reset();
    test_parked_promoted(1);
    full_reset();
    test_parked_promoted(4);
    full_reset();
    test_reissue_keeps_proposal(1'b0);
    full_reset();
    test_reissue_keeps_proposal(1'b1);
    full_reset();
    test_pool_exhaustion();
    full_reset();
    test_secded();
    full_reset();
    test_lane_reset();
    full_reset();
    test_reset_lone_marker(16'hFFFF);
    full_reset();
    test_reset_lone_marker(16'd1 << RESET_LANE);
    full_reset();
    test_reset_follower(1'b0, 1'b0);
    full_reset();
    test_reset_follower(1'b1, 1'b1);
    full_reset();
    test_reset_three_events(0);
    full_reset();
    test_reset_three_events(1);
    full_reset();
    test_reset_three_events(2);
    full_reset();
    test_both_resets(1'b1);
    test_both_resets(1'b0);
    full_reset();
    test_decode_reset();
    full_reset();
    test_link_reset();

    test_name = "end";
    check(spec_latency_checked, "read latency observed");
    check(rd_seen > 0, "reads observed");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "pool unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL [%s] time-out", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
