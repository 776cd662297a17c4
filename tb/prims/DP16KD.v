// ============================================================================
// DP16KD.v  ECP5 18 Kbit block RAM, behavioural model
// ============================================================================
`timescale 1ns / 1ps

// A setting that the model does not know stops the simulation at time
// zero, and of the input inversions only CLKAMUX and CLKBMUX are declared,
// so any other fails the build.
//
// The array is 2,048 nine-bit bytes. An x18 word is the byte pair at
// address bits [13:4], low byte first, and an x36 word four bytes at
// [13:5], written from {DIB, DIA} and read onto {DOB, DOA}. Widths 1, 2
// and 4 use the eight data bits of each byte.
//
// A synchronous reset clears the port's read latch and output register
// whether or not CE is high, and the port does not write in that cycle.
// An asynchronous reset leaves writes alone. Both follow the block RAM
// description that Yosys maps to. GSR has no effect, because the design
// has no GSR cell, so the latches start at zero as after configuration.
module DP16KD #(
    parameter         DATA_WIDTH_A        = 18,
    parameter         DATA_WIDTH_B        = 18,
    parameter [127:0] REGMODE_A           = "NOREG",
    parameter [127:0] REGMODE_B           = "NOREG",
    parameter [127:0] RESETMODE           = "SYNC",
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [127:0] CSDECODE_A          = "0b000",
    parameter [127:0] CSDECODE_B          = "0b000",
    parameter [127:0] WRITEMODE_A         = "NORMAL",
    parameter [127:0] WRITEMODE_B         = "NORMAL",
    parameter [127:0] CLKAMUX             = "CLKA",
    parameter [127:0] CLKBMUX             = "CLKB",
    /* verilator lint_off UNUSEDPARAM */
    parameter [127:0] GSR                 = "ENABLED",
    /* verilator lint_on UNUSEDPARAM */
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    // ========================================================================
    // Supported settings
    // ========================================================================
    localparam PSEUDO = DATA_WIDTH_A == 36;
    localparam ASYNC  = RESETMODE == "ASYNC";

    function width_ok(input integer width);
        width_ok = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    function digit_ok(input [7:0] digit);
        digit_ok = digit == "0" || digit == "1";
    endfunction

    function decode_ok(input [127:0] setting);
        decode_ok = setting[127:40] == 88'd0 && setting[39:24] == "0b"
                    && digit_ok(setting[23:16]) && digit_ok(setting[15:8]) && digit_ok(setting[7:0]);
    endfunction

    function mode_ok(input [127:0] setting);
        mode_ok = setting == "NORMAL" || setting == "WRITETHROUGH" || setting == "READBEFOREWRITE";
    endfunction

    initial begin
        if (!(width_ok(DATA_WIDTH_A) && width_ok(DATA_WIDTH_B) && (DATA_WIDTH_B != 36 || PSEUDO)
              && (REGMODE_A == "NOREG" || REGMODE_A == "OUTREG")
              && (REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
              && (RESETMODE == "SYNC" || (ASYNC && ASYNC_RESET_RELEASE == "ASYNC"))
              && (ASYNC_RESET_RELEASE == "SYNC" || ASYNC_RESET_RELEASE == "ASYNC")
              && decode_ok(CSDECODE_A) && decode_ok(CSDECODE_B)
              && mode_ok(WRITEMODE_A) && mode_ok(WRITEMODE_B)
              && (CLKAMUX == "CLKA" || CLKAMUX == "INV") && (CLKBMUX == "CLKB" || CLKBMUX == "INV")))
            $fatal(1, "DP16KD model: unsupported parameter setting in %m");
    end

    // ========================================================================
    // Storage
    // ========================================================================
    // Each port writes from its own clock, as the silicon does.
    /* verilator lint_off MULTIDRIVEN */
    reg  [8:0] mem [0:2047];
    /* verilator lint_on MULTIDRIVEN */

    // One INITVAL row holds sixteen x18 words, each in 20 bits.
    localparam [20479:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    integer word;
    initial
        for (word = 0; word < 1024; word = word + 1) begin
            mem[2 * word]     = INITVAL[20 * word +: 9];
            mem[2 * word + 1] = INITVAL[20 * word + 9 +: 9];
        end

    // ========================================================================
    // Address decode
    // ========================================================================
    // first byte of the word, from address bits [13:3]
    function [10:0] base_byte(input integer width, input [10:0] byte_address);
        case (width)
            18:      base_byte = {byte_address[10:1], 1'b0};
            36:      base_byte = {byte_address[10:2], 2'b00};
            default: base_byte = byte_address;
        endcase
    endfunction

    // position of a narrow field inside its byte, from address bits [2:0]
    function [2:0] field_offset(input integer width, input [2:0] bit_address);
        case (width)
            1:       field_offset = bit_address;
            2:       field_offset = {bit_address[2:1], 1'b0};
            4:       field_offset = {bit_address[2], 2'b00};
            default: field_offset = 3'd0;
        endcase
    endfunction

    function [8:0] field_mask(input integer width);
        case (width)
            1:       field_mask = 9'h001;
            2:       field_mask = 9'h003;
            4:       field_mask = 9'h00f;
            default: field_mask = 9'h1ff;
        endcase
    endfunction

    // bits written in the four bytes from the base, x18 and x36 by byte enable
    function [35:0] write_mask(input integer width, input [3:0] address);
        case (width)
            18:      write_mask = {18'd0, {9{address[1]}}, {9{address[0]}}};
            36:      write_mask = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
            default: write_mask = {27'd0, field_mask(width) << field_offset(width, address[2:0])};
        endcase
    endfunction

    function [35:0] write_bits(input integer width, input [2:0] address, input [35:0] data);
        if (width < 9)
            write_bits = {27'd0, data[8:0] << field_offset(width, address)};
        else
            write_bits = data;
    endfunction

    // the port's word, taken from the four bytes from the base
    function [35:0] port_word(input integer width, input [2:0] address, input [35:0] bytes);
        case (width)
            9:       port_word = {27'd0, bytes[8:0]};
            18:      port_word = {18'd0, bytes[17:0]};
            36:      port_word = bytes;
            default: port_word = {27'd0, (bytes[8:0] >> field_offset(width, address)) & field_mask(width)};
        endcase
    endfunction

    // ========================================================================
    // Pins
    // ========================================================================
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                       ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                       ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire        clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire        clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire        select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire        select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    // ========================================================================
    // Port A
    // ========================================================================
    wire [10:0] base_a   = base_byte(DATA_WIDTH_A, ada[13:3]);
    wire [35:0] stored_a = {mem[base_a | 11'd3], mem[base_a | 11'd2], mem[base_a | 11'd1], mem[base_a]};
    wire [35:0] mask_a   = write_mask(DATA_WIDTH_A, ada[3:0]);
    wire [35:0] merged_a = (stored_a & ~mask_a) | (write_bits(DATA_WIDTH_A, ada[2:0], {dib, dia}) & mask_a);
    wire        access_a = CEA && select_a && !(!ASYNC && RSTA);
    wire        write_a  = access_a && WEA;

    integer lane_a;
    always @(posedge clock_a)
        if (write_a)
            for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1)
                if (mask_a[9 * lane_a +: 9] != 9'd0)
                    mem[base_a | lane_a[10:0]] <= merged_a[9 * lane_a +: 9];

    // Port A does not read in the pseudo dual-port mode.
    reg  [35:0] next_a;
    always @(*) begin
        next_a = port_word(DATA_WIDTH_A, ada[2:0], stored_a);
        if (WEA && WRITEMODE_A == "WRITETHROUGH")
            next_a = port_word(DATA_WIDTH_A, ada[2:0], merged_a);
    end
    wire        load_a = access_a && !PSEUDO && !(WEA && WRITEMODE_A == "NORMAL");

    reg  [35:0] latch_a;
    reg  [35:0] out_a;

    // ========================================================================
    // Port B
    // ========================================================================
    // Port B does not write in the pseudo dual-port mode.
    wire [10:0] base_b   = base_byte(DATA_WIDTH_B, adb[13:3]);
    wire [35:0] stored_b = {mem[base_b | 11'd3], mem[base_b | 11'd2], mem[base_b | 11'd1], mem[base_b]};
    wire [35:0] mask_b   = write_mask(DATA_WIDTH_B, adb[3:0]);
    wire [35:0] merged_b = (stored_b & ~mask_b) | (write_bits(DATA_WIDTH_B, adb[2:0], {18'd0, dib}) & mask_b);
    wire        access_b = CEB && select_b && !(!ASYNC && RSTB);
    wire        write_b  = access_b && WEB && !PSEUDO;

    integer lane_b;
    always @(posedge clock_b)
        if (write_b)
            for (lane_b = 0; lane_b < 4; lane_b = lane_b + 1)
                if (mask_b[9 * lane_b +: 9] != 9'd0)
                    mem[base_b | lane_b[10:0]] <= merged_b[9 * lane_b +: 9];

    reg  [35:0] next_b;
    always @(*) begin
        next_b = port_word(DATA_WIDTH_B, adb[2:0], stored_b);
        if (write_b && WRITEMODE_B == "WRITETHROUGH")
            next_b = port_word(DATA_WIDTH_B, adb[2:0], merged_b);
    end
    wire        load_b = access_b && !(write_b && WRITEMODE_B == "NORMAL");

    reg  [35:0] latch_b;
    reg  [35:0] out_b;

    // ========================================================================
    // Read latches and output registers
    // ========================================================================
    // With OUTREG the latch is copied into the output register while OCE is
    // high.
    initial begin
        latch_a = 36'd0;
        out_a   = 36'd0;
        latch_b = 36'd0;
        out_b   = 36'd0;
    end

    generate
        if (ASYNC) begin : async_reset
            always @(posedge clock_a or posedge RSTA)
                if (RSTA) begin
                    latch_a <= 36'd0;
                    out_a   <= 36'd0;
                end else begin
                    if (load_a)
                        latch_a <= next_a;
                    if (OCEA)
                        out_a <= latch_a;
                end

            always @(posedge clock_b or posedge RSTB)
                if (RSTB) begin
                    latch_b <= 36'd0;
                    out_b   <= 36'd0;
                end else begin
                    if (load_b)
                        latch_b <= next_b;
                    if (OCEB)
                        out_b <= latch_b;
                end
        end else begin : sync_reset
            always @(posedge clock_a)
                if (RSTA) begin
                    latch_a <= 36'd0;
                    out_a   <= 36'd0;
                end else begin
                    if (load_a)
                        latch_a <= next_a;
                    if (OCEA)
                        out_a <= latch_a;
                end

            always @(posedge clock_b)
                if (RSTB) begin
                    latch_b <= 36'd0;
                    out_b   <= 36'd0;
                end else begin
                    if (load_b)
                        latch_b <= next_b;
                    if (OCEB)
                        out_b <= latch_b;
                end
        end
    endgenerate

    // ========================================================================
    // Outputs
    // ========================================================================
    // An x36 read leaves its low half on DOA.
    wire [35:0] word_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
    wire [35:0] word_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
    wire [17:0] doa    = (DATA_WIDTH_B == 36) ? word_b[17:0] : word_a[17:0];
    wire [17:0] dob    = (DATA_WIDTH_B == 36) ? word_b[35:18] : word_b[17:0];
    wire        unused = &{1'b0, word_a[35:18]};

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
