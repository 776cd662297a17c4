// ============================================================================
// tb_decoder.sv  Unit testbench of the cut-through decoder
// ============================================================================
`timescale 1ns / 1ps

module tb_decoder;

  localparam int MAX_BYTES = 2048;
  localparam int MAX_ITEMS = 4096;

  // ==========================================================================
  // Clock, DUT and stimulus signals
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ctx_valid  [0:2];
  wire          ctx_ready  [0:2];
  logic [31:0]  ctx_data   [0:2];
  logic [2:0]   ctx_bytes  [0:2];
  logic         ctx_first  [0:2];
  logic         ctx_end    [0:2];
  logic [1:0]   ctx_status [0:2];
  logic [31:0]  ctx_seq    [0:2];
  logic         ctx_line   [0:2];
  logic [31:0]  ctx_time   [0:2];
  logic         reissue_go = 1'b1;
  wire          item_valid;
  wire  [1:0]   item_ctx;
  wire  [2:0]   item_kind;
  wire  [433:0] item_data;
  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_addr = 16'd0;
  logic [31:0]  cfg_data = 32'd0;
  wire  [11:0]  stat;

  initial
    for (int c = 0; c < 3; c++) begin
      ctx_valid[c]  = 1'b0;
      ctx_data[c]   = 32'd0;
      ctx_bytes[c]  = 3'd0;
      ctx_first[c]  = 1'b0;
      ctx_end[c]    = 1'b0;
      ctx_status[c] = 2'd0;
      ctx_seq[c]    = 32'd0;
      ctx_line[c]   = 1'b0;
      ctx_time[c]   = 32'd0;
    end

  always #5 clk = ~clk;

  decoder dut (
    .clk(clk), .rst(rst),
    .ctx0_valid(ctx_valid[0]), .ctx0_ready(ctx_ready[0]), .ctx0_data(ctx_data[0]),
    .ctx0_bytes(ctx_bytes[0]), .ctx0_first(ctx_first[0]), .ctx0_end(ctx_end[0]),
    .ctx0_status(ctx_status[0]), .ctx0_seq(ctx_seq[0]), .ctx0_line(ctx_line[0]),
    .ctx0_time(ctx_time[0]),
    .ctx1_valid(ctx_valid[1]), .ctx1_ready(ctx_ready[1]), .ctx1_data(ctx_data[1]),
    .ctx1_bytes(ctx_bytes[1]), .ctx1_first(ctx_first[1]), .ctx1_end(ctx_end[1]),
    .ctx1_status(ctx_status[1]), .ctx1_seq(ctx_seq[1]), .ctx1_line(ctx_line[1]),
    .ctx1_time(ctx_time[1]),
    .ctx2_valid(ctx_valid[2]), .ctx2_ready(ctx_ready[2]), .ctx2_data(ctx_data[2]),
    .ctx2_bytes(ctx_bytes[2]), .ctx2_first(ctx_first[2]), .ctx2_end(ctx_end[2]),
    .ctx2_status(ctx_status[2]), .ctx2_seq(ctx_seq[2]), .ctx2_line(ctx_line[2]),
    .ctx2_time(ctx_time[2]),
    .reissue_go(reissue_go),
    .item_valid(item_valid), .item_ctx(item_ctx), .item_kind(item_kind), .item_data(item_data),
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
  // Monitor
  // ==========================================================================
  int           cycle = 0;
  int           beats_taken [0:2];
  int           beat_cycle  [0:2][0:MAX_BYTES/4+1];
  int           item_count  [0:2];
  logic [2:0]   item_kinds  [0:2][0:MAX_ITEMS-1];
  logic [433:0] item_log    [0:2][0:MAX_ITEMS-1];
  int           item_cycle  [0:2][0:MAX_ITEMS-1];
  int           stat_count  [0:11];
  int           reset_ready = 0;
  int           reset_items = 0;
  int           ready_low [0:2];
  int           ctx2_taken_without_go = 0;
  int           bad_ctx_items = 0;

  initial begin
    for (int c = 0; c < 3; c++) begin
      beats_taken[c] = 0;
      item_count[c] = 0;
      ready_low[c] = 0;
    end
    for (int i = 0; i < 12; i++) stat_count[i] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (ctx_ready[0] || ctx_ready[1] || ctx_ready[2]) reset_ready <= reset_ready + 1;
      if (item_valid) reset_items <= reset_items + 1;
    end else begin
      for (int c = 0; c < 3; c++)
        if (ctx_valid[c] && ctx_ready[c]) begin
          if (beats_taken[c] <= MAX_BYTES / 4 + 1) beat_cycle[c][beats_taken[c]] <= cycle;
          beats_taken[c] <= beats_taken[c] + 1;
        end
      for (int c = 0; c < 2; c++)
        if (!ctx_ready[c]) ready_low[c] <= ready_low[c] + 1;
      if (ctx_ready[2] && !reissue_go && ctx_valid[2]) ctx2_taken_without_go <= ctx2_taken_without_go + 1;
      for (int i = 0; i < 12; i++) if (stat[i]) stat_count[i] <= stat_count[i] + 1;
      if (item_valid) begin
        if (item_ctx == 2'd3) bad_ctx_items <= bad_ctx_items + 1;
        else if (item_count[item_ctx] < MAX_ITEMS) begin
          item_kinds[item_ctx][item_count[item_ctx]] <= item_kind;
          item_log[item_ctx][item_count[item_ctx]]   <= item_data;
          item_cycle[item_ctx][item_count[item_ctx]] <= cycle;
          item_count[item_ctx] <= item_count[item_ctx] + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Template table mirror
  // ==========================================================================
  // Descriptor {const[7:0], signed, width[1:0], offset[5:0]} for price, size,
  // orders, level, action and type.
  logic        row_valid  [0:31];
  logic        row_group  [0:31];
  logic [7:0]  row_time   [0:31];
  logic [16:0] row_desc   [0:31][0:5];

  function automatic [16:0] desc(input [7:0] value, input bit sign, input [1:0] width, input [5:0] offset);
    return {value, sign, width, offset};
  endfunction

  task automatic mirror_reset_rows();
    for (int r = 0; r < 32; r++) begin
      row_valid[r] = 1'b0;
      row_group[r] = 1'b0;
      row_time[r]  = 8'd0;
      for (int f = 0; f < 6; f++) row_desc[r][f] = 17'd0;
    end
    row_valid[1] = 1'b1;
    row_group[1] = 1'b1;
    row_desc[1][0] = desc(8'd0, 1'b1, 2'd3, 6'd8);
    row_desc[1][1] = desc(8'd0, 1'b0, 2'd3, 6'd12);
    row_desc[1][2] = desc(8'd0, 1'b0, 2'd2, 6'd16);
    row_desc[1][3] = desc(8'd0, 1'b0, 2'd1, 6'd18);
    row_desc[1][4] = desc(8'd0, 1'b0, 2'd1, 6'd19);
    row_desc[1][5] = desc(8'd0, 1'b0, 2'd1, 6'd20);
    row_valid[2] = 1'b1;
    row_group[2] = 1'b1;
    row_desc[2][0] = desc(8'd0, 1'b1, 2'd3, 6'd8);
    row_desc[2][1] = desc(8'd0, 1'b0, 2'd3, 6'd12);
    row_desc[2][2] = desc(8'd0, 1'b0, 2'd2, 6'd20);
    row_desc[2][3] = desc(8'd0, 1'b0, 2'd0, 6'd0);
    row_desc[2][4] = desc(8'd0, 1'b0, 2'd1, 6'd22);
    row_desc[2][5] = desc(8'd0, 1'b0, 2'd1, 6'd23);
    row_valid[3] = 1'b1;
    row_group[3] = 1'b1;
    row_desc[3][0] = desc(8'd0, 1'b1, 2'd3, 6'd12);
    row_desc[3][1] = desc(8'd0, 1'b0, 2'd3, 6'd16);
    row_desc[3][2] = desc(8'd0, 1'b0, 2'd2, 6'd10);
    row_desc[3][3] = desc(8'd0, 1'b0, 2'd1, 6'd8);
    row_desc[3][4] = desc(8'd3, 1'b0, 2'd0, 6'd0);
    row_desc[3][5] = desc(8'd0, 1'b0, 2'd1, 6'd9);
    row_valid[4] = 1'b1;
    row_group[4] = 1'b0;
  endtask

  initial mirror_reset_rows();

  // ==========================================================================
  // Packet builder and expected items
  // ==========================================================================
  logic [7:0]   pkt      [0:2][0:MAX_BYTES-1];
  int           pkt_len  [0:2];
  logic [31:0]  pkt_seq  [0:2];
  logic [31:0]  pkt_time [0:2];
  logic         pkt_line [0:2];
  int           exp_count [0:2];
  logic [2:0]   exp_kind  [0:2][0:MAX_ITEMS-1];
  logic [433:0] exp_item  [0:2][0:MAX_ITEMS-1];
  int           exp_byte  [0:2][0:MAX_ITEMS-1];
  int           exp_beat_base [0:2][0:MAX_ITEMS-1];
  logic [31:0]  rng = 32'hC0FF_EE11;

  initial for (int c = 0; c < 3; c++) exp_count[c] = 0;

  function automatic [31:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void put8(input int c, input [7:0] value);
    if (pkt_len[c] < MAX_BYTES) pkt[c][pkt_len[c]] = value;
    pkt_len[c]++;
  endfunction

  function automatic void put16(input int c, input [15:0] value);
    put8(c, value[7:0]);
    put8(c, value[15:8]);
  endfunction

  function automatic void put32(input int c, input [31:0] value);
    put16(c, value[15:0]);
    put16(c, value[31:16]);
  endfunction

  function automatic [31:0] get_le(input int c, input int at, input int n);
    logic [31:0] v;
    v = 32'd0;
    for (int i = n - 1; i >= 0; i--) v = {v[23:0], pkt[c][at + i]};
    return v;
  endfunction

  function automatic void expect_item(input int c, input [2:0] kind, input [433:0] data, input int last_byte);
    exp_kind[c][exp_count[c]] = kind;
    exp_item[c][exp_count[c]] = data;
    exp_byte[c][exp_count[c]] = last_byte;
    exp_beat_base[c][exp_count[c]] = beats_taken[c];
    exp_count[c]++;
  endfunction

  function automatic [433:0] common_bits(input int c);
    logic [433:0] d;
    d = '0;
    d[431:400] = pkt_seq[c];
    d[432]     = pkt_line[c];
    return d;
  endfunction

  function automatic void pk_begin(input int c, input [31:0] seq, input bit line, input [31:0] rx_time);
    pkt_len[c] = 0;
    pkt_seq[c] = seq;
    pkt_line[c] = line;
    pkt_time[c] = rx_time;
    put32(c, seq);
    put32(c, next_random());
    put32(c, next_random());
  endfunction

  // Appends one message with random root and entry bytes. A size, block
  // length or group header given as -1 takes its consistent value.
  function automatic void build_message(input int c, input [15:0] template_id, input [15:0] version,
                                     input [15:0] schema, input int block_length, input int entry_length,
                                     input int count, input int pad, input int size_override,
                                     input int group_override);
    int size;
    int row;
    bit group;
    row = {(version == 16'd2), template_id[3:0]};
    group = (group_override >= 0) ? group_override[0] : row_group[row];
    size = 10 + block_length + pad;
    if (group) size = size + 3 + entry_length * count;
    if (size_override >= 0) size = size_override;
    put16(c, size[15:0]);
    put16(c, block_length[15:0]);
    put16(c, template_id);
    put16(c, schema);
    put16(c, version);
    for (int i = 0; i < block_length; i++) put8(c, next_random());
    if (group) begin
      put16(c, entry_length[15:0]);
      put8(c, count[7:0]);
      for (int e = 0; e < count; e++) begin
        put32(c, next_random() & 32'h3FFFF);
        put32(c, next_random());
        for (int i = 8; i < entry_length; i++) put8(c, next_random());
      end
    end
    for (int i = 0; i < pad; i++) put8(c, next_random());
  endfunction

  // Heavy functions run in one server process each, so that Verilator
  // inlines their bodies once and not at every call site
  bit          message_go = 1'b0;
  int          message_args [0:9];

  initial forever begin
    wait (message_go);
    build_message(message_args[0], message_args[1][15:0], message_args[2][15:0], message_args[3][15:0],
                  message_args[4], message_args[5], message_args[6], message_args[7], message_args[8],
                  message_args[9]);
    message_go = 1'b0;
  end

  task automatic pk_message(input int c, input [15:0] template_id, input [15:0] version,
                            input [15:0] schema, input int block_length, input int entry_length,
                            input int count, input int pad, input int size_override,
                            input int group_override);
    message_args = '{c, template_id, version, schema, block_length, entry_length, count, pad,
                     size_override, group_override};
    message_go = 1'b1;
    wait (!message_go);
  endtask

  task automatic pk_valid_message(input int c, input [15:0] template_id, input int count, input int pad);
    int bl;
    int el;
    bl = (template_id == 16'd4) ? 22 : 19;
    el = (template_id == 16'd3) ? 40 : 32;
    pk_message(c, template_id, 16'd1, 16'd1, bl, el, count, pad, -1, -1);
  endtask

  // --------------------------------------------------------------------------
  // Reference parser, written from the decoder document (sections 5 to 7)
  // --------------------------------------------------------------------------
  int model_decoded [0:2];
  int model_entries [0:2];
  int model_skipped [0:2];
  int model_malformed [0:2];

  initial
    for (int c = 0; c < 3; c++) begin
      model_decoded[c] = 0;
      model_entries[c] = 0;
      model_skipped[c] = 0;
      model_malformed[c] = 0;
    end

  function automatic int field_bytes(input [1:0] width);
    return (width == 2'd1) ? 1 : (width == 2'd2) ? 2 : (width == 2'd3) ? 4 : 0;
  endfunction

  function automatic [31:0] field_value(input int c, input int at, input int entry_length, input [16:0] d);
    logic [31:0] v;
    int n;
    n = field_bytes(d[7:6]);
    if (n == 0) return d[8] ? {{24{d[16]}}, d[16:9]} : {24'd0, d[16:9]};
    if (d[5:0] + n > entry_length) return 32'd0;
    v = get_le(c, at + d[5:0], n);
    if (d[8] && n == 1) v = {{24{v[7]}}, v[7:0]};
    if (d[8] && n == 2) v = {{16{v[15]}}, v[15:0]};
    return v;
  endfunction

  // Parses the first n bytes of the context's packet, ended by "status",
  // and appends the expected items
  function automatic void model_packet(input int c, input int n, input [1:0] status);
    logic [433:0] d;
    int pos;
    int index;
    bit malformed;
    bit stopped;
    int m;
    int size;
    int msg_end;
    int bl;
    int template_id;
    int schema;
    int version;
    int row;
    int g;
    int el;
    int count;
    int e;
    int emission;
    int last;
    logic [63:0] ttime;

    d = common_bits(c);
    d[351:320] = pkt_time[c];
    expect_item(c, 3'd1, d, 0);
    pos = 12;
    index = 0;
    malformed = 0;
    stopped = 0;
    if (n < 12) stopped = 1;
    while (!stopped && pos < n) begin
      m = pos;
      if (m + 10 > n) begin
        stopped = 1;
        break;
      end
      size = get_le(c, m, 2);
      bl = get_le(c, m + 2, 2);
      template_id = get_le(c, m + 4, 2);
      schema = get_le(c, m + 6, 2);
      version = get_le(c, m + 8, 2);
      msg_end = (m + size > 2047) ? 2047 : m + size;
      // check 1
      if (size < 32) begin
        malformed = 1;
        break;
      end
      row = {(version == 2), template_id[3:0]};
      if (!(schema == 1 && (version == 1 || version == 2) && template_id <= 15 && row_valid[row])) begin
        model_skipped[c]++;
        pos = msg_end;
        continue;
      end
      // checks 2 and 3
      if (bl < 19 || bl > 255 || 10 + bl + (row_group[row] ? 3 : 0) > size) begin
        malformed = 1;
        break;
      end
      model_decoded[c]++;
      if (row_group[row]) begin
        g = m + 10 + bl;
        if (g + 3 > n) begin
          stopped = 1;
          break;
        end
        el = get_le(c, g, 2);
        count = get_le(c, g + 2, 1);
        // checks 4 and 5
        if (el < 32 || el > 255 || (count > 0 && g + 3 + el > msg_end)) begin
          malformed = 1;
          break;
        end
        if (row_time[row] + 8 > bl) ttime = 64'd0;
        else ttime = {get_le(c, m + 10 + row_time[row] + 4, 4), get_le(c, m + 10 + row_time[row], 4)};
        for (int j = 0; j < count; j++) begin
          e = g + 3 + j * el;
          // check 6
          if (j > 0 && e + el > msg_end) begin
            malformed = 1;
            break;
          end
          if (e + 7 >= n) begin
            stopped = 1;
            break;
          end
          d = common_bits(c);
          d[31:0]  = get_le(c, e, 4);
          d[63:32] = get_le(c, e + 4, 4);
          expect_item(c, 3'd2, d, e + 7);
          emission = 27;
          for (int f = 0; f < 6; f++) begin
            last = row_desc[row][f][5:0] + field_bytes(row_desc[row][f][7:6]) - 1;
            if (field_bytes(row_desc[row][f][7:6]) > 0 && last < el && last > emission) emission = last;
          end
          if (e + emission >= n) begin
            stopped = 1;
            break;
          end
          for (int f = 0; f < 6; f++) d[64 + 32 * f +: 32] = field_value(c, e, el, row_desc[row][f]);
          d[287:256] = ttime[31:0];
          d[319:288] = ttime[63:32];
          d[351:320] = pkt_time[c];
          d[383:352] = index;
          d[399:384] = template_id;
          expect_item(c, 3'd3, d, e + emission);
          model_entries[c]++;
          index++;
          if (e + el > n) begin
            stopped = 1;
            break;
          end
        end
        if (malformed || stopped) break;
      end
      pos = msg_end;
    end
    // check 7
    if (!malformed && status == 2'd0 && (stopped || pos != n)) malformed = 1;
    if (malformed) model_malformed[c]++;
    d = common_bits(c);
    d[1:0] = status;
    d[433]  = malformed;
    expect_item(c, 3'd4, d, 4 * ((n + 3) / 4));
  endfunction

  // ==========================================================================
  // Context drivers
  // ==========================================================================
  // Sends the built packet of context c as beats, then its end token. The
  // spacing is "gap" idle cycles between beats, or a random 0 to 3 when gap
  // is negative. Bytes after "cut" are not sent when cut is not negative.
  task automatic send_packet(input int c, input int gap, input [1:0] status, input int cut);
    int n;
    int beats;
    int sent;
    int idle_cycles;
    n = (cut >= 0 && cut < pkt_len[c]) ? cut : pkt_len[c];
    beats = (n + 3) / 4;
    for (int b = 0; b <= beats; b++) begin
      if (b > 0) begin
        idle_cycles = (gap < 0) ? next_random() % 4 : gap;
        if (idle_cycles > 0) begin
          ctx_valid[c] = 1'b0;
          repeat (idle_cycles) @(negedge clk);
        end
      end
      if (b == 0) @(negedge clk);
      ctx_valid[c]  = 1'b1;
      ctx_first[c]  = (b == 0);
      ctx_end[c]    = (b == beats);
      ctx_seq[c]    = (b == 0) ? pkt_seq[c] : next_random();
      ctx_line[c]   = pkt_line[c];
      ctx_time[c]   = (b == 0) ? pkt_time[c] : next_random();
      ctx_status[c] = (b == beats) ? status : 2'(next_random());
      if (b < beats) begin
        ctx_bytes[c] = (4 * b + 4 <= n) ? 3'd4 : 3'(n - 4 * b);
        for (int i = 0; i < 4; i++)
          ctx_data[c][8 * i +: 8] = (4 * b + i < n) ? pkt[c][4 * b + i] : 8'(next_random());
      end else begin
        ctx_bytes[c] = 3'd0;
        ctx_data[c]  = next_random();
      end
      sent = beats_taken[c];
      @(negedge clk);
      while (beats_taken[c] == sent) @(negedge clk);
    end
    ctx_valid[c] = 1'b0;
    ctx_end[c] = 1'b0;
    ctx_first[c] = 1'b0;
  endtask

  // One driver process per context, so that tests need no fork
  bit          send_go     [0:2];
  int          send_gap    [0:2];
  logic [1:0]  send_status [0:2];
  int          send_cut    [0:2];

  initial for (int c = 0; c < 3; c++) send_go[c] = 1'b0;

  initial forever begin
    wait (send_go[0]);
    send_packet(0, send_gap[0], send_status[0], send_cut[0]);
    send_go[0] = 1'b0;
  end

  initial forever begin
    wait (send_go[1]);
    send_packet(1, send_gap[1], send_status[1], send_cut[1]);
    send_go[1] = 1'b0;
  end

  initial forever begin
    wait (send_go[2]);
    send_packet(2, send_gap[2], send_status[2], send_cut[2]);
    send_go[2] = 1'b0;
  end

  bit          model_go = 1'b0;
  int          model_args [0:2];

  initial forever begin
    wait (model_go);
    model_packet(model_args[0], model_args[1], model_args[2][1:0]);
    model_go = 1'b0;
  end

  task automatic model(input int c, input int n, input [1:0] status);
    model_args = '{c, n, status};
    model_go = 1'b1;
    wait (!model_go);
  endtask

  // Models the context's packet and starts sending it in the background
  task automatic launch(input int c, input int gap, input [1:0] status, input int cut);
    int n;
    n = (cut >= 0 && cut < pkt_len[c]) ? cut : pkt_len[c];
    model(c, n, status);
    send_gap[c] = gap;
    send_status[c] = status;
    send_cut[c] = cut;
    send_go[c] = 1'b1;
    #0;
  endtask

  task automatic wait_sent();
    while (send_go[0] || send_go[1] || send_go[2]) @(negedge clk);
  endtask

  // Waits until no item has appeared for "quiet" cycles
  task automatic drain(input int quiet);
    int still;
    int last;
    still = 0;
    last = item_count[0] + item_count[1] + item_count[2];
    while (still < quiet) begin
      @(negedge clk);
      if (item_count[0] + item_count[1] + item_count[2] != last) begin
        last = item_count[0] + item_count[1] + item_count[2];
        still = 0;
      end else
        still++;
    end
  endtask

  task automatic clear_logs();
    for (int c = 0; c < 3; c++) begin
      item_count[c] = 0;
      exp_count[c] = 0;
      beats_taken[c] = 0;
    end
  endtask

  // Bits that each kind defines
  function automatic [433:0] kind_mask(input [2:0] kind);
    logic [433:0] m;
    m = '0;
    m[432:400] = '1;
    case (kind)
      3'd1: m[351:320] = '1;
      3'd2: m[63:0] = '1;
      3'd3: m[399:0] = '1;
      3'd4: begin
        m[1:0] = '1;
        m[433] = 1'b1;
      end
      default: ;
    endcase
    return m;
  endfunction

  function automatic string item_diff(input [2:0] kind, input [433:0] seen, input [433:0] want);
    string s;
    string names [0:11];
    names = '{"instrument", "instrument_seq", "price", "size", "orders", "level", "action",
              "type", "time_low", "time_high", "receive_time", "entry_index"};
    s = "";
    if (seen[431:400] != want[431:400]) s = {s, $sformatf(" packet_seq %0h/%0h", seen[431:400], want[431:400])};
    if (seen[432] != want[432]) s = {s, $sformatf(" line %0d/%0d", seen[432], want[432])};
    case (kind)
      3'd1: if (seen[351:320] != want[351:320]) s = {s, $sformatf(" receive_time %0h/%0h", seen[351:320], want[351:320])};
      3'd2: for (int k = 0; k < 2; k++)
              if (seen[32 * k +: 32] != want[32 * k +: 32])
                s = {s, $sformatf(" %s %0h/%0h", names[k], seen[32 * k +: 32], want[32 * k +: 32])};
      3'd3: begin
        for (int k = 0; k < 12; k++)
          if (seen[32 * k +: 32] != want[32 * k +: 32])
            s = {s, $sformatf(" %s %0h/%0h", names[k], seen[32 * k +: 32], want[32 * k +: 32])};
        if (seen[399:384] != want[399:384]) s = {s, $sformatf(" template %0d/%0d", seen[399:384], want[399:384])};
      end
      3'd4: begin
        if (seen[1:0] != want[1:0]) s = {s, $sformatf(" status %0d/%0d", seen[1:0], want[1:0])};
        if (seen[433] != want[433]) s = {s, $sformatf(" malformed %0d/%0d", seen[433], want[433])};
      end
      default: ;
    endcase
    return {s, " (seen/expected)"};
  endfunction

  // Compares a context's items with the expected list and checks the
  // key-to-entry spacing
  int key_entry_min = 1000;
  int entry_latency_max = -1;
  int key_latency_max = -1;

  task automatic compare_items(input int c, input string what);
    int n;
    int last_key;
    int printed;
    printed = 0;
    check(item_count[c] == exp_count[c],
          $sformatf("%s: context %0d gave %0d items, %0d expected", what, c, item_count[c], exp_count[c]));
    n = (item_count[c] < exp_count[c]) ? item_count[c] : exp_count[c];
    last_key = -1;
    for (int i = 0; i < n; i++) begin
      if (item_kinds[c][i] != exp_kind[c][i]) begin
        check(1'b0, $sformatf("%s: context %0d item %0d kind %0d, expected %0d", what, c, i, item_kinds[c][i], exp_kind[c][i]));
        break;
      end
      if (((item_log[c][i] ^ exp_item[c][i]) & kind_mask(exp_kind[c][i])) != '0) begin
        check(1'b0, $sformatf("%s: context %0d item %0d kind %0d:%s", what, c, i, exp_kind[c][i],
                              item_diff(exp_kind[c][i], item_log[c][i], exp_item[c][i])));
        printed++;
        if (printed > 8) break;
      end else
        passed++;
      if (exp_kind[c][i] == 3'd2) last_key = i;
      if (exp_kind[c][i] == 3'd3) begin
        if (last_key >= 0) begin
          if (item_cycle[c][i] - item_cycle[c][last_key] < key_entry_min)
            key_entry_min = item_cycle[c][i] - item_cycle[c][last_key];
          check(item_cycle[c][i] - item_cycle[c][last_key] >= 5,
                $sformatf("%s: context %0d entry %0d only %0d cycles after its key", what, c, i,
                          item_cycle[c][i] - item_cycle[c][last_key]));
        end
      end
    end
  endtask

  task automatic compare_all(input string what);
    for (int c = 0; c < 3; c++) compare_items(c, what);
    check(bad_ctx_items == 0, $sformatf("%s: %0d items with context 3", what, bad_ctx_items));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // Table writes
  // ==========================================================================
  function automatic [111:0] pack_row(input int r);
    logic [111:0] w;
    w = '0;
    w[0]    = row_valid[r];
    w[1]    = row_group[r];
    w[9:2]  = row_time[r];
    for (int f = 0; f < 6; f++) w[10 + 17 * f +: 17] = row_desc[r][f];
    return w;
  endfunction

  task automatic cfg_write(input [15:0] addr, input [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // Words 1 to 3 first and word 0 last, as the document asks
  task automatic write_row(input int r);
    logic [111:0] w;
    w = pack_row(r);
    cfg_write(16'h0300 + 4 * r + 1, w[63:32]);
    cfg_write(16'h0300 + 4 * r + 2, w[95:64]);
    cfg_write(16'h0300 + 4 * r + 3, {16'd0, w[111:96]});
    cfg_write(16'h0300 + 4 * r, w[31:0]);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic run_packet(input int c, input int gap, input [1:0] status, input int cut);
    launch(c, gap, status, cut);
    wait_sent();
  endtask

  task automatic start_test(input string name);
    test_name = name;
    clear_logs();
    for (int c = 0; c < 3; c++) begin
      model_decoded[c] = 0;
      model_entries[c] = 0;
      model_skipped[c] = 0;
      model_malformed[c] = 0;
    end
    for (int i = 0; i < 12; i++) stat_count[i] = 0;
  endtask

  bit          finish_go = 1'b0;
  string       finish_what;

  initial forever begin
    wait (finish_go);
    finish_checks(finish_what);
    finish_go = 1'b0;
  end

  task automatic finish_test(input string what);
    drain(30);
    finish_what = what;
    finish_go = 1'b1;
    wait (!finish_go);
  endtask

  task automatic finish_checks(input string what);
    compare_all(what);
    for (int c = 0; c < 3; c++) begin
      check(stat_count[4 * c] == model_decoded[c],
            $sformatf("%s: context %0d stat decoded %0d, expected %0d", what, c, stat_count[4 * c], model_decoded[c]));
      check(stat_count[4 * c + 1] == model_entries[c],
            $sformatf("%s: context %0d stat entries %0d, expected %0d", what, c, stat_count[4 * c + 1], model_entries[c]));
      check(stat_count[4 * c + 2] == model_skipped[c],
            $sformatf("%s: context %0d stat skipped %0d, expected %0d", what, c, stat_count[4 * c + 2], model_skipped[c]));
      check(stat_count[4 * c + 3] == model_malformed[c],
            $sformatf("%s: context %0d stat malformed %0d, expected %0d", what, c, stat_count[4 * c + 3], model_malformed[c]));
    end
  endtask

  int release_cycle = 0;
  int latency_start = -1;
  int latency_end = -1;
  int latency_key_min = 1000;
  int latency_entry_min = 1000;

  // Kind of the item that the beat transferred at edge "at" produces, in any
  // context, or 0 when no beat came then or the beat produces none
  function automatic int item_kind_at(input int at);
    int beat;
    int kind;
    kind = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < exp_count[c]; i++) begin
        beat = exp_beat_base[c][i] + exp_byte[c][i] / 4;
        if (beat < beats_taken[c] && beat <= MAX_BYTES / 4 + 1)
          if (beat_cycle[c][beat] == at) kind = exp_kind[c][i];
      end
    return kind;
  endfunction

  // Keys by outcome in the last check_latency
  int keys_early = 0;
  int keys_late = 0;
  int keys_blocked = 0;
  int keys_open = 0;
  int keys_open_early = 0;

  // Every item from its beat to item_valid. No two contexts may transfer at
  // one edge, so every beat is issued in the cycle after its transfer and
  // issue spacing equals transfer spacing.
  task automatic check_latency(input string what);
    int beat;
    int lat;
    int want;
    int spacing;
    int ahead;
    int collisions;
    bit open;

    // No beat waits at issue
    collisions = 0;
    for (int c = 0; c < 3; c++)
      for (int d = c + 1; d < 3; d++)
        for (int b = 0; b < beats_taken[c] && b <= MAX_BYTES / 4 + 1; b++)
          for (int e = 0; e < beats_taken[d] && e <= MAX_BYTES / 4 + 1; e++)
            if (beat_cycle[c][b] == beat_cycle[d][e]) collisions++;
    check(collisions == 0, $sformatf("%s: %0d beats transferred at the same edge as another context, latency not defined", what, collisions));
    check(beats_taken[0] + beats_taken[1] + beats_taken[2] > 0, $sformatf("%s: no beats to time", what));

    keys_early = 0;
    keys_late = 0;
    keys_blocked = 0;
    keys_open = 0;
    keys_open_early = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < item_count[c] && i < exp_count[c]; i++) begin
        beat = exp_beat_base[c][i] + exp_byte[c][i] / 4;
        if (beat >= beats_taken[c]) continue;
        if (beat > MAX_BYTES / 4 + 1) begin
          check(1'b0, $sformatf("%s: context %0d beat %0d beyond the beat log", what, c, beat));
          continue;
        end
        lat = item_cycle[c][i] - beat_cycle[c][beat];
        case (exp_kind[c][i])
          3'd1: latency_start = lat;
          3'd2: begin
            if (lat > key_latency_max) key_latency_max = lat;
            if (lat < latency_key_min) latency_key_min = lat;
          end
          3'd3: begin
            if (lat > entry_latency_max) entry_latency_max = lat;
            if (lat < latency_entry_min) latency_entry_min = lat;
          end
          default: latency_end = lat;
        endcase

        // Early key conditions
        want = 5;
        open = 1'b0;
        spacing = 0;
        ahead = 0;
        if (exp_kind[c][i] == 3'd2) begin
          spacing = (beat > exp_beat_base[c][i]) ? beat_cycle[c][beat] - beat_cycle[c][beat - 1] : 0;
          ahead = item_kind_at(beat_cycle[c][beat] - 2);
          if (spacing < 2) keys_late++;
          else if (ahead == 2) begin
            // The setup stage holds a key beat whose item may already have
            // left early. The datasheet does not say whether that blocks an
            // early key, so either latency is taken.
            open = 1'b1;
            keys_open++;
          end else if (ahead != 0) keys_blocked++;
          else begin
            want = 3;
            keys_early++;
          end
        end

        if (open && lat == 3) keys_open_early++;
        if (open)
          check(lat == 3 || lat == 5,
                $sformatf("%s: context %0d item %0d kind 2 came %0d cycles after its beat, 3 or 5 expected (beat two cycles ahead produces a key)",
                          what, c, i, lat));
        else
          check(lat == want,
                $sformatf("%s: context %0d item %0d kind %0d came %0d cycles after its beat, %0d expected (previous beat %0d cycles before, item kind %0d two cycles ahead)",
                          what, c, i, exp_kind[c][i], lat, want, spacing, ahead));
      end
  endtask

  task automatic report_keys(input string what);
    $display("INFO latency %s: keys at 3 cycles %0d, at 5 after a close beat %0d, at 5 behind an item %0d, either %0d (%0d at 3)",
             what, keys_early, keys_late, keys_blocked, keys_open, keys_open_early);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_reset_quiet();
    start_test("reset_quiet");
    rst = 1'b1;
    pk_begin(0, 32'd1, 1'b0, 32'd100);
    pk_valid_message(0, 16'd1, 2, 0);
    launch(0, 0, 2'd0, -1);
    repeat (12) @(negedge clk);
    check(reset_ready == 0, $sformatf("a context ready in %0d reset cycles", reset_ready));
    check(reset_items == 0, $sformatf("item_valid high in %0d reset cycles", reset_items));
    check(beats_taken[0] == 0, "beats taken in reset");
    // The driver still offers the first beat, so it is taken in the first
    // cycle after reset
    item_count[0] = 0;
    for (int i = 0; i < 12; i++) stat_count[i] = 0;
    test_name = "first_cycle_after_reset";
    rst = 1'b0;
    release_cycle = cycle;
    wait_sent();
    finish_test("packet offered from the first cycle after reset");
    check(beats_taken[0] > 0 && beat_cycle[0][0] == release_cycle, "first beat taken in the first cycle after reset");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_latency();
    start_test("latency");
    pk_begin(0, 32'd10, 1'b0, 32'h1111_0000);
    pk_valid_message(0, 16'd1, 3, 0);
    pk_valid_message(0, 16'd3, 2, 0);
    run_packet(0, 2, 2'd0, -1);
    drain(30);
    check_latency("context 0 at wire rate");
    report_keys("context 0 at wire rate");
    check(keys_early == 5 && keys_late + keys_blocked + keys_open == 0,
          $sformatf("context 0 at wire rate: %0d of 5 keys in the 3-cycle case", keys_early));
    finish_test("latency packet");

    start_test("latency");
    pk_begin(1, 32'd11, 1'b1, 32'h2222_0000);
    pk_valid_message(1, 16'd2, 3, 0);
    run_packet(1, 0, 2'd0, -1);
    drain(30);
    check_latency("context 1 at full rate");
    report_keys("context 1 at full rate");
    check(keys_late == 3 && keys_early + keys_blocked + keys_open == 0,
          $sformatf("context 1 at full rate: %0d of 3 keys in the back-to-back case", keys_late));
    finish_test("latency packet");
  endtask

  // --------------------------------------------------------------------------
  // Early keys at other spacings, every entry alignment and behind items of
  // other contexts
  task automatic test_latency_spacing();
    // Two cycles apart is the closest spacing that still gives 3
    start_test("latency_two_cycle_spacing");
    pk_begin(0, 32'd12, 1'b0, next_random());
    for (int x = 0; x < 4; x++) pk_message(0, 16'd1, 16'd1, 16'd1, 19 + x, 32 + x, 3, 0, -1, -1);
    pk_valid_message(0, 16'd3, 2, 0);
    run_packet(0, 1, 2'd0, -1);
    drain(30);
    check_latency("context 0 two cycles apart");
    report_keys("context 0 two cycles apart");
    check(keys_early == 14 && keys_late + keys_blocked + keys_open == 0,
          $sformatf("context 0 two cycles apart: %0d of 14 keys in the 3-cycle case", keys_early));
    finish_test("beats two cycles apart");

    // Reissue context alone at wire rate, then back to back
    start_test("latency_reissue");
    reissue_go = 1'b1;
    pk_begin(2, 32'd13, 1'b1, next_random());
    pk_valid_message(2, 16'd3, 3, 0);
    pk_valid_message(2, 16'd2, 2, 0);
    run_packet(2, 2, 2'd0, -1);
    drain(30);
    check_latency("context 2 at wire rate");
    report_keys("context 2 at wire rate");
    check(keys_early == 5 && keys_late + keys_blocked + keys_open == 0,
          $sformatf("context 2 at wire rate: %0d of 5 keys in the 3-cycle case", keys_early));
    finish_test("reissue at wire rate");
    start_test("latency_reissue");
    pk_begin(2, 32'd14, 1'b1, next_random());
    pk_valid_message(2, 16'd1, 4, 0);
    run_packet(2, 0, 2'd0, -1);
    drain(30);
    check_latency("context 2 back to back");
    report_keys("context 2 back to back");
    check(keys_late == 4 && keys_early + keys_blocked + keys_open == 0,
          $sformatf("context 2 back to back: %0d of 4 keys in the back-to-back case", keys_late));
    finish_test("reissue back to back");

    // Random gaps of 0 to 3 cycles decide each key by its own spacing
    start_test("latency_random_spacing");
    for (int k = 0; k < 3; k++) begin
      pk_begin(1, 32'd15 + k, 1'b1, next_random());
      pk_message(1, 16'd1, 16'd1, 16'd1, 19 + k, 32 + k, 4, 0, -1, -1);
      pk_message(1, 16'd3, 16'd1, 16'd1, 19, 41 + k, 3, 0, -1, -1);
      pk_message(1, 16'd2, 16'd1, 16'd1, 20 + k, 33, 3, 0, -1, -1);
      run_packet(1, -1, 2'd0, -1);
    end
    drain(30);
    check_latency("context 1 with random gaps");
    report_keys("context 1 with random gaps");
    check(keys_early > 0 && keys_late > 0,
          $sformatf("context 1 with random gaps: %0d keys at 3 and %0d close keys, both cases needed", keys_early, keys_late));
    finish_test("random gaps");

    // Three contexts at wire rate one cycle apart, so the beat issued two
    // cycles before a key belongs to another context
    start_test("latency_staggered_contexts");
    reissue_go = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 3; c++) begin
        pk_begin(c, 32'd20 + 3 * k + c, c % 2, next_random());
        for (int m = 0; m < 3; m++)
          pk_message(c, 16'd1 + (c + m + k) % 3, 16'd1, 16'd1, 19 + c + 2 * k, 32 + ((c + m) % 3) * 4 + k, 3, 0, -1, -1);
      end
      launch(0, 2, 2'd0, -1);
      @(negedge clk);
      launch(1, 2, 2'd0, -1);
      @(negedge clk);
      launch(2, 2, 2'd0, -1);
      wait_sent();
    end
    drain(30);
    check_latency("three contexts one cycle apart");
    report_keys("three contexts one cycle apart");
    check(keys_early > 0 && keys_blocked > 0,
          $sformatf("three contexts one cycle apart: %0d keys at 3 and %0d behind an item, both cases needed", keys_early, keys_blocked));
    finish_test("three contexts one cycle apart");
  endtask

  // --------------------------------------------------------------------------
  // Two first copies at wire rate and a reissue at full rate: no first-copy
  // item may come later than 6 cycles after its beat
  int latency_two_max = -1;

  task automatic test_latency_two();
    int beat;
    int lat;
    start_test("latency_two_first_copies");
    reissue_go = 1'b1;
    for (int k = 0; k < 4; k++) begin
      pk_begin(0, 32'd20 + k, 1'b0, next_random());
      pk_begin(1, 32'd40 + k, 1'b1, next_random());
      pk_begin(2, 32'd60 + k, 1'b0, next_random());
      for (int m = 0; m < 3; m++) begin
        pk_valid_message(0, 16'd1 + m, 3, 0);
        pk_valid_message(1, 16'd3 - m, 3, 1);
        pk_valid_message(2, 16'd1, 4, 0);
      end
      launch(2, 0, 2'd0, -1);
      launch(0, 2, 2'd0, -1);
      repeat (k % 3) @(negedge clk);
      launch(1, 2, 2'd0, -1);
      wait_sent();
    end
    drain(30);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < item_count[c] && i < exp_count[c]; i++) begin
        beat = exp_beat_base[c][i] + exp_byte[c][i] / 4;
        if (beat < beats_taken[c]) begin
          lat = item_cycle[c][i] - beat_cycle[c][beat];
          if (lat > latency_two_max) latency_two_max = lat;
        end
      end
    check(latency_two_max >= 5 && latency_two_max <= 6,
          $sformatf("first-copy items at most %0d cycles after their beats, document gives 6 with the other first copy", latency_two_max));
    finish_test("two first copies and a reissue");
  endtask

  // --------------------------------------------------------------------------
  // Every template at every message alignment and entry alignment
  task automatic test_alignment();
    int el;
    start_test("templates_alignment");
    for (int t = 1; t <= 3; t++)
      for (int a = 0; a < 4; a++)
        for (int x = 0; x < 4; x++) begin
          el = ((t == 3) ? 40 : 32) + x;
          pk_begin(0, 32'd100 + t * 16 + a * 4 + x, 1'b0, next_random());
          // A heartbeat of 32 + a bytes moves the next message to alignment a
          pk_message(0, 16'd4, 16'd1, 16'd1, 22, 0, 0, a, -1, -1);
          pk_message(0, 16'd4, 16'd1, 16'd1, 22 + x, 0, 0, 0, -1, -1);
          pk_message(0, t[15:0], 16'd1, 16'd1, 19 + x, el, 3, 0, -1, -1);
          pk_message(0, t[15:0], 16'd1, 16'd1, 19, el, 2, 3 - a, -1, -1);
          run_packet(0, (a + x) % 3, 2'd0, -1);
        end
    finish_test("templates 1 to 4, every alignment");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_entry_lengths();
    int count;
    start_test("entry_lengths");
    for (int el = 32; el <= 255; el++) begin
      count = 1 + (el % 4);
      pk_begin(el % 2, 32'd1000 + el, el % 2, next_random());
      pk_message(el % 2, 16'd1 + (el % 3), 16'd1, 16'd1, 19 + (el % 5), el, count, el % 7, -1, -1);
      run_packet(el % 2, 0, 2'd0, -1);
    end
    finish_test("entries of 32 to 255 bytes");
  endtask

  // --------------------------------------------------------------------------
  // A written version 2 row with every descriptor form
  task automatic test_fields();
    start_test("fields_sign_extension");
    row_valid[17] = 1'b1;
    row_group[17] = 1'b1;
    row_time[17]  = 8'd3;
    row_desc[17][0] = desc(8'd0, 1'b1, 2'd2, 6'd30);
    row_desc[17][1] = desc(8'd0, 1'b1, 2'd1, 6'd9);
    row_desc[17][2] = desc(8'hF0, 1'b1, 2'd0, 6'd0);
    row_desc[17][3] = desc(8'hF0, 1'b0, 2'd0, 6'd17);
    row_desc[17][4] = desc(8'd0, 1'b0, 2'd3, 6'd60);
    row_desc[17][5] = desc(8'd0, 1'b0, 2'd3, 6'd41);
    write_row(17);
    for (int i = 0; i < 12; i++) begin
      pk_begin(0, 32'd2000 + i, 1'b0, next_random());
      // Entry lengths 32, 44 and 64 place the far fields inside or outside
      pk_message(0, 16'd1, 16'd2, 16'd1, 19 + i, (i % 3 == 0) ? 32 : (i % 3 == 1) ? 45 : 64, 4, 0, -1, -1);
      pk_message(0, 16'd1, 16'd1, 16'd1, 19, 32, 2, 0, -1, -1);
      run_packet(0, 1, 2'd0, -1);
    end
    // time_offset beyond the root block reads as 0
    row_time[18 - 1] = 8'd12;
    write_row(17);
    pk_begin(1, 32'd2100, 1'b1, next_random());
    pk_message(1, 16'd1, 16'd2, 16'd1, 19, 32, 3, 0, -1, -1);
    pk_message(1, 16'd1, 16'd2, 16'd1, 20, 32, 3, 0, -1, -1);
    run_packet(1, 0, 2'd0, -1);
    finish_test("descriptor widths, sign, constants and far offsets");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_skipped();
    start_test("skipped_messages");
    pk_begin(0, 32'd3000, 1'b0, next_random());
    pk_valid_message(0, 16'd1, 2, 0);
    pk_message(0, 16'd1, 16'd1, 16'd2, 19, 32, 2, 0, -1, 1);   // schema 2
    pk_valid_message(0, 16'd2, 1, 0);
    pk_message(0, 16'd1, 16'd3, 16'd1, 19, 32, 2, 0, -1, 1);   // version 3
    pk_message(0, 16'd9, 16'd1, 16'd1, 19, 32, 2, 1, -1, 1);   // no row
    pk_message(0, 16'd0, 16'd1, 16'd1, 19, 32, 1, 2, -1, 1);   // row 0
    pk_message(0, 16'd17, 16'd1, 16'd1, 19, 32, 1, 0, -1, 1);  // template above 15
    pk_message(0, 16'd2, 16'd2, 16'd1, 19, 32, 1, 0, -1, 1);   // version 2, row 18 invalid
    pk_message(0, 16'd9, 16'd1, 16'd1, 10, 32, 0, 0, 40, 0);   // short root, but skipped
    pk_valid_message(0, 16'd3, 3, 0);
    pk_valid_message(0, 16'd4, 0, 5);
    pk_valid_message(0, 16'd1, 1, 0);
    run_packet(0, 1, 2'd0, -1);
    // Entry index runs across messages, skipped ones included
    pk_begin(1, 32'd3001, 1'b1, next_random());
    for (int i = 0; i < 6; i++) begin
      pk_valid_message(1, 16'd1 + (i % 3), 1 + i, i);
      pk_message(1, 16'd5 + i, 16'd1, 16'd1, 19, 32, 2, 0, -1, 1);
    end
    run_packet(1, 2, 2'd0, -1);
    finish_test("skipped schema, version and template");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_malformed();
    start_test("malformed");
    // Check 1 on a decoded and on a skipped message
    pk_begin(0, 32'd4000, 1'b0, next_random());
    pk_valid_message(0, 16'd1, 2, 0);
    pk_message(0, 16'd1, 16'd1, 16'd1, 19, 32, 0, 0, 31, 0);
    pk_valid_message(0, 16'd1, 2, 0);
    run_packet(0, 0, 2'd0, -1);
    pk_begin(0, 32'd4001, 1'b0, next_random());
    pk_valid_message(0, 16'd2, 1, 0);
    pk_message(0, 16'd9, 16'd1, 16'd1, 19, 32, 0, 0, 20, 0);
    pk_valid_message(0, 16'd1, 1, 0);
    run_packet(0, 1, 2'd0, -1);
    // Check 2: a root block of 18 bytes (review case R8) and of 256
    pk_begin(1, 32'd4002, 1'b1, next_random());
    pk_valid_message(1, 16'd1, 1, 0);
    pk_message(1, 16'd1, 16'd1, 16'd1, 18, 32, 2, 0, -1, -1);
    run_packet(1, 2, 2'd0, -1);
    pk_begin(1, 32'd4003, 1'b1, next_random());
    pk_message(1, 16'd3, 16'd1, 16'd1, 256, 40, 1, 0, -1, -1);
    run_packet(1, 0, 2'd0, -1);
    // Check 3: root and group header beyond msg_size
    pk_begin(0, 32'd4004, 1'b0, next_random());
    pk_valid_message(0, 16'd3, 1, 0);
    pk_message(0, 16'd1, 16'd1, 16'd1, 40, 32, 0, 0, 52, -1);
    run_packet(0, 0, 2'd0, -1);
    // Check 4: entry lengths 31 and 256
    pk_begin(0, 32'd4005, 1'b0, next_random());
    pk_valid_message(0, 16'd2, 1, 0);
    pk_message(0, 16'd2, 16'd1, 16'd1, 19, 31, 2, 0, -1, -1);
    run_packet(0, 1, 2'd0, -1);
    pk_begin(0, 32'd4006, 1'b0, next_random());
    pk_message(0, 16'd2, 16'd1, 16'd1, 19, 256, 1, 0, -1, -1);
    run_packet(0, 1, 2'd0, -1);
    // Check 5: the first entry does not fit the message
    pk_begin(1, 32'd4007, 1'b1, next_random());
    pk_valid_message(1, 16'd1, 1, 0);
    pk_message(1, 16'd1, 16'd1, 16'd1, 19, 32, 3, 0, 10 + 19 + 3 + 20, -1);
    run_packet(1, 0, 2'd0, -1);
    // Check 6: two of five entries fit
    pk_begin(1, 32'd4008, 1'b1, next_random());
    pk_valid_message(1, 16'd3, 1, 0);
    pk_message(1, 16'd3, 16'd1, 16'd1, 19, 40, 5, 0, 10 + 19 + 3 + 2 * 40 + 7, -1);
    pk_valid_message(1, 16'd3, 1, 0);
    run_packet(1, 1, 2'd0, -1);
    // Check 7: trailing bytes, a short last message, a packet of 8 bytes
    pk_begin(0, 32'd4009, 1'b0, next_random());
    pk_valid_message(0, 16'd1, 2, 0);
    put32(0, 32'hDEAD_BEEF);
    run_packet(0, 0, 2'd0, -1);
    pk_begin(0, 32'd4010, 1'b0, next_random());
    pk_valid_message(0, 16'd1, 2, 0);
    pk_message(0, 16'd2, 16'd1, 16'd1, 19, 32, 3, 0, -1, -1);
    run_packet(0, 2, 2'd0, pkt_len[0] - 40);
    pk_begin(0, 32'd4011, 1'b0, next_random());
    run_packet(0, 0, 2'd0, 8);
    pk_begin(1, 32'd4012, 1'b1, next_random());
    pk_valid_message(1, 16'd1, 1, 0);
    run_packet(1, 0, 2'd0, 12 + 64 + 6);
    // The same cut with bad status is not malformed
    pk_begin(1, 32'd4013, 1'b1, next_random());
    pk_valid_message(1, 16'd1, 1, 0);
    pk_valid_message(1, 16'd1, 1, 0);
    run_packet(1, 0, 2'd1, 12 + 64 + 6);
    pk_begin(1, 32'd4014, 1'b1, next_random());
    run_packet(1, 0, 2'd2, 8);
    finish_test("malformed messages, checks 1 to 7");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_cut_short();
    int cuts [0:5];
    start_test("cut_short");
    // Message at 12, entry at 12 + 32; cuts before byte 7, before byte 27,
    // past byte 27 and inside the last entry
    cuts = '{12 + 32 + 6, 12 + 32 + 8, 12 + 32 + 27, 12 + 32 + 28, 12 + 32 + 31, 12 + 64 + 3};
    for (int i = 0; i < 6; i++)
      for (int s = 1; s <= 3; s++) begin
        pk_begin(i % 2, 32'd5000 + 4 * i + s, i % 2, next_random());
        pk_valid_message(i % 2, 16'd1, 2, 0);
        run_packet(i % 2, s - 1, 2'(s), cuts[i]);
      end
    // Snapshot entries end their fields at byte 19, so emission is byte 27
    pk_begin(0, 32'd5100, 1'b0, next_random());
    pk_valid_message(0, 16'd3, 2, 0);
    run_packet(0, 0, 2'd2, 12 + 32 + 27);
    finish_test("packets cut inside entries");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_interleave();
    start_test("interleaved_contexts");
    reissue_go = 1'b1;
    for (int k = 0; k < 6; k++) begin
      pk_begin(0, 32'd6000 + 2 * k + 1, 1'b0, next_random());
      pk_begin(1, 32'd6000 + 2 * k, 1'b1, next_random());
      pk_begin(2, 32'd5990 + k, 1'b1, next_random());
      for (int m = 0; m < 4; m++) begin
        pk_valid_message(0, 16'd1 + ((k + m) % 3), 3 + m, m % 3);
        pk_valid_message(1, 16'd1 + ((k + 2 * m) % 3), 4 - m, (m + 1) % 3);
        pk_valid_message(2, 16'd1 + ((k + m + 1) % 3), 2 + m, m % 2);
      end
      launch(0, (k < 3) ? 0 : 2, 2'd0, -1);
      launch(1, (k < 3) ? 0 : 2, (k == 3) ? 2'd1 : 2'd0, -1);
      launch(2, 0, 2'd0, -1);
      if (k == 3) begin
        ready_low[0] = 0;
        ready_low[1] = 0;
      end
      // reissue_go drops for a while in every packet
      repeat (20 + 7 * k) @(negedge clk);
      reissue_go = 1'b0;
      repeat (40) @(negedge clk);
      reissue_go = 1'b1;
      wait_sent();
    end
    finish_test("two first copies beat by beat with a reissue");
    check(ctx2_taken_without_go == 0,
          $sformatf("context 2 took %0d beats while reissue_go was low", ctx2_taken_without_go));
    check(ready_low[0] + ready_low[1] == 0,
          $sformatf("contexts 0 and 1 not ready in %0d cycles at wire rate", ready_low[0] + ready_low[1]));
  endtask

  // --------------------------------------------------------------------------
  task automatic test_reissue_held();
    start_test("reissue_held");
    reissue_go = 1'b0;
    pk_begin(2, 32'd6500, 1'b0, next_random());
    pk_valid_message(2, 16'd1, 3, 0);
    launch(2, 0, 2'd0, -1);
    repeat (60) @(negedge clk);
    check(beats_taken[2] == 0, $sformatf("context 2 took %0d beats with reissue_go low", beats_taken[2]));
    check(item_count[2] == 0, "context 2 items with reissue_go low");
    check(ctx_ready[2] == 1'b0, "ctx2_ready low while reissue_go is low");
    reissue_go = 1'b1;
    wait_sent();
    finish_test("reissue held, then released");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_table_writes();
    start_test("table_writes");
    // Template 3 moved: price as u2 at 36, orders signed byte
    row_desc[3][0] = desc(8'd0, 1'b0, 2'd2, 6'd36);
    row_desc[3][2] = desc(8'd0, 1'b1, 2'd1, 6'd10);
    row_time[3]    = 8'd9;
    write_row(3);
    // Template 2 switched off
    row_valid[2] = 1'b0;
    write_row(2);
    // Template 7 added with a group
    row_valid[7] = 1'b1;
    row_group[7] = 1'b1;
    row_time[7]  = 8'd11;
    row_desc[7][0] = desc(8'd0, 1'b1, 2'd3, 6'd20);
    row_desc[7][1] = desc(8'd0, 1'b0, 2'd1, 6'd31);
    row_desc[7][2] = desc(8'd0, 1'b0, 2'd2, 6'd62);
    row_desc[7][3] = desc(8'd7, 1'b0, 2'd0, 6'd0);
    row_desc[7][4] = desc(8'h80, 1'b1, 2'd0, 6'd0);
    row_desc[7][5] = desc(8'd0, 1'b0, 2'd1, 6'd8);
    write_row(7);
    for (int i = 0; i < 4; i++) begin
      pk_begin(i % 2, 32'd7000 + i, i % 2, next_random());
      pk_message(i % 2, 16'd3, 16'd1, 16'd1, 20 + i, 40, 2, 0, -1, -1);
      pk_message(i % 2, 16'd2, 16'd1, 16'd1, 19, 32, 2, 0, -1, 1);
      pk_message(i % 2, 16'd7, 16'd1, 16'd1, 19 + i, 64 + i, 2, 0, -1, -1);
      pk_message(i % 2, 16'd7, 16'd1, 16'd1, 19, 40, 1, 0, -1, -1);
      run_packet(i % 2, 1, 2'd0, -1);
    end
    finish_test("rows rewritten, switched off and added");
  endtask

  // --------------------------------------------------------------------------
  task automatic test_reset_mid_packet();
    start_test("reset_mid_packet");
    // Rows as left by the previous test; reset restores rows 1 to 4 and
    // invalidates the others
    pk_begin(0, 32'd8000, 1'b0, next_random());
    for (int m = 0; m < 6; m++) pk_valid_message(0, 16'd1 + (m % 3), 3, 0);
    pk_begin(1, 32'd8001, 1'b1, next_random());
    for (int m = 0; m < 6; m++) pk_valid_message(1, 16'd1, 2, 0);
    model(0, pkt_len[0], 2'd0);
    model(1, pkt_len[1], 2'd0);
    send_gap[0] = 1;
    send_status[0] = 2'd0;
    send_cut[0] = -1;
    send_go[0] = 1'b1;
    send_gap[1] = 2;
    send_status[1] = 2'd0;
    send_cut[1] = -1;
    send_go[1] = 1'b1;
    repeat (60) @(negedge clk);
    #2 rst = 1'b1;
    repeat (3) @(negedge clk);
    check(reset_ready == 0, $sformatf("a context ready in %0d reset cycles", reset_ready));
    check(reset_items == 0, $sformatf("item_valid high in %0d reset cycles", reset_items));
    mirror_reset_rows();
    start_test("reset_mid_packet");
    rst = 1'b0;
    wait_sent();
    drain(30);
    check(item_count[0] + item_count[1] + item_count[2] == 0,
          $sformatf("%0d items from packets cut by the reset", item_count[0] + item_count[1] + item_count[2]));
    // Defaults again: template 2 valid, template 7 and version 2 rows invalid
    start_test("after_reset");
    pk_begin(0, 32'd8002, 1'b0, next_random());
    pk_valid_message(0, 16'd3, 2, 0);
    pk_valid_message(0, 16'd2, 2, 0);
    pk_message(0, 16'd7, 16'd1, 16'd1, 19, 64, 2, 0, -1, 1);
    pk_message(0, 16'd1, 16'd2, 16'd1, 19, 32, 2, 0, -1, 1);
    pk_valid_message(0, 16'd1, 2, 0);
    run_packet(0, 0, 2'd0, -1);
    finish_test("template table after reset");

    // A packet whose first beat is offered in the first cycle after reset
    @(negedge clk);
    #2 rst = 1'b1;
    repeat (3) @(negedge clk);
    start_test("first_cycle_after_reset");
    pk_begin(1, 32'd8003, 1'b1, 32'h0BAD_F00D);
    pk_valid_message(1, 16'd1, 3, 0);
    pk_valid_message(1, 16'd3, 3, 0);
    launch(1, 0, 2'd0, -1);
    @(negedge clk);
    rst = 1'b0;
    release_cycle = cycle;
    wait_sent();
    finish_test("packet from the first cycle after reset");
    check(beats_taken[1] > 0 && beat_cycle[1][0] == release_cycle, "first beat taken in the first cycle after reset");
  endtask

  // --------------------------------------------------------------------------
  // Random packets on all three contexts at once
  task automatic test_random();
    int count;
    start_test("random_mix");
    for (int k = 0; k < 20; k++) begin
      for (int c = 0; c < 3; c++) begin
        pk_begin(c, 32'd9000 + 3 * k + c, c % 2, next_random());
        count = 1 + next_random() % 6;
        for (int m = 0; m < count; m++)
          if (next_random() % 8 == 0)
            pk_message(c, 16'd4 + next_random() % 12, 16'd1, 16'd1, 19 + next_random() % 30, 32, 1, 0, -1, 1);
          else
            pk_message(c, 16'd1 + next_random() % 4, 16'd1, 16'd1, 19 + next_random() % 40,
                       32 + next_random() % 40, next_random() % 6, next_random() % 5, -1, -1);
        launch(c, (c == 2) ? 0 : -1, 2'(next_random() % 2), -1);
      end
      wait_sent();
    end
    finish_test("random packets on three contexts");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_decoder.vcd");
      $dumpvars(0, tb_decoder);
    end
    // The mirror must match the reset rows of the document
    if (pack_row(1) != 112'h002A_0014C00A_40090006_60072003 ||
        pack_row(2) != 112'h002B_80158000_00094006_60072003 ||
        pack_row(3) != 112'h0024_81800009_0008A006_80073003 ||
        pack_row(4) != 112'h0000_00000000_00000000_00000001)
      $fatal(1, "testbench template mirror differs from the document's reset rows");
    repeat (2) @(negedge clk);
    test_reset_quiet();
    test_latency();
    test_latency_spacing();
    test_latency_two();
    test_alignment();
    test_entry_lengths();
    test_fields();
    test_skipped();
    test_malformed();
    test_cut_short();
    test_interleave();
    test_reissue_held();
    test_random();
    test_table_writes();
    test_reset_mid_packet();
    $display("INFO latency decoder beat to item: start %0d, key %0d to %0d, entry %0d to %0d, end %0d cycles",
             latency_start, latency_key_min, key_latency_max, latency_entry_min, entry_latency_max, latency_end);
    $display("INFO decoder shortest key-to-entry spacing seen: %0d cycles", key_entry_min);
    $display("INFO latency decoder with two first copies at wire rate and a reissue: at most %0d cycles", latency_two_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "decoder unit test failed");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL [timeout] simulation ran past 20 ms of simulated time");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "decoder unit test timed out");
  end

endmodule
