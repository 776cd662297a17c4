// ============================================================================
// card_model.sv  Behavioural card for the testbench's own self-test
// ============================================================================
`timescale 1ns / 1ps

// Plusargs named card_* plant one fault each, so that every check of the
// testbench can be seen to fail.
module card_model
  import tb_pkg::*;
(
  input  wire        ref_clk,
  input  wire        board_reset_n,
  input  wire [5:0]  phy_rxc,
  input  wire [5:0]  phy_rx_ctl,
  input  wire [23:0] phy_rxd,
  output reg  [5:0]  phy_txc,
  output reg  [5:0]  phy_tx_ctl,
  output reg  [23:0] phy_txd,
  output wire        phy_mdc,
  inout  wire        phy_mdio,
  output wire        phy_reset_n,
  output reg         sram_clk,
  output reg         sram_cke_n,
  output reg         sram_ce_n,
  output reg         sram_we_n,
  output reg         sram_adv_ld,
  output reg         sram_oe_n,
  output reg  [3:0]  sram_bw_n,
  output reg  [17:0] sram_addr,
  inout  wire [35:0] sram_dq,
  output reg  [15:0] link_data,
  output reg         link_fwd_clk,
  input  wire        ret_clk,
  input  wire [1:0]  ret_data
);

  localparam real LOCK_NS       = 2000.0;
  localparam real UI            = 10.0 / 6.0;
  localparam real SEND_DELAY_NS = 300.0;
  localparam real SILENCE_NS    = 10000.0;
  localparam int  MAX_RECORDS   = 131072;
  localparam int  REPLAY        = 512;
  localparam int  TRAINING_MIN  = 128;

  reg mdc_value = 1'b0;
  assign phy_mdc = mdc_value;
  assign phy_mdio = 1'bz;
  assign phy_reset_n = 1'b1;

  // ==========================================================================
  // Fault plants
  // ==========================================================================
  int  plant_bad_sequence = -1;
  int  plant_late = -1;
  int  plant_late_lane = -1;
  real plant_late_at = 0.0;
  int  plant_late_record = -1;
  int  plant_skip = -1;
  int  plant_bad_crc = -1;
  int  plant_gap = -1;
  bit  plant_overwrite = 0;
  bit  plant_double_execute = 0;
  bit  plant_bad_join = 0;
  bit  plant_sram_clash = 0;

  initial queue_probe_present = 1;

  initial begin
    int int_value;
    if ($value$plusargs("card_bad_seq=%d", plant_bad_sequence)) ;
    if ($value$plusargs("card_late=%d", plant_late)) ;
    if ($value$plusargs("card_late_lane=%d", plant_late_lane)) ;
    if ($value$plusargs("card_late_at=%d", int_value)) plant_late_at = int_value;
    if ($value$plusargs("card_skip=%d", plant_skip)) ;
    if ($value$plusargs("card_bad_crc=%d", plant_bad_crc)) ;
    if ($value$plusargs("card_gap=%d", plant_gap)) ;
    plant_overwrite = $test$plusargs("card_overwrite");
    plant_double_execute = $test$plusargs("card_dup_exec");
    plant_bad_join = $test$plusargs("card_bad_igmp");
    plant_sram_clash = $test$plusargs("card_sram_clash");
    if ($test$plusargs("card_x_output")) #(8000.0) mdc_value = 1'bx;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  reg  sys_clk = 1'b0;
  bit  running = 0;
  real lock_at = 0.0;

  initial begin
    wait (board_reset_n === 1'b1);
    #(LOCK_NS);
    lock_at = $realtime;
    running = 1;
    forever #4.0 sys_clk = ~sys_clk;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [31:0] registers [0:65535];
  logic [31:0] card_time = 32'd0;
  real         time_base = 0.0;
  real         time_set_at = 0.0;
  reg          cfg_valid = 1'b0;
  reg   [15:0] cfg_addr = 16'd0;
  reg   [31:0] cfg_data = 32'd0;
  int          ring_slots [0:LANES-1];
  real         return_reset_until = -1.0;
  bit          restart_flag = 1;

  initial for (int l = 0; l < LANES; l++) ring_slots[l] = 256;

  always @(posedge sys_clk) card_time <= 32'($rtoi(time_base + ($realtime - time_set_at)));

  // requests from the return link, executed in sys_clk
  localparam int RQ = 16;
  bit          request_write [0:RQ-1];
  logic [7:0]  request_tag [0:RQ-1];
  logic [15:0] request_addr [0:RQ-1];
  logic [31:0] request_data [0:RQ-1];
  int          request_in = 0;
  int          request_out = 0;
  logic [7:0]  last_tag = 8'd0;
  bit          have_last = 0;
  logic [95:0] last_response = 96'd0;
  logic [95:0] response_queue [0:RQ-1];
  int          response_in = 0;
  int          response_out = 0;
  int          executions = 0;

  // join frames queued by group writes
  int          join_line_queue [0:31];
  int          join_in = 0;
  int          join_out = 0;

  // LINK_CONTROL starts a retraining of at least LINK_TRAIN_FRAMES frames
  bit          retrain_request = 0;
  int          training_min = TRAINING_MIN;

  task automatic execute(input int i);
    logic [95:0] response;
    logic [31:0] value;
    int          line;
    if (have_last && request_tag[i] == last_tag && !plant_double_execute) begin
      response = last_response;
    end else begin
      executions++;
      value = 32'd0;
      if (request_write[i]) begin
        registers[request_addr[i]] = request_data[i];
        if (request_addr[i] >= 16'h0100) begin
          cfg_addr <= request_addr[i];
          cfg_data <= request_data[i];
          cfg_valid <= 1'b1;
        end
        if (request_addr[i] == 16'h002C) begin
          time_base = real'(registers[16'h0028]);
          time_set_at = $realtime;
        end
        if (request_addr[i] >= 16'h0700 && request_addr[i] < 16'h0710)
          ring_slots[request_addr[i][3:0]] = 1 << request_data[i][4:0];
        if (request_addr[i] >= 16'h0100 && request_addr[i] < 16'h01C0 &&
            request_addr[i][4:0] == 5'h07 && request_data[i][0]) begin
          line = (request_addr[i] - 16'h0100) / 32;
          join_line_queue[join_in % 32] = line;
          join_in++;
        end
        if (request_addr[i] == 16'h0010) soft_reset(request_data[i]);
        if (request_addr[i] == 16'h0800) training_min = request_data[i][15:0] < 2 ? 2 : int'(request_data[i][15:0]);
        if (request_addr[i] == 16'h0802 && request_data[i][0]) retrain_request = 1;
      end else begin
        value = request_addr[i] == 16'h0000 ? 32'h435A_4648 : registers[request_addr[i]];
      end
      response = {value, 16'd0, request_addr[i], 8'd0, request_write[i] ? 8'd1 : 8'd2, 8'd0, request_tag[i]};
      last_tag = request_tag[i];
      last_response = response;
      have_last = 1;
    end
    response_queue[response_in % RQ] = response;
    response_in++;
  endtask

  always @(posedge sys_clk) begin
    cfg_valid <= 1'b0;
    if (request_out != request_in) begin
      execute(request_out % RQ);
      request_out++;
    end
  end

  initial for (int a = 0; a < 65536; a++) registers[a] = 32'd0;

  // ==========================================================================
  // Soft resets
  // ==========================================================================
  bit link_reset_now = 0;
  bit return_reset_now = 0;

  // link and return resets clear themselves after 1,024 sys_clk cycles
  task automatic soft_reset(input logic [31:0] mask);
    if (mask[7]) link_reset_now = 1;
    if (mask[8]) begin
      return_reset_now = 1;
      return_reset_until = $realtime + 8192.0;
    end
  endtask

  // ==========================================================================
  // Return link receiver
  // ==========================================================================
  logic [95:0] window = 96'd0;
  logic [1:0]  rise_bits = 2'd0;
  bit          aligned = 0;
  int          nibble_count = 0;
  real         last_good = 0.0;
  logic [15:0] acked = 16'hFFFF;
  bit          ack_since_training = 0;
  longint      reader_position [0:LANES-1];
  int          messages_good = 0;

  initial for (int l = 0; l < LANES; l++) reader_position[l] = 0;

  always @(posedge ret_clk) rise_bits = ret_data;

  always @(negedge ret_clk) begin
    window = {ret_data[1], rise_bits[1], ret_data[0], rise_bits[0], window[95:4]};
    if (return_reset_now) begin
      return_reset_now = 0;
      aligned = 0;
    end
    if ($realtime < return_reset_until) begin
      aligned = 0;
    end else if (!aligned) begin
      if (window[15:0] == RET_SYNC && body_crc(window[79:16]) == window[95:80]) begin
        aligned = 1;
        nibble_count = 0;
        take_message(window[79:16]);
      end
    end else begin
      nibble_count++;
      if (nibble_count == 24) begin
        nibble_count = 0;
        if (window[15:0] != RET_SYNC) aligned = 0;
        else if (body_crc(window[79:16]) == window[95:80]) take_message(window[79:16]);
      end
    end
  end

  task automatic take_message(input logic [63:0] body);
    last_good = $realtime;
    messages_good++;
    case (int'(body[3:0]))
      MT_ACK: begin
        acked = body[31:16];
        ack_since_training = 1;
        if (restart_flag) restart_flag = 0;
      end
      MT_POSITION: reader_position[body[11:8]] = body[63:32];
      MT_WRITE, MT_READ: begin
        request_write[request_in % RQ] = body[3:0] == MT_WRITE;
        request_tag[request_in % RQ] = body[15:8];
        request_addr[request_in % RQ] = body[31:16];
        request_data[request_in % RQ] = body[63:32];
        request_in++;
      end
      MT_RETRAIN: retrain_request = 1;
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Expected lanes
  // ==========================================================================
  int          record_lane [0:MAX_RECORDS-1];
  real         record_due [0:MAX_RECORDS-1];
  logic [31:0] record_word [0:MAX_RECORDS-1][0:15];
  int          record_next [0:MAX_RECORDS-1];
  int          lane_head [0:LANES-1];
  int          lane_tail [0:LANES-1];
  int          records = 0;
  int          chain [0:MAX_RECORDS-1];

  // events that a lane counts as dropped, carried by its next frame
  localparam int MAX_EVENT_DROPS = 4096;
  int          event_drops = 0;
  int          event_drop_lane [0:MAX_EVENT_DROPS-1];
  real         event_drop_time [0:MAX_EVENT_DROPS-1];
  bit          event_drop_sent [0:MAX_EVENT_DROPS-1];

  function automatic logic [15:0] drops_due(input int lane);
    int due = 0;
    for (int k = 0; k < event_drops; k++)
      if (!event_drop_sent[k] && event_drop_lane[k] == lane && event_drop_time[k] <= $realtime) begin
        event_drop_sent[k] = 1;
        due++;
      end
    return 16'(due);
  endfunction

  task automatic load_expected();
    int fd, got, field_count, length;
    logic [63:0] f [0:27];
    string path;
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = -1;
      lane_tail[l] = -1;
    end
    path = {case_dir, "/expect.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(CAT_RUN, $sformatf("card model: cannot open %s", path));
      return;
    end
    forever begin
      got = $fscanf(fd, "%h", f[0]);
      if (got != 1) break;
      field_count = (f[0] == 1 || f[0] == 4) ? 4 : 28;
      for (int k = 1; k < field_count; k++) got = $fscanf(fd, "%h", f[k]);
      if (f[0] == 4 && event_drops < MAX_EVENT_DROPS) begin
        event_drop_lane[event_drops] = int'(f[1]);
        event_drop_time[event_drops] = real'(f[2]);
        event_drop_sent[event_drops] = 0;
        event_drops++;
      end
      // an optional envelope is left out, as a reset would lose it
      if (f[0] != 2 || f[6] != 0 || records == MAX_RECORDS) continue;
      record_lane[records] = int'(f[1]);
      record_due[records] = SEND_DELAY_NS + real'(f[4] > f[10] ? f[4] : f[10]);
      for (int k = 0; k < 16; k++) record_word[records][k] = f[12 + k][31:0];
      // receive time in the middle of its window, on the card's clock
      record_word[records][13] = 32'((f[8] + f[9]) / 2);
      record_next[records] = -1;
      if (lane_tail[f[1]] >= 0) record_next[lane_tail[f[1]]] = records;
      else lane_head[f[1]] = records;
      lane_tail[f[1]] = records;
      records++;
    end
    $fclose(fd);
    // A record later in its lane can be due before the head (a reissue
    // waits out its window), so the head goes as soon as any record after
    // it is due, and lane order is kept.
    for (int l = 0; l < LANES; l++) begin
      length = 0;
      for (int r = lane_head[l]; r >= 0; r = record_next[r]) begin
        chain[length] = r;
        length++;
      end
      for (int i = length - 2; i >= 0; i--)
        if (record_due[chain[i + 1]] < record_due[chain[i]]) record_due[chain[i]] = record_due[chain[i + 1]];
    end
    note($sformatf("card model: %0d expected envelopes loaded", records));
  endtask

  initial begin
    wait (settings_loaded);
    load_expected();
  end

  // ==========================================================================
  // Link transmitter
  // ==========================================================================
  localparam int L_TRAIN  = 0;
  localparam int L_REPLAY = 1;
  localparam int L_NORMAL = 2;

  int          link_state = L_TRAIN;
  int          training_sent = 0;
  logic [15:0] next_number = 16'd0;
  logic [15:0] replay_number = 16'd0;
  logic [63:0] replay_words [0:REPLAY-1][0:8];
  logic [63:0] frame [0:8];
  int          word_index = 0;
  longint      lane_sent [0:LANES-1];
  bit          lane_waited [0:LANES-1];
  int          envelopes_sent = 0;
  int          sequenced_sent = 0;
  real         late_hold = 0.0;

  initial for (int l = 0; l < LANES; l++) begin
    lane_sent[l] = 0;
    lane_waited[l] = 0;
  end

  function automatic void build(input int frame_type, input int lane, input logic [15:0] number,
                                input bit restart, input logic [511:0] payload);
    logic [31:0] low;
    low = {number, 3'd0, restart, 4'(lane), 8'(frame_type)};
    frame[0] = {frame_crc(low, payload), low};
    for (int k = 1; k <= 8; k++) frame[k] = payload[64*(k-1) +: 64];
  endfunction

  function automatic void sequence_frame(input int frame_type, input int lane, input logic [511:0] payload);
    build(frame_type, lane, next_number, 0, payload);
    for (int k = 0; k <= 8; k++) replay_words[next_number % REPLAY][k] = frame[k];
    sequenced_sent++;
    if (sequenced_sent == plant_bad_crc) frame[0][32] = ~frame[0][32];
    next_number = next_number + 16'd1;
    if (sequenced_sent == plant_gap) next_number = next_number + 16'd1;
  endfunction

  function automatic int free_slots(input int lane);
    return ring_slots[lane] - int'(lane_sent[lane] - reader_position[lane]);
  endfunction

  function automatic bit is_event(input int r);
    return record_word[r][0][7:0] != 8'd1;
  endfunction

  function automatic bit same_event(input int r, input int s);
    if (!is_event(s)) return 0;
    if (record_word[r][0][23:0] != record_word[s][0][23:0]) return 0;
    for (int k = 1; k < 16; k++) if (record_word[r][k] != record_word[s][k]) return 0;
    return 1;
  endfunction

  // The oldest due record that may go next in its lane: the head, or a live
  // data record behind reissues of other instruments, which the card may
  // check later anywhere in their window. Reissues leave at most one per token round trip. A
  // lane that had to wait for host slots goes last until it is empty.
  localparam real REISSUE_GAP_NS = 250.0;
  localparam int  REISSUE_DEPTH  = 256;
  real last_reissue = -1.0e9;

  function automatic bit is_reissue(input int r);
    return !is_event(r) && record_word[r][0][10];
  endfunction

  int candidate_previous;

  function automatic int channel_of(input int r);
    return int'(record_word[r][0][17:16]);
  endfunction

  function automatic int lane_candidate(input int lane);
    int r = lane_head[lane];
    int held = -1;
    int held_records [0:REISSUE_DEPTH-1];
    candidate_previous = -1;
    for (int depth = 0; depth < REISSUE_DEPTH && r >= 0; depth++) begin
      if (record_due[r] > $realtime) return -1;
      if (depth == 0) begin
        if (!is_reissue(r) || $realtime - last_reissue >= REISSUE_GAP_NS) return r;
      end else begin
        if (is_event(r)) return -1;
        if (!is_reissue(r)) begin
          for (int i = 0; i < depth; i++)
            if (record_word[held_records[i]][3] == record_word[r][3]) return -1;
          candidate_previous = held;
          return r;
        end
      end
      held_records[depth] = r;
      held = r;
      r = record_next[r];
    end
    return -1;
  endfunction

  // The first live data envelope of the planted lane due after the planted
  // time is held for 1 us.
  function automatic bit late_by_lane(input int lane, input int r);
    if (lane != plant_late_lane) return 0;
    if (plant_late_record < 0 && !is_event(r) && !is_reissue(r) && record_due[r] >= plant_late_at)
      plant_late_record = r;
    return r == plant_late_record && record_due[r] + 1000.0 > $realtime;
  endfunction

  function automatic int pick_lane();
    int best = -1, best_record = -1, candidate;
    real now = $realtime;
    for (int l = 0; l < LANES; l++) begin
      candidate = lane_candidate(l);
      if (candidate < 0) begin
        if (lane_head[l] < 0 || record_due[lane_head[l]] > now) lane_waited[l] = 0;
        continue;
      end
      if (envelopes_sent + 1 == plant_late && record_due[candidate] + 1000.0 > now) continue;
      if (late_by_lane(l, candidate)) continue;
      if (!plant_overwrite && free_slots(l) <= 0) begin
        lane_waited[l] = 1;
        continue;
      end
      if (best < 0 || (lane_waited[best] && !lane_waited[l]) ||
          (lane_waited[best] == lane_waited[l] && record_due[candidate] < record_due[best_record])) begin
        best = l;
        best_record = candidate;
      end
    end
    return best;
  endfunction

  function automatic int take_record(input int lane);
    int r, previous;
    r = lane_candidate(lane);
    previous = candidate_previous;
    if (previous < 0) lane_head[lane] = record_next[r];
    else record_next[previous] = record_next[r];
    if (lane_tail[lane] == r) lane_tail[lane] = previous;
    if (is_reissue(r)) last_reissue = $realtime;
    return r;
  endfunction

  // lane queues and link state as the testbench's latency rule reads them
  function automatic void next_frame();
    logic [LANES-1:0] busy, room;
    next_frame_body();
    for (int l = 0; l < LANES; l++) begin
      busy[l] = lane_head[l] >= 0 && record_due[lane_head[l]] <= $realtime;
      room[l] = free_slots(l) > 0;
    end
    queue_sample(busy, room, link_state == L_NORMAL);
  endfunction

  function automatic void next_frame_body();
    logic [511:0] payload;
    int lane, r, s;
    logic [15:0] mask;
    payload = 512'd0;

    if (link_reset_now) begin
      link_reset_now = 0;
      note("card model: link restart");
      next_number = 16'd0;
      acked = 16'hFFFF;
      for (int l = 0; l < LANES; l++) begin
        lane_sent[l] = 0;
        reader_position[l] = 0;
      end
      restart_flag = 1;
      link_state = L_TRAIN;
      training_sent = 0;
      ack_since_training = 0;
    end
    if (link_state == L_NORMAL && (retrain_request || $realtime - last_good > SILENCE_NS)) begin
      note("card model: retraining");
      link_state = L_TRAIN;
      training_sent = 0;
      ack_since_training = 0;
    end
    retrain_request = 0;

    if (link_state == L_TRAIN) begin
      if (training_sent >= training_min && ack_since_training) begin
        link_state = L_REPLAY;
        replay_number = acked + 16'd1;
      end else begin
        for (int k = 1; k <= 8; k++) payload[64*(k-1) +: 64] = {TRAINING_HIGH, 8'(k)};
        build(FT_TRAINING, 0, next_number, restart_flag, payload);
        training_sent++;
        return;
      end
    end
    if (link_state == L_REPLAY) begin
      if (replay_number != next_number) begin
        for (int k = 0; k <= 8; k++) frame[k] = replay_words[replay_number % REPLAY][k];
        replay_number = replay_number + 16'd1;
        return;
      end
      link_state = L_NORMAL;
    end

    // normal operation
    if (response_out != response_in && 16'(next_number - acked - 16'd1) < REPLAY) begin
      payload[95:0] = response_queue[response_out % RQ];
      response_out++;
      sequence_frame(FT_RESPONSE, 0, payload);
      return;
    end
    lane = 16'(next_number - acked - 16'd1) < REPLAY ? pick_lane() : -1;
    if (lane < 0) begin
      build(FT_IDLE, 0, next_number, 0, payload);
      return;
    end
    r = take_record(lane);
    envelopes_sent++;
    if (envelopes_sent == plant_skip) begin
      build(FT_IDLE, 0, next_number, 0, payload);
      return;
    end
    if (!is_event(r)) begin
      for (int k = 0; k < 16; k++) payload[32*k +: 32] = record_word[r][k];
      payload[79:64] = drops_due(lane);
      payload[480 +: 32] = 32'(lane_sent[lane] + 1);
      if (envelopes_sent == plant_bad_sequence) payload[480 +: 32] = payload[480 +: 32] + 32'd1;
      payload[13*32 +: 32] = payload[13*32 +: 32] + 32'($rtoi(time_base - time_set_at));
      queue_dequeue(lane);
      queue_taken(lane, payload);
      lane_sent[lane]++;
      sequence_frame(FT_ENVELOPE, lane, payload);
      return;
    end

    // one event frame for every lane whose head is the same event
    mask = 16'd0;
    mask[lane] = 1'b1;
    lane_sent[lane]++;
    for (int l = 0; l < LANES; l++) begin
      s = lane_head[l];
      if (l == lane || s < 0 || !same_event(r, s) || record_due[s] > $realtime) continue;
      if (!plant_overwrite && free_slots(l) <= 0) continue;
      mask[l] = 1'b1;
      lane_sent[l]++;
      lane_head[l] = record_next[s];
      if (lane_tail[l] == s) lane_tail[l] = -1;
    end
    for (int k = 0; k < 3; k++) payload[32*k +: 32] = record_word[r][k];
    payload[31:24] = 8'hFF;
    payload[79:64] = 16'd0;
    payload[96 +: 32] = record_word[r][3];
    payload[128 +: 16] = mask;
    for (int l = 0; l < LANES; l++) if (mask[l]) payload[(20 + 2 * l) * 8 +: 16] = drops_due(l);
    sequence_frame(FT_EVENT, 0, payload);
  endfunction

  // one word per link_clk cycle, four bits per pair, bit 4p first
  initial begin
    logic [63:0] word;
    link_data = 16'd0;
    link_fwd_clk = 1'b0;
    wait (running);
    forever begin
      if (word_index == 0) next_frame();
      word = frame[word_index];
      word_index = (word_index + 1) % 9;
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 16; p++) link_data[p] = word[4*p + k];
        link_fwd_clk = (k % 2) == 0;
        #(UI);
      end
    end
  end

  // ==========================================================================
  // Join frames
  // ==========================================================================
  reg [7:0] join_bytes [0:127];
  int       join_length;

  function automatic logic [15:0] ones_complement(input int from, input int length);
    int sum = 0;
    for (int i = 0; i < length; i += 2) sum += {join_bytes[from + i], join_bytes[from + i + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  task automatic build_join(input int line);
    logic [31:0] group, source, crc;
    logic [47:0] mac;
    logic [15:0] sum;
    int at;
    group = registers[16'h0100 + 16'(32 * line)];
    source = registers[16'h0105 + 16'(32 * line)];
    mac = {registers[16'h0104 + 16'(32 * line)][15:0], registers[16'h0103 + 16'(32 * line)]};
    for (int i = 0; i < 128; i++) join_bytes[i] = 8'd0;
    for (int i = 0; i < 7; i++) join_bytes[i] = 8'h55;
    join_bytes[7] = 8'hD5;
    at = 8;
    join_bytes[at + 0] = 8'h01;
    join_bytes[at + 1] = 8'h00;
    join_bytes[at + 2] = 8'h5E;
    join_bytes[at + 3] = {1'b0, group[22:16]};
    join_bytes[at + 4] = group[15:8];
    join_bytes[at + 5] = group[7:0];
    for (int i = 0; i < 6; i++) join_bytes[at + 6 + i] = mac[8*(5-i) +: 8];
    join_bytes[at + 12] = 8'h08;
    join_bytes[at + 13] = 8'h00;
    at = 22;
    // IPv4 with router alert, IHL 6
    join_bytes[at + 0] = 8'h46;
    join_bytes[at + 1] = 8'hC0;
    join_bytes[at + 3] = 8'd32;
    join_bytes[at + 8] = 8'd1;
    join_bytes[at + 9] = 8'd2;
    for (int i = 0; i < 4; i++) join_bytes[at + 12 + i] = source[8*(3-i) +: 8];
    for (int i = 0; i < 4; i++) join_bytes[at + 16 + i] = group[8*(3-i) +: 8];
    join_bytes[at + 20] = 8'h94;
    join_bytes[at + 21] = 8'h04;
    sum = ones_complement(at, 24);
    join_bytes[at + 10] = sum[15:8];
    join_bytes[at + 11] = sum[7:0];
    at = 46;
    join_bytes[at + 0] = 8'h16;
    for (int i = 0; i < 4; i++) join_bytes[at + 4 + i] = group[8*(3-i) +: 8];
    sum = ones_complement(at, 8);
    join_bytes[at + 2] = sum[15:8];
    join_bytes[at + 3] = sum[7:0];
    // padded to 60 bytes, then the FCS
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < 68; i++) crc = crc32_byte(crc, join_bytes[i]);
    crc = ~crc;
    if (plant_bad_join) crc = crc ^ 32'h0001_0000;
    for (int i = 0; i < 4; i++) join_bytes[68 + i] = crc[8*i +: 8];
    join_length = 72;
  endtask

  initial begin
    int line;
    phy_txc = 6'd0;
    phy_tx_ctl = 6'd0;
    phy_txd = 24'd0;
    wait (running);
    fork
      forever begin
        @(sys_clk);
        phy_txc = {6{sys_clk}};
      end
      forever begin
        @(posedge sys_clk);
        if (join_out != join_in) begin
          line = join_line_queue[join_out % 32];
          join_out++;
          build_join(line);
          for (int i = 0; i < join_length; i++) begin
            phy_tx_ctl[line] = 1'b1;
            phy_txd[4*line +: 4] = join_bytes[i][3:0];
            @(negedge sys_clk);
            phy_txd[4*line +: 4] = join_bytes[i][7:4];
            @(posedge sys_clk);
          end
          phy_tx_ctl[line] = 1'b0;
          phy_txd[4*line +: 4] = 4'd0;
          repeat (12) @(posedge sys_clk);
        end
      end
    join
  end

  // ==========================================================================
  // SRAM exercise
  // ==========================================================================
  // Sixteen writes, an idle cycle, then the sixteen reads, every 50 us in
  // the top of the address space, which no scenario uses.
  reg  [35:0] dq_out = 36'd0;
  reg         dq_enable = 1'b0;
  assign sram_dq = dq_enable ? dq_out : 36'bz;

  int         pin_op [0:2];
  reg  [17:0] pin_addr [0:2];
  reg  [35:0] pin_data [0:2];
  int         sram_checks = 0;

  always @(sys_clk) if (running) sram_clk = ~sys_clk;

  task automatic sram_command(input int op, input reg [17:0] address, input reg [35:0] data);
    @(posedge sys_clk);
    pin_op[2] = pin_op[1];
    pin_addr[2] = pin_addr[1];
    pin_data[2] = pin_data[1];
    pin_op[1] = pin_op[0];
    pin_addr[1] = pin_addr[0];
    pin_data[1] = pin_data[0];
    pin_op[0] = op;
    pin_addr[0] = address;
    pin_data[0] = data;
    sram_ce_n = op == 0;
    sram_we_n = op != 2;
    sram_addr = address;
    sram_bw_n = 4'h0;
    dq_enable = pin_op[2] == 2;
    dq_out = pin_data[2];
  endtask

  // read data of the command two cycles back, at the SRAM edge mid-cycle
  always @(negedge sys_clk) begin
    if (running && pin_op[2] == 1) begin
      sram_checks++;
      if (sram_dq !== pin_data[2])
        fail(CAT_SRAM, $sformatf("card model: read of %05h returned %h, wrote %h", pin_addr[2], sram_dq,
                                 pin_data[2]));
    end
  end

  initial begin
    sram_clk = 1'b0;
    sram_cke_n = 1'b0;
    sram_ce_n = 1'b1;
    sram_we_n = 1'b1;
    sram_adv_ld = 1'b0;
    sram_oe_n = 1'b0;
    sram_bw_n = 4'hF;
    sram_addr = 18'd0;
    for (int i = 0; i < 3; i++) pin_op[i] = 0;
    wait (running);
    #(1000.0);
    forever begin
      for (int i = 0; i < 16; i++) sram_command(2, 18'h3F000 + 18'(i), {4'(i), 32'($rtoi($realtime))});
      if (!plant_sram_clash) sram_command(0, 18'd0, 36'd0);
      for (int i = 0; i < 16; i++) sram_command(1, 18'h3F000 + 18'(i), pin_data_of(18'h3F000 + 18'(i)));
      for (int i = 0; i < 3; i++) sram_command(0, 18'd0, 36'd0);
      #(50000.0);
    end
  end

  logic [35:0] written_word [0:15];

  always @(posedge sys_clk)
    if (pin_op[0] == 2) written_word[pin_addr[0][3:0]] = pin_data[0];

  function automatic logic [35:0] pin_data_of(input reg [17:0] address);
    return written_word[address[3:0]];
  endfunction

endmodule
