// ----------------------------------------------------------------------------
// tb_rx_buffer.sv  Receive buffer testbench over orbit scenarios
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_rx_buffer;
    import mmtp_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam longint CROSSING_PS   = 25000;
    localparam longint T0            = 200000;
    localparam longint SCLK_HALF_PS  = 3571;
    localparam longint CLK_HALF_PS   = 4166;
    localparam longint STOP_PS       = 20000;
    localparam int     MAX_CROSSINGS = 1 << 18;
    localparam int     MAX_ORBITS    = 1 << 14;
    localparam int     MAX_EVENTS    = 256;
    localparam int     READ_DELAY    = 4;
    localparam int     RELEASE_TICK  = 30;
    localparam int     GAP           = 8;
    localparam int     RESET_EDGES   = 16;
    localparam int     ARRIVAL_MIN   = -4000;
    localparam int     ARRIVAL_MAX   = 29000;
    localparam int     STORE_MIN     = 57100;
    localparam int     STORE_MAX     = 67500;
    localparam int     AGE_MAX       = 10;
    localparam longint TICK_PS       = 8333;
    localparam longint FIRST_READ_PS = 108333;

    localparam logic [FRAME_W-1:0] TRAINING = {14'h3F80, 14'h3FC0, 14'h3FE0, 14'h3FF0};

    string scenario;
    int    seed;
    int    orbit_length;
    int    arrival_ps;
    int    store_ps;
    int    sclk_offset_ps;
    int    sclk_phase;
    int    jitter_ps;
    int    break_check;
    int    miss_limit;
    int    kind_mask;
    int    fault_limit;

    task automatic read_settings();
        if (!$value$plusargs("scenario=%s", scenario))       scenario = "changes";
        if (!$value$plusargs("seed=%d", seed))               seed = 1;
        if (!$value$plusargs("orbit=%d", orbit_length))      orbit_length = 0;
        if (!$value$plusargs("arrival=%d", arrival_ps))      arrival_ps = 12500;
        if (!$value$plusargs("store=%d", store_ps))          store_ps = 58700;
        if (!$value$plusargs("sclk_offset=%d", sclk_offset_ps)) sclk_offset_ps = 1000;
        if (!$value$plusargs("sclk_phase=%d", sclk_phase))   sclk_phase = 0;
        if (!$value$plusargs("jitter=%d", jitter_ps))        jitter_ps = 250;
        if (!$value$plusargs("break=%d", break_check))       break_check = 0;
        if (!$value$plusargs("misses=%d", miss_limit))       miss_limit = 40;
        if (!$value$plusargs("kinds=%h", kind_mask))         kind_mask = 'h7FE;
        if (!$value$plusargs("faults=%d", fault_limit))      fault_limit = 4;
    endtask

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0s", what);
        end
    endtask

    // xorshift64, so that a seed gives the same schedule in every simulator
    longint unsigned random_state;

    function automatic int pick(input int low, input int high);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return low + int'(random_state[46:16] % 31'(high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Fault kinds
    // ------------------------------------------------------------------------
    localparam int F_NONE        = 0;
    localparam int F_BCR_EMPTY   = 1;
    localparam int F_BCR_NUMBER  = 2;
    localparam int F_BCR_DAMAGED = 3;
    localparam int F_TRAIN_1     = 4;
    localparam int F_TRAIN_2     = 5;
    localparam int F_TRAIN_3     = 6;
    localparam int F_TRAIN_LAST  = 7;
    localparam int F_TRAIN_MID   = 8;
    localparam int F_STALE       = 9;
    localparam int F_NUMBER      = 10;
    localparam int F_MISSING     = 11;
    localparam int KINDS         = 11;

    function automatic string kind_name(input int kind);
        case (kind)
            F_BCR_EMPTY:   return "BCR data frame numbered 0";
            F_BCR_NUMBER:  return "BCR data frame other number";
            F_BCR_DAMAGED: return "BCR damaged training frame";
            F_TRAIN_1:     return "training frame in crossing 1";
            F_TRAIN_2:     return "training frame in crossing 2";
            F_TRAIN_3:     return "training frame in crossing 3";
            F_TRAIN_LAST:  return "training frame in crossing L-1";
            F_TRAIN_MID:   return "training frame mid-orbit";
            F_STALE:       return "number of the crossing before";
            F_NUMBER:      return "random wrong number";
            F_MISSING:     return "missing frame";
            default:       return "none";
        endcase
    endfunction

    // Places of a missing frame in its orbit: 0 for the BCR that ends it,
    // 1 to 3, 4 for crossings 4 to L-4, and 5 to 7 for L-3 to L-1
    localparam int PLACES = 8;

    function automatic string place_name(input int place);
        case (place)
            4:       return "4 to L-4";
            5, 6, 7: return $sformatf("L-%0d", 8 - place);
            default: return $sformatf("%0d", place);
        endcase
    endfunction

    // Orbits whose crossings 128 to 131, or a later four numbered alike,
    // are stored a second time in the entries of crossings 0 to 3
    function automatic int wrap_kind(input int length);
        if (length > 128 && length % 128 >= 1 && length % 128 <= 3)
            return 1;
        if (length % 128 == 0)
            return 2;
        return 0;
    endfunction

    // Context of a crossing: orbits since the buffer started, the orbit
    // length changed or continuous training ended, 4 standing for steady
    // state
    localparam int C_NONE     = 0;
    localparam int C_START    = 1;
    localparam int C_CHANGE   = 2;
    localparam int C_TRAINING = 3;
    localparam int CONTEXTS   = 4;

    function automatic string context_name(input int context_kind);
        case (context_kind)
            C_START:    return "the start";
            C_CHANGE:   return "a change";
            C_TRAINING: return "continuous training";
            default:    return "nothing";
        endcase
    endfunction

    function automatic string slot_name(input int context_kind, input int slot);
        if (context_kind == C_NONE || slot == 0)
            return "before the start";
        if (slot >= 4)
            return "steady state";
        return $sformatf("orbit %0d after %0s", slot, context_name(context_kind));
    endfunction

    // ------------------------------------------------------------------------
    // Schedule of the concentrator and the receive side
    // ------------------------------------------------------------------------
    // Crossing k of the run starts at T0 + k * 25 ns. number is the
    // concentrators' crossing number, which is also what the local counter
    // gives the core (BCR_OFFSET 0).
    logic [11:0]        number      [MAX_CROSSINGS];
    logic [FRAME_W-1:0] frame       [MAX_CROSSINGS];
    bit                 train       [MAX_CROSSINGS];
    bit                 enabled     [MAX_CROSSINGS];
    bit                 restart     [MAX_CROSSINGS];
    bit                 quiet       [MAX_CROSSINGS];
    bit                 double_zone [MAX_CROSSINGS];
    bit                 train_zone  [MAX_CROSSINGS];
    byte                judge       [MAX_CROSSINGS];
    byte                fault       [MAX_CROSSINGS];
    byte                slot        [MAX_CROSSINGS];
    byte                context_of  [MAX_CROSSINGS];
    int                 orbit_of    [MAX_CROSSINGS];
    int                 arrive      [MAX_CROSSINGS];
    int                 crossings = 0;

    int orbit_start  [MAX_ORBITS];
    int orbit_size   [MAX_ORBITS];
    int reference_of [MAX_ORBITS];
    int orbits = 0;

    int start_reset  [MAX_EVENTS];
    int start_enable [MAX_EVENTS];
    int start_bcr    [MAX_EVENTS];
    int starts = 0;

    int zone_start   [MAX_EVENTS];
    int zone_data    [MAX_EVENTS];
    int zone_bcr     [MAX_EVENTS];
    int zones = 0;

    int pair_first   [MAX_EVENTS];
    int pair_kind    [MAX_EVENTS];
    int pairs = 0;

    int placed [CONTEXTS][5][KINDS + 1];
    int family [CONTEXTS][5];
    int missing_at [PLACES];
    int missing_wrap [3][4];

    // Run begins inside an orbit of the first length
    task automatic begin_run(input int length);
        for (int p = pick(1, length - 1); p < length; p++) begin
            number[crossings]   = 12'(p);
            orbit_of[crossings] = -1;
            crossings++;
        end
    endtask

    task automatic add_orbits(input int length, input int count);
        for (int o = 0; o < count; o++) begin
            orbit_start[orbits] = crossings;
            orbit_size[orbits]  = length;
            for (int p = 0; p < length; p++) begin
                number[crossings]   = 12'(p);
                orbit_of[crossings] = orbits;
                crossings++;
            end
            orbits++;
        end
    endtask

    function automatic int first_with_number(input int from, input int value);
        int k;
        k = from;
        while (k < crossings && number[k] != 12'(value))
            k++;
        return k;
    endfunction

    // A receive reset at crossing 'at', and write enable as an alignment
    // gives it. On orbit frames the alignment ends on a BCR frame and checks
    // crossing 1, so crossing 2 is the first frame written. In continuous
    // training it ends on a training frame.
    task automatic add_start(input int at, input bit in_training);
        start_reset[starts]  = at;
        start_enable[starts] = in_training ? at + 8 + pick(0, 12) : first_with_number(at + 8, 2);
        starts++;
    endtask

    task automatic restart_in(input int o);
        add_start(orbit_start[o] + pick(0, orbit_size[o] - 1), 1'b0);
    endtask

    // Continuous training from crossing 'at' for at least 'length'
    // crossings. It ends at a BCR frame, or in mid-orbit followed by data
    // frames numbered out of step until the next BCR.
    task automatic add_training(input int at, input int length, input bit mid_orbit);
        int stop;
        stop = at + length;
        zone_start[zones] = at;
        zone_bcr[zones]   = first_with_number(stop, 0);
        zone_data[zones]  = mid_orbit && number[stop] != 0 ? stop : zone_bcr[zones];
        zones++;
    endtask

    task automatic add_pair(input int at, input int kind);
        pair_first[pairs] = at;
        pair_kind[pairs]  = kind;
        pairs++;
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    function automatic logic [10:0] random_hit();
        logic [5:0] strip;
        strip = 6'(pick(0, 63));
        return {4'(pick(0, 15)), strip, ^strip};
    endfunction

    function automatic logic [FRAME_W-1:0] data_frame(input int tag, input bit hits);
        logic [FRAME_W-1:0] word;
        int count;
        count = hits ? pick(0, 4) : 0;
        word = '0;
        word[55:53] = 3'(count);
        word[52]    = hits && pick(0, 15) == 0;
        word[51]    = hits && pick(0, 31) == 0;
        word[50:44] = 7'(tag);
        for (int i = 0; i < count; i++)
            word[43 - 11 * i -: 11] = random_hit();
        return word;
    endfunction

    function automatic int other_number(input int avoid);
        int value;
        value = pick(0, 126);
        return value >= (avoid & 127) ? value + 1 : value;
    endfunction

    task automatic apply_fault(input int k, input int kind);
        fault[k] = byte'(kind);
        case (kind)
            F_BCR_EMPTY: begin
                frame[k] = data_frame(0, 1'b0);
                train[k] = 1'b0;
            end
            F_BCR_NUMBER: begin
                frame[k] = data_frame(pick(0, 1) == 0 ? int'(number[k - 1]) & 127 : other_number(0), 1'b1);
                if (frame[k][50:44] == 7'd0)
                    frame[k][50:44] = 7'd1;
                train[k] = 1'b0;
            end
            F_BCR_DAMAGED: begin
                frame[k] = TRAINING ^ (56'd1 << 20);
                train[k] = 1'b0;
            end
            F_TRAIN_1, F_TRAIN_2, F_TRAIN_3, F_TRAIN_LAST, F_TRAIN_MID: begin
                frame[k] = TRAINING;
                train[k] = 1'b1;
            end
            F_STALE: begin
                frame[k] = data_frame(int'(number[k - 1]), 1'b1);
                train[k] = 1'b0;
            end
            F_NUMBER: begin
                frame[k] = data_frame(other_number(int'(number[k])), 1'b1);
                train[k] = 1'b0;
            end
            default: ;
        endcase
    endtask

    // A single fault needs GAP quiet crossings without faults on either side
    function automatic bit can_place(input int at);
        if (at - GAP < 0 || at + GAP >= crossings || judge[at] != 1 || slot[at] == 0)
            return 1'b0;
        for (int k = at - GAP; k <= at + GAP; k++)
            if (!quiet[k] || fault[k] != F_NONE)
                return 1'b0;
        return 1'b1;
    endfunction

    // A fault in a BCR crossing, a training frame in crossing 1 or a frame
    // missing from either needs the three BCR crossings before its own since
    // the start or change, and their crossings 1, clean, so that it stands
    // alone against the orbit count
    function automatic bit family_clear(input int o, input int first);
        for (int i = 1; i <= 3 && o - i >= first; i++)
            for (int k = orbit_start[o - i]; k <= orbit_start[o - i] + 1; k++)
                if (fault[k] != F_NONE && (fault[k] <= F_TRAIN_1 || fault[k] == F_MISSING))
                    return 1'b0;
        return 1'b1;
    endfunction

    // A missing frame takes the place least served so far, and only
    // crossings 0 to 3 in an orbit that stores crossings 128 to 131 twice.
    // Crossings 1 to 3 are scarce in orbits 1 to 3, so a missing frame there
    // waits until the training frame of that crossing, if drawn at all, has
    // been placed once in the same context and orbit.
    function automatic int missing_place(input int length, input bit keep_end, input int context_kind,
                                         input int orbit_slot);
        int start, best;
        bit usable;
        start = pick(0, PLACES - 1);
        best  = -1;
        for (int j = 0; j < PLACES; j++) begin
            int place;
            place = (start + j) % PLACES;
            case (place)
                0:       usable = !keep_end;
                1, 2, 3: usable = placed[context_kind][orbit_slot][F_TRAIN_1 + place - 1] > 0 ||
                                  kind_mask[F_TRAIN_1 + place - 1] == 1'b0;
                4:       usable = length >= 8;
                default: usable = !keep_end && length - (8 - place) >= 4;
            endcase
            if (wrap_kind(length) != 0 && place >= 4)
                usable = 1'b0;
            if (usable && (best < 0 || missing_at[place] < missing_at[best]))
                best = place;
        end
        return best;
    endfunction

    function automatic int place_crossing(input int base, input int length, input int place);
        case (place)
            -1:      return -1;
            0:       return base + length;
            4:       return base + pick(4, length - 4);
            5, 6, 7: return base + length - (8 - place);
            default: return base + place;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Expectation
    // ------------------------------------------------------------------------
    // Judging starts at the first BCR crossing whose frame is written with
    // wr_enable high after a receive reset, because reads of crossings before
    // the first write after a reset may be absent. From there, the read of
    // every judged crossing N must give exactly the frame sent in crossing N,
    // faulted or not: settled and not absent, out_frame equal to that frame,
    // training set exactly for a training frame, tag_mismatch set for a data
    // frame whose bits 50:44 differ from the low 7 bits of N, malformed for
    // a data frame with a matching number and a hit count above 4, out_bc
    // equal to N and bcr_crossing set for N = 0.
    //
    // Single faults are at least GAP clean crossings apart, and none lies
    // within GAP crossings of a receive reset or continuous training. A
    // receive reset stops judging from two crossings before it. Continuous
    // training, and the two orbits after the BCR that ends it, and two
    // faults closer than GAP, with the orbits up to the third BCR after the
    // first of them, are read and reported but not judged.
    task automatic finish_schedule();
        int kind, current, last_slot, reference, owner, family_slot;
        int stop, zone_length;

        for (int k = 0; k < crossings; k++) begin
            train[k]       = number[k] == 0;
            frame[k]       = train[k] ? TRAINING : data_frame(int'(number[k]), 1'b1);
            fault[k]       = F_NONE;
            quiet[k]       = 1'b1;
            enabled[k]     = 1'b0;
            restart[k]     = 1'b0;
            judge[k]       = 0;
            slot[k]        = 0;
            context_of[k]  = C_NONE;
            double_zone[k] = 1'b0;
            train_zone[k]  = 1'b0;
            arrive[k]      = arrival_ps + pick(-jitter_ps, jitter_ps);
            if (arrive[k] < ARRIVAL_MIN) arrive[k] = ARRIVAL_MIN;
            if (arrive[k] > ARRIVAL_MAX) arrive[k] = ARRIVAL_MAX;
        end

        // Continuous training, then data out of step up to the BCR
        for (int z = 0; z < zones; z++) begin
            int shift;
            shift = pick(1, 127);
            for (int k = zone_start[z]; k < zone_bcr[z]; k++) begin
                if (k < zone_data[z]) begin
                    frame[k] = TRAINING;
                    train[k] = 1'b1;
                end else begin
                    frame[k] = data_frame((int'(number[k]) + shift) & 127, 1'b1);
                    train[k] = 1'b0;
                end
            end
        end

        // Write enable and judged spans
        for (int s = 0; s < starts; s++) begin
            stop = s + 1 < starts ? start_reset[s + 1] : crossings;
            if (s > 0)
                restart[start_reset[s]] = 1'b1;
            for (int k = start_enable[s]; k < stop; k++)
                enabled[k] = 1'b1;
            start_bcr[s] = first_with_number(start_enable[s], 0);
            for (int k = start_bcr[s]; k < stop - 2; k++)
                judge[k] = 1;
            for (int k = start_reset[s] - GAP; k < start_enable[s]; k++)
                if (k >= 0)
                    quiet[k] = 1'b0;
        end

        // No judging in the last orbit, which only carries the reads
        for (int k = orbit_start[orbits - 1]; k < crossings; k++)
            judge[k] = 0;

        // Double faults, reported only
        for (int p = 0; p < pairs; p++) begin
            int first;
            first = pair_first[p];
            case (pair_kind[p])
                0: begin apply_fault(first, F_BCR_EMPTY);  apply_fault(first + 1, F_TRAIN_1); end
                1: begin apply_fault(first, F_TRAIN_1);    apply_fault(first + 1, F_TRAIN_2); end
                2: begin apply_fault(first, F_STALE);      apply_fault(first + 1, F_STALE);   end
                3: begin apply_fault(first, F_TRAIN_LAST); apply_fault(first + 1, F_BCR_DAMAGED); end
                4: begin apply_fault(first, F_NUMBER);
                         frame[first + 1] = data_frame((int'(frame[first][50:44]) + 1) & 127, 1'b1);
                         fault[first + 1] = F_NUMBER;
                   end
                default: begin apply_fault(first, F_TRAIN_1); apply_fault(first + 2, F_NUMBER); end
            endcase
            stop = first;
            for (int b = 0; b < 3; b++)
                stop = first_with_number(stop + 1, 0);
            for (int k = first; k < stop && k < crossings; k++) begin
                double_zone[k] = 1'b1;
                if (judge[k] == 1)
                    judge[k] = 2;
            end
            for (int k = first - GAP; k < stop + GAP && k < crossings; k++)
                if (k >= 0)
                    quiet[k] = 1'b0;
        end

        for (int z = 0; z < zones; z++) begin
            zone_length = orbit_size[orbit_of[zone_bcr[z]]];
            stop = zone_bcr[z] + 2 * zone_length;
            for (int k = zone_start[z]; k < stop && k < crossings; k++) begin
                train_zone[k] = 1'b1;
                if (judge[k] == 1)
                    judge[k] = 2;
            end
            for (int k = zone_start[z] - GAP; k < stop + GAP && k < crossings; k++)
                if (k >= 0)
                    quiet[k] = 1'b0;
        end

        // Orbits since the start, the last change of length or the BCR that
        // ends continuous training. A BCR crossing belongs to the orbit that
        // it ends.
        current   = C_NONE;
        reference = 0;
        for (int k = 0; k < crossings; k++) begin
            for (int s = 0; s < starts; s++)
                if (start_reset[s] == k)
                    current = C_NONE;
            if (current != C_NONE && orbit_of[k] > 0 && orbit_start[orbit_of[k]] == k &&
                    orbit_size[orbit_of[k]] != orbit_size[orbit_of[k] - 1]) begin
                current   = C_CHANGE;
                reference = orbit_of[k];
            end
            for (int z = 0; z < zones; z++)
                if (zone_bcr[z] == k && current != C_NONE) begin
                    current   = C_TRAINING;
                    reference = orbit_of[k];
                end
            for (int s = 0; s < starts; s++)
                if (start_bcr[s] == k) begin
                    current   = C_START;
                    reference = orbit_of[k];
                end
            if (number[k] == 0) begin
                slot[k]       = k > 0 ? slot[k - 1] : 0;
                context_of[k] = k > 0 ? context_of[k - 1] : byte'(C_NONE);
            end else if (current != C_NONE) begin
                reference_of[orbit_of[k]] = reference;
                owner         = orbit_of[k] - reference + 1;
                slot[k]       = byte'(owner > 4 ? 4 : owner);
                context_of[k] = byte'(current);
            end
        end

        // Single faults, each orbit owning its crossings 1 to L - 1 and the
        // BCR that ends it
        for (int o = 0; o + 1 < orbits; o++) begin
            int base, length, count, limit, at, context_kind, first, place;
            bit tried [KINDS + 1];
            bit clear_end, family_here, family_first, family_placed, steady_ahead;
            base         = orbit_start[o];
            length       = orbit_size[o];
            context_kind = context_of[base + 1];
            last_slot    = slot[base + 1];
            if (last_slot == 0)
                continue;
            first = pick(0, KINDS - 1);
            limit = 1 + length / 40;
            if (limit > fault_limit)
                limit = fault_limit;

            // Every other orbit on average keeps its end clear, so that the
            // next orbit can take a fault in crossings 1 to 3
            clear_end = pick(0, 1) == 1;

            // One of orbits 1 to 3 after each start or change may take a
            // BCR fault or a training frame in crossing 1, the one least
            // served so far, and so may a steady orbit three orbits ahead of
            // the next start or change
            if (last_slot == 1) begin
                family_slot = 1 + pick(0, 2);
                for (int t = 1; t <= 3; t++)
                    if (family[context_kind][t] < family[context_kind][family_slot])
                        family_slot = t;
            end
            steady_ahead = 1'b1;
            for (int i = 1; i <= 3; i++)
                if (o + i + 1 >= orbits || slot[orbit_start[o + i] + 1] != 4)
                    steady_ahead = 1'b0;
            family_here   = (last_slot == 4 && steady_ahead) || last_slot == family_slot;
            family_first  = last_slot == family_slot;
            family_placed = 1'b0;
            count = 0;
            for (int i = 0; i < KINDS; i++)
                tried[i + 1] = kind_mask[i + 1] == 1'b0 ||
                               (clear_end && !family_here && (i + 1 <= F_BCR_DAMAGED || i + 1 == F_TRAIN_LAST)) ||
                               (!family_here && i + 1 <= F_TRAIN_1);

            // Least placed kind of this context and slot first. A short
            // orbit waits for room for that kind rather than take another.
            for (int i = 0; i < KINDS && count < limit; i++) begin
                kind = F_NONE;
                for (int j = 0; j < KINDS; j++) begin
                    int candidate;
                    candidate = 1 + (first + j) % KINDS;
                    if (!tried[candidate] && (kind == F_NONE || (family_first && candidate <= F_TRAIN_1 && kind > F_TRAIN_1) ||
                            ((!family_first || (candidate <= F_TRAIN_1) == (kind <= F_TRAIN_1)) &&
                             placed[context_kind][last_slot][candidate] < placed[context_kind][last_slot][kind])))
                        kind = candidate;
                end
                if (kind == F_NONE)
                    break;
                tried[kind] = 1'b1;
                case (kind)
                    F_BCR_EMPTY, F_BCR_NUMBER, F_BCR_DAMAGED: at = base + length;
                    F_TRAIN_1:    at = base + 1;
                    F_TRAIN_2:    at = base + 2;
                    F_TRAIN_3:    at = base + 3;
                    F_TRAIN_LAST: at = length >= 5 ? base + length - 1 : -1;
                    F_TRAIN_MID:  at = length >= 6 ? base + pick(4, length - 2) : -1;
                    F_MISSING: begin
                        place = missing_place(length, clear_end && !family_here, context_kind, last_slot);
                        at    = place_crossing(base, length, place);
                    end
                    default:      at = base + pick(1, pick(0, 1) == 0 ? 3 : length - 1);
                endcase
                if (kind <= F_TRAIN_1 && !family_clear(kind == F_TRAIN_1 ? o : o + 1, reference_of[o]))
                    at = -1;
                if (kind == F_MISSING && place >= 0 && place <= 1 &&
                        !family_clear(place == 1 ? o : o + 1, reference_of[o]))
                    at = -1;
                if (at >= 0 && !can_place(at) && limit == 1)
                    break;
                if (at >= 0 && can_place(at)) begin
                    apply_fault(at, kind);
                    placed[context_kind][last_slot][kind]++;
                    if (kind == F_MISSING) begin
                        missing_at[place]++;
                        if (place < 4 && orbit_of[at - place - 1] >= 0)
                            missing_wrap[wrap_kind(orbit_size[orbit_of[at - place - 1]])][place]++;
                    end
                    if (kind <= F_TRAIN_1) begin
                        family[context_kind][last_slot]++;
                        family_placed = 1'b1;
                    end
                    count++;
                end
            end
            if (family_first && !family_placed)
                family_slot = family_slot < 3 ? family_slot + 1 : 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    int lengths [$];

    task automatic take_lengths(input int values [], input int extra, input int low, input int high);
        lengths.delete();
        foreach (values[i])
            lengths.push_back(values[i]);
        for (int i = 0; i < extra; i++)
            lengths.push_back(pick(low, high));
        for (int i = lengths.size() - 1; i > 0; i--) begin
            int j, value;
            j          = pick(0, i);
            value      = lengths[i];
            lengths[i] = lengths[j];
            lengths[j] = value;
        end
    endtask

    task automatic build(output bit known);
        int length, count;
        known = 1'b1;

        // One orbit length, three starts, short orbits held longer
        if (scenario == "steady") begin
            length = orbit_length > 0 ? orbit_length : 3564;
            count = 10 + 400 / length;
            begin_run(length);
            add_orbits(length, 3 * count + 1);
            add_start(0, 1'b0);
            restart_in(count);
            restart_in(2 * count);

        // Lengths of every residue modulo 4, multiples of 128 and short
        // orbits, each held for five orbits, in two shuffled passes
        end else if (scenario == "lengths") begin
            for (int pass = 0; pass < 2; pass++) begin
                take_lengths('{4, 5, 6, 7, 8, 9, 10, 11, 16, 17, 18, 19, 33, 62, 99, 100, 101, 102,
                               127, 128, 129, 130, 255, 256, 257, 511, 1000}, 4, 12, 999);
                if (pass == 0)
                    begin_run(lengths[0]);
                foreach (lengths[i])
                    add_orbits(lengths[i], 5);
            end
            add_orbits(lengths[lengths.size() - 1], 1);
            add_start(0, 1'b0);

        // Long orbits, each held for four orbits
        end else if (scenario == "long") begin
            take_lengths('{3564, 3584, 4096, 4095, 2048, 3563}, 0, 0, 0);
            begin_run(lengths[0]);
            foreach (lengths[i])
                add_orbits(lengths[i], 4);
            add_orbits(lengths[lengths.size() - 1], 1);
            add_start(0, 1'b0);

        // 100 to 100 + n and back, then 100 - n and back
        end else if (scenario == "changes") begin
            begin_run(100);
            add_orbits(100, 4);
            for (int n = 1; n <= 30; n++) begin
                add_orbits(100 + n, 4);
                add_orbits(100, 4);
                add_orbits(100 - n, 4);
                add_orbits(100, 4);
            end
            add_start(0, 1'b0);

        // Orbits of 4 to 9 crossings, now and then a longer one
        end else if (scenario == "short") begin
            length = pick(4, 9);
            begin_run(length);
            for (int g = 0; g < 160; g++) begin
                add_orbits(length, pick(3, 6));
                length = g % 20 == 19 ? (g % 40 == 19 ? 100 : 13) : pick(4, 9);
            end
            add_orbits(length, 1);
            add_start(0, 1'b0);

        // Receive resets, each in the first orbit of a new length
        end else if (scenario == "restart") begin
            take_lengths('{4, 5, 7, 8, 9, 13, 64, 100, 127, 128, 129, 255, 256, 3564,
                           4, 6, 7, 9, 11, 12, 65, 99, 101, 128, 131, 254, 256, 1000}, 0, 0, 0);
            begin_run(lengths[0]);
            foreach (lengths[i]) begin
                add_orbits(lengths[i], 8);
                if (i > 0)
                    restart_in(orbits - 8);
                else
                    add_start(0, 1'b0);
            end
            add_orbits(lengths[lengths.size() - 1], 1);

        // Continuous training at the start and three times later
        end else if (scenario == "training") begin
            length = orbit_length > 0 ? orbit_length : 100;
            begin_run(length);
            add_orbits(length, 32);
            add_start(0, 1'b1);
            add_training(0, 30 + pick(0, length), pick(0, 1) == 1);
            for (int z = 1; z < 4; z++)
                add_training(orbit_start[8 * z] + pick(1, length - 1), 20 + pick(0, 2 * length), z % 2 == 1);

        // Two faults close together, every sixth orbit
        end else if (scenario == "double") begin
            length = orbit_length > 0 ? orbit_length : 100;
            begin_run(length);
            add_orbits(length, 62);
            add_start(0, 1'b0);
            for (int p = 0; p < 9; p++) begin
                int base;
                base = orbit_start[6 * p + 3];
                case (p % 6)
                    0:       add_pair(base, 0);
                    1:       add_pair(base + 1, 1);
                    2:       add_pair(base + pick(4, length - 4), 2);
                    3:       add_pair(base - 1, 3);
                    4:       add_pair(base + pick(1, length - 4), 4);
                    default: add_pair(base + 1, 5);
                endcase
            end

        end else begin
            known = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // sclk is 140 MHz locked to the reference, seven edges in two crossings,
    // so every sclk edge is fixed by its index, the offset and the phase
    logic   sclk = 1'b0;
    logic   clk  = 1'b0;
    longint sclk_index  = 0;
    longint sclk_resume = 0;
    int     sclk_shift;
    longint core_tick   = 0;

    function automatic longint sclk_edge(input longint j);
        return T0 + longint'(sclk_offset_ps) + (j * 50000 + longint'(sclk_shift)) / 7;
    endfunction

    function automatic longint sclk_index_after(input longint t);
        longint j;
        j = (t - T0) * 7 / 50000 - 3;
        while (sclk_edge(j) <= t)
            j++;
        return j;
    endfunction

    bit schedule_ready = 1'b0;

    initial begin
        longint j;
        wait (schedule_ready);
        sclk_shift = sclk_phase != 0 ? 25000 : 0;
        j = sclk_index_after(20000);
        forever begin
            #(sclk_edge(j) - $time);
            sclk_index = j;
            sclk = 1'b1;
            #(SCLK_HALF_PS);
            sclk = 1'b0;
            if (sclk_resume > $time) begin
                #(sclk_resume - $time);
                j = sclk_index_after($time);
            end else begin
                j++;
            end
        end
    end

    initial begin
        wait (schedule_ready);
        for (longint k = 0; ; k++) begin
            #(T0 + k * CROSSING_PS / 3 - $time);
            core_tick = k;
            clk = 1'b1;
            #(CLK_HALF_PS);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic               rx_rst    = 1'b1;
    logic               rx_valid  = 1'b0;
    logic               rx_train  = 1'b0;
    logic [FRAME_W-1:0] rx_frame  = '0;
    logic [9:0]         rx_head   = '0;
    logic               wr_enable = 1'b0;
    logic               rst       = 1'b1;
    logic [1:0]         phase     = 2'd0;
    logic [11:0]        read_bc   = '0;

    logic [1:0]         out_phase;
    logic [11:0]        out_bc;
    logic [FRAME_W-1:0] out_frame;
    logic               settled;
    logic               absent;
    logic               tag_mismatch;
    logic               malformed;
    logic               training;
    logic               bcr_crossing;

    mmtp_rx_buffer dut (
        .sclk         (sclk),
        .rx_rst       (rx_rst),
        .rx_valid     (rx_valid),
        .rx_train     (rx_train),
        .rx_frame     (rx_frame),
        .rx_head      (rx_head),
        .wr_enable    (wr_enable),
        .clk          (clk),
        .rst          (rst),
        .phase        (phase),
        .read_bc      (read_bc),
        .out_phase    (out_phase),
        .out_bc       (out_bc),
        .out_frame    (out_frame),
        .settled      (settled),
        .absent       (absent),
        .tag_mismatch (tag_mismatch),
        .malformed    (malformed),
        .training     (training),
        .bcr_crossing (bcr_crossing)
    );

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------
    // Frame k is written at the first sclk edge at or after
    // t(k) + arrive[k] + store_ps, so the store falls store_ps to
    // store_ps + 7.1 ns after the first bit of the latest lane
    int     next_frame      = 0;
    int     reset_edges     = RESET_EDGES;
    bit     divider_restart = 1'b0;
    int     frames_lost     = 0;
    int     frames_withheld = 0;
    longint stored_at [MAX_CROSSINGS];
    longint store_low       = 1000000;
    longint store_high      = -1000000;
    int     store_outside   = 0;

    function automatic longint deadline(input int k);
        return T0 + longint'(k) * CROSSING_PS + longint'(arrive[k]) + longint'(store_ps);
    endfunction

    always @(posedge sclk) begin
        longint now_ps, next_ps, store;
        int     k, ahead;
        now_ps = $time;

        // Receive reset, with sclk stopped for 20 ns in its middle and
        // restarted on a random divider phase
        if (reset_edges == RESET_EDGES / 2 && divider_restart) begin
            sclk_shift  = pick(0, 1) == 1 ? 25000 - sclk_shift : sclk_shift;
            sclk_resume = now_ps + STOP_PS;
            next_ps     = sclk_edge(sclk_index_after(sclk_resume));
        end else begin
            next_ps = sclk_edge(sclk_index + 1);
        end
        if (reset_edges > 0) begin
            reset_edges--;
            if (reset_edges == 0)
                rx_rst <= 1'b0;
        end

        // Frames whose store edge has passed unseen
        while (next_frame < crossings && deadline(next_frame) <= now_ps) begin
            if (enabled[next_frame] && !restart[next_frame] && fault[next_frame] != F_MISSING)
                frames_lost++;
            next_frame++;
        end

        rx_valid <= 1'b0;
        if (next_frame < crossings && deadline(next_frame) <= next_ps) begin
            k = next_frame;
            next_frame++;
            if (restart[k]) begin
                divider_restart = 1'b1;
                reset_edges     = RESET_EDGES;
                rx_rst    <= 1'b1;
                wr_enable <= 1'b0;
            end else if (fault[k] == F_MISSING) begin
                frames_withheld++;
            end else if (reset_edges == 0) begin
                stored_at[k] = next_ps;
                rx_valid  <= 1'b1;
                rx_frame  <= frame[k];
                rx_train  <= train[k];
                wr_enable <= enabled[k];
                store = next_ps - (T0 + longint'(k) * CROSSING_PS + longint'(arrive[k]));
                if (store < store_low)  store_low  = store;
                if (store > store_high) store_high = store;
                if (store < STORE_MIN || store > STORE_MAX)
                    store_outside++;
            end else if (enabled[k]) begin
                frames_lost++;
            end
        end

        // Hit count and number of the next frame sent, a tick ahead of its
        // store
        ahead = next_frame;
        while (ahead < crossings && fault[ahead] == F_MISSING)
            ahead++;
        if (ahead < crossings)
            rx_head <= {frame[ahead][55:53], frame[ahead][50:44]};
    end

    // ------------------------------------------------------------------------
    // Core side and the judge
    // ------------------------------------------------------------------------
    int judged        = 0;
    int misses         = 0;
    int allowed_misses = 0;
    int reported       = 0;
    int report_misses  = 0;
    int off_step       = 0;
    int read_last      = -1;
    bit reads_done     = 1'b0;
    int groups [string];
    int missing_reads [string];

    // Crossing whose frame was read in place of a missing one, searched
    // among the frames sent near it, nearest first, as a short orbit can
    // repeat a frame without hits
    function automatic string frame_source(input int n);
        for (int d = 1; d <= GAP; d++)
            for (int k = n + d; k >= n - d; k -= 2 * d)
                if (k >= 0 && k < crossings && stored_at[k] != 0 && frame[k] == out_frame)
                    return k > n ? $sformatf("of crossing +%0d", d) : $sformatf("of crossing -%0d", d);
        return "of no crossing near";
    endfunction

    function automatic bit missing_judged(input int n);
        return fault[n] == F_MISSING && break_check != 2;
    endfunction

    // A training read shows the training word when its entry holds a
    // training frame, and an older word when only a mark was found
    function automatic string missing_read(input int n);
        if (!settled || out_bc != number[n] || bcr_crossing != (number[n] == 0))
            return "wrong flags";
        if (absent)
            return "absent";
        if (training)
            return {out_frame == TRAINING ? "training frame" : "training mark",
                    mark_near(n) ? "" : " without a training frame stored in the age window"};
        return $sformatf("data frame %0s, %0s", frame_source(n), tag_mismatch || malformed ? "bad" : "accepted");
    endfunction

    function automatic string miss_class(input int n, input logic [FRAME_W-1:0] expected);
        if (missing_judged(n))
            return missing_read(n);
        if (absent)
            return "absent";
        if (train[n] && training && out_frame != expected)
            return "training flag without the frame";
        if (out_frame != expected)
            return "wrong frame";
        return "wrong flags";
    endfunction

    // The fault at or nearest before crossing n, within GAP crossings
    function automatic int fault_before(input int n);
        for (int k = n; k >= 0 && k >= n - GAP; k--)
            if (fault[k] != F_NONE)
                return k;
        return -1;
    endfunction

    function automatic string where(input int n);
        if (train_zone[n])
            return "continuous training";
        if (slot[n] == 0 && number[n] == 0)
            return "the first BCR after the start";
        return slot_name(context_of[n], slot[n]);
    endfunction

    // Misses are grouped by the fault before them, placed by its own orbit
    function automatic string miss_context(input int n);
        int k;
        k = fault_before(n);
        if (k < 0)
            return $sformatf("no fault, %0s, crossing %0s", where(n),
                             number[n] < 4 ? $sformatf("%0d", number[n]) : "4 to L-1");
        return {kind_name(fault[k]), double_zone[k] ? " (double)" : "", fault[k] == F_MISSING ? place_of(k) : "",
                $sformatf(" in %0s, read at +%0d", where(k), n - k)};
    endfunction

    // Crossing of a missing frame within its orbit, and the orbit before
    // crossings 0 to 3 where it stores crossings 128 to 131 twice
    function automatic string place_of(input int k);
        int length, previous;
        length = orbit_size[orbit_of[number[k] == 0 ? k - 1 : k]];
        if (number[k] >= 4 && number[k] >= length - 3)
            return $sformatf(" in crossing L-%0d", length - number[k]);
        if (number[k] >= 4)
            return " in crossing 4 to L-4";
        previous = orbit_size[orbit_of[k - number[k] - 1]];
        if (wrap_kind(previous) != 0)
            return $sformatf(" in crossing %0d after an orbit of %0d", number[k], previous);
        return $sformatf(" in crossing %0d", number[k]);
    endfunction

    // Losses of the kinds that the written receiver rules permit, named in
    // the summary but judged like every other miss
    function automatic string allowance(input int n);
        int k;
        k = fault_before(n);
        if (k < 0 || double_zone[k] || train_zone[n])
            return "";
        if (k == n && train[n] && training && !absent && fault[n] != F_MISSING)
            return "allowed: training frame read as training, absent but not bad";
        return "";
    endfunction

    // A training frame stored no more than AGE_MAX core ticks before the
    // first read of crossing n, or in the tick after it, may leave a mark
    // through which n reads as a training frame. A tick is added for the
    // rounding of the stamp.
    function automatic bit mark_near(input int n);
        longint first_read;
        first_read = T0 + longint'(n) * CROSSING_PS + FIRST_READ_PS;
        for (int k = n - 4; k <= n + 3; k++)
            if (k >= 0 && k < crossings && k != n && train[k] && stored_at[k] != 0 &&
                    stored_at[k] <= first_read + TICK_PS &&
                    first_read - stored_at[k] <= longint'(AGE_MAX + 1) * TICK_PS)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic string show(input logic [FRAME_W-1:0] word, input bit is_training, input bit is_absent,
                                   input bit is_settled);
        string text;
        text = $sformatf("%014h", word);
        if (is_training) text = {text, " training"};
        if (is_absent)   text = {text, " absent"};
        if (!is_settled) text = {text, " unsettled"};
        return text;
    endfunction

    task automatic judge_read(input int n);
        logic [FRAME_W-1:0] expected;
        bit                 expected_tag, expected_malformed, ok;
        string              key, outcome;

        expected           = frame[n] ^ (break_check == 1 && judge[n] == 1 ? 56'd1 : 56'd0);
        expected_tag       = !train[n] && frame[n][50:44] != number[n][6:0];
        expected_malformed = !train[n] && !expected_tag && frame[n][55:53] > 3'(NSLOT);
        // A training frame may be read through its mark, which carries no
        // word, so only its flags are compared
        ok = settled && !absent && (train[n] || out_frame == expected) && training == train[n] &&
             tag_mismatch == expected_tag && malformed == expected_malformed &&
             out_bc == number[n] && bcr_crossing == (number[n] == 0);

        // A BCR data frame numbered 1 to 3 is stored as the frame of that
        // crossing, and one carrying the number that a longer orbit gives is
        // stored as such, so its own read can be absent or find another
        // frame, which is bad in the BCR crossing all the same
        if (fault_before(n) == n && fault[n] == F_BCR_NUMBER)
            ok = settled && !training && out_bc == number[n] && bcr_crossing && break_check != 1;

        // A missing frame reads as absent, or as a training frame through a
        // mark, and never as a data frame. With +break=2 it is judged as if
        // its frame had been sent, and the other crossings as usual.
        if (missing_judged(n))
            ok = settled && out_bc == number[n] && bcr_crossing == (number[n] == 0) &&
                 (absent || (training && !tag_mismatch && !malformed && mark_near(n))) && break_check == 0;

        if (fault[n] == F_MISSING && judge[n] == 1) begin
            outcome = {"missing frame", place_of(n), ": ", missing_read(n)};
            missing_reads[outcome] = missing_reads.exists(outcome) ? missing_reads[outcome] + 1 : 1;
        end

        if (!ok)
            key = allowance(n) == "" ? $sformatf("%0s | %0s", miss_class(n, expected), miss_context(n))
                                     : $sformatf("%0s | %0s | %0s", miss_class(n, expected), miss_context(n), allowance(n));
        if (judge[n] == 1) begin
            judged++;
            if (ok) begin
                passed++;
            end else begin
                failed++;
                misses++;
                if (allowance(n) != "")
                    allowed_misses++;
                groups[key] = groups.exists(key) ? groups[key] + 1 : 1;
                if (misses <= miss_limit)
                    $display("MISS crossing %0d orbit %0d number %0d (%0s, %0s): expected %0s, read %0s",
                             n, orbit_of[n], number[n], miss_context(n), miss_class(n, expected),
                             missing_judged(n) ? "absent" : show(expected, train[n], 1'b0, 1'b1),
                             show(out_frame, training, absent, settled));
            end
        end else begin
            reported++;
            if (!ok) begin
                report_misses++;
                groups[{"reported only: ", key}] = groups.exists({"reported only: ", key}) ?
                                                    groups[{"reported only: ", key}] + 1 : 1;
            end
        end
    endtask

    always @(posedge clk) begin
        int crossing, n;
        crossing = int'(core_tick / 3) - READ_DELAY;
        phase   <= 2'(core_tick % 3);
        read_bc <= crossing >= 0 && crossing < crossings ? number[crossing] : 12'd0;
        if (core_tick == RELEASE_TICK)
            rst <= 1'b0;

        // Results of the read presented three ticks before
        if (core_tick > RELEASE_TICK && out_phase == 2'd0) begin
            if ((core_tick - 1) % 3 != 0)
                off_step++;
            n = int'((core_tick - 1) / 3) - READ_DELAY - 1;
            if (n >= 0 && n < crossings && judge[n] != 0)
                judge_read(n);
            read_last = n;
        end
        if (read_last >= crossings - 1)
            reads_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        bit known;
        int total, missing;
        string key;

        read_settings();
        random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
        for (int i = 0; i < 8; i++)
            void'(pick(0, 1));
        build(known);
        check(known, $sformatf("scenario %0s known", scenario));
        if (known) begin
            finish_schedule();
            $display("tb_rx_buffer: scenario %0s, seed %0d, %0d crossings in %0d orbits, %0d starts, arrival %0.2f ns, store %0.2f ns, sclk offset %0.3f ns phase %0d, jitter %0d ps",
                     scenario, seed, crossings, orbits, starts, arrival_ps / 1000.0, store_ps / 1000.0,
                     sclk_offset_ps / 1000.0, sclk_phase, jitter_ps);
            schedule_ready = 1'b1;

            wait (reads_done);

            // Summary
            $display("store %0.3f to %0.3f ns after the first bit of the latest lane",
                     store_low / 1000.0, store_high / 1000.0);
            $display("%0d crossings judged, %0d missed, %0d of them of a kind the Specification allows; %0d reported only, %0d of them differ",
                     judged, misses, allowed_misses, reported, report_misses);
            $display("faults placed (after, kind: orbit 1, 2, 3, steady):");
            for (int c = C_START; c < CONTEXTS; c++)
                for (int kind = 1; kind <= KINDS; kind++)
                    if (placed[c][1][kind] + placed[c][2][kind] + placed[c][3][kind] + placed[c][4][kind] > 0)
                        $display("  %0s, %0s: %0d %0d %0d %0d", context_name(c), kind_name(kind),
                                 placed[c][1][kind], placed[c][2][kind], placed[c][3][kind], placed[c][4][kind]);
            $display("missing frames by crossing (%0s, %0s, %0s, %0s, %0s, %0s, %0s, %0s): %0d %0d %0d %0d %0d %0d %0d %0d",
                     place_name(0), place_name(1), place_name(2), place_name(3), place_name(4), place_name(5),
                     place_name(6), place_name(7), missing_at[0], missing_at[1], missing_at[2], missing_at[3],
                     missing_at[4], missing_at[5], missing_at[6], missing_at[7]);
            $display("missing frames in crossings 0 to 3 after an orbit of 128 k + 1 to 128 k + 3 crossings: %0d %0d %0d %0d, of 128 k: %0d %0d %0d %0d",
                     missing_wrap[1][0], missing_wrap[1][1], missing_wrap[1][2], missing_wrap[1][3],
                     missing_wrap[2][0], missing_wrap[2][1], missing_wrap[2][2], missing_wrap[2][3]);
            if (missing_reads.size() > 0)
                $display("reads of missing crossings:");
            if (missing_reads.first(key))
                do
                    $display("  %5d  %0s", missing_reads[key], key);
                while (missing_reads.next(key));
            if (groups.size() > 0)
                $display("misses by class, nearest fault, context and crossing:");
            if (groups.first(key))
                do
                    $display("  %5d  %0s", groups[key], key);
                while (groups.next(key));

            check(judged > 0, "crossings judged");
            check(frames_lost == 0, $sformatf("stimulus: %0d enabled frames without a store edge", frames_lost));
            missing = 0;
            for (int p = 0; p < PLACES; p++)
                missing += missing_at[p];
            check(frames_withheld == missing,
                  $sformatf("stimulus: %0d frames withheld for %0d missing frames placed", frames_withheld, missing));
            check(store_outside == 0 && store_low <= store_high,
                  $sformatf("stimulus: %0d stores outside 57.1 to 67.5 ns", store_outside));
            check(off_step == 0, $sformatf("out_phase 0 out of step with phase in %0d ticks", off_step));
            if (scenario == "changes" || scenario == "lengths" || scenario == "short" || scenario == "restart") begin
                int context_kind;
                context_kind = scenario == "restart" ? C_START : C_CHANGE;
                for (int kind = 1; kind <= KINDS; kind++)
                    for (int s = 1; s <= 3; s++)
                        if (kind_mask[kind])
                            check(placed[context_kind][s][kind] > 0,
                                  $sformatf("coverage: %0s in %0s", kind_name(kind), slot_name(context_kind, s)));
                if (kind_mask[F_MISSING])
                    for (int p = 0; p < PLACES; p++)
                        check(missing_at[p] > 0,
                              $sformatf("coverage: missing frame in crossing %0s", place_name(p)));
            end
            if (scenario == "steady" && wrap_kind(orbit_length) != 0 && kind_mask == 1 << F_MISSING)
                for (int p = 0; p < 4; p++)
                    check(missing_wrap[wrap_kind(orbit_length)][p] > 0,
                          $sformatf("coverage: missing frame in crossing %0d after an orbit of %0d", p, orbit_length));
            total = 0;
            for (int c = C_START; c < CONTEXTS; c++)
                for (int s = 1; s <= 4; s++)
                    for (int kind = 1; kind <= KINDS; kind++)
                        total += placed[c][s][kind];
            if (scenario != "training")
                check(total > 0, "faults placed");
            if (misses > miss_limit)
                $display("%0d further misses not printed", misses - miss_limit);
        end
        $display("tb_rx_buffer: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
