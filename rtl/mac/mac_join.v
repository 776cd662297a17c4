// ============================================================================
// mac_join.v  Group registers, report rounds and IGMP job scan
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

    output wire        job_valid,
    input  wire        job_ready,
    output reg         job_leave,
    output reg  [31:0] job_group,
    output wire [47:0] job_mac,
    output wire [31:0] job_ip,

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

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] FETCH = 2'd1;
    localparam [1:0] SCAN  = 2'd2;
    localparam [1:0] OFFER = 2'd3;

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
    wire leave_wanted = sweep_used && (!stage_valid || stage_address != sweep_address);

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

    // The old group is written into the free slot in the commit read cycle
    // and the tail advances a cycle later, only if the compare asked for a
    // leave. This keeps the address compare off the RAM write enable. The
    // next commit read is at least two cycles later.
    wire       leave_slot = !sweep_live && !leave_full;
    reg        leave_push;

    always @(posedge sys_clk) begin
        if (leave_slot)
            leave_mem[leave_tail[3:0]] <= sweep_address;
    end

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            leave_push <= 1'b0;
            leave_head <= 5'd0;
            leave_tail <= 5'd0;
        end else begin
            leave_push <= leave_slot && leave_wanted;
            if (leave_push)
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
    // Job scan and offer
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg  [7:0]  scan_judged;
    reg  [7:0]  scan_done;
    reg  [7:0]  scan_mask;
    reg         scan_hit;
    reg         scan_equal;
    reg         scan_eligible;

    wire        pick_leave  = (state == IDLE) && !leave_empty;
    wire        fetch_hit   = (state == FETCH) && sweep_live && (sweep_index == round_index[2:0]);
    wire        scan_seen   = scan_equal && scan_eligible;

    assign leave_pop  = pick_leave;
    assign round_step = fetch_hit;
    assign job_valid  = (state == OFFER);
    assign job_mac    = {mac_high, mac_low};
    assign job_ip     = source_ip;

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            state         <= IDLE;
            job_leave     <= 1'b0;
            job_group     <= 32'd0;
            scan_judged   <= 8'd0;
            scan_done     <= 8'd0;
            scan_mask     <= 8'd0;
            scan_hit      <= 1'b0;
            scan_equal    <= 1'b0;
            scan_eligible <= 1'b0;
            stat_tx       <= 2'd0;
        end else begin
            stat_tx       <= 2'd0;
            scan_judged   <= (state == SCAN && sweep_live) ? 8'd1 << sweep_index : 8'd0;

            // The address compare and its qualifiers are registered apart
            // and joined after the flops, to keep the compare short.
            scan_equal    <= (sweep_address == job_group);
            scan_eligible <= (state == SCAN) && sweep_live && scan_mask[sweep_index] && sweep_used;

            case (state)
                IDLE: begin
                    if (pick_leave) begin
                        state     <= SCAN;
                        job_leave <= 1'b1;
                        job_group <= leave_mem[leave_head[3:0]];
                        scan_mask <= 8'hFF;
                        scan_done <= 8'd0;
                        scan_hit  <= 1'b0;
                    end else if (round_active) begin
                        state <= FETCH;
                    end
                end

                // Wait for the round's entry to come past in the sweep
                FETCH: begin
                    if (fetch_hit) begin
                        if (sweep_used) begin
                            state     <= SCAN;
                            job_leave <= 1'b0;
                            job_group <= sweep_address;
                            scan_mask <= ~(8'hFF << round_index[2:0]);
                            scan_done <= 8'd0;
                            scan_hit  <= 1'b0;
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
                    if ((scan_done | scan_judged) == 8'hFF)
                        state <= (scan_hit || scan_seen) ? IDLE : OFFER;
                end

                // Hold the job until the shared sender takes it
                OFFER: begin
                    if (job_ready) begin
                        state   <= IDLE;
                        stat_tx <= job_leave ? 2'b10 : 2'b01;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
