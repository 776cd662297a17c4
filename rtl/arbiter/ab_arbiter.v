// ============================================================================
// ab_arbiter.v  A/B line arbiter, gap detector and standby buffer
// ============================================================================

module ab_arbiter #(
    parameter CHANNEL = 0
) (
    input  wire        decode_clk,
    input  wire        decode_rst,

    // Line A
    input  wire        lineA_valid,
    output wire        lineA_ready,
    input  wire [31:0] lineA_data,
    input  wire [2:0]  lineA_bytes,
    input  wire        lineA_first,
    input  wire        lineA_end,
    input  wire [1:0]  lineA_status,
    input  wire [31:0] lineA_time,
    input  wire        lineA_up,

    // Line B
    input  wire        lineB_valid,
    output wire        lineB_ready,
    input  wire [31:0] lineB_data,
    input  wire [2:0]  lineB_bytes,
    input  wire        lineB_first,
    input  wire        lineB_end,
    input  wire [1:0]  lineB_status,
    input  wire [31:0] lineB_time,
    input  wire        lineB_up,

    // Context 0, first copies of line A
    output wire        ctx0_valid,
    input  wire        ctx0_ready,
    output wire [31:0] ctx0_data,
    output wire [2:0]  ctx0_bytes,
    output wire        ctx0_first,
    output wire        ctx0_end,
    output wire [1:0]  ctx0_status,
    output wire [31:0] ctx0_seq,
    output wire        ctx0_line,
    output wire [31:0] ctx0_time,

    // Context 1, first copies of line B
    output wire        ctx1_valid,
    input  wire        ctx1_ready,
    output wire [31:0] ctx1_data,
    output wire [2:0]  ctx1_bytes,
    output wire        ctx1_first,
    output wire        ctx1_end,
    output wire [1:0]  ctx1_status,
    output wire [31:0] ctx1_seq,
    output wire        ctx1_line,
    output wire [31:0] ctx1_time,

    // Context 2, reissues
    output wire        ctx2_valid,
    input  wire        ctx2_ready,
    output wire [31:0] ctx2_data,
    output wire [2:0]  ctx2_bytes,
    output wire        ctx2_first,
    output wire        ctx2_end,
    output wire [1:0]  ctx2_status,
    output wire [31:0] ctx2_seq,
    output wire        ctx2_line,
    output wire [31:0] ctx2_time,

    // Events
    output wire        evt_valid,
    input  wire        evt_ready,
    output wire [2:0]  evt_kind,
    output wire [31:0] evt_seq,
    output wire [31:0] evt_count,

    // Configuration
    input  wire        cfg_valid,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_data,

    output reg  [12:0] stat
);

    localparam [15:0] BASE = 16'h0200 + 16'h0020 * CHANNEL;

    localparam [4:0] REG_SILENCE = 5'h00;
    localparam [4:0] REG_GAP     = 5'h01;
    localparam [4:0] REG_RUN     = 5'h02;
    localparam [4:0] REG_ENABLE  = 5'h03;

    localparam [1:0] ROLE_NONE    = 2'd0;
    localparam [1:0] ROLE_FIRST   = 2'd1;
    localparam [1:0] ROLE_STANDBY = 2'd2;
    localparam [1:0] ROLE_DROP    = 2'd3;

    localparam [1:0] SLOT_FREE    = 2'd0;
    localparam [1:0] SLOT_FILLING = 2'd1;
    localparam [1:0] SLOT_HELD    = 2'd2;
    localparam [1:0] SLOT_QUEUED  = 2'd3;

    localparam [1:0] EV_HEADER = 2'd0;
    localparam [1:0] EV_END    = 2'd1;
    localparam [1:0] EV_SCAN   = 2'd2;

    localparam STAT_FIRST_A  = 0;
    localparam STAT_FIRST_B  = 1;
    localparam STAT_STORED   = 2;
    localparam STAT_DISCARD  = 3;
    localparam STAT_REISSUE  = 4;
    localparam STAT_GAP      = 5;
    localparam STAT_DEMOTE   = 6;
    localparam STAT_FAILOVER = 7;
    localparam STAT_RESET    = 8;
    localparam STAT_FULL     = 9;
    localparam STAT_BAD      = 10;
    localparam STAT_OVERFLOW = 11;
    localparam STAT_EVT_DROP = 12;

    integer k;
    integer slot_index;
    integer pick_index;

    wire clk = decode_clk;
    wire rst = decode_rst;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg [15:0] silence_limit;
    reg [23:0] gap_timeout;
    reg [7:0]  run_length;
    reg [2:0]  enables;

    wire hit = cfg_valid && (cfg_addr[15:5] == BASE[15:5]);

    // Register fields are at most 24 bits wide
    wire unused_cfg_bits = ^cfg_data[31:24];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            silence_limit <= 16'd256;
            gap_timeout   <= 24'd9375;
            run_length    <= 8'd16;
            enables       <= 3'b111;
        end else if (hit) begin
            case (cfg_addr[4:0])
                REG_SILENCE: silence_limit <= cfg_data[15:0];
                REG_GAP:     gap_timeout   <= cfg_data[23:0];
                REG_RUN:     run_length    <= cfg_data[7:0];
                REG_ENABLE:  enables       <= cfg_data[2:0];
                default: ;
            endcase
        end
    end

    wire [1:0] live = {lineB_up && enables[1], lineA_up && enables[0]};
    wire       demotion_on = enables[2];

    // ------------------------------------------------------------------------
    // Lines
    // ------------------------------------------------------------------------
    wire [1:0]  event_req;
    wire [1:0]  event_header;
    wire [1:0]  header_req;
    wire [31:0] event_seq    [0:1];
    wire [1:0]  event_status [0:1];
    wire [9:0]  event_count  [0:1];
    wire [1:0]  event_abort;
    reg  [1:0]  event_ack;
    wire [1:0]  role_valid;
    wire [1:0]  role_value;
    wire [1:0]  role_slot;
    reg  [1:0]  role_drop;
    wire [1:0]  write_valid;
    wire [1:0]  write_taken;
    wire [10:0] write_addr   [0:1];
    wire [33:0] write_data   [0:1];
    wire [1:0]  overflow;

    ab_line line_a (
        .clk           (clk),
        .rst           (rst),
        .line_valid    (lineA_valid),
        .line_ready    (lineA_ready),
        .line_data     (lineA_data),
        .line_bytes    (lineA_bytes),
        .line_first    (lineA_first),
        .line_end      (lineA_end),
        .line_status   (lineA_status),
        .line_time     (lineA_time),
        .line_up       (lineA_up),
        .line_on       (enables[0]),
        .silence_limit (silence_limit),
        .event_req     (event_req[0]),
        .event_header  (event_header[0]),
        .header_req    (header_req[0]),
        .event_seq     (event_seq[0]),
        .event_status  (event_status[0]),
        .event_count   (event_count[0]),
        .event_abort   (event_abort[0]),
        .event_ack     (event_ack[0]),
        .role_valid    (role_valid[0]),
        .role          (role_value),
        .role_slot     (role_slot),
        .role_drop     (role_drop[0]),
        .ctx_valid     (ctx0_valid),
        .ctx_ready     (ctx0_ready),
        .ctx_data      (ctx0_data),
        .ctx_bytes     (ctx0_bytes),
        .ctx_first     (ctx0_first),
        .ctx_end       (ctx0_end),
        .ctx_status    (ctx0_status),
        .ctx_seq       (ctx0_seq),
        .ctx_time      (ctx0_time),
        .write_valid   (write_valid[0]),
        .write_taken   (write_taken[0]),
        .write_addr    (write_addr[0]),
        .write_data    (write_data[0]),
        .overflow_stat (overflow[0])
    );

    ab_line line_b (
        .clk           (clk),
        .rst           (rst),
        .line_valid    (lineB_valid),
        .line_ready    (lineB_ready),
        .line_data     (lineB_data),
        .line_bytes    (lineB_bytes),
        .line_first    (lineB_first),
        .line_end      (lineB_end),
        .line_status   (lineB_status),
        .line_time     (lineB_time),
        .line_up       (lineB_up),
        .line_on       (enables[1]),
        .silence_limit (silence_limit),
        .event_req     (event_req[1]),
        .event_header  (event_header[1]),
        .header_req    (header_req[1]),
        .event_seq     (event_seq[1]),
        .event_status  (event_status[1]),
        .event_count   (event_count[1]),
        .event_abort   (event_abort[1]),
        .event_ack     (event_ack[1]),
        .role_valid    (role_valid[1]),
        .role          (role_value),
        .role_slot     (role_slot),
        .role_drop     (role_drop[1]),
        .ctx_valid     (ctx1_valid),
        .ctx_ready     (ctx1_ready),
        .ctx_data      (ctx1_data),
        .ctx_bytes     (ctx1_bytes),
        .ctx_first     (ctx1_first),
        .ctx_end       (ctx1_end),
        .ctx_status    (ctx1_status),
        .ctx_seq       (ctx1_seq),
        .ctx_time      (ctx1_time),
        .write_valid   (write_valid[1]),
        .write_taken   (write_taken[1]),
        .write_addr    (write_addr[1]),
        .write_data    (write_data[1]),
        .overflow_stat (overflow[1])
    );

    assign ctx0_line = 1'b0;
    assign ctx1_line = 1'b1;

    // ------------------------------------------------------------------------
    // Standby slots and buffer
    // ------------------------------------------------------------------------
    reg  [1:0]  slot_state [0:3];
    reg  [3:0]  slot_line;
    reg  [31:0] slot_seq   [0:3];
    reg  [9:0]  slot_count [0:3];
    reg  [3:0]  slot_first_failed;
    reg  [1:0]  newest_held;
    reg  [1:0]  newest_slot  [0:1];
    reg         reissue_push;
    reg  [1:0]  reissue_slot;
    wire        release_valid;
    wire [1:0]  release_slot;

    ab_standby standby (
        .clk           (clk),
        .rst           (rst),
        .a_write_valid (write_valid[0]),
        .a_write_taken (write_taken[0]),
        .a_write_addr  (write_addr[0]),
        .a_write_data  (write_data[0]),
        .b_write_valid (write_valid[1]),
        .b_write_taken (write_taken[1]),
        .b_write_addr  (write_addr[1]),
        .b_write_data  (write_data[1]),
        .reissue_push  (reissue_push),
        .reissue_slot  (reissue_slot),
        .slot_count    ({slot_count[3], slot_count[2], slot_count[1], slot_count[0]}),
        .slot_line     (slot_line),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .ctx_valid     (ctx2_valid),
        .ctx_ready     (ctx2_ready),
        .ctx_data      (ctx2_data),
        .ctx_bytes     (ctx2_bytes),
        .ctx_first     (ctx2_first),
        .ctx_end       (ctx2_end),
        .ctx_status    (ctx2_status),
        .ctx_seq       (ctx2_seq),
        .ctx_line      (ctx2_line),
        .ctx_time      (ctx2_time)
    );

    // ------------------------------------------------------------------------
    // Event register
    // ------------------------------------------------------------------------
    // One event waits here for the packer. The scan writes at most one event
    // per pass and holds off while one waits, so no queue is needed.
    reg         evt_push;
    reg  [64:0] evt_word;
    reg         evt_pending;
    wire        evt_room = !evt_pending;

    always @(posedge clk or posedge rst) begin
        if (rst)
            evt_pending <= 1'b0;
        else if (evt_push)
            evt_pending <= 1'b1;
        else if (evt_ready)
            evt_pending <= 1'b0;
    end

    assign evt_valid = evt_pending && !rst;
    assign evt_kind  = evt_word[64] ? 3'd4 : 3'd3;
    assign evt_seq   = evt_word[63:32];
    assign evt_count = evt_word[31:0];

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------
    reg         synced;
    reg  [31:0] expected;
    reg  [15:0] window_stale;
    reg  [1:0]  last_valid;
    reg  [31:0] last_seq     [0:1];
    reg  [1:0]  inflight_valid;
    reg  [31:0] inflight_seq [0:1];
    reg  [1:0]  failed_valid;
    reg  [31:0] failed_seq   [0:1];
    reg  [1:0]  copy_role    [0:1];
    reg  [1:0]  copy_slot    [0:1];
    reg  [1:0]  demoted;
    reg  [7:0]  good_run;
    reg         run_open;
    reg  [31:0] run_seq;
    reg  [6:0]  run_count;
    reg         reset_pending;
    reg  [31:0] reset_seq;
    reg  [23:0] wait_timer;
    reg         wait_timed;
    reg         reach_valid;
    reg  [31:0] reach_seq;

    // ------------------------------------------------------------------------
    // Pick and look
    // ------------------------------------------------------------------------
    // One event at a time in four cycles (pick, look, decide, act), so every
    // decision sees the state that the previous act left.
    localparam [1:0] PHASE_PICK   = 2'd0;
    localparam [1:0] PHASE_LOOK   = 2'd1;
    localparam [1:0] PHASE_DECIDE = 2'd2;
    localparam [1:0] PHASE_ACT    = 2'd3;

    reg  [1:0]  phase;
    reg         pick_b;
    reg  [1:0]  ev_kind;
    reg         ev_line;
    reg  [31:0] ev_seq;
    reg  [1:0]  ev_status;
    reg  [9:0]  ev_count;
    reg         ev_abort;

    reg         c_near;
    reg         c_behind;
    reg  [1:0]  c_inflight;
    reg  [1:0]  c_failed;
    reg  [1:0]  c_passed;
    reg  [3:0]  c_slot;
    reg         c_done;
    reg         c_timer_out;
    reg         c_full;
    reg         c_far;

    wire take_a = event_req[0] && (!event_req[1] || !pick_b);
    wire take_b = event_req[1] && !take_a;

    // Header first
    // A waiting header is taken straight into look in place of a scan, or at
    // pick when no end waits, so a first beat is held for two control cycles
    // only. A scan dropped this way has changed nothing yet and is repeated.
    // Line A goes first when both headers wait, which keeps the number
    // select two levels deep.
    wire [1:0]  header_wait = header_req;
    wire        end_wait    = |(event_req & ~event_header);
    wire        fast_b      = !header_wait[0];
    wire        scan_early  = (ev_kind == EV_SCAN) && (phase == PHASE_LOOK || phase == PHASE_DECIDE);
    wire        fast_take   = (|header_wait) && (scan_early || (phase == PHASE_PICK && !end_wait));

    // The compares take a waiting header's number unless the look in
    // progress belongs to a line event, so the select stays off the
    // fast_take logic
    reg         look_own;
    wire [31:0] header_seq  = header_wait[0] ? event_seq[0] : event_seq[1];
    wire [31:0] look_seq    = (!look_own && (|header_wait)) ? header_seq : ev_seq;

    // Window of settled packets
    // Bit n of word w is packet 4w + n modulo 64, in LUT RAM. A word marked
    // stale reads as zero, so a restart clears the whole window in one cycle.
    reg  [3:0] window_ram [0:15];
    reg        window_write;
    reg  [3:0] window_data;
    wire [3:0] window_index = ev_seq[5:2];
    wire [3:0] window_word  = window_stale[window_index] ? 4'd0 : window_ram[window_index];
    wire [3:0] window_bit   = 4'd1 << ev_seq[1:0];

    // Look reads its own copy of the window, so the header select stays out
    // of the window update
    wire [3:0] look_index   = look_seq[5:2];
    wire [3:0] look_word    = window_stale[look_index] ? 4'd0 : window_ram[look_index];
    wire [3:0] look_bit     = 4'd1 << look_seq[1:0];

    // Packet E + 63 shares its bit with E - 1, which the scan cleared
    wire [5:0] last_place   = expected[5:0] - 6'd1;
    wire [3:0] last_index   = last_place[5:2];
    wire [3:0] last_word    = window_stale[last_index] ? 4'd0 : window_ram[last_index];
    wire       window_full  = last_word[last_place[1:0]];

    // A header at E + 63 or E + 64 also fills the window, so that E moves
    // on before that copy ends and a lost or failed E + 63 cannot lead to a
    // restart that discards the held copies behind E
    wire [31:0] reach_delta = reach_seq - expected;
    wire        reach_full  = reach_valid && (reach_delta == 32'd63 || reach_delta == 32'd64);

    always @(posedge clk) begin
        if (window_write)
            window_ram[window_index] <= window_data;
    end

    always @(*) begin
        event_ack = 2'b00;
        if (fast_take) begin
            event_ack[0] = !fast_b;
            event_ack[1] = fast_b;
        end else if (phase == PHASE_PICK) begin
            event_ack[0] = take_a;
            event_ack[1] = take_b;
        end
    end

    wire [31:0] delta   = look_seq - expected;
    wire [31:0] ahead_a = last_seq[0] - look_seq;
    wire [31:0] ahead_b = last_seq[1] - look_seq;
    wire        reached_a = (ahead_a < 32'h80000000);
    wire        reached_b = (ahead_b < 32'h80000000);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase       <= PHASE_PICK;
            look_own    <= 1'b0;
            pick_b      <= 1'b0;
            ev_kind     <= EV_SCAN;
            ev_line     <= 1'b0;
            ev_seq      <= 32'd0;
            ev_status   <= 2'd0;
            ev_count    <= 10'd0;
            ev_abort    <= 1'b0;
            c_near      <= 1'b0;
            c_behind    <= 1'b0;
            c_inflight  <= 2'b00;
            c_failed    <= 2'b00;
            c_passed    <= 2'b00;
            c_slot      <= 4'd0;
            c_done      <= 1'b0;
            c_timer_out <= 1'b0;
            c_full      <= 1'b0;
            c_far       <= 1'b0;
        end else begin
            phase    <= fast_take ? PHASE_DECIDE : phase + 2'd1;
            look_own <= (phase == PHASE_PICK) && !fast_take && (take_a || take_b);

            if (fast_take) begin
                pick_b    <= !fast_b;
                ev_line   <= fast_b;
                ev_kind   <= EV_HEADER;
                ev_seq    <= event_seq[fast_b];
                ev_status <= event_status[fast_b];
                ev_count  <= event_count[fast_b];
                ev_abort  <= event_abort[fast_b];
            end else if (phase == PHASE_PICK) begin
                if (take_a || take_b) begin
                    pick_b    <= take_a;
                    ev_line   <= take_b;
                    ev_kind   <= event_header[take_b] ? EV_HEADER : EV_END;
                    ev_seq    <= event_seq[take_b];
                    ev_status <= event_status[take_b];
                    ev_count  <= event_count[take_b];
                    ev_abort  <= event_abort[take_b];
                end else begin
                    ev_kind <= EV_SCAN;
                    ev_seq  <= expected;
                end
            end

            if (phase == PHASE_LOOK || fast_take) begin
                c_near      <= (delta < 32'd64);
                c_behind    <= (delta >= 32'hFFFFFFC0);
                c_inflight  <= {inflight_valid[1] && inflight_seq[1] == look_seq,
                                inflight_valid[0] && inflight_seq[0] == look_seq};
                c_failed    <= {failed_valid[1] && failed_seq[1] == look_seq,
                                failed_valid[0] && failed_seq[0] == look_seq};
                c_passed    <= {last_valid[1] && reached_b, last_valid[0] && reached_a};
                c_done      <= |(look_word & look_bit);
                c_timer_out <= (wait_timer >= gap_timeout);
                c_full      <= window_full || reach_full;
                c_far       <= (delta == 32'd63) || (delta == 32'd64);
                for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1)
                    c_slot[slot_index] <= (slot_seq[slot_index] == look_seq);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decide
    // ------------------------------------------------------------------------
    localparam [2:0] SCAN_NONE    = 3'd0;
    localparam [2:0] SCAN_FLUSH   = 3'd1;
    localparam [2:0] SCAN_ADVANCE = 3'd2;
    localparam [2:0] SCAN_GAP     = 3'd3;
    localparam [2:0] SCAN_REISSUE = 3'd4;
    localparam [2:0] SCAN_TIMED   = 3'd5;
    localparam [2:0] SCAN_WAIT    = 3'd6;

    function [1:0] lowest;
        input [3:0] bits;
        begin
            lowest = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : 2'd0;
        end
    endfunction

    wire me    = ev_line;
    wire other = !ev_line;

    reg  [3:0] mate;
    reg  [3:0] mate_held;
    reg  [3:0] here_filling;
    reg  [3:0] here_held;
    reg  [3:0] slot_free;

    always @(*) begin
        for (pick_index = 0; pick_index < 4; pick_index = pick_index + 1) begin
            slot_free[pick_index]    = (slot_state[pick_index] == SLOT_FREE);
            here_filling[pick_index] = c_slot[pick_index] && (slot_state[pick_index] == SLOT_FILLING);
            here_held[pick_index]    = c_slot[pick_index] && (slot_state[pick_index] == SLOT_HELD);
            mate[pick_index]         = (here_filling[pick_index] || here_held[pick_index]) && (slot_line[pick_index] == other);
            mate_held[pick_index]    = here_held[pick_index] && (slot_line[pick_index] == other);
        end
    end

    wire       in_window  = synced && c_near;
    wire       is_old     = synced && c_behind;
    wire       resolved   = is_old || (in_window && c_done);
    // A packet whose failed first copy still has its standby copy arriving
    // waits for that copy. A repeat of it is kept in a second slot and is
    // reissued only if that copy ends bad.
    wire       repairing  = |(here_filling & slot_first_failed);
    wire       closed     = resolved || repairing;
    wire       own_kept   = |((here_filling | here_held) & ~mate);
    wire       good       = (ev_status == 2'd0);
    wire [1:0] role       = copy_role[me];
    wire [1:0] own_slot   = copy_slot[me];
    wire [1:0] held_index = lowest(here_held);
    wire       held_line  = slot_line[held_index];

    // A demoted line's copy is kept back only while the other line's copy
    // can still go first. With every slot in use it goes first instead,
    // because it may be the only copy of its packet.
    wire header_backup = live[me] && c_inflight[other];
    wire header_repeat = live[me] && !resolved && repairing && !own_kept;
    wire header_keep   = live[me] && !closed && demoted[me] && demotion_on &&
                         live[other] && !(|mate);
    wire header_first  = live[me] && !c_inflight[other] && !closed &&
                         !(header_keep && (|slot_free));

    wire [1:0] header_role = header_first ? ROLE_FIRST :
                             ((header_backup || header_repeat || header_keep) && (|slot_free)) ?
                             ROLE_STANDBY : ROLE_DROP;

    // A held copy also leaves once its own line has ended a later copy good,
    // because a line whose upstream stops with its PHY up is neither down
    // nor passing, and the copy would otherwise wait for GAP_TIMEOUT. A full
    // window releases E like the timer, so that the next pass cannot restart
    // the numbering and discard the held copies behind E.
    wire overtaken  = !(newest_held[held_line] && newest_slot[held_line] == held_index);
    wire waited     = c_timer_out || c_full;
    wire scan_issue = c_passed[!held_line] || !live[!held_line] || overtaken ||
                      slot_first_failed[held_index] || waited;

    // One line's pass makes E a gap only when the other line is down, the
    // wait timer has run out or the window is full
    wire scan_gap   = (&c_passed) || (c_passed[0] && !live[1]) || (c_passed[1] && !live[0]) ||
                      ((|c_passed) && c_timer_out) || c_full;

    reg  [2:0] d_scan;
    reg  [1:0] d_role;
    reg        d_commit;
    reg        d_reset;
    reg        d_reissue;
    reg  [1:0] d_reissue_slot;
    reg  [1:0] d_demote;
    reg  [1:0] d_promote;
    reg        d_hold;
    reg        d_free_own;
    reg        d_discard;
    reg        d_full;
    reg  [3:0] d_drop_mates;
    reg  [3:0] d_fail_mates;
    reg  [1:0] d_free_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            d_scan         <= SCAN_NONE;
            d_role         <= ROLE_DROP;
            d_commit       <= 1'b0;
            d_reset        <= 1'b0;
            d_reissue      <= 1'b0;
            d_reissue_slot <= 2'd0;
            d_demote       <= 2'b00;
            d_promote      <= 2'b00;
            d_hold         <= 1'b0;
            d_free_own     <= 1'b0;
            d_discard      <= 1'b0;
            d_full         <= 1'b0;
            d_drop_mates   <= 4'd0;
            d_fail_mates   <= 4'd0;
            d_free_index   <= 2'd0;
        end else if (phase == PHASE_DECIDE) begin
            d_scan         <= SCAN_NONE;
            d_role         <= ROLE_DROP;
            d_commit       <= 1'b0;
            d_reissue      <= 1'b0;
            d_reissue_slot <= own_slot;
            d_demote       <= 2'b00;
            d_promote      <= 2'b00;
            d_hold         <= 1'b0;
            d_free_own     <= 1'b0;
            d_discard      <= 1'b0;
            d_full         <= 1'b0;
            d_drop_mates   <= 4'd0;
            d_fail_mates   <= 4'd0;
            d_free_index   <= lowest(slot_free);

            case (ev_kind)
                EV_HEADER: begin
                    d_role    <= header_role;
                    d_full    <= (header_backup || header_repeat) && !(|slot_free);
                    d_discard <= live[me] && closed && !c_inflight[other] && !header_repeat;
                end

                EV_END: begin
                    if (role == ROLE_FIRST) begin
                        if (good) begin
                            d_commit     <= 1'b1;
                            d_drop_mates <= here_filling | here_held;
                            d_discard    <= |(here_filling | here_held);
                            d_demote[other] <= c_failed[other];
                        end else begin
                            d_fail_mates <= mate;
                            if (|mate_held) begin
                                d_commit       <= 1'b1;
                                d_reissue      <= 1'b1;
                                d_reissue_slot <= lowest(mate_held);
                                d_drop_mates   <= (here_filling | here_held) &
                                                  ~(4'd1 << lowest(mate_held));
                                d_demote[me]   <= 1'b1;
                            end
                        end
                    end else if (role == ROLE_STANDBY && slot_state[own_slot] == SLOT_FILLING) begin
                        if (!good || resolved) begin
                            d_free_own <= 1'b1;
                            d_discard  <= good;

                            // Repeat takes the place of a failed repair
                            if (!good && slot_first_failed[own_slot]) begin
                                d_fail_mates <= mate;
                                if (|mate_held) begin
                                    d_commit       <= 1'b1;
                                    d_reissue      <= 1'b1;
                                    d_reissue_slot <= lowest(mate_held);
                                    d_demote[me]   <= c_failed[me];
                                end
                            end
                        end else if (slot_first_failed[own_slot]) begin
                            d_commit        <= 1'b1;
                            d_reissue       <= 1'b1;
                            d_drop_mates    <= (here_filling | here_held) & ~(4'd1 << own_slot);
                            d_demote[other] <= c_failed[other];
                        end else begin
                            d_hold <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (reset_pending) begin
                        if (evt_room)
                            d_scan <= SCAN_FLUSH;
                    end else if (synced && evt_room) begin
                        if (c_done)
                            d_scan <= SCAN_ADVANCE;
                        else if ((|c_inflight) || (|here_filling))
                            d_scan <= SCAN_WAIT;
                        else if (|here_held) begin
                            if (scan_issue) begin
                                d_scan          <= SCAN_REISSUE;
                                d_commit        <= 1'b1;
                                d_reissue       <= 1'b1;
                                d_reissue_slot  <= held_index;
                                d_drop_mates    <= (here_filling | here_held) &
                                                   ~(4'd1 << held_index);
                                d_demote[!held_line] <= slot_first_failed[held_index];

                                // The held copy is the only good copy of E, so
                                // the other line has lost it. The demotion ends,
                                // because every later copy kept back would become
                                // a queued reissue holding a slot for the token.
                                d_promote[held_line] <= 1'b1;
                            end else begin
                                d_scan <= SCAN_TIMED;
                            end
                        end else if (scan_gap)
                            d_scan <= SCAN_GAP;
                        else if (c_passed[0] != c_passed[1])
                            d_scan <= SCAN_TIMED;
                        else
                            d_scan <= SCAN_WAIT;
                    end
                end
            endcase

            d_reset <= 1'b0;
            if (ev_kind != EV_HEADER)
                d_reset <= !in_window && !is_old;
        end
    end

    // ------------------------------------------------------------------------
    // Act
    // ------------------------------------------------------------------------
    wire act          = (phase == PHASE_ACT);

    // A first copy of a line that is not demoted is told in decide, so its
    // first beat leaves while the control acts. Every other role is given in
    // act, and a line already past its header ignores the second strobe.
    wire early_first  = (phase == PHASE_DECIDE) && live[me] && !c_inflight[other] &&
                        !closed && !demoted[me];

    assign role_valid = {2{ev_kind == EV_HEADER && (act || early_first)}} & {ev_line, !ev_line};
    assign role_value = act ? d_role : ROLE_FIRST;
    assign role_slot  = d_free_index;
    wire commit_reset = d_commit && d_reset;
    wire scan_move    = (d_scan == SCAN_ADVANCE) || (d_scan == SCAN_GAP);
    wire close_run    = run_open && (d_scan == SCAN_FLUSH || d_scan == SCAN_ADVANCE ||
                                     d_scan == SCAN_REISSUE || d_scan == SCAN_TIMED ||
                                     d_scan == SCAN_WAIT);

    // The scan clears the bit of the expected packet as it moves past it, so
    // the bit is free for the packet 64 numbers later
    always @(*) begin
        window_write = 1'b0;
        window_data  = window_word | window_bit;
        if (act) begin
            if (commit_reset) begin
                window_write = 1'b1;
                window_data  = window_bit;
            end else if (d_commit && in_window) begin
                window_write = 1'b1;
            end else if (ev_kind == EV_SCAN && scan_move) begin
                window_write = 1'b1;
                window_data  = window_word & ~window_bit;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            synced            <= 1'b0;
            expected          <= 32'd0;
            window_stale      <= 16'hFFFF;
            last_valid        <= 2'b00;
            inflight_valid    <= 2'b00;
            failed_valid      <= 2'b00;
            demoted           <= 2'b00;
            run_open          <= 1'b0;
            run_seq           <= 32'd0;
            run_count         <= 7'd0;
            reset_pending     <= 1'b0;
            reset_seq         <= 32'd0;
            wait_timer        <= 24'd0;
            wait_timed        <= 1'b0;
            reach_valid       <= 1'b0;
            reach_seq         <= 32'd0;
            good_run          <= 8'd0;
            slot_line         <= 4'd0;
            slot_first_failed <= 4'd0;
            newest_held       <= 2'b00;
            newest_slot[0]    <= 2'd0;
            newest_slot[1]    <= 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                slot_state[k] <= SLOT_FREE;
                slot_seq[k]   <= 32'd0;
                slot_count[k] <= 10'd0;
            end
            for (k = 0; k < 2; k = k + 1) begin
                last_seq[k]     <= 32'd0;
                inflight_seq[k] <= 32'd0;
                failed_seq[k]   <= 32'd0;
                copy_role[k]    <= ROLE_NONE;
                copy_slot[k]    <= 2'd0;
            end
            role_drop    <= 2'b00;
            reissue_push <= 1'b0;
            reissue_slot <= 2'd0;
            evt_push     <= 1'b0;
            evt_word     <= 65'd0;
            stat         <= 13'd0;
        end else begin
            role_drop    <= 2'b00;
            reissue_push <= 1'b0;
            evt_push     <= 1'b0;
            stat         <= 13'd0;
            stat[STAT_OVERFLOW] <= |overflow;

            if (release_valid)
                slot_state[release_slot] <= SLOT_FREE;

            if (wait_timed && wait_timer != 24'hFFFFFF)
                wait_timer <= wait_timer + 24'd1;

            if (act) begin
                // New numbering: every copy kept under the old one goes, and
                // the slot that this act queues is set again further down
                if (commit_reset) begin
                    synced        <= 1'b1;
                    expected      <= ev_seq;
                    window_stale  <= 16'hFFFF;
                    wait_timer    <= 24'd0;
                    wait_timed    <= 1'b0;
                    reach_valid   <= 1'b0;
                    last_valid    <= 2'b00;
                    reset_pending <= 1'b1;
                    reset_seq     <= ev_seq;
                    if (reset_pending)
                        stat[STAT_EVT_DROP] <= 1'b1;
                    for (k = 0; k < 4; k = k + 1)
                        if (slot_state[k] == SLOT_FILLING || slot_state[k] == SLOT_HELD) begin
                            slot_state[k] <= SLOT_FREE;
                            if (slot_state[k] == SLOT_FILLING) begin
                                role_drop[slot_line[k]] <= 1'b1;
                                copy_role[slot_line[k]] <= ROLE_DROP;
                            end
                        end
                end

                // The packet that restarts the numbering is marked done at
                // the new expected number, so the scan steps over it
                if (window_write)
                    window_stale[window_index] <= 1'b0;

                case (ev_kind)
                    // Header of a copy
                    EV_HEADER: begin
                        if (synced && c_far && live[me]) begin
                            reach_valid <= 1'b1;
                            reach_seq   <= ev_seq;
                        end

                        copy_role[me]  <= d_role;
                        copy_slot[me]  <= d_free_index;
                        stat[STAT_FULL]    <= d_full;
                        stat[STAT_DISCARD] <= d_discard;
                        if (d_role == ROLE_FIRST) begin
                            inflight_valid[me] <= 1'b1;
                            inflight_seq[me]   <= ev_seq;
                            stat[me ? STAT_FIRST_B : STAT_FIRST_A] <= 1'b1;
                        end
                        if (d_role == ROLE_STANDBY) begin
                            slot_state[d_free_index]        <= SLOT_FILLING;
                            slot_line[d_free_index]         <= me;
                            slot_seq[d_free_index]          <= ev_seq;
                            slot_first_failed[d_free_index] <= c_failed[other] && !c_inflight[other] &&
                                                               !repairing;
                            stat[STAT_STORED] <= 1'b1;
                        end
                    end

                    // End of a copy
                    EV_END: begin
                        copy_role[me]       <= ROLE_NONE;
                        stat[STAT_FAILOVER] <= ev_abort;
                        stat[STAT_DISCARD]  <= d_discard;

                        // A line that is down or out of use passes nothing
                        if (good && !c_passed[me] && live[me]) begin
                            last_valid[me] <= 1'b1;
                            last_seq[me]   <= ev_seq;
                        end

                        // Newest good end of the line, and whether it was held
                        if (good && live[me]) begin
                            newest_held[me] <= d_hold;
                            newest_slot[me] <= own_slot;
                        end

                        // One run counter serves both lines, because the
                        // two are never demoted together
                        if (demoted[me] && live[me]) begin
                            if (!good)
                                good_run <= 8'd0;
                            else if (good_run + 8'd1 >= run_length) begin
                                demoted[me]  <= 1'b0;
                                good_run <= 8'd0;
                            end else
                                good_run <= good_run + 8'd1;
                        end

                        if (role == ROLE_FIRST) begin
                            inflight_valid[me] <= 1'b0;
                            if (!good) begin
                                failed_valid[me] <= 1'b1;
                                failed_seq[me]   <= ev_seq;
                            end
                            if (d_demote[other])
                                failed_valid[other] <= 1'b0;
                        end

                        for (k = 0; k < 4; k = k + 1)
                            if (d_fail_mates[k])
                                slot_first_failed[k] <= 1'b1;

                        if (role == ROLE_STANDBY) begin
                            slot_count[own_slot] <= ev_count;
                            stat[STAT_BAD] <= d_free_own && !good;
                            if (d_free_own)
                                slot_state[own_slot] <= SLOT_FREE;
                            if (d_hold)
                                slot_state[own_slot] <= SLOT_HELD;
                        end
                    end

                    // Scan at the expected packet
                    default: begin
                        if (close_run || d_scan == SCAN_FLUSH) begin
                            evt_push <= 1'b1;
                            evt_word <= run_open ? {1'b0, run_seq, 25'd0, run_count} :
                                                   {1'b1, reset_seq, 32'd0};
                            stat[run_open ? STAT_GAP : STAT_RESET] <= 1'b1;
                            run_open <= 1'b0;
                            if (!run_open)
                                reset_pending <= 1'b0;
                        end

                        if (d_scan == SCAN_GAP) begin
                            run_open  <= 1'b1;
                            run_seq   <= run_open ? run_seq : expected;
                            run_count <= run_open ? run_count + 7'd1 : 7'd1;
                        end

                        if (scan_move)
                            expected <= expected + 32'd1;

                        if (d_scan != SCAN_NONE && d_scan != SCAN_FLUSH) begin
                            wait_timed <= (d_scan == SCAN_TIMED);
                            if (d_scan != SCAN_TIMED)
                                wait_timer <= 24'd0;
                        end
                    end
                endcase

                // Other copies kept for a packet that is now settled
                for (k = 0; k < 4; k = k + 1)
                    if (d_drop_mates[k]) begin
                        slot_state[k] <= SLOT_FREE;
                        if (slot_state[k] == SLOT_FILLING) begin
                            role_drop[slot_line[k]] <= 1'b1;
                            copy_role[slot_line[k]] <= ROLE_DROP;
                        end
                    end

                // Reissue from the standby buffer
                if (d_reissue) begin
                    slot_state[d_reissue_slot] <= SLOT_QUEUED;
                    reissue_push       <= 1'b1;
                    reissue_slot       <= d_reissue_slot;
                    stat[STAT_REISSUE] <= 1'b1;
                end

                // Demotion ended by a scan release of a held copy
                if (|d_promote)
                    demoted <= demoted & ~d_promote;

                // Demotion of a line whose copy failed while the other was good
                if (demotion_on && (|d_demote)) begin
                    demoted             <= d_demote;
                    good_run            <= 8'd0;
                    stat[STAT_DEMOTE]   <= 1'b1;
                end
            end
        end
    end

endmodule
