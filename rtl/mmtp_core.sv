// ----------------------------------------------------------------------------
// mmtp_core.sv  Trigger core at 120 MHz with its fixed schedule
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_core
    import mmtp_pkg::*;
#(
    parameter        TABLE_DIR     = "build/tables",
    parameter bit    IO_CELLS      = 1'b1,
    parameter int    RX_ORBIT_WAIT = 16384
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          strobe,
    input  wire          ttc_bcr,
    input  wire          ttc_ecr,
    input  wire          ttc_l1a,

    // Receive sides
    input  wire  [31:0]  link_rx,
    input  wire          rxl_eclk,
    input  wire          rxl_sclk,
    input  wire  [3:0]   rxl_rst,
    input  wire          rxr_eclk,
    input  wire          rxr_sclk,
    input  wire  [3:0]   rxr_rst,

    // Configuration, core domain
    input  trig_cfg_t    trig_cfg,
    input  logic [7:0]   plane_enable,
    input  logic [11:0]  bcr_offset,
    input  logic         trigger_enable,
    input  logic [1:0]   tx_marker_tick,
    input  logic [3:0]   mask_bad,
    input  logic [7:0]   unmask_good,
    input  table_wr_t    table_wr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  table_rd_t    table_rd,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  table_rdata,
    output logic         table_rvalid,

    // Crossing clock state, asynchronous
    input  wire          clock_lost,
    input  wire          ref_local,

    // Transmitter
    output logic         tx_marker,
    output logic [2:0]   tx_count,
    output logic         out_we    = '0,
    output logic [2:0]   out_addr  = '0,
    output logic [111:0] out_words = {IDLE_WORD, IDLE_WORD},

    // Status
    output logic         trigger_running,
    output logic         datapath_live,

    // Timing inputs, sampled with BCR
    output logic         tap_cross_stb = '0,
    output logic         tap_ttc_stb   = '0,
    output logic         tap_bcr       = '0,
    output logic         tap_ecr       = '0,
    output logic         tap_l1a       = '0,
    output logic [11:0]  tap_bc        = '0,
    output logic         tap_running   = '0,

    // Accepted frames, once per crossing
    output logic                        tap_frame_stb,
    output logic [11:0]                 tap_frame_bc,
    output logic [NPLANE-1:0]           tap_frame_ok,
    output logic [NPLANE*FRAME_W-1:0]   tap_frames,

    // Output words as written to the transmit buffer, once per crossing
    output logic         tap_word_stb,
    output logic [11:0]  tap_word_bc = '0,
    output logic [111:0] tap_words,

    // Monitoring
    output logic [NPLANE*32-1:0]        mon_good,
    output logic [NPLANE*32-1:0]        mon_bad,
    output logic [NPLANE*32-1:0]        mon_tags,
    output logic [NPLANE*32-1:0]        mon_realigns,
    output logic [NPLANE*32-1:0]        mon_parity,
    output logic [NPLANE*32-1:0]        mon_range,
    output logic [NPLANE-1:0]           mon_masked,
    output logic [NPLANE-1:0]           mon_aligned,
    output logic [NQUARTER*8-1:0]       mon_overflow,
    output logic [1:0]                  mon_fit_phase,
    output logic [NQUARTER*$bits(fit_t)-1:0] mon_fits,
    output logic [NQUARTER-1:0]         mon_fit_cut,
    output logic                        mon_lost,

    // Receiver alignment, receive domains
    output logic [NPLANE*NLANE*7-1:0]   rx_delay_tap,
    output logic [NPLANE*NLANE*4-1:0]   rx_word_offset
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Ticks count from the crossing edge of the frame's crossing. The unit
    // latencies repeat the LATENCY localparams of the units and are checked
    // against them when a simulation starts.
    localparam int RX_READ_CROSSINGS = 4;
    localparam int RX_LATENCY        = 3;
    localparam int TRANSLATE_LATENCY = 3;
    localparam int FINDER_LATENCY    = 12;
    localparam int FITTER_LATENCY    = 15;
    localparam int FITTER_HIT_LAG    = 1;
    localparam int SELECT_LATENCY    = 6;
    localparam int OUTPUT_CROSSINGS  = 20;

    localparam int FRAME_TICK      = 3 * RX_READ_CROSSINGS + RX_LATENCY;
    localparam int HIT_TICK        = FRAME_TICK + TRANSLATE_LATENCY;
    localparam int ROAD_TICK       = HIT_TICK + FINDER_LATENCY;
    localparam int FIT_TICK        = ROAD_TICK + FITTER_LATENCY;
    localparam int WRITE_TICK      = FIT_TICK + SELECT_LATENCY;
    localparam int WRITE_CROSSINGS = WRITE_TICK / 3;
    localparam int PAD_CROSSINGS   = OUTPUT_CROSSINGS - WRITE_CROSSINGS;
    localparam int HISTORY         = WRITE_CROSSINGS;

    // The transmitter loads a crossing's words as early as 35.7 ns before
    // they are due, which takes a padding of three crossings, and its
    // buffer holds eight
    if (FIT_TICK % 3 != 0 || WRITE_TICK % 3 != 0 || PAD_CROSSINGS < 3 || PAD_CROSSINGS > 7)
    begin : g_bad_schedule
        $error("mmtp_core: schedule does not fit the output buffer");
    end

    // ------------------------------------------------------------------------
    // Tick phase from the 40 MHz strobe
    // ------------------------------------------------------------------------
    // The strobe rises 4.17 ns after the crossing edge. It clocks a toggle on
    // the primary clock network, so the toggle changes with the same insertion
    // delay as the core clock and is first seen changed by the edge that
    // starts tick 1. Sampled as data, the strobe would arrive over general
    // routing a tick late on some placements.
    //
    // The phase and the crossing count of the transmit marker start from their
    // configuration values and no reset touches them. A core reset therefore
    // leaves the marker in crossings of the same parity, and the transmit
    // divider accepted before the reset stays valid.
    /* verilator lint_off PROCASSINIT */
    logic       strobe_toggle = 1'b0;
    logic       strobe_q      = 1'b0;
    logic       strobe_last   = 1'b0;
    logic [1:0] phase       = 2'd0;
    logic [2:0] count       = 3'd0;
    logic       marker      = 1'b0;
    logic [2:0] marker_count = 3'd0;
    /* verilator lint_on PROCASSINIT */
    logic       strobe_rise;
    logic [1:0] phase_next;
    logic       phase_found = '0;

    always_ff @(posedge strobe)
        strobe_toggle <= !strobe_toggle;

    always_ff @(posedge clk) begin
        strobe_q    <= strobe_toggle;
        strobe_last <= strobe_q;
    end

    assign strobe_rise = strobe_q != strobe_last;
    assign phase_next  = strobe_rise ? 2'd2 : phase == 2'(TICKS - 1) ? 2'd0 : phase + 2'd1;

    // The core's own phase and hold are kept like the unit copies below.
    // Without the keep, synthesis merges each of them into the copy of
    // plane 1, and that copy then drives the crossing-number line and the
    // output write enable across the die as well.
    (* keep *) always_ff @(posedge clk)
        phase <= phase_next;

    always_ff @(posedge clk) begin
        if (rst)
            phase_found <= 1'b0;
        else if (strobe_rise)
            phase_found <= 1'b1;
    end

    // The datapath starts at the first crossing edge after the phase is known
    logic live_rst = 1'b1;

    (* keep *) always_ff @(posedge clk) begin
        if (rst || !phase_found)
            live_rst <= 1'b1;
        else if (phase_next == 2'd0)
            live_rst <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Local copies of the hold and the phase
    // ------------------------------------------------------------------------
    // Every unit takes the hold and its tick phase from its own flip-flops,
    // which are copies of live_rst and of the phase with the same D logic.
    // They are kept, because synthesis would otherwise merge the copies and
    // the logic behind them into one LUT driving units across the die.
    logic [NPLANE-1:0]   live_plane     = '1;
    logic [NPLANE-1:0]   live_translate = '1;
    logic [NQUARTER-1:0] live_fit       = '1;
    logic                live_finder    = 1'b1;
    logic                live_store     = 1'b1;
    logic                live_select    = 1'b1;
    logic                live_tap       = 1'b1;
    logic                live_status    = 1'b1;
    logic [1:0]          phase_plane [NPLANE];

    for (genvar p = 0; p < NPLANE; p++) begin : g_plane_copy
        (* keep *) always_ff @(posedge clk) begin
            if (rst || !phase_found)
                live_plane[p] <= 1'b1;
            else if (phase_next == 2'd0)
                live_plane[p] <= 1'b0;
        end

        (* keep *) always_ff @(posedge clk) begin
            if (rst || !phase_found)
                live_translate[p] <= 1'b1;
            else if (phase_next == 2'd0)
                live_translate[p] <= 1'b0;
        end

        /* verilator lint_off PROCASSINIT */
        (* keep *) logic [1:0] phase_copy = 2'd0;
        /* verilator lint_on PROCASSINIT */

        (* keep *) always_ff @(posedge clk)
            phase_copy <= phase_next;

        assign phase_plane[p] = phase_copy;
    end

    for (genvar q = 0; q < NQUARTER; q++) begin : g_fit_copy
        (* keep *) always_ff @(posedge clk) begin
            if (rst || !phase_found)
                live_fit[q] <= 1'b1;
            else if (phase_next == 2'd0)
                live_fit[q] <= 1'b0;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        if (rst || !phase_found) begin
            live_finder <= 1'b1;
            live_store  <= 1'b1;
            live_select <= 1'b1;
            live_tap    <= 1'b1;
            live_status <= 1'b1;
        end else if (phase_next == 2'd0) begin
            live_finder <= 1'b0;
            live_store  <= 1'b0;
            live_select <= 1'b0;
            live_tap    <= 1'b0;
            live_status <= 1'b0;
        end
    end

    assign datapath_live = !live_status;

    // The finder, the store, the fitters and the selection take their phase
    // from a line that delays the phase by the latencies of the units ahead
    // of them. The line has no reset, as the unit pipelines, and a
    // simulation check compares every copy with the phase the unit before
    // it sends. Its stages are kept and declared one per generate block,
    // because unkept they merge with the phase pipelines of the first plane,
    // the finder and the first fitter, and a unit copy would feed the line.
    localparam int HIT_DELAY  = RX_LATENCY + TRANSLATE_LATENCY;
    localparam int ROAD_DELAY = HIT_DELAY + FINDER_LATENCY;
    localparam int FIT_DELAY  = ROAD_DELAY + FITTER_LATENCY;

    logic [1:0] phase_line [FIT_DELAY];
    logic [1:0] phase_finder  = '0;
    logic [1:0] phase_store   = '0;
    logic [1:0] phase_fit [NQUARTER];
    logic [1:0] phase_select  = '0;
    logic [1:0] phase_monitor = '0;

    assign phase_line[0] = phase;

    for (genvar k = 1; k < FIT_DELAY; k++) begin : g_phase_line
        (* keep *) logic [1:0] stage = '0;

        (* keep *) always_ff @(posedge clk)
            stage <= phase_line[k - 1];

        assign phase_line[k] = stage;
    end

    (* keep *) always_ff @(posedge clk) begin
        phase_finder  <= phase_line[HIT_DELAY - 1];
        phase_store   <= phase_line[HIT_DELAY - 1];
        phase_select  <= phase_line[FIT_DELAY - 1];
        phase_monitor <= phase_line[FIT_DELAY - 1];
    end

    // The copy is declared in the generate block, because synthesis turns a
    // register array into memory and drops the keep
    for (genvar q = 0; q < NQUARTER; q++) begin : g_fit_phase
        (* keep *) logic [1:0] phase_copy = '0;

        (* keep *) always_ff @(posedge clk)
            phase_copy <= phase_line[ROAD_DELAY - 1];

        assign phase_fit[q] = phase_copy;
    end

    // ------------------------------------------------------------------------
    // Crossing clock state
    // ------------------------------------------------------------------------
    logic lost_seen;
    logic local_seen;

    mmtp_sync_bit #(.WIDTH(2), .STAGES(2), .RESET_VALUE(2'b11)) state_sync (
        .clk (clk),
        .rst (rst),
        .d   ({clock_lost, ref_local}),
        .q   ({lost_seen, local_seen})
    );

    // ------------------------------------------------------------------------
    // BCR, sampled by the edge that starts tick 1
    // ------------------------------------------------------------------------
    (* async_reg = "true" *) logic bcr_meta       = '0;
    (* async_reg = "true" *) logic bcr_sync       = '0;
    (* async_reg = "true" *) logic [1:0] ttc_meta = '0;
    (* async_reg = "true" *) logic [1:0] ttc_sync = '0;

    always_ff @(posedge clk) begin
        bcr_meta <= ttc_bcr;
        bcr_sync <= bcr_meta;
        ttc_meta <= {ttc_l1a, ttc_ecr};
        ttc_sync <= ttc_meta;
    end

    // ------------------------------------------------------------------------
    // Crossing counter, trigger enable and their delay line
    // ------------------------------------------------------------------------
    // Entry i of the line holds the number and trigger state of crossing
    // c - 1 - i during crossing c. Buffers are read at numbers from this line
    // only.
    //
    // With BCR_OFFSET above 0 the counter wraps to 0 after the orbit length
    // measured between the last two BCRs, so that it passes 0 in the
    // concentrators' BCR crossing when the BCR is sampled BCR_OFFSET
    // crossings after it. The length is 4,096 until two BCRs have been seen.
    // With BCR_OFFSET 0 the BCR itself loads 0 in that crossing, and the
    // counter wraps only at 4,096, so a change of orbit length is numbered
    // correctly.
    logic [11:0] number_line [HISTORY];
    logic        run_line    [HISTORY];
    logic        running               = '0;
    logic        run_now;
    logic [11:0] number_next;
    logic [11:0] orbit_last            = '1;
    logic [11:0] since_bcr             = '0;
    logic        bcr_seen              = '0;
    logic        at_last               = '0;

    always_ff @(posedge clk) begin
        at_last <= number_line[0] >= orbit_last && bcr_offset != '0;
        if (live_rst) begin
            orbit_last <= '1;
            since_bcr  <= '0;
            bcr_seen   <= 1'b0;
        end else if (phase == 2'd2) begin
            if (bcr_sync) begin
                since_bcr <= '0;
                bcr_seen  <= 1'b1;
                if (bcr_seen)
                    orbit_last <= since_bcr;
            end else if (since_bcr != '1) begin
                since_bcr <= since_bcr + 12'd1;
            end
        end
    end

    assign number_next = bcr_sync ? bcr_offset : at_last ? 12'd0 : number_line[0] + 12'd1;

    initial begin
        for (int i = 0; i < HISTORY; i++) number_line[i] = '0;
        for (int i = 0; i < HISTORY; i++) run_line[i] = '0;
    end

    always_comb begin
        run_now = running;
        if (bcr_sync)
            run_now = trigger_enable;
        if (lost_seen || local_seen)
            run_now = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (live_rst) begin
            running <= 1'b0;
            for (int i = 0; i < HISTORY; i++) begin
                number_line[i] <= '0;
                run_line[i]    <= 1'b0;
            end
        end else begin
            if (lost_seen || local_seen)
                running <= 1'b0;
            if (phase == 2'd2) begin
                running        <= run_now;
                run_line[0]    <= run_now;
                number_line[0] <= number_next;
                for (int i = 1; i < HISTORY; i++) begin
                    run_line[i]    <= run_line[i - 1];
                    number_line[i] <= number_line[i - 1];
                end
            end
        end
    end

    assign trigger_running = running;

    // ------------------------------------------------------------------------
    // Transmit marker
    // ------------------------------------------------------------------------
    // The marker is sent in crossings with an even count, at the tick in
    // TX_MARKER_TICK. It also runs while the core is held, so the transmitter
    // keeps its measurement through a core reset.
    //
    // The count of the next marker is loaded at tick 2 of the odd crossing
    // before it, so it is steady from 16.7 ns before to 25 ns after a marker
    // of either legal tick. The transmitter samples it at most 7.1 ns after
    // the marker arrives, so the margin does not rest on the marker and count
    // routes being alike.
    logic [2:0] count_next;

    assign count_next = phase == 2'd2 ? count + 3'd1 : count;

    always_ff @(posedge clk) begin
        count  <= count_next;
        marker <= !count_next[0] && phase_next == tx_marker_tick;
        if (count_next[0] && phase_next == 2'd2)
            marker_count <= count_next + 3'd1;
    end

    assign tx_marker = marker;
    assign tx_count  = marker_count;

    // ------------------------------------------------------------------------
    // Plane receivers
    // ------------------------------------------------------------------------
    logic [1:0]         plane_phase [NPLANE];
    logic [11:0]        plane_bc    [NPLANE];
    logic [FRAME_W-1:0] plane_frame [NPLANE];
    logic [NPLANE-1:0]  plane_ok;
    logic [11:0]        read_bc;

    assign read_bc = number_line[RX_READ_CROSSINGS - 1];

    logic [NPLANE-1:0]  plane_aligned;
    logic [NPLANE-1:0]  plane_masked;
    logic [31:0]        plane_good     [NPLANE];
    logic [31:0]        plane_bad      [NPLANE];
    logic [31:0]        plane_tags     [NPLANE];
    logic [31:0]        plane_realigns [NPLANE];

    // The per-plane arrays are declared in the generate blocks because Icarus
    // cannot connect a slice of a two-dimensional array to a port
    for (genvar p = 0; p < NPLANE; p++) begin : g_plane
        logic [6:0] tap    [NLANE];
        logic [3:0] offset [NLANE];

        for (genvar l = 0; l < NLANE; l++) begin : g_lane
            assign rx_delay_tap[7 * (NLANE * p + l) +: 7]   = tap[l];
            assign rx_word_offset[4 * (NLANE * p + l) +: 4] = offset[l];
        end

        assign tap_frames[FRAME_W * p +: FRAME_W] = plane_frame[p];
        assign mon_good[32 * p +: 32]     = plane_good[p];
        assign mon_bad[32 * p +: 32]      = plane_bad[p];
        assign mon_tags[32 * p +: 32]     = plane_tags[p];
        assign mon_realigns[32 * p +: 32] = plane_realigns[p];

        mmtp_plane_rx #(
            .IO_CELLS   (IO_CELLS),
            .ORBIT_WAIT (RX_ORBIT_WAIT)
        ) u_plane (
            .eclk           (p < 4 ? rxl_eclk : rxr_eclk),
            .sclk           (p < 4 ? rxl_sclk : rxr_sclk),
            .rx_rst         (p < 4 ? rxl_rst[p % 4] : rxr_rst[p % 4]),
            .lane           (link_rx[NLANE * p +: NLANE]),
            .clk            (clk),
            .rst            (live_plane[p]),
            .phase          (phase_plane[p]),
            .read_bc        (read_bc),
            .plane_enable   (plane_enable[p] && !lost_seen),
            .mask_bad       (mask_bad),
            .unmask_good    (unmask_good),
            .out_phase      (plane_phase[p]),
            .out_bc         (plane_bc[p]),
            .frame          (plane_frame[p]),
            .frame_ok       (plane_ok[p]),
            .aligned        (plane_aligned[p]),
            .masked         (plane_masked[p]),
            .delay_tap      (tap),
            .word_offset    (offset),
            .good_frames    (plane_good[p]),
            .bad_frames     (plane_bad[p]),
            .tag_mismatches (plane_tags[p]),
            .realigns       (plane_realigns[p])
        );
    end

    // ------------------------------------------------------------------------
    // Testbench probes, in the tick where the translators take the frames
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  probe_present;
    logic [11:0] probe_present_bc;
    logic        probe_present_stb;
    /* verilator lint_on UNUSEDSIGNAL */

    assign probe_present     = plane_ok;
    assign probe_present_bc  = plane_bc[0];
    assign probe_present_stb = plane_phase[0] == 2'd0 && !live_tap;

    // ------------------------------------------------------------------------
    // Translators
    // ------------------------------------------------------------------------
    logic [1:0] hit_phase [NPLANE];
    hit_t       hits      [NPLANE][2];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] hit_bc       [NPLANE];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] parity_count [NPLANE];
    logic [31:0] range_count  [NPLANE];

    // Table read-back, each plane answers its own page
    logic [31:0] trans_rdata;
    logic        trans_rvalid;
    logic [31:0] plane_rdata  [NPLANE];
    logic        plane_rvalid [NPLANE];

    always_comb begin
        trans_rdata  = '0;
        trans_rvalid = 1'b0;
        for (int p = 0; p < NPLANE; p++) begin
            trans_rdata  = trans_rdata | plane_rdata[p];
            trans_rvalid = trans_rvalid || plane_rvalid[p];
        end
    end

    for (genvar p = 0; p < NPLANE; p++) begin : g_translate
        localparam logic [7:0] DIGIT = 8'h31 + 8'(p);

        hit_t plane_hits [2];

        assign mon_parity[32 * p +: 32] = parity_count[p];
        assign mon_range[32 * p +: 32]  = range_count[p];

        assign hits[p][0] = plane_hits[0];
        assign hits[p][1] = plane_hits[1];

        mmtp_hit_translator #(
            .PLANE      (p + 1),
            .TABLE_FILE ({TABLE_DIR, "/trans_p", DIGIT, ".hex"})
        ) u_translator (
            .clk           (clk),
            .rst           (live_translate[p]),
            .phase         (plane_phase[p]),
            .bc            (plane_bc[p]),
            .frame         (plane_frame[p]),
            .frame_ok      (plane_ok[p]),
            .table_wr      (table_wr),
            .table_rd      (table_rd),
            .rdata         (plane_rdata[p]),
            .rvalid        (plane_rvalid[p]),
            .out_phase     (hit_phase[p]),
            .out_bc        (hit_bc[p]),
            .hit           (plane_hits),
            .parity_errors (parity_count[p]),
            .out_of_range  (range_count[p])
        );
    end

    // ------------------------------------------------------------------------
    // Road finder and road hit store
    // ------------------------------------------------------------------------
    logic [1:0]                     road_phase;
    road_sel_t                      roads [NQUARTER];
    logic [ROAD_W+2*ROAD_SHIFT+2:0] cur   [NPLANE][NSLOT];
    logic [ROAD_W+2*ROAD_SHIFT+2:0] prev  [NPLANE][NSLOT];

    logic [7:0]         overflow_count [NQUARTER];

    mmtp_road_finder u_finder (
        .clk            (clk),
        .rst            (live_finder),
        .cfg            (trig_cfg),
        .in_phase       (phase_finder),
        .hit_in         (hits),
        .out_phase      (road_phase),
        .sel_out        (roads),
        .overflow_count (overflow_count)
    );

    mmtp_hit_store #(
        .DELAY (FINDER_LATENCY + FITTER_HIT_LAG)
    ) u_store (
        .clk         (clk),
        .rst         (live_store),
        .in_phase    (phase_store),
        .hit_in      (hits),
        .cur         (cur),
        .prev        (prev)
    );

    // ------------------------------------------------------------------------
    // Fitters
    // ------------------------------------------------------------------------
    logic [1:0]  fit_phase  [NQUARTER];
    fit_t        fits       [NQUARTER];
    logic        fit_cut    [NQUARTER];

    // Only fitter 0 answers table reads, the others hold the same tables.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] fit_rdata  [NQUARTER];
    logic        fit_rvalid [NQUARTER];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar q = 0; q < NQUARTER; q++) begin : g_fit
        mmtp_track_fitter #(
            .COEF_INIT ({TABLE_DIR, "/coef.hex"}),
            .KT_INIT   ({TABLE_DIR, "/kt.hex"}),
            .ROI_INIT  ({TABLE_DIR, "/roi.hex"})
        ) u_fitter (
            .clk          (clk),
            .rst          (live_fit[q]),
            .cfg          (trig_cfg),
            .table_wr     (table_wr),
            .table_rd     (table_rd),
            .in_phase     (phase_fit[q]),
            .next_phase   (phase_line[ROAD_DELAY - 1]),
            .road_in      (roads[q]),
            .cur          (cur),
            .prev         (prev),
            .out_phase    (fit_phase[q]),
            .fit_out      (fits[q]),
            .fit_cut      (fit_cut[q]),
            .table_rdata  (fit_rdata[q]),
            .table_rvalid (fit_rvalid[q])
        );
    end

    // ------------------------------------------------------------------------
    // Candidate selection
    // ------------------------------------------------------------------------
    logic [1:0]         word_phase;
    logic [FRAME_W-1:0] words [2];

    logic [11:0]        word_bc;

    mmtp_cand_select u_select (
        .clk       (clk),
        .rst       (live_select),
        .in_phase  (phase_select),
        .in_bc     (number_line[FIT_TICK / 3 - 1]),
        .fit_in    (fits),
        .out_phase (word_phase),
        .out_bc    (word_bc),
        .word      (words)
    );

    // ------------------------------------------------------------------------
    // Output crossing buffer write
    // ------------------------------------------------------------------------
    // Each crossing's words are stored at the count of the crossing in which
    // they must leave the pins, and carry idle words unless the trigger ran
    // in the crossing of their frames.
    logic written_run;

    assign written_run = run_line[WRITE_CROSSINGS - 1];

    always_ff @(posedge clk) begin
        out_we    <= !live_rst && word_phase == 2'd0;
        out_addr  <= count + 3'(PAD_CROSSINGS);
        out_words <= written_run ? {words[1], words[0]} : {IDLE_WORD, IDLE_WORD};
    end

    // ------------------------------------------------------------------------
    // Readout and monitoring taps
    // ------------------------------------------------------------------------
    // The timing inputs go out in the tick where the counter takes BCR, the
    // frames in the tick where the translators take them, and the words with
    // their write into the transmit buffer. The crossing strobe runs through
    // a datapath hold, so the readout rows keep step with the crossings.
    always_ff @(posedge clk) begin
        tap_cross_stb <= phase == 2'd2;
        tap_ttc_stb <= !live_tap && phase == 2'd2;
        tap_bcr     <= bcr_sync;
        {tap_l1a, tap_ecr} <= ttc_sync;
        tap_bc      <= number_next;
        tap_running <= run_now;
        tap_word_bc <= word_bc;
    end

    assign tap_frame_stb = probe_present_stb;
    assign tap_frame_bc  = plane_bc[0];
    assign tap_frame_ok  = plane_ok;
    assign tap_word_stb  = out_we;
    assign tap_words     = out_words;

    for (genvar q = 0; q < NQUARTER; q++) begin : g_mon_quarter
        assign mon_overflow[8 * q +: 8]                    = overflow_count[q];
        assign mon_fits[$bits(fit_t) * q +: $bits(fit_t)] = fits[q];
        assign mon_fit_cut[q]                              = fit_cut[q];
    end

    assign mon_masked    = plane_masked;
    assign mon_aligned   = plane_aligned;
    assign mon_fit_phase = phase_monitor;
    assign mon_lost      = lost_seen;

    // ------------------------------------------------------------------------
    // Table reads
    // ------------------------------------------------------------------------
    assign table_rdata  = fit_rdata[0] | trans_rdata;
    assign table_rvalid = fit_rvalid[0] | trans_rvalid;

    // ------------------------------------------------------------------------
    // Latency check against the units
    // ------------------------------------------------------------------------
`ifndef SYNTHESIS
    initial begin
        if (g_plane[0].u_plane.buffer.LATENCY != RX_LATENCY
                || g_translate[0].u_translator.LATENCY != TRANSLATE_LATENCY
                || u_finder.LATENCY != FINDER_LATENCY
                || g_fit[0].u_fitter.LATENCY != FITTER_LATENCY
                || g_fit[0].u_fitter.HIT_LAG != FITTER_HIT_LAG
                || u_select.LATENCY != SELECT_LATENCY)
            $fatal(1, "mmtp_core: unit latencies differ from the schedule");
    end

    // Phase copies against the phase of the unit before
    always @(posedge clk) begin
        if (!$isunknown(hit_phase[0]) && !$isunknown(phase_finder)
                && (phase_finder != hit_phase[0] || phase_store != hit_phase[0]))
            $fatal(1, "mmtp_core: hit phase copy differs from the translators");
        for (int q = 0; q < NQUARTER; q++)
            if (!$isunknown(road_phase) && !$isunknown(phase_fit[q]) && phase_fit[q] != road_phase)
                $fatal(1, "mmtp_core: road phase copy differs from the finder");
        if (!$isunknown(fit_phase[0]) && !$isunknown(phase_select)
                && (phase_select != fit_phase[0] || phase_monitor != fit_phase[0]))
            $fatal(1, "mmtp_core: fit phase copy differs from the fitters");
        for (int p = 0; p < NPLANE; p++)
            if (phase_plane[p] != phase || live_plane[p] != live_rst || live_translate[p] != live_rst)
                $fatal(1, "mmtp_core: plane copy differs from the core");
        if (live_fit != {NQUARTER{live_rst}}
                || {live_finder, live_store, live_select, live_tap, live_status} != {5{live_rst}})
            $fatal(1, "mmtp_core: hold copy differs from the core");
    end
`endif

endmodule

`default_nettype wire
