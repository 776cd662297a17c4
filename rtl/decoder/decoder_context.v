// ============================================================================
// decoder_context.v  Parse state and fields of one context
// ============================================================================

module decoder_context (
    input  wire         clk,
    input  wire         rst,

    // Issue
    input  wire         issue,
    input  wire         issue_first,
    input  wire         issue_data_beat,
    input  wire [2:0]   issue_bytes,
    input  wire [23:0]  issue_data,
    input  wire [31:0]  issue_time,
    output wire [9:0]   issue_beat,
    output wire [23:0]  issue_prev,
    output wire [15:0]  issue_rot,
    output wire [17:0]  issue_format,

    // Capture stage
    input  wire         s1_mine,
    input  wire         s1_first,
    input  wire         s1_data_beat,
    input  wire [2:0]   s1_bytes,
    input  wire [9:0]   s1_index,
    output wire         s1_hit_msg,
    output wire [1:0]   s1_msg_what,
    output wire         s1_hit_key,
    output wire [1:0]   s1_key_what,
    output wire         s1_hit_late,
    output wire [5:0]   s1_hit_field,
    output wire [3:0]   s1_template,
    output wire         s1_row_select,
    output wire [4:0]   s1_row_index,
    output reg          s1_key_early,

    // Schedule stage
    input  wire         s2_mine,
    input  wire         s2_first,
    input  wire         s2_end,
    input  wire [31:0]  s2_word,
    input  wire         s2_line,
    input  wire         s2_hit_msg,
    input  wire [1:0]   s2_msg_what,
    input  wire [23:0]  s2_raw_msg,
    input  wire [4:0]   s2_row_index,
    input  wire         s2_hit_key,
    input  wire [1:0]   s2_key_what,
    input  wire [31:0]  s2_raw_key,
    input  wire         s2_hit_late,
    input  wire         s2_key_sent,
    input  wire [5:0]   s2_hit_field,
    input  wire         s2_version_ok,
    input  wire         s2_row_valid,
    input  wire         s2_row_group,
    input  wire [11:0]  s2_size_next,
    input  wire         s2_size_bad,
    input  wire [11:0]  s2_entry_first,
    input  wire         s2_root_bad,
    input  wire         s2_root_fits,
    input  wire         s2_group_fits,
    input  wire         s2_length_bad,
    input  wire [11:0]  s2_entry_next,
    input  wire [11:0]  s2_msg_target,
    input  wire [11:0]  s2_late_next,
    output wire [11:0]  s2_msg_start,
    output wire [11:0]  s2_msg_next,
    output wire [15:0]  s2_msg_size,
    output wire [11:0]  s2_entry_start,
    output wire [7:0]   s2_entry_length,
    output wire [9:0]   s2_last_index,
    output wire [2:0]   s2_last_bytes,
    output wire [7:0]   s2_block_length,
    output wire [2:0]   s2_item,
    output wire [5:0]   s2_bypass,
    output wire         s2_malformed,
    output wire [2:0]   s2_stat,

    // Setup stage
    input  wire         s3_mine,
    input  wire         s3_first,
    input  wire         s3_data_beat,
    input  wire [2:0]   s3_bytes,
    input  wire [9:0]   s3_index,
    input  wire [2:0]   s3_item,
    input  wire         s3_row_group,
    input  wire [17:0]  s3_row_format,
    input  wire [11:0]  s3_time_target,
    input  wire         s3_time_room,
    input  wire [11:0]  s3_key_first,
    input  wire [11:0]  s3_room,
    input  wire [11:0]  s3_key_next,
    input  wire [5:0]   s3_fits,
    input  wire         s3_entry_fits,
    input  wire [5:0]   s3_hit_field,
    input  wire [71:0]  s3_field_target,
    input  wire [31:0]  s3_raw_time,
    output wire         s3_reload,
    output wire [1:0]   s3_rot_time,

    // Collected fields
    output reg  [31:0]  instrument,
    output reg  [31:0]  instrument_seq,
    output reg  [5:0]   field_zero,
    output reg  [31:0]  time_low,
    output reg  [31:0]  time_high,
    output reg  [31:0]  receive_time,
    output reg  [31:0]  packet_seq,
    output reg          packet_line,
    output reg  [7:0]   entry_index,
    output reg  [3:0]   template_lsb
);

    localparam ITEM_NONE  = 3'd0;
    localparam ITEM_START = 3'd1;
    localparam ITEM_KEY   = 3'd2;
    localparam ITEM_ENTRY = 3'd3;
    localparam ITEM_END   = 3'd4;

    localparam MSG_SIZE    = 2'd0;
    localparam MSG_BLOCK   = 2'd1;
    localparam MSG_VERSION = 2'd2;

    localparam KEY_GROUP   = 2'd0;
    localparam KEY_INST    = 2'd1;
    localparam KEY_SEQ     = 2'd2;

    integer i;
    integer h;
    integer a;
    integer f;
    genvar  g;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg [9:0]  beat_next;
    reg [23:0] prev_beat;
    reg [31:0] time_issued;
    reg [31:0] time_started;

    reg        run;
    reg        in_packet;
    reg        malformed;
    reg [9:0]  last_index;
    reg [2:0]  last_bytes;

    reg [11:0] msg_start;
    reg [11:0] msg_next;
    reg [15:0] msg_size;
    reg [11:0] msg_target;
    reg [1:0]  msg_phase;

    reg        template_ok;
    reg [3:0]  template_row;
    reg [7:0]  block_length;
    reg        root_bad;
    reg        root_fits;
    reg        group_fits;

    reg [11:0] entry_start;
    reg [7:0]  entry_length;
    reg [7:0]  entries_left;
    reg        entry_fits;
    reg [11:0] entry_room;

    reg [11:0] key_target;
    reg [1:0]  key_phase;
    reg        key_group;
    reg        key_active;

    reg [11:0] late_target;
    reg        late_active;
    reg        late_seen;
    reg        emit_pending;

    reg [11:0] time_target;
    reg        time_phase;
    reg        time_active;

    reg [71:0] field_target;
    reg [5:0]  field_active;
    reg [17:0] field_format;
    reg [4:0]  row_index;
    reg [5:0]  field_need;
    reg [5:0]  field_taken;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    assign issue_beat = issue && !issue_first ? beat_next : 10'd0;
    assign issue_prev = issue ? prev_beat : 24'd0;
    assign issue_format = issue ? field_format : 18'd0;
    assign issue_rot  = !issue ? 16'd0 :
                        {field_target[61:60], field_target[49:48], field_target[37:36],
                         field_target[25:24], field_target[13:12], field_target[1:0],
                         key_target[1:0], msg_target[1:0]};

    // Capture decisions are compared one stage early, against the beat index
    // that the context will issue next. A target written by the schedule
    // stage therefore needs three beats of lead and one written by the setup
    // stage four, which the 32-byte item spacing always leaves.
    reg        pre_msg;
    reg        pre_key;
    reg        pre_late;
    reg [5:0]  pre_field;
    reg [1:0]  rot_msg;
    reg [1:0]  rot_key;
    reg [1:0]  rot_late;
    reg [11:0] rot_field;

    // Early key
    // A beat that completes a key is flagged at issue so that the key can
    // leave from the capture stage. The flag is raised only when the
    // context's previous beat was issued at least two cycles earlier. The key
    // phase and run state are then current at issue, and the instrument is
    // written before the capture stage reads it.
    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_key_early <= 1'b0;
        else
            s1_key_early <= issue && issue_data_beat && !issue_first && !s1_mine &&
                            run && key_active && key_phase == 2'd2 &&
                            {1'b0, key_target[1:0]} < issue_bytes;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_next <= 10'd0;
            prev_beat <= 24'd0;
            pre_msg   <= 1'b0;
            pre_key   <= 1'b0;
            pre_late  <= 1'b0;
            pre_field <= 6'd0;
            rot_msg   <= 2'd0;
            rot_key   <= 2'd0;
            rot_late  <= 2'd0;
            rot_field <= 12'd0;
        end else if (issue) begin
            if (issue_data_beat) begin
                if (issue_first)
                    beat_next <= 10'd1;
                else if (beat_next != 10'h3FF)
                    beat_next <= beat_next + 10'd1;
                prev_beat <= issue_data;
            end
            pre_msg  <= msg_phase == 2'd0 && beat_next == msg_target[11:2];
            pre_key  <= key_active && key_phase == 2'd0 && beat_next == key_target[11:2];
            pre_late <= late_active && beat_next == late_target[11:2];
            for (i = 0; i < 6; i = i + 1)
                pre_field[i] <= field_active[i] && beat_next == field_target[12*i + 2 +: 10];
            rot_msg  <= msg_target[1:0];
            rot_key  <= key_target[1:0];
            rot_late <= late_target[1:0];
            for (i = 0; i < 6; i = i + 1)
                rot_field[2*i +: 2] <= field_target[12*i +: 2];
        end
    end

    // ------------------------------------------------------------------------
    // Capture stage
    // ------------------------------------------------------------------------
    wire s1_take  = s1_mine && s1_data_beat && !s1_first;
    wire s1_reset = s1_mine && s1_first;

    // The receive time is taken from the context's own queue head, so it
    // needs no path through the shared stages. It moves with the first beat
    // to the schedule stage, where the packet's other fields are loaded.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            time_issued  <= 32'd0;
            time_started <= 32'd0;
        end else begin
            if (issue && issue_first)
                time_issued <= issue_time;
            if (s1_reset)
                time_started <= time_issued;
        end
    end

    function in_beat;
        input [1:0] rot;
        input [2:0] bytes;
        in_beat = {1'b0, rot} < bytes;
    endfunction

    wire msg_hit = s1_take && in_beat(rot_msg, s1_bytes) && (msg_phase != 2'd0 || pre_msg);
    wire key_hit = s1_take && in_beat(rot_key, s1_bytes) &&
                   (key_phase != 2'd0 ? key_active : pre_key);
    wire [1:0] msg_what = msg_phase == 2'd1 ? MSG_BLOCK :
                          msg_phase == 2'd2 ? MSG_VERSION : MSG_SIZE;
    wire [1:0] key_what = key_phase == 2'd1 ? KEY_INST :
                          key_phase == 2'd2 ? KEY_SEQ :
                          key_group ? KEY_GROUP : KEY_INST;

    reg [5:0] field_hit;
    always @(*) begin
        for (h = 0; h < 6; h = h + 1)
            field_hit[h] = s1_take && pre_field[h] && in_beat(rot_field[2*h +: 2], s1_bytes);
    end

    assign s1_hit_msg   = msg_hit;
    assign s1_msg_what  = msg_hit ? msg_what : 2'd0;
    assign s1_hit_key   = key_hit;
    assign s1_key_what  = key_hit ? key_what : 2'd0;
    assign s1_hit_late  = s1_take && pre_late && in_beat(rot_late, s1_bytes);
    assign s1_hit_field = field_hit;

    // ------------------------------------------------------------------------
    // Schedule stage
    // ------------------------------------------------------------------------
    wire s2_beat = s2_mine && !s2_end && !s2_first && run;

    wire h_size    = s2_beat && s2_hit_msg && s2_msg_what == MSG_SIZE;
    wire h_block   = s2_beat && s2_hit_msg && s2_msg_what == MSG_BLOCK;
    wire h_version = s2_beat && s2_hit_msg && s2_msg_what == MSG_VERSION;
    wire h_group   = s2_beat && s2_hit_key && s2_key_what == KEY_GROUP;
    wire h_inst    = s2_beat && s2_hit_key && s2_key_what == KEY_INST;
    wire h_seq     = s2_beat && s2_hit_key && s2_key_what == KEY_SEQ;

    // The template id may still be on its way into its register, one stage
    // ahead, when the version that completes the row index is captured.
    assign s1_template = !s1_mine ? 4'd0 : h_block ? s2_raw_msg[11:8] : template_row;

    // While a group header is awaited, the context reads its row again, for
    // the field ends that decide which fields fit the entries.
    assign s1_row_select = s1_mine && key_group;
    assign s1_row_index  = s1_mine ? row_index : 5'd0;

    wire decodable  = s2_version_ok && template_ok && s2_row_valid;
    wire layout_bad = root_bad || !(s2_row_group ? group_fits : root_fits);
    wire decoded    = h_version && decodable && !layout_bad;

    // entry emission
    wire [5:0] hits_now    = s2_hit_field & {6{s2_beat}};
    wire [5:0] hits_this   = hits_now & ~field_taken;
    wire [5:0] hits_next   = hits_now & field_taken;
    wire       fields_done = ((field_taken | hits_now) & field_need) == field_need;
    wire       late_done   = late_seen || (s2_beat && s2_hit_late);
    wire       emit        = s2_beat && emit_pending && fields_done && late_done;

    // An entry that would run past its message ends the packet once the
    // entry before it has been emitted, or at the group header for the first
    // entry, so a key is never taken beyond the message.
    wire       key_ok      = h_seq;
    wire       group_bad   = h_group && (s2_length_bad ||
                                         (s2_raw_key[31:24] != 8'd0 &&
                                          {4'd0, s2_raw_key[15:8]} > entry_room));
    wire       stop        = (h_size && s2_size_bad) || (h_version && decodable && layout_bad) ||
                             group_bad || (emit && entries_left != 8'd0 && !entry_fits);

    assign s2_item = !s2_mine   ? ITEM_NONE :
                     s2_first   ? ITEM_START :
                     s2_end     ? (in_packet ? ITEM_END : ITEM_NONE) :
                     key_ok     ? (s2_key_sent ? ITEM_NONE : ITEM_KEY) :
                     emit       ? ITEM_ENTRY : ITEM_NONE;
    assign s2_malformed     = s2_mine && malformed;
    assign s2_bypass        = emit ? hits_this : 6'd0;
    assign s2_stat          = {h_version && !decodable, emit, decoded};
    assign s2_msg_start     = s2_mine ? msg_start : 12'd0;
    assign s2_msg_next      = s2_mine ? msg_next : 12'd0;
    assign s2_msg_size      = s2_mine ? msg_size : 16'd0;
    assign s2_entry_start   = s2_mine ? entry_start : 12'd0;
    assign s2_entry_length  = s2_mine ? entry_length : 8'd0;
    assign s2_last_index    = s2_mine ? last_index : 10'd0;
    assign s2_last_bytes    = s2_mine ? last_bytes : 3'd0;
    assign s2_block_length  = s2_mine ? block_length : 8'd0;

    // Handoff to the setup stage
    reg s3_load;
    reg s3_clear;
    reg s3_group;
    reg s3_check;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_load  <= 1'b0;
            s3_clear <= 1'b0;
            s3_group <= 1'b0;
            s3_check <= 1'b0;
        end else begin
            s3_load  <= decoded;
            s3_clear <= h_version && !decoded;
            s3_group <= h_group && !group_bad;
            s3_check <= key_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Setup stage
    // ------------------------------------------------------------------------
    wire       s3_take     = s3_mine && s3_data_beat && !s3_first;
    wire       s3_hit_time = s3_take && time_active && in_beat(time_target[1:0], s3_bytes) &&
                             (time_phase || time_target[11:2] == s3_index);
    wire [5:0] s3_const;

    generate
        for (g = 0; g < 6; g = g + 1) begin : field_kind
            assign s3_const[g] = field_format[3*g +: 2] == 2'd0;
        end
    endgenerate

    assign s3_reload       = s3_load;
    assign s3_rot_time     = s3_mine ? time_target[1:0] : 2'd0;

    // Field units stop at the next message header, and when a group turns out
    // empty. The setup stage only narrows the set for a group header, so a
    // header in the schedule stage in the same cycle still clears it.
    reg [5:0] active_next;

    always @(*) begin
        active_next = field_active;
        if (h_size || (h_group && s2_raw_key[31:24] == 8'd0))
            active_next = 6'd0;
        if (s3_group)
            active_next = active_next & (s3_fits | s3_const);
        if (s3_clear)
            active_next = 6'd0;
        for (a = 0; a < 6; a = a + 1)
            if (s3_load)
                active_next[a] = s3_row_group && s3_row_format[3*a +: 2] != 2'd0;
    end

    // ------------------------------------------------------------------------
    // Field targets
    // ------------------------------------------------------------------------
    // The field values are written with the targets, into the decoder's
    // shared field store.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            field_target <= 72'd0;
        end else begin
            for (f = 0; f < 6; f = f + 1) begin
                if (s3_load || (s3_take && s3_hit_field[f]))
                    field_target[12*f +: 12] <= s3_field_target[12*f +: 12];
            end
        end
    end

    // Transact time
    // Both words are cleared when a message's row is loaded, so a time that
    // does not fit its root block reads as 0 without a mask at the item
    // multiplexer. The root block always precedes the message's entries.
    always @(posedge clk) begin
        if (s3_load) begin
            time_low  <= 32'd0;
            time_high <= 32'd0;
        end else if (s3_hit_time) begin
            if (!time_phase)
                time_low <= s3_raw_time;
            else
                time_high <= s3_raw_time;
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run            <= 1'b0;
            in_packet      <= 1'b0;
            malformed      <= 1'b0;
            last_index     <= 10'd0;
            last_bytes     <= 3'd0;
            msg_start      <= 12'd12;
            msg_next       <= 12'd12;
            msg_size       <= 16'd0;
            msg_target     <= 12'd13;
            msg_phase      <= 2'd0;
            template_ok    <= 1'b0;
            template_row   <= 4'd0;
            block_length   <= 8'd0;
            root_bad       <= 1'b0;
            root_fits      <= 1'b0;
            group_fits     <= 1'b0;
            entry_start    <= 12'd0;
            entry_length   <= 8'd0;
            entries_left   <= 8'd0;
            entry_fits     <= 1'b0;
            entry_room     <= 12'd0;
            key_target     <= 12'd0;
            key_phase      <= 2'd0;
            key_group      <= 1'b0;
            key_active     <= 1'b0;
            late_target    <= 12'd0;
            late_active    <= 1'b0;
            late_seen      <= 1'b0;
            emit_pending   <= 1'b0;
            time_target    <= 12'd0;
            time_phase     <= 1'b0;
            time_active    <= 1'b0;
            field_active   <= 6'd0;
            field_format   <= 18'd0;
            row_index      <= 5'd0;
            field_need     <= 6'd0;
            field_taken    <= 6'd0;
            field_zero     <= 6'd0;
            instrument     <= 32'd0;
            instrument_seq <= 32'd0;
            receive_time   <= 32'd0;
            packet_seq     <= 32'd0;
            packet_line    <= 1'b0;
            entry_index    <= 8'd0;
            template_lsb   <= 4'd0;
        end else if (s1_reset) begin
            // A first beat restarts the context. It wins over the older beats
            // still in the schedule and setup stages, which all belong to the
            // packet before and are at most here in this cycle.
            run           <= 1'b1;
            in_packet     <= 1'b1;
            malformed     <= 1'b0;
            last_index    <= 10'd0;
            last_bytes    <= s1_bytes;
            msg_next      <= 12'd12;
            msg_target    <= 12'd13;
            msg_phase     <= 2'd0;
            key_phase     <= 2'd0;
            key_group     <= 1'b0;
            key_active    <= 1'b0;
            late_active   <= 1'b0;
            late_seen     <= 1'b0;
            emit_pending  <= 1'b0;
            time_active   <= 1'b0;
            time_phase    <= 1'b0;
            field_active  <= 6'd0;
            field_taken   <= 6'd0;
            entry_index   <= 8'd0;
        end else begin
            // capture stage
            if (s1_take) begin
                last_index <= s1_index;
                last_bytes <= s1_bytes;
            end
            if (msg_hit)
                msg_phase <= msg_what == MSG_SIZE ? 2'd1 :
                             msg_what == MSG_BLOCK ? 2'd2 : 2'd0;
            if (key_hit) begin
                key_phase <= key_what == KEY_SEQ ? 2'd0 : key_what == KEY_INST ? 2'd2 : 2'd1;
                if (key_what == KEY_GROUP)
                    key_group <= 1'b0;
            end else if (s1_take && key_phase != 2'd0 && !key_active) begin
                key_phase <= 2'd0;
            end

            // schedule stage
            if (stop) begin
                run       <= 1'b0;
                malformed <= 1'b1;
            end
            if (h_size) begin
                msg_start <= msg_next;
                msg_next  <= s2_size_next;
                msg_size  <= s2_raw_msg[23:8];
            end
            if (h_block) begin
                block_length <= s2_raw_msg[7:0];
                template_ok  <= s2_raw_msg[23:12] == 12'd0;
                template_row <= s2_raw_msg[11:8];
                entry_start  <= s2_entry_first;
                root_bad     <= s2_root_bad;
                root_fits    <= s2_root_fits;
                group_fits   <= s2_group_fits;
            end
            if (h_version) begin
                row_index    <= s2_row_index;
                msg_target   <= s2_msg_target;
                template_lsb <= template_row;
            end
            if (h_group) begin
                entry_length <= s2_raw_key[15:8];
                entries_left <= s2_raw_key[31:24];
                key_active   <= s2_raw_key[31:24] != 8'd0;
            end
            if (h_inst)
                instrument <= s2_raw_key;
            if (h_seq)
                instrument_seq <= s2_raw_key;
            if (key_ok) begin
                entry_start  <= s2_entry_next;
                entries_left <= entries_left - 8'd1;
                key_active   <= entries_left != 8'd1;
                late_target  <= s2_late_next;
                late_active  <= 1'b1;
                late_seen    <= 1'b0;
                emit_pending <= 1'b1;
            end
            if (emit) begin
                field_taken  <= hits_next;
                late_seen    <= 1'b0;
                late_active  <= 1'b0;
                emit_pending <= 1'b0;
            end else if (s2_beat) begin
                field_taken <= field_taken | hits_now;
                if (s2_hit_late)
                    late_seen <= 1'b1;
            end
            if (s2_mine && s2_end) begin
                run       <= 1'b0;
                in_packet <= 1'b0;
            end
            if (s2_mine && s2_first) begin
                packet_seq   <= s2_word;
                packet_line  <= s2_line;
                receive_time <= time_started;
            end

            // setup stage
            if (s3_mine && s3_item == ITEM_ENTRY)
                entry_index <= entry_index + 8'd1;
            if (s3_hit_time) begin
                time_phase <= !time_phase;
                if (time_phase)
                    time_active <= 1'b0;
            end
            if (s3_check) begin
                entry_fits <= s3_entry_fits;
                key_target <= s3_key_next;
            end
            if (s3_group) begin
                field_zero   <= ~s3_fits & ~s3_const;
                field_need   <= s3_fits & ~s3_const;
            end
            if (s3_clear) begin
                key_active   <= 1'b0;
                key_phase    <= 2'd0;
                late_active  <= 1'b0;
                late_seen    <= 1'b0;
                emit_pending <= 1'b0;
                time_active  <= 1'b0;
                field_taken  <= 6'd0;
            end
            if (s3_load) begin
                time_target  <= s3_time_target;
                time_active  <= s3_row_group && s3_time_room;
                time_phase   <= 1'b0;
                key_target   <= s3_key_first;
                entry_room   <= s3_room;
                key_group    <= s3_row_group;
                key_active   <= s3_row_group;
                key_phase    <= 2'd0;
                late_active  <= 1'b0;
                late_seen    <= 1'b0;
                emit_pending <= 1'b0;
                field_taken  <= 6'd0;
                field_zero   <= 6'd0;
                field_format <= s3_row_format;
            end
            field_active <= active_next;
        end
    end

endmodule
