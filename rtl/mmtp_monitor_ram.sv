// ----------------------------------------------------------------------------
// mmtp_monitor_ram.sv  1024 x 18 dual-port block with output registers
// ----------------------------------------------------------------------------

`default_nettype none

// Yosys maps inferred memories to DP16KD without the output register, and
// the block then takes 4.1 ns from clock to data, so the block is placed by
// hand. A read returns its word two clock edges after the address.
module mmtp_monitor_ram (
    input  wire          clk,

    input  logic         ce_a,
    input  logic         we_a,
    input  logic         rst_a,
    input  logic [9:0]   addr_a,
    input  logic [17:0]  din_a,
    output logic [17:0]  dout_a,

    input  logic         ce_b,
    input  logic         we_b,
    input  logic         rst_b,
    input  logic [9:0]   addr_b,
    input  logic [17:0]  din_b,
    output logic [17:0]  dout_b
);

    // Address bits 3:0 of an 18-bit port are unused, except bits 1:0, which
    // enable the two bytes of a write
    logic [13:0] ada;
    logic [13:0] adb;

    assign ada = {addr_a, 4'b0011};
    assign adb = {addr_b, 4'b0011};

    DP16KD #(
        .DATA_WIDTH_A (18),
        .DATA_WIDTH_B (18),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .CSDECODE_A   ("0b000"),
        .CSDECODE_B   ("0b000"),
        .GSR          ("DISABLED")
    ) block (
        .DIA17 (din_a[17]), .DIA16 (din_a[16]), .DIA15 (din_a[15]), .DIA14 (din_a[14]),
        .DIA13 (din_a[13]), .DIA12 (din_a[12]), .DIA11 (din_a[11]), .DIA10 (din_a[10]),
        .DIA9  (din_a[9]),  .DIA8  (din_a[8]),  .DIA7  (din_a[7]),  .DIA6  (din_a[6]),
        .DIA5  (din_a[5]),  .DIA4  (din_a[4]),  .DIA3  (din_a[3]),  .DIA2  (din_a[2]),
        .DIA1  (din_a[1]),  .DIA0  (din_a[0]),
        .ADA13 (ada[13]), .ADA12 (ada[12]), .ADA11 (ada[11]), .ADA10 (ada[10]),
        .ADA9  (ada[9]),  .ADA8  (ada[8]),  .ADA7  (ada[7]),  .ADA6  (ada[6]),
        .ADA5  (ada[5]),  .ADA4  (ada[4]),  .ADA3  (ada[3]),  .ADA2  (ada[2]),
        .ADA1  (ada[1]),  .ADA0  (ada[0]),
        .CEA   (ce_a), .OCEA (1'b1), .CLKA (clk), .WEA (we_a), .RSTA (rst_a),
        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .DOA17 (dout_a[17]), .DOA16 (dout_a[16]), .DOA15 (dout_a[15]), .DOA14 (dout_a[14]),
        .DOA13 (dout_a[13]), .DOA12 (dout_a[12]), .DOA11 (dout_a[11]), .DOA10 (dout_a[10]),
        .DOA9  (dout_a[9]),  .DOA8  (dout_a[8]),  .DOA7  (dout_a[7]),  .DOA6  (dout_a[6]),
        .DOA5  (dout_a[5]),  .DOA4  (dout_a[4]),  .DOA3  (dout_a[3]),  .DOA2  (dout_a[2]),
        .DOA1  (dout_a[1]),  .DOA0  (dout_a[0]),

        .DIB17 (din_b[17]), .DIB16 (din_b[16]), .DIB15 (din_b[15]), .DIB14 (din_b[14]),
        .DIB13 (din_b[13]), .DIB12 (din_b[12]), .DIB11 (din_b[11]), .DIB10 (din_b[10]),
        .DIB9  (din_b[9]),  .DIB8  (din_b[8]),  .DIB7  (din_b[7]),  .DIB6  (din_b[6]),
        .DIB5  (din_b[5]),  .DIB4  (din_b[4]),  .DIB3  (din_b[3]),  .DIB2  (din_b[2]),
        .DIB1  (din_b[1]),  .DIB0  (din_b[0]),
        .ADB13 (adb[13]), .ADB12 (adb[12]), .ADB11 (adb[11]), .ADB10 (adb[10]),
        .ADB9  (adb[9]),  .ADB8  (adb[8]),  .ADB7  (adb[7]),  .ADB6  (adb[6]),
        .ADB5  (adb[5]),  .ADB4  (adb[4]),  .ADB3  (adb[3]),  .ADB2  (adb[2]),
        .ADB1  (adb[1]),  .ADB0  (adb[0]),
        .CEB   (ce_b), .OCEB (1'b1), .CLKB (clk), .WEB (we_b), .RSTB (rst_b),
        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .DOB17 (dout_b[17]), .DOB16 (dout_b[16]), .DOB15 (dout_b[15]), .DOB14 (dout_b[14]),
        .DOB13 (dout_b[13]), .DOB12 (dout_b[12]), .DOB11 (dout_b[11]), .DOB10 (dout_b[10]),
        .DOB9  (dout_b[9]),  .DOB8  (dout_b[8]),  .DOB7  (dout_b[7]),  .DOB6  (dout_b[6]),
        .DOB5  (dout_b[5]),  .DOB4  (dout_b[4]),  .DOB3  (dout_b[3]),  .DOB2  (dout_b[2]),
        .DOB1  (dout_b[1]),  .DOB0  (dout_b[0])
    );

endmodule

`ifdef SYNTHESIS

// ----------------------------------------------------------------------------
// Block declaration for synthesis
// ----------------------------------------------------------------------------
// The black-box file that the flow reads has no DP16KD, so slang learns its
// ports and parameters here. Simulation reads the primitive model instead.
(* blackbox *)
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
    parameter WRITEMODE_A          = "NORMAL";
    parameter WRITEMODE_B          = "NORMAL";
    parameter CSDECODE_A           = "0b000";
    parameter CSDECODE_B           = "0b000";
    parameter GSR                  = "ENABLED";
endmodule
`endif

`default_nettype wire
