// ============================================================================
// ring_manager.v  Lane queues, quotas, events and frame scheduling
// ============================================================================

module ring_manager (
    input  wire         link_clk,
    input  wire         link_rst,
    input  wire         reclaim,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [10:0]  desc_addr,
    input  wire [3:0]   desc_lane,
    input  wire [1:0]   desc_class,
    input  wire [15:0]  desc_mask,
    input  wire [1:0]   desc_channel,

    output wire         free_valid,
    input  wire         free_ready,
    output wire [10:0]  free_addr,

    output wire [7:0]   rd_en,
    output wire [87:0]  rd_addr,
    input  wire [511:0] rd_data,
    input  wire         rd_corrected,
    input  wire         rd_uncorrectable,

    input  wire         rdpos_valid,
    input  wire [3:0]   rdpos_lane,
    input  wire [31:0]  rdpos_count,

    output reg          frm_valid,
    input  wire         frm_ready,
    output reg  [2:0]   frm_type,
    output reg  [3:0]   frm_lane,
    output wire [511:0] frm_payload,

    output reg          tok_return,
    output reg          link_quiet,

    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,

    output wire [31:0]  status_pool,
    output wire [31:0]  status_lanes,
    output reg  [14:0]  stat
);

    localparam LANES          = 16;
    localparam DATA_LIMIT     = 2000;
    localparam STOP_CAP       = 32;
    localparam QUOTA_RESET    = 1024;
    localparam SIZE_RESET     = 1;
    localparam WAIT_RESET     = 16;
    localparam EVENTS_STOPPED = 16;
    localparam READ_LATENCY   = 5;
    localparam CREDIT_MAX     = 63;
    localparam PARK_GAP       = 14;
    localparam PARK_LIMIT     = 47;
    localparam LOAD_STEP      = 32;
    localparam LOAD_QUIET     = 160;
    localparam TRACKERS       = 3;

    localparam S_IDLE  = 2'd0;
    localparam S_READ  = 2'd1;
    localparam S_OFFER = 2'd2;

    localparam FL_IDLE  = 3'd0;
    localparam FL_NODE  = 3'd1;
    localparam FL_WAIT  = 3'd2;
    localparam FL_HOLD  = 3'd3;
    localparam FL_FETCH = 3'd4;

    integer k_pick, k_size, k_reset, k_win, k_cand;

    function [15:0] first_bit;
        input [15:0] bits;
        begin
            first_bit = bits & (~bits + 16'd1);
        end
    endfunction

    function [3:0] lowest;
        input [15:0] bits;
        reg   [15:0] one;
        begin
            one    = first_bit(bits);
            lowest = {|(one & 16'hFF00), |(one & 16'hF0F0), |(one & 16'hCCCC), |(one & 16'hAAAA)};
        end
    endfunction

    // population count as a tree of nibble counts
    function [2:0] nibble_ones;
        input [3:0] bits;
        begin
            nibble_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    function [4:0] ones;
        input [15:0] bits;
        reg   [3:0]  low;
        reg   [3:0]  high;
        begin
            low  = {1'b0, nibble_ones(bits[3:0])}  + {1'b0, nibble_ones(bits[7:4])};
            high = {1'b0, nibble_ones(bits[11:8])} + {1'b0, nibble_ones(bits[15:12])};
            ones = {1'b0, low} + {1'b0, high};
        end
    endfunction

    // ========================================================================
    // Configuration
    // ========================================================================
    wire        cfg_size  = cfg_valid && cfg_addr[15:4] == 12'h070;
    wire        cfg_quota = cfg_valid && cfg_addr[15:4] == 12'h071;
    wire        cfg_reset = cfg_valid && cfg_addr == 16'h0720;
    wire        cfg_wait  = cfg_valid && cfg_addr == 16'h0721;
    wire [4:0]  cfg_log2  = cfg_data[4:0] < 5'd1  ? 5'd1
                          : cfg_data[4:0] > 5'd20 ? 5'd20 : cfg_data[4:0];
    wire        unused_cfg = &{1'b0, cfg_data[31:16]};

    reg  [15:0] reset_pending;
    reg  [15:0] size_pending;
    reg  [7:0]  wait_limit;
    reg         initialized;

    // Quotas and ring sizes sit in LUT RAM, so a lane that was never
    // written reads the reset value through its written flag.
    reg  [10:0] quota_mem [0:15];
    reg  [15:0] quota_written;
    reg  [4:0]  size_mem [0:15];
    reg  [15:0] size_written;

    // The credit that a lane reset gives is kept beside the ring size, so
    // the reset does not compute it from the size behind the lane select.
    reg  [6:0]  reset_credit_mem [0:15];

    always @(posedge link_clk) begin
        if (cfg_quota)
            quota_mem[cfg_addr[3:0]] <= cfg_data[10:0];
        if (cfg_size) begin
            size_mem[cfg_addr[3:0]]         <= cfg_log2;
            reset_credit_mem[cfg_addr[3:0]] <= {cfg_log2 <= 5'd5, cfg_log2 > 5'd5 ? CREDIT_MAX[5:0] : 6'd1 << cfg_log2};
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            quota_written <= 16'd0;
            size_written  <= 16'd0;
            wait_limit    <= WAIT_RESET[7:0];
        end else begin
            if (cfg_quota)
                quota_written[cfg_addr[3:0]] <= 1'b1;
            if (cfg_wait)
                wait_limit <= cfg_data[7:0];
            if (cfg_size)
                size_written[cfg_addr[3:0]] <= 1'b1;
        end
    end

    // ========================================================================
    // Shared control signals
    // ========================================================================
    wire        data_add;
    wire        data_drop;
    reg         go_fresh;
    reg         go_park;
    reg  [5:0]  go_epoch;
    reg  [10:0] go_tail;

    wire        act_data;
    wire        act_event;
    reg         suc_pending;
    reg  [3:0]  suc_lane;
    reg  [1:0]  suc_wait;
    reg  [3:0]  suc_wait_lane;
    reg  [3:0]  suc_wait_lane2;
    reg  [10:0] suc_node;
    reg  [5:0]  suc_age;
    reg  [5:0]  suc_epoch;
    reg         suc_single;
    reg         suc_class;
    wire [23:0] link_out;

    reg         upd_valid;
    reg         upd_data;
    reg  [3:0]  upd_lane;
    reg         fetch_valid;
    reg  [10:0] fetch_node;

    reg         desc_held;
    reg  [10:0] desc_word;
    reg  [3:0]  desc_dest;
    reg  [15:0] desc_onehot;
    reg  [1:0]  desc_kind;
    reg  [15:0] desc_lanes;
    reg  [1:0]  desc_source;
    reg  [15:0] pending_lanes;
    reg  [15:0] pending_live;

    wire        event_alloc;
    wire [4:0]  event_slot;
    reg  [15:0] entry_lanes;
    reg  [15:0] place_lanes;
    reg  [4:0]  place_slot;

    wire        flush_start;
    wire [3:0]  flush_lane;
    reg  [3:0]  flush_pick;
    reg         flush_events;
    wire        count_from_flush;

    reg  [5:0]  stamp;
    wire        stamp_step;

    reg  [15:0]  winner;
    reg          winner_second;
    reg          pick_valid;
    reg          pick_event;
    reg  [3:0]   pick_lane;
    reg  [15:0]  pick_onehot;
    reg  [15:0]  pick_lanes;

    wire        take;
    reg         send_event;
    reg  [3:0]  send_lane;
    reg         offer_event;
    reg  [10:0] offer_word;

    // room pipeline result
    reg         room_write;
    reg  [3:0]  room_write_lane;
    reg  [5:0]  room_write_credit;
    reg  [5:0]  room_write_less;
    reg  [1:0]  room_write_some;
    reg         room_write_exact;
    reg  [5:0]  flush_credit;
    reg         flush_exact;
    reg  [3:0]  fold_lane;
    reg  [15:0] fold_onehot;
    reg         fold_go;
    reg  [3:0]  fold_amount;

    wire [LANES-1:0]    nonempty;
    wire [LANES-1:0]    data_busy;
    wire [LANES-1:0]    single;
    wire [LANES-1:0]    slot;
    wire [LANES-1:0]    ample;
    wire [LANES-1:0]    exact;
    wire [LANES-1:0]    credit_low;
    wire [LANES-1:0]    events_held;
    wire [LANES-1:0]    head_is_data;
    wire [LANES-1:0]    head_is_event;
    wire [LANES-1:0]    head_wait_bus;
    wire [LANES-1:0]    backlog;
    wire [LANES-1:0]    backlog_entry;
    wire [LANES*6-1:0]  age_bus;
    wire [LANES*5-1:0]  marker_bus;
    wire [LANES-1:0]    marker_ready;
    wire [LANES*6-1:0]  event_write_bus;
    wire [LANES*6-1:0]  event_read_bus;
    wire [LANES*4-1:0]  unfold_bus;
    wire [LANES-1:0]    parked;
    reg                 park_promote;

    // Parked lanes stay out of the live tier unless promoted
    wire [LANES-1:0]    parked_aside = parked & ~{LANES{park_promote}};

    reg  [15:0] flush_onehot;
    wire [15:0] room_rewrite = {16{room_write}} & (16'd1 << room_write_lane);
    wire [15:0] event_send   = {16{act_event}} & pick_lanes;
    wire [15:0] send_hit     = ({16{act_data}} & pick_onehot) | event_send;
    wire [15:0] event_step   = event_send | ({16{count_from_flush}} & flush_onehot);

    // ========================================================================
    // Per-lane state
    // ========================================================================
    // successor: link entry registered, then age and single flag, then apply
    wire [10:0] tail_suc;
    wire        tail_moving;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            suc_wait       <= 2'd0;
            suc_wait_lane  <= 4'd0;
            suc_wait_lane2 <= 4'd0;
            suc_pending    <= 1'b0;
            suc_lane       <= 4'd0;
            suc_node       <= 11'd0;
            suc_age        <= 6'd0;
            suc_epoch      <= 6'd0;
            suc_single     <= 1'b0;
            suc_class      <= 1'b0;
        end else begin
            suc_wait       <= {suc_wait[0], fetch_valid};
            suc_wait_lane  <= upd_lane;
            suc_wait_lane2 <= suc_wait_lane;
            suc_pending    <= suc_wait[1];
            suc_lane       <= suc_wait_lane2;
            suc_node       <= link_out[10:0];
            suc_age        <= stamp - link_out[16:11] - (stamp_step ? 6'd0 : 6'd1);
            suc_epoch      <= link_out[22:17];
            suc_single     <= link_out[10:0] == tail_suc && !tail_moving;
            suc_class      <= link_out[23];
        end
    end

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            reg        busy;
            reg        one;
            reg        head_wait;
            reg [5:0]  epoch;
            reg [5:0]  event_write;
            reg [5:0]  event_read;
            reg [4:0]  event_mem [0:31];
            reg [5:0]  age;
            reg        waited;
            reg        waited_last;
            reg [5:0]  credit;
            reg        credit_exact;
            reg        room;
            reg [3:0]  unfold;
            reg [4:0]  marker;
            reg        marker_ok;
            reg        sent_last;
            reg [10:0] unsent;
            reg [5:0]  held_events;
            reg [11:0] held_total;
            reg        spare;
            reg        reissued_head;
            reg [2:0]  reissued;
            reg        park;

            // A send in the clock before a room write or in its own clock.
            // No frame is decided in the clock in which the previous one
            // starts, so never both.
            wire       send_late = sent_last || send_hit[l];

            wire enq_here   = data_add && desc_onehot[l];
            wire new_head   = enq_here && go_fresh;
            wire park_end   = enq_here && go_park;
            wire deq_here   = act_data && pick_onehot[l];
            wire suc_here   = suc_pending && suc_lane == l;
            wire flush_here = flush_start && flush_lane == l;
            wire place_here = place_lanes[l];
            wire any_event  = event_write != event_read;
            wire data_first = busy && epoch == event_read;

            // data list head
            // epoch is the lane's event count when the head word was
            // queued, so the head is data once every earlier event is sent.
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    busy      <= 1'b0;
                    one       <= 1'b0;
                    head_wait <= 1'b0;
                    epoch     <= 6'd0;
                end else if (flush_here) begin
                    busy      <= 1'b0;
                    head_wait <= 1'b0;
                end else begin
                    if (enq_here)
                        one <= go_fresh;
                    if (new_head) begin
                        busy  <= 1'b1;
                        epoch <= go_epoch;
                    end
                    if (deq_here && one)
                        busy <= 1'b0;
                    if (deq_here && !one)
                        head_wait <= 1'b1;
                    if (suc_here) begin
                        one       <= suc_single && !enq_here;
                        epoch     <= suc_epoch;
                        head_wait <= 1'b0;
                    end
                end
            end

            // event queue of the lane: indexes in placement order
            // The head index is registered from the LUT RAM a clock late, so
            // it is not used in the clock after a step or after a placement
            // into an empty queue.
            always @(posedge link_clk) begin
                if (place_here)
                    event_mem[event_write[4:0]] <= place_slot;
                marker <= event_mem[event_read[4:0]];
            end

            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst)
                    marker_ok <= 1'b0;
                else
                    marker_ok <= !event_step[l] && !(place_here && !any_event);
            end

            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    event_write <= 6'd0;
                    event_read  <= 6'd0;
                end else begin
                    if (place_here)
                        event_write <= event_write + 6'd1;
                    if (event_step[l])
                        event_read <= event_read + 6'd1;
                end
            end

            // head age
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    age <= 6'd0;
                end else begin
                    if (new_head || park_end)
                        age <= 6'd0;
                    else if (suc_here)
                        age <= (stamp_step && suc_age != 6'd63) ? suc_age + 6'd1 : suc_age;
                    else if (stamp_step && age != 6'd63)
                        age <= age + 6'd1;
                end
            end

            // backlog: from a clock with a queue and no host room until
            // the queue empties
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    waited      <= 1'b0;
                    waited_last <= 1'b0;
                end else begin
                    waited_last <= waited;
                    if (flush_here || !(busy || any_event))
                        waited <= 1'b0;
                    else if (credit == 6'd0)
                        waited <= 1'b1;
                end
            end

            // Host room as a credit of free slots, capped at 63. A send
            // takes one off in its start clock. Sends are counted in unfold
            // until a fold adds them to the sent count memory.
            // room is credit != 0 as a register of its own
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    credit       <= 6'd2;
                    credit_exact <= 1'b1;
                    room         <= 1'b1;
                    unfold       <= 4'd0;
                    sent_last    <= 1'b0;
                end else begin
                    if (flush_here) begin
                        credit       <= flush_credit;
                        credit_exact <= flush_exact;
                        room         <= 1'b1;
                    end else if (room_write && room_write_lane == l) begin
                        credit       <= send_late ? room_write_less : room_write_credit;
                        credit_exact <= room_write_exact;
                        room         <= room_write_some[send_late];
                    end else if (send_hit[l] && credit != 6'd0) begin
                        credit <= credit - 6'd1;
                        room   <= credit != 6'd1;
                    end

                    sent_last <= send_hit[l];

                    if (flush_here)
                        unfold <= 4'd0;
                    else
                        unfold <= unfold - (fold_onehot[l] ? fold_amount : 4'd0)
                                + {3'd0, send_hit[l]};
                end
            end

            // Data words not yet started and events held, plus two, and
            // whether the credit covers them. The flag is two clocks late,
            // and in that time at most one more descriptor can have entered
            // the lane, while a start lowers the credit and the counts alike.
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    unsent      <= 11'd0;
                    held_events <= 6'd0;
                    held_total  <= 12'd2;
                    spare       <= 1'b0;
                end else begin
                    if (flush_here)
                        unsent <= 11'd0;
                    else
                        unsent <= unsent + {10'd0, enq_here} - {10'd0, deq_here};
                    held_events <= held_events + {5'd0, place_here} - {5'd0, event_step[l]};
                    held_total  <= {1'b0, unsent} + {6'd0, held_events} + 12'd2;
                    spare       <= !waited && held_total[11:6] == 6'd0 && credit >= held_total[5:0];
                end
            end

            // Reissued words are counted modulo 8. The lane holds nothing
            // but reissued words exactly when its unsent count is 1 to 7 and
            // equal to that count.
            wire reissued_only = unsent[10:3] == 8'd0 && unsent[2:0] != 3'd0 && unsent[2:0] == reissued;
            wire park_now      = reissued_only && room && !waited && !any_event;

            // The parked flag is registered to keep the count compare off
            // the contest. It is set or cleared a clock early where that
            // clock changes the lane's head: a reissued word into an empty
            // lane, the last event leaving, a live word or an event into a
            // parked lane, and a lane reset.
            wire park_enter    = (new_head && desc_kind[0] && !any_event)
                              || (event_step[l] && held_events == 6'd1 && !place_here && reissued_only
                                  && !(enq_here && !desc_kind[0]));
            wire park_leave    = park_end || place_here || flush_here;

            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    reissued_head <= 1'b0;
                    reissued      <= 3'd0;
                    park          <= 1'b0;
                end else begin
                    if (new_head)
                        reissued_head <= desc_kind[0];
                    else if (suc_here)
                        reissued_head <= suc_class;
                    if (flush_here)
                        reissued <= 3'd0;
                    else
                        reissued <= reissued + {2'd0, enq_here && desc_kind[0]}
                                  - {2'd0, deq_here && reissued_head};
                    park <= (park_now || park_enter) && !park_leave && link_quiet;
                end
            end

            assign parked[l]        = park;
            assign nonempty[l]      = busy || any_event;
            assign data_busy[l]     = busy;
            assign single[l]        = one;
            assign slot[l]          = room;
            assign ample[l]         = spare;
            assign exact[l]         = credit_exact;
            assign credit_low[l]    = !credit[5];
            assign events_held[l]   = any_event;
            assign head_is_data[l]  = data_first && !head_wait;
            assign head_is_event[l] = any_event && !data_first && !head_wait && marker_ok
                                   && !(flush_events && flush_onehot[l]);
            assign head_wait_bus[l] = head_wait;
            assign backlog[l]       = waited;
            assign backlog_entry[l] = waited && !waited_last;
            assign age_bus[6*l +: 6]         = age;
            assign marker_bus[5*l +: 5]      = marker;
            assign marker_ready[l]           = marker_ok;
            assign event_write_bus[6*l +: 6] = event_write;
            assign event_read_bus[6*l +: 6]  = event_read;
            assign unfold_bus[4*l +: 4]      = unfold;
        end
    endgenerate

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            stamp <= 6'd0;
        else if (stamp_step)
            stamp <= stamp + 6'd1;
    end

    // ========================================================================
    // Queue links
    // ========================================================================
    // A pool word links to the next word of its lane. The entry holds the
    // next word, its enqueue stamp, its epoch and its class bit, and reads
    // two clocks after the request.
    reg         flush_fetch;
    reg  [10:0] flush_node;

    wire        link_read      = fetch_valid || flush_fetch;
    wire [10:0] link_read_node = fetch_valid ? fetch_node : flush_node;

    ebr_outreg #(.WIDTH(24), .ADDR_BITS(11)) pool_link (
        .write_clk    (link_clk),
        .write_enable (data_add && !go_fresh),
        .write_addr   (go_tail),
        .write_data   ({desc_kind[0], go_epoch, stamp, desc_word}),
        .read_clk     (link_clk),
        .read_enable  (link_read),
        .read_addr    (link_read_node),
        .read_data    (link_out)
    );

    // ========================================================================
    // Event table
    // ========================================================================
    // Event indexes come from a free list, fresh ones first after reset.
    reg  [4:0]  event_left  [0:31];
    reg  [10:0] event_word  [0:31];
    reg  [4:0]  event_spare [0:31];
    reg  [5:0]  event_fresh;
    reg  [4:0]  spare_write;
    reg  [4:0]  spare_read;
    reg  [5:0]  event_count;
    reg         count_few;
    reg         count_few_alloc;
    reg         count_full;
    reg         count_full_alloc;
    assign      event_slot = event_fresh[5] ? event_spare[spare_read] : event_fresh[4:0];

    reg         retire_pending;
    reg  [4:0]  retire_event;
    reg  [4:0]  retire_lanes;
    reg         event_free_pending;
    reg  [10:0] event_free_addr;
    wire        event_free_grant;
    wire        flush_count;
    wire [4:0]  flush_event;
    reg  [4:0]  entry_count;

    // An event count update reads in one clock and writes in the next, and
    // a new one starts only after the write.
    reg         count_busy;
    reg  [4:0]  count_index;
    reg  [4:0]  count_left;
    reg  [4:0]  count_minus;
    reg         alloc_done;
    reg         release_done;
    wire        count_from_retire = retire_pending && !event_free_pending && !count_busy;
    assign      count_from_flush  = flush_count && !retire_pending && !event_free_pending
                                 && !count_busy;
    wire        count_step        = count_from_retire || count_from_flush;
    wire [4:0]  count_event       = count_from_retire ? retire_event : flush_event;
    wire [4:0]  count_less        = count_left - count_minus;
    wire        event_release     = count_busy && count_less == 5'd0;

    // An allocation enters event_count two clocks late, and the next
    // descriptor is tested in the clock after it. The tests therefore add
    // alloc_done, through flags registered for both outcomes.
    wire [5:0]  count_update      = event_count + {5'd0, alloc_done} - {5'd0, release_done};
    wire        event_few         = alloc_done ? count_few_alloc : count_few;
    wire        event_full        = alloc_done ? count_full_alloc : count_full;

    always @(posedge link_clk) begin
        if (event_alloc) begin
            event_word[event_slot] <= desc_word;
            event_left[event_slot] <= entry_count;
        end else if (count_busy) begin
            event_left[count_index] <= count_less;
        end
        if (event_release)
            event_spare[spare_write] <= count_index;
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            event_fresh        <= 6'd0;
            spare_write        <= 5'd0;
            spare_read         <= 5'd0;
            event_count        <= 6'd0;
            count_few          <= 1'b1;
            count_few_alloc    <= 1'b1;
            count_full         <= 1'b0;
            count_full_alloc   <= 1'b0;
            event_free_pending <= 1'b0;
            event_free_addr    <= 11'd0;
            count_busy         <= 1'b0;
            count_index        <= 5'd0;
            count_left         <= 5'd0;
            count_minus        <= 5'd0;
            alloc_done         <= 1'b0;
            release_done       <= 1'b0;
        end else begin
            count_busy  <= count_step;
            count_index <= count_event;
            count_left  <= event_left[count_event];
            count_minus <= count_from_retire ? retire_lanes : 5'd1;

            if (event_free_grant)
                event_free_pending <= 1'b0;
            if (event_release) begin
                event_free_pending <= 1'b1;
                event_free_addr    <= event_word[count_index];
                spare_write        <= spare_write + 5'd1;
            end
            if (event_alloc) begin
                if (event_fresh[5])
                    spare_read <= spare_read + 5'd1;
                else
                    event_fresh <= event_fresh + 6'd1;
            end
            alloc_done       <= event_alloc;
            release_done     <= event_release;
            event_count      <= count_update;
            count_few        <= count_update < EVENTS_STOPPED[5:0];
            count_few_alloc  <= count_update < EVENTS_STOPPED[5:0] - 6'd1;
            count_full       <= count_update[5];
            count_full_alloc <= count_update >= 6'd31;
        end
    end

    // ========================================================================
    // Enqueue stage
    // ========================================================================
    // A data descriptor is checked (lane count and limit), decided and
    // applied in three clocks. An event descriptor has its lanes sorted into
    // those that take it and those that count it as dropped, and is then
    // placed in every lane's event queue in one clock.
    reg         flush_arm;
    wire        port_claim;
    reg         pool_full;
    reg         draining;
    reg  [15:0] drop_request;
    reg         drop_block;
    reg         skip_block;

    reg         checked;
    reg  [11:0] check_count;
    reg  [10:0] check_limit;
    reg         go;
    reg         go_add;
    reg         go_room;
    reg         go_full;
    reg         fast_ready;

    reg         event_none;
    reg         event_lost;
    reg         event_sorted;
    reg         event_split;
    reg  [15:0] event_skip;
    reg         event_placed;
    reg         event_released;
    reg         event_alone;
    reg         lone_go;
    reg         lone_any;
    reg  [15:0] lone_lanes;

    // lane counts: enqueued and sent data words, the difference is held
    reg  [11:0] enq_count   [0:15];
    reg  [11:0] deq_count   [0:15];
    reg  [11:0] deq_shadow  [0:15];

    wire [10:0] quota_now  = quota_written[desc_dest] ? quota_mem[desc_dest] : QUOTA_RESET[10:0];
    wire [15:0] seq_data;
    // The check keeps off a lane in its commit clock and the clock after,
    // so a descriptor behind the lane's last word is decided after the send
    // has cleared the lane and enters it as a new head.
    reg  [15:0] dest_blocked;
    reg         proposal_ok;
    reg         proposal_withdrawn;
    wire        decide_fast;
    wire        dest_busy  = ((dest_blocked | seq_data) & desc_onehot) != 16'd0;

    wire        is_data    = desc_held && !desc_kind[1] && !flush_arm;
    wire        check_in   = is_data && !checked && !go && !dest_busy;
    wire        accepted   = check_count < {1'b0, check_limit} && !pool_full;
    assign      data_add   = go && go_add;
    assign      data_drop  = go && !go_add && !drop_block;
    wire        data_go    = data_add || data_drop;

    // A lane with a drop still to be counted takes no new one, so the
    // event waits for those lanes.
    wire        is_event   = desc_held && desc_kind[1] && !event_placed && !event_released && !flush_arm;
    wire        event_go   = is_event && event_sorted && !count_busy && !skip_block;
    assign      event_alloc = event_go && !event_none && !event_lost;

    wire        desc_done  = data_go || event_released || event_placed;
    assign      desc_ready = initialized && !draining && !reclaim && (!desc_held || desc_done);

    wire        enq_free   = data_drop || (event_go && (event_none || event_lost));
    assign stamp_step = data_add;

    // List tails sit in LUT RAM. The enqueue and a lane reset start never
    // need the tail in the same clock, so they share one read. The successor
    // check has its own.
    reg  [10:0] tail_mem [0:15];
    wire [3:0]  tail_lane = flush_start ? flush_pick : desc_dest;
    wire [10:0] tail_enq  = tail_mem[tail_lane];

    always @(posedge link_clk) begin
        if (data_add)
            tail_mem[desc_dest] <= desc_word;
    end

    // An enqueue may meet a send of the same lane. A tail written in the
    // compare clock or the apply clock of the successor leaves it not the
    // last word.
    assign tail_suc    = tail_mem[suc_wait_lane2];
    assign tail_moving = data_add && desc_dest == suc_wait_lane2;

    // A lane takes a new event beyond 16 held only if it is not backlogged
    // and its credit covers all it holds, so every event taken that way can
    // be sent and stopped lanes cannot use up the reserve.
    wire [15:0] event_open = ample | {16{event_few}};

    always @(posedge link_clk) begin
        if (data_add)
            enq_count[desc_dest] <= enq_count[desc_dest] + 12'd1;
        else if (flush_start)
            enq_count[flush_lane] <= 12'd0;
        if (take && !offer_event) begin
            deq_count[frm_lane]  <= deq_shadow[frm_lane] + 12'd1;
            deq_shadow[frm_lane] <= deq_shadow[frm_lane] + 12'd1;
        end else if (flush_start) begin
            deq_count[flush_lane]  <= 12'd0;
            deq_shadow[flush_lane] <= 12'd0;
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            desc_held      <= 1'b0;
            desc_word      <= 11'd0;
            desc_dest      <= 4'd0;
            desc_onehot    <= 16'd0;
            desc_kind      <= 2'd0;
            desc_lanes     <= 16'd0;
            desc_source    <= 2'd0;
            pending_lanes  <= 16'd0;
            pending_live   <= 16'd0;
            entry_lanes    <= 16'd0;
            place_lanes    <= 16'd0;
            place_slot     <= 5'd0;
            lone_go        <= 1'b0;
            lone_any       <= 1'b0;
            lone_lanes     <= 16'd0;
            entry_count    <= 5'd0;
            event_none     <= 1'b0;
            event_lost     <= 1'b0;
            event_sorted   <= 1'b0;
            event_split    <= 1'b0;
            event_skip     <= 16'd0;
            event_placed   <= 1'b0;
            event_released <= 1'b0;
            event_alone    <= 1'b0;
            dest_blocked   <= 16'd0;
            checked        <= 1'b0;
            check_count    <= 12'd0;
            check_limit    <= 11'd0;
            go             <= 1'b0;
            go_add         <= 1'b0;
            go_room        <= 1'b0;
            go_full        <= 1'b0;
            go_fresh       <= 1'b0;
            go_park        <= 1'b0;
            go_epoch       <= 6'd0;
            go_tail        <= 11'd0;
            fast_ready     <= 1'b0;
        end else begin
            // check: lane count and the limit that applies now
            if (check_in) begin
                checked     <= 1'b1;
                check_count <= enq_count[desc_dest] - deq_count[desc_dest];
                check_limit <= (slot & desc_onehot) != 16'd0 ? quota_now : STOP_CAP[10:0];
            end

            // decide
            if (checked && !go) begin
                checked    <= 1'b0;
                go         <= 1'b1;
                go_add     <= accepted;
                go_room    <= (slot & desc_onehot) != 16'd0;
                go_full    <= pool_full;
                go_fresh   <= (data_busy & desc_onehot) == 16'd0;
                go_park    <= !desc_kind[0] && (parked & desc_onehot) != 16'd0;
                go_epoch   <= event_write_bus[6*desc_dest +: 6];
                go_tail    <= tail_enq;
                fast_ready <= accepted && !desc_kind[0] && ((nonempty | ~slot) & desc_onehot) == 16'd0;
            end else if (data_go) begin
                go <= 1'b0;
            end

            // Event lanes are sorted as the descriptor is taken and counted
            // in the next clock.
            event_split  <= desc_valid && desc_ready && desc_class[1];
            event_sorted <= desc_held && desc_kind[1] && !desc_done && (event_split || event_sorted);
            if (desc_valid && desc_ready) begin
                entry_lanes <= desc_mask & event_open;
                event_lost  <= (desc_mask & event_open) == 16'd0 || event_full;
            end
            event_alone <= (head_is_data & slot & ~backlog & ~parked_aside) == 16'd0
                        && (head_wait_bus & ~backlog & ~parked_aside) == 16'd0
                        && events_held == 16'd0 && ((winner & ~backlog) == 16'd0 || winner_second)
                        && !retire_pending;
            if (event_split) begin
                entry_count <= ones(entry_lanes);
                event_skip  <= event_lost ? desc_lanes : desc_lanes & ~entry_lanes;
            end

            if (desc_valid && desc_ready) begin
                desc_held     <= 1'b1;
                desc_word     <= desc_addr;
                desc_dest     <= desc_lane;
                desc_onehot   <= 16'd1 << desc_lane;
                desc_kind     <= desc_class;
                desc_lanes    <= desc_mask;
                desc_source   <= desc_channel;
                event_none    <= desc_mask == 16'd0;
                event_sorted  <= 1'b0;
                pending_lanes <= desc_class[1] ? 16'd0 : 16'd1 << desc_lane;
                pending_live  <= desc_class != 2'd0 ? 16'd0 : 16'd1 << desc_lane;
            end else if (desc_done) begin
                desc_held     <= 1'b0;
                pending_lanes <= 16'd0;
                pending_live  <= 16'd0;
            end

            event_placed   <= event_go && !event_none;
            event_released <= event_go && event_none;

            // place in the event queues a clock after the allocation
            place_lanes <= event_alloc ? entry_lanes : 16'd0;
            place_slot  <= event_slot;

            // A lone event is decided in its placement clock, for the lanes
            // of its mask with room and no data word. A backlogged lane may
            // still hold data ahead of the event, so it is left to take the
            // event later from its own head. A lane whose room is rewritten
            // now is left out, because its room is seen only a clock later.
            lone_go    <= event_alloc && event_alone;
            lone_lanes <= entry_lanes & slot & ~data_busy & ~room_rewrite;
            lone_any   <= (entry_lanes & slot & ~data_busy & ~room_rewrite) != 16'd0;

            // A failed proposal, of a lane with a descriptor in hand, is
            // left out, so that descriptor is checked in the clock after.
            dest_blocked <= (proposal_ok && !proposal_withdrawn ? seq_data : 16'd0)
                          | (decide_fast ? desc_onehot : 16'd0);
        end
    end

    // ========================================================================
    // Pool accounting
    // ========================================================================
    // Freed words are taken off a clock later, so the limit is applied a
    // little early, never late.
    reg  [11:0] data_words;
    reg         freed_last;
    wire        data_freed;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            data_words <= 12'd0;
            freed_last <= 1'b0;
            pool_full  <= 1'b0;
        end else begin
            freed_last <= data_freed;
            data_words <= data_words + {11'd0, data_add} - {11'd0, freed_last};
            pool_full  <= data_words >= DATA_LIMIT[11:0];
        end
    end

    // ========================================================================
    // Lane order
    // ========================================================================
    // first (row i, column j > i) is set when lane i's head was enqueued
    // before lane j's. A successor head takes its age from the stamp in its
    // link entry, so ages are exact up to 63 enqueues. A successor that ties
    // with a saturated age is placed after it, which keeps the order
    // transitive.
    wire [15:0] age_less;
    wire [15:1] age_same;
    wire        enq_new = data_add && go_fresh;
    wire        age_new = data_add && (go_fresh || go_park);
    wire [15:0] eligible;
    wire [15:0] win;

    // Backlogged and parked lanes compete only when no other lane is live.
    // A lane is live while it has host room, is not backlogged or parked and
    // has a data head, a successor on its way or a live data descriptor
    // being queued.
    wire [15:0] eligible_fresh = eligible & ~backlog & ~parked_aside;
    wire [15:0] live_heads     = (head_is_data | (data_busy & head_wait_bus) | pending_live)
                               & slot & ~backlog & ~parked_aside;
    reg  [15:0] contest;
    reg         contest_second;
    reg         fresh_any;

    // The contest, winner and proposal take three clocks, so a lane can turn
    // live after a backlogged or parked lane has won. Such a proposal, from
    // a contest in which no lane was live, is withdrawn at its commit if a
    // lane was live in its proposal clock. The test is registered with the
    // proposal to keep it off the commit, so it also counts a live data
    // descriptor in its take clock and one being handled for a lane without
    // room, because either can make its lane live in the next. A reissued
    // descriptor never makes a lane live, so it leaves the proposal alone.
    wire        data_take = desc_valid && desc_ready && desc_class == 2'd0;

    // Live load
    // Every live descriptor adds LOAD_STEP and the level drains by one a
    // clock, so it stays below LOAD_QUIET only while live envelopes arrive
    // less often than one per LOAD_STEP clocks (4.7 M/s) in bursts of at
    // most four. Only then are reissues parked and more than one reissue
    // credit granted. Under a heavier load a reissue takes its age turn with
    // one credit out, as with a single token, because three credits put up
    // to three reissued frames ahead of a live envelope in its own lane.
    reg  [7:0]  live_load;
    wire [8:0]  load_next = {1'b0, live_load} - {8'd0, live_load != 8'd0}
                          + (data_take ? LOAD_STEP[8:0] : 9'd0);

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            live_load  <= 8'd0;
            link_quiet <= 1'b1;
        end else begin
            live_load  <= load_next[8] ? 8'hFF : load_next[7:0];
            link_quiet <= live_load < LOAD_QUIET[7:0];
        end
    end
    wire        live_now  = live_heads != 16'd0 || (pending_live & ~backlog) != 16'd0 || data_take;

    // A new head clears its row (it is the newest) and sets its column, and
    // so does a live word that ends a lane's parking. A successor rewrites
    // its row and column from the age compares. The clear is the flop's
    // synchronous reset, so every cell needs one LUT for its data. Cells are
    // not reset with the unit, because a lane's row and column are rewritten
    // whenever it gets a head, before it can contend.
    wire [15:0] enq_row;
    wire [15:0] suc_row;
    wire [15:1] row_later;
    wire [15:1] col_touch;
    wire        suc_saturated = suc_age == 6'd63;

    genvar j;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : compare
            assign age_less[l]  = age_bus[6*l +: 6] < suc_age;
            assign eligible[l]  = head_is_data[l] && slot[l];
            assign enq_row[l]   = age_new && desc_onehot[l];
            assign suc_row[l]   = suc_pending && suc_lane == l;
            if (l > 0) begin : tie
                assign age_same[l]  = age_bus[6*l +: 6] == suc_age;
                assign col_touch[l] = enq_row[l] || suc_row[l];
                assign row_later[l] = enq_row[l] || age_less[l] || (age_same[l] && !suc_saturated);
            end
        end

        for (l = 0; l < LANES; l = l + 1) begin : order_row
            wire [LANES-1:0] older;
            for (j = 0; j < LANES; j = j + 1) begin : order_cell
                if (j > l) begin : upper
                    reg first;
                    always @(posedge link_clk) begin
                        if (enq_row[l])
                            first <= 1'b0;
                        else if (col_touch[j] || suc_row[l])
                            first <= suc_row[l] ? row_later[j] : (enq_row[j] || !age_less[l]);
                    end
                    assign older[j] = first;
                end else if (j < l) begin : lower
                    assign older[j] = !order_row[j].order_cell[l].upper.first;
                end else begin : self
                    assign older[j] = 1'b1;
                end
            end

            assign win[l] = contest[l] && ((~contest | older) == {LANES{1'b1}});
        end
    endgenerate

    // Fall back to the lowest contending lane if the order ever yields no
    // winner, so a corrupted order cannot stop the lanes. An empty winner is
    // detected from the registered winner, which gives the same decision in
    // the same clock and keeps the zero test off the winner's own path.
    reg         contest_any;
    reg         no_winner_last;
    reg  [15:0] fallback;
    wire        no_winner = contest_any && winner == 16'd0 && !no_winner_last;
    wire [15:0] pick_set  = no_winner ? (fallback & contest) : win;

    reg  [3:0]  pick_index;

    always @(*) begin
        pick_index = 4'd0;
        for (k_pick = 0; k_pick < LANES; k_pick = k_pick + 1)
            pick_index = pick_index | ({4{winner[k_pick]}} & k_pick[3:0]);
    end

    // ========================================================================
    // Event candidate
    // ========================================================================
    // The candidate is the event at the head of the lowest lane that can
    // take it now. It is found in three clocks: heads, first lane, then its
    // index. A candidate that has gone stale matches no lane's head, or
    // the lanes that hold that same event, so its frame is never wrong.
    wire [15:0] event_head = head_is_event & slot;
    reg  [15:0] event_head_held;
    wire [15:0] event_lanes;
    reg  [4:0]  candidate;
    reg         candidate_valid;
    reg  [4:0]  candidate_next;
    reg  [15:0] event_first;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : event_lane
            assign event_lanes[l] = event_head[l] && marker_bus[5*l +: 5] == candidate;
        end
    endgenerate

    always @(*) begin
        candidate_next = 5'd0;
        for (k_cand = 0; k_cand < LANES; k_cand = k_cand + 1)
            candidate_next = candidate_next | ({5{event_first[k_cand]}} & marker_bus[5*k_cand +: 5]);
    end

    reg  [15:0] event_lanes_held;
    reg  [4:0]  candidate_held;
    reg         candidate_held_valid;
    reg         live_clear;
    reg         event_ready;
    reg         event_waiting;
    reg  [15:0] event_ready_lanes;
    reg  [4:0]  event_ready_marker;
    reg         unfold_full;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            event_head_held      <= 16'd0;
            event_first          <= 16'd0;
            candidate            <= 5'd0;
            candidate_valid      <= 1'b0;
            fallback             <= 16'd0;
            contest              <= 16'd0;
            contest_second       <= 1'b0;
            winner               <= 16'd0;
            winner_second        <= 1'b0;
            fresh_any            <= 1'b0;
            event_lanes_held     <= 16'd0;
            candidate_held       <= 5'd0;
            candidate_held_valid <= 1'b0;
            live_clear           <= 1'b0;
            event_ready          <= 1'b0;
            event_waiting        <= 1'b0;
            event_ready_lanes    <= 16'd0;
            event_ready_marker   <= 5'd0;
        end else begin
            event_head_held      <= event_head;
            event_first          <= first_bit(event_head_held);
            candidate            <= candidate_next;
            candidate_valid      <= event_head_held != 16'd0;
            fallback             <= contest & (~contest + 16'd1);
            contest              <= live_heads != 16'd0 ? eligible_fresh : eligible;
            contest_second       <= live_heads == 16'd0;
            fresh_any            <= eligible_fresh != 16'd0;
            winner               <= pick_set;
            winner_second        <= contest_second;

            // The lanes of the candidate and the live heads are registered
            // from one clock, and the readiness is formed from them in the
            // next, so both halves are seen as of the same clock.
            // A lane whose successor is on its way may turn out to hold the
            // event, so the frame waits for it rather than split.
            event_lanes_held     <= event_lanes;
            candidate_held       <= candidate;
            candidate_held_valid <= candidate_valid;
            live_clear           <= (head_is_data & slot & ~backlog & ~parked_aside) == 16'd0
                                 && (head_wait_bus & nonempty & ~backlog & ~parked_aside) == 16'd0;
            event_waiting        <= candidate_held_valid && event_lanes_held != 16'd0;
            event_ready          <= live_clear && candidate_held_valid && event_lanes_held != 16'd0;
            event_ready_lanes    <= event_lanes_held;
            event_ready_marker   <= candidate_held;
        end
    end

    // ========================================================================
    // Event wait bound
    // ========================================================================
    // Data frames taken while an event is ready are counted. Past the limit
    // the event goes ahead of every data head.
    reg  [7:0]  event_age;
    reg         event_overdue;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            event_age     <= 8'd0;
            event_overdue <= 1'b0;
        end else begin
            event_overdue <= event_age > wait_limit;
            if (!event_waiting || (take && offer_event))
                event_age <= 8'd0;
            else if (take && event_age != 8'hFF)
                event_age <= event_age + 8'd1;
        end
    end

    // ========================================================================
    // Send sequencer
    // ========================================================================
    // A frame is proposed from the registered winner or event choice in one
    // clock, committed in the next if its lanes are still usable, and
    // started in the clock after that. Only this sequencer dequeues, and a
    // lane reset blocks deciding in its own clock and the next.
    reg  [1:0]   state;
    reg          pick_fast;
    reg  [4:0]   pick_marker;
    reg  [10:0]  pick_word;

    reg  [10:0]  send_word;
    reg  [4:0]   send_event_index;
    reg  [15:0]  send_lanes;
    reg  [READ_LATENCY+1:0] frame_pipe;
    reg  [READ_LATENCY+1:0] spec_pipe;
    reg  [READ_LATENCY:0]   read_pipe;
    reg          spec_live;
    reg          spec_done;
    reg          read_done;
    reg          read_corrected;
    reg          read_uncorrectable;

    reg          flush_recent;
    reg          proposal_valid;
    reg          proposal_event;
    reg  [3:0]   proposal_lane;
    reg  [15:0]  proposal_onehot;
    reg  [15:0]  proposal_lanes;
    reg  [4:0]   proposal_marker;
    reg  [10:0]  proposal_event_word;
    reg  [10:0]  commit_head;
    reg          read_wait;

    // The next frame is committed while a data frame is offered, and its
    // read starts with the take, because the offered payload is the read
    // port's data. The offer of an event frame holds the next commit until
    // the take, which reads the event's index, lanes and dropped counts.
    wire         seq_idle      = state == S_IDLE && !pick_valid && !flush_arm && !flush_recent;
    wire         decide_free   = (state == S_IDLE || (state == S_OFFER && !offer_event)) && !read_wait
                              && !pick_valid && !flush_arm && !flush_recent;
    wire         read_resume   = read_wait && (take || state != S_OFFER);
    // A proposal records which of its lanes are usable now. A lane that
    // holds one word and has a data descriptor in hand stays the winner but
    // is not committed until the descriptor is queued, because the send
    // would free the word that the descriptor links to. A lane of two or
    // more words is committed with its descriptor in hand.
    wire [15:0]  usable        = slot & ~(pending_lanes & single);
    wire         event_due     = event_overdue && event_waiting;
    // No proposal is made while a data envelope may take the idle path.
    wire         propose_ok    = decide_free && !proposal_valid
                              && !(state == S_IDLE && go && go_add && fast_ready && !fresh_any);
    // A position may take a ready lane's last slot in the clock its
    // readiness is registered. The event then waits a clock rather than
    // leave it out.
    // An event goes ahead of the data of backlogged and parked lanes.
    wire         winner_fresh  = (winner & ~backlog) != 16'd0;
    wire         event_first_now = event_due || (event_ready && (!winner_fresh || winner_second));
    wire         propose_event = propose_ok && (!retire_pending || count_from_retire) && !unfold_full
                              && (event_ready_lanes & ~slot) == 16'd0 && event_first_now;
    // A parked winner is proposed only while no frame is read or offered,
    // and PARK_GAP clocks or more after the last take. A frame's header is
    // on the link 15 clocks after its take at the latest, and a live
    // descriptor taken in the proposal clock withdraws the proposal, so
    // every earlier frame has started by the take of the first live
    // descriptor that a parked frame can go ahead of.
    reg  [3:0]   park_wait;
    wire         park_hold     = winner_second && winner_fresh && !(state == S_IDLE && park_wait == 4'd0);

    // Parked lanes that see no frame of theirs start for PARK_LIMIT clocks
    // are promoted into the live tier until one of them starts a frame, so
    // live traffic without gaps cannot hold the reissues for good.
    reg  [5:0]   park_starve;
    reg          parked_start;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            parked_start <= 1'b0;
            park_starve  <= 6'd0;
            park_promote <= 1'b0;
        end else begin
            parked_start <= act_data && (pick_onehot & parked) != 16'd0;
            if (parked == 16'd0 || parked_start) begin
                park_starve  <= 6'd0;
                park_promote <= 1'b0;
            end else if (park_starve == PARK_LIMIT[5:0]) begin
                park_promote <= 1'b1;
            end else begin
                park_starve  <= park_starve + 6'd1;
            end
        end
    end

    wire         propose_data  = propose_ok && !event_first_now && winner != 16'd0 && !unfold_full
                              && !park_hold;
    wire [10:0]  commit_word   = proposal_event ? proposal_event_word : commit_head;
    wire         decide_data   = proposal_valid && decide_free && !proposal_event && proposal_ok
                              && !proposal_withdrawn;
    wire         decide_event  = proposal_valid && decide_free && proposal_event && proposal_ok;
    // A live data envelope that enters an empty lane with room while no
    // other fresh lane is eligible is decided in the clock it is queued. A
    // reissued one never is, so every parked frame passes the proposal gate.
    // An event that finds no data head and no other event is decided in the
    // clock it is placed, for the lanes of its mask with room and no data
    // word.
    assign       decide_fast   = seq_idle && !proposal_valid && data_add && fast_ready
                              && !fresh_any && !event_due;
    wire         decide_lone   = seq_idle && !proposal_valid && lone_go && lone_any;

    // the data lane that may be committed in this clock
    assign seq_data  = proposal_valid && !proposal_event ? proposal_onehot : 16'd0;
    assign act_data  = pick_valid && !pick_event;
    assign act_event = pick_valid && pick_event;

    wire   deq_last  = (pick_onehot & single) != 16'd0;

    // Heads are read by lane from two LUT RAM copies, one written by new
    // heads and one by successors, because both can be written in one
    // clock. head_from_suc picks the copy that holds the lane's head.
    reg  [10:0] head_new_mem [0:15];
    reg  [10:0] head_suc_mem [0:15];
    reg  [15:0] head_from_suc;

    always @(posedge link_clk) begin
        if (enq_new)
            head_new_mem[desc_dest] <= desc_word;
        if (suc_pending)
            head_suc_mem[suc_lane] <= suc_node;
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            head_from_suc <= 16'd0;
        end else begin
            for (k_win = 0; k_win < LANES; k_win = k_win + 1) begin
                if (suc_pending && suc_lane == k_win[3:0])
                    head_from_suc[k_win] <= 1'b1;
                else if (enq_new && desc_onehot[k_win])
                    head_from_suc[k_win] <= 1'b0;
            end
        end
    end

    // The copy to read is registered with the proposal. No head is written
    // between a lane's proposal and its commit.
    reg         proposal_from_suc;
    wire [10:0] flush_head = head_from_suc[flush_pick] ? head_suc_mem[flush_pick] : head_new_mem[flush_pick];

    always @(*) begin
        commit_head = proposal_from_suc ? head_suc_mem[proposal_lane] : head_new_mem[proposal_lane];
    end

    assign take = frm_valid && frm_ready;

    wire read_ready = read_done || frame_pipe[READ_LATENCY];
    // A data frame is captured after its own count update, which loads the
    // dropped count.
    wire capture    = state == S_READ && read_ready && !(upd_valid && upd_data);

    // A speculative read of a descriptor's word starts as it arrives, while
    // the read port is free, and serves the frame when the word is sent at
    // once.
    reg  [10:0] spec_addr;
    wire spec_start = desc_valid && desc_ready && state == S_IDLE && !pick_valid && !frm_valid;
    wire spec_hit   = pick_fast && spec_live && spec_addr == pick_word;

    // pool read: a commit wins over a speculative read in the same clock
    wire        commit_read = (decide_data || decide_event) && state != S_OFFER;
    wire        fast_read   = pick_valid && pick_fast && !spec_hit;
    wire        read_start  = spec_start || commit_read || read_resume || fast_read;
    wire [10:0] read_word   = (fast_read || read_resume) ? pick_word
                            : commit_read ? commit_word
                            : spec_start  ? desc_addr : pick_word;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            state               <= S_IDLE;
            pick_valid          <= 1'b0;
            proposal_valid      <= 1'b0;
            proposal_event      <= 1'b0;
            proposal_lane       <= 4'd0;
            proposal_onehot     <= 16'd0;
            proposal_lanes      <= 16'd0;
            proposal_marker     <= 5'd0;
            pick_event          <= 1'b0;
            pick_fast           <= 1'b0;
            pick_lane           <= 4'd0;
            pick_onehot         <= 16'd0;
            pick_lanes          <= 16'd0;
            pick_marker         <= 5'd0;
            pick_word           <= 11'd0;
            read_wait           <= 1'b0;
            proposal_from_suc   <= 1'b0;
            proposal_event_word <= 11'd0;
            proposal_ok         <= 1'b0;
            proposal_withdrawn  <= 1'b0;
            send_event          <= 1'b0;
            send_lane           <= 4'd0;
            send_word           <= 11'd0;
            send_event_index    <= 5'd0;
            send_lanes          <= 16'd0;
            frame_pipe          <= {(READ_LATENCY+2){1'b0}};
            spec_pipe           <= {(READ_LATENCY+2){1'b0}};
            spec_addr           <= 11'd0;
            read_pipe           <= {(READ_LATENCY+1){1'b0}};
            spec_live           <= 1'b0;
            spec_done           <= 1'b0;
            read_done           <= 1'b0;
            read_corrected      <= 1'b0;
            read_uncorrectable  <= 1'b0;
            contest_any         <= 1'b0;
            no_winner_last      <= 1'b0;
            flush_recent        <= 1'b0;
            fetch_valid         <= 1'b0;
            fetch_node          <= 11'd0;
            upd_valid           <= 1'b0;
            upd_data            <= 1'b0;
            upd_lane            <= 4'd0;
            retire_pending      <= 1'b0;
            retire_event        <= 5'd0;
            retire_lanes        <= 5'd0;
            park_wait           <= 4'd0;
        end else begin
            if (take)
                park_wait <= PARK_GAP[3:0] - 4'd1;
            else if (park_wait != 4'd0)
                park_wait <= park_wait - 4'd1;

            contest_any    <= contest != 16'd0;
            no_winner_last <= no_winner;
            flush_recent   <= flush_start;
            frame_pipe     <= {frame_pipe[READ_LATENCY:0], 1'b0};
            spec_pipe      <= {spec_pipe[READ_LATENCY:0], 1'b0};
            read_pipe      <= {read_pipe[READ_LATENCY-1:0], rd_en[0]};

            if (spec_pipe[READ_LATENCY])
                spec_done <= 1'b1;
            if (spec_start) begin
                spec_addr <= desc_addr;
                spec_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                spec_live <= 1'b1;
                spec_done <= 1'b0;
            end else if (desc_valid && desc_ready) begin
                spec_live <= 1'b0;
            end

            // propose
            proposal_valid <= propose_data || propose_event;
            if (propose_ok) begin
                proposal_from_suc   <= (winner & head_from_suc) != 16'd0;
                proposal_event_word <= event_word[event_ready_marker];
                proposal_event      <= propose_event;
                proposal_lane       <= pick_index;
                proposal_onehot     <= winner;
                proposal_lanes      <= event_ready_lanes & slot & head_is_event;
                proposal_marker     <= event_ready_marker;
                proposal_ok         <= propose_event ? (event_ready_lanes & slot & head_is_event) != 16'd0
                                                     : (winner & head_is_data & usable) != 16'd0;
                proposal_withdrawn  <= winner_second && live_now;
            end

            // decide
            // the three decisions exclude each other
            pick_valid <= decide_data || decide_event || decide_fast || decide_lone;
            if (decide_data || decide_fast || decide_event || decide_lone) begin
                pick_event  <= decide_event || decide_lone;
                pick_fast   <= decide_fast || decide_lone;
                pick_lane   <= decide_fast ? desc_dest : proposal_lane;
                pick_onehot <= decide_fast ? desc_onehot : proposal_onehot;
            end
            if (decide_event || decide_lone) begin
                pick_lanes  <= decide_lone ? lone_lanes : proposal_lanes;
                pick_marker <= decide_lone ? place_slot : proposal_marker;
            end
            if (decide_data || decide_fast || decide_event || decide_lone)
                pick_word <= (decide_fast || decide_lone) ? desc_word : commit_word;

            // A committed frame starts its read with the decision, or with
            // the take of the offered frame. The decision wins over a
            // speculative read in the same clock.
            if (commit_read) begin
                frame_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                read_done  <= 1'b0;
                spec_live  <= 1'b0;
            end
            if ((decide_data || decide_event) && state == S_OFFER)
                read_wait <= 1'b1;
            if (read_resume) begin
                read_wait  <= 1'b0;
                frame_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                read_done  <= 1'b0;
                spec_live  <= 1'b0;
            end

            // act
            if (pick_valid) begin
                if (state != S_OFFER)
                    state <= S_READ;
                if (pick_fast) begin
                    read_done <= 1'b0;
                    if (spec_hit) begin
                        frame_pipe <= {spec_pipe[READ_LATENCY:0], 1'b0};
                        read_done  <= spec_done || spec_pipe[READ_LATENCY];
                    end else begin
                        frame_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                        spec_live  <= 1'b0;
                    end
                end
                send_event <= pick_event;
                send_lane  <= pick_event ? 4'd0 : pick_lane;
                send_word  <= pick_word;
                if (pick_event) begin
                    send_event_index <= pick_marker;
                    send_lanes       <= pick_lanes;
                end
            end

            // Read data hold until the next read. The error flags follow the
            // data by one clock and are kept for every read.
            if (frame_pipe[READ_LATENCY])
                read_done <= 1'b1;
            if (read_pipe[READ_LATENCY]) begin
                read_corrected     <= rd_corrected;
                read_uncorrectable <= rd_uncorrectable;
            end
            if (capture)
                state <= S_OFFER;
            if (state == S_OFFER && take)
                state <= read_wait ? S_READ : S_IDLE;

            // event count release after the frame is taken
            if (take && offer_event) begin
                retire_pending <= 1'b1;
                retire_event   <= send_event_index;
                retire_lanes   <= ones(send_lanes);
            end else if (count_from_retire) begin
                retire_pending <= 1'b0;
            end

            // dequeue: fetch the next word unless the lane empties
            fetch_valid <= act_data && !deq_last;
            fetch_node  <= pick_word;

            // counters follow one clock after the request
            upd_valid <= act_data;
            upd_data  <= act_data;
            upd_lane  <= pick_lane;
        end
    end

    // ========================================================================
    // Pool read registers
    // ========================================================================
    // Each group of eight pool blocks, one codeword, has its own copy of the
    // read enable and address, so no register drives more than one group.
    // The processes carry keep because Yosys's opt_merge joins identical
    // flip-flops otherwise. The address is loaded every clock, because the
    // blocks sample it only with the enable, and an address enable would
    // reach all 88 copies.
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : read_copy
            reg        enable;
            reg [10:0] address;

            (* keep *)
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst)
                    enable <= 1'b0;
                else
                    enable <= read_start;
            end

            (* keep *)
            always @(posedge link_clk)
                address <= read_word;

            assign rd_en[g]            = enable;
            assign rd_addr[11*g +: 11] = address;
        end
    endgenerate

    // ========================================================================
    // Sent counts, reader positions and host ring room
    // ========================================================================
    // The sent count of a lane is the memory word plus its unfold count,
    // and a fold changes both in one clock, so the sum read in any clock is
    // exact. The memory's read port takes the sequence word of a data frame
    // first, then a room recomputation, then the lane under the rotating
    // fold pointer. A fold writes a clock after its read, and no fold reads
    // while a lane reset is armed.
    reg  [31:0] sent_count [0:15];
    reg  [20:0] reader     [0:15];
    reg  [31:0] sequence_word;
    reg  [3:0]  fold_pointer;
    reg  [31:0] fold_base;
    reg         seq_read;
    reg  [31:0] seq_base;
    reg  [3:0]  seq_unfold;

    reg         position_valid;
    reg  [3:0]  position_lane;
    reg  [31:0] position_count;
    reg  [3:0]  check_lane;
    reg         check_valid;

    reg         r1_valid, r2_valid, r3_valid, r4_valid, r5_valid;
    reg         r1_position, r2_position, r3_position, r4_position, r5_position;
    reg  [3:0]  r1_lane, r2_lane, r3_lane, r4_lane, r5_lane;
    reg  [31:0] r1_base;
    reg  [3:0]  r1_unfold;
    reg  [31:0] r1_count;
    reg  [4:0]  r1_log2;
    reg  [31:0] r2_sent;
    reg  [31:0] r2_count;
    reg  [4:0]  r2_log2;
    reg  [31:0] r3_used;
    reg  [20:0] r3_mask;
    reg  [20:0] r3_size;
    reg  [20:0] r3_count;
    reg  [20:0] r3_sent;
    reg  [20:0] r4_free;
    reg  [20:0] r4_reader;
    reg  [5:0]  r5_credit;
    reg         r5_exact;
    reg  [20:0] r5_reader;
    reg  [2:0]  room_sends;
    reg  [3:0]  room_held;

    // A lane whose credit is below 32 and not exact, or whose ring size was
    // written, has its room recomputed from the stored reader position.
    wire [15:0] recheck_want = size_pending | (~exact & credit_low);
    reg         room_busy;
    wire        pos_start    = position_valid && !seq_read && !flush_arm && !room_busy;
    wire        check_start  = !position_valid && check_valid && !seq_read && !flush_arm && !room_busy;
    wire        room_start   = pos_start || check_start;
    // room_lane is only used in a clock that starts a recomputation, in
    // which pos_start equals position_valid, so it is chosen from registers.
    wire [3:0]  room_lane    = position_valid ? position_lane : check_lane;
    wire        fold_read    = !seq_read && !room_start && !flush_arm;
    wire [3:0]  count_lane   = seq_read ? upd_lane : room_start ? room_lane : fold_pointer;
    wire [31:0] count_base   = sent_count[count_lane];
    wire [3:0]  count_unfold = unfold_bus[4*count_lane +: 4];

    // Sends to the lane under recomputation are counted from its read to the
    // clock before its write and taken off the new credit. A send in the
    // write clock itself is taken off by the lane.
    wire [4:0]  room_lane_log2 = size_written[room_lane] ? size_mem[room_lane] : SIZE_RESET[4:0];
    wire [6:0]  flush_room     = size_written[flush_pick] ? reset_credit_mem[flush_pick]
                                                          : {1'b1, 6'd1 << SIZE_RESET};
    wire        r3_room        = (!r3_position || r3_used[31:21] == 11'd0)
                              && (r3_used[20:0] & r3_mask) == 21'd0;

    wire [5:0]  r5_sends       = {3'd0, room_sends};

    always @(posedge link_clk) begin
        if (flush_start)
            sent_count[flush_lane] <= 32'd0;
        else if (fold_go)
            sent_count[fold_lane] <= fold_base + {28'd0, fold_amount};
        if (seq_read) begin
            seq_base   <= count_base;
            seq_unfold <= count_unfold;
        end
        if (fold_read) begin
            fold_base   <= count_base;
            fold_amount <= count_unfold;
        end
        if (capture)
            sequence_word <= seq_base + {28'd0, seq_unfold};

        if (r5_valid && r5_position)
            reader[r5_lane] <= r5_reader;
        else if (flush_start)
            reader[flush_lane] <= 21'd0;
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            fold_pointer   <= 4'd0;
            fold_lane      <= 4'd0;
            fold_onehot    <= 16'd0;
            room_busy      <= 1'b0;
            fold_go        <= 1'b0;
            seq_read       <= 1'b0;
            position_valid <= 1'b0;
            position_lane  <= 4'd0;
            position_count <= 32'd0;
            check_lane     <= 4'd0;
            check_valid    <= 1'b0;
            size_pending   <= 16'd0;
            r1_valid       <= 1'b0;
            r2_valid       <= 1'b0;
            r3_valid       <= 1'b0;
            r4_valid       <= 1'b0;
            r5_valid       <= 1'b0;
            r1_position    <= 1'b0;
            r2_position    <= 1'b0;
            r3_position    <= 1'b0;
            r4_position    <= 1'b0;
            r5_position    <= 1'b0;
            r1_lane        <= 4'd0;
            r2_lane        <= 4'd0;
            r3_lane        <= 4'd0;
            r4_lane        <= 4'd0;
            r5_lane        <= 4'd0;
            r1_base        <= 32'd0;
            r1_unfold      <= 4'd0;
            r1_count       <= 32'd0;
            r1_log2        <= 5'd0;
            r2_sent        <= 32'd0;
            r2_count       <= 32'd0;
            r2_log2        <= 5'd0;
            r3_used        <= 32'd0;
            r3_mask        <= 21'd0;
            r3_size        <= 21'd0;
            r3_count       <= 21'd0;
            r3_sent        <= 21'd0;
            r4_free        <= 21'd0;
            r4_reader      <= 21'd0;
            r5_credit      <= 6'd0;
            r5_exact       <= 1'b0;
            room_write           <= 1'b0;
            room_write_lane      <= 4'd0;
            room_write_credit    <= 6'd0;
            room_write_less      <= 6'd0;
            room_write_some      <= 2'd0;
            room_write_exact     <= 1'b0;
            r5_reader      <= 21'd0;
            room_sends     <= 3'd0;
            room_held      <= 4'd0;
            flush_credit   <= 6'd2;
            flush_exact    <= 1'b1;
        end else begin
            // count port: the sequence word is read the clock after a data
            // frame starts, which has counted itself in unfold
            seq_read     <= act_data;
            fold_pointer <= fold_pointer + {3'd0, fold_read};
            fold_go      <= fold_read;
            fold_lane    <= fold_pointer;
            fold_onehot  <= fold_read ? 16'd1 << fold_pointer : 16'd0;
            room_busy    <= room_start || r1_valid || r2_valid || r3_valid || r4_valid || r5_valid
                         || room_write;

            // A position that arrives while the previous one waits replaces
            // it, because positions are running counts repeated by the bridge.
            if (rdpos_valid) begin
                position_valid <= 1'b1;
                position_lane  <= rdpos_lane;
                position_count <= rdpos_count;
            end else if (pos_start) begin
                position_valid <= 1'b0;
            end

            check_lane  <= lowest(recheck_want);
            check_valid <= recheck_want != 16'd0 && !room_busy && !room_start;
            for (k_size = 0; k_size < LANES; k_size = k_size + 1) begin
                if (cfg_size && cfg_addr[3:0] == k_size[3:0])
                    size_pending[k_size] <= 1'b1;
                else if (check_start && check_lane == k_size[3:0])
                    size_pending[k_size] <= 1'b0;
            end

            if (room_start)
                room_sends <= {2'd0, send_hit[room_lane]};
            else if ((r1_valid || r2_valid || r3_valid || r4_valid) && send_hit[room_held])
                room_sends <= room_sends + 3'd1;
            if (room_start)
                room_held <= room_lane;

            // read
            r1_valid    <= room_start;
            r1_position <= position_valid;
            r1_lane     <= room_lane;
            r1_base     <= count_base;
            r1_unfold   <= count_unfold;
            r1_count    <= position_valid ? position_count : {11'd0, reader[room_lane]};
            r1_log2     <= room_lane_log2;

            // sent count
            r2_valid    <= r1_valid;
            r2_position <= r1_position;
            r2_lane     <= r1_lane;
            r2_sent     <= r1_base + {28'd0, r1_unfold};
            r2_count    <= r1_count;
            r2_log2     <= r1_log2;

            // difference
            r3_valid    <= r2_valid;
            r3_position <= r2_position;
            r3_lane     <= r2_lane;
            r3_used     <= r2_sent - r2_count;
            r3_mask     <= 21'h1FFFFF << r2_log2;
            r3_size     <= 21'd1 << r2_log2;
            r3_count    <= r2_count[20:0];
            r3_sent     <= r2_sent[20:0];

            // free slots; a position outside the ring is stored as the sent
            // count less 2^20, which leaves no room until a valid one
            r4_valid    <= r3_valid;
            r4_position <= r3_position;
            r4_lane     <= r3_lane;
            r4_free     <= r3_room ? r3_size - r3_used[20:0] : 21'd0;
            r4_reader   <= r3_room ? r3_count : r3_sent ^ 21'h100000;

            // credit
            r5_valid    <= r4_valid;
            r5_position <= r4_position;
            r5_lane     <= r4_lane;
            r5_credit   <= r4_free > CREDIT_MAX ? CREDIT_MAX[5:0] : r4_free[5:0];
            r5_exact    <= r4_free <= CREDIT_MAX;

            // Credit less the sends seen up to r4, and less one more for a
            // send of the lane in the r5 clock or in the write clock.
            room_write           <= r5_valid;
            room_write_lane      <= r5_lane;
            room_write_credit    <= r5_credit > r5_sends        ? r5_credit - r5_sends        : 6'd0;
            room_write_less      <= r5_credit > r5_sends + 6'd1 ? r5_credit - r5_sends - 6'd1 : 6'd0;
            room_write_some      <= {r5_credit > r5_sends + 6'd1, r5_credit > r5_sends};
            room_write_exact     <= r5_exact;
            r5_reader   <= r4_reader;

            // the credit of a lane reset, ready when the reset starts
            flush_credit <= flush_room[5:0];
            flush_exact  <= flush_room[6];
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            unfold_full <= 1'b0;
        else
            unfold_full <= (unfold_bus & {LANES{4'b1000}}) != {LANES*4{1'b0}};
    end

    // ========================================================================
    // Dropped counts
    // ========================================================================
    // Dropped counts are kept in registers, and an event frame carries the
    // counts of its lanes straight from them, as they stand when it is
    // taken. A drop waits as a request for the clock in which its lane's
    // count is read for an envelope frame or cleared by a lane reset. The
    // increment is applied a clock after it is released, and a clear in that
    // clock leaves the count at 1, so the drop goes with the next frame.
    wire [LANES*16-1:0] dropped_bus;
    reg  [15:0]         drop_add;
    wire [15:0]         drop_new  = ({16{data_drop}} & desc_onehot) | ({16{event_go}} & event_skip);
    wire [15:0]         drop_hold = ({16{upd_valid && upd_data}} & (16'd1 << upd_lane))
                                  | ({16{flush_start}} & flush_onehot);

    // The request of the descriptor's own lane, or of its event's skipped
    // lanes, is registered for the next clock. New drops are left out,
    // because none is made between a descriptor's take and its decision or
    // placement.
    wire [15:0]         skip_lanes = !event_split ? event_skip
                                   : event_lost ? desc_lanes : desc_lanes & ~entry_lanes;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            drop_request <= 16'd0;
            drop_add     <= 16'd0;
            drop_block   <= 1'b0;
            skip_block   <= 1'b0;
        end else begin
            drop_request <= (drop_request & drop_hold) | drop_new;
            drop_add     <= drop_request & ~drop_hold;
            drop_block   <= (drop_request & drop_hold & desc_onehot) != 16'd0;
            skip_block   <= (drop_request & drop_hold & skip_lanes) != 16'd0;
        end
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane_dropped
            reg [15:0] count;

            always @(posedge link_clk) begin
                if ((upd_valid && upd_data && upd_lane == l) || (flush_start && flush_lane == l)
                    || (take && offer_event && send_lanes[l]))
                    count <= {15'd0, drop_add[l]};
                else if (drop_add[l] && count != 16'hFFFF)
                    count <= count + 16'd1;
            end

            assign dropped_bus[16*l +: 16] = count;
        end
    endgenerate

    // ========================================================================
    // Lane reset
    // ========================================================================
    // A reset is armed one clock ahead, which holds off the scheduler, the
    // enqueue stage and the room pipeline, and starts when the sequencer is
    // idle. Every lane is reset after link_rst, which clears the count
    // memories. The data words of the lane are then freed along its list,
    // and its held events are counted as sent one at a time.
    reg  [2:0]  flush_state;
    reg  [10:0] flush_tail;
    reg  [5:0]  flush_event_end;
    reg         flush_free_pending;
    reg  [10:0] flush_free_addr;
    wire        flush_free_grant;

    // The start is registered. The arm flag still holds everything off in
    // the start clock, and nothing may begin in the clock that decides it.
    reg         flush_go;
    wire        flush_ready_now = flush_arm && !flush_go && state == S_IDLE && !pick_valid
                               && !upd_valid && !room_busy && !suc_pending
                               && !go && !checked && !fetch_valid && suc_wait == 2'd0
                               && drop_request == 16'd0 && !event_placed;

    assign flush_lane  = flush_pick;
    assign flush_start = flush_go;

    wire flush_last  = flush_node == flush_tail;
    wire flush_act   = flush_state == FL_NODE && !pick_valid && !flush_free_pending;
    // The discard takes one event each three clocks. Its flag and index are
    // registered from the lane's head index, which is valid again two
    // clocks after a step.
    reg         flush_count_next;
    reg  [4:0]  flush_event_next;
    assign flush_count = flush_count_next && flush_events;
    assign flush_event = flush_event_next;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            flush_state        <= FL_IDLE;
            flush_node         <= 11'd0;
            flush_tail         <= 11'd0;
            flush_event_end    <= 6'd0;
            flush_events       <= 1'b0;
            flush_count_next   <= 1'b0;
            flush_event_next   <= 5'd0;
            flush_pick         <= 4'd0;
            flush_onehot       <= 16'd1;
            flush_arm          <= 1'b0;
            flush_go           <= 1'b0;
            flush_fetch        <= 1'b0;
            flush_free_pending <= 1'b0;
            flush_free_addr    <= 11'd0;
            reset_pending      <= 16'hFFFF;
            initialized        <= 1'b0;
        end else begin
            flush_fetch <= 1'b0;
            if (reset_pending == 16'd0)
                initialized <= 1'b1;

            for (k_reset = 0; k_reset < LANES; k_reset = k_reset + 1) begin
                if (cfg_reset && cfg_data[k_reset])
                    reset_pending[k_reset] <= 1'b1;
                else if (flush_start && flush_onehot[k_reset])
                    reset_pending[k_reset] <= 1'b0;
            end

            flush_go <= flush_ready_now;
            if (flush_start)
                flush_arm <= 1'b0;
            else if (!flush_arm && reset_pending != 16'd0 && flush_state == FL_IDLE && !flush_events
                     && state == S_IDLE && !pick_valid) begin
                flush_arm    <= 1'b1;
                flush_pick   <= lowest(reset_pending);
                flush_onehot <= first_bit(reset_pending);
            end

            if (flush_free_grant)
                flush_free_pending <= 1'b0;

            // held events
            flush_count_next <= flush_events && event_read_bus[6*flush_pick +: 6] != flush_event_end
                             && marker_ready[flush_pick] && !count_from_flush;
            flush_event_next <= marker_bus[5*flush_pick +: 5];
            if (flush_start) begin
                flush_events    <= events_held[flush_pick];
                flush_event_end <= event_write_bus[6*flush_pick +: 6];
            end else if (flush_events && event_read_bus[6*flush_pick +: 6] == flush_event_end) begin
                flush_events <= 1'b0;
            end

            // data words
            case (flush_state)
                FL_IDLE: begin
                    if (flush_start && data_busy[flush_pick]) begin
                        flush_state <= FL_NODE;
                        flush_node  <= flush_head;
                        flush_tail  <= tail_enq;
                    end
                end
                FL_NODE: begin
                    if (flush_act) begin
                        flush_free_pending <= 1'b1;
                        flush_free_addr    <= flush_node;
                        if (flush_last) begin
                            flush_state <= FL_IDLE;
                        end else begin
                            flush_fetch <= 1'b1;
                            flush_state <= FL_WAIT;
                        end
                    end
                end
                FL_WAIT:
                    flush_state <= FL_HOLD;
                FL_HOLD:
                    flush_state <= FL_FETCH;
                default: begin
                    flush_node  <= link_out[10:0];
                    flush_state <= FL_NODE;
                end
            endcase
        end
    end

    // ========================================================================
    // Reclaim after a write side reset
    // ========================================================================
    // The write side uses free addresses in the order it receives them, so
    // the words handed out and not yet back as descriptors form a queue. A
    // reset of the crossing loses exactly those, and they are returned to
    // the free list from this queue.
    reg  [10:0] out_mem [0:63];
    reg  [6:0]  out_write;
    reg  [6:0]  out_read;
    reg  [6:0]  drain_end;
    reg         reclaim_free_pending;
    reg  [10:0] reclaim_free_addr;
    wire        reclaim_free_grant;

    wire handed   = free_valid && free_ready;
    wire returned = desc_valid && desc_ready;
    wire drain    = draining && !reclaim && out_read != drain_end && !reclaim_free_pending;

    always @(posedge link_clk) begin
        if (handed)
            out_mem[out_write[5:0]] <= free_addr;
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            out_write            <= 7'd0;
            out_read             <= 7'd0;
            drain_end            <= 7'd0;
            draining             <= 1'b0;
            reclaim_free_pending <= 1'b0;
            reclaim_free_addr    <= 11'd0;
        end else begin
            if (handed)
                out_write <= out_write + 7'd1;
            if (returned || drain)
                out_read <= out_read + 7'd1;

            if (reclaim) begin
                draining  <= 1'b1;
                drain_end <= out_write + {6'd0, handed};
            end else if (draining && out_read == drain_end && !reclaim_free_pending) begin
                draining <= 1'b0;
            end

            if (drain) begin
                reclaim_free_pending <= 1'b1;
                reclaim_free_addr    <= out_mem[out_read[5:0]];
            end else if (reclaim_free_grant) begin
                reclaim_free_pending <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Free word return
    // ========================================================================
    reg         send_free_pending;
    reg  [10:0] send_free_addr;

    wire        send_free_grant = send_free_pending && !enq_free;
    assign port_claim         = send_free_pending || flush_free_pending || event_free_pending;
    assign flush_free_grant   = flush_free_pending && !send_free_pending && !enq_free;
    assign event_free_grant   = event_free_pending && !send_free_pending && !flush_free_pending
                             && !enq_free;
    assign reclaim_free_grant = reclaim_free_pending && !port_claim && !enq_free;
    assign data_freed         = send_free_grant || flush_free_grant;

    wire        push_valid = port_claim || reclaim_free_pending || enq_free;
    wire [10:0] push_addr  = enq_free           ? desc_word
                           : send_free_pending  ? send_free_addr
                           : flush_free_pending ? flush_free_addr
                           : event_free_pending ? event_free_addr
                           : reclaim_free_addr;

    wire [11:0] free_words;

    pool_free_list free_list (
        .clk        (link_clk),
        .rst        (link_rst),
        .push_valid (push_valid),
        .push_addr  (push_addr),
        .free_valid (free_valid),
        .free_ready (free_ready),
        .free_addr  (free_addr),
        .free_count (free_words)
    );

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            send_free_pending <= 1'b0;
            send_free_addr    <= 11'd0;
        end else begin
            if (take && !offer_event) begin
                send_free_pending <= 1'b1;
                send_free_addr    <= offer_word;
            end else if (send_free_grant) begin
                send_free_pending <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Frame assembly
    // ========================================================================
    // The payload is the read word with the filled-in fields laid over it,
    // so only those fields are registered here. The read word holds until
    // the next read, which starts only after the frame is taken.
    reg  [15:0]  dropped_word;
    reg  [15:0]  dropped_sum;
    wire [255:0] dropped_event;

    wire [16:0]  dropped_total = {1'b0, rd_data[79:64]} + {1'b0, dropped_word};
    wire         frame_bad     = read_pipe[READ_LATENCY] ? rd_uncorrectable : read_uncorrectable;
    wire         frame_fixed   = read_pipe[READ_LATENCY] ? rd_corrected : read_corrected;

    always @(posedge link_clk) begin
        if (upd_valid && upd_data)
            dropped_word <= dropped_bus[16*upd_lane +: 16];
        if (capture)
            dropped_sum <= dropped_total[16] ? 16'hFFFF : dropped_total[15:0];
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : event_drop
            assign dropped_event[16*l +: 16] = send_lanes[l] ? dropped_bus[16*l +: 16] : 16'd0;
        end
    endgenerate

    wire         unused_read   = &{1'b0, rd_data[511:480], rd_data[31:24]};

    assign frm_payload[14:0]    = rd_data[14:0];
    assign frm_payload[15]      = rd_data[15] | frame_bad;
    assign frm_payload[23:16]   = rd_data[23:16];
    assign frm_payload[31:24]   = offer_event ? 8'hFF : {4'd0, frm_lane};
    assign frm_payload[63:32]   = rd_data[63:32];
    assign frm_payload[79:64]   = offer_event ? rd_data[79:64] : dropped_sum;
    assign frm_payload[127:80]  = rd_data[127:80];
    assign frm_payload[143:128] = offer_event ? send_lanes : rd_data[143:128];
    assign frm_payload[159:144] = rd_data[159:144];
    assign frm_payload[415:160] = offer_event ? dropped_event : rd_data[415:160];
    assign frm_payload[479:416] = rd_data[479:416];
    assign frm_payload[511:480] = offer_event ? 32'd0 : sequence_word;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            frm_valid   <= 1'b0;
            frm_type    <= 3'd0;
            frm_lane    <= 4'd0;
            offer_event <= 1'b0;
            offer_word  <= 11'd0;
        end else begin
            if (capture) begin
                frm_valid   <= 1'b1;
                frm_type    <= send_event ? 3'd2 : 3'd1;
                frm_lane    <= send_event ? 4'd0 : send_lane;
                offer_event <= send_event;
                offer_word  <= send_word;
            end else if (take) begin
                frm_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Reissue credits
    // ========================================================================
    // A reclaim forgets the tracked reissues and the returns still owed,
    // because the write side's reset has already sent every credit home. A
    // reissue that finds no free tracker can only hold a credit granted
    // before such a reset, so it is queued without a return.
    reg  [TRACKERS-1:0] tracker_valid;
    reg  [TRACKERS:0]   return_found;
    reg  [2:0]          return_owed;

    wire reissue_in    = desc_kind == 2'd1;
    wire reissue_drop  = data_drop && reissue_in;
    wire reissue_stuck = data_add && reissue_in && !slot[desc_dest];
    wire reissue_track = data_add && reissue_in && slot[desc_dest] && !reclaim;
    wire frame_started = upd_valid && upd_data;

    wire [TRACKERS-1:0] tracker_free = ~tracker_valid & (tracker_valid + 1'b1);
    wire [TRACKERS-1:0] tracker_done;

    genvar t;
    generate
        for (t = 0; t < TRACKERS; t = t + 1) begin : tracker
            reg [10:0] word;
            reg [3:0]  dest;

            always @(posedge link_clk) begin
                if (reissue_track && tracker_free[t]) begin
                    word <= desc_word;
                    dest <= desc_dest;
                end
            end

            assign tracker_done[t] = tracker_valid[t]
                                  && ((frame_started && send_word == word) || !slot[dest]
                                      || (flush_start && flush_lane == dest));
        end
    endgenerate

    // The returns found are registered before they are counted, which
    // keeps the lane room selects off the count. More than one return in a
    // clock waits in return_owed.
    reg  [2:0] returns_now;
    integer    r_count;

    always @(*) begin
        returns_now = 3'd0;
        for (r_count = 0; r_count <= TRACKERS; r_count = r_count + 1)
            returns_now = returns_now + {2'd0, return_found[r_count]};
    end
    wire [3:0] returns_due = {1'b0, return_owed} + {1'b0, returns_now};

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            tracker_valid <= {TRACKERS{1'b0}};
            return_found  <= {(TRACKERS+1){1'b0}};
            return_owed   <= 3'd0;
            tok_return    <= 1'b0;
        end else if (reclaim) begin
            tracker_valid <= {TRACKERS{1'b0}};
            return_found  <= {(TRACKERS+1){1'b0}};
            return_owed   <= 3'd0;
            tok_return    <= 1'b0;
        end else begin
            tracker_valid <= (tracker_valid & ~tracker_done) | (reissue_track ? tracker_free : {TRACKERS{1'b0}});
            return_found  <= {reissue_drop || reissue_stuck, tracker_done};
            return_owed   <= returns_due > 4'd8 ? 3'd7 : returns_due == 4'd0 ? 3'd0 : returns_due[2:0] - 3'd1;
            tok_return    <= returns_due != 4'd0;
        end
    end

    // ========================================================================
    // Statistics and status
    // ========================================================================
    wire drop_quota = data_drop && !go_full && go_room;
    wire drop_cap   = data_drop && !go_full && !go_room;
    wire drop_pool  = data_drop && go_full;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            stat <= 15'd0;
        end else begin
            stat[0]  <= data_add && desc_source == 2'd0;
            stat[1]  <= data_add && desc_source == 2'd1;
            stat[2]  <= data_add && desc_source == 2'd2;
            stat[3]  <= drop_quota;
            stat[4]  <= drop_cap;
            stat[5]  <= drop_pool;
            stat[6]  <= event_alloc;
            stat[7]  <= event_go && (event_none || event_lost);
            stat[8]  <= backlog_entry != 16'd0;
            stat[9]  <= take && !offer_event;
            stat[10] <= take && offer_event;
            stat[11] <= flush_act;
            stat[12] <= take && frame_fixed;
            stat[13] <= take && frame_bad;
            stat[14] <= tok_return;
        end
    end

    assign status_pool  = {2'd0, event_count, data_words, free_words};
    assign status_lanes = {backlog, ~slot};

endmodule
