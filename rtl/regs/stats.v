// ============================================================================
// stats.v  Statistics counters in block RAM
// ============================================================================

module stats #(
    parameter PORTS = 4
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [PORTS-1:0]    upd_valid,
    output wire [PORTS-1:0]    upd_ready,
    input  wire [10*PORTS-1:0] upd_index,
    input  wire [16*PORTS-1:0] upd_amount,

    input  wire                rd_valid,
    input  wire [9:0]          rd_index,
    output reg                 rd_done,
    output reg  [31:0]         rd_data,

    input  wire                clear,
    output wire                clear_busy
);

    localparam PORT_W = (PORTS > 1) ? $clog2(PORTS) : 1;
    localparam integer      LAST_INT  = PORTS - 1;
    localparam [PORT_W-1:0] LAST_PORT = LAST_INT[PORT_W-1:0];

    localparam [1:0] OP_UPDATE = 2'd0;
    localparam [1:0] OP_READ   = 2'd1;
    localparam [1:0] OP_SCRUB  = 2'd2;
    localparam [1:0] OP_WIPE   = 2'd3;

    // ========================================================================
    // Update ports
    // ========================================================================

    // One port is sampled per cycle into a candidate register; a port is
    // acknowledged when its candidate issues.
    reg  [PORT_W-1:0] port;
    reg               cand_valid;
    reg  [PORT_W-1:0] cand_port;
    reg  [9:0]        cand_index;
    reg  [15:0]       cand_amount;
    wire              cand_issue;

    reg  [9:0]        port_index;
    reg  [15:0]       port_amount;
    reg               port_valid;
    integer p;

    always @(*) begin
        port_valid  = 1'b0;
        port_index  = 10'd0;
        port_amount = 16'd0;
        for (p = 0; p < PORTS; p = p + 1) begin
            if ({{(32-PORT_W){1'b0}}, port} == p) begin
                port_valid  = upd_valid[p];
                port_index  = upd_index[10*p +: 10];
                port_amount = upd_amount[16*p +: 16];
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            port        <= {PORT_W{1'b0}};
            cand_valid  <= 1'b0;
            cand_port   <= {PORT_W{1'b0}};
            cand_index  <= 10'd0;
            cand_amount <= 16'd0;
        end else if (!cand_valid || cand_issue) begin
            port        <= (port == LAST_PORT) ? {PORT_W{1'b0}} : port + {{(PORT_W-1){1'b0}}, 1'b1};
            cand_valid  <= port_valid && !(cand_issue && cand_port == port);
            cand_port   <= port;
            cand_index  <= port_index;
            cand_amount <= port_amount;
        end
    end

    genvar g;
    generate
        for (g = 0; g < PORTS; g = g + 1) begin : ready_bits
            assign upd_ready[g] = cand_issue && (cand_port == g);
        end
    endgenerate

    // ========================================================================
    // Clear
    // ========================================================================

    // A clear flips the epoch bit, so every counter reads as zero at once. A
    // sweep then rewrites stale entries, and a further clear waits for it.
    //
    // Reset starts a wipe instead, a sweep that writes zero whatever the entry
    // holds, because the block RAM keeps the epoch bits of an earlier run.
    // Updates and reads of a counter wait until the wipe has passed it.
    reg        epoch;
    reg        clear_pending;
    reg        sweeping;
    reg        wiping;
    reg  [9:0] sweep_index;
    wire       sweep_issue;

    assign clear_busy = clear_pending || sweeping;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            epoch         <= 1'b0;
            clear_pending <= 1'b0;
            sweeping      <= 1'b1;
            wiping        <= 1'b1;
            sweep_index   <= 10'd0;
        end else begin
            if (clear)
                clear_pending <= 1'b1;
            if (!sweeping && clear_pending && !clear) begin
                clear_pending <= 1'b0;
                epoch         <= ~epoch;
                sweeping      <= 1'b1;
                sweep_index   <= 10'd0;
            end else if (sweep_issue) begin
                sweep_index <= sweep_index + 10'd1;
                if (sweep_index == 10'd1023) begin
                    sweeping <= 1'b0;
                    wiping   <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Read-modify-write pipeline
    // ========================================================================

    // An operation waits in stage 0 while its index is still in stages 1 to
    // 3, because the new value is not yet readable. Stage 1 holds the block
    // RAM output, stage 2 registers it and adds, stage 3 writes.
    (* ram_style = "block" *) reg [32:0] counter_mem [0:1023];

    integer n;
    initial begin
        for (n = 0; n < 1024; n = n + 1)
            counter_mem[n] = 33'd0;
    end

    reg         read_pending;
    reg  [9:0]  read_index;

    reg         op_valid;
    reg  [1:0]  op_kind;
    reg  [9:0]  op_index;
    reg  [15:0] op_amount;

    reg  [2:0]  stage_valid;
    reg  [1:0]  stage_op1, stage_op2, stage_op3;
    reg  [9:0]  stage_index1, stage_index2, stage_index3;
    reg  [15:0] stage_amount1, stage_amount2;

    reg  [32:0] mem_q;
    reg  [32:0] mem_q_r;
    reg  [32:0] write_data;

    wire op_blocked = (stage_valid[0] && stage_index1 == op_index)
                      || (stage_valid[1] && stage_index2 == op_index)
                      || (stage_valid[2] && stage_index3 == op_index);
    wire issue      = op_valid && !op_blocked;
    wire op_free    = !op_valid || !op_blocked;

    // Counters not yet wiped. The block test is registered to keep it off the
    // issue path, so an index is held in the cycle after it is loaded, and a
    // counter waits until the wipe has left its block of 64.
    reg read_unwiped, read_fresh;
    reg cand_unwiped, cand_fresh;

    wire read_go = read_pending && !(wiping && (read_unwiped || read_fresh));
    wire cand_go = cand_valid && !(wiping && (cand_unwiped || cand_fresh));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_unwiped <= 1'b1;
            read_fresh   <= 1'b1;
            cand_unwiped <= 1'b1;
            cand_fresh   <= 1'b1;
        end else begin
            read_unwiped <= read_index[9:6] >= sweep_index[9:6];
            read_fresh   <= rd_valid;
            cand_unwiped <= cand_index[9:6] >= sweep_index[9:6];
            cand_fresh   <= !cand_valid || cand_issue;
        end
    end

    wire read_take  = op_free && read_go;
    assign cand_issue  = op_free && !read_go && cand_go;
    assign sweep_issue = op_free && !read_go && !cand_go && sweeping;

    wire [31:0] current = (mem_q_r[32] == epoch) ? mem_q_r[31:0] : 32'd0;

    always @(posedge clk) begin
        if (issue)
            mem_q <= counter_mem[op_index];
        if (stage_valid[2] && stage_op3 != OP_READ)
            counter_mem[stage_index3] <= write_data;
        mem_q_r <= (stage_op1 == OP_WIPE) ? 33'd0 : mem_q;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_index   <= 10'd0;
            op_valid     <= 1'b0;
            op_kind      <= OP_UPDATE;
            stage_valid  <= 3'd0;
            stage_op1    <= OP_UPDATE;
            stage_op2    <= OP_UPDATE;
            stage_op3    <= OP_UPDATE;
            rd_done      <= 1'b0;
            rd_data      <= 32'd0;
            write_data   <= 33'd0;
        end else begin
            if (rd_valid) begin
                read_pending <= 1'b1;
                read_index   <= rd_index;
            end else if (read_take) begin
                read_pending <= 1'b0;
            end

            if (op_free) begin
                op_valid <= read_go || cand_go || sweeping;
                op_kind  <= read_go ? OP_READ : (cand_go ? OP_UPDATE : (wiping ? OP_WIPE : OP_SCRUB));
            end

            stage_valid <= {stage_valid[1:0], issue};
            stage_op1   <= op_kind;
            stage_op2   <= stage_op1;
            stage_op3   <= stage_op2;

            rd_done <= stage_valid[1] && stage_op2 == OP_READ;
            if (stage_valid[1] && stage_op2 == OP_READ)
                rd_data <= current;
            write_data <= {epoch, current + {16'd0, stage_amount2}};
        end
    end

    always @(posedge clk) begin
        if (op_free) begin
            op_index  <= read_go ? read_index : (cand_go ? cand_index : sweep_index);
            op_amount <= cand_amount;
        end
        stage_index1  <= op_index;
        stage_index2  <= stage_index1;
        stage_index3  <= stage_index2;
        stage_amount1 <= (op_kind == OP_UPDATE) ? op_amount : 16'd0;
        stage_amount2 <= stage_amount1;
    end

endmodule
