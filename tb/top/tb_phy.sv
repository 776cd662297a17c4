// ============================================================================
// tb_phy.sv  RGMII PHY model with drifting receive clock
// ============================================================================
`timescale 1ns / 1ps

module tb_phy
  import tb_pkg::*;
#(
  parameter int LINE = 0
) (
  output wire       rxc,
  output reg        rx_ctl,
  output reg  [3:0] rxd,
  input  wire       txc,
  input  wire       tx_ctl,
  input  wire [3:0] txd,
  input  wire       phy_reset_n
);

  localparam int  MAX_BYTES  = 4096;
  localparam int  MAX_ENTRIES = 256;
  localparam real RXC_DELAY  = 2.0;
  localparam real TXC_DELAY  = 2.0;
  localparam real DOWN_HOLD  = 1000.0;

  // ==========================================================================
  // Receive clock
  // ==========================================================================
  // Lines with a drift from the scenario also wander slowly around it, by a
  // quarter of the drift and at most 20 ppm, over a 200 us triangle. Lines
  // without drift stay exact, because the generator leaves them no slack
  // between back-to-back frames.
  reg  clock_internal = 1'b0;
  reg  clock_on = 1'b1;
  bit  clock_stops_when_down = 1;
  real ppm_base = 0.0;
  real ppm_wander = 0.0;

  function automatic real ppm_now();
    real phase, tri_wave;
    if (ppm_base == 0.0) return 0.0;
    phase = $realtime / 200000.0;
    phase = phase - $floor(phase);
    tri_wave = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
    return ppm_base + ppm_wander * tri_wave;
  endfunction

  initial begin : clock_source
    real half;
    wait (settings_loaded);
    if ($test$plusargs("phy_clock_runs")) clock_stops_when_down = 0;
    ppm_base = line_drift_ppm[LINE];
    ppm_wander = ppm_base < 0 ? -ppm_base / 4.0 : ppm_base / 4.0;
    if (ppm_wander > 20.0) ppm_wander = 20.0;
    #(0.37 + 1.13 * LINE);
    forever begin
      if (clock_on) begin
        half = 4.0 / (1.0 + ppm_now() * 1.0e-6);
        clock_internal = 1'b1;
        #(half);
        clock_internal = 1'b0;
        #(half);
      end else begin
        wait (clock_on);
      end
    end
  end

  // clock delayed into the data eye
  assign #(RXC_DELAY) rxc = clock_internal;

  // ==========================================================================
  // Receive stream from the line file
  // ==========================================================================
  reg [8:0] symbols [0:MAX_BYTES-1];
  int       symbol_count;

  int          entry_count;
  int          entry_end   [0:MAX_ENTRIES-1];
  logic [31:0] entry_index [0:MAX_ENTRIES-1];
  logic [31:0] entry_packet;

  bit       link_up = 1'b1;
  reg [7:0] current_byte = 8'h00;
  reg       current_dv = 1'b0;
  reg       current_er = 1'b0;
  int       frames_sent = 0;
  real      frame_ends [$];
  int       entries_timed = 0;
  int       entries_cut = 0;

  function automatic logic [3:0] status_nibble();
    // full duplex, 125 MHz, link state
    return {1'b1, 2'b10, link_up};
  endfunction

  function automatic int frames_ended_since(input real from_ns);
    int count;
    count = 0;
    foreach (frame_ends[i]) if (frame_ends[i] >= from_ns) count++;
    return count;
  endfunction

  function automatic int frame_byte(input int at);
    return (at < symbol_count) ? int'(symbols[at][7:0]) : 0;
  endfunction

  function automatic int frame_le(input int at, input int width);
    int value = 0;
    for (int i = width - 1; i >= 0; i--) value = (value << 8) | frame_byte(at + i);
    return value;
  endfunction

  // Entry ends of one frame, for the latency check. The decode follows the
  // wire format with the template table as reset, and keeps the entries that
  // the decoder sends before a malformed message ends the packet. An entry
  // whose last byte lies past the UDP payload gets end -1 and is recorded as
  // cut short.
  localparam int MESSAGE_LIMIT = 2047;

  task automatic find_entries();
    int start, ip, udp, payload, payload_size, position, size, message_end, block, template_id;
    int group, entry_length, count, offset, index;
    bit stopped;
    entry_count = 0;
    start = -1;
    for (int i = 0; i < 8 && i < symbol_count; i++)
      if (symbols[i][7:0] == 8'hD5) begin
        start = i + 1;
        break;
      end
    if (start < 0) return;
    if (frame_byte(start + 12) != 8'h08 || frame_byte(start + 13) != 8'h00) return;
    ip = start + 14;
    if (frame_byte(ip) >> 4 != 4 || frame_byte(ip + 9) != 17) return;
    udp = ip + 4 * (frame_byte(ip) & 15);
    payload = udp + 8;
    payload_size = (frame_byte(udp + 4) << 8 | frame_byte(udp + 5)) - 8;
    if (payload_size < 12) return;
    entry_packet = frame_le(payload, 4);

    // positions count from the start of the UDP payload
    position = 12;
    index = 0;
    stopped = 0;
    while (position < payload_size && !stopped) begin
      if (position + 10 > payload_size) break;
      size = frame_le(payload + position, 2);
      if (size < 32) break;
      message_end = position + size < MESSAGE_LIMIT ? position + size : MESSAGE_LIMIT;
      block       = frame_le(payload + position + 2, 2);
      template_id = frame_le(payload + position + 4, 2);
      if (frame_le(payload + position + 6, 2) != 1 || frame_le(payload + position + 8, 2) != 1 ||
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
      if (group + 3 > payload_size) break;
      entry_length = frame_le(payload + group, 2);
      count = frame_byte(payload + group + 2);
      if (entry_length < 32 || entry_length > 255 || (count > 0 && group + 3 + entry_length > message_end))
        break;
      for (int k = 0; k < count; k++) begin
        offset = group + 3 + k * entry_length;
        if (offset + entry_length > message_end) begin
          stopped = 1;
          break;
        end
        if (offset + 8 > payload_size) break;
        if (entry_count < MAX_ENTRIES) begin
          entry_end[entry_count] = offset + entry_length > payload_size ? -1 : payload + offset + entry_length - 1;
          entry_index[entry_count] = index;
          entry_count++;
        end
        index++;
      end
      position = message_end;
    end
  endtask

  // the high nibble follows the low one on the falling edge
  always @(negedge clock_internal) begin
    rxd    <= current_dv ? current_byte[7:4] : status_nibble();
    rx_ctl <= current_dv ^ current_er;
  end

  task automatic drive_idle();
    current_dv = 1'b0;
    current_er = 1'b0;
    rxd    <= status_nibble();
    rx_ctl <= 1'b0;
  endtask

  initial begin : stream
    int    fd, got, next_entry;
    logic [63:0] time_field, op_field, count_field, up_time;
    real   at, down_since;
    string path;
    rx_ctl = 1'b0;
    rxd = 4'b1101;
    wait (settings_loaded);
    path = $sformatf("%s/line%0d.txt", case_dir, LINE);
    fd = $fopen(path, "r");
    if (fd == 0) fail(CAT_RUN, $sformatf("cannot open %s", path));
    @(posedge clock_internal);
    drive_idle();
    while (fd != 0) begin
      got = $fscanf(fd, "%h", time_field);
      if (got != 1) break;
      got = $fscanf(fd, "%h %h", op_field, count_field);
      if (got != 2 || count_field > MAX_BYTES) begin
        fail(CAT_RUN, $sformatf("line%0d.txt: record at %0d ns cannot be parsed", LINE, time_field));
        break;
      end
      symbol_count = int'(count_field);
      for (int i = 0; i < symbol_count; i++) begin
        got = $fscanf(fd, "%h", symbols[i]);
        if (got != 1) begin
          fail(CAT_RUN, $sformatf("line%0d.txt: frame at %0d ns is short", LINE, time_field));
          symbol_count = i;
          op_field = 3;
          break;
        end
      end
      if (op_field == 3) break;
      at = real'(time_field);

      case (op_field)
        0: begin
          // the generator writes a frame that starts as the link comes up
          // ahead of the link-up record of the same time
          if (!link_up) begin
            got = $fscanf(fd, "%h %h %h", up_time, op_field, count_field);
            if (got == 3 && up_time == time_field && op_field == 2 && count_field == 0) begin
              if (!clock_on) clock_on = 1'b1;
              @(posedge clock_internal);
              link_up = 1'b1;
              drive_idle();
            end else begin
              fail(CAT_RUN, $sformatf("line%0d.txt: frame at %0d ns while the link is down", LINE, time_field));
            end
          end
          while ($realtime < at) @(posedge clock_internal);
          find_entries();
          next_entry = 0;
          for (int i = 0; i < symbol_count; i++) begin
            current_byte = symbols[i][7:0];
            current_er   = symbols[i][8];
            current_dv   = 1'b1;
            rxd    <= current_byte[3:0];
            rx_ctl <= 1'b1;
            @(posedge clock_internal);
            while (next_entry < entry_count && entry_end[next_entry] >= 0 && entry_end[next_entry] <= i) begin
              if (entry_end[next_entry] == i) begin
                entry_record(LINE, entry_packet, entry_index[next_entry], $realtime);
                entries_timed++;
              end
              next_entry++;
            end
          end

          // entries whose last byte never came
          for (int k = next_entry; k < entry_count; k++) begin
            entry_record(LINE, entry_packet, entry_index[k], ENTRY_CUT);
            entries_cut++;
          end
          drive_idle();
          frames_sent++;
          frame_ends.push_back($realtime);
        end
        1: begin
          while ($realtime < at) @(posedge clock_internal);
          link_up = 1'b0;
          drive_idle();
          down_since = $realtime;
          if (clock_stops_when_down) begin
            while ($realtime < down_since + DOWN_HOLD) @(posedge clock_internal);
            clock_on = 1'b0;
          end
        end
        2: begin
          if ($realtime < at) #(at - $realtime);
          if (!clock_on) clock_on = 1'b1;
          @(posedge clock_internal);
          link_up = 1'b1;
          drive_idle();
        end
        default: fail(CAT_RUN, $sformatf("line%0d.txt: unknown record %0d", LINE, op_field));
      endcase
    end
    if (fd != 0) $fclose(fd);
  end

  // ==========================================================================
  // PHY reset
  // ==========================================================================
  always @(phy_reset_n)
    if (traffic_started && phy_reset_n !== 1'b1)
      fail(CAT_PHY, $sformatf("line %0d: phy_reset_n is %b during traffic", LINE, phy_reset_n));

  // ==========================================================================
  // Transmit side: join frames from the card
  // ==========================================================================
  reg [7:0] tx_bytes [0:MAX_BYTES-1];
  int       tx_count = 0;
  reg [3:0] tx_low;
  reg       tx_enable = 1'b0;
  reg       tx_enable_last = 1'b0;
  bit       tx_error = 0;
  int       joins_seen = 0;
  logic [31:0] joined_group = 32'd0;

  always @(posedge txc) begin
    #(TXC_DELAY);
    tx_low    = txd;
    tx_enable = tx_ctl;
  end

  always @(negedge txc) begin
    #(TXC_DELAY);
    if (tx_enable === 1'b1) begin
      if (tx_ctl !== 1'b1) tx_error = 1;
      if (tx_count < MAX_BYTES) tx_bytes[tx_count] = {txd, tx_low};
      tx_count++;
    end else if (tx_enable_last === 1'b1) begin
      decode_transmit();
      tx_count = 0;
      tx_error = 0;
    end else if (traffic_started && (tx_enable !== 1'b0 || tx_ctl !== 1'b0)) begin
      fail(CAT_PHY, $sformatf("line %0d: TX_CTL is %b/%b outside a frame", LINE, tx_enable, tx_ctl));
    end
    tx_enable_last = tx_enable;
  end

  function automatic int tx_byte(input int at);
    return (at < tx_count) ? int'(tx_bytes[at]) : 0;
  endfunction

  function automatic logic [31:0] tx_word(input int at);
    return {tx_bytes[at], tx_bytes[at+1], tx_bytes[at+2], tx_bytes[at+3]};
  endfunction

  function automatic int ones_sum(input int from, input int length);
    int sum = 0;
    for (int i = 0; i < length; i += 2)
      sum += (tx_byte(from + i) << 8) | (i + 1 < length ? tx_byte(from + i + 1) : 0);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    return sum;
  endfunction

  task automatic decode_transmit();
    int start, ip, ihl, total, igmp, igmp_length;
    logic [31:0] crc, fcs, group;
    string what;
    start = -1;
    for (int i = 0; i < 8 && i < tx_count; i++)
      if (tx_bytes[i] == 8'hD5) begin
        start = i + 1;
        break;
      end
    if (tx_error || start < 0 || tx_count - start < 64) begin
      fail(CAT_PHY, $sformatf("line %0d: transmit frame of %0d bytes without SFD, short or with TX_ER",
                              LINE, tx_count));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = start; i < tx_count - 4; i++) crc = crc32_byte(crc, tx_bytes[i]);
    fcs = {tx_bytes[tx_count-1], tx_bytes[tx_count-2], tx_bytes[tx_count-3], tx_bytes[tx_count-4]};
    check(CAT_PHY, ~crc == fcs, $sformatf("line %0d: join frame FCS %h, computed %h", LINE, fcs, ~crc));

    ip = start + 14;
    ihl = tx_byte(ip) & 15;
    total = tx_byte(ip + 2) << 8 | tx_byte(ip + 3);
    check(CAT_PHY, tx_byte(start + 12) == 8'h08 && tx_byte(start + 13) == 8'h00 &&
                   tx_byte(ip) >> 4 == 4 && ihl >= 5 && tx_byte(ip + 9) == 2,
          $sformatf("line %0d: transmit frame is not IPv4 IGMP", LINE));
    check(CAT_PHY, ones_sum(ip, 4 * ihl) == 16'hFFFF,
          $sformatf("line %0d: join frame IPv4 header checksum wrong", LINE));
    igmp = ip + 4 * ihl;
    igmp_length = total - 4 * ihl;
    check(CAT_PHY, igmp_length >= 8 && ones_sum(igmp, igmp_length) == 16'hFFFF,
          $sformatf("line %0d: IGMP checksum wrong (length %0d)", LINE, igmp_length));

    case (tx_byte(igmp))
      8'h16:   what = "v2 report";
      8'h17:   what = "v2 leave";
      8'h22:   what = "v3 report";
      default: what = $sformatf("type %02h", tx_byte(igmp));
    endcase
    group = tx_word(tx_byte(igmp) == 8'h22 ? igmp + 12 : igmp + 4);
    if (tx_byte(igmp) == 8'h16 || tx_byte(igmp) == 8'h17)
      check(CAT_PHY, tx_byte(start) == 8'h01 && tx_byte(start + 1) == 8'h00 && tx_byte(start + 2) == 8'h5E &&
                     tx_byte(start + 3) == {1'b0, group[22:16]} && tx_byte(start + 4) == group[15:8] &&
                     tx_byte(start + 5) == group[7:0],
            $sformatf("line %0d: join destination MAC does not match group %0d.%0d.%0d.%0d",
                      LINE, group[31:24], group[23:16], group[15:8], group[7:0]));
    joins_seen++;
    joined_group = group;
    note($sformatf("line %0d: IGMP %s, group %0d.%0d.%0d.%0d, source %0d.%0d.%0d.%0d, %0d bytes",
                   LINE, what, group[31:24], group[23:16], group[15:8], group[7:0],
                   tx_byte(ip + 12), tx_byte(ip + 13), tx_byte(ip + 14), tx_byte(ip + 15), tx_count - start));
  endtask

endmodule
