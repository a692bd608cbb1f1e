// ----------------------------------------------------------------------------
// mmtp_monitor_count.sv  Counter block with snapshot and clear passes
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_monitor_count #(
    parameter int           GROUPS = 1,
    parameter logic [127:0] WIDE   = '0,
    parameter logic [127:0] SHORT  = '0
) (
    input  wire         clk,
    input  wire         rst,

    // Slot groups. Pending counts are 10 bits, 16 where WIDE and 8 where
    // SHORT is set.
    output logic        copy_early = '0,
    output logic        tap_take   = '0,
    output logic [6:0]  tap_slot   = '0,
    input  logic [15:0] part_now  [GROUPS],
    input  logic [15:0] part_copy [GROUPS],

    input  logic        snapshot,
    input  logic        clear,
    output logic        capture        = '0,
    output logic        capture_clear  = '0,
    output logic        shown_new      = '0,
    output logic        snapshot_busy,
    output logic        clear_busy,
    output logic [7:0]  snapshots_done = '0,
    output logic [7:0]  clears_done    = '0,

    input  logic        read_req,
    input  logic [6:0]  read_slot,
    output logic        read_valid = '0,
    output logic [31:0] read_data  = '0
);

    typedef enum logic [1:0] {
        V_COUNT,
        V_SNAPSHOT,
        V_CLEAR
    } visit_t;

    // ------------------------------------------------------------------------
    // Block regions
    // ------------------------------------------------------------------------
    // Words 0 to 127 hold the counts, 128 to 255 the pending value last
    // taken, and 256 to 511 the two snapshot copies
    localparam logic [1:0] R_COUNT = 2'd0;
    localparam logic [1:0] R_TAKEN = 2'd1;
    localparam logic [1:0] R_SHOT0 = 2'd2;
    localparam logic [1:0] R_SHOT1 = 2'd3;

    // ------------------------------------------------------------------------
    // Sweep, four cycles per slot
    // ------------------------------------------------------------------------
    logic [1:0] ph        = '0;
    logic [6:0] slot      = '0;
    logic [6:0] last_slot = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            ph   <= '0;
            slot <= '0;
        end else begin
            ph <= ph + 2'd1;
            if (ph == 2'd3)
                slot <= slot + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            last_slot <= '0;
        else if (ph == 2'd3)
            last_slot <= slot;
    end

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------
    // A pass starts in the last cycle of a slot, where the pending counts
    // are copied, and visits every slot once from the next. A core reset
    // runs a clear pass against zero, since every source restarts from zero.
    visit_t      pass          = V_COUNT;
    visit_t      visit         = V_COUNT;
    logic [7:0]  pass_left     = '0;
    logic        last_visit    = '0;
    logic        last_q        = '0;
    visit_t      visit_q       = V_COUNT;
    logic        want_snapshot = '0;
    logic        want_clear    = 1'b1;
    logic        from_reset    = 1'b1;
    logic        start_pass    = '0;
    logic        shown         = '0;
    logic        copy_now      = '0;

    // The start is decided a cycle ahead, so that every copy enable comes
    // straight from a register. The groups take the copy enable through a
    // register of their own, so it is decided one more cycle ahead, and the
    // commands of that cycle are added because they reach want_clear and
    // want_snapshot a cycle later. The process is kept, because Yosys
    // merged copy_now with the copy of one group across the die.
    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            copy_early <= 1'b0;
            start_pass <= 1'b0;
            copy_now   <= 1'b0;
        end else begin
            copy_early <= ph == 2'd1 && pass == V_COUNT && !from_reset
                       && (want_clear || clear || want_snapshot || snapshot);
            start_pass <= ph == 2'd2 && pass == V_COUNT && (want_clear || want_snapshot);
            copy_now   <= copy_early;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && copy_now != (start_pass && !from_reset))
            $error("mmtp_monitor_count: group copy apart from the pass start");
    end
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            pass           <= V_COUNT;
            visit          <= V_COUNT;
            pass_left      <= '0;
            last_visit     <= 1'b0;
            last_q         <= 1'b0;
            visit_q        <= V_COUNT;
            want_snapshot  <= 1'b0;
            want_clear     <= 1'b1;
            from_reset     <= 1'b1;
            shown          <= 1'b0;
            snapshots_done <= '0;
            clears_done    <= '0;
            shown_new      <= 1'b0;
        end else begin
            shown_new <= 1'b0;
            if (snapshot)
                want_snapshot <= 1'b1;
            if (clear)
                want_clear <= 1'b1;

            if (start_pass) begin
                pass_left <= 8'd128;
                if (want_clear) begin
                    pass       <= V_CLEAR;
                    want_clear <= clear;
                end else begin
                    pass          <= V_SNAPSHOT;
                    want_snapshot <= snapshot;
                end
            end

            if (ph == 2'd0) begin
                if (pass_left != '0)
                    visit <= pass;
                else
                    visit <= V_COUNT;
                last_visit <= pass_left == 8'd1;
                if (pass_left != '0)
                    pass_left <= pass_left - 8'd1;
            end

            // The copies of a visit are written in the next slot
            if (ph == 2'd3) begin
                visit_q <= visit;
                last_q  <= last_visit;
            end
            if (last_q && ph == 2'd3) begin
                pass <= V_COUNT;
                if (pass == V_SNAPSHOT) begin
                    shown          <= !shown;
                    shown_new      <= 1'b1;
                    snapshots_done <= snapshots_done + 8'd1;
                end else if (from_reset) begin
                    from_reset <= 1'b0;
                end else begin
                    clears_done <= clears_done + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        capture       <= copy_now;
        capture_clear <= copy_now && want_clear;
    end

    assign snapshot_busy = pass == V_SNAPSHOT;
    assign clear_busy    = pass == V_CLEAR;

    // ------------------------------------------------------------------------
    // Pending count of the slot
    // ------------------------------------------------------------------------
    // The groups tap slot s in the last cycle of slot s - 1, a cycle ahead of
    // the visit, because their partial OR adds a register. Each visit then
    // still takes the pending count 512 cycles after the last, so the counts
    // are the same, and every copy is still made on the edge of the command.
    logic [15:0] taken_now   = '0;
    logic [15:0] taken_copy  = '0;
    logic        first_visit = '0;
    logic        wide        = '0;
    logic        short       = '0;

    always_ff @(posedge clk) begin
        if (rst)
            tap_take <= 1'b0;
        else
            tap_take <= ph == 2'd0;
        tap_slot <= slot + 7'd1;
    end

    // The first slot of a pass is tapped on the edge that makes the copies,
    // so its tap of the copy still holds the copy of the last pass. Its tap
    // of the pending count was taken on that same edge and equals the new
    // copy, so it is used instead. The clear pass after a reset counts
    // against zero, which stands in for copies that have no reset.
    always_ff @(posedge clk) begin
        if (rst || ph == 2'd1)
            first_visit <= 1'b0;
        else if (copy_now)
            first_visit <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (ph == 2'd1) begin
            logic [15:0] any_now;
            logic [15:0] any_copy;
            any_now  = '0;
            any_copy = '0;
            for (int g = 0; g < GROUPS; g++) begin
                any_now  |= part_now[g];
                any_copy |= part_copy[g];
            end
            taken_now  <= any_now;
            taken_copy <= from_reset ? '0 : first_visit ? any_now : any_copy;
            wide       <= WIDE[slot];
            short      <= SHORT[slot];
        end
    end

    // ------------------------------------------------------------------------
    // Block, 512 x 32, one read and one write port
    // ------------------------------------------------------------------------
    // A slot reads its last taken value in phase 0 and its count in phase 1.
    // Its results are written in the next slot: count, taken value, copy and
    // the second copy of a clear in phases 0 to 3.
    (* no_rw_check *) logic [31:0] words [512];

    logic [8:0]  read_addr;
    logic [8:0]  write_addr;
    logic        write_en;
    logic [31:0] write_data;
    logic [31:0] data      = '0;
    logic [31:0] count_new = '0;
    logic [31:0] shot_new  = '0;
    logic        reading   = '0;

    always_comb begin
        case (ph)
            2'd0:    read_addr = {R_TAKEN, slot};
            2'd1:    read_addr = {R_COUNT, slot};
            default: read_addr = {shown ? R_SHOT1 : R_SHOT0, read_slot};
        endcase
    end

    always_comb begin
        write_addr = {R_COUNT, last_slot};
        write_en   = 1'b1;
        write_data = count_new;
        case (ph)
            2'd1: begin
                write_addr = {R_TAKEN, last_slot};
                write_data = {16'd0, taken_now};
            end
            2'd2: begin
                write_addr = {visit_q == V_CLEAR || shown ? R_SHOT0 : R_SHOT1, last_slot};
                write_en   = visit_q != V_COUNT;
                write_data = shot_new;
            end
            2'd3: begin
                write_addr = {R_SHOT1, last_slot};
                write_en   = visit_q == V_CLEAR;
                write_data = '0;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (write_en)
            words[write_addr] <= write_data;
        data <= words[read_addr];
    end

    // ------------------------------------------------------------------------
    // Update of one slot
    // ------------------------------------------------------------------------
    logic [31:0] count_old   = '0;
    logic [15:0] taken_old   = '0;
    logic [15:0] delta_now   = '0;
    logic [15:0] delta_copy  = '0;
    logic [15:0] delta_clear = '0;
    logic [15:0] keep;

    always_ff @(posedge clk) begin
        if (ph == 2'd1)
            taken_old <= data[15:0];
        if (ph == 2'd2) begin
            count_old   <= data;
            delta_now   <= (taken_now - taken_old) & keep;
            delta_copy  <= (taken_copy - taken_old) & keep;
            delta_clear <= (taken_now - taken_copy) & keep;
        end
    end

    assign keep = wide ? 16'hFFFF : short ? 16'h00FF : 16'h03FF;

    always_ff @(posedge clk) begin
        if (ph == 2'd3) begin
            count_new <= visit == V_CLEAR ? {16'd0, delta_clear} : count_old + {16'd0, delta_now};
            shot_new  <= visit == V_CLEAR ? '0 : count_old + {16'd0, delta_copy};
        end
    end

    // ------------------------------------------------------------------------
    // Bus read of the shown copy, served in phase 2
    // ------------------------------------------------------------------------
    logic served = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reading    <= 1'b0;
            served     <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (read_req)
                reading <= 1'b1;
            else if (ph == 2'd2)
                reading <= 1'b0;
            served     <= reading && ph == 2'd2;
            read_valid <= served;
        end
        if (served)
            read_data <= data;
    end

endmodule

`default_nettype wire
