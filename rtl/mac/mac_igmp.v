// ============================================================================
// mac_igmp.v  IGMPv2 frame sender shared by the six lines
// ============================================================================

module mac_igmp #(
    parameter LINES = 6
) (
    input  wire                sys_clk,
    input  wire                sys_rst,

    input  wire [LINES-1:0]    job_valid,
    output wire [LINES-1:0]    job_ready,
    input  wire [LINES-1:0]    job_leave,
    input  wire [32*LINES-1:0] job_group,
    input  wire [48*LINES-1:0] job_mac,
    input  wire [32*LINES-1:0] job_ip,

    output reg  [LINES-1:0]    send_en,
    output reg  [7:0]          send_data
);

    localparam [31:0] ALL_ROUTERS = 32'hE0000002;
    localparam [3:0]  LINE_COUNT  = LINES;

    localparam IDLE = 1'b0;
    localparam SEND = 1'b1;

    reg        state;
    reg  [6:0] position;
    wire       free = (state == IDLE) || (position == 7'd83);

    // ------------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------------
    reg  [2:0] last;
    reg  [2:0] pick;
    reg        found;
    reg  [3:0] candidate;
    integer    k;

    always @(*) begin
        pick  = 3'd0;
        found = 1'b0;
        for (k = 1; k <= LINES; k = k + 1) begin
            candidate = {1'b0, last} + k[3:0];
            if (candidate >= LINE_COUNT)
                candidate = candidate - LINE_COUNT;
            if (!found && job_valid[candidate[2:0]]) begin
                found = 1'b1;
                pick  = candidate[2:0];
            end
        end
    end

    wire take = free && found && !sys_rst;

    assign job_ready = take ? ({{(LINES-1){1'b0}}, 1'b1} << pick) : {LINES{1'b0}};

    // ------------------------------------------------------------------------
    // Job registers
    // ------------------------------------------------------------------------
    reg              job_is_leave;
    reg [31:0]       target;
    reg [47:0]       source_mac;
    reg [31:0]       source_ip;
    reg [LINES-1:0]  line_select;

    wire [31:0] dest_ip   = job_is_leave ? ALL_ROUTERS : target;
    wire [7:0]  igmp_type = job_is_leave ? 8'h17 : 8'h16;

    always @(posedge sys_clk) begin
        if (take) begin
            job_is_leave <= job_leave[pick];
            target       <= job_group[32*pick +: 32];
            source_mac   <= job_mac[48*pick +: 48];
            source_ip    <= job_ip[32*pick +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Checksum terms, one per preamble position
    // ------------------------------------------------------------------------
    // The term is registered, so each sum uses the term chosen one position
    // before. The carry out of each sum is added with the next term, and two
    // positions add nothing so that the last carries are folded in.
    reg  [16:0] sum;
    reg  [15:0] sum_term;
    reg  [15:0] ip_check;
    reg  [15:0] igmp_check;
    wire        sum_load = position == 7'd1 || position == 7'd8;
    wire [16:0] sum_next = {1'b0, sum[15:0]} + {1'b0, sum_term} + {16'd0, sum[16]};

    always @(posedge sys_clk) begin
        case (position[3:0])
            4'd0:    sum_term <= 16'hDBE6;
            4'd1:    sum_term <= source_ip[31:16];
            4'd2:    sum_term <= source_ip[15:0];
            4'd3:    sum_term <= dest_ip[31:16];
            4'd4:    sum_term <= dest_ip[15:0];
            4'd7:    sum_term <= {igmp_type, 8'h00};
            4'd8:    sum_term <= target[31:16];
            4'd9:    sum_term <= target[15:0];
            default: sum_term <= 16'h0000;
        endcase
    end

    // ------------------------------------------------------------------------
    // Frame contents, two positions ahead of the output
    // ------------------------------------------------------------------------
    // Bytes 0 to 31 and 32 to 63 are chosen in separate registers and joined
    // in the next cycle, to keep the byte multiplexer short.
    reg  [5:0]  byte_index;
    reg  [7:0]  content_low;
    reg  [7:0]  content_high;
    reg         content_half;
    reg  [7:0]  content;

    always @(posedge sys_clk) begin
        content_half <= byte_index[5];
        content      <= content_half ? content_high : content_low;
    end

    always @(posedge sys_clk) begin
        case (byte_index[4:0])
            5'd0:    content_low <= 8'h01;
            5'd1:    content_low <= 8'h00;
            5'd2:    content_low <= 8'h5E;
            5'd3:    content_low <= {1'b0, dest_ip[22:16]};
            5'd4:    content_low <= dest_ip[15:8];
            5'd5:    content_low <= dest_ip[7:0];
            5'd6:    content_low <= source_mac[47:40];
            5'd7:    content_low <= source_mac[39:32];
            5'd8:    content_low <= source_mac[31:24];
            5'd9:    content_low <= source_mac[23:16];
            5'd10:   content_low <= source_mac[15:8];
            5'd11:   content_low <= source_mac[7:0];
            5'd12:   content_low <= 8'h08;
            5'd14:   content_low <= 8'h46;
            5'd15:   content_low <= 8'hC0;
            5'd17:   content_low <= 8'h20;
            5'd22:   content_low <= 8'h01;
            5'd23:   content_low <= 8'h02;
            5'd24:   content_low <= ip_check[15:8];
            5'd25:   content_low <= ip_check[7:0];
            5'd26:   content_low <= source_ip[31:24];
            5'd27:   content_low <= source_ip[23:16];
            5'd28:   content_low <= source_ip[15:8];
            5'd29:   content_low <= source_ip[7:0];
            5'd30:   content_low <= dest_ip[31:24];
            5'd31:   content_low <= dest_ip[23:16];
            default: content_low <= 8'h00;
        endcase

        case (byte_index[4:0])
            5'd0:    content_high <= dest_ip[15:8];
            5'd1:    content_high <= dest_ip[7:0];
            5'd2:    content_high <= 8'h94;
            5'd3:    content_high <= 8'h04;
            5'd6:    content_high <= igmp_type;
            5'd8:    content_high <= igmp_check[15:8];
            5'd9:    content_high <= igmp_check[7:0];
            5'd10:   content_high <= target[31:24];
            5'd11:   content_high <= target[23:16];
            5'd12:   content_high <= target[15:8];
            5'd13:   content_high <= target[7:0];
            default: content_high <= 8'h00;
        endcase
    end

    reg  [31:0] crc;
    wire [31:0] crc_next;

    mac_crc frame_crc (
        .crc  (crc),
        .data (content),
        .next (crc_next)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            state       <= IDLE;
            last        <= LINE_COUNT[2:0] - 3'd1;
            line_select <= {LINES{1'b0}};
            position    <= 7'd0;
            byte_index  <= 6'd0;
            crc         <= 32'hFFFFFFFF;
            sum         <= 17'd0;
            ip_check    <= 16'd0;
            igmp_check  <= 16'd0;
            send_en     <= {LINES{1'b0}};
            send_data   <= 8'd0;
        end else begin
            position   <= position + 7'd1;
            byte_index <= byte_index + 6'd1;

            // Checksums, IPv4 from position 1 and IGMP from 8
            sum <= sum_load ? {1'b0, sum_term} : sum_next;
            if (position == 7'd8)
                ip_check <= ~sum[15:0];
            if (position == 7'd13)
                igmp_check <= ~sum[15:0];

            if (state == IDLE) begin
                send_en   <= {LINES{1'b0}};
                send_data <= 8'd0;
            end else if (position < 7'd7) begin
                send_en   <= line_select;
                send_data <= 8'h55;
            end else if (position == 7'd7) begin
                send_en   <= line_select;
                send_data <= 8'hD5;
            end else if (position < 7'd68) begin
                send_en   <= line_select;
                send_data <= content;
                crc       <= crc_next;
            end else if (position < 7'd72) begin
                send_en <= line_select;
                case (position[1:0])
                    2'd0:    send_data <= ~crc[7:0];
                    2'd1:    send_data <= ~crc[15:8];
                    2'd2:    send_data <= ~crc[23:16];
                    default: send_data <= ~crc[31:24];
                endcase
            end else begin
                send_en   <= {LINES{1'b0}};
                send_data <= 8'd0;
            end

            if (take) begin
                state       <= SEND;
                last        <= pick;
                line_select <= job_ready;
                position    <= 7'd0;
                byte_index  <= 6'd58;
                crc         <= 32'hFFFFFFFF;
            end else if (state == SEND && position == 7'd83) begin
                state <= IDLE;
            end
        end
    end

endmodule
