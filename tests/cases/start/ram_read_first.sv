// ----------------------------------------------------------------------------
// ram_read_first.sv  Block RAM read register without an initial value
// ----------------------------------------------------------------------------

`default_nettype none

module ram_read_first (
    input  wire          clk,
    input  wire          write_enable,
    input  wire  [8:0]   write_addr,
    input  wire  [35:0]  write_data,
    input  wire  [8:0]   read_addr,
    output logic [35:0]  read_data
);

    logic [35:0] mem [512];

    always_ff @(posedge clk)
        if (write_enable)
            mem[write_addr] <= write_data;

    always_ff @(posedge clk)
        read_data <= mem[read_addr];

endmodule

`default_nettype wire
