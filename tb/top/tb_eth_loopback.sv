// ----------------------------------------------------------------------------
// tb_eth_loopback.sv  PHY model with its receive side looped back
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_eth_loopback;

    wire        rxc, rx_ctl;
    wire  [3:0] rxd;
    wire  [4:0] hold_request;
    logic       mdc     = 1'b0;
    logic       reset_n = 1'b0;
    logic       mdio_oe = 1'b0;
    logic       mdio_out = 1'b1;
    tri1        mdio;

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // The receive pins drive the capture side, so every frame sent comes
    // back as a transmitted frame
    tb_rgmii_phy u_phy (
        .rgmii_rxc    (rxc),
        .rgmii_rx_ctl (rx_ctl),
        .rgmii_rxd    (rxd),
        .rgmii_txc    (rxc),
        .rgmii_tx_ctl (rx_ctl),
        .rgmii_txd    (rxd),
        .phy_mdc      (mdc),
        .phy_mdio     (mdio),
        .phy_reset_n  (reset_n),
        .hold_request (hold_request)
    );

    // ------------------------------------------------------------------------
    // MDIO station
    // ------------------------------------------------------------------------
    localparam longint MDC_HALF_PS = 200000;

    task automatic mdio_bit(input logic value);
        mdio_oe  = 1'b1;
        mdio_out = value;
        #(MDC_HALF_PS);
        mdc = 1'b1;
        #(MDC_HALF_PS);
        mdc = 1'b0;
    endtask

    task automatic mdio_frame(input logic [1:0] op, input logic [4:0] phy, input logic [4:0] register,
                              input logic [15:0] data, output logic [15:0] value);
        for (int i = 0; i < 32; i++)
            mdio_bit(1'b1);
        for (int i = 1; i >= 0; i--)
            mdio_bit(i == 0);
        for (int i = 1; i >= 0; i--)
            mdio_bit(op[i]);
        for (int i = 4; i >= 0; i--)
            mdio_bit(phy[i]);
        for (int i = 4; i >= 0; i--)
            mdio_bit(register[i]);
        value = 'x;
        if (op == 2'b01) begin
            mdio_bit(1'b1);
            mdio_bit(1'b0);
            for (int i = 15; i >= 0; i--)
                mdio_bit(data[i]);
            mdio_oe = 1'b0;
        end else begin
            // Released for the turnaround, the PHY drives the data
            mdio_oe = 1'b0;
            for (int i = 0; i < 18; i++) begin
                #(MDC_HALF_PS);
                mdc = 1'b1;
                if (i >= 2)
                    value[17 - i] = mdio;
                else if (i == 1 && mdio !== 1'b0)
                    $display("tb_eth_loopback: ERROR turnaround bit %b", mdio);
                #(MDC_HALF_PS);
                mdc = 1'b0;
            end
        end
    endtask

    int fd;
    logic [4:0] holds_seen = '0;

    always @(hold_request)
        holds_seen |= hold_request;

    initial begin
        logic [15:0] value;
        string       out_dir;
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = ".";
        fd = $fopen({out_dir, "/loopback.txt"}, "w");
        #(15000000);
        reset_n = 1'b1;
        mdio_frame(2'b10, 5'd1, 5'd1, 16'h0000, value);
        $fwrite(fd, "mdio read 1 %04h\n", value);
        mdio_frame(2'b10, 5'd1, 5'd17, 16'h0000, value);
        $fwrite(fd, "mdio read 17 %04h\n", value);
        mdio_frame(2'b01, 5'd1, 5'd4, 16'h0DE1, value);
        mdio_frame(2'b10, 5'd1, 5'd4, 16'h0000, value);
        $fwrite(fd, "mdio read 4 %04h\n", value);
        wait (u_phy.schedule_done);
        #(2000000);
        $fwrite(fd, "holds seen %b\n", holds_seen);
        $fwrite(fd, "end %0d\n", $time);
        $fclose(fd);
        $finish;
    end

    initial begin
        #(20000000000);
        $display("tb_eth_loopback: ERROR time-out");
        $finish;
    end

endmodule

`default_nettype wire
