// ----------------------------------------------------------------------------
// mmtp_readout_ram.sv  Simple dual-port block RAM of the readout
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_readout_ram #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 512
) (
    input  wire                      write_clk,
    input  wire                      write_enable,
    input  wire  [$clog2(DEPTH)-1:0] write_addr,
    input  wire  [WIDTH-1:0]         write_data,

    input  wire                      read_clk,
    input  wire  [$clog2(DEPTH)-1:0] read_addr,
    output logic [WIDTH-1:0]         read_data = '0
);

    logic [WIDTH-1:0] mem [DEPTH];

    // Cleared as the configured block RAM is, so that an accept in the first
    // 512 crossings reads zeros in simulation as on the device
    initial
        for (int i = 0; i < DEPTH; i++)
            mem[i] = '0;

    always_ff @(posedge write_clk)
        if (write_enable)
            mem[write_addr] <= write_data;

    always_ff @(posedge read_clk)
        read_data <= mem[read_addr];

endmodule

`default_nettype wire
