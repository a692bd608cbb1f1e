// ----------------------------------------------------------------------------
// tb_standin_top.sv  Loopback stand-in for testbench development only
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

// The stand-in has the ports of the top level and replays words from a
// model expectation file (+standin_expect) at the nominal output time. It
// decodes nothing from the lanes. It exists so that the driver, the
// capture and the checker can be run before and apart from the design.
module tb_standin_top #(
    parameter longint LATENCY_PS = 500000
) (
    input  wire [31:0] link_rx,
    output wire [7:0]  link_tx,

    input  wire        bc_clk,
    input  wire        osc40_clk,
    input  wire        ttc_bcr,
    input  wire        ttc_ecr,
    input  wire        ttc_l1a,
    output wire        busy,

    input  wire        osc25_clk,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n
);

    localparam real         UI_PS = 25000.0 / 14.0;
    localparam logic [55:0] IDLE  = 56'h0000_0000_0000_AF;

    logic core_hold   = 1'b0;
    logic rxl_hold    = 1'b0;
    logic rxr_hold    = 1'b0;
    logic eth_hold    = 1'b0;
    logic tx_hold     = 1'b0;
    logic tx_accepted = 1'b1;
    logic ref_local   = 1'b0;

    assign busy         = 1'b0;
    assign rgmii_txc    = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd    = '0;
    assign phy_mdc      = 1'b0;
    assign phy_reset_n  = 1'b1;
    assign phy_mdio     = 1'bz;

    // ------------------------------------------------------------------------
    // Replayed words
    // ------------------------------------------------------------------------
    localparam int MAX_ROWS = 65536;

    logic [55:0] words [2 * MAX_ROWS];
    bit          known [2 * MAX_ROWS];
    int          first_bcr_row = 16;

    initial begin
        string path, line;
        int    fd, index, count;
        logic [55:0] w0, w1;
        if ($value$plusargs("standin_expect=%s", path)) begin
            fd = $fopen(path, "r");
            while (fd != 0 && !$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) == 0)
                    break;
                count = $sscanf(line, "E %d %h %h", index, w0, w1);
                if (count == 3 && index < MAX_ROWS) begin
                    words[2 * index]     = w0;
                    words[2 * index + 1] = w1;
                    known[2 * index]     = 1'b1;
                    known[2 * index + 1] = 1'b1;
                end
            end
            if (fd != 0)
                $fclose(fd);
        end
        if (!$value$plusargs("standin_first_bcr=%d", first_bcr_row))
            first_bcr_row = 16;
    end

    // ------------------------------------------------------------------------
    // Crossing rows from the first BCR on
    // ------------------------------------------------------------------------
    int  row = -1;
    int  bc  = 0;

    tb_standin_core u_core (
        .bc_clk    (bc_clk),
        .row       (row),
        .bc        (bc),
        .first_bcr (first_bcr_row),
        .hold      (core_hold)
    );

    // ------------------------------------------------------------------------
    // Serial output, 14 bits per pair from the crossing edge
    // ------------------------------------------------------------------------
    logic [7:0] pairs = '0;

    assign link_tx = pairs;

    always @(posedge bc_clk) begin
        logic [55:0] word [2];
        longint      start;
        int          sent;
        start = $time;
        if (ttc_bcr) begin
            bc  = 0;
            row = row < 0 ? first_bcr_row : row + 1;
        end else begin
            bc  = (bc + 1) % 4096;
            row = row < 0 ? row : row + 1;
        end
        sent = row - 20;
        for (int c = 0; c < 2; c++)
            word[c] = (sent >= 0 && sent < MAX_ROWS && known[2 * sent + c]) ? words[2 * sent + c] : IDLE;
        for (int k = 0; k < 14; k++) begin
            #(start + LATENCY_PS - 500000 + longint'(real'(k) * UI_PS) - $time);
            for (int c = 0; c < 2; c++)
                for (int l = 0; l < 4; l++)
                    pairs[4 * c + l] = word[c][55 - 14 * l - k];
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Stand-in core: probes only
// ----------------------------------------------------------------------------
module tb_standin_core (
    input  wire bc_clk,
    input  int  row,
    input  int  bc,
    input  int  first_bcr,
    input  wire hold
);

    logic        probe_present_stb = 1'b0;
    logic [7:0]  probe_present     = '0;
    logic [11:0] probe_present_bc  = '0;
    logic        datapath_live;
    logic [7:0]  plane_aligned = 8'hFF;
    logic [7:0]  plane_masked  = 8'h00;
    logic [31:0] plane_bad   [8];
    logic [55:0] plane_frame [8];

    initial
        for (int p = 0; p < 8; p++) begin
            plane_bad[p]   = '0;
            plane_frame[p] = '0;
        end

    // The frames reported as accepted are those of the stimulus file
    localparam int MAX_ROWS = 65536;

    logic [55:0] sent [8 * MAX_ROWS];

    initial begin
        string path, line;
        int    fd, index, bcr, l1a, count;
        logic [55:0] w [8];
        if ($value$plusargs("stim=%s", path)) begin
            fd = $fopen(path, "r");
            while (fd != 0 && !$feof(fd)) begin
                line = "";
                if ($fgets(line, fd) == 0)
                    break;
                count = $sscanf(line, "F %d %d %d %h %h %h %h %h %h %h %h", index, bcr, l1a,
                                w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]);
                if (count == 11 && index < MAX_ROWS)
                    for (int p = 0; p < 8; p++)
                        sent[8 * index + p] = w[p];
            end
            if (fd != 0)
                $fclose(fd);
        end
    end

    assign datapath_live = !hold;

    // Planes count as accepted from UNMASK_GOOD + 1 crossings after the
    // first BCR, except in BCR crossings, five crossings after arrival
    logic [7:0]  present_line [5];
    logic [11:0] bc_line      [5];
    int          row_line     [5];

    always @(posedge bc_clk) begin
        for (int i = 4; i > 0; i--) begin
            present_line[i] = present_line[i - 1];
            bc_line[i]      = bc_line[i - 1];
            row_line[i]     = row_line[i - 1];
        end
        present_line[0] = (row >= first_bcr + 65 && bc != 0) ? 8'hFF : 8'h00;
        bc_line[0]      = 12'(bc);
        row_line[0]     = row;
        #4000;
        probe_present     = present_line[4];
        probe_present_bc  = bc_line[4];
        for (int p = 0; p < 8; p++)
            plane_frame[p] = (row_line[4] >= 0 && row_line[4] < MAX_ROWS) ?
                             sent[8 * row_line[4] + p] : '0;
        probe_present_stb = 1'b1;
        #8333;
        probe_present_stb = 1'b0;
    end

endmodule

`default_nettype wire
