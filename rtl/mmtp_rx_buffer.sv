// ----------------------------------------------------------------------------
// mmtp_rx_buffer.sv  Crossing-addressed frame buffer, receive to core
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_rx_buffer
    import mmtp_pkg::*;
#(
    parameter int AGE_MAX = 10
) (
    // Receive side
    input  wire                sclk,
    input  wire                rx_rst,
    input  logic               rx_valid,
    input  logic               rx_train,
    input  logic [FRAME_W-1:0] rx_frame,
    input  logic [9:0]         rx_head,
    input  logic               wr_enable,

    // Core side
    input  wire                clk,
    input  wire                rst,
    input  logic [1:0]         phase,
    input  logic [11:0]        read_bc,

    output logic [1:0]         out_phase,
    output logic [11:0]        out_bc       = '0,
    output logic [FRAME_W-1:0] out_frame    = '0,
    output logic               settled      = '0,
    output logic               absent,
    output logic               tag_mismatch,
    output logic               malformed,
    output logic               training,
    output logic               bcr_crossing = '0
);

    localparam int LATENCY        = 3;
    localparam int READ_CROSSINGS = 4;

    // A filled entry or mark is read at most 16 sclk ticks after its write,
    // with a stamp taken a few ticks before that, which is about 20 core
    // ticks in all. Five stamp bits keep every such age below the wrap.
    localparam int STAMP_W        = 5;

    typedef struct packed {
        logic               train;
        logic [FRAME_W-1:0] frame;
        logic [STAMP_W-1:0] stamp;
    } entry_t;

    localparam int ENTRY_W = $bits(entry_t);
    localparam int SLICES  = (ENTRY_W + 1) / 2;

    // ------------------------------------------------------------------------
    // Core tick count, seen from the receive side through a Gray code
    // ------------------------------------------------------------------------
    logic [STAMP_W-1:0] tick_count = '0;
    logic [STAMP_W-1:0] tick_gray  = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            tick_count <= '0;
            tick_gray  <= '0;
        end else begin
            tick_count <= tick_count + 1'b1;
            tick_gray  <= (tick_count + 1'b1) ^ ((tick_count + 1'b1) >> 1);
        end
    end

    (* async_reg = "true" *) logic [STAMP_W-1:0] gray_meta = '0;
    (* async_reg = "true" *) logic [STAMP_W-1:0] gray_sync = '0;
    logic [STAMP_W-1:0] stamp                              = '0;

    always_ff @(posedge sclk) begin
        gray_meta <= tick_gray;
        gray_sync <= gray_meta;
        for (int i = 0; i < STAMP_W; i++)
            stamp[i] <= ^(gray_sync >> i);
    end

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------
    // Crossings 0 to 3 of the orbit have entries of their own, and every
    // other crossing uses the entry of its two low number bits. No entry is
    // then used again within four crossings, whatever the orbit length.
    //
    // The first store of a frame goes to the entry of the crossing that the
    // sequence expects, the one after that of the frame before, and not to
    // the entry of the number it carries, so a frame with a wrong number
    // cannot overwrite another crossing's frame. Only the low 7 bits of the
    // sequence are kept, and it reaches the entries of crossings 0 to 3 only
    // through a located BCR.
    //
    // The write side cannot always tell the BCR frame at once, so a frame
    // that may start an orbit opens a guess: a training frame, a frame out
    // of step with the sequence, a malformed frame, or a frame numbered 0 to
    // 3. Each frame of a guess gets a second store a tick later, at the
    // entry of the crossing that the guess gives it, until a frame number
    // fits only the guess (the BCR is located there) or only the sequence.
    // Where both give the same numbers, as in an orbit of a multiple of 128
    // crossings, both stores go on up to crossing 3, and the guess is then
    // taken as located. A training frame while such a tie runs, or right
    // after another training frame, leaves only a mark, and the frame after
    // it tells by its number whether that training frame was the BCR.
    //
    // A guess that takes the frame for the BCR frame clears the entries of
    // crossings 1 to 3, so that a frame stored there by a guess a crossing
    // or two before cannot stand in for a missing or marked crossing.
    //
    // A guess opened by a data frame waits until a BCR has been located once
    // after the reset. None opens in crossings 0 to 3 after a located BCR,
    // and a second store from a frame's own number is never made within two
    // crossings of the frame of that crossing, so a bad frame there cannot
    // overwrite a frame that is still to be read.
    //
    // After a run of training frames, the first store of the next frame
    // waits for a BCR located once after the reset, because a receiver that
    // aligned on continuous training has a sequence unrelated to the
    // crossings, and that store could overwrite the entry of a crossing
    // still to be read.
    //
    // Each decision is taken in the frame's own tick from its number and
    // registered, and the sequence moves in the tick after. The first store
    // then takes its entry from registers only.
    logic [6:0] position      = '0;
    logic       near          = '0;
    logic       early         = '0;
    logic       located       = '0;
    logic       guess         = '0;
    logic [1:0] guess_number  = '0;
    logic       tied          = '0;
    logic       guess_train   = '0;
    logic       guess_weak    = '0;
    logic       guess_content = '0;
    logic       after_train   = '0;
    logic       last_train    = '0;
    logic       last_missed   = '0;
    logic [6:0] follow_number = '0;
    logic       mark_next     = '0;
    logic       store_next    = '1;

    // Compares on the hit count and number of the next frame, a tick ahead
    logic [6:0] head_number;
    logic       head_malformed;
    logic       head_step      = '0;
    logic       head_guess     = '0;
    logic       head_low       = '0;
    logic       head_bad       = '0;
    logic       head_follows   = '0;
    logic       head_one       = '0;
    logic       head_content   = '0;

    assign head_number    = rx_head[6:0];
    assign head_malformed = rx_head[9] && rx_head[8:7] != 2'b00;

    always_ff @(posedge sclk) begin
        head_step    <= head_number == position;
        head_guess   <= guess && head_number == {5'd0, guess_number};
        head_low     <= !head_malformed && head_number[6:2] == '0;
        head_bad     <= head_malformed;
        head_follows <= head_number == follow_number;
        head_one     <= head_number == 7'd1;
        head_content <= !near || {1'b0, head_number[1:0]} + 3'd3 <= position[2:0];
    end

    logic [6:0] number;
    logic       malformed_in;
    logic       in_step;
    logic       in_guess;
    logic       low_number;
    logic       follows;
    logic       content_ok;
    logic       to_mark;

    assign number       = rx_frame[50:44];
    assign malformed_in = head_bad;
    assign in_step      = !rx_train && head_step;
    assign in_guess     = !rx_train && head_guess;
    assign low_number   = head_low;
    assign follows      = !rx_train && head_follows;
    assign content_ok   = head_content;
    assign to_mark      = rx_train && mark_next;

    // Decision in the frame tick
    typedef enum logic [3:0] {
        KEEP, MARK, TRAIN_OPEN, CONFIRM, CONFIRM_AFTER, TIE, REFUTE, CLOSE,
        NEITHER, OPEN_NUMBER, OPEN_ZERO
    } action_t;

    action_t    action;
    logic       reopen;
    logic       adopt;
    logic       second_write;
    logic [1:0] second_low;

    always_comb begin
        action       = KEEP;
        reopen       = !guess;
        second_write = 1'b0;
        second_low   = guess_number;

        if (to_mark) begin
            action = MARK;
        end else if (rx_train) begin
            if (!early) begin
                action       = TRAIN_OPEN;
                second_write = 1'b1;
                second_low   = 2'd0;
            end
        end else if (after_train && head_one) begin
            action       = CONFIRM_AFTER;
            second_write = 1'b1;
            second_low   = 2'd1;
        end else begin
            if (guess) begin
                if (in_guess && !in_step) begin
                    action       = CONFIRM;
                    second_write = 1'b1;
                end else if (in_guess) begin
                    action       = TIE;
                    second_write = 1'b1;
                end else if (in_step && located) begin
                    action       = REFUTE;
                    reopen       = !guess_train;
                    second_write = guess_train;
                end else if (guess_weak || (guess_content && low_number && number[1:0] < guess_number)) begin
                    action = CLOSE;
                    reopen = 1'b1;
                end else begin
                    action       = NEITHER;
                    second_write = 1'b1;
                end
            end

            if (reopen) begin
                if (low_number && located && content_ok) begin
                    action       = OPEN_NUMBER;
                    second_write = 1'b1;
                    second_low   = number[1:0];
                end else if ((malformed_in || !in_step) && located && (!near || position[2])) begin
                    action       = OPEN_ZERO;
                    second_write = 1'b1;
                    second_low   = 2'd0;
                end
            end
        end
    end

    assign adopt = !rx_train && !in_step && last_missed && follows;

    // Frame tick registers
    logic       seen        = '0;
    action_t    seen_action = KEEP;
    logic       seen_adopt  = '0;
    logic       seen_step   = '0;
    logic       seen_train  = '0;
    logic [6:0] seen_number = '0;
    logic       seen_clear  = '0;
    logic       seen_low    = '0;

    always_ff @(posedge sclk) begin
        seen        <= rx_valid && wr_enable && !rx_rst;
        seen_action <= action;
        seen_adopt  <= adopt;
        seen_step   <= in_step;
        seen_train  <= rx_train;
        seen_number <= number;
        seen_low    <= number < 7'd5;
        seen_clear  <= rx_valid && wr_enable && !rx_rst && !near && (action == TRAIN_OPEN || action == OPEN_ZERO);
    end

    // Sequence update in the tick after
    logic [6:0] next_position;
    logic       set_near;

    always_comb begin
        next_position = position + 7'd1;
        set_near      = 1'b0;
        case (seen_action)
            CONFIRM: begin
                next_position = {5'd0, guess_number} + 7'd1;
                set_near      = 1'b1;
            end
            CONFIRM_AFTER: begin
                next_position = 7'd2;
                set_near      = 1'b1;
            end
            TIE: begin
                if (guess_number == 2'd3) begin
                    next_position = 7'd4;
                    set_near      = 1'b1;
                end
            end
            MARK: begin
                if (guess && tied && guess_number == 2'd3) begin
                    next_position = 7'd4;
                    set_near      = 1'b1;
                end
            end
            default: begin
                if (seen_adopt)
                    next_position = seen_number + 7'd1;
            end
        endcase
    end

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            position      <= '0;
            near          <= 1'b0;
            located       <= 1'b0;
            guess         <= 1'b0;
            guess_number  <= '0;
            tied          <= 1'b0;
            guess_train   <= 1'b0;
            guess_weak    <= 1'b0;
            guess_content <= 1'b0;
            after_train   <= 1'b0;
            last_train    <= 1'b0;
            last_missed   <= 1'b0;
            follow_number <= '0;
        end else if (seen) begin
            position    <= next_position;
            near        <= set_near || (near && (seen_adopt ? seen_low : position < 7'd5));
            last_train  <= seen_train;
            after_train <= seen_action == MARK;
            if (set_near)
                located <= 1'b1;
            if (!seen_train) begin
                follow_number <= seen_number + 7'd1;
                last_missed   <= !seen_step && !seen_adopt;
            end else if (seen_action != MARK) begin
                last_missed   <= 1'b0;
            end

            case (seen_action)
                MARK, NEITHER: begin
                    guess_number <= guess_number + 2'd1;
                    if (guess_number == 2'd3)
                        guess <= 1'b0;
                end
                TRAIN_OPEN: begin
                    guess         <= 1'b1;
                    guess_number  <= 2'd1;
                    tied          <= 1'b0;
                    guess_train   <= 1'b1;
                    guess_weak    <= 1'b0;
                    guess_content <= 1'b0;
                end
                CONFIRM, CONFIRM_AFTER: begin
                    guess <= 1'b0;
                end
                TIE: begin
                    guess_number <= guess_number + 2'd1;
                    tied         <= 1'b1;
                    if (guess_number == 2'd3)
                        guess <= 1'b0;
                end
                REFUTE, CLOSE: begin
                    guess <= 1'b0;
                end
                OPEN_NUMBER: begin
                    guess         <= seen_number[1:0] != 2'd3;
                    guess_number  <= seen_number[1:0] + 2'd1;
                    tied          <= 1'b0;
                    guess_train   <= 1'b0;
                    guess_weak    <= seen_step;
                    guess_content <= !seen_step;
                end
                OPEN_ZERO: begin
                    guess         <= 1'b1;
                    guess_number  <= 2'd1;
                    tied          <= 1'b0;
                    guess_train   <= 1'b0;
                    guess_weak    <= 1'b0;
                    guess_content <= 1'b0;
                end
                default: ;
            endcase
        end
    end

    // Entry choice of the next frame, a tick after the sequence moves
    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            early      <= 1'b0;
            mark_next  <= 1'b0;
            store_next <= 1'b1;
        end else begin
            early      <= near && position[6:2] == '0;
            mark_next  <= last_train || (guess && tied && guess_train);
            store_next <= located || !after_train;
        end
    end

    // ------------------------------------------------------------------------
    // Entries, and the training marks of continuous training
    // ------------------------------------------------------------------------
    // During continuous training every frame is a training frame, and an
    // entry written in every crossing would change between the two reads.
    // Those frames therefore leave only a stamp, in two marks taken in turn,
    // so that one of them is steady during any read.
    //
    // The filled flags sit beside the entry memory. A flag or mark left
    // idle for 15 ticks is cleared. Its frame has been read by then, and an
    // entry that is never refreshed must not come back into the age window
    // when the stamp wraps. Each keeps the value of a free-running 4-bit
    // tick count at its write and is cleared when the count comes round to
    // that value again, 16 ticks after the write.
    (* ram_style = "block" *)
    entry_t             entry [8];
    logic [7:0]         filled       = '0;
    logic [3:0]         idle_tick    = '0;
    logic [3:0]         written [8];
    logic [7:0]         write_entry;
    logic               frame_write;
    logic               wr_entry;
    logic               wr_mark;
    logic [2:0]         frame_addr;
    logic               second       = '0;
    logic [2:0]         second_addr  = '0;
    logic               second_train = '0;
    logic [FRAME_W-1:0] second_frame = '0;

    initial
        for (int i = 0; i < 8; i++) written[i] = '0;

    logic [1:0]         mark_filled = '0;
    logic [STAMP_W-1:0] mark_stamp [2];
    logic               mark_sel    = '0;
    logic [3:0]         mark_written [2];
    logic [1:0]         write_mark  = '0;

    initial begin
        for (int i = 0; i < 2; i++) mark_stamp[i] = '0;
        for (int i = 0; i < 2; i++) mark_written[i] = '0;
    end

    assign frame_write   = rx_valid && wr_enable && !to_mark;
    assign wr_entry      = frame_write && store_next;
    assign wr_mark       = rx_valid && wr_enable && to_mark;
    assign frame_addr    = {early, position[1:0]};

    always_comb
        for (int a = 0; a < 8; a++)
            write_entry[a] = (wr_entry && frame_addr == 3'(a)) || (second && second_addr == 3'(a));

    // The second store never meets a first store, as frames come at least
    // three ticks apart, so it selects the data from a register
    always_ff @(posedge sclk) begin
        if (wr_entry || second)
            entry[second ? second_addr : frame_addr] <= second ? {second_train, second_frame, stamp}
                                                              : {rx_train, rx_frame, stamp};
    end

    always_ff @(posedge sclk) begin
        second       <= frame_write && second_write && !rx_rst;
        second_addr  <= {1'b1, second_low};
        second_train <= rx_train;
        if (rx_valid)
            second_frame <= rx_frame;
    end

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            idle_tick <= '0;
            filled    <= '0;
        end else begin
            idle_tick <= idle_tick + 4'd1;
            for (int a = 0; a < 8; a++) begin
                if (write_entry[a])
                    filled[a] <= 1'b1;
                else if (written[a] == idle_tick || (seen_clear && a >= 5))
                    filled[a] <= 1'b0;
            end
        end
    end

    always_ff @(posedge sclk) begin
        for (int a = 0; a < 8; a++)
            if (write_entry[a])
                written[a] <= idle_tick;
    end

    // A mark is written a tick after its frame
    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            mark_sel    <= 1'b0;
            write_mark  <= '0;
            mark_filled <= '0;
            for (int m = 0; m < 2; m++)
                mark_stamp[m] <= '0;
        end else begin
            if (wr_mark)
                mark_sel <= !mark_sel;
            write_mark <= {wr_mark && mark_sel, wr_mark && !mark_sel};
            for (int m = 0; m < 2; m++) begin
                if (write_mark[m]) begin
                    mark_filled[m] <= 1'b1;
                    mark_stamp[m]  <= stamp;
                end else if (mark_written[m] == idle_tick) begin
                    mark_filled[m] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge sclk) begin
        for (int m = 0; m < 2; m++)
            if (write_mark[m])
                mark_written[m] <= idle_tick;
    end

    // ------------------------------------------------------------------------
    // Read at phase 0 and again at phase 1
    // ------------------------------------------------------------------------
    // Times below run from the reference arrival of frame N, and a is the
    // arrival of the first bit of its last lane. That lane's last bit is
    // sampled 23.2 to 25.0 ns after a, plus the delay tap (0 to 3.2 ns), the
    // IDDRX2F hands it over 5.4 to 10.7 ns later, and the write comes four
    // sclk ticks (28.6 ns) after that. The entry is therefore written 57.1 to
    // 67.5 ns after a, or 53.1 to 96.5 ns for a from -4.0 to 29.0 ns.
    //
    // With read_bc = N presented at phase 0 of crossing N + 4, sample A is
    // taken 108.3 ns after the reference arrival, at least 11.8 ns after any
    // write in the window. The second write of a frame comes a tick later,
    // still 4.7 ns before sample A. The stamp is the core tick count three
    // sclk ticks before the write, so an entry in the window is 3 to 10 ticks
    // old at sample A. AGE_MAX rejects every frame arriving before -29.4 ns,
    // and every frame arriving after 51.2 ns misses its read. Between those
    // limits and the window edges the outcome depends on the tap and the
    // deserializer phase.
    //
    // The two reads are compared, so a write landing during the read, which
    // a frame outside the window can cause, shows as absent and never as a
    // mixture of two entries. Marks are written at least 21.4 ns apart and
    // in turn, so at most one of them changes between its two reads.
    logic [2:0]         read_addr;
    logic [2:0]         held_addr     = '0;
    entry_t             read_data;
    entry_t             sample_a      = '0;
    logic               filled_a      = '0;
    logic               filled_same   = '0;
    logic               filled_ok     = '0;
    logic [1:0]         mark_filled_a = '0;
    logic [STAMP_W-1:0] mark_stamp_a [2];
    logic [1:0]         mark_steady   = '0;

    initial
        for (int i = 0; i < 2; i++) mark_stamp_a[i] = '0;

    // Every plane keeps its own copy, which Yosys would otherwise merge into
    // one register driving the monitors at both die edges.
    (* keep *)
    logic [11:0]        expect_bc   = '0;
    logic [STAMP_W-1:0] read_time   = '0;
    logic               age_ok      = '0;
    logic [1:0]         mark_age_ok = '0;
    logic               marked      = '0;
    logic               tag_ok      = '0;
    logic               count_ok    = '0;
    logic               train       = '0;
    logic               fresh;
    logic [2:0]         reads       = '0;
    logic [1:0]         phase_pipe [LATENCY];

    initial
        for (int i = 0; i < LATENCY; i++) phase_pipe[i] = '0;

    // The entries sit in block RAM, which takes its address at the end of
    // phase 0 and of phase 1, so both reads happen at the same edges as
    // before, but each comes out a tick later. The second read is
    // compared two bits at a time into registers at the end of phase 2,
    // and the classification is decoded from them in the next tick.
    logic [2*SLICES-1:0] read_even;
    logic [2*SLICES-1:0] sample_even;
    logic [SLICES-1:0]   same = '0;

    assign read_even   = (2 * SLICES)'(read_data);
    assign sample_even = (2 * SLICES)'(sample_a);

    // The age test looks at the high bits and the low nibble apart, which
    // keeps it off a second carry chain
    function automatic logic young(input logic [STAMP_W-1:0] age);
        return age[STAMP_W-1:4] == '0 && age[3:0] <= 4'(AGE_MAX);
    endfunction

    if (AGE_MAX > 15) begin : age_check
        $error("AGE_MAX must fit in the low nibble of the age");
    end

    assign read_addr = phase == 2'd0 ? {read_bc[11:2] == '0, read_bc[1:0]} : held_addr;

    always_ff @(posedge clk)
        read_data <= entry[read_addr];

    always_ff @(posedge clk) begin
        if (phase == 2'd0) begin
            filled_a      <= filled[read_addr];
            mark_filled_a <= mark_filled;
            held_addr     <= read_addr;
            expect_bc     <= read_bc;
            read_time     <= tick_count;
            for (int m = 0; m < 2; m++)
                mark_stamp_a[m] <= mark_stamp[m];
        end

        if (phase == 2'd1) begin
            sample_a    <= read_data;
            filled_same <= filled[read_addr] == filled_a;
            for (int m = 0; m < 2; m++) begin
                mark_steady[m] <= mark_filled[m] == mark_filled_a[m] && mark_stamp[m] == mark_stamp_a[m];
                mark_age_ok[m] <= young(read_time - mark_stamp_a[m]);
            end
        end

        if (phase == 2'd2) begin
            for (int i = 0; i < SLICES; i++)
                same[i] <= read_even[2 * i +: 2] == sample_even[2 * i +: 2];
            age_ok       <= young(read_time - sample_a.stamp);
            tag_ok       <= sample_a.frame[50:44] == expect_bc[6:0];
            count_ok     <= sample_a.frame[55:53] <= 3'(NSLOT);
            train        <= sample_a.train;
            out_frame    <= sample_a.frame;
            out_bc       <= expect_bc;
            bcr_crossing <= expect_bc == '0;
        end
    end

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------
    // The crossing numbers of the first READ_CROSSINGS reads after a reset
    // come from the empty delay line of the counter, so those reads are not
    // settled and count for nothing. A fresh entry wins over a mark. A reset
    // clears the filled and marked flags, which reads as absent.
    always_ff @(posedge clk) begin
        if (rst) begin
            reads     <= '0;
            settled   <= 1'b0;
            filled_ok <= 1'b0;
            marked    <= 1'b0;
        end else if (phase == 2'd2) begin
            if (reads != 3'(READ_CROSSINGS))
                reads <= reads + 3'd1;
            settled   <= reads == 3'(READ_CROSSINGS);
            filled_ok <= filled_a && filled_same;
            marked    <= |(mark_steady & mark_age_ok & mark_filled_a);
        end
    end

    assign fresh        = &same && age_ok && filled_ok;
    assign absent       = !fresh && !marked;
    assign training     = fresh ? train : marked;
    assign tag_mismatch = fresh && !train && !tag_ok;
    assign malformed    = fresh && !train && tag_ok && !count_ok;

    always_ff @(posedge clk) begin
        phase_pipe[0] <= phase;
        for (int i = 1; i < LATENCY; i++)
            phase_pipe[i] <= phase_pipe[i - 1];
    end

    assign out_phase = phase_pipe[LATENCY - 1];

endmodule

`default_nettype wire
