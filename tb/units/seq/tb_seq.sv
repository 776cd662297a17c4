// ============================================================================
// tb_seq.sv  Sequence checkers and SRAM controller unit testbench
// ============================================================================
`timescale 1ns / 1ps

// Message built only on a miss, because these run on every transfer
`define CHECK_QUIET(cond, msg) begin if (cond) quiet_ok++; else check(1'b0, msg); end

module tb_seq;

  localparam int SCHED   = 16384;
  localparam int MAXL    = 16384;
  localparam int ENTRIES = 262144;

  // ==========================================================================
  // Clocks and resets, wired as the crossings are in the core
  // ==========================================================================
  logic decode_clk = 1'b0;
  logic sys_clk    = 1'b0;
  logic decode_rst = 1'b1;
  logic sys_rst    = 1'b1;

  always #5.333 decode_clk = ~decode_clk;
  initial begin
    #1.3;
    forever #4.0 sys_clk = ~sys_clk;
  end

  // The checkers and both sides of their crossings see either reset
  logic check_decode_rst = 1'b1;
  logic check_sys_rst    = 1'b1;
  always @(posedge decode_clk or posedge decode_rst or posedge sys_rst)
    if (decode_rst || sys_rst) check_decode_rst <= 1'b1;
    else check_decode_rst <= 1'b0;
  always @(posedge sys_clk or posedge decode_rst or posedge sys_rst)
    if (decode_rst || sys_rst) check_sys_rst <= 1'b1;
    else check_sys_rst <= 1'b0;

  // ==========================================================================
  // DUT: three checkers, their crossings and the SRAM controller
  // ==========================================================================
  logic         item_valid [0:2];
  logic [1:0]   item_ctx   [0:2];
  logic [2:0]   item_kind  [0:2];
  logic [433:0] item_data  [0:2];
  wire          reissue_go [0:2];
  wire          creq_valid [0:2];
  wire          creq_ready [0:2];
  wire  [87:0]  creq_data  [0:2];
  wire          cvrd_valid [0:2];
  wire          cvrd_ready [0:2];
  wire  [69:0]  cvrd_data  [0:2];
  wire          chk_valid  [0:2];
  wire  [1:0]   chk_ctx    [0:2];
  wire  [2:0]   chk_kind   [0:2];
  wire  [433:0] chk_data   [0:2];
  wire  [7:0]   chk_flags  [0:2];
  wire          tok_req    [0:2];
  logic         tok_gnt    [0:2];
  wire          tok_free   [0:2];
  wire  [9:0]   check_stat [0:2];

  wire  [2:0]   fifo_req_valid, fifo_req_ready;
  wire  [263:0] fifo_req_data;
  wire  [2:0]   fifo_vrd_ready;
  wire  [2:0]   treq_valid, treq_ready;
  wire  [263:0] treq_data;
  wire  [2:0]   tvrd_valid, tvrd_ready;
  wire  [209:0] tvrd_data;

  // The controller alone can be driven from the testbench, because the
  // checkers cannot bring a lookup to every head in every cycle
  bit           direct = 1'b0;
  logic [2:0]   direct_valid = 3'b000;
  logic [263:0] direct_data = '0;
  assign treq_valid     = direct ? direct_valid : fifo_req_valid;
  assign treq_data      = direct ? direct_data : fifo_req_data;
  assign fifo_req_ready = direct ? 3'b000 : treq_ready;
  assign tvrd_ready     = direct ? 3'b111 : fifo_vrd_ready;

  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_addr  = 16'd0;
  logic [31:0]  cfg_data  = 32'd0;
  wire  [35:0]  table_rdata;
  wire          table_busy;
  wire  [17:0]  sram_addr;
  wire          sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_cke_n;
  wire  [3:0]   sram_bw_n;
  wire  [35:0]  sram_wdata;
  wire          sram_wdata_oe;
  logic [35:0]  sram_rdata = 36'd0;
  wire  [7:0]   sram_stat;

  initial
    for (int c = 0; c < 3; c++) begin
      item_valid[c] = 1'b0;
      item_ctx[c]   = 2'd0;
      item_kind[c]  = 3'd0;
      item_data[c]  = '0;
      tok_gnt[c]    = 1'b0;
    end

  genvar channel;
  generate
    for (channel = 0; channel < 3; channel++) begin : lane
      seq_check u_check (
        .clk(decode_clk), .rst(check_decode_rst),
        .item_valid(item_valid[channel]), .item_ctx(item_ctx[channel]),
        .item_kind(item_kind[channel]), .item_data(item_data[channel]),
        .reissue_go(reissue_go[channel]),
        .req_valid(creq_valid[channel]), .req_ready(creq_ready[channel]), .req_data(creq_data[channel]),
        .vrd_valid(cvrd_valid[channel]), .vrd_ready(cvrd_ready[channel]), .vrd_data(cvrd_data[channel]),
        .chk_valid(chk_valid[channel]), .chk_ctx(chk_ctx[channel]), .chk_kind(chk_kind[channel]),
        .chk_data(chk_data[channel]), .chk_flags(chk_flags[channel]),
        .tok_req(tok_req[channel]), .tok_gnt(tok_gnt[channel]), .tok_free(tok_free[channel]),
        .cfg_valid(1'b0), .cfg_addr(16'd0), .cfg_data(32'd0),
        .stat(check_stat[channel])
      );

      async_fifo #(.WIDTH(88), .DEPTH_LOG2(4)) u_request (
        .wr_clk(decode_clk), .wr_rst(check_decode_rst),
        .wr_valid(creq_valid[channel]), .wr_ready(creq_ready[channel]), .wr_data(creq_data[channel]),
        .rd_clk(sys_clk), .rd_rst(check_sys_rst),
        .rd_valid(fifo_req_valid[channel]), .rd_ready(fifo_req_ready[channel]),
        .rd_data(fifo_req_data[88*channel +: 88])
      );

      async_fifo #(.WIDTH(70), .DEPTH_LOG2(4)) u_verdict (
        .wr_clk(sys_clk), .wr_rst(check_sys_rst),
        .wr_valid(tvrd_valid[channel] && !direct), .wr_ready(fifo_vrd_ready[channel]),
        .wr_data(tvrd_data[70*channel +: 70]),
        .rd_clk(decode_clk), .rd_rst(check_decode_rst),
        .rd_valid(cvrd_valid[channel]), .rd_ready(cvrd_ready[channel]), .rd_data(cvrd_data[channel])
      );
    end
  endgenerate

  // As in feed_core, the controller is reset with the checkers' side of the
  // crossings.
  sram_ctrl u_sram (
    .clk(sys_clk), .rst(check_sys_rst),
    .req_valid(treq_valid), .req_ready(treq_ready), .req_data(treq_data),
    .vrd_valid(tvrd_valid), .vrd_ready(tvrd_ready), .vrd_data(tvrd_data),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .table_rdata(table_rdata), .table_busy(table_busy),
    .addr(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n),
    .bw_n(sram_bw_n), .cke_n(sram_cke_n), .wdata(sram_wdata), .wdata_oe(sram_wdata_oe),
    .rdata(sram_rdata), .stat(sram_stat)
  );

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  int    passed = 0;
  int    failed = 0;
  int    fail_prints = 0;
  int    quiet_ok = 0;
  string test_name = "init";

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      fail_prints++;
      if (fail_prints <= 300) $display("FAIL [%s] %s", test_name, what);
    end
  endfunction

  task automatic begin_test(input string name);
    if (quiet_ok != 0) passed++;
    quiet_ok = 0;
    test_name = name;
    $display("INFO [%s] start at %0t", name, $time);
  endtask

  // ==========================================================================
  // Pipelined SRAM behind the sram_io contract
  // ==========================================================================
  // A command in cycle t takes its write data in t+2 and returns read data
  // in t+4. Two read behaviours are modelled. By default a read returns the
  // array as it is at its command, so a write issued less than three cycles
  // before it is not seen and the controller must forward. With
  // sram_coherent set, a read returns every write issued before it, as an
  // SRAM with its own address comparators does.
  logic [35:0] sram_mem [0:ENTRIES-1];
  int          sys_cycle = 0;
  logic [17:0] wr_addr_pipe [0:3];
  bit          wr_pipe      [0:3];
  logic [17:0] rd_addr_pipe [0:3];
  bit          rd_pipe      [0:3];
  bit          last_was_write = 1'b0;
  int          bus_errors = 0;
  int          read_after_write = 0;
  int          sram_reads = 0;
  int          sram_writes = 0;
  bit          sram_coherent = 1'b0;
  logic [35:0] rd_value_pipe [0:3];

  initial
    for (int i = 0; i < 4; i++) begin
      rd_pipe[i] = 1'b0;
      wr_pipe[i] = 1'b0;
    end

  always @(posedge sys_clk) begin
    bit command, write;
    logic [35:0] captured;
    sys_cycle++;
    captured = sram_mem[sram_addr];
    command = !sram_ce_n && !sram_cke_n && !sram_adv_ld && !sys_rst;
    write = command && !sram_we_n;

    sram_rdata <= !rd_pipe[2] ? 36'hF_FFFF_FFFF :
                  sram_coherent ? sram_mem[rd_addr_pipe[2]] : rd_value_pipe[2];

    if (wr_pipe[1]) begin
      if (!sram_wdata_oe) bus_errors++;
      sram_mem[wr_addr_pipe[1]] = sram_wdata;
      sram_writes++;
    end else if (sram_wdata_oe && !sys_rst) bus_errors++;

    for (int i = 3; i > 0; i--) begin
      wr_pipe[i] = wr_pipe[i-1];
      wr_addr_pipe[i] = wr_addr_pipe[i-1];
      rd_pipe[i] = rd_pipe[i-1];
      rd_addr_pipe[i] = rd_addr_pipe[i-1];
      rd_value_pipe[i] = rd_value_pipe[i-1];
    end
    wr_pipe[0] = write;
    wr_addr_pipe[0] = sram_addr;
    rd_pipe[0] = command && sram_we_n;
    rd_addr_pipe[0] = sram_addr;
    rd_value_pipe[0] = captured;

    if (command && sram_we_n) begin
      sram_reads++;
      if (last_was_write) begin
        if (read_after_write < 3)
          $display("INFO [%s] read of %0d in the clock after a write, sys_clk cycle %0d", test_name, sram_addr, sys_cycle);
        read_after_write++;
      end
    end
    if (write && sram_bw_n != 4'b0000) bus_errors++;
    last_was_write = write;
  end

  // ==========================================================================
  // Item schedule, per channel
  // ==========================================================================
  logic [438:0] sched_item [0:2][0:SCHED-1];
  bit           sched_used [0:2][0:SCHED-1];
  int           sched_pos  [0:2];
  int           sched_end  [0:2];
  int           decode_cycle = 0;

  function automatic int place(input int c, input int at, input [1:0] ctx, input [2:0] kind,
                               input [433:0] data);
    int slot;
    slot = at;
    while (slot < SCHED && sched_used[c][slot]) slot++;
    if (slot >= SCHED) begin
      check(1'b0, "item schedule overflow");
      return SCHED - 1;
    end
    sched_used[c][slot] = 1'b1;
    sched_item[c][slot] = {ctx, kind, data};
    if (slot + 1 > sched_end[c]) sched_end[c] = slot + 1;
    return slot;
  endfunction

  // joined walk entries, read in the checkers
  int joins_seen = 0;
  always @(posedge decode_clk)
    if (!check_decode_rst &&
        (lane[0].u_check.join_valid || lane[1].u_check.join_valid || lane[2].u_check.join_valid))
      joins_seen++;

  always @(posedge decode_clk) begin
    decode_cycle++;
    for (int c = 0; c < 3; c++) begin
      if (sched_pos[c] < sched_end[c]) begin
        logic [438:0] item;
        if (sched_used[c][sched_pos[c]]) begin
          item = sched_item[c][sched_pos[c]];
          note_driven(c, item);
          item_valid[c] <= 1'b1;
          item_ctx[c]   <= item[438:437];
          item_kind[c]  <= item[436:434];
          item_data[c]  <= item[433:0];
          sched_used[c][sched_pos[c]] = 1'b0;
        end else item_valid[c] <= 1'b0;
        sched_pos[c]++;
      end else item_valid[c] <= 1'b0;
    end
  end

  // Restarts every schedule at the next clock
  function automatic void schedule_clear();
    for (int c = 0; c < 3; c++) begin
      sched_pos[c] = 0;
      sched_end[c] = 0;
      for (int i = 0; i < SCHED; i++) sched_used[c][i] = 1'b0;
    end
  endfunction

  function automatic bit schedule_done();
    return sched_pos[0] >= sched_end[0] && sched_pos[1] >= sched_end[1] && sched_pos[2] >= sched_end[2];
  endfunction

  // ==========================================================================
  // Items
  // ==========================================================================
  int entry_serial = 1;

  function automatic [433:0] start_item(input [31:0] packet, input bit line);
    logic [433:0] d;
    d = '0;
    d[351:320] = 32'h1000 + packet;
    d[431:400] = packet;
    d[432] = line;
    return d;
  endfunction

  // Bits the key does not use carry the entry's serial and a cut-short mark
  // for the scoreboard
  function automatic [433:0] key_item(input [31:0] packet, input bit line, input [31:0] instrument,
                                      input [31:0] seq_number, input int serial, input bit cut);
    logic [433:0] d;
    d = '0;
    d[31:0] = instrument;
    d[63:32] = seq_number;
    d[383:352] = serial;
    d[319] = cut;
    d[431:400] = packet;
    d[432] = line;
    return d;
  endfunction

  function automatic [433:0] entry_item(input [31:0] packet, input bit line, input [31:0] instrument,
                                        input [31:0] seq_number, input int serial);
    logic [433:0] d;
    d = '0;
    d[31:0] = instrument;
    d[63:32] = seq_number;
    for (int k = 2; k < 11; k++) d[32*k +: 32] = serial * 32'h0101_0007 + k;
    d[383:352] = serial;
    d[399:384] = 16'd1;
    d[431:400] = packet;
    d[432] = line;
    return d;
  endfunction

  function automatic [433:0] end_item(input [31:0] packet, input bit line, input [1:0] status);
    logic [433:0] d;
    d = '0;
    d[1:0] = status;
    d[431:400] = packet;
    d[432] = line;
    return d;
  endfunction

  // Expected records, per channel in key order
  int          key_count  [0:2];
  logic [31:0] key_inst   [0:2][0:MAXL-1];
  logic [31:0] key_seq    [0:2][0:MAXL-1];
  logic [31:0] key_packet [0:2][0:MAXL-1];
  int          key_ctx    [0:2][0:MAXL-1];
  int          key_serial [0:2][0:MAXL-1];
  bit          key_line   [0:2][0:MAXL-1];
  bit          key_cut    [0:2][0:MAXL-1];
  int          serial_key [0:MAXL-1];
  int          serial_chan [0:MAXL-1];

  // Places one packet: start, then a key every spacing clocks with its entry
  // gap clocks later, then the end. Returns the slot of the end.
  logic [31:0] insts [0:63];
  logic [31:0] seqs  [0:63];

  // The instruments and sequence numbers are taken from insts and seqs
  function automatic int put_packet(input int c, input int ctx, input int at, input [31:0] packet,
                                    input bit line, input int count, input [1:0] status,
                                    input int spacing, input int gap, input int cut_after);
    int slot, key_slot, n;
    slot = place(c, at, ctx[1:0], 3'd1, start_item(packet, line));
    for (int i = 0; i < count; i++) begin
      key_slot = place(c, slot + 1 + ((i == 0) ? 0 : spacing - 1), ctx[1:0], 3'd2,
                       key_item(packet, line, insts[i], seqs[i], entry_serial, i >= cut_after));
      slot = key_slot;
      serial_chan[entry_serial] = c;
      if (i < cut_after)
        slot = place(c, key_slot + gap, ctx[1:0], 3'd3,
                     entry_item(packet, line, insts[i], seqs[i], entry_serial));
      entry_serial++;
    end
    slot = place(c, slot + 1, ctx[1:0], 3'd4, end_item(packet, line, status));
    return slot;
  endfunction

  // ==========================================================================
  // Table model for the checks: subscription and owner as configured
  // ==========================================================================
  bit          attr_sub   [0:ENTRIES-1];
  logic [1:0]  attr_owner [0:ENTRIES-1];
  bit          attr_loose [0:ENTRIES-1];
  logic [32:0] chain      [0:ENTRIES-1];

  // Pending restores of the checkers, in request order
  logic [17:0] rest_inst [$];
  logic [65:0] rest_value [$];

  task automatic table_set(input int instrument, input [31:0] seq_number, input bit seen, input bit sub,
                           input [1:0] owner);
    sram_mem[instrument] = {owner, sub, seen, seq_number};
    attr_sub[instrument] = sub;
    attr_owner[instrument] = owner;
    attr_loose[instrument] = 1'b0;
    chain[instrument] = {seen, seq_number};
  endtask

  function automatic [32:0] apply_restore(input [32:0] value, input [65:0] restore);
    // restore = {aseen, aseq, seen, seq}
    if (value == {restore[65], restore[64:33]}) return restore[32:0];
    return value;
  endfunction

  // ==========================================================================
  // Request, verdict and checked-stream monitors
  // ==========================================================================
  int          req_count   [0:2];
  int          look_count  [0:2];
  int          look_key    [0:2][0:MAXL-1];
  logic [87:0] look_req    [0:2][0:MAXL-1];
  int          look_code   [0:2][0:MAXL-1];
  logic [69:0] look_vrd    [0:2][0:MAXL-1];
  int          look_vcycle [0:2][0:MAXL-1];
  int          look_rcycle [0:2][0:MAXL-1];
  int          vrd_count   [0:2];
  int          next_key    [0:2];
  int          restores    [0:2];
  logic [87:0] restore_req   [0:2][0:MAXL-1];
  int          restore_cycle [0:2][0:MAXL-1];
  int          end_cycle     [0:2][0:1];
  logic [433:0] reissue_entries [0:2][0:1023];
  int           reissue_head [0:2];
  int           reissue_tail [0:2];
  int          chk_entries [0:2];
  int          chk_ends    [0:2];
  int          next_out    [0:2];
  int          check_errors = 0;
  int          key_cycle   [0:2][0:MAXL-1];
  int          q_lookup_before_restore = 0;
  int          restore_first_cycle [0:2];
  int          restore_last_cycle  [0:2];
  bit          restore_5000_sent = 1'b0;

  task automatic clear_monitors();
    for (int c = 0; c < 3; c++) begin
      req_count[c] = 0;
      look_count[c] = 0;
      vrd_count[c] = 0;
      next_key[c] = 0;
      restores[c] = 0;
      chk_entries[c] = 0;
      chk_ends[c] = 0;
      next_out[c] = 0;
      key_count[c] = 0;
      reissue_head[c] = 0;
      reissue_tail[c] = 0;
    end
    rest_inst.delete();
    rest_value.delete();
  endtask

  function automatic int expected_code(input int c, input logic [87:0] request, input logic [32:0] prior);
    logic [31:0] last, seq_number;
    logic [17:0] instrument;
    bit sub;
    instrument = request[21:4];
    seq_number = request[53:22];
    last = prior[31:0];
    sub = attr_sub[instrument];
    if (!request[3] || attr_owner[instrument] != c[1:0]) return 5;
    if (!prior[32]) return sub ? 0 : 4;
    if (seq_number == last + 1) return sub ? 0 : 4;
    if (seq_number > last) return sub ? 1 : 4;
    if (request[2]) return sub ? 2 : 4;
    return 3;
  endfunction

  function automatic bit expected_write(input int c, input logic [87:0] request, input logic [32:0] prior);
    if (!request[3] || attr_owner[request[21:4]] != c[1:0]) return 1'b0;
    return !prior[32] || request[53:22] > prior[31:0];
  endfunction

  always @(posedge decode_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!check_decode_rst && creq_valid[c] && creq_ready[c]) begin
        logic [87:0] r;
        r = creq_data[c];
        req_count[c]++;
        if (r[1:0] == 2'd1) begin
          int n, k;
          n = look_count[c];
          look_req[c][n] = r;
          look_rcycle[c][n] = decode_cycle;
          look_code[c][n] = -1;
          // The oldest reissue entry when it matches, else the next
          // first-copy key; keys passed over never got a lookup
          k = -1;
          if (reissue_tail[c] != reissue_head[c] && r[2]) begin
            logic [433:0] e;
            e = reissue_entries[c][reissue_head[c] % 1024];
            if (e[17:0] == r[21:4] && e[63:32] == r[53:22]) begin
              k = -2 - e[383:352];
              reissue_head[c]++;
            end
          end
          if (k == -1) begin
            int j;
            j = next_key[c];
            while (j < key_count[c] && j < next_key[c] + 32 &&
                   !(key_inst[c][j][17:0] == r[21:4] && key_seq[c][j] == r[53:22])) j++;
            if (j < key_count[c] && j < next_key[c] + 32) begin
              for (int m = next_key[c]; m < j; m++)
                check(1'b0, $sformatf("channel %0d key %0d:%0d of packet %0d got no lookup", c,
                                      key_inst[c][m], key_seq[c][m], key_packet[c][m]));
              k = j;
              next_key[c] = j + 1;
            end
          end
          if (k == -1)
            check(1'b0, $sformatf("channel %0d lookup of %0d:%0d (late %b) matches no key in order (%0d reissue entries waiting)",
                                  c, r[21:4], r[53:22], r[2], reissue_tail[c] - reissue_head[c]));
          look_key[c][n] = k;
          if (k >= 0 && c == 1 && key_packet[c][k] == 301 && r[21:4] == 5000 && !restore_5000_sent)
            q_lookup_before_restore++;
          `CHECK_QUIET(r[3] == (k >= 0 ? key_inst[c][k] < ENTRIES : 1'b1),
                       $sformatf("channel %0d lookup inrng bit %b", c, r[3]));
          look_count[c]++;
        end else if (r[1:0] == 2'd2) begin
          if (restores[c] == 0) restore_first_cycle[c] = decode_cycle;
          restore_last_cycle[c] = decode_cycle;
          if (restores[c] < MAXL) begin
            restore_req[c][restores[c]] = r;
            restore_cycle[c][restores[c]] = decode_cycle;
          end
          restores[c]++;
          if (r[21:4] == 5000) restore_5000_sent = 1'b1;
          rest_inst.push_back(r[21:4]);
          rest_value.push_back({r[87], r[86:55], r[54], r[53:22]});
        end else check(1'b0, $sformatf("channel %0d request with op %0d", c, r[1:0]));
      end

      if (!check_decode_rst && cvrd_valid[c] && cvrd_ready[c]) begin
        int n, code;
        logic [69:0] v;
        logic [87:0] r;
        logic [17:0] instrument;
        logic [32:0] prior, value;
        bit matched;
        n = vrd_count[c];
        v = cvrd_data[c];
        if (n >= look_count[c]) begin
          check(1'b0, $sformatf("channel %0d verdict without a lookup", c));
        end else begin
          r = look_req[c][n];
          instrument = r[21:4];
          prior = {v[36], v[35:4]};
          look_vrd[c][n] = v;
          look_vcycle[c][n] = decode_cycle;
          look_code[c][n] = v[2:0];

          // The value seen must follow the table's history, with any of the
          // restores sent so far applied
          if (r[3] && attr_owner[instrument] == c[1:0] && !attr_loose[instrument]) begin
            value = chain[instrument];
            matched = (value == prior);
            for (int i = 0; i < rest_inst.size() && !matched; i++)
              if (rest_inst[i] == instrument) begin
                value = apply_restore(value, rest_value[i]);
                if (value == prior) begin
                  matched = 1'b1;
                  for (int j = i; j >= 0; j--)
                    if (rest_inst[j] == instrument) begin
                      rest_inst.delete(j);
                      rest_value.delete(j);
                    end
                end
              end
            `CHECK_QUIET(matched, $sformatf("channel %0d lookup of %0d saw %0d/%b, table history holds %0d/%b",
                                            c, instrument, prior[31:0], prior[32], chain[instrument][31:0],
                                            chain[instrument][32]));
          end
          code = expected_code(c, r, prior);
          if (!attr_loose[instrument])
            `CHECK_QUIET(v[2:0] == code, $sformatf("channel %0d lookup %0d:%0d (late %b) before %0d/%b: code %0d, expected %0d",
                                                   c, instrument, r[53:22], r[2], prior[31:0], prior[32], v[2:0], code));
          `CHECK_QUIET(v[3] == expected_write(c, r, prior) || attr_loose[instrument],
                       $sformatf("channel %0d lookup %0d:%0d wrote bit %b", c, instrument, r[53:22], v[3]));
          if (v[3]) begin
            `CHECK_QUIET({v[69], v[68:37]} == {1'b1, r[53:22]}, "value after a write");
            chain[instrument] = {v[69], v[68:37]};
          end else
            `CHECK_QUIET({v[69], v[68:37]} == prior, "value after equals value before without a write");
        end
        vrd_count[c]++;
      end

      // Checked stream: delivered entries in lookup order, every end
      if (!check_decode_rst && chk_valid[c]) begin
        logic [433:0] d;
        d = chk_data[c];
        if (chk_kind[c] == 3'd3) begin
          int serial, n;
          bit found;
          serial = d[383:352];
          chk_entries[c]++;
          found = 1'b0;
          n = next_out[c];
          while (n < vrd_count[c] && !found) begin
            if ((look_key[c][n] >= 0 && key_serial[c][look_key[c][n]] == serial) ||
                (look_key[c][n] <= -2 && -2 - look_key[c][n] == serial)) found = 1'b1;
            else begin
              `CHECK_QUIET(look_code[c][n] >= 3 || (look_key[c][n] >= 0 && key_cut[c][look_key[c][n]]),
                           $sformatf("channel %0d delivered lookup %0d (code %0d) passed over in the check order",
                                     c, n, look_code[c][n]));
              n++;
            end
          end
          if (!found) begin
            check(1'b0, $sformatf("channel %0d entry %0d out of check order or without a delivering verdict",
                                  c, serial));
          end else begin
            bit reissue;
            int code;
            reissue = look_key[c][n] <= -2;
            code = look_code[c][n];
            `CHECK_QUIET(code <= 2, $sformatf("channel %0d entry %0d passed with verdict %0d", c, serial, code));
            `CHECK_QUIET(chk_flags[c] == {4'd0, d[432], reissue, code == 2, code == 1},
                         $sformatf("channel %0d entry %0d flags %b, verdict %0d", c, serial, chk_flags[c], code));
            `CHECK_QUIET(chk_ctx[c] == (reissue ? 2'd2 : key_ctx[c][look_key[c][n]][1:0]),
                         $sformatf("channel %0d entry %0d context %0d", c, serial, chk_ctx[c]));
            next_out[c] = n + 1;
          end
        end else if (chk_kind[c] == 3'd4) begin
          chk_ends[c]++;
          `CHECK_QUIET(chk_flags[c] == {4'd0, d[432], chk_ctx[c] == 2'd2, 2'b00},
                       $sformatf("channel %0d end flags %b", c, chk_flags[c]));
        end else check(1'b0, $sformatf("channel %0d checked item of kind %0d", c, chk_kind[c]));
      end
    end
  end

  // Keys and reissued entries are recorded as they are driven
  function automatic void note_driven(input int c, input [438:0] item);
    logic [433:0] d;
    int n;
    d = item[433:0];
    if (item[436:434] == 3'd2 && item[438:437] != 2'd2) begin
      n = key_count[c];
      key_inst[c][n] = d[31:0];
      key_seq[c][n] = d[63:32];
      key_packet[c][n] = d[431:400];
      key_ctx[c][n] = item[438:437];
      key_line[c][n] = d[432];
      key_serial[c][n] = d[383:352];
      key_cut[c][n] = d[319];
      key_cycle[c][n] = decode_cycle;
      key_count[c]++;
    end
    if (item[436:434] == 3'd4 && item[438:437] != 2'd2) end_cycle[c][item[437]] = decode_cycle;
    if (item[436:434] == 3'd3 && item[438:437] == 2'd2) begin
      reissue_entries[c][reissue_tail[c] % 1024] = d;
      reissue_tail[c]++;
    end
  endfunction

  // ==========================================================================
  // Reissue token, as the pool holds it
  // ==========================================================================
  int  token_holder = -1;
  int  token_last = 2;
  int  token_grants = 0;
  int  token_frees = 0;
  int  token_return_at = -1;
  bit  token_auto_return = 1'b1;
  int  reissue_delivered = 0;
  int  token_late_grant = -1;
  bit  credit_pool = 1'b0;

  always @(posedge decode_clk) if (!credit_pool) begin
    for (int c = 0; c < 3; c++) tok_gnt[c] <= 1'b0;
    // A grant that crosses a falling request, as the pool can give it
    if (token_late_grant >= 0) begin
      tok_gnt[token_late_grant] <= 1'b1;
      token_holder = token_late_grant;
      token_grants++;
      token_late_grant = -1;
    end
    for (int c = 0; c < 3; c++) begin
      if (tok_free[c] && !check_decode_rst) begin
        `CHECK_QUIET(token_holder == c, $sformatf("tok_free from channel %0d, token held by %0d", c, token_holder));
        token_holder = -1;
        token_frees++;
      end
      if (chk_valid[c] && chk_kind[c] == 3'd3 && chk_ctx[c] == 2'd2 && !check_decode_rst) begin
        `CHECK_QUIET(token_holder == c, $sformatf("reissue entry of channel %0d passed without the token", c));
        reissue_delivered++;
        if (token_auto_return) token_return_at = decode_cycle + 20;
      end
    end
    if (token_return_at >= 0 && decode_cycle >= token_return_at) begin
      token_holder = -1;
      token_return_at = -1;
    end
    if (token_holder < 0) begin
      for (int k = 1; k <= 3 && token_holder < 0; k++) begin
        int c;
        c = (token_last + k) % 3;
        if (tok_req[c] && !check_decode_rst) begin
          tok_gnt[c] <= 1'b1;
          token_holder = c;
          token_last = c;
          token_grants++;
        end
      end
    end
    if (check_decode_rst) token_holder = -1;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_quiet(input int limit);
    int t, calm;
    t = 0;
    calm = 0;
    while (calm < 60 && t < limit) begin
      @(posedge decode_clk);
      t++;
      if (schedule_done() && vrd_count[0] == look_count[0] && vrd_count[1] == look_count[1] &&
          vrd_count[2] == look_count[2]) calm++;
      else calm = 0;
    end
    check(t < limit, $sformatf("checkers quiet within %0d clocks (%0d/%0d, %0d/%0d, %0d/%0d verdicts)", limit,
                               vrd_count[0], look_count[0], vrd_count[1], look_count[1], vrd_count[2], look_count[2]));
    repeat (40) @(posedge sys_clk);
  endtask

  // The checkers' replay state is read by hierarchical reference, because
  // no port shows it. It is registered here, so that it falls one clock
  // after the last restore has left or the last failed end has been taken.
  logic replaying [0:2];
  always @(posedge decode_clk) begin
    replaying[0] <= lane[0].u_check.restore_busy;
    replaying[1] <= lane[1].u_check.restore_busy;
    replaying[2] <= lane[2].u_check.restore_busy;
  end

  task automatic wait_replays(input int limit);
    int t;
    t = 0;
    while ((replaying[0] || replaying[1] || replaying[2]) && t < limit) begin
      @(posedge decode_clk);
      t++;
    end
    check(t < limit, $sformatf("every replay sent within %0d clocks", limit));
    repeat (60) @(posedge sys_clk);
  endtask

  function automatic int code_of(input int c, input int serial);
    for (int n = 0; n < look_count[c]; n++)
      if ((look_key[c][n] >= 0 && key_serial[c][look_key[c][n]] == serial) ||
          (look_key[c][n] <= -2 && -2 - look_key[c][n] == serial)) return look_code[c][n];
    return -1;
  endfunction

  function automatic int before_of(input int c, input int serial);
    for (int n = 0; n < look_count[c]; n++)
      if ((look_key[c][n] >= 0 && key_serial[c][look_key[c][n]] == serial) ||
          (look_key[c][n] <= -2 && -2 - look_key[c][n] == serial)) return look_vrd[c][n][35:4];
    return -1;
  endfunction

  function automatic bit late_of(input int c, input int serial);
    for (int n = 0; n < look_count[c]; n++)
      if ((look_key[c][n] >= 0 && key_serial[c][look_key[c][n]] == serial) ||
          (look_key[c][n] <= -2 && -2 - look_key[c][n] == serial)) return look_req[c][n][2];
    return 1'bx;
  endfunction

  // Final table words against the history, with every restore applied
  task automatic check_table(input int instrument, input [35:0] expected, input string what);
    check(sram_mem[instrument] == expected, $sformatf("%s: table word of %0d is %h, expected %h", what,
                                                      instrument, sram_mem[instrument], expected));
  endtask

  int arrays_ready = 0;
  int next_packet [0:2];

  task automatic reset_all();
    #1;
    decode_rst = 1'b1;
    sys_rst = 1'b1;
    repeat (8) @(posedge sys_clk);
    schedule_clear();
    clear_monitors();
    @(posedge decode_clk);
    decode_rst <= 1'b0;
    @(posedge sys_clk);
    sys_rst <= 1'b0;
    repeat (60) @(posedge decode_clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int stat9_count [0:2];
  int stat8_count [0:2];
  initial
    for (int c = 0; c < 3; c++) begin
      stat9_count[c] = 0;
      stat8_count[c] = 0;
    end
  always @(posedge decode_clk)
    for (int c = 0; c < 3; c++) begin
      if (check_stat[c][9] && !check_decode_rst) stat9_count[c]++;
      if (check_stat[c][8] && !check_decode_rst) stat8_count[c]++;
    end

  // The controller writes verdicts without a ready, so the verdict FIFO
  // must always have room.
  int verdicts_refused = 0;
  always @(posedge sys_clk)
    for (int c = 0; c < 3; c++)
      if (!direct && tvrd_valid[c] && !fifo_vrd_ready[c]) verdicts_refused++;

  bit measure_on = 1'b0;
  int measure_taken = 0;
  always @(posedge sys_clk)
    if (measure_on && !sys_rst) begin
      for (int c = 0; c < 3; c++)
        if (treq_valid[c] && treq_ready[c] && treq_data[88 * c +: 2] == 2'd1) measure_taken++;
    end



  function automatic void packet_list_clear();
    for (int i = 0; i < 64; i++) begin
      insts[i] = 0;
      seqs[i] = 0;
    end
  endfunction

  // Schedules one reissued entry and its end on context 2
  // Returns the end's slot; the entry's serial is left in last_serial
  int last_serial = 0;
  function automatic int put_reissue(input int c, input int at, input [31:0] packet, input [31:0] instrument,
                                     input [31:0] seq_number);
    int serial;
    int slot;
    logic [433:0] e;
    slot = place(c, at, 2'd2, 3'd1, start_item(packet, 1'b1));
    slot = place(c, slot + 1, 2'd2, 3'd2, key_item(packet, 1'b1, instrument, seq_number, entry_serial, 1'b0));
    e = entry_item(packet, 1'b1, instrument, seq_number, entry_serial);
    serial = entry_serial;
    serial_chan[entry_serial] = c;
    entry_serial++;
    slot = place(c, slot + 6, 2'd2, 3'd3, e);
    slot = place(c, slot + 1, 2'd2, 3'd4, end_item(packet, 1'b1, 2'd0));
    last_serial = serial;
    return slot;
  endfunction

  task automatic test_verdicts();
    int first, end_slot, s_late, s_late_unsub, frees_before, grants_before;
    int base;
    begin_test("every verdict of the table");
    table_set(100, 0, 1'b0, 1'b1, 2'd0);
    table_set(101, 7, 1'b1, 1'b1, 2'd0);
    table_set(102, 7, 1'b1, 1'b1, 2'd0);
    table_set(103, 7, 1'b1, 1'b1, 2'd0);
    table_set(104, 7, 1'b1, 1'b0, 2'd0);
    table_set(105, 7, 1'b1, 1'b1, 2'd1);
    table_set(106, 7, 1'b1, 1'b1, 2'd0);
    table_set(107, 7, 1'b1, 1'b1, 2'd0);
    table_set(108, 7, 1'b1, 1'b0, 2'd0);
    table_set(109, 7, 1'b1, 1'b1, 2'd3);
    table_set(110, 32'hFFFF_FFF0, 1'b1, 1'b1, 2'd0);
    table_set(111, 7, 1'b1, 1'b0, 2'd0);
    packet_list_clear();
    insts[0] = 100; seqs[0] = 5;
    insts[1] = 101; seqs[1] = 8;
    insts[2] = 102; seqs[2] = 10;
    insts[3] = 103; seqs[3] = 7;
    insts[4] = 104; seqs[4] = 8;
    insts[5] = 105; seqs[5] = 8;
    insts[6] = ENTRIES + 106; seqs[6] = 8;
    insts[7] = 109; seqs[7] = 8;
    insts[8] = 110; seqs[8] = 5;
    insts[9] = 111; seqs[9] = 3;
    base = entry_serial;
    end_slot = put_packet(0, 0, sched_pos[0] + 5, 32'd10, 1'b0, 10, 2'd0, 8, 6, 64);
    wait_quiet(4000);
    check(code_of(0, base + 0) == 0, $sformatf("not seen: deliver (%0d)", code_of(0, base + 0)));
    check(code_of(0, base + 1) == 0, $sformatf("seq = last + 1: deliver (%0d)", code_of(0, base + 1)));
    check(code_of(0, base + 2) == 1, $sformatf("seq > last + 1: deliver with gap (%0d)", code_of(0, base + 2)));
    check(code_of(0, base + 3) == 3, $sformatf("seq = last, first copy: drop duplicate (%0d)", code_of(0, base + 3)));
    check(code_of(0, base + 4) == 4, $sformatf("newer, unsubscribed: drop unsubscribed (%0d)", code_of(0, base + 4)));
    check(code_of(0, base + 5) == 5, $sformatf("owner 1: drop foreign (%0d)", code_of(0, base + 5)));
    check(code_of(0, base + 6) == 5, $sformatf("index 262,250: drop foreign (%0d)", code_of(0, base + 6)));
    check(code_of(0, base + 7) == 5, $sformatf("owner unassigned: drop foreign (%0d)", code_of(0, base + 7)));
    check(code_of(0, base + 8) == 3, $sformatf("5 against 0xFFFFFFF0, unsigned: drop duplicate (%0d)",
                                               code_of(0, base + 8)));
    check(code_of(0, base + 9) == 3, $sformatf("older, unsubscribed, not late: drop duplicate (%0d)",
                                               code_of(0, base + 9)));
    begin
      int worst;
      worst = 0;
      for (int n = 0; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && look_vcycle[0][n] - key_cycle[0][look_key[0][n]] > worst)
          worst = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
      check(worst * 32 < 200 * 3, $sformatf("unloaded round trip from key to verdict %0d clocks (%0d ns), under 200 ns (specification 10.2)",
                                            worst, worst * 32 / 3));
    end
    check(chk_entries[0] == 3 && chk_ends[0] == 1, $sformatf("three entries and the end passed (%0d, %0d)",
                                                             chk_entries[0], chk_ends[0]));
    check_table(100, {2'd0, 1'b1, 1'b1, 32'd5}, "not seen");
    check_table(102, {2'd0, 1'b1, 1'b1, 32'd10}, "gap");
    check_table(103, {2'd0, 1'b1, 1'b1, 32'd7}, "duplicate");
    check_table(104, {2'd0, 1'b0, 1'b1, 32'd8}, "unsubscribed entries are tracked");
    check_table(105, {2'd1, 1'b1, 1'b1, 32'd7}, "foreign");
    check_table(106, {2'd0, 1'b1, 1'b1, 32'd7}, "index above the table leaves the aliased word");

    // Reissued entries: late when not newer, each under the token
    begin_test("reissue verdicts and the token");
    frees_before = token_frees;
    grants_before = token_grants;
    end_slot = put_reissue(0, sched_pos[0] + 5, 32'd9, 107, 6);
    s_late = last_serial;
    end_slot = put_reissue(0, end_slot + 2, 32'd9, 108, 6);
    s_late_unsub = last_serial;
    wait_quiet(4000);
    repeat (60) @(posedge decode_clk);
    check(code_of(0, s_late) == 2, $sformatf("reissued, not newer: deliver late (%0d)", code_of(0, s_late)));
    check(late_of(0, s_late) == 1'b1, "reissue lookup carries the late bit");
    check(code_of(0, s_late_unsub) == 4, $sformatf("reissued late, unsubscribed: drop unsubscribed (%0d)",
                                                    code_of(0, s_late_unsub)));
    check(token_grants - grants_before == 2, $sformatf("one grant per reissued entry, %0d", token_grants - grants_before));
    check(token_frees - frees_before == 1, $sformatf("tok_free only for the dropped one, %0d",
                                                     token_frees - frees_before));
    check_table(107, {2'd0, 1'b1, 1'b1, 32'd7}, "late leaves the table");
    check_table(108, {2'd0, 1'b0, 1'b1, 32'd7}, "late unsubscribed leaves the table");
    check(reissue_go[0] == 1'b1, "reissue_go high with nothing waiting");
  endtask

  // Two first copies with keys one clock apart on one instrument, each
  // pair followed by a gap to keep one key per eight clocks on average
  task automatic test_forwarding(input bit coherent);
    int start;
    int first_look [0:2];
    begin_test(coherent ? "back-to-back updates, SRAM with its own comparators" :
                          "back-to-back updates of one instrument");
    sram_coherent = coherent;
    for (int c = 0; c < 3; c++) first_look[c] = look_count[c];
    for (int c = 0; c < 3; c++) table_set(2000 + c, 10, 1'b1, 1'b1, c[1:0]);
    for (int c = 0; c < 3; c++) begin
      int count_before;
      int slot_a, slot_b;
      slot_a = place(c, sched_pos[c] + 4, 2'd0, 3'd1, start_item(32'd50, 1'b0));
      slot_b = place(c, slot_a + 1, 2'd1, 3'd1, start_item(32'd51, 1'b1));
      for (int i = 0; i < 40; i++) begin
        int ka, kb;
        ka = place(c, slot_a + 2 + 16 * i, 2'd0, 3'd2, key_item(32'd50, 1'b0, 2000 + c, 11 + 2 * i, entry_serial, 1'b0));
        void'(place(c, ka + 5, 2'd0, 3'd3, entry_item(32'd50, 1'b0, 2000 + c, 11 + 2 * i, entry_serial)));
        entry_serial++;
        kb = place(c, ka + 1, 2'd1, 3'd2, key_item(32'd51, 1'b1, 2000 + c, 12 + 2 * i, entry_serial, 1'b0));
        void'(place(c, kb + 5, 2'd1, 3'd3, entry_item(32'd51, 1'b1, 2000 + c, 12 + 2 * i, entry_serial)));
        entry_serial++;
      end
      void'(place(c, slot_a + 2 + 16 * 40 + 8, 2'd0, 3'd4, end_item(32'd50, 1'b0, 2'd0)));
      void'(place(c, slot_a + 2 + 16 * 40 + 9, 2'd1, 3'd4, end_item(32'd51, 1'b1, 2'd0)));
    end
    wait_quiet(8000);
    for (int c = 0; c < 3; c++) begin
      int delivered;
      delivered = 0;
      for (int n = first_look[c]; n < look_count[c]; n++)
        if (look_code[c][n] == 0 && look_req[c][n][21:4] == 2000 + c) delivered++;
      check(delivered == 80, $sformatf("channel %0d: 80 back-to-back updates delivered in order, %0d", c, delivered));
      check_table(2000 + c, {c[1:0], 1'b1, 1'b1, 32'd90}, "after 80 updates");
      table_set(2000 + c, 10, 1'b1, 1'b1, c[1:0]);
    end
  endtask

  // Case S1 of the model: the newer first copy writes first
  task automatic test_two_first_copies();
    int p_serial, q_serial, slot;
    begin_test("late versus duplicate, two first copies (S1, R1)");
    table_set(3000, 0, 1'b1, 1'b1, 2'd2);
    table_set(3001, 0, 1'b1, 1'b1, 2'd2);
    packet_list_clear();
    // P is packet 100 on line B, Q packet 101 on line A; Q's key comes first
    insts[0] = 3001; seqs[0] = 1;
    insts[1] = 3000; seqs[1] = 1;
    p_serial = entry_serial + 1;
    slot = put_packet(2, 1, sched_pos[2] + 4, 32'd100, 1'b1, 2, 2'd0, 24, 6, 64);
    packet_list_clear();
    insts[0] = 3000; seqs[0] = 3;
    q_serial = entry_serial;
    void'(put_packet(2, 0, sched_pos[2] + 6, 32'd101, 1'b0, 1, 2'd0, 8, 6, 64));
    wait_quiet(4000);
    check(code_of(2, q_serial) == 1, $sformatf("Q's 3000:3 delivered with gap (%0d)", code_of(2, q_serial)));
    check(late_of(2, p_serial) == 1'b1, "P's lookup carries the late bit: Q is newer and in flight");
    check(code_of(2, p_serial) == 2, $sformatf("P's 3000:1 delivered late, not dropped as duplicate (%0d)",
                                               code_of(2, p_serial)));
    check_table(3000, {2'd2, 1'b1, 1'b1, 32'd3}, "after both copies pass");
  endtask

  // Case S2 of the model: the end fails before the key's verdict is back
  task automatic test_undo_after_verdicts();
    int slot, serial;
    begin_test("undo only after every verdict of the copy (S2)");
    table_set(4000, 10, 1'b1, 1'b1, 2'd0);
    table_set(4001, 20, 1'b1, 1'b1, 2'd0);
    slot = place(0, sched_pos[0] + 4, 2'd0, 3'd1, start_item(32'd200, 1'b0));
    packet_list_clear();
    insts[0] = 4001; seqs[0] = 21;
    insts[1] = 4000; seqs[1] = 11;
    serial = entry_serial;
    // Second key cut short: the failing end follows it at once
    void'(put_packet(0, 0, sched_pos[0] + 4, 32'd200, 1'b0, 2, 2'd1, 8, 5, 1));
    wait_quiet(4000);
    check(code_of(0, serial) == 0 && code_of(0, serial + 1) == 0, "both lookups wrote");
    check(restores[0] >= 2, $sformatf("two restores sent, %0d", restores[0]));
    check_table(4000, {2'd0, 1'b1, 1'b1, 32'd10}, "write of a lookup still in flight at the failure undone");
    check_table(4001, {2'd0, 1'b1, 1'b1, 32'd20}, "earlier write undone");
    check(chk_ends[0] >= 1, "failed end passed to the packer");
  endtask

  // A failed copy of 45 entries and the next packet's live lookups
  task automatic test_restore_burst();
    int slot, q_first, p_first, max_latency, late_live;
    begin_test("live lookups ahead of a 45-entry restore burst");
    for (int i = 0; i < 45; i++) table_set(5000 + i, 100, 1'b1, 1'b1, 2'd1);
    for (int i = 0; i < 20; i++) table_set(6000 + i, 100, 1'b1, 1'b1, 2'd1);
    packet_list_clear();
    for (int i = 0; i < 45; i++) begin
      insts[i] = 5000 + i;
      seqs[i] = 101;
    end
    p_first = entry_serial;
    slot = put_packet(1, 0, sched_pos[1] + 4, 32'd300, 1'b0, 45, 2'd1, 8, 6, 64);

    // Next packet right behind the failure, its first key on a restored word
    packet_list_clear();
    insts[0] = 5000; seqs[0] = 101;
    for (int i = 1; i < 20; i++) begin
      insts[i] = 6000 + i;
      seqs[i] = 101;
    end
    q_first = entry_serial;
    void'(put_packet(1, 1, slot + 2, 32'd301, 1'b1, 20, 2'd0, 8, 6, 64));
    wait_quiet(8000);
    wait_replays(4000);

    check(q_lookup_before_restore == 0,
          $sformatf("restore of 5000 sent before the next packet's lookup of 5000 (%0d lookups ahead of it)",
                    q_lookup_before_restore));
    check(before_of(1, q_first) == 100,
          $sformatf("lookup after the failure sees the restored value: 5000 read as %0d, 100 expected",
                    before_of(1, q_first)));
    check(code_of(1, q_first) == 0, $sformatf("5000:101 after the undo: deliver (%0d)", code_of(1, q_first)));
    for (int i = 1; i < 45; i++)
      check_table(5000 + i, {2'd1, 1'b1, 1'b1, 32'd100}, "restored");
    check_table(5000, {2'd1, 1'b1, 1'b1, 32'd101}, "rewritten by the next packet");
    max_latency = 0;
    for (int n = 0; n < look_count[1]; n++)
      if (look_key[1][n] >= 0 && key_packet[1][look_key[1][n]] == 301)
        if (look_vcycle[1][n] - look_rcycle[1][n] > max_latency) max_latency = look_vcycle[1][n] - look_rcycle[1][n];
    check(max_latency <= 40, $sformatf("live verdicts during the burst within 40 clocks of the request, %0d",
                                       max_latency));
    check(restores[1] == 45, $sformatf("45 restores sent, %0d", restores[1]));
    // One restore goes unspaced for the first key, the other 44 ten cycles apart
    check(restore_last_cycle[1] - restore_first_cycle[1] >= 10 * 43,
          $sformatf("45 restores spread over %0d clocks, at least 430",
                    restore_last_cycle[1] - restore_first_cycle[1]));
  endtask


  // A failed copy of 32 instruments in one undo chain, each in a set of its
  // own, and the next packet at wire rate updating the oldest ones first.
  // Every lookup must wait for the restore of its own entry only.
  task automatic test_filter_single_entry();
    int slot, q_first, worst, restores_before, sent;
    begin_test("filter hit waits for its own entry");
    for (int i = 0; i < 32; i++) table_set(32'h20000 + 8 * i, 100, 1'b1, 1'b1, 2'd2);
    packet_list_clear();
    for (int i = 0; i < 32; i++) begin
      insts[i] = 32'h20000 + 8 * i;
      seqs[i] = 101;
    end
    restores_before = restores[2];
    slot = put_packet(2, 0, sched_pos[2] + 4, 32'd400, 1'b0, 32, 2'd1, 24, 18, 64);

    // The next packet's first key arrives 85 cycles after the failure
    packet_list_clear();
    for (int i = 0; i < 16; i++) begin
      insts[i] = 32'h20000 + 8 * i;
      seqs[i] = 101;
    end
    q_first = entry_serial;
    void'(put_packet(2, 1, slot + 80, 32'd401, 1'b1, 16, 2'd0, 24, 18, 64));
    wait_quiet(8000);
    wait_replays(8000);

    worst = 0;
    for (int n = 0; n < look_count[2]; n++)
      if (look_key[2][n] >= 0 && key_packet[2][look_key[2][n]] == 401)
        if (look_vcycle[2][n] - key_cycle[2][look_key[2][n]] > worst)
          worst = look_vcycle[2][n] - key_cycle[2][look_key[2][n]];
    $display("INFO [%s] worst key to verdict %0d clocks", test_name, worst);
    check(worst <= 26, $sformatf("next packet's keys to verdict within 26 clocks, %0d", worst));
    for (int i = 0; i < 16; i++) begin
      check(code_of(2, q_first + i) == 0 && before_of(2, q_first + i) == 100,
            $sformatf("%0d:101 after the undo: deliver on 100 (%0d, %0d)", 32'h20000 + 8 * i,
                      code_of(2, q_first + i), before_of(2, q_first + i)));
      check_table(32'h20000 + 8 * i, {2'd2, 1'b1, 1'b1, 32'd101}, "rewritten by the next packet");
    end
    for (int i = 16; i < 32; i++)
      check_table(32'h20000 + 8 * i, {2'd2, 1'b1, 1'b1, 32'd100}, "restored");
    sent = restores[2] - restores_before;
    check(sent == 32, $sformatf("every entry sent once, %0d restores for 32 entries", sent));
  endtask


  // Two failed copies queued, S1 without instrument 34000 but with six
  // entries of its chain, and S2 with 34000. The next packet's lookup of
  // 34000 arrives at several offsets around the change of the replayed slot
  // and must always see the value before S2.
  task automatic test_two_queued_copies();
    int slot, serial, first_end, worst;
    begin_test("two queued copies and a lookup of the second one's instrument");
    worst = 0;
    for (int d = 0; d < 96; d += 6) begin
      table_set(34000, 100, 1'b1, 1'b1, 2'd0);
      for (int i = 0; i < 6; i++) table_set(34008 + 8 * i, 100, 1'b1, 1'b1, 2'd0);
      packet_list_clear();
      for (int i = 0; i < 6; i++) begin
        insts[i] = 34008 + 8 * i;
        seqs[i] = 101;
      end
      first_end = put_packet(0, 0, sched_pos[0] + 4, 32'd700 + 4 * d, 1'b0, 6, 2'd1, 8, 6, 64);
      packet_list_clear();
      insts[0] = 34000;
      seqs[0] = 101;
      slot = put_packet(0, 1, first_end - 8, 32'd701 + 4 * d, 1'b1, 1, 2'd2, 8, 6, 64);
      if (slot < first_end) slot = first_end;
      packet_list_clear();
      insts[0] = 34000;
      seqs[0] = 101;
      serial = entry_serial;
      void'(put_packet(0, 0, slot + 2 + d, 32'd702 + 4 * d, 1'b0, 1, 2'd0, 8, 6, 64));
      wait_quiet(8000);
      wait_replays(8000);
      check(code_of(0, serial) == 0 && before_of(0, serial) == 100,
            $sformatf("offset %0d: 34000:101 delivered on 100 after both undos (%0d, %0d)", d,
                      code_of(0, serial), before_of(0, serial)));
      // From offset 18 on the second copy's barrier has lifted when the key arrives
      for (int n = 0; n < look_count[0]; n++)
        if (d >= 18 && look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == serial &&
            look_vcycle[0][n] - key_cycle[0][look_key[0][n]] > worst)
          worst = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
    end
    $display("INFO [%s] worst key to verdict from offset 18 %0d clocks", test_name, worst);
    check(worst <= 30, $sformatf("lookup of the queued copy's instrument within 30 clocks of its key, %0d", worst));
  endtask

  // A failed copy whose instruments X and X' share a write filter set,
  // with X logged twice because X' broke its run, and 20 more entries in the
  // same undo chain of the earlier hash. Each lookup of the next packet
  // must wait only for the entries of its own instrument, and X must be
  // restored newest first.
  task automatic test_full_set();
    int slot, q_first, worst, base;
    int next_inst [0:3];
    begin_test("full filter set waits for its own instrument");
    base = 32'h30000;
    table_set(base, 100, 1'b1, 1'b1, 2'd1);
    table_set(base + 257, 100, 1'b1, 1'b1, 2'd1);
    for (int m = 1; m <= 20; m++) table_set(base + 8 * m, 100, 1'b1, 1'b1, 2'd1);
    packet_list_clear();
    insts[0] = base;       seqs[0] = 101;
    insts[1] = base + 257; seqs[1] = 101;
    insts[2] = base;       seqs[2] = 102;
    for (int m = 1; m <= 20; m++) begin
      insts[2 + m] = base + 8 * m;
      seqs[2 + m] = 101;
    end
    slot = put_packet(1, 0, sched_pos[1] + 4, 32'd900, 1'b0, 23, 2'd1, 8, 6, 64);
    next_inst[0] = base;
    next_inst[1] = base + 257;
    next_inst[2] = base + 8;
    next_inst[3] = base + 16;
    packet_list_clear();
    for (int j = 0; j < 4; j++) begin
      insts[j] = next_inst[j];
      seqs[j] = 101;
    end
    q_first = entry_serial;
    void'(put_packet(1, 1, slot + 20, 32'd901, 1'b1, 4, 2'd0, 24, 18, 64));
    wait_quiet(8000);
    wait_replays(8000);
    worst = 0;
    for (int n = 0; n < look_count[1]; n++)
      if (look_key[1][n] >= 0 && key_packet[1][look_key[1][n]] == 901)
        if (look_vcycle[1][n] - key_cycle[1][look_key[1][n]] > worst)
          worst = look_vcycle[1][n] - key_cycle[1][look_key[1][n]];
    $display("INFO [%s] worst key to verdict %0d clocks", test_name, worst);
    check(worst <= 30, $sformatf("next packet's keys to verdict within 30 clocks, %0d", worst));
    for (int j = 0; j < 4; j++) begin
      check(code_of(1, q_first + j) == 0 && before_of(1, q_first + j) == 100,
            $sformatf("%0d:101 after the undo: deliver on 100 (%0d, %0d)", next_inst[j],
                      code_of(1, q_first + j), before_of(1, q_first + j)));
      check_table(next_inst[j], {2'd1, 1'b1, 1'b1, 32'd101}, "rewritten by the next packet");
    end
    for (int m = 3; m <= 20; m++)
      check_table(base + 8 * m, {2'd1, 1'b1, 1'b1, 32'd100}, "restored");
  endtask


  // A failed copy of eight instruments that share one write filter set
  // with the next packet's first instrument, which the copy did not write.
  // That lookup passes over the whole chain of other instruments, and a
  // lookup of an instrument in the middle of the chain finds its own entry.
  task automatic test_set_of_others();
    int slot, q_first, worst, base;
    int next_inst [0:1];
    begin_test("walk over a set of other instruments");
    base = 32'h34000;
    for (int j = 1; j <= 9; j++) table_set(base + 257 * j, 100, 1'b1, 1'b1, 2'd1);
    packet_list_clear();
    for (int j = 1; j <= 8; j++) begin
      insts[j - 1] = base + 257 * j;
      seqs[j - 1] = 101;
    end
    slot = put_packet(1, 0, sched_pos[1] + 4, 32'd910, 1'b0, 8, 2'd1, 8, 6, 64);
    next_inst[0] = base + 257 * 9;
    next_inst[1] = base + 257 * 4;
    packet_list_clear();
    for (int j = 0; j < 2; j++) begin
      insts[j] = next_inst[j];
      seqs[j] = 101;
    end
    q_first = entry_serial;
    void'(put_packet(1, 1, slot + 20, 32'd911, 1'b1, 2, 2'd0, 24, 18, 64));
    wait_quiet(8000);
    wait_replays(8000);
    worst = 0;
    for (int n = 0; n < look_count[1]; n++)
      if (look_key[1][n] >= 0 && key_serial[1][look_key[1][n]] == q_first &&
          look_vcycle[1][n] - key_cycle[1][look_key[1][n]] > worst)
        worst = look_vcycle[1][n] - key_cycle[1][look_key[1][n]];
    $display("INFO [%s] key to verdict past eight entries of other instruments %0d clocks", test_name, worst);
    check(worst <= 29, $sformatf("unwritten instrument's key to verdict within 29 clocks, %0d", worst));
    for (int j = 0; j < 2; j++) begin
      check(code_of(1, q_first + j) == 0 && before_of(1, q_first + j) == 100,
            $sformatf("%0d:101 after the undo: deliver on 100 (%0d, %0d)", next_inst[j],
                      code_of(1, q_first + j), before_of(1, q_first + j)));
      check_table(next_inst[j], {2'd1, 1'b1, 1'b1, 32'd101}, "rewritten by the next packet");
    end
    for (int j = 1; j <= 8; j++)
      if (j != 4) check_table(base + 257 * j, {2'd1, 1'b1, 1'b1, 32'd100}, "restored");
  endtask


  // Open keys and the end of the replay on channel 0
  bit alternate_watch = 1'b0;
  int open_keys_worst = 0;
  int open_keys_base = 0;
  bit replay_fell = 1'b0;
  int replay_end_at = -1;
  always @(posedge decode_clk)
    if (alternate_watch && !check_decode_rst) begin
      if (key_count[0] - vrd_count[0] - open_keys_base > open_keys_worst)
        open_keys_worst = key_count[0] - vrd_count[0] - open_keys_base;
      if (replaying[0]) replay_fell = 1'b1;
      else if (replay_fell && replay_end_at < 0) replay_end_at = decode_cycle;
    end

  // Channel 0 over a round: no key dropped, every write logged, one lookup
  // a key
  function automatic void check_round_keys(input int offset, input int drops_before, input int unlogged_before,
                                           input int look_first, input int keys);
    check(stat9_count[0] == drops_before,
          $sformatf("offset %0d: no key dropped, statistic 9 pulsed %0d times", offset,
                    stat9_count[0] - drops_before));
    check(stat8_count[0] == unlogged_before,
          $sformatf("offset %0d: every write logged, statistic 8 pulsed %0d times", offset,
                    stat8_count[0] - unlogged_before));
    check(look_count[0] - look_first == keys,
          $sformatf("offset %0d: %0d lookups for %0d keys", offset, look_count[0] - look_first, keys));
  endfunction

  // Alternating stream of two instruments in one filter set
  localparam int ALTERNATE_LENGTH = 22;
  localparam int ALTERNATE_SPACING = 24;
  localparam int ALTERNATE_GAP = 18;

  function automatic int turn_inst(input int x, input int y, input int z, input int ways, input int k);
    return (k % ways == 0) ? x : (k % ways == 1) ? y : z;
  endfunction

  // Failed copy N, context 0 on line A, length writes of x, y and z (ways of
  // them) in turn from 101
  task automatic place_turns_failed(input int x, input int y, input int z, input int ways, input int length,
                                    input int packet, output int start_slot, output int end_slot);
    int key_slot, entry_slot;
    logic [31:0] instrument;
    logic [31:0] seq_number;
    start_slot = place(0, 4, 2'd0, 3'd1, start_item(packet, 1'b0));
    for (int k = 0; k < length; k++) begin
      instrument = turn_inst(x, y, z, ways, k);
      seq_number = 101 + k / ways;
      key_slot = place(0, start_slot + 1 + ALTERNATE_SPACING * k, 2'd0, 3'd2,
                       key_item(packet, 1'b0, instrument, seq_number, entry_serial, 1'b0));
      entry_slot = place(0, key_slot + ALTERNATE_GAP, 2'd0, 3'd3,
                         entry_item(packet, 1'b0, instrument, seq_number, entry_serial));
      serial_chan[entry_serial] = 0;
      entry_serial++;
    end
    end_slot = place(0, entry_slot + 1, 2'd0, 3'd4, end_item(packet, 1'b0, 2'd1));
  endtask

  // Packets N+1 to N+count, context 1 on line B at wire rate, length entries
  // each, the first key at first_key and every instrument's numbers
  // continuing from first_seq. The first start goes ahead of end_slot when
  // the key would otherwise come too close behind it.
  task automatic place_turns_live(input int x, input int y, input int z, input int ways, input int length,
                                  input int packet, input int count, input int end_slot, input int first_key,
                                  input int first_seq);
    int key_slot, entry_slot;
    logic [31:0] instrument;
    logic [31:0] seq_number;
    key_slot = first_key;
    for (int p = 1; p <= count; p++) begin
      void'(place(0, (p == 1 && key_slot - 3 <= end_slot) ? end_slot - 3 : key_slot - 3, 2'd1, 3'd1,
                  start_item(packet + p, 1'b1)));
      for (int k = 0; k < length; k++) begin
        instrument = turn_inst(x, y, z, ways, k);
        seq_number = first_seq + (length / ways) * (p - 1) + k / ways;
        key_slot = place(0, key_slot, 2'd1, 3'd2,
                         key_item(packet + p, 1'b1, instrument, seq_number, entry_serial, 1'b0));
        entry_slot = place(0, key_slot + ALTERNATE_GAP, 2'd1, 3'd3,
                           entry_item(packet + p, 1'b1, instrument, seq_number, entry_serial));
        serial_chan[entry_serial] = 0;
        entry_serial++;
        key_slot += ALTERNATE_SPACING;
      end
      void'(place(0, entry_slot + 1, 2'd1, 3'd4, end_item(packet + p, 1'b1, 2'd0)));
    end
  endtask

  task automatic place_alternating_failed(input int x, input int y, input int packet,
                                          output int start_slot, output int end_slot);
    place_turns_failed(x, y, y, 2, ALTERNATE_LENGTH, packet, start_slot, end_slot);
  endtask

  task automatic place_alternating_live(input int x, input int y, input int packet, input int count,
                                        input int end_slot, input int first_key, input int first_seq);
    place_turns_live(x, y, y, 2, ALTERNATE_LENGTH, packet, count, end_slot, first_key, first_seq);
  endtask

  // X = 0x00101 and Y = 0x00202 share filter set 0x00 with folds 1 and 2.
  // A failed copy writes them in turn, and its 22 writes merge into one
  // entry per instrument. Six first copies of the same entries follow on
  // the other line at wire rate, a key every 24 clocks. The first of them
  // carries the failed copy's own sequence numbers, so each of its lookups
  // must see the value before the failed copy, and the later ones continue
  // each instrument. The first key comes at several offsets after the
  // failed end.
  task automatic test_alternating_set();
    localparam int X = 32'h00101;
    localparam int Y = 32'h00202;
    localparam int LENGTH = ALTERNATE_LENGTH;
    localparam int PACKETS = 6;
    // Merges leave one entry per instrument
    localparam int ENTRIES = 2;
    localparam int VERDICT_BOUND = 30;
    // Barrier, then one background entry per walk of 6 clocks, pick and spacing
    localparam int REPLAY_BOUND = 18 + ENTRIES * (6 + 3 + 10);
    int offsets [21] = '{1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 32, 48, 64, 100, 200, 400, 1000};
    int round_worst, worst, first_y, look_first, rest_first, drops_before, unlogged_before;
    int end_slot, start_slot, packet, serial, sent;
    int seq_base [0:1];
    begin_test("two instruments alternating in one filter set (wire rate)");
    worst = 0;
    open_keys_worst = 0;
    foreach (offsets[o]) begin
      schedule_clear();
      table_set(X, 100, 1'b1, 1'b1, 2'd0);
      table_set(Y, 100, 1'b1, 1'b1, 2'd0);
      packet = 3000 + 16 * o;
      look_first = look_count[0];
      rest_first = restores[0];
      drops_before = stat9_count[0];
      unlogged_before = stat8_count[0];
      replay_fell = 1'b0;
      replay_end_at = -1;
      open_keys_base = key_count[0] - vrd_count[0];
      alternate_watch = 1'b1;

      place_alternating_failed(X, Y, packet, start_slot, end_slot);

      // N+1 to N+6, the first with the failed copy's own numbers
      serial = entry_serial;
      place_alternating_live(X, Y, packet, PACKETS, end_slot, end_slot + offsets[o], 101);
      wait_quiet(20000);
      wait_replays(8000);
      alternate_watch = 1'b0;

      // Keys and latency
      check_round_keys(offsets[o], drops_before, unlogged_before, look_first, LENGTH * (PACKETS + 1));
      round_worst = 0;
      first_y = -1;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_ctx[0][look_key[0][n]] == 1) begin
          if (look_vcycle[0][n] - key_cycle[0][look_key[0][n]] > round_worst)
            round_worst = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
          if (first_y < 0 && look_req[0][n][21:4] == Y) first_y = n;
        end
      if (round_worst > worst) worst = round_worst;
      check(round_worst <= VERDICT_BOUND,
            $sformatf("offset %0d: every key of N+1 and later to verdict within %0d clocks, worst %0d",
                      offsets[o], VERDICT_BOUND, round_worst));

      // Verdicts on the restored values
      for (int p = 1; p <= PACKETS; p++)
        for (int k = 0; k < LENGTH; k++) begin
          int expected;
          expected = ((p == 1) ? 100 : 100 + (LENGTH / 2) * (p - 1)) + k / 2;
          `CHECK_QUIET(code_of(0, serial + LENGTH * (p - 1) + k) == 0 &&
                       before_of(0, serial + LENGTH * (p - 1) + k) == expected,
                       $sformatf("offset %0d: packet N+%0d entry %0d delivered on %0d (code %0d, read %0d)",
                                 offsets[o], p, k, expected, code_of(0, serial + LENGTH * (p - 1) + k),
                                 before_of(0, serial + LENGTH * (p - 1) + k)));
        end
      check_table(X, {2'd0, 1'b1, 1'b1, 32'(100 + (LENGTH / 2) * PACKETS)}, "X after the last packet");
      check_table(Y, {2'd0, 1'b1, 1'b1, 32'(100 + (LENGTH / 2) * PACKETS)}, "Y after the last packet");

      // Restores, newest first per instrument
      sent = restores[0] - rest_first;
      check(sent == ENTRIES, $sformatf("offset %0d: %0d restores for %0d entries", offsets[o], sent, ENTRIES));
      seq_base[0] = 111;
      seq_base[1] = 111;
      for (int i = rest_first; i < restores[0] && i < MAXL; i++) begin
        logic [87:0] r;
        int which;
        r = restore_req[0][i];
        which = (r[21:4] == Y) ? 1 : 0;
        `CHECK_QUIET((r[21:4] == X || r[21:4] == Y) &&
                     {r[87], r[86:55]} == {1'b1, seq_base[which][31:0]} &&
                     {r[54], r[53:22]} == {1'b1, 32'd100},
                     $sformatf("offset %0d: restore %0d of %h is %0d/%b to %0d/%b, expected %0d to 100",
                               offsets[o], i - rest_first, r[21:4], r[86:55], r[87], r[53:22], r[54],
                               seq_base[which]));
        seq_base[which] = 100;
      end

      // End of the replay
      check(first_y >= 0 && restore_last_cycle[0] < look_rcycle[0][first_y],
            $sformatf("offset %0d: last restore (clock %0d) sent before the first Y lookup of N+1 (clock %0d)",
                      offsets[o], restore_last_cycle[0], first_y >= 0 ? look_rcycle[0][first_y] : -1));
      check(replay_end_at >= 0 && replay_end_at - end_cycle[0][0] <= REPLAY_BOUND,
            $sformatf("offset %0d: replay ended %0d clocks after the failed end, bound %0d", offsets[o],
                      replay_end_at < 0 ? -1 : replay_end_at - end_cycle[0][0], REPLAY_BOUND));
      $display("INFO [%s] offset %0d: worst key to verdict %0d, replay end %0d clocks after the failed end",
               test_name, offsets[o], round_worst, replay_end_at < 0 ? -1 : replay_end_at - end_cycle[0][0]);
    end
    $display("INFO [%s] worst key to verdict %0d clocks, %0d keys open at most", test_name, worst,
             open_keys_worst);
    check(open_keys_worst <= 6, $sformatf("at most six keys open at once, %0d", open_keys_worst));
  endtask


  // A round that depends on the controller's frame phase can start
  // frame_shift clocks after a decode_clk edge that finds the controller in
  // phase 0, so that a sweep of shifts covers every phase whatever ran
  // before. A negative shift leaves the round where it falls.
  int frame_shift = -1;

  task automatic align_to_frame();
    if (frame_shift < 0) return;
    do @(posedge decode_clk); while (u_sram.phase != 3'd0);
    repeat (frame_shift) @(posedge decode_clk);
  endtask

  // The same stream with X and Y of one filter set, and three live packets
  // that continue each instrument's numbers, as the line delivers them. The
  // first X and Y entries of N+1 find the undone values and carry the gap
  // flag. Every key of N+1 and later must get its verdict within 30 clocks,
  // the most that still lets its envelope leave within 700 ns on an idle
  // link. With beside set, B's copy of N-1 is decoded as a first copy
  // beside A's failed N, because A lost its own copy. Its 22 writes of
  // other instruments come 12 clocks after each write of N, so the two
  // contexts' logged writes interleave, and N+1 starts once N-1 has ended
  // on context 1.
  task automatic run_alternating_live(input string name, input int x, input int y, input bit beside,
                                      input int offsets [$], input int packet_base);
    localparam int OTHERS = 32'h31000;
    localparam int LENGTH = ALTERNATE_LENGTH;
    localparam int PACKETS = 3;
    localparam int STAGGER = 12;
    localparam int VERDICT_BOUND = 30;
    int round_worst, worst, look_first, rest_first, drops_before, unlogged_before;
    int key_slot, entry_slot, end_slot, start_slot, prior_end, packet, serial, prior_serial;
    int sent [0:1];
    logic [32:0] undone [0:1];
    begin_test(name);
    worst = 0;
    foreach (offsets[o]) begin
      align_to_frame();
      schedule_clear();
      table_set(x, 100, 1'b1, 1'b1, 2'd0);
      table_set(y, 100, 1'b1, 1'b1, 2'd0);
      if (beside)
        for (int m = 0; m < LENGTH; m++) table_set(OTHERS + 8 * m, 100, 1'b1, 1'b1, 2'd0);
      packet = packet_base + 16 * o;
      look_first = look_count[0];
      rest_first = restores[0];
      drops_before = stat9_count[0];
      unlogged_before = stat8_count[0];

      place_alternating_failed(x, y, packet, start_slot, end_slot);

      // N-1, context 1 on line B, one write after each write of N
      prior_serial = entry_serial;
      prior_end = 0;
      if (beside) begin
        void'(place(0, start_slot + 2, 2'd1, 3'd1, start_item(packet - 1, 1'b1)));
        for (int k = 0; k < LENGTH; k++) begin
          key_slot = place(0, start_slot + 1 + ALTERNATE_SPACING * k + STAGGER, 2'd1, 3'd2,
                           key_item(packet - 1, 1'b1, OTHERS + 8 * k, 101, entry_serial, 1'b0));
          entry_slot = place(0, key_slot + ALTERNATE_GAP, 2'd1, 3'd3,
                             entry_item(packet - 1, 1'b1, OTHERS + 8 * k, 101, entry_serial));
          serial_chan[entry_serial] = 0;
          entry_serial++;
        end
        prior_end = place(0, entry_slot + 1, 2'd1, 3'd4, end_item(packet - 1, 1'b1, 2'd0));
      end

      // N+1 to N+3, continuing each instrument's numbers
      serial = entry_serial;
      if (beside)
        check(end_slot + offsets[o] - 3 > prior_end,
              $sformatf("offset %0d: N+1 starts after the end of N-1", offsets[o]));
      place_alternating_live(x, y, packet, PACKETS, end_slot, end_slot + offsets[o], 101 + LENGTH / 2);
      wait_quiet(20000);
      wait_replays(8000);

      // Keys and latency
      check_round_keys(offsets[o], drops_before, unlogged_before, look_first,
                       LENGTH * (PACKETS + 1 + beside));
      round_worst = 0;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_packet[0][look_key[0][n]] > packet &&
            look_vcycle[0][n] - key_cycle[0][look_key[0][n]] > round_worst)
          round_worst = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
      if (round_worst > worst) worst = round_worst;
      check(round_worst <= VERDICT_BOUND,
            $sformatf("offset %0d: every key of N+1 and later to verdict within %0d clocks, worst %0d",
                      offsets[o], VERDICT_BOUND, round_worst));

      // Verdicts of N-1 and of N+1 to N+3, on the values from before N
      if (beside)
        for (int k = 0; k < LENGTH; k++) begin
          `CHECK_QUIET(code_of(0, prior_serial + k) == 0 && before_of(0, prior_serial + k) == 100,
                       $sformatf("offset %0d: packet N-1 entry %0d delivered on 100 (code %0d, read %0d)",
                                 offsets[o], k, code_of(0, prior_serial + k), before_of(0, prior_serial + k)));
          check_table(OTHERS + 8 * k, {2'd0, 1'b1, 1'b1, 32'd101}, "written by N-1");
        end
      for (int p = 1; p <= PACKETS; p++)
        for (int k = 0; k < LENGTH; k++) begin
          int prior, expected;
          bit first;
          first = p == 1 && k < 2;
          prior = first ? 100 : 100 + (LENGTH / 2) * p + k / 2;
          expected = first ? 1 : 0;
          `CHECK_QUIET(code_of(0, serial + LENGTH * (p - 1) + k) == expected &&
                       before_of(0, serial + LENGTH * (p - 1) + k) == prior,
                       $sformatf("offset %0d: packet N+%0d entry %0d verdict %0d on %0d (code %0d, read %0d)",
                                 offsets[o], p, k, expected, prior, code_of(0, serial + LENGTH * (p - 1) + k),
                                 before_of(0, serial + LENGTH * (p - 1) + k)));
        end
      check_table(x, {2'd0, 1'b1, 1'b1, 32'(100 + (LENGTH / 2) * (PACKETS + 1))}, "X after the last packet");
      check_table(y, {2'd0, 1'b1, 1'b1, 32'(100 + (LENGTH / 2) * (PACKETS + 1))}, "Y after the last packet");

      // Restores of N: one merged entry each, back to the value before N
      sent[0] = 0;
      sent[1] = 0;
      undone[0] = {1'b1, 32'd111};
      undone[1] = {1'b1, 32'd111};
      for (int i = rest_first; i < restores[0] && i < MAXL; i++) begin
        logic [87:0] r;
        int which;
        r = restore_req[0][i];
        which = (r[21:4] == y) ? 1 : 0;
        `CHECK_QUIET(r[21:4] == x || r[21:4] == y,
                     $sformatf("offset %0d: restore of %h, which N did not write", offsets[o], r[21:4]));
        undone[which] = apply_restore(undone[which], {r[87], r[86:55], r[54], r[53:22]});
        sent[which]++;
      end
      for (int which = 0; which < 2; which++) begin
        check(sent[which] == 1,
              $sformatf("offset %0d: %0d restores of %s, one expected from the merged entry", offsets[o],
                        sent[which], which ? "Y" : "X"));
        check(undone[which] == {1'b1, 32'd100},
              $sformatf("offset %0d: restores of %s take 111 back to %0d/%b, 100 needed", offsets[o],
                        which ? "Y" : "X", undone[which][31:0], undone[which][32]));
      end
      $display("INFO [%s] offset %0d: worst key to verdict %0d, %0d and %0d restores", test_name,
               offsets[o], round_worst, sent[0], sent[1]);
    end
    $display("INFO [%s] worst key to verdict %0d clocks", test_name, worst);
  endtask


  // The reissue token is neither requested nor kept while a replay waits
  task automatic test_token_in_replay();
    int slot, t, serial, frees_before;
    bit fell, freed;
    begin_test("token returned during a replay");
    table_set(33000, 100, 1'b1, 1'b1, 2'd0);
    for (int i = 0; i < 4; i++) table_set(33100 + i, 100, 1'b1, 1'b1, 2'd0);
    token_holder = 3;
    slot = put_reissue(0, sched_pos[0] + 4, 32'd600, 33000, 101);
    serial = last_serial;
    t = 0;
    while (!tok_req[0] && t < 200) begin
      @(posedge decode_clk);
      t++;
    end
    check(tok_req[0], "reissue entry requests the token");
    packet_list_clear();
    for (int i = 0; i < 4; i++) begin
      insts[i] = 33100 + i;
      seqs[i] = 101;
    end
    void'(put_packet(0, 0, sched_pos[0] + 2, 32'd610, 1'b0, 4, 2'd1, 8, 6, 64));
    fell = 1'b0;
    t = 0;
    while (!fell && t < 400) begin
      @(posedge decode_clk);
      t++;
      if (!tok_req[0]) fell = 1'b1;
    end
    check(fell, "token request falls when the failed end arrives");
    token_late_grant = 0;
    frees_before = token_frees;
    freed = 1'b0;
    for (int k = 0; k < 6; k++) begin
      @(posedge decode_clk);
      if (token_frees != frees_before) freed = 1'b1;
    end
    check(freed, "a token granted during the replay is returned at once");
    check(!tok_req[0], "no token requested while the replay runs");
    token_holder = -1;
    wait_quiet(8000);
    wait_replays(8000);
    t = 0;
    while (code_of(0, serial) < 0 && t < 2000) begin
      @(posedge decode_clk);
      t++;
    end
    check(code_of(0, serial) == 0, $sformatf("reissued 33000:101 delivered after the replay (%0d)",
                                             code_of(0, serial)));
    for (int i = 0; i < 4; i++)
      check_table(33100 + i, {2'd0, 1'b1, 1'b1, 32'd100}, "failed copy undone");
  endtask

  // Three channels at the highest key rate: two first copies per channel,
  // one key per eight clocks together
  task automatic test_throughput();
    int start_cycle, busy, taken;
    int entries_before [0:2];
    int drops_before [0:2];
    begin_test("throughput across three channels");
    for (int c = 0; c < 3; c++) begin
      entries_before[c] = chk_entries[c];
      drops_before[c] = stat9_count[c];
    end
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 160; i++) table_set(10000 + 1000 * c + i, 0, 1'b1, 1'b1, c[1:0]);
    for (int c = 0; c < 3; c++) begin
      packet_list_clear();
      for (int i = 0; i < 60; i++) begin
        insts[i] = 10000 + 1000 * c + i;
        seqs[i] = 1;
      end
      void'(put_packet(c, 0, sched_pos[c] + 4, 32'd400, 1'b0, 60, 2'd0, 16, 5, 64));
      for (int i = 0; i < 60; i++) begin
        insts[i] = 10000 + 1000 * c + 80 + i;
        seqs[i] = 1;
      end
      void'(put_packet(c, 1, sched_pos[c] + 12, 32'd401, 1'b1, 60, 2'd0, 16, 5, 64));
    end
    measure_on = 1'b1;
    wait_quiet(20000);
    measure_on = 1'b0;
    check(measure_taken == 360, $sformatf("360 lookups taken by the controller, %0d", measure_taken));
    for (int c = 0; c < 3; c++)
      check(stat9_count[c] == drops_before[c], $sformatf("channel %0d dropped %0d items for lack of a buffer", c,
                                                         stat9_count[c] - drops_before[c]));
    for (int c = 0; c < 3; c++)
      check(chk_entries[c] - entries_before[c] == 120, $sformatf("channel %0d: 120 entries passed, %0d", c,
                                                                 chk_entries[c] - entries_before[c]));
  endtask

  // Table commands on the configuration bus, in sys_clk
  task automatic cfg_write(input [15:0] addr, input [31:0] data);
    @(posedge sys_clk);
    cfg_valid <= 1'b1;
    cfg_addr  <= addr;
    cfg_data  <= data;
    @(posedge sys_clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic table_command(input int instrument, input [35:0] value, input int command, input int limit,
                               output bit done);
    int t;
    cfg_write(16'h0500, instrument);
    cfg_write(16'h0501, value[31:0]);
    cfg_write(16'h0502, {28'd0, value[35:32]});
    cfg_write(16'h0503, command);
    @(posedge sys_clk);
    #0.1;
    t = 0;
    while (table_busy && t < limit) begin
      @(posedge sys_clk);
      t++;
    end
    #0.1;
    done = !table_busy;
  endtask

  // Case 4: a subscription made while a failing copy is in flight survives
  task automatic test_restore_keeps_subscription();
    int slot, serial;
    bit done;
    begin_test("restore compares sequence and seen only (case 4)");
    table_set(7000, 4, 1'b1, 1'b0, 2'd0);
    slot = place(0, sched_pos[0] + 4, 2'd0, 3'd1, start_item(32'd500, 1'b0));
    serial = entry_serial;
    slot = place(0, slot + 1, 2'd0, 3'd2, key_item(32'd500, 1'b0, 7000, 5, entry_serial, 1'b0));
    void'(place(0, slot + 6, 2'd0, 3'd3, entry_item(32'd500, 1'b0, 7000, 5, entry_serial)));
    entry_serial++;
    wait_quiet(2000);
    check(code_of(0, serial) == 4, $sformatf("bad copy's 7000:5 on an unsubscribed word: drop unsubscribed (%0d)",
                                             code_of(0, serial)));
    check_table(7000, {2'd0, 1'b0, 1'b1, 32'd5}, "written by the bad copy");

    // The host subscribes before the copy's FCS fails
    attr_loose[7000] = 1'b1;
    table_command(7000, 36'd0, 1, 200, done);
    check(done && table_rdata == {2'd0, 1'b1, 1'b1, 32'd5}, $sformatf("subscribe shows the new word %h", table_rdata));
    attr_sub[7000] = 1'b1;
    void'(place(0, sched_pos[0] + 2, 2'd0, 3'd4, end_item(32'd500, 1'b0, 2'd1)));
    wait_quiet(2000);
    repeat (100) @(posedge sys_clk);
    check_table(7000, {2'd0, 1'b1, 1'b1, 32'd4}, "after the undo: sequence 4, subscribed");
    attr_loose[7000] = 1'b0;
    chain[7000] = {1'b1, 32'd4};
  endtask

  task automatic test_commands();
    bit done;
    int serial, slot, t;
    begin_test("table commands");
    table_set(7100, 9, 1'b1, 1'b0, 2'd3);
    table_command(7100, 36'd2, 3, 200, done);
    check(done && table_rdata == {2'd2, 1'b0, 1'b1, 32'd9}, $sformatf("set owner 2 shows %h", table_rdata));
    table_command(7100, 36'd0, 1, 200, done);
    check(done && table_rdata == {2'd2, 1'b1, 1'b1, 32'd9}, $sformatf("subscribe shows %h", table_rdata));
    table_command(7100, 36'd0, 4, 200, done);
    check(done && table_rdata == {2'd2, 1'b1, 1'b1, 32'd9}, $sformatf("read shows %h", table_rdata));
    table_command(7100, 36'd0, 2, 200, done);
    check(done && table_rdata == {2'd2, 1'b0, 1'b1, 32'd9}, $sformatf("unsubscribe shows %h", table_rdata));
    repeat (20) @(posedge sys_clk);
    check_table(7100, {2'd2, 1'b0, 1'b1, 32'd9}, "after the commands");
    table_command(7100, 36'd0, 6, 20, done);
    check(sram_mem[7100] == {2'd2, 1'b0, 1'b1, 32'd9}, "unknown command code ignored");
    attr_sub[7100] = 1'b0;
    attr_owner[7100] = 2'd2;

    // An entry sees a command exactly when its read is ordered after it
    table_command(7100, 36'd0, 1, 200, done);
    attr_sub[7100] = 1'b1;
    serial = entry_serial;
    slot = place(2, sched_pos[2] + 2, 2'd0, 3'd1, start_item(32'd600, 1'b0));
    slot = place(2, slot + 1, 2'd0, 3'd2, key_item(32'd600, 1'b0, 7100, 10, entry_serial, 1'b0));
    void'(place(2, slot + 6, 2'd0, 3'd3, entry_item(32'd600, 1'b0, 7100, 10, entry_serial)));
    entry_serial++;
    void'(place(2, slot + 8, 2'd0, 3'd4, end_item(32'd600, 1'b0, 2'd0)));
    wait_quiet(2000);
    check(code_of(2, serial) == 0, $sformatf("lookup after the subscribe: deliver (%0d)", code_of(2, serial)));
  endtask

  task automatic test_clear();
    bit done;
    int t, wrong, serial, slot, busy_cycles;
    begin_test("clear the table");
    sram_mem[0] = 36'h0_0000_0001;
    sram_mem[ENTRIES - 1] = 36'h0_0000_0002;
    cfg_write(16'h0500, 0);
    cfg_write(16'h0501, 32'h0000_0000);
    cfg_write(16'h0502, 32'h0000_000C);
    cfg_write(16'h0503, 5);
    @(posedge sys_clk);
    #0.1;
    check(table_busy, "busy during the clear");

    // A lookup during the clear waits for it
    table_set(8000, 3, 1'b1, 1'b1, 2'd1);
    serial = entry_serial;
    slot = place(1, sched_pos[1] + 2, 2'd0, 3'd1, start_item(32'd700, 1'b0));
    slot = place(1, slot + 1, 2'd0, 3'd2, key_item(32'd700, 1'b0, 8000, 4, entry_serial, 1'b0));
    void'(place(1, slot + 6, 2'd0, 3'd3, entry_item(32'd700, 1'b0, 8000, 4, entry_serial)));
    entry_serial++;
    void'(place(1, slot + 8, 2'd0, 3'd4, end_item(32'd700, 1'b0, 2'd0)));
    attr_loose[8000] = 1'b1;
    t = 0;
    while (table_busy && t < 1200000) begin
      @(posedge sys_clk);
      t++;
    end
    check(!table_busy, $sformatf("clear done in %0d cycles", t));
    check(t >= 2 * ENTRIES && t < 2 * ENTRIES + 2000,
          $sformatf("one write per two-cycle operation slot: %0d cycles for 262,144 words", t));
    repeat (20) @(posedge sys_clk);
    wrong = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (i != 8000 && sram_mem[i] != 36'hC_0000_0000) begin
        if (wrong < 3) $display("INFO [%s] word %0d holds %h after the clear", test_name, i, sram_mem[i]);
        wrong++;
      end
    check(wrong == 0, $sformatf("%0d words differ from the clear value", wrong));
    wait_quiet(4000);
    check(code_of(1, serial) == 5, $sformatf("lookup waiting during the clear sees the cleared word, foreign (%0d)",
                                             code_of(1, serial)));
    check(table_rdata == 36'hC_0000_0000, $sformatf("table_rdata shows the clear word %h", table_rdata));
    for (int i = 0; i < ENTRIES; i++) begin
      attr_sub[i] = 1'b0;
      attr_owner[i] = 2'd3;
      attr_loose[i] = 1'b0;
      chain[i] = 33'd0;
    end
  endtask

  // The controller alone, every head always holding a lookup
  task automatic test_controller_throughput();
    int issued [0:2];
    int received [0:2];
    int start, finish, total, wrong;
    begin_test("controller throughput, lookups at every head");
    repeat (20) @(posedge sys_clk);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 1000; i++) sram_mem[20000 + 4096 * c + i] = {c[1:0], 1'b1, 1'b1, 32'd7};
    for (int i = 0; i < 1000; i++) sram_mem[19000] = {2'd0, 1'b1, 1'b1, 32'd0};
    @(posedge sys_clk);
    direct = 1'b1;
    for (int c = 0; c < 3; c++) begin
      issued[c] = 0;
      received[c] = 0;
    end
    wrong = 0;
    start = sys_cycle;
    finish = start;
    while ((received[0] < 1000 || received[1] < 1000 || received[2] < 1000) && sys_cycle - start < 20000) begin
      logic [2:0] valid;
      valid = 3'b000;
      for (int c = 0; c < 3; c++) begin
        if (treq_valid[c] && treq_ready[c]) issued[c]++;
        if (tvrd_valid[c]) begin
          logic [69:0] v;
          v = tvrd_data[70 * c +: 70];
          // Channel 0 alternates one instrument with fresh ones
          if (c == 0 && received[c] % 2 == 0) begin
            if (v[2:0] != 0 || v[35:4] != received[c] / 2) wrong++;
          end else if (v[2:0] != 0 || v[35:4] != 7) wrong++;
          received[c]++;
          finish = sys_cycle;
        end
      end
      for (int c = 0; c < 3; c++) begin
        int n;
        logic [87:0] r;
        n = issued[c];
        r = '0;
        r[1:0] = 2'd1;
        r[3] = 1'b1;
        if (c == 0 && n % 2 == 0) begin
          r[21:4] = 19000;
          r[53:22] = n / 2 + 1;
        end else begin
          r[21:4] = 20000 + 4096 * c + n;
          r[53:22] = 8;
        end
        direct_data[88 * c +: 88] <= r;
        valid[c] = n < 1000;
      end
      direct_valid <= valid;
      @(posedge sys_clk);
    end
    direct_valid <= 3'b000;
    repeat (40) @(posedge sys_clk);
    direct = 1'b0;
    total = received[0] + received[1] + received[2];
    check(total == 3000, $sformatf("3,000 verdicts, %0d", total));
    check(wrong == 0, $sformatf("%0d verdicts wrong, among them back-to-back updates of one instrument", wrong));
    check(finish - start <= 2 * 3000 + 40, $sformatf("3,000 lookups in %0d cycles: one every two cycles or better",
                                                     finish - start));
    check_table(19000, {2'd0, 1'b1, 1'b1, 32'd500}, "instrument updated 500 times back to back");
  endtask

  // Decode reset alone and sys reset alone in mid-traffic, wired as in the core
  task automatic traffic_for_reset(input int base, input int packet);
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 30; i++) table_set(base + 100 * c + i, 1, 1'b1, 1'b1, c[1:0]);
      packet_list_clear();
      for (int i = 0; i < 30; i++) begin
        insts[i] = base + 100 * c + i;
        seqs[i] = 2;
      end
      void'(put_packet(c, 0, sched_pos[c] + 2, packet, 1'b0, 30, 2'd0, 8, 6, 64));
    end
  endtask

  task automatic resync_after_reset(input int base);
    wait_quiet(6000);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 30; i++) chain[base + 100 * c + i] = sram_mem[base + 100 * c + i][32:0];
    rest_inst.delete();
    rest_value.delete();
  endtask

  task automatic test_resets();
    int serial, slot, leaks;
    begin_test("decode_clk reset alone");
    // The reset meets the traffic at eight different points
    for (int round = 0; round < 8; round++) begin
      traffic_for_reset(30000 + 1000 * round, 800 + round);
      repeat (100 + 5 * round) @(posedge decode_clk);
      #1 decode_rst = 1'b1;
      repeat (3) @(posedge decode_clk);
      leaks = 0;
      for (int c = 0; c < 3; c++)
        if (creq_valid[c] || cvrd_ready[c] || chk_valid[c] || tok_req[c] || reissue_go[c]) leaks++;
      check(leaks == 0, "checkers offer and take nothing in reset");
      repeat (10) @(posedge decode_clk);
      schedule_clear();
      clear_monitors();
      for (int i = 30000 + 1000 * round; i < 30300 + 1000 * round; i++) attr_loose[i] = 1'b1;

      // A packet whose start is in the first clock after the reset
      table_set(39000 + round, 5, 1'b1, 1'b1, 2'd0);
      serial = entry_serial;
      slot = place(0, 0, 2'd0, 3'd1, start_item(32'd850 + round, 1'b0));
      slot = place(0, slot + 1, 2'd0, 3'd2, key_item(32'd850 + round, 1'b0, 39000 + round, 6, entry_serial, 1'b0));
      void'(place(0, slot + 6, 2'd0, 3'd3, entry_item(32'd850 + round, 1'b0, 39000 + round, 6, entry_serial)));
      entry_serial++;
      void'(place(0, slot + 8, 2'd0, 3'd4, end_item(32'd850 + round, 1'b0, 2'd0)));
      @(posedge decode_clk);
      decode_rst <= 1'b0;
      resync_after_reset(30000 + 1000 * round);
      check(code_of(0, serial) == 0 && before_of(0, serial) == 5,
            $sformatf("reset %0d: packet right after the decode reset checked against the table: code %0d, read %0d",
                      round, code_of(0, serial), before_of(0, serial)));
      check(chk_entries[0] == 1, $sformatf("reset %0d: its entry passed", round));
      check(sram_mem[39000 + round] == {2'd0, 1'b1, 1'b1, 32'd6}, $sformatf("reset %0d: table written", round));
      for (int i = 30000 + 1000 * round; i < 30300 + 1000 * round; i++) attr_loose[i] = 1'b0;
    end

    // Both domains reset, so that a wrong pairing left by the test above
    // does not carry into the next one
    reset_all();
    begin_test("sys_clk reset alone");
    traffic_for_reset(40000, 900);
    repeat (120) @(posedge decode_clk);
    @(posedge sys_clk);
    #1 sys_rst = 1'b1;
    repeat (3) @(posedge sys_clk);
    check(treq_ready == 3'b000 && tvrd_valid == 3'b000 && sram_ce_n, "controller idle and SRAM deselected in reset");
    repeat (10) @(posedge sys_clk);
    schedule_clear();
    clear_monitors();
    for (int i = 40000; i < 40300; i++) attr_loose[i] = 1'b1;
    table_set(41000, 5, 1'b1, 1'b1, 2'd1);
    serial = entry_serial;
    slot = place(1, 0, 2'd0, 3'd1, start_item(32'd901, 1'b0));
    slot = place(1, slot + 1, 2'd0, 3'd2, key_item(32'd901, 1'b0, 41000, 6, entry_serial, 1'b0));
    void'(place(1, slot + 6, 2'd0, 3'd3, entry_item(32'd901, 1'b0, 41000, 6, entry_serial)));
    entry_serial++;
    void'(place(1, slot + 8, 2'd0, 3'd4, end_item(32'd901, 1'b0, 2'd0)));
    @(posedge sys_clk);
    sys_rst <= 1'b0;
    resync_after_reset(40000);
    check(code_of(1, serial) == 0, $sformatf("packet right after the sys reset checked: deliver (%0d)",
                                             code_of(1, serial)));
    check(sram_mem[41000] == {2'd1, 1'b1, 1'b1, 32'd6}, "table contents kept through the reset and updated");
    for (int i = 40000; i < 40300; i++) attr_loose[i] = 1'b0;
  endtask

  // ==========================================================================
  // Reissue ring
  // ==========================================================================
  localparam int RING_ROWS     = 496;
  localparam int RING_OPEN     = 480;
  localparam int RING_LENGTH   = 44;
  localparam int RING_RECORD   = 2048;
  localparam int DECODER_SLACK = 16;

  // Entries and ends of context 2, in arrival order
  bit           ring_watch   [0:2];
  logic [436:0] ring_item    [0:2][0:RING_RECORD-1];
  int           ring_fed     [0:2];
  int           ring_arrived [0:2];
  int           ring_out     [0:2];

  // reissue_go against the rows in use, while nothing leaves the ring
  bit    ring_rule_on     [0:2];
  int    ring_before      [0:2];
  int    ring_before2     [0:2];
  int    ring_edge        [0:2];
  int    ring_full_edge   [0:2];
  int    ring_fall_edge   [0:2];
  int    ring_go_low      [0:2];
  int    ring_rule_misses [0:2];
  string ring_rule_first  [0:2];

  function automatic void ring_clear();
    for (int c = 0; c < 3; c++) begin
      ring_watch[c] = 1'b0;
      ring_fed[c] = 0;
      ring_arrived[c] = 0;
      ring_out[c] = 0;
      ring_rule_on[c] = 1'b0;
      ring_before[c] = 0;
      ring_before2[c] = 0;
      ring_edge[c] = 0;
      ring_full_edge[c] = -1;
      ring_fall_edge[c] = -1;
      ring_go_low[c] = 0;
      ring_rule_misses[c] = 0;
      ring_rule_first[c] = "";
    end
  endfunction

  // Misses of the reissue_go rule since the last call
  function automatic void check_ring_rule(input int c);
    check(ring_rule_misses[c] == 0, $sformatf("channel %0d: reissue_go missed its rule in %0d clocks, first %s", c,
                                              ring_rule_misses[c], ring_rule_first[c]));
    ring_rule_misses[c] = 0;
  endfunction

  initial ring_clear();

  always @(posedge decode_clk)
    for (int c = 0; c < 3; c++)
      if (ring_watch[c] && !check_decode_rst) begin
        bit arrival;
        ring_edge[c]++;
        arrival = item_valid[c] && item_ctx[c] == 2'd2 && (item_kind[c] == 3'd3 || item_kind[c] == 3'd4);

        // A cycle's reissue_go follows the rows in use in the cycle before
        if (ring_rule_on[c] && reissue_go[c] != (ring_before2[c] < RING_OPEN)) begin
          if (ring_rule_misses[c] == 0)
            ring_rule_first[c] = $sformatf("clock %0d, reissue_go %b with %0d rows in use the clock before",
                                           ring_edge[c], reissue_go[c], ring_before2[c]);
          ring_rule_misses[c]++;
        end
        if (!reissue_go[c]) begin
          ring_go_low[c]++;
          if (ring_fall_edge[c] < 0) ring_fall_edge[c] = ring_edge[c];
        end
        if (arrival) begin
          ring_item[c][ring_fed[c] % RING_RECORD] = {item_kind[c], item_data[c]};
          ring_fed[c]++;
          ring_arrived[c]++;
          if (ring_arrived[c] == RING_OPEN) ring_full_edge[c] = ring_edge[c];
        end
        ring_before2[c] = ring_before[c];
        ring_before[c] = ring_arrived[c];

        // Checked stream: every context-2 item as it arrived, in arrival order
        if (chk_valid[c] && chk_ctx[c] == 2'd2) begin
          logic [436:0] expected;
          if (ring_out[c] >= ring_fed[c])
            check(1'b0, $sformatf("channel %0d: context-2 item %0d passed, only %0d fed", c, ring_out[c],
                                  ring_fed[c]));
          else begin
            expected = ring_item[c][ring_out[c] % RING_RECORD];
            `CHECK_QUIET(chk_kind[c] == expected[436:434] && chk_data[c] == expected[433:0],
                         $sformatf("channel %0d: context-2 item %0d left as kind %0d with data %h, fed as kind %0d with %h",
                                   c, ring_out[c], chk_kind[c], chk_data[c], expected[436:434], expected[433:0]));
            `CHECK_QUIET(chk_flags[c][2] && chk_flags[c][3] == expected[432],
                         $sformatf("channel %0d: context-2 item %0d flags %b", c, ring_out[c], chk_flags[c]));
          end
          ring_out[c]++;
        end
      end

  // Decoder model of context 2: a start, a key every 8 clocks with its entry
  // 6 clocks behind, then the end. Its queued beats keep items coming for
  // DECODER_SLACK clocks after reissue_go falls. feed_force ignores
  // reissue_go, and feed_limit caps the entries and ends offered.
  int feed_limit   [0:2];
  bit feed_force   [0:2];
  bit feed_busy    [0:2];
  int feed_offered [0:2];

  initial
    for (int c = 0; c < 3; c++) begin
      feed_limit[c] = 1 << 30;
      feed_force[c] = 1'b0;
      feed_busy[c] = 1'b0;
      feed_offered[c] = 0;
    end

  function automatic [433:0] ring_entry(input [31:0] packet, input bit line, input [31:0] instrument,
                                        input int serial);
    logic [433:0] d;
    d = entry_item(packet, line, instrument, 32'd1, serial);
    d[351:320] = serial * 32'h9E37_79B9;
    d[399:384] = 16'(serial * 5 + 3);
    return d;
  endfunction

  task automatic feed_reissues(input int c, input int count, input int first_packet, input int first_inst);
    int since_go, wait_left, serial;
    bit line, ring;
    logic [2:0] kind;
    logic [433:0] d;
    feed_busy[c] = 1'b1;
    since_go = 0;
    serial = 0;
    for (int r = 0; r < count; r++) begin
      line = r % 2;

      // Item k: -1 start, 2i key i, 2i+1 entry i, 2 x RING_LENGTH end
      for (int k = -1; k <= 2 * RING_LENGTH; k++) begin
        if (k < 0) begin
          kind = 3'd1;
          d = start_item(first_packet + r, line);
          wait_left = 1;
        end else if (k == 2 * RING_LENGTH) begin
          kind = 3'd4;
          d = end_item(first_packet + r, line, 2'd0);
          d[433] = (r % 3 == 2);
          wait_left = 1;
        end else if (k % 2 == 0) begin
          kind = 3'd2;
          serial = entry_serial;
          serial_chan[serial] = c;
          entry_serial++;
          d = key_item(first_packet + r, line, first_inst + RING_LENGTH * r + k / 2, 32'd1, serial, 1'b0);
          wait_left = (k == 0) ? 1 : 2;
        end else begin
          kind = 3'd3;
          d = ring_entry(first_packet + r, line, first_inst + RING_LENGTH * r + k / 2, serial);
          wait_left = 6;
        end
        ring = kind == 3'd3 || kind == 3'd4;
        forever begin
          @(negedge decode_clk);
          if (reissue_go[c]) since_go = 0;
          else since_go++;
          if (ring && feed_offered[c] >= feed_limit[c]) continue;
          if (!feed_force[c] && since_go > DECODER_SLACK) continue;
          if (wait_left > 1) begin
            wait_left--;
            continue;
          end
          break;
        end
        void'(place(c, sched_pos[c], 2'd2, kind, d));
        if (ring) feed_offered[c]++;
      end
    end
    feed_busy[c] = 1'b0;
  endtask

  // Two first copies of 20 entries on contexts 0 and 1, a key every 8 clocks
  task automatic ring_first_copies(input int c, input int packet, input int first_inst, output int fastest,
                                   output int slowest, output int delivered);
    int look_first, latency;
    look_first = look_count[c];
    for (int i = 0; i < 40; i++) table_set(first_inst + i, 0, 1'b1, 1'b1, c[1:0]);
    packet_list_clear();
    for (int i = 0; i < 20; i++) begin
      insts[i] = first_inst + i;
      seqs[i] = 1;
    end
    void'(put_packet(c, 0, sched_pos[c] + 4, packet, 1'b0, 20, 2'd0, 16, 6, 64));
    for (int i = 0; i < 20; i++) insts[i] = first_inst + 20 + i;
    void'(put_packet(c, 1, sched_pos[c] + 12, packet + 1, 1'b1, 20, 2'd0, 16, 6, 64));
    wait_quiet(4000);
    fastest = 1000;
    slowest = 0;
    delivered = 0;
    for (int n = look_first; n < look_count[c]; n++)
      if (look_key[c][n] >= 0) begin
        latency = look_vcycle[c][n] - key_cycle[c][look_key[c][n]];
        if (latency < fastest) fastest = latency;
        if (latency > slowest) slowest = latency;
        if (look_code[c][n] == 0) delivered++;
      end
  endtask

  // Lookups of the ring's instruments from lookup "first" on, and how many
  // of them carry the late bit
  task automatic count_ring_lookups(input int c, input int first, input int first_inst, input int count,
                                    output int lookups, output int late);
    lookups = 0;
    late = 0;
    for (int n = first; n < look_count[c]; n++)
      if (look_req[c][n][21:4] >= first_inst && look_req[c][n][21:4] < first_inst + count) begin
        lookups++;
        if (look_req[c][n][2]) late++;
      end
  endtask

  // A failed first copy of 45 entries on channel 1, and four reissues
  // offered at full speed from 200 clocks before its failed end until
  // after its replay
  task automatic test_ring_in_replay();
    localparam int C = 1;
    localparam int REISSUES = 4;
    localparam int FIRST_INST = 71000;
    int t, drops_before, restores_before, look_first, during_replay, lookups, late;
    bit replay_seen;
    begin_test("reissue ring open during a failed end and its replay");
    for (int i = 0; i < 45; i++) table_set(70000 + i, 100, 1'b1, 1'b1, 2'd1);
    for (int i = 0; i < REISSUES * RING_LENGTH; i++) table_set(FIRST_INST + i, 0, 1'b1, 1'b1, 2'd1);
    drops_before = stat9_count[C];
    restores_before = restores[C];
    look_first = look_count[C];
    ring_watch[C] = 1'b1;
    packet_list_clear();
    for (int i = 0; i < 45; i++) begin
      insts[i] = 70000 + i;
      seqs[i] = 101;
    end
    void'(put_packet(C, 0, sched_pos[C] + 4, 32'd1100, 1'b0, 45, 2'd1, 8, 6, 64));
    repeat (170) @(posedge decode_clk);
    fork
      feed_reissues(C, REISSUES, 1200, FIRST_INST);
    join_none
    wait (feed_busy[C]);

    // Arrivals while the failed end waits or its replay runs
    t = 0;
    during_replay = 0;
    replay_seen = 1'b0;
    while ((feed_busy[C] || ring_out[C] < ring_fed[C]) && t < 20000) begin
      int arrived;
      arrived = ring_arrived[C];
      @(posedge decode_clk);
      t++;
      if (replaying[C]) begin
        replay_seen = 1'b1;
        during_replay += ring_arrived[C] - arrived;
      end
    end
    check(t < 20000, $sformatf("every reissued item passed within 20,000 clocks (%0d of %0d)", ring_out[C],
                               ring_fed[C]));
    wait_quiet(4000);
    wait_replays(4000);
    check(replay_seen && restores[C] - restores_before == 45,
          $sformatf("the failed copy was replayed, %0d restores", restores[C] - restores_before));
    check(during_replay >= 40, $sformatf("%0d entries and ends arrived during the failed end and replay",
                                         during_replay));
    check(ring_go_low[C] == 0, $sformatf("reissue_go low in %0d clocks", ring_go_low[C]));
    check(stat9_count[C] == drops_before, $sformatf("statistic 9 pulsed %0d times", stat9_count[C] - drops_before));
    check(ring_fed[C] == REISSUES * (RING_LENGTH + 1) && ring_out[C] == ring_fed[C],
          $sformatf("%0d entries and ends passed of %0d arrived, %0d sent", ring_out[C], ring_fed[C],
                    REISSUES * (RING_LENGTH + 1)));
    count_ring_lookups(C, look_first, FIRST_INST, REISSUES * RING_LENGTH, lookups, late);
    check(lookups == REISSUES * RING_LENGTH && late == lookups,
          $sformatf("%0d reissue lookups, %0d with the late bit, %0d entries", lookups, late,
                    REISSUES * RING_LENGTH));
    $display("INFO [%s] %0d entries and ends arrived during the failed end and replay", test_name, during_replay);
    ring_watch[C] = 1'b0;
  endtask

  // Channel 0 with the token held elsewhere: 24 reissues at full speed
  // until the ring closes
  localparam int RING_REISSUES = 24;
  localparam int RING_INST     = 80000;
  int ring_look_first = 0;
  int ring_drops_before = 0;

  task automatic test_ring_fill();
    localparam int C = 0;
    int t, fastest, slowest, delivered;
    begin_test("reissue ring closes at 480 rows");
    for (int i = 0; i < RING_REISSUES * RING_LENGTH; i++) table_set(RING_INST + i, 0, 1'b1, 1'b1, 2'd0);
    token_holder = 3;
    ring_first_copies(C, 1300, 82000, fastest, slowest, delivered);
    check(fastest >= 15 && slowest <= 18 && delivered == 40,
          $sformatf("ring empty: 40 first-copy keys to verdict in %0d to %0d clocks, 15 to 18, %0d delivered",
                    fastest, slowest, delivered));
    $display("INFO [%s] first copies, ring empty: key to verdict %0d to %0d clocks", test_name, fastest, slowest);

    ring_look_first = look_count[C];
    ring_drops_before = stat9_count[C];
    ring_watch[C] = 1'b1;
    ring_rule_on[C] = 1'b1;
    fork
      feed_reissues(C, RING_REISSUES, 2000, RING_INST);
    join_none
    t = 0;
    while (ring_fall_edge[C] < 0 && t < 20000) begin
      @(posedge decode_clk);
      t++;
    end
    repeat (200) @(posedge decode_clk);
    check(ring_full_edge[C] >= 0 && ring_fall_edge[C] == ring_full_edge[C] + 2,
          $sformatf("480th item in clock %0d, reissue_go first low in clock %0d, expected two clocks later",
                    ring_full_edge[C], ring_fall_edge[C]));
    check_ring_rule(C);
    check(ring_arrived[C] >= RING_OPEN && ring_arrived[C] <= RING_ROWS,
          $sformatf("%0d entries and ends held once the decoder stopped, 480 to 496", ring_arrived[C]));
    check(stat9_count[C] == ring_drops_before,
          $sformatf("statistic 9 pulsed %0d times", stat9_count[C] - ring_drops_before));
    check(ring_out[C] == 0 && tok_req[C], $sformatf("%0d context-2 items passed without the token, tok_req %b",
                                                    ring_out[C], tok_req[C]));
    $display("INFO [%s] %0d entries and ends arrived, reissue_go fell in clock %0d", test_name,
             ring_arrived[C], ring_fall_edge[C]);
  endtask

  // The decoder overruns the closed ring: it fills the 496 rows and one
  // entry more
  task automatic test_ring_overflow();
    localparam int C = 0;
    int t;
    logic [436:0] lost;
    begin_test("context-2 item with the ring full");
    feed_force[C] = 1'b1;
    feed_limit[C] = RING_ROWS;
    t = 0;
    while (ring_arrived[C] < RING_ROWS && t < 2000) begin
      @(posedge decode_clk);
      t++;
    end
    repeat (20) @(posedge decode_clk);
    check(ring_arrived[C] == RING_ROWS && stat9_count[C] == ring_drops_before,
          $sformatf("%0d entries and ends arrived, statistic 9 pulsed %0d times", ring_arrived[C],
                    stat9_count[C] - ring_drops_before));

    feed_limit[C] = RING_ROWS + 1;
    t = 0;
    while (ring_arrived[C] < RING_ROWS + 1 && t < 2000) begin
      @(posedge decode_clk);
      t++;
    end
    repeat (20) @(posedge decode_clk);
    feed_force[C] = 1'b0;
    check(stat9_count[C] - ring_drops_before == 1,
          $sformatf("the 497th item pulsed statistic 9 %0d times", stat9_count[C] - ring_drops_before));

    // The lost item is the last one recorded
    lost = ring_item[C][(ring_fed[C] - 1) % RING_RECORD];
    check(lost[436:434] == 3'd3, $sformatf("the 497th item is an entry (kind %0d)", lost[436:434]));
    ring_fed[C]--;
    if (lost[436:434] == 3'd3) reissue_tail[C]--;
    repeat (100) @(posedge decode_clk);
    check_ring_rule(C);
    check(ring_out[C] == 0 && !reissue_go[C] && tok_req[C],
          $sformatf("%0d context-2 items passed, reissue_go %b, tok_req %b", ring_out[C], reissue_go[C], tok_req[C]));
  endtask

  // First copies while the 496 rows wait for the token
  task automatic test_ring_full_first_copies();
    localparam int C = 0;
    int fastest, slowest, delivered, entries_before;
    begin_test("first copies beside a full reissue ring");
    check(ring_arrived[C] == RING_ROWS + 1 && stat9_count[C] - ring_drops_before == 1,
          $sformatf("ring full: %0d items arrived, %0d lost", ring_arrived[C], stat9_count[C] - ring_drops_before));
    entries_before = chk_entries[C];
    ring_first_copies(C, 1400, 82100, fastest, slowest, delivered);
    check(fastest >= 15 && slowest <= 18 && delivered == 40,
          $sformatf("ring full: 40 first-copy keys to verdict in %0d to %0d clocks, 15 to 18, %0d delivered",
                    fastest, slowest, delivered));
    check(chk_entries[C] - entries_before == 40, $sformatf("%0d first-copy entries passed, 40 sent",
                                                           chk_entries[C] - entries_before));
    check(ring_out[C] == 0 && stat9_count[C] - ring_drops_before == 1 && !reissue_go[C],
          $sformatf("%0d context-2 items passed, statistic 9 pulsed %0d times, reissue_go %b", ring_out[C],
                    stat9_count[C] - ring_drops_before, reissue_go[C]));
    check_ring_rule(C);
    $display("INFO [%s] first copies, ring full: key to verdict %0d to %0d clocks", test_name, fastest, slowest);
  endtask

  // The token is granted again, one entry at a time, and the decoder goes
  // on with the reissues while reissue_go allows
  task automatic test_ring_drain();
    localparam int C = 0;
    int t, lookups, late;
    begin_test("reissue ring drains under the token and wraps");
    ring_rule_on[C] = 1'b0;
    feed_limit[C] = 1 << 30;
    token_holder = -1;
    t = 0;
    while ((feed_busy[C] || ring_out[C] < ring_fed[C]) && t < 80000) begin
      @(posedge decode_clk);
      t++;
    end
    check(t < 80000, $sformatf("every reissued item passed within 80,000 clocks (%0d of %0d)", ring_out[C],
                               ring_fed[C]));
    wait_quiet(4000);
    check(ring_fed[C] == RING_REISSUES * (RING_LENGTH + 1) - 1 && ring_out[C] == ring_fed[C],
          $sformatf("%0d entries and ends passed of %0d held, %0d sent less the lost one", ring_out[C],
                    ring_fed[C], RING_REISSUES * (RING_LENGTH + 1) - 1));
    check(ring_arrived[C] > 2 * RING_ROWS, $sformatf("%0d items through 496 rows, the ring wrapped twice",
                                                     ring_arrived[C]));
    check(stat9_count[C] - ring_drops_before == 1,
          $sformatf("decoder's queued beats within the 16 rows held back: statistic 9 pulsed %0d times in all",
                    stat9_count[C] - ring_drops_before));
    count_ring_lookups(C, ring_look_first, RING_INST, RING_REISSUES * RING_LENGTH, lookups, late);
    check(lookups == RING_REISSUES * RING_LENGTH - 1 && late == lookups,
          $sformatf("%0d reissue lookups, %0d with the late bit, %0d entries held", lookups, late,
                    RING_REISSUES * RING_LENGTH - 1));
    check(reissue_go[C] && !tok_req[C], $sformatf("ring empty: reissue_go %b, tok_req %b", reissue_go[C], tok_req[C]));
    $display("INFO [%s] %0d entries and ends through the ring, %0d clocks with the token", test_name,
             ring_arrived[C], t);
    ring_watch[C] = 1'b0;
  endtask

  // ==========================================================================
  // Composite restores of a walk
  // ==========================================================================
  localparam int ROTATION_LENGTH  = 45;
  localparam int ROTATION_SPACING = 24;
  localparam int ROTATION_GAP     = 18;

  function automatic int rotation_inst(input int x, input int y, input int z, input int k);
    return turn_inst(x, y, z, 3, k);
  endfunction

  // A new round, with x, y and z at 100, seen and subscribed
  task automatic start_rotation_round(input int x, input int y, input int z, output int rotation [0:2]);
    schedule_clear();
    rotation[0] = x;
    rotation[1] = y;
    rotation[2] = z;
    for (int w = 0; w < 3; w++) table_set(rotation[w], 100, 1'b1, 1'b1, 2'd0);
  endtask

  task automatic place_rotation_failed(input int x, input int y, input int z, input int packet,
                                       output int end_slot);
    int start_slot;
    place_turns_failed(x, y, z, 3, ROTATION_LENGTH, packet, start_slot, end_slot);
  endtask

  task automatic place_rotation_live(input int x, input int y, input int z, input int packet, input int count,
                                     input int length, input int first_key, input int first_seq);
    place_turns_live(x, y, z, 3, length, packet, count, -1, first_key, first_seq);
  endtask

  // Clock in which channel 0's last failed end left on the checked stream,
  // which is when its barrier lifts
  int failed_end_out = -1;
  always @(posedge decode_clk)
    if (!check_decode_rst && chk_valid[0] && chk_kind[0] == 3'd4 && chk_data[0][1:0] != 2'd0)
      failed_end_out = decode_cycle;

  // Restores of one instrument on channel 0 from request first_restore on,
  // applied in request order to value, and counted
  function automatic logic [32:0] undo_of(input int instrument, input int first_restore, input logic [32:0] value,
                                          output int count);
    count = 0;
    for (int i = first_restore; i < restores[0] && i < MAXL; i++)
      if (restore_req[0][i][21:4] == instrument[17:0]) begin
        value = apply_restore(value, {restore_req[0][i][87:55], restore_req[0][i][54:22]});
        count++;
      end
    return value;
  endfunction

  // Restores of the lookup's own instrument that reached the request port
  // from its key to its lookup. A restore seen at the port in the clock in
  // which the checker takes the key, or earlier, was sent before the key.
  function automatic int restores_waited(input int n, input int first_restore);
    int count;
    count = 0;
    for (int i = first_restore; i < restores[0] && i < MAXL; i++)
      if (restore_req[0][i][21:4] == look_req[0][n][21:4] && restore_cycle[0][i] > key_cycle[0][look_key[0][n]] + 1 &&
          restore_cycle[0][i] <= look_rcycle[0][n])
        count++;
    return count;
  endfunction

  // A failed copy of 45 entries writes x, y and z in turn, 15 times each,
  // and three live packets of the same rotation follow on the other line at
  // wire rate, continuing every instrument's numbers. No write merges, so
  // the slot holds 45 entries. Every live lookup may wait for two restores
  // of its instrument, and the first live entry of each instrument reads
  // the value from before the failed copy and carries the gap flag. The
  // first live key walks alone and is held to walk_bound, plus 18 clocks
  // when it arrives before the failed end has left. The keys queued behind
  // it also wait for the walks ahead of them, for which no bound is set.
  task automatic run_rotation(input string name, input int x, input int y, input int z, input int offsets [$],
                              input int packet_base, input int walk_bound);
    localparam int PACKETS = 3;
    localparam int WRITES = ROTATION_LENGTH / 3;
    int look_first, rest_first, drops_before, unlogged_before, end_slot, packet, serial;
    int round_worst, worst, waited, waited_worst, drops, dropped_worst, lone, lone_bound, lone_worst;
    int count [0:2];
    int first_k [0:2];
    logic [32:0] undone;
    begin_test(name);
    worst = 0;
    waited_worst = 0;
    dropped_worst = 0;
    lone_worst = 0;
    foreach (offsets[o]) begin
      int rotation [0:2];
      start_rotation_round(x, y, z, rotation);
      packet = packet_base + 8 * o;
      look_first = look_count[0];
      rest_first = restores[0];
      drops_before = stat9_count[0];
      unlogged_before = stat8_count[0];

      place_rotation_failed(x, y, z, packet, end_slot);
      serial = entry_serial;
      place_rotation_live(x, y, z, packet, PACKETS, ROTATION_LENGTH, end_slot + offsets[o], 101 + WRITES);
      wait_quiet(40000);
      wait_replays(8000);

      // Keys and logging
      drops = stat9_count[0] - drops_before;
      if (drops > dropped_worst) dropped_worst = drops;
      check_round_keys(offsets[o], drops_before, unlogged_before, look_first, ROTATION_LENGTH * (PACKETS + 1));

      // Key to verdict and restores waited for, live keys only
      round_worst = 0;
      waited = 0;
      for (int w = 0; w < 3; w++) first_k[w] = -1;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_packet[0][look_key[0][n]] > packet) begin
          int k;
          k = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
          if (k > round_worst) round_worst = k;
          if (restores_waited(n, rest_first) > waited) waited = restores_waited(n, rest_first);
          for (int w = 0; w < 3; w++)
            if (first_k[w] < 0 && look_req[0][n][21:4] == rotation[w][17:0]) first_k[w] = k;
        end
      if (round_worst > worst) worst = round_worst;
      if (waited > waited_worst) waited_worst = waited;
      lone = first_k[0];
      if (lone > lone_worst) lone_worst = lone;
      lone_bound = walk_bound;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == serial &&
            key_cycle[0][look_key[0][n]] < failed_end_out)
          lone_bound = walk_bound + 18;
      check(lone >= 0 && lone <= lone_bound,
            $sformatf("offset %0d: first live key to verdict within %0d clocks, %0d", offsets[o], lone_bound, lone));
      check(waited <= 2, $sformatf("offset %0d: a live lookup waited for %0d restores of its instrument, two at most",
                                   offsets[o], waited));

      // Verdicts on the values that one-by-one restores give
      for (int p = 1; p <= PACKETS; p++)
        for (int k = 0; k < ROTATION_LENGTH; k++) begin
          int prior, expected, entry;
          bit first;
          first = p == 1 && k < 3;
          prior = first ? 100 : 100 + WRITES * p + k / 3;
          expected = first ? 1 : 0;
          entry = serial + ROTATION_LENGTH * (p - 1) + k;
          `CHECK_QUIET(code_of(0, entry) == expected && before_of(0, entry) == prior,
                       $sformatf("offset %0d: packet N+%0d entry %0d verdict %0d on %0d (code %0d, read %0d)",
                                 offsets[o], p, k, expected, prior, code_of(0, entry), before_of(0, entry)));
        end

      // Restores of N, in request order, against the one-by-one undo
      for (int w = 0; w < 3; w++) begin
        undone = undo_of(rotation[w], rest_first, {1'b1, 32'(100 + WRITES)}, count[w]);
        check(undone == {1'b1, 32'd100},
              $sformatf("offset %0d: restores of %h take %0d back to %0d/%b, 100 needed", offsets[o], rotation[w],
                        100 + WRITES, undone[31:0], undone[32]));
        check_table(rotation[w], {2'd0, 1'b1, 1'b1, 32'(100 + WRITES * (PACKETS + 1))}, "after the last packet");
      end
      check(restores[0] - rest_first == count[0] + count[1] + count[2],
            $sformatf("offset %0d: %0d restores, %0d of the failed copy's instruments", offsets[o],
                      restores[0] - rest_first, count[0] + count[1] + count[2]));
      $display("INFO [%s] offset %0d: worst key to verdict %0d, first X, Y, Z %0d, %0d, %0d, restores %0d, %0d, %0d, at most %0d waited for, %0d keys dropped",
               test_name, offsets[o], round_worst, first_k[0], first_k[1], first_k[2], count[0], count[1], count[2],
               waited, drops);
    end
    $display("INFO [%s] first live key to verdict %0d clocks at worst, any live key %0d, at most %0d restores waited for, at most %0d keys dropped",
             test_name, lone_worst, worst, waited_worst, dropped_worst);
  endtask

  // Copy P on context 0 writes x, y and z in turn and fails. Copy Q of the
  // packet before, decoded beside it on context 1, writes x once between
  // P's first two writes of x and passes. P's entries of x then form two
  // runs, 105 to 102 and 101 to 100, and the composite must split between
  // them, so that x keeps Q's 102 as one-by-one restores leave it.
  task automatic run_chain_break(input string name, input int x, input int y, input int z, input int offsets [$],
                                 input int packet_base);
    localparam int LENGTH = 12;
    int start_slot, key_slot, entry_slot, end_slot, packet, look_first, rest_first;
    int p_serial, q_serial, live_serial, x_key, before_key, after_key;
    int count [0:2];
    int x_seq [0:3] = '{101, 103, 104, 105};
    bit spans, ends_at_break, oldest_run;
    logic [32:0] undone;
    begin_test(name);
    foreach (offsets[o]) begin
      int rotation [0:2];
      start_rotation_round(x, y, z, rotation);
      packet = packet_base + 8 * o;
      look_first = look_count[0];
      rest_first = restores[0];

      // P, packet N on line A
      p_serial = entry_serial;
      start_slot = place(0, 4, 2'd0, 3'd1, start_item(packet, 1'b0));
      for (int k = 0; k < LENGTH; k++) begin
        logic [31:0] seq_number;
        seq_number = (k % 3 == 0) ? x_seq[k / 3] : 101 + k / 3;
        key_slot = place(0, start_slot + 1 + ROTATION_SPACING * k, 2'd0, 3'd2,
                         key_item(packet, 1'b0, rotation_inst(x, y, z, k), seq_number, entry_serial, 1'b0));
        entry_slot = place(0, key_slot + ROTATION_GAP, 2'd0, 3'd3,
                           entry_item(packet, 1'b0, rotation_inst(x, y, z, k), seq_number, entry_serial));
        serial_chan[entry_serial] = 0;
        entry_serial++;
      end
      end_slot = place(0, entry_slot + 1, 2'd0, 3'd4, end_item(packet, 1'b0, 2'd1));

      // Q, packet N-1 on line B, between P's writes 101 and 103 of x
      q_serial = entry_serial;
      void'(place(0, start_slot + 2, 2'd1, 3'd1, start_item(packet - 1, 1'b1)));
      key_slot = place(0, start_slot + 1 + ROTATION_SPACING + ROTATION_SPACING / 2, 2'd1, 3'd2,
                       key_item(packet - 1, 1'b1, x, 102, entry_serial, 1'b0));
      entry_slot = place(0, key_slot + ROTATION_GAP, 2'd1, 3'd3, entry_item(packet - 1, 1'b1, x, 102, entry_serial));
      serial_chan[entry_serial] = 0;
      entry_serial++;
      void'(place(0, entry_slot + 1, 2'd1, 3'd4, end_item(packet - 1, 1'b1, 2'd0)));

      // N+1 on line B: x, y and z at 106, x first
      live_serial = entry_serial;
      place_rotation_live(x, y, z, packet, 1, 3, end_slot + offsets[o], 106);
      wait_quiet(8000);
      wait_replays(8000);

      check(code_of(0, q_serial) == 0 && before_of(0, q_serial) == 101,
            $sformatf("offset %0d: Q's x:102 delivered on P's 101 (code %0d, read %0d)", offsets[o],
                      code_of(0, q_serial), before_of(0, q_serial)));
      check(code_of(0, p_serial + 3) == 0 && before_of(0, p_serial + 3) == 102,
            $sformatf("offset %0d: P's x:103 delivered on Q's 102 (code %0d, read %0d)", offsets[o],
                      code_of(0, p_serial + 3), before_of(0, p_serial + 3)));

      // The live lookups read what one-by-one restores leave
      check(code_of(0, live_serial) == 1 && before_of(0, live_serial) == 102,
            $sformatf("offset %0d: x:106 of N+1 delivered with a gap on Q's 102 (code %0d, read %0d)", offsets[o],
                      code_of(0, live_serial), before_of(0, live_serial)));
      for (int k = 1; k < 3; k++)
        check(code_of(0, live_serial + k) == 1 && before_of(0, live_serial + k) == 100,
              $sformatf("offset %0d: %h:106 of N+1 delivered with a gap on 100 (code %0d, read %0d)", offsets[o],
                        rotation[k], code_of(0, live_serial + k), before_of(0, live_serial + k)));
      undone = undo_of(x, rest_first, {1'b1, 32'd105}, count[0]);
      check(undone == {1'b1, 32'd102}, $sformatf("offset %0d: restores of x take 105 to %0d/%b, 102 needed",
                                                 offsets[o], undone[31:0], undone[32]));
      for (int w = 1; w < 3; w++) begin
        undone = undo_of(rotation[w], rest_first, {1'b1, 32'd104}, count[w]);
        check(undone == {1'b1, 32'd100}, $sformatf("offset %0d: restores of %h take 104 to %0d/%b, 100 needed",
                                                   offsets[o], rotation[w], undone[31:0], undone[32]));
      end
      check_table(x, {2'd0, 1'b1, 1'b1, 32'd106}, "x after N+1");
      check_table(y, {2'd0, 1'b1, 1'b1, 32'd106}, "y after N+1");
      check_table(z, {2'd0, 1'b1, 1'b1, 32'd106}, "z after N+1");

      // Restores of x: none across Q's write, and the walk's own split
      x_key = -1;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == live_serial) x_key = key_cycle[0][look_key[0][n]];
      before_key = 0;
      after_key = 0;
      spans = 1'b0;
      ends_at_break = 1'b0;
      oldest_run = 1'b0;
      for (int i = rest_first; i < restores[0] && i < MAXL; i++)
        if (restore_req[0][i][21:4] == x[17:0]) begin
          logic [31:0] value_after, value_before;
          value_after = restore_req[0][i][86:55];
          value_before = restore_req[0][i][53:22];
          if (restore_cycle[0][i] < x_key) before_key++;
          else after_key++;
          if (value_after >= 103 && value_before <= 101) spans = 1'b1;
          if (value_after >= 103 && value_before == 102) ends_at_break = 1'b1;
          if (value_after == 101 && value_before == 100) oldest_run = 1'b1;
        end
      check(!spans && ends_at_break && oldest_run,
            $sformatf("offset %0d: restores of x split at Q's write (across %b, to 102 %b, 101 to 100 %b)", offsets[o],
                      spans, ends_at_break, oldest_run));
      check(after_key <= 3, $sformatf("offset %0d: %0d restores of x after its key, three at most (one split)",
                                      offsets[o], after_key));
      $display("INFO [%s] offset %0d: restores of x %0d before its key and %0d after, of y %0d, of z %0d", test_name,
               offsets[o], before_key, after_key, count[1], count[2]);
    end
  endtask

  // A failed copy as in run_rotation, and one live key of x that arrives
  // while the background replay is under way and has sent some of x's
  // entries. The walk sends the rest, and x must still read 100.
  task automatic run_rotation_background(input string name, input int x, input int y, input int z,
                                         input int first_offset, input int last_offset, input int step,
                                         input int packet_base);
    localparam int WRITES = ROTATION_LENGTH / 3;
    int look_first, rest_first, end_slot, packet, serial, before_key, waited, waited_worst, runs, rounds;
    int count [0:2];
    logic [32:0] undone;
    begin_test(name);
    waited_worst = 0;
    runs = 0;
    rounds = 0;
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      int rotation [0:2];
      start_rotation_round(x, y, z, rotation);
      packet = packet_base + 4 * rounds;
      rounds++;
      look_first = look_count[0];
      rest_first = restores[0];

      place_rotation_failed(x, y, z, packet, end_slot);
      serial = entry_serial;
      place_rotation_live(x, y, z, packet, 1, 1, end_slot + offset, 101 + WRITES);
      wait_quiet(8000);
      wait_replays(8000);

      check(code_of(0, serial) == 1 && before_of(0, serial) == 100,
            $sformatf("offset %0d: x:116 delivered with a gap on 100 (code %0d, read %0d)", offset,
                      code_of(0, serial), before_of(0, serial)));
      for (int w = 0; w < 3; w++) begin
        undone = undo_of(rotation[w], rest_first, {1'b1, 32'(100 + WRITES)}, count[w]);
        check(undone == {1'b1, 32'd100}, $sformatf("offset %0d: restores of %h take %0d back to %0d/%b, 100 needed",
                                                   offset, rotation[w], 100 + WRITES, undone[31:0], undone[32]));
      end
      check_table(x, {2'd0, 1'b1, 1'b1, 32'(101 + WRITES)}, "x after its live entry");
      check_table(y, {2'd0, 1'b1, 1'b1, 32'd100}, "y restored");
      check_table(z, {2'd0, 1'b1, 1'b1, 32'd100}, "z restored");

      before_key = 0;
      waited = 0;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == serial) begin
          waited = restores_waited(n, rest_first);
          for (int i = rest_first; i < restores[0] && i < MAXL; i++)
            if (restore_req[0][i][21:4] == x[17:0] && restore_cycle[0][i] < key_cycle[0][look_key[0][n]]) before_key++;
        end
      if (before_key > 0 && before_key < WRITES) runs++;
      if (waited > waited_worst) waited_worst = waited;
      check(waited <= 2, $sformatf("offset %0d: the lookup of x waited for %0d restores of x, two at most", offset,
                                   waited));
      $display("INFO [%s] offset %0d: restores of x %0d before its key, %0d waited for, %0d in all", test_name, offset,
               before_key, waited, count[0]);
    end
    check(runs >= rounds / 2, $sformatf("%0d of %0d keys came after some but not all of x's entries were sent", runs,
                                        rounds));
    $display("INFO [%s] at most %0d restores of x waited for", test_name, waited_worst);
  endtask

  // ==========================================================================
  // Reissue credits
  // ==========================================================================
  localparam int CREDITS = 3;
  localparam int GRANT_SPACING = 12;

  // Three credits, granted in turn at most once every GRANT_SPACING clocks.
  // credit_hold stops the grants, credit_late_grant gives one at once to a
  // channel whether it asks or not, and credit_give takes credits home as
  // sent envelopes would.
  int credits_home = CREDITS;
  int credit_last = 2;
  int credit_clock = 0;
  int credit_grant_clock = -1000;
  bit credit_hold = 1'b0;
  int credit_late_grant = -1;
  int credit_give = 0;
  int credit_grants [0:2];
  int credit_frees [0:2];
  int free_clocks [$];
  initial
    for (int c = 0; c < 3; c++) begin
      credit_grants[c] = 0;
      credit_frees[c] = 0;
    end

  function automatic void credit_home();
    if (credits_home < CREDITS) credits_home++;
  endfunction

  always @(posedge decode_clk)
    if (credit_pool) begin
      bit granted;
      credit_clock++;
      for (int c = 0; c < 3; c++) tok_gnt[c] <= 1'b0;
      for (int c = 0; c < 3; c++)
        if (tok_free[c] && !check_decode_rst) begin
          credit_home();
          credit_frees[c]++;
          if (c == 0) free_clocks.push_back(credit_clock);
        end
      while (credit_give > 0) begin
        credit_home();
        credit_give--;
      end
      granted = 1'b0;
      if (credit_late_grant >= 0) begin
        tok_gnt[credit_late_grant] <= 1'b1;
        credit_grants[credit_late_grant]++;
        credit_last = credit_late_grant;
        if (credits_home > 0) credits_home--;
        credit_late_grant = -1;
        granted = 1'b1;
      end else if (!credit_hold && credits_home > 0 && credit_clock - credit_grant_clock >= GRANT_SPACING)
        for (int k = 1; k <= 3 && !granted; k++) begin
          int c;
          c = (credit_last + k) % 3;
          if (tok_req[c] && !tok_gnt[c] && !check_decode_rst) begin
            tok_gnt[c] <= 1'b1;
            credit_grants[c]++;
            credit_last = c;
            credits_home--;
            granted = 1'b1;
          end
        end
      if (granted) credit_grant_clock = credit_clock;
    end

  function automatic int reissue_lookups(input int c);
    int count;
    count = 0;
    for (int n = 0; n < look_count[c]; n++) if (look_key[c][n] <= -2) count++;
    return count;
  endfunction

  // Four reissued entries on channel 0. The three credits are kept with
  // their envelopes, so the fourth waits until one is given back.
  task automatic test_credits_in_flight();
    int serials [0:3];
    int slot, grants, t, first_look, overlap;
    begin_test("reissued entries under three credits");
    credit_pool = 1'b1;
    credits_home = CREDITS;
    credit_hold = 1'b0;
    grants = credit_grants[0];
    slot = sched_pos[0] + 4;
    for (int i = 0; i < 4; i++) begin
      table_set(35000 + i, 5, 1'b1, 1'b1, 2'd0);
      slot = put_reissue(0, slot + 2, 32'd800 + i, 35000 + i, 6);
      serials[i] = last_serial;
    end
    repeat (400) @(posedge decode_clk);
    check(credit_grants[0] - grants == 3, $sformatf("three credits granted to channel 0 (%0d)",
                                                    credit_grants[0] - grants));
    for (int i = 0; i < 3; i++)
      check(code_of(0, serials[i]) == 0, $sformatf("reissued entry %0d delivered (%0d)", i, code_of(0, serials[i])));
    check(code_of(0, serials[3]) == -1 && tok_req[0],
          $sformatf("fourth entry waits for a credit (verdict %0d, tok_req %b)", code_of(0, serials[3]), tok_req[0]));

    // Lookups of two reissued entries outstanding at once
    first_look = -1;
    overlap = 0;
    for (int n = 0; n < look_count[0]; n++)
      if (look_key[0][n] <= -2) begin
        if (first_look >= 0 && look_rcycle[0][n] < look_vcycle[0][first_look]) overlap++;
        first_look = n;
      end
    check(overlap > 0, $sformatf("a reissue lookup sent before the previous one's verdict (%0d times)", overlap));

    credit_give = 1;
    t = 0;
    while (code_of(0, serials[3]) < 0 && t < 400) begin
      @(posedge decode_clk);
      t++;
    end
    check(code_of(0, serials[3]) == 0, $sformatf("fourth entry delivered once a credit is home (%0d)",
                                                code_of(0, serials[3])));
    check(reissue_lookups(0) <= credit_grants[0], $sformatf("%0d reissue lookups under %0d grants",
                                                          reissue_lookups(0), credit_grants[0]));
    wait_quiet(2000);
    credit_give = CREDITS;
    @(posedge decode_clk);
  endtask

  // Verdicts written for channel 0, counted in sys_clk
  int verdict_writes = 0;
  always @(posedge sys_clk)
    if (!direct && !check_sys_rst && tvrd_valid[0] && fifo_vrd_ready[0]) verdict_writes++;

  // Entry A is reissued and dropped unsubscribed, and a failed first copy
  // follows it. A credit granted while that failed end waits is given
  // back. The grant is swept from the clock in which A's verdict is
  // written, so at some offset both returns fall in one clock. Entry B
  // goes through after the replay.
  task automatic test_owed_returns();
    int slot, serial_a, serial_b, look_at, writes, t, frees, consecutive, packet, n;
    begin_test("dropped entry's return and a held credit's return");
    credit_pool = 1'b1;
    credit_hold = 1'b1;
    consecutive = 0;
    n = 0;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 8; k++) begin
        credits_home = CREDITS;
        free_clocks.delete();
        table_set(36000 + n, 7, 1'b1, 1'b0, 2'd0);
        table_set(36100 + n, 100, 1'b1, 1'b1, 2'd0);
        table_set(36200 + n, 7, 1'b1, 1'b1, 2'd0);
        packet = 900 + 4 * n;
        slot = put_reissue(0, sched_pos[0] + 2, packet, 36000 + n, 6);
        serial_a = last_serial;
        packet_list_clear();
        insts[0] = 36100 + n;
        seqs[0] = 101;
        slot = put_packet(0, 0, slot + 2, packet + 1, 1'b0, 1, 2'd1, 1, 1, 64);
        slot = put_reissue(0, slot + 2, packet + 2, 36200 + n, 8);
        serial_b = last_serial;

        // A's credit as soon as it asks
        t = 0;
        while (!tok_req[0] && t < 100) begin
          @(posedge decode_clk);
          t++;
        end
        look_at = reissue_lookups(0);
        writes = verdict_writes;
        credit_late_grant = 0;
        t = 0;
        while (verdict_writes == writes && t < 200) begin
          @(posedge decode_clk);
          t++;
        end
        check(t < 200 && reissue_lookups(0) == look_at + 1, $sformatf("offset %0d: A looked up and its verdict written", k));

        repeat (k) @(posedge decode_clk);
        check(replaying[0], $sformatf("offset %0d: failed copy still waiting at the grant", k));
        credit_late_grant = 0;
        repeat (150) @(posedge decode_clk);
        frees = free_clocks.size();
        check(frees == 2, $sformatf("offset %0d: %0d tok_free pulses, 2 expected", k, frees));
        if (frees == 2 && free_clocks[1] == free_clocks[0] + 1) consecutive++;
        check(code_of(0, serial_a) == 4, $sformatf("offset %0d: A dropped unsubscribed (%0d)", k, code_of(0, serial_a)));

        credit_hold = 1'b0;
        wait_quiet(4000);
        wait_replays(4000);
        t = 0;
        while (code_of(0, serial_b) < 0 && t < 1000) begin
          @(posedge decode_clk);
          t++;
        end
        check(code_of(0, serial_b) == 0, $sformatf("offset %0d: B delivered after the replay (%0d)", k,
                                                  code_of(0, serial_b)));
        check_table(36100 + n, {2'd0, 1'b1, 1'b1, 32'd100}, $sformatf("offset %0d: failed copy undone", k));
        credit_hold = 1'b1;
        n++;
      end
    $display("INFO [%s] pulses in consecutive clocks at %0d of %0d offsets", test_name, consecutive, n);
    credit_hold = 1'b0;
    credits_home = CREDITS;
    credit_pool = 1'b0;
  endtask

  // ==========================================================================
  // Merge table
  // ==========================================================================
  localparam int MERGE_LENGTH  = 44;
  localparam int MERGE_SPACING = 24;
  localparam int MERGE_GAP     = 18;

  logic [31:0] next_number [0:ENTRIES-1];
  int          placed_inst   [$];
  int          placed_number [$];
  int          placed_serial [$];

  function automatic int fold_of(input int instrument);
    return (instrument ^ (instrument >> 4)) & 15;
  endfunction

  function automatic int set_of(input int instrument);
    return (instrument ^ (instrument >> 8)) & 255;
  endfunction

  // Instruments at 100, seen and subscribed, each next write numbered 101
  task automatic start_merge_round(input int instruments [$]);
    schedule_clear();
    foreach (instruments[i]) begin
      table_set(instruments[i], 100, 1'b1, 1'b1, 2'd0);
      next_number[instruments[i]] = 101;
    end
    placed_inst.delete();
    placed_number.delete();
    placed_serial.delete();
  endtask

  // One first copy on channel 0 that writes the instruments of order in
  // turn, each with the next number of its instrument. The start goes three
  // clocks ahead of the first key, each entry 18 clocks after its key.
  task automatic place_copy(input int ctx, input int packet, input int order [$], input int first_key,
                            input int spacing, input [1:0] status, output int end_slot);
    int key_slot, entry_slot;
    bit line;
    line = ctx == 1;
    entry_slot = first_key;
    void'(place(0, first_key - 3, ctx[1:0], 3'd1, start_item(packet, line)));
    foreach (order[k]) begin
      key_slot = place(0, first_key + spacing * k, ctx[1:0], 3'd2,
                       key_item(packet, line, order[k], next_number[order[k]], entry_serial, 1'b0));
      entry_slot = place(0, key_slot + MERGE_GAP, ctx[1:0], 3'd3,
                         entry_item(packet, line, order[k], next_number[order[k]], entry_serial));
      placed_inst.push_back(order[k]);
      placed_number.push_back(next_number[order[k]]);
      placed_serial.push_back(entry_serial);
      next_number[order[k]]++;
      entry_serial++;
    end
    end_slot = place(0, entry_slot + 1, ctx[1:0], 3'd4, end_item(packet, line, status));
  endtask

  // A failed copy of 44 entries on line A writes x, y and z in turn, three
  // instruments of one filter set with three folds. Three first copies of
  // the next packets follow on line B at wire rate with the same rotation,
  // their first key offset clocks after the failed end. Offset 0 places no
  // live packet. The merge table leaves one entry per instrument, so every
  // lookup after the failure walks three entries of its set.
  //
  // The bound of 31 clocks (330.7 ns) is the 25 clocks of an instrument
  // written once and alone in its set, one for each of the two entries of
  // other folds, three for the background's turn after a walk and one for a
  // restore register still full. The same terms give the alternating pair
  // of two folds its 30.
  task automatic run_merged_rotation(input string name, input int x, input int y, input int z, input int offsets [$],
                                     input int packet_base);
    localparam int PACKETS = 3;
    localparam int VERDICT_BOUND = 31;
    int rotation [$];
    int order [$];
    int look_first, rest_first, drops_before, unlogged_before, end_slot, packet, first_key;
    int round_worst, worst, which;
    int count [0:2];
    int first_k [0:2];
    logic [31:0] failed_last [0:2];
    logic [31:0] prior [0:2];
    logic [32:0] undone;
    begin_test(name);
    rotation = '{x, y, z};
    check(set_of(x) == set_of(y) && set_of(x) == set_of(z) && fold_of(x) != fold_of(y) &&
          fold_of(x) != fold_of(z) && fold_of(y) != fold_of(z),
          $sformatf("%h, %h and %h share filter set %h with three folds", x, y, z, set_of(x)));
    for (int k = 0; k < MERGE_LENGTH; k++) order.push_back(rotation[k % 3]);
    worst = 0;
    foreach (offsets[o]) begin
      start_merge_round(rotation);
      packet = packet_base + 8 * o;
      look_first = look_count[0];
      rest_first = restores[0];
      drops_before = stat9_count[0];
      unlogged_before = stat8_count[0];

      place_copy(0, packet, order, 5, MERGE_SPACING, 2'd1, end_slot);
      for (int w = 0; w < 3; w++) failed_last[w] = next_number[rotation[w]] - 1;

      // Next packets on line B
      placed_inst.delete();
      placed_number.delete();
      placed_serial.delete();
      first_key = end_slot + offsets[o];
      if (offsets[o] > 0)
        for (int p = 1; p <= PACKETS; p++) begin
          place_copy(1, packet + p, order, first_key, MERGE_SPACING, 2'd0, end_slot);
          first_key = end_slot + 5;
        end
      wait_quiet(40000);
      wait_replays(8000);

      // Keys and latency
      check_round_keys(offsets[o], drops_before, unlogged_before, look_first,
                       MERGE_LENGTH * (offsets[o] > 0 ? PACKETS + 1 : 1));
      round_worst = 0;
      for (int w = 0; w < 3; w++) first_k[w] = -1;
      for (int n = look_first; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_packet[0][look_key[0][n]] > packet) begin
          int k;
          k = look_vcycle[0][n] - key_cycle[0][look_key[0][n]];
          if (k > round_worst) round_worst = k;
          for (int w = 0; w < 3; w++)
            if (first_k[w] < 0 && look_req[0][n][21:4] == rotation[w][17:0]) first_k[w] = k;
        end
      if (round_worst > worst) worst = round_worst;
      check(round_worst <= VERDICT_BOUND,
            $sformatf("offset %0d: every lookup after the failure to verdict within %0d clocks, worst %0d",
                      offsets[o], VERDICT_BOUND, round_worst));

      // Verdicts on the restored words
      for (int w = 0; w < 3; w++) prior[w] = 100;
      foreach (placed_inst[i]) begin
        int expected;
        which = 0;
        for (int w = 0; w < 3; w++) if (placed_inst[i] == rotation[w]) which = w;
        expected = (placed_number[i] == prior[which] + 1) ? 0 : 1;
        `CHECK_QUIET(code_of(0, placed_serial[i]) == expected && before_of(0, placed_serial[i]) == prior[which],
                     $sformatf("offset %0d: %h:%0d verdict %0d on %0d (code %0d, read %0d)", offsets[o],
                               placed_inst[i], placed_number[i], expected, prior[which],
                               code_of(0, placed_serial[i]), before_of(0, placed_serial[i])));
        prior[which] = placed_number[i];
      end

      // One entry per instrument, restored exactly
      for (int w = 0; w < 3; w++) begin
        undone = undo_of(rotation[w], rest_first, {1'b1, failed_last[w]}, count[w]);
        check(count[w] == 1, $sformatf("offset %0d: %0d restores of %h, one entry per instrument", offsets[o],
                                       count[w], rotation[w]));
        check(undone == {1'b1, 32'd100},
              $sformatf("offset %0d: restores of %h take %0d back to %0d/%b, 100 needed", offsets[o], rotation[w],
                        failed_last[w], undone[31:0], undone[32]));
        check_table(rotation[w], {2'd0, 1'b1, 1'b1, prior[w]}, "after the replay and the live packets");
      end
      check(restores[0] - rest_first == count[0] + count[1] + count[2],
            $sformatf("offset %0d: %0d restores, %0d of the failed copy's instruments", offsets[o],
                      restores[0] - rest_first, count[0] + count[1] + count[2]));
      $display("INFO [%s] offset %0d: worst key to verdict %0d, first x, y, z %0d, %0d, %0d, restores %0d, %0d, %0d",
               test_name, offsets[o], round_worst, first_k[0], first_k[1], first_k[2], count[0], count[1], count[2]);
    end
    $display("INFO [%s] worst key to verdict after the failure %0d clocks", test_name, worst);
  endtask

  // A failed copy writes the instruments in turn and is replayed with no
  // lookup behind it, or with one live packet of one key per instrument.
  // Without lookups every log entry leaves as a restore of its own, so the
  // restores count the entries that the merge table left. With lookups a
  // walk joins older entries into a composite, so only one entry per
  // instrument can still be told from the restores.
  task automatic run_replay(input string name, input int instruments [$], input int writes, input int entries,
                            input bit live, input int packet);
    int order [$];
    int look_first, rest_first, drops_before, unlogged_before, end_slot, count, total;
    logic [31:0] failed_last [0:15];
    logic [32:0] undone;
    begin_test(name);
    start_merge_round(instruments);
    for (int k = 0; k < writes; k++) order.push_back(instruments[k % instruments.size()]);
    look_first = look_count[0];
    rest_first = restores[0];
    drops_before = stat9_count[0];
    unlogged_before = stat8_count[0];

    place_copy(0, packet, order, 5, MERGE_SPACING, 2'd1, end_slot);
    foreach (instruments[i]) failed_last[i] = next_number[instruments[i]] - 1;
    placed_inst.delete();
    placed_number.delete();
    placed_serial.delete();
    if (live) place_copy(1, packet + 1, instruments, end_slot + 20, MERGE_SPACING, 2'd0, end_slot);
    wait_quiet(20000);
    wait_replays(8000);

    check(stat9_count[0] == drops_before, $sformatf("no key dropped, statistic 9 pulsed %0d times",
                                                    stat9_count[0] - drops_before));
    check(stat8_count[0] == unlogged_before, $sformatf("every write logged, statistic 8 pulsed %0d times",
                                                       stat8_count[0] - unlogged_before));
    check(look_count[0] - look_first == writes + placed_inst.size(),
          $sformatf("%0d lookups for %0d keys", look_count[0] - look_first, writes + placed_inst.size()));

    // Live verdicts on the restored words
    foreach (placed_inst[i])
      check(code_of(0, placed_serial[i]) == (placed_number[i] == 101 ? 0 : 1) &&
            before_of(0, placed_serial[i]) == 100,
            $sformatf("%h:%0d of the next packet delivered on 100 (code %0d, read %0d)", placed_inst[i],
                      placed_number[i], code_of(0, placed_serial[i]), before_of(0, placed_serial[i])));

    // Restores against the one-by-one undo
    total = 0;
    foreach (instruments[i]) begin
      undone = undo_of(instruments[i], rest_first, {1'b1, failed_last[i]}, count);
      total += count;
      check(undone == {1'b1, 32'd100}, $sformatf("restores of %h take %0d back to %0d/%b, 100 needed",
                                                 instruments[i], failed_last[i], undone[31:0], undone[32]));
      if (entries == instruments.size())
        check(count == 1, $sformatf("%0d restores of %h, one entry per instrument", count, instruments[i]));
      check_table(instruments[i], {2'd0, 1'b1, 1'b1, live ? next_number[instruments[i]] - 1 : 32'd100},
                  "after the replay");
    end
    check(restores[0] - rest_first == total, $sformatf("%0d restores, %0d of the failed copy's instruments",
                                                       restores[0] - rest_first, total));
    if (!live)
      check(total == entries, $sformatf("%0d restores for %0d writes, %0d entries expected", total, writes, entries));
    $display("INFO [%s] %0d writes of %0d instruments, %0d restores", test_name, writes, instruments.size(), total);
  endtask

  // 16 instruments of filter set 0x93, one of each fold, so two in each
  // merge set
  task automatic run_fold_sweep(input string name, input int packet);
    int sweep [$];
    for (int fold = 0; fold < 16; fold++) begin
      int high, low;
      high = (3 * fold + 1) % 16;
      low = 16 * high + (high ^ fold);
      sweep.push_back(((fold % 4) << 16) | ((low ^ 32'h93) << 8) | low);
    end
    foreach (sweep[i])
      check(set_of(sweep[i]) == 32'h93 && fold_of(sweep[i]) == i,
            $sformatf("%h is in set 93 with fold %0d", sweep[i], i));
    run_replay(name, sweep, MERGE_LENGTH, 16, 1'b0, packet);
  endtask

  // Copy P on line A writes x and y in turn, 8 writes, and fails. Copy Q
  // of the packet before, on line B, writes x:102 once, its key 6 clocks
  // after P's x:101. When Q passes, P's writes of x on either side of it
  // stay two entries, and undoing P leaves Q's 102. When Q fails, its
  // restore takes x back to 101 before P's next lookup of x, so P's next
  // write may merge again, and undoing P must reach 100.
  task automatic run_between(input string name, input bit q_fails, input int x, input int y, input int packet);
    localparam int LENGTH = 8;
    int start_slot, key_slot, entry_slot, end_slot, rest_first, p_serial, q_serial, count, others, x_second;
    int q_restore;
    int pair [$];
    int x_numbers [0:3] = '{101, 103, 104, 105};
    logic [32:0] undone;
    begin_test(name);
    pair = '{x, y};
    start_merge_round(pair);
    rest_first = restores[0];

    // P, packet N on line A
    p_serial = entry_serial;
    start_slot = place(0, 4, 2'd0, 3'd1, start_item(packet, 1'b0));
    for (int k = 0; k < LENGTH; k++) begin
      logic [31:0] number;
      number = (k % 2 == 0) ? x_numbers[k / 2] : 101 + k / 2;
      key_slot = place(0, start_slot + 1 + MERGE_SPACING * k, 2'd0, 3'd2,
                       key_item(packet, 1'b0, pair[k % 2], number, entry_serial, 1'b0));
      entry_slot = place(0, key_slot + MERGE_GAP, 2'd0, 3'd3,
                         entry_item(packet, 1'b0, pair[k % 2], number, entry_serial));
      entry_serial++;
    end
    end_slot = place(0, entry_slot + 1, 2'd0, 3'd4, end_item(packet, 1'b0, 2'd1));

    // Q, packet N-1 on line B
    q_serial = entry_serial;
    void'(place(0, start_slot + 2, 2'd1, 3'd1, start_item(packet - 1, 1'b1)));
    key_slot = place(0, start_slot + 7, 2'd1, 3'd2, key_item(packet - 1, 1'b1, x, 102, entry_serial, 1'b0));
    entry_slot = place(0, key_slot + MERGE_GAP, 2'd1, 3'd3, entry_item(packet - 1, 1'b1, x, 102, entry_serial));
    entry_serial++;
    void'(place(0, entry_slot + 1, 2'd1, 3'd4, end_item(packet - 1, 1'b1, q_fails ? 2'd1 : 2'd0)));
    wait_quiet(8000);
    wait_replays(8000);

    // Q's write between P's first two writes of x
    check(code_of(0, q_serial) == 0 && before_of(0, q_serial) == 101,
          $sformatf("Q's x:102 delivered on P's 101 (code %0d, read %0d)", code_of(0, q_serial),
                    before_of(0, q_serial)));
    x_second = p_serial + 2;
    if (q_fails) begin
      q_restore = -1;
      for (int i = rest_first; i < restores[0] && i < MAXL; i++)
        if (restore_req[0][i][21:4] == x[17:0] && restore_req[0][i][86:55] == 102 && q_restore < 0)
          q_restore = restore_cycle[0][i];
      for (int n = 0; n < look_count[0]; n++)
        if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == x_second)
          check(q_restore >= 0 && q_restore < look_rcycle[0][n],
                $sformatf("Q's restore of x (clock %0d) sent before P's lookup of x:103 (clock %0d)", q_restore,
                          look_rcycle[0][n]));
      check(code_of(0, x_second) == 1 && before_of(0, x_second) == 101,
            $sformatf("P's x:103 delivered with a gap on 101 after Q's restore (code %0d, read %0d)",
                      code_of(0, x_second), before_of(0, x_second)));
    end else
      check(code_of(0, x_second) == 0 && before_of(0, x_second) == 102,
            $sformatf("P's x:103 delivered on Q's 102 (code %0d, read %0d)", code_of(0, x_second),
                      before_of(0, x_second)));

    // P's restores against the one-by-one undo
    undone = undo_of(x, rest_first, {1'b1, 32'd105}, count);
    if (q_fails) begin
      check(undone == {1'b1, 32'd100}, $sformatf("restores of x take 105 to %0d/%b, 100 needed", undone[31:0],
                                                 undone[32]));
      check_table(x, {2'd0, 1'b1, 1'b1, 32'd100}, "x after both undos");
    end else begin
      check(count == 2, $sformatf("%0d restores of x, two entries on either side of Q's write", count));
      check(undone == {1'b1, 32'd102}, $sformatf("restores of x take 105 to %0d/%b, Q's 102 needed", undone[31:0],
                                                 undone[32]));
      check_table(x, {2'd0, 1'b1, 1'b1, 32'd102}, "x keeps Q's write");
    end
    undone = undo_of(y, rest_first, {1'b1, 32'd104}, others);
    check(others == 1, $sformatf("%0d restores of y, one entry", others));
    check(undone == {1'b1, 32'd100}, $sformatf("restores of y take 104 to %0d/%b, 100 needed", undone[31:0],
                                               undone[32]));
    check_table(y, {2'd0, 1'b1, 1'b1, 32'd100}, "y undone");
    $display("INFO [%s] %0d restores of x, %0d in all", test_name, count, restores[0] - rest_first);
  endtask

  // Copy P on line A writes y, x, x and y of one merge set, y first, and
  // fails. Copy Q of the packet before, on line B, writes x:102 between P's
  // two writes of x and passes, so P's x:103 cannot merge. That new entry
  // takes x's own way, although y's is the older, because a way must hold
  // the newest entry of its instrument. y keeps its way and its second
  // write merges, and undoing P leaves Q's 102.
  task automatic run_rewrite(input string name, input int x, input int y, input int packet);
    int start_slot, key_slot, entry_slot, rest_first, q_serial, p_serial, count;
    int order [0:3];
    int number [0:3] = '{101, 101, 103, 102};
    logic [32:0] undone;
    begin_test(name);
    order = '{y, x, x, y};
    start_merge_round('{x, y});
    rest_first = restores[0];

    // P, packet N on line A
    p_serial = entry_serial;
    start_slot = place(0, 4, 2'd0, 3'd1, start_item(packet, 1'b0));
    for (int k = 0; k < 4; k++) begin
      key_slot = place(0, start_slot + 1 + MERGE_SPACING * k, 2'd0, 3'd2,
                       key_item(packet, 1'b0, order[k], number[k], entry_serial, 1'b0));
      entry_slot = place(0, key_slot + MERGE_GAP, 2'd0, 3'd3,
                         entry_item(packet, 1'b0, order[k], number[k], entry_serial));
      entry_serial++;
    end
    void'(place(0, entry_slot + 1, 2'd0, 3'd4, end_item(packet, 1'b0, 2'd1)));

    // Q, packet N-1 on line B
    q_serial = entry_serial;
    void'(place(0, start_slot + 2, 2'd1, 3'd1, start_item(packet - 1, 1'b1)));
    key_slot = place(0, start_slot + 1 + MERGE_SPACING + 6, 2'd1, 3'd2,
                     key_item(packet - 1, 1'b1, x, 102, entry_serial, 1'b0));
    entry_slot = place(0, key_slot + MERGE_GAP, 2'd1, 3'd3, entry_item(packet - 1, 1'b1, x, 102, entry_serial));
    entry_serial++;
    void'(place(0, entry_slot + 1, 2'd1, 3'd4, end_item(packet - 1, 1'b1, 2'd0)));
    wait_quiet(8000);
    wait_replays(8000);

    check(code_of(0, q_serial) == 0 && before_of(0, q_serial) == 101,
          $sformatf("Q's x:102 delivered on P's 101 (code %0d, read %0d)", code_of(0, q_serial),
                    before_of(0, q_serial)));
    check(code_of(0, p_serial + 2) == 0 && before_of(0, p_serial + 2) == 102,
          $sformatf("P's x:103 delivered on Q's 102 (code %0d, read %0d)", code_of(0, p_serial + 2),
                    before_of(0, p_serial + 2)));
    check(code_of(0, p_serial + 3) == 0 && before_of(0, p_serial + 3) == 101,
          $sformatf("P's y:102 delivered on 101 (code %0d, read %0d)", code_of(0, p_serial + 3),
                    before_of(0, p_serial + 3)));

    undone = undo_of(x, rest_first, {1'b1, 32'd103}, count);
    check(count == 2, $sformatf("%0d restores of x, two entries on either side of Q's write", count));
    check(undone == {1'b1, 32'd102}, $sformatf("restores of x take 103 to %0d/%b, Q's 102 needed", undone[31:0],
                                               undone[32]));
    check_table(x, {2'd0, 1'b1, 1'b1, 32'd102}, "x keeps Q's write");
    undone = undo_of(y, rest_first, {1'b1, 32'd102}, count);
    check(count == 1, $sformatf("%0d restores of y, one entry", count));
    check(undone == {1'b1, 32'd100}, $sformatf("restores of y take 102 to %0d/%b, 100 needed", undone[31:0],
                                               undone[32]));
    check_table(y, {2'd0, 1'b1, 1'b1, 32'd100}, "y undone");
  endtask

  // Line A carries x in packet P0, w of another fold in the next between
  // packets and x again in the last, which fails. Each packet ends before
  // the next starts, so with the lowest free slot taken they share one
  // slot. The failing write of x must not merge into P0's entry, so its
  // undo leaves P0's 101. Copy Q on line B starts first, stays open and
  // writes v before and after the last start. A start clears only its own
  // context's table, so Q's writes of v still merge into one entry.
  task automatic run_start_clears(input string name, input int between, input int packet);
    localparam int X = 32'h0A1C3;
    localparam int W = 32'h0B2D4;
    localparam int V = 32'h1C3E5;
    int rest_first, at, last_start, end_slot, count;
    logic [32:0] undone;
    begin_test(name);
    start_merge_round('{X, W, V});
    rest_first = restores[0];

    // Q's first v, then the packets of line A
    void'(place(0, 4, 2'd1, 3'd1, start_item(packet + 8, 1'b1)));
    void'(place(0, 6, 2'd1, 3'd2, key_item(packet + 8, 1'b1, V, 101, entry_serial, 1'b0)));
    void'(place(0, 6 + MERGE_GAP, 2'd1, 3'd3, entry_item(packet + 8, 1'b1, V, 101, entry_serial)));
    entry_serial++;
    at = 40;
    place_copy(0, packet, '{X}, at, MERGE_SPACING, 2'd0, end_slot);
    for (int p = 1; p <= between; p++) begin
      at = end_slot + 40;
      place_copy(0, packet + p, '{W}, at, MERGE_SPACING, 2'd0, end_slot);
    end
    last_start = end_slot + 40;
    place_copy(0, packet + between + 1, '{X}, last_start, MERGE_SPACING, 2'd1, end_slot);

    // Q's second v after the last start, then Q fails
    at = place(0, last_start + 30, 2'd1, 3'd2, key_item(packet + 8, 1'b1, V, 102, entry_serial, 1'b0));
    at = place(0, at + MERGE_GAP, 2'd1, 3'd3, entry_item(packet + 8, 1'b1, V, 102, entry_serial));
    entry_serial++;
    void'(place(0, at + 1, 2'd1, 3'd4, end_item(packet + 8, 1'b1, 2'd1)));
    wait_quiet(8000);
    wait_replays(8000);

    undone = undo_of(X, rest_first, {1'b1, 32'd102}, count);
    check(count == 1 && undone == {1'b1, 32'd101},
          $sformatf("%0d restores of x take 102 to %0d/%b, one from 102 to P0's 101 needed", count, undone[31:0],
                    undone[32]));
    check_table(X, {2'd0, 1'b1, 1'b1, 32'd101}, "x keeps P0's write");
    undone = undo_of(V, rest_first, {1'b1, 32'd102}, count);
    check(count == 1 && undone == {1'b1, 32'd100},
          $sformatf("%0d restores of v take 102 to %0d/%b, one from 102 to 100 needed", count, undone[31:0],
                    undone[32]));
    check_table(V, {2'd0, 1'b1, 1'b1, 32'd100}, "v undone");
    check_table(W, {2'd0, 1'b1, 1'b1, 32'(100 + between)}, "w written by the packets that passed");
    check(restores[0] - rest_first == 2, $sformatf("%0d restores, one of x and one of v expected",
                                                   restores[0] - rest_first));
  endtask

  // First and last clock in which channel 0 lost a write
  int unlogged_first = -1;
  int unlogged_last = -1;
  always @(posedge decode_clk)
    if (!check_decode_rst && check_stat[0][8]) begin
      if (unlogged_first < 0) unlogged_first = decode_cycle;
      unlogged_last = decode_cycle;
    end

  // A copy of 66 instruments on one line fills its slot's 64 entries and
  // loses its last two writes. The copy on the other line writes x before
  // the first lost write and again after the second, and fails. The lost
  // write clears both tables, so x keeps two entries.
  task automatic run_lost_write(input string name, input int full_ctx, input int x, input int packet);
    localparam int FULL_LENGTH = 66;
    localparam int FULL_SPACING = 24;
    localparam int FULL_FIRST = 20;
    int order [$];
    int lost_at, end_slot, rest_first, unlogged_before, count, x_first, other, first_write, second_write;
    logic [32:0] undone;
    begin_test(name);
    for (int m = 0; m < FULL_LENGTH; m++) order.push_back(32'h38000 + 5 * m);
    start_merge_round(order);
    table_set(x, 100, 1'b1, 1'b1, 2'd0);
    next_number[x] = 101;
    rest_first = restores[0];
    unlogged_before = stat8_count[0];
    other = 1 - full_ctx;
    unlogged_first = -1;
    unlogged_last = -1;

    place_copy(full_ctx, packet, order, FULL_FIRST, FULL_SPACING, 2'd0, end_slot);
    lost_at = FULL_FIRST + FULL_SPACING * 64;
    x_first = entry_serial;
    place_copy(other, packet + 1, '{x, x}, lost_at - 100, 160, 2'd1, end_slot);
    wait_quiet(8000);
    wait_replays(8000);

    check(stat8_count[0] - unlogged_before == 2, $sformatf("two writes beyond 64 entries lost, statistic 8 pulsed %0d times",
                                                           stat8_count[0] - unlogged_before));
    first_write = -1;
    second_write = -1;
    for (int n = 0; n < look_count[0]; n++)
      if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == x_first) first_write = look_vcycle[0][n];
      else if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == x_first + 1) second_write = look_vcycle[0][n];
    check(first_write >= 0 && first_write < unlogged_first && unlogged_last < second_write,
          $sformatf("writes of x at clocks %0d and %0d, lost writes from %0d to %0d", first_write, second_write,
                    unlogged_first, unlogged_last));
    undone = undo_of(x, rest_first, {1'b1, 32'd102}, count);
    check(count == 2, $sformatf("%0d restores of x, two entries on either side of the lost write", count));
    check(undone == {1'b1, 32'd100}, $sformatf("restores of x take 102 to %0d/%b, 100 needed", undone[31:0],
                                               undone[32]));
    check_table(x, {2'd0, 1'b1, 1'b1, 32'd100}, "x undone");
    check(restores[0] - rest_first == 2, $sformatf("%0d restores, only x's expected", restores[0] - rest_first));
    foreach (order[m]) `CHECK_QUIET(sram_mem[order[m]] == {2'd0, 1'b1, 1'b1, 32'd101},
                                    $sformatf("%h written by the full copy", order[m]));
  endtask

  // Copy P on line A writes the instruments of early in order, 24 clocks
  // apart, then the burst, a key every 6 clocks, and fails. Copy Q of the
  // packet before, on line B, has one key that its failed end cuts short,
  // delay clocks after P's last early entry and just ahead of the burst. Q
  // writes nothing, so its barrier holds the burst's lookups without a walk
  // and they leave together. Their verdicts are then taken as fast as the
  // checker takes them, every third clock after a logged write, where the
  // controller gives them adjacent read slots. The delays move Q's lookup,
  // and with it the burst, through the phases of the controller's frame.
  // Each write after the first of an instrument must merge, so P leaves
  // one entry per instrument. With live set, packet N+1 on line B starts 4
  // clocks after P's end with a key of the first early instrument, whose
  // entry the background sends last, so its walk must follow the links of
  // the burst's entries.
  int take_delays [$] = '{8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22};

  task automatic run_consecutive_takes(input string name, input int early [$], input int burst [$],
                                       input int delays [$], input bit live, input int packet_base);
    localparam int FASTEST   = 3;
    localparam int BURST_GAP = 5;
    localparam int CUT_SHORT = 32'h03100;
    int written [$];
    int everything [$];
    int burst_serial [$];
    int burst_take [$];
    int at, key_slot, entry_slot, q_key, q_end, p_end, end_slot, packet, rest_first, drops_before;
    int unlogged_before, look_first, keys, count, total, fastest_rounds, spacing;
    bit fastest;
    logic [31:0] last [0:15];
    logic [32:0] undone;
    string spacings;
    begin_test(name);
    foreach (early[k]) everything.push_back(early[k]);
    foreach (burst[k]) everything.push_back(burst[k]);
    foreach (everything[k]) begin
      bit seen;
      seen = 1'b0;
      foreach (written[i]) if (written[i] == everything[k]) seen = 1'b1;
      if (!seen) written.push_back(everything[k]);
    end
    everything = written;
    everything.push_back(CUT_SHORT);
    fastest_rounds = 0;

    foreach (delays[o]) begin
      start_merge_round(everything);
      packet = packet_base + 4 * o;
      look_first = look_count[0];
      rest_first = restores[0];
      drops_before = stat9_count[0];
      unlogged_before = stat8_count[0];
      burst_serial.delete();

      // P, packet N on line A
      at = place(0, 4, 2'd0, 3'd1, start_item(packet, 1'b0)) + 2;
      foreach (early[k]) begin
        key_slot = place(0, at, 2'd0, 3'd2, key_item(packet, 1'b0, early[k], next_number[early[k]], entry_serial,
                                                      1'b0));
        entry_slot = place(0, key_slot + MERGE_GAP, 2'd0, 3'd3,
                           entry_item(packet, 1'b0, early[k], next_number[early[k]], entry_serial));
        next_number[early[k]]++;
        entry_serial++;
        at = key_slot + MERGE_SPACING;
      end

      // Q, packet N-1 on line B, cut short
      q_key = entry_slot + delays[o];
      void'(place(0, q_key - 3, 2'd1, 3'd1, start_item(packet - 1, 1'b1)));
      void'(place(0, q_key, 2'd1, 3'd2, key_item(packet - 1, 1'b1, CUT_SHORT, 100, entry_serial, 1'b1)));
      entry_serial++;
      q_end = place(0, q_key + 1, 2'd1, 3'd4, end_item(packet - 1, 1'b1, 2'd2));

      // Burst behind Q's barrier
      at = q_end + 1;
      foreach (burst[k]) begin
        key_slot = place(0, at, 2'd0, 3'd2, key_item(packet, 1'b0, burst[k], next_number[burst[k]], entry_serial,
                                                      1'b0));
        entry_slot = place(0, key_slot + BURST_GAP, 2'd0, 3'd3,
                           entry_item(packet, 1'b0, burst[k], next_number[burst[k]], entry_serial));
        burst_serial.push_back(entry_serial);
        next_number[burst[k]]++;
        entry_serial++;
        at = entry_slot + 1;
      end
      p_end = place(0, at, 2'd0, 3'd4, end_item(packet, 1'b0, 2'd1));
      foreach (written[i]) last[i] = next_number[written[i]] - 1;
      keys = early.size() + burst.size() + 1;

      placed_inst.delete();
      placed_number.delete();
      placed_serial.delete();
      if (live) begin
        place_copy(1, packet + 1, written, p_end + 4, MERGE_SPACING, 2'd0, end_slot);
        keys += written.size();
      end
      wait_quiet(20000);
      wait_replays(8000);
      check_round_keys(delays[o], drops_before, unlogged_before, look_first, keys);

      // Burst verdicts in consecutive takes
      burst_take.delete();
      foreach (burst_serial[k])
        for (int n = look_first; n < look_count[0]; n++)
          if (look_key[0][n] >= 0 && key_serial[0][look_key[0][n]] == burst_serial[k]) burst_take.push_back(n);
      check(burst_take.size() == burst.size(), $sformatf("delay %0d: %0d of %0d burst lookups found", delays[o],
                                                         burst_take.size(), burst.size()));
      fastest = burst_take.size() == burst.size();
      spacings = "";
      foreach (burst_take[k]) begin
        check(look_vrd[0][burst_take[k]][3] && look_code[0][burst_take[k]] == 0,
              $sformatf("delay %0d: burst write %0d delivered and written (code %0d, wrote %b)", delays[o], k,
                        look_code[0][burst_take[k]], look_vrd[0][burst_take[k]][3]));
        if (k > 0) begin
          check(burst_take[k] == burst_take[k - 1] + 1,
                $sformatf("delay %0d: burst verdicts %0d and %0d taken in turn", delays[o], k - 1, k));
          spacing = look_vcycle[0][burst_take[k]] - look_vcycle[0][burst_take[k - 1]];
          spacings = {spacings, $sformatf(" %0d", spacing)};
          if (spacing != FASTEST) fastest = 1'b0;
        end
      end
      if (fastest) fastest_rounds++;

      // One entry per instrument, restored exactly
      total = 0;
      foreach (written[i]) begin
        undone = undo_of(written[i], rest_first, {1'b1, last[i]}, count);
        total += count;
        check(count == 1, $sformatf("delay %0d: %0d restores of %h, one entry expected", delays[o], count,
                                    written[i]));
        check(undone == {1'b1, 32'd100}, $sformatf("delay %0d: restores of %h take %0d back to %0d/%b, 100 needed",
                                                   delays[o], written[i], last[i], undone[31:0], undone[32]));
        check_table(written[i], {2'd0, 1'b1, 1'b1, live ? next_number[written[i]] - 1 : 32'd100},
                    "after the replay");
      end
      check(restores[0] - rest_first == total, $sformatf("delay %0d: %0d restores, %0d of P's instruments",
                                                         delays[o], restores[0] - rest_first, total));
      check_table(CUT_SHORT, {2'd0, 1'b1, 1'b1, 32'd100}, "Q's instrument");

      // Live verdicts on the restored words
      foreach (placed_inst[i])
        check(code_of(0, placed_serial[i]) == 1 && before_of(0, placed_serial[i]) == 100,
              $sformatf("delay %0d: %h:%0d of N+1 delivered with a gap on 100 (code %0d, read %0d)", delays[o],
                        placed_inst[i], placed_number[i], code_of(0, placed_serial[i]),
                        before_of(0, placed_serial[i])));
      $display("INFO [%s] delay %0d: burst takes%s clocks apart, %0d restores", test_name, delays[o], spacings,
               restores[0] - rest_first);
    end
    check(fastest_rounds > 0, $sformatf("burst verdicts %0d clocks apart in %0d of %0d rounds", FASTEST,
                                        fastest_rounds, delays.size()));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      sram_mem[i] = {2'd3, 1'b0, 1'b0, 32'd0};
      attr_sub[i] = 1'b0;
      attr_owner[i] = 2'd3;
      attr_loose[i] = 1'b0;
      chain[i] = 33'd0;
    end
    reset_all();
    test_verdicts();
    test_forwarding(1'b0);
    test_forwarding(1'b1);
    sram_coherent = 1'b0;
    test_two_first_copies();
    test_undo_after_verdicts();
    test_restore_burst();
    test_filter_single_entry();
    test_token_in_replay();
    test_two_queued_copies();
    test_full_set();
    test_set_of_others();
    test_alternating_set();
    // Set FE, folds 13 and 2
    run_alternating_live("live keys after a failed alternating copy (700 ns)", 32'h2956B, 32'h0748A, 1'b0,
                         '{1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 32, 48, 64, 100, 200, 400, 1000},
                         5000);
    run_alternating_live("live keys beside a first copy of the other line (700 ns)", 32'h2956B, 32'h0748A, 1'b1,
                         '{16, 18, 20, 24, 32, 48, 64, 100, 200, 400, 1000}, 7000);
    test_restore_keeps_subscription();
    test_commands();
    test_throughput();
    test_controller_throughput();
    test_resets();
    test_clear();
    reset_all();
    ring_clear();
    test_ring_in_replay();
    test_ring_fill();
    test_ring_overflow();
    test_ring_full_first_copies();
    test_ring_drain();
    reset_all();

    // A lone walk's bound is the 25 clocks of an instrument written once,
    // with two more for each further entry of its fold, one for each entry
    // of another fold in its set, and four (40 ns) for the second restore.
    // One set: 25 + 14 x 2 + 30 + 4. Three sets: 25 + 14 x 2 + 4.
    run_rotation("three instruments in turn in one filter set", 32'h00101, 32'h00202, 32'h00303,
                 '{1, 4, 12, 20, 40, 80, 160, 400}, 10000, 87);
    run_rotation("three instruments in turn in three filter sets", 32'h00101, 32'h00203, 32'h00305,
                 '{1, 4, 12, 20, 40, 80, 160, 400}, 11000, 57);
    run_chain_break("composite restore split by the other context's write", 32'h00101, 32'h00202, 32'h00303,
                    '{1, 2, 4, 8, 12}, 12000);
    run_rotation_background("walk after the background has sent some entries", 32'h00101, 32'h00202, 32'h00303,
                            20, 420, 10, 13000);
    reset_all();
    test_credits_in_flight();
    test_owed_returns();
    reset_all();

    // Rotations that the merge table leaves at one entry per instrument
    run_merged_rotation("rotation of three folds in filter set 00, 44 writes", 32'h00101, 32'h00202, 32'h00303,
                        '{0, 1, 4, 12, 20, 40, 80, 160, 400}, 20000);
    run_merged_rotation("rotation of three folds in filter set FE, 44 writes", 32'h2956B, 32'h0748A, 32'h101FF,
                        '{0, 1, 4, 12, 20, 40, 80, 160, 400}, 20100);
    run_merged_rotation("rotation of three folds in filter set 5A, 44 writes", 32'h13B61, 32'h2346E, 32'h33369,
                        '{0, 1, 4, 12, 20, 40, 80, 160, 400}, 20200);
    run_merged_rotation("rotation of three folds in filter set 3C, 44 writes", 32'h3E5D9, 32'h0063A, 32'h24579,
                        '{0, 1, 4, 12, 20, 40, 80, 160, 400}, 20300);
    run_replay("rotation through filter sets 16, 24 and 4F with folds 12, 14 and 7",
               '{32'h2A1B7, 32'h0C4E0, 32'h31D52}, MERGE_LENGTH, 3, 1'b0, 21000);
    run_fold_sweep("rotation through 16 folds of one filter set", 21010);

    // Three instruments of one fold evict each other
    run_replay("three instruments of one set and one fold in turn", '{32'h00101, 32'h01010, 32'h02323}, 12, 12,
               1'b0, 21020);
    run_replay("three instruments of one fold in turn, then live keys", '{32'h00101, 32'h01010, 32'h02323}, 12,
               12, 1'b1, 21030);

    // Two instruments of one merge set, folds equal or apart in bit 3
    run_replay("two instruments of one fold in two filter sets in turn", '{32'h00101, 32'h1A554}, 12, 2, 1'b0,
               21040);
    run_replay("two instruments of one fold in one filter set in turn", '{32'h00101, 32'h01010}, 12, 2, 1'b0,
               21050);
    run_replay("two instruments of one fold in one filter set, then live keys", '{32'h00101, 32'h01010}, 12, 2,
               1'b1, 21060);
    run_replay("folds 1 and 9 in one filter set in turn", '{32'h00101, 32'h00909}, 12, 2, 1'b0, 21070);
    run_merged_rotation("rotation of folds 1, 9 and 2 in filter set 00, 44 writes", 32'h00101, 32'h00909,
                        32'h00202, '{0, 1, 4, 12, 20, 40, 80, 160, 400}, 21100);

    // Writes and restores between two writes of one instrument
    run_between("write of the other line's copy between two writes of x", 1'b0, 32'h00101, 32'h00202, 21501);
    run_between("restore of the other line's copy between two writes of x", 1'b1, 32'h00101, 32'h00202, 21511);

    // A new entry of x takes x's own way before the older one
    run_rewrite("rewrite of x after the other line's write keeps y's way, folds 1 and 9", 32'h00101, 32'h00909,
                21521);
    run_rewrite("rewrite of x after the other line's write keeps y's way, one fold", 32'h00101, 32'h01010, 21531);

    // Starts and lost writes
    for (int between = 0; between < 4; between++)
      run_start_clears($sformatf("start clears its own table, %0d packets between", between), between,
                       22000 + 16 * between);
    run_lost_write("lost write on line A clears line B's table", 0, 32'h12345, 23000);
    run_lost_write("lost write on line B clears line A's table", 1, 32'h12345, 23100);

    // One filter set and one fold, a pair that one place per fold cannot
    // hold, and the pair of folds 13 and 2 beside it at every frame phase
    frame_shift = 0;
    run_alternating_live("instruments 5 and 65,541 in turn, live keys (700 ns)", 32'h00005, 32'h10005, 1'b0,
                         '{1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 32, 48, 64, 100, 200, 400, 1000},
                         24000);
    run_alternating_live("instruments 5 and 65,541 in turn beside a first copy of the other line (700 ns)",
                         32'h00005, 32'h10005, 1'b1, '{16, 18, 20, 24, 32, 48, 64, 100, 200, 400, 1000}, 24400);
    for (int shift = 0; shift < 15; shift++) begin
      frame_shift = shift;
      run_alternating_live($sformatf("instruments 5 and 65,541 in turn, live keys (700 ns), frame shift %0d", shift),
                           32'h00005, 32'h10005, 1'b0, '{1, 2, 3, 4, 6, 12}, 24600 + 100 * shift);
      run_alternating_live($sformatf("folds 13 and 2 in turn, live keys (700 ns), frame shift %0d", shift),
                           32'h2956B, 32'h0748A, 1'b0, '{1, 2, 3, 4, 6, 12}, 26100 + 100 * shift);
    end
    frame_shift = -1;

    // Three instruments of merge set 1, folds 1, 9 and 1
    run_replay("three instruments of merge set 1 in one filter set in turn", '{32'h00101, 32'h00909, 32'h01010},
               12, 12, 1'b0, 30000);
    run_replay("three instruments of merge set 1 in three filter sets in turn", '{32'h00101, 32'h1A554, 32'h2C381},
               12, 12, 1'b0, 30010);
    run_replay("three instruments of merge set 1 in turn, then live keys", '{32'h00101, 32'h00909, 32'h01010}, 12,
               12, 1'b1, 30020);

    // Two instruments in each of merge sets 1 and 2
    run_replay("four instruments over merge sets 1 and 2 in turn, 44 writes",
               '{32'h00101, 32'h00202, 32'h01010, 32'h00A0A}, MERGE_LENGTH, 4, 1'b0, 30030);
    run_replay("four instruments over merge sets 1 and 2 in turn, then live keys",
               '{32'h00101, 32'h00202, 32'h01010, 32'h00A0A}, MERGE_LENGTH, 4, 1'b1, 30040);

    // Writes of one merge set in consecutive verdict takes
    run_consecutive_takes("two writes of x in consecutive takes", '{32'h00202}, '{32'h00101, 32'h00101},
                          take_delays, 1'b0, 30100);
    run_consecutive_takes("two writes of x in consecutive takes, then live keys", '{32'h00202},
                          '{32'h00101, 32'h00101}, take_delays, 1'b1, 30200);
    run_consecutive_takes("y held, then two writes of x in consecutive takes", '{32'h00202, 32'h00909},
                          '{32'h00101, 32'h00101}, take_delays, 1'b0, 30300);
    run_consecutive_takes("x, y and x in consecutive takes", '{32'h00202}, '{32'h00101, 32'h00909, 32'h00101},
                          take_delays, 1'b0, 30400);
    run_consecutive_takes("x, y and x in consecutive takes, then live keys", '{32'h00202},
                          '{32'h00101, 32'h00909, 32'h00101}, take_delays, 1'b1, 30500);
    run_consecutive_takes("y held, then x, z and x in consecutive takes", '{32'h00202, 32'h00909},
                          '{32'h00101, 32'h01010, 32'h00101}, take_delays, 1'b0, 30600);
    run_consecutive_takes("y held, then x, z and x in consecutive takes, then live keys", '{32'h00202, 32'h00909},
                          '{32'h00101, 32'h01010, 32'h00101}, take_delays, 1'b1, 30700);
    run_consecutive_takes("x merged after y, then z and x in consecutive takes", '{32'h00202, 32'h00101, 32'h00909,
                          32'h00101}, '{32'h01010, 32'h00101}, take_delays, 1'b0, 30800);


    begin_test("end");
    check(bus_errors == 0, $sformatf("SRAM write data and bus enable on time (%0d errors)", bus_errors));
    check(verdicts_refused == 0, $sformatf("verdict FIFO never full when a verdict is written (%0d refused)",
                                           verdicts_refused));
    check(read_after_write == 0, $sformatf("no read in the clock after a write (%0d seen)", read_after_write));
    check(joins_seen > 0, $sformatf("walk entries joined into a composite (%0d seen)", joins_seen));
    $display("INFO [end] %0d SRAM reads, %0d writes", sram_reads, sram_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "seq unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL [%s] time-out", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
