// ----------------------------------------------------------------------------
// mmtp_track_fitter.sv  Track fitter of one quarter
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_track_fitter
    import mmtp_pkg::*;
#(
    parameter COEF_INIT = "",
    parameter KT_INIT   = "",
    parameter ROI_INIT  = ""
) (
    input  wire logic                           clk,
    input  wire logic                           rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire trig_cfg_t                      cfg,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire table_wr_t                      table_wr,
    input  wire table_rd_t                      table_rd,

    input  wire logic [1:0]                     in_phase,
    input  wire logic [1:0]                     next_phase,
    input  wire road_sel_t                      road_in,
    input  wire logic [ROAD_W+2*ROAD_SHIFT+2:0] cur  [NPLANE][NSLOT],
    input  wire logic [ROAD_W+2*ROAD_SHIFT+2:0] prev [NPLANE][NSLOT],

    output logic [1:0]                          out_phase,
    output fit_t                                fit_out = '0,
    output logic                                fit_cut = '0,

    output logic [31:0]                         table_rdata  = '0,
    output logic                                table_rvalid = '0
);

    localparam int LATENCY = 15;

    // The hit store must present crossing N one tick after the road of phase 0.
    /* verilator lint_off UNUSEDPARAM */
    localparam int HIT_LAG = 1;
    /* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------------
    // Widths from the slope code
    // ------------------------------------------------------------------------
    // A road is 2^ROAD_SHIFT codes of 2^-(ROAD_SHIFT + 11) rad, and DT is kept
    // in units of 2^-18 rad. Slopes are carried as x = S - centre(R) up to the
    // averages and as b = S - B_MID into the multipliers, where B_MID is the
    // middle of the code range, so that b fits the signed 18-bit operand.
    localparam int SCALE_W   = ROAD_SHIFT + 11;
    localparam int DT_SHIFT  = SCALE_W - 2;
    localparam int IDX_SHIFT = ROAD_SHIFT + 4;
    localparam int Y_SHIFT   = ROAD_SHIFT + 3;
    localparam int X_SHIFT   = ROAD_SHIFT - 2;
    localparam int MULT_W    = 17;
    localparam int CAND_W    = ROAD_W + 2 * ROAD_SHIFT + 3;
    localparam int KEY_X_W   = 2 + ROAD_SHIFT;
    localparam int KEY_S_W   = 4 + ROAD_SHIFT;
    localparam int XP_W      = KEY_X_W + 1;
    localparam int XS_W      = KEY_S_W + 1;
    localparam int B_W       = ROAD_W + ROAD_SHIFT;
    localparam int B_MID     = SLOPE_BASE + (NROAD << (ROAD_SHIFT - 1));
    localparam int K_W       = 20;
    localparam int PAIR_W    = 39;
    localparam int FIT_SUM_W = 40;
    localparam int MEAN_W    = XS_W + 1;
    localparam int THIRD_W   = XP_W + 2 + 17;
    localparam int D_W       = DT_SHIFT + 15;
    localparam int DT_HIGH_W = D_W + 1;
    localparam int DT_W      = 32;

    if (SLOPE_W - ROAD_SHIFT != 10 || SLOPE_BASE % (1 << ROAD_SHIFT) != 0
            || B_W != 18 || B_MID != 3 << 16 || DT_SHIFT != 18) begin : g_bad_code
        $error("mmtp_track_fitter: slope code layout not supported");
    end

    // ------------------------------------------------------------------------
    // Static configuration
    // ------------------------------------------------------------------------
    logic [1:0]         window_x   = '0;
    logic [3:0]         window_s   = '0;
    logic signed [12:0] limit_high = '0;
    logic signed [12:0] limit_low  = '0;

    always_ff @(posedge clk) begin
        window_x   <= cfg.w_prec;
        window_s   <= cfg.w_stereo;
        limit_high <= 13'(cfg.dt_limit);
        limit_low  <= -13'(cfg.dt_limit);
    end

    // ------------------------------------------------------------------------
    // Table writes and reads
    // ------------------------------------------------------------------------
    // A write is held and performed in the next phase-2 tick. The bus must
    // leave a crossing between writes, or the later write replaces the held one.
    // A read is held the same way and uses the write port of its block in a
    // phase-2 tick without a write, or at once in reset, so lookups are never
    // delayed and a read pending across a reset is still answered.
    //
    // The held requests are kept in every fitter. The four fitters see the
    // same bus, so synthesis would merge them and build one set of write
    // enables in the middle of the die for all four tables.
    /* verilator lint_off UNUSEDSIGNAL */
    table_wr_t write_hold = '0;
    table_rd_t read_hold  = '0;
    /* verilator lint_on UNUSEDSIGNAL */
    logic      write_pending = '0;

    // The read state starts from its initial value and no reset touches it
    /* verilator lint_off PROCASSINIT */
    logic       read_pending = 1'b0;
    logic [2:0] read_step    = '0;
    /* verilator lint_on PROCASSINIT */

    wire logic coef_page = table_rd.addr[23:7] == 17'h00400;
    wire logic kt_page   = table_rd.addr[23:6] == 18'h00804;
    wire logic roi_page  = table_rd.addr[23:12] == 12'h021;

    (* keep *) always_ff @(posedge clk) begin
        if (table_wr.we) begin
            write_hold    <= table_wr;
            write_pending <= 1'b1;
        end else if (in_phase == 2'd2) begin
            write_pending <= 1'b0;
        end
        if (rst)
            write_pending <= 1'b0;
    end

    // The write enables are decoded a tick ahead from the next state of the
    // held write and registered, because the shift words and the three
    // tables are spread over the die. next_phase is the phase line one stage
    // ahead of in_phase, so the write keeps its phase-2 tick.
    logic [23:0] address_next;
    logic        pending_next;
    logic        write_next;
    logic        write_now = '0;
    logic        coef_we   = '0;
    logic        kt_we     = '0;
    logic        roi_we    = '0;
    logic [15:0] shift_we  = '0;

    always_comb begin
        address_next = table_wr.we ? table_wr.addr : write_hold.addr;
        pending_next = !rst && (table_wr.we || (write_pending && in_phase != 2'd2));
        write_next   = pending_next && next_phase == 2'd2;
    end

    (* keep *) always_ff @(posedge clk) begin
        write_now <= write_next;
        coef_we   <= write_next && address_next[23:7] == 17'h00400;
        kt_we     <= write_next && address_next[23:6] == 18'h00804;
        roi_we    <= write_next && address_next[23:12] == 12'h021;
    end

    // Only word 8 m + 4 of a mask holds a shift, one enable per word
    (* keep *) always_ff @(posedge clk)
        for (int m = 0; m < 16; m++)
            shift_we[m] <= write_next && address_next[23:7] == 17'h00400
                           && address_next[6:0] == 7'(8 * m + 4);

    wire logic read_now  = read_pending && !write_now && (in_phase == 2'd2 || rst);

    (* keep *) always_ff @(posedge clk) begin
        if (table_rd.re && (coef_page || kt_page || roi_page)) begin
            read_hold    <= table_rd;
            read_pending <= 1'b1;
        end else if (read_now) begin
            read_pending <= 1'b0;
        end
    end

    wire logic [11:0] port_addr = write_now ? write_hold.addr[11:0] : read_hold.addr[11:0];

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------
    // Each coefficient K(m, i) has its own block holding the whole image, read
    // at 8 m + i, so that the four are read in one tick. The shift F(m) is
    // kept in registers, the unread words drop out in synthesis. Block 0
    // also answers the bus on its write port.
    logic [3:0]       precision_mask_t3;
    logic [3:0][17:0] coef_read_t4 = '0;
    logic [17:0]      coef_bus     = '0;

    for (genvar i = 0; i < 4; i++) begin : g_coef
        (* ram_style = "block", no_rw_check *) logic [17:0] mem [128];

        initial
            if (COEF_INIT != "") $readmemh(COEF_INIT, mem);

        if (i == 0) begin : g_port
            always_ff @(posedge clk) begin
                if (coef_we)
                    mem[port_addr[6:0]] <= write_hold.data[17:0];
                coef_bus <= mem[port_addr[6:0]];
            end
        end else begin : g_write
            always_ff @(posedge clk)
                if (coef_we)
                    mem[write_hold.addr[6:0]] <= write_hold.data[17:0];
        end

        always_ff @(posedge clk)
            coef_read_t4[i] <= mem[{precision_mask_t3, 3'(i)}];
    end

    (* ram_style = "logic" *)                logic [17:0] shift_mem [128];
    (* ram_style = "block", no_rw_check *)   logic [16:0] kt_mem    [64];
    (* ram_style = "block", no_rw_check *)   logic [7:0]  roi_mem   [4096];

    logic [16:0] kt_bus     = '0;
    logic [7:0]  roi_bus    = '0;
    logic [17:0] coef_bus_q = '0;
    logic [16:0] kt_bus_q   = '0;
    logic [7:0]  roi_bus_q  = '0;

    initial begin
        if (COEF_INIT != "") $readmemh(COEF_INIT, shift_mem);
        if (KT_INIT != "")   $readmemh(KT_INIT, kt_mem);
        if (ROI_INIT != "")  $readmemh(ROI_INIT, roi_mem);
    end

    always_ff @(posedge clk)
        for (int m = 0; m < 16; m++)
            if (shift_we[m])
                shift_mem[8 * m + 4] <= write_hold.data[17:0];

    always_ff @(posedge clk) begin
        if (kt_we)
            kt_mem[port_addr[5:0]] <= write_hold.data[16:0];
        kt_bus <= kt_mem[port_addr[5:0]];
    end

    always_ff @(posedge clk) begin
        if (roi_we)
            roi_mem[port_addr] <= write_hold.data[7:0];
        roi_bus <= roi_mem[port_addr];
    end

    // ------------------------------------------------------------------------
    // Read answer
    // ------------------------------------------------------------------------
    // The data is zero outside the valid strobe, so that the core can merge
    // the answers of its units with an OR. Words 8 m + 5 to 8 m + 7 of the
    // coefficient page hold nothing and read as zero, and the shift reads as
    // the five bits the fitter uses.

    always_ff @(posedge clk) begin
        read_step    <= {read_step[1:0], read_now};
        table_rvalid <= read_step[2];
        coef_bus_q   <= coef_bus;
        kt_bus_q     <= kt_bus;
        roi_bus_q    <= roi_bus;

        if (!read_step[2])
            table_rdata <= '0;
        else if (read_hold.addr[23:12] == 12'h021)
            table_rdata <= 32'(roi_bus_q);
        else if (read_hold.addr[8])
            table_rdata <= 32'(kt_bus_q);
        else if (!read_hold.addr[2])
            table_rdata <= 32'($signed(coef_bus_q));
        else if (read_hold.addr[1:0] == 2'd0)
            table_rdata <= 32'(coef_bus_q[4:0]);
        else
            table_rdata <= '0;
    end

    // ------------------------------------------------------------------------
    // Road control along the pipeline
    // ------------------------------------------------------------------------
    logic [1:0]        phase_pipe [1:LATENCY];
    logic              valid_pipe [1:LATENCY];
    logic [ROAD_W-1:0] road_pipe  [1:LATENCY];

    initial begin
        for (int i = 1; i <= LATENCY; i++) phase_pipe[i] = '0;
        for (int i = 1; i <= LATENCY; i++) valid_pipe[i] = '0;
        for (int i = 1; i <= LATENCY; i++) road_pipe[i] = '0;
    end

    always_ff @(posedge clk) begin
        phase_pipe[1] <= in_phase;
        valid_pipe[1] <= road_in.valid && !rst;
        road_pipe[1]  <= road_in.road;
        for (int t = 2; t <= LATENCY; t++) begin
            phase_pipe[t] <= phase_pipe[t - 1];
            valid_pipe[t] <= valid_pipe[t - 1] && !rst;
            road_pipe[t]  <= road_pipe[t - 1];
        end
    end

    assign out_phase = phase_pipe[LATENCY];

    // ------------------------------------------------------------------------
    // Ticks 0 to 4: hit selection
    // ------------------------------------------------------------------------
    logic                 hit_t3   [NPLANE];
    logic                 below_t5 [NPLANE];
    logic [KEY_S_W-1:0]   key_t5   [NPLANE];

    for (genvar p = 0; p < NPLANE; p++) begin : g_plane
        logic [CAND_W-1:0] cand [2 * NSLOT];

        for (genvar n = 0; n < NSLOT; n++) begin : g_slot
            assign cand[n]         = cur[p][n];
            assign cand[NSLOT + n] = prev[p][n];
        end

        if (PLANE_IS_X[p]) begin : g_x
            logic [KEY_X_W-1:0] key;

            mmtp_fit_select #(.WINDOW_W(2)) select (
                .clk      (clk),
                .rst      (rst),
                .road_in  (road_in),
                .window   (window_x),
                .cand     (cand),
                .hit_t3   (hit_t3[p]),
                .key_t5   (key),
                .below_t5 (below_t5[p])
            );

            assign key_t5[p] = KEY_S_W'(key);
        end else begin : g_s
            mmtp_fit_select #(.WINDOW_W(4)) select (
                .clk      (clk),
                .rst      (rst),
                .road_in  (road_in),
                .window   (window_s),
                .cand     (cand),
                .hit_t3   (hit_t3[p]),
                .key_t5   (key_t5[p]),
                .below_t5 (below_t5[p])
            );
        end
    end

    assign precision_mask_t3 = {hit_t3[7], hit_t3[6], hit_t3[1], hit_t3[0]};

    logic [7:0] mask_t4 = '0, mask_t5 = '0;

    always_ff @(posedge clk) begin
        for (int p = 0; p < NPLANE; p++)
            mask_t4[p] <= hit_t3[p];
        mask_t5 <= mask_t4;
    end

    // Fields carried to the cut, shifted at the end of the file
    logic [7:0] mask_pipe    [6:14];
    logic       fit_ok_pipe  [10:14];
    logic [4:0] shift_pipe   [6:10];
    logic [9:0] slope10_pipe [11:14];

    initial begin
        for (int i = 6; i <= 14; i++) mask_pipe[i] = '0;
        for (int i = 10; i <= 14; i++) fit_ok_pipe[i] = '0;
        for (int i = 6; i <= 10; i++) shift_pipe[i] = '0;
        for (int i = 11; i <= 14; i++) slope10_pipe[i] = '0;
    end

    // ------------------------------------------------------------------------
    // Tick 4: coefficients of the planes with a hit, shift
    // ------------------------------------------------------------------------
    // The coefficient of a plane without a hit is cleared, so that it drops
    // out of the sum of K below whatever the table holds there.
    logic signed [17:0] coef_t5 [4];
    logic [4:0]         shift_t5    = '0;

    initial
        for (int i = 0; i < 4; i++) coef_t5[i] = '0;

    always_ff @(posedge clk) begin
        logic [3:0] present;

        present = {mask_t4[7], mask_t4[6], mask_t4[1], mask_t4[0]};
        for (int i = 0; i < 4; i++)
            coef_t5[i] <= present[i] ? coef_read_t4[i] : '0;
        shift_t5 <= shift_mem[{present, 3'd4}][4:0];
    end

    // ------------------------------------------------------------------------
    // Tick 5: slopes relative to the road centre
    // ------------------------------------------------------------------------
    logic signed [XS_W-1:0] x_t6 [NPLANE];
    logic signed [17:0]     coef_t6 [4];
    logic signed [K_W-1:0]  coef_pair_t6 [2];
    logic [2:0]             count_x_t6 = '0;
    logic                   two_u_t6   = '0, two_v_t6 = '0, both_uv_t6 = '0;

    initial begin
        for (int i = 0; i < NPLANE; i++) x_t6[i] = '0;
        for (int i = 0; i < 4; i++) coef_t6[i] = '0;
        for (int i = 0; i < 2; i++) coef_pair_t6[i] = '0;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < NPLANE; p++) begin
            logic signed [XS_W-1:0] distance;

            distance = $signed({1'b0, key_t5[p]});
            if (!mask_t5[p])
                x_t6[p] <= '0;
            else
                x_t6[p] <= below_t5[p] ? -distance : distance;
        end

        for (int i = 0; i < 4; i++)
            coef_t6[i] <= coef_t5[i];
        coef_pair_t6[0] <= K_W'(coef_t5[0]) + K_W'(coef_t5[1]);
        coef_pair_t6[1] <= K_W'(coef_t5[2]) + K_W'(coef_t5[3]);

        count_x_t6 <= 3'(mask_t5[0]) + 3'(mask_t5[1]) + 3'(mask_t5[6]) + 3'(mask_t5[7]);
        two_u_t6   <= mask_t5[2] && mask_t5[4];
        two_v_t6   <= mask_t5[3] && mask_t5[5];
        both_uv_t6 <= (mask_t5[2] || mask_t5[4]) && (mask_t5[3] || mask_t5[5]);
    end

    // ------------------------------------------------------------------------
    // Tick 6: multiplier operands, partial sums
    // ------------------------------------------------------------------------
    // b = 512 R + 256 + x - B_MID, where the offset flips the top road bit.
    logic signed [B_W-1:0]    b_t7 [4];
    logic signed [17:0]       coef_t7 [4];
    logic signed [K_W-1:0]    coef_sum_t7 = '0;
    logic signed [XP_W:0]     sum_x12_t7  = '0, sum_x78_t7 = '0;
    logic signed [XS_W:0]     sum_u_t7    = '0, sum_v_t7 = '0;
    logic [2:0]               count_x_t7  = '0;
    logic                     two_u_t7    = '0, two_v_t7 = '0, both_uv_t7 = '0;

    initial begin
        for (int i = 0; i < 4; i++) b_t7[i] = '0;
        for (int i = 0; i < 4; i++) coef_t7[i] = '0;
    end

    always_ff @(posedge clk) begin
        logic signed [B_W-1:0] centre;
        int                    plane [4];

        plane  = '{0, 1, 6, 7};
        centre = $signed({~road_pipe[6][ROAD_W-1], road_pipe[6][ROAD_W-2:0], 1'b1, (ROAD_SHIFT - 1)'(0)});
        for (int i = 0; i < 4; i++)
            b_t7[i] <= centre + B_W'(x_t6[plane[i]]);

        for (int i = 0; i < 4; i++)
            coef_t7[i] <= coef_t6[i];
        coef_sum_t7 <= coef_pair_t6[0] + coef_pair_t6[1];

        sum_x12_t7 <= (XP_W + 1)'(x_t6[0]) + (XP_W + 1)'(x_t6[1]);
        sum_x78_t7 <= (XP_W + 1)'(x_t6[6]) + (XP_W + 1)'(x_t6[7]);
        sum_u_t7   <= (XS_W + 1)'(x_t6[2]) + (XS_W + 1)'(x_t6[4]);
        sum_v_t7   <= (XS_W + 1)'(x_t6[3]) + (XS_W + 1)'(x_t6[5]);

        count_x_t7 <= count_x_t6;
        two_u_t7   <= two_u_t6;
        two_v_t7   <= two_v_t6;
        both_uv_t7 <= both_uv_t6;
    end

    // ------------------------------------------------------------------------
    // Tick 7: local fit products, precision sums, stereo averages
    // ------------------------------------------------------------------------
    // The products miss B_MID times the sum of K, which is 3 K << 16 and
    // joins the first pair sum. RECIP(3) multiplies the two precision pair
    // sums in multipliers of their own, which saves the tick of their sum
    // on the way to MX.
    logic signed [35:0]        product_t8 [4];
    logic signed [K_W+1:0]     coef_term_t8    = '0;
    logic signed [THIRD_W-1:0] third_t8 [2];
    logic signed [XP_W+1:0]    sum_x_t8        = '0;
    logic signed [MEAN_W-1:0]  mean_u_t8       = '0, mean_v_t8 = '0;
    logic [2:0]                count_x_t8      = '0;
    logic                      both_uv_t8      = '0;
    logic signed [SLOPE_W:0]   third_offset_t8 = '0;

    initial begin
        for (int i = 0; i < 4; i++) product_t8[i] = '0;
        for (int i = 0; i < 2; i++) third_t8[i] = '0;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            product_t8[i] <= coef_t7[i] * b_t7[i];
        coef_term_t8 <= (K_W + 2)'(coef_sum_t7) + ((K_W + 2)'(coef_sum_t7) <<< 1);

        third_t8[0] <= sum_x12_t7 * $signed(THIRD_W'(21845));
        third_t8[1] <= sum_x78_t7 * $signed(THIRD_W'(21845));
        sum_x_t8    <= (XP_W + 2)'(sum_x12_t7) + (XP_W + 2)'(sum_x78_t7);
        mean_u_t8   <= two_u_t7 ? MEAN_W'((sum_u_t7 + (XS_W + 1)'(2'sd1)) >>> 1) : MEAN_W'(sum_u_t7);
        mean_v_t8   <= two_v_t7 ? MEAN_W'((sum_v_t7 + (XS_W + 1)'(2'sd1)) >>> 1) : MEAN_W'(sum_v_t7);
        count_x_t8  <= count_x_t7;
        both_uv_t8  <= both_uv_t7;

        // 32768 - centre(R)
        third_offset_t8 <= (SLOPE_W + 1)'(32768) - (SLOPE_W + 1)'({road_pipe[7], 1'b1, (ROAD_SHIFT - 1)'(0)})
                         - (SLOPE_W + 1)'(SLOPE_BASE);
    end

    // ------------------------------------------------------------------------
    // Tick 8: product pairs, MX relative to the centre, stereo difference
    // ------------------------------------------------------------------------
    // For three hits the sum of S times 21845 is 65535 centre + 21845 SX, so
    // MX = centre + (21845 SX + 32768 - centre) >>> 16. Three-operand sums
    // pass one level of 3:2 compression, so that one carry chain is left.
    function automatic logic [PAIR_W-1:0] add3(input logic [PAIR_W-1:0] a,
                                               input logic [PAIR_W-1:0] b,
                                               input logic [PAIR_W-1:0] c);
        logic [PAIR_W-1:0] sum_bits;
        logic [PAIR_W-1:0] carry_bits;

        sum_bits   = a ^ b ^ c;
        carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
        return sum_bits + carry_bits;
    endfunction

    logic signed [PAIR_W-1:0]  pair_sum_t9 [2];
    logic signed [XP_W:0]      mx_offset_t9   = '0;
    logic                      fit_ok_t9      = '0;
    logic signed [MEAN_W:0]    xd_t9          = '0;
    logic [SLOPE_W-1:0]        centre_t9      = '0;
    logic signed [SLOPE_W+2:0] centre_term_t9 = '0;

    initial
        for (int i = 0; i < 2; i++) pair_sum_t9[i] = '0;

    always_ff @(posedge clk) begin
        logic signed [PAIR_W-1:0] third_sum;
        logic signed [XP_W:0]     mean_even;

        pair_sum_t9[0] <= add3(PAIR_W'(product_t8[0]), PAIR_W'(product_t8[1]),
                               PAIR_W'(coef_term_t8) << 16);
        pair_sum_t9[1] <= PAIR_W'(product_t8[2]) + PAIR_W'(product_t8[3]);

        third_sum = add3(PAIR_W'(third_t8[0]), PAIR_W'(third_t8[1]), PAIR_W'(third_offset_t8));
        mean_even = (count_x_t8 == 3'd2) ? (XP_W + 1)'((sum_x_t8 + (XP_W + 2)'(2'sd1)) >>> 1)
                                         : (XP_W + 1)'((sum_x_t8 + (XP_W + 2)'(3'sd2)) >>> 2);
        mx_offset_t9 <= (count_x_t8 == 3'd3) ? (XP_W + 1)'(third_sum >>> 16) : mean_even;
        fit_ok_t9    <= count_x_t8 >= 3'd2;

        xd_t9 <= both_uv_t8 ? (MEAN_W + 1)'(mean_u_t8) - (MEAN_W + 1)'(mean_v_t8) : '0;

        centre_t9      <= SLOPE_W'({road_pipe[8], 1'b1, (ROAD_SHIFT - 1)'(0)}) + SLOPE_W'(SLOPE_BASE);
        centre_term_t9 <= (SLOPE_W + 3)'(1 - 2 * SLOPE_BASE)
                        - $signed({2'b0, road_pipe[8], 1'b1, ROAD_SHIFT'(0)});
    end

    // ------------------------------------------------------------------------
    // Tick 9: local fit sum, MX, 1 - 2 MX, KT read, XI
    // ------------------------------------------------------------------------
    // 1 - 2 MX = (1 - 2 centre) - 2 (MX - centre). KT is read from MX before
    // its register and passes two fabric registers on the way to the
    // multiplier, as D does.
    logic signed [FIT_SUM_W-1:0] fit_sum_t10 = '0;
    logic [SLOPE_W-1:0]          mx_t10      = '0;
    logic signed [SLOPE_W+2:0]   mx_term_t10 = '0;
    logic [16:0]                 kt_read_t10 = '0;
    logic [5:0]                  xi_t10      = '0;

    wire logic [SLOPE_W-1:0] mx_t9 = centre_t9 + SLOPE_W'(mx_offset_t9);

    always_ff @(posedge clk) begin
        logic signed [MEAN_W:0] x_bin;

        fit_sum_t10 <= FIT_SUM_W'(pair_sum_t9[0]) + FIT_SUM_W'(pair_sum_t9[1]);
        mx_t10      <= mx_t9;
        mx_term_t10 <= centre_term_t9 - ((SLOPE_W + 3)'(mx_offset_t9) <<< 1);
        kt_read_t10 <= kt_mem[6'(mx_t9 >> IDX_SHIFT)];

        x_bin = (xd_t9 >>> X_SHIFT) + (MEAN_W + 1)'(7'sd32);
        if (x_bin[MEAN_W])
            xi_t10 <= 6'd0;
        else if (|x_bin[MEAN_W-1:6])
            xi_t10 <= 6'd63;
        else
            xi_t10 <= x_bin[5:0];
    end

    // ------------------------------------------------------------------------
    // Tick 10: rounding shift, ROI address
    // ------------------------------------------------------------------------
    // ML - MX = ((2 sum >>> F) + 1 - 2 MX) >>> 1, which also holds for F = 0.
    logic signed [FIT_SUM_W:0] shifted_t11  = '0;
    logic signed [SLOPE_W+2:0] mx_term_t11  = '0;
    logic [16:0]               kt_t11       = '0;
    logic [11:0]               roi_addr_t11 = '0;

    always_ff @(posedge clk) begin
        logic [6:0] y_code;

        shifted_t11 <= $signed({fit_sum_t10, 1'b0}) >>> shift_pipe[10];
        mx_term_t11 <= mx_term_t10;
        kt_t11      <= kt_read_t10;

        y_code = 7'(mx_t10 >> Y_SHIFT);
        roi_addr_t11 <= {(y_code < 7'd16) ? 6'd0 : (y_code > 7'd79) ? 6'd63 : 6'(y_code - 7'd16),
                         xi_t10};
    end

    always_ff @(posedge clk)
        slope10_pipe[11] <= 10'(mx_t10 >> ROAD_SHIFT);

    // ------------------------------------------------------------------------
    // Tick 11: D = ML - MX saturated to D_W bits, ROI read
    // ------------------------------------------------------------------------
    // A shifted sum beyond D_W bits means |D| >= 2^(DT_SHIFT + 12), and then D
    // is replaced by a value of the same sign that still gives |DT| >= 4096
    // for any nonzero KT. The cut and every passing DT are unchanged.
    logic signed [D_W-1:0] diff_t12    = '0;
    logic [16:0]           kt_high_t12 = '0;
    logic [16:0]           kt_low_t12  = '0;
    logic [7:0]            roi_t12     = '0;

    always_ff @(posedge clk) begin
        logic signed [D_W-1:0] diff;

        diff = D_W'((($bits(shifted_t11) + 1)'(shifted_t11) + ($bits(shifted_t11) + 1)'(mx_term_t11))
                    >>> 1);
        if (shifted_t11[FIT_SUM_W:D_W-1] == '0 || shifted_t11[FIT_SUM_W:D_W-1] == '1)
            diff_t12 <= diff;
        else
            diff_t12 <= {shifted_t11[FIT_SUM_W], {(D_W - 1){!shifted_t11[FIT_SUM_W]}}};

        roi_t12 <= roi_mem[roi_addr_t11];
    end

    // Each multiplier gets its own KT register, kept so that synthesis does
    // not merge them into one placed between the two blocks.
    (* keep *) always_ff @(posedge clk) begin
        kt_high_t12 <= kt_t11;
        kt_low_t12  <= kt_t11;
    end

    // ------------------------------------------------------------------------
    // Tick 12: D * KT in two multipliers
    // ------------------------------------------------------------------------
    localparam int LOW_KEEP = 17;

    logic signed [DT_HIGH_W-1:0] dt_high_t13 = '0;
    logic [33:LOW_KEEP]          dt_low_t13  = '0;
    logic [7:0]                  roi_t13     = '0;

    always_ff @(posedge clk) begin
        dt_high_t13 <= $signed(diff_t12[D_W-1:MULT_W]) * $signed({1'b0, kt_high_t12});
        dt_low_t13  <= (34 - LOW_KEEP)'((34'(diff_t12[MULT_W-1:0]) * 34'(kt_low_t12)) >> LOW_KEEP);
        roi_t13     <= roi_t12;
    end

    // ------------------------------------------------------------------------
    // Tick 13: DT = (D * KT + 2^(DT_SHIFT - 1)) >>> DT_SHIFT
    // ------------------------------------------------------------------------
    // With D * KT = 2^17 high + low and low >= 0, the rounding constant only
    // carries into the high part, so one addition is left.
    localparam int DT_SUM_W = DT_HIGH_W + 3;

    logic signed [DT_W-1:0] dt_t14  = '0;
    logic [7:0]             roi_t14 = '0;

    always_ff @(posedge clk) begin
        dt_t14  <= DT_W'((DT_SUM_W'($signed({dt_high_t13, 1'b1}))
                        + DT_SUM_W'({dt_low_t13[33:17], 1'b1})) >>> 2);
        roi_t14 <= roi_t13;
    end

    // ------------------------------------------------------------------------
    // Tick 14: cut and output fields
    // ------------------------------------------------------------------------
    // Every DT that can pass fits 13 bits, so the cut compares 13 bits once
    // the upper bits are known to be a sign extension. The fields are only
    // meaningful with valid.
    always_ff @(posedge clk) begin
        logic               in_range;
        logic               pass;
        logic signed [12:0] short_dt;
        logic [11:0]        magnitude;
        logic [8:0]         rounded;

        in_range  = dt_t14[DT_W-1:12] == '0 || dt_t14[DT_W-1:12] == '1;
        short_dt  = dt_t14[12:0];
        pass      = in_range && short_dt <= limit_high && short_dt >= limit_low;
        magnitude = dt_t14[DT_W-1] ? -dt_t14[11:0] : dt_t14[11:0];
        rounded   = 9'((dt_t14[13:0] + 14'd16) >> 5);

        fit_out.valid   <= valid_pipe[14] && fit_ok_pipe[14] && pass && !rst;
        fit_out.road    <= road_pipe[14];
        fit_out.mask    <= mask_pipe[14];
        fit_out.nplanes <= 4'($countones(mask_pipe[14]));
        fit_out.abs_dt  <= magnitude;
        fit_out.slope10 <= slope10_pipe[14];
        fit_out.dt8     <= (rounded == 9'h080) ? 8'h7F : rounded[7:0];
        fit_out.roi     <= roi_t14;
        fit_cut         <= valid_pipe[14] && fit_ok_pipe[14] && !pass && !rst;
    end

    // ------------------------------------------------------------------------
    // Fields carried to the cut
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        mask_pipe[6] <= mask_t5;
        for (int t = 7; t <= 14; t++)
            mask_pipe[t] <= mask_pipe[t - 1];

        fit_ok_pipe[10] <= fit_ok_t9;
        for (int t = 11; t <= 14; t++)
            fit_ok_pipe[t] <= fit_ok_pipe[t - 1];

        shift_pipe[6] <= shift_t5;
        for (int t = 7; t <= 10; t++)
            shift_pipe[t] <= shift_pipe[t - 1];

        slope10_pipe[12] <= slope10_pipe[11];
        slope10_pipe[13] <= slope10_pipe[12];
        slope10_pipe[14] <= slope10_pipe[13];
    end

endmodule

`default_nettype wire
