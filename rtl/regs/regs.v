// ============================================================================
// regs.v  Register requests, configuration bus, resets and MDIO
// ============================================================================

module regs #(
    parameter [31:0] IDENTITY           = 32'h435A_4648,
    parameter [31:0] VERSION            = 32'h0001_0000,
    parameter        MDC_HALF           = 25,
    parameter [23:0] PHY_RESET_CYCLES   = 24'd1250000,
    parameter [15:0] RESET_PULSE_CYCLES = 16'd1024,
    parameter [15:0] CFG_WAIT_CYCLES    = 16'd1024
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        rreq_valid,
    output wire        rreq_ready,
    input  wire        rreq_write,
    input  wire [7:0]  rreq_tag,
    input  wire [15:0] rreq_addr,
    input  wire [31:0] rreq_data,

    output reg         rrsp_valid,
    input  wire        rrsp_ready,
    output reg  [95:0] rrsp_payload,

    output reg         cfg_valid,
    output reg  [15:0] cfg_addr,
    output reg  [31:0] cfg_data,
    input  wire        cfg_busy,

    input  wire [35:0] table_rdata,
    input  wire        table_busy,

    output reg         stat_rd_valid,
    output reg  [9:0]  stat_rd_index,
    input  wire        stat_rd_done,
    input  wire [31:0] stat_rd_data,
    output reg         stat_clear,
    input  wire        stat_clear_busy,

    input  wire [63:0] time_ns,
    output reg         time_set_valid,
    output reg  [63:0] time_set_value,

    input  wire        link_up,
    input  wire [63:0] pool_status,

    output wire [5:0]  soft_rst_rx,
    output wire        soft_rst_decode,
    output wire        soft_rst_sys,
    output wire        soft_rst_link,
    output wire        soft_rst_return,

    output wire        phy_mdc,
    output wire        phy_mdio_o,
    output wire        phy_mdio_oe,
    input  wire        phy_mdio_i,
    output wire        phy_reset_n
);

    // ========================================================================
    // Address map
    // ========================================================================

    localparam [7:0] REG_IDENTITY    = 8'h00;
    localparam [7:0] REG_VERSION     = 8'h01;
    localparam [7:0] REG_SCRATCH     = 8'h02;
    localparam [7:0] REG_STATUS      = 8'h03;
    localparam [7:0] REG_SOFT_RESET  = 8'h04;
    localparam [7:0] REG_PHY_RESET   = 8'h05;
    localparam [7:0] REG_STATS_CLEAR = 8'h06;
    localparam [7:0] REG_TIME_LO     = 8'h08;
    localparam [7:0] REG_TIME_HI     = 8'h09;
    localparam [7:0] REG_TIME_SET_LO = 8'h0A;
    localparam [7:0] REG_TIME_SET_HI = 8'h0B;
    localparam [7:0] REG_MDIO_CMD    = 8'h0C;
    localparam [7:0] REG_MDIO_STATUS = 8'h0D;
    localparam [7:0] REG_TABLE_LO    = 8'h10;
    localparam [7:0] REG_TABLE_HI    = 8'h11;

    localparam [7:0] STATUS_DONE      = 8'd0;
    localparam [7:0] STATUS_NO_REG    = 8'd1;
    localparam [7:0] STATUS_NOT_TAKEN = 8'd2;

    localparam [7:0] OP_WRITE = 8'd1;
    localparam [7:0] OP_READ  = 8'd2;

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_DECODE  = 3'd1;
    localparam [2:0] S_CFG     = 3'd2;
    localparam [2:0] S_SHADOW  = 3'd3;
    localparam [2:0] S_STATS   = 3'd4;
    localparam [2:0] S_REPLY   = 3'd5;
    localparam [2:0] S_RESPOND = 3'd6;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    wire link_up_sync;
    wire mdio_in;

    sync_bits sync_link_up (
        .clk (clk),
        .rst (rst),
        .in  (link_up),
        .out (link_up_sync)
    );

    sync_bits sync_mdio (
        .clk (clk),
        .rst (rst),
        .in  (phy_mdio_i),
        .out (mdio_in)
    );

    // ========================================================================
    // Request sequencer
    // ========================================================================

    reg  [2:0]  state;
    reg         req_write;
    reg  [7:0]  req_tag;
    reg  [15:0] req_addr;
    reg  [31:0] req_data;

    reg         last_valid;
    reg  [7:0]  last_tag;
    reg  [95:0] last_response;

    reg  [15:0] cfg_wait;
    reg         cfg_expired;
    reg  [1:0]  shadow_wait;

    // Address classes are decoded as the request is taken.
    reg         local_block;
    reg         shadow_block;
    reg         pool_block;
    reg         stats_block;
    reg  [8:0]  shadow_index;

    // Configuration blocks 0x0100 to 0x08FF share a 512-word shadow, so
    // offsets 0x40 and above within a block alias the offsets below them.
    wire [2:0]  shadow_block_index = rreq_addr[10:8] - 3'd1;

    assign rreq_ready = !rst && (state == S_IDLE);

    // Local register file
    reg  [31:0] scratch;
    reg  [8:0]  soft_reset;
    reg         sys_reset_pending;
    reg  [15:0] soft_reset_count;
    reg  [23:0] phy_reset_count;
    reg  [31:0] time_hi_snapshot;
    reg  [31:0] time_set_lo;
    reg  [31:0] time_set_hi;
    reg  [26:0] mdio_command;
    reg         mdio_start;
    reg         mdio_ignored;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;

    wire [31:0] status_word = {27'd0, (phy_reset_count != 24'd0), stat_clear_busy,
                               mdio_busy, table_busy, link_up_sync};

    reg  [31:0] local_rdata;
    reg         local_known;
    reg         local_writable;

    always @(*) begin
        case (req_addr[7:0])
            REG_SCRATCH, REG_SOFT_RESET, REG_PHY_RESET, REG_STATS_CLEAR,
            REG_TIME_SET_LO, REG_TIME_SET_HI, REG_MDIO_CMD: local_writable = 1'b1;
            default:                                        local_writable = 1'b0;
        endcase
    end

    always @(*) begin
        local_known = 1'b1;
        case (req_addr[7:0])
            REG_IDENTITY:    local_rdata = IDENTITY;
            REG_VERSION:     local_rdata = VERSION;
            REG_SCRATCH:     local_rdata = scratch;
            REG_STATUS:      local_rdata = status_word;
            REG_SOFT_RESET:  local_rdata = {22'd0, sys_reset_pending, soft_reset[8:0]};
            REG_PHY_RESET:   local_rdata = {31'd0, (phy_reset_count != 24'd0)};
            REG_STATS_CLEAR: local_rdata = {31'd0, stat_clear_busy};
            REG_TIME_LO:     local_rdata = time_ns[31:0];
            REG_TIME_HI:     local_rdata = time_hi_snapshot;
            REG_TIME_SET_LO: local_rdata = time_set_lo;
            REG_TIME_SET_HI: local_rdata = time_set_hi;
            REG_MDIO_CMD:    local_rdata = {5'd0, mdio_command};
            REG_MDIO_STATUS: local_rdata = {14'd0, mdio_ignored, mdio_busy, mdio_rdata};
            REG_TABLE_LO:    local_rdata = table_rdata[31:0];
            REG_TABLE_HI:    local_rdata = {28'd0, table_rdata[35:32]};
            default: begin
                local_rdata = 32'd0;
                local_known = 1'b0;
            end
        endcase
    end

    // Shadow of the configuration registers of other units
    (* ram_style = "block" *) reg [31:0] shadow_mem [0:511];
    reg  [31:0] shadow_q;
    reg  [31:0] shadow_data;

    integer n;
    initial begin
        for (n = 0; n < 512; n = n + 1)
            shadow_mem[n] = 32'd0;
    end

    always @(posedge clk) begin
        if (state == S_CFG && !cfg_busy)
            shadow_mem[shadow_index] <= req_data;
        shadow_q    <= shadow_mem[shadow_index];
        shadow_data <= shadow_q;
    end

    reg  [7:0]  result_status;
    reg  [31:0] result_data;

    task finish;
        input [7:0]  status;
        input [31:0] data;
        begin
            result_status <= status;
            result_data   <= data;
            state         <= S_REPLY;
        end
    endtask

    wire [95:0] response = {result_data, 16'd0, req_addr, 8'd0, req_write ? OP_WRITE : OP_READ,
                            result_status, req_tag};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= S_IDLE;
            req_write        <= 1'b0;
            req_tag          <= 8'd0;
            req_addr         <= 16'd0;
            req_data         <= 32'd0;
            local_block      <= 1'b0;
            shadow_block     <= 1'b0;
            pool_block       <= 1'b0;
            stats_block      <= 1'b0;
            shadow_index     <= 9'd0;
            last_valid       <= 1'b0;
            last_tag         <= 8'd0;
            last_response    <= 96'd0;
            result_status    <= 8'd0;
            result_data      <= 32'd0;
            cfg_expired      <= 1'b0;
            rrsp_valid       <= 1'b0;
            rrsp_payload     <= 96'd0;
            cfg_valid        <= 1'b0;
            cfg_addr         <= 16'd0;
            cfg_data         <= 32'd0;
            cfg_wait         <= 16'd0;
            shadow_wait      <= 2'd0;
            stat_rd_valid    <= 1'b0;
            stat_rd_index    <= 10'd0;
            stat_clear       <= 1'b0;
            time_set_valid   <= 1'b0;
            time_set_value   <= 64'd0;
            scratch          <= 32'd0;
            soft_reset       <= 9'd0;
            sys_reset_pending <= 1'b0;
            soft_reset_count <= 16'd0;
            phy_reset_count  <= 24'd0;
            time_hi_snapshot <= 32'd0;
            time_set_lo      <= 32'd0;
            time_set_hi      <= 32'd0;
            mdio_command     <= 27'd0;
            mdio_start       <= 1'b0;
            mdio_ignored     <= 1'b0;
        end else begin
            cfg_valid      <= 1'b0;
            stat_rd_valid  <= 1'b0;
            stat_clear     <= 1'b0;
            time_set_valid <= 1'b0;
            mdio_start     <= 1'b0;

            // Self-timed resets
            if (phy_reset_count != 24'd0)
                phy_reset_count <= phy_reset_count - 24'd1;
            if (soft_reset_count != 16'd0) begin
                soft_reset_count <= soft_reset_count - 16'd1;
                if (soft_reset_count == 16'd1)
                    soft_reset[8:7] <= 2'b00;
            end

            case (state)
                S_IDLE: begin
                    if (rreq_valid) begin
                        req_write <= rreq_write;
                        req_tag   <= rreq_tag;
                        req_addr  <= rreq_addr;
                        req_data  <= rreq_data;
                        local_block  <= (rreq_addr[15:8] == 8'h00);
                        shadow_block <= (rreq_addr >= 16'h0100) && (rreq_addr <= 16'h08FF);
                        pool_block   <= (rreq_addr[15:1] == 15'h0398);
                        stats_block  <= (rreq_addr[15:12] == 4'h1) && (rreq_addr[11:10] == 2'b00);
                        shadow_index <= {shadow_block_index, rreq_addr[5:0]};
                        if (last_valid && rreq_tag == last_tag) begin
                            rrsp_payload <= last_response;
                            rrsp_valid   <= 1'b1;
                            state        <= S_RESPOND;
                        end else begin
                            state <= S_DECODE;
                        end
                    end
                end

                S_DECODE: begin
                    if (req_write) begin
                        if (local_block) begin
                            case (req_addr[7:0])
                                REG_SCRATCH:     scratch <= req_data;
                                REG_SOFT_RESET: begin
                                    soft_reset <= req_data[8:0];
                                    sys_reset_pending <= req_data[9];
                                    if (req_data[8:7] != 2'b00)
                                        soft_reset_count <= RESET_PULSE_CYCLES;
                                end
                                REG_PHY_RESET:   if (req_data[0]) phy_reset_count <= PHY_RESET_CYCLES;
                                REG_STATS_CLEAR: stat_clear <= req_data[0];
                                REG_TIME_SET_LO: time_set_lo <= req_data;
                                REG_TIME_SET_HI: begin
                                    time_set_hi    <= req_data;
                                    time_set_valid <= 1'b1;
                                    time_set_value <= {req_data, time_set_lo};
                                end
                                REG_MDIO_CMD: begin
                                    mdio_command <= req_data[26:0];
                                    mdio_start   <= !mdio_busy;
                                    mdio_ignored <= mdio_busy;
                                end
                                default: ;
                            endcase
                            finish(local_writable ? STATUS_DONE : STATUS_NO_REG, req_data);
                        end else if (pool_block) begin
                            finish(STATUS_NO_REG, req_data);
                        end else if (shadow_block) begin
                            cfg_wait    <= 16'd0;
                            cfg_expired <= 1'b0;
                            state       <= S_CFG;
                        end else begin
                            finish(STATUS_NO_REG, req_data);
                        end
                    end else begin
                        if (local_block) begin
                            if (req_addr[7:0] == REG_TIME_LO)
                                time_hi_snapshot <= time_ns[63:32];
                            finish(local_known ? STATUS_DONE : STATUS_NO_REG, local_rdata);
                        end else if (pool_block) begin
                            finish(STATUS_DONE, req_addr[0] ? pool_status[63:32] : pool_status[31:0]);
                        end else if (shadow_block) begin
                            shadow_wait <= 2'd0;
                            state       <= S_SHADOW;
                        end else if (stats_block) begin
                            stat_rd_valid <= 1'b1;
                            stat_rd_index <= req_addr[9:0];
                            state         <= S_STATS;
                        end else begin
                            finish(STATUS_NO_REG, 32'd0);
                        end
                    end
                end

                // A write that finds a bridge busy for too long, because its
                // domain is held in reset, is answered as not taken, so the
                // register path never hangs.
                S_CFG: begin
                    cfg_wait    <= cfg_wait + 16'd1;
                    cfg_expired <= (cfg_wait >= CFG_WAIT_CYCLES);
                    if (!cfg_busy) begin
                        cfg_valid <= 1'b1;
                        cfg_addr  <= req_addr;
                        cfg_data  <= req_data;
                        finish(STATUS_DONE, req_data);
                    end else if (cfg_expired) begin
                        finish(STATUS_NOT_TAKEN, req_data);
                    end
                end

                S_SHADOW: begin
                    shadow_wait <= shadow_wait + 2'd1;
                    if (shadow_wait == 2'd2)
                        finish(STATUS_DONE, shadow_data);
                end

                S_STATS: begin
                    if (stat_rd_done)
                        finish(STATUS_DONE, stat_rd_data);
                end

                S_REPLY: begin
                    rrsp_payload  <= response;
                    rrsp_valid    <= 1'b1;
                    last_response <= response;
                    last_tag      <= req_tag;
                    last_valid    <= 1'b1;
                    state         <= S_RESPOND;
                end

                S_RESPOND: begin
                    if (rrsp_ready) begin
                        rrsp_valid <= 1'b0;
                        state      <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    assign soft_rst_rx     = soft_reset[5:0];
    assign soft_rst_decode = soft_reset[6];
    assign soft_rst_link   = soft_reset[7];
    assign soft_rst_return = soft_reset[8];
    // The sys_clk reset clears this file and its remembered tag, so it starts
    // only after the response to the write has crossed; a retry of the same
    // tag would otherwise reset the domain again.
    assign soft_rst_sys    = sys_reset_pending && state == S_IDLE && rrsp_ready && !rrsp_valid;
    assign phy_reset_n     = (phy_reset_count == 24'd0);

    // ========================================================================
    // MDIO master, Clause 22
    // ========================================================================

    // Each bit takes MDC_HALF cycles low, then MDC_HALF cycles high. The
    // output changes at the start of the low half and input is sampled at its
    // end, just before the rising edge of MDC.
    localparam DIV_W = $clog2(2 * MDC_HALF);
    localparam integer     LOW_END_INT = MDC_HALF - 1;
    localparam integer     BIT_END_INT = 2 * MDC_HALF - 1;
    localparam [DIV_W-1:0] DIV_LOW_END = LOW_END_INT[DIV_W-1:0];
    localparam [DIV_W-1:0] DIV_BIT_END = BIT_END_INT[DIV_W-1:0];

    reg              mdio_active;
    reg  [63:0]      mdio_shift;
    reg              mdio_read;
    reg  [5:0]       mdio_bit;
    reg  [DIV_W-1:0] mdio_div;
    reg              mdc_r;
    reg              mdio_o_r;
    reg              mdio_oe_r;
    reg  [15:0]      mdio_data_in;

    wire        command_read = mdio_command[26];
    wire [4:0]  command_phy  = mdio_command[25:21];
    wire [4:0]  command_reg  = mdio_command[20:16];
    wire [15:0] command_data = mdio_command[15:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mdio_active  <= 1'b0;
            mdio_shift   <= 64'd0;
            mdio_read    <= 1'b0;
            mdio_bit     <= 6'd0;
            mdio_div     <= {DIV_W{1'b0}};
            mdc_r        <= 1'b0;
            mdio_o_r     <= 1'b1;
            mdio_oe_r    <= 1'b0;
            mdio_data_in <= 16'd0;
        end else if (!mdio_active) begin
            mdc_r     <= 1'b0;
            mdio_oe_r <= 1'b0;
            if (mdio_start) begin
                mdio_active <= 1'b1;
                mdio_read   <= command_read;
                mdio_shift  <= {32'hFFFF_FFFF, 2'b01, command_read ? 2'b10 : 2'b01,
                                command_phy, command_reg, command_read ? 2'b11 : 2'b10,
                                command_read ? 16'hFFFF : command_data};
                mdio_bit    <= 6'd0;
                mdio_div    <= {DIV_W{1'b0}};
            end
        end else begin
            mdio_div <= (mdio_div == DIV_BIT_END) ? {DIV_W{1'b0}} : mdio_div + {{(DIV_W-1){1'b0}}, 1'b1};
            mdc_r    <= (mdio_div >= DIV_LOW_END) && (mdio_div != DIV_BIT_END);
            if (mdio_div == {DIV_W{1'b0}}) begin
                mdio_o_r  <= mdio_shift[63];
                mdio_oe_r <= !mdio_read || (mdio_bit < 6'd46);
            end
            if (mdio_div == DIV_LOW_END && mdio_read && mdio_bit >= 6'd48)
                mdio_data_in <= {mdio_data_in[14:0], mdio_in};
            if (mdio_div == DIV_BIT_END) begin
                mdio_shift <= {mdio_shift[62:0], 1'b1};
                mdio_bit   <= mdio_bit + 6'd1;
                if (mdio_bit == 6'd63) begin
                    mdio_active <= 1'b0;
                    mdio_oe_r   <= 1'b0;
                end
            end
        end
    end

    assign mdio_busy   = mdio_active || mdio_start;
    assign mdio_rdata  = mdio_data_in;
    assign phy_mdc     = mdc_r;
    assign phy_mdio_o  = mdio_o_r;
    assign phy_mdio_oe = mdio_oe_r;


endmodule
