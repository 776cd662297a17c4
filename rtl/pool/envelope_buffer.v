// ============================================================================
// envelope_buffer.v  Dual-clock SECDED envelope pool and reissue credits
// ============================================================================

module envelope_buffer (
    input  wire         decode_clk,
    input  wire         decode_rst,

    input  wire         env0_valid,
    output wire         env0_ready,
    input  wire [511:0] env0_data,
    input  wire [3:0]   env0_lane,
    input  wire [1:0]   env0_class,
    input  wire [15:0]  env0_mask,

    input  wire         env1_valid,
    output wire         env1_ready,
    input  wire [511:0] env1_data,
    input  wire [3:0]   env1_lane,
    input  wire [1:0]   env1_class,
    input  wire [15:0]  env1_mask,

    input  wire         env2_valid,
    output wire         env2_ready,
    input  wire [511:0] env2_data,
    input  wire [3:0]   env2_lane,
    input  wire [1:0]   env2_class,
    input  wire [15:0]  env2_mask,

    input  wire [2:0]   tok_req,
    output reg  [2:0]   tok_gnt,
    input  wire [2:0]   tok_free,
    input  wire         check_rst,

    input  wire         link_clk,
    input  wire         link_rst,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [10:0]  desc_addr,
    output wire [3:0]   desc_lane,
    output wire [1:0]   desc_class,
    output wire [15:0]  desc_mask,
    output wire [1:0]   desc_channel,

    input  wire         free_valid,
    output wire         free_ready,
    input  wire [10:0]  free_addr,

    input  wire [7:0]   rd_en,
    input  wire [87:0]  rd_addr,
    output reg  [511:0] rd_data,
    output reg          rd_corrected,
    output reg          rd_uncorrectable,

    input  wire         tok_return,
    input  wire         link_quiet
);

    `include "secded72.vh"

    localparam DESC_WIDTH = 35;

    // ========================================================================
    // Free address prefetch (decode_clk)
    // ========================================================================
    wire        spare_fifo_valid;
    wire [10:0] spare_fifo_addr;
    wire        spare_fifo_take;

    async_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) free_fifo (
        .wr_clk   (link_clk),
        .wr_rst   (link_rst),
        .wr_valid (free_valid),
        .wr_ready (free_ready),
        .wr_data  (free_addr),
        .rd_clk   (decode_clk),
        .rd_rst   (decode_rst),
        .rd_valid (spare_fifo_valid),
        .rd_ready (spare_fifo_take),
        .rd_data  (spare_fifo_addr)
    );

    reg  [10:0] spare_addr0;
    reg  [10:0] spare_addr1;
    reg  [1:0]  spare_count;
    wire        accept;
    wire [1:0]  spare_left = spare_count - {1'b0, accept};

    assign spare_fifo_take = spare_fifo_valid && spare_left != 2'd2;

    always @(posedge decode_clk or posedge decode_rst) begin
        if (decode_rst) begin
            spare_addr0 <= 11'd0;
            spare_addr1 <= 11'd0;
            spare_count <= 2'd0;
        end else begin
            if (accept)
                spare_addr0 <= spare_addr1;
            if (spare_fifo_take) begin
                if (spare_left == 2'd0)
                    spare_addr0 <= spare_fifo_addr;
                else
                    spare_addr1 <= spare_fifo_addr;
            end
            spare_count <= spare_left + {1'b0, spare_fifo_take};
        end
    end

    // ========================================================================
    // Input arbitration (decode_clk)
    // ========================================================================
    reg  [1:0] last_port;
    reg  [2:0] desc_credit_used;
    wire [2:0] request = {env2_valid, env1_valid, env0_valid};
    reg  [2:0] grant;

    // round robin after the last port served
    always @(*) begin
        case (last_port)
            2'd0:    grant = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
            2'd1:    grant = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
            default: grant = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
        endcase
    end

    wire room = !decode_rst && spare_count != 2'd0 && desc_credit_used < 3'd4;

    assign env0_ready = room && grant[0];
    assign env1_ready = room && grant[1];
    assign env2_ready = room && grant[2];
    assign accept     = room && request != 3'b000;

    // ========================================================================
    // Write pipeline (decode_clk)
    // ========================================================================
    reg          a_valid;
    reg  [511:0] a_data;
    reg  [10:0]  a_addr;
    reg  [3:0]   a_lane;
    reg  [1:0]   a_class;
    reg  [15:0]  a_mask;
    reg  [1:0]   a_channel;

    reg          b_valid;
    reg  [575:0] b_code;
    reg  [10:0]  b_addr;
    reg  [3:0]   b_lane;
    reg  [1:0]   b_class;
    reg  [15:0]  b_mask;
    reg  [1:0]   b_channel;

    // selected envelope
    always @(posedge decode_clk) begin
        a_data <= ({512{grant[0]}} & env0_data)
                | ({512{grant[1]}} & env1_data)
                | ({512{grant[2]}} & env2_data);
        a_addr    <= spare_addr0;
        a_lane    <= grant[0] ? env0_lane  : grant[1] ? env1_lane  : env2_lane;
        a_class   <= grant[0] ? env0_class : grant[1] ? env1_class : env2_class;
        a_mask    <= grant[0] ? env0_mask  : grant[1] ? env1_mask  : env2_mask;
        a_channel <= grant[0] ? 2'd0 : grant[1] ? 2'd1 : 2'd2;
    end

    // encode
    // The overall parity is taken straight from the 35 data bits whose
    // Hamming position has an even number of ones, which gives the same bit
    // as the parity over data and check bits with a third of the XOR tree.
    localparam [63:0] PARITY_MASK = 64'h972CD2D32DA65CB7;

    genvar codeword;
    generate
        for (codeword = 0; codeword < 8; codeword = codeword + 1) begin : encode
            wire [63:0] data = a_data[64*codeword +: 64];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [71:0] code = secded_encode(data);
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge decode_clk)
                b_code[72*codeword +: 72] <= {^(data & PARITY_MASK), code[70:0]};
        end
    endgenerate

    always @(posedge decode_clk) begin
        b_addr    <= a_addr;
        b_lane    <= a_lane;
        b_class   <= a_class;
        b_mask    <= a_mask;
        b_channel <= a_channel;
    end

    always @(posedge decode_clk or posedge decode_rst) begin
        if (decode_rst) begin
            a_valid   <= 1'b0;
            b_valid   <= 1'b0;
            last_port <= 2'd2;
        end else begin
            a_valid <= accept;
            b_valid <= a_valid;
            if (accept)
                last_port <= grant[0] ? 2'd0 : grant[1] ? 2'd1 : 2'd2;
        end
    end

    // ========================================================================
    // Pool memory (write decode_clk, read link_clk)
    // ========================================================================
    // The read data come from the block output registers, two link_clk
    // clocks after rd_en, and hold until the next read. Each codeword's
    // eight blocks take their own copy of rd_en and rd_addr.
    wire [575:0] pool_out;

    generate
        for (codeword = 0; codeword < 8; codeword = codeword + 1) begin : pool
            ebr_outreg #(.WIDTH(72), .ADDR_BITS(11)) group (
                .write_clk    (decode_clk),
                .write_enable (b_valid),
                .write_addr   (b_addr),
                .write_data   (b_code[72*codeword +: 72]),
                .read_clk     (link_clk),
                .read_enable  (rd_en[codeword]),
                .read_addr    (rd_addr[11*codeword +: 11]),
                .read_data    (pool_out[72*codeword +: 72])
            );
        end
    endgenerate

    // ========================================================================
    // Descriptor queue (decode_clk to link_clk)
    // ========================================================================
    // A descriptor enters the crossing FIFO at least one clock after the
    // edge that wrote its word, and is only seen in link_clk two flops later.
    reg  [DESC_WIDTH-1:0] hold [0:3];
    reg  [1:0]            hold_write;
    reg  [1:0]            hold_read;
    reg  [2:0]            hold_count;
    wire                  hold_ready;
    wire                  hold_take = hold_count != 3'd0 && hold_ready;

    always @(posedge decode_clk) begin
        if (b_valid)
            hold[hold_write] <= {b_channel, b_mask, b_class, b_lane, b_addr};
    end

    always @(posedge decode_clk or posedge decode_rst) begin
        if (decode_rst) begin
            hold_write       <= 2'd0;
            hold_read        <= 2'd0;
            hold_count       <= 3'd0;
            desc_credit_used <= 3'd0;
        end else begin
            if (b_valid)
                hold_write <= hold_write + 2'd1;
            if (hold_take)
                hold_read <= hold_read + 2'd1;
            hold_count       <= hold_count + {2'd0, b_valid} - {2'd0, hold_take};
            desc_credit_used <= desc_credit_used + {2'd0, accept} - {2'd0, hold_take};
        end
    end

    async_fifo #(.WIDTH(DESC_WIDTH), .DEPTH_LOG2(4)) desc_fifo (
        .wr_clk   (decode_clk),
        .wr_rst   (decode_rst),
        .wr_valid (hold_count != 3'd0),
        .wr_ready (hold_ready),
        .wr_data  (hold[hold_read]),
        .rd_clk   (link_clk),
        .rd_rst   (link_rst),
        .rd_valid (desc_valid),
        .rd_ready (desc_ready),
        .rd_data  ({desc_channel, desc_mask, desc_class, desc_lane, desc_addr})
    );

    // ========================================================================
    // Read pipeline (link_clk)
    // ========================================================================
    // Every codeword spans eight blocks of nine bits. The first stage forms,
    // per block, its share of the seven syndrome bits and of the overall
    // parity, so that no logic deeper than two LUTs follows the long route
    // from the blocks.
    reg  [511:0] raw_data;
    reg  [511:0] share;
    reg  [3:0]   read_valid;

    function [71:0] code_mask;
        input integer index;
        begin
            case (index)
                0:       code_mask = {8'h01, SECDED_MASK_0};
                1:       code_mask = {8'h02, SECDED_MASK_1};
                2:       code_mask = {8'h04, SECDED_MASK_2};
                3:       code_mask = {8'h08, SECDED_MASK_3};
                4:       code_mask = {8'h10, SECDED_MASK_4};
                5:       code_mask = {8'h20, SECDED_MASK_5};
                6:       code_mask = {8'h40, SECDED_MASK_6};
                default: code_mask = {72{1'b1}};
            endcase
        end
    endfunction

    genvar word, group, check_bit;
    generate
        for (word = 0; word < 8; word = word + 1) begin : check
            wire [71:0] code = pool_out[72*word +: 72];

            always @(posedge link_clk)
                raw_data[64*word +: 64] <= code[63:0];

            for (group = 0; group < 8; group = group + 1) begin : block_share
                for (check_bit = 0; check_bit < 8; check_bit = check_bit + 1) begin : bits
                    localparam [71:0] MASK = code_mask(check_bit);

                    always @(posedge link_clk)
                        share[64*word + 8*group + check_bit] <= ^(code[9*group +: 9] & MASK[9*group +: 9]);
                end
            end
        end
    endgenerate

    // Sum: the eight block shares of every check bit and of the parity.
    reg  [511:0] held_data;
    reg  [63:0]  sum;

    generate
        for (word = 0; word < 8; word = word + 1) begin : combine
            wire [63:0] word_share = share[64*word +: 64];

            for (check_bit = 0; check_bit < 8; check_bit = check_bit + 1) begin : bits
                always @(posedge link_clk)
                    sum[8*word + check_bit] <= ^{word_share[check_bit],      word_share[8 + check_bit],
                                                 word_share[16 + check_bit], word_share[24 + check_bit],
                                                 word_share[32 + check_bit], word_share[40 + check_bit],
                                                 word_share[48 + check_bit], word_share[56 + check_bit]};
            end
        end
    endgenerate

    always @(posedge link_clk)
        held_data <= raw_data;

    // Correct: the syndrome is split into a one-hot low nibble and a
    // one-hot high part gated by the parity, so every data bit needs one
    // three-input flip.
    // The error flags follow the data by one clock, because their OR over
    // the eight codewords would not fit behind the correction.
    reg  [7:0] odd_words;
    reg  [7:0] bad_words;
    reg        flags_valid;

    genvar bit_index, n;
    generate
        for (word = 0; word < 8; word = word + 1) begin : correct
            wire [7:0]  syndrome = sum[8*word +: 8];
            wire [15:0] low;
            wire [7:0]  high;

            for (n = 0; n < 16; n = n + 1) begin : low_decode
                assign low[n] = syndrome[3:0] == n;
            end
            for (n = 0; n < 8; n = n + 1) begin : high_decode
                assign high[n] = syndrome[7] && syndrome[6:4] == n;
            end

            always @(posedge link_clk) begin
                odd_words[word] <= syndrome[7];
                bad_words[word] <= !syndrome[7] && syndrome[6:0] != 7'd0;
            end

            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : flip
                localparam [6:0] POSITION = SECDED_POSITIONS[7*bit_index +: 7];

                always @(posedge link_clk)
                    rd_data[64*word + bit_index] <= held_data[64*word + bit_index]
                        ^ (low[POSITION[3:0]] && high[POSITION[6:4]]);
            end
        end
    endgenerate

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            read_valid       <= 4'd0;
            flags_valid      <= 1'b0;
            rd_corrected     <= 1'b0;
            rd_uncorrectable <= 1'b0;
        end else begin
            read_valid       <= {read_valid[2:0], rd_en[0]};
            flags_valid      <= read_valid[3];
            rd_corrected     <= flags_valid && odd_words != 8'd0;
            rd_uncorrectable <= flags_valid && bad_words != 8'd0;
        end
    end

    // ========================================================================
    // Reissue credits (decode_clk, returns from link_clk)
    // ========================================================================
    localparam [1:0] CREDITS = 2'd3;
    localparam [3:0] SPACING = 4'd12;

    // Returns come at most one a link_clk cycle and are counted in Gray
    // code, so none is lost however close together they come.
    reg  [2:0] return_count;
    reg  [2:0] return_gray;
    wire [2:0] return_next = return_count + 3'd1;
    wire [2:0] return_seen_gray;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            return_count <= 3'd0;
            return_gray  <= 3'd0;
        end else if (tok_return) begin
            return_count <= return_next;
            return_gray  <= return_next ^ (return_next >> 1);
        end
    end

    sync_bits #(.WIDTH(3)) sync_return (
        .clk (decode_clk),
        .rst (decode_rst),
        .in  (return_gray),
        .out (return_seen_gray)
    );

    wire [2:0] return_seen = {return_seen_gray[2],
                              return_seen_gray[2] ^ return_seen_gray[1],
                              return_seen_gray[2] ^ return_seen_gray[1] ^ return_seen_gray[0]};
    reg  [2:0] return_taken;
    wire [2:0] returns_new = return_seen - return_taken;

    // Credits held by each checker, from its grant until its envelope
    // reaches the pool or its tok_free. A checker reset loses them, so they
    // are brought home as the reset ends.
    wire [2:0] reissue_in = {env2_valid && env2_ready && env2_class == 2'd1,
                             env1_valid && env1_ready && env1_class == 2'd1,
                             env0_valid && env0_ready && env0_class == 2'd1};
    reg  [1:0] at_checker [0:2];
    reg        check_rst_last;
    wire       check_done = check_rst_last && !check_rst;
    reg  [3:0] recovered;
    integer    c;
    integer    source;

    always @(*) begin
        recovered = 4'd0;
        for (source = 0; source < 3; source = source + 1)
            recovered = recovered + {2'd0, at_checker[source]};
        if (!check_done)
            recovered = 4'd0;
    end

    // saturating at 0 and 3
    function [1:0] checker_next;
        input [1:0] held;
        input       granted;
        input       freed;
        input       passed;
        reg   [3:0] count;
        begin
            count = {2'b00, held} + {3'd0, granted} + 4'd2 - {3'd0, freed} - {3'd0, passed};
            checker_next = count < 4'd2 ? 2'd0 : count > 4'd5 ? 2'd3 : count[1:0] - 2'd2;
        end
    endfunction

    reg  [1:0] credits;
    reg  [3:0] spacing;
    reg  [1:0] grant_last;
    reg  [2:0] grant_pick;
    wire [2:0] grant_want = tok_req & ~tok_gnt;

    always @(*) begin
        case (grant_last)
            2'd0:    grant_pick = grant_want[1] ? 3'b010 : grant_want[2] ? 3'b100 : grant_want[0] ? 3'b001 : 3'b000;
            2'd1:    grant_pick = grant_want[2] ? 3'b100 : grant_want[0] ? 3'b001 : grant_want[1] ? 3'b010 : 3'b000;
            default: grant_pick = grant_want[0] ? 3'b001 : grant_want[1] ? 3'b010 : grant_want[2] ? 3'b100 : 3'b000;
        endcase
    end

    // Beyond the first credit out, grants wait for a quiet link.
    wire       quiet_seen;

    sync_bits sync_quiet (
        .clk (decode_clk),
        .rst (decode_rst),
        .in  (link_quiet),
        .out (quiet_seen)
    );

    wire       grant_go  = credits != 2'd0 && spacing == 4'd0 && grant_pick != 3'd0
                        && (credits == CREDITS || quiet_seen);
    wire [4:0] credits_sum = {3'd0, credits} + {2'd0, returns_new} + {4'd0, tok_free[0]}
                           + {4'd0, tok_free[1]} + {4'd0, tok_free[2]} + {1'b0, recovered}
                           - {4'd0, grant_go};

    always @(posedge decode_clk or posedge decode_rst) begin
        if (decode_rst) begin
            return_taken   <= 3'd0;
            credits        <= CREDITS;
            spacing        <= 4'd0;
            grant_last     <= 2'd2;
            tok_gnt        <= 3'd0;
            check_rst_last <= 1'b0;
            for (c = 0; c < 3; c = c + 1)
                at_checker[c] <= 2'd0;
        end else begin
            return_taken   <= return_seen;
            check_rst_last <= check_rst;
            tok_gnt        <= grant_go ? grant_pick : 3'd0;

            // capped, so a credit brought home twice is dropped
            credits <= credits_sum > {3'd0, CREDITS} ? CREDITS : credits_sum[1:0];

            if (grant_go) begin
                spacing    <= SPACING - 4'd1;
                grant_last <= grant_pick[0] ? 2'd0 : grant_pick[1] ? 2'd1 : 2'd2;
            end else if (spacing != 4'd0) begin
                spacing <= spacing - 4'd1;
            end

            for (c = 0; c < 3; c = c + 1)
                if (check_done)
                    at_checker[c] <= 2'd0;
                else
                    at_checker[c] <= checker_next(at_checker[c], tok_gnt[c], tok_free[c], reissue_in[c]);
        end
    end

endmodule
