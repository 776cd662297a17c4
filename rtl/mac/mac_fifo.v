// ============================================================================
// mac_fifo.v  Receive crossing FIFO in block RAM
// ============================================================================

module mac_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_take,
    output reg  [WIDTH-1:0] rd_data
);

    localparam AW = DEPTH_LOG2;

    integer i;

    reg [WIDTH-1:0] mem [0:(1 << AW) - 1];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    reg  [AW:0] wr_bin;
    reg  [AW:0] wr_gray;
    wire [AW:0] rd_gray_sync;
    reg  [AW:0] rd_bin_sync;
    wire [AW:0] wr_bin_next = wr_bin + {{AW{1'b0}}, wr_en};
    wire [AW:0] used        = wr_bin - rd_bin_sync;

    always @(posedge wr_clk) begin
        if (wr_en)
            mem[wr_bin[AW-1:0]] <= wr_data;
    end

    // Full is raised with two words still free, because the writer decides
    // one cycle ahead of its registered write strobe. The count after this
    // cycle's write is compared as two thresholds on the count before it,
    // so the strobe only picks the result.
    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_bin      <= {(AW + 1){1'b0}};
            wr_gray     <= {(AW + 1){1'b0}};
            rd_bin_sync <= {(AW + 1){1'b0}};
            wr_full     <= 1'b1;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            for (i = 0; i <= AW; i = i + 1)
                rd_bin_sync[i] <= ^(rd_gray_sync >> i);
            wr_full <= wr_en ? (used >= (1 << AW) - 3) : (used >= (1 << AW) - 2);
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    reg  [AW:0] rd_bin;
    reg  [AW:0] rd_gray;
    wire [AW:0] wr_gray_sync;
    wire        empty = (rd_gray == wr_gray_sync);
    wire        fetch = !empty && (!rd_valid || rd_take);
    wire [AW:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk) begin
        if (fetch)
            rd_data <= mem[rd_bin[AW-1:0]];
    end

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin   <= {(AW + 1){1'b0}};
            rd_gray  <= {(AW + 1){1'b0}};
            rd_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
            if (fetch)
                rd_valid <= 1'b1;
            else if (rd_take)
                rd_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------
    sync_bits #(.WIDTH(AW + 1)) sync_wr_ptr (
        .clk (rd_clk),
        .rst (rd_rst),
        .in  (wr_gray),
        .out (wr_gray_sync)
    );

    sync_bits #(.WIDTH(AW + 1)) sync_rd_ptr (
        .clk (wr_clk),
        .rst (wr_rst),
        .in  (rd_gray),
        .out (rd_gray_sync)
    );

endmodule
