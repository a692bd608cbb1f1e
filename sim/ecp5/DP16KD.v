// ----------------------------------------------------------------------------
// DP16KD.v  Behavioural model of the 18 kbit block RAM
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

/* verilator lint_save */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */

module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
    input  wire ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
    input  wire ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A            = "NOREG";
    parameter REGMODE_B            = "NOREG";
    parameter RESETMODE            = "SYNC";
    parameter ASYNC_RESET_RELEASE  = "SYNC";
    parameter CSDECODE_A           = "0b000";
    parameter CSDECODE_B           = "0b000";
    parameter WRITEMODE_A          = "NORMAL";
    parameter WRITEMODE_B          = "NORMAL";
    parameter WID                  = 0;
    parameter GSR                  = "ENABLED";
    parameter INIT_DATA            = "STATIC";

    // Pin inversion; "INV" is modelled on the clock, enable, write, reset and
    // select pins, the data and address settings are accepted and ignored
    parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14";
    parameter DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10";
    parameter DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6";
    parameter DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2";
    parameter DIA1MUX = "DIA1", DIA0MUX = "DIA0";
    parameter ADA13MUX = "ADA13", ADA12MUX = "ADA12", ADA11MUX = "ADA11", ADA10MUX = "ADA10";
    parameter ADA9MUX = "ADA9", ADA8MUX = "ADA8", ADA7MUX = "ADA7", ADA6MUX = "ADA6";
    parameter ADA5MUX = "ADA5", ADA4MUX = "ADA4", ADA3MUX = "ADA3", ADA2MUX = "ADA2";
    parameter ADA1MUX = "ADA1", ADA0MUX = "ADA0";
    parameter CEAMUX = "CEA", OCEAMUX = "OCEA", CLKAMUX = "CLKA", WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA", CSA2MUX = "CSA2", CSA1MUX = "CSA1", CSA0MUX = "CSA0";
    parameter DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14";
    parameter DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10";
    parameter DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6";
    parameter DOA5MUX = "DOA5", DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2";
    parameter DOA1MUX = "DOA1", DOA0MUX = "DOA0";
    parameter DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14";
    parameter DIB13MUX = "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10";
    parameter DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6";
    parameter DIB5MUX = "DIB5", DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2";
    parameter DIB1MUX = "DIB1", DIB0MUX = "DIB0";
    parameter ADB13MUX = "ADB13", ADB12MUX = "ADB12", ADB11MUX = "ADB11", ADB10MUX = "ADB10";
    parameter ADB9MUX = "ADB9", ADB8MUX = "ADB8", ADB7MUX = "ADB7", ADB6MUX = "ADB6";
    parameter ADB5MUX = "ADB5", ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2";
    parameter ADB1MUX = "ADB1", ADB0MUX = "ADB0";
    parameter CEBMUX = "CEB", OCEBMUX = "OCEB", CLKBMUX = "CLKB", WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0";
    parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14";
    parameter DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10";
    parameter DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6";
    parameter DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2";
    parameter DOB1MUX = "DOB1", DOB0MUX = "DOB0";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // 36-bit ports exist only as a pair: port A writes and port B reads
    wire pseudo = (DATA_WIDTH_A == 36);

    initial begin
        if (!((DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
               DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) &&
              (DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 ||
               DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)) &&
            !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)) begin
            $display("DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A,
                     DATA_WIDTH_B);
            $fatal(1);
        end
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
            (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
            (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
            $display("DP16KD %m: REGMODE or RESETMODE setting is not modelled");
            $fatal(1);
        end
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" &&
             WRITEMODE_A != "READBEFOREWRITE") ||
            (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" &&
             WRITEMODE_B != "READBEFOREWRITE")) begin
            $display("DP16KD %m: WRITEMODE setting is not modelled");
            $fatal(1);
        end
    end

    // Open inputs: enables read as high, everything else as low
    function level(input value, input open_level);
        level = (value === 1'b1) ? 1'b1 : (value === 1'b0) ? 1'b0 : open_level;
    endfunction

    // CSDECODE is "0bXYZ", the code that {CS2, CS1, CS0} must match
    wire [2:0] code_a = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire [2:0] code_b = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire clk_a = level(CLKA, 1'b0) ^ (CLKAMUX == "INV");
    wire ce_a  = level(CEA,  1'b1) ^ (CEAMUX  == "INV");
    wire oce_a = level(OCEA, 1'b1) ^ (OCEAMUX == "INV");
    wire we_a  = level(WEA,  1'b0) ^ (WEAMUX  == "INV");
    wire rst_a = level(RSTA, 1'b0) ^ (RSTAMUX == "INV");
    wire cs_a  = ({level(CSA2, 1'b0) ^ (CSA2MUX == "INV"),
                   level(CSA1, 1'b0) ^ (CSA1MUX == "INV"),
                   level(CSA0, 1'b0) ^ (CSA0MUX == "INV")} == code_a);

    wire clk_b = level(CLKB, 1'b0) ^ (CLKBMUX == "INV");
    wire ce_b  = level(CEB,  1'b1) ^ (CEBMUX  == "INV");
    wire oce_b = level(OCEB, 1'b1) ^ (OCEBMUX == "INV");
    wire we_b  = level(WEB,  1'b0) ^ (WEBMUX  == "INV");
    wire rst_b = level(RSTB, 1'b0) ^ (RSTBMUX == "INV");
    wire cs_b  = ({level(CSB2, 1'b0) ^ (CSB2MUX == "INV"),
                   level(CSB1, 1'b0) ^ (CSB1MUX == "INV"),
                   level(CSB0, 1'b0) ^ (CSB0MUX == "INV")} == code_b);

    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                          ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                          ADB3, ADB2, ADB1, ADB0};
    wire [35:0] data_a = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                          DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [35:0] data_b = {18'h0,
                          DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------

    // 2,048 bytes of 9 bits; an 18-bit word k is bytes 2k (low) and 2k + 1,
    // and INITVAL_xx holds words 16 xx to 16 xx + 15 in 20-bit slots
    reg [8:0] bytes [0:2047];

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A,
        INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E,
        INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22,
        INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
        INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
        INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A,
        INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
        INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    integer k;

    initial
        for (k = 0; k < 1024; k = k + 1) begin
            bytes[2 * k]     = INIT_ALL[k * 20 +: 9];
            bytes[2 * k + 1] = INIT_ALL[k * 20 + 9 +: 9];
        end

    // Same-instant access of one byte from both ports, for the collision check
    realtime write_time_a [0:2047];
    realtime write_time_b [0:2047];
    realtime read_time_a = -1.0, read_time_b = -1.0;
    integer  read_first_a = 0, read_last_a = -1, read_first_b = 0, read_last_b = -1;
    integer  collisions = 0;

    initial
        for (k = 0; k < 2048; k = k + 1) begin
            write_time_a[k] = -1.0;
            write_time_b[k] = -1.0;
        end

    task report_collision(input integer first);
        begin
            collisions = collisions + 1;
            if (collisions <= 5)
                $display("DP16KD %m: ports A and B access byte %0d in the same instant", first);
        end
    endtask

    // Port geometry: first byte and byte count of an access. Ports of 1, 2
    // and 4 bits use the eight data bits of a byte from bit 0 up, in address
    // order, and never the ninth.
    function integer first_byte(input integer width, input [13:0] addr);
        case (width)
            1:       first_byte = addr[13:3];
            2:       first_byte = addr[13:3];
            4:       first_byte = addr[13:3];
            9:       first_byte = addr[13:3];
            18:      first_byte = 2 * addr[13:4];
            default: first_byte = 4 * addr[13:5];
        endcase
    endfunction

    function integer byte_count(input integer width);
        byte_count = width < 9 ? 1 : width / 9;
    endfunction

    // Bits of the byte that a narrow access covers, as a mask at bit 0 and
    // its shift
    function [8:0] narrow_mask(input integer width);
        case (width)
            1:       narrow_mask = 9'h001;
            2:       narrow_mask = 9'h003;
            4:       narrow_mask = 9'h00F;
            default: narrow_mask = 9'h1FF;
        endcase
    endfunction

    function integer narrow_shift(input integer width, input [13:0] addr);
        case (width)
            1:       narrow_shift = addr[2:0];
            2:       narrow_shift = 2 * addr[2:1];
            4:       narrow_shift = 4 * addr[2];
            default: narrow_shift = 0;
        endcase
    endfunction

    // Write byte enables: address bits 1 and 0 at 18 bits, 3 to 0 at 36 bits
    function [3:0] byte_enables(input integer width, input [13:0] addr);
        case (width)
            1, 2, 4,
            9:       byte_enables = 4'b0001;
            18:      byte_enables = {2'b00, level(addr[1], 1'b0), level(addr[0], 1'b0)};
            default: byte_enables = {level(addr[3], 1'b0), level(addr[2], 1'b0),
                                     level(addr[1], 1'b0), level(addr[0], 1'b0)};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------

    reg [35:0] read_a = 36'h0, out_reg_a = 36'h0;
    reg [35:0] read_b = 36'h0, out_reg_b = 36'h0;
    reg [35:0] old_a, new_a;
    reg [3:0]  enables_a;
    reg [8:0]  mask_a;
    integer    first_a, count_a, index_a;
    reg        clash_a;

    // RST clears the output registers whatever CE and CS are, and blocks a
    // write in the same cycle
    always @(posedge rst_a)
        if (RESETMODE == "ASYNC") begin
            read_a <= 36'h0;
            out_reg_a <= 36'h0;
        end

    always @(posedge clk_a) begin
        if (rst_a) begin
            read_a <= 36'h0;
            out_reg_a <= 36'h0;
        end else if (ce_a && cs_a) begin
            first_a = first_byte(DATA_WIDTH_A, addr_a);
            count_a = byte_count(DATA_WIDTH_A);
            mask_a = narrow_mask(DATA_WIDTH_A) << narrow_shift(DATA_WIDTH_A, addr_a);
            enables_a = byte_enables(DATA_WIDTH_A, addr_a);
            old_a = 36'h0;
            new_a = 36'h0;
            clash_a = 1'b0;
            for (index_a = 0; index_a < count_a; index_a = index_a + 1) begin
                old_a[9 * index_a +: 9] = bytes[first_a + index_a];
                new_a[9 * index_a +: 9] = enables_a[index_a] ? data_a[9 * index_a +: 9]
                                                             : bytes[first_a + index_a];
                if (DATA_WIDTH_A < 9) begin
                    new_a[8:0] = (bytes[first_a] & ~mask_a) |
                                ((data_a[8:0] << narrow_shift(DATA_WIDTH_A, addr_a)) & mask_a);
                    old_a[8:0] = (old_a[8:0] & mask_a) >> narrow_shift(DATA_WIDTH_A, addr_a);
                end
                if (write_time_b[first_a + index_a] == $realtime)
                    clash_a = 1'b1;
            end

            if (we_a) begin
                for (index_a = 0; index_a < count_a; index_a = index_a + 1)
                    if (enables_a[index_a]) begin
                        bytes[first_a + index_a] = new_a[9 * index_a +: 9];
                        write_time_a[first_a + index_a] = $realtime;
                    end
                // A read of the other port in this instant gets an unknown word
                if (read_time_b == $realtime && first_a <= read_last_b &&
                    first_a + count_a - 1 >= read_first_b) begin
                    report_collision(first_a);
                    read_b <= {36{1'bx}};
                end
            end

            if (!pseudo) begin
                read_time_a = $realtime;
                read_first_a = first_a;
                read_last_a = first_a + count_a - 1;
                if (clash_a) begin
                    report_collision(first_a);
                    read_a <= {36{1'bx}};
                end else if (!we_a || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= old_a;
                else if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= DATA_WIDTH_A < 9 ? {27'h0, data_a[8:0] & narrow_mask(DATA_WIDTH_A)}
                                              : new_a;
            end
        end
        if (!rst_a && oce_a && REGMODE_A == "OUTREG")
            out_reg_a <= read_a;
    end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------

    reg [35:0] old_b, new_b;
    reg [3:0]  enables_b;
    reg [8:0]  mask_b;
    integer    first_b, count_b, index_b;
    reg        clash_b;
    reg        writes_b;

    always @(posedge rst_b)
        if (RESETMODE == "ASYNC") begin
            read_b <= 36'h0;
            out_reg_b <= 36'h0;
        end

    always @(posedge clk_b) begin
        if (rst_b) begin
            read_b <= 36'h0;
            out_reg_b <= 36'h0;
        end else if (ce_b && cs_b) begin
            first_b = first_byte(DATA_WIDTH_B, addr_b);
            count_b = byte_count(DATA_WIDTH_B);
            mask_b = narrow_mask(DATA_WIDTH_B) << narrow_shift(DATA_WIDTH_B, addr_b);
            enables_b = byte_enables(DATA_WIDTH_B, addr_b);
            writes_b = we_b && !pseudo;
            old_b = 36'h0;
            new_b = 36'h0;
            clash_b = 1'b0;
            for (index_b = 0; index_b < count_b; index_b = index_b + 1) begin
                old_b[9 * index_b +: 9] = bytes[first_b + index_b];
                new_b[9 * index_b +: 9] = enables_b[index_b] ? data_b[9 * index_b +: 9]
                                                             : bytes[first_b + index_b];
                if (DATA_WIDTH_B < 9) begin
                    new_b[8:0] = (bytes[first_b] & ~mask_b) |
                                ((data_b[8:0] << narrow_shift(DATA_WIDTH_B, addr_b)) & mask_b);
                    old_b[8:0] = (old_b[8:0] & mask_b) >> narrow_shift(DATA_WIDTH_B, addr_b);
                end
                if (write_time_a[first_b + index_b] == $realtime)
                    clash_b = 1'b1;
            end

            if (writes_b) begin
                for (index_b = 0; index_b < count_b; index_b = index_b + 1)
                    if (enables_b[index_b]) begin
                        bytes[first_b + index_b] = new_b[9 * index_b +: 9];
                        write_time_b[first_b + index_b] = $realtime;
                    end
                if (read_time_a == $realtime && first_b <= read_last_a &&
                    first_b + count_b - 1 >= read_first_a) begin
                    report_collision(first_b);
                    read_a <= {36{1'bx}};
                end
            end

            read_time_b = $realtime;
            read_first_b = first_b;
            read_last_b = first_b + count_b - 1;
            if (clash_b) begin
                report_collision(first_b);
                read_b <= {36{1'bx}};
            end else if (!writes_b || WRITEMODE_B == "READBEFOREWRITE")
                read_b <= old_b;
            else if (WRITEMODE_B == "WRITETHROUGH")
                read_b <= DATA_WIDTH_B < 9 ? {27'h0, data_b[8:0] & narrow_mask(DATA_WIDTH_B)}
                                              : new_b;
        end
        if (!rst_b && oce_b && REGMODE_B == "OUTREG")
            out_reg_b <= read_b;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire [35:0] out_a = (REGMODE_A == "OUTREG") ? out_reg_a : read_a;
    wire [35:0] out_b = (REGMODE_B == "OUTREG") ? out_reg_b : read_b;
    wire [17:0] port_a = pseudo ? out_b[17:0]  : out_a[17:0];
    wire [17:0] port_b = pseudo ? out_b[35:18] : out_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b;

endmodule

/* verilator lint_restore */
`default_nettype wire
