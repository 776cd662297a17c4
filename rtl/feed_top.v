// ============================================================================
// feed_top.v  Device top: I/O cells, clocks and resets
// ============================================================================

module feed_top (
    input  wire        ref_clk,
    input  wire        board_reset_n,

    input  wire [5:0]  phy_rxc,
    input  wire [5:0]  phy_rx_ctl,
    input  wire [23:0] phy_rxd,
    output wire [5:0]  phy_txc,
    output wire [5:0]  phy_tx_ctl,
    output wire [23:0] phy_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        sram_clk,
    output wire        sram_cke_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_ld,
    output wire        sram_oe_n,
    output wire [3:0]  sram_bw_n,
    output wire [17:0] sram_addr,
    inout  wire [35:0] sram_dq,

    output wire [15:0] link_data,
    output wire        link_fwd_clk,
    input  wire        ret_clk,
    input  wire [1:0]  ret_data
);

    // ========================================================================
    // Clocks
    // ========================================================================
    wire       sys_clk;
    wire       decode_clk;
    wire       link_pll_clk;
    wire       link_clk;
    wire       return_clk;
    wire [5:0] rx_clk;
    wire       core_locked;
    wire       link_locked;

    clock_gen clock_gen (
        .ref_clk      (ref_clk),
        .sys_clk      (sys_clk),
        .decode_clk   (decode_clk),
        .link_pll_clk (link_pll_clk),
        .core_locked  (core_locked),
        .link_locked  (link_locked)
    );

    // ========================================================================
    // Reset sources
    // ========================================================================
    wire [5:0] soft_rst_rx;
    wire       soft_rst_decode;
    wire       soft_rst_sys;
    wire       soft_rst_link;
    wire       soft_rst_return;

    wire board_reset;

    IB board_reset_buffer (
        .I (board_reset_n),
        .O (board_reset)
    );

    wire       power_rst = !board_reset || !core_locked || !link_locked;

    // The register file sits in sys_clk, so its own reset is stretched here
    // by a counter that only the power-on reset clears.
    /* verilator lint_off PROCASSINIT */
    reg  [10:0] sys_hold = 11'd0;
    /* verilator lint_on PROCASSINIT */
    wire        sys_hold_active = sys_hold != 11'd0;

    always @(posedge sys_clk or posedge power_rst)
        if (power_rst)
            sys_hold <= 11'd0;
        else if (soft_rst_sys && !sys_hold_active)
            sys_hold <= 11'd1024;
        else if (sys_hold_active)
            sys_hold <= sys_hold - 11'd1;

    wire [5:0] arst_rx     = {6{power_rst}} | soft_rst_rx;
    wire       arst_decode = power_rst | soft_rst_decode;
    wire       arst_sys    = power_rst | sys_hold_active;
    wire       arst_link   = power_rst | soft_rst_link;
    wire       arst_return = power_rst | soft_rst_return;

    // ========================================================================
    // Reset synchronizers
    // ========================================================================
    // A crossing is reset from both of its domains, so each side of it gets
    // a synchronizer fed by the pair of sources.
    wire [5:0] rx_rst;
    wire [5:0] mac_decode_rst;
    wire [5:0] mac_sys_rst;
    wire [5:0] rx_stat_rst;
    wire [5:0] rx_stat_sys_rst;

    genvar line;
    generate
        for (line = 0; line < 6; line = line + 1) begin : line_resets
            reset_sync rx_sync (
                .clk  (rx_clk[line]),
                .arst (arst_rx[line] | arst_decode),
                .rst  (rx_rst[line])
            );

            reset_sync decode_sync (
                .clk  (decode_clk),
                .arst (arst_rx[line] | arst_decode),
                .rst  (mac_decode_rst[line])
            );

            // The MAC rebuilds its receive copy of the group table from the
            // sys_clk copy after either side resets, so no pairing is needed.
            reset_sync sys_sync (
                .clk  (sys_clk),
                .arst (arst_sys),
                .rst  (mac_sys_rst[line])
            );

            reset_sync stat_sync (
                .clk  (rx_clk[line]),
                .arst (arst_rx[line] | arst_sys),
                .rst  (rx_stat_rst[line])
            );

            reset_sync stat_sys_sync (
                .clk  (sys_clk),
                .arst (arst_rx[line] | arst_sys),
                .rst  (rx_stat_sys_rst[line])
            );
        end
    endgenerate

    wire decode_rst;
    wire sys_rst;
    wire link_rst;
    // The pool reads the checkers' reset as a level, to bring home the
    // reissue credits that they held.
    /* verilator lint_off SYNCASYNCNET */
    wire check_decode_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire check_sys_rst;
    wire pool_decode_rst;
    // The ring manager also reads the pool's link-side reset as a level, to
    // reclaim the words of a write side that was reset alone.
    /* verilator lint_off SYNCASYNCNET */
    wire pool_link_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire return_rst;
    wire return_link_rst;
    wire decode_cfg_rst;
    wire decode_cfg_sys_rst;
    wire link_cfg_rst;
    wire link_cfg_sys_rst;
    wire return_stat_rst;
    wire return_stat_sys_rst;
    wire link_io_rst = !link_locked;
    wire decode_rst_local;
    wire sys_rst_local;
    wire link_rst_local;
    wire decode_cfg_rst_local;

    reset_sync decode_sync        (.clk(decode_clk), .arst(arst_decode),             .rst(decode_rst_local));
    reset_sync sys_sync           (.clk(sys_clk),    .arst(arst_sys),                .rst(sys_rst_local));
    reset_sync link_sync          (.clk(link_clk),   .arst(arst_link),               .rst(link_rst_local));
    reset_sync check_decode_sync  (.clk(decode_clk), .arst(arst_decode | arst_sys),  .rst(check_decode_rst));
    reset_sync check_sys_sync     (.clk(sys_clk),    .arst(arst_decode | arst_sys),  .rst(check_sys_rst));
    reset_sync pool_decode_sync   (.clk(decode_clk), .arst(arst_decode | arst_link), .rst(pool_decode_rst));
    reset_sync pool_link_sync     (.clk(link_clk),   .arst(arst_decode | arst_link), .rst(pool_link_rst));
    reset_sync return_sync        (.clk(return_clk), .arst(arst_return | arst_link), .rst(return_rst));
    reset_sync return_link_sync   (.clk(link_clk),   .arst(arst_return | arst_link), .rst(return_link_rst));
    reset_sync decode_cfg_sync    (.clk(decode_clk), .arst(arst_decode | arst_sys),  .rst(decode_cfg_rst_local));
    reset_sync decode_cfg_sys_sync(.clk(sys_clk),    .arst(arst_decode | arst_sys),  .rst(decode_cfg_sys_rst));
    reset_sync link_cfg_sync      (.clk(link_clk),   .arst(arst_link | arst_sys),    .rst(link_cfg_rst));
    reset_sync link_cfg_sys_sync  (.clk(sys_clk),    .arst(arst_link | arst_sys),    .rst(link_cfg_sys_rst));
    reset_sync return_stat_sync   (.clk(return_clk), .arst(arst_return | arst_sys),  .rst(return_stat_rst));
    reset_sync return_stat_sys_sync(.clk(sys_clk),   .arst(arst_return | arst_sys),  .rst(return_stat_sys_rst));

    // Reset distribution
    // The four resets with the largest fan-out (decode_rst alone reaches
    // about 20,000 flops) ride spare primary clock networks, because on
    // general routing they were the most congested nets of the device.
    DCCA decode_rst_global     (.CLKI(decode_rst_local),     .CE(1'b1), .CLKO(decode_rst));
    DCCA sys_rst_global        (.CLKI(sys_rst_local),        .CE(1'b1), .CLKO(sys_rst));
    DCCA link_rst_global       (.CLKI(link_rst_local),       .CE(1'b1), .CLKO(link_rst));
    DCCA decode_cfg_rst_global (.CLKI(decode_cfg_rst_local), .CE(1'b1), .CLKO(decode_cfg_rst));

    // ========================================================================
    // RGMII
    // ========================================================================
    wire [5:0]  rx_dv;
    wire [5:0]  rx_er;
    wire [47:0] rx_data;
    wire [5:0]  tx_en;
    wire [5:0]  tx_er;
    wire [47:0] tx_data;

    generate
        for (line = 0; line < 6; line = line + 1) begin : rgmii
            rgmii_rx_io receive (
                .rxc     (phy_rxc[line]),
                .rx_ctl  (phy_rx_ctl[line]),
                .rxd     (phy_rxd[4*line +: 4]),
                .rx_clk  (rx_clk[line]),
                .rx_dv   (rx_dv[line]),
                .rx_er   (rx_er[line]),
                .rx_data (rx_data[8*line +: 8])
            );

            rgmii_tx_io transmit (
                .clk     (sys_clk),
                .tx_en   (tx_en[line]),
                .tx_er   (tx_er[line]),
                .tx_data (tx_data[8*line +: 8]),
                .txc     (phy_txc[line]),
                .tx_ctl  (phy_tx_ctl[line]),
                .txd     (phy_txd[4*line +: 4])
            );
        end
    endgenerate

    // ========================================================================
    // SRAM
    // ========================================================================
    wire [17:0] command_addr;
    wire        command_ce_n;
    wire        command_we_n;
    wire        command_adv_ld;
    wire        command_oe_n;
    wire [3:0]  command_bw_n;
    wire        command_cke_n;
    wire [35:0] command_wdata;
    wire        command_wdata_oe;
    wire [35:0] command_rdata;

    sram_io sram_io (
        .clk         (sys_clk),
        .addr        (command_addr),
        .ce_n        (command_ce_n),
        .we_n        (command_we_n),
        .adv_ld      (command_adv_ld),
        .oe_n        (command_oe_n),
        .bw_n        (command_bw_n),
        .cke_n       (command_cke_n),
        .wdata       (command_wdata),
        .wdata_oe    (command_wdata_oe),
        .rdata       (command_rdata),
        .sram_clk    (sram_clk),
        .sram_addr   (sram_addr),
        .sram_ce_n   (sram_ce_n),
        .sram_we_n   (sram_we_n),
        .sram_adv_ld (sram_adv_ld),
        .sram_oe_n   (sram_oe_n),
        .sram_bw_n   (sram_bw_n),
        .sram_cke_n  (sram_cke_n),
        .sram_dq     (sram_dq)
    );

    // ========================================================================
    // Link
    // ========================================================================
    wire [63:0] link_word;
    wire [3:0]  return_nibble;

    link_tx_io link_tx_io (
        .pll_clk      (link_pll_clk),
        .rst          (link_io_rst),
        .link_clk     (link_clk),
        .word         (link_word),
        .link_data    (link_data),
        .link_fwd_clk (link_fwd_clk)
    );

    link_rx_io link_rx_io (
        .ret_clk    (ret_clk),
        .ret_data   (ret_data),
        .return_clk (return_clk),
        .nibble     (return_nibble)
    );

    // ========================================================================
    // PHY management
    // ========================================================================
    wire mdc;
    wire mdio_o;
    wire mdio_oe;
    wire mdio_i;
    wire reset_n;

    BB mdio_pad (
        .I (mdio_o),
        .T (!mdio_oe),
        .O (mdio_i),
        .B (phy_mdio)
    );

    OB mdc_pad (
        .I (mdc),
        .O (phy_mdc)
    );

    // The PHYs are held in reset with the board reset and while the PLLs
    // lock; a soft reset of sys_clk leaves them running.
    OB phy_reset_pad (
        .I (reset_n && !power_rst),
        .O (phy_reset_n)
    );

    // ========================================================================
    // Core
    // ========================================================================
    feed_core core (
        .rx_clk              (rx_clk),
        .sys_clk             (sys_clk),
        .decode_clk          (decode_clk),
        .link_clk            (link_clk),
        .return_clk          (return_clk),
        .rx_rst              (rx_rst),
        .mac_decode_rst      (mac_decode_rst),
        .mac_sys_rst         (mac_sys_rst),
        .rx_stat_rst         (rx_stat_rst),
        .rx_stat_sys_rst     (rx_stat_sys_rst),
        .decode_rst          (decode_rst),
        .sys_rst             (sys_rst),
        .link_rst            (link_rst),
        .check_decode_rst    (check_decode_rst),
        .check_sys_rst       (check_sys_rst),
        .pool_decode_rst     (pool_decode_rst),
        .pool_link_rst       (pool_link_rst),
        .return_rst          (return_rst),
        .return_link_rst     (return_link_rst),
        .decode_cfg_rst      (decode_cfg_rst),
        .decode_cfg_sys_rst  (decode_cfg_sys_rst),
        .link_cfg_rst        (link_cfg_rst),
        .link_cfg_sys_rst    (link_cfg_sys_rst),
        .return_stat_rst     (return_stat_rst),
        .return_stat_sys_rst (return_stat_sys_rst),
        .rx_dv               (rx_dv),
        .rx_er               (rx_er),
        .rx_data             (rx_data),
        .tx_en               (tx_en),
        .tx_er               (tx_er),
        .tx_data             (tx_data),
        .sram_addr           (command_addr),
        .sram_ce_n           (command_ce_n),
        .sram_we_n           (command_we_n),
        .sram_adv_ld         (command_adv_ld),
        .sram_oe_n           (command_oe_n),
        .sram_bw_n           (command_bw_n),
        .sram_cke_n          (command_cke_n),
        .sram_wdata          (command_wdata),
        .sram_wdata_oe       (command_wdata_oe),
        .sram_rdata          (command_rdata),
        .link_word           (link_word),
        .return_nibble       (return_nibble),
        .phy_mdc             (mdc),
        .phy_mdio_o          (mdio_o),
        .phy_mdio_oe         (mdio_oe),
        .phy_mdio_i          (mdio_i),
        .phy_reset_n         (reset_n),
        .soft_rst_rx         (soft_rst_rx),
        .soft_rst_decode     (soft_rst_decode),
        .soft_rst_sys        (soft_rst_sys),
        .soft_rst_link       (soft_rst_link),
        .soft_rst_return     (soft_rst_return)
    );

endmodule
