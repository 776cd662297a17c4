// ============================================================================
// tb_top.sv  Top-level testbench of feed_top
// ============================================================================
`timescale 1ns / 1ps

`include "tb_probes.svh"

`ifndef TB_DUT
`define TB_DUT feed_top
`endif

module tb_top;
  import tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================
  reg         ref_clk = 1'b0;
  reg         board_reset_n = 1'b0;
  wire [5:0]  phy_rxc;
  wire [5:0]  phy_rx_ctl;
  wire [23:0] phy_rxd;
  wire [5:0]  phy_txc;
  wire [5:0]  phy_tx_ctl;
  wire [23:0] phy_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sram_clk;
  wire        sram_cke_n;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv_ld;
  wire        sram_oe_n;
  wire [3:0]  sram_bw_n;
  wire [17:0] sram_addr;
  wire [35:0] sram_dq;
  wire [15:0] link_data;
  wire        link_fwd_clk;
  wire        ret_clk;
  wire [1:0]  ret_data;

  pullup (phy_mdio);

  `TB_DUT dut (
    .ref_clk       (ref_clk),
    .board_reset_n (board_reset_n),
    .phy_rxc       (phy_rxc),
    .phy_rx_ctl    (phy_rx_ctl),
    .phy_rxd       (phy_rxd),
    .phy_txc       (phy_txc),
    .phy_tx_ctl    (phy_tx_ctl),
    .phy_txd       (phy_txd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .sram_clk      (sram_clk),
    .sram_cke_n    (sram_cke_n),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld   (sram_adv_ld),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_addr     (sram_addr),
    .sram_dq       (sram_dq),
    .link_data     (link_data),
    .link_fwd_clk  (link_fwd_clk),
    .ret_clk       (ret_clk),
    .ret_data      (ret_data)
  );

  // ==========================================================================
  // Board models
  // ==========================================================================
  always #20.0 ref_clk = ~ref_clk;

  genvar n;
  generate
    for (n = 0; n < 6; n++) begin : line
      tb_phy #(.LINE(n)) phy (
        .rxc         (phy_rxc[n]),
        .rx_ctl      (phy_rx_ctl[n]),
        .rxd         (phy_rxd[4*n +: 4]),
        .txc         (phy_txc[n]),
        .tx_ctl      (phy_tx_ctl[n]),
        .txd         (phy_txd[4*n +: 4]),
        .phy_reset_n (phy_reset_n)
      );
    end
  endgenerate

  tb_sram sram (
    .clk    (sram_clk),
    .cke_n  (sram_cke_n),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .oe_n   (sram_oe_n),
    .bw_n   (sram_bw_n),
    .addr   (sram_addr),
    .dq     (sram_dq)
  );

  tb_bridge bridge (
    .link_data    (link_data),
    .link_fwd_clk (link_fwd_clk),
    .ret_clk      (ret_clk),
    .ret_data     (ret_data)
  );

  tb_player player ();

  // ==========================================================================
  // Scenario settings
  // ==========================================================================
  real stop_ns = 0.0;
  bit  xcheck_enabled = 0;
  real xcheck_from_ns = 10000.0;
  int  xcheck_min_envelopes = 16;

  task automatic load_bench();
    int fd, got;
    logic [63:0] kind, a, b, c;
    string path;
    bit have_end = 0;
    path = {case_dir, "/bench.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(CAT_RUN, $sformatf("cannot open %s", path));
      return;
    end
    forever begin
      got = $fscanf(fd, "%h %h %h %h", kind, a, b, c);
      if (got != 4) break;
      case (kind)
        1: if (a < LINES) line_drift_ppm[a] = int'(b[31:0]);
        2: if (a < LANES) ring_size[a] = int'(b);
        3: begin
          run_end_ns = real'(a);
          have_end = 1;
        end
        default: fail(CAT_RUN, $sformatf("bench.txt: unknown record %0d", kind));
      endcase
    end
    $fclose(fd);
    if (!have_end) fail(CAT_RUN, "bench.txt has no end record");
  endtask

  initial begin
    string text;
    int    value;
    for (int l = 0; l < LINES; l++) begin
      line_drift_ppm[l] = 0;
      groups_configured[l] = 0;
    end
    for (int l = 0; l < LANES; l++) ring_size[l] = 256;
    if (!$value$plusargs("case=%s", case_dir)) fail(CAT_RUN, "no +case=DIRECTORY given");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = case_dir;
    if ($value$plusargs("stop_ns=%d", value)) stop_ns = value;
    if ($test$plusargs("verbose")) verbose = 1;
    if ($test$plusargs("xcheck")) xcheck_enabled = 1;
    if ($value$plusargs("xcheck_from_ns=%d", value)) xcheck_from_ns = value;
    if ($value$plusargs("xcheck_min_envelopes=%d", value)) xcheck_min_envelopes = value;
    load_bench();
    if (stop_ns > 0.0 && (run_end_ns == 0.0 || stop_ns < run_end_ns)) begin
      run_end_ns = stop_ns;
      run_truncated = 1;
    end
    if (run_end_ns == 0.0) run_end_ns = 1000.0;
    note($sformatf("tb_top: case %s, run to %0.0f ns", case_dir, run_end_ns));
`ifdef TB_CFG_VALID
    cfg_probe_present = 1;
`else
    note("tb_top: no configuration bus probe, the execute-once check is left out");
`endif
`ifndef TB_CARD_TIME
    note("tb_top: no card time probe, the time set offset is not measured");
`endif
    settings_loaded = 1;
    #(1000.0);
    board_reset_n = 1'b1;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================
`ifdef TB_CFG_VALID
  always @(posedge `TB_CFG_CLK)
    if (`TB_CFG_VALID === 1'b1) begin
      cfg_seen_addr[cfg_seen_count % CFG_DEPTH] = `TB_CFG_ADDR;
      cfg_seen_data[cfg_seen_count % CFG_DEPTH] = `TB_CFG_DATA;
      cfg_seen_count = cfg_seen_count + 1;
    end
`endif

`ifdef TB_QUEUE_CLK
  initial queue_probe_present = 1;

  always @(posedge `TB_QUEUE_CLK) begin
    if (`TB_QUEUE_RESET !== 1'b0) begin
      queue_reset();
    end else begin
      if (`TB_QUEUE_DEQUEUE === 1'b1) queue_dequeue(int'(`TB_QUEUE_DEQ_LANE));
      if (`TB_QUEUE_TAKE === 1'b1) queue_taken(int'(`TB_QUEUE_TAKE_LANE), `TB_QUEUE_PAYLOAD);
    end
    queue_sample(`TB_QUEUE_BUSY, `TB_QUEUE_ROOM, `TB_QUEUE_LINK_UP);
  end
`endif

`ifdef TB_VERDICT_CLK
  int verdicts_lost = 0;

  always @(posedge `TB_VERDICT_CLK)
    if (|(`TB_VERDICT_LOST) === 1'b1) verdicts_lost++;
`endif

  task automatic measure_time_offset();
`ifdef TB_CARD_TIME
    logic [31:0] card, bench;
    @(posedge `TB_CARD_TIME_CLK);
    #(0.001);
    card = `TB_CARD_TIME;
    bench = 32'($rtoi($realtime + 0.5));
    time_offset = card - bench;
    time_offset_valid = 1;
    bridge.capture_offset(time_offset);
    note($sformatf("tb_top: card time minus testbench time is %0d ns", $signed(time_offset)));
`endif
  endtask

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  int xcheck_samples = 0;
  bit [15:0] xcheck_reported = 16'd0;

  task automatic xcheck_port(input int id, input string name, input bit unknown);
    if (unknown) begin
      if (!xcheck_reported[id]) begin
        xcheck_reported[id] = 1'b1;
        fail(CAT_XCHECK, $sformatf("output %s is X or Z after reset", name));
      end else begin
        check_fail[CAT_XCHECK] = check_fail[CAT_XCHECK] + 1;
      end
    end else begin
      pass(CAT_XCHECK);
    end
  endtask

  // internal signals listed by the design, one report each
  int  internal_reported = 0;
  string internal_names [0:255];

  task automatic xcheck_signal(input string name, input bit is_unknown);
    if (!is_unknown) begin
      pass(CAT_XCHECK);
      return;
    end
    for (int i = 0; i < internal_reported; i++)
      if (internal_names[i] == name) begin
        check_fail[CAT_XCHECK] = check_fail[CAT_XCHECK] + 1;
        return;
      end
    if (internal_reported < 256) begin
      internal_names[internal_reported] = name;
      internal_reported++;
    end
    fail(CAT_XCHECK, $sformatf("%s is X or Z after reset", name));
  endtask

  function automatic bit dq_unknown();
    // Z is legal on the bus, X is not while the SRAM is silent
    if (sram.drive_on) return 0;
    for (int i = 0; i < 36; i++)
      if (sram_dq[i] !== 1'b0 && sram_dq[i] !== 1'b1 && sram_dq[i] !== 1'bz) return 1;
    return 0;
  endfunction

  initial begin
    wait (settings_loaded);
    if (xcheck_enabled) begin
      #(xcheck_from_ns);
      note("tb_top: checking outputs for X and Z");
      forever begin
        #(1.0);
        xcheck_samples++;
        xcheck_port(0, "phy_txc", unknown(phy_txc));
        xcheck_port(1, "phy_tx_ctl", unknown(phy_tx_ctl));
        xcheck_port(2, "phy_txd", unknown(phy_txd));
        xcheck_port(3, "phy_mdc", unknown(phy_mdc));
        xcheck_port(4, "phy_mdio", phy_mdio === 1'bx);
        xcheck_port(5, "phy_reset_n", unknown(phy_reset_n));
        xcheck_port(6, "sram_clk", unknown(sram_clk));
        xcheck_port(7, "sram_cke_n", unknown(sram_cke_n));
        xcheck_port(8, "sram_ce_n", unknown(sram_ce_n));
        xcheck_port(9, "sram_we_n", unknown(sram_we_n));
        xcheck_port(10, "sram_adv_ld", unknown(sram_adv_ld));
        xcheck_port(11, "sram_oe_n", unknown(sram_oe_n));
        xcheck_port(12, "sram_bw_n/sram_addr", unknown({sram_bw_n, sram_addr}));
        xcheck_port(13, "sram_dq", dq_unknown());
        xcheck_port(14, "link_data", unknown(link_data));
        xcheck_port(15, "link_fwd_clk", unknown(link_fwd_clk));
`ifdef TB_XCHECK_INTERNAL
        `include "tb_xcheck_internal.svh"
`endif
      end
    end
  end

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // ==========================================================================
  // Latency trace
  // ==========================================================================
  // With +latency_trace every live data envelope gets a line in
  // latency_trace.txt with the time its entry passed each stage, and every
  // frame offered to link_tx gets one too, so a queue can be read back.
  bit trace_enabled = 0;
  int trace_fd = 0;

`ifdef TB_TRACE_CORE
  localparam int ST_MAC     = 0;
  localparam int ST_ARBITER = 1;
  localparam int ST_KEY     = 2;
  localparam int ST_ITEM    = 3;
  localparam int ST_VERDICT = 4;
  localparam int ST_PACKER  = 5;
  localparam int ST_WRITE   = 6;
  localparam int ST_DESC    = 7;
  localparam int ST_OFFER   = 8;
  localparam int ST_SENT    = 9;
  localparam int ST_PIN     = 10;
  localparam int STAGES     = 11;

  real    trace_at [longint unsigned];
  longint trace_pool_key [0:2047];
  int     trace_lines = 0;
  int     trace_over = 0;
  real    step_sum [0:STAGES-1];
  real    step_worst [0:STAGES-1];
  real    step_over_sum [0:STAGES-1];

  function automatic string stage_name(input int stage);
    case (stage)
      ST_MAC:     return "mac";
      ST_ARBITER: return "arbiter";
      ST_KEY:     return "key";
      ST_ITEM:    return "item";
      ST_VERDICT: return "verdict";
      ST_PACKER:  return "packer";
      ST_WRITE:   return "write";
      ST_DESC:    return "desc";
      ST_OFFER:   return "offer";
      ST_SENT:    return "sent";
      default:    return "pin";
    endcase
  endfunction

  function automatic longint unsigned trace_key(input int stage, input int channel, input bit line_b,
                                                input logic [31:0] packet, input logic [31:0] index);
    return {9'd0, 4'(stage), 2'(channel), line_b, packet, index[15:0]};
  endfunction

  function automatic longint unsigned trace_key_of(input longint unsigned entry, input int stage);
    return {entry[63:55], 4'(stage), entry[50:0]};
  endfunction

  function automatic void trace_mark(input int stage, input int channel, input bit line_b,
                                     input logic [31:0] packet, input logic [31:0] index);
    trace_at[trace_key(stage, channel, line_b, packet, index)] = $realtime;
  endfunction

  function automatic real trace_get(input longint unsigned key);
    return trace_at.exists(key) ? trace_at[key] : -1.0;
  endfunction

  initial begin
    wait (settings_loaded);
    if ($test$plusargs("latency_trace")) begin
      trace_enabled = 1;
      trace_fd = $fopen({out_dir, "/latency_trace.txt"}, "w");
      if (trace_fd == 0) fail(CAT_RUN, "cannot write latency_trace.txt");
      for (int a = 0; a < 2048; a++) trace_pool_key[a] = -1;
      for (int s = 0; s < STAGES; s++) begin
        step_sum[s] = 0.0;
        step_worst[s] = 0.0;
        step_over_sum[s] = 0.0;
      end
      $fwrite(trace_fd, "# entry: pin_ns lane channel line packet index phy_ns then ns spent up to");
      for (int s = 0; s < STAGES; s++) $fwrite(trace_fd, " %s", stage_name(s));
      $fwrite(trace_fd, ", total\n");
      $fwrite(trace_fd, "# frame: offer_ns sent_ns type lane channel line packet index kind mask\n");
    end
  end

  // Payload bytes of one stream, with the time each beat was taken. Streams
  // 0 to 5 leave the MACs, stream 6 + 3c + k is context k of channel c.
  localparam int TRACE_STREAMS = 15;
  localparam int TRACE_BYTES   = 2048;

  logic [7:0] stream_byte [0:TRACE_STREAMS-1][0:TRACE_BYTES-1];
  real        stream_time [0:TRACE_STREAMS-1][0:TRACE_BYTES/4-1];
  int         stream_count [0:TRACE_STREAMS-1];
  int         stream_marked [0:TRACE_STREAMS-1];
  bit         stream_line [0:TRACE_STREAMS-1];

  function automatic int stream_le(input int stream, input int at, input int width);
    int value = 0;
    for (int i = width - 1; i >= 0; i--)
      value = (value << 8) | ((at + i < stream_count[stream]) ? int'(stream_byte[stream][at + i]) : 0);
    return value;
  endfunction

  function automatic void stream_beat(input int stream, input bit first, input logic [31:0] data,
                                      input logic [2:0] bytes, input bit line_b);
    if (first) begin
      stream_count[stream] = 0;
      stream_marked[stream] = 0;
      stream_line[stream] = line_b;
    end
    if (stream_count[stream] + 4 > TRACE_BYTES) return;
    stream_time[stream][stream_count[stream] / 4] = $realtime;
    for (int i = 0; i < 4; i++)
      if (i < int'(bytes)) stream_byte[stream][stream_count[stream] + i] = data[8*i +: 8];
    stream_count[stream] += int'(bytes);
  endfunction

  function automatic void stream_take(input int stream, input int stage, input int channel, input bit first,
                                      input bit last, input logic [31:0] data, input logic [2:0] bytes,
                                      input bit line_b);
    if (last) return;
    stream_beat(stream, first, data, bytes, line_b);
    stream_walk(stream, stage, channel);
  endfunction

  // Same message walk as the PHY model's, over the payload bytes taken so
  // far. It runs after every beat, because under cut-through an entry can
  // reach the link pins before its packet has ended.
  function automatic void stream_walk(input int stream, input int stage, input int channel);
    int position, size, message_end, block, template_id, group, entry_length, count, index, last, taken;
    logic [31:0] packet;
    taken = stream_count[stream];
    if (taken < 12) return;
    packet = 32'(stream_le(stream, 0, 4));
    position = 12;
    index = 0;
    while (position + 10 <= taken) begin
      size        = stream_le(stream, position, 2);
      block       = stream_le(stream, position + 2, 2);
      template_id = stream_le(stream, position + 4, 2);
      if (size < 32) break;
      message_end = position + size < 2047 ? position + size : 2047;
      if (stream_le(stream, position + 6, 2) != 1 || stream_le(stream, position + 8, 2) != 1 ||
          template_id < 1 || template_id > 4) begin
        position = message_end;
        continue;
      end
      if (block < 19 || block > 255 || 10 + block + (template_id != 4 ? 3 : 0) > size) break;
      if (template_id == 4) begin
        position = message_end;
        continue;
      end
      group = position + 10 + block;
      if (group + 3 > taken) break;
      entry_length = stream_le(stream, group, 2);
      count = stream_le(stream, group + 2, 1);
      if (entry_length < 32 || entry_length > 255) break;
      for (int k = 0; k < count; k++) begin
        last = group + 3 + (k + 1) * entry_length - 1;
        if (last >= message_end) return;
        if (last >= taken) return;
        if (index >= stream_marked[stream]) begin
          trace_at[trace_key(stage, channel, stream_line[stream], packet, 32'(index))] =
            stream_time[stream][last / 4];
          stream_marked[stream] = index + 1;
        end
        index++;
      end
      position = message_end;
    end
  endfunction

  int key_index [0:2][0:2];

  function automatic void trace_item(input int channel, input int context_id, input logic [2:0] kind,
                                     input logic [433:0] data);
    case (kind)
      3'd1: key_index[channel][context_id] = 0;
      3'd2: begin
        trace_mark(ST_KEY, channel, data[432], data[431:400], 32'(key_index[channel][context_id]));
        key_index[channel][context_id] = key_index[channel][context_id] + 1;
      end
      3'd3: trace_mark(ST_ITEM, channel, data[432], data[431:400], data[383:352]);
      default: ;
    endcase
  endfunction

  function automatic void trace_write(input logic [10:0] address, input logic [511:0] envelope);
    longint unsigned key;
    key = trace_key(0, int'(envelope[23:16]), envelope[11], envelope[63:32], envelope[479:448]);
    trace_pool_key[address] = envelope[7:0] == 8'd1 ? longint'(key) : -1;
    if (envelope[7:0] == 8'd1) trace_at[trace_key_of(key, ST_WRITE)] = $realtime;
  endfunction

  real trace_offer_at = -1.0;

  function automatic void trace_frame(input bit valid, input bit ready, input logic [2:0] frame_type,
                                      input logic [3:0] lane, input logic [511:0] payload);
    if (valid && trace_offer_at < 0.0) begin
      trace_offer_at = $realtime;
      if (frame_type == 3'd1)
        trace_mark(ST_OFFER, int'(payload[23:16]), payload[11], payload[63:32], payload[479:448]);
    end
    if (valid && ready) begin
      if (frame_type == 3'd1)
        trace_mark(ST_SENT, int'(payload[23:16]), payload[11], payload[63:32], payload[479:448]);
      $fwrite(trace_fd, "frame %0.1f %0.1f %0d %0d %0d %0d %0d %0d %0d %h\n", trace_offer_at, $realtime,
              frame_type, lane, payload[23:16], payload[11], payload[63:32], payload[479:448], payload[7:0],
              frame_type == 3'd2 ? payload[128 +: 16] : 16'd0);
      trace_offer_at = -1.0;
    end
  endfunction

  // line streams
  genvar trace_line;
  generate
    for (trace_line = 0; trace_line < 6; trace_line++) begin : trace_lines_of
      always @(posedge `TB_TRACE_CORE.decode_clk)
        if (trace_enabled && `TB_TRACE_CORE.line_valid[trace_line] && `TB_TRACE_CORE.line_ready[trace_line])
          stream_take(trace_line, ST_MAC, trace_line / 2, `TB_TRACE_CORE.line_first[trace_line],
                      `TB_TRACE_CORE.line_end[trace_line], `TB_TRACE_CORE.line_data[32*trace_line +: 32],
                      `TB_TRACE_CORE.line_bytes[3*trace_line +: 3], 1'(trace_line % 2));
    end
  endgenerate

  // contexts, items, verdicts and envelopes of each channel
  genvar trace_channel;
  generate
    for (trace_channel = 0; trace_channel < 3; trace_channel++) begin : trace_channels
      localparam int BASE = 6 + 3 * trace_channel;

      always @(posedge `TB_TRACE_CORE.decode_clk)
        if (trace_enabled) begin
          if (`TB_TRACE_CORE.channels[trace_channel].ctx0_valid && `TB_TRACE_CORE.channels[trace_channel].ctx0_ready)
            stream_take(BASE, ST_ARBITER, trace_channel, `TB_TRACE_CORE.channels[trace_channel].ctx0_first,
                        `TB_TRACE_CORE.channels[trace_channel].ctx0_end, `TB_TRACE_CORE.channels[trace_channel].ctx0_data,
                        `TB_TRACE_CORE.channels[trace_channel].ctx0_bytes, `TB_TRACE_CORE.channels[trace_channel].ctx0_line);
          if (`TB_TRACE_CORE.channels[trace_channel].ctx1_valid && `TB_TRACE_CORE.channels[trace_channel].ctx1_ready)
            stream_take(BASE + 1, ST_ARBITER, trace_channel, `TB_TRACE_CORE.channels[trace_channel].ctx1_first,
                        `TB_TRACE_CORE.channels[trace_channel].ctx1_end, `TB_TRACE_CORE.channels[trace_channel].ctx1_data,
                        `TB_TRACE_CORE.channels[trace_channel].ctx1_bytes, `TB_TRACE_CORE.channels[trace_channel].ctx1_line);
          if (`TB_TRACE_CORE.channels[trace_channel].ctx2_valid && `TB_TRACE_CORE.channels[trace_channel].ctx2_ready)
            stream_take(BASE + 2, ST_ARBITER, trace_channel, `TB_TRACE_CORE.channels[trace_channel].ctx2_first,
                        `TB_TRACE_CORE.channels[trace_channel].ctx2_end, `TB_TRACE_CORE.channels[trace_channel].ctx2_data,
                        `TB_TRACE_CORE.channels[trace_channel].ctx2_bytes, `TB_TRACE_CORE.channels[trace_channel].ctx2_line);
        end

      // items: the key of entry k is the k-th key of its packet
      always @(posedge `TB_TRACE_CORE.decode_clk)
        if (trace_enabled && `TB_TRACE_CORE.channels[trace_channel].item_valid)
          trace_item(trace_channel, int'(`TB_TRACE_CORE.channels[trace_channel].item_ctx),
                     `TB_TRACE_CORE.channels[trace_channel].item_kind,
                     `TB_TRACE_CORE.channels[trace_channel].item_data);

      always @(posedge `TB_TRACE_CORE.decode_clk)
        if (trace_enabled && `TB_TRACE_CORE.channels[trace_channel].chk_valid &&
            `TB_TRACE_CORE.channels[trace_channel].chk_kind == 3'd3)
          trace_mark(ST_VERDICT, trace_channel, `TB_TRACE_CORE.channels[trace_channel].chk_data[432],
                     `TB_TRACE_CORE.channels[trace_channel].chk_data[431:400],
                     `TB_TRACE_CORE.channels[trace_channel].chk_data[383:352]);

      always @(posedge `TB_TRACE_CORE.decode_clk)
        if (trace_enabled && `TB_TRACE_CORE.env_valid[trace_channel] && `TB_TRACE_CORE.env_ready[trace_channel] &&
            `TB_TRACE_CORE.env_data[512*trace_channel +: 8] == 8'd1)
          trace_mark(ST_PACKER, trace_channel, `TB_TRACE_CORE.env_data[512*trace_channel + 11],
                     `TB_TRACE_CORE.env_data[512*trace_channel + 32 +: 32],
                     `TB_TRACE_CORE.env_data[512*trace_channel + 448 +: 32]);
    end
  endgenerate

  // pool word written, descriptor taken by the ring manager
  always @(posedge `TB_TRACE_CORE.decode_clk)
    if (trace_enabled && `TB_TRACE_CORE.envelope_buffer.a_valid)
      trace_write(`TB_TRACE_CORE.envelope_buffer.a_addr, `TB_TRACE_CORE.envelope_buffer.a_data);

  always @(posedge `TB_TRACE_CORE.link_clk)
    if (trace_enabled && `TB_TRACE_CORE.desc_valid && `TB_TRACE_CORE.desc_ready &&
        trace_pool_key[`TB_TRACE_CORE.desc_addr] >= 0)
      trace_at[trace_key_of(longint'(trace_pool_key[`TB_TRACE_CORE.desc_addr]), ST_DESC)] = $realtime;

  // frames offered to link_tx
  always @(posedge `TB_TRACE_CORE.link_clk)
    if (trace_enabled) begin
      trace_frame(`TB_TRACE_CORE.frm_valid, `TB_TRACE_CORE.frm_ready, `TB_TRACE_CORE.frm_type,
                  `TB_TRACE_CORE.frm_lane, `TB_TRACE_CORE.frm_payload);
      if (`TB_TRACE_CORE.link_rsp_valid && `TB_TRACE_CORE.link_rsp_ready)
        $fwrite(trace_fd, "frame %0.1f %0.1f response\n", $realtime, $realtime);
    end

  // Link pins: the bridge counts a frame in sequence and then takes it, with
  // no wait in between, so this block sees the frame just taken.
  always @(bridge.sequenced_total)
    if (trace_enabled && bridge.frame_words[0][7:0] == 8'(FT_ENVELOPE) && bridge.frame_words[1][7:0] == 8'd1 &&
        !bridge.frame_words[1][10])
      trace_entry({bridge.frame_words[8], bridge.frame_words[7], bridge.frame_words[6], bridge.frame_words[5],
                   bridge.frame_words[4], bridge.frame_words[3], bridge.frame_words[2], bridge.frame_words[1]},
                  bridge.last_envelope_time);

  function automatic void trace_entry(input logic [511:0] envelope, input real pin);
    int channel = int'(envelope[23:16]);
    bit line_b = envelope[11];
    logic [31:0] packet = envelope[63:32];
    logic [31:0] index = envelope[479:448];
    real phy, previous, at, total;
    bit over;
    phy = entry_lookup(2 * channel + int'(line_b), packet, index);
    if (phy < 0.0 || bridge.last_exemption == EXEMPT_LINK || bridge.last_exemption == EXEMPT_LOST) return;
    total = pin - phy;
    over = total > LAT_LIMIT_NS;
    trace_lines++;
    if (over) trace_over++;
    $fwrite(trace_fd, "entry %0.1f %0d %0d %s %0d %0d %0.1f", pin, int'(envelope[31:24]), channel,
            line_b ? "B" : "A", packet, index, phy);
    previous = phy;
    for (int s = 0; s < STAGES; s++) begin
      at = s == ST_PIN ? pin : trace_get(trace_key(s, channel, line_b, packet, index));
      if (at < 0.0) begin
        $fwrite(trace_fd, " -");
        continue;
      end
      // the key leaves before the entry's last byte, so it is shown against the PHY time
      if (s == ST_KEY) begin
        $fwrite(trace_fd, " %0.1f", at - phy);
        continue;
      end
      $fwrite(trace_fd, " %0.1f", at - previous);
      step_sum[s] += at - previous;
      if (at - previous > step_worst[s]) step_worst[s] = at - previous;
      if (over) step_over_sum[s] += at - previous;
      previous = at;
    end
    $fwrite(trace_fd, " %0.1f%s\n", total, over ? " over" : "");
    for (int s = 0; s < STAGES; s++) trace_at.delete(trace_key(s, channel, line_b, packet, index));
  endfunction

  task automatic trace_report();
    if (!trace_enabled) return;
    $display("trace: %0d live envelopes traced, %0d over %0.0f ns", trace_lines, trace_over, LAT_LIMIT_NS);
    if (trace_lines == 0) return;
    $display("trace: stage          mean ns   worst ns   mean over limit");
    for (int s = 0; s < STAGES; s++)
      if (s != ST_KEY)
        $display("trace: %s %9.1f %10.1f %17.1f", padded(stage_name(s), 12), step_sum[s] / trace_lines,
                 step_worst[s], trace_over > 0 ? step_over_sum[s] / trace_over : 0.0);
    $fclose(trace_fd);
  endtask
`else
  initial begin
    wait (settings_loaded);
    if ($test$plusargs("latency_trace"))
      fail(CAT_RUN, "+latency_trace needs the RTL probes of tb_probes.svh and Verilator");
  end

  task automatic trace_report();
  endtask
`endif

  // ==========================================================================
  // End of run
  // ==========================================================================
  initial begin
    int failed, passed;
    wait (settings_loaded);
    #(run_end_ns);
    $display("============================================================");
    note("tb_top: end of run");
    bridge.report();
    player.report();
    $display("phy: frames sent %0d %0d %0d %0d %0d %0d, entries timed %0d, joins seen %0d %0d %0d %0d %0d %0d",
             line[0].phy.frames_sent, line[1].phy.frames_sent, line[2].phy.frames_sent,
             line[3].phy.frames_sent, line[4].phy.frames_sent, line[5].phy.frames_sent,
             line[0].phy.entries_timed + line[1].phy.entries_timed + line[2].phy.entries_timed +
             line[3].phy.entries_timed + line[4].phy.entries_timed + line[5].phy.entries_timed,
             line[0].phy.joins_seen, line[1].phy.joins_seen, line[2].phy.joins_seen,
             line[3].phy.joins_seen, line[4].phy.joins_seen, line[5].phy.joins_seen);
    $display("sram: %0d reads, %0d writes, %0d bus clashes", sram.reads, sram.writes, sram.clashes);
    latency_report();
    trace_report();
    if (xcheck_enabled)
      $display("xcheck: %0d samples of every output from %0.0f ns", xcheck_samples, xcheck_from_ns);
    check(CAT_RUN, link_ready || bridge.alignments > 0, "the link never came up");
    if (!run_truncated) begin
      check(CAT_PHY, !groups_configured[0] || line[0].phy.joins_seen > 0, "line 0 sent no join");
      check(CAT_PHY, !groups_configured[1] || line[1].phy.joins_seen > 0, "line 1 sent no join");
      check(CAT_PHY, !groups_configured[2] || line[2].phy.joins_seen > 0, "line 2 sent no join");
      check(CAT_PHY, !groups_configured[3] || line[3].phy.joins_seen > 0, "line 3 sent no join");
      check(CAT_PHY, !groups_configured[4] || line[4].phy.joins_seen > 0, "line 4 sent no join");
      check(CAT_PHY, !groups_configured[5] || line[5].phy.joins_seen > 0, "line 5 sent no join");
    end
    if (xcheck_enabled) check(CAT_XCHECK, xcheck_samples > 0, "no output sampled");
`ifdef TB_VERDICT_CLK
    check(CAT_SRAM, verdicts_lost == 0,
          $sformatf("%0d verdicts written into a full verdict FIFO", verdicts_lost));
`endif

    // Outputs free of X while idle prove little, so the four-state run must
    // carry envelopes through the decoders, the SRAM and the link.
    if (xcheck_enabled) begin
      check(CAT_XCHECK, bridge.envelopes_written >= xcheck_min_envelopes,
            $sformatf("%0d data envelopes reached the rings during the four-state run, at least %0d needed",
                      bridge.envelopes_written, xcheck_min_envelopes));
      check(CAT_XCHECK, sram.reads > 0 && sram.writes > 0,
            $sformatf("SRAM bus saw %0d reads and %0d writes during the four-state run", sram.reads, sram.writes));
    end
    for (int c = 0; c < CATS; c++)
      if (check_pass[c] + check_fail[c] > 0)
        $display("checks: %s %9d passed %7d failed", padded(cat_name(c), 9), check_pass[c], check_fail[c]);
    if (bridge.capture_fd != 0) $fclose(bridge.capture_fd);
    failed = total_failed();
    passed = total_passed();
    $display("tb: %0d passed, %0d failed", passed, failed);
    $display("TB RESULT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
