// ----------------------------------------------------------------------------
// mmtp_regproto_counters.sv  Protocol engine counters in block RAM
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_regproto_counters
    import mmtp_pkg::*;
#(
    parameter int COUNTERS = 12
) (
    input  wire logic                clk,
    input  wire logic                rst,

    input  wire logic [COUNTERS-1:0] count_event,
    output logic                     busy,

    input  wire logic                snapshot_toggle,
    input  wire logic                clear_toggle,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire bus_req_t            cnt_req,
    /* verilator lint_on UNUSEDSIGNAL */
    output bus_rsp_t                 cnt_rsp
);

    // ------------------------------------------------------------------------
    // Layout
    // ------------------------------------------------------------------------
    // Live counters sit in words 0 to 15 and their snapshot copies in words
    // 16 to 31. Nothing here is reset, because the counters must keep their
    // values through an Ethernet reset. Configuration loads zeros.
    localparam int          INDEX_W      = 5;
    localparam logic [23:0] COUNTER_BASE = 24'h000340;

    if (COUNTERS > 16) begin : g_bad_count
        $error("mmtp_regproto_counters: at most 16 counters");
    end

    // ------------------------------------------------------------------------
    // Counter memory
    // ------------------------------------------------------------------------
    // One write port and one read port, so the memory fits one block in its
    // 36-bit mode. The target port borrows the read port for a cycle and the
    // sequencer waits. Read data passes a fabric register before the adder.
    //
    // A snapshot word is never written in the cycle the target reads it,
    // because the copy and the clear hold their write for that cycle. The
    // other collisions return data that is not used, so synthesis adds no
    // collision logic (no_rw_check).
    (* ram_style = "block", no_rw_check *)
    logic [31:0]        counter_ram [32];
    logic               ram_we;
    logic [INDEX_W-1:0] ram_waddr;
    logic [INDEX_W-1:0] ram_raddr;
    logic [31:0]        ram_rdata = '0;
    logic [31:0]        read_data = '0;
    logic               increment;
    logic               zero_data;

    initial
        for (int i = 0; i < 32; i++)
            counter_ram[i] = '0;

    always_ff @(posedge clk) begin
        if (ram_we)
            counter_ram[ram_waddr] <= read_data + {31'd0, increment};
        ram_rdata <= counter_ram[ram_raddr];
        if (zero_data)
            read_data <= '0;
        else
            read_data <= ram_rdata;
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    /* verilator lint_off PROCASSINIT */
    logic                snapshot_seen   = 1'b0;
    logic                clear_seen      = 1'b0;
    logic                snapshot_wanted = 1'b0;
    logic                clear_wanted    = 1'b0;
    logic [COUNTERS-1:0] pending         = '0;
    logic                target_wanted   = 1'b0;
    logic                target_read     = 1'b0;
    logic                answer          = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [COUNTERS-1:0] taken;
    logic [3:0]          first_pending;
    logic [3:0]          target_index    = '0;
    logic                target_err      = '0;
    logic                target_read_err = '0;
    logic                answer_err      = '0;
    logic [31:0]         target_data     = '0;

    always_comb begin
        first_pending = '0;
        for (int i = COUNTERS - 1; i >= 0; i--)
            if (pending[i])
                first_pending = 4'(i);
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // An increment reads, waits for the registered data and writes. A
    // snapshot copies every counter before any pending increment is applied,
    // so the copy shows one instant.
    typedef enum logic [2:0] {
        C_IDLE,
        C_INCREMENT_WAIT,
        C_INCREMENT,
        C_COPY_READ,
        C_COPY_WAIT,
        C_COPY_WRITE,
        C_CLEAR_START,
        C_CLEAR
    } counter_state_t;

    /* verilator lint_off PROCASSINIT */
    counter_state_t     state = C_IDLE;
    logic [INDEX_W-1:0] step  = '0;
    /* verilator lint_on PROCASSINIT */

    wire start_increment = state == C_IDLE && !target_wanted && !clear_wanted
                           && !snapshot_wanted && pending != '0;

    always_comb begin
        taken = '0;
        if (start_increment)
            taken[first_pending] = 1'b1;

        if (target_wanted)
            ram_raddr = {1'b1, target_index};
        else if (state == C_IDLE)
            ram_raddr = {1'b0, first_pending};
        else
            ram_raddr = step;

        ram_we    = state == C_INCREMENT
                    || (state == C_COPY_WRITE || state == C_CLEAR) && !target_wanted;
        ram_waddr = state == C_COPY_WRITE ? {1'b1, step[3:0]} : step;
        increment = state == C_INCREMENT;
        zero_data = state == C_CLEAR_START || state == C_CLEAR;
    end

    always_ff @(posedge clk) begin
        snapshot_seen <= snapshot_toggle;
        clear_seen    <= clear_toggle;
        pending       <= (pending & ~taken) | count_event;

        // A toggle that its source returns to zero during the Ethernet reset
        // must not count as a request, so changes are ignored while rst is
        // asserted.
        if (snapshot_toggle != snapshot_seen && !rst)
            snapshot_wanted <= 1'b1;
        if (clear_toggle != clear_seen && !rst)
            clear_wanted <= 1'b1;

        case (state)
            C_IDLE:
                if (clear_wanted) begin
                    clear_wanted <= 1'b0;
                    step         <= '0;
                    state        <= C_CLEAR_START;
                end else if (snapshot_wanted) begin
                    snapshot_wanted <= 1'b0;
                    step            <= '0;
                    state           <= C_COPY_READ;
                end else if (start_increment) begin
                    step  <= {1'b0, first_pending};
                    state <= C_INCREMENT_WAIT;
                end
            C_INCREMENT_WAIT:
                state <= C_INCREMENT;
            C_INCREMENT:
                state <= C_IDLE;
            C_COPY_READ:
                if (!target_wanted)
                    state <= C_COPY_WAIT;
            C_COPY_WAIT:
                state <= C_COPY_WRITE;
            C_COPY_WRITE:
                if (!target_wanted) begin
                    step  <= step + 1'b1;
                    if (step == INDEX_W'(COUNTERS - 1))
                        state <= C_IDLE;
                    else
                        state <= C_COPY_READ;
                end
            C_CLEAR_START:
                state <= C_CLEAR;
            C_CLEAR:
                if (!target_wanted) begin
                    step <= step + 1'b1;
                    if (step == '1)
                        state <= C_IDLE;
                end
            default:
                state <= C_IDLE;
        endcase
    end

    assign busy = state != C_IDLE || pending != '0 || count_event != '0
                  || snapshot_wanted || clear_wanted;

    // ------------------------------------------------------------------------
    // Target port
    // ------------------------------------------------------------------------
    // Reads of the snapshot copies only. Writes and unused addresses answer
    // err, with rdata left as it comes. The answer follows the request by
    // three cycles, also while the engine's own master waits for it.
    always_ff @(posedge clk) begin
        target_wanted   <= cnt_req.req;
        target_index    <= cnt_req.addr[3:0];
        target_err      <= cnt_req.write || cnt_req.addr[23:5] != COUNTER_BASE[23:5]
                           || cnt_req.addr[4:0] >= INDEX_W'(COUNTERS);
        target_read     <= target_wanted;
        target_read_err <= target_err;
        answer          <= target_read;
        answer_err      <= target_read_err;
        target_data     <= ram_rdata;
    end

    assign cnt_rsp.done  = answer;
    assign cnt_rsp.err   = answer_err;
    assign cnt_rsp.rdata = target_data;

endmodule
