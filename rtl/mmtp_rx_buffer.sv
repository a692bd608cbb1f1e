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
    // A frame is written at the crossing that the sequence expects, not at
    // its own number, so a frame carrying a wrong number cannot overwrite
    // another crossing's frame. Two frames in a row that agree with each
    // other and not with the sequence set it for the frames after them.
    //
    // The sequence counts the crossings since the last BCR frame. Once two
    // orbits in a row have had the same length, the frame of the crossing
    // that ends the next one is taken as its BCR frame, training frame or
    // not, unless it is a data frame that carries the next number, which is
    // a longer orbit.
    //
    // Any other training frame after a data frame is either the BCR frame
    // or stands in for the data frame of its own crossing. Such a frame and
    // the data frames after it, up to crossing 3, are therefore written
    // twice, at the entry that the BCR would give them and a tick later at
    // the entry that the sequence gives them, until a frame number tells the
    // two apart. The BCR entries are written first, because the BCR comes in
    // every orbit. While both give the same numbers, a further training
    // frame is written at both entries as well. A guess that is still tied
    // after crossing 3 is taken as the BCR while the orbit length is not
    // known, and as a stand-in once it is.
    logic [11:0] position      = '0;
    logic [11:0] orbit_length  = '0;
    logic        located       = '0;
    logic        orbit_known   = '0;
    logic        early         = '0;
    logic        due           = '0;
    logic        guess         = '0;
    logic [1:0]  guess_number  = '0;
    logic        tied          = '0;
    logic [6:0]  follow_number = '0;
    logic        last_missed   = '0;
    logic        last_train    = '0;
    logic        to_mark;
    logic        is_bcr;
    logic        seen          = '0;
    logic        seen_train    = '0;
    logic        seen_bcr      = '0;
    logic [6:0]  seen_number   = '0;
    logic        in_step       = '0;
    logic        in_guess      = '0;
    logic        follows       = '0;
    logic        adopt;
    logic        bcr_taken;
    logic        tie_taken;
    logic        tie_train;
    logic        identified;
    logic [11:0] guess_start   = '0;
    logic        at_length     = '0;
    logic        start_length  = '0;
    logic [6:0]  slip;
    logic [7:0]  slip_step     = '0;
    logic [11:0] step;

    assign to_mark   = rx_train && last_train;
    assign is_bcr    = due && (rx_train || rx_frame[50:44] != position[6:0]);
    assign adopt     = !in_step && last_missed && follows;
    assign bcr_taken = guess && in_guess && !in_step;
    assign tie_taken = guess && in_guess && in_step && !orbit_known && guess_number == 2'd3;
    assign tie_train = seen_train && tied;
    assign slip      = rx_frame[50:44] - position[6:0];

    assign identified = seen_bcr || (!seen_train && (bcr_taken || tie_taken))
                        || (tie_train && !orbit_known && guess_number == 2'd3);
    assign step       = adopt ? {{4{slip_step[7]}}, slip_step} : 12'd1;

    // The sequence moves in the tick after the frame, and early and due a
    // tick later, still before the next frame
    always_ff @(posedge sclk) begin
        seen        <= rx_valid && !rx_rst;
        seen_train  <= rx_train;
        seen_bcr    <= is_bcr;
        seen_number <= rx_frame[50:44];
        in_step     <= rx_frame[50:44] == position[6:0];
        in_guess    <= rx_frame[50:44] == {5'd0, guess_number};
        follows     <= rx_frame[50:44] == follow_number;
        slip_step   <= {slip[6], slip} + 8'd1;
    end

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            position      <= '0;
            orbit_length  <= '0;
            located       <= 1'b0;
            orbit_known   <= 1'b0;
            guess         <= 1'b0;
            guess_number  <= '0;
            tied          <= 1'b0;
            follow_number <= '0;
            last_missed   <= 1'b0;
            last_train    <= 1'b0;
        end else if (seen) begin
            last_train <= seen_train;
            if (identified) begin
                position     <= seen_bcr ? 12'd1 : {10'd0, guess_number} + 12'd1;
                orbit_length <= seen_bcr ? position : guess_start;
                orbit_known  <= located && (seen_bcr ? at_length : start_length);
                located      <= 1'b1;
                guess        <= 1'b0;
                tied         <= 1'b0;
                last_missed  <= 1'b0;
            end else if (tie_train) begin
                position     <= position + 12'd1;
                guess        <= guess_number != 2'd3;
                guess_number <= guess_number + 2'd1;
                tied         <= guess_number != 2'd3;
                last_missed  <= 1'b0;
            end else if (seen_train) begin
                position     <= position + 12'd1;
                guess_start  <= position;
                guess        <= !early;
                guess_number <= 2'd1;
                tied         <= 1'b0;
                last_missed  <= 1'b0;
            end else begin
                position     <= position + step;
                guess        <= guess && (in_guess || !in_step) && guess_number != 2'd3;
                guess_number <= guess_number + 2'd1;
                tied         <= guess && in_guess && in_step && guess_number != 2'd3;
                last_missed  <= !in_step && !adopt;
            end
            if (!seen_train)
                follow_number <= seen_number + 7'd1;
        end
    end

    always_ff @(posedge sclk) begin
        if (rx_rst) begin
            early        <= 1'b0;
            due          <= 1'b0;
        end else begin
            early        <= located && position[11:2] == '0;
            due          <= orbit_known && position == orbit_length && !guess;
            at_length    <= position == orbit_length;
            start_length <= guess_start == orbit_length;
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
    logic               wr_entry;
    logic               wr_mark;
    logic               both;
    logic [2:0]         sequence_addr;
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

    assign wr_entry      = rx_valid && wr_enable && !to_mark;
    assign wr_mark       = rx_valid && wr_enable && to_mark;
    assign both          = !is_bcr && (rx_train ? !early : guess);
    assign sequence_addr = {early, position[1:0]};
    assign frame_addr    = is_bcr ? 3'b100 : !both ? sequence_addr
                         : {1'b1, rx_train && !tied ? 2'd0 : guess_number};

    always_comb
        for (int a = 0; a < 8; a++)
            write_entry[a] = (wr_entry && frame_addr == 3'(a)) || (second && second_addr == 3'(a));

    always_ff @(posedge sclk) begin
        if (wr_entry)
            entry[frame_addr] <= {rx_train, rx_frame, stamp};
        else if (second)
            entry[second_addr] <= {second_train, second_frame, stamp};
    end

    always_ff @(posedge sclk) begin
        second       <= wr_entry && both && !rx_rst;
        second_addr  <= sequence_addr;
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
                else if (written[a] == idle_tick)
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
