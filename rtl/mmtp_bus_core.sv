// ----------------------------------------------------------------------------
// mmtp_bus_core.sv  Core-domain bus decoder for tables, monitor, alignment
// ----------------------------------------------------------------------------

`default_nettype none

// The module carries the name of its port in mmtp_core
/* verilator lint_off DECLFILENAME */

module mmtp_core_bus
    import mmtp_pkg::*;
#(
    parameter int WRITE_TICKS = 4,
    parameter int READ_TICKS  = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         datapath_live,

    // From the core bridge
    input  bus_req_t    req,
    output bus_rsp_t    rsp,

    // Core tables
    output table_wr_t   table_wr,
    output table_rd_t   table_rd,
    input  logic [31:0] table_rdata,
    input  logic        table_rvalid,

    // Monitor target
    output bus_req_t    monitor_req,
    input  bus_rsp_t    monitor_rsp,

    // Receiver alignment target
    output bus_req_t    align_req,
    input  bus_rsp_t    align_rsp
);

    localparam logic [31:0] ERR_MET      = 32'h0000_0005;
    localparam logic [31:0] ERR_UNMAPPED = 32'h0000_0006;
    localparam logic [31:0] ERR_HELD     = 32'h0000_0007;
    localparam logic [31:0] ERR_NO_READ  = 32'h0000_0008;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    function automatic logic in_range(input logic [23:0] addr, input logic [23:0] low,
                                    input logic [23:0] high);
        return addr >= low && addr <= high;
    endfunction

    bus_req_t taken;
    logic     to_table;
    logic     to_monitor;
    logic     to_align;

    always_ff @(posedge clk) begin
        taken      <= req;
        to_table   <= in_range(req.addr, 24'h010000, 24'h011FFF)
                   || in_range(req.addr, 24'h020000, 24'h02007F)
                   || in_range(req.addr, 24'h020100, 24'h02013F)
                   || in_range(req.addr, 24'h021000, 24'h021FFF);
        to_monitor <= in_range(req.addr, 24'h000100, 24'h00017F)
                   || in_range(req.addr, 24'h000200, 24'h00025F)
                   || in_range(req.addr, 24'h030000, 24'h0320FF);
        to_align   <= in_range(req.addr, 24'h000180, 24'h0001FF);
        if (rst)
            taken.req <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Transfer
    // ------------------------------------------------------------------------
    // A table write is held by the translators and fitters and performed in
    // the next tick 2, at most WRITE_TICKS cycles after the strobe. The
    // datapath reset drops a held write, so the write is acknowledged only
    // when the datapath ran through all of those cycles, and ends in an
    // error otherwise. The alignment words belong to the link monitors,
    // which the datapath reset clears, so they are refused like the tables
    // while the datapath is held.
    typedef enum logic [2:0] {
        S_IDLE,
        S_WRITE,
        S_READ,
        S_MONITOR,
        S_ALIGN
    } state_t;

    state_t     state;
    logic [4:0] wait_count;
    logic       lost;

    always_ff @(posedge clk) begin
        rsp             <= '0;
        table_wr.we     <= 1'b0;
        table_rd.re     <= 1'b0;
        monitor_req.req <= 1'b0;
        align_req.req   <= 1'b0;

        if (rst) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE: begin
                    wait_count <= '0;
                    lost       <= 1'b0;
                    if (taken.req) begin
                        if ((to_table || to_align) && !datapath_live) begin
                            rsp.done  <= 1'b1;
                            rsp.err   <= 1'b1;
                            rsp.rdata <= ERR_HELD;
                        end else if (to_table && taken.write) begin
                            table_wr.we   <= 1'b1;
                            table_wr.addr <= taken.addr;
                            table_wr.data <= taken.wdata;
                            state         <= S_WRITE;
                        end else if (to_table) begin
                            table_rd.re   <= 1'b1;
                            table_rd.addr <= taken.addr;
                            state         <= S_READ;
                        end else if (to_monitor) begin
                            monitor_req <= taken;
                            state       <= S_MONITOR;
                        end else if (to_align) begin
                            align_req <= taken;
                            state     <= S_ALIGN;
                        end else begin
                            rsp.done  <= 1'b1;
                            rsp.err   <= 1'b1;
                            rsp.rdata <= ERR_UNMAPPED;
                        end
                    end
                end

                S_WRITE: begin
                    wait_count <= wait_count + 5'd1;
                    if (!datapath_live)
                        lost <= 1'b1;
                    if (wait_count == 5'(WRITE_TICKS - 1)) begin
                        rsp.done  <= 1'b1;
                        rsp.err   <= lost || !datapath_live;
                        rsp.rdata <= lost || !datapath_live ? ERR_MET : '0;
                        state     <= S_IDLE;
                    end
                end

                S_READ: begin
                    wait_count <= wait_count + 5'd1;
                    if (table_rvalid) begin
                        rsp.done  <= 1'b1;
                        rsp.rdata <= table_rdata;
                        state     <= S_IDLE;
                    end else if (wait_count == 5'(READ_TICKS - 1)) begin
                        rsp.done  <= 1'b1;
                        rsp.err   <= 1'b1;
                        rsp.rdata <= ERR_NO_READ;
                        state     <= S_IDLE;
                    end
                end

                S_MONITOR: begin
                    if (monitor_rsp.done) begin
                        rsp   <= monitor_rsp;
                        state <= S_IDLE;
                    end
                end

                default: begin
                    if (align_rsp.done) begin
                        rsp   <= align_rsp;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
