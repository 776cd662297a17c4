// ============================================================================
// link_tx.v  Forward link framing, CRC-32, replay and training
// ============================================================================

module link_tx #(
    parameter [15:0] TRAIN_FRAMES   = 16'd128,
    parameter [15:0] SILENCE_CYCLES = 16'd1500,
    parameter [8:0]  RESPONSE_WAIT  = 9'd384
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         frm_valid,
    output wire         frm_ready,
    input  wire [2:0]   frm_type,
    input  wire [3:0]   frm_lane,
    input  wire [511:0] frm_payload,

    input  wire         rsp_valid,
    output wire         rsp_ready,
    input  wire [95:0]  rsp_payload,

    input  wire         ack_valid,
    input  wire [15:0]  ack_seq,
    input  wire         retrain_req,
    input  wire         msg_ok,

    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,

    output reg  [63:0]  word,
    output wire         link_up,
    output reg  [11:0]  stat
);

`include "secded72.vh"

    localparam [1:0] MODE_TRAIN  = 2'd0;
    localparam [1:0] MODE_REPLAY = 2'd1;
    localparam [1:0] MODE_NORMAL = 2'd2;

    localparam [2:0] TYPE_ENVELOPE = 3'd1;
    localparam [2:0] TYPE_EVENT    = 3'd2;
    localparam [2:0] TYPE_RESPONSE = 3'd3;
    localparam [2:0] TYPE_IDLE     = 3'd4;
    localparam [2:0] TYPE_TRAINING = 3'd5;

    localparam [15:0] ADDR_TRAIN_FRAMES = 16'h0800;
    localparam [15:0] ADDR_SILENCE      = 16'h0801;
    localparam [15:0] ADDR_CONTROL      = 16'h0802;

    localparam [31:0] CRC_POLY      = 32'hEDB88320;
    localparam [63:0] TRAINING_WORD = 64'hA5C3_5A3C_0F1E_2D00;

    // ========================================================================
    // CRC-32 constants
    // ========================================================================

    function [31:0] crc_shift;
        input [31:0]  state;
        input [127:0] data;
        input integer count;
        integer i;
        reg [31:0] c;
        begin
            c = state;
            for (i = 0; i < count; i = i + 1)
                c = (c >> 1) ^ ((c[0] ^ data[i]) ? CRC_POLY : 32'd0);
            crc_shift = c;
        end
    endfunction

    function [31:0] crc_frame;
        input [31:0]  header;
        input [511:0] payload;
        integer chunk;
        reg [31:0] c;
        begin
            c = crc_shift(32'hFFFFFFFF, {96'd0, header}, 32);
            for (chunk = 0; chunk < 4; chunk = chunk + 1)
                c = crc_shift(c, payload[128*chunk +: 128], 128);
            crc_frame = ~c;
        end
    endfunction

    function [511:0] training_payload;
        input integer unused_arg;
        integer k;
        reg [63:0] index;
        begin
            index = 64'd0;
            for (k = 0; k < 8; k = k + 1) begin
                index = index + 64'd1;
                training_payload[64*k +: 64] = TRAINING_WORD | index;
            end
        end
    endfunction

    // Row o of each matrix holds the inputs that feed CRC bit o.
    function [4095:0] chunk_matrix;
        input integer unused_arg;
        integer j, o;
        reg [31:0] column;
        begin
            chunk_matrix = 4096'd0;
            for (j = 0; j < 128; j = j + 1) begin
                column = crc_shift(32'd0, 128'd1 << j, 128);
                for (o = 0; o < 32; o = o + 1)
                    chunk_matrix[128*o + j] = column[o];
            end
        end
    endfunction

    function [1023:0] state_matrix;
        input integer unused_arg;
        integer j, o;
        reg [31:0] column;
        begin
            state_matrix = 1024'd0;
            for (j = 0; j < 32; j = j + 1) begin
                column = crc_shift(32'd1 << j, 128'd0, 128);
                for (o = 0; o < 32; o = o + 1)
                    state_matrix[32*o + j] = column[o];
            end
        end
    endfunction

    function [511:0] sequence_matrix;
        input integer unused_arg;
        integer j, o;
        reg [31:0] column;
        begin
            sequence_matrix = 512'd0;
            for (j = 0; j < 16; j = j + 1) begin
                column = crc_frame(32'd1 << (16 + j), 512'd0) ^ crc_frame(32'd0, 512'd0);
                for (o = 0; o < 32; o = o + 1)
                    sequence_matrix[16*o + j] = column[o];
            end
        end
    endfunction

    // Share of a complemented header placed 96 zero bits into the frame, as
    // seen after the four payload chunks
    function [31:0] header_effect;
        input [31:0] header;
        integer chunk;
        reg [31:0] c;
        begin
            c = crc_shift(32'd0, {~header, 96'd0}, 128);
            for (chunk = 0; chunk < 4; chunk = chunk + 1)
                c = crc_shift(c, 128'd0, 128);
            header_effect = c;
        end
    endfunction

    function [1023:0] header_matrix;
        input integer unused_arg;
        integer j, o;
        reg [31:0] column;
        begin
            header_matrix = 1024'd0;
            for (j = 0; j < 32; j = j + 1) begin
                column = header_effect(32'd1 << j) ^ header_effect(32'd0);
                for (o = 0; o < 32; o = o + 1)
                    header_matrix[32*o + j] = column[o];
            end
        end
    endfunction

    localparam [4095:0] CHUNK_MATRIX    = chunk_matrix(0);
    localparam [1023:0] HEADER_MATRIX   = header_matrix(0);
    localparam [31:0]   HEADER_CONSTANT = header_effect(32'd0);
    localparam [1023:0] STATE_MATRIX    = state_matrix(0);
    localparam [511:0]  SEQUENCE_MATRIX = sequence_matrix(0);
    localparam [31:0]   CRC_IDLE        = crc_frame({24'd0, 5'd0, TYPE_IDLE}, 512'd0);
    localparam [31:0]   CRC_TRAINING    = crc_frame({24'd0, 5'd0, TYPE_TRAINING}, training_payload(0));
    localparam [31:0]   CRC_RESTART     = crc_frame({16'd0, 8'h10, 5'd0, TYPE_TRAINING}, training_payload(0));
    // Setting flags bit 7 (payload bit 15) of a replayed envelope flips these CRC bits
    localparam [31:0]   CRC_FLAG_FIX    = crc_frame(32'd0, 512'd1 << 15) ^ crc_frame(32'd0, 512'd0);

    // ========================================================================
    // Configuration
    // ========================================================================

    reg  [15:0] train_limit;
    reg  [15:0] silence_limit;
    reg         cfg_retrain;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            train_limit   <= TRAIN_FRAMES;
            silence_limit <= SILENCE_CYCLES;
            cfg_retrain   <= 1'b0;
        end else begin
            cfg_retrain <= 1'b0;
            if (cfg_valid) begin
                case (cfg_addr)
                    ADDR_TRAIN_FRAMES: train_limit   <= cfg_data[15:0];
                    ADDR_SILENCE:      silence_limit <= cfg_data[15:0];
                    ADDR_CONTROL:      cfg_retrain   <= cfg_data[0];
                    default: ;
                endcase
            end
        end
    end

    wire unused_cfg = &{1'b0, cfg_data[31:16]};

    // ========================================================================
    // Declarations shared by the stages
    // ========================================================================

    reg  [1:0]   mode;
    reg  [15:0]  next_seq;
    reg  [15:0]  ack_base;
    reg  [9:0]   outstanding;
    reg  [15:0]  replay_ptr;
    reg  [15:0]  out_next;
    reg  [4:0]   reserved;
    reg  [2:0]   pending_first;
    reg  [2:0]   pending_replay;

    reg  [3:0]   read_step;
    reg          read_valid0, read_valid1, read_valid2, read_valid3, read_valid4, read_valid5, read_valid6;
    reg  [2:0]   read_index0, read_index1, read_index2, read_index3, read_index4, read_index5, read_index6;

    reg  [1:0]   chunk_left;
    reg  [1:0]   chunk_index;

    reg  [3:0]   phase;
    wire         desc_available;
    reg          head_valid;
    reg  [63:0]  head_word;
    reg  [15:0]  head_seq;
    reg          head_replay;
    reg  [2:0]   head_type;
    reg  [3:0]   head_lane;
    reg          head_fix;
    wire         send_fifo;
    wire         entry_read;

    wire         ack_apply;
    wire         ack_apply_next;

    // ========================================================================
    // Acknowledgements
    // ========================================================================

    // An acknowledgement that arrives while the previous one is still in the
    // pipeline is dropped, because its distance would be taken from a stale
    // base. The bridge repeats the latest acknowledgement, so nothing is lost.
    reg         ack_in_valid;
    reg  [15:0] ack_in_seq;
    reg         ack_pending;
    reg         ack_apply_r;
    reg         ack_reject;
    reg  [15:0] ack_done;
    reg  [15:0] ack_replay_offset;
    reg  [15:0] ack_next_base;
    reg         ack_passes_reader;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ack_in_valid      <= 1'b0;
            ack_in_seq        <= 16'd0;
            ack_pending       <= 1'b0;
            ack_apply_r       <= 1'b0;
            ack_reject        <= 1'b0;
            ack_done          <= 16'd0;
            ack_replay_offset <= 16'd0;
            ack_next_base     <= 16'd0;
            ack_passes_reader <= 1'b0;
        end else begin
            ack_in_valid <= ack_valid;
            ack_in_seq   <= ack_seq;
            ack_pending  <= ack_in_valid && !ack_pending && !ack_apply_r;
            if (ack_in_valid && !ack_pending && !ack_apply_r) begin
                ack_done          <= ack_in_seq + 16'd1 - ack_base;
                ack_replay_offset <= replay_ptr - ack_base;
            end
            ack_apply_r <= ack_apply_next;
            ack_reject  <= ack_pending && !((ack_done[15:10] == 6'd0) && (ack_done[9:0] <= outstanding));

            // Both hold from the pending cycle to the apply, because no
            // second acknowledgement enters and the base moves only on apply.
            ack_next_base     <= ack_base + ack_done;
            ack_passes_reader <= ack_replay_offset < ack_done;
        end
    end

    assign ack_apply      = ack_apply_r;
    assign ack_apply_next = ack_pending && (ack_done[15:10] == 6'd0) && (ack_done[9:0] <= outstanding);

    // ========================================================================
    // Link state
    // ========================================================================

    reg  [15:0] silence_count;
    reg         silence_hit;
    reg         retrain_in;
    reg  [15:0] train_count;
    reg         train_full;
    reg         acked;

    wire start_retrain = (mode != MODE_TRAIN) && (retrain_in || silence_hit || cfg_retrain);
    // At least two training frames are sent, so the replay memory writes of
    // the last frames sent before training have landed before any replay read.
    reg  train_enough;
    wire train_done    = (mode == MODE_TRAIN) && acked && train_enough
                         && (pending_first == 3'd0) && !ack_apply;
    reg  replay_more;
    reg  replay_moved;
    reg  read_idle;
    reg  queue_room;
    wire replay_done   = (mode == MODE_REPLAY) && read_idle && !replay_more && !replay_moved;

    // Replay reader start, one frame every nine cycles at most. Up to four
    // frames may be reserved in the queue, so the reader keeps ahead of the
    // output through the block output register and a held acknowledgement.
    // The comparison with the newest frame is registered, and no frame is
    // started or the replay ended in the clock after the pointer moved. No
    // frame is numbered during replay, so the newest number holds still.
    // The room test is a cycle old. That is safe because the reservation
    // grows only by a start, and none can follow the previous one so soon.
    wire read_start = (mode == MODE_REPLAY) && read_idle && replay_more && !replay_moved
                      && queue_room && !ack_apply;

    // Fillers are training frames outside normal operation and while replayed
    // frames are still queued, because an idle frame there could carry a
    // number below the bridge's and look like a gap. The choice is registered
    // a cycle early; a stale choice only swaps one harmless filler.
    reg  filler_training;
    reg  filler_sent_training;
    reg  at_header;
    wire send_training   = at_header && !head_valid && filler_sent_training;

    // After reset the training frames carry the restart flag (header bit 12)
    // until the first valid acknowledgement, so the bridge restarts its
    // frame numbers and lane counts.
    reg  restart;

    always @(posedge clk or posedge rst) begin
        if (rst)
            restart <= 1'b1;
        else if (ack_apply)
            restart <= 1'b0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            retrain_in      <= 1'b0;
            train_enough    <= 1'b0;
            train_full      <= 1'b0;
            filler_training <= 1'b1;
            silence_count   <= 16'd0;
            silence_hit     <= 1'b0;
        end else begin
            retrain_in      <= retrain_req;
            filler_training <= (mode != MODE_NORMAL) || (pending_replay != 3'd0);
            train_enough    <= (train_count >= train_limit) && (train_count[15:1] != 15'd0);
            train_full      <= (train_count == 16'hFFFF);
            if (msg_ok || mode == MODE_TRAIN)
                silence_count <= 16'd0;
            else if (silence_count != silence_limit)
                silence_count <= silence_count + 16'd1;
            silence_hit <= (mode != MODE_TRAIN) && !msg_ok && (silence_count == silence_limit);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode        <= MODE_TRAIN;
            train_count <= 16'd0;
            acked       <= 1'b0;
            replay_ptr  <= 16'd0;
            replay_more  <= 1'b0;
            replay_moved <= 1'b0;
        end else begin
            if (start_retrain) begin
                mode        <= MODE_TRAIN;
                train_count <= 16'd0;
                acked       <= 1'b0;
            end else begin
                if (send_training && mode == MODE_TRAIN && !train_full)
                    train_count <= train_count + 16'd1;
                if (ack_apply && mode == MODE_TRAIN)
                    acked <= 1'b1;
                if (train_done)
                    mode <= (outstanding == 10'd0) ? MODE_NORMAL : MODE_REPLAY;
                if (replay_done)
                    mode <= MODE_NORMAL;
            end

            replay_more  <= replay_ptr != next_seq;
            replay_moved <= train_done || ack_apply || read_start;

            if (train_done)
                replay_ptr <= ack_base;
            else if (ack_apply && ack_passes_reader)
                replay_ptr <= ack_next_base;
            else if (read_start)
                replay_ptr <= replay_ptr + 16'd1;
        end
    end

    assign link_up = (mode == MODE_NORMAL);

    // ========================================================================
    // Frame intake
    // ========================================================================

    // The gate is registered from the previous cycle's state. No frame is
    // taken in the two cycles before an intake, so the window term can read
    // the count a cycle late and still admits the 512th frame, never a 513th.
    // The queue term can only become more permissive within a cycle. An
    // intake cycle is skipped while an acknowledgement is applied.
    wire replay_idle = (read_step == 4'd0) && !read_valid0 && !read_valid1 && !read_valid2 && !read_valid3
                       && !read_valid4 && !read_valid5 && !read_valid6;
    reg  can_accept;

    // A frame goes ahead of a response offered with it. A response that has
    // waited RESPONSE_WAIT cycles goes ahead of frames, so it is answered
    // before the bridge retries even while frames are offered back to back.
    reg  [8:0] response_wait;
    reg        response_due;

    // The flag outlives rsp_valid by a cycle when the response crossing is
    // reset alone, so the frame port tests both.
    assign frm_ready = can_accept && !(rsp_valid && response_due);
    assign rsp_ready = can_accept && (!frm_valid || response_due);

    wire       take_response   = rsp_valid && rsp_ready;
    wire       select_response = rsp_valid && (!frm_valid || response_due);
    wire       accept          = (rsp_valid || frm_valid) && can_accept;
    wire [2:0] accept_type     = select_response ? TYPE_RESPONSE : frm_type;
    wire [3:0] accept_lane     = (!select_response && frm_type == TYPE_ENVELOPE) ? frm_lane : 4'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            response_wait <= 9'd0;
            response_due  <= 1'b0;
        end else begin
            response_wait <= (rsp_valid && !take_response) ? response_wait + 9'd1 : 9'd0;
            response_due  <= rsp_valid && !take_response
                             && (response_due || response_wait == RESPONSE_WAIT - 9'd1);
        end
    end

    // Chunk 1 goes straight to the CRC stage and chunks 2 to 4 wait here. The
    // wide registers load whenever the gate is open, which keeps the
    // handshake off their enables.
    reg  [383:0] payload_hold;

    always @(posedge clk) begin
        if (can_accept)
            payload_hold <= select_response ? 384'd0 : frm_payload[511:128];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            next_seq    <= 16'd0;
            ack_base    <= 16'd0;
            outstanding <= 10'd0;
            chunk_left  <= 2'd0;
            chunk_index <= 2'd0;
            can_accept  <= 1'b0;
        end else begin
            if (accept)
                next_seq <= next_seq + 16'd1;
            if (ack_apply) begin
                ack_base    <= ack_next_base;
                outstanding <= outstanding - ack_done[9:0];
            end else if (accept) begin
                outstanding <= outstanding + 10'd1;
            end

            can_accept  <= (mode == MODE_NORMAL) && !start_retrain && !outstanding[9]
                           && (reserved <= 5'd8) && replay_idle
                           && !accept && (chunk_left <= 2'd1) && !ack_pending;

            if (accept) begin
                chunk_left  <= 2'd3;
                chunk_index <= 2'd0;
            end else if (chunk_left != 2'd0) begin
                chunk_left  <= chunk_left - 2'd1;
                chunk_index <= chunk_index + 2'd1;
            end
        end
    end

    // ========================================================================
    // Replay reader
    // ========================================================================

    // Words 2p and 2p+1 of frame s share the 144-bit entry {s[8:0], p}, so the
    // memory needs no depth banking. Type and lane sit in a side memory at
    // s[8:0]. Both are read through the block output registers, two clocks
    // after the address.
    wire [143:0] replay_q;
    wire [6:0]   side_q;
    reg  [6:0]   side_hold;
    reg  [15:0]  read_seq;
    reg  [143:0] read_pair_raw;
    reg  [71:0]  read_raw;
    reg  [63:0]  read_word;
    reg          read_corrected;
    reg          read_uncorrectable;
    reg  [63:0]  pair_low;
    reg          uncorrectable_seen;

    reg          replay_we;
    reg  [10:0]  replay_waddr;
    reg  [143:0] replay_wdata;
    reg  [71:0]  write_low;
    reg          side_we;
    reg  [8:0]   side_waddr;
    reg  [6:0]   side_wdata;

    // Decode over three cycles. The check bits are linear in the data, so
    // the encoder runs on each half of the word and the halves are added a
    // cycle later. The flip then follows the rule of secded_decode: a single
    // error flips the data bit whose position equals the syndrome.
    reg  [71:0]  syndrome_raw;
    reg  [7:0]   check_low;
    reg  [7:0]   check_high;
    reg  [63:0]  syndrome_data;
    reg  [6:0]   syndrome;
    reg          syndrome_parity;
    wire [71:0]  read_code_low  = secded_encode({32'd0, read_raw[31:0]});
    wire [71:0]  read_code_high = secded_encode({read_raw[63:32], 32'd0});
    wire [7:0]   read_check     = check_low ^ check_high;
    wire [63:0]  read_fixed;
    wire         unused_code    = &{1'b0, read_code_low[63:0], read_code_high[63:0]};

    function [6:0] data_position;
        input integer index;
        integer position, count;
        begin
            data_position = 7'd0;
            count = 0;
            for (position = 3; position < 72; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == index)
                        data_position = position[6:0];
                    count = count + 1;
                end
            end
        end
    endfunction

    genvar data_bit;
    generate
        for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1) begin : fix_bits
            localparam [6:0] POSITION = data_position(data_bit);
            assign read_fixed[data_bit] = syndrome_data[data_bit]
                                          ^ (syndrome_parity && syndrome == POSITION);
        end
    endgenerate

    reg  [1:0]   side_capture;

    ebr_outreg #(.WIDTH(144), .ADDR_BITS(11)) replay_mem (
        .write_clk    (clk),
        .write_enable (replay_we),
        .write_addr   (replay_waddr),
        .write_data   (replay_wdata),
        .read_clk     (clk),
        .read_enable  (1'b1),
        .read_addr    ({read_seq[8:0], read_step[2:1]}),
        .read_data    (replay_q)
    );

    ebr_outreg #(.WIDTH(7), .ADDR_BITS(9)) side_mem (
        .write_clk    (clk),
        .write_enable (side_we),
        .write_addr   (side_waddr),
        .write_data   (side_wdata),
        .read_clk     (clk),
        .read_enable  (1'b1),
        .read_addr    (replay_ptr[8:0]),
        .read_data    (side_q)
    );

    always @(posedge clk) begin
        side_capture <= {side_capture[0], read_start};
        if (side_capture[1])
            side_hold <= side_q;
    end

    // Steps 1 to 8 each deliver one word; odd steps read a pair.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_step   <= 4'd0;
            read_idle   <= 1'b1;
            queue_room  <= 1'b1;
            read_seq    <= 16'd0;
            read_valid0 <= 1'b0;
            read_valid1 <= 1'b0;
            read_valid2 <= 1'b0;
            read_valid3 <= 1'b0;
            read_valid4 <= 1'b0;
            read_valid5 <= 1'b0;
            read_valid6 <= 1'b0;
            read_index0 <= 3'd0;
            read_index1 <= 3'd0;
            read_index2 <= 3'd0;
            read_index3 <= 3'd0;
            read_index4 <= 3'd0;
            read_index5 <= 3'd0;
            read_index6 <= 3'd0;
        end else begin
            if (read_start) begin
                read_step <= 4'd1;
                read_seq  <= replay_ptr;
            end else if (read_step == 4'd8) begin
                read_step <= 4'd0;
            end else if (read_step != 4'd0) begin
                read_step <= read_step + 4'd1;
            end
            read_idle  <= (read_step == 4'd8) || (read_step == 4'd0 && !read_start);
            queue_room <= (reserved <= 5'd12);

            read_valid0 <= (read_step != 4'd0);
            read_index0 <= read_step[2:0] - 3'd1;
            read_valid1 <= read_valid0;
            read_index1 <= read_index0;
            read_valid2 <= read_valid1;
            read_index2 <= read_index1;
            read_valid3 <= read_valid2;
            read_index3 <= read_index2;
            read_valid4 <= read_valid3;
            read_index4 <= read_index3;
            read_valid5 <= read_valid4;
            read_index5 <= read_index4;
            read_valid6 <= read_valid5;
            read_index6 <= read_index5;
        end
    end

    always @(posedge clk) begin
        if (read_valid1 && !read_index1[0])
            read_pair_raw <= replay_q;
        read_raw           <= read_index2[0] ? read_pair_raw[143:72] : read_pair_raw[71:0];
        syndrome_raw       <= read_raw;
        check_low          <= read_code_low[71:64];
        check_high         <= read_code_high[71:64];
        syndrome_data      <= syndrome_raw[63:0];
        syndrome           <= syndrome_raw[70:64] ^ read_check[6:0];
        syndrome_parity    <= syndrome_raw[71] ^ read_check[7] ^ (^(syndrome_raw[70:64] ^ read_check[6:0]));
        read_word          <= read_fixed;
        read_corrected     <= read_valid5 && syndrome_parity;
        read_uncorrectable <= read_valid5 && !syndrome_parity && (syndrome != 7'd0);
        if (read_valid6 && !read_index6[0])
            pair_low <= read_word;
        if (read_valid6)
            uncorrectable_seen <= (read_index6 == 3'd0 ? 1'b0 : uncorrectable_seen) | read_uncorrectable;
    end

    wire read_header = read_valid6 && (read_index6 == 3'd0);
    wire read_pair   = read_valid6 && read_index6[0];

    // ========================================================================
    // CRC engine, 128 bits a cycle
    // ========================================================================

    // The register starts each frame at zero and takes the four payload
    // chunks. The header's share, with the preset of all ones, is an affine
    // function of the header that is added with the last chunk.
    reg          stream_valid;
    reg          stream_last;
    reg          stream_uncorrectable;
    reg  [127:0] stream_chunk;
    reg  [24:0]  stream_info;

    reg          part_valid;
    reg          part_last;
    reg  [127:0] part;
    reg  [24:0]  part_info;
    reg  [31:0]  part_share;

    reg  [31:0]  crc_state;
    wire [31:0]  crc_next;
    wire [31:0]  header_share;
    wire [31:0]  stream_header = {stream_info[24:9], 4'd0, stream_info[4:1], 5'd0, stream_info[7:5]};
    wire         stream_fix    = stream_uncorrectable && !stream_info[0]
                                 && (stream_info[7:5] == TYPE_ENVELOPE || stream_info[7:5] == TYPE_EVENT);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stream_valid <= 1'b0;
            stream_last  <= 1'b0;
            part_valid   <= 1'b0;
            part_last    <= 1'b0;
        end else begin
            stream_valid <= accept || (chunk_left != 2'd0) || read_pair;
            stream_last  <= (chunk_left == 2'd1) || (read_pair && read_index6 == 3'd7);
            part_valid   <= stream_valid;
            part_last    <= stream_valid && stream_last;
        end
    end

    always @(posedge clk) begin
        if (can_accept)
            stream_chunk <= select_response ? {32'd0, rsp_payload} : frm_payload[127:0];
        else if (chunk_left != 2'd0)
            stream_chunk <= payload_hold[128*chunk_index +: 128];
        else
            stream_chunk <= {read_word, pair_low};

        if (can_accept)
            stream_info <= {next_seq, 1'b0, accept_type, accept_lane,
                            select_response ? rsp_payload[15] : frm_payload[15]};
        else if (read_header)
            stream_info <= {read_seq, 1'b1, side_hold, read_word[15]};

        stream_uncorrectable <= read_pair && read_index6 == 3'd7
                                && (uncorrectable_seen || read_uncorrectable);

        if (stream_valid && stream_last)
            part_info <= {stream_info[24:1], stream_fix};
    end

    // The header share, with the flag repair, is registered beside the last
    // chunk and is zero beside the others, so the state update needs no
    // gating.
    always @(posedge clk or posedge rst) begin
        if (rst)
            part_share <= 32'd0;
        else if (stream_valid && stream_last)
            part_share <= header_share ^ (stream_fix ? CRC_FLAG_FIX : 32'd0);
        else
            part_share <= 32'd0;
    end

    // The 128-input sums are split at 32-bit quarters with a register
    // between, so each stage stays within three LUT levels.
    genvar bit_out, quarter;
    generate
        for (bit_out = 0; bit_out < 32; bit_out = bit_out + 1) begin : crc_bits
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                always @(posedge clk)
                    part[4*bit_out + quarter] <= ^(stream_chunk[32*quarter +: 32]
                                                   & CHUNK_MATRIX[128*bit_out + 32*quarter +: 32]);
            end
            assign header_share[bit_out] = HEADER_CONSTANT[bit_out]
                                           ^ (^(stream_header & HEADER_MATRIX[32*bit_out +: 32]));
            // One flat sum, so the tree stays balanced
            assign crc_next[bit_out] = ^{crc_state & STATE_MATRIX[32*bit_out +: 32],
                                         part[4*bit_out +: 4], part_share[bit_out]};
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            crc_state <= 32'd0;
        else if (part_valid)
            crc_state <= part_last ? 32'd0 : crc_next;
    end

    // ========================================================================
    // Frame queue
    // ========================================================================

    // Payload chunks wait here until their frame's CRC is known. A descriptor
    // {crc, seq, replay, type, lane, flag repair} is queued with the last one.
    reg  [127:0] payload_mem [0:15];
    reg  [3:0]   payload_wptr;
    reg  [3:0]   payload_rptr;
    reg  [56:0]  desc_mem [0:3];
    reg  [2:0]   desc_wptr;
    reg  [2:0]   desc_rptr;

    reg  [127:0] payload_entry;
    wire [56:0]  desc_head     = desc_mem[desc_rptr[1:0]];
    wire         desc_push     = part_valid && part_last;
    wire [56:0]  desc_entry    = {~crc_next, part_info};

    assign desc_available = (desc_wptr != desc_rptr);

    always @(posedge clk) begin
        if (stream_valid)
            payload_mem[payload_wptr] <= stream_chunk;
        if (desc_push)
            desc_mem[desc_wptr[1:0]] <= desc_entry;
        payload_entry <= payload_mem[payload_rptr];
    end

    // The head descriptor is registered every cycle, so the frame decision
    // reads only flip-flops. A descriptor pushed into the empty queue is
    // registered straight from the CRC stage. The queue pops only at phase
    // 0, so the copy is current whenever it is used.
    wire        head_bypass = desc_push && !desc_available;
    wire [56:0] head_source = head_bypass ? desc_entry : desc_head;

    always @(posedge clk or posedge rst) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= desc_available || head_bypass;
    end

    always @(posedge clk) begin
        head_word   <= {head_source[56:25], head_source[24:9], 4'd0, head_source[4:1], 5'd0,
                        head_source[7:5]};
        head_seq    <= head_source[24:9];
        head_replay <= head_source[8];
        head_type   <= head_source[7:5];
        head_lane   <= head_source[4:1];
        head_fix    <= head_source[0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            payload_wptr   <= 4'd0;
            payload_rptr   <= 4'd0;
            desc_wptr      <= 3'd0;
            desc_rptr      <= 3'd0;
            reserved       <= 5'd0;
            pending_first  <= 3'd0;
            pending_replay <= 3'd0;
        end else begin
            if (stream_valid)
                payload_wptr <= payload_wptr + 4'd1;
            if (entry_read)
                payload_rptr <= payload_rptr + 4'd1;
            if (desc_push)
                desc_wptr <= desc_wptr + 3'd1;
            if (send_fifo)
                desc_rptr <= desc_rptr + 3'd1;

            reserved <= reserved + ((accept || read_start) ? 5'd4 : 5'd0) - {4'd0, entry_read};
            pending_first  <= pending_first + {2'd0, accept}
                              - {2'd0, send_fifo && !head_replay};
            pending_replay <= pending_replay + {2'd0, read_start}
                              - {2'd0, send_fifo && head_replay};
        end
    end

    // ========================================================================
    // Output
    // ========================================================================

    reg         out_fifo;
    reg         out_training;
    reg  [8:0]  out_slot;
    reg         write_valid;
    reg  [10:0] write_addr;

    assign send_fifo  = at_header && head_valid;
    // The queue output is registered every cycle, so the pointer moves at
    // phases 1, 3, 5 and 7, one cycle before its entry is needed.
    assign entry_read = out_fifo && phase[0];

    wire [2:0]  filler_type = filler_training ? TYPE_TRAINING : TYPE_IDLE;
    wire        filler_flag = filler_training && restart;
    wire [31:0] filler_base = !filler_training ? CRC_IDLE : restart ? CRC_RESTART : CRC_TRAINING;
    wire [31:0] filler_crc;

    generate
        for (bit_out = 0; bit_out < 32; bit_out = bit_out + 1) begin : filler_bits
            assign filler_crc[bit_out] = filler_base[bit_out]
                                         ^ (^(out_next & SEQUENCE_MATRIX[16*bit_out +: 16]));
        end
    endgenerate

    // The filler header is registered every clock. Its number and type
    // change at most once a frame, so it is current at every phase 0.
    reg [63:0] filler_word;

    always @(posedge clk) begin
        filler_word          <= {filler_crc, out_next, 3'd0, filler_flag, 4'd0, 5'd0, filler_type};
        filler_sent_training <= filler_training;
    end

    // Word selects, decoded a cycle ahead
    wire [3:0] phase_next     = (phase == 4'd8) ? 4'd0 : phase + 4'd1;
    wire       fifo_frame     = at_header ? head_valid : out_fifo;
    wire       training_frame = at_header ? (!head_valid && filler_sent_training) : out_training;
    reg        take_low;
    reg        take_high;
    reg        take_training;
    reg        take_fix;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            at_header     <= 1'b1;
            take_low      <= 1'b0;
            take_high     <= 1'b0;
            take_training <= 1'b0;
            take_fix      <= 1'b0;
        end else begin
            at_header     <= (phase == 4'd8);
            take_low      <= fifo_frame && phase_next[0];
            take_high     <= fifo_frame && (phase_next != 4'd0) && !phase_next[0];
            take_training <= training_frame && (phase_next != 4'd0);
            take_fix      <= at_header && head_valid && head_fix;
        end
    end

    reg [63:0] word_next;

    always @(*) begin
        if (at_header) begin
            word_next = head_valid ? head_word : filler_word;
        end else begin
            word_next = ({64{take_low}} & payload_entry[63:0])
                        | ({64{take_high}} & payload_entry[127:64])
                        | ({64{take_training}} & (TRAINING_WORD | {60'd0, phase}));
            word_next[15] = word_next[15] | take_fix;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase        <= 4'd0;
            word         <= 64'd0;
            out_fifo     <= 1'b0;
            out_training <= 1'b0;
            out_slot     <= 9'd0;
            out_next     <= 16'd0;
            write_valid  <= 1'b0;
            write_addr   <= 11'd0;
            stat         <= 12'd0;
        end else begin
            phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
            word  <= word_next;

            if (at_header) begin
                out_fifo     <= head_valid;
                out_training <= !head_valid && filler_sent_training;
                out_slot     <= head_seq[8:0];
                if (head_valid)
                    out_next <= head_seq + 16'd1;
            end

            write_valid <= out_fifo && (phase != 4'd0) && !phase[0];
            write_addr  <= {out_slot, phase[2:1] - 2'd1};

            stat[0]  <= send_fifo && !head_replay && head_type == TYPE_ENVELOPE;
            stat[1]  <= send_fifo && !head_replay && head_type == TYPE_EVENT;
            stat[2]  <= send_fifo && !head_replay && head_type == TYPE_RESPONSE;
            stat[3]  <= at_header && !head_valid && !filler_sent_training;
            stat[4]  <= send_training;
            stat[5]  <= send_fifo && head_replay;
            stat[6]  <= start_retrain && retrain_in;
            stat[7]  <= start_retrain && !retrain_in && silence_hit;
            stat[8]  <= start_retrain && !retrain_in && !silence_hit;
            stat[9]  <= read_corrected;
            stat[10] <= read_uncorrectable;
            stat[11] <= ack_reject;
        end
    end

    // ========================================================================
    // Replay memory write
    // ========================================================================

    // Every frame taken from the queue is written back, so a replay also
    // scrubs the words it corrected. The encoder is split at the word halves
    // like the decoder.
    reg  [63:0]  encode_word;
    reg  [7:0]   encode_low;
    reg  [7:0]   encode_high;
    reg          encode_valid;
    reg  [10:0]  encode_addr;
    wire [71:0]  word_code_low  = secded_encode({32'd0, word[31:0]});
    wire [71:0]  word_code_high = secded_encode({word[63:32], 32'd0});
    wire [71:0]  encode_code    = {encode_low ^ encode_high, encode_word};
    wire         unused_word    = &{1'b0, word_code_low[63:0], word_code_high[63:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            encode_valid <= 1'b0;
            replay_we    <= 1'b0;
            side_we      <= 1'b0;
        end else begin
            encode_valid <= write_valid;
            replay_we    <= encode_valid;
            side_we      <= send_fifo;
        end
    end

    always @(posedge clk) begin
        encode_word  <= word;
        encode_low   <= word_code_low[71:64];
        encode_high  <= word_code_high[71:64];
        encode_addr  <= write_addr;
        write_low    <= encode_code;
        replay_waddr <= encode_addr;
        replay_wdata <= {encode_code, write_low};
        side_waddr   <= head_seq[8:0];
        side_wdata   <= {head_type, head_lane};
    end

endmodule
