// ----------------------------------------------------------------------------
// mmtp_plane_rx.sv  Plane link receiver, four lanes
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_plane_rx
    import mmtp_pkg::*;
#(
    parameter bit IO_CELLS    = 1'b1,
    parameter int SCAN_STRIDE = 4,
    parameter int SETTLE      = 16,
    parameter int SHORT_WAIT  = 48,
    parameter int ORBIT_WAIT  = 16384,
    parameter int AGE_MAX     = 10
) (
    // Receive side
    input  wire                eclk,
    input  wire                sclk,
    input  wire                rx_rst,
    input  wire  [NLANE-1:0]   lane,

    // Core side
    input  wire                clk,
    input  wire                rst,
    input  logic [1:0]         phase,
    input  logic [11:0]        read_bc,
    input  logic               plane_enable,
    input  logic [3:0]         mask_bad,
    input  logic [7:0]         unmask_good,

    output logic [1:0]         out_phase,
    output logic [11:0]        out_bc,
    output logic [FRAME_W-1:0] frame,
    output logic               frame_ok,

    output logic               aligned,
    output logic               masked,
    output logic [6:0]         delay_tap [NLANE],
    output logic [3:0]         word_offset [NLANE],
    output logic [31:0]        good_frames,
    output logic [31:0]        bad_frames,
    output logic [31:0]        tag_mismatches,
    output logic [31:0]        realigns
);

    // read_bc = N is due at phase 0 of crossing N + 4, and frame N leaves
    // at phase 0 of crossing N + 5. Both are read by the top level.
    /* verilator lint_off UNUSEDPARAM */
    localparam int READ_DELAY = 12;
    localparam int LATENCY    = 3;
    /* verilator lint_on UNUSEDPARAM */

    localparam logic [FRAME_W-1:0] TRAINING = {14'h3F80, 14'h3FC0, 14'h3FE0, 14'h3FF0};

    localparam int TIMER_W  = $clog2(ORBIT_WAIT + 1);
    localparam int LAST_TAP = 127;
    localparam int POINTS   = LAST_TAP / SCAN_STRIDE + 1;
    localparam int POINT_W  = $clog2(POINTS);
    localparam int MAX_SKEW = 6;
    localparam int LINGER   = 32;
    localparam int GROUPS   = 8;

    // ------------------------------------------------------------------------
    // Lane datapath
    // ------------------------------------------------------------------------
    logic [NLANE-1:0] delay_loadn = '0;
    logic [NLANE-1:0] delay_move  = '0;
    logic [NLANE-1:0] delay_down  = '0;

    logic             hunt          = '0;
    logic             hunt_next;
    logic [NLANE-1:0] found;
    logic [1:0]       found_pos [NLANE];
    logic [NLANE-1:0] avail;
    logic             training_seen = '0;
    logic             pop;
    logic [LANE_W:0]  head [NLANE];
    logic [2:0]       found_ptr [NLANE];
    logic [2:0]       deskew_ptr [NLANE];
    logic [2:0]       cycle         = '0;

    initial
        for (int i = 0; i < NLANE; i++) deskew_ptr[i] = '0;

    always_ff @(posedge sclk) begin
        if (rx_rst || cycle == 3'd6)
            cycle <= '0;
        else
            cycle <= cycle + 3'd1;
    end

    // Bit position of a word end in the 28-bit cycle of seven ticks, modulo
    // one word
    function automatic logic [3:0] offset_of(input logic [2:0] tick, input logic [1:0] bit_pos);
        logic [4:0] position;
        position = {tick, 2'b11} - 5'(bit_pos);
        return position >= 5'd14 ? 4'(position - 5'd14) : 4'(position);
    endfunction

    // Lowest bit position holding a training word
    function automatic logic [1:0] lowest(input logic [3:0] hits);
        for (int j = 0; j < 4; j++)
            if (hits[j])
                return 2'(j);
        return 2'd0;
    endfunction

    for (genvar l = 0; l < NLANE; l++) begin : lane_path
        localparam logic [LANE_W-1:0] WORD = TRAINING[FRAME_W - 1 - LANE_W * l -: LANE_W];

        // Own copy of the hunt flag, to keep its fan-out local
        (* keep *) logic hunt_lane = '0;

        logic [3:0]      q;
        logic [16:0]     hist  = '0;
        logic [16:0]     hist_next;
        logic [3:0]      match = '0;
        logic [3:0]      match_next;
        logic [1:0]      match_pos;
        logic [1:0]      pos   = '0;
        logic            emit;
        logic [4:0]      fill  = 5'd4;
        logic [4:0]      fill_next;
        logic            full  = '0;
        logic [LANE_W:0] slot [4];
        logic [2:0]      wp    = '0, rp = '0;

        // Deserializer, Q0 is the earliest bit
        if (IO_CELLS) begin : io
            logic delayed;
            /* verilator lint_off UNUSEDSIGNAL */
            logic at_limit;
            /* verilator lint_on UNUSEDSIGNAL */

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (lane[l]),
                .LOADN     (delay_loadn[l]),
                .MOVE      (delay_move[l]),
                .DIRECTION (delay_down[l]),
                .Z         (delayed),
                .CFLAG     (at_limit)
            );

            IDDRX2F ddr (
                .D       (delayed),
                .SCLK    (sclk),
                .ECLK    (eclk),
                .RST     (rx_rst),
                .ALIGNWD (1'b0),
                .Q0      (q[3]),
                .Q1      (q[2]),
                .Q2      (q[1]),
                .Q3      (q[0])
            );
        end else begin : fabric
            // Out-of-context builds cannot place IOLOGIC, so a fabric shift
            // register stands in for the delay and the deserializer
            always_ff @(posedge sclk)
                q <= {q[2:0], lane[l]};
        end

        // History and the training word ending at each of the four newest
        // bit positions, compared a tick ahead
        assign hist_next = {hist[12:0], q};

        always_comb
            for (int j = 0; j < 4; j++)
                match_next[j] = hist_next[j +: LANE_W] == WORD;

        always_ff @(posedge sclk) begin
            hist      <= hist_next;
            hunt_lane <= hunt_next;
            match     <= match_next;
        end

        assign match_pos = lowest(match);

        // Gearbox: emit when 14 bits are held, or at once on a training
        // word while hunting, which sets the word boundary. The fill test
        // and the word position are registered with the fill.
        assign found[l]     = hunt_lane && (|match);
        assign found_pos[l] = match_pos;
        assign emit         = found[l] || full;
        assign fill_next    = emit ? 5'(pos) + 5'd4 : fill + 5'd4;

        always_ff @(posedge sclk) begin
            if (rx_rst) begin
                fill <= 5'd4;
                full <= 1'b0;
                pos  <= '0;
            end else begin
                fill <= fill_next;
                full <= fill_next >= 5'd14;
                pos  <= hunt_next && (|match_next) ? lowest(match_next) : 2'(fill_next - 5'd14);
            end
        end

        // Word select in two steps, by two bits and then by one. The first
        // step is kept as its own net so that neighbouring bits share it.
        (* keep *) logic [LANE_W:0] by_two;
        logic [LANE_W-1:0] word;

        always_comb begin
            for (int k = 0; k <= LANE_W; k++)
                by_two[k] = pos[1] ? hist[k + 2] : hist[k];
            for (int i = 0; i < LANE_W; i++)
                word[i] = pos[0] ? by_two[i + 1] : by_two[i];
        end

        // Deskew FIFO, read by all lanes together
        always_ff @(posedge sclk) begin
            if (emit)
                slot[wp[1:0]] <= {match[pos], word};
        end

        always_ff @(posedge sclk) begin
            if (rx_rst) begin
                wp <= '0;
                rp <= '0;
            end else begin
                if (emit)
                    wp <= wp + 3'd1;

                if (training_seen)
                    rp <= deskew_ptr[l];
                else if (pop)
                    rp <= rp + 3'd1;
            end
        end

        assign found_ptr[l] = wp;
        assign avail[l]     = wp != rp;
        assign head[l]      = slot[rp[1:0]];
    end

    // ------------------------------------------------------------------------
    // Training frame groups
    // ------------------------------------------------------------------------
    // A group opens at the first training word found and takes every lane
    // whose word ends within MAX_SKEW bits of it. Words of neighbouring
    // frames end at least 14 - MAX_SKEW bits away, also when the earliest
    // lane of the frame is missing, so continuous training cannot pair them.
    // A lane found in the closing tick beyond the group opens the next one.
    // Three lanes make a group for the delay scan, and only four for word
    // alignment, so one lane at the edge of its eye does not hide the
    // others.
    //
    // Ages count bits from the group's earliest word end to the newest bit
    // of a tick. The finds are registered first, and the closing tick and
    // the position limit of that tick are set a tick ahead.
    logic [NLANE-1:0] found_q = '0;
    logic [1:0]       pos_q    [NLANE];
    logic [3:0]       offset_q [NLANE];
    logic [2:0]       ptr_q    [NLANE];
    logic [3:0]       has_pos = '0;

    initial begin
        for (int i = 0; i < NLANE; i++) pos_q[i] = '0;
        for (int i = 0; i < NLANE; i++) offset_q[i] = '0;
        for (int i = 0; i < NLANE; i++) ptr_q[i] = '0;
    end

    always_ff @(posedge sclk) begin
        found_q <= found;
        has_pos <= '0;
        for (int l = 0; l < NLANE; l++) begin
            pos_q[l]    <= found_pos[l];
            offset_q[l] <= offset_of(cycle, found_pos[l]);
            ptr_q[l]    <= found_ptr[l];
            if (found[l])
                has_pos[found_pos[l]] <= 1'b1;
        end
    end

    logic             collecting = '0;
    logic             closing    = '0;
    logic [1:0]       limit      = '0;
    logic [3:0]       first_age  = '0;
    logic [NLANE-1:0] members    = '0;
    logic [3:0]       lane_offset [NLANE];
    logic [2:0]       lane_ptr    [NLANE];
    logic [NLANE-1:0] in_group;
    logic             opening;
    logic [1:0]       oldest_pos;
    logic [3:0]       opening_age;

    initial begin
        for (int i = 0; i < NLANE; i++) lane_offset[i] = '0;
        for (int i = 0; i < NLANE; i++) lane_ptr[i] = '0;
    end

    // Lanes found in the closing tick belong to the group from position
    // limit up; the others end later and open the next group
    always_comb begin
        for (int l = 0; l < NLANE; l++)
            in_group[l] = collecting && found_q[l] && (!closing || pos_q[l] >= limit);

        opening    = 1'b0;
        oldest_pos = 2'd0;
        for (int j = 0; j < 4; j++)
            if (has_pos[j] && (!collecting || (closing && 2'(j) < limit))) begin
                opening    = 1'b1;
                oldest_pos = 2'(j);
            end
        opening_age = 4'(oldest_pos) + 4'd4;
    end

    logic             group_done    = '0;
    logic [NLANE-1:0] group_members = '0;
    logic [3:0]       group_offset [NLANE];
    logic [2:0]       group_ptr    [NLANE];
    logic [2:0]       group_size;
    logic             group_any;
    logic             group_full;

    initial begin
        for (int i = 0; i < NLANE; i++) group_offset[i] = '0;
        for (int i = 0; i < NLANE; i++) group_ptr[i] = '0;
    end

    always_ff @(posedge sclk) begin
        if (rx_rst || !hunt) begin
            collecting <= 1'b0;
            closing    <= 1'b0;
            limit      <= '0;
            members    <= '0;
            first_age  <= '0;
            group_done <= 1'b0;
        end else begin
            group_done <= closing;
            if (collecting && !closing) begin
                members   <= members | in_group;
                first_age <= first_age + 4'd4;
                closing   <= first_age + 4'd4 >= 4'(MAX_SKEW);
                limit     <= 2'(first_age + 4'd4 - 4'(MAX_SKEW));
            end else begin
                collecting <= opening;
                members    <= '0;
                first_age  <= opening_age;
                closing    <= opening && opening_age >= 4'(MAX_SKEW);
                limit      <= 2'(opening_age - 4'(MAX_SKEW));
                for (int l = 0; l < NLANE; l++)
                    members[l] <= found_q[l] && !in_group[l];
            end
        end

        // Offset and FIFO slot of each member's training word
        group_members <= members | in_group;
        for (int l = 0; l < NLANE; l++) begin
            group_offset[l] <= in_group[l] ? offset_q[l] : lane_offset[l];
            group_ptr[l]    <= in_group[l] ? ptr_q[l] : lane_ptr[l];
            if (found_q[l]) begin
                lane_offset[l] <= offset_q[l];
                lane_ptr[l]    <= ptr_q[l];
            end
        end
    end

    always_comb begin
        group_size = '0;
        for (int l = 0; l < NLANE; l++)
            group_size = group_size + 3'(group_members[l]);
    end

    assign group_any  = group_done && group_size >= 3'd3;
    assign group_full = group_done && group_size == 3'(NLANE);

    // ------------------------------------------------------------------------
    // Frame assembly
    // ------------------------------------------------------------------------
    logic               frame_valid = '0;
    logic               frame_train = '0;
    logic               frame_first = '0;
    logic [FRAME_W-1:0] frame_rx    = '0;

    assign pop = &avail;

    // Lane 0 holds the hit count and the crossing number, and the data
    // frame of crossing 1 is flagged for the alignment check
    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            frame_valid <= 1'b0;
            frame_train <= 1'b0;
            frame_first <= 1'b0;
        end else begin
            frame_valid <= pop && !training_seen;
            frame_train <= head[0][LANE_W] && head[1][LANE_W] && head[2][LANE_W] && head[3][LANE_W];
            frame_first <= head[0][13:11] <= 3'(NSLOT) && head[0][8:2] == 7'd1;
        end
        frame_rx <= {head[0][LANE_W-1:0], head[1][LANE_W-1:0],
                     head[2][LANE_W-1:0], head[3][LANE_W-1:0]};
    end

    // ------------------------------------------------------------------------
    // Realign request from the core
    // ------------------------------------------------------------------------
    // The chain has no reset, so it always holds the core's level and a
    // reset of either side makes no request
    logic       realign_toggle;
    logic       realign_req;

    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [1:0] realign_sync = '0;
    logic realign_last = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge sclk) begin
        realign_sync <= {realign_sync[0], realign_toggle};
        realign_last <= realign_sync[1];
    end

    assign realign_req = realign_sync[1] != realign_last;

    // ------------------------------------------------------------------------
    // Delay steps
    // ------------------------------------------------------------------------
    // A step takes three ticks: the decision on the registered comparison,
    // the falling MOVE edge that steps the delay, and a tick in which the
    // comparison catches up with the new tap. LOADN returns a delay to tap
    // 0 in one go.
    logic [6:0]       tap    [NLANE];
    logic [6:0]       target [NLANE];
    logic [NLANE-1:0] need      = '0;
    logic             down      = '0;
    logic [NLANE-1:0] to_zero   = '0;
    logic [1:0]       move_step = '0;
    logic             moving;

    initial begin
        for (int i = 0; i < NLANE; i++) tap[i] = '0;
        for (int i = 0; i < NLANE; i++) target[i] = '0;
    end

    always_ff @(posedge sclk) begin
        for (int l = 0; l < NLANE; l++) begin
            need[l]    <= tap[l] != target[l];
            to_zero[l] <= target[l] == '0;
        end
    end

    assign moving = (|need) || move_step != '0;

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            move_step   <= '0;
            delay_loadn <= '0;
            delay_move  <= '0;
            delay_down  <= '0;
        end else begin
            case (move_step)
                2'd0: begin
                    for (int l = 0; l < NLANE; l++) begin
                        delay_loadn[l] <= !(to_zero[l] && need[l]);
                        delay_move[l]  <= need[l] && !to_zero[l];
                        delay_down[l]  <= down;
                    end
                    if (|need)
                        move_step <= 2'd1;
                end

                2'd1: begin
                    for (int l = 0; l < NLANE; l++) begin
                        delay_loadn[l] <= 1'b1;
                        delay_move[l]  <= 1'b0;
                    end
                    move_step <= 2'd2;
                end

                default: move_step <= '0;
            endcase
        end
    end

    // Tap count, cleared with LOADN and stepped a tick after the decision
    always_ff @(posedge sclk) begin
        for (int l = 0; l < NLANE; l++) begin
            if (rx_rst || (move_step == 2'd0 && to_zero[l] && need[l]))
                tap[l] <= '0;
            else if (move_step == 2'd1 && delay_move[l])
                tap[l] <= tap[l] + {{6{delay_down[l]}}, 1'b1};
        end
    end

    // The sequence waits on a registered copy, which follows new targets
    // after two ticks
    logic       moving_q  = '0;
    logic [1:0] move_wait = '0;

    always_ff @(posedge sclk)
        moving_q <= moving;

    // ------------------------------------------------------------------------
    // Alignment sequence
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        S_START,
        S_SWEEP,
        S_WORD,
        S_CHECK,
        S_RUN
    } state_t;

    typedef enum logic [3:0] {
        STEP_MOVE,
        STEP_SETTLE,
        STEP_HUNT,
        STEP_JUDGE,
        STEP_RUNS,
        STEP_BEST,
        STEP_PICK,
        STEP_CENTRE,
        STEP_NEXT
    } step_t;

    state_t             state       = S_START;
    step_t              step        = STEP_MOVE;
    logic [TIMER_W-1:0] timer       = '0;
    logic [5:0]         since_first = '0;
    logic               continuous  = '0;
    logic [3:0]         groups      = '0;
    logic [NLANE-1:0]   lane_good   = '0;
    logic [3:0]         lane_off [NLANE];
    logic               known;
    logic [POINT_W-1:0] point       = '0;
    logic               last_point  = '0;

    initial
        for (int i = 0; i < NLANE; i++) lane_off[i] = '0;

    // Per-lane runs of good points with one word offset, and the widest
    // common run
    logic [NLANE-1:0]   run_on       = '0;
    logic [NLANE-1:0]   continues;
    logic [POINT_W-1:0] run_start [NLANE];
    logic [3:0]         run_off   [NLANE];
    logic [NLANE-1:0]   point_good   = '0;
    logic [NLANE-1:0]   point_bad    = '0;
    logic [NLANE-1:0]   point_joins  = '0;
    logic               point_common = '0;
    logic               common_on    = '0;
    logic [POINT_W:0]   common_len   = '0;
    logic [POINT_W:0]   best_len     = '0;
    logic               better       = '0;
    logic               found_best   = '0;
    logic [NLANE-1:0]   pick_on      = '0;
    logic [POINT_W-1:0] pick_start [NLANE];
    logic [POINT_W-1:0] pick_last  [NLANE];
    logic [6:0]         centre     [NLANE];

    initial begin
        for (int i = 0; i < NLANE; i++) run_start[i] = '0;
        for (int i = 0; i < NLANE; i++) run_off[i] = '0;
        for (int i = 0; i < NLANE; i++) pick_start[i] = '0;
        for (int i = 0; i < NLANE; i++) pick_last[i] = '0;
        for (int i = 0; i < NLANE; i++) centre[i] = '0;
    end

    logic               check_count = '0;
    logic [1:0]         word_fails  = '0;
    logic [3:0]         word_offset_rx [NLANE];

    initial
        for (int i = 0; i < NLANE; i++) word_offset_rx[i] = '0;

    assign hunt_next = !rx_rst && (state == S_SWEEP || state == S_WORD) && step == STEP_HUNT;

    always_ff @(posedge sclk) begin
        hunt <= hunt_next;

        if (step != STEP_MOVE)
            move_wait <= 2'd2;
        else if (move_wait != '0)
            move_wait <= move_wait - 2'd1;
    end

    assign known = groups >= 4'd2;

    // Targets only rise during the sweep, and afterwards they only fall to
    // the lane centres or go to 0 through LOADN, so the step direction
    // follows from the state instead of a compare of tap and target
    always_ff @(posedge sclk)
        down <= state != S_SWEEP;

    for (genvar l = 0; l < NLANE; l++) begin : lane_run
        assign continues[l] = run_on[l] && run_off[l] == lane_off[l];

        always_ff @(posedge sclk)
            centre[l] <= 7'((32'(pick_start[l]) + 32'(pick_last[l])) * SCAN_STRIDE / 2);
    end

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            state        <= S_START;
            step         <= STEP_MOVE;
            timer        <= '0;
            since_first  <= '0;
            continuous   <= 1'b0;
            groups       <= '0;
            lane_good    <= '0;
            point        <= '0;
            last_point   <= 1'b0;
            run_on       <= '0;
            point_good   <= '0;
            point_bad    <= '0;
            point_joins  <= '0;
            point_common <= 1'b0;
            common_on    <= 1'b0;
            common_len   <= '0;
            best_len     <= '0;
            better       <= 1'b0;
            found_best   <= 1'b0;
            pick_on      <= '0;
            check_count  <= 1'b0;
            word_fails   <= '0;
            for (int l = 0; l < NLANE; l++) begin
                target[l]         <= '0;
                lane_off[l]       <= '0;
                run_start[l]      <= '0;
                run_off[l]        <= '0;
                pick_start[l]     <= '0;
                pick_last[l]      <= '0;
                word_offset_rx[l] <= '0;
            end
        end else begin
            // Wait for the delays, let the history refill, then hunt
            case (step)
                STEP_MOVE: begin
                    if (move_wait == '0 && !moving_q) begin
                        step  <= STEP_SETTLE;
                        timer <= TIMER_W'(SETTLE);
                    end
                end

                STEP_SETTLE: begin
                    if (timer == '0) begin
                        step   <= STEP_HUNT;
                        groups <= '0;
                        timer  <= continuous && state == S_SWEEP ? TIMER_W'(SHORT_WAIT) : TIMER_W'(ORBIT_WAIT);
                    end else begin
                        timer <= timer - 1'b1;
                    end
                end

                // A lane is good at a point when it shows its word at one
                // offset in every group there, and a point needs two
                // groups, so that a tap at the edge of an eye that passes
                // now and then does not widen a run. Continuous training,
                // seen as a second group soon after the first, gets GROUPS
                // groups. Orbit frames give one group an orbit, and the
                // point ends at the second.
                STEP_HUNT: if (state == S_SWEEP) begin
                    if (since_first != '1)
                        since_first <= since_first + 6'd1;

                    if (group_any) begin
                        groups <= groups + 4'd1;
                        if (groups == '0) begin
                            lane_good   <= group_members;
                            for (int l = 0; l < NLANE; l++)
                                lane_off[l] <= group_offset[l];
                            since_first <= '0;
                            timer       <= continuous ? TIMER_W'(LINGER) : TIMER_W'(ORBIT_WAIT);
                        end else begin
                            for (int l = 0; l < NLANE; l++)
                                if (!group_members[l] || group_offset[l] != lane_off[l])
                                    lane_good[l] <= 1'b0;
                            timer <= TIMER_W'(LINGER);
                            if (groups == 4'd1 && since_first <= 6'(LINGER))
                                continuous <= 1'b1;
                        end
                    end else if (timer != '0) begin
                        timer <= timer - 1'b1;
                    end

                    if ((group_any && (groups == 4'(GROUPS - 1) ||
                                       (groups == 4'd1 && !continuous && since_first > 6'(LINGER)))) ||
                            (!group_any && timer == '0))
                        step <= STEP_JUDGE;
                end else if (timer != '0) begin
                    timer <= timer - 1'b1;
                end

                // Verdicts of the point, then the runs, then the widest
                // common run, one registered step each
                STEP_JUDGE: begin
                    point_good   <= known ? lane_good : '0;
                    point_bad    <= known ? ~lane_good : '0;
                    point_joins  <= continues;
                    point_common <= known && (&lane_good);
                    step         <= STEP_RUNS;
                end

                STEP_RUNS: begin
                    for (int l = 0; l < NLANE; l++) begin
                        if (point_good[l] && !point_joins[l]) begin
                            run_on[l]    <= 1'b1;
                            run_start[l] <= point;
                            run_off[l]   <= lane_off[l];
                            pick_on[l]   <= 1'b0;
                        end else if (point_good[l] && pick_on[l]) begin
                            pick_last[l] <= point;
                        end else if (point_bad[l]) begin
                            run_on[l]  <= 1'b0;
                            pick_on[l] <= 1'b0;
                        end
                    end

                    common_on <= point_common;
                    if (point_common)
                        common_len <= common_on && (&point_joins) ? common_len + 1'b1 : (POINT_W + 1)'(1);
                    step <= STEP_BEST;
                end

                STEP_BEST: begin
                    better <= common_on && common_len > best_len;
                    step   <= STEP_PICK;
                end

                // The lanes' runs through the widest common run so far
                STEP_PICK: begin
                    if (better) begin
                        best_len   <= common_len;
                        found_best <= 1'b1;
                        pick_on    <= '1;
                        for (int l = 0; l < NLANE; l++) begin
                            pick_start[l] <= run_start[l];
                            pick_last[l]  <= point;
                        end
                    end
                    step <= STEP_CENTRE;
                end

                STEP_CENTRE: step <= STEP_NEXT;

                default: ;
            endcase

            case (state)
                S_START: begin
                    continuous <= 1'b0;
                    word_fails <= '0;
                    point      <= '0;
                    last_point <= 1'b0;
                    found_best <= 1'b0;
                    run_on     <= '0;
                    common_on  <= 1'b0;
                    best_len   <= '0;
                    pick_on    <= '0;
                    for (int l = 0; l < NLANE; l++)
                        target[l] <= '0;
                    state <= S_SWEEP;
                    step  <= STEP_MOVE;
                end

                // All lanes move together through the delay range. Each
                // lane is then set to the centre of its own run that holds
                // the widest run where all four are good, which keeps its
                // word offset and therefore the lane skew seen there.
                S_SWEEP: if (step == STEP_NEXT) begin
                    if (!last_point) begin
                        point      <= point + 1'b1;
                        last_point <= point == POINT_W'(POINTS - 2);
                        for (int l = 0; l < NLANE; l++)
                            target[l] <= 7'((32'(point) + 1) * SCAN_STRIDE);
                    end else if (!found_best) begin
                        state <= S_START;
                    end else begin
                        for (int l = 0; l < NLANE; l++)
                            target[l] <= centre[l];
                        state <= S_WORD;
                    end
                    step <= STEP_MOVE;
                end

                // Word boundaries and deskew on the next training frame
                S_WORD: begin
                    if (realign_req) begin
                        step <= STEP_MOVE;
                    end else if (training_seen) begin
                        state       <= S_CHECK;
                        check_count <= 1'b0;
                    end else if (step == STEP_HUNT && timer == '0) begin
                        state <= S_START;
                    end

                    if (step == STEP_HUNT && group_full)
                        for (int l = 0; l < NLANE; l++)
                            word_offset_rx[l] <= group_offset[l];
                end

                // The training frame, then a training frame or crossing 1
                S_CHECK: begin
                    if (realign_req) begin
                        state <= S_WORD;
                        step  <= STEP_MOVE;
                    end else if (frame_valid) begin
                        if (!check_count && frame_train) begin
                            check_count <= 1'b1;
                        end else if (check_count && (frame_train || frame_first)) begin
                            state <= S_RUN;
                        end else begin
                            word_fails <= word_fails + 2'd1;
                            step       <= STEP_MOVE;
                            if (word_fails == 2'd2)
                                state <= S_START;
                            else
                                state <= S_WORD;
                        end
                    end
                end

                S_RUN: begin
                    if (realign_req) begin
                        state      <= S_WORD;
                        step       <= STEP_MOVE;
                        word_fails <= '0;
                    end
                end

                default: state <= S_START;
            endcase
        end
    end

    // Deskew on a full group while word aligning. The FIFO pointers move
    // in the tick after this flag, which also starts the check, so the
    // check sees no frame from before the deskew.
    always_ff @(posedge sclk) begin
        if (rx_rst)
            training_seen <= 1'b0;
        else
            training_seen <= group_full && state == S_WORD && step == STEP_HUNT && !realign_req;
        for (int l = 0; l < NLANE; l++)
            deskew_ptr[l] <= group_ptr[l];
    end

    // ------------------------------------------------------------------------
    // Crossing buffer and link monitor
    // ------------------------------------------------------------------------
    // The aligned flag clears at once with the side reset, which stops sclk
    logic               rx_aligned = '0;
    logic               settled, absent, tag_mismatch, malformed, training, bcr_crossing;
    logic [FRAME_W-1:0] buffer_frame;
    logic [1:0]         buffer_phase;
    logic [11:0]        buffer_bc;

    always_ff @(posedge sclk or posedge rx_rst) begin
        if (rx_rst)
            rx_aligned <= 1'b0;
        else
            rx_aligned <= state == S_RUN;
    end

    mmtp_rx_buffer #(
        .AGE_MAX (AGE_MAX)
    ) buffer (
        .sclk         (sclk),
        .rx_rst       (rx_rst),
        .rx_valid     (frame_valid),
        .rx_train     (frame_train),
        .rx_frame     (frame_rx),
        .rx_head      ({head[0][13:11], head[0][8:2]}),
        .wr_enable    (rx_aligned),
        .clk          (clk),
        .rst          (rst),
        .phase        (phase),
        .read_bc      (read_bc),
        .out_phase    (buffer_phase),
        .out_bc       (buffer_bc),
        .out_frame    (buffer_frame),
        .settled      (settled),
        .absent       (absent),
        .tag_mismatch (tag_mismatch),
        .malformed    (malformed),
        .training     (training),
        .bcr_crossing (bcr_crossing)
    );

    mmtp_link_monitor monitor (
        .clk            (clk),
        .rst            (rst),
        .phase          (buffer_phase),
        .settled        (settled),
        .bcr_crossing   (bcr_crossing),
        .absent         (absent),
        .tag_mismatch   (tag_mismatch),
        .malformed      (malformed),
        .training       (training),
        .rx_aligned     (rx_aligned),
        .rx_tap         (tap),
        .rx_offset      (word_offset_rx),
        .plane_enable   (plane_enable),
        .mask_bad       (mask_bad),
        .unmask_good    (unmask_good),
        .frame_ok       (frame_ok),
        .realign_toggle (realign_toggle),
        .aligned        (aligned),
        .masked         (masked),
        .delay_tap      (delay_tap),
        .word_offset    (word_offset),
        .good_frames    (good_frames),
        .bad_frames     (bad_frames),
        .tag_mismatches (tag_mismatches),
        .realigns       (realigns)
    );

    assign out_phase = buffer_phase;
    assign out_bc    = buffer_bc;
    assign frame     = buffer_frame;

endmodule

`default_nettype wire
