// ----------------------------------------------------------------------------
// mmtp_monitor_hist.sv  Saturating histogram block, two hits per crossing
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_monitor_hist #(
    parameter int BIN_W   = 10,
    parameter int COUNT_W = 18
) (
    input  wire                clk,
    input  wire                rst,

    // Hits, taken with start, at most one start per three cycles
    input  logic               start,
    input  logic [1:0]         hit_valid,
    input  logic [BIN_W-1:0]   hit_bin [2],

    // Shared clear, each bin held for three cycles, and bus read in tick 1
    input  logic               clear_we,
    input  logic [BIN_W-1:0]   clear_bin,
    input  logic [BIN_W-1:0]   read_bin,
    input  logic               read_en,
    output logic [COUNT_W-1:0] read_data,

    output logic               lost
);

    localparam logic [COUNT_W-1:0] FULL = '1;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Tick 0 reads both hit bins, one per port, tick 1 reads the bus bin on
    // port A, and tick 2 writes both results. A hit of the next crossing is
    // read after that write, so no forwarding is needed. While clearing, no
    // hits come and port B writes zero in tick 2 to the bin seen in tick 1.
    logic [1:0] tick;

    always_ff @(posedge clk) begin
        if (rst)
            tick <= 2'd0;
        else if (start || tick == 2'd2)
            tick <= 2'd0;
        else
            tick <= tick + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Hits of the crossing
    // ------------------------------------------------------------------------
    // Hit 0 goes to port A and hit 1 to port B. Two hits on one bin go
    // through port A as one increment of 2.
    logic [BIN_W-1:0] bin_a;
    logic [BIN_W-1:0] bin_b;
    logic [1:0]       step_a;
    logic             use_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_a <= '0;
            use_b  <= 1'b0;
        end else if (start) begin
            bin_a <= hit_bin[0];
            bin_b <= hit_bin[1];
            if (hit_valid == 2'b11 && hit_bin[0] == hit_bin[1]) begin
                step_a <= 2'd2;
                use_b  <= 1'b0;
            end else begin
                step_a <= {1'b0, hit_valid[0]};
                use_b  <= hit_valid[1];
            end
        end else if (tick == 2'd2) begin
            step_a <= '0;
            use_b  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Block, both ports read and write
    // ------------------------------------------------------------------------
    // The ports never touch one bin in the same cycle, so read-during-write
    // is left undefined
    (* no_rw_check *) logic [COUNT_W-1:0] counts [2**BIN_W];

    logic [BIN_W-1:0]   addr_a;
    logic [BIN_W-1:0]   addr_b;
    logic               write_a;
    logic               write_b;
    logic [COUNT_W-1:0] data_a;
    logic [COUNT_W-1:0] data_b;
    logic [COUNT_W-1:0] result_a;
    logic [COUNT_W-1:0] result_b;
    logic               clearing;
    logic [BIN_W-1:0]   clear_at;

    assign addr_a  = tick == 2'd1 ? read_bin : bin_a;
    assign addr_b  = clearing ? clear_at : bin_b;
    assign write_a = tick == 2'd2 && step_a != '0;
    assign write_b = tick == 2'd2 && (use_b || clearing);

    always_ff @(posedge clk) begin
        if (write_a)
            counts[addr_a] <= result_a;
        data_a <= counts[addr_a];
    end

    always_ff @(posedge clk) begin
        if (write_b)
            counts[addr_b] <= result_b;
        data_b <= counts[addr_b];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && start && tick != 2'd2 && (step_a != '0 || use_b))
            $error("mmtp_monitor_hist: start with hits in flight");
    end
`endif

    // ------------------------------------------------------------------------
    // Saturating increments
    // ------------------------------------------------------------------------
    logic [COUNT_W-1:0] held_a;
    logic [COUNT_W-1:0] held_b;
    logic [1:0]         room_a;
    logic               room_b;
    logic [1:0]         add_a;

    always_ff @(posedge clk) begin
        if (tick == 2'd1) begin
            held_a   <= data_a;
            held_b   <= clear_we ? '0 : data_b;
            clear_at <= clear_bin;
        end
    end

    // Zero unless enabled, so that the reads of all blocks can be ORed
    always_ff @(posedge clk) begin
        if (!read_en)
            read_data <= '0;
        else if (tick == 2'd2)
            read_data <= data_a;
    end

    // Room left below full scale, 0, 1 or 2 and more
    assign room_a = held_a == FULL ? 2'd0 : held_a == FULL - 1'b1 ? 2'd1 : 2'd2;
    assign room_b = held_b != FULL;
    assign add_a  = step_a > room_a ? room_a : step_a;

    assign result_a = held_a + COUNT_W'(add_a);
    assign result_b = held_b + COUNT_W'(use_b && room_b);

    always_ff @(posedge clk) begin
        if (rst)
            clearing <= 1'b0;
        else if (tick == 2'd1)
            clearing <= clear_we;
    end

    always_ff @(posedge clk) begin
        if (rst)
            lost <= 1'b0;
        else
            lost <= tick == 2'd2 && (step_a > room_a || (use_b && !room_b));
    end

endmodule

`default_nettype wire
