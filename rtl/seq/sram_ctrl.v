// ============================================================================
// sram_ctrl.v  Sequence table read-modify-write pipeline
// ============================================================================

module sram_ctrl (
    input  wire         clk,
    input  wire         rst,

    input  wire [2:0]   req_valid,
    output reg  [2:0]   req_ready,
    input  wire [263:0] req_data,

    output wire [2:0]   vrd_valid,
    // The verdict FIFOs cannot fill (see the verdict output).
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   vrd_ready,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [209:0] vrd_data,

    input  wire         cfg_valid,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_data,
    output reg  [35:0]  table_rdata,
    output wire         table_busy,

    output reg  [17:0]  addr,
    output reg          ce_n,
    output reg          we_n,
    output reg          adv_ld,
    output reg          oe_n,
    output reg  [3:0]   bw_n,
    output reg          cke_n,
    output wire [35:0]  wdata,
    output wire         wdata_oe,
    input  wire [35:0]  rdata,

    output reg  [7:0]   stat
);

    localparam [2:0] KIND_LOOKUP  = 3'd0;
    localparam [2:0] KIND_RESTORE = 3'd1;
    localparam [2:0] KIND_SUB     = 3'd2;
    localparam [2:0] KIND_UNSUB   = 3'd3;
    localparam [2:0] KIND_OWNER   = 3'd4;
    localparam [2:0] KIND_READ    = 3'd5;
    localparam [2:0] KIND_CLEAR   = 3'd6;

    localparam [1:0] OP_LOOKUP  = 2'd1;
    localparam [1:0] OP_RESTORE = 2'd2;

    localparam [15:0] CFG_INSTRUMENT = 16'h0500;
    localparam [15:0] CFG_VALUE      = 16'h0501;
    localparam [15:0] CFG_VALUE_HIGH = 16'h0502;
    localparam [15:0] CFG_COMMAND    = 16'h0503;

    localparam integer STAGES = 15;

    // forwarding sources, by distance in cycles to the operation ahead
    localparam [2:0] FROM_SRAM = 3'd0;
    localparam [2:0] FROM_1    = 3'd1;
    localparam [2:0] FROM_4    = 3'd2;
    localparam [2:0] FROM_5    = 3'd3;
    localparam [2:0] FROM_6    = 3'd4;
    localparam [2:0] FROM_9    = 3'd5;

    integer i, j, m, n, q, r, u;

    // ------------------------------------------------------------------------
    // Slot frame
    // ------------------------------------------------------------------------
    // A frame of five cycles holds two reads, their two writes and one idle
    // cycle. The idle cycle keeps a read from following a write on the bus.
    // Each read is decided in the cycle before it, and each write command
    // is loaded from stage 6 in the cycle before its slot.
    reg [2:0] phase;

    always @(posedge clk or posedge rst) begin
        if (rst)
            phase <= 3'd0;
        else
            phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    end

    wire decide     = phase == 3'd4 || phase == 3'd0;
    wire load_write = phase == 3'd1 || phase == 3'd2;

    // ------------------------------------------------------------------------
    // Channel heads
    // ------------------------------------------------------------------------
    // Each head is registered before use. A snapshot is fresh when the head
    // was not popped in the cycle it was taken, so it is still the head.
    reg  [2:0]  snap_fresh;
    reg  [2:0]  snap_lookup;
    reg  [1:0]  snap_op   [0:2];
    reg  [17:0] snap_inst [0:2];
    reg  [31:0] snap_seq  [0:2];
    reg  [2:0]  snap_late;
    reg  [2:0]  snap_inrng;

    wire [2:0] pop;
    reg  [2:0] head_other;

    always @(*)
        for (i = 0; i < 3; i = i + 1)
            head_other[i] = snap_fresh[i] && snap_op[i] != OP_LOOKUP;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            snap_fresh  <= 3'b000;
            snap_lookup <= 3'b000;
            snap_late   <= 3'b000;
            snap_inrng  <= 3'b000;
            for (j = 0; j < 3; j = j + 1) begin
                snap_op[j]   <= 2'd0;
                snap_inst[j] <= 18'd0;
                snap_seq[j]  <= 32'd0;
            end
        end else begin
            for (j = 0; j < 3; j = j + 1) begin
                snap_fresh[j]  <= req_valid[j] && !pop[j];
                snap_lookup[j] <= req_valid[j] && !pop[j] &&
                                  req_data[88*j +: 2] == OP_LOOKUP;

                // The data is held while fresh, so a popped head stays in
                // the snapshot for the cycle after its decision. An empty
                // FIFO's head is not loaded, to keep unknowns off the
                // address pins of an idle read slot.
                if (!snap_fresh[j] && req_valid[j]) begin
                    snap_op[j]    <= req_data[88*j +: 2];
                    snap_late[j]  <= req_data[88*j + 2];
                    snap_inrng[j] <= req_data[88*j + 3];
                    snap_inst[j]  <= req_data[88*j + 4 +: 18];
                    snap_seq[j]   <= req_data[88*j + 22 +: 32];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Restore registers
    // ------------------------------------------------------------------------
    // One per channel. A restore at a fresh head moves in when its register
    // is empty, and is loaded from the FIFO head itself, which still shows
    // it in that cycle. The register to issue is picked a cycle ahead and
    // registered, leaving out the one issued now, so none is issued twice.
    reg  [2:0]  hold_valid;
    reg  [17:0] hold_inst [0:2];
    reg  [65:0] hold_data [0:2];
    reg  [65:0] restore_rdata;
    reg  [32:0] restore_before;
    reg  [1:0]  hold_last;
    reg  [1:0]  hold_channel;
    reg         hold_ready;
    reg  [1:0]  hold_next;
    reg  [2:0]  hold_able;
    reg  [2:0]  hold_fill;
    reg  [2:0]  head_discard;

    always @(*) begin
        for (u = 0; u < 3; u = u + 1) begin
            hold_fill[u]    = head_other[u] && snap_op[u] == OP_RESTORE && !hold_valid[u];
            head_discard[u] = head_other[u] && snap_op[u] != OP_RESTORE;
        end
    end

    // ------------------------------------------------------------------------
    // Register commands
    // ------------------------------------------------------------------------
    reg  [17:0] cmd_inst;
    reg  [31:0] cmd_value;
    reg  [3:0]  cmd_value_high;
    reg  [35:0] cmd_word;
    reg         cmd_pending;
    reg  [2:0]  cmd_kind;
    reg  [7:0]  stage_cmd;

    wire        cmd_write = cfg_valid && cfg_addr == CFG_COMMAND && !table_busy &&
                            cfg_data[2:0] >= 3'd1 && cfg_data[2:0] <= 3'd5;
    wire        cmd_clear = cmd_pending && cmd_kind == KIND_CLEAR;

    // A clear writes one word every other cycle and reads nothing, once the
    // operations ahead of it have left the pipeline.
    reg         clear_run;
    reg         clear_tick;
    reg  [2:0]  clear_tail;
    reg  [17:0] clear_addr;

    assign table_busy = cmd_pending || stage_cmd != 8'd0;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    // A lookup goes in the next read slot unless its channel's restore
    // register holds its instrument. That restore is then issued in slot A
    // of the next frame, ahead of every lookup, and the lookup in slot B,
    // where it takes the restore's result by forwarding from one cycle
    // ahead. Eligibility is registered with the snapshot, and the channel to
    // issue is picked from it in the next cycle and registered, so a
    // decision reads only flops. A channel popped in one cycle is masked in
    // the next, and one issued now is left out of the pick.
    reg  [1:0] look_last;
    reg  [2:0] look_ready;
    reg  [2:0] look_match;
    reg  [2:0] look_popped;
    reg  [2:0] look_able;
    reg  [1:0] look_channel;
    reg        look_valid;
    reg  [1:0] pick_last;
    reg  [1:0] pick_channel;

    // The pair is picked in phase 3, where no decision falls, so its test
    // reads only flops. A table command at the slot A decision cancels the
    // lookup's place in slot B.
    reg  [2:0] pair_able;
    reg  [1:0] pair_pick;
    reg        pair_now;
    reg  [1:0] pair_channel;
    wire       pair_start  = phase == 3'd3 && pair_able != 3'b000;
    wire       pair_follow = pair_now && !cmd_pending;

    wire       issue_cmd     = decide && cmd_pending && !cmd_clear;
    wire       issue_lookup  = decide && !cmd_pending && look_valid;
    wire       issue_restore = decide && !cmd_pending && !issue_lookup && hold_ready;

    always @(*) begin
        for (m = 0; m < 3; m = m + 1) begin
            look_able[m] = look_ready[m] && !look_popped[m] &&
                           !(issue_lookup && look_channel == m[1:0]);
            hold_able[m] = hold_valid[m] && !(issue_restore && hold_channel == m[1:0]);
            pair_able[m] = look_match[m] && !look_popped[m] && hold_valid[m];
        end
        pair_pick = pair_able[0] ? 2'd0 : pair_able[1] ? 2'd1 : 2'd2;
        pick_last = issue_lookup ? look_channel : look_last;
        case (pick_last)
            2'd0:    pick_channel = look_able[1] ? 2'd1 : look_able[2] ? 2'd2 : 2'd0;
            2'd1:    pick_channel = look_able[2] ? 2'd2 : look_able[0] ? 2'd0 : 2'd1;
            default: pick_channel = look_able[0] ? 2'd0 : look_able[1] ? 2'd1 : 2'd2;
        endcase
        case (hold_last)
            2'd0:    hold_next = hold_able[1] ? 2'd1 : hold_able[2] ? 2'd2 : 2'd0;
            2'd1:    hold_next = hold_able[2] ? 2'd2 : hold_able[0] ? 2'd0 : 2'd1;
            default: hold_next = hold_able[0] ? 2'd0 : hold_able[1] ? 2'd1 : 2'd2;
        endcase
    end

    assign pop = hold_fill | head_discard |
                 ((issue_lookup ? 3'b001 : 3'b000) << look_channel);

    always @(*)
        req_ready = pop;

    always @(posedge clk) begin
        if (issue_restore)
            restore_rdata <= hold_data[hold_channel];
    end

    // ------------------------------------------------------------------------
    // Pipeline stages
    // ------------------------------------------------------------------------
    reg         stage_valid  [0:STAGES-1];
    reg  [2:0]  stage_kind   [0:STAGES-1];
    reg  [1:0]  stage_channel[0:STAGES-1];
    reg  [17:0] stage_addr   [0:STAGES-1];
    reg         stage_late   [0:STAGES-1];
    reg         stage_inrng  [0:STAGES-1];
    reg  [35:0] stage_value  [0:STAGES-1];
    reg  [32:0] stage_after  [0:STAGES-1];
    reg  [2:0]  stage_forward[0:STAGES-1];
    reg  [35:0] stage_word   [0:STAGES-1];
    reg         stage_changed[0:STAGES-1];

    // new operation
    // Only the address is chosen in the decision. A popped head stays in
    // its snapshot for one more cycle, so the rest is taken in s0.
    reg         new_valid;
    reg  [2:0]  new_kind;
    reg  [17:0] new_addr;

    always @(*) begin
        new_valid = issue_cmd || issue_lookup || issue_restore;
        new_kind  = KIND_LOOKUP;
        new_addr  = snap_inst[look_channel];
        if (issue_cmd) begin
            new_kind = cmd_kind;
            new_addr = cmd_inst;
        end else if (issue_restore) begin
            new_kind = KIND_RESTORE;
            new_addr = hold_inst[hold_channel];
        end
    end

    wire s0_lookup = stage_kind[0] == KIND_LOOKUP;

    // Forwarding. Reads fall in phases 0 and 1, so the operations ahead
    // whose writes a read cannot yet see are 1, 4, 5, 6 or 9 cycles ahead.
    // The nearest one with the same address wins.
    wire [2:0] forward_from =
        (stage_valid[1] && stage_addr[1] == stage_addr[0]) ? FROM_1 :
        (stage_valid[4] && stage_addr[4] == stage_addr[0]) ? FROM_4 :
        (stage_valid[5] && stage_addr[5] == stage_addr[0]) ? FROM_5 :
        (stage_valid[6] && stage_addr[6] == stage_addr[0]) ? FROM_6 :
        (stage_valid[9] && stage_addr[9] == stage_addr[0]) ? FROM_9 : FROM_SRAM;

    // Forwarded words are picked in s3 and compared in s4, where every
    // source is a registered result. The operation a cycle ahead is still
    // in s6 when its follower is in s5, so the follower's decision is
    // worked out in s5 for both of its outcomes and picked in s6.
    reg  [35:0] held_word;
    reg  [35:0] fwd_word;
    reg         fwd_newer;
    reg         fwd_hit;

    wire        early_fwd   = stage_forward[5] != FROM_SRAM && stage_forward[5] != FROM_1;
    wire [35:0] early_word  = early_fwd ? fwd_word : stage_word[5];
    wire        early_newer = early_fwd ? fwd_newer : stage_value[5][31:0] > stage_word[5][31:0];
    wire        early_owner = stage_inrng[5] && early_word[35:34] == stage_channel[5];

    reg  [1:0]  ahead_owner;
    always @(*) begin
        case (stage_kind[6])
            KIND_OWNER: ahead_owner = stage_value[6][1:0];
            KIND_CLEAR: ahead_owner = stage_value[6][35:34];
            default:    ahead_owner = stage_word[6][35:34];
        endcase
    end
    wire        near_owner_ok = stage_inrng[5] && ahead_owner == stage_channel[5];

    reg         early_owner_ok;
    reg         early_newer_held;
    reg         early_hit;
    reg         near_owner;
    reg         near_write_kept;
    reg         near_write_changed;
    reg         near_hit_kept;
    reg         near_hit_changed;

    // Second compute stage: the current word and the new one, which the
    // next operation may take a cycle later
    wire        calc_near     = stage_forward[6] == FROM_1;
    wire [35:0] calc_word     = calc_near ? stage_word[7] : stage_word[6];
    wire        calc_owner_ok = calc_near ? near_owner : early_owner_ok;
    wire        early_write   = early_owner_ok && (!stage_word[6][32] || early_newer_held);
    wire        calc_write    = calc_near ? (stage_changed[7] ? near_write_changed : near_write_kept)
                                          : early_write;
    wire        calc_hit      = calc_near ? (stage_changed[7] ? near_hit_changed : near_hit_kept)
                                          : early_hit;

    reg         changed;
    reg  [35:0] result;

    always @(*) begin
        changed = 1'b0;
        result  = calc_word;
        case (stage_kind[6])
            KIND_LOOKUP:  changed = calc_write;
            KIND_RESTORE: changed = calc_hit;
            KIND_SUB:     result  = {calc_word[35:34], 1'b1, calc_word[32:0]};
            KIND_UNSUB:   result  = {calc_word[35:34], 1'b0, calc_word[32:0]};
            KIND_OWNER:   result  = {stage_value[6][1:0], calc_word[33:0]};
            KIND_CLEAR:   changed = 1'b1;
            default: ;
        endcase
        if (changed)
            result = (stage_kind[6] == KIND_CLEAR) ? stage_value[6]
                                                  : {calc_word[35:33], stage_value[6][32:0]};
    end

    // third compute stage: the verdict, off the forwarding loop
    reg         verdict_owner_ok;
    reg         verdict_write;
    reg  [33:0] verdict_before;
    reg  [31:0] verdict_less;
    wire        verdict_next = verdict_less == verdict_before[31:0];
    reg  [2:0]  code;

    always @(*) begin
        if (!verdict_owner_ok)
            code = 3'd5;
        else if (verdict_write)
            code = !verdict_before[33] ? 3'd4 : (!verdict_before[32] || verdict_next) ? 3'd0 : 3'd1;
        else if (stage_late[7])
            code = verdict_before[33] ? 3'd2 : 3'd4;
        else
            code = 3'd3;
    end

    wire [69:0] verdict = {stage_word[7][32], stage_word[7][31:0], verdict_before[32],
                           verdict_before[31:0], verdict_write, code};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (n = 0; n < STAGES; n = n + 1) begin
                stage_valid[n]   <= 1'b0;
                stage_kind[n]    <= KIND_LOOKUP;
                stage_channel[n] <= 2'd0;
                stage_addr[n]    <= 18'd0;
                stage_late[n]    <= 1'b0;
                stage_inrng[n]   <= 1'b0;
                stage_value[n]   <= 36'd0;
                stage_after[n]   <= 33'd0;
                stage_forward[n] <= FROM_SRAM;
                stage_word[n]    <= 36'd0;
                stage_changed[n] <= 1'b0;
            end
            stage_cmd           <= 8'd0;
            restore_before      <= 33'd0;
            held_word           <= 36'd0;
            fwd_word            <= 36'd0;
            fwd_newer           <= 1'b0;
            fwd_hit             <= 1'b0;
            early_owner_ok      <= 1'b0;
            early_newer_held    <= 1'b0;
            early_hit           <= 1'b0;
            near_owner          <= 1'b0;
            near_write_kept     <= 1'b0;
            near_write_changed  <= 1'b0;
            near_hit_kept       <= 1'b0;
            near_hit_changed    <= 1'b0;
            verdict_owner_ok    <= 1'b0;
            verdict_write       <= 1'b0;
            verdict_before      <= 34'd0;
            verdict_less        <= 32'd0;
        end else begin
            for (n = 1; n < STAGES; n = n + 1) begin
                stage_valid[n]   <= stage_valid[n-1];
                stage_kind[n]    <= stage_kind[n-1];
                stage_channel[n] <= stage_channel[n-1];
                stage_addr[n]    <= stage_addr[n-1];
                stage_late[n]    <= stage_late[n-1];
                stage_inrng[n]   <= stage_inrng[n-1];
                stage_value[n]   <= stage_value[n-1];
                stage_after[n]   <= stage_after[n-1];
                stage_forward[n] <= stage_forward[n-1];
                stage_word[n]    <= stage_word[n-1];
                stage_changed[n] <= stage_changed[n-1];
            end
            stage_cmd <= {stage_cmd[6:0], issue_cmd};

            stage_valid[0]   <= new_valid;
            stage_kind[0]    <= new_kind;
            stage_channel[0] <= look_channel;
            stage_addr[0]    <= new_addr;

            // Restore fields arrive from the store during s0. They are
            // registered alone first, because the block RAM output is slow.
            stage_forward[1] <= forward_from;
            stage_after[1]   <= restore_rdata[32:0];
            restore_before   <= restore_rdata[65:33];
            stage_late[1]    <= s0_lookup && snap_late[stage_channel[0]];
            stage_inrng[1]   <= !s0_lookup || snap_inrng[stage_channel[0]];
            stage_value[1]   <= s0_lookup ? {3'd0, 1'b1, snap_seq[stage_channel[0]]} : cmd_word;
            if (stage_kind[1] == KIND_RESTORE)
                stage_value[2] <= {3'd0, restore_before};

            // forwarded word
            case (stage_forward[3])
                FROM_4:  held_word <= stage_word[7];
                FROM_5:  held_word <= stage_word[8];
                FROM_6:  held_word <= stage_word[9];
                default: held_word <= stage_word[12];
            endcase
            fwd_word  <= held_word;
            fwd_newer <= stage_value[4][31:0] > held_word[31:0];
            fwd_hit   <= held_word[32:0] == stage_after[4];

            // read word, early compares, new word
            stage_word[5]      <= rdata;
            stage_word[6]      <= early_word;
            early_owner_ok     <= early_owner;
            early_newer_held   <= early_newer;
            early_hit          <= early_fwd ? fwd_hit : stage_word[5][32:0] == stage_after[5];
            near_owner         <= near_owner_ok;
            near_write_kept    <= near_owner_ok && (!stage_word[6][32] ||
                                                    stage_value[5][31:0] > stage_word[6][31:0]);
            near_write_changed <= near_owner_ok && (!stage_value[6][32] ||
                                                    stage_value[5][31:0] > stage_value[6][31:0]);
            near_hit_kept      <= stage_word[6][32:0] == stage_after[5];
            near_hit_changed   <= stage_value[6][32:0] == stage_after[5];
            stage_word[7]      <= result;
            stage_changed[7]    <= stage_valid[6] && changed;

            verdict_owner_ok <= calc_owner_ok;
            verdict_write    <= calc_write;
            verdict_before   <= calc_word[33:0];
            verdict_less     <= stage_value[6][31:0] - 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM commands
    // ------------------------------------------------------------------------
    // Every operation writes its word back, unchanged when nothing is
    // written, so the write slot is fixed before the result is known.
    reg         port_clear;
    reg  [17:0] write_addr;
    reg         write_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            addr       <= 18'd0;
            ce_n       <= 1'b1;
            we_n       <= 1'b1;
            adv_ld     <= 1'b0;
            oe_n       <= 1'b1;
            bw_n       <= 4'hF;
            cke_n      <= 1'b0;
            port_clear <= 1'b0;
            write_addr <= 18'd0;
            write_valid <= 1'b0;
        end else begin
            write_addr  <= stage_addr[5];
            write_valid <= stage_valid[5];
            adv_ld     <= 1'b0;
            oe_n       <= 1'b0;
            cke_n      <= 1'b0;
            port_clear <= 1'b0;
            if (clear_run) begin
                addr       <= clear_addr;
                ce_n       <= !clear_tick;
                we_n       <= 1'b0;
                bw_n       <= clear_tick ? 4'h0 : 4'hF;
                port_clear <= 1'b1;
            end else if (decide) begin
                addr <= new_addr;
                ce_n <= !new_valid;
                we_n <= 1'b1;
                bw_n <= 4'hF;
            end else if (load_write) begin
                addr <= write_addr;
                ce_n <= !write_valid;
                we_n <= 1'b0;
                bw_n <= write_valid ? 4'h0 : 4'hF;
            end else begin
                ce_n <= 1'b1;
                we_n <= 1'b1;
                bw_n <= 4'hF;
            end
        end
    end

    // Write data follows its command by two cycles. These flops have no
    // reset, so a write already on the pins still gets its data when the
    // controller is reset, and the table word is not corrupted.
    /* verilator lint_off PROCASSINIT */
    reg  [1:0]  write_due = 2'b00;
    /* verilator lint_on PROCASSINIT */
    reg  [35:0] write_word [0:1];

    always @(posedge clk) begin
        write_due     <= {write_due[0], !ce_n && !we_n};
        write_word[0] <= port_clear ? cmd_word : stage_word[7];
        write_word[1] <= write_word[0];
    end

    assign wdata    = write_word[1];
    assign wdata_oe = write_due[1];

    // ------------------------------------------------------------------------
    // Verdict output
    // ------------------------------------------------------------------------
    // Verdicts go straight into the verdict FIFOs without a ready. A checker
    // holds at most nine lookups open and the FIFO has 16 places, so even
    // with its read pointer a few cycles stale the FIFO never fills.
    reg  [2:0]  verdict_valid;
    reg  [69:0] verdict_word;

    always @(posedge clk or posedge rst) begin
        if (rst)
            verdict_valid <= 3'b000;
        else
            verdict_valid <= (stage_valid[7] && stage_kind[7] == KIND_LOOKUP ? 3'b001 : 3'b000)
                             << stage_channel[7];
    end

    always @(posedge clk)
        verdict_word <= verdict;

    assign vrd_valid = verdict_valid;
    assign vrd_data  = {3{verdict_word}};

    // ------------------------------------------------------------------------
    // Front-end state
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid         <= 3'b000;
            for (q = 0; q < 3; q = q + 1) begin
                hold_inst[q] <= 18'd0;
                hold_data[q] <= 66'd0;
            end
            hold_last          <= 2'd0;
            hold_channel       <= 2'd0;
            hold_ready         <= 1'b0;
            pair_now           <= 1'b0;
            pair_channel       <= 2'd0;
            look_last          <= 2'd0;
            look_ready         <= 3'b000;
            look_match         <= 3'b000;
            look_popped        <= 3'b000;
            look_channel       <= 2'd0;
            look_valid         <= 1'b0;
            cmd_inst           <= 18'd0;
            cmd_value          <= 32'd0;
            cmd_value_high     <= 4'd0;
            cmd_word           <= 36'd0;
            cmd_pending        <= 1'b0;
            cmd_kind           <= KIND_READ;
            clear_run          <= 1'b0;
            clear_tick         <= 1'b0;
            clear_tail         <= 3'd0;
            clear_addr         <= 18'd0;
            table_rdata        <= 36'd0;
            stat               <= 8'd0;
        end else begin
            stat <= 8'd0;

            // restore registers
            for (q = 0; q < 3; q = q + 1) begin
                if (hold_fill[q]) begin
                    hold_valid[q] <= 1'b1;
                    hold_inst[q]  <= req_data[88*q + 4 +: 18];
                    hold_data[q]  <= {req_data[88*q + 22 +: 33], req_data[88*q + 55 +: 33]};
                end
                if (issue_restore && hold_channel == q[1:0])
                    hold_valid[q] <= 1'b0;
            end
            if (issue_restore)
                hold_last <= hold_channel;
            hold_channel <= pair_start ? pair_pick : hold_next;
            hold_ready   <= pair_start || hold_able != 3'b000;
            pair_now     <= pair_start;
            if (pair_start)
                pair_channel <= pair_pick;

            if (head_discard != 3'b000)
                stat[6] <= 1'b1;
            if ((head_other & ~hold_fill & ~head_discard) != 3'b000)
                stat[4] <= 1'b1;

            // A lookup of the instrument in its channel's restore register
            // waits for that restore. The register seen here is the one of
            // this cycle, so a restore issued now still holds it a cycle.
            if (issue_lookup)
                look_last <= look_channel;
            look_popped  <= pop;
            look_channel <= pair_follow ? pair_channel : pick_channel;
            look_valid   <= pair_follow || (look_able != 3'b000 && !pair_start);
            for (r = 0; r < 3; r = r + 1) begin
                look_match[r] <= req_valid[r] && req_data[88*r +: 2] == OP_LOOKUP &&
                                 hold_valid[r] && hold_inst[r] == req_data[88*r + 4 +: 18];
                look_ready[r] <= req_valid[r] && req_data[88*r +: 2] == OP_LOOKUP &&
                                 !(hold_valid[r] && hold_inst[r] == req_data[88*r + 4 +: 18]);
            end

            // register commands
            if (cfg_valid && cfg_addr == CFG_INSTRUMENT)
                cmd_inst <= cfg_data[17:0];
            if (cfg_valid && cfg_addr == CFG_VALUE)
                cmd_value <= cfg_data;
            if (cfg_valid && cfg_addr == CFG_VALUE_HIGH)
                cmd_value_high <= cfg_data[3:0];
            if (cmd_write) begin
                cmd_pending <= 1'b1;
                cmd_kind    <= cfg_data[2:0] + 3'd1;
                cmd_word    <= {cmd_value_high, cmd_value};
            end
            if (issue_cmd)
                cmd_pending <= 1'b0;

            if (stage_cmd[7]) begin
                table_rdata <= stage_word[7];
                stat[5]     <= 1'b1;
            end

            // clear: wait for the pipeline, write every word, then leave
            // three cycles before the next read so that it sees the last one
            if (cmd_clear && !clear_run && clear_tail == 3'd0 && !stage_valid[0] &&
                !stage_valid[1] && !stage_valid[2] && !stage_valid[3] && !stage_valid[4] &&
                !stage_valid[5] && !stage_valid[6]) begin
                clear_run  <= 1'b1;
                clear_tick <= 1'b1;
                clear_addr <= 18'd0;
            end
            if (clear_run) begin
                clear_tick <= !clear_tick;
                if (clear_tick) begin
                    clear_addr <= clear_addr + 18'd1;
                    if (clear_addr == 18'h3FFFF) begin
                        clear_run  <= 1'b0;
                        clear_tail <= 3'd4;
                    end
                end
            end
            if (clear_tail != 3'd0) begin
                clear_tail <= clear_tail - 3'd1;
                if (clear_tail == 3'd1) begin
                    cmd_pending <= 1'b0;
                    table_rdata <= cmd_word;
                    stat[5]     <= 1'b1;
                    stat[7]     <= 1'b1;
                end
            end

            // statistics
            if (issue_lookup)
                stat[0] <= 1'b1;
            if (issue_restore)
                stat[1] <= 1'b1;
            if (issue_restore && snap_lookup[hold_channel] && look_match[hold_channel])
                stat[3] <= 1'b1;
            if (stage_valid[6] && stage_kind[6] == KIND_RESTORE && calc_hit)
                stat[2] <= 1'b1;
        end
    end

endmodule
