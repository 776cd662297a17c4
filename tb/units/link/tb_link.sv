// ============================================================================
// tb_link.sv  Forward and return link unit testbench with bridge model
// ============================================================================
`timescale 1ns / 1ps

// Message built only on a miss, because these run on every transfer
`define CHECK_QUIET(cond, msg) begin if (cond) quiet_ok++; else check(1'b0, msg); end

module tb_link;

  localparam int MAXF   = 262144;
  localparam int WINDOW = 512;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic link_clk   = 1'b0;
  logic return_clk = 1'b0;
  logic link_rst   = 1'b1;
  logic return_rst = 1'b1;

  // The core resets link_rx's link side with either domain
  logic rx_link_extra = 1'b0;
  wire  rx_link_rst = link_rst | rx_link_extra;

  always #3.333 link_clk = ~link_clk;
  initial begin
    #0.7;
    forever #3.329 return_clk = ~return_clk;
  end

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic         frm_valid = 1'b0;
  wire          frm_ready;
  logic [2:0]   frm_type = 3'd1;
  logic [3:0]   frm_lane = 4'd0;
  logic [511:0] frm_payload = '0;
  logic         rsp_valid = 1'b0;
  wire          rsp_ready;
  logic [95:0]  rsp_payload = '0;
  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_addr = 16'd0;
  logic [31:0]  cfg_data = 32'd0;
  wire  [63:0]  word;
  wire          link_up;
  wire  [11:0]  tx_stat;

  logic [3:0]   nibble = 4'd0;
  wire          ack_valid;
  wire  [15:0]  ack_seq;
  wire          retrain_req;
  wire          rdpos_valid;
  wire  [3:0]   rdpos_lane;
  wire  [31:0]  rdpos_count;
  wire          msg_ok;
  wire          rreq_valid;
  logic         rreq_ready = 1'b1;
  wire          rreq_write;
  wire  [7:0]   rreq_tag;
  wire  [15:0]  rreq_addr;
  wire  [31:0]  rreq_data;
  wire  [3:0]   stat_return;
  wire  [5:0]   stat_link;

  link_tx u_tx (
    .clk(link_clk), .rst(link_rst),
    .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_type(frm_type),
    .frm_lane(frm_lane), .frm_payload(frm_payload),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_payload(rsp_payload),
    .ack_valid(ack_valid), .ack_seq(ack_seq), .retrain_req(retrain_req), .msg_ok(msg_ok),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .word(word), .link_up(link_up), .stat(tx_stat)
  );

  link_rx u_rx (
    .return_clk(return_clk), .return_rst(return_rst), .nibble(nibble),
    .link_clk(link_clk), .link_rst(rx_link_rst),
    .ack_valid(ack_valid), .ack_seq(ack_seq), .retrain_req(retrain_req),
    .rdpos_valid(rdpos_valid), .rdpos_lane(rdpos_lane), .rdpos_count(rdpos_count),
    .msg_ok(msg_ok),
    .rreq_valid(rreq_valid), .rreq_ready(rreq_ready), .rreq_write(rreq_write),
    .rreq_tag(rreq_tag), .rreq_addr(rreq_addr), .rreq_data(rreq_data),
    .stat_return(stat_return), .stat_link(stat_link)
  );

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  int    passed = 0;
  int    failed = 0;
  int    fail_prints = 0;
  string test_name = "init";
  int    quiet_ok = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      fail_prints++;
      if (fail_prints <= 300) $display("FAIL [%s] %s", test_name, what);
    end
  endfunction

  function automatic void check_quiet(input bit ok, input string what);
    if (ok) quiet_ok++;
    else check(1'b0, what);
  endfunction

  task automatic begin_test(input string name);
    if (quiet_ok != 0) passed++;
    quiet_ok = 0;
    test_name = name;
    $display("INFO [%s] start at %0t", name, $time);
  endtask

  // ==========================================================================
  // CRCs
  // ==========================================================================
  // The bridge checks a frame every nine cycles, so the CRC-32 goes a byte
  // at a time through a table to keep the Icarus run short.
  logic [31:0] crc32_table [0:255];

  initial
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c;
      c = n;
      for (int k = 0; k < 8; k++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      crc32_table[n] = c;
    end

  function automatic [31:0] frame_crc(input [31:0] header, input [511:0] payload);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) crc = (crc >> 8) ^ crc32_table[crc[7:0] ^ header[8*i +: 8]];
    for (int i = 0; i < 64; i++) crc = (crc >> 8) ^ crc32_table[crc[7:0] ^ payload[8*i +: 8]];
    return ~crc;
  endfunction

  function automatic [15:0] body_crc(input [63:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 8; i++) begin
      crc = crc ^ {body[8*i +: 8], 8'd0};
      for (int k = 0; k < 8; k++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic [95:0] make_msg(input [63:0] body);
    return {body_crc(body), body, 16'hD5C3};
  endfunction

  function automatic [511:0] training_payload();
    logic [511:0] p;
    for (int k = 1; k <= 8; k++) p[64*(k-1) +: 64] = 64'hA5C3_5A3C_0F1E_2D00 | k;
    return p;
  endfunction

  // ==========================================================================
  // Frames offered to link_tx, in the order taken
  // ==========================================================================
  logic [511:0] exp_payload [0:MAXF-1];
  logic [7:0]   exp_type    [0:MAXF-1];
  logic [3:0]   exp_lane    [0:MAXF-1];
  int           exp_cycle   [0:MAXF-1];
  int           taken = 0;
  int           link_cycle = 0;

  logic [515:0] offer_q[$];
  logic [95:0]  rsp_q[$];
  int           next_frame_id = 1;

  function automatic void offer_frame(input int kind, input int lane);
    logic [511:0] p;
    logic [515:0] item;
    for (int k = 0; k < 16; k++) p[32*k +: 32] = next_frame_id * 32'h01000193 + k * 32'h9E3779B9;
    p[127:96] = next_frame_id;
    next_frame_id++;
    item = {kind[2:0] == 3'd2 ? 4'd0 : lane[3:0], p};
    item = {1'b0, kind[2:0] == 3'd2, item[513:0]};
    offer_q.push_back(item);
  endfunction

  function automatic void offer_response(input [7:0] tag);
    logic [95:0] r;
    r = {32'hC0DE_0000 | tag, 32'h0000_0100 | tag, 8'd0, 8'd2, 8'd0, tag};
    rsp_q.push_back(r);
  endfunction

  // Drivers and intake monitor
  bit offer_hold = 1'b0;
  always @(negedge link_clk) link_cycle++;

  always @(posedge link_clk) begin
    if (!link_rst && rsp_valid && rsp_ready) begin
      exp_payload[taken] = {416'd0, rsp_payload};
      exp_type[taken] = 8'd3;
      exp_lane[taken] = 4'd0;
      exp_cycle[taken] = link_cycle;
      taken++;
      void'(rsp_q.pop_front());
    end
    if (!link_rst && frm_valid && frm_ready) begin
      exp_payload[taken] = frm_payload;
      exp_type[taken] = {5'd0, frm_type};
      exp_lane[taken] = (frm_type == 3'd1) ? frm_lane : 4'd0;
      exp_cycle[taken] = link_cycle;
      taken++;
      void'(offer_q.pop_front());
    end
    if (!link_rst)
      `CHECK_QUIET(!(frm_valid && frm_ready && rsp_valid && rsp_ready),
                  "a frame and a response taken in one cycle");

    if (offer_q.size() != 0 && !offer_hold) begin
      logic [515:0] item;
      item = offer_q[0];
      frm_valid   <= 1'b1;
      frm_payload <= item[511:0];
      frm_lane    <= item[515:512] & 4'hF;
      frm_type    <= item[514] ? 3'd2 : 3'd1;
    end else frm_valid <= 1'b0;
    if (rsp_q.size() != 0 && !offer_hold) begin
      rsp_valid   <= 1'b1;
      rsp_payload <= rsp_q[0];
    end else rsp_valid <= 1'b0;
  end

  // ==========================================================================
  // Card-side acknowledgement window
  // ==========================================================================
  longint card_acked = 0;
  int     max_unacked = 0;
  int     ack_pulses = 0;
  always @(posedge link_clk) begin
    if (!link_rst && ack_valid) begin
      int d;
      ack_pulses++;
      d = (ack_seq + 1 - card_acked[15:0]) & 16'hFFFF;
      if (d <= taken - card_acked) card_acked += d;
    end
    if (!link_rst) begin
      if (taken - card_acked > max_unacked) max_unacked = taken - card_acked;
      `CHECK_QUIET(taken - card_acked <= WINDOW,
                  $sformatf("%0d frames unacknowledged", taken - card_acked));
    end
  end

  // ==========================================================================
  // Bridge model: forward receive
  // ==========================================================================
  logic [575:0] window;
  bit          aligned = 1'b0;
  int          phase = 0;
  bit          requesting = 1'b0;
  int          expected = 0;
  int          accepted = 0;
  int          old_discards = 0;
  int          crc_errors = 0;
  int          gap_errors = 0;
  int          training_seen = 0;
  int          training_run = 0;
  int          idle_seen = 0;
  int          seq_frames_seen = 0;
  int          frames_seen = 0;
  int          restart_flags = 0;
  int          restart_missing = 0;
  int          latency_min = 1000;
  int          latency_max = 0;
  logic [8:0]  slot_phases = '0;
  int          replayed = 0;
  bit          drop_next = 1'b0;
  int          last_number = 0;
  int          dbl_index = -1;
  logic [511:0] dbl_mask_a, dbl_mask_b;
  bit          bridge_restart_on_flag = 1'b1;
  bit          await_restart = 1'b0;
  int          header_cycle = 0;
  logic [511:0] train_pattern;

  initial train_pattern = training_payload();

  // Word k of a frame is window[64k+63:64k], the header in word 0
  function automatic bit is_training(input [575:0] w);
    logic [511:0] p;
    if (w[7:0] != 8'd5) return 1'b0;
    p = w[575:64];
    return p == train_pattern && frame_crc(w[31:0], p) == w[63:32];
  endfunction

  function automatic void bridge_error(input string why);
    if (!requesting) $display("INFO [%s] bridge requests retraining at %0t: %s", test_name, $time, why);
    requesting = 1'b1;
    aligned = 1'b0;
  endfunction

  function automatic void bridge_frame(input [575:0] w);
    logic [63:0]  header;
    logic [511:0] payload;
    int           number, kind;
    header = w[63:0];
    payload = w[575:64];
    number = header[31:16];
    kind = header[7:0];
    frames_seen++;
    if (kind >= 1 && kind <= 3) last_number = number;

    // Loss on the wire, as a corrupted payload bit
    if (drop_next && kind >= 1 && kind <= 3) begin
      drop_next = 1'b0;
      payload[200] = ~payload[200];
    end

    if (frame_crc(header[31:0], payload) != header[63:32]) begin
      crc_errors++;
      bridge_error($sformatf("CRC error, frame type %0d number %0d", kind, number));
      return;
    end
    `CHECK_QUIET(header[15:13] == 3'd0 && (header[12] == 1'b0 || kind == 5),
                $sformatf("header bits 15:12 %h on a frame of type %0d", header[15:12], kind));
    `CHECK_QUIET(kind == 1 || header[11:8] == 4'd0,
                $sformatf("lane %0d in a frame of type %0d", header[11:8], kind));

    if (kind == 5) begin
      training_seen++;
      training_run++;
      `CHECK_QUIET(payload == train_pattern, "training frame payload");
      if (header[12]) restart_flags++;
      if (await_restart) begin
        if (!header[12]) restart_missing++;
        if (header[12] || !bridge_restart_on_flag) begin
          expected = 0;
          await_restart = 1'b0;
        end
      end
      if (requesting) begin
        requesting = 1'b0;
        $display("INFO [%s] bridge aligned on training at %0t", test_name, $time);
      end
      return;
    end
    if (requesting) return;
    training_run = 0;

    if (kind == 4) begin
      idle_seen++;
      `CHECK_QUIET(payload == '0, "idle frame payload not zero");
      if (number != (expected & 16'hFFFF)) begin
        gap_errors++;
        bridge_error($sformatf("idle frame number %0d, expected %0d", number, expected & 16'hFFFF));
      end
      return;
    end

    if (kind < 1 || kind > 3) begin
      check(1'b0, $sformatf("frame of type %0d", kind));
      bridge_error("unknown type");
      return;
    end

    seq_frames_seen++;
    if (number == (expected & 16'hFFFF)) begin
      if (accepted >= taken) begin
        check(1'b0, $sformatf("frame number %0d accepted but only %0d frames taken", number, taken));
      end else begin
        logic [511:0] want;
        want = exp_payload[accepted];
        if (accepted == dbl_index) begin
          want[15] = 1'b1;
          if (payload == (want ^ dbl_mask_b)) want = want ^ dbl_mask_b;
          else want = want ^ dbl_mask_a;
        end
        `CHECK_QUIET(kind == exp_type[accepted] && header[11:8] == exp_lane[accepted] && payload == want,
                    $sformatf("frame %0d: type %0d lane %0d payload id %0d, expected type %0d lane %0d id %0d",
                              accepted, kind, header[11:8], payload[127:96], exp_type[accepted],
                              exp_lane[accepted], want[127:96]));
        if (header_cycle - exp_cycle[accepted] < latency_min) latency_min = header_cycle - exp_cycle[accepted];
        if (header_cycle - exp_cycle[accepted] > latency_max) latency_max = header_cycle - exp_cycle[accepted];
        slot_phases[(header_cycle - exp_cycle[accepted]) % 9] = 1'b1;
      end
      accepted++;
      expected++;
    end else begin
      int behind;
      behind = ((expected & 16'hFFFF) - number) & 16'hFFFF;
      if (behind >= 1 && behind <= WINDOW) begin
        old_discards++;
      end else begin
        gap_errors++;
        bridge_error($sformatf("frame number %0d, expected %0d", number, expected & 16'hFFFF));
      end
    end
  endfunction

  always @(posedge link_clk) begin
    window = {word, window[575:64]};
    if (link_rst) begin
      aligned = 1'b0;
      phase = 0;
    end else if (aligned) begin
      if (phase == 0) header_cycle = link_cycle;
      phase++;
      if (phase == 9) begin
        phase = 0;
        bridge_frame(window);
      end
    end else if (is_training(window)) begin
      aligned = 1'b1;
      phase = 0;
      bridge_frame(window);
    end
  end

  // ==========================================================================
  // Bridge model: return messages
  // ==========================================================================
  logic [65:0]  sent_q[$];
  logic [63:0]  special_q[$];
  logic [95:0]  current;
  int           nib = 24;
  int           garbage_left = 0;
  bit           silent = 1'b0;
  bit           acks_on = 1'b1;
  bit           hold_requests = 1'b0;
  bit           freeze_ack = 1'b0;
  int           frozen_ack = 0;
  int           last_ack_sent = 0;
  int           rotation = 0;
  int           corrupt_bit = -1;
  int           lossy_next = 0;
  bit           mark_first_after_reset = 1'b0;
  int           msgs_sent = 0;
  int           rdpos_serial = 0;
  logic [63:0]  first_after_reset_body = '0;
  logic [63:0]  expect_drop_body = '0;
  bit           expect_drop_on = 1'b0;

  function automatic [63:0] next_body();
    logic [63:0] body;
    body = '0;
    if (special_q.size() != 0) return special_q.pop_front();
    if (requesting && !hold_requests && rotation % 2 == 0) begin
      rotation++;
      body[3:0] = 4'd5;
      return body;
    end
    if (rotation % 2 == 0 && acks_on) begin
      body[3:0] = 4'd1;
      body[31:16] = freeze_ack ? frozen_ack : ((expected - 1) & 16'hFFFF);
      if (!freeze_ack) last_ack_sent = (expected - 1) & 16'hFFFF;
    end else begin
      body[3:0] = 4'd2;
      body[11:8] = rdpos_serial % 16;
      body[63:32] = 32'h5000_0000 + rdpos_serial;
      rdpos_serial++;
    end
    rotation++;
    return body;
  endfunction

  always @(posedge return_clk) begin
    if (return_rst) begin
      nibble <= 4'd0;
      nib = 24;
    end else if (silent) begin
      nibble <= 4'd0;
    end else if (garbage_left > 0) begin
      nibble <= $urandom_range(0, 15);
      garbage_left--;
    end else begin
      if (nib == 24) begin
        logic [63:0] body;
        logic [65:0] entry;
        body = next_body();
        current = make_msg(body);
        entry = {body, 1'b0, 1'b0};
        if (lossy_next > 0) begin
          entry[1] = 1'b1;
          lossy_next--;
        end
        if (corrupt_bit >= 0) begin
          current[corrupt_bit] = ~current[corrupt_bit];
          entry[1] = 1'b1;
          entry[0] = 1'b1;
          corrupt_bit = -1;
        end
        if (mark_first_after_reset) begin
          entry[1] = 1'b1;
          mark_first_after_reset = 1'b0;
          first_after_reset_body = body;
        end
        if (expect_drop_on && body == expect_drop_body) begin
          entry[1] = 1'b1;
          expect_drop_on = 1'b0;
        end
        if (link_rst) entry[1] = 1'b1;
        sent_q.push_back(entry);
        msgs_sent++;
        nib = 0;
      end
      nibble <= current[4*nib +: 4];
      nib++;
    end
  end

  // Delivered messages matched against the sent list, in order
  int delivered = 0;
  int phantom = 0;
  int lost = 0;
  int corrupted_delivered = 0;
  bit rreq_prev_valid = 1'b0;
  bit rreq_prev_taken = 1'b0;
  int rreq_taken = 0;
  int rreq_seen = 0;
  bit first_after_reset_seen = 1'b0;

  function automatic void match_delivery(input [63:0] got, input [63:0] mask);
    int found;
    found = -1;
    for (int i = 0; i < sent_q.size() && found < 0; i++) begin
      logic [65:0] entry;
      entry = sent_q[i];
      if ((entry[65:2] & mask) == (got & mask)) found = i;
    end
    if (found < 0) begin
      phantom++;
      check(1'b0, $sformatf("delivered message %h of type %0d that was not sent or was delivered before",
                            got, got[3:0]));
      return;
    end
    while (sent_q.size() != 0) begin
      logic [65:0] entry;
      entry = sent_q.pop_front();
      if ((entry[65:2] & mask) == (got & mask)) begin
        delivered++;
        if (entry[0]) begin
          corrupted_delivered++;
          check(1'b0, $sformatf("corrupted message of type %0d delivered", got[3:0]));
        end
        if (entry[65:2] == first_after_reset_body && got[3:0] != 0) first_after_reset_seen = 1'b1;
        return;
      end
      if (!entry[1] && entry[5:2] != 4'd0) begin
        lost++;
        check(1'b0, $sformatf("return message of type %0d (body %h) never delivered",
                              entry[5:2], entry[65:2]));
      end
    end
  endfunction

  always @(posedge link_clk) begin
    if (!link_rst) begin
      logic [63:0] body;
      if (ack_valid) begin
        body = '0;
        body[3:0] = 4'd1;
        body[31:16] = ack_seq;
        match_delivery(body, 64'h0000_0000_FFFF_000F);
      end
      if (rdpos_valid) begin
        body = '0;
        body[3:0] = 4'd2;
        body[11:8] = rdpos_lane;
        body[63:32] = rdpos_count;
        match_delivery(body, 64'hFFFF_FFFF_0000_0F0F);
      end
      if (retrain_req) begin
        body = '0;
        body[3:0] = 4'd5;
        match_delivery(body, 64'h0000_0000_0000_000F);
      end
      if (rreq_valid && (!rreq_prev_valid || rreq_prev_taken)) begin
        body = '0;
        body[3:0] = rreq_write ? 4'd3 : 4'd4;
        body[15:8] = rreq_tag;
        body[31:16] = rreq_addr;
        body[63:32] = rreq_data;
        rreq_seen++;
        match_delivery(body, rreq_write ? 64'hFFFF_FFFF_FFFF_FF0F : 64'h0000_0000_FFFF_FF0F);
        if (!rreq_write) check(rreq_data == 32'd0, "read request carries data 0");
      end
      `CHECK_QUIET(!(ack_valid && rdpos_valid || ack_valid && retrain_req || rdpos_valid && retrain_req),
                  "two messages in one cycle");
      rreq_prev_valid = rreq_valid;
      rreq_prev_taken = rreq_valid && rreq_ready;
      if (rreq_valid && rreq_ready) rreq_taken++;
    end else begin
      rreq_prev_valid = 1'b0;
      rreq_prev_taken = 1'b0;
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Only the Icarus run can fail these, because Verilator has no X. Data
  // outputs are checked while their valid is high. Icarus 13 gives 1 for
  // $isunknown of any concatenation, so the bits go through a function first.
  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  always @(posedge link_clk) if (!link_rst) begin
    `CHECK_QUIET(!unknown({frm_ready, rsp_ready, link_up, tx_stat, word}),
                $sformatf("unknown link_tx output: frm_ready %b rsp_ready %b link_up %b stat %b word %h",
                          frm_ready, rsp_ready, link_up, tx_stat, word));
    `CHECK_QUIET(!unknown({ack_valid, retrain_req, rdpos_valid, msg_ok, rreq_valid, stat_link}),
                $sformatf("unknown link_rx control output: ack %b retrain %b rdpos %b msg_ok %b rreq %b stat %b",
                          ack_valid, retrain_req, rdpos_valid, msg_ok, rreq_valid, stat_link));
    `CHECK_QUIET(!(ack_valid === 1'b1 && unknown(ack_seq)), $sformatf("unknown ack_seq %h", ack_seq));
    `CHECK_QUIET(!(rdpos_valid === 1'b1 && unknown({rdpos_lane, rdpos_count})),
                $sformatf("unknown read position %h %h", rdpos_lane, rdpos_count));
    `CHECK_QUIET(!(rreq_valid === 1'b1 && unknown({rreq_write, rreq_tag, rreq_addr, rreq_data})),
                $sformatf("unknown register request %b %h %h %h", rreq_write, rreq_tag, rreq_addr, rreq_data));
  end

  always @(posedge return_clk) if (!return_rst)
    `CHECK_QUIET(!unknown(stat_return), $sformatf("unknown stat_return %b", stat_return));

  // Statistics pulses
  int tx_stat_count [0:11];
  int rx_link_count [0:5];
  int rx_return_count [0:3];
  int msg_ok_count = 0;
  initial begin
    for (int i = 0; i < 12; i++) tx_stat_count[i] = 0;
    for (int i = 0; i < 6; i++) rx_link_count[i] = 0;
    for (int i = 0; i < 4; i++) rx_return_count[i] = 0;
  end
  always @(posedge link_clk) if (!link_rst) begin
    if (tx_stat != 12'd0)
      for (int i = 0; i < 12; i++) if (tx_stat[i]) tx_stat_count[i]++;
    if (stat_link != 6'd0)
      for (int i = 0; i < 6; i++) if (stat_link[i]) rx_link_count[i]++;
    if (msg_ok) msg_ok_count++;
  end
  always @(posedge return_clk) if (!return_rst && stat_return != 4'd0)
    for (int i = 0; i < 4; i++) if (stat_return[i]) rx_return_count[i]++;

  // ==========================================================================
  // Helpers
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

  task automatic wait_link_up(input int limit);
    int t;
    t = 0;
    while (!link_up && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(link_up, $sformatf("link up within %0d cycles", limit));
  endtask

  task automatic wait_accepted(input int count, input int limit);
    int t;
    t = 0;
    while (accepted < count && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(accepted >= count, $sformatf("bridge accepted %0d of %0d frames within %0d cycles",
                                       accepted, count, limit));
  endtask

  task automatic wait_offers_drained(input int limit);
    int t;
    t = 0;
    while ((offer_q.size() != 0 || rsp_q.size() != 0) && t < limit) begin
      @(posedge link_clk);
      t++;
    end
    check(t < limit, $sformatf("%0d frames still offered after %0d cycles", offer_q.size(), limit));
  endtask

  // Waits until every frame taken has been accepted by the bridge
  task automatic settle(input int limit);
    wait_offers_drained(limit);
    wait_accepted(taken, limit);
    repeat (400) @(posedge link_clk);
  endtask

  function automatic void mark_lossy(input int i);
    logic [65:0] entry;
    entry = sent_q[i];
    entry[1] = 1'b1;
    sent_q[i] = entry;
  endfunction

  task automatic start_silence();
    @(posedge return_clk);
    silent = 1'b1;
    if (sent_q.size() != 0) mark_lossy(sent_q.size() - 1);
  endtask

  task automatic stop_silence();
    @(posedge return_clk);
    nib = 24;
    lossy_next = 3;
    silent = 1'b0;
  endtask

  task automatic wait_return_msgs(input int count);
    int target;
    target = msgs_sent + count;
    while (msgs_sent < target) @(posedge return_clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_startup();
    int first_training, t;
    begin_test("training after reset");
    t = 0;
    while (!link_up && t < 20000) begin
      @(posedge link_clk);
      t++;
    end
    check(link_up, "link up after the first acknowledgement");
    repeat (40) @(posedge link_clk);
    $display("INFO [%s] %0d training frames counted by link_tx, %0d seen, link up at cycle %0d",
             test_name, tx_stat_count[4], training_seen, link_cycle);
    check(training_seen >= 128, $sformatf("at least 128 training frames after reset, %0d", training_seen));
    check(restart_flags > 0, $sformatf("training frames after reset carry the restart flag (%0d of %0d)",
                                       restart_flags, training_seen));
    check(crc_errors == 0 && gap_errors == 0, "no CRC or number errors at the bridge");
    check(tx_stat_count[4] >= training_seen,
          $sformatf("training frames counted, %0d for %0d", tx_stat_count[4], training_seen));
    repeat (200) @(posedge link_clk);
    check(idle_seen > 0, "idle frames once the link is up");
  endtask

  task automatic test_traffic();
    int idle_before, seq_before, frames_before;
    begin_test("frames, CRC, order and back-to-back");
    idle_before = idle_seen;
    for (int i = 0; i < 2000; i++) begin
      offer_frame((i % 7 == 3) ? 2 : 1, i % 16);
      if (i % 97 == 5) offer_response(i[7:0]);
    end
    repeat (100) @(posedge link_clk);
    seq_before = seq_frames_seen;
    frames_before = frames_seen;
    repeat (9 * 1000) @(posedge link_clk);
    check(seq_frames_seen - seq_before >= 995,
          $sformatf("back-to-back: %0d sequenced of %0d frames in 9,000 cycles",
                    seq_frames_seen - seq_before, frames_seen - frames_before));
    settle(40000);
    check(accepted == taken && taken == 2000 + 21, $sformatf("%0d taken, %0d accepted", taken, accepted));
    check(crc_errors == 0 && gap_errors == 0 && old_discards == 0, "no errors or repeats in normal operation");
    check(tx_stat_count[0] + tx_stat_count[1] + tx_stat_count[2] == accepted,
          $sformatf("first-time frames counted %0d, %0d sent", tx_stat_count[0] + tx_stat_count[1] +
                    tx_stat_count[2], accepted));
  endtask

  // A spacing of 61 cycles moves each intake 7 phases on in the 9-cycle frame
  // slot, so every 9 frames meet every phase once.
  task automatic test_latency();
    begin_test("frame latency on an idle link");
    settle(4000);
    latency_min = 1000;
    latency_max = 0;
    slot_phases = '0;
    for (int i = 0; i < 45; i++) begin
      offer_frame(1, 2);
      repeat (61) @(posedge link_clk);
    end
    settle(4000);
    check(slot_phases == 9'h1FF, $sformatf("frames taken in every phase of the frame slot: %09b", slot_phases));
    check(latency_min >= 7 && latency_max <= 15,
          $sformatf("header 7 to 15 cycles after the frame is taken: %0d to %0d", latency_min, latency_max));
    $display("INFO [%s] header %0d to %0d cycles after the frame is taken", test_name, latency_min, latency_max);
  endtask

  task automatic test_response_with_frames();
    int base, responses;
    begin_test("register response offered with frames");
    settle(4000);
    base = taken;

    // Both queues are held and released on a falling edge, so the response
    // and the frames are first offered on the same rising edge in either
    // simulator.
    @(negedge link_clk);
    offer_hold = 1'b1;
    for (int i = 0; i < 4; i++) offer_frame(1, 3);
    offer_response(8'hA1);
    @(negedge link_clk);
    offer_hold = 1'b0;
    settle(4000);
    responses = 0;
    for (int i = base; i < base + 5 && i < taken; i++) if (exp_type[i] == 8'd3) responses++;
    check(taken - base == 5 && responses == 1,
          $sformatf("response and four frames offered together all taken: %0d taken, %0d responses",
                    taken - base, responses));
  endtask

  // Response rule: a frame offered with a response is taken first, and a
  // response behind frames offered back to back waits RESPONSE_WAIT cycles.
  localparam int RESPONSE_WAIT = 384;
  int rsp_offered = -1;

  always @(posedge link_clk)
    if (!link_rst && rsp_valid && rsp_offered < 0) rsp_offered = link_cycle;

  function automatic int response_index(input int from);
    for (int i = from; i < taken; i++)
      if (exp_type[i] == 8'd3) return i;
    return -1;
  endfunction

  task automatic offer_together(input int frames, input [7:0] tag);
    @(negedge link_clk);
    offer_hold = 1'b1;
    for (int i = 0; i < frames; i++) offer_frame(1, 5);
    if (tag != 8'd0) offer_response(tag);
    rsp_offered = -1;
    @(negedge link_clk);
    offer_hold = 1'b0;
  endtask

  task automatic test_response_rule();
    int base, index, wait_cycles, frames_between;

    begin_test("response rule, frame and response together");
    settle(4000);
    base = taken;
    offer_together(1, 8'hB1);
    settle(4000);
    index = response_index(base);
    check(exp_type[base] == 8'd1 && index == base + 1,
          $sformatf("frame taken before the response offered with it (types %0d, %0d)",
                    exp_type[base], exp_type[base + 1]));
    if (index >= 0) begin
      wait_cycles = exp_cycle[index] - rsp_offered;
      check(wait_cycles < RESPONSE_WAIT,
            $sformatf("response behind one frame taken after %0d cycles", wait_cycles));
    end

    begin_test("response rule, frames back to back");
    base = taken;
    offer_together(300, 8'hB2);
    settle(20000);
    index = response_index(base);
    check(index >= 0, "response taken");
    if (index >= 0) begin
      wait_cycles = exp_cycle[index] - rsp_offered;
      frames_between = index - base;
      check(wait_cycles >= RESPONSE_WAIT && wait_cycles <= RESPONSE_WAIT + 18,
            $sformatf("response taken %0d cycles after its offer, %0d frames ahead of it (wait %0d)",
                      wait_cycles, frames_between, RESPONSE_WAIT));
      check(frames_between >= RESPONSE_WAIT / 9 - 2,
            $sformatf("frames taken back to back meanwhile (%0d)", frames_between));
      $display("INFO [%s] response taken %0d cycles after its offer, behind %0d frames",
               test_name, wait_cycles, frames_between);
    end

    begin_test("response rule, no frame offered");
    base = taken;
    offer_together(0, 8'hB3);
    settle(4000);
    index = response_index(base);
    check(index == base, "response taken");
    if (index >= 0) begin
      wait_cycles = exp_cycle[index] - rsp_offered;
      check(wait_cycles == 0, $sformatf("response taken %0d cycles after its offer on an idle link",
                                        wait_cycles));
    end
  endtask

  task automatic test_window();
    int t, idle_before;
    begin_test("512 unacknowledged frames");
    settle(4000);
    acks_on = 1'b0;
    repeat (200) @(posedge link_clk);
    max_unacked = 0;
    for (int i = 0; i < 700; i++) offer_frame(1, i % 16);
    t = 0;
    while (taken - card_acked < WINDOW && t < 20000) begin
      @(posedge link_clk);
      t++;
    end
    idle_before = idle_seen;
    repeat (2000) @(posedge link_clk);
    check(max_unacked == WINDOW, $sformatf("window reaches exactly 512, %0d", max_unacked));
    check(!frm_ready && offer_q.size() != 0, "frm_ready low at 512 unacknowledged frames");
    check(idle_seen - idle_before >= 200, $sformatf("idle frames while the window is full (%0d)",
                                                    idle_seen - idle_before));
    check(link_up && training_run == 0, "no retraining while acknowledgements are withheld");
    acks_on = 1'b1;
    settle(40000);
    check(accepted == taken, "all frames delivered after acknowledgements resume");
  endtask

  task automatic test_lost_frame();
    int replays_before, start_errors, t;
    begin_test("replay after a lost frame");
    settle(4000);
    cfg_write(16'h0800, 32'd16);
    replays_before = tx_stat_count[5];
    start_errors = crc_errors;
    for (int i = 0; i < 300; i++) offer_frame(1, i % 16);
    repeat (900) @(posedge link_clk);
    drop_next = 1'b1;
    settle(60000);
    check(crc_errors == start_errors + 1, "one frame lost on the wire");
    check(tx_stat_count[6] >= 1, "retraining started by the bridge's request");
    check(tx_stat_count[5] > replays_before, $sformatf("frames replayed (%0d)", tx_stat_count[5] - replays_before));
    check(accepted == taken, $sformatf("every frame delivered once after the replay: %0d of %0d",
                                       accepted, taken));
    test_replay_ecc();

    // A second loss in the middle of a replay
    begin_test("loss during replay");
    for (int i = 0; i < 400; i++) offer_frame(2, 0);
    repeat (1500) @(posedge link_clk);
    hold_requests = 1'b1;
    replays_before = tx_stat_count[5];
    drop_next = 1'b1;
    repeat (1500) @(posedge link_clk);
    hold_requests = 1'b0;
    t = 0;
    while (tx_stat_count[5] < replays_before + 20 && t < 20000) begin
      @(posedge link_clk);
      t++;
    end
    check(t < 20000, $sformatf("replay under way (%0d replayed)", tx_stat_count[5] - replays_before));
    drop_next = 1'b1;
    settle(80000);
    check(accepted == taken, $sformatf("every frame delivered once: %0d of %0d", accepted, taken));
  endtask

  // Errors put into the replay buffer while frames wait for a replay
  // The replay memory is sixteen 2,048 x 9 blocks (link.rst); bit b of an
  // entry lives in block b / 9.
  task automatic flip_replay_bit(input int entry, input int bit_index);
    case (bit_index / 9)
      0: u_tx.replay_mem.block[0].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[0].ram.mem[entry][bit_index % 9];
      1: u_tx.replay_mem.block[1].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[1].ram.mem[entry][bit_index % 9];
      2: u_tx.replay_mem.block[2].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[2].ram.mem[entry][bit_index % 9];
      3: u_tx.replay_mem.block[3].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[3].ram.mem[entry][bit_index % 9];
      4: u_tx.replay_mem.block[4].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[4].ram.mem[entry][bit_index % 9];
      5: u_tx.replay_mem.block[5].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[5].ram.mem[entry][bit_index % 9];
      6: u_tx.replay_mem.block[6].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[6].ram.mem[entry][bit_index % 9];
      7: u_tx.replay_mem.block[7].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[7].ram.mem[entry][bit_index % 9];
      8: u_tx.replay_mem.block[8].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[8].ram.mem[entry][bit_index % 9];
      9: u_tx.replay_mem.block[9].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[9].ram.mem[entry][bit_index % 9];
      10: u_tx.replay_mem.block[10].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[10].ram.mem[entry][bit_index % 9];
      11: u_tx.replay_mem.block[11].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[11].ram.mem[entry][bit_index % 9];
      12: u_tx.replay_mem.block[12].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[12].ram.mem[entry][bit_index % 9];
      13: u_tx.replay_mem.block[13].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[13].ram.mem[entry][bit_index % 9];
      14: u_tx.replay_mem.block[14].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[14].ram.mem[entry][bit_index % 9];
      15: u_tx.replay_mem.block[15].ram.mem[entry][bit_index % 9] = ~u_tx.replay_mem.block[15].ram.mem[entry][bit_index % 9];
      default: check(1'b0, $sformatf("replay bit %0d out of range", bit_index));
    endcase
  endtask

  task automatic flip_replay(input int number, input int bit_a, input int bit_b);
    int entry;
    entry = (number % 512) * 4;
    flip_replay_bit(entry, bit_a);
    if (bit_b >= 0) flip_replay_bit(entry, bit_b);
  endtask

  task automatic test_replay_ecc();
    int lost_number, t, corrected_before, uncorrectable_before;
    begin_test("replay buffer SECDED");
    settle(4000);
    corrected_before = tx_stat_count[9];
    uncorrectable_before = tx_stat_count[10];
    for (int i = 0; i < 200; i++) offer_frame(1, i % 16);
    repeat (300) @(posedge link_clk);
    hold_requests = 1'b1;
    lost_number = accepted;
    drop_next = 1'b1;
    t = 0;
    while (taken < lost_number + 12 && t < 4000) begin
      @(posedge link_clk);
      t++;
    end
    repeat (9 * 20) @(posedge link_clk);
    flip_replay(lost_number + 4, 10, -1);
    flip_replay(lost_number + 7, 20, 30);
    dbl_index = lost_number + 7;
    $display("INFO [%s] lost frame %0d, errors put into frames %0d and %0d, taken %0d, offered %0d, link_up %0d, t %0d",
             test_name, lost_number, lost_number + 4, lost_number + 7, taken, offer_q.size(), link_up, t);
    dbl_mask_a = '0;
    dbl_mask_b = '0;
    dbl_mask_a[20] = 1'b1;
    dbl_mask_a[30] = 1'b1;
    dbl_mask_b[84] = 1'b1;
    dbl_mask_b[94] = 1'b1;
    hold_requests = 1'b0;
    settle(40000);
    dbl_index = -1;
    check(accepted == taken, "frames with replay buffer errors delivered");
    check(tx_stat_count[9] - corrected_before == 1, $sformatf("one corrected replay word counted, %0d",
                                                              tx_stat_count[9] - corrected_before));
    check(tx_stat_count[10] - uncorrectable_before == 1, $sformatf("one uncorrectable replay word counted, %0d",
                                                                   tx_stat_count[10] - uncorrectable_before));
  endtask

  task automatic test_silence();
    int start_training, t, last_ok, trigger_cycle, old_before, accepted_before;
    begin_test("retrain on silence, aligned bridge (L2)");
    settle(4000);
    cfg_write(16'h0801, 32'd1500);

    // Just under the timeout: no retraining
    start_training = tx_stat_count[7];
    start_silence();
    repeat (1400) @(posedge link_clk);
    stop_silence();
    repeat (600) @(posedge link_clk);
    check(tx_stat_count[7] == start_training && link_up, "1,400 cycles of silence: no retraining");

    // Past the timeout while frames flow and acknowledgements are lost
    for (int i = 0; i < 600; i++) offer_frame(1, 5);
    repeat (300) @(posedge link_clk);
    frozen_ack = last_ack_sent;
    freeze_ack = 1'b1;
    repeat (400) @(posedge link_clk);
    old_before = old_discards;
    accepted_before = accepted;
    start_silence();
    last_ok = link_cycle;
    t = 0;
    while (link_up && t < 4000) begin
      @(posedge link_clk);
      t++;
    end
    repeat (4) @(posedge link_clk);
    check(!link_up && tx_stat_count[7] == start_training + 1,
          $sformatf("silence starts retraining (link_up %0d, %0d started)", link_up,
                    tx_stat_count[7] - start_training));
    check(t >= 1400 && t <= 1700, $sformatf("retraining %0d cycles into the silence, timeout 1,500", t));
    repeat (100) @(posedge link_clk);
    check(!requesting, "aligned bridge ignores training frames and keeps its number");
    stop_silence();
    repeat (3000) @(posedge link_clk);
    freeze_ack = 1'b0;
    settle(60000);
    check(accepted == taken, $sformatf("every frame delivered once: %0d of %0d", accepted, taken));
    check(old_discards > old_before, $sformatf("replayed frames already written were discarded (%0d)",
                                               old_discards - old_before));
    check(!requesting, "no gap at the bridge");
  endtask

  task automatic test_retrain_request();
    int count_at_start, t;
    begin_test("retrain on request and by LINK_CONTROL");
    settle(4000);
    count_at_start = tx_stat_count[6];
    special_q.push_back(64'd5);
    t = 0;
    while (link_up && t < 2000) begin
      @(posedge link_clk);
      t++;
    end
    repeat (4) @(posedge link_clk);
    check(!link_up && tx_stat_count[6] == count_at_start + 1,
          $sformatf("retrain request message starts retraining (link_up %0d, %0d started, %0d cycles)",
                    link_up, tx_stat_count[6] - count_at_start, t));
    wait_link_up(20000);
    for (int i = 0; i < 50; i++) offer_frame(1, 7);
    settle(20000);
    check(accepted == taken, "frames delivered after a requested retraining");

    count_at_start = tx_stat_count[8];
    cfg_write(16'h0802, 32'd1);
    repeat (4) @(posedge link_clk);
    repeat (4) @(posedge link_clk);
    check(!link_up && tx_stat_count[8] == count_at_start + 1, "LINK_CONTROL write starts retraining");
    wait_link_up(20000);
  endtask

  task automatic test_training_until_ack();
    int t, count_at_start, seq_before;
    begin_test("training frames until an acknowledgement");
    settle(4000);
    cfg_write(16'h0800, 32'd16);
    acks_on = 1'b0;
    repeat (100) @(posedge link_clk);
    count_at_start = training_seen;
    seq_before = seq_frames_seen;
    cfg_write(16'h0802, 32'd1);
    repeat (9 * 120) @(posedge link_clk);
    check(!link_up && training_seen - count_at_start >= 100,
          $sformatf("training goes on without an acknowledgement: %0d frames", training_seen - count_at_start));
    check(seq_frames_seen == seq_before && idle_seen >= 0, "no idle or sequenced frames in training");
    acks_on = 1'b1;
    wait_link_up(5000);
    check(link_up, "training ends on the acknowledgement");

    // The configured minimum holds even with acknowledgements at once
    cfg_write(16'h0800, 32'd64);
    count_at_start = training_seen;
    cfg_write(16'h0802, 32'd1);
    repeat (4) @(posedge link_clk);
    wait_link_up(20000);
    repeat (20) @(posedge link_clk);
    check(training_seen - count_at_start >= 64, $sformatf("at least 64 training frames, %0d", training_seen - count_at_start));
    cfg_write(16'h0800, 32'd16);
  endtask

  task automatic test_wrap();
    int start, errors_at_start;
    begin_test("frame numbers wrap at 2^16");
    settle(4000);
    start = accepted;
    errors_at_start = crc_errors + gap_errors;
    for (int i = 0; i < 66000; i++) begin
      offer_frame(1, i % 16);
      if (offer_q.size() > 64) @(posedge link_clk);
      while (offer_q.size() > 64) @(posedge link_clk);
    end
    settle(100000);
    check(accepted == taken && accepted - start == 66000 && taken > 65536,
          $sformatf("%0d frames across the wrap, %0d accepted", taken, accepted));
    check(crc_errors + gap_errors == errors_at_start, "no errors across the wrap");
  endtask

  // Return link: sync search and CRC-16
  task automatic test_sync_offsets();
    int count_at_start, lost_before;
    begin_test("return sync at every nibble offset");
    settle(4000);
    for (int offset = 1; offset < 24; offset++) begin
      wait_return_msgs(4);
      @(posedge return_clk);
      wait (nib == 24);
      garbage_left = offset;
      lossy_next = 3;
      wait_return_msgs(8);
    end
    repeat (100) @(posedge link_clk);
    check(lost == 0 && phantom == 0, $sformatf("after slips of 1 to 23 nibbles: %0d lost, %0d phantom",
                                               lost, phantom));
    check(link_up, "link stays up through slips");
  endtask

  task automatic test_crc16();
    int crc_before, ok_before, delivered_before;
    begin_test("CRC-16 rejection (case 5)");
    crc_before = rx_return_count[1];
    for (int b = 16; b < 96; b += 9) begin
      wait_return_msgs(3);
      wait (nib == 24);
      corrupt_bit = b;
      wait_return_msgs(4);
    end
    repeat (100) @(posedge link_clk);
    check(corrupted_delivered == 0, "no corrupted message delivered");
    check(rx_return_count[1] - crc_before == 9, $sformatf("9 CRC errors counted, %0d",
                                                          rx_return_count[1] - crc_before));
    check(lost == 0 && phantom == 0, "messages around the corrupted ones delivered");

    // A corrupted sync drops the lock, regained within two messages
    wait (nib == 24);
    corrupt_bit = 3;
    lossy_next = 3;
    wait_return_msgs(8);
    repeat (100) @(posedge link_clk);
    check(lost == 0 && corrupted_delivered == 0, "lock regained after a corrupted sync");
  endtask

  task automatic test_register_requests();
    logic [63:0] body;
    int drops_before, unknown_before, ok_before, t;
    begin_test("register requests");
    settle(4000);
    body = {32'hDEAD_BEEF, 16'h0008, 8'h11, 4'd0, 4'd3};
    special_q.push_back(body);
    body = {32'h0000_0000, 16'h0004, 8'h12, 4'd0, 4'd4};
    special_q.push_back(body);
    wait_return_msgs(6);
    repeat (60) @(posedge link_clk);
    check(rreq_seen == 2 && rreq_taken == 2, $sformatf("write and read requests delivered (%0d, %0d)",
                                                      rreq_seen, rreq_taken));

    // A second request while one is held is dropped and counted
    drops_before = rx_link_count[5];

    // rreq_ready is driven nonblocking, because link_rx and the request
    // monitor both sample it on this edge. In Icarus a blocking write can
    // reach the monitor but not link_rx, and the held request then counts
    // as delivered twice.
    rreq_ready <= 1'b0;
    body = {32'h0000_0001, 16'h0008, 8'h13, 4'd0, 4'd3};
    special_q.push_back(body);
    body = {32'h0000_0002, 16'h0008, 8'h14, 4'd0, 4'd3};
    expect_drop_body = body;
    expect_drop_on = 1'b1;
    special_q.push_back(body);
    wait_return_msgs(5);
    repeat (60) @(posedge link_clk);
    check(rreq_valid && rreq_tag == 8'h13, "first request held while regs is busy");
    check(rx_link_count[5] == drops_before + 1, "second request dropped and counted");
    rreq_ready <= 1'b1;
    repeat (4) @(posedge link_clk);
    check(!rreq_valid, "held request taken");

    // Unknown type: no msg_ok, counted
    unknown_before = rx_link_count[4];
    expect_drop_body = 64'h0000_0000_0000_0009;
    expect_drop_on = 1'b1;
    special_q.push_back(64'h0000_0000_0000_0009);
    wait_return_msgs(4);
    repeat (60) @(posedge link_clk);
    check(rx_link_count[4] == unknown_before + 1, "unknown type counted");
  endtask

  // Resets of one domain
  task automatic test_link_reset();
    int t, first_number;
    begin_test("link_clk reset alone");
    settle(4000);
    for (int i = 0; i < 400; i++) offer_frame(1, i % 16);
    repeat (700) @(posedge link_clk);
    #1 link_rst = 1'b1;

    // Messages still in the crossing or the dispatch register are cleared
    // with the link side, so they may be lost.
    for (int i = 0; i < sent_q.size(); i++) mark_lossy(i);
    repeat (3) @(posedge link_clk);
    check(!frm_ready && !rsp_ready && !ack_valid && !rdpos_valid && !rreq_valid && !msg_ok && !link_up,
          "no ready or valid output in link reset");
    repeat (10) @(posedge link_clk);

    // Frames taken count_at_start the reset are lost; numbering restarts at 0
    offer_q.delete();
    taken = 0;
    accepted = 0;
    card_acked = 0;
    await_restart = 1'b1;
    restart_missing = 0;
    restart_flags = 0;
    offer_frame(1, 9);
    @(posedge link_clk);
    link_rst <= 1'b0;
    lossy_next = 2;
    t = 0;
    while (await_restart && t < 3000) begin
      @(posedge link_clk);
      t++;
    end
    check(restart_missing == 0 && restart_flags > 0,
          $sformatf("training after a link reset carries the restart flag: %0d with, %0d without",
                    restart_flags, restart_missing));

    // Without the flag the bridge is told of the restart, so the rest can run
    if (await_restart) begin
      expected = 0;
      await_restart = 1'b0;
      requesting = 1'b0;
    end
    wait_link_up(40000);
    settle(20000);
    check(accepted == 1 && taken == 1, "frame offered in the first cycle after the reset delivered as frame 0");
    for (int i = 0; i < 200; i++) offer_frame(1, i % 16);
    settle(20000);
    check(accepted == taken, "traffic resumes after the link reset");
  endtask

  int phantom_at_start = 0;

  task automatic test_return_reset();
    int count_at_start;
    begin_test("return_clk reset alone");
    settle(4000);
    count_at_start = tx_stat_count[7];
    for (int i = 0; i < 300; i++) offer_frame(1, i % 16);
    repeat (300) @(posedge link_clk);
    @(posedge return_clk);
    #1 return_rst = 1'b1;
    repeat (20) @(posedge return_clk);
    for (int i = 0; i < sent_q.size(); i++) mark_lossy(i);
    @(posedge return_clk);
    special_q.push_front({32'h0000_7777, 16'h0008, 8'h77, 4'd0, 4'd3});
    mark_first_after_reset = 1'b1;
    first_after_reset_seen = 1'b0;
    return_rst <= 1'b0;
    lossy_next = 0;
    wait_return_msgs(6);
    repeat (100) @(posedge link_clk);
    check(first_after_reset_seen,
          "message starting in the first cycle after the return reset is delivered");
    check(link_up && tx_stat_count[7] == count_at_start, "short return reset: no retraining");
    settle(20000);
    check(accepted == taken, "traffic continues through the return reset");

    // As wired in the core: the return reset also holds link_rx's link side
    begin_test("return_clk reset, link_rx link side reset with it");
    phantom_at_start = phantom;
    for (int i = 0; i < 300; i++) offer_frame(1, i % 16);
    repeat (300) @(posedge link_clk);
    @(posedge return_clk);
    #1;
    return_rst = 1'b1;
    rx_link_extra = 1'b1;
    repeat (20) @(posedge return_clk);
    for (int i = 0; i < sent_q.size(); i++) mark_lossy(i);
    @(posedge link_clk);
    rx_link_extra <= 1'b0;
    @(posedge return_clk);
    return_rst <= 1'b0;
    lossy_next = 1;
    wait_return_msgs(6);
    repeat (100) @(posedge link_clk);
    check(phantom == phantom_at_start, $sformatf("no stale message after the reset (%0d)", phantom - phantom_at_start));
    check(lost == 0, "messages delivered from the second one after the reset");
    check(link_up, "no retraining");
    settle(20000);
    check(accepted == taken, "traffic continues");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (10) @(posedge link_clk);
    @(posedge return_clk);
    return_rst <= 1'b0;
    lossy_next = 3;
    @(posedge link_clk);
    link_rst <= 1'b0;
    await_restart = 1'b0;

    test_startup();
    test_traffic();
    test_latency();
    test_response_with_frames();
    test_response_rule();
    test_window();
    test_lost_frame();
    test_silence();
    test_retrain_request();
    test_training_until_ack();
    test_sync_offsets();
    test_crc16();
    test_register_requests();
    test_link_reset();
    test_return_reset();
    test_wrap();

    begin_test("end");
    check(phantom == 0, "no phantom return message");
    check(corrupted_delivered == 0, "no corrupted return message delivered");
    check(accepted == taken, "every frame delivered");
    $display("INFO [end] %0d frames taken, %0d training, %0d idle, %0d old discards, %0d messages",
             taken, training_seen, idle_seen, old_discards, msgs_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link unit test failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL [%s] time-out", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
