// ============================================================================
// link_rx.v  Return link deserializer, CRC-16 check and dispatch
// ============================================================================

module link_rx (
    input  wire        return_clk,
    input  wire        return_rst,
    input  wire [3:0]  nibble,

    input  wire        link_clk,
    input  wire        link_rst,

    output reg         ack_valid,
    output reg  [15:0] ack_seq,
    output reg         retrain_req,
    output reg         rdpos_valid,
    output reg  [3:0]  rdpos_lane,
    output reg  [31:0] rdpos_count,
    output reg         msg_ok,

    output reg         rreq_valid,
    input  wire        rreq_ready,
    output reg         rreq_write,
    output reg  [7:0]  rreq_tag,
    output reg  [15:0] rreq_addr,
    output reg  [31:0] rreq_data,

    output reg  [3:0]  stat_return,
    output reg  [5:0]  stat_link
);

    localparam [15:0] SYNC_WORD = 16'hD5C3;
    localparam [15:0] CRC_POLY  = 16'h1021;

    localparam [3:0] MSG_IDLE     = 4'd0;
    localparam [3:0] MSG_ACK      = 4'd1;
    localparam [3:0] MSG_POSITION = 4'd2;
    localparam [3:0] MSG_WRITE    = 4'd3;
    localparam [3:0] MSG_READ     = 4'd4;
    localparam [3:0] MSG_RETRAIN  = 4'd5;

    // ========================================================================
    // CRC-16/CCITT-FALSE constants
    // ========================================================================

    // Body bytes go in order, each most significant bit first.
    function [15:0] crc16_body;
        input [15:0] state;
        input [63:0] body;
        integer byte_index, bit_index;
        reg [15:0] c;
        begin
            c = state;
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
                    c = {c[14:0], 1'b0} ^ ((c[15] ^ body[8*byte_index + bit_index]) ? CRC_POLY : 16'd0);
            crc16_body = c;
        end
    endfunction

    function [1023:0] body_matrix;
        input integer unused_arg;
        integer j, o;
        reg [15:0] column;
        begin
            body_matrix = 1024'd0;
            for (j = 0; j < 64; j = j + 1) begin
                column = crc16_body(16'd0, 64'd1 << j);
                for (o = 0; o < 16; o = o + 1)
                    body_matrix[64*o + j] = column[o];
            end
        end
    endfunction

    localparam [1023:0] BODY_MATRIX = body_matrix(0);
    localparam [15:0]   CRC_PRESET  = crc16_body(16'hFFFF, 64'd0);

    // ========================================================================
    // Message search (return_clk)
    // ========================================================================

    // Nibbles enter at the top, so after 24 nibbles window[3:0] holds message
    // bits [3:0]. Every nibble position is a candidate while hunting.
    reg  [3:0]  nibble_in;
    reg  [95:0] window;
    reg         cand_sync;
    reg  [15:0] cand_crc_rx;
    reg  [15:0] cand_crc_calc;
    reg  [63:0] cand_body;
    reg         check_sync;
    reg         check_good;
    reg  [63:0] check_body;

    genvar bit_out;
    generate
        for (bit_out = 0; bit_out < 16; bit_out = bit_out + 1) begin : crc_bits
            always @(posedge return_clk or posedge return_rst) begin
                if (return_rst)
                    cand_crc_calc[bit_out] <= 1'b0;
                else
                    cand_crc_calc[bit_out] <= CRC_PRESET[bit_out]
                                              ^ (^(window[79:16] & BODY_MATRIX[64*bit_out +: 64]));
            end
        end
    endgenerate

    always @(posedge return_clk or posedge return_rst) begin
        if (return_rst) begin
            nibble_in   <= 4'd0;
            window      <= 96'd0;
            cand_sync   <= 1'b0;
            cand_crc_rx <= 16'd0;
            cand_body   <= 64'd0;
            check_sync  <= 1'b0;
            check_good  <= 1'b0;
            check_body  <= 64'd0;
        end else begin
            nibble_in   <= nibble;
            window      <= {nibble_in, window[95:4]};
            cand_sync   <= (window[15:0] == SYNC_WORD);
            cand_crc_rx <= window[95:80];
            cand_body   <= window[79:16];
            check_sync  <= cand_sync;
            check_good  <= cand_sync && (cand_crc_calc == cand_crc_rx);
            check_body  <= cand_body;
        end
    end

    // ========================================================================
    // Framing lock (return_clk)
    // ========================================================================

    // Messages follow each other without gaps. The message that gains lock is
    // not delivered, because a false sync inside a body passes the CRC once in
    // 2^16 and only locked positions are trusted.
    reg        locked;
    reg  [4:0] slot_count;
    reg        deliver;
    wire       fifo_wr_ready;
    wire       at_slot = locked && (slot_count == 5'd23);

    // A message whose first nibble arrives in the first cycle after the reset
    // is complete at a known position, so it is trusted like a locked one and
    // delivered. Hunting goes on alongside until that position has passed.
    localparam [4:0] FIRST_SLOT = 5'd28;

    reg        fresh;
    reg  [4:0] fresh_count;
    wire       at_fresh = fresh && (fresh_count == FIRST_SLOT);

    always @(posedge return_clk or posedge return_rst) begin
        if (return_rst) begin
            fresh       <= 1'b1;
            fresh_count <= 5'd0;
        end else if (fresh) begin
            fresh_count <= fresh_count + 5'd1;
            if (at_fresh || locked)
                fresh <= 1'b0;
        end
    end

    always @(posedge return_clk or posedge return_rst) begin
        if (return_rst) begin
            locked      <= 1'b0;
            slot_count  <= 5'd0;
            deliver     <= 1'b0;
            stat_return <= 4'd0;
        end else begin
            deliver     <= 1'b0;
            stat_return <= 4'd0;
            if (!locked) begin
                if (check_good) begin
                    locked     <= 1'b1;
                    slot_count <= 5'd0;
                    if (at_fresh) begin
                        deliver        <= 1'b1;
                        stat_return[0] <= 1'b1;
                    end
                end
            end else if (at_slot) begin
                slot_count <= 5'd0;
                if (check_good) begin
                    deliver        <= 1'b1;
                    stat_return[0] <= 1'b1;
                end else if (check_sync) begin
                    stat_return[1] <= 1'b1;
                end else begin
                    locked         <= 1'b0;
                    stat_return[2] <= 1'b1;
                end
            end else begin
                slot_count <= slot_count + 5'd1;
            end
            if (deliver && !fifo_wr_ready)
                stat_return[3] <= 1'b1;
        end
    end

    reg [63:0] deliver_body;

    always @(posedge return_clk) begin
        if (at_slot || at_fresh)
            deliver_body <= check_body;
    end

    // ========================================================================
    // Crossing into link_clk
    // ========================================================================

    // Both sides of the crossing are reset by either domain, so a reset of
    // one side alone cannot leave stale entries behind. Each side leaves
    // reset two cycles of its own clock after both resets end.
    wire fifo_arst = return_rst | link_rst;

    wire fifo_wr_rst;
    wire fifo_rd_rst;

    reset_sync #(.STAGES(2)) fifo_wr_sync (.clk(return_clk), .arst(fifo_arst), .rst(fifo_wr_rst));
    reset_sync #(.STAGES(2)) fifo_rd_sync (.clk(link_clk),   .arst(fifo_arst), .rst(fifo_rd_rst));

    wire        fifo_valid;
    wire [63:0] fifo_body;

    async_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) return_fifo (
        .wr_clk   (return_clk),
        .wr_rst   (fifo_wr_rst),
        .wr_valid (deliver),
        .wr_ready (fifo_wr_ready),
        .wr_data  (deliver_body),
        .rd_clk   (link_clk),
        .rd_rst   (fifo_rd_rst),
        .rd_valid (fifo_valid),
        .rd_ready (1'b1),
        .rd_data  (fifo_body)
    );

    // ========================================================================
    // Dispatch (link_clk)
    // ========================================================================

    reg         body_valid;
    reg  [63:0] body;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            body_valid <= 1'b0;
            body       <= 64'd0;
        end else begin
            body_valid <= fifo_valid;
            body       <= fifo_body;
        end
    end

    wire [3:0] body_type  = body[3:0];
    wire       is_request = (body_type == MSG_WRITE) || (body_type == MSG_READ);

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            ack_valid   <= 1'b0;
            ack_seq     <= 16'd0;
            retrain_req <= 1'b0;
            rdpos_valid <= 1'b0;
            rdpos_lane  <= 4'd0;
            rdpos_count <= 32'd0;
            msg_ok      <= 1'b0;
            rreq_valid  <= 1'b0;
            rreq_write  <= 1'b0;
            rreq_tag    <= 8'd0;
            rreq_addr   <= 16'd0;
            rreq_data   <= 32'd0;
            stat_link   <= 6'd0;
        end else begin
            ack_valid   <= 1'b0;
            retrain_req <= 1'b0;
            rdpos_valid <= 1'b0;
            msg_ok      <= 1'b0;
            stat_link   <= 6'd0;
            if (rreq_valid && rreq_ready)
                rreq_valid <= 1'b0;

            if (body_valid) begin
                msg_ok <= (body_type <= MSG_RETRAIN);
                case (body_type)
                    MSG_IDLE: ;
                    MSG_ACK: begin
                        ack_valid    <= 1'b1;
                        ack_seq      <= body[31:16];
                        stat_link[0] <= 1'b1;
                    end
                    MSG_POSITION: begin
                        rdpos_valid  <= 1'b1;
                        rdpos_lane   <= body[11:8];
                        rdpos_count  <= body[63:32];
                        stat_link[1] <= 1'b1;
                    end
                    MSG_RETRAIN: begin
                        retrain_req  <= 1'b1;
                        stat_link[3] <= 1'b1;
                    end
                    default: stat_link[4] <= !is_request;
                endcase

                // A request that meets a full holding register is dropped;
                // the bridge retries it with the same tag.
                if (is_request) begin
                    if (!rreq_valid || rreq_ready) begin
                        rreq_valid   <= 1'b1;
                        rreq_write   <= (body_type == MSG_WRITE);
                        rreq_tag     <= body[15:8];
                        rreq_addr    <= body[31:16];
                        rreq_data    <= (body_type == MSG_WRITE) ? body[63:32] : 32'd0;
                        stat_link[2] <= 1'b1;
                    end else begin
                        stat_link[5] <= 1'b1;
                    end
                end
            end
        end
    end

    wire unused_body = &{1'b0, body[7:4]};

endmodule
