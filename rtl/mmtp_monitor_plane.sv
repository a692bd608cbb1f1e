// ----------------------------------------------------------------------------
// mmtp_monitor_plane.sv  Frame decode, counter slots and histogram of a plane
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_monitor_plane
    import mmtp_pkg::*;
#(
    parameter int PLANE = 0
) (
    input  wire                clk,
    input  wire                rst,

    // Frame of the plane
    input  logic               tap_frame_stb,
    input  logic               frame_ok,
    input  logic [FRAME_W-1:0] frame,

    // Low bits of the link monitor and translator counters
    input  logic [7:0]         good,
    input  logic [7:0]         bad,
    input  logic [7:0]         tags,
    input  logic [7:0]         realigns,
    input  logic [9:0]         parity,
    input  logic [9:0]         out_of_range,
    input  logic               masked,

    // Counter block
    input  logic               copy_early,
    input  logic               tap_take,
    input  logic [6:0]         tap_slot,
    output logic [15:0]        part_now,
    output logic [15:0]        part_copy,

    // Histogram control and bus read
    input  logic               counting_next,
    input  logic               clear_we,
    input  logic [9:0]         clear_bin,
    input  logic [9:0]         read_bin,
    input  logic               read_en,
    output logic [17:0]        read_a,
    output logic [17:0]        read_b,
    output logic               lost_a,
    output logic               lost_b
);

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------
    // A hit counts when its slot is below the hit count and its parity is
    // even, the hits that the translator passes on. The strobe is kept per
    // plane, so that the histogram ticks of the planes do not merge.
    logic             frame_stb  = '0;
    logic [NSLOT-1:0] present    = '0;
    logic [9:0]       strip [NSLOT];
    logic             hit_over   = '0;
    logic             error_flag = '0;

    initial
        for (int i = 0; i < NSLOT; i++) strip[i] = '0;

    (* keep *) always_ff @(posedge clk)
        frame_stb <= tap_frame_stb && !rst;

    always_ff @(posedge clk) begin
        logic ok;
        ok = tap_frame_stb && frame_ok;
        hit_over   <= ok && frame[52];
        error_flag <= ok && frame[51];
        for (int i = 0; i < NSLOT; i++) begin
            logic [10:0] field;
            field = frame[43 - 11 * i -: 11];
            present[i] <= ok && 3'(i) < frame[55:53] && !(^field[6:0]);
            strip[i]   <= field[10:1];
        end
    end

    // ------------------------------------------------------------------------
    // Pending counts
    // ------------------------------------------------------------------------
    // Words 0 to 5 take the low bits of the unit counters, and the others
    // count here in free-running counters
    localparam int K_HIT_OVER = 6;
    localparam int K_ERROR    = 7;
    localparam int K_MASKS    = 8;
    localparam int K_HITS     = 9;

    logic       masked_last  = 1'b1;
    logic [7:0] own_hit_over = '0;
    logic [7:0] own_error    = '0;
    logic [7:0] own_masks    = '0;
    logic [9:0] own_hits     = '0;
    logic [9:0] unit_low [6];

    initial
        for (int i = 0; i < 6; i++) unit_low[i] = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            masked_last  <= 1'b1;
            own_hit_over <= '0;
            own_error    <= '0;
            own_masks    <= '0;
            own_hits     <= '0;
        end else begin
            masked_last  <= masked;
            own_hit_over <= own_hit_over + 8'(hit_over);
            own_error    <= own_error + 8'(error_flag);
            own_masks    <= own_masks + 8'(masked && !masked_last);
            own_hits     <= own_hits + 10'($countones(present));
        end
    end

    always_ff @(posedge clk) begin
        unit_low[0] <= 10'(good);
        unit_low[1] <= 10'(bad);
        unit_low[2] <= 10'(tags);
        unit_low[3] <= 10'(realigns);
        unit_low[4] <= parity;
        unit_low[5] <= out_of_range;
    end

    logic [15:0] pending [10];

    always_comb begin
        for (int k = 0; k < 6; k++)
            pending[k] = 16'(unit_low[k]);
        pending[K_HIT_OVER] = 16'(own_hit_over);
        pending[K_ERROR]    = 16'(own_error);
        pending[K_MASKS]    = 16'(own_masks);
        pending[K_HITS]     = 16'(own_hits);
    end

    // ------------------------------------------------------------------------
    // Counter slots
    // ------------------------------------------------------------------------
    mmtp_monitor_slots #(.COUNT(10), .FIRST(7'(16 * PLANE))) slots (
        .clk        (clk),
        .rst        (rst),
        .pending    (pending),
        .copy_early (copy_early),
        .tap_take   (tap_take),
        .tap_slot   (tap_slot),
        .part_now   (part_now),
        .part_copy  (part_copy)
    );

    // ------------------------------------------------------------------------
    // Strip histogram, hit slots 0 and 1 in one block, 2 and 3 in the other
    // ------------------------------------------------------------------------
    logic [9:0] strips_a [2];
    logic [9:0] strips_b [2];

    assign strips_a[0] = strip[0];
    assign strips_a[1] = strip[1];
    assign strips_b[0] = strip[2];
    assign strips_b[1] = strip[3];

    mmtp_monitor_hist slots_01 (
        .clk           (clk),
        .rst           (rst),
        .start         (frame_stb),
        .hit_valid     (present[1:0]),
        .hit_bin       (strips_a),
        .counting_next (counting_next),
        .clear_we      (clear_we),
        .clear_bin     (clear_bin),
        .read_bin      (read_bin),
        .read_en       (read_en),
        .read_data     (read_a),
        .lost          (lost_a)
    );

    mmtp_monitor_hist slots_23 (
        .clk           (clk),
        .rst           (rst),
        .start         (frame_stb),
        .hit_valid     (present[3:2]),
        .hit_bin       (strips_b),
        .counting_next (counting_next),
        .clear_we      (clear_we),
        .clear_bin     (clear_bin),
        .read_bin      (read_bin),
        .read_en       (read_en),
        .read_data     (read_b),
        .lost          (lost_b)
    );

endmodule

`default_nettype wire
