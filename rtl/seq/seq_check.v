// ============================================================================
// seq_check.v  Table lookups, verdict pairing and undo logs
// ============================================================================

module seq_check (
    input  wire         clk,
    input  wire         rst,

    input  wire         item_valid,
    input  wire [1:0]   item_ctx,
    input  wire [2:0]   item_kind,
    input  wire [433:0] item_data,
    output reg          reissue_go,

    output reg          req_valid,
    input  wire         req_ready,
    output reg  [87:0]  req_data,

    input  wire         vrd_valid,
    output wire         vrd_ready,
    input  wire [69:0]  vrd_data,

    output reg          chk_valid,
    output reg  [1:0]   chk_ctx,
    output reg  [2:0]   chk_kind,
    output wire [433:0] chk_data,
    output reg  [7:0]   chk_flags,

    output wire         tok_req,
    input  wire         tok_gnt,
    output reg          tok_free,

    // The checker has no registers in its configuration block.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [9:0]   stat
);

    localparam [2:0] KIND_START = 3'd1;
    localparam [2:0] KIND_KEY   = 3'd2;
    localparam [2:0] KIND_ENTRY = 3'd3;
    localparam [2:0] KIND_END   = 3'd4;

    localparam [1:0] OP_LOOKUP  = 2'd1;
    localparam [1:0] OP_RESTORE = 2'd2;

    localparam [3:0] MAIN_BUFFERS    = 4'd10;
    localparam [3:0] END_RESERVE     = 4'd2;
    localparam [8:0] AGAIN_FIRST     = 9'd16;
    localparam [8:0] AGAIN_LAST      = 9'd511;
    localparam [8:0] AGAIN_ROWS      = 9'd496;
    localparam [8:0] AGAIN_RESERVE   = 9'd16;
    localparam [2:0] WINDOW_PLACES   = 3'd6;
    localparam [11:0] RESTORE_SPACING = 12'd10;

    // ------------------------------------------------------------------------
    // Item decode
    // ------------------------------------------------------------------------
    wire        item_first = item_valid && !item_ctx[1];
    wire        item_side  = item_ctx[0];
    wire        item_again = item_valid && item_ctx == 2'd2;
    wire        is_start   = item_kind == KIND_START;
    wire        is_key     = item_kind == KIND_KEY;
    wire        is_entry   = item_kind == KIND_ENTRY;
    wire        is_end     = item_kind == KIND_END;
    wire [31:0] item_packet = item_data[431:400];
    wire [31:0] item_inst   = item_data[31:0];
    wire [31:0] item_seq    = item_data[63:32];

    // ------------------------------------------------------------------------
    // Buffer pool
    // ------------------------------------------------------------------------
    // Rows 0-9 hold first-copy keys and ends in arrival order. Rows 16-511
    // are the reissue ring, whose entries and ends join the check order
    // later, so the decoder takes a reissue at its own speed and the
    // standby slot is freed long before the token has passed every entry.
    // Bits 431:0 sit in twelve block RAMs whose output register is the
    // checked data. The line and malformed bits of rows 0-9 sit in LUT RAM,
    // because the line flag is needed as the record leaves, and those of
    // the ring travel with the record.
    (* ram_style = "block", no_rw_check *) reg [431:0] pool [0:511];
    reg  [1:0]   pool_side [0:15];
    reg  [431:0] pool_rdata;
    reg  [1:0]   side_rdata;
    reg          pool_write;
    reg  [8:0]   pool_addr;

    reg  [3:0]   main_alloc;
    reg  [3:0]   main_used;
    reg  [8:0]   again_alloc;
    reg  [8:0]   again_fetch;
    reg  [8:0]   again_head;
    reg  [8:0]   again_used;
    reg  [8:0]   again_stored;

    wire [3:0]   main_free  = MAIN_BUFFERS - main_used;
    wire [3:0]   main_next  = (main_alloc == MAIN_BUFFERS - 4'd1) ? 4'd0 : main_alloc + 4'd1;
    wire [8:0]   again_next = (again_alloc == AGAIN_LAST) ? AGAIN_FIRST : again_alloc + 9'd1;
    wire [8:0]   again_fetch_next = (again_fetch == AGAIN_LAST) ? AGAIN_FIRST : again_fetch + 9'd1;
    wire [8:0]   again_head_next  = (again_head == AGAIN_LAST) ? AGAIN_FIRST : again_head + 9'd1;

    always @(posedge clk) begin
        if (pool_write)
            pool[pool_addr] <= item_data[431:0];
        if (pool_write && pool_addr[8:4] == 5'd0)
            pool_side[pool_addr[3:0]] <= item_data[433:432];
    end

    assign chk_data = {side_rdata, pool_rdata};

    // ------------------------------------------------------------------------
    // Record state per buffer
    // ------------------------------------------------------------------------
    // Every record field sits in LUT RAM with a single writer. The entry
    // state {filled, cut} is written by the item of the cycle, which either
    // takes a buffer or settles the key waiting on its context.
    reg [4:0]  rec_static  [0:15];
    reg [1:0]  rec_entry   [0:15];
    reg        rec_static_write;
    reg [3:0]  rec_static_addr;
    reg [4:0]  rec_static_data;
    reg        rec_entry_write;
    reg [3:0]  rec_entry_addr;
    reg [1:0]  rec_entry_data;

    always @(posedge clk) begin
        if (rec_static_write)
            rec_static[rec_static_addr] <= rec_static_data;
        if (rec_entry_write)
            rec_entry[rec_entry_addr] <= rec_entry_data;
    end

    // Lookups are sent and answered in check order, so verdicts are kept by
    // lookup number. The head record's verdict is back once more verdicts
    // are stored than lookup records have retired.
    reg [2:0]  rec_verdict [0:15];
    reg [4:0]  verdicts_stored;
    reg [4:0]  lookups_retired;

    // check order
    // A place holds a pool row. A ring row also carries its end flag and
    // line bits, and its other record fields are fixed.
    reg [12:0] order [0:15];
    reg [4:0]  order_head;
    reg [4:0]  order_tail;
    reg        order_push;
    reg [12:0] order_push_buffer;

    always @(posedge clk) begin
        if (order_push)
            order[order_tail[3:0]] <= order_push_buffer;
    end

    // ------------------------------------------------------------------------
    // Packet marks
    // ------------------------------------------------------------------------
    reg [31:0] mark_seq;
    reg        mark_ok;
    reg [31:0] live_seq [0:1];
    reg [1:0]  live_ok;
    reg [1:0]  live_failed;

    // The end of the live packet is known by its buffer, which saves a
    // 32-bit compare as the end leaves. Only the packet of the last key on a
    // context can be live, so one end per context is tracked.
    reg [1:0]  live_keyed;
    reg [1:0]  live_end_valid;
    reg [3:0]  live_end_buffer [0:1];

    // packet numbers compare by serial arithmetic
    function older;
        input [31:0] packet;
        input [31:0] reference;
        older = $signed(packet - reference) < 0;
    endfunction

    wire key_late = (mark_ok && older(item_packet, mark_seq)) ||
                    (live_ok[!item_side] && older(item_packet, live_seq[!item_side]));

    // ------------------------------------------------------------------------
    // Log slots
    // ------------------------------------------------------------------------
    reg [3:0] slot_busy;
    reg [1:0] open_slot [0:1];
    reg [1:0] open_ok;
    reg [6:0] log_count [0:3];

    wire       slot_free_any = slot_busy != 4'b1111;
    wire [1:0] slot_free_pick = !slot_busy[0] ? 2'd0 :
                                !slot_busy[1] ? 2'd1 :
                                !slot_busy[2] ? 2'd2 : 2'd3;

    // The write filter tells whether a slot wrote an instrument. Its sets
    // carry the generation of the slot's packet, so a new packet needs no
    // clearing.
    reg [6:0] slot_gen [0:3];

    function [7:0] set_of;
        input [15:0] instrument;
        set_of = instrument[7:0] ^ instrument[15:8];
    endfunction

    // Two instruments of one set differ in their low byte, and mostly in
    // this fold of it.
    function [3:0] fold_of;
        input [7:0] instrument;
        fold_of = instrument[3:0] ^ instrument[7:4];
    endfunction

    // Slots whose replay has not finished, each with the pending slots
    // that failed before it, so that a lookup walks them in replay order
    reg [3:0]  restore_pending;
    reg [3:0]  slot_older [0:3];

    // Entries of a failed slot not yet sent. A failed slot gains no entry,
    // so it leaves every walk and its replay ends with its last restore.
    reg [6:0]  slot_unsent [0:3];
    reg [3:0]  unsent_one;
    reg [3:0]  unsent_none;

    // ------------------------------------------------------------------------
    // Lookup queue
    // ------------------------------------------------------------------------
    // One place per lookup from issue until its verdict. There are never more
    // lookups than records, so the queue cannot overflow. The info word keeps
    // the fold in place of instrument bits 3:0, because the fold addresses
    // the merge table.
    reg  [51:0] lookup_req  [0:15];
    reg  [22:0] lookup_info [0:15];
    reg  [4:0]  lookup_tail;
    reg  [4:0]  lookup_send;
    reg  [4:0]  lookup_done;
    reg         lookup_push;
    reg  [51:0] lookup_push_req;
    reg  [22:0] lookup_push_info;

    always @(posedge clk) begin
        if (lookup_push) begin
            lookup_req[lookup_tail[3:0]]  <= lookup_push_req;
            lookup_info[lookup_tail[3:0]] <= lookup_push_info;
        end
    end

    wire [51:0] send_req  = lookup_req[lookup_send[3:0]];
    reg  [22:0] done_info;
    wire        send_any  = lookup_send != lookup_tail;
    wire        send_ok;
    wire        send_direct;
    reg         head_steady;
    wire        send_now;
    wire        done_any  = lookup_done != lookup_send;

    // ------------------------------------------------------------------------
    // Reissue keys
    // ------------------------------------------------------------------------
    // Each ring row's key, line bits and end flag sit in a block RAM of their
    // own. The oldest ones are read ahead into a window in LUT RAM, so the
    // head key is at hand as it joins the check order.
    (* ram_style = "block", no_rw_check *) reg [53:0] again_store [0:511];
    reg  [53:0] again_store_rdata;
    reg         again_key_write;
    reg  [53:0] again_key_data;

    reg  [53:0] again_key [0:7];
    reg  [2:0]  window_head;
    reg  [2:0]  window_tail;
    reg  [2:0]  window_count;
    reg  [2:0]  again_waiting;
    reg         window_land;

    wire        window_fetch = again_stored != 9'd0 && window_count != WINDOW_PLACES;

    always @(posedge clk) begin
        if (again_key_write)
            again_store[again_alloc] <= again_key_data;
        again_store_rdata <= again_store[again_fetch];
        if (window_land)
            again_key[window_tail] <= again_store_rdata;
    end

    wire [53:0] again_head_key    = again_key[window_head];
    wire        again_head_end    = again_head_key[51];
    wire [12:0] again_head_record = {1'b1, again_head_end, again_head_key[53:52], again_head};

    // ------------------------------------------------------------------------
    // Restore path state
    // ------------------------------------------------------------------------
    reg [3:0]  restore_queue [0:7];
    reg [3:0]  restore_queue_count;
    reg [2:0]  restore_queue_head;
    reg [2:0]  restore_queue_tail;
    reg [2:0]  restore_state;
    reg        restore_hold_valid;
    reg [87:0] restore_hold;
    reg [4:0]  fail_ends;
    reg        token_held;
    reg  [1:0] tok_owed;

    localparam [2:0] RS_IDLE     = 3'd0;
    localparam [2:0] RS_PICK     = 3'd1;
    localparam [2:0] RS_SECOND   = 3'd2;
    localparam [2:0] RS_ASSEMBLE = 3'd3;
    localparam [2:0] RS_SKIM     = 3'd4;

    wire restore_busy = restore_state != RS_IDLE || restore_queue_count != 4'd0 ||
                        restore_hold_valid || fail_ends != 5'd0;

    // ------------------------------------------------------------------------
    // Arrival and promotion
    // ------------------------------------------------------------------------
    reg        key_taken;
    reg        end_taken;
    reg        again_taken;
    reg        promote_entry;
    reg        promote_end;
    reg        item_overflow;

    reg  [3:0] wait_buffer [0:1];
    reg  [1:0] wait_valid;
    reg  [1:0] wait_skip;

    wire key_room   = main_free > END_RESERVE;
    wire end_room   = main_free != 4'd0;
    wire again_room = again_used != AGAIN_ROWS;

    wire promote_ready = again_waiting != 3'd0;
    wire entry_ready   = token_held && !restore_busy;

    always @(*) begin
        pool_write        = 1'b0;
        pool_addr         = {5'd0, main_alloc};
        order_push        = 1'b0;
        order_push_buffer = {9'd0, main_alloc};
        lookup_push       = 1'b0;
        lookup_push_req   = {key_late, item_inst[31:18] == 14'd0, item_inst[17:0], item_seq};
        lookup_push_info  = {item_side, open_slot[item_side], open_ok[item_side], 1'b1,
                             item_inst[17:4], fold_of(item_inst[7:0])};
        key_taken         = 1'b0;
        end_taken         = 1'b0;
        again_taken       = 1'b0;
        promote_entry     = 1'b0;
        promote_end       = 1'b0;
        item_overflow     = 1'b0;
        again_key_write   = 1'b0;
        again_key_data    = {item_data[433:432], is_end, item_inst[31:18] == 14'd0,
                             item_inst[17:0], item_seq};
        rec_static_write  = 1'b0;
        rec_static_addr   = main_alloc;
        rec_static_data   = {1'b0, item_side, open_slot[item_side], open_ok[item_side]};
        rec_entry_write   = 1'b0;
        rec_entry_addr    = wait_buffer[item_side];
        rec_entry_data    = {!is_end, is_end};

        // first copies
        if (item_first && is_key) begin
            if (key_room) begin
                key_taken        = 1'b1;
                order_push       = 1'b1;
                lookup_push      = 1'b1;
                rec_static_write = 1'b1;
                rec_entry_write  = 1'b1;
                rec_entry_addr   = main_alloc;
                rec_entry_data   = 2'b00;
            end else begin
                item_overflow = 1'b1;
            end
        end

        if (item_first && is_entry && wait_valid[item_side] && !wait_skip[item_side]) begin
            pool_write      = 1'b1;
            pool_addr       = {5'd0, wait_buffer[item_side]};
            rec_entry_write = 1'b1;
        end

        // an end cuts short a key still waiting for its entry
        if (item_first && is_end && wait_valid[item_side] && !wait_skip[item_side])
            rec_entry_write = 1'b1;

        if (item_first && is_end) begin
            if (end_room) begin
                end_taken        = 1'b1;
                pool_write       = 1'b1;
                order_push       = 1'b1;
                rec_static_write = 1'b1;
                rec_static_data  = {1'b1, item_side, open_slot[item_side], open_ok[item_side]};
            end else begin
                item_overflow = 1'b1;
            end
        end

        // reissue items wait in the ring
        if (item_again && (is_entry || is_end)) begin
            if (again_room) begin
                again_taken     = 1'b1;
                pool_write      = 1'b1;
                pool_addr       = again_alloc;
                again_key_write = 1'b1;
            end else begin
                item_overflow = 1'b1;
            end
        end

        // Reissue items join the check order only in cycles that no
        // first-copy key or end needs.
        if (!order_push && promote_ready) begin
            if (again_head_end) begin
                promote_end       = 1'b1;
                order_push        = 1'b1;
                order_push_buffer = again_head_record;
            end else if (entry_ready) begin
                promote_entry     = 1'b1;
                order_push        = 1'b1;
                order_push_buffer = again_head_record;
                lookup_push       = 1'b1;
                lookup_push_req   = {1'b1, again_head_key[50:0]};
                lookup_push_info  = {1'b0, 2'b00, 1'b0, 1'b0, again_head_key[49:36],
                                     fold_of(again_head_key[39:32])};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    // A verdict is registered before it is used. A logged write takes two
    // rows of the log, so the verdict after a logged one waits a cycle.
    reg         taken_valid;
    reg  [2:0]  taken_code;
    reg         taken_wrote;
    reg  [32:0] taken_before;
    reg  [32:0] taken_after;
    reg  [21:0] taken_info;
    reg         log_second;
    reg  [8:0]  log_second_addr;

    wire [1:0]  done_slot    = taken_info[21:20];
    wire        done_slot_ok = taken_info[19];
    wire        done_first   = taken_info[18];
    wire [17:0] done_inst    = taken_info[17:0];
    wire [6:0]  done_count   = log_count[done_slot];
    wire [5:0]  done_index   = done_count[5:0];

    wire        log_needed = taken_valid && taken_wrote && done_first;

    // A dropped reissue's credit and a held credit can both be returned in
    // one cycle, so returns wait in a count and leave one a cycle.
    wire [1:0]  free_owed = tok_owed + {1'b0, token_held && restore_busy}
                          + {1'b0, taken_valid && !done_first && taken_code > 3'd2};
    // A slot never counts past 64, so bit 6 alone tells that it is full.
    wire        log_full   = done_count[6];

    // Merge table
    // Set {context, fold[2:0]} has two ways, each holding the newest entry of
    // one instrument in one slot, and a bit naming its older way. Instrument
    // bits 3:0 follow from the fold and bits 7:4, so a way keeps only fold
    // bit 3 of them. The context is that of the key, whose start took the
    // slot.
    (* ram_style = "distributed" *) reg [62:0] merge_way0 [0:15];
    (* ram_style = "distributed" *) reg [62:0] merge_way1 [0:15];
    reg  [15:0] merge_valid0;
    reg  [15:0] merge_valid1;
    reg  [15:0] merge_older;
    reg         taken_match;
    reg         taken_way;
    reg         taken_side;
    reg  [3:0]  taken_fold;
    reg  [5:0]  taken_place_index;
    reg  [6:0]  taken_place_link;

    wire        done_side      = done_info[22];
    wire [3:0]  done_fold      = done_info[3:0];
    wire [3:0]  done_place     = {done_side, done_fold[2:0]};
    wire [17:0] done_info_inst = {done_info[17:4], done_fold ^ done_info[7:4]};
    wire [16:0] done_tag       = {done_info[17:4], done_fold[3], done_info[21:20]};
    wire [3:0]  taken_place    = {taken_side, taken_fold[2:0]};

    // Way fields {link, value after, index, instrument[17:4], fold[3], slot}
    wire [62:0] way0       = merge_way0[done_place];
    wire [62:0] way1       = merge_way1[done_place];

    wire        log_merge  = log_needed && done_slot_ok && taken_match;
    wire        log_write  = log_needed && done_slot_ok && !log_full && !taken_match;
    wire        log_lost   = log_needed && !log_write && !log_merge;

    // A start clears its context's sets and a lost write clears both
    wire [1:0]  start_clear = {2{item_first && is_start}} & {item_side, !item_side};
    wire [1:0]  merge_clear = start_clear | {2{log_lost}};

    // The compare is made as the verdict is taken, a cycle before the merge
    // decision. The set cannot change in between, because a logged verdict
    // holds vrd_ready low for two cycles, and a start in the cycle of the
    // take is applied here.
    // A new entry takes the way that holds its slot and instrument before
    // the older way, so no set holds two entries of one instrument in one
    // slot and a merge always lands on the newest of them.
    wire        way0_same  = merge_valid0[done_place] && !start_clear[done_side] &&
                             way0[16:0] == done_tag;
    wire        way1_same  = merge_valid1[done_place] && !start_clear[done_side] &&
                             way1[16:0] == done_tag;
    wire        way0_match = way0_same && way0[55:23] == vrd_data[36:4];
    wire        way1_match = way1_same && way1[55:23] == vrd_data[36:4];

    // The write filter is written two cycles after its set is read, on the
    // port that reads it, so a logged verdict holds the next one a cycle
    // longer than the log rows need.
    reg         log_settle;

    assign vrd_ready = !rst && done_any && !log_needed && !log_settle;

    wire        verdict_take = vrd_valid && vrd_ready;

    // The head lookup's fields are read a cycle ahead, so that the merge
    // table is addressed from a register.
    wire [3:0]  done_next      = verdict_take ? lookup_done[3:0] + 4'd1 : lookup_done[3:0];
    wire [22:0] done_next_info = lookup_info[done_next];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            taken_valid  <= 1'b0;
            taken_code   <= 3'd0;
            taken_wrote  <= 1'b0;
            taken_before <= 33'd0;
            taken_after  <= 33'd0;
            taken_info   <= 22'd0;
            taken_match  <= 1'b0;
            taken_way    <= 1'b0;
            taken_side   <= 1'b0;
            taken_fold   <= 4'd0;
            taken_place_index <= 6'd0;
            taken_place_link  <= 7'd0;
            done_info    <= 23'd0;
            log_settle   <= 1'b0;
        end else begin
            taken_valid <= verdict_take;
            log_settle  <= log_needed;
            done_info   <= done_next_info;
            if (verdict_take) begin
                taken_match       <= way0_match || way1_match;
                taken_way         <= way1_same || (!way0_same && merge_older[done_place]);
                taken_side        <= done_side;
                taken_fold        <= done_fold;
                taken_place_index <= way1_same ? way1[22:17] : way0[22:17];
                taken_place_link  <= way1_same ? way1[62:56] : way0[62:56];
                taken_code   <= vrd_data[2:0];
                taken_wrote  <= vrd_data[3];
                taken_before <= vrd_data[36:4];
                taken_after  <= vrd_data[69:37];
                taken_info   <= {done_info[21:18], done_info_inst};
            end
        end
    end

    always @(posedge clk) begin
        if (taken_valid)
            rec_verdict[verdicts_stored[3:0]] <= {taken_code <= 3'd2, taken_code == 3'd2,
                                                  taken_code == 3'd1};
    end

    // ------------------------------------------------------------------------
    // Write filter
    // ------------------------------------------------------------------------
    // One word per slot and set holds the log index of the set's newest
    // entry and the slot's generation when it was written. A word is
    // current when its generation is the slot's, so a new packet needs no
    // clearing. Every new entry links to the word's entry and becomes the
    // head, so the entries of a set form one chain, newest first. Port A
    // reads the set as the verdict is taken and writes it two cycles later.
    // Port B reads the set of the head lookup in the slot it walks.
    (* no_rw_check *) reg [17:0] filter [0:1023];
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [17:0] filter_rdata_a;
    reg  [17:0] filter_rdata_b;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [16:0] filter_word;
    reg         filter_pending;
    reg  [1:0]  filter_slot;
    reg  [15:0] filter_inst;
    reg  [5:0]  filter_index;

    // A word from 128 starts back can read as current. Its index is linked
    // only when it is older than the new entry, so links always point down
    // and a walk ends.
    wire [6:0]  filter_gen     = slot_gen[filter_slot];
    wire        filter_current = filter_word[6:0] == filter_gen;
    wire [6:0]  filter_link    = {filter_current && filter_word[12:7] < filter_index,
                                  filter_word[12:7]};
    wire        filter_write   = filter_pending;
    wire [17:0] filter_wdata   = {1'b0, fold_of(filter_inst[7:0]), filter_index, filter_gen};
    wire [9:0]  filter_addr_a  = filter_write ? {filter_slot, set_of(filter_inst[15:0])}
                                              : {done_info[21:20], set_of(done_info_inst[15:0])};
    wire [9:0]  filter_addr_b;

    // The block RAM powers up all zero, generation 0, which no slot has
    // after its first start. Simulation starts from the same contents.
`ifndef SYNTHESIS
    integer filter_init;
    initial begin
        for (filter_init = 0; filter_init < 1024; filter_init = filter_init + 1)
            filter[filter_init] = 18'd0;
    end
`endif

    always @(posedge clk) begin
        if (filter_write)
            filter[filter_addr_a] <= filter_wdata;
        filter_rdata_a <= filter[filter_addr_a];
        filter_rdata_b <= filter[filter_addr_b];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            filter_word    <= 17'd0;
            filter_pending <= 1'b0;
            filter_slot    <= 2'd0;
            filter_inst    <= 16'd0;
            filter_index   <= 6'd0;
        end else begin
            filter_word    <= filter_rdata_a[16:0];
            filter_pending <= log_write;
            filter_slot    <= done_slot;
            filter_inst    <= done_inst[15:0];
            filter_index   <= done_index;
        end
    end

    // ------------------------------------------------------------------------
    // Undo log memory
    // ------------------------------------------------------------------------
    // Both rows of an entry hold the instrument and the value before in bits
    // 50:0. Bits 70:51 hold the link and the high 13 bits of the value after
    // in row 2i, and the low 20 bits of the value after in row 2i+1. Row
    // 2i+1 is written first, and row 2i a cycle later with the link from the
    // filter word, which is registered by then.
    // A row is never read while it is written, because a slot is replayed
    // only after every verdict of its packet has been taken. Bits 35:0, the
    // value before and the low instrument bits, sit in their own block RAM,
    // so a merge rewrites only the upper one.
    // Bit 71 of row 2i marks an entry as sent. It is written back with the
    // rest of the row in a cycle without a log write.
    (* no_rw_check *) reg [35:0] log_low  [0:511];
    (* no_rw_check *) reg [35:0] log_high [0:511];
    reg  [71:0] log_rdata;
    reg         mark_valid;
    reg  [7:0]  mark_entry;
    reg  [34:0] mark_data;
    reg  [8:0]  log_raddr;
    reg  [8:0]  held_raddr;
    reg         log_read;
    reg         log_second_merge;
    wire        log_wen   = log_write || log_merge || log_second;
    wire [5:0]  log_windex = taken_match ? taken_place_index : done_index;
    wire [8:0]  log_waddr = log_second ? log_second_addr : {done_slot, log_windex, 1'b1};
    wire [6:0]  log_wlink = log_second_merge ? taken_place_link : filter_link;
    wire [19:0] log_wtop  = log_second ? {log_wlink, taken_after[32:20]} : taken_after[19:0];
    wire [3:0]  log_wfold = log_second ? filter_word[16:13] : taken_before[3:0];
    wire [70:0] log_wdata = {log_wtop, done_inst, taken_before[32:4], log_wfold};

    // A waiting mark is written within two cycles, because a logged verdict
    // leaves every third cycle free. A slot freed by its replay is logged
    // again only after a new start and a round trip, so the mark never lands
    // on a new entry.
    wire        mark_write = mark_valid && !log_wen;

    always @(posedge clk) begin
        if (log_wen)
            log_high[log_waddr] <= {1'b0, log_wdata[70:36]};
        else if (mark_valid)
            log_high[{mark_entry, 1'b0}] <= {1'b1, mark_data};
        if (log_wen && !log_merge && !(log_second && log_second_merge))
            log_low[log_waddr] <= log_wdata[35:0];
    end

    always @(posedge clk) begin
        if (log_read)
            log_rdata <= {log_high[log_raddr], log_low[log_raddr]};
    end

    // A way is written with its link, in the cycle of the entry's row 2i.
    // The earliest next take is in the following cycle, so its compare reads
    // the new way, link and older bit without forwarding.
    wire [62:0] way_data = {log_wlink, taken_after, log_second_addr[6:1], done_inst[17:4],
                            taken_fold[3], done_slot};

    always @(posedge clk) begin
        if (log_second && !taken_way)
            merge_way0[taken_place] <= way_data;
        if (log_second && taken_way)
            merge_way1[taken_place] <= way_data;
    end

    // ------------------------------------------------------------------------
    // Check order head
    // ------------------------------------------------------------------------
    // The head index is registered, so a record retires at most every other
    // cycle. That is four times the highest record rate.
    reg  [12:0]  head_record;
    reg          head_fresh;
    wire [8:0]   head_row     = head_record[8:0];
    wire [3:0]   head_buffer  = head_record[3:0];
    wire         head_again   = head_record[12];
    wire [1:0]   head_side_bits = head_again ? head_record[10:9] : pool_side[head_buffer];
    wire [4:0]   head_static  = head_again ? {head_record[11], 4'b0000} : rec_static[head_buffer];
    wire [2:0]   head_verdict = rec_verdict[lookups_retired[3:0]];
    wire         head_end     = head_static[4];
    wire         head_side    = head_static[3];
    wire [1:0]   head_slot    = head_static[2:1];
    wire         head_slot_ok = head_static[0];
    wire [1:0]   head_entry   = head_again ? 2'b10 : rec_entry[head_buffer];
    wire         head_judged  = verdicts_stored != lookups_retired;
    wire         head_ready   = head_end || (head_judged && head_entry != 2'b00);
    wire         head_retire  = head_fresh && head_ready;
    wire         head_pass    = head_end || (head_verdict[2] && !head_entry[0]);
    wire         head_main    = !head_again;

    always @(posedge clk) begin
        pool_rdata <= pool[head_row];
        side_rdata <= head_side_bits;
    end

    // end bookkeeping, two cycles after the end leaves
    // An end's fields are copied out of the block RAM register before use,
    // because its clock-to-out leaves no time for the mark compare.
    reg          end_left;
    reg  [3:0]   end_left_buffer;
    reg  [3:0]   end_buffer;
    reg  [1:0]   end_left_slot;
    reg          end_left_slot_ok;
    reg          end_check;
    reg  [1:0]   end_slot;
    reg          end_slot_ok;
    reg  [1:0]   end_status;
    reg  [31:0]  end_packet;
    reg          end_side;
    wire         end_good   = end_status == 2'd0;
    wire         end_newer_mark = older(mark_seq, end_packet);

    // ------------------------------------------------------------------------
    // Restore sender
    // ------------------------------------------------------------------------
    reg  [1:0]  restore_slot;
    reg  [12:0] restore_after;
    wire        end_failed   = end_check && !end_good;
    wire        restore_push = end_failed;

    always @(posedge clk) begin
        if (restore_push)
            restore_queue[restore_queue_tail] <= {!end_slot_ok || log_count[end_slot] == 7'd0,
                                                  !end_slot_ok, end_slot};
    end

    wire [1:0]  restore_next_slot = restore_queue[restore_queue_head][1:0];
    wire        restore_next_skip = restore_queue[restore_queue_head][2];
    wire        restore_next_none = restore_queue[restore_queue_head][3];
    wire        restore_load = restore_state == RS_IDLE && restore_queue_count != 4'd0;

    // Every restore adds RESTORE_SPACING cycles to the spacing count, and a
    // background restore leaves only at zero, so a channel averages at most
    // one restore per RESTORE_SPACING cycles. The restores of a lookup's
    // walk go at once.
    reg  [11:0] restore_gap;

    // One read port serves two walks. The background walk sends the
    // replayed slot's entries from the newest index down. The head lookup
    // walks its set's chain in every slot not yet replayed, oldest failure
    // first, and sends the unsent entries of its instrument. An entry takes
    // a pick, in which row 2i is read, a read of row 2i+1 and an assembly.
    // Within a chain the next entry's row 2i is read during the assembly,
    // from the registered link, whenever the entry in hand cannot stall, so
    // a chain costs two cycles an entry, or one for an entry that the skim
    // below passes over.
    reg  [5:0]  bg_index;
    reg         bg_left;
    reg         fetch_walk;
    reg  [1:0]  fetch_slot;
    reg  [5:0]  fetch_index;
    reg         walk_next;
    reg  [5:0]  walk_link;
    reg  [3:0]  need;
    reg         head_sent;
    reg  [17:0] walk_inst;
    reg  [7:0]  walk_set;
    reg  [3:0]  walk_fold;
    reg         next_other;
    reg  [3:0]  entry_next_fold;
    reg         bg_turn;
    reg         bg_kept;

    reg  [5:0]  entry_index;
    reg         entry_link_valid;
    reg  [5:0]  entry_link;
    reg  [34:0] entry_row;
    reg         read_mark_valid;
    reg  [7:0]  read_mark_entry;
    reg         entry_marked;
    reg  [17:0] entry_inst;
    reg  [7:0]  entry_set;
    wire        hold_taken = restore_hold_valid && (!req_valid || req_ready) && !send_now;
    wire        walk_wait  = send_any && need != 4'd0;

    // Filter probe of the head, or of the lookup that becomes the head next
    // cycle, in the oldest slot that it has still to walk. The answer is
    // tagged with the lookup and the slot, and counts only while both are
    // unchanged. A head is never sent while it has a slot to walk, so an
    // answer cannot outlive its head. The word is registered out of the
    // block RAM before use, because its clock-to-out leaves no time for the
    // compare. A lookup that enters an empty queue during a replay is a
    // first-copy key, because reissues wait for the replay, so its
    // instrument is taken from the item itself.
    wire [15:0] probe_inst = send_any ? send_req[47:32] : item_inst[15:0];
    reg  [3:1]  need_first;
    reg  [1:0]  probe_slot;
    integer     k;

    always @(*) begin
        for (k = 1; k < 4; k = k + 1)
            need_first[k] = need[k] && (need & slot_older[k]) == 4'd0;
        probe_slot = {need_first[3] || need_first[2], need_first[3] || need_first[1]};
    end

    assign filter_addr_b = {probe_slot, set_of(probe_inst)};

    reg         probe_valid;
    reg  [4:0]  probe_lookup;
    reg  [1:0]  probe_held_slot;
    reg  [6:0]  probe_gen;
    reg  [6:0]  probe_count;
    reg  [16:0] probe_word;
    reg         answer_ok;
    reg  [1:0]  answer_slot;
    reg  [6:0]  answer_gen;
    reg  [6:0]  answer_count;
    wire        answer_hit = probe_word[6:0] == answer_gen && {1'b0, probe_word[12:7]} < answer_count;

    // Composite restore of a walk
    // The first entry of a walk's instrument in a slot leaves as its own
    // restore, at once. The later ones are joined while each undoes the
    // write before it, and leave as one restore from the newest value after
    // to the oldest value before, so a lookup waits for at most two
    // controller frames per failed copy, not one per write. A joined entry
    // is registered before the compare, because the block RAM's
    // clock-to-out leaves no time for it. Every entry sent sets a sent mark,
    // which holds the next one until it is written, so a join is settled
    // before the next entry and a split finds the restore register free.
    // The composite leaves before any other pick, so the background never
    // sends an older entry of the instrument ahead of it, and it takes the
    // head lookup's instrument, which cannot change first.
    reg         walk_sent;
    reg         join_valid;
    reg  [32:0] join_after;
    reg  [32:0] join_before;
    reg         comp_valid;
    reg  [32:0] comp_after;
    reg  [32:0] comp_before;
    wire        comp_joins = comp_valid && join_after == comp_before;
    wire        comp_split = join_valid && comp_valid && !comp_joins;
    wire        comp_wait  = !walk_next && (comp_valid || join_valid);

    // pick
    // The background takes one entry after every walking lookup whenever
    // its spacing allows, and keeps that entry, so that a stream of walking
    // lookups cannot hold a replay open.
    wire        in_pick     = restore_state == RS_PICK;
    wire        bg_ready    = bg_left && restore_gap <= 12'd2;
    wire        pick_link   = in_pick && walk_next;
    wire        pick_finish = in_pick && !walk_next && !bg_left && !comp_wait;
    wire        pick_bg     = in_pick && !walk_next && bg_ready && !comp_wait &&
                              (bg_turn || (!answer_ok && !walk_wait));
    wire        pick_answer = in_pick && !walk_next && bg_left && answer_ok && !(bg_ready && bg_turn) &&
                              !comp_wait;
    wire        comp_flush  = in_pick && !walk_next && comp_valid && !join_valid && !restore_hold_valid;

    // The entry in hand is passed over when it was sent before, or on a
    // walk when it is of another instrument. Row 2i is registered before
    // either test, because the block RAM's clock-to-out leaves no time for
    // them. A walk follows the link while it stays in its set, which ends a
    // chain that a stale filter word joined to another set. A walk entry
    // in the assembly waits for the restore register and the mark to be
    // free whether or not it is sent, which keeps the instrument compare off
    // the walk's next state.
    wire        in_assemble  = restore_state == RS_ASSEMBLE;
    wire        walk_stall   = restore_hold_valid || mark_valid;
    wire        entry_match  = entry_inst == walk_inst;
    wire        entry_skip   = entry_marked || (fetch_walk && !entry_match);
    wire        restore_emit = in_assemble && !entry_skip && !walk_stall &&
                               (fetch_walk || restore_gap == 12'd0);
    wire        restore_done = in_assemble && (fetch_walk ? !walk_stall : entry_marked || restore_emit);
    wire        walk_join    = restore_emit && fetch_walk && walk_sent;
    wire        entry_emit   = restore_emit && !walk_join;
    wire        hold_load    = entry_emit || comp_split || comp_flush;
    wire        walk_follow  = entry_link_valid && entry_set == walk_set;
    wire        bg_drop      = in_assemble && !restore_done && !fetch_walk && walk_wait && !bg_kept;

    // The last unsent entry of a slot ends the slot's walk and replay
    wire        emit_last    = restore_emit && unsent_one[fetch_slot];
    wire        walk_go      = walk_follow && !(fetch_walk && !entry_skip && unsent_one[fetch_slot]);
    wire [3:0]  sent_bits    = emit_last ? 4'b0001 << fetch_slot : 4'b0000;
    wire        walk_chain   = in_assemble && fetch_walk && entry_link_valid && !walk_stall;

    // Skim of a walk
    // The filter word and row 2i carry the fold of the entry they point to,
    // so it is known before that entry is read whether it is of another
    // instrument. Such an entry's row 2i+1 is not read. The next entry's row
    // 2i is read from the link straight out of the block RAM instead, and
    // the entry costs one cycle. The registered set test then decides
    // whether that read is used.
    wire        in_skim      = restore_state == RS_SKIM;
    wire        skim_follow  = in_skim && walk_follow;
    wire        skim_end     = in_skim && !walk_follow;
    wire        entry_take   = restore_state == RS_SECOND || skim_follow;
    wire        entry_other  = fetch_walk && next_other;
    wire [5:0]  take_index   = skim_follow ? entry_link : fetch_index;

    // A mark still waiting when the row was read counts, and the row read
    // is the one of the entry taken.
    wire        entry_read_marked = read_mark_valid && read_mark_entry == {fetch_slot, take_index};

    // A walk of a slot ends on a missing filter answer or at its chain's end
    wire        walk_end     = (pick_answer && !answer_hit) || skim_end ||
                               (restore_done && fetch_walk && !walk_follow);
    wire [1:0]  walk_end_slot = pick_answer ? answer_slot : fetch_slot;
    wire        load_none      = restore_next_none || unsent_none[restore_next_slot];
    wire        restore_finish = pick_finish || (restore_load && load_none);
    wire [1:0]  restore_finish_slot = restore_load ? restore_next_slot : restore_slot;

    wire [3:0]  push_bits   = (restore_push && end_slot_ok) ? 4'b0001 << end_slot : 4'b0000;
    wire [3:0]  finish_bits = (restore_finish && !(restore_load && restore_next_skip)) ?
                              4'b0001 << restore_finish_slot : 4'b0000;
    wire [3:0]  walked_bits = walk_end ? 4'b0001 << walk_end_slot : 4'b0000;
    wire [3:0]  pending_next = (restore_pending | push_bits) & ~finish_bits & ~sent_bits;
    wire [3:0]  need_keep    = need & ~walked_bits & ~finish_bits & ~sent_bits;

    always @(*) begin
        log_read   = in_pick || restore_state == RS_SECOND || walk_chain || in_skim;
        held_raddr = {fetch_slot, take_index, 1'b1};
        if (in_assemble)
            held_raddr = {fetch_slot, entry_link, 1'b0};
        if (in_pick)
            held_raddr = walk_next ? {fetch_slot, walk_link, 1'b0} :
                         answer_ok ? {answer_slot, probe_word[12:7], 1'b0} :
                                     {restore_slot, bg_index, 1'b0};

        // the skim's link from the block RAM goes in last
        log_raddr = (entry_take && entry_other) ? {fetch_slot, log_rdata[69:64], 1'b0} : held_raddr;
    end

    // ------------------------------------------------------------------------
    // Restore barriers
    // ------------------------------------------------------------------------
    // A failed first-copy end marks the lookup queue where it arrived.
    // Lookups behind the mark wait until every verdict of that copy is
    // logged, and then for the walks of their instrument.
    reg  [4:0] barrier [0:7];
    reg  [2:0] barrier_head;
    reg  [2:0] barrier_tail;
    reg  [3:0] barrier_count;
    reg  [4:0] barrier_front;
    wire       barrier_push = end_taken && item_data[1:0] != 2'd0;
    wire       barrier_pop  = end_failed;

    // A head that is new, or that meets a slot queued in the last cycle,
    // waits a cycle for its walks to be known. No lookup passes the restore
    // register, so a restore of its instrument that a walk or the
    // background has sent is always ahead of it.
    assign send_ok = send_any && head_steady && need == 4'd0 && !restore_hold_valid &&
                     !comp_valid && !join_valid &&
                     !(barrier_count != 4'd0 && lookup_send == barrier_front);

    // A key that finds the lookup queue empty and no restore under way goes
    // to the request port in its own cycle, which saves a cycle.
    assign send_direct = key_taken && !send_any && barrier_count == 4'd0 && !restore_busy;
    assign send_now    = send_ok || send_direct;

    always @(posedge clk) begin
        if (barrier_push)
            barrier[barrier_tail] <= lookup_tail;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            barrier_head  <= 3'd0;
            barrier_tail  <= 3'd0;
            barrier_count <= 4'd0;
            barrier_front <= 5'd0;
            head_steady   <= 1'b0;
            probe_valid   <= 1'b0;
            probe_lookup  <= 5'd0;
            probe_held_slot <= 2'd0;
            probe_gen     <= 7'd0;
            probe_count   <= 7'd0;
            probe_word    <= 17'd0;
            answer_ok     <= 1'b0;
            answer_slot   <= 2'd0;
            answer_gen    <= 7'd0;
            answer_count  <= 7'd0;
            walk_inst     <= 18'd0;
            walk_set      <= 8'd0;
            walk_fold     <= 4'd0;
        end else begin
            head_steady <= send_any && !send_now && !restore_push;

            probe_valid     <= (send_any || lookup_push) && need != 4'd0 && !head_sent;
            probe_lookup    <= send_any ? lookup_send : lookup_tail;
            probe_held_slot <= probe_slot;
            probe_gen       <= slot_gen[probe_slot];
            probe_count     <= log_count[probe_slot];
            probe_word      <= filter_rdata_b[16:0];
            answer_ok       <= probe_valid && send_any && probe_lookup == lookup_send &&
                               need_keep[probe_held_slot];
            answer_slot     <= probe_held_slot;
            answer_gen      <= probe_gen;
            answer_count    <= probe_count;
            walk_inst       <= send_any ? send_req[49:32] : item_inst[17:0];
            walk_set        <= set_of(probe_inst);
            walk_fold       <= fold_of(probe_inst[7:0]);

            if (barrier_push)
                barrier_tail <= barrier_tail + 3'd1;
            if (barrier_pop)
                barrier_head <= barrier_head + 3'd1;

            // the oldest mark is kept apart, off the request path
            if (barrier_pop && barrier_count != 4'd1)
                barrier_front <= barrier[barrier_head + 3'd1];
            else if (barrier_push && (barrier_count == 4'd0 || barrier_pop))
                barrier_front <= lookup_tail;
            barrier_count <= barrier_count + {3'd0, barrier_push} - {3'd0, barrier_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Sequential state
    // ------------------------------------------------------------------------
    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            main_alloc     <= 4'd0;
            main_used      <= 4'd0;
            again_alloc    <= AGAIN_FIRST;
            again_fetch    <= AGAIN_FIRST;
            again_head     <= AGAIN_FIRST;
            again_used     <= 9'd0;
            again_stored   <= 9'd0;
            window_head    <= 3'd0;
            window_tail    <= 3'd0;
            window_count   <= 3'd0;
            window_land    <= 1'b0;
            again_waiting  <= 3'd0;
            verdicts_stored <= 5'd0;
            lookups_retired <= 5'd0;
            order_head     <= 5'd0;
            order_tail     <= 5'd0;
            head_record    <= 13'd0;
            head_fresh     <= 1'b0;
            mark_seq       <= 32'd0;
            mark_ok        <= 1'b0;
            live_seq[0]    <= 32'd0;
            live_seq[1]    <= 32'd0;
            live_ok        <= 2'b00;
            live_failed    <= 2'b00;
            live_keyed     <= 2'b00;
            live_end_valid <= 2'b00;
            live_end_buffer[0] <= 4'd0;
            live_end_buffer[1] <= 4'd0;
            slot_busy      <= 4'd0;
            open_slot[0]   <= 2'd0;
            open_slot[1]   <= 2'd0;
            open_ok        <= 2'b00;
            for (i = 0; i < 4; i = i + 1) begin
                log_count[i] <= 7'd0;
                slot_gen[i]  <= 7'd0;
            end
            lookup_tail    <= 5'd0;
            lookup_send    <= 5'd0;
            lookup_done    <= 5'd0;
            wait_buffer[0] <= 4'd0;
            wait_buffer[1] <= 4'd0;
            wait_valid     <= 2'b00;
            wait_skip      <= 2'b00;
            restore_queue_count <= 4'd0;
            restore_queue_head  <= 3'd0;
            restore_queue_tail  <= 3'd0;
            restore_state       <= RS_IDLE;
            restore_slot        <= 2'd0;
            restore_after       <= 13'd0;
            restore_hold_valid  <= 1'b0;
            restore_hold        <= 88'd0;
            walk_sent           <= 1'b0;
            join_valid          <= 1'b0;
            join_after          <= 33'd0;
            join_before         <= 33'd0;
            comp_valid          <= 1'b0;
            comp_after          <= 33'd0;
            comp_before         <= 33'd0;
            restore_gap         <= 12'd0;
            bg_index            <= 6'd0;
            bg_left             <= 1'b0;
            bg_turn             <= 1'b0;
            bg_kept             <= 1'b0;
            unsent_one          <= 4'd0;
            unsent_none         <= 4'd0;
            for (i = 0; i < 4; i = i + 1)
                slot_unsent[i] <= 7'd0;
            fetch_walk          <= 1'b0;
            fetch_slot          <= 2'd0;
            fetch_index         <= 6'd0;
            walk_next           <= 1'b0;
            walk_link           <= 6'd0;
            need                <= 4'd0;
            head_sent           <= 1'b0;
            entry_index         <= 6'd0;
            entry_link_valid    <= 1'b0;
            entry_link          <= 6'd0;
            entry_row           <= 35'd0;
            read_mark_valid     <= 1'b0;
            next_other          <= 1'b0;
            entry_next_fold     <= 4'd0;
            read_mark_entry     <= 8'd0;
            entry_marked        <= 1'b0;
            entry_inst          <= 18'd0;
            entry_set           <= 8'd0;
            mark_valid          <= 1'b0;
            mark_entry          <= 8'd0;
            mark_data           <= 35'd0;
            restore_pending     <= 4'd0;
            for (i = 0; i < 4; i = i + 1)
                slot_older[i] <= 4'd0;
            fail_ends      <= 5'd0;
            token_held     <= 1'b0;
            tok_free       <= 1'b0;
            tok_owed       <= 2'd0;
            reissue_go     <= 1'b0;
            log_second      <= 1'b0;
            log_second_merge <= 1'b0;
            log_second_addr <= 9'd0;
            merge_valid0    <= 16'd0;
            merge_valid1    <= 16'd0;
            merge_older     <= 16'd0;
            req_valid      <= 1'b0;
            req_data       <= 88'd0;
            chk_valid      <= 1'b0;
            chk_ctx        <= 2'd0;
            chk_kind       <= 3'd0;
            chk_flags      <= 8'd0;
            end_left         <= 1'b0;
            end_left_buffer  <= 4'd0;
            end_buffer       <= 4'd0;
            end_left_slot    <= 2'd0;
            end_left_slot_ok <= 1'b0;
            end_check      <= 1'b0;
            end_slot       <= 2'd0;
            end_slot_ok    <= 1'b0;
            end_status     <= 2'd0;
            end_packet     <= 32'd0;
            end_side       <= 1'b0;
            stat           <= 10'd0;
        end else begin
            stat     <= 10'd0;
            tok_free <= free_owed != 2'd0;
            tok_owed <= free_owed - {1'b0, free_owed != 2'd0};

            // log slot per first-copy packet
            // A start on a context whose last packet had no end releases
            // that packet's slot, because no end will ever free it.
            if (item_first && is_start) begin
                live_keyed[item_side] <= 1'b0;
                open_ok[item_side] <= slot_free_any;
                if (open_ok[item_side])
                    slot_busy[open_slot[item_side]] <= 1'b0;
                if (slot_free_any) begin
                    open_slot[item_side]      <= slot_free_pick;
                    slot_busy[slot_free_pick] <= 1'b1;
                    slot_gen[slot_free_pick]  <= slot_gen[slot_free_pick] + 7'd1;
                    log_count[slot_free_pick] <= 7'd0;
                end
            end

            // first-copy keys
            if (item_first && is_key) begin
                wait_valid[item_side]  <= 1'b1;
                wait_skip[item_side]   <= !key_taken;
                wait_buffer[item_side] <= main_alloc;
                live_seq[item_side]    <= item_packet;
                live_ok[item_side]     <= 1'b1;
                live_failed[item_side] <= 1'b0;
                live_keyed[item_side]     <= 1'b1;
                live_end_valid[item_side] <= 1'b0;
            end

            // first-copy entries and ends
            if (item_first && is_entry)
                wait_valid[item_side] <= 1'b0;

            if (item_first && is_end) begin
                wait_valid[item_side] <= 1'b0;
                open_ok[item_side] <= 1'b0;
                if (!end_taken && open_ok[item_side])
                    slot_busy[open_slot[item_side]] <= 1'b0;
            end

            if (key_taken || end_taken)
                main_alloc <= main_next;

            // reissue arrivals and the window
            if (again_taken)
                again_alloc <= again_next;
            again_stored <= again_stored + {8'd0, again_taken} - {8'd0, window_fetch};
            if (window_fetch)
                again_fetch <= again_fetch_next;
            window_land <= window_fetch;
            if (window_land)
                window_tail <= window_tail + 3'd1;

            if (promote_entry || promote_end) begin
                again_head  <= again_head_next;
                window_head <= window_head + 3'd1;
            end
            window_count  <= window_count + {2'b00, window_fetch}
                                          - {2'b00, promote_entry || promote_end};
            again_waiting <= again_waiting + {2'b00, window_land}
                                           - {2'b00, promote_entry || promote_end};

            if (order_push)
                order_tail <= order_tail + 5'd1;
            if (lookup_push)
                lookup_tail <= lookup_tail + 5'd1;

            // token, returned while a replay or a failed end waits
            if (tok_gnt)
                token_held <= 1'b1;
            if (promote_entry)
                token_held <= 1'b0;
            if (token_held && restore_busy)
                token_held <= 1'b0;

            // failed ends waiting in the check order
            fail_ends <= fail_ends + {4'd0, end_taken && item_data[1:0] != 2'd0}
                                   - {4'd0, end_failed};

            // verdicts
            if (verdict_take)
                lookup_done <= lookup_done + 5'd1;
            if (taken_valid) begin
                verdicts_stored <= verdicts_stored + 5'd1;
                stat[6:1] <= 6'd1 << taken_code;
            end

            // merge table sets
            // The way written becomes the newer one, by a merge too.
            for (i = 0; i < 16; i = i + 1) begin
                if (merge_clear[i >> 3]) begin
                    merge_valid0[i] <= 1'b0;
                    merge_valid1[i] <= 1'b0;
                end else if (log_second && taken_place == i[3:0]) begin
                    if (taken_way)
                        merge_valid1[i] <= 1'b1;
                    else
                        merge_valid0[i] <= 1'b1;
                end
                if (log_second && taken_place == i[3:0])
                    merge_older[i] <= !taken_way;
            end
            log_second       <= log_write || log_merge;
            log_second_merge <= log_merge;
            if (log_write || log_merge)
                log_second_addr <= {done_slot, log_windex, 1'b0};
            if (log_write) begin
                for (i = 0; i < 4; i = i + 1)
                    if (done_slot == i[1:0])
                        log_count[i] <= done_count + 7'd1;
            end
            if (log_lost)
                stat[8] <= 1'b1;

            // output and retirement
            head_record <= order[order_head[3:0]];
            head_fresh  <= !head_retire && order_head != order_tail;
            if (head_retire)
                order_head <= order_head + 5'd1;
            if (head_retire && !head_end)
                lookups_retired <= lookups_retired + 5'd1;

            chk_valid <= head_retire && head_pass;
            chk_ctx   <= head_again ? 2'd2 : {1'b0, head_side};
            chk_kind  <= head_end ? KIND_END : KIND_ENTRY;
            chk_flags <= {4'd0, head_side_bits[0], head_again,
                          !head_end && head_verdict[1], !head_end && head_verdict[0]};
            end_left         <= head_retire && head_end && head_main;
            end_left_buffer  <= head_buffer;
            end_buffer       <= end_left_buffer;
            end_left_slot    <= head_slot;
            end_left_slot_ok <= head_slot_ok;
            end_check        <= end_left;
            end_slot         <= end_left_slot;
            end_slot_ok      <= end_left_slot_ok;
            end_status       <= chk_data[1:0];
            end_packet       <= chk_data[431:400];
            end_side         <= chk_ctx[0];

            main_used <= main_used + {3'd0, key_taken || end_taken}
                                   - {3'd0, head_retire && head_main};
            again_used <= again_used + {8'd0, again_taken}
                                     - {8'd0, head_retire && head_again};

            // end bookkeeping
            if (end_check) begin
                if (live_ok[end_side] && live_end_valid[end_side] &&
                    live_end_buffer[end_side] == end_buffer) begin
                    live_end_valid[end_side] <= 1'b0;
                    if (end_good)
                        live_ok[end_side] <= 1'b0;
                    else
                        live_failed[end_side] <= 1'b1;
                end
                if (end_good) begin
                    if (!mark_ok || end_newer_mark) begin
                        mark_seq <= end_packet;
                        mark_ok  <= 1'b1;
                    end
                    if (end_slot_ok)
                        slot_busy[end_slot] <= 1'b0;
                end else if (!end_slot_ok) begin
                    stat[8] <= 1'b1;
                end
            end

            // end of the live packet
            if (item_first && is_end && live_keyed[item_side]) begin
                live_end_valid[item_side]  <= end_taken;
                live_end_buffer[item_side] <= main_alloc;
            end

            // A failed packet keeps counting as checked until its restores
            // are all sent, so an older packet in flight is judged late.
            if (!restore_busy && !end_check) begin
                if (live_failed[0]) begin
                    live_ok[0]     <= 1'b0;
                    live_failed[0] <= 1'b0;
                end
                if (live_failed[1]) begin
                    live_ok[1]     <= 1'b0;
                    live_failed[1] <= 1'b0;
                end
            end

            // restore queue
            // A failed end without a log still takes a place, so barriers
            // lift in order.
            if (restore_push)
                restore_queue_tail <= restore_queue_tail + 3'd1;
            if (restore_load)
                restore_queue_head <= restore_queue_head + 3'd1;
            restore_queue_count <= restore_queue_count + {3'd0, restore_push}
                                                       - {3'd0, restore_load};

            case (restore_state)
                RS_IDLE: begin
                    if (restore_load) begin
                        restore_slot <= restore_next_slot;
                        bg_index     <= log_count[restore_next_slot][5:0] - 6'd1;
                        bg_left      <= 1'b1;
                        if (!load_none)
                            restore_state <= RS_PICK;
                    end
                end
                RS_PICK: begin
                    if (pick_link) begin
                        fetch_index   <= walk_link;
                        restore_state <= RS_SECOND;
                    end else if (pick_answer) begin
                        fetch_walk  <= 1'b1;
                        fetch_slot  <= answer_slot;
                        fetch_index <= probe_word[12:7];
                        next_other  <= probe_word[16:13] != walk_fold;
                        if (answer_hit)
                            restore_state <= RS_SECOND;
                    end else if (pick_bg) begin
                        bg_kept       <= bg_turn;
                        fetch_walk    <= 1'b0;
                        fetch_slot    <= restore_slot;
                        fetch_index   <= bg_index;
                        restore_state <= RS_SECOND;
                    end else if (pick_finish) begin
                        restore_state <= RS_IDLE;
                    end
                    walk_next <= 1'b0;
                end
                RS_SECOND, RS_SKIM: begin
                    if (entry_take) begin
                        fetch_index   <= take_index;
                        next_other    <= log_rdata[3:0] != walk_fold;
                        restore_state <= entry_other ? RS_SKIM : RS_ASSEMBLE;
                    end else begin
                        restore_state <= RS_PICK;
                    end
                end
                default: begin
                    if (restore_done && walk_chain && walk_go) begin
                        fetch_index   <= entry_link;
                        restore_state <= RS_SECOND;
                    end else if (restore_done || bg_drop) begin
                        restore_state <= RS_PICK;
                    end
                    if (restore_done && fetch_walk) begin
                        walk_next  <= walk_go && !walk_chain;
                        walk_link  <= entry_link;
                        next_other <= entry_next_fold != walk_fold;
                    end
                    if (restore_done && !fetch_walk) begin
                        bg_index <= bg_index - 6'd1;
                        if (bg_index == 6'd0)
                            bg_left <= 1'b0;
                    end
                    if (emit_last && fetch_slot == restore_slot)
                        bg_left <= 1'b0;
                end
            endcase

            // entry in hand and its sent mark
            read_mark_valid <= mark_valid;
            read_mark_entry <= mark_entry;
            if (entry_take) begin
                entry_next_fold  <= log_rdata[3:0];
                restore_after    <= log_rdata[63:51];
                entry_index      <= take_index;
                entry_link_valid <= log_rdata[70];
                entry_link       <= log_rdata[69:64];
                entry_row        <= log_rdata[70:36];
                entry_marked     <= log_rdata[71] || entry_read_marked;
                entry_inst       <= log_rdata[50:33];
                entry_set        <= set_of(log_rdata[48:33]);
            end
            if (restore_emit) begin
                mark_valid <= 1'b1;
                mark_entry <= {fetch_slot, entry_index};
                mark_data  <= entry_row;
            end else if (mark_write) begin
                mark_valid <= 1'b0;
            end

            // background turn after every walking lookup
            if (pick_bg)
                bg_turn <= 1'b0;
            else if ((walk_end || (emit_last && fetch_walk)) && need_keep == 4'd0)
                bg_turn <= 1'b1;

            // unsent entries of each failed slot
            for (i = 0; i < 4; i = i + 1) begin
                if (push_bits[i]) begin
                    slot_unsent[i] <= log_count[i];
                    unsent_one[i]  <= log_count[i] == 7'd1;
                    unsent_none[i] <= log_count[i] == 7'd0;
                end else if (restore_emit && fetch_slot == i[1:0]) begin
                    slot_unsent[i] <= slot_unsent[i] - 7'd1;
                    unsent_one[i]  <= slot_unsent[i] == 7'd2;
                    unsent_none[i] <= unsent_one[i];
                end
            end

            // slots not yet replayed, in the order of their failures, and
            // the ones that the head lookup has still to walk
            restore_pending <= pending_next;
            for (i = 0; i < 4; i = i + 1) begin
                if (push_bits[i])
                    slot_older[i] <= restore_pending & ~push_bits;
                else
                    slot_older[i] <= slot_older[i] & ~push_bits;
            end
            // The slots of a new head are taken in its first cycle, in which
            // it is never sent, to keep the request path off this register.
            head_sent <= send_now;
            if (head_sent || !send_any)
                need <= pending_next;
            else
                need <= (need_keep | push_bits) & ~finish_bits;

            if (restore_finish && !(restore_load && restore_next_skip))
                slot_busy[restore_finish_slot] <= 1'b0;

            if (hold_load)
                restore_gap <= restore_gap + RESTORE_SPACING - 12'd1;
            else if (restore_gap != 12'd0)
                restore_gap <= restore_gap - 12'd1;

            // composite of a walk
            if (restore_emit && fetch_walk)
                walk_sent <= 1'b1;
            else if (in_pick && !walk_next)
                walk_sent <= 1'b0;
            join_valid <= walk_join;
            if (walk_join) begin
                join_after  <= {restore_after, log_rdata[70:51]};
                join_before <= log_rdata[32:0];
            end
            if (join_valid && !comp_joins) begin
                comp_valid  <= 1'b1;
                comp_after  <= join_after;
                comp_before <= join_before;
            end else if (join_valid) begin
                comp_before <= join_before;
            end else if (comp_flush) begin
                comp_valid <= 1'b0;
            end

            // The empty register loads in every cycle, because every restore
            // finds it empty. A composite can only leave in a pick or in
            // the cycle after a joined entry, when no entry is sent.
            if (!restore_hold_valid) begin
                if (join_valid || in_pick)
                    restore_hold <= {comp_after, comp_before, walk_inst, 1'b1, 1'b0, OP_RESTORE};
                else
                    restore_hold <= {restore_after, log_rdata[70:51], log_rdata[32:0], log_rdata[50:33],
                                     1'b1, 1'b0, OP_RESTORE};
            end
            if (hold_load) begin
                restore_hold_valid <= 1'b1;
                stat[7] <= 1'b1;
            end else if (hold_taken) begin
                restore_hold_valid <= 1'b0;
            end

            // request port, lookups ahead of restores
            // Bits 87:54 are restore fields only, so they are loaded from the
            // hold whatever the op. This saves their multiplexer.
            if (!req_valid || req_ready) begin
                req_data[87:54] <= restore_hold[87:54];
                if (send_direct) begin
                    req_valid   <= 1'b1;
                    req_data[53:0] <= {item_seq, item_inst[17:0], item_inst[31:18] == 14'd0,
                                       key_late, OP_LOOKUP};
                    lookup_send <= lookup_send + 5'd1;
                    stat[0]     <= 1'b1;
                end else if (send_ok) begin
                    req_valid   <= 1'b1;
                    req_data[53:0] <= {send_req[31:0], send_req[49:32], send_req[50],
                                       send_req[51], OP_LOOKUP};
                    lookup_send <= lookup_send + 5'd1;
                    stat[0]     <= 1'b1;
                end else if (hold_taken) begin
                    req_valid <= 1'b1;
                    req_data[53:0] <= restore_hold[53:0];
                end else begin
                    req_valid <= 1'b0;
                end
            end

            if (item_overflow)
                stat[9] <= 1'b1;

            // The decoder keeps up to sixteen reissue beats after this falls,
            // which the reserved rows cover.
            reissue_go <= again_used < AGAIN_ROWS - AGAIN_RESERVE;
        end
    end

    assign tok_req = !rst && again_waiting != 3'd0 && !again_head_end && !token_held &&
                     !restore_busy;

endmodule
