// ----------------------------------------------------------------------------
// mmtp_fit_ooc.sv  Hit store and one fitter for timing
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_fit_ooc
    import mmtp_pkg::*;
#(
    parameter string COEF_INIT = "",
    parameter string KT_INIT   = "",
    parameter string ROI_INIT  = ""
) (
    input  wire logic       clk,
    input  wire logic       rst,
    input  wire trig_cfg_t  cfg,
    input  wire table_wr_t  table_wr,
    input  wire table_rd_t  table_rd,
    input  wire logic [1:0] in_phase,
    input  wire logic [1:0] next_phase,
    input  wire hit_t       hit_in [NPLANE][2],
    input  wire road_sel_t  road_in,
    output logic [1:0]      out_phase,
    output fit_t            fit_out,
    output logic            fit_cut,
    output logic [31:0]     table_rdata,
    output logic            table_rvalid
);

    logic [ROAD_W+2*ROAD_SHIFT+2:0] cur  [NPLANE][NSLOT];
    logic [ROAD_W+2*ROAD_SHIFT+2:0] prev [NPLANE][NSLOT];

    mmtp_hit_store #(.DELAY(13)) store (
        .clk         (clk),
        .rst         (rst),
        .in_phase    (in_phase),
        .hit_in      (hit_in),
        .cur         (cur),
        .prev        (prev)
    );

    mmtp_track_fitter #(
        .COEF_INIT (COEF_INIT),
        .KT_INIT   (KT_INIT),
        .ROI_INIT  (ROI_INIT)
    ) fitter (
        .clk          (clk),
        .rst          (rst),
        .cfg          (cfg),
        .table_wr     (table_wr),
        .table_rd     (table_rd),
        .in_phase     (in_phase),
        .next_phase   (next_phase),
        .road_in      (road_in),
        .cur          (cur),
        .prev         (prev),
        .out_phase    (out_phase),
        .fit_out      (fit_out),
        .fit_cut      (fit_cut),
        .table_rdata  (table_rdata),
        .table_rvalid (table_rvalid)
    );

endmodule

`default_nettype wire
