// ============================================================================
// decoder.v  Cut-through SBE decoder, three contexts
// ============================================================================

module decoder (
    input  wire         clk,
    input  wire         rst,

    input  wire         ctx0_valid,
    output wire         ctx0_ready,
    input  wire [31:0]  ctx0_data,
    input  wire [2:0]   ctx0_bytes,
    input  wire         ctx0_first,
    input  wire         ctx0_end,
    input  wire [1:0]   ctx0_status,
    input  wire [31:0]  ctx0_seq,
    input  wire         ctx0_line,
    input  wire [31:0]  ctx0_time,

    input  wire         ctx1_valid,
    output wire         ctx1_ready,
    input  wire [31:0]  ctx1_data,
    input  wire [2:0]   ctx1_bytes,
    input  wire         ctx1_first,
    input  wire         ctx1_end,
    input  wire [1:0]   ctx1_status,
    input  wire [31:0]  ctx1_seq,
    input  wire         ctx1_line,
    input  wire [31:0]  ctx1_time,

    input  wire         ctx2_valid,
    output wire         ctx2_ready,
    input  wire [31:0]  ctx2_data,
    input  wire [2:0]   ctx2_bytes,
    input  wire         ctx2_first,
    input  wire         ctx2_end,
    input  wire [1:0]   ctx2_status,
    input  wire [31:0]  ctx2_seq,
    input  wire         ctx2_line,
    input  wire [31:0]  ctx2_time,

    input  wire         reissue_go,

    output reg          item_valid,
    output reg  [1:0]   item_ctx,
    output reg  [2:0]   item_kind,
    output reg  [433:0] item_data,

    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,

    output reg  [11:0]  stat
);

    localparam ITEM_START = 3'd1;
    localparam ITEM_KEY   = 3'd2;
    localparam ITEM_ENTRY = 3'd3;
    localparam ITEM_END   = 3'd4;

    integer r;
    integer e;
    integer w;
    integer t;
    integer b;
    integer n;
    integer c;
    integer k;
    genvar  g;

    // Four bytes ending at window byte rot + 4, the last in the older beat
    // being byte 3. Byte 0 of the older beat is never needed.
    function [31:0] take_word;
        input [55:0] window;
        input [1:0]  rot;
        reg   [39:0] half;
        begin
            half      = rot[1] ? window[55:16] : window[39:0];
            take_word = rot[0] ? half[39:8] : half[31:0];
        end
    endfunction

    function [31:0] extend;
        input [31:0] raw;
        input [2:0]  format;
        case (format[1:0])
            2'd1:    extend = {{24{format[2] & raw[31]}}, raw[31:24]};
            2'd2:    extend = {{16{format[2] & raw[31]}}, raw[31:16]};
            default: extend = raw;
        endcase
    endfunction

    // ========================================================================
    // Context queues
    // ========================================================================
    wire [69:0] push_data [0:2];
    wire [69:0] head      [0:2];
    wire [2:0]  push;
    wire [2:0]  full;
    wire [2:0]  nonempty_next;
    wire [2:0]  pop;

    assign push_data[0] = {ctx0_time, ctx0_line, ctx0_end, ctx0_first, ctx0_bytes,
                           ctx0_first ? ctx0_seq : ctx0_end ? {30'd0, ctx0_status} : ctx0_data};
    assign push_data[1] = {ctx1_time, ctx1_line, ctx1_end, ctx1_first, ctx1_bytes,
                           ctx1_first ? ctx1_seq : ctx1_end ? {30'd0, ctx1_status} : ctx1_data};
    assign push_data[2] = {ctx2_time, ctx2_line, ctx2_end, ctx2_first, ctx2_bytes,
                           ctx2_first ? ctx2_seq : ctx2_end ? {30'd0, ctx2_status} : ctx2_data};

    assign ctx0_ready = !rst && !full[0];
    assign ctx1_ready = !rst && !full[1];
    assign ctx2_ready = !rst && !full[2] && reissue_go;

    assign push = {ctx2_valid && ctx2_ready, ctx1_valid && ctx1_ready, ctx0_valid && ctx0_ready};

    generate
        for (g = 0; g < 3; g = g + 1) begin : queue
            decoder_queue #(.WIDTH(70)) fifo (
                .clk       (clk),
                .rst       (rst),
                .push      (push[g]),
                .push_data (push_data[g]),
                .full      (full[g]),
                .pop       (pop[g]),
                .nonempty_next (nonempty_next[g]),
                .head      (head[g])
            );
        end
    endgenerate

    // ========================================================================
    // Issue
    // ========================================================================
    // First copies alternate when both are waiting, so each waits at most one
    // beat of the other. Reissues take only the cycles they leave free. The
    // choice is made a cycle ahead from the queue occupancy after this cycle,
    // and a reissue beat still needs reissue_go in the cycle it is taken.
    reg  [2:0] choice;
    reg        last_b;
    wire [2:0] pop_now = {choice[2] & reissue_go, choice[1:0]};
    wire       last_b_next = pop_now[1] ? 1'b1 : pop_now[0] ? 1'b0 : last_b;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            choice <= 3'b000;
            last_b <= 1'b0;
        end else begin
            last_b <= last_b_next;
            if (nonempty_next[0] && nonempty_next[1])
                choice <= last_b_next ? 3'b001 : 3'b010;
            else if (nonempty_next[0])
                choice <= 3'b001;
            else if (nonempty_next[1])
                choice <= 3'b010;
            else if (nonempty_next[2])
                choice <= 3'b100;
            else
                choice <= 3'b000;
        end
    end

    wire       grant_valid = |pop_now;
    wire [1:0] grant       = {choice[2], choice[1]};
    wire [37:0] granted    = choice[2] ? head[2][37:0] : choice[1] ? head[1][37:0] : head[0][37:0];

    assign pop = pop_now;

    // ========================================================================
    // Contexts
    // ========================================================================
    wire [9:0]   issue_beat    [0:2];
    wire [23:0]  issue_prev    [0:2];
    wire [2:0]   hit_msg_c;
    wire [1:0]   msg_what_c    [0:2];
    wire [2:0]   hit_key_c;
    wire [1:0]   key_what_c    [0:2];
    wire [2:0]   hit_late_c;
    wire [5:0]   hit_field_c   [0:2];
    wire [15:0]  issue_rot     [0:2];

    wire [11:0]  msg_start2_c  [0:2];
    wire [11:0]  msg_next2_c   [0:2];
    wire [15:0]  msg_size2_c   [0:2];
    wire [11:0]  entry_start2_c [0:2];
    wire [7:0]   entry_length2_c [0:2];
    wire [9:0]   last_index_c  [0:2];
    wire [2:0]   last_bytes_c  [0:2];
    wire [3:0]   template_c    [0:2];
    wire [2:0]   item_c        [0:2];
    wire [2:0]   malformed_c;
    wire [5:0]   bypass_c      [0:2];
    wire [2:0]   stat_c        [0:2];

    wire [2:0]   reload_c;
    wire [7:0]   block_length2_c [0:2];
    wire [17:0]  issue_format  [0:2];
    wire [2:0]   row_select_c;
    wire [4:0]   row_index_c   [0:2];
    wire [2:0]   key_early_c;
    wire [1:0]   rot_time_c    [0:2];

    wire [31:0]  instrument_c  [0:2];
    wire [31:0]  inst_seq_c    [0:2];
    wire [5:0]   zero_c        [0:2];
    wire [31:0]  time_low_c    [0:2];
    wire [31:0]  time_high_c   [0:2];
    wire [31:0]  receive_c     [0:2];
    wire [31:0]  packet_seq_c  [0:2];
    wire [2:0]   line_c;
    wire [7:0]   index_c       [0:2];
    wire [3:0]   template_lsb_c [0:2];

    // Capture stage registers
    reg  [1:0]  s1_ctx;
    reg  [31:0] s1_word;
    reg  [23:0] s1_prev;
    reg  [2:0]  s1_bytes;
    reg         s1_first;
    reg         s1_end;
    reg         s1_line;
    reg  [9:0]  s1_index;
    reg  [15:0] s1_rot;
    reg  [17:0] s1_format;

    // Schedule stage registers
    reg  [1:0]  s2_ctx;
    reg  [55:0] s2_window;
    reg  [2:0]  s2_bytes;
    reg         s2_first;
    reg         s2_end;
    reg         s2_line;
    reg  [9:0]  s2_index;
    reg         s2_hit_msg;
    reg  [1:0]  s2_msg_what;
    reg  [31:0] s2_raw_msg;
    reg         s2_hit_key;
    reg  [1:0]  s2_key_what;
    reg  [31:0] s2_raw_key;
    reg         s2_hit_late;
    reg         s2_key_sent;
    reg  [5:0]  s2_hit_field;
    reg  [11:0] s2_rot_field;
    reg  [191:0] s2_raw_field;
    reg         s2_schema_ok;
    reg         s2_version_ok;
    reg  [17:0] s2_format;
    reg  [4:0]  s2_row_index;

    // Setup stage registers
    reg  [1:0]  s3_ctx;
    reg  [55:0] s3_window;
    reg  [2:0]  s3_bytes;
    reg         s3_first;
    reg         s3_end;
    reg  [1:0]  s3_status;
    reg  [9:0]  s3_index;
    reg  [2:0]  s3_item;
    reg         s3_has_item;
    reg         s3_malformed;
    reg  [9:0]  s3_last_index;
    reg  [2:0]  s3_last_bytes;
    reg  [11:0] s3_msg_next_end;
    reg  [11:0] op3_msg_start;
    reg  [11:0] op3_entry_start;
    reg  [7:0]  op3_entry_length;
    reg  [7:0]  op3_block_length;
    reg  [5:0]  s3_bypass;
    reg  [5:0]  s3_hit_field;
    reg  [11:0] s3_rot_field;
    reg  [191:0] s3_field_value;
    reg  [9:1]  s3_row;
    reg  [53:0] s3_row_fields;
    reg  [17:0] s3_row_format;
    reg  [41:0] s3_row_reach;
    reg  [8:0]  descriptor;
    reg  [2:0]  width_bytes;
    wire        s3_row_group = s3_row[1];

    wire [2:0] issue_c = pop_now;
    reg  [2:0] s1_mine;
    reg  [2:0] s2_mine;
    reg  [2:0] s3_mine;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_mine <= 3'b000;
            s2_mine <= 3'b000;
            s3_mine <= 3'b000;
        end else begin
            s1_mine <= issue_c;
            s2_mine <= s1_mine;
            s3_mine <= s2_mine;
        end
    end

    // Shared schedule results
    wire [11:0]  s2_size_next;
    wire         s2_size_bad;
    wire [11:0]  s2_entry_first;
    wire         s2_root_bad;
    wire         s2_root_fits;
    wire         s2_group_fits;
    wire         s2_length_bad;
    wire [11:0]  s2_entry_next;
    wire [11:0]  s2_msg_target;
    wire [11:0]  s2_late_next;
    wire [111:0] row;

    // Shared setup results
    wire [11:0]  s3_time_target;
    wire         s3_time_room;
    wire [11:0]  s3_key_first;
    wire [5:0]   s3_fits;
    wire         s3_entry_fits;
    wire [11:0]  s3_room;
    wire [11:0]  s3_key_next;
    reg  [71:0]  s3_field_target;
    wire [31:0]  s3_raw_time;

    generate
        for (g = 0; g < 3; g = g + 1) begin : contexts
            decoder_context state (
                .clk              (clk),
                .rst              (rst),

                .issue            (issue_c[g]),
                .issue_first      (head[g][35]),
                .issue_data_beat  (!head[g][36]),
                .issue_bytes      (head[g][34:32]),
                .issue_data       (head[g][31:8]),
                .issue_time       (head[g][69:38]),
                .issue_beat       (issue_beat[g]),
                .issue_prev       (issue_prev[g]),
                .issue_rot        (issue_rot[g]),
                .issue_format     (issue_format[g]),

                .s1_mine          (s1_mine[g]),
                .s1_first         (s1_first),
                .s1_data_beat     (!s1_end),
                .s1_bytes         (s1_bytes),
                .s1_index         (s1_index),
                .s1_hit_msg       (hit_msg_c[g]),
                .s1_msg_what      (msg_what_c[g]),
                .s1_hit_key       (hit_key_c[g]),
                .s1_key_what      (key_what_c[g]),
                .s1_hit_late      (hit_late_c[g]),
                .s1_hit_field     (hit_field_c[g]),
                .s1_template      (template_c[g]),
                .s1_row_select    (row_select_c[g]),
                .s1_row_index     (row_index_c[g]),
                .s1_key_early     (key_early_c[g]),

                .s2_mine          (s2_mine[g]),
                .s2_first         (s2_first),
                .s2_end           (s2_end),
                .s2_word          (s2_window[55:24]),
                .s2_line          (s2_line),
                .s2_hit_msg       (s2_hit_msg),
                .s2_msg_what      (s2_msg_what),
                .s2_raw_msg       ({s2_raw_msg[31:16], s2_raw_msg[7:0]}),
                .s2_row_index     (s2_row_index),
                .s2_hit_key       (s2_hit_key),
                .s2_key_what      (s2_key_what),
                .s2_raw_key       (s2_raw_key),
                .s2_hit_late      (s2_hit_late),
                .s2_key_sent      (s2_key_sent),
                .s2_hit_field     (s2_hit_field),
                .s2_version_ok    (s2_schema_ok && s2_version_ok),
                .s2_row_valid     (row[0]),
                .s2_row_group     (row[1]),
                .s2_size_next     (s2_size_next),
                .s2_size_bad      (s2_size_bad),
                .s2_entry_first   (s2_entry_first),
                .s2_root_bad      (s2_root_bad),
                .s2_root_fits     (s2_root_fits),
                .s2_group_fits    (s2_group_fits),
                .s2_length_bad    (s2_length_bad),
                .s2_entry_next    (s2_entry_next),
                .s2_msg_target    (s2_msg_target),
                .s2_late_next     (s2_late_next),
                .s2_msg_start     (msg_start2_c[g]),
                .s2_msg_next      (msg_next2_c[g]),
                .s2_msg_size      (msg_size2_c[g]),
                .s2_entry_start   (entry_start2_c[g]),
                .s2_entry_length  (entry_length2_c[g]),
                .s2_last_index    (last_index_c[g]),
                .s2_last_bytes    (last_bytes_c[g]),
                .s2_block_length  (block_length2_c[g]),
                .s2_item          (item_c[g]),
                .s2_malformed     (malformed_c[g]),
                .s2_bypass        (bypass_c[g]),
                .s2_stat          (stat_c[g]),

                .s3_mine          (s3_mine[g]),
                .s3_first         (s3_first),
                .s3_data_beat     (!s3_end),
                .s3_bytes         (s3_bytes),
                .s3_index         (s3_index),
                .s3_item          (s3_item),
                .s3_row_group     (s3_row_group),
                .s3_row_format    (s3_row_format),
                .s3_time_target   (s3_time_target),
                .s3_time_room     (s3_time_room),
                .s3_key_first     (s3_key_first),
                .s3_room          (s3_room),
                .s3_key_next      (s3_key_next),
                .s3_fits          (s3_fits),
                .s3_entry_fits    (s3_entry_fits),
                .s3_hit_field     (s3_hit_field),
                .s3_field_target  (s3_field_target),
                .s3_raw_time      (s3_raw_time),
                .s3_reload        (reload_c[g]),
                .s3_rot_time      (rot_time_c[g]),

                .instrument       (instrument_c[g]),
                .instrument_seq   (inst_seq_c[g]),
                .field_zero       (zero_c[g]),
                .time_low         (time_low_c[g]),
                .time_high        (time_high_c[g]),
                .receive_time     (receive_c[g]),
                .packet_seq       (packet_seq_c[g]),
                .packet_line      (line_c[g]),
                .entry_index      (index_c[g]),
                .template_lsb     (template_lsb_c[g])
            );
        end
    endgenerate

    // ========================================================================
    // Capture stage
    // ========================================================================
    wire [55:0] s1_window    = {s1_word, s1_prev};
    wire [1:0]  s1_rot_msg   = s1_rot[1:0];
    wire [1:0]  s1_rot_key   = s1_rot[3:2];
    wire [11:0] s1_rot_field = s1_rot[15:4];
    wire [31:0] s1_raw_msg   = take_word(s1_window, s1_rot_msg);
    wire [31:0] s1_raw_key   = take_word(s1_window, s1_rot_key);

    wire [3:0]  s1_template  = template_c[0] | template_c[1] | template_c[2];
    wire [4:0]  s1_row_index = |row_select_c ? row_index_c[0] | row_index_c[1] | row_index_c[2]
                                             : {s1_raw_msg[31:16] == 16'd2, s1_template};

    // Early key
    // A key leaves from this stage when the setup stage holds no item, and
    // otherwise in its own setup stage. The entry item before a flagged key
    // has already left, so only the output slot is contended here.
    wire       key_early = |key_early_c && !s3_has_item;
    wire [1:0] key_ctx   = {key_early_c[2], key_early_c[1]};

    reg [191:0] s1_raw_field;
    always @(*) begin
        for (r = 0; r < 6; r = r + 1)
            s1_raw_field[32*r +: 32] = take_word(s1_window, s1_rot_field[2*r +: 2]);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_ctx   <= 2'd0;
            s1_word  <= 32'd0;
            s1_prev  <= 24'd0;
            s1_bytes <= 3'd0;
            s1_first <= 1'b0;
            s1_end   <= 1'b0;
            s1_line  <= 1'b0;
            s1_index <= 10'd0;
            s1_rot   <= 16'd0;
            s1_format <= 18'd0;
        end else begin
            s1_ctx   <= grant;
            s1_word  <= granted[31:0];
            s1_prev  <= issue_prev[0] | issue_prev[1] | issue_prev[2];
            s1_bytes <= grant_valid ? granted[34:32] : 3'd0;
            s1_first <= grant_valid && granted[35];
            s1_end   <= grant_valid && granted[36];
            s1_line  <= granted[37];
            s1_index <= issue_beat[0] | issue_beat[1] | issue_beat[2];
            s1_rot   <= issue_rot[0] | issue_rot[1] | issue_rot[2];
            s1_format <= issue_format[0] | issue_format[1] | issue_format[2];
        end
    end

    // ========================================================================
    // Schedule stage
    // ========================================================================
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_ctx        <= 2'd0;
            s2_window     <= 56'd0;
            s2_bytes      <= 3'd0;
            s2_first      <= 1'b0;
            s2_end        <= 1'b0;
            s2_line       <= 1'b0;
            s2_index      <= 10'd0;
            s2_hit_msg    <= 1'b0;
            s2_msg_what   <= 2'd0;
            s2_raw_msg    <= 32'd0;
            s2_hit_key    <= 1'b0;
            s2_key_what   <= 2'd0;
            s2_raw_key    <= 32'd0;
            s2_hit_late   <= 1'b0;
            s2_key_sent   <= 1'b0;
            s2_hit_field  <= 6'd0;
            s2_rot_field  <= 12'd0;
            s2_raw_field  <= 192'd0;
            s2_schema_ok  <= 1'b0;
            s2_version_ok <= 1'b0;
            s2_format     <= 18'd0;
            s2_row_index  <= 5'd0;
        end else begin
            s2_ctx        <= s1_ctx;
            s2_window     <= s1_window;
            s2_bytes      <= s1_bytes;
            s2_first      <= s1_first;
            s2_end        <= s1_end;
            s2_line       <= s1_line;
            s2_index      <= s1_index;
            s2_hit_msg    <= |hit_msg_c;
            s2_msg_what   <= msg_what_c[0] | msg_what_c[1] | msg_what_c[2];
            s2_raw_msg    <= s1_raw_msg;
            s2_hit_key    <= |hit_key_c;
            s2_key_what   <= key_what_c[0] | key_what_c[1] | key_what_c[2];
            s2_raw_key    <= s1_raw_key;
            s2_hit_late   <= |hit_late_c;
            s2_key_sent   <= key_early;
            s2_hit_field  <= hit_field_c[0] | hit_field_c[1] | hit_field_c[2];
            s2_rot_field  <= s1_rot_field;
            s2_raw_field  <= s1_raw_field;
            s2_schema_ok  <= s1_raw_msg[15:0] == 16'd1;
            s2_version_ok <= s1_raw_msg[31:16] == 16'd1 || s1_raw_msg[31:16] == 16'd2;
            s2_format     <= s1_format;
            s2_row_index  <= s1_row_index;
        end
    end

    // Message and entry arithmetic for the context in this stage
    wire [11:0] op2_msg_start    = msg_start2_c[0] | msg_start2_c[1] | msg_start2_c[2];
    wire [11:0] op2_msg_next     = msg_next2_c[0] | msg_next2_c[1] | msg_next2_c[2];
    wire [15:0] op2_msg_size     = msg_size2_c[0] | msg_size2_c[1] | msg_size2_c[2];
    wire [11:0] op2_entry_start  = entry_start2_c[0] | entry_start2_c[1] | entry_start2_c[2];
    wire [7:0]  op2_entry_length = entry_length2_c[0] | entry_length2_c[1] | entry_length2_c[2];
    wire [9:0]  op2_last_index   = last_index_c[0] | last_index_c[1] | last_index_c[2];
    wire [2:0]  op2_last_bytes   = last_bytes_c[0] | last_bytes_c[1] | last_bytes_c[2];

    wire [15:0] new_size   = s2_raw_msg[31:16];
    wire [15:0] new_block  = s2_raw_msg[15:0];
    wire [15:0] new_length = s2_raw_key[23:8];
    wire [2:0]  s2_malformed = malformed_c;
    wire [7:0]  op2_block_length = block_length2_c[0] | block_length2_c[1] | block_length2_c[2];

    // The setup stage works on operands sampled here, updated for what this
    // stage writes in the same cycle (the next entry start, a new length).
    wire s2_key_beat   = s2_hit_key && s2_key_what == 2'd2;
    wire s2_group_beat = s2_hit_key && s2_key_what == 2'd0;
    wire [16:0] size_sum   = {5'd0, op2_msg_next} + {1'b0, new_size};

    assign s2_size_next   = size_sum > 17'd2047 ? 12'd2047 : size_sum[11:0];
    assign s2_size_bad    = new_size < 16'd32;
    assign s2_entry_first = op2_msg_start + {4'd0, new_block[7:0]} + 12'd13;
    assign s2_root_bad    = new_block < 16'd19 || new_block > 16'd255;
    assign s2_root_fits   = {1'b0, new_block} + 17'd10 <= {1'b0, op2_msg_size};
    assign s2_group_fits  = {1'b0, new_block} + 17'd13 <= {1'b0, op2_msg_size};
    assign s2_length_bad  = new_length < 16'd32 || new_length > 16'd255;
    assign s2_entry_next  = op2_entry_start + {4'd0, op2_entry_length};
    assign s2_late_next   = op2_entry_start + 12'd27;
    assign s2_msg_target  = op2_msg_next + 12'd1;

    // Template row, read with the index known in the capture stage
    decoder_templates templates (
        .clk       (clk),
        .rst       (rst),
        .cfg_valid (cfg_valid),
        .cfg_addr  (cfg_addr),
        .cfg_data  (cfg_data),
        .rd_index  (s1_row_index),
        .rd_row    (row)
    );

    // Field values
    // The version beat carries the row constants instead, for the reload. The
    // block RAM data arrive late in this stage, so the extraction is kept as
    // nets of its own and the constant is chosen in the last LUT.
    (* keep *) reg  [191:0] s2_extracted;
    wire [5:0]   const_fill;
    reg  [191:0] s2_field_value;

    wire s2_reload_beat = s2_hit_msg && s2_msg_what == 2'd2;

    generate
        for (g = 0; g < 6; g = g + 1) begin : constant
            assign const_fill[g] = row[18 + 17*g] & row[26 + 17*g];
        end
    endgenerate

    always @(*) begin
        for (e = 0; e < 6; e = e + 1) begin
            s2_extracted[32*e +: 32]   = extend(s2_raw_field[32*e +: 32], s2_format[3*e +: 3]);
            s2_field_value[32*e +: 32] = s2_reload_beat
                ? {{24{const_fill[e]}}, row[19 + 17*e +: 8]}
                : s2_extracted[32*e +: 32];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_ctx         <= 2'd0;
            s3_window      <= 56'd0;
            s3_bytes       <= 3'd0;
            s3_first       <= 1'b0;
            s3_end         <= 1'b0;
            s3_status      <= 2'd0;
            s3_index       <= 10'd0;
            s3_item        <= 3'd0;
            s3_has_item    <= 1'b0;
            s3_malformed   <= 1'b0;
            s3_last_index  <= 10'd0;
            s3_last_bytes  <= 3'd0;
            s3_msg_next_end <= 12'd0;
            op3_msg_start  <= 12'd0;
            op3_entry_start <= 12'd0;
            op3_entry_length <= 8'd0;
            op3_block_length <= 8'd0;
            s3_bypass      <= 6'd0;
            s3_hit_field   <= 6'd0;
            s3_rot_field   <= 12'd0;
            s3_field_value <= 192'd0;
            s3_row         <= 9'd0;
            s3_row_fields  <= 54'd0;
        end else begin
            s3_ctx         <= s2_ctx;
            s3_window      <= s2_window;
            s3_bytes       <= s2_bytes;
            s3_first       <= s2_first;
            s3_end         <= s2_end;
            s3_status      <= s2_window[25:24];
            s3_index       <= s2_index;
            s3_item        <= item_c[0] | item_c[1] | item_c[2];
            s3_has_item    <= |(item_c[0] | item_c[1] | item_c[2]);
            s3_malformed   <= |s2_malformed;
            s3_last_index  <= op2_last_index;
            s3_last_bytes  <= op2_last_bytes;
            s3_msg_next_end <= op2_msg_next;
            op3_msg_start  <= op2_msg_start;
            op3_entry_start <= s2_key_beat ? s2_entry_next : op2_entry_start;
            op3_entry_length <= s2_group_beat ? new_length[7:0] : op2_entry_length;
            op3_block_length <= op2_block_length;
            s3_bypass      <= bypass_c[0] | bypass_c[1] | bypass_c[2];
            s3_hit_field   <= s2_hit_field;
            s3_rot_field   <= s2_rot_field;
            s3_field_value <= s2_field_value;
            s3_row         <= row[9:1];
            s3_row_fields  <= {row[95+:9], row[78+:9], row[61+:9], row[44+:9], row[27+:9], row[10+:9]};
        end
    end

    // ========================================================================
    // Setup stage
    // ========================================================================
    // Row fields
    always @(*) begin
        descriptor  = 9'd0;
        width_bytes = 3'd0;
        for (w = 0; w < 6; w = w + 1) begin
            descriptor  = s3_row_fields[9*w +: 9];
            width_bytes = descriptor[7:6] == 2'd3 ? 3'd4 : {1'b0, descriptor[7:6]};
            s3_row_format[3*w +: 3] = descriptor[8:6];
            s3_row_reach[7*w +: 7]  = {1'b0, descriptor[5:0]} + {4'd0, width_bytes - 3'd1};
        end
    end

    wire        s3_load          = |reload_c;

    assign s3_time_target = op3_msg_start + {4'd0, s3_row[9:2]} + 12'd13;
    assign s3_time_room   = {1'b0, s3_row[9:2]} + 9'd8 <= {1'b0, op3_block_length};
    assign s3_key_first   = op3_entry_start - 12'd1;
    assign s3_key_next    = op3_entry_start + 12'd3;
    assign s3_room        = s3_msg_next_end - op3_entry_start;
    assign s3_entry_fits  = {1'b0, op3_entry_start} + {5'd0, op3_entry_length} <= {1'b0, s3_msg_next_end};
    assign s3_raw_time    = take_word(s3_window, rot_time_c[0] | rot_time_c[1] | rot_time_c[2]);

    generate
        for (g = 0; g < 6; g = g + 1) begin : field_setup
            assign s3_fits[g] = {1'b0, s3_row_reach[7*g +: 7]} < op3_entry_length;
        end
    endgenerate

    // A reload points every field at its place in the first entry. Otherwise
    // a captured field moves on by one entry. Both cases share one adder.
    wire [11:0] target_base = s3_load ? op3_entry_start : {4'd0, op3_entry_length};

    always @(*) begin
        for (t = 0; t < 6; t = t + 1) begin
            s3_field_target[12*t +: 12] = target_base +
                (s3_load ? {5'd0, s3_row_reach[7*t +: 7]} : {s3_index, s3_rot_field[2*t +: 2]});
        end
    end

    // ========================================================================
    // Item output
    // ========================================================================
    wire s3_is_entry = s3_item == ITEM_ENTRY;
    wire s3_is_key   = s3_item == ITEM_KEY;
    wire s3_is_start = s3_item == ITEM_START;
    wire s3_is_end   = s3_item == ITEM_END;

    // Field store
    // The field values of the three contexts are held in LUT RAM addressed
    // by the context, so its read port is the context multiplexer. A field
    // captured in the emitting beat itself is written only at the end of this
    // stage, so it is taken from the stage register instead.
    wire         s3_store_take = |s3_mine && !s3_end && !s3_first;
    wire         s3_store_load = |reload_c;
    wire [191:0] stored_fields;
    reg  [5:0]   s3_field_zero;
    reg  [5:0]   take_stage;
    reg  [5:0]   take_store;
    reg  [191:0] entry_fields;

    generate
        for (g = 0; g < 6; g = g + 1) begin : field_store
            reg [31:0] store [0:3];

            always @(posedge clk) begin
                if (s3_store_load || (s3_store_take && s3_hit_field[g]))
                    store[s3_ctx] <= s3_field_value[32*g +: 32];
            end

            assign stored_fields[32*g +: 32] = store[s3_ctx];
        end
    endgenerate

    always @(*) begin
        for (n = 0; n < 6; n = n + 1) begin
            s3_field_zero[n] = 1'b0;
            for (b = 0; b < 3; b = b + 1)
                if (s3_mine[b] && zero_c[b][n])
                    s3_field_zero[n] = 1'b1;
            take_stage[n] = s3_is_entry && s3_bypass[n];
            take_store[n] = s3_is_entry && !s3_bypass[n] && !s3_field_zero[n];
            entry_fields[32*n +: 32] = ({32{take_stage[n]}} & s3_field_value[32*n +: 32]) |
                                       ({32{take_store[n]}} & stored_fields[32*n +: 32]);
        end
    end

    // End of packet: a good packet must end exactly where its last message does
    wire [11:0] s3_length   = {s3_last_index, 2'b00} + {9'd0, s3_last_bytes};
    wire        s3_bad_end  = s3_item == ITEM_END && (s3_malformed ||
                                         (s3_status == 2'd0 && s3_length != s3_msg_next_end));

    // The packet fields and the instrument come from the context of the
    // early key when the setup stage has no item.
    wire [2:0] out_mine = s3_has_item ? s3_mine : key_early_c;
    wire       out_key  = !s3_has_item || s3_is_entry || s3_is_key;

    reg [433:0] next_data;

    always @(*) begin
        next_data = 434'd0;
        for (c = 0; c < 3; c = c + 1) begin
            if (out_mine[c]) begin
                if (out_key)
                    next_data[31:0] = instrument_c[c];
                next_data[431:400] = packet_seq_c[c];
                next_data[432]     = line_c[c];
            end
            if (s3_mine[c]) begin
                if (s3_is_entry || s3_is_key)
                    next_data[63:32] = inst_seq_c[c];
                if (s3_is_entry) begin
                    next_data[287:256] = time_low_c[c];
                    next_data[319:288] = time_high_c[c];
                    next_data[383:352] = {24'd0, index_c[c]};
                    next_data[399:384] = {12'd0, template_lsb_c[c]};
                end
                if (s3_is_entry || s3_is_start)
                    next_data[351:320] = receive_c[c];
            end
        end
        if (key_early)
            next_data[63:32] = s1_raw_key;
        next_data[255:64] = entry_fields;
        if (s3_is_end) begin
            next_data[1:0] = s3_status;
            next_data[433] = s3_bad_end;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            item_valid <= 1'b0;
            item_ctx   <= 2'd0;
            item_kind  <= 3'd0;
            item_data  <= 434'd0;
        end else begin
            item_valid <= s3_has_item || key_early;
            item_ctx   <= s3_has_item ? s3_ctx : key_ctx;
            item_kind  <= key_early ? ITEM_KEY : s3_item;
            item_data  <= next_data;
        end
    end

    // Statistics: the schedule stage flags, and bad packets from the end check
    reg [8:0] s3_stat;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_stat <= 9'd0;
            stat    <= 12'd0;
        end else begin
            s3_stat <= {stat_c[2], stat_c[1], stat_c[0]};
            for (k = 0; k < 3; k = k + 1)
                stat[4*k +: 4] <= {s3_bad_end && s3_ctx == k[1:0], s3_stat[3*k +: 3]};
        end
    end

endmodule
