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

    output reg          rd_en,
    output reg  [10:0]  rd_addr,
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

    localparam S_IDLE  = 2'd0;
    localparam S_READ  = 2'd1;
    localparam S_OFFER = 2'd2;

    localparam FL_IDLE  = 3'd0;
    localparam FL_NODE  = 3'd1;
    localparam FL_WAIT  = 3'd2;
    localparam FL_HOLD  = 3'd3;
    localparam FL_FETCH = 3'd4;

    integer k_pick, k_size, k_reset, k_win, k_cand, k_lane, k_flush;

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

    always @(posedge link_clk) begin
        if (cfg_quota)
            quota_mem[cfg_addr[3:0]] <= cfg_data[10:0];
        if (cfg_size)
            size_mem[cfg_addr[3:0]] <= cfg_log2;
    end

    // A ring size is used as the mask of the bits at and above its log2, so
    // a room check is an AND and a zero test.
    function [20:0] size_mask;
        input       written;
        input [4:0] log2;
        begin
            size_mask = 21'h1FFFFF << (written ? log2 : SIZE_RESET[4:0]);
        end
    endfunction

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
    wire        enq_fire;
    wire [15:0] enq_onehot;
    wire [11:0] enq_node;
    wire        drop_fire;
    wire [3:0]  drop_lane;

    wire        deq_fire;
    wire [3:0]  deq_lane;
    wire [15:0] deq_onehot;
    wire        deq_last;
    reg         suc_pending;
    reg  [3:0]  suc_lane;
    reg  [1:0]  suc_wait;
    reg  [3:0]  suc_wait_lane;
    reg  [3:0]  suc_wait_lane2;
    reg  [11:0] suc_node;
    reg  [5:0]  suc_age;
    reg         suc_single;
    reg         suc_data;
    wire [17:0] link_out;

    reg         upd_valid;
    reg         upd_data;
    reg  [3:0]  upd_lane;
    reg         fetch_valid;
    reg  [11:0] fetch_node;

    reg         desc_held;
    reg  [10:0] desc_word;
    reg  [3:0]  desc_dest;
    reg  [15:0] desc_onehot;
    reg  [1:0]  desc_kind;
    reg  [15:0] desc_lanes;
    reg  [1:0]  desc_source;
    reg  [15:0] pending_lanes;
    reg  [4:0]  walk_event;
    reg  [15:0] par_lanes;
    reg         par_insert;
    reg  [15:0] chain_lanes;
    reg  [4:0]  lone_event;
    wire        chain_step;
    wire [4:0]  chain_next;

    wire        flush_start;
    wire [3:0]  flush_lane;
    reg  [3:0]  flush_pick;

    reg  [5:0]  stamp;
    wire        stamp_step;

    reg  [15:0] slot;
    reg  [15:0] room_lock;
    reg  [15:0] room_stale;

    wire        take;
    reg         send_event;
    reg  [3:0]  send_lane;

    wire [LANES*12-1:0] head_bus;
    wire [11:0]         tail_enq;
    wire [11:0]         tail_suc;
    wire [LANES*6-1:0]  age_bus;
    wire [LANES-1:0]    nonempty;
    wire [LANES-1:0]    single;
    wire [LANES-1:0]    chain_bus;
    wire [LANES-1:0]    more_bus;
    wire [LANES-1:0]    stale_bus;
    wire [LANES-1:0]    backlog;
    wire [LANES-1:0]    backlog_entry;
    wire [LANES-1:0]    head_is_data;

    // ========================================================================
    // Per-lane state
    // ========================================================================
    // successor: link entry registered, then age and single flag, then apply
    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            suc_wait       <= 2'd0;
            suc_wait_lane  <= 4'd0;
            suc_wait_lane2 <= 4'd0;
            suc_pending    <= 1'b0;
            suc_lane       <= 4'd0;
            suc_node       <= 12'd0;
            suc_age        <= 6'd0;
            suc_single     <= 1'b0;
            suc_data       <= 1'b0;
        end else begin
            suc_wait       <= {suc_wait[0], fetch_valid};
            suc_wait_lane  <= upd_lane;
            suc_wait_lane2 <= suc_wait_lane;
            suc_pending    <= suc_wait[1];
            suc_lane       <= suc_wait_lane2;
            suc_node       <= link_out[11:0];
            suc_age        <= stamp - link_out[17:12] - (stamp_step ? 6'd0 : 6'd1);
            suc_single     <= link_out[11:0] == tail_suc;
            suc_data       <= suc_wait[1] && !link_out[11];
        end
    end

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            reg [11:0] head;
            reg        busy;
            reg        one;
            reg        chain;
            reg        stale;
            reg [4:0]  run_end;
            reg        more;
            reg [5:0]  age;
            reg        waited;
            reg        waited_last;

            wire [3:0] lane_index = l;
            wire enq_here   = enq_onehot[l];
            wire new_head   = enq_here && !busy;
            wire step_here  = deq_onehot[l] && chain_step;
            wire emptied    = deq_onehot[l] && one && !chain_step;
            wire par_here   = par_insert && (par_lanes[l] || (chain_lanes[l] && (!busy || emptied)));
            wire suc_here   = suc_pending && suc_lane == l;
            wire flush_here = flush_start && flush_lane == l;

            // list head
            // A lane that takes markers without a walk holds a run of the
            // lone chain. While it is stale the run ends at lone_event,
            // which is not in the tail memory, and later lone events extend
            // it without touching the lane. The dequeue of a run marker
            // other than the last steps to the next chain event without a
            // fetch. A lone marker that is dequeued as the next one arrives
            // leaves the new marker as the head.
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    head  <= 12'd0;
                    busy  <= 1'b0;
                    one   <= 1'b0;
                    chain <= 1'b0;
                    stale <= 1'b0;
                end else if (flush_here) begin
                    busy  <= 1'b0;
                    chain <= 1'b0;
                    stale <= 1'b0;
                end else begin
                    if (enq_here)
                        one <= !busy;
                    if (enq_here || !busy)
                        stale <= 1'b0;
                    if (new_head) begin
                        head <= enq_node;
                        busy <= 1'b1;
                    end
                    if (emptied)
                        busy <= 1'b0;
                    if (deq_onehot[l] && !chain_step)
                        chain <= 1'b0;
                    if (step_here)
                        head <= {3'b100, chain_next, lane_index};
                    if (par_here) begin
                        head  <= {3'b100, lone_event, lane_index};
                        busy  <= 1'b1;
                        one   <= 1'b1;
                        chain <= 1'b1;
                        stale <= 1'b1;
                    end
                    if (suc_here) begin
                        head <= suc_node;
                        one  <= suc_single;
                    end
                end
            end

            // A run that an explicit enqueue closes ends at the lone event
            // of that clock. more is a clock late, which is safe: the head
            // changes only by its own visit, and a lone event that arrives
            // meanwhile is taken as a new head after the lane empties.
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    run_end <= 5'd0;
                    more    <= 1'b0;
                end else begin
                    if (enq_here && stale)
                        run_end <= lone_event;
                    more <= chain && head[8:4] != (stale ? lone_event : run_end);
                end
            end

            // head age
            always @(posedge link_clk or posedge link_rst) begin
                if (link_rst) begin
                    age <= 6'd0;
                end else begin
                    if (new_head)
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
                    if (flush_here || !busy)
                        waited <= 1'b0;
                    else if (!slot[l])
                        waited <= 1'b1;
                end
            end

            assign head_bus[12*l +: 12] = head;
            assign age_bus[6*l +: 6]    = age;
            assign nonempty[l]          = busy;
            assign single[l]            = one;
            assign chain_bus[l]         = chain;
            assign more_bus[l]          = more;
            assign stale_bus[l]         = stale;
            assign backlog[l]           = waited;
            assign backlog_entry[l]     = waited && !waited_last;
            assign head_is_data[l]      = busy && !head[11];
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
    // Pool words link through pool_link and event markers (one per event
    // and lane) through marker_link. An entry holds the next node and the
    // enqueue stamp of that node. Both read two clocks after the request.
    // The tail and occupancy of the enqueue lane are registered a clock
    // ahead. Nothing else changes them before the enqueue.
    reg  [11:0] go_tail;
    reg  [11:0] walk_tail;
    reg         walk_busy;
    wire        link_write;
    wire [11:0] link_write_node;

    reg         flush_fetch;
    reg  [11:0] flush_node;

    wire        link_read      = fetch_valid || flush_fetch;
    wire [11:0] link_read_node = fetch_valid ? fetch_node : flush_node;

    wire [17:0] pool_link_out;
    wire [17:0] marker_link_out;
    reg  [1:0]  link_read_marker;

    ebr_outreg #(.WIDTH(18), .ADDR_BITS(11)) pool_link (
        .write_clk    (link_clk),
        .write_enable (link_write && !link_write_node[11]),
        .write_addr   (link_write_node[10:0]),
        .write_data   ({stamp, enq_node}),
        .read_clk     (link_clk),
        .read_enable  (link_read),
        .read_addr    (link_read_node[10:0]),
        .read_data    (pool_link_out)
    );

    ebr_outreg #(.WIDTH(18), .ADDR_BITS(9)) marker_link (
        .write_clk    (link_clk),
        .write_enable (link_write && link_write_node[11]),
        .write_addr   (link_write_node[8:0]),
        .write_data   ({stamp, enq_node}),
        .read_clk     (link_clk),
        .read_enable  (link_read),
        .read_addr    (link_read_node[8:0]),
        .read_data    (marker_link_out)
    );

    always @(posedge link_clk) begin
        if (link_read)
            link_read_marker[0] <= link_read_node[11];
        link_read_marker[1] <= link_read_marker[0];
    end

    assign link_out = link_read_marker[1] ? marker_link_out : pool_link_out;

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
    wire        event_full = event_count[5];
    wire [4:0]  event_slot = event_fresh[5] ? event_spare[spare_read] : event_fresh[4:0];

    reg         retire_pending;
    reg  [4:0]  retire_event;
    reg  [4:0]  retire_lanes;
    reg         event_free_pending;
    reg  [10:0] event_free_addr;
    wire        event_free_grant;
    wire        event_alloc;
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
    wire        visit_busy;
    wire        count_from_retire = retire_pending && !event_free_pending && !count_busy && !visit_busy;
    wire        count_from_flush  = flush_count && !retire_pending && !event_free_pending
                                 && !count_busy;
    wire        count_step        = count_from_retire || count_from_flush;
    wire [4:0]  count_event       = count_from_retire ? retire_event : flush_event;
    wire [4:0]  count_less        = count_left - count_minus;
    wire        event_release     = count_busy && count_less == 5'd0;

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
            alloc_done   <= event_alloc;
            release_done <= event_release;
            event_count  <= event_count + {5'd0, alloc_done} - {5'd0, release_done};
        end
    end

    // ========================================================================
    // Enqueue stage
    // ========================================================================
    // A data descriptor is checked (lane count and limit), decided and
    // applied in three clocks. An event descriptor has its lanes sorted into
    // those that take a marker and those that count it as dropped, and is
    // then allocated and walked one lane a clock.

    // event walk: walk_lane is the current lane, walk_rest the ones after it
    reg         walk_active;
    reg         walk_start;
    reg  [15:0] walk_entry;
    reg  [15:0] walk_hold;
    reg         walk_holding;
    reg  [15:0] par_ready;
    reg         lone_ok;
    reg         walk_all_drop;
    reg         walk_valid;
    reg  [3:0]  walk_lane;
    reg  [15:0] walk_onehot;
    reg         q_valid;
    reg  [15:0] q_rest;
    reg  [15:0] q_hold;
    reg  [15:0] q_entry;
    reg  [4:0]  q_event;
    reg         q_all_drop;
    reg         walk_sel;
    reg  [4:0]  walk_step_event;
    reg         walk_shift;
    // The lane being walked leaves the contest, so the sequencer lets go of
    // it within a few clocks, and the walk steps only while the sequencer
    // cannot take it.
    wire [15:0] walk_lane_held = {16{walk_valid}} & walk_onehot;
    reg  [15:0] walk_rest;
    reg  [15:0] entry_lanes;
    reg         event_sorted;
    reg         event_split;

    reg  [15:0] busy_lanes;
    reg  [15:0] event_busy;
    reg         flush_arm;
    wire        port_claim;
    reg         pool_full;
    reg         draining;

    reg         drop_pending;
    reg  [3:0]  drop_target;
    wire        drop_hold;
    reg         event_released;
    reg         fast_ready;

    reg         checked;
    reg  [11:0] check_count;
    reg  [10:0] check_limit;
    reg         go;
    reg         go_add;
    reg         go_room;
    reg         go_full;
    reg         go_fresh;

    // lane counts: enqueued and sent data words, the difference is held
    reg  [11:0] enq_count   [0:15];
    reg  [11:0] deq_count   [0:15];
    reg  [11:0] deq_shadow  [0:15];

    wire [10:0] quota_now  = quota_written[desc_dest] ? quota_mem[desc_dest] : QUOTA_RESET[10:0];
    wire [15:0] seq_taking;
    wire [15:0] seq_data;
    // The busy, event and walk lanes are seen a clock late through
    // dest_blocked. Each of them is set only on lanes that were scheduled,
    // pending or sent on the idle path in the clock before, and those are
    // registered into dest_blocked in that clock.
    reg  [15:0] dest_blocked;
    wire        decide_fast;
    wire        dest_busy  = ((dest_blocked | seq_data) & desc_onehot) != 16'd0;

    wire        is_data    = desc_held && !desc_kind[1] && !flush_arm;
    wire        check_in   = is_data && !checked && !go && !dest_busy;
    wire        accepted   = check_count < {1'b0, check_limit} && !pool_full;
    wire        data_add   = go && go_add;
    wire        data_drop  = go && !go_add && !drop_pending;
    wire        data_go    = data_add || data_drop;

    wire        is_event   = desc_held && desc_kind[1] && !q_valid && !walk_start && !flush_arm;
    reg         event_none;
    reg         event_lost;
    wire        event_go   = is_event && event_sorted && !count_busy && !event_released;
    assign      event_alloc = event_go && !event_none && !event_lost;

    // The descriptor is released a clock after its walk starts, from a
    // register to keep desc_ready short, and a data descriptor that follows
    // is handled while the walk goes on. Empty lanes take the marker in
    // their head registers (par_lanes), and stale lanes, whose run ends at
    // the previous lone event, take it through the chain (chain_lanes).
    // Neither writes a lane memory, and both leave the lane stale. This is
    // done only when every stale lane takes the event, because lone_event
    // names the tail of every stale lane. The other lanes are walked, and a
    // data descriptor for a lane not yet walked waits. The walk spends a
    // clock on each lane registering its busy flag and tail, and may step
    // in the next, but never in a clock that queues or drops a data
    // envelope or while the sequencer may take the lane.
    reg         walk_in;
    reg         walk_settled;
    reg         walk_blocked;
    wire        walk_drop  = !walk_in;
    wire        walk_step  = walk_valid && walk_settled && !walk_blocked
                          && (walk_in || !drop_pending) && !go;
    // A second event is queued behind the walk (q_*) and its lanes are
    // walked as soon as the first walk has passed them, so an event
    // descriptor holds the stream only while two walks are outstanding. The
    // queued walk takes the place of the first once that is done.
    wire [15:0] walk_avail   = walk_rest | (q_rest & ~walk_hold);
    wire        walk_promote = q_valid && walk_rest == 16'd0 && walk_hold == 16'd0 && !walk_valid
                            && !walk_start && !walk_shift;

    // The next lane is prepared from the lanes left in the clock after they
    // change, which is never a clock that loads a lane. The lane of a
    // waiting data descriptor goes first, and a lane is walked for the
    // first event before the queued one.
    reg  [15:0] walk_next;
    reg  [3:0]  walk_next_lane;
    reg         walk_next_any;
    wire        walk_end   = walk_step && !walk_next_any;
    wire        walk_first = walk_active && !walk_valid && !walk_start && !walk_shift && !walk_promote
                          && walk_next_any;
    wire        walk_load  = (walk_step && walk_next_any) || walk_first;
    wire        walk_load_q = (walk_next & walk_rest) == 16'd0;
    wire        desc_data  = desc_held && !desc_kind[1];
    reg         walk_first_desc;
    reg  [15:0] walk_first_onehot;
    reg  [3:0]  walk_first_lane;
    // Lanes that the sequencer held a clock ago are walked last, because a
    // step on them must wait until their send has settled. Whether any
    // other lane is left is a clock late, so a clock may pass without a
    // choice. A lane owed to both walks is walked for the first one first.
    reg  [15:0] walk_avoid;
    reg         walk_avoid_ok;
    wire [15:0] walk_order  = walk_first_desc ? walk_first_onehot
                            : walk_avail & ~(walk_avoid & {16{walk_avoid_ok}});
    wire [15:0] walk_choice = first_bit(walk_order);

    reg         walk_done;
    wire        event_start = event_go && !event_none;
    wire [15:0] lone_lanes  = (event_lost || !lone_ok) ? 16'd0 : par_ready | (entry_lanes & stale_bus);
    wire        desc_done  = data_go || event_released || walk_start;
    assign      desc_ready = initialized && !draining && !reclaim && (!desc_held || desc_done);

    wire        enq_free   = data_drop || (event_go && (event_none || event_lost));

    assign enq_fire   = data_add || (walk_step && !walk_drop);
    // A data enqueue and a walk step never fall in one clock, so the lane
    // of an enqueue is the OR of both, each gated by its own fire.
    assign enq_onehot = ({16{data_add}} & desc_onehot)
                      | ({16{walk_step && !walk_drop}} & walk_onehot);
    assign stamp_step = data_add;

    assign link_write      = data_add ? !go_fresh : (walk_step && walk_in && walk_busy);
    assign link_write_node = go ? go_tail : walk_tail;
    assign enq_node   = go ? {1'b0, desc_word} : {3'b100, walk_step_event, walk_lane};

    // List tails sit in LUT RAM. The enqueue and a lane reset start never
    // need the tail in the same clock, so they share one read. The walk and
    // the successor check have their own.
    reg  [11:0] tail_mem [0:15];
    wire [3:0]  enq_lane  = go ? desc_dest : walk_lane;
    wire [3:0]  tail_lane = flush_start ? flush_pick : desc_dest;

    always @(posedge link_clk) begin
        if (enq_fire)
            tail_mem[enq_lane] <= enq_node;
    end

    // A stale lane's tail is rebuilt, because the marker placed in its
    // head registers is not written to the tail memory. The successor check
    // needs no rebuild, because a lane with a link to follow is not stale.
    wire        tail_stale  = stale_bus[tail_lane];
    assign tail_enq = tail_stale ? {3'b100, lone_event, tail_lane} : tail_mem[tail_lane];
    assign tail_suc = tail_mem[suc_wait_lane2];

    assign drop_fire  = data_drop || (walk_step && walk_drop);
    assign drop_lane  = go ? desc_dest : walk_lane;

    // A lane without host room takes a new event marker only while fewer
    // than 16 events are held, so stopped lanes cannot use up the reserve.
    wire [15:0] event_open = slot | {16{event_count < EVENTS_STOPPED[5:0]}};

    always @(posedge link_clk) begin
        if (data_add)
            enq_count[desc_dest] <= enq_count[desc_dest] + 12'd1;
        else if (flush_start)
            enq_count[flush_lane] <= 12'd0;
        if (take && !send_event) begin
            deq_count[send_lane]  <= deq_shadow[send_lane] + 12'd1;
            deq_shadow[send_lane] <= deq_shadow[send_lane] + 12'd1;
        end else if (flush_start) begin
            deq_count[flush_lane]  <= 12'd0;
            deq_shadow[flush_lane] <= 12'd0;
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            desc_held     <= 1'b0;
            desc_word     <= 11'd0;
            desc_dest     <= 4'd0;
            desc_onehot   <= 16'd0;
            desc_kind     <= 2'd0;
            desc_lanes    <= 16'd0;
            desc_source   <= 2'd0;
            pending_lanes <= 16'd0;
            entry_lanes   <= 16'd0;
            entry_count   <= 5'd0;
            event_none    <= 1'b0;
            event_lost    <= 1'b0;
            event_sorted  <= 1'b0;
            event_split   <= 1'b0;
            walk_active   <= 1'b0;
            walk_start    <= 1'b0;
            walk_first_desc <= 1'b0;
            walk_first_onehot <= 16'd0;
            walk_first_lane <= 4'd0;
            walk_entry    <= 16'd0;
            walk_hold     <= 16'd0;
            walk_holding  <= 1'b0;
            dest_blocked  <= 16'd0;
            par_ready     <= 16'd0;
            par_lanes     <= 16'd0;
            par_insert    <= 1'b0;
            lone_ok       <= 1'b0;
            chain_lanes   <= 16'd0;
            lone_event    <= 5'd0;
            walk_all_drop <= 1'b0;
            walk_in       <= 1'b0;
            walk_valid    <= 1'b0;
            walk_lane     <= 4'd0;
            walk_onehot   <= 16'd0;
            walk_rest     <= 16'd0;
            walk_next     <= 16'd0;
            walk_next_lane <= 4'd0;
            walk_avoid    <= 16'd0;
            walk_avoid_ok <= 1'b0;
            walk_event    <= 5'd0;
            walk_done     <= 1'b0;
            q_valid       <= 1'b0;
            q_rest        <= 16'd0;
            q_hold        <= 16'd0;
            q_entry       <= 16'd0;
            q_event       <= 5'd0;
            q_all_drop    <= 1'b0;
            walk_sel      <= 1'b0;
            walk_step_event <= 5'd0;
            walk_shift    <= 1'b0;
            walk_next_any <= 1'b0;
            event_released <= 1'b0;
            walk_settled  <= 1'b0;
            walk_blocked  <= 1'b0;
            walk_busy     <= 1'b0;
            walk_tail     <= 12'd0;
            drop_pending  <= 1'b0;
            drop_target   <= 4'd0;
            checked       <= 1'b0;
            check_count   <= 12'd0;
            check_limit   <= 11'd0;
            go            <= 1'b0;
            go_add        <= 1'b0;
            go_room       <= 1'b0;
            go_full       <= 1'b0;
            go_fresh      <= 1'b0;
            go_tail       <= 12'd0;
            fast_ready    <= 1'b0;
        end else begin
            // check: lane count and the limit that applies now
            if (check_in) begin
                checked     <= 1'b1;
                check_count <= enq_count[desc_dest] - deq_count[desc_dest];
                check_limit <= (slot & desc_onehot) != 16'd0 ? quota_now : STOP_CAP[10:0];
            end

            // decide
            if (checked && !go) begin
                checked  <= 1'b0;
                go       <= 1'b1;
                go_add   <= accepted;
                go_room  <= (slot & desc_onehot) != 16'd0;
                go_full  <= pool_full;
                go_fresh <= (nonempty & desc_onehot) == 16'd0;
                go_tail  <= tail_enq;
                fast_ready <= accepted && ((nonempty | ~slot | room_lock | room_stale) & desc_onehot) == 16'd0;
            end else if (data_go) begin
                go <= 1'b0;
            end

            // Event lanes are sorted once, in the clock after the descriptor
            // arrives, and counted in the next.
            event_split  <= desc_held && desc_kind[1] && !desc_done && !event_split && !event_sorted;
            event_sorted <= desc_held && desc_kind[1] && !desc_done && (event_split || event_sorted);
            if (desc_held && desc_kind[1] && !event_split && !event_sorted) begin
                entry_lanes <= desc_lanes & event_open;
                event_lost  <= (desc_lanes & event_open) == 16'd0 || event_full;
            end
            if (event_split)
                entry_count <= ones(entry_lanes);

            if (desc_valid && desc_ready) begin
                desc_held   <= 1'b1;
                desc_word   <= desc_addr;
                desc_dest   <= desc_lane;
                desc_onehot <= 16'd1 << desc_lane;
                desc_kind   <= desc_class;
                desc_lanes  <= desc_mask;
                desc_source <= desc_channel;
                event_none  <= desc_mask == 16'd0;
                event_split  <= 1'b0;
                event_sorted <= 1'b0;
                pending_lanes <= desc_class[1] ? desc_mask : 16'd1 << desc_lane;
            end else if (desc_done) begin
                desc_held     <= 1'b0;
                pending_lanes <= 16'd0;
            end

            // the walk ends one clock after its last lane
            walk_done      <= walk_active && !walk_start && !walk_done && !walk_valid
                           && walk_rest == 16'd0 && !q_valid && !event_start;
            event_released <= event_go && event_none;
            if (walk_done && !q_valid)
                walk_active <= 1'b0;

            walk_start   <= event_start;
            walk_settled <= walk_valid && !walk_step;
            walk_blocked <= ((busy_lanes | event_busy | seq_data) & walk_onehot) != 16'd0;
            walk_busy    <= (nonempty & walk_onehot) != 16'd0;
            walk_tail    <= stale_bus[walk_lane] ? {3'b100, lone_event, walk_lane} : tail_mem[walk_lane];
            walk_holding <= (walk_hold | q_hold) != 16'd0;
            dest_blocked <= busy_lanes | event_busy | walk_hold | q_hold | seq_data
                          | (decide_fast ? desc_onehot : 16'd0);

            // A waiting data descriptor's lane is walked next. The choice is
            // registered and checked against the lane taken in the same
            // clock, so a lane is never taken twice.
            walk_first_desc   <= desc_data && (walk_avail & desc_onehot) != 16'd0
                              && !(walk_load && (walk_next & desc_onehot) != 16'd0);
            walk_first_onehot <= desc_onehot;
            walk_first_lane   <= desc_dest;

            walk_next      <= walk_choice;
            walk_next_lane <= walk_first_desc ? walk_first_lane : lowest(walk_order);
            walk_avoid     <= busy_lanes | event_busy | seq_data;
            walk_avoid_ok  <= (walk_avail & ~walk_avoid) != 16'd0;
            walk_next_any  <= walk_order != 16'd0;
            walk_shift     <= walk_promote;

            // Lanes that are empty and out of the scheduler's reach while the
            // event is sorted take its marker in their head registers a clock
            // after the walk starts.
            // A lane still to be walked for an earlier event takes no lone
            // marker, because it would pass that event.
            par_ready    <= entry_lanes & ~nonempty & ~busy_lanes & ~event_busy & ~seq_taking
                          & ~walk_hold & ~q_hold;
            lone_ok      <= (stale_bus & ~entry_lanes) == 16'd0 && (stale_bus & (walk_hold | q_hold)) == 16'd0;
            par_insert   <= event_start && !event_lost && lone_ok;

            // drops are counted a clock later, when the port is free
            if (drop_fire) begin
                drop_pending <= 1'b1;
                drop_target  <= drop_lane;
            end else if (!drop_hold) begin
                drop_pending <= 1'b0;
            end

            if (event_start) begin
                walk_active <= 1'b1;
                par_lanes   <= par_ready;
                chain_lanes <= entry_lanes & stale_bus;
                if (lone_lanes != 16'd0)
                    lone_event <= event_slot;
            end

            // A first walk starts only while the walker is idle, and a
            // second is queued only while none is queued.
            if (event_start && !walk_active) begin
                walk_all_drop <= event_lost;
                walk_rest     <= desc_lanes & ~lone_lanes;
                walk_event    <= event_slot;
                walk_entry    <= entry_lanes;
                walk_hold     <= desc_lanes & ~lone_lanes;
            end else if (event_start) begin
                q_valid    <= 1'b1;
                q_all_drop <= event_lost;
                q_rest     <= desc_lanes & ~lone_lanes;
                q_event    <= event_slot;
                q_entry    <= entry_lanes;
                q_hold     <= desc_lanes & ~lone_lanes;
            end else if (walk_promote) begin
                walk_all_drop <= q_all_drop;
                walk_rest     <= q_rest;
                walk_event    <= q_event;
                walk_entry    <= q_entry;
                walk_hold     <= q_hold;
                q_valid       <= 1'b0;
                q_rest        <= 16'd0;
                q_hold        <= 16'd0;
            end else if (q_valid && q_hold == 16'd0) begin
                q_valid <= 1'b0;
            end

            if (walk_step) begin
                if (walk_sel)
                    q_hold <= q_hold & ~walk_onehot;
                else
                    walk_hold <= walk_hold & ~walk_onehot;
                if (walk_end)
                    walk_valid <= 1'b0;
            end
            if (walk_load) begin
                walk_valid      <= 1'b1;
                walk_in         <= walk_load_q ? !q_all_drop && (walk_next & q_entry) != 16'd0
                                               : !walk_all_drop && (walk_next & walk_entry) != 16'd0;
                walk_lane       <= walk_next_lane;
                walk_onehot     <= walk_next;
                walk_sel        <= walk_load_q;
                walk_step_event <= walk_load_q ? q_event : walk_event;
                if (walk_load_q)
                    q_rest <= q_rest & ~walk_next;
                else
                    walk_rest <= walk_rest & ~walk_next;
            end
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
    wire [15:0] eligible;
    wire [15:0] win;

    // Backlogged lanes compete only when no other lane is eligible. The
    // contest set and the winner are registered, one clock each.
    // A lane with a live data head and host room keeps the backlogged lanes
    // out of the contest even in the clocks in which it is not eligible
    // itself (a descriptor pending, its room stale after a send).
    wire [15:0] eligible_fresh = eligible & ~backlog;
    wire [15:0] live_heads     = head_is_data & slot & ~backlog;
    reg  [15:0] contest;
    reg  [15:0] winner;
    reg         fresh_any;

    // A new head clears its row (it is the newest) and sets its column. A
    // successor rewrites its row and column from the age compares. The clear
    // is the flop's synchronous reset, so every cell needs one LUT for its
    // data. Cells are not reset with the unit, because a lane's row and
    // column are rewritten whenever it gets a head, before it can contend.
    wire [15:0] enq_row;
    wire [15:0] suc_row;
    wire [15:1] row_later;
    wire [15:1] col_touch;
    wire        suc_saturated = suc_age == 6'd63;

    genvar j;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : compare
            assign age_less[l]  = age_bus[6*l +: 6] < suc_age;
            assign eligible[l]  = head_is_data[l] && slot[l] && !room_stale[l] && !pending_lanes[l]
                               && !walk_lane_held[l];
            assign enq_row[l]   = enq_new && desc_onehot[l];
            assign suc_row[l]   = suc_data && suc_lane == l;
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
    wire [15:0] event_head;
    wire [15:0] event_lanes;
    wire [15:0] event_later;
    reg  [4:0]  candidate;
    reg         candidate_valid;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : event_lane
            assign event_head[l]  = nonempty[l] && head_bus[12*l + 11] && slot[l] && !room_lock[l]
                                 && !room_stale[l];
            assign event_lanes[l] = event_head[l] && head_bus[12*l + 4 +: 5] == candidate;
            assign event_later[l] = nonempty[l] && head_bus[12*l + 11] && slot[l]
                                 && (room_lock[l] || room_stale[l]) && head_bus[12*l + 4 +: 5] == candidate;
        end
    endgenerate

    // The candidate event is taken in two clocks: first lane, then its
    // marker. event_lanes checks every lane against it as they are now.
    reg  [4:0]  candidate_next;
    reg  [15:0] event_first;

    always @(*) begin
        candidate_next = 5'd0;
        for (k_cand = 0; k_cand < LANES; k_cand = k_cand + 1)
            candidate_next = candidate_next | ({5{event_first[k_cand]}} & head_bus[12*k_cand + 4 +: 5]);
    end

    reg         event_ready;
    reg         event_waiting;
    reg  [15:0] event_ready_lanes;
    reg  [4:0]  event_ready_marker;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            event_first        <= 16'd0;
            candidate          <= 5'd0;
            candidate_valid    <= 1'b0;
            fallback           <= 16'd0;
            contest            <= 16'd0;
            winner             <= 16'd0;
            fresh_any          <= 1'b0;
            event_ready        <= 1'b0;
            event_waiting      <= 1'b0;
            event_ready_lanes  <= 16'd0;
            event_ready_marker <= 5'd0;
        end else begin
            event_first        <= first_bit(event_head);
            candidate          <= candidate_next;
            candidate_valid    <= event_head != 16'd0;
            fallback           <= contest & (~contest + 16'd1);
            contest            <= live_heads != 16'd0 ? eligible_fresh : eligible;
            fresh_any          <= eligible_fresh != 16'd0;
            winner             <= pick_set;
            event_waiting      <= candidate_valid && event_lanes != 16'd0;
            event_ready        <= (head_is_data & slot) == 16'd0 && event_later == 16'd0
                               && candidate_valid && event_lanes != 16'd0;
            event_ready_lanes  <= event_lanes;
            event_ready_marker <= candidate;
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
            if (!event_waiting || (take && send_event))
                event_age <= 8'd0;
            else if (take && event_age != 8'hFF)
                event_age <= event_age + 8'd1;
        end
    end

    // ========================================================================
    // Send sequencer
    // ========================================================================
    // A frame is chosen in one clock (decide) and started in the next (act),
    // which reads the lane's head and single flags as they are then.
    reg  [1:0]   state;
    reg          pick_valid;
    reg          pick_event;
    reg          pick_fast;
    reg  [3:0]   pick_lane;
    reg  [15:0]  pick_onehot;
    reg  [15:0]  pick_lanes;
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
    reg  [2:0]   data_hold;
    reg          event_hold;
    reg  [2:0]   event_drain;
    reg          visit_valid;
    reg  [3:0]   visit_lane;
    reg  [15:0]  visit_onehot;
    reg  [15:0]  visit_rest;
    reg  [15:0]  visit_urgent;
    reg  [15:0]  visit_early;
    reg          visit_early_any;
    reg          visit_first;
    reg  [15:0]  visit_first_onehot;
    reg  [3:0]   visit_first_lane;
    wire [15:0]  visit_order = visit_early_any ? visit_early : visit_rest;
    wire [15:0]  visit_pick  = visit_first ? visit_first_onehot : first_bit(visit_order);
    wire         visit_pause;
    reg          pos_ready;

    // A frame is proposed from the registered winner and event choice in
    // one clock and committed in the next if its lanes are still usable,
    // which keeps the current lane state off the choice logic. Only this
    // sequencer dequeues, and a lane reset blocks deciding in its own clock
    // and the next.
    reg          flush_recent;
    reg          proposal_valid;
    reg          proposal_event;
    reg  [3:0]   proposal_lane;
    reg  [15:0]  proposal_onehot;
    reg  [15:0]  proposal_lanes;
    reg  [4:0]   proposal_marker;
    reg  [10:0]  proposal_event_word;
    reg  [10:0]  commit_head;

    // Data frames may be decided while the marker visits of the last event
    // frame go on. A new event frame waits until they have settled.
    wire         decide_free   = state == S_IDLE && !pick_valid && !flush_arm && !flush_recent;
    wire         decide_ok     = decide_free && !event_hold;
    // A proposal records which of its lanes are usable now. A lane only
    // stops being usable by a lock, a pending descriptor or its own send,
    // and none of these is set for a lane between its proposal and commit.
    // An event may go to a lane whose data descriptor is being queued behind
    // its marker, because the visit of the marker comes at least two clocks
    // after the append.
    wire [15:0]  usable        = slot & ~room_lock & ~room_stale & ~pending_lanes;
    wire [15:0]  usable_event  = slot & ~room_lock & ~room_stale;
    reg          proposal_ok;
    wire         event_due     = event_overdue && event_waiting;
    wire         propose_ok    = decide_free && !proposal_valid && !go;
    // A reader position may lock a ready lane in the clock its readiness is
    // registered. The event then waits a clock rather than leave it out.
    wire         propose_event = propose_ok && !event_hold && !retire_pending && !walk_holding
                              && (event_ready_lanes & ~usable_event) == 16'd0
                              && (event_due || (winner == 16'd0 && event_ready));
    wire         propose_data  = propose_ok && !event_due && winner != 16'd0;
    wire [15:0]  commit_lanes  = proposal_lanes;
    wire [10:0]  commit_word   = proposal_event ? proposal_event_word : commit_head;
    wire         decide_data   = proposal_valid && decide_free && !proposal_event && proposal_ok;
    wire         decide_event  = proposal_valid && decide_ok && proposal_event && proposal_ok;
    // A data envelope that enters an empty lane with room while no other
    // fresh lane is eligible is decided in the clock it is queued.
    assign       decide_fast   = decide_free && !proposal_valid && data_add && fast_ready
                              && !fresh_any && !event_due;

    // every lane the sequencer may propose or commit in this clock or the next
    // A data descriptor may be checked while its lane waits as an event
    // candidate, because the event is proposed at the earliest in the same
    // clock and visits the lane four clocks after that.
    assign seq_data   = winner
                      | (proposal_valid ? (proposal_event ? proposal_lanes : proposal_onehot) : 16'd0);
    assign seq_taking = seq_data | event_ready_lanes;
    wire         act_data     = pick_valid && !pick_event;
    wire         act_event    = pick_valid && pick_event;
    assign       visit_pause  = decide_data || decide_fast || pos_ready;
    wire         visit_issue  = !act_event && !visit_pause && visit_rest != 16'd0;
    assign       visit_busy   = visit_valid || visit_rest != 16'd0;

    assign deq_fire = act_data || visit_valid;
    assign deq_lane   = visit_valid ? visit_lane : pick_lane;
    assign deq_onehot = (act_data ? pick_onehot : 16'd0) | (visit_valid ? visit_onehot : 16'd0);
    assign deq_last   = (deq_onehot & single) != 16'd0 || chain_step;

    // ========================================================================
    // Lone chain
    // ========================================================================
    // Lone events are chained in the order they are placed. A run that was
    // closed by an explicit enqueue keeps its last event in run_end and in
    // chain_end_mem for the lane reset, and a stale run ends at lone_event.
    // An event is not retired while its visits go on, so its chain entry
    // cannot be reused under them.
    // The chain entry is written a clock after the placement. No visit can
    // step through it earlier, because more is a clock late too.
    reg  [4:0]  event_next    [0:31];
    reg  [4:0]  chain_end_mem [0:15];
    reg         chain_write;
    reg  [4:0]  chain_prev;
    reg  [4:0]  chain_new;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            chain_write <= 1'b0;
        else
            chain_write <= event_start && lone_lanes != 16'd0;
    end

    always @(posedge link_clk) begin
        chain_prev <= lone_event;
        chain_new  <= event_slot;
        if (chain_write)
            event_next[chain_prev] <= chain_new;
        if (enq_fire && stale_bus[enq_lane])
            chain_end_mem[enq_lane] <= lone_event;
    end

    assign      chain_step  = visit_valid && (visit_onehot & more_bus) != 16'd0;
    assign      chain_next  = event_next[send_event_index];

    // Heads are read by lane from two LUT RAM copies, one written by new
    // heads and one by successors, because both can be written in one
    // clock. head_from_suc picks the copy that holds the lane's head. The
    // head of a stale lane is in neither copy and is rebuilt.
    reg  [11:0] head_new_mem [0:15];
    reg  [11:0] head_suc_mem [0:15];
    reg  [15:0] head_from_suc;
    wire        head_new_write = enq_new || (walk_step && walk_in && !walk_busy);

    always @(posedge link_clk) begin
        if (head_new_write)
            head_new_mem[enq_lane] <= enq_node;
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
                else if (head_new_write && enq_onehot[k_win])
                    head_from_suc[k_win] <= 1'b0;
            end
        end
    end

    // The copy to read is registered with the proposal. No head is written
    // between a lane's proposal and its commit. A dequeue reads no copy,
    // because the head it removes is the word being sent or the marker of
    // the event being sent.
    reg         proposal_from_suc;
    wire [11:0] deq_head   = visit_valid ? {3'b100, send_event_index, visit_lane} : {1'b0, pick_word};
    wire [11:0] flush_held = head_from_suc[flush_pick] ? head_suc_mem[flush_pick] : head_new_mem[flush_pick];
    reg  [4:0]  flush_run_head;

    always @(*) begin
        flush_run_head = 5'd0;
        for (k_flush = 0; k_flush < LANES; k_flush = k_flush + 1)
            flush_run_head = flush_run_head
                           | ({5{k_flush[3:0] == flush_pick}} & head_bus[12*k_flush + 4 +: 5]);
    end

    wire        flush_chain_now = chain_bus[flush_pick];
    wire [11:0] flush_head      = flush_chain_now ? {3'b100, flush_run_head, flush_pick} : flush_held;
    wire [4:0]  flush_end_now   = tail_stale ? lone_event : chain_end_mem[flush_pick];

    always @(*) begin
        commit_head = proposal_from_suc ? head_suc_mem[proposal_lane][10:0]
                                        : head_new_mem[proposal_lane][10:0];
    end

    assign take = frm_valid && frm_ready;

    wire read_ready = read_done || frame_pipe[READ_LATENCY];
    // A data frame is captured after its own count update, which loads the
    // sequence word and the dropped count. Marker visits do not hold it.
    wire capture    = state == S_READ && read_ready && !(upd_valid && upd_data);

    // A speculative read of a data descriptor's word starts as it arrives,
    // while the read port is free, and serves the frame when the word is
    // sent at once.
    reg  [10:0] spec_addr;
    wire spec_start = desc_valid && desc_ready && !desc_class[1] && state == S_IDLE
                   && !pick_valid && !frm_valid;
    wire spec_hit   = pick_fast && spec_live && spec_addr == pick_word;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            state              <= S_IDLE;
            pick_valid         <= 1'b0;
            proposal_valid     <= 1'b0;
            proposal_event     <= 1'b0;
            proposal_lane      <= 4'd0;
            proposal_onehot    <= 16'd0;
            proposal_lanes     <= 16'd0;
            proposal_marker    <= 5'd0;
            pick_event         <= 1'b0;
            pick_fast          <= 1'b0;
            pick_lane          <= 4'd0;
            pick_onehot        <= 16'd0;
            pick_lanes         <= 16'd0;
            pick_marker        <= 5'd0;
            pick_word          <= 11'd0;
            proposal_from_suc  <= 1'b0;
            proposal_event_word <= 11'd0;
            proposal_ok        <= 1'b0;
            send_event         <= 1'b0;
            send_lane          <= 4'd0;
            send_word          <= 11'd0;
            send_event_index   <= 5'd0;
            send_lanes         <= 16'd0;
            frame_pipe         <= {(READ_LATENCY+2){1'b0}};
            spec_pipe          <= {(READ_LATENCY+2){1'b0}};
            spec_addr          <= 11'd0;
            read_pipe          <= {(READ_LATENCY+1){1'b0}};
            spec_live          <= 1'b0;
            spec_done          <= 1'b0;
            read_done          <= 1'b0;
            read_corrected     <= 1'b0;
            read_uncorrectable <= 1'b0;
            data_hold          <= 3'd0;
            event_hold         <= 1'b0;
            event_drain        <= 3'd0;
            visit_valid        <= 1'b0;
            visit_lane         <= 4'd0;
            visit_onehot       <= 16'd0;
            visit_rest         <= 16'd0;
            visit_urgent       <= 16'd0;
            visit_early        <= 16'd0;
            visit_early_any    <= 1'b0;
            visit_first        <= 1'b0;
            visit_first_onehot <= 16'd0;
            visit_first_lane   <= 4'd0;
            contest_any        <= 1'b0;
            no_winner_last     <= 1'b0;
            flush_recent       <= 1'b0;
            rd_en              <= 1'b0;
            rd_addr            <= 11'd0;
            fetch_valid        <= 1'b0;
            fetch_node         <= 12'd0;
            upd_valid          <= 1'b0;
            upd_data           <= 1'b0;
            upd_lane           <= 4'd0;
            busy_lanes         <= 16'd0;
            retire_pending     <= 1'b0;
            retire_event       <= 5'd0;
            retire_lanes       <= 5'd0;
        end else begin
            contest_any    <= contest != 16'd0;
            no_winner_last <= no_winner;
            flush_recent <= flush_start;
            frame_pipe   <= {frame_pipe[READ_LATENCY:0], 1'b0};
            spec_pipe    <= {spec_pipe[READ_LATENCY:0], 1'b0};
            read_pipe    <= {read_pipe[READ_LATENCY-1:0], rd_en};
            rd_en        <= 1'b0;

            if (spec_pipe[READ_LATENCY])
                spec_done <= 1'b1;
            if (spec_start) begin
                rd_en     <= 1'b1;
                rd_addr   <= desc_addr;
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
                proposal_event  <= propose_event;
                proposal_lane   <= pick_index;
                proposal_onehot <= winner;
                proposal_lanes  <= event_ready_lanes & usable_event & nonempty;
                proposal_marker <= event_ready_marker;
                proposal_ok     <= propose_event ? (event_ready_lanes & usable_event & nonempty) != 16'd0
                                                 : (winner & head_is_data & usable) != 16'd0;
            end

            // decide
            // the three decisions exclude each other
            pick_valid <= decide_data || decide_event || decide_fast;
            if (decide_data || decide_fast || decide_event) begin
                pick_event  <= decide_event;
                pick_fast   <= decide_fast;
                pick_lane   <= decide_fast ? desc_dest : proposal_lane;
                pick_onehot <= decide_fast ? desc_onehot : proposal_onehot;
            end
            if (decide_event) begin
                pick_lanes  <= commit_lanes;
                pick_marker <= proposal_marker;
            end
            pick_word <= decide_fast ? desc_word : commit_word;

            // A committed frame starts its read with the decision. It wins
            // over a speculative read in the same clock.
            if (decide_data || decide_event) begin
                rd_en      <= 1'b1;
                rd_addr    <= commit_word;
                frame_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                read_done  <= 1'b0;
                spec_live  <= 1'b0;
            end

            // act
            if (pick_valid) begin
                state <= S_READ;
                if (pick_fast) begin
                    read_done <= 1'b0;
                    if (spec_hit) begin
                        frame_pipe <= {spec_pipe[READ_LATENCY:0], 1'b0};
                        read_done  <= spec_done || spec_pipe[READ_LATENCY];
                    end else begin
                        rd_en      <= 1'b1;
                        rd_addr    <= pick_word;
                        frame_pipe <= {{(READ_LATENCY+1){1'b0}}, 1'b1};
                        spec_live  <= 1'b0;
                    end
                end
                if (pick_event) begin
                    send_event       <= 1'b1;
                    send_lane        <= 4'd0;
                    send_word        <= pick_word;
                    send_event_index <= pick_marker;
                    send_lanes       <= pick_lanes;
                    visit_rest       <= pick_lanes;
                    visit_early      <= pick_lanes & visit_urgent;
                    visit_early_any  <= (pick_lanes & visit_urgent) != 16'd0;
                    event_hold       <= 1'b1;
                end else begin
                    send_event <= 1'b0;
                    send_lane  <= pick_lane;
                    send_word  <= pick_word;
                end
            end

            // Read data hold until the next read, so a frame may be captured
            // after its marker visits end. The error flags follow the data
            // by one clock and are kept for every read.
            if (frame_pipe[READ_LATENCY])
                read_done <= 1'b1;
            if (read_pipe[READ_LATENCY]) begin
                read_corrected     <= rd_corrected;
                read_uncorrectable <= rd_uncorrectable;
            end
            if (capture)
                state <= S_OFFER;
            if (state == S_OFFER && take)
                state <= S_IDLE;

            // event count release after the frame is taken
            if (take && send_event) begin
                retire_pending <= 1'b1;
                retire_event   <= send_event_index;
                retire_lanes   <= ones(send_lanes);
            end else if (count_from_retire) begin
                retire_pending <= 1'b0;
            end

            // marker visits, one lane a clock
            // The lane of a waiting data descriptor is visited first, then the
            // lanes that had data behind their marker when the frame started. No visit falls in the
            // clock in which a data frame dequeues, and visits give way to a
            // reader position, which needs a clock without a count update.
            visit_urgent <= ~single | (desc_data ? desc_onehot : 16'd0);
            visit_first  <= desc_data && (visit_rest & desc_onehot) != 16'd0 && !act_event
                         && !(visit_issue && (visit_pick & desc_onehot) != 16'd0);
            visit_first_onehot <= desc_onehot;
            visit_first_lane   <= desc_dest;
            visit_valid  <= 1'b0;
            if (visit_issue) begin
                visit_valid    <= 1'b1;
                visit_lane     <= visit_first ? visit_first_lane : lowest(visit_order);
                visit_onehot   <= visit_pick;
                visit_rest     <= visit_rest & ~visit_pick;
                visit_early    <= visit_early & ~visit_pick;
                visit_early_any <= visit_early_any && (visit_early & (visit_early - 16'd1)) != 16'd0;
            end
            if (visit_valid || visit_rest != 16'd0)
                event_drain <= 3'd5;
            else if (event_drain != 3'd0)
                event_drain <= event_drain - 3'd1;
            else if (!act_event)
                event_hold <= 1'b0;

            // dequeue: fetch the next node unless the lane empties
            fetch_valid <= deq_fire && !deq_last;
            fetch_node  <= deq_head;

            // counters follow one clock after the request
            upd_valid <= deq_fire;
            upd_data  <= act_data;
            upd_lane  <= deq_lane;

            // The enqueue stage keeps off a lane until its counts, room and
            // acceptance flag have settled after the send. An event lane is
            // released by the room update of its own marker visit.
            if (decide_data || decide_fast) begin
                busy_lanes <= decide_fast ? desc_onehot : proposal_onehot;
                data_hold  <= 3'd6;
            end else if (data_hold != 3'd0) begin
                data_hold <= data_hold - 3'd1;
            end else if (!pick_valid) begin
                busy_lanes <= 16'd0;
            end
        end
    end

    // ========================================================================
    // Sent counts, reader positions and host ring room
    // ========================================================================
    // A lane has room while sent - reader, taken modulo 2^21, is below its
    // ring size. Only the low 21 bits of the reader position are kept. A
    // position outside 0 to size frames behind the sent count is stored as
    // the sent count less 2^20, which leaves no room until a valid one.
    reg  [31:0] sent_count [0:15];
    reg  [20:0] reader     [0:15];

    // a send: read, count, difference, room (room_busy keeps others off)
    reg         send2_valid, send3_valid, send4_valid;
    reg         send2_data;
    reg         send2_frame;
    reg  [3:0]  send2_lane, send3_lane, send4_lane;
    reg  [31:0] send2_sent;
    reg  [20:0] send2_reader, send3_reader;
    reg  [20:0] send3_sent;
    reg  [20:0] send3_size, send4_size;
    reg  [20:0] send4_used;
    reg  [31:0] sequence_word;

    // a reader position: read, difference, room
    reg         position_valid;
    reg  [3:0]  position_lane;
    reg  [31:0] position_count;
    reg         pos1_valid, pos2_valid, pos3_valid;
    reg  [3:0]  pos1_lane, pos2_lane, pos3_lane;
    reg         pos3_room;
    reg  [20:0] pos3_reader;
    reg  [31:0] pos1_count;
    reg  [31:0] pos1_sent;
    reg  [20:0] pos2_size;
    reg  [31:0] pos2_used;
    reg  [20:0] pos2_count;
    reg  [20:0] pos2_sent;

    // a ring size recheck reuses the send path without counting
    reg  [3:0]  size_lane;
    reg         send2_check, send3_check, send4_check;

    wire [15:0] send_busy = ({16{upd_valid}}   & (16'd1 << upd_lane))
                          | ({16{send2_valid}} & (16'd1 << send2_lane))
                          | ({16{send3_valid}} & (16'd1 << send3_lane))
                          | ({16{send4_valid}} & (16'd1 << send4_lane))
                          | ({16{pick_valid && !pick_event}} & pick_onehot)
                          | ({16{pick_valid && pick_event}} & pick_lanes)
                          | event_busy;

    // A locked lane is checked free of sends one clock before its position
    // or size change is started.
    reg         size_ready;
    wire        recheck    = send2_check || send3_check || send4_check;
    wire        pos_start  = pos_ready && position_valid && !upd_valid && !flush_arm && !recheck;
    wire        size_start = size_ready && !position_valid && !upd_valid && !pos1_valid && !pos2_valid
                          && !pos3_valid
                          && !flush_arm && !recheck;
    wire        room_busy  = send2_valid || send3_valid || send4_valid || pos1_valid
                          || pos2_valid || pos3_valid;

    // lanes whose room is about to be recomputed, and lanes in the middle of it
    wire [15:0] lock_want  = ({16{position_valid}} & (16'd1 << position_lane))
                           | ({16{!position_valid}} & size_pending & (16'd1 << size_lane));
    wire [15:0] lock_busy  = ({16{pos_start}}   & (16'd1 << position_lane))
                           | ({16{pos1_valid}}  & (16'd1 << pos1_lane))
                           | ({16{pos2_valid}}  & (16'd1 << pos2_lane))
                           | ({16{size_start}}  & (16'd1 << size_lane))
                           | ({16{send2_check}} & (16'd1 << send2_lane))
                           | ({16{send3_check}} & (16'd1 << send3_lane));

    wire [3:0]  room_read  = upd_valid ? upd_lane : pos_start ? position_lane : size_lane;
    wire        pos2_room  = pos2_used[31:21] == 11'd0 && (pos2_used[20:0] & pos2_size) == 21'd0;

    always @(posedge link_clk) begin
        if (send2_valid && send2_data)
            sent_count[send2_lane] <= send2_sent + 32'd1;
        else if (flush_start)
            sent_count[flush_lane] <= 32'd0;

        if (pos3_valid)
            reader[pos3_lane] <= pos3_reader;
        else if (flush_start)
            reader[flush_lane] <= 21'd0;
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            send2_valid    <= 1'b0;
            send3_valid    <= 1'b0;
            send4_valid    <= 1'b0;
            send2_data     <= 1'b0;
            send2_frame    <= 1'b0;
            send2_lane     <= 4'd0;
            send3_lane     <= 4'd0;
            send4_lane     <= 4'd0;
            send2_sent     <= 32'd0;
            send2_reader   <= 21'd0;
            send3_reader   <= 21'd0;
            send3_sent     <= 21'd0;
            send3_size     <= 21'd0;
            send4_size     <= 21'd0;
            send4_used     <= 21'd0;
            pos3_valid     <= 1'b0;
            pos3_lane      <= 4'd0;
            pos3_room      <= 1'b0;
            pos3_reader    <= 21'd0;
            sequence_word  <= 32'd0;
            position_valid <= 1'b0;
            position_lane  <= 4'd0;
            position_count <= 32'd0;
            pos1_valid     <= 1'b0;
            pos2_valid     <= 1'b0;
            pos1_lane      <= 4'd0;
            pos2_lane      <= 4'd0;
            pos1_count     <= 32'd0;
            pos1_sent      <= 32'd0;
            pos2_size      <= 21'd0;
            pos2_used      <= 32'd0;
            pos2_count     <= 21'd0;
            pos2_sent      <= 21'd0;
            size_pending   <= 16'd0;
            size_lane      <= 4'd0;
            send2_check    <= 1'b0;
            send3_check    <= 1'b0;
            send4_check    <= 1'b0;
            pos_ready      <= 1'b0;
            size_ready     <= 1'b0;
            room_lock      <= 16'd0;
            room_stale     <= 16'd0;
            slot           <= 16'hFFFF;
        end else begin
            // send path
            send2_valid  <= upd_valid || size_start;
            send2_data   <= upd_valid;
            send2_frame  <= upd_valid && upd_data;
            send2_lane   <= room_read;
            send2_sent   <= sent_count[room_read];
            send2_reader <= reader[room_read];

            send3_valid  <= send2_valid;
            send3_lane   <= send2_lane;
            send3_sent   <= send2_data ? send2_sent[20:0] + 21'd1 : send2_sent[20:0];
            send3_reader <= send2_reader;
            send3_size   <= size_mask(size_written[send2_lane], size_mem[send2_lane]);
            if (send2_frame)
                sequence_word <= send2_sent + 32'd1;

            send4_valid  <= send3_valid;
            send4_lane   <= send3_lane;
            send4_used   <= send3_sent - send3_reader;
            send4_size   <= send3_size;


            // position path
            // A position that arrives while the previous one waits replaces
            // it, because positions are running counts repeated by the bridge.
            if (rdpos_valid) begin
                position_valid <= 1'b1;
                position_lane  <= rdpos_lane;
                position_count <= rdpos_count;
            end else if (pos_start) begin
                position_valid <= 1'b0;
            end

            pos1_valid <= pos_start;
            pos1_lane  <= position_lane;
            pos1_count <= position_count;
            pos1_sent  <= sent_count[room_read];

            pos2_valid <= pos1_valid;
            pos2_lane  <= pos1_lane;
            pos2_used  <= pos1_sent - pos1_count;
            pos2_size  <= size_mask(size_written[pos1_lane], size_mem[pos1_lane]);
            pos2_count <= pos1_count[20:0];
            pos2_sent  <= pos1_sent[20:0];

            pos3_valid  <= pos2_valid;
            pos3_lane   <= pos2_lane;
            pos3_room   <= pos2_room;
            pos3_reader <= pos2_room ? pos2_count : pos2_sent ^ 21'h100000;

            // The lane of a waiting position or size change is locked first,
            // so no send of it is decided while its room is recomputed.
            send2_check <= size_start;
            send3_check <= send2_check;
            send4_check <= send3_check;
            size_lane   <= lowest(size_pending);
            for (k_size = 0; k_size < LANES; k_size = k_size + 1) begin
                if (cfg_size && cfg_addr[3:0] == k_size[3:0])
                    size_pending[k_size] <= 1'b1;
                else if (size_start && size_lane == k_size[3:0])
                    size_pending[k_size] <= 1'b0;
            end

            for (k_lane = 0; k_lane < LANES; k_lane = k_lane + 1) begin
                if (flush_start && flush_lane == k_lane[3:0])
                    slot[k_lane] <= 1'b1;
                else if (pos3_valid && pos3_lane == k_lane[3:0])
                    slot[k_lane] <= pos3_room;
                else if (send4_valid && send4_lane == k_lane[3:0])
                    slot[k_lane] <= (send4_used & send4_size) == 21'd0;
            end

            room_lock <= (lock_want & (room_lock | ~seq_taking & ~pending_lanes))
                       | lock_busy;
            room_stale <= (room_stale | deq_onehot)
                        & ~({16{send4_valid && !send4_check}} & (16'd1 << send4_lane));

            pos_ready  <= position_valid && !rdpos_valid && !pos_start && room_lock[position_lane]
                       && (send_busy & (16'd1 << position_lane)) == 16'd0;
            size_ready <= !size_start && size_pending[size_lane] && room_lock[size_lane]
                       && (send_busy & (16'd1 << size_lane)) == 16'd0;
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            event_busy <= 16'd0;
        else if (decide_event)
            event_busy <= commit_lanes;
        else if (!event_hold && !pick_valid)
            event_busy <= 16'd0;
        else if (send4_valid && !send4_check)
            event_busy <= event_busy & ~(16'd1 << send4_lane);
    end

    // Dropped counts are kept in registers, and an event frame carries the
    // counts of its lanes straight from them. Drops to those lanes wait from
    // the start of the frame until it is taken, which clears the counts, so
    // the payload stays still while it is offered. A drop also waits for a
    // clock without a clear. The increment is applied a clock after it is
    // counted, and a clear in that clock leaves the count at 1, so the drop
    // goes with the next frame.
    reg         event_counts_held;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            event_counts_held <= 1'b0;
        else if (act_event)
            event_counts_held <= 1'b1;
        else if (take)
            event_counts_held <= 1'b0;
    end

    wire [15:0] drop_target_onehot = 16'd1 << drop_target;
    wire        drop_to_event      = (act_event && (pick_lanes & drop_target_onehot) != 16'd0)
                                  || (event_counts_held && (send_lanes & drop_target_onehot) != 16'd0);
    assign drop_hold = (upd_valid && upd_data) || flush_start || drop_to_event;
    wire [LANES*16-1:0] dropped_bus;
    reg  [15:0]         drop_add;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst)
            drop_add <= 16'd0;
        else
            drop_add <= (drop_pending && !drop_hold) ? drop_target_onehot : 16'd0;
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane_dropped
            reg [15:0] count;

            always @(posedge link_clk) begin
                if ((upd_valid && upd_data && upd_lane == l) || (flush_start && flush_lane == l)
                    || (take && send_event && send_lanes[l]))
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
    // enqueue stage and the room paths, and starts when the sequencer is
    // idle. Every lane is reset after link_rst, which clears the count
    // memories.
    reg  [2:0]  flush_state;
    reg  [11:0] flush_tail;
    reg         flush_chain;
    reg  [4:0]  flush_chain_end;
    reg         flush_free_pending;
    reg  [10:0] flush_free_addr;
    wire        flush_free_grant;

    // The start is registered. The arm flag still holds everything off in
    // the start clock, and nothing may begin in the clock that decides it.
    reg         flush_go;
    wire        flush_ready_now = flush_arm && !flush_go && state == S_IDLE && !pick_valid
                               && !event_hold && !upd_valid && !room_busy && !suc_pending
                               && !go && !checked && !fetch_valid && suc_wait == 2'd0
                               && !drop_pending && !walk_active;

    assign flush_lane  = flush_pick;
    assign flush_start = flush_go;

    wire flush_data  = !flush_node[11];
    wire flush_last  = flush_node == flush_tail;
    wire flush_ready = flush_state == FL_NODE && !event_hold && !pick_valid;
    assign flush_count = flush_ready && !flush_data;
    wire flush_act   = flush_ready && (flush_data ? !flush_free_pending : count_from_flush);
    assign flush_event = flush_node[8:4];

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            flush_state        <= FL_IDLE;
            flush_node         <= 12'd0;
            flush_tail         <= 12'd0;
            flush_chain        <= 1'b0;
            flush_chain_end    <= 5'd0;
            flush_pick         <= 4'd0;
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
                else if (flush_start && flush_pick == k_reset[3:0])
                    reset_pending[k_reset] <= 1'b0;
            end

            flush_go <= flush_ready_now;
            if (flush_start)
                flush_arm <= 1'b0;
            else if (!flush_arm && reset_pending != 16'd0 && flush_state == FL_IDLE
                     && state == S_IDLE && !pick_valid && !event_hold) begin
                flush_arm  <= 1'b1;
                flush_pick <= lowest(reset_pending);
            end

            if (flush_free_grant)
                flush_free_pending <= 1'b0;

            case (flush_state)
                FL_IDLE: begin
                    if (flush_start && nonempty[flush_pick]) begin
                        flush_state <= FL_NODE;
                        flush_node     <= flush_head;
                        flush_tail     <= tail_enq;
                        flush_chain     <= flush_chain_now;
                        flush_chain_end <= flush_end_now;
                    end
                end
                FL_NODE: begin
                    if (flush_act) begin
                        if (flush_data) begin
                            flush_free_pending <= 1'b1;
                            flush_free_addr    <= flush_node[10:0];
                        end
                        // Inside a run the next marker comes from the chain.
                        // Its entry is read before this marker's event is
                        // counted, so it cannot have been reused.
                        if (flush_last) begin
                            flush_state <= FL_IDLE;
                        end else if (flush_chain && !flush_data && flush_event != flush_chain_end) begin
                            flush_node <= {3'b100, event_next[flush_event], flush_pick};
                        end else begin
                            flush_chain <= 1'b0;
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
                    flush_node  <= link_out[11:0];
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
            if (take && !send_event) begin
                send_free_pending <= 1'b1;
                send_free_addr    <= send_word;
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
    assign frm_payload[31:24]   = send_event ? 8'hFF : {4'd0, send_lane};
    assign frm_payload[63:32]   = rd_data[63:32];
    assign frm_payload[79:64]   = send_event ? rd_data[79:64] : dropped_sum;
    assign frm_payload[127:80]  = rd_data[127:80];
    assign frm_payload[143:128] = send_event ? send_lanes : rd_data[143:128];
    assign frm_payload[159:144] = rd_data[159:144];
    assign frm_payload[415:160] = send_event ? dropped_event : rd_data[415:160];
    assign frm_payload[479:416] = rd_data[479:416];
    assign frm_payload[511:480] = send_event ? 32'd0 : sequence_word;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            frm_valid <= 1'b0;
            frm_type  <= 3'd0;
            frm_lane  <= 4'd0;
        end else begin
            if (capture) begin
                frm_valid <= 1'b1;
                frm_type  <= send_event ? 3'd2 : 3'd1;
                frm_lane  <= send_event ? 4'd0 : send_lane;
            end else if (take) begin
                frm_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Reissue token
    // ========================================================================
    // A reclaim forgets the tracked reissue without a return, because the
    // write side's reset has already sent the token home.
    reg         reissue_valid;
    reg  [10:0] reissue_word;
    reg  [3:0]  reissue_lane;

    wire reissue_in      = desc_kind == 2'd1;
    wire reissue_drop    = data_drop && reissue_in;
    wire reissue_stuck   = data_add && reissue_in && !slot[desc_dest];
    wire reissue_track   = data_add && reissue_in && slot[desc_dest];
    wire reissue_sent    = reissue_valid && upd_valid && upd_data && send_word == reissue_word;
    wire reissue_no_room = reissue_valid && !slot[reissue_lane];
    wire reissue_flushed = reissue_valid && flush_start && flush_lane == reissue_lane;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            reissue_valid <= 1'b0;
            reissue_word  <= 11'd0;
            reissue_lane  <= 4'd0;
            tok_return    <= 1'b0;
        end else begin
            tok_return <= !reclaim && (reissue_drop || reissue_stuck || reissue_sent
                       || reissue_no_room || reissue_flushed);
            if (reissue_sent || reissue_no_room || reissue_flushed || reclaim)
                reissue_valid <= 1'b0;
            if (reissue_track && !reclaim) begin
                reissue_valid <= 1'b1;
                reissue_word  <= desc_word;
                reissue_lane  <= desc_dest;
            end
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
            stat[9]  <= take && !send_event;
            stat[10] <= take && send_event;
            stat[11] <= flush_act && flush_data;
            stat[12] <= take && frame_fixed;
            stat[13] <= take && frame_bad;
            stat[14] <= tok_return;
        end
    end

    assign status_pool  = {2'd0, event_count, data_words, free_words};
    assign status_lanes = {backlog, ~slot};

endmodule
