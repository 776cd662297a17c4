// ============================================================================
// decoder_templates.v  Template table, 32 rows of 112 bits
// ============================================================================

module decoder_templates (
    input  wire         clk,
    input  wire         rst,

    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,

    input  wire [4:0]   rd_index,
    output wire [111:0] rd_row
);

    // ------------------------------------------------------------------------
    // Default rows
    // ------------------------------------------------------------------------
    function [16:0] field;
        input [7:0] value;
        input       signed_field;
        input [1:0] width;
        input [5:0] offset;
        field = {value, signed_field, width, offset};
    endfunction

    localparam [111:0] ROW_BOOK_UPDATE = {
        field(8'd0, 1'b0, 2'd1, 6'd20),  field(8'd0, 1'b0, 2'd1, 6'd19),
        field(8'd0, 1'b0, 2'd1, 6'd18),  field(8'd0, 1'b0, 2'd2, 6'd16),
        field(8'd0, 1'b0, 2'd3, 6'd12),  field(8'd0, 1'b1, 2'd3, 6'd8),
        8'd0, 1'b1, 1'b1};
    localparam [111:0] ROW_TRADE = {
        field(8'd0, 1'b0, 2'd1, 6'd23),  field(8'd0, 1'b0, 2'd1, 6'd22),
        field(8'd0, 1'b0, 2'd0, 6'd0),   field(8'd0, 1'b0, 2'd2, 6'd20),
        field(8'd0, 1'b0, 2'd3, 6'd12),  field(8'd0, 1'b1, 2'd3, 6'd8),
        8'd0, 1'b1, 1'b1};
    localparam [111:0] ROW_SNAPSHOT = {
        field(8'd0, 1'b0, 2'd1, 6'd9),   field(8'd3, 1'b0, 2'd0, 6'd0),
        field(8'd0, 1'b0, 2'd1, 6'd8),   field(8'd0, 1'b0, 2'd2, 6'd10),
        field(8'd0, 1'b0, 2'd3, 6'd16),  field(8'd0, 1'b1, 2'd3, 6'd12),
        8'd0, 1'b1, 1'b1};
    localparam [111:0] ROW_HEARTBEAT = {102'd0, 8'd0, 1'b0, 1'b1};

    reg [111:1] default_row;
    reg [1:0]   init_step;

    always @(*) begin
        case (init_step)
            2'd0:    default_row = ROW_BOOK_UPDATE[111:1];
            2'd1:    default_row = ROW_TRADE[111:1];
            2'd2:    default_row = ROW_SNAPSHOT[111:1];
            default: default_row = ROW_HEARTBEAT[111:1];
        endcase
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    // Rows 1 to 4 are loaded with the defaults in the four cycles after reset.
    // A configuration write to a word of these rows marks it touched, so the
    // loader never overwrites a word that software has already written.
    wire       cfg_write = cfg_valid && cfg_addr[15:7] == 9'h006;
    wire [4:0] cfg_row   = cfg_addr[6:2];
    wire [1:0] cfg_word  = cfg_addr[1:0];

    reg        init_busy;
    reg [15:0] touched;
    reg [31:0] row_valid;

    wire [4:0] init_row  = {3'd0, init_step} + 5'd1;
    wire       init_load = init_busy && !cfg_write;
    wire [4:0] wr_row    = cfg_write ? cfg_row : init_row;

    reg [3:0]   wr_enable;
    integer     word;

    always @(*) begin
        for (word = 0; word < 4; word = word + 1)
            wr_enable[word] = cfg_write ? cfg_word == word[1:0]
                                        : init_load && !touched[{init_step, word[1:0]}];
    end

    wire [111:1] wr_data = cfg_write ? {cfg_data[15:0], cfg_data, cfg_data, cfg_data[31:1]}
                                     : default_row;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_step <= 2'd0;
            touched   <= 16'd0;
            row_valid <= 32'h0000_001E;
        end else begin
            if (init_load) begin
                init_step <= init_step + 2'd1;
                if (init_step == 2'd3)
                    init_busy <= 1'b0;
            end
            if (cfg_write && cfg_row >= 5'd1 && cfg_row <= 5'd4)
                touched[{cfg_row[1:0] - 2'd1, cfg_word}] <= 1'b1;
            if (cfg_write && cfg_word == 2'd0)
                row_valid[cfg_row] <= cfg_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Row storage
    // ------------------------------------------------------------------------
    // Words 0 to 2 sit in block RAM, read with the index of the capture
    // stage. The valid bit lives in registers so that a reset can restore it,
    // and the last word in LUT RAM, because the three blocks have no 16 bits
    // to spare. A row is never rewritten while a packet uses it, so a write
    // and a read of the same row in one cycle need no defined result, and no
    // bypass is built.
    (* ram_style = "block", no_rw_check *) reg [30:0] word0 [0:31];
    (* ram_style = "block", no_rw_check *) reg [31:0] word1 [0:31];
    (* ram_style = "block", no_rw_check *) reg [31:0] word2 [0:31];
    reg [15:0] word3 [0:31];

    reg [4:0]  index_q;
    reg [30:0] word0_q;
    reg [31:0] word1_q;
    reg [31:0] word2_q;

    always @(posedge clk) begin
        if (wr_enable[0])
            word0[wr_row] <= wr_data[31:1];
        if (wr_enable[1])
            word1[wr_row] <= wr_data[63:32];
        if (wr_enable[2])
            word2[wr_row] <= wr_data[95:64];
        word0_q <= word0[rd_index];
        word1_q <= word1[rd_index];
        word2_q <= word2[rd_index];
    end

    always @(posedge clk) begin
        if (wr_enable[3])
            word3[wr_row] <= wr_data[111:96];
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            index_q <= 5'd0;
        else
            index_q <= rd_index;
    end

    assign rd_row = {word3[index_q], word2_q, word1_q, word0_q, row_valid[index_q]};

endmodule
