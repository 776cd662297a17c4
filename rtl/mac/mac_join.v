// ============================================================================
// mac_join.v  Group registers and IGMPv2 report and leave sender
// ============================================================================

module mac_join #(
    parameter        LINE             = 0,
    parameter [31:0] INTERVAL_DEFAULT = 32'd1250000000
) (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        cfg_valid,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_data,

    output wire        table_valid,
    input  wire        table_ready,
    output wire [51:0] table_data,

    output reg         tx_en,
    output reg         tx_er,
    output reg  [7:0]  tx_data,

    output reg  [1:0]  stat_tx
);

    localparam [15:0] BASE = 16'h0100 + 16'h0020 * LINE;

    localparam [4:0] REG_GROUP_ADDRESS = 5'h00;
    localparam [4:0] REG_GROUP_PORT    = 5'h01;
    localparam [4:0] REG_GROUP_WRITE   = 5'h02;
    localparam [4:0] REG_MAC_LOW       = 5'h03;
    localparam [4:0] REG_MAC_HIGH      = 5'h04;
    localparam [4:0] REG_IP            = 5'h05;
    localparam [4:0] REG_INTERVAL      = 5'h06;
    localparam [4:0] REG_CONTROL       = 5'h07;

    localparam [31:0] ALL_ROUTERS = 32'hE0000002;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] FETCH = 3'd1;
    localparam [2:0] SCAN  = 3'd2;
    localparam [2:0] SEND  = 3'd3;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg [31:0] stage_address;
    reg [15:0] stage_port;
    reg        stage_valid;
    reg [47:0] group_table [0:7];
    reg [7:0]  group_used;
    reg [31:0] mac_low;
    reg [15:0] mac_high;
    reg [31:0] source_ip;
    reg [31:0] interval;

    wire       hit        = cfg_valid && (cfg_addr[15:5] == BASE[15:5]);
    wire [4:0] offset     = cfg_addr[4:0];
    wire [2:0] entry      = cfg_data[2:0];
    wire       commit     = hit && (offset == REG_GROUP_WRITE);
    wire       join_write = hit && (offset == REG_CONTROL) && cfg_data[0];

    // A commit is written in a cycle whose sweep read the refresh cannot
    // take, so the refresh keeps its own timing. It waits at most one cycle,
    // and the staged entry cannot change meanwhile because writes are at least
    // three cycles apart.
    reg        commit_pending;
    reg  [2:0] pending_entry;
    reg  [2:0] sweep;
    reg  [2:0] refresh_next;
    wire       write_wanted = commit || commit_pending;
    wire [2:0] write_entry  = commit_pending ? pending_entry : entry;
    wire       write_now    = write_wanted && (sweep != refresh_next);

    always @(posedge sys_clk) begin
        if (write_now)
            group_table[write_entry] <= {stage_port, stage_address};
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            stage_address <= 32'd0;
            stage_port    <= 16'd0;
            stage_valid   <= 1'b0;
            group_used    <= 8'd0;
            mac_low       <= 32'd0;
            mac_high      <= 16'd0;
            source_ip     <= 32'd0;
            interval      <= INTERVAL_DEFAULT;
            commit_pending <= 1'b0;
            pending_entry <= 3'd0;
        end else begin
            commit_pending <= write_wanted && !write_now;
            if (commit)
                pending_entry <= entry;
            if (hit && offset == REG_GROUP_ADDRESS)
                stage_address <= cfg_data;
            if (hit && offset == REG_GROUP_PORT) begin
                stage_port  <= cfg_data[15:0];
                stage_valid <= cfg_data[16];
            end
            if (write_now)
                group_used[write_entry] <= stage_valid;
            if (hit && offset == REG_MAC_LOW)
                mac_low <= cfg_data;
            if (hit && offset == REG_MAC_HIGH)
                mac_high <= cfg_data[15:0];
            if (hit && offset == REG_IP)
                source_ip <= cfg_data;
            if (hit && offset == REG_INTERVAL)
                interval <= cfg_data;
        end
    end

    // ------------------------------------------------------------------------
    // Table sweep
    // ------------------------------------------------------------------------
    // One read port serves the refresh, the report rounds, the scans and the
    // leaves, so the table is read at a free-running index. The write of a
    // commit reads its entry instead, in place of the sweep's entry of that
    // cycle. That read is not live: only the leave decision uses it, because
    // it shows the entry as it was.
    reg  [2:0]  sweep_index;
    reg         sweep_live;
    reg         sweep_used;
    reg  [15:0] sweep_port;
    reg  [31:0] sweep_address;
    wire [2:0]  read_index = write_now ? write_entry : sweep;

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            sweep         <= 3'd0;
            sweep_index   <= 3'd0;
            sweep_live    <= 1'b0;
            sweep_used    <= 1'b0;
            sweep_port    <= 16'd0;
            sweep_address <= 32'd0;
        end else begin
            sweep         <= sweep + 3'd1;
            sweep_index   <= read_index;
            sweep_live    <= !write_now;
            sweep_used    <= group_used[read_index];
            sweep_port    <= group_table[read_index][47:32];
            sweep_address <= group_table[read_index][31:0];
        end
    end

    // A removed group, or a valid entry given a new address, leaves its old
    // group. The staged address cannot change in the cycle after a commit.
    wire leave_push = !sweep_live && sweep_used &&
                      (!stage_valid || stage_address != sweep_address);

    // ------------------------------------------------------------------------
    // Table refresh towards the receive clock
    // ------------------------------------------------------------------------
    // Entries are sent in turn without end, so the receive copy recovers by
    // itself after a reset of either side.
    assign table_valid = !sys_rst && sweep_live && (sweep_index == refresh_next);
    assign table_data  = {sweep_index, sweep_used, sweep_port, sweep_address};

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst)
            refresh_next <= 3'd0;
        else if (table_valid && table_ready)
            refresh_next <= refresh_next + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Leave queue
    // ------------------------------------------------------------------------
    reg [31:0] leave_mem [0:15];
    reg [4:0]  leave_head;
    reg [4:0]  leave_tail;
    wire       leave_empty = (leave_head == leave_tail);
    wire       leave_full  = (leave_tail == {~leave_head[4], leave_head[3:0]});
    wire       leave_pop;

    always @(posedge sys_clk) begin
        if (leave_push && !leave_full)
            leave_mem[leave_tail[3:0]] <= sweep_address;
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            leave_head <= 5'd0;
            leave_tail <= 5'd0;
        end else begin
            if (leave_push && !leave_full)
                leave_tail <= leave_tail + 5'd1;
            if (leave_pop)
                leave_head <= leave_head + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Report rounds
    // ------------------------------------------------------------------------
    reg [31:0] timer;
    reg        periodic;
    reg        round_active;
    reg [3:0]  round_index;
    wire       round_start = join_write || (periodic && timer == 32'd1);
    wire       round_step;

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            timer        <= 32'd0;
            periodic     <= 1'b0;
            round_active <= 1'b0;
            round_index  <= 4'd0;
        end else begin
            if (join_write) begin
                timer    <= interval;
                periodic <= (interval != 32'd0);
            end else if (hit && offset == REG_INTERVAL && cfg_data == 32'd0) begin
                periodic <= 1'b0;
            end else if (periodic) begin
                timer <= (timer == 32'd1) ? interval : timer - 32'd1;
            end

            if (round_start) begin
                round_active <= 1'b1;
                round_index  <= 4'd0;
            end else if (round_step) begin
                round_index <= round_index + 4'd1;
                if (round_index == 4'd7)
                    round_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sender
    // ------------------------------------------------------------------------
    reg  [2:0]  state;
    reg         job_leave;
    reg  [31:0] target;
    reg  [31:0] job_ip;
    reg  [7:0]  scan_judged;
    reg  [7:0]  scan_done;
    reg  [7:0]  scan_mask;
    reg         scan_hit;
    reg         scan_seen;
    reg  [6:0]  position;
    reg  [7:0]  content_low;
    reg  [7:0]  content_high;
    reg         content_half;
    reg  [7:0]  content;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [16:0] sum;
    reg  [15:0] ip_check;
    reg  [15:0] igmp_check;

    wire        pick_leave  = (state == IDLE) && !leave_empty;
    wire        fetch_hit   = (state == FETCH) && sweep_live && (sweep_index == round_index[2:0]);
    wire        scan_match  = (state == SCAN) && sweep_live && scan_mask[sweep_index] && sweep_used &&
                              (sweep_address == target);
    wire [31:0] dest_ip     = job_leave ? ALL_ROUTERS : target;
    wire [7:0]  igmp_type   = job_leave ? 8'h17 : 8'h16;
    reg  [5:0]  byte_index;

    assign leave_pop  = pick_leave;
    assign round_step = fetch_hit;

    // Checksum terms, one per preamble position
    // The term is registered, so each sum uses the term chosen one position
    // before. The carry out of each sum is added with the next term, and two
    // positions add nothing so that the last carries are folded in.
    reg  [15:0] sum_term;
    wire        sum_load  = position == 7'd1 || position == 7'd8;
    wire [16:0] sum_next  = {1'b0, sum[15:0]} + {1'b0, sum_term} + {16'd0, sum[16]};

    always @(posedge sys_clk) begin
        case (position[3:0])
            4'd0:    sum_term <= 16'hDBE6;
            4'd1:    sum_term <= job_ip[31:16];
            4'd2:    sum_term <= job_ip[15:0];
            4'd3:    sum_term <= dest_ip[31:16];
            4'd4:    sum_term <= dest_ip[15:0];
            4'd7:    sum_term <= {igmp_type, 8'h00};
            4'd8:    sum_term <= target[31:16];
            4'd9:    sum_term <= target[15:0];
            default: sum_term <= 16'h0000;
        endcase
    end

    mac_crc join_crc (
        .crc  (crc),
        .data (content),
        .next (crc_next)
    );

    // Frame contents, two positions ahead of the output
    // Bytes 0 to 31 and 32 to 63 are chosen in separate registers and
    // joined in the next cycle, to keep the byte multiplexer short.
    always @(posedge sys_clk) begin
        content_half <= byte_index[5];
        content      <= content_half ? content_high : content_low;
    end

    always @(posedge sys_clk) begin
        case (byte_index[4:0])
            5'd0:    content_low <= 8'h01;
            5'd1:    content_low <= 8'h00;
            5'd2:    content_low <= 8'h5E;
            5'd3:    content_low <= {1'b0, dest_ip[22:16]};
            5'd4:    content_low <= dest_ip[15:8];
            5'd5:    content_low <= dest_ip[7:0];
            5'd6:    content_low <= mac_high[15:8];
            5'd7:    content_low <= mac_high[7:0];
            5'd8:    content_low <= mac_low[31:24];
            5'd9:    content_low <= mac_low[23:16];
            5'd10:   content_low <= mac_low[15:8];
            5'd11:   content_low <= mac_low[7:0];
            5'd12:   content_low <= 8'h08;
            5'd14:   content_low <= 8'h46;
            5'd15:   content_low <= 8'hC0;
            5'd17:   content_low <= 8'h20;
            5'd22:   content_low <= 8'h01;
            5'd23:   content_low <= 8'h02;
            5'd24:   content_low <= ip_check[15:8];
            5'd25:   content_low <= ip_check[7:0];
            5'd26:   content_low <= job_ip[31:24];
            5'd27:   content_low <= job_ip[23:16];
            5'd28:   content_low <= job_ip[15:8];
            5'd29:   content_low <= job_ip[7:0];
            5'd30:   content_low <= dest_ip[31:24];
            5'd31:   content_low <= dest_ip[23:16];
            default: content_low <= 8'h00;
        endcase

        case (byte_index[4:0])
            5'd0:    content_high <= dest_ip[15:8];
            5'd1:    content_high <= dest_ip[7:0];
            5'd2:    content_high <= 8'h94;
            5'd3:    content_high <= 8'h04;
            5'd6:    content_high <= igmp_type;
            5'd8:    content_high <= igmp_check[15:8];
            5'd9:    content_high <= igmp_check[7:0];
            5'd10:   content_high <= target[31:24];
            5'd11:   content_high <= target[23:16];
            5'd12:   content_high <= target[15:8];
            5'd13:   content_high <= target[7:0];
            default: content_high <= 8'h00;
        endcase
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            state      <= IDLE;
            job_leave  <= 1'b0;
            target     <= 32'd0;
            job_ip     <= 32'd0;
            scan_judged <= 8'd0;
            scan_done  <= 8'd0;
            scan_mask  <= 8'd0;
            scan_hit   <= 1'b0;
            scan_seen  <= 1'b0;
            position   <= 7'd0;
            byte_index <= 6'd0;
            crc        <= 32'hFFFFFFFF;
            sum        <= 17'd0;
            ip_check   <= 16'd0;
            igmp_check <= 16'd0;
            tx_en      <= 1'b0;
            tx_er      <= 1'b0;
            tx_data    <= 8'd0;
            stat_tx    <= 2'd0;
        end else begin
            stat_tx   <= 2'd0;
            tx_er     <= 1'b0;
            scan_seen <= scan_match;
            scan_judged <= (state == SCAN && sweep_live) ? 8'd1 << sweep_index : 8'd0;

            case (state)
                IDLE: begin
                    tx_en   <= 1'b0;
                    tx_data <= 8'd0;
                    if (pick_leave) begin
                        state      <= SCAN;
                        job_leave  <= 1'b1;
                        target     <= leave_mem[leave_head[3:0]];
                        scan_mask  <= 8'hFF;
                        scan_done  <= 8'd0;
                        scan_hit   <= 1'b0;
                    end else if (round_active) begin
                        state <= FETCH;
                    end
                end

                // Wait for the round's entry to come past in the sweep
                FETCH: begin
                    if (fetch_hit) begin
                        if (sweep_used) begin
                            state      <= SCAN;
                            job_leave  <= 1'b0;
                            target     <= sweep_address;
                            scan_mask  <= ~(8'hFF << round_index[2:0]);
                            scan_done  <= 8'd0;
                            scan_hit   <= 1'b0;
                        end else if (round_index == 4'd7) begin
                            state <= IDLE;
                        end
                    end else if (!round_active) begin
                        state <= IDLE;
                    end
                end

                // Skip a report that an earlier entry already sends, and a
                // leave for a group that another entry still holds. The
                // compare is registered, and the scan ends once every entry
                // has been judged from a live read.
                SCAN: begin
                    scan_done <= scan_done | scan_judged;
                    if (scan_seen)
                        scan_hit <= 1'b1;
                    if ((scan_done | scan_judged) == 8'hFF) begin
                        if (scan_hit || scan_seen) begin
                            state <= IDLE;
                        end else begin
                            state      <= SEND;
                            position   <= 7'd0;
                            byte_index <= 6'd58;
                            crc      <= 32'hFFFFFFFF;
                            job_ip   <= source_ip;
                            stat_tx  <= job_leave ? 2'b10 : 2'b01;
                        end
                    end
                end

                SEND: begin
                    position   <= position + 7'd1;
                    byte_index <= byte_index + 6'd1;

                    // Checksums, IPv4 from position 1 and IGMP from 8
                    sum <= sum_load ? {1'b0, sum_term} : sum_next;
                    if (position == 7'd8)
                        ip_check <= ~sum[15:0];
                    if (position == 7'd13)
                        igmp_check <= ~sum[15:0];

                    if (position < 7'd7) begin
                        tx_en   <= 1'b1;
                        tx_data <= 8'h55;
                    end else if (position == 7'd7) begin
                        tx_en   <= 1'b1;
                        tx_data <= 8'hD5;
                    end else if (position < 7'd68) begin
                        tx_en   <= 1'b1;
                        tx_data <= content;
                        crc     <= crc_next;
                    end else if (position < 7'd72) begin
                        tx_en <= 1'b1;
                        case (position[1:0])
                            2'd0:    tx_data <= ~crc[7:0];
                            2'd1:    tx_data <= ~crc[15:8];
                            2'd2:    tx_data <= ~crc[23:16];
                            default: tx_data <= ~crc[31:24];
                        endcase
                    end else begin
                        tx_en   <= 1'b0;
                        tx_data <= 8'd0;
                        if (position == 7'd83)
                            state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
