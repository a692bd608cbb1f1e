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
    output bus_rsp_t    rsp = '0,

    // Core tables
    output table_wr_t   table_wr = '0,
    output table_rd_t   table_rd = '0,
    input  logic [31:0] table_rdata,
    input  logic        table_rvalid,

    // Monitor target
    output bus_req_t    monitor_req = '0,
    input  bus_rsp_t    monitor_rsp,

    // Receiver alignment target
    output bus_req_t    align_req = '0,
    input  bus_rsp_t    align_rsp
);

    localparam logic [31:0] ERR_MET      = 32'h0000_0005;
    localparam logic [31:0] ERR_UNMAPPED = 32'h0000_0006;
    localparam logic [31:0] ERR_HELD     = 32'h0000_0007;
    localparam logic [31:0] ERR_NO_READ  = 32'h0000_0008;

    // The table strobes pass one port register and the read data one input
    // register, so the waits below are counted from the state machine
    localparam int WRITE_WAIT = WRITE_TICKS + 1;
    localparam int READ_WAIT  = READ_TICKS + 2;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    function automatic logic in_block(input logic [23:0] addr, input logic [23:0] base,
                                      input logic [23:0] mask);
        return (addr & mask) == base;
    endfunction

    bus_req_t taken      = '0;
    logic     to_table   = '0;
    logic     to_monitor = '0;
    logic     to_align   = '0;

    always_ff @(posedge clk) begin
        taken      <= req;
        to_table   <= in_block(req.addr, 24'h010000, 24'hFFE000)
                   || in_block(req.addr, 24'h020000, 24'hFFFF80)
                   || in_block(req.addr, 24'h020100, 24'hFFFFC0)
                   || in_block(req.addr, 24'h021000, 24'hFFF000);
        to_monitor <= in_block(req.addr, 24'h000100, 24'hFFFF80)
                   || in_block(req.addr, 24'h000200, 24'hFFFFC0)
                   || in_block(req.addr, 24'h000240, 24'hFFFFE0)
                   || in_block(req.addr, 24'h030000, 24'hFFE000)
                   || in_block(req.addr, 24'h032000, 24'hFFFF00);
        to_align   <= in_block(req.addr, 24'h000180, 24'hFFFF80);
        if (rst)
            taken.req <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    // The tables sit in every corner of the core, so their strobes leave
    // through one more register and their read data enter through one.
    // The monitor and alignment answers are registered as they enter.
    table_wr_t   write_out      = '0;
    table_rd_t   read_out       = '0;
    logic        table_valid    = '0;
    logic [31:0] table_data     = '0;
    bus_rsp_t    monitor_answer = '0;
    bus_rsp_t    align_answer   = '0;

    always_ff @(posedge clk) begin
        table_wr       <= write_out;
        table_rd       <= read_out;
        table_valid    <= table_rvalid;
        table_data     <= table_rdata;
        monitor_answer <= monitor_rsp;
        align_answer   <= align_rsp;
        if (rst) begin
            table_wr.we         <= 1'b0;
            table_rd.re         <= 1'b0;
            table_valid         <= 1'b0;
            monitor_answer.done <= 1'b0;
            align_answer.done   <= 1'b0;
        end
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

    state_t     state      = S_IDLE;
    logic [4:0] wait_count = '0;
    logic       lost       = '0;

    always_ff @(posedge clk) begin
        rsp             <= '0;
        write_out.we    <= 1'b0;
        read_out.re     <= 1'b0;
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
                            write_out.we   <= 1'b1;
                            write_out.addr <= taken.addr;
                            write_out.data <= taken.wdata;
                            state          <= S_WRITE;
                        end else if (to_table) begin
                            read_out.re   <= 1'b1;
                            read_out.addr <= taken.addr;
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
                    if (wait_count == 5'(WRITE_WAIT - 1)) begin
                        rsp.done  <= 1'b1;
                        rsp.err   <= lost || !datapath_live;
                        rsp.rdata <= lost || !datapath_live ? ERR_MET : '0;
                        state     <= S_IDLE;
                    end
                end

                S_READ: begin
                    wait_count <= wait_count + 5'd1;
                    if (table_valid) begin
                        rsp.done  <= 1'b1;
                        rsp.rdata <= table_data;
                        state     <= S_IDLE;
                    end else if (wait_count == 5'(READ_WAIT - 1)) begin
                        rsp.done  <= 1'b1;
                        rsp.err   <= 1'b1;
                        rsp.rdata <= ERR_NO_READ;
                        state     <= S_IDLE;
                    end
                end

                S_MONITOR: begin
                    if (monitor_answer.done) begin
                        rsp   <= monitor_answer;
                        state <= S_IDLE;
                    end
                end

                default: begin
                    if (align_answer.done) begin
                        rsp   <= align_answer;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
