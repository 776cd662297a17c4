// ============================================================================
// feed_core.v  Feed handler core, all units and crossings
// ============================================================================

module feed_core (
    // clocks
    input  wire [5:0]   rx_clk,
    input  wire         sys_clk,
    input  wire         decode_clk,
    input  wire         link_clk,
    input  wire         return_clk,

    // resets, each released in its own clock
    input  wire [5:0]   rx_rst,
    input  wire [5:0]   mac_decode_rst,
    input  wire [5:0]   mac_sys_rst,
    input  wire [5:0]   rx_stat_rst,
    input  wire [5:0]   rx_stat_sys_rst,
    input  wire         decode_rst,
    input  wire         sys_rst,
    input  wire         link_rst,
    input  wire         check_decode_rst,
    input  wire         check_sys_rst,
    input  wire         pool_decode_rst,
    input  wire         pool_link_rst,
    input  wire         return_rst,
    input  wire         return_link_rst,
    input  wire         decode_cfg_rst,
    input  wire         decode_cfg_sys_rst,
    input  wire         link_cfg_rst,
    input  wire         link_cfg_sys_rst,
    input  wire         return_stat_rst,
    input  wire         return_stat_sys_rst,

    // RGMII, after the I/O cells
    input  wire [5:0]   rx_dv,
    input  wire [5:0]   rx_er,
    input  wire [47:0]  rx_data,
    output wire [5:0]   tx_en,
    output wire [5:0]   tx_er,
    output wire [47:0]  tx_data,

    // SRAM command port, sys_clk
    output wire [17:0]  sram_addr,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_adv_ld,
    output wire         sram_oe_n,
    output wire [3:0]   sram_bw_n,
    output wire         sram_cke_n,
    output wire [35:0]  sram_wdata,
    output wire         sram_wdata_oe,
    input  wire [35:0]  sram_rdata,

    // link
    output wire [63:0]  link_word,
    input  wire [3:0]   return_nibble,

    // PHY management and soft resets, sys_clk
    output wire         phy_mdc,
    output wire         phy_mdio_o,
    output wire         phy_mdio_oe,
    input  wire         phy_mdio_i,
    output wire         phy_reset_n,
    output wire [5:0]   soft_rst_rx,
    output wire         soft_rst_decode,
    output wire         soft_rst_sys,
    output wire         soft_rst_link,
    output wire         soft_rst_return
);

    // ========================================================================
    // Configuration buses
    // ========================================================================
    wire        sys_cfg_valid;
    wire [15:0] sys_cfg_addr;
    wire [31:0] sys_cfg_data;
    wire        decode_cfg_valid;
    wire [15:0] decode_cfg_addr;
    wire [31:0] decode_cfg_data;
    wire        link_cfg_valid;
    wire [15:0] link_cfg_addr;
    wire [31:0] link_cfg_data;
    wire        decode_cfg_busy;
    wire        link_cfg_busy;

    cfg_bridge decode_cfg (
        .sys_clk   (sys_clk),
        .sys_rst   (decode_cfg_sys_rst),
        .cfg_valid (sys_cfg_valid),
        .cfg_addr  (sys_cfg_addr),
        .cfg_data  (sys_cfg_data),
        .cfg_busy  (decode_cfg_busy),
        .clk       (decode_clk),
        .rst       (decode_cfg_rst),
        .out_valid (decode_cfg_valid),
        .out_addr  (decode_cfg_addr),
        .out_data  (decode_cfg_data)
    );

    cfg_bridge link_cfg (
        .sys_clk   (sys_clk),
        .sys_rst   (link_cfg_sys_rst),
        .cfg_valid (sys_cfg_valid),
        .cfg_addr  (sys_cfg_addr),
        .cfg_data  (sys_cfg_data),
        .cfg_busy  (link_cfg_busy),
        .clk       (link_clk),
        .rst       (link_cfg_rst),
        .out_valid (link_cfg_valid),
        .out_addr  (link_cfg_addr),
        .out_data  (link_cfg_data)
    );

    // ========================================================================
    // Time
    // ========================================================================
    wire [63:0] time_ns;
    wire [28:0] time_gray;
    wire        time_set_valid;
    wire [63:0] time_set_value;

    timebase timebase (
        .clk       (sys_clk),
        .rst       (sys_rst),
        .set_valid (time_set_valid),
        .set_value (time_set_value),
        .time_ns   (time_ns),
        .time_gray (time_gray)
    );

    // ========================================================================
    // Lines
    // ========================================================================
    wire [5:0]   line_valid;
    wire [5:0]   line_ready;
    wire [191:0] line_data;
    wire [17:0]  line_bytes;
    wire [5:0]   line_first;
    wire [5:0]   line_end;
    wire [11:0]  line_status;
    wire [191:0] line_time;
    wire [5:0]   line_up;
    // Units report more events than the counters keep (interface.rst).
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0]  mac_stat_rx;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0]  mac_stat_tx;
    wire [5:0]   job_valid;
    wire [5:0]   job_ready;
    wire [5:0]   job_leave;
    wire [191:0] job_group;
    wire [287:0] job_mac;
    wire [191:0] job_ip;
    wire [5:0]   send_en;
    wire [7:0]   send_data;

    genvar line;
    generate
        for (line = 0; line < 6; line = line + 1) begin : lines
            mac_line #(.LINE(line)) mac (
                .rx_clk      (rx_clk[line]),
                .rx_rst      (rx_rst[line]),
                .rx_dv       (rx_dv[line]),
                .rx_er       (rx_er[line]),
                .rx_data     (rx_data[8*line +: 8]),
                .time_gray   (time_gray),
                .stat_rx     (mac_stat_rx[7*line +: 7]),
                .decode_clk  (decode_clk),
                .decode_rst  (mac_decode_rst[line]),
                .line_valid  (line_valid[line]),
                .line_ready  (line_ready[line]),
                .line_data   (line_data[32*line +: 32]),
                .line_bytes  (line_bytes[3*line +: 3]),
                .line_first  (line_first[line]),
                .line_end    (line_end[line]),
                .line_status (line_status[2*line +: 2]),
                .line_time   (line_time[32*line +: 32]),
                .line_up     (line_up[line]),
                .sys_clk     (sys_clk),
                .sys_rst     (mac_sys_rst[line]),
                .cfg_valid   (sys_cfg_valid),
                .cfg_addr    (sys_cfg_addr),
                .cfg_data    (sys_cfg_data),
                .job_valid   (job_valid[line]),
                .job_ready   (job_ready[line]),
                .job_leave   (job_leave[line]),
                .job_group   (job_group[32*line +: 32]),
                .job_mac     (job_mac[48*line +: 48]),
                .job_ip      (job_ip[32*line +: 32]),
                .send_en     (send_en[line]),
                .send_data   (send_data),
                .tx_en       (tx_en[line]),
                .tx_er       (tx_er[line]),
                .tx_data     (tx_data[8*line +: 8]),
                .stat_tx     (mac_stat_tx[2*line +: 2])
            );
        end
    endgenerate

    mac_igmp igmp_sender (
        .sys_clk   (sys_clk),
        .sys_rst   (sys_rst),
        .job_valid (job_valid),
        .job_ready (job_ready),
        .job_leave (job_leave),
        .job_group (job_group),
        .job_mac   (job_mac),
        .job_ip    (job_ip),
        .send_en   (send_en),
        .send_data (send_data)
    );

    // ========================================================================
    // Channels
    // ========================================================================
    wire [2:0]    check_req_valid;
    wire [2:0]    check_req_ready;
    wire [263:0]  check_req_data;
    wire [2:0]    check_vrd_valid;
    wire [2:0]    check_vrd_ready;
    wire [209:0]  check_vrd_data;
    wire [2:0]    table_req_valid;
    wire [2:0]    table_req_ready;
    wire [263:0]  table_req_data;
    wire [2:0]    table_vrd_valid;
    wire [2:0]    table_vrd_ready;
    wire [209:0]  table_vrd_data;

    wire [2:0]    env_valid;
    wire [2:0]    env_ready;
    wire [1535:0] env_data;
    wire [11:0]   env_lane;
    wire [5:0]    env_class;
    wire [47:0]   env_mask;
    wire [2:0]    tok_req;
    wire [2:0]    tok_gnt;
    wire [2:0]    tok_free;

    wire [38:0]   arbiter_stat;
    wire [35:0]   decoder_stat;
    wire [29:0]   check_stat;
    wire [11:0]   packer_stat;

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : channels
            localparam A = 2 * channel;
            localparam B = 2 * channel + 1;

            wire        ctx0_valid, ctx0_ready, ctx0_first, ctx0_end, ctx0_line;
            wire        ctx1_valid, ctx1_ready, ctx1_first, ctx1_end, ctx1_line;
            wire        ctx2_valid, ctx2_ready, ctx2_first, ctx2_end, ctx2_line;
            wire [31:0] ctx0_data, ctx1_data, ctx2_data;
            wire [2:0]  ctx0_bytes, ctx1_bytes, ctx2_bytes;
            wire [1:0]  ctx0_status, ctx1_status, ctx2_status;
            wire [31:0] ctx0_seq, ctx1_seq, ctx2_seq;
            wire [31:0] ctx0_time, ctx1_time, ctx2_time;
            wire        evt_valid, evt_ready;
            wire [2:0]  evt_kind;
            wire [31:0] evt_seq, evt_count;
            wire        reissue_go;
            wire        item_valid;
            wire [1:0]  item_ctx;
            wire [2:0]  item_kind;
            wire [433:0] item_data;
            wire        chk_valid;
            wire [1:0]  chk_ctx;
            wire [2:0]  chk_kind;
            wire [433:0] chk_data;
            wire [7:0]  chk_flags;

            ab_arbiter #(.CHANNEL(channel)) arbiter (
                .decode_clk   (decode_clk),
                .decode_rst   (decode_rst),
                .lineA_valid  (line_valid[A]),
                .lineA_ready  (line_ready[A]),
                .lineA_data   (line_data[32*A +: 32]),
                .lineA_bytes  (line_bytes[3*A +: 3]),
                .lineA_first  (line_first[A]),
                .lineA_end    (line_end[A]),
                .lineA_status (line_status[2*A +: 2]),
                .lineA_time   (line_time[32*A +: 32]),
                .lineA_up     (line_up[A]),
                .lineB_valid  (line_valid[B]),
                .lineB_ready  (line_ready[B]),
                .lineB_data   (line_data[32*B +: 32]),
                .lineB_bytes  (line_bytes[3*B +: 3]),
                .lineB_first  (line_first[B]),
                .lineB_end    (line_end[B]),
                .lineB_status (line_status[2*B +: 2]),
                .lineB_time   (line_time[32*B +: 32]),
                .lineB_up     (line_up[B]),
                .ctx0_valid   (ctx0_valid),
                .ctx0_ready   (ctx0_ready),
                .ctx0_data    (ctx0_data),
                .ctx0_bytes   (ctx0_bytes),
                .ctx0_first   (ctx0_first),
                .ctx0_end     (ctx0_end),
                .ctx0_status  (ctx0_status),
                .ctx0_seq     (ctx0_seq),
                .ctx0_line    (ctx0_line),
                .ctx0_time    (ctx0_time),
                .ctx1_valid   (ctx1_valid),
                .ctx1_ready   (ctx1_ready),
                .ctx1_data    (ctx1_data),
                .ctx1_bytes   (ctx1_bytes),
                .ctx1_first   (ctx1_first),
                .ctx1_end     (ctx1_end),
                .ctx1_status  (ctx1_status),
                .ctx1_seq     (ctx1_seq),
                .ctx1_line    (ctx1_line),
                .ctx1_time    (ctx1_time),
                .ctx2_valid   (ctx2_valid),
                .ctx2_ready   (ctx2_ready),
                .ctx2_data    (ctx2_data),
                .ctx2_bytes   (ctx2_bytes),
                .ctx2_first   (ctx2_first),
                .ctx2_end     (ctx2_end),
                .ctx2_status  (ctx2_status),
                .ctx2_seq     (ctx2_seq),
                .ctx2_line    (ctx2_line),
                .ctx2_time    (ctx2_time),
                .evt_valid    (evt_valid),
                .evt_ready    (evt_ready),
                .evt_kind     (evt_kind),
                .evt_seq      (evt_seq),
                .evt_count    (evt_count),
                .cfg_valid    (decode_cfg_valid),
                .cfg_addr     (decode_cfg_addr),
                .cfg_data     (decode_cfg_data),
                .stat         (arbiter_stat[13*channel +: 13])
            );

            decoder decoder (
                .clk         (decode_clk),
                .rst         (decode_rst),
                .ctx0_valid  (ctx0_valid),
                .ctx0_ready  (ctx0_ready),
                .ctx0_data   (ctx0_data),
                .ctx0_bytes  (ctx0_bytes),
                .ctx0_first  (ctx0_first),
                .ctx0_end    (ctx0_end),
                .ctx0_status (ctx0_status),
                .ctx0_seq    (ctx0_seq),
                .ctx0_line   (ctx0_line),
                .ctx0_time   (ctx0_time),
                .ctx1_valid  (ctx1_valid),
                .ctx1_ready  (ctx1_ready),
                .ctx1_data   (ctx1_data),
                .ctx1_bytes  (ctx1_bytes),
                .ctx1_first  (ctx1_first),
                .ctx1_end    (ctx1_end),
                .ctx1_status (ctx1_status),
                .ctx1_seq    (ctx1_seq),
                .ctx1_line   (ctx1_line),
                .ctx1_time   (ctx1_time),
                .ctx2_valid  (ctx2_valid),
                .ctx2_ready  (ctx2_ready),
                .ctx2_data   (ctx2_data),
                .ctx2_bytes  (ctx2_bytes),
                .ctx2_first  (ctx2_first),
                .ctx2_end    (ctx2_end),
                .ctx2_status (ctx2_status),
                .ctx2_seq    (ctx2_seq),
                .ctx2_line   (ctx2_line),
                .ctx2_time   (ctx2_time),
                .reissue_go  (reissue_go),
                .item_valid  (item_valid),
                .item_ctx    (item_ctx),
                .item_kind   (item_kind),
                .item_data   (item_data),
                .cfg_valid   (decode_cfg_valid),
                .cfg_addr    (decode_cfg_addr),
                .cfg_data    (decode_cfg_data),
                .stat        (decoder_stat[12*channel +: 12])
            );

            seq_check sequence_check (
                .clk        (decode_clk),
                .rst        (check_decode_rst),
                .item_valid (item_valid),
                .item_ctx   (item_ctx),
                .item_kind  (item_kind),
                .item_data  (item_data),
                .reissue_go (reissue_go),
                .req_valid  (check_req_valid[channel]),
                .req_ready  (check_req_ready[channel]),
                .req_data   (check_req_data[88*channel +: 88]),
                .vrd_valid  (check_vrd_valid[channel]),
                .vrd_ready  (check_vrd_ready[channel]),
                .vrd_data   (check_vrd_data[70*channel +: 70]),
                .chk_valid  (chk_valid),
                .chk_ctx    (chk_ctx),
                .chk_kind   (chk_kind),
                .chk_data   (chk_data),
                .chk_flags  (chk_flags),
                .tok_req    (tok_req[channel]),
                .tok_gnt    (tok_gnt[channel]),
                .tok_free   (tok_free[channel]),
                .cfg_valid  (decode_cfg_valid),
                .cfg_addr   (decode_cfg_addr),
                .cfg_data   (decode_cfg_data),
                .stat       (check_stat[10*channel +: 10])
            );

            // Each crossing is reset from both of its domains.
            async_fifo #(.WIDTH(88), .DEPTH_LOG2(4)) request_fifo (
                .wr_clk   (decode_clk),
                .wr_rst   (check_decode_rst),
                .wr_valid (check_req_valid[channel]),
                .wr_ready (check_req_ready[channel]),
                .wr_data  (check_req_data[88*channel +: 88]),
                .rd_clk   (sys_clk),
                .rd_rst   (check_sys_rst),
                .rd_valid (table_req_valid[channel]),
                .rd_ready (table_req_ready[channel]),
                .rd_data  (table_req_data[88*channel +: 88])
            );

            async_fifo #(.WIDTH(70), .DEPTH_LOG2(4)) verdict_fifo (
                .wr_clk   (sys_clk),
                .wr_rst   (check_sys_rst),
                .wr_valid (table_vrd_valid[channel]),
                .wr_ready (table_vrd_ready[channel]),
                .wr_data  (table_vrd_data[70*channel +: 70]),
                .rd_clk   (decode_clk),
                .rd_rst   (check_decode_rst),
                .rd_valid (check_vrd_valid[channel]),
                .rd_ready (check_vrd_ready[channel]),
                .rd_data  (check_vrd_data[70*channel +: 70])
            );

            packer #(.CHANNEL(channel)) packer (
                .clk       (decode_clk),
                .rst       (decode_rst),
                .chk_valid (chk_valid),
                .chk_ctx   (chk_ctx),
                .chk_kind  (chk_kind),
                .chk_data  (chk_data),
                .chk_flags (chk_flags),
                .evt_valid (evt_valid),
                .evt_ready (evt_ready),
                .evt_kind  (evt_kind),
                .evt_seq   (evt_seq),
                .evt_count (evt_count),
                .env_valid (env_valid[channel]),
                .env_ready (env_ready[channel]),
                .env_data  (env_data[512*channel +: 512]),
                .env_lane  (env_lane[4*channel +: 4]),
                .env_class (env_class[2*channel +: 2]),
                .env_mask  (env_mask[16*channel +: 16]),
                .cfg_valid (decode_cfg_valid),
                .cfg_addr  (decode_cfg_addr),
                .cfg_data  (decode_cfg_data),
                .stat      (packer_stat[4*channel +: 4])
            );
        end
    endgenerate

    // ========================================================================
    // Sequence table
    // ========================================================================
    wire [35:0] table_rdata;
    wire        table_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  sram_stat;
    /* verilator lint_on UNUSEDSIGNAL */

    // The controller holds copies of the crossing FIFOs' heads and buffered
    // verdicts, so it is reset with the checkers' side of the crossings.
    sram_ctrl sram_ctrl (
        .clk         (sys_clk),
        .rst         (check_sys_rst),
        .req_valid   (table_req_valid),
        .req_ready   (table_req_ready),
        .req_data    (table_req_data),
        .vrd_valid   (table_vrd_valid),
        .vrd_ready   (table_vrd_ready),
        .vrd_data    (table_vrd_data),
        .cfg_valid   (sys_cfg_valid),
        .cfg_addr    (sys_cfg_addr),
        .cfg_data    (sys_cfg_data),
        .table_rdata (table_rdata),
        .table_busy  (table_busy),
        .addr        (sram_addr),
        .ce_n        (sram_ce_n),
        .we_n        (sram_we_n),
        .adv_ld      (sram_adv_ld),
        .oe_n        (sram_oe_n),
        .bw_n        (sram_bw_n),
        .cke_n       (sram_cke_n),
        .wdata       (sram_wdata),
        .wdata_oe    (sram_wdata_oe),
        .rdata       (sram_rdata),
        .stat        (sram_stat)
    );

    // ========================================================================
    // Envelope pool
    // ========================================================================
    wire         desc_valid;
    wire         desc_ready;
    wire [10:0]  desc_addr;
    wire [3:0]   desc_lane;
    wire [1:0]   desc_class;
    wire [15:0]  desc_mask;
    wire [1:0]   desc_channel;
    wire         free_valid;
    wire         free_ready;
    wire [10:0]  free_addr;
    wire [7:0]   rd_en;
    wire [87:0]  rd_addr;
    wire [511:0] rd_data;
    wire         rd_corrected;
    wire         rd_uncorrectable;
    wire         tok_return;
    wire         link_quiet;

    envelope_buffer envelope_buffer (
        .decode_clk       (decode_clk),
        .decode_rst       (pool_decode_rst),
        .env0_valid       (env_valid[0]),
        .env0_ready       (env_ready[0]),
        .env0_data        (env_data[511:0]),
        .env0_lane        (env_lane[3:0]),
        .env0_class       (env_class[1:0]),
        .env0_mask        (env_mask[15:0]),
        .env1_valid       (env_valid[1]),
        .env1_ready       (env_ready[1]),
        .env1_data        (env_data[1023:512]),
        .env1_lane        (env_lane[7:4]),
        .env1_class       (env_class[3:2]),
        .env1_mask        (env_mask[31:16]),
        .env2_valid       (env_valid[2]),
        .env2_ready       (env_ready[2]),
        .env2_data        (env_data[1535:1024]),
        .env2_lane        (env_lane[11:8]),
        .env2_class       (env_class[5:4]),
        .env2_mask        (env_mask[47:32]),
        .tok_req          (tok_req),
        .tok_gnt          (tok_gnt),
        .tok_free         (tok_free),
        .check_rst        (check_decode_rst),
        .link_clk         (link_clk),
        .link_rst         (pool_link_rst),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_addr        (desc_addr),
        .desc_lane        (desc_lane),
        .desc_class       (desc_class),
        .desc_mask        (desc_mask),
        .desc_channel     (desc_channel),
        .free_valid       (free_valid),
        .free_ready       (free_ready),
        .free_addr        (free_addr),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data),
        .rd_corrected     (rd_corrected),
        .rd_uncorrectable (rd_uncorrectable),
        .tok_return       (tok_return),
        .link_quiet       (link_quiet)
    );

    wire         frm_valid;
    wire         frm_ready;
    wire [2:0]   frm_type;
    wire [3:0]   frm_lane;
    wire [511:0] frm_payload;
    wire         rdpos_valid;
    wire [3:0]   rdpos_lane;
    wire [31:0]  rdpos_count;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0]  ring_stat;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  status_pool;
    wire [31:0]  status_lanes;

    // The write side's words are reclaimed while its crossing is in reset.
    ring_manager ring_manager (
        .link_clk         (link_clk),
        .link_rst         (link_rst),
        .reclaim          (pool_link_rst),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_addr        (desc_addr),
        .desc_lane        (desc_lane),
        .desc_class       (desc_class),
        .desc_mask        (desc_mask),
        .desc_channel     (desc_channel),
        .free_valid       (free_valid),
        .free_ready       (free_ready),
        .free_addr        (free_addr),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data),
        .rd_corrected     (rd_corrected),
        .rd_uncorrectable (rd_uncorrectable),
        .rdpos_valid      (rdpos_valid),
        .rdpos_lane       (rdpos_lane),
        .rdpos_count      (rdpos_count),
        .frm_valid        (frm_valid),
        .frm_ready        (frm_ready),
        .frm_type         (frm_type),
        .frm_lane         (frm_lane),
        .frm_payload      (frm_payload),
        .tok_return       (tok_return),
        .link_quiet       (link_quiet),
        .cfg_valid        (link_cfg_valid),
        .cfg_addr         (link_cfg_addr),
        .cfg_data         (link_cfg_data),
        .status_pool      (status_pool),
        .status_lanes     (status_lanes),
        .stat             (ring_stat)
    );

    // ========================================================================
    // Link
    // ========================================================================
    wire        ack_valid;
    wire [15:0] ack_seq;
    wire        retrain_req;
    wire        msg_ok;
    wire        link_rreq_valid;
    wire        link_rreq_ready;
    wire        link_rreq_write;
    wire [7:0]  link_rreq_tag;
    wire [15:0] link_rreq_addr;
    wire [31:0] link_rreq_data;
    wire        link_rsp_valid;
    wire        link_rsp_ready;
    wire [95:0] link_rsp_payload;
    wire        link_up;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] link_tx_stat;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  return_stat;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  link_rx_stat;
    /* verilator lint_on UNUSEDSIGNAL */

    link_tx link_tx (
        .clk         (link_clk),
        .rst         (link_rst),
        .frm_valid   (frm_valid),
        .frm_ready   (frm_ready),
        .frm_type    (frm_type),
        .frm_lane    (frm_lane),
        .frm_payload (frm_payload),
        .rsp_valid   (link_rsp_valid),
        .rsp_ready   (link_rsp_ready),
        .rsp_payload (link_rsp_payload),
        .ack_valid   (ack_valid),
        .ack_seq     (ack_seq),
        .retrain_req (retrain_req),
        .msg_ok      (msg_ok),
        .cfg_valid   (link_cfg_valid),
        .cfg_addr    (link_cfg_addr),
        .cfg_data    (link_cfg_data),
        .word        (link_word),
        .link_up     (link_up),
        .stat        (link_tx_stat)
    );

    link_rx link_rx (
        .return_clk  (return_clk),
        .return_rst  (return_rst),
        .nibble      (return_nibble),
        .link_clk    (link_clk),
        .link_rst    (return_link_rst),
        .ack_valid   (ack_valid),
        .ack_seq     (ack_seq),
        .retrain_req (retrain_req),
        .rdpos_valid (rdpos_valid),
        .rdpos_lane  (rdpos_lane),
        .rdpos_count (rdpos_count),
        .msg_ok      (msg_ok),
        .rreq_valid  (link_rreq_valid),
        .rreq_ready  (link_rreq_ready),
        .rreq_write  (link_rreq_write),
        .rreq_tag    (link_rreq_tag),
        .rreq_addr   (link_rreq_addr),
        .rreq_data   (link_rreq_data),
        .stat_return (return_stat),
        .stat_link   (link_rx_stat)
    );

    // ========================================================================
    // Registers
    // ========================================================================
    wire        rreq_valid;
    wire        rreq_ready;
    wire [56:0] rreq_word;
    wire        rrsp_valid;
    wire        rrsp_ready;
    wire [95:0] rrsp_payload;
    wire        link_up_sys;

    cdc_handshake #(.WIDTH(57)) request_cross (
        .src_clk   (link_clk),
        .src_rst   (link_cfg_rst),
        .src_valid (link_rreq_valid),
        .src_ready (link_rreq_ready),
        .src_data  ({link_rreq_write, link_rreq_tag, link_rreq_addr, link_rreq_data}),
        .dst_clk   (sys_clk),
        .dst_rst   (link_cfg_sys_rst),
        .dst_valid (rreq_valid),
        .dst_ready (rreq_ready),
        .dst_data  (rreq_word)
    );

    cdc_handshake #(.WIDTH(96)) response_cross (
        .src_clk   (sys_clk),
        .src_rst   (link_cfg_sys_rst),
        .src_valid (rrsp_valid),
        .src_ready (rrsp_ready),
        .src_data  (rrsp_payload),
        .dst_clk   (link_clk),
        .dst_rst   (link_cfg_rst),
        .dst_valid (link_rsp_valid),
        .dst_ready (link_rsp_ready),
        .dst_data  (link_rsp_payload)
    );

    // Pool status sampled for the register path
    /* verilator lint_off UNUSEDSIGNAL */
    wire        pool_status_taken;
    wire        pool_status_fresh;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] pool_status;

    cdc_handshake #(.WIDTH(64)) pool_status_cross (
        .src_clk   (link_clk),
        .src_rst   (link_cfg_rst),
        .src_valid (1'b1),
        .src_ready (pool_status_taken),
        .src_data  ({status_lanes, status_pool}),
        .dst_clk   (sys_clk),
        .dst_rst   (link_cfg_sys_rst),
        .dst_valid (pool_status_fresh),
        .dst_ready (1'b1),
        .dst_data  (pool_status)
    );

    sync_bits link_up_sync (
        .clk (sys_clk),
        .rst (sys_rst),
        .in  (link_up),
        .out (link_up_sys)
    );

    wire        stat_rd_valid;
    wire [9:0]  stat_rd_index;
    wire        stat_rd_done;
    wire [31:0] stat_rd_data;
    wire        stat_clear;
    wire        stat_clear_busy;

    regs regs (
        .clk             (sys_clk),
        .rst             (sys_rst),
        .rreq_valid      (rreq_valid),
        .rreq_ready      (rreq_ready),
        .rreq_write      (rreq_word[56]),
        .rreq_tag        (rreq_word[55:48]),
        .rreq_addr       (rreq_word[47:32]),
        .rreq_data       (rreq_word[31:0]),
        .rrsp_valid      (rrsp_valid),
        .rrsp_ready      (rrsp_ready),
        .rrsp_payload    (rrsp_payload),
        .cfg_valid       (sys_cfg_valid),
        .cfg_addr        (sys_cfg_addr),
        .cfg_data        (sys_cfg_data),
        .cfg_busy        ({link_cfg_busy, decode_cfg_busy}),
        .table_rdata     (table_rdata),
        .table_busy      (table_busy),
        .stat_rd_valid   (stat_rd_valid),
        .stat_rd_index   (stat_rd_index),
        .stat_rd_done    (stat_rd_done),
        .stat_rd_data    (stat_rd_data),
        .stat_clear      (stat_clear),
        .stat_clear_busy (stat_clear_busy),
        .time_ns         (time_ns),
        .time_set_valid  (time_set_valid),
        .time_set_value  (time_set_value),
        .link_up         (link_up_sys),
        .pool_status     (pool_status),
        .soft_rst_rx     (soft_rst_rx),
        .soft_rst_decode (soft_rst_decode),
        .soft_rst_sys    (soft_rst_sys),
        .soft_rst_link   (soft_rst_link),
        .soft_rst_return (soft_rst_return),
        .phy_mdc         (phy_mdc),
        .phy_mdio_o      (phy_mdio_o),
        .phy_mdio_oe     (phy_mdio_oe),
        .phy_mdio_i      (phy_mdio_i),
        .phy_reset_n     (phy_reset_n)
    );

    // ========================================================================
    // Statistics
    // ========================================================================
    // Counter map: line n at 8n (6 events), decode_clk at 64 + 16c for
    // channel c (16 events each), sys_clk at 128, link_clk at 160,
    // return_clk at 176. interface.rst lists every counter.
    localparam STAT_PORTS = 10;

    wire [STAT_PORTS-1:0]    upd_valid;
    wire [STAT_PORTS-1:0]    upd_ready;
    wire [10*STAT_PORTS-1:0] upd_index;
    wire [16*STAT_PORTS-1:0] upd_amount;

    generate
        for (line = 0; line < 6; line = line + 1) begin : rx_stats
            localparam [9:0] BASE = 8 * line;

            stat_bridge #(.N(6), .BASE(BASE), .COUNT_W(6)) bridge (
                .clk        (rx_clk[line]),
                .rst        (rx_stat_rst[line]),
                .stat       (mac_stat_rx[7*line+1 +: 6]),
                .sys_clk    (sys_clk),
                .sys_rst    (rx_stat_sys_rst[line]),
                .upd_valid  (upd_valid[line]),
                .upd_ready  (upd_ready[line]),
                .upd_index  (upd_index[10*line +: 10]),
                .upd_amount (upd_amount[16*line +: 16])
            );
        end
    endgenerate

    // Per channel: arbiter reissue, gap, demotion, failover, channel reset,
    // standby full; decoder entries, skipped messages, malformed packets;
    // checker gap, late, duplicate, foreign, overflow; packer retract, drop.
    wire [47:0] decode_events;

    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : channel_stats
            /* verilator lint_off UNUSEDSIGNAL */
            wire [12:0] arbiter  = arbiter_stat[13*channel +: 13];
            wire [11:0] decoder  = decoder_stat[12*channel +: 12];
            wire [9:0]  verdicts = check_stat[10*channel +: 10];
            wire [3:0]  packing  = packer_stat[4*channel +: 4];
            /* verilator lint_on UNUSEDSIGNAL */

            assign decode_events[16*channel +: 16] = {
                packing[3], packing[1],
                verdicts[8] | verdicts[9], verdicts[6], verdicts[4], verdicts[3], verdicts[2],
                decoder[3] | decoder[7] | decoder[11],
                decoder[2] | decoder[6] | decoder[10],
                decoder[1] | decoder[5] | decoder[9],
                arbiter[9:4]
            };
        end
    endgenerate

    stat_bridge #(.N(48), .BASE(10'd64), .COUNT_W(8)) decode_stats (
        .clk        (decode_clk),
        .rst        (decode_cfg_rst),
        .stat       (decode_events),
        .sys_clk    (sys_clk),
        .sys_rst    (decode_cfg_sys_rst),
        .upd_valid  (upd_valid[6]),
        .upd_ready  (upd_ready[6]),
        .upd_index  (upd_index[60 +: 10]),
        .upd_amount (upd_amount[96 +: 16])
    );

    // Restores issued, requests discarded, IGMP frames sent on any line.
    stat_bridge #(.N(3), .BASE(10'd128), .COUNT_W(6)) sys_stats (
        .clk        (sys_clk),
        .rst        (sys_rst),
        .stat       ({|mac_stat_tx, sram_stat[6], sram_stat[1]}),
        .sys_clk    (sys_clk),
        .sys_rst    (sys_rst),
        .upd_valid  (upd_valid[7]),
        .upd_ready  (upd_ready[7]),
        .upd_index  (upd_index[70 +: 10]),
        .upd_amount (upd_amount[112 +: 16])
    );

    // Drops by reason, events, event drops, backlog, uncorrectable reads,
    // token returns, replays, retrains, unknown return messages.
    stat_bridge #(.N(11), .BASE(10'd160), .COUNT_W(8)) link_stats (
        .clk        (link_clk),
        .rst        (link_cfg_rst),
        .stat       ({link_rx_stat[4], link_tx_stat[6] | link_tx_stat[7] | link_tx_stat[8],
                      link_tx_stat[5], ring_stat[14:13], ring_stat[8:3]}),
        .sys_clk    (sys_clk),
        .sys_rst    (link_cfg_sys_rst),
        .upd_valid  (upd_valid[8]),
        .upd_ready  (upd_ready[8]),
        .upd_index  (upd_index[80 +: 10]),
        .upd_amount (upd_amount[128 +: 16])
    );

    stat_bridge #(.N(4), .BASE(10'd176), .COUNT_W(6)) return_stats (
        .clk        (return_clk),
        .rst        (return_stat_rst),
        .stat       (return_stat),
        .sys_clk    (sys_clk),
        .sys_rst    (return_stat_sys_rst),
        .upd_valid  (upd_valid[9]),
        .upd_ready  (upd_ready[9]),
        .upd_index  (upd_index[90 +: 10]),
        .upd_amount (upd_amount[144 +: 16])
    );

    stats #(.PORTS(STAT_PORTS)) stats (
        .clk        (sys_clk),
        .rst        (sys_rst),
        .upd_valid  (upd_valid),
        .upd_ready  (upd_ready),
        .upd_index  (upd_index),
        .upd_amount (upd_amount),
        .rd_valid   (stat_rd_valid),
        .rd_index   (stat_rd_index),
        .rd_done    (stat_rd_done),
        .rd_data    (stat_rd_data),
        .clear      (stat_clear),
        .clear_busy (stat_clear_busy)
    );

endmodule
