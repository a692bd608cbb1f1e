// ----------------------------------------------------------------------------
// mmtp_hit_translator.sv  Strip to road and slope lookup, one plane
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_hit_translator
    import mmtp_pkg::*;
#(
    parameter int    PLANE      = 1,
    parameter        TABLE_FILE = ""
) (
    input  wire                clk,
    input  wire                rst,
    input  logic [1:0]         phase,
    input  logic [11:0]        bc,
    input  logic [FRAME_W-1:0] frame,
    input  logic               frame_ok,
    input  table_wr_t          table_wr,
    input  table_rd_t          table_rd,
    output logic [31:0]        rdata  = '0,
    output logic               rvalid = '0,

    output logic [1:0]         out_phase,
    output logic [11:0]        out_bc,
    output hit_t               hit [2],
    output logic [31:0]        parity_errors = '0,
    output logic [31:0]        out_of_range  = '0
);

    initial
        for (int i = 0; i < 2; i++) hit[i] = '0;

    localparam int LATENCY = 3;
    localparam int ENTRY_W = 1 + ROAD_W + SLOPE_W;
    localparam logic [13:0] TABLE_PAGE = 14'((32'h010000 + 32'h400 * (PLANE - 1)) >> 10);

    // ------------------------------------------------------------------------
    // Frame decode in the tick after phase 0
    // ------------------------------------------------------------------------
    // The frame status, count and parity flags are registered before the
    // slots are decoded, because they come from the plane at the die edge.
    // Slots 0 and 1 are first used at phase 2, and the parity count steps
    // two ticks after the frame.
    logic [10:0] field   [NSLOT];
    logic [2:0]  count;
    logic [3:0]  in_use;
    logic [3:0]  parity_bad;
    logic [3:0]  parity_hits  = '0;
    logic [3:0]  present      = '0;
    logic [9:0]  late_addr [2];
    logic        frame_taken  = '0;
    logic [2:0]  count_taken  = '0;
    logic [3:0]  parity_taken = '0;
    logic        decode       = '0;

    initial
        for (int i = 0; i < 2; i++) late_addr[i] = '0;

    always_comb begin
        count = frame[55:53];
        for (int i = 0; i < NSLOT; i++) begin
            field[i]      = frame[43 - 11 * i -: 11];
            in_use[i]     = frame_taken && 3'(i) < count_taken;
            parity_bad[i] = ^field[i][6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_taken   <= 1'b0;
            decode        <= 1'b0;
            present       <= '0;
            parity_hits   <= '0;
            parity_errors <= '0;
        end else begin
            frame_taken   <= frame_ok;
            decode        <= phase == 2'd0;
            parity_hits   <= decode ? in_use & parity_taken : '0;
            parity_errors <= parity_errors + 32'($countones(parity_hits));
            if (decode)
                present <= in_use & ~parity_taken;
        end
        count_taken  <= count;
        parity_taken <= parity_bad;
        if (phase == 2'd0) begin
            late_addr[0] <= field[2][10:1];
            late_addr[1] <= field[3][10:1];
        end
    end

    // ------------------------------------------------------------------------
    // Table: two blocks as 1024 x 18, both ports read
    // ------------------------------------------------------------------------
    // Port A reads slots 0 and 2 and writes in phase 2, port B reads slots
    // 1 and 3 and serves the bus read in phase 2, whose data no lookup
    // takes. A lookup in the crossing of a write may return either entry,
    // so read-during-write is left undefined, which keeps the table in two
    // blocks instead of a copy per read port.
    (* no_rw_check *) logic [ENTRY_W-1:0] table_mem [1024];

    initial begin
        if (TABLE_FILE != "")
            $readmemh(TABLE_FILE, table_mem);
    end

    logic               write_pending = '0;
    logic [9:0]         write_addr    = '0;
    logic [ENTRY_W-1:0] write_data    = '0;
    logic               write_now;
    logic [9:0]         addr_a;
    logic [9:0]         addr_b;
    logic [ENTRY_W-1:0] data_a        = '0;
    logic [ENTRY_W-1:0] data_b        = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (table_wr.we && table_wr.addr[23:10] == TABLE_PAGE) begin
            write_pending <= 1'b1;
            write_addr    <= table_wr.addr[9:0];
            write_data    <= table_wr.data[ENTRY_W-1:0];
        end else if (phase == 2'd2) begin
            write_pending <= 1'b0;
        end
    end

    assign write_now = phase == 2'd2 && write_pending && !rst;

    // Bus read
    logic       read_pending = '0;
    logic [9:0] read_addr    = '0;
    logic       read_now;
    logic       read_done    = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else if (table_rd.re && table_rd.addr[23:10] == TABLE_PAGE) begin
            read_pending <= 1'b1;
            read_addr    <= table_rd.addr[9:0];
        end else if (phase == 2'd2) begin
            read_pending <= 1'b0;
        end
    end

    assign read_now = phase == 2'd2 && read_pending && !rst;

    always_comb begin
        case (phase)
            2'd0:    begin addr_a = field[0][10:1];     addr_b = field[1][10:1];     end
            2'd1:    begin addr_a = late_addr[0];       addr_b = late_addr[1];       end
            default: begin addr_a = write_addr;         addr_b = read_addr;          end
        endcase
    end

    always_ff @(posedge clk) begin
        if (write_now)
            table_mem[addr_a] <= write_data;
        data_a <= table_mem[addr_a];
    end

    always_ff @(posedge clk)
        data_b <= table_mem[addr_b];

    // The answer is zero outside its strobe, so the core can OR the planes
    always_ff @(posedge clk) begin
        read_done <= read_now;
        rvalid    <= read_done;
        rdata     <= read_done ? 32'(data_b) : '0;
    end

    // ------------------------------------------------------------------------
    // Hit stream: slots 0 and 1 at phase 0, slots 2 and 3 at phase 1
    // ------------------------------------------------------------------------
    logic [ENTRY_W-1:0] look [NSLOT];
    logic [1:0]         phase_pipe [LATENCY];
    logic [11:0]        bc_pipe    [LATENCY];
    logic [2:0]         misses;

    initial begin
        for (int i = 0; i < NSLOT; i++) look[i] = '0;
        for (int i = 0; i < LATENCY; i++) phase_pipe[i] = '0;
        for (int i = 0; i < LATENCY; i++) bc_pipe[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (phase == 2'd1) begin
            look[0] <= data_a;
            look[1] <= data_b;
        end
        if (phase == 2'd2) begin
            look[2] <= data_a;
            look[3] <= data_b;
        end
    end

    function automatic hit_t hit_of(input logic [ENTRY_W-1:0] entry, input logic use_slot);
        hit_t result;
        result.valid = use_slot && entry[ENTRY_W-1];
        result.road  = entry[SLOPE_W +: ROAD_W];
        result.slope = entry[SLOPE_W-1:0];
        return result;
    endfunction

    always_comb begin
        misses = '0;
        if (phase == 2'd2)
            misses = 3'(present[0] && !look[0][ENTRY_W-1]) + 3'(present[1] && !look[1][ENTRY_W-1]);
        else if (phase == 2'd0)
            misses = 3'(present[2] && !look[2][ENTRY_W-1]) + 3'(present[3] && !look[3][ENTRY_W-1]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hit[0]       <= '0;
            hit[1]       <= '0;
            out_of_range <= '0;
        end else begin
            case (phase)
                2'd2: begin
                    hit[0] <= hit_of(look[0], present[0]);
                    hit[1] <= hit_of(look[1], present[1]);
                end
                2'd0: begin
                    hit[0] <= hit_of(look[2], present[2]);
                    hit[1] <= hit_of(look[3], present[3]);
                end
                default: begin
                    hit[0] <= {1'b0, hit[0][$bits(hit_t)-2:0]};
                    hit[1] <= {1'b0, hit[1][$bits(hit_t)-2:0]};
                end
            endcase
            out_of_range <= out_of_range + 32'(misses);
        end
    end

    always_ff @(posedge clk) begin
        phase_pipe[0] <= phase;
        bc_pipe[0]    <= bc;
        for (int i = 1; i < LATENCY; i++) begin
            phase_pipe[i] <= phase_pipe[i - 1];
            bc_pipe[i]    <= bc_pipe[i - 1];
        end
    end

    assign out_phase = phase_pipe[LATENCY - 1];
    assign out_bc    = bc_pipe[LATENCY - 1];

endmodule

`default_nettype wire
