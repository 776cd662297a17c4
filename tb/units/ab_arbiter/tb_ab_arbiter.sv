// ============================================================================
// tb_ab_arbiter.sv  Unit testbench of the A/B arbiter
// ============================================================================
`timescale 1ns / 1ps

module tb_ab_arbiter;

  localparam int CHANNEL = 1;
  localparam logic [15:0] BASE = 16'h0200 + 16'h20 * CHANNEL;

  // ==========================================================================
  // Clock, DUT and stimulus signals
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        line_valid  [0:1];
  wire         line_ready  [0:1];
  logic [31:0] line_data   [0:1];
  logic [2:0]  line_bytes  [0:1];
  logic        line_first  [0:1];
  logic        line_end    [0:1];
  logic [1:0]  line_status [0:1];
  logic [31:0] line_time   [0:1];
  logic        line_up     [0:1];
  wire         ctx_valid   [0:2];
  logic        ctx_ready   [0:2];
  wire  [31:0] ctx_data    [0:2];
  wire  [2:0]  ctx_bytes   [0:2];
  wire         ctx_first   [0:2];
  wire         ctx_end     [0:2];
  wire  [1:0]  ctx_status  [0:2];
  wire  [31:0] ctx_seq     [0:2];
  wire         ctx_line    [0:2];
  wire  [31:0] ctx_time    [0:2];
  wire         evt_valid;
  logic        evt_ready = 1'b1;
  wire  [2:0]  evt_kind;
  wire  [31:0] evt_seq;
  wire  [31:0] evt_count;
  logic        cfg_valid = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_data = 32'd0;
  wire  [12:0] stat;

  initial begin
    for (int l = 0; l < 2; l++) begin
      line_valid[l]  = 1'b0;
      line_data[l]   = 32'd0;
      line_bytes[l]  = 3'd0;
      line_first[l]  = 1'b0;
      line_end[l]    = 1'b0;
      line_status[l] = 2'd0;
      line_time[l]   = 32'd0;
      line_up[l]     = 1'b1;
    end
    for (int c = 0; c < 3; c++) ctx_ready[c] = 1'b1;
  end

  always #5.3333 clk = ~clk;

  ab_arbiter #(.CHANNEL(CHANNEL)) dut (
    .decode_clk(clk), .decode_rst(rst),
    .lineA_valid(line_valid[0]), .lineA_ready(line_ready[0]), .lineA_data(line_data[0]),
    .lineA_bytes(line_bytes[0]), .lineA_first(line_first[0]), .lineA_end(line_end[0]),
    .lineA_status(line_status[0]), .lineA_time(line_time[0]), .lineA_up(line_up[0]),
    .lineB_valid(line_valid[1]), .lineB_ready(line_ready[1]), .lineB_data(line_data[1]),
    .lineB_bytes(line_bytes[1]), .lineB_first(line_first[1]), .lineB_end(line_end[1]),
    .lineB_status(line_status[1]), .lineB_time(line_time[1]), .lineB_up(line_up[1]),
    .ctx0_valid(ctx_valid[0]), .ctx0_ready(ctx_ready[0]), .ctx0_data(ctx_data[0]),
    .ctx0_bytes(ctx_bytes[0]), .ctx0_first(ctx_first[0]), .ctx0_end(ctx_end[0]),
    .ctx0_status(ctx_status[0]), .ctx0_seq(ctx_seq[0]), .ctx0_line(ctx_line[0]), .ctx0_time(ctx_time[0]),
    .ctx1_valid(ctx_valid[1]), .ctx1_ready(ctx_ready[1]), .ctx1_data(ctx_data[1]),
    .ctx1_bytes(ctx_bytes[1]), .ctx1_first(ctx_first[1]), .ctx1_end(ctx_end[1]),
    .ctx1_status(ctx_status[1]), .ctx1_seq(ctx_seq[1]), .ctx1_line(ctx_line[1]), .ctx1_time(ctx_time[1]),
    .ctx2_valid(ctx_valid[2]), .ctx2_ready(ctx_ready[2]), .ctx2_data(ctx_data[2]),
    .ctx2_bytes(ctx_bytes[2]), .ctx2_first(ctx_first[2]), .ctx2_end(ctx_end[2]),
    .ctx2_status(ctx_status[2]), .ctx2_seq(ctx_seq[2]), .ctx2_line(ctx_line[2]), .ctx2_time(ctx_time[2]),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_kind(evt_kind), .evt_seq(evt_seq), .evt_count(evt_count),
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
  // Packet contents
  // ==========================================================================
  // A copy's bytes follow from the packet number in its header, so every
  // packet seen on a context can be checked on its own.
  int packet_length = 200;

  function automatic [31:0] mix(input [31:0] x);
    logic [31:0] h;
    h = x ^ 32'h9E37_79B9;
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h * 32'h2545_F491;
  endfunction

  function automatic int length_of(input [31:0] seq);
    return packet_length + seq[1:0];
  endfunction

  function automatic [7:0] byte_of(input [31:0] seq, input int k);
    logic [31:0] h;
    if (k < 4) return seq[8 * k +: 8];
    h = mix(seq * 4096 + k);
    return h[7:0];
  endfunction

  function automatic [31:0] time_of(input [31:0] seq, input int line);
    return {line[0], 7'd0, seq[15:0], 8'h5A};
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  localparam int MAX_PACKETS = 512;
  int          cycle = 0;
  int          pkt_count [0:2];
  logic [31:0] pkt_seq    [0:2][0:MAX_PACKETS-1];
  logic        pkt_line   [0:2][0:MAX_PACKETS-1];
  logic [31:0] pkt_time   [0:2][0:MAX_PACKETS-1];
  logic [1:0]  pkt_status [0:2][0:MAX_PACKETS-1];
  int          pkt_bytes  [0:2][0:MAX_PACKETS-1];
  int          pkt_bad    [0:2][0:MAX_PACKETS-1];
  int          pkt_first_cycle [0:2][0:MAX_PACKETS-1];
  int          pkt_end_cycle   [0:2][0:MAX_PACKETS-1];
  bit          open_packet [0:2];
  int          open_bytes [0:2];
  int          open_bad [0:2];
  int          stray_words [0:2];
  int          evt_total = 0;
  logic [2:0]  evt_kinds  [0:255];
  logic [31:0] evt_seqs   [0:255];
  logic [31:0] evt_counts [0:255];
  int          evt_cycle  [0:255];
  int          stat_count [0:12];
  int          reset_outputs = 0;
  int          line_not_ready = 0;
  int          line_taken [0:1];
  int          line_last_cycle [0:1];
  int          line_end_cycle [0:1];
  int          line_first_cycle [0:1];
  int          beat_latency_max = -1;
  int          first_latency_min = 1000;
  int          first_latency_max = -1;
  int          end_latency = -1;
  int          line_beat_cycle [0:1023];
  int          ctx0_beat_cycle [0:1023];
  int          ctx0_beats = 0;

  initial begin
    for (int c = 0; c < 3; c++) begin
      pkt_count[c] = 0;
      open_packet[c] = 0;
      stray_words[c] = 0;
    end
    for (int i = 0; i < 13; i++) stat_count[i] = 0;
    for (int l = 0; l < 2; l++) begin
      line_taken[l] = 0;
      line_last_cycle[l] = 0;
      line_end_cycle[l] = 0;
      line_first_cycle[l] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (line_ready[0] || line_ready[1] || ctx_valid[0] || ctx_valid[1] || ctx_valid[2] || evt_valid)
        reset_outputs <= reset_outputs + 1;
    end else begin
      for (int i = 0; i < 13; i++) if (stat[i]) stat_count[i] <= stat_count[i] + 1;
      for (int l = 0; l < 2; l++) begin
        if (line_valid[l] && !line_ready[l]) line_not_ready <= line_not_ready + 1;
        if (line_valid[l] && line_ready[l]) begin
          line_taken[l] <= line_taken[l] + 1;
          if (l == 0 && line_taken[0] < 1024) line_beat_cycle[line_taken[0]] <= cycle;
          line_last_cycle[l] <= cycle;
          if (line_end[l]) line_end_cycle[l] <= cycle;
          if (line_first[l]) line_first_cycle[l] <= cycle;
        end
      end
      if (ctx_valid[0] && ctx_ready[0]) begin
        if (ctx0_beats < 1024) ctx0_beat_cycle[ctx0_beats] <= cycle;
        ctx0_beats <= ctx0_beats + 1;
      end
      for (int c = 0; c < 3; c++)
        if (ctx_valid[c] && ctx_ready[c]) begin
          if (ctx_first[c]) begin
            if (open_packet[c]) stray_words[c] <= stray_words[c] + 1;
            open_packet[c] <= 1'b1;
            open_bytes[c] <= ctx_bytes[c];
            open_bad[c] <= (ctx_seq[c] != ctx_data[c]) ? 1 : 0;
            if (pkt_count[c] < MAX_PACKETS) begin
              pkt_seq[c][pkt_count[c]]  <= ctx_seq[c];
              pkt_line[c][pkt_count[c]] <= ctx_line[c];
              pkt_time[c][pkt_count[c]] <= ctx_time[c];
              pkt_first_cycle[c][pkt_count[c]] <= cycle;
            end
          end else if (!open_packet[c])
            stray_words[c] <= stray_words[c] + 1;
          else if (ctx_end[c]) begin
            open_packet[c] <= 1'b0;
            if (pkt_count[c] < MAX_PACKETS) begin
              pkt_status[c][pkt_count[c]] <= ctx_status[c];
              pkt_bytes[c][pkt_count[c]]  <= open_bytes[c];
              pkt_bad[c][pkt_count[c]]    <= open_bad[c];
              pkt_end_cycle[c][pkt_count[c]] <= cycle;
            end
            pkt_count[c] <= pkt_count[c] + 1;
          end else begin
            open_bytes[c] <= open_bytes[c] + ctx_bytes[c];
            for (int i = 0; i < 4; i++)
              if (i < ctx_bytes[c] && ctx_data[c][8 * i +: 8] != byte_of(pkt_seq[c][pkt_count[c]], open_bytes[c] + i))
                open_bad[c] <= open_bad[c] + 1;
          end
        end
      if (evt_valid && evt_ready) begin
        if (evt_total < 256) begin
          evt_kinds[evt_total]  <= evt_kind;
          evt_seqs[evt_total]   <= evt_seq;
          evt_counts[evt_total] <= evt_count;
          evt_cycle[evt_total]  <= cycle;
        end
        evt_total <= evt_total + 1;
      end
    end
  end

  // ==========================================================================
  // Line drivers
  // ==========================================================================
  // Each line plays a list of copies. A copy starts no earlier than its
  // start cycle, sends one beat every "pace" cycles, and ends with its end
  // token unless it is cut after "beats" beats.
  localparam int MAX_COPIES = 256;
  int          copy_total [0:1];
  int          copy_next  [0:1];
  logic [31:0] copy_seq    [0:1][0:MAX_COPIES-1];
  logic [1:0]  copy_status [0:1][0:MAX_COPIES-1];
  int          copy_start  [0:1][0:MAX_COPIES-1];
  int          copy_cut    [0:1][0:MAX_COPIES-1];
  int          copy_pace   [0:1][0:MAX_COPIES-1];
  int          copy_end_cycle [0:1][0:MAX_COPIES-1];
  int          copy_first_cycle [0:1][0:MAX_COPIES-1];
  bit          driver_busy [0:1];

  initial
    for (int l = 0; l < 2; l++) begin
      copy_total[l] = 0;
      copy_next[l] = 0;
      driver_busy[l] = 0;
    end

  task automatic play_copy(input int l, input int index);
    logic [31:0] seq;
    int n;
    int beats;
    int sent;
    seq = copy_seq[l][index];
    n = length_of(seq);
    beats = (n + 3) / 4;
    while (cycle < copy_start[l][index]) @(negedge clk);
    for (int b = 0; b <= beats; b++) begin
      if (copy_cut[l][index] >= 0 && b >= copy_cut[l][index]) break;
      if (b > 0 && copy_pace[l][index] > 1) begin
        line_valid[l] = 1'b0;
        repeat (copy_pace[l][index] - 1) @(negedge clk);
      end
      line_valid[l]  = 1'b1;
      line_first[l]  = (b == 0);
      line_end[l]    = (b == beats);
      line_time[l]   = (b == 0) ? time_of(seq, l) : mix(cycle);
      line_status[l] = (b == beats) ? copy_status[l][index] : 2'(mix(b));
      if (b < beats) begin
        line_bytes[l] = (4 * b + 4 <= n) ? 3'd4 : 3'(n - 4 * b);
        for (int i = 0; i < 4; i++)
          line_data[l][8 * i +: 8] = (4 * b + i < n) ? byte_of(seq, 4 * b + i) : 8'h00;
      end else begin
        line_bytes[l] = 3'd0;
        line_data[l]  = 32'd0;
      end
      sent = line_taken[l];
      @(negedge clk);
      while (line_taken[l] == sent && !rst) @(negedge clk);
      if (b == 0) copy_first_cycle[l][index] = cycle - 1;
    end
    line_valid[l] = 1'b0;
    copy_end_cycle[l][index] = cycle;
  endtask

  initial forever begin
    wait (copy_next[0] < copy_total[0]);
    driver_busy[0] = 1;
    play_copy(0, copy_next[0]);
    copy_next[0]++;
    driver_busy[0] = 0;
  end

  initial forever begin
    wait (copy_next[1] < copy_total[1]);
    driver_busy[1] = 1;
    play_copy(1, copy_next[1]);
    copy_next[1]++;
    driver_busy[1] = 0;
  end

  function automatic int add_copy(input int l, input [31:0] seq, input int start, input [1:0] status,
                                  input int cut, input int pace);
    int index;
    index = copy_total[l];
    copy_seq[l][index]    = seq;
    copy_status[l][index] = status;
    copy_start[l][index]  = start;
    copy_cut[l][index]    = cut;
    copy_pace[l][index]   = pace;
    copy_end_cycle[l][index] = -1;
    copy_total[l] = index + 1;
    return index;
  endfunction

  // Cycles one copy of the current length takes at wire rate, plus a gap
  function automatic int period();
    return 3 * ((packet_length + 6) / 4) + 40;
  endfunction

  task automatic wait_lines();
    while (copy_next[0] < copy_total[0] || copy_next[1] < copy_total[1] || driver_busy[0] || driver_busy[1])
      @(negedge clk);
  endtask

  // Waits until the contexts and events have been quiet for "quiet" cycles
  task automatic settle(input int quiet);
    int still;
    int last;
    still = 0;
    last = -1;
    while (still < quiet) begin
      @(negedge clk);
      if (pkt_count[0] + pkt_count[1] + pkt_count[2] + evt_total + (ctx_valid[0] || ctx_valid[1] || ctx_valid[2]) != last) begin
        last = pkt_count[0] + pkt_count[1] + pkt_count[2] + evt_total + (ctx_valid[0] || ctx_valid[1] || ctx_valid[2]);
        still = 0;
      end else
        still++;
    end
  endtask

  // ==========================================================================
  // Shared reissue token
  // ==========================================================================
  // While token_hold is above 0, every reissue offered on context 2 waits that
  // many cycles before its first beat is taken, as while the other channels'
  // reissues hold the card's one reissue token.
  int token_hold = 0;

  initial forever begin
    @(negedge clk);
    if (token_hold > 0 && ctx_valid[2] && ctx_first[2] && !ctx_ready[2]) begin
      repeat (token_hold - 1) @(negedge clk);
      ctx_ready[2] = 1'b1;
      do @(negedge clk); while (!(ctx_valid[2] && ctx_end[2]));
      @(negedge clk);
      ctx_ready[2] = 1'b0;
    end
  end

  // ==========================================================================
  // Checker's reissue ring
  // ==========================================================================
  // While ring_wait is above 0, context 2 is taken as the checker's ring
  // lets the decoder take it: in cycles without a first-copy beat, while the
  // ring holds fewer than 480 entries and ends. Each reissue adds its 44
  // entries and its end when its first beat is taken. From then on the ring
  // checks one entry every ring_wait / 44 cycles, and the end leaves with
  // the reissue's last entry.
  localparam int RING_OPEN    = 480;
  localparam int RING_ENTRIES = 44;
  int ring_wait = 0;
  int ring_items = 0;
  int ring_items_max = 0;
  int ring_credit = 0;
  int ring_left [$];

  initial forever begin
    @(negedge clk);
    if (ring_wait > 0) begin
      if (ring_left.size() > 0) begin
        ring_credit += RING_ENTRIES;
        if (ring_credit >= ring_wait) begin
          ring_credit -= ring_wait;
          ring_items--;
          ring_left[0]--;
          if (ring_left[0] == 0) begin
            void'(ring_left.pop_front());
            ring_items--;
          end
        end
      end else
        ring_credit = 0;
      ctx_ready[2] = ring_items < RING_OPEN && !ctx_valid[0] && !ctx_valid[1];
      if (ctx_valid[2] && ctx_ready[2] && ctx_first[2]) begin
        ring_left.push_back(RING_ENTRIES);
        ring_items += RING_ENTRIES + 1;
        if (ring_items > ring_items_max) ring_items_max = ring_items;
      end
    end
  end

  // ==========================================================================
  // Expected results
  // ==========================================================================
  int          want_count [0:2];
  logic [31:0] want_seq    [0:2][0:MAX_PACKETS-1];
  logic [1:0]  want_status [0:2][0:MAX_PACKETS-1];
  logic        want_line   [0:2][0:MAX_PACKETS-1];
  int          want_bytes  [0:2][0:MAX_PACKETS-1];
  int          want_events = 0;
  logic [2:0]  want_kind   [0:63];
  logic [31:0] want_eseq   [0:63];
  logic [31:0] want_ecount [0:63];

  // A packet expected on context c, whole unless "bytes" is given
  function automatic void want(input int c, input [31:0] seq, input [1:0] status, input int line, input int bytes);
    want_seq[c][want_count[c]]    = seq;
    want_status[c][want_count[c]] = status;
    want_line[c][want_count[c]]   = line[0];
    want_bytes[c][want_count[c]]  = (bytes < 0) ? length_of(seq) : bytes;
    want_count[c]++;
  endfunction

  function automatic void want_event(input [2:0] kind, input [31:0] seq, input [31:0] count);
    want_kind[want_events]   = kind;
    want_eseq[want_events]   = seq;
    want_ecount[want_events] = count;
    want_events++;
  endfunction

  task automatic compare_all(input string what);
    int n;
    string list;
    for (int c = 0; c < 3; c++) begin
      list = "";
      for (int i = 0; i < pkt_count[c] && i < 40; i++)
        list = {list, $sformatf(" %0d/%0d", pkt_seq[c][i], pkt_status[c][i])};
      check(pkt_count[c] == want_count[c],
            $sformatf("%s: context %0d carried %0d packets, expected %0d (seen seq/status:%s)",
                      what, c, pkt_count[c], want_count[c], list));
      n = (pkt_count[c] < want_count[c]) ? pkt_count[c] : want_count[c];
      for (int i = 0; i < n; i++) begin
        check(pkt_seq[c][i] == want_seq[c][i] && pkt_status[c][i] == want_status[c][i],
              $sformatf("%s: context %0d packet %0d is %0d with status %0d, expected %0d with status %0d",
                        what, c, i, pkt_seq[c][i], pkt_status[c][i], want_seq[c][i], want_status[c][i]));
        check(pkt_line[c][i] == want_line[c][i] && pkt_time[c][i] == time_of(pkt_seq[c][i], want_line[c][i]),
              $sformatf("%s: context %0d packet %0d line %0d time %08h, expected line %0d time %08h",
                        what, c, i, pkt_line[c][i], pkt_time[c][i], want_line[c][i], time_of(pkt_seq[c][i], want_line[c][i])));
        check(pkt_bad[c][i] == 0 && pkt_bytes[c][i] == want_bytes[c][i],
              $sformatf("%s: context %0d packet %0d has %0d bytes (%0d wrong), expected %0d",
                        what, c, i, pkt_bytes[c][i], pkt_bad[c][i], want_bytes[c][i]));
      end
      check(stray_words[c] == 0, $sformatf("%s: context %0d had %0d words outside a packet", what, c, stray_words[c]));
    end
    list = "";
    for (int i = 0; i < evt_total && i < 16; i++)
      list = {list, $sformatf(" (%0d %0d %0d)", evt_kinds[i], evt_seqs[i], evt_counts[i])};
    check(evt_total == want_events, $sformatf("%s: %0d events, expected %0d (seen:%s)", what, evt_total, want_events, list));
    n = (evt_total < want_events) ? evt_total : want_events;
    for (int i = 0; i < n; i++)
      check(evt_kinds[i] == want_kind[i] && evt_seqs[i] == want_eseq[i] && evt_counts[i] == want_ecount[i],
            $sformatf("%s: event %0d is kind %0d seq %0d count %0d, expected %0d %0d %0d", what, i,
                      evt_kinds[i], evt_seqs[i], evt_counts[i], want_kind[i], want_eseq[i], want_ecount[i]));
    check(line_not_ready == 0, $sformatf("%s: a line not ready in %0d cycles outside reset", what, line_not_ready));
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic clear_logs();
    for (int c = 0; c < 3; c++) begin
      pkt_count[c] = 0;
      want_count[c] = 0;
      stray_words[c] = 0;
    end
    evt_total = 0;
    want_events = 0;
    line_not_ready = 0;
    for (int i = 0; i < 13; i++) stat_count[i] = 0;
  endtask

  task automatic cfg_write(input [15:0] offset, input [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = BASE + offset;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Reset between scenarios; the lines are idle and up
  task automatic fresh(input string name, input int length);
    wait_lines();
    @(negedge clk);
    #1 rst = 1'b1;
    for (int l = 0; l < 2; l++) begin
      line_valid[l] = 1'b0;
      line_up[l] = 1'b1;
      copy_total[l] = 0;
      copy_next[l] = 0;
    end
    for (int c = 0; c < 3; c++) ctx_ready[c] = 1'b1;
    evt_ready = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < 3; c++) open_packet[c] = 0;
    test_name = name;
    packet_length = length;
    clear_logs();
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int reissue_delay_min = 1000;
  int reissue_delay_max = -1;
  int gap_delay = -1;
  int reset_event_delay = -1;
  int silence_end = -1;

  // First beat of a first copy, line edge to context edge, with the control
  // taking no other line event first
  function automatic void note_first_latency(input int latency, input [31:0] seq);
    if (latency < first_latency_min) first_latency_min = latency;
    if (latency > first_latency_max) first_latency_max = latency;
    check(latency >= 3 && latency <= 4,
          $sformatf("first beat of %0d reached the context %0d cycles after the line, document gives 3 to 4",
                    seq, latency));
  endfunction

  // Line events (first beats and end tokens) taken after edge "from" and
  // before edge "to", which bound the events the control can take first
  function automatic int line_events(input int from, input int to);
    int count;
    count = 0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < copy_total[l]; i++)
        if (copy_end_cycle[l][i] >= 0) begin
          if (copy_first_cycle[l][i] > from && copy_first_cycle[l][i] < to) count++;
          if (copy_cut[l][i] < 0 && copy_end_cycle[l][i] - 1 > from && copy_end_cycle[l][i] - 1 < to) count++;
        end
    return count;
  endfunction

  // Reissue delay from the later end token, 11 to 14 cycles with 4 more for
  // each line event taken in between
  function automatic void check_reissue(input int delay, input int later_end, input string from_what);
    int events;
    events = line_events(later_end, later_end + delay);
    if (delay < reissue_delay_min) reissue_delay_min = delay;
    if (delay > reissue_delay_max) reissue_delay_max = delay;
    check(delay >= 11 && delay <= 14 + 4 * events,
          $sformatf("reissue first beat %0d cycles after %s with %0d line events between, document gives 11 to %0d",
                    delay, from_what, events, 14 + 4 * events));
  endfunction

  // --------------------------------------------------------------------------
  task automatic test_reset_quiet();
    test_name = "reset_quiet";
    repeat (6) @(negedge clk);
    line_valid[0] = 1'b1;
    line_first[0] = 1'b1;
    line_data[0] = 32'd5;
    repeat (6) @(negedge clk);
    check(reset_outputs == 0, $sformatf("a ready or valid output high in %0d reset cycles", reset_outputs));
    line_valid[0] = 1'b0;
    line_first[0] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  task automatic test_first_copy();
    int base;
    int p;
    int index;
    fresh("first_copy_either_line", 200);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 6; i++) begin
      index = add_copy(0, 100 + i, base + i * p, 2'd0, -1, 3);
      index = add_copy(1, 100 + i, base + i * p + 30, 2'd0, -1, 3);
      want(0, 100 + i, 2'd0, 0, -1);
    end
    for (int i = 6; i < 12; i++) begin
      index = add_copy(1, 100 + i, base + i * p, 2'd0, -1, 3);
      index = add_copy(0, 100 + i, base + i * p + 30, 2'd0, -1, 3);
      want(1, 100 + i, 2'd0, 1, -1);
    end
    want_event(3'd4, 32'd100, 32'd0);
    wait_lines();
    settle(100);
    compare_all("A leads six packets, then B leads six");
    check(stat_count[0] == 6 && stat_count[1] == 6,
          $sformatf("first copy statistics A %0d B %0d, expected 6 and 6", stat_count[0], stat_count[1]));
    check(stat_count[2] == 12, $sformatf("%0d standby copies stored, expected 12", stat_count[2]));
    check(stat_count[3] >= 11 && stat_count[3] <= 12, $sformatf("%0d standby copies discarded, expected 11 or 12", stat_count[3]));
    check(stat_count[4] == 0 && stat_count[6] == 0, "no reissue and no demotion");
    if (evt_total > 0) begin
      reset_event_delay = evt_cycle[0] - (copy_end_cycle[0][0] - 1);
      check(reset_event_delay == 13,
            $sformatf("channel reset event %0d cycles after the end token, document gives 13", reset_event_delay));
    end
    for (int i = 0; i < 12 && i < copy_total[0]; i++) begin
      // copies alternate A, B per packet; index i of line l is packet 100 + i
      if (i < 6 && i < pkt_count[0]) note_first_latency(pkt_first_cycle[0][i] - copy_first_cycle[0][i], pkt_seq[0][i]);
      if (i >= 6 && i - 6 < pkt_count[1])
        note_first_latency(pkt_first_cycle[1][i - 6] - copy_first_cycle[1][i], pkt_seq[1][i - 6]);
    end

    // The late copy arrives after its packet passed: dropped on arrival
    test_name = "standby_discard";
    clear_logs();
    base = cycle + 10;
    for (int i = 12; i < 16; i++) begin
      index = add_copy(0, 100 + i, base + (i - 12) * p, 2'd0, -1, 3);
      want(0, 100 + i, 2'd0, 0, -1);
    end
    for (int i = 12; i < 16; i++) index = add_copy(1, 100 + i, base + (i - 11) * p + 10, 2'd0, -1, 3);
    wait_lines();
    settle(100);
    compare_all("copies of settled packets dropped");
    check(stat_count[2] == 0, $sformatf("%0d late copies stored, expected 0", stat_count[2]));
    check(stat_count[3] == 4, $sformatf("%0d late copies discarded, expected 4", stat_count[3]));
  endtask

  // --------------------------------------------------------------------------
  task automatic test_two_first_copies();
    int base;
    int p;
    int index;
    fresh("two_first_copies", 240);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 6; i++) begin
      if (i != 3) index = add_copy(0, 200 + i, base + i * p, 2'd0, -1, 3);
      index = add_copy(1, 200 + i, base + i * p + (p * 6) / 10, 2'd0, -1, 3);
      if (i != 3) want(0, 200 + i, 2'd0, 0, -1);
    end
    want(1, 203, 2'd0, 1, -1);
    want_event(3'd4, 32'd200, 32'd0);
    wait_lines();
    settle(100);
    compare_all("A lost 203 while B's 203 still arrives");
    if (pkt_count[0] >= 4 && pkt_count[1] >= 1)
      check(pkt_first_cycle[0][3] < pkt_end_cycle[1][0],
            $sformatf("A's 204 starts in cycle %0d, before B's 203 ends in cycle %0d", pkt_first_cycle[0][3], pkt_end_cycle[1][0]));
  endtask

  // --------------------------------------------------------------------------
  // A's 302 fails while B's copy is still being written, then A is demoted
  // for 16 good copies
  task automatic test_reissue_demotion();
    int base;
    int p;
    int index;
    int a_fail;
    int b_copy;
    int delay;
    fresh("reissue_demotion", 160);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 22; i++) begin
      index = add_copy(0, 300 + i, base + i * p, (i == 2) ? 2'd1 : 2'd0, -1, 3);
      if (i == 2) a_fail = index;
      index = add_copy(1, 300 + i, base + i * p + 30, 2'd0, -1, 3);
      if (i == 2) b_copy = index;
    end
    want(0, 300, 2'd0, 0, -1);
    want(0, 301, 2'd0, 0, -1);
    want(0, 302, 2'd1, 0, -1);
    for (int i = 3; i < 19; i++) want(1, 300 + i, 2'd0, 1, -1);
    for (int i = 19; i < 22; i++) want(0, 300 + i, 2'd0, 0, -1);
    want(2, 302, 2'd0, 1, -1);
    want_event(3'd4, 32'd300, 32'd0);
    wait_lines();
    settle(100);
    compare_all("reissue of B's 302, demotion of A for 16 copies, promotion");
    check(stat_count[4] == 1, $sformatf("%0d reissues queued, expected 1", stat_count[4]));
    check(stat_count[6] == 1, $sformatf("%0d demotions, expected 1", stat_count[6]));
    if (pkt_count[2] > 0) begin
      delay = pkt_first_cycle[2][0] - (copy_end_cycle[1][b_copy] - 1);
      check_reissue(delay, copy_end_cycle[1][b_copy] - 1, "the later end token");
    end
  endtask

  // --------------------------------------------------------------------------
  // B's copy is complete before A's slower first copy fails
  task automatic test_reissue_complete();
    int base;
    int p;
    int index;
    int a_fail;
    int delay;
    fresh("reissue_standby_complete", 160);
    p = period();
    base = cycle + 10;
    index = add_copy(0, 400, base, 2'd0, -1, 3);
    index = add_copy(1, 400, base + 30, 2'd0, -1, 3);
    a_fail = add_copy(0, 401, base + 2 * p, 2'd2, -1, 5);
    index = add_copy(1, 401, base + 2 * p + 20, 2'd0, -1, 3);
    want(0, 400, 2'd0, 0, -1);
    want(0, 401, 2'd2, 0, -1);
    want(2, 401, 2'd0, 1, -1);
    want_event(3'd4, 32'd400, 32'd0);
    wait_lines();
    settle(100);
    compare_all("reissue of a complete standby copy");
    if (pkt_count[2] > 0 && pkt_count[0] > 1) begin
      delay = pkt_first_cycle[2][0] - (copy_end_cycle[0][a_fail] - 1);
      check_reissue(delay, copy_end_cycle[0][a_fail] - 1, "the failing end token");
      check(pkt_first_cycle[2][0] - pkt_end_cycle[0][1] >= 9,
            $sformatf("failing end token leads the reissue by %0d cycles, document gives at least 9",
                      pkt_first_cycle[2][0] - pkt_end_cycle[0][1]));
    end

    // Context 2 held back by the decoder
    test_name = "reissue_held";
    clear_logs();
    ctx_ready[2] = 1'b0;
    base = cycle + 10;
    index = add_copy(1, 402, base, 2'd0, -1, 3);
    index = add_copy(0, 402, base + 20, 2'd0, -1, 3);
    index = add_copy(1, 403, base + p, 2'd1, -1, 3);
    index = add_copy(0, 403, base + p + 20, 2'd0, -1, 3);
    want(1, 402, 2'd0, 1, -1);
    want(1, 403, 2'd1, 1, -1);
    want(2, 403, 2'd0, 0, -1);
    wait_lines();
    repeat (300) @(negedge clk);
    check(pkt_count[2] == 0, "nothing taken on context 2 while it is not ready");
    ctx_ready[2] = 1'b1;
    settle(100);
    compare_all("reissue waits for context 2");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_dead_line();
    int base;
    int p;
    int index;
    int last_word;
    int ended;
    fresh("dead_line_silent", 160);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 8; i++) begin
      if (i < 2) index = add_copy(0, 500 + i, base + i * p, 2'd0, -1, 3);
      if (i == 2) index = add_copy(0, 502, base + i * p, 2'd0, 20, 3);
      index = add_copy(1, 500 + i, base + i * p + 30, 2'd0, -1, 3);
    end
    want(0, 500, 2'd0, 0, -1);
    want(0, 501, 2'd0, 0, -1);
    want(0, 502, 2'd2, 0, 80);
    for (int i = 3; i < 8; i++) want(1, 500 + i, 2'd0, 1, -1);
    want(2, 502, 2'd0, 1, -1);
    want_event(3'd4, 32'd500, 32'd0);
    wait (copy_next[0] == 3);
    last_word = line_last_cycle[0];
    wait_lines();
    settle(400);
    compare_all("line A silent inside 502");
    check(stat_count[7] == 1, $sformatf("%0d failovers counted, expected 1", stat_count[7]));
    if (pkt_count[0] > 2) begin
      silence_end = pkt_end_cycle[0][2] - last_word;
      check(silence_end <= 256 + 12,
            $sformatf("copy ended %0d cycles (%0.2f us) after the last word; the specification ends it after 256 cycles (2.73 us)",
                      silence_end, silence_end * 0.010667));
      check(silence_end >= 256 && silence_end <= 256 + 12,
            $sformatf("copy ended %0d cycles after the last word, document gives SILENCE_TIMEOUT 256", silence_end));
    end
    if (pkt_count[0] > 2 && pkt_count[2] > 0)
      check(pkt_first_cycle[2][0] - pkt_end_cycle[0][2] >= 8 && pkt_first_cycle[2][0] - pkt_end_cycle[0][2] <= 12,
            $sformatf("reissue %0d cycles after the status 2 end token, document gives 8 to 12",
                      pkt_first_cycle[2][0] - pkt_end_cycle[0][2]));

    // Line A reports link down in the middle of 602
    fresh("dead_line_down", 160);
    base = cycle + 10;
    for (int i = 0; i < 6; i++) begin
      if (i < 2) index = add_copy(0, 600 + i, base + i * p, 2'd0, -1, 3);
      if (i == 2) index = add_copy(0, 602, base + i * p, 2'd0, 20, 3);
      index = add_copy(1, 600 + i, base + i * p + 30, 2'd0, -1, 3);
    end
    want(0, 600, 2'd0, 0, -1);
    want(0, 601, 2'd0, 0, -1);
    want(0, 602, 2'd2, 0, 80);
    for (int i = 3; i < 6; i++) want(1, 600 + i, 2'd0, 1, -1);
    want(2, 602, 2'd0, 1, -1);
    want_event(3'd4, 32'd600, 32'd0);
    wait (copy_next[0] == 3);
    repeat (5) @(negedge clk);
    line_up[0] = 1'b0;
    ended = cycle;
    wait_lines();
    settle(200);
    compare_all("line A down inside 602");
    if (pkt_count[0] > 2)
      check(pkt_end_cycle[0][2] - ended <= 12,
            $sformatf("copy ended %0d cycles after line A went down", pkt_end_cycle[0][2] - ended));
    line_up[0] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  task automatic test_gaps();
    int base;
    int p;
    int index;
    int b_end;
    int b_end_run;
    int a_end;
    int run_delay;
    fresh("gap_both_lines", 120);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 6; i++)
      if (i != 2) begin
        index = add_copy(0, 700 + i, base + i * p, 2'd0, -1, 3);
        index = add_copy(1, 700 + i, base + i * p + 30, 2'd0, -1, 3);
        if (i == 3) b_end = index;
        want(0, 700 + i, 2'd0, 0, -1);
      end
    // A run of three
    for (int i = 6; i < 12; i++)
      if (i < 8 || i > 10) begin
        index = add_copy(0, 700 + i, base + i * p, 2'd0, -1, 3);
        index = add_copy(1, 700 + i, base + i * p + 30, 2'd0, -1, 3);
        if (i == 11) b_end_run = index;
        want(0, 700 + i, 2'd0, 0, -1);
      end
    want_event(3'd4, 32'd700, 32'd0);
    want_event(3'd3, 32'd702, 32'd1);
    want_event(3'd3, 32'd708, 32'd3);
    wait_lines();
    settle(200);
    compare_all("702 and 708 to 710 lost on both lines");
    check(stat_count[5] == 2, $sformatf("%0d gap statistics, expected 2", stat_count[5]));
    if (evt_total > 1) begin
      gap_delay = evt_cycle[1] - (copy_end_cycle[1][b_end] - 1);
      check(gap_delay == 20, $sformatf("gap event %0d cycles after B passed the gap, document gives 20", gap_delay));
      $display("INFO [%s] gap event %0d cycles after A's end token, %0d after B's", test_name,
               evt_cycle[1] - (copy_end_cycle[0][b_end] - 1), gap_delay);
    end
    if (evt_total > 2) begin
      run_delay = evt_cycle[2] - (copy_end_cycle[1][b_end_run] - 1);
      check(run_delay <= 20 + 4 * 2,
            $sformatf("event for the run of three gaps %0d cycles after B passed it, document gives 28", run_delay));
      $display("INFO [%s] run of three gaps reported %0d cycles after B's end token", test_name, run_delay);
    end

    // Line B down: the gap is declared from line A alone
    test_name = "gap_one_line_down";
    clear_logs();
    line_up[1] = 1'b0;
    base = cycle + 10;
    index = add_copy(0, 712, base, 2'd0, -1, 3);
    index = add_copy(0, 714, base + p, 2'd0, -1, 3);
    a_end = index;
    want(0, 712, 2'd0, 0, -1);
    want(0, 714, 2'd0, 0, -1);
    want_event(3'd3, 32'd713, 32'd1);
    wait_lines();
    settle(300);
    compare_all("713 lost with line B down");
    if (evt_total > 0)
      check(evt_cycle[0] - copy_end_cycle[0][a_end] <= 1875,
            $sformatf("gap event %0d cycles after line A passed it, the specification allows 20 us (1,875 cycles)",
                      evt_cycle[0] - copy_end_cycle[0][a_end]));
    line_up[1] = 1'b1;

    // Line B up but silent: the gap waits for GAP_TIMEOUT
    test_name = "gap_timeout";
    clear_logs();
    cfg_write(16'h01, 32'd400);
    base = cycle + 10;
    index = add_copy(0, 715, base, 2'd0, -1, 3);
    index = add_copy(0, 717, base + p, 2'd0, -1, 3);
    a_end = index;
    want(0, 715, 2'd0, 0, -1);
    want(0, 717, 2'd0, 0, -1);
    want_event(3'd3, 32'd716, 32'd1);
    wait_lines();
    settle(600);
    compare_all("716 lost with line B silent");
    if (evt_total > 0)
      check(evt_cycle[0] - copy_end_cycle[0][a_end] >= 400 && evt_cycle[0] - copy_end_cycle[0][a_end] <= 400 + 30,
            $sformatf("gap event %0d cycles after line A passed it, GAP_TIMEOUT is 400",
                      evt_cycle[0] - copy_end_cycle[0][a_end]));
  endtask

  // --------------------------------------------------------------------------
  // Line B out of use: its good copies end before A's copies start, and
  // must neither pass a packet nor cost A's copy its delivery
  task automatic test_line_out_of_use();
    int base;
    int p;
    int index;
    fresh("line_out_of_use", 120);
    p = period();
    base = cycle + 10;
    index = add_copy(0, 1100, base, 2'd0, -1, 3);
    index = add_copy(1, 1100, base + 30, 2'd0, -1, 3);
    want(0, 1100, 2'd0, 0, -1);
    want_event(3'd4, 32'd1100, 32'd0);
    wait_lines();
    settle(50);
    cfg_write(16'h03, 32'h5);

    base = cycle + 10;
    for (int i = 1; i < 5; i++) begin
      index = add_copy(1, 1100 + i, base + i * 2 * p, 2'd0, -1, 3);
      index = add_copy(0, 1100 + i, base + i * 2 * p + p, 2'd0, -1, 3);
      want(0, 1100 + i, 2'd0, 0, -1);
    end
    wait_lines();
    settle(300);
    compare_all("B out of use leads 1101 to 1104 by a whole copy");
    check(stat_count[5] == 0, $sformatf("%0d packet gap events from a line out of use", stat_count[5]));
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1201 and then leads B by six copies while B loses 1206.
  // Context 2 is held back, so released copies keep their slots as queued
  // reissues. A's good 1203 releases the held 1202 and so ends A's demotion,
  // 1204 releases 1203, and 1204 to 1207 go first from A with two slots
  // still free.
  task automatic test_demoted_slots_full();
    int base;
    int p;
    int index;
    fresh("demoted_slots_full", 120);
    ctx_ready[2] = 1'b0;
    p = period();
    base = cycle + 10;
    index = add_copy(0, 1200, base, 2'd0, -1, 3);
    index = add_copy(1, 1200, base + 30, 2'd0, -1, 3);
    index = add_copy(0, 1201, base + p, 2'd1, -1, 3);
    index = add_copy(1, 1201, base + 2 * p, 2'd0, -1, 3);
    for (int i = 2; i < 8; i++) begin
      index = add_copy(0, 1200 + i, base + (i + 1) * p, 2'd0, -1, 3);
      if (i != 6) index = add_copy(1, 1200 + i, base + (i + 8) * p, 2'd0, -1, 3);
    end
    want(0, 1200, 2'd0, 0, -1);
    want(0, 1201, 2'd1, 0, -1);
    for (int i = 4; i < 8; i++) want(0, 1200 + i, 2'd0, 0, -1);
    want(1, 1201, 2'd0, 1, -1);
    for (int i = 2; i < 4; i++) want(2, 1200 + i, 2'd0, 0, -1);
    want_event(3'd4, 32'd1200, 32'd0);
    wait_lines();
    ctx_ready[2] = 1'b1;
    settle(300);
    compare_all("demoted A leads 1202 to 1207, B loses 1206");
    check(stat_count[6] == 1, $sformatf("%0d demotions, expected 1", stat_count[6]));
    check(stat_count[9] == 0, $sformatf("%0d buffer full drops, expected 0", stat_count[9]));
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1401 and context 2 is held back, so every reissue keeps
  // its slot. In the first pass A sends 1402 to 1405 that B never sends, then
  // a bad 1406 with B's intact copy 400 ns behind. A's good 1403 releases the
  // held 1402 and ends A's demotion, 1404 releases 1403, and 1404 to 1406 go
  // first with two slots free, so B's 1406 is stored and reissued. In the
  // second pass A sends 1402 to 1407 and B the same copies 20 us behind,
  // except 1406, which only A delivers.
  task automatic test_demoted_repair();
    int base;
    int p;
    int index;
    for (int pass = 0; pass < 2; pass++) begin
      fresh(pass ? "demoted_first_kept" : "demoted_repair", 120);
      // A 1,000-cycle GAP_TIMEOUT reports a lost 1406 inside the wait below
      cfg_write(16'h01, 32'd1000);
      ctx_ready[2] = 1'b0;
      p = period();
      base = cycle + 10;
      index = add_copy(0, 1400, base, 2'd0, -1, 3);
      index = add_copy(1, 1400, base + 30, 2'd0, -1, 3);
      index = add_copy(0, 1401, base + p, 2'd1, -1, 3);
      index = add_copy(1, 1401, base + 2 * p, 2'd0, -1, 3);
      if (pass == 0) begin
        for (int i = 2; i < 6; i++) index = add_copy(0, 1400 + i, base + (i + 1) * p, 2'd0, -1, 3);
        index = add_copy(0, 1406, base + 7 * p, 2'd1, -1, 3);
        index = add_copy(1, 1406, base + 7 * p + 38, 2'd0, -1, 3);
      end else begin
        for (int i = 2; i < 8; i++) begin
          index = add_copy(0, 1400 + i, base + (i + 1) * p, 2'd0, -1, 3);
          if (i != 6) index = add_copy(1, 1400 + i, base + (i + 1) * p + 1875, 2'd0, -1, 3);
        end
      end
      want(0, 1400, 2'd0, 0, -1);
      want(0, 1401, 2'd1, 0, -1);
      want(0, 1404, 2'd0, 0, -1);
      want(0, 1405, 2'd0, 0, -1);
      want(0, 1406, pass ? 2'd0 : 2'd1, 0, -1);
      if (pass == 1) want(0, 1407, 2'd0, 0, -1);
      want(1, 1401, 2'd0, 1, -1);
      want(2, 1402, 2'd0, 0, -1);
      want(2, 1403, 2'd0, 0, -1);
      if (pass == 0) want(2, 1406, 2'd0, 1, -1);
      want_event(3'd4, 32'd1400, 32'd0);
      wait_lines();
      repeat (100) @(negedge clk);
      ctx_ready[2] = 1'b1;
      settle(1500);
      compare_all(pass ? "demoted A leads 1402 to 1407 by 20 us, B loses 1406" :
                         "demoted A alone sends 1402 to 1405, A's 1406 fails, B's copy 400 ns behind");
      check(stat_count[9] == 0, $sformatf("%0d buffer full drops, expected 0", stat_count[9]));
      check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
      check(stat_count[4] == 3 - pass, $sformatf("%0d reissues queued, expected %0d", stat_count[4], 3 - pass));
      check(stat_count[6] == 2 - pass, $sformatf("%0d demotions, expected %0d", stat_count[6], 2 - pass));
    end
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1501 and B then stays silent with its PHY up. A sends
  // 1502 to 1506 six periods apart, so 1502 is held with no later end of A
  // to release it and leaves at the 300-cycle GAP_TIMEOUT. That release
  // ends A's demotion, and 1503 to 1506 go first while context 2 is held
  // back with 1502 queued. In the first pass 1506 passes. In the second it
  // fails, and B's intact copy 400 ns behind finds a free slot and is
  // reissued.
  task automatic test_demoted_queued();
    int base;
    int p;
    int index;
    for (int pass = 0; pass < 2; pass++) begin
      fresh(pass ? "demoted_queued_repair" : "demoted_queued_first", 120);
      cfg_write(16'h01, 32'd300);
      ctx_ready[2] = 1'b0;
      p = period();
      base = cycle + 10;
      index = add_copy(0, 1500, base, 2'd0, -1, 3);
      index = add_copy(1, 1500, base + 30, 2'd0, -1, 3);
      index = add_copy(0, 1501, base + p, 2'd1, -1, 3);
      index = add_copy(1, 1501, base + 2 * p, 2'd0, -1, 3);
      for (int i = 2; i < 7; i++)
        index = add_copy(0, 1500 + i, base + 3 * p + (i - 2) * 6 * p, (pass && i == 6) ? 2'd1 : 2'd0, -1, 3);
      if (pass == 1) index = add_copy(1, 1506, base + 27 * p + 38, 2'd0, -1, 3);
      want(0, 1500, 2'd0, 0, -1);
      want(0, 1501, 2'd1, 0, -1);
      for (int i = 3; i < 6; i++) want(0, 1500 + i, 2'd0, 0, -1);
      want(0, 1506, pass ? 2'd1 : 2'd0, 0, -1);
      want(1, 1501, 2'd0, 1, -1);
      want(2, 1502, 2'd0, 0, -1);
      if (pass == 1) want(2, 1506, 2'd0, 1, -1);
      want_event(3'd4, 32'd1500, 32'd0);
      wait_lines();
      repeat (100) @(negedge clk);
      ctx_ready[2] = 1'b1;
      settle(1000);
      compare_all(pass ? "timeout release ends A's demotion, A's 1506 fails, B's copy 400 ns behind" :
                         "timeout release ends A's demotion, A's 1503 to 1506 go first");
      check(stat_count[9] == 0, $sformatf("%0d buffer full drops, expected 0", stat_count[9]));
      check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
      check(stat_count[4] == 1 + pass, $sformatf("%0d reissues queued, expected %0d", stat_count[4], 1 + pass));
      check(stat_count[6] == 1 + pass, $sformatf("%0d demotions, expected %0d", stat_count[6], 1 + pass));
    end
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1601 while B runs beside it and loses 1602 alone. In the
  // first pass A leads 1603 by 30 cycles, so A's held 1603 ends good while
  // B's first copy of 1603 is in flight. In the second B's header of 1603
  // comes 2 cycles ahead, A's copy is its standby copy, and the two end
  // almost together. Either way A's held 1602 is reissued, which ends A's
  // demotion although B is still delivering, so A's copies of 1604 and 1605
  // go first and B's copies are their standby copies.
  task automatic test_single_gap_demoted();
    int base;
    int p;
    int index;
    for (int pass = 0; pass < 2; pass++) begin
      fresh(pass ? "single_gap_standby_demoted" : "single_gap_held_demoted", 120);
      p = period();
      base = cycle + 10;
      index = add_copy(0, 1600, base, 2'd0, -1, 3);
      index = add_copy(1, 1600, base + 30, 2'd0, -1, 3);
      index = add_copy(0, 1601, base + p, 2'd1, -1, 3);
      index = add_copy(1, 1601, base + p + 30, 2'd0, -1, 3);
      index = add_copy(0, 1602, base + 2 * p, 2'd0, -1, 3);
      index = add_copy(0, 1603, base + 3 * p + (pass ? 2 : 0), 2'd0, -1, 3);
      index = add_copy(1, 1603, base + 3 * p + (pass ? 0 : 30), 2'd0, -1, 3);
      for (int i = 4; i < 6; i++) begin
        index = add_copy(0, 1600 + i, base + i * p, 2'd0, -1, 3);
        index = add_copy(1, 1600 + i, base + i * p + 30, 2'd0, -1, 3);
      end
      want(0, 1600, 2'd0, 0, -1);
      want(0, 1601, 2'd1, 0, -1);
      for (int i = 4; i < 6; i++) want(0, 1600 + i, 2'd0, 0, -1);
      want(1, 1603, 2'd0, 1, -1);
      want(2, 1601, 2'd0, 1, -1);
      want(2, 1602, 2'd0, 0, -1);
      want_event(3'd4, 32'd1600, 32'd0);
      wait_lines();
      settle(300);
      compare_all(pass ? "B's 1603 leads A's standby copy after B lost 1602, A's demotion ends" :
                         "A's held 1603 ends beside B's first copy after B lost 1602, A's demotion ends");
      check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
      check(stat_count[4] == 2, $sformatf("%0d reissues queued, expected 2", stat_count[4]));
      check(stat_count[6] == 1, $sformatf("%0d demotions, expected 1", stat_count[6]));
      check(stat_count[0] == 4, $sformatf("%0d first copies from A, expected 4", stat_count[0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1801 and the lines run in lockstep, A 30 cycles ahead.
  // B loses 1804, the last packet before a pause of three GAP_TIMEOUTs, so
  // A's held 1804 is reissued by the wait timer alone. That reissue ends A's
  // demotion although B has passed 1803, so A's copies of 1805 and 1806
  // after the pause go first.
  task automatic test_single_gap_pause();
    int base;
    int p;
    int index;
    int a_end;
    int delay;
    fresh("single_gap_pause_demoted", 120);
    cfg_write(16'h01, 32'd400);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 7; i++) begin
      index = add_copy(0, 1800 + i, base + i * p + ((i > 4) ? 1200 : 0), (i == 1) ? 2'd1 : 2'd0, -1, 3);
      if (i == 4) a_end = index;
      if (i != 4) index = add_copy(1, 1800 + i, base + i * p + ((i > 4) ? 1200 : 0) + 30, 2'd0, -1, 3);
    end
    want(0, 1800, 2'd0, 0, -1);
    want(0, 1801, 2'd1, 0, -1);
    for (int i = 2; i < 4; i++) want(1, 1800 + i, 2'd0, 1, -1);
    for (int i = 5; i < 7; i++) want(0, 1800 + i, 2'd0, 0, -1);
    want(2, 1801, 2'd0, 1, -1);
    want(2, 1804, 2'd0, 0, -1);
    want_event(3'd4, 32'd1800, 32'd0);
    wait_lines();
    settle(300);
    compare_all("B lost 1804 before a pause, timer reissue of A's held 1804 ends A's demotion");
    check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
    check(stat_count[4] == 2, $sformatf("%0d reissues queued, expected 2", stat_count[4]));
    check(stat_count[6] == 1, $sformatf("%0d demotions, expected 1", stat_count[6]));
    check(stat_count[0] == 4, $sformatf("%0d first copies from A, expected 4", stat_count[0]));
    if (pkt_count[2] > 1) begin
      delay = pkt_first_cycle[2][1] - (copy_end_cycle[0][a_end] - 1);
      check(delay >= 400 && delay <= 400 + 30,
            $sformatf("held 1804 reissued %0d cycles after A's end of 1804, GAP_TIMEOUT is 400", delay));
      $display("INFO [%s] held copy reissued %0d cycles after A's end of 1804", test_name, delay);
    end
  endtask

  // --------------------------------------------------------------------------
  // A is demoted by 1701 and leads B by 30 cycles while B loses 1702, 1704
  // and 1706 alone. Context 2 is held back, so every queued reissue keeps its
  // slot. A's 1703 is held while B's goes first, and the reissue of A's held
  // 1702 ends A's demotion, so 1704 to 1707 go first from A. A's 1707 fails,
  // and B's intact copy 30 cycles behind must find a slot and be reissued.
  // A demotion kept across B's single gaps fills the four slots with queued
  // reissues, drops B's copy as a buffer full drop and reports 1707 as a gap.
  task automatic test_single_gaps_slots_full();
    int base;
    int p;
    int index;
    fresh("single_gaps_slots_full", 120);
    // A 1,000-cycle GAP_TIMEOUT reports a lost 1707 inside the wait below
    cfg_write(16'h01, 32'd1000);
    ctx_ready[2] = 1'b0;
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 8; i++) begin
      index = add_copy(0, 1700 + i, base + i * p, (i == 1 || i == 7) ? 2'd1 : 2'd0, -1, 3);
      if (i < 2 || i % 2 == 1) index = add_copy(1, 1700 + i, base + i * p + 30, 2'd0, -1, 3);
    end
    want(0, 1700, 2'd0, 0, -1);
    want(0, 1701, 2'd1, 0, -1);
    for (int i = 4; i < 7; i++) want(0, 1700 + i, 2'd0, 0, -1);
    want(0, 1707, 2'd1, 0, -1);
    want(1, 1703, 2'd0, 1, -1);
    want(2, 1701, 2'd0, 1, -1);
    want(2, 1702, 2'd0, 0, -1);
    want(2, 1707, 2'd0, 1, -1);
    want_event(3'd4, 32'd1700, 32'd0);
    wait_lines();
    repeat (100) @(negedge clk);
    ctx_ready[2] = 1'b1;
    settle(1500);
    compare_all("demoted A beside B's single gaps fills the slots, A's 1707 fails, B's copy 30 cycles behind");
    check(stat_count[9] == 0, $sformatf("%0d buffer full drops, expected 0", stat_count[9]));
    check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
    check(stat_count[6] == 2, $sformatf("%0d demotions, expected 2", stat_count[6]));
  endtask

  // --------------------------------------------------------------------------
  // Every packet from "lowest" on arrives once and whole, one marked in
  // "only_a" or "only_b" from that line's copy. Nothing else may reach the
  // contexts, the channel reset at "lowest" must be the only event, and no
  // copy may be dropped for want of a slot.
  task automatic check_each_once(input int lowest, input int count, input bit [15:0] only_a,
                                 input bit [15:0] only_b);
    int good;
    int delivered_line;
    string seen;

    // Each packet once and whole
    for (int seq = lowest; seq < lowest + count; seq++) begin
      good = 0;
      delivered_line = -1;
      seen = "";
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < pkt_count[c] && i < MAX_PACKETS; i++)
          if (pkt_seq[c][i] == seq) begin
            seen = {seen, $sformatf(" context %0d line %0d status %0d,", c, pkt_line[c][i], pkt_status[c][i])};
            if (pkt_status[c][i] == 2'd0) begin
              good++;
              delivered_line = pkt_line[c][i];
              check(pkt_bad[c][i] == 0 && pkt_bytes[c][i] == length_of(seq) &&
                    pkt_time[c][i] == time_of(seq, pkt_line[c][i]),
                    $sformatf("%0d on context %0d has %0d bytes (%0d wrong) and time %08h, expected %0d and %08h",
                              seq, c, pkt_bytes[c][i], pkt_bad[c][i], pkt_time[c][i], length_of(seq),
                              time_of(seq, pkt_line[c][i])));
            end
          end
      check(good == 1, $sformatf("%0d delivered %0d times, expected once (seen:%s)", seq, good, seen));
      if (good == 1 && (only_a[seq - lowest] || only_b[seq - lowest]))
        check(delivered_line == only_b[seq - lowest],
              $sformatf("%0d delivered from line %0d, but only line %0d's copy is intact",
                        seq, delivered_line, only_b[seq - lowest]));
    end

    // Nothing else on the contexts
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < pkt_count[c] && i < MAX_PACKETS; i++)
        check(pkt_seq[c][i] >= lowest && pkt_seq[c][i] < lowest + count,
              $sformatf("context %0d carried %0d, which was never sent", c, pkt_seq[c][i]));
      check(stray_words[c] == 0, $sformatf("context %0d had %0d words outside a packet", c, stray_words[c]));
    end
    check(!ctx_valid[2], "a reissue still waits on context 2");
    check(line_not_ready == 0, $sformatf("a line not ready in %0d cycles outside reset", line_not_ready));

    // Events and statistics
    seen = "";
    for (int i = 0; i < evt_total && i < 16; i++)
      seen = {seen, $sformatf(" (%0d %0d %0d)", evt_kinds[i], evt_seqs[i], evt_counts[i])};
    check(evt_total == 1 && evt_kinds[0] == 3'd4 && evt_seqs[0] == lowest,
          $sformatf("%0d events, expected the channel reset at %0d alone (seen:%s)", evt_total, lowest, seen));
    check(stat_count[9] == 0, $sformatf("%0d buffer full drops, expected 0", stat_count[9]));
    check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
    $display("INFO [%s] %0d reissues, %0d demotions, %0d buffer full drops", test_name,
             stat_count[4], stat_count[6], stat_count[9]);
  endtask

  // --------------------------------------------------------------------------
  // A's copy of "first" fails and A is demoted. A then sends the next 14
  // packets back to back at wire rate with B 38 cycles (400 ns) behind, except
  // that B never sends the packets of "lost_on_b" and A's copies of
  // "bad_on_a" fail. Every reissue waits "wait_us" for the token, so queued
  // reissues keep their slots for about that long.
  task automatic test_demoted_gaps(input string name, input int first, input bit [15:0] lost_on_b,
                                   input bit [15:0] bad_on_a, input int wait_us);
    int base;
    int p;
    int index;
    fresh($sformatf("%s_%0dus", name, wait_us), 1449);
    ctx_ready[2] = 1'b0;
    token_hold = (wait_us * 3000 + 31) / 32;

    // 1,452 payload bytes and 66 of framing take 12,144 ns on the wire
    p = 1139;
    base = cycle + 10;
    index = add_copy(0, first - 1, base, 2'd0, -1, 3);
    index = add_copy(1, first - 1, base + 38, 2'd0, -1, 3);
    index = add_copy(0, first, base + p, 2'd1, -1, 3);
    index = add_copy(1, first, base + p + 38, 2'd0, -1, 3);
    for (int k = 1; k < 15; k++) begin
      index = add_copy(0, first + k, base + (k + 1) * p, bad_on_a[k] ? 2'd1 : 2'd0, -1, 3);
      if (!lost_on_b[k]) index = add_copy(1, first + k, base + (k + 1) * p + 38, 2'd0, -1, 3);
    end
    wait_lines();
    settle(token_hold + 1000);
    check_each_once(first - 1, 16, {lost_on_b[14:0], 1'b0}, {bad_on_a[14:1], 1'b1, 1'b0});
    token_hold = 0;
    ctx_ready[2] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Six packets back to back at wire rate, each with a first copy that fails
  // and an intact copy 38 cycles (400 ns) behind on the other line. A leads
  // the first, third and fifth and B the others, so each failure moves the
  // demotion to the failing line.
  task automatic send_failing_run(input int first);
    int base;
    int p;
    int index;
    int lead;
    p = 1139;
    base = cycle + 10;
    index = add_copy(0, first - 1, base, 2'd0, -1, 3);
    index = add_copy(1, first - 1, base + 38, 2'd0, -1, 3);
    for (int k = 0; k < 6; k++) begin
      lead = k % 2;
      index = add_copy(lead, first + k, base + (k + 1) * p, 2'd1, -1, 3);
      index = add_copy(1 - lead, first + k, base + (k + 1) * p + 38, 2'd0, -1, 3);
    end
    wait_lines();
  endtask

  // Every reissue waits "wait_us" for the token, so up to four are queued
  // when the fifth first copy fails.
  task automatic test_failing_run(input int first, input int wait_us);
    fresh($sformatf("failing_run_%0dus", wait_us), 1449);
    ctx_ready[2] = 1'b0;
    token_hold = (wait_us * 3000 + 31) / 32;
    send_failing_run(first);
    settle(token_hold + 1000);
    check_each_once(first - 1, 7, 16'b0101_0100, 16'b0010_1010);
    token_hold = 0;
    ctx_ready[2] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // The same six failing packets, with context 2 taken as the checker's
  // reissue ring allows. The ring checks the 44 entries of a reissue in
  // "wait_us", one every wait_us / 44 us.
  task automatic test_failing_run_ring(input int first, input int wait_us);
    fresh($sformatf("failing_run_ring_%0dus", wait_us), 1449);
    ring_items = 0;
    ring_items_max = 0;
    ring_credit = 0;
    ring_left.delete();
    ring_wait = (wait_us * 3000 + 16) / 32;
    send_failing_run(first);
    settle(1000);
    check_each_once(first - 1, 7, 16'b0101_0100, 16'b0010_1010);
    $display("INFO [%s] ring held at most %0d entries and ends, %0d still held at the end", test_name,
             ring_items_max, ring_items);
    ring_wait = 0;
    ctx_ready[2] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // B is demoted by 1100 and leads A. A's upstream stops after 1103 with its
  // PHY up. B's held 1104 is reissued once B has ended 1105 good, which ends
  // B's demotion, so 1105 is reissued when 1106 ends and 1106 and 1107 go
  // first.
  task automatic test_held_copy_release();
    int base;
    int p;
    int index;
    int b_copy [0:7];
    int delay;
    fresh("held_copy_release", 120);
    cfg_write(16'h01, 32'd3000);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 8; i++) begin
      b_copy[i] = add_copy(1, 1100 + i, base + i * p, (i == 0) ? 2'd1 : 2'd0, -1, 3);
      if (i < 4) index = add_copy(0, 1100 + i, base + i * p + 30, 2'd0, -1, 3);
    end
    want(1, 1100, 2'd1, 1, -1);
    for (int i = 6; i < 8; i++) want(1, 1100 + i, 2'd0, 1, -1);
    for (int i = 1; i < 4; i++) want(0, 1100 + i, 2'd0, 0, -1);
    want(2, 1100, 2'd0, 0, -1);
    for (int i = 4; i < 6; i++) want(2, 1100 + i, 2'd0, 1, -1);
    want_event(3'd4, 32'd1100, 32'd0);
    wait_lines();
    settle(3500);
    compare_all("B demoted and leading, A stopped after 1103");
    check(stat_count[5] == 0, $sformatf("%0d packet gap events, expected 0", stat_count[5]));
    if (pkt_count[2] > 1) begin
      delay = pkt_first_cycle[2][1] - (copy_end_cycle[1][b_copy[5]] - 1);
      check(delay >= 15 && delay <= 18,
            $sformatf("held 1104 reissued %0d cycles after B's end of 1105, document gives 15 to 18", delay));
      $display("INFO [%s] held copy reissued %0d cycles after the own line's later end token", test_name, delay);
    end
  endtask

  // --------------------------------------------------------------------------
  // A's 500 fails while B's standby copy is still arriving, and the feed
  // repeats 500 on A at once. The repeat is kept beside B's copy, which is
  // reissued, and the repeat is dropped.
  task automatic test_repeat_during_standby();
    int base;
    int p;
    int index;
    fresh("repeat_during_standby", 120);
    p = period();
    base = cycle + 10;
    index = add_copy(0, 500, base, 2'd1, -1, 3);
    index = add_copy(0, 500, base + 100, 2'd0, -1, 3);
    index = add_copy(1, 500, base + 60, 2'd0, -1, 3);
    for (int i = 1; i < 3; i++) begin
      index = add_copy(0, 500 + i, base + (i + 1) * p, 2'd0, -1, 3);
      index = add_copy(1, 500 + i, base + (i + 1) * p + 30, 2'd0, -1, 3);
    end
    want(0, 500, 2'd1, 0, -1);
    want(2, 500, 2'd0, 1, -1);
    for (int i = 1; i < 3; i++) want(1, 500 + i, 2'd0, 1, -1);
    want_event(3'd4, 32'd500, 32'd0);
    wait_lines();
    settle(200);
    compare_all("A's 500 fails, A repeats 500 while B's copy is stored");
    check(stat_count[4] == 1, $sformatf("%0d reissues queued, expected 1", stat_count[4]));
    check(stat_count[0] == 1, $sformatf("%0d first copies from A, expected 1", stat_count[0]));
  endtask

  // --------------------------------------------------------------------------
  // As repeat_during_standby, but B's copy of 500 fails. In the first pass
  // the repeat is still arriving when B's copy fails, in the second it is
  // already held. The repeat is reissued, no line is demoted and no gap is
  // reported.
  task automatic test_repeat_standby_bad();
    int base;
    int p;
    int index;
    for (int pass = 0; pass < 2; pass++) begin
      fresh(pass ? "repeat_standby_bad_held" : "repeat_standby_bad", 120);
      p = period();
      base = cycle + 10;
      index = add_copy(0, 500, base, 2'd1, -1, 3);
      index = add_copy(0, 500, base + 100, 2'd0, -1, 3);
      index = add_copy(1, 500, base + 60, 2'd2, -1, pass ? 8 : 3);
      for (int i = 1; i < 3; i++) begin
        index = add_copy(0, 500 + i, base + (i + 2) * p, 2'd0, -1, 3);
        index = add_copy(1, 500 + i, base + (i + 2) * p + 30, 2'd0, -1, 3);
      end
      want(0, 500, 2'd1, 0, -1);
      for (int i = 1; i < 3; i++) want(0, 500 + i, 2'd0, 0, -1);
      want(2, 500, 2'd0, 0, -1);
      want_event(3'd4, 32'd500, 32'd0);
      wait_lines();
      settle(200);
      compare_all(pass ? "A's 500 fails, A's repeat held, B's copy fails" :
                         "A's 500 fails, B's copy fails while A's repeat arrives");
      check(stat_count[4] == 1, $sformatf("%0d reissues queued, expected 1", stat_count[4]));
      check(stat_count[2] == 4, $sformatf("%0d standby copies stored, expected 4", stat_count[2]));
      check(stat_count[5] == 0 && stat_count[6] == 0, "no packet gap and no demotion");
    end
  endtask

  // --------------------------------------------------------------------------
  // A's 600 fails with no copy of B kept, and A's repeat goes first. B's
  // copy arrives behind the repeat and ends good first. It is held and
  // discarded when the repeat passes, so 600 reaches the contexts once.
  task automatic test_standby_behind_repeat();
    int base;
    int index;
    fresh("standby_behind_repeat", 120);
    base = cycle + 10;
    index = add_copy(0, 600, base, 2'd1, -1, 3);
    index = add_copy(0, 600, base + 100, 2'd0, -1, 6);
    index = add_copy(1, 600, base + 150, 2'd0, -1, 1);
    index = add_copy(0, 601, base + 400, 2'd0, -1, 3);
    index = add_copy(1, 601, base + 430, 2'd0, -1, 3);
    want(0, 600, 2'd1, 0, -1);
    want(0, 600, 2'd0, 0, -1);
    want(0, 601, 2'd0, 0, -1);
    want_event(3'd4, 32'd600, 32'd0);
    wait_lines();
    settle(200);
    compare_all("A's 600 fails, A's repeat in flight, B's copy ends first");
    check(stat_count[4] == 0, $sformatf("%0d reissues queued, expected 0", stat_count[4]));
  endtask

  // --------------------------------------------------------------------------
  // ENABLES cleared for line B 204 bytes into B's first copy of 1301: the
  // copy ends with status 2 at once and A's standby copy is reissued
  task automatic test_enable_cleared();
    int base;
    int p;
    int index;
    int written;
    int cut_bytes;
    fresh("enable_cleared", 400);
    p = period();
    base = cycle + 10;
    index = add_copy(0, 1300, base, 2'd0, -1, 3);
    index = add_copy(1, 1300, base + 30, 2'd0, -1, 3);
    index = add_copy(1, 1301, base + p, 2'd0, -1, 3);
    index = add_copy(0, 1301, base + p + 38, 2'd0, -1, 3);
    index = add_copy(0, 1302, base + 2 * p, 2'd0, -1, 3);
    index = add_copy(1, 1302, base + 2 * p + 30, 2'd0, -1, 3);
    while (cycle < base + p + 3 * 51) @(negedge clk);
    cfg_write(16'h03, 32'h5);
    written = cycle;
    wait_lines();
    settle(300);

    // The cut point follows the write, so it is checked on its own
    cut_bytes = (pkt_count[1] > 0) ? pkt_bytes[1][0] : -1;
    check(cut_bytes >= 200 && cut_bytes <= 240,
          $sformatf("B's 1301 carried %0d bytes, the write came after 204", cut_bytes));
    want(0, 1300, 2'd0, 0, -1);
    want(0, 1302, 2'd0, 0, -1);
    want(1, 1301, 2'd2, 1, cut_bytes);
    want(2, 1301, 2'd0, 0, -1);
    want_event(3'd4, 32'd1300, 32'd0);
    compare_all("ENABLES 5 written inside B's 1301");
    if (pkt_count[1] > 0) begin
      check(pkt_end_cycle[1][0] - written <= 12,
            $sformatf("B's copy ended %0d cycles after ENABLES was written", pkt_end_cycle[1][0] - written));
      $display("INFO [%s] copy ended %0d cycles after the write, %0d bytes sent", test_name,
               pkt_end_cycle[1][0] - written, cut_bytes);
    end
    check(stat_count[4] == 1, $sformatf("%0d reissues queued, expected 1", stat_count[4]));
  endtask

  // --------------------------------------------------------------------------
  // Second-review case 1: a corrupted header with a bad FCS costs nothing
  task automatic test_corrupt_header();
    int base;
    int p;
    int index;
    fresh("corrupt_header", 160);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 6; i++) begin
      index = add_copy(0, (i == 2) ? (802 ^ (1 << 20)) : 800 + i, base + i * p, (i == 2) ? 2'd1 : 2'd0, -1, 3);
      index = add_copy(1, 800 + i, base + i * p + 30, 2'd0, -1, 3);
      if (i == 2) want(0, 802 ^ (1 << 20), 2'd1, 0, -1);
      else want(0, 800 + i, 2'd0, 0, -1);
    end
    want(1, 802, 2'd0, 1, -1);
    want_event(3'd4, 32'd800, 32'd0);
    wait_lines();
    settle(200);
    compare_all("A's 802 with bit 20 flipped and a bad FCS");
    check(stat_count[6] == 0, $sformatf("%0d demotions, expected 0", stat_count[6]));
    check(stat_count[4] == 0, $sformatf("%0d reissues, expected 0", stat_count[4]));
    check(stat_count[8] == 1, $sformatf("%0d channel reset statistics, expected 1", stat_count[8]));
  endtask

  // --------------------------------------------------------------------------
  task automatic test_reset_mid_traffic();
    int base;
    int p;
    int index;
    int release_cycle;
    fresh("reset_mid_traffic", 160);
    p = period();
    base = cycle + 10;
    for (int i = 0; i < 3; i++) begin
      index = add_copy(0, 900 + i, base + i * p, 2'd0, -1, 3);
      index = add_copy(1, 900 + i, base + i * p + 30, 2'd0, -1, 3);
    end
    // Reset inside the third packet, while B's copy fills a slot
    while (cycle < base + 2 * p + 60) @(negedge clk);
    #2 rst = 1'b1;
    repeat (5) @(negedge clk);
    check(reset_outputs == 0, $sformatf("a ready or valid output high in %0d reset cycles", reset_outputs));
    clear_logs();
    for (int c = 0; c < 3; c++) open_packet[c] = 0;
    // ENABLES written in the first cycle after reset: line B out of use
    rst = 1'b0;
    release_cycle = cycle;
    cfg_valid = 1'b1;
    cfg_addr  = BASE + 16'h03;
    cfg_data  = 32'h5;
    @(negedge clk);
    cfg_valid = 1'b0;
    wait_lines();
    settle(50);
    check(pkt_count[0] + pkt_count[1] + pkt_count[2] == 0,
          $sformatf("%0d packets from copies cut by the reset", pkt_count[0] + pkt_count[1] + pkt_count[2]));
    base = cycle + 10;
    index = add_copy(1, 950, base, 2'd0, -1, 3);
    index = add_copy(0, 951, base + p, 2'd0, -1, 3);
    index = add_copy(1, 951, base + p + 30, 2'd0, -1, 3);
    want(0, 951, 2'd0, 0, -1);
    want_event(3'd4, 32'd951, 32'd0);
    wait_lines();
    settle(100);
    compare_all("line B out of use from the first cycle after reset");

    // A first beat in the first cycle after reset
    test_name = "first_cycle_after_reset";
    @(negedge clk);
    #1 rst = 1'b1;
    repeat (3) @(negedge clk);
    clear_logs();
    index = add_copy(0, 960, cycle, 2'd0, -1, 3);
    index = add_copy(1, 960, cycle + 30, 2'd0, -1, 3);
    index = add_copy(0, 961, cycle + p, 2'd0, -1, 3);
    index = add_copy(1, 961, cycle + p + 30, 2'd0, -1, 3);
    #0;
    rst = 1'b0;
    release_cycle = cycle;
    want(0, 960, 2'd0, 0, -1);
    want(0, 961, 2'd0, 0, -1);
    want_event(3'd4, 32'd960, 32'd0);
    wait_lines();
    settle(100);
    compare_all("copy offered from the first cycle after reset");
    check(line_first_cycle[0] >= release_cycle, "line A first beat counted after release");
  endtask

  // --------------------------------------------------------------------------
  // Beat latency from line to context for a lone copy
  task automatic test_latency();
    int base;
    int index;
    fresh("latency", 200);
    line_taken[0] = 0;
    ctx0_beats = 0;
    base = cycle + 10;
    index = add_copy(0, 1000, base, 2'd0, -1, 3);
    want(0, 1000, 2'd0, 0, -1);
    want_event(3'd4, 32'd1000, 32'd0);
    wait_lines();
    settle(100);
    compare_all("latency copy");
    if (pkt_count[0] > 0) begin
      note_first_latency(pkt_first_cycle[0][0] - copy_first_cycle[0][index], pkt_seq[0][0]);
      end_latency = pkt_end_cycle[0][0] - (copy_end_cycle[0][index] - 1);
      check(end_latency == 2, $sformatf("end token %0d cycles from line to context, document gives 2", end_latency));
      beat_latency_max = -1;
      for (int k = 10; k < ctx0_beats && k < line_taken[0]; k++)
        if (ctx0_beat_cycle[k] - line_beat_cycle[k] > beat_latency_max)
          beat_latency_max = ctx0_beat_cycle[k] - line_beat_cycle[k];
      check(beat_latency_max == 2 && ctx0_beats == line_taken[0],
            $sformatf("beats from the tenth on reach the context %0d cycles after the line, document gives 2", beat_latency_max));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_ab_arbiter.vcd");
      $dumpvars(0, tb_ab_arbiter);
    end
    test_reset_quiet();
    test_first_copy();
    test_two_first_copies();
    test_reissue_demotion();
    test_reissue_complete();
    test_dead_line();
    test_gaps();
    test_line_out_of_use();
    test_demoted_slots_full();
    test_demoted_repair();
    test_demoted_queued();
    test_single_gap_demoted();
    test_single_gap_pause();
    test_single_gaps_slots_full();
    test_demoted_gaps("demoted_gaps", 1901, 16'h0AAA, 16'h6000, 45);
    test_demoted_gaps("demoted_gaps", 2001, 16'h0AAA, 16'h6000, 48);
    test_demoted_gaps("demoted_gaps", 2101, 16'h0AAA, 16'h6000, 50);
    test_demoted_gaps("demoted_gaps", 2201, 16'h0AAA, 16'h6000, 52);
    test_demoted_gaps("demoted_even_gaps", 2301, 16'h1554, 16'h6000, 52);
    test_demoted_gaps("demoted_mixed_gaps", 2401, 16'h0A52, 16'h6000, 45);
    test_failing_run(2501, 45);
    test_failing_run(2601, 52);
    test_failing_run_ring(2701, 45);
    test_failing_run_ring(2801, 52);
    test_held_copy_release();
    test_repeat_during_standby();
    test_repeat_standby_bad();
    test_standby_behind_repeat();
    test_enable_cleared();
    test_corrupt_header();
    test_reset_mid_traffic();
    test_latency();
    $display("INFO latency ab_arbiter: beats after the tenth %0d cycles, first beat %0d to %0d cycles, end token %0d, reissue %0d to %0d after the later end token, gap event %0d after the passing end token, channel reset event %0d after the end token",
             beat_latency_max, first_latency_min, first_latency_max, end_latency, reissue_delay_min, reissue_delay_max, gap_delay, reset_event_delay);
    $display("INFO ab_arbiter silence to status 2 end: %0d cycles", silence_end);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ab_arbiter unit test failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL [timeout] simulation ran past 20 ms of simulated time");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ab_arbiter unit test timed out");
  end

endmodule
