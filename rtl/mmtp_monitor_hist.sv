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

    // Count enable a cycle ahead, shared clear, each bin held for three
    // cycles, and bus read in tick 1
    input  logic               counting_next,
    input  logic               clear_we,
    input  logic [BIN_W-1:0]   clear_bin,
    input  logic [BIN_W-1:0]   read_bin,
    input  logic               read_en,
    output logic [COUNT_W-1:0] read_data = '0,

    output logic               lost = '0
);

    // ------------------------------------------------------------------------
    // Count enable
    // ------------------------------------------------------------------------
    // Every block registers its own copy from the next value of the enable,
    // so the copy equals the enable of the monitor. The process is kept,
    // because Yosys would merge the copies into one net across the die.
    logic counting = '0;

    (* keep *) always_ff @(posedge clk)
        counting <= counting_next;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Tick 0 reads both hit bins, one per port, tick 1 reads the bus bin on
    // port A, and tick 2 writes both results. A hit of the next crossing is
    // read after that write, so no forwarding is needed. While clearing, no
    // hits come and port B writes zero in tick 2 to the bin seen in tick 1.
    logic [1:0] tick = '0;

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
    logic [1:0]       valid;
    logic [BIN_W-1:0] bin_a  = '0;
    logic [BIN_W-1:0] bin_b  = '0;
    logic [1:0]       step_a = '0;
    logic             use_b  = '0;

    assign valid = counting ? hit_valid : 2'b00;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_a <= '0;
            use_b  <= 1'b0;
        end else if (start) begin
            bin_a <= hit_bin[0];
            bin_b <= hit_bin[1];
            if (valid == 2'b11 && hit_bin[0] == hit_bin[1]) begin
                step_a <= 2'd2;
                use_b  <= 1'b0;
            end else begin
                step_a <= {1'b0, valid[0]};
                use_b  <= valid[1];
            end
        end else if (tick == 2'd2) begin
            step_a <= '0;
            use_b  <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && start && tick != 2'd2 && (step_a != '0 || use_b))
            $error("mmtp_monitor_hist: start with hits in flight");
    end
`endif

    // ------------------------------------------------------------------------
    // Block, both ports read and write
    // ------------------------------------------------------------------------
    // A read in tick 0 leaves the output registers in tick 2. A port reads
    // in tick 2 only when it writes, because the other port may write the
    // same bin then. The reset of port B in tick 1 zeroes its output for
    // the clear.
    logic [BIN_W-1:0]   addr_a;
    logic [BIN_W-1:0]   addr_b;
    logic               write_a;
    logic               write_b;
    logic [COUNT_W-1:0] held_a;
    logic [COUNT_W-1:0] held_b;
    logic [COUNT_W:0]   sum_a;
    logic [COUNT_W:0]   sum_b;
    logic               clearing = '0;
    logic [BIN_W-1:0]   clear_at = '0;
    logic [COUNT_W-1:0] read_raw = '0;

    assign addr_a = tick == 2'd1 ? read_bin : bin_a;
    assign addr_b = clearing ? clear_at : bin_b;

    mmtp_monitor_ram counts (
        .clk    (clk),
        .ce_a   (tick != 2'd2 || write_a),
        .we_a   (write_a),
        .rst_a  (1'b0),
        .addr_a (addr_a),
        .din_a  (sum_a[COUNT_W-1:0]),
        .dout_a (held_a),
        .ce_b   (tick == 2'd0 || write_b),
        .we_b   (write_b),
        .rst_b  (tick == 2'd1 && clear_we),
        .addr_b (addr_b),
        .din_b  (sum_b[COUNT_W-1:0]),
        .dout_b (held_b)
    );

    // ------------------------------------------------------------------------
    // Saturating increments
    // ------------------------------------------------------------------------
    // A sum that carries out of the bin is not written, which keeps a bin at
    // full scale without a compare before the adder. Two hits on one bin
    // read it on both ports, and when 2 does not fit, port B writes the bin
    // plus one instead, which reaches full scale or is not written.
    always_ff @(posedge clk) begin
        if (tick == 2'd1)
            clear_at <= clear_bin;
        if (tick == 2'd0)
            read_raw <= held_a;
    end

    always_ff @(posedge clk) begin
        if (rst)
            clearing <= 1'b0;
        else if (tick == 2'd1)
            clearing <= clear_we;
    end

    assign sum_a   = {1'b0, held_a} + (COUNT_W + 1)'(step_a);
    assign sum_b   = {1'b0, held_b} + (COUNT_W + 1)'(!clearing);
    assign write_a = tick == 2'd2 && step_a != '0 && !sum_a[COUNT_W];
    assign write_b = tick == 2'd2
                  && (clearing || ((use_b || (step_a == 2'd2 && sum_a[COUNT_W])) && !sum_b[COUNT_W]));

    always_ff @(posedge clk) begin
        if (rst)
            lost <= 1'b0;
        else
            lost <= tick == 2'd2 && ((step_a != '0 && sum_a[COUNT_W]) || (use_b && sum_b[COUNT_W]));
    end

    // Zero unless enabled, so that the reads of all blocks can be ORed
    always_ff @(posedge clk) begin
        if (!read_en)
            read_data <= '0;
        else
            read_data <= read_raw;
    end

endmodule

`default_nettype wire
