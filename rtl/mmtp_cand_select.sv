// ----------------------------------------------------------------------------
// mmtp_cand_select.sv  Best two fits of a crossing and output words
// ----------------------------------------------------------------------------

`default_nettype none

module mmtp_cand_select
    import mmtp_pkg::*;
(
    input  wire logic               clk,
    input  wire logic               rst,

    input  wire logic [1:0]         in_phase,
    input  wire logic [11:0]        in_bc,
    input  wire fit_t               fit_in [NQUARTER],

    output logic [1:0]              out_phase,
    output logic [11:0]             out_bc     = '0,
    output logic [FRAME_W-1:0]      word   [2]
);

    initial
        for (int i = 0; i < 2; i++) word[i] = IDLE_WORD;

    localparam int LATENCY = 6;

    // Rank key, smaller is better: invalid last, then more planes, smaller
    // |DT| and lower road.
    localparam int KEY_W = 1 + 4 + 12 + ROAD_W;

    function automatic logic [7:0] crc8(logic [47:0] payload);
        logic [7:0] crc;
        crc = 8'hFF;
        for (int b = 47; b >= 0; b--)
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ payload[b]) ? 8'h07 : 8'h00);
        return crc;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [47:0] payload_of(fit_t fit, logic [3:0] bc);
        return {1'b1, bc, fit.road, fit.mask, fit.slope10, fit.dt8, fit.roi};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // The check field is affine in the payload, so the part of each fit's own
    // fields is found on entry, away from the last stage, and the crossing
    // number is added at the end.
    typedef struct packed {
        logic [KEY_W-1:0] key;
        logic [7:0]       check;
        fit_t             fit;
    } entry_t;

    function automatic entry_t make_entry(fit_t fit);
        entry_t entry;
        entry.key   = {!fit.valid, ~fit.nplanes, fit.abs_dt, fit.road};
        entry.check = crc8(payload_of(fit, 4'd0));
        entry.fit   = fit;
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Phase and crossing number
    // ------------------------------------------------------------------------
    logic [1:0]  phase_pipe [1:LATENCY];
    logic [11:0] entry_bc = '0;
    logic [11:0] bc_hold  = '0;

    initial
        for (int i = 1; i <= LATENCY; i++) phase_pipe[i] = '0;

    always_ff @(posedge clk) begin
        phase_pipe[1] <= in_phase;
        for (int t = 2; t <= LATENCY; t++)
            phase_pipe[t] <= phase_pipe[t - 1];
        entry_bc <= in_bc;
        if (phase_pipe[1] == 2'd0)
            bc_hold <= entry_bc;
    end

    assign out_phase = phase_pipe[LATENCY];

    // ------------------------------------------------------------------------
    // Rank keys, comparisons and check fields of the incoming fits
    // ------------------------------------------------------------------------
    // Entry i beats entry j > i when its key is not larger, so the order is
    // total even for equal keys of invalid fits. Entries are copied to a
    // local before a field is used, because Icarus cannot select a field of
    // an array element.
    entry_t entry [NQUARTER];
    logic   beats [NQUARTER][NQUARTER];

    initial begin
        for (int i = 0; i < NQUARTER; i++) entry[i] = '0;
        for (int i = 0; i < NQUARTER; i++) for (int j = 0; j < NQUARTER; j++) beats[i][j] = 1'b0;
    end

    always_ff @(posedge clk) begin
        logic [KEY_W-1:0] key [NQUARTER];

        for (int i = 0; i < NQUARTER; i++) begin
            entry_t incoming;
            incoming = make_entry(fit_in[i]);
            if (rst) begin
                incoming.key[KEY_W-1] = 1'b1;
                incoming.fit.valid    = 1'b0;
            end
            key[i]   = incoming.key;
            entry[i] <= incoming;
        end

        for (int i = 0; i < NQUARTER; i++)
            for (int j = 0; j < NQUARTER; j++)
                beats[i][j] <= (i < j) ? key[i] <= key[j] : key[i] < key[j];
    end

    // ------------------------------------------------------------------------
    // Best two of the four fits of one tick
    // ------------------------------------------------------------------------
    entry_t     pair      [2];
    logic [1:0] pair_phase    = '0;

    initial
        for (int i = 0; i < 2; i++) pair[i] = '0;

    always_ff @(posedge clk) begin
        logic [1:0] rank [NQUARTER];

        for (int i = 0; i < NQUARTER; i++) begin
            rank[i] = '0;
            for (int j = 0; j < NQUARTER; j++)
                if (j != i && beats[j][i])
                    rank[i] = rank[i] + 2'd1;
        end

        pair[0] <= entry[0];
        pair[1] <= entry[0];
        for (int i = 0; i < NQUARTER; i++) begin
            if (rank[i] == 2'd0) pair[0] <= entry[i];
            if (rank[i] == 2'd1) pair[1] <= entry[i];
        end
        pair_phase <= phase_pipe[1];
    end

    // ------------------------------------------------------------------------
    // Merge into the crossing's best two
    // ------------------------------------------------------------------------
    entry_t      best [2];
    logic        best_done = '0;
    logic [11:0] best_bc   = '0;

    initial
        for (int i = 0; i < 2; i++) best[i] = '0;

    always_ff @(posedge clk) begin
        entry_t first, second, top, next;

        first  = pair[0];
        second = pair[1];
        top    = best[0];
        next   = best[1];
        if (pair_phase == 2'd0) begin
            next = second;
            top  = first;
        end else if (first.key < top.key) begin
            next = (second.key < top.key) ? second : top;
            top  = first;
        end else begin
            next = (first.key < next.key) ? first : next;
        end
        if (rst) begin
            top.fit.valid  = 1'b0;
            next.fit.valid = 1'b0;
        end
        best[0] <= top;
        best[1] <= next;

        best_done <= pair_phase == 2'd2 && !rst;
        if (pair_phase == 2'd2)
            best_bc <= bc_hold;
    end

    // ------------------------------------------------------------------------
    // Output words
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (best_done) begin
            for (int c = 0; c < 2; c++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                entry_t chosen;
                /* verilator lint_on UNUSEDSIGNAL */
                chosen   = best[c];
                word[c] <= chosen.fit.valid
                         ? {payload_of(chosen.fit, best_bc[3:0]),
                            chosen.check ^ crc8({5'(best_bc[3:0]), 43'd0}) ^ crc8('0)}
                         : IDLE_WORD;
            end
            out_bc <= best_bc;
        end
        if (rst) begin
            word[0] <= IDLE_WORD;
            word[1] <= IDLE_WORD;
        end
    end

endmodule

`default_nettype wire
