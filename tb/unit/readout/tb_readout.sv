// ----------------------------------------------------------------------------
// tb_readout.sv  Readout unit testbench with packet and register checks
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_readout;
    import mmtp_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam int QMAX         = 60000;
    localparam int EVENT_BYTES  = 230;
    localparam int SLOTS        = 128;
    localparam int CORE_HALF    = 4167;
    localparam int FALL_ACCEPTS = 6;
    localparam int OWED_LIMIT   = 16;

    string scenario;
    int    seed;
    int    breaking;
    int    eth_half;
    int    ready_pct;
    int    orbit;
    int    mark_high_set;
    int    mark_low_set;
    int    word_late;
    int    word_tick;
    int    other_pct;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "random";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        // Wrong expectations: 1 crossing number, 2 dropped count one packet
        // late, 3 flag bit 3 inverted, 4 the event behind a discarded one
        // sent first, 5 bytes taken while a frame is pending, 6 a port that
        // fills in the cycle of its discard pulse
        if (!$value$plusargs("break=%d", breaking))
            breaking = 0;
        if (!$value$plusargs("eth_half=%d", eth_half))
            eth_half = 4000;
        if (!$value$plusargs("orbit=%d", orbit))
            orbit = 300;
        if (!$value$plusargs("high=%d", mark_high_set))
            mark_high_set = 24;
        if (!$value$plusargs("low=%d", mark_low_set))
            mark_low_set = 16;
        if (!$value$plusargs("word_late=%d", word_late))
            word_late = 0;
        if (!$value$plusargs("word_tick=%d", word_tick))
            word_tick = 1;
        // Percentage of choices of the Ethernet unit won by port 0
        if (!$value$plusargs("other=%d", other_pct))
            other_pct = 0;
        ready_pct = 70;
        void'($urandom(seed));
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk = 1'b0;
    logic eth_clk  = 1'b0;
    logic core_rst = 1'b1;
    logic eth_rst  = 1'b1;

    always #(CORE_HALF) core_clk = !core_clk;

    initial begin
        #1000;
        forever #(eth_half) eth_clk = !eth_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic          tap_cross_stb = 1'b0;
    logic          tap_ttc_stb = 1'b0;
    logic          tap_bcr     = 1'b0;
    logic          tap_ecr     = 1'b0;
    logic          tap_l1a     = 1'b0;
    logic [11:0]   tap_bc      = '0;
    logic          tap_running = 1'b0;
    logic          tap_frame_stb = 1'b0;
    logic [11:0]   tap_frame_bc  = '0;
    logic [7:0]    tap_frame_ok  = '0;
    logic [447:0]  tap_frames    = '0;
    logic          tap_word_stb  = 1'b0;
    logic [11:0]   tap_word_bc   = '0;
    logic [111:0]  tap_words     = '0;
    logic          mon_lost      = 1'b0;
    logic          busy;

    logic [8:0]    l1a_latency   = 9'd400;
    logic [5:0]    busy_high     = 6'd24;
    logic [5:0]    busy_low      = 6'd16;
    logic [47:0]   readout_mac   = 48'h02_11_22_33_44_55;
    logic [31:0]   readout_ip    = 32'hC0A8_0164;
    logic [15:0]   readout_dst_port = 16'd50100;
    logic [15:0]   readout_src_port = 16'd50002;
    logic          readout_reset_toggle = 1'b0;
    logic          snapshot_toggle      = 1'b0;
    logic          clear_toggle         = 1'b0;

    logic          utx_valid;
    logic [7:0]    utx_data;
    logic          utx_last;
    udp_meta_t     utx_meta;
    logic          utx_ready = 1'b0;
    logic          utx_sent  = 1'b0;
    logic          utx_discarded = 1'b0;
    logic          link_up   = 1'b1;
    bus_req_t      bus_req   = '0;
    bus_rsp_t      bus_rsp;

    mmtp_readout dut (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .core_live            (!core_rst),
        .tap_cross_stb        (tap_cross_stb),
        .tap_ttc_stb          (tap_ttc_stb),
        .tap_bcr              (tap_bcr),
        .tap_ecr              (tap_ecr),
        .tap_l1a              (tap_l1a),
        .tap_bc               (tap_bc),
        .tap_running          (tap_running),
        .tap_frame_stb        (tap_frame_stb),
        .tap_frame_bc         (tap_frame_bc),
        .tap_frame_ok         (tap_frame_ok),
        .tap_frames           (tap_frames),
        .tap_word_stb         (tap_word_stb),
        .tap_word_bc          (tap_word_bc),
        .tap_words            (tap_words),
        .mon_lost             (mon_lost),
        .busy                 (busy),
        .eth_clk              (eth_clk),
        .eth_rst              (eth_rst),
        .l1a_latency          (l1a_latency),
        .busy_high            (busy_high),
        .busy_low             (busy_low),
        .readout_mac          (readout_mac),
        .readout_ip           (readout_ip),
        .readout_dst_port     (readout_dst_port),
        .readout_src_port     (readout_src_port),
        .readout_reset_toggle (readout_reset_toggle),
        .snapshot_toggle      (snapshot_toggle),
        .clear_toggle         (clear_toggle),
        .link_up              (link_up),
        .utx_valid            (utx_valid),
        .utx_data             (utx_data),
        .utx_last             (utx_last),
        .utx_meta             (utx_meta),
        .utx_ready            (utx_ready),
        .utx_sent             (utx_sent),
        .utx_discarded        (utx_discarded),
        .bus_req              (bus_req),
        .bus_rsp              (bus_rsp)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s", what);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Crossing contents
    // ------------------------------------------------------------------------
    function automatic logic [63:0] mix(input logic [63:0] value);
        logic [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic logic [55:0] frame_of(input int q, input int plane);
        return mix({16'(seed), 32'(q), 8'(plane), 8'h1})[55:0];
    endfunction

    function automatic logic [7:0] ok_of(input int q);
        return mix({16'(seed), 32'(q), 16'h2})[7:0];
    endfunction

    function automatic logic [55:0] word_of(input int q, input int slot);
        return mix({16'(seed), 32'(q), 8'(slot), 8'h3})[55:0];
    endfunction

    int  bc_of  [QMAX];
    bit  bcr_at [QMAX];
    bit  run_at [QMAX];
    bit  l1a_at [QMAX];
    bit  ecr_at [QMAX];
    bit  held_at [QMAX];

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    typedef struct {
        int       number;
        int       crossing;
        byte      bytes [EVENT_BYTES];
        bit [2:0] busy_ticks;
        bit       busy_either;
    } event_t;

    event_t expected [$];
    int     latency_now   = 400;
    int     model_number  = 0;
    int     model_ecr     = 0;
    bit     model_lost    = 1'b0;
    int     model_level   = 0;
    int     model_high    = 0;
    bit     model_busy    = 1'b0;
    longint free_changed  = 0;
    longint core_cycle    = 0;
    int     accepts       = 0;
    int     drops         = 0;
    int     ecrs          = 0;
    int     flushed       = 0;
    int     sent          = 0;
    int     flush_waiting = 0;
    realtime drop_times [$];

    always @(posedge core_clk)
        core_cycle++;

    function automatic void level_change(input int delta);
        model_level += delta;
        if (model_level > model_high)
            model_high = model_level;
        if (model_level > mark_high_set)
            model_busy = 1'b1;
        else if (model_level <= mark_low_set)
            model_busy = 1'b0;
        if (delta < 0)
            free_changed = core_cycle;
    endfunction

    function automatic void build_event(input int c, output event_t e);
        int  n;
        int  q;
        bit  all_running;
        n = c - latency_now;
        all_running = 1'b1;
        e.number = model_number;
        e.crossing = c;
        e.bytes[0] = byte'(model_ecr);
        e.bytes[1] = byte'(model_number >> 16);
        e.bytes[2] = byte'(model_number >> 8);
        e.bytes[3] = byte'(model_number);
        e.bytes[4] = byte'(bc_of[n] >> 8);
        e.bytes[5] = byte'(bc_of[n]);
        e.bytes[7] = 8'd0;
        // A crossing held in a core reset, or whose frames or words were
        // due during one, has a filled row: the accept mask clear, or the
        // trigger not running with the words on the tap
        for (int r = 0; r < 3; r++) begin
            int base;
            bit running;
            q = n - 1 + r;
            base = 8 + 74 * r;
            running = run_at[q] && !held_at[q] && !held_at[q + 16];
            all_running &= running;
            e.bytes[base]     = byte'(bc_of[q] >> 8);
            e.bytes[base + 1] = byte'(bc_of[q]);
            e.bytes[base + 2] = byte'(running);
            e.bytes[base + 3] = held_at[q + 4] ? 8'd0 : byte'(ok_of(q));
            for (int p = 0; p < 8; p++)
                for (int b = 0; b < 7; b++)
                    e.bytes[base + 4 + 7 * p + b] = byte'(frame_of(q, p) >> (48 - 8 * b));
            for (int w = 0; w < 2; w++)
                for (int b = 0; b < 7; b++)
                    e.bytes[base + 60 + 7 * w + b] = byte'(word_of(q, w) >> (48 - 8 * b));
        end
        // Flag bit 3 is BUSY as the core edge that took ttc_l1a saw it, which
        // is BUSY in tick 0. Where BUSY moves inside the crossing, the bit may
        // take either value. The dropped count is set once the packet is seen.
        e.busy_ticks  = busy_ticks;
        e.busy_either = busy_ticks != 3'b000 && busy_ticks != 3'b111;
        e.bytes[6] = byte'({busy_ticks[0], !all_running, model_lost, 1'b0});
        if (breaking == 1)
            e.bytes[5] = e.bytes[5] ^ 8'h01;
    endfunction

    // Called as the TTC tap of crossing q is driven
    function automatic void model_crossing(input int q);
        event_t e;
        if (ecr_at[q]) begin
            model_number = 0;
            model_ecr = (model_ecr + 1) % 256;
            ecrs++;
        end
        if (l1a_at[q]) begin
            accepts++;
            if (model_level < SLOTS) begin
                build_event(q, e);
                expected.push_back(e);
                model_lost  = 1'b0;
                level_change(1);
            end else begin
                drops++;
            end
            model_number = (model_number + 1) % (1 << 24);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Core-side stream
    // ------------------------------------------------------------------------
    // The taps follow the core schedule: the TTC tap of crossing k in tick 0
    // of crossing k + 1 with the frames of crossing k - 4, and the words of
    // crossing k - 16 in tick 1. The crossing strobe runs through a core
    // reset, which holds the taps from the next crossing boundary, and the
    // tap data of a held crossing is driven without its strobe.
    int phase      = 0;
    int next_ttc   = 0;
    int last_ttc   = -1;
    int busy_seen_crossings = 0;
    int busy_rises = 0;
    bit ttc_late   = 1'b0;
    bit busy_last  = 1'b0;
    bit busy_before_prev = 1'b0;
    longint prev_tap_cycle = 0;
    int busy_checks = 0;
    bit held_now   = 1'b0;

    // BUSY in ticks 0 to 2 of the crossing whose TTC tap is driven now, read
    // at this edge and the two before it
    bit [1:0] busy_trail = 2'b00;
    bit [2:0] busy_ticks = 3'b000;
    bit [2:0] busy_ticks_at [QMAX];
    bit       quiet_after_free = 1'b0;

    // Drops are taken from the unit as it counts them, and those before the
    // cycle in which the core restarts the numbering are forgotten there. An
    // accept in that cycle is event 0 of the new numbering, and so is the
    // accept of a tap driven at the edge before, which the unit takes in the
    // next cycle. This comes first at each edge, ahead of the tap driven at
    // the same edge.
    int restart_drops = 0;

    always @(posedge core_clk) begin
        if (dut.flush_request) begin
            restart_drops = 0;
            drop_times.delete();
            model_number = (dut.accept ? 1 : 0)
                           + (phase == 1 && !held_now && l1a_at[last_ttc] ? 1 : 0);
        end
        if (dut.drop) begin
            restart_drops++;
            drop_times.push_back($realtime);
        end

        tap_cross_stb <= 1'b0;
        tap_ttc_stb   <= 1'b0;
        tap_frame_stb <= 1'b0;
        tap_word_stb  <= 1'b0;
        phase <= phase == 2 ? 0 : phase + 1;
        if (phase == 0 && next_ttc < QMAX) begin
            held_now = core_rst;
            held_at[next_ttc] = held_now;
            tap_cross_stb <= 1'b1;
            if (!held_now) begin
                // BUSY as the unit must show it now: the model before the
                // previous tap when taps run back to back, as BUSY follows
                // an accept three cycles later. Slots freed by the Ethernet
                // side reach the core through a synchronizer, so 24 cycles
                // are left after each.
                if (core_cycle - free_changed > 24 && next_ttc > 0) begin
                    bit want;
                    want = core_cycle - prev_tap_cycle == 3 ? busy_before_prev : model_busy;
                    busy_checks++;
                    check(busy == want, $sformatf("BUSY %0d at crossing %0d with %0d queued",
                                                  busy, next_ttc, model_level));
                end
                busy_before_prev = model_busy;
                prev_tap_cycle   = core_cycle;
                busy_ticks = {busy, busy_trail[0], busy_trail[1]};
                busy_ticks_at[next_ttc] = busy_ticks;

                // With the queue full, an accept within a few cycles of a
                // freed slot may find it free or not, so none is driven there
                if (quiet_after_free && core_cycle - free_changed <= 6)
                    l1a_at[next_ttc] = 1'b0;
                tap_ttc_stb <= 1'b1;
                tap_bc      <= 12'(bc_of[next_ttc]);
                tap_bcr     <= bcr_at[next_ttc];
                tap_ecr     <= ecr_at[next_ttc];
                tap_l1a     <= l1a_at[next_ttc];
                tap_running <= run_at[next_ttc];
                model_crossing(next_ttc);
            end
            if (next_ttc >= 4) begin
                tap_frame_stb <= !held_now;
                tap_frame_bc  <= 12'(bc_of[next_ttc - 4]);
                tap_frame_ok  <= ok_of(next_ttc - 4);
                for (int p = 0; p < 8; p++)
                    tap_frames[56 * p +: 56] <= frame_of(next_ttc - 4, p);
            end
            last_ttc <= next_ttc;
            next_ttc <= next_ttc + 1;
        end
        if (phase == word_tick && last_ttc >= 16 + word_late) begin
            tap_word_stb <= !held_now;
            tap_word_bc  <= 12'(bc_of[last_ttc - 16 - word_late]);
            tap_words    <= {word_of(last_ttc - 16 - word_late, 1),
                             word_of(last_ttc - 16 - word_late, 0)};
        end

        busy_trail <= {busy_trail[0], busy};

        // BUSY as the unit counts it, in the cycle it takes the TTC tap
        ttc_late  <= tap_ttc_stb;
        if (ttc_late && busy)
            busy_seen_crossings++;
        busy_last <= busy;
        if (busy && !busy_last)
            busy_rises++;
    end

    // ------------------------------------------------------------------------
    // UDP sink
    // ------------------------------------------------------------------------
    byte       packet [$];
    udp_meta_t packet_meta;
    int        packets_checked = 0;
    int        ready_hold = 0;
    int        flags_seen [4] = '{0, 0, 0, 0};
    int        bcr_records = 0;
    int        cut_packets = 0;

    // Dropped counts and flag bit 3 as seen
    realtime   byte3_time    = 0;
    realtime   byte5_time    = 0;
    int        drops_carried = 0;
    int        open_windows  = 0;
    int        count_late    = 0;
    int        carried_at [int];
    int        flag_either   = 0;
    int        flag3_at [int];
    bit        fall_watch    = 1'b0;
    int        fall_first    = 0;
    realtime   carried_times [$];

    // The port follows the fill states of the Ethernet unit. It takes one
    // datagram whole, then holds it pending until its frame leaves after a
    // wait drawn between the two limits, or discards it when the link is
    // down at its last byte or during the wait. A discarded or cut packet is
    // put back at the head of the queue with the drops it carried. Port 0
    // may win the unit at a choice and hold it for a datagram and its frame.
    typedef enum {PORT_FREE, PORT_FILL, PORT_FULL, PORT_OTHER} port_t;

    port_t     port          = PORT_FREE;
    event_t    pending_event;
    bit [7:0]  pending_flags;
    int        pending_bcr;
    bit        pending       = 1'b0;
    int        pending_wait  = 0;
    int        frame_least   = 2;
    int        frame_most    = 40;
    int        other_wait    = 0;
    int        resent        = 0;

    // Port rules
    bit        discard_late   = 1'b0;
    bit        reset_last     = 1'b1;
    bit        byte_due       = 1'b0;
    logic [8:0] byte_held     = '0;
    bit        owed_fill      = 1'b0;
    int        owed_wait      = 0;
    bit        resend_due     = 1'b0;
    event_t    resend_event;
    int        kept_last      = -1;
    int        flush_keep     = -1;
    int        last_confirmed = -1;
    bit        sent_keys [string];
    string     pending_key;

    // Cases reached
    int        discards          = 0;
    int        discards_next     = 0;
    int        discards_fetching = 0;
    int        discards_flushing = 0;
    int        discards_filled   = 0;
    int        resets_next       = 0;
    int        resets_flushing [6] = '{0, 0, 0, 0, 0, 0};
    int        resets_before     = 0;
    int        owed_fills        = 0;
    int        owed_down         = 0;
    int        pulse_takes       = 0;

    // The sender takes the dropped count as it pushes header byte 5, which
    // lies after the sink took byte 3 and before it takes byte 5. A drop
    // needs up to four core and seven Ethernet cycles to reach that count.
    task automatic expect_drops(inout event_t e);
        realtime  lag;
        int       least;
        int       most;
        int       carried;
        int       want;
        bit       decided;
        bit [7:0] got;
        lag   = 4 * 2 * CORE_HALF + 7 * 2 * eth_half;
        least = 0;
        most  = 0;
        foreach (drop_times[i]) begin
            if (drop_times[i] + lag < byte3_time)
                least++;
            if (drop_times[i] < byte5_time)
                most++;
        end
        got = packet.size() > 7 ? packet[7] : 8'd0;
        if (got != 8'd255) begin
            decided = got >= least && got <= most;
            carried = decided ? int'(got) : least;
        end else begin
            decided = least == most && least >= 255;
            carried = least;
        end
        check(decided, $sformatf("event %0d dropped count %0d, expected %0d to %0d", e.number, got,
                                 least, most));
        if (least != most)
            open_windows++;
        carried_times.delete();
        repeat (carried)
            carried_times.push_back(drop_times.pop_front());
        drops_carried += carried;
        carried_at[e.crossing] = decided ? carried : int'(got);

        want = carried;
        if (breaking == 2) begin
            want = count_late;
            count_late = carried;
        end
        e.bytes[7] = byte'(want > 255 ? 255 : want);
        e.bytes[6][0] = want != 0;
    endtask

    function automatic int carried_by(input int crossing);
        return carried_at.exists(crossing) ? carried_at[crossing] : -1;
    endfunction

    function automatic string ticks_text(input bit [2:0] ticks);
        return $sformatf("%0d%0d%0d", ticks[0], ticks[1], ticks[2]);
    endfunction

    task automatic check_packet();
        event_t e;
        int     differences;
        bit     flag3;
        if (expected.size() == 0) begin
            check(1'b0, $sformatf("packet of %0d bytes with no event expected", packet.size()));
            return;
        end
        e = expected.pop_front();
        if (e.crossing <= flush_keep) begin
            bit same;
            same = 1'b1;
            for (int b = 0; b < 6; b++)
                same &= packet[b] == e.bytes[b];
            check(same, $sformatf("event %0d of crossing %0d, kept by the readout reset, sent next",
                                  e.number, e.crossing));
        end
        check(packet.size() == EVENT_BYTES,
              $sformatf("event %0d has %0d bytes", e.number, packet.size()));
        check(packet_meta == {readout_mac, readout_ip, readout_dst_port, readout_src_port,
                              16'(EVENT_BYTES)}, $sformatf("event %0d meta", e.number));
        expect_drops(e);

        flag3 = packet.size() > 6 ? packet[6][3] : 1'b0;
        flag3_at[e.crossing] = flag3;
        if (e.busy_either)
            flag_either++;
        else
            check(flag3 == (e.bytes[6][3] ^ (breaking == 3)),
                  $sformatf("event %0d flag bit 3 is %0d, BUSY in ticks 0 to 2 of crossing %0d %s",
                            e.number, flag3, e.crossing, ticks_text(e.busy_ticks)));

        differences = 0;
        for (int b = 0; b < EVENT_BYTES && b < packet.size(); b++) begin
            byte want;
            byte got;
            want = e.bytes[b];
            got  = packet[b];
            if (b == 6) begin
                want[3] = 1'b0;
                got[3]  = 1'b0;
            end
            if (want != got) begin
                differences++;
                if (differences <= 4)
                    $display("event %0d byte %0d: got %02x, expected %02x", e.number, b, packet[b],
                             e.bytes[b]);
            end
        end
        check(differences == 0, $sformatf("event %0d content, %0d bytes differ", e.number,
                                          differences));
        pending_event = e;
        pending_flags = packet[6];
        pending_bcr   = 0;
        for (int r = 0; r < 3; r++)
            if ({packet[8 + 74 * r], packet[9 + 74 * r]} == 16'd0)
                pending_bcr++;
        pending_key = "";
        for (int b = 8; b < 26 && b < packet.size(); b++)
            pending_key = {pending_key, $sformatf("%02x", packet[b])};
        pending      = 1'b1;
        pending_wait = $urandom_range(frame_most, frame_least);
    endtask

    task automatic confirm_packet();
        pending = 1'b0;
        packets_checked++;
        check(!sent_keys.exists(pending_key) && pending_event.crossing > last_confirmed,
              $sformatf("event %0d of crossing %0d sent once and in order", pending_event.number,
                        pending_event.crossing));
        sent_keys[pending_key] = 1'b1;
        last_confirmed = pending_event.crossing;
        for (int f = 0; f < 4; f++)
            if (pending_flags[f])
                flags_seen[f]++;
        bcr_records += pending_bcr;
        sent++;
        level_change(-1);

        // Slots discarded by a readout reset are skipped after the last
        // event kept by it
        if (expected.size() == 0 || expected[0].crossing > flush_keep)
            apply_flush();

        // Accepts placed in the crossings around the fall of BUSY
        if (fall_watch && model_level == mark_low_set) begin
            fall_watch = 1'b0;
            fall_first = next_ttc + 1;
            burst(fall_first, FALL_ACCEPTS);
        end
    endtask

    task automatic requeue_packet();
        pending      = 1'b0;
        resent++;
        resend_due   = 1'b1;
        resend_event = breaking == 4 && expected.size() > 0 ? expected[0] : pending_event;
        expected.push_front(pending_event);
        drops_carried -= carried_times.size();
        while (carried_times.size() > 0)
            drop_times.push_front(carried_times.pop_back());
    endtask

    function automatic bit ready_draw();
        return ready_hold == 0 && $urandom_range(99) < ready_pct;
    endfunction

    // The unit chooses a client when it is free and at the end of a frame.
    // A byte sampled at that edge makes it fill for port 1 with ready high,
    // unless port 0 wins.
    task automatic choose_client(input bit withdrawn);
        utx_ready <= 1'b0;
        if (!utx_valid) begin
            port = PORT_FREE;
        end else if (other_pct > 0 && $urandom_range(99) < other_pct) begin
            port       = PORT_OTHER;
            other_wait = $urandom_range(400, 40);
        end else begin
            port = PORT_FILL;
            utx_ready <= ready_hold == 0;
            if (withdrawn) begin
                owed_fill = 1'b1;
                owed_wait = 0;
                owed_fills++;
                if (!link_up)
                    owed_down++;
            end
        end
    endtask

    task automatic discard_packet();
        utx_discarded <= 1'b1;
        discards++;
        requeue_packet();
        port = PORT_FREE;
    endtask

    task automatic take_byte();
        if (packet.size() == 0)
            packet_meta = utx_meta;
        else
            check(utx_meta == packet_meta, "meta held through the packet");
        packet.push_back(utx_data);
        if (packet.size() == 4)
            byte3_time = $realtime;
        if (packet.size() == 6)
            byte5_time = $realtime;
        if (packet.size() == 6 && resend_due) begin
            bit same;
            same = 1'b1;
            for (int b = 0; b < 6; b++)
                same &= packet[b] == resend_event.bytes[b];
            check(same, $sformatf("datagram after a discard starts with event %0d of crossing %0d",
                                  resend_event.number, resend_event.crossing));
            resend_due = 1'b0;
        end
    endtask

    // The event in the pending frame, or in a discard pulse not yet acted
    // on, then the one presented behind it
    function automatic void keep_presented(input bit held);
        int index;
        index = (held ? 1 : 0) + (utx_valid ? 1 : 0) - 1;
        if (index >= 0 && expected.size() > index && expected[index].crossing > kept_last)
            kept_last = expected[index].crossing;
    endfunction

    // The sender state met by an Ethernet reset during a readout reset
    function automatic void count_reset();
        int state;
        state = int'(dut.send.state);
        if (!dut.send.flush_wait)
            return;
        if (dut.send.pending && (utx_discarded || discard_late))
            resets_flushing[0]++;
        else if (state == 1 && dut.send.keeping)
            resets_flushing[1]++;
        else if (state >= 2)
            resets_flushing[2]++;
        else if (dut.send.pending)
            resets_flushing[3]++;
        else if (dut.send.kept == 2'd1)
            resets_flushing[4]++;
        else if (dut.send.kept == 2'd2)
            resets_flushing[5]++;
    endfunction

    always @(posedge eth_clk) begin
        utx_sent      <= 1'b0;
        utx_discarded <= 1'b0;
        discard_late  <= utx_discarded;
        reset_last    <= eth_rst;

        // Handshake rules of the port
        if (!eth_rst && packet.size() > 0)
            check(utx_valid, "utx_valid held from the first byte to the last");
        if (byte_due)
            check(utx_valid && {utx_last, utx_data} == byte_held,
                  "byte held on the port until taken, withdrawn or reset");
        check(!(utx_valid && utx_ready) || port == PORT_FILL,
              "no byte handed over while a frame is pending");
        byte_due  = !eth_rst && !discard_late && utx_valid && !utx_ready;
        byte_held = {utx_last, utx_data};

        // The sender registers the discard pulse and withdraws a cycle after
        // it. The discarded event and the one presented behind it count as
        // presented for a readout reset until they are sent.
        if (discard_late && !eth_rst) begin
            if (utx_valid)
                discards_next++;
            else if (int'(dut.send.state) == 1)
                discards_fetching++;
            if (dut.send.flush_wait)
                discards_flushing++;
            keep_presented(1'b1);
        end

        // A reset keeps the events presented, as a discard does
        if (eth_rst) begin
            bit held;
            held = pending || utx_discarded || discard_late;
            if (packet.size() > 0 || pending)
                cut_packets++;
            if (pending && utx_valid)
                resets_next++;
            if (!reset_last)
                count_reset();
            if (pending)
                requeue_packet();
            keep_presented(held);
            packet.delete();
            port      = PORT_FREE;
            owed_fill = 1'b0;
            utx_ready <= 1'b0;
        end else begin
            case (port)
                // The unit passes the port over in the cycle of a discard
                // pulse, and the byte it then finds is the withdrawn one
                PORT_FREE:
                    if (!utx_discarded || breaking == 6)
                        choose_client(utx_discarded || discard_late);

                PORT_FILL: begin
                    if (owed_fill && utx_valid) begin
                        owed_fill = 1'b0;
                    end else if (owed_fill) begin
                        owed_wait++;
                        if (owed_wait == OWED_LIMIT)
                            check(1'b0, $sformatf("%s, no datagram in %0d cycles, link up %0d",
                                                  "port filled on a withdrawn byte", OWED_LIMIT,
                                                  link_up));
                    end
                    utx_ready <= ready_draw();
                    if (utx_valid && utx_ready) begin
                        take_byte();
                        if (utx_last) begin
                            check_packet();
                            packet.delete();
                            utx_ready <= 1'b0;
                            if (!link_up) begin
                                discards_filled++;
                                discard_packet();
                            end else begin
                                port = PORT_FULL;
                            end
                        end
                    end
                end

                PORT_FULL: begin
                    utx_ready <= breaking == 5;
                    if (!link_up) begin
                        discard_packet();
                    end else if (pending_wait == 0) begin
                        utx_sent <= 1'b1;
                        confirm_packet();
                        choose_client(1'b0);
                        if (port == PORT_FILL)
                            pulse_takes++;
                    end else begin
                        pending_wait--;
                    end
                end

                default: begin
                    utx_ready <= 1'b0;
                    if (other_wait == 0)
                        choose_client(1'b0);
                    else
                        other_wait--;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------
    task automatic bus_access(input logic write, input logic [23:0] addr,
                              output logic [31:0] data, output logic err);
        int cycles;
        @(posedge eth_clk);
        bus_req <= '{req: 1'b1, write: write, addr: addr, wdata: 32'h0};
        @(posedge eth_clk);
        bus_req <= '0;
        cycles = 1;
        while (!bus_rsp.done && cycles < 200) begin
            @(posedge eth_clk);
            cycles++;
        end
        check(bus_rsp.done && cycles <= 64, $sformatf("answer to %06x within 64 cycles", addr));
        data = bus_rsp.rdata;
        err  = bus_rsp.err;
    endtask

    task automatic read_expect(input logic [23:0] addr, input logic [31:0] want,
                               input string name);
        logic [31:0] data;
        logic        err;
        bus_access(1'b0, addr, data, err);
        check(!err && data == want, $sformatf("%s reads %0d (err %0d), expected %0d", name, data,
                                             err, want));
    endtask

    task automatic snapshot();
        @(posedge eth_clk);
        snapshot_toggle <= !snapshot_toggle;
        @(posedge eth_clk);
    endtask

    task automatic check_registers();
        logic [31:0] data;
        logic        err;
        snapshot();
        read_expect(24'h000301, 32'(accepts), "L1A_ACCEPTS");
        read_expect(24'h000302, 32'(sent), "EVENTS_SENT");
        read_expect(24'h000303, 32'(drops), "EVENTS_DROPPED");
        read_expect(24'h000304, 32'(flushed), "EVENTS_FLUSHED");
        read_expect(24'h000305, 32'(ecrs), "ECR_COUNT");
        read_expect(24'h000306, 32'(busy_seen_crossings), "BUSY_CROSSINGS");
        read_expect(24'h000307, 32'(busy_rises), "BUSY_ASSERTS");
        bus_access(1'b0, 24'h000308, data, err);
        check(!err && data[7:0] == 8'(model_level),
              $sformatf("QUEUE_LEVEL %0d, expected %0d", data[7:0], model_level));
        check(data[23:16] >= 8'(model_high) && data[23:16] <= 8'(model_high + 2),
              $sformatf("high-water mark %0d, expected %0d", data[23:16], model_high));
        read_expect(24'h000309, {8'(model_ecr), 24'(model_number)}, "NEXT_EVENT");
        bus_access(1'b0, 24'h000300, data, err);
        check(!err && data[15:8] == 8'd0 && data[2:0] == 3'd0,
              $sformatf("READOUT_STATUS %08x when idle", data));
        bus_access(1'b0, 24'h00030A, data, err);
        check(err, "err from an unmapped word of the block");
        bus_access(1'b1, 24'h000301, data, err);
        check(err, "err from a write");

        // Clear, then every counter reads zero
        @(posedge eth_clk);
        clear_toggle <= !clear_toggle;
        repeat (20) @(posedge eth_clk);
        snapshot();
        for (int a = 1; a <= 7; a++)
            read_expect(24'h000300 + 24'(a), 32'd0, $sformatf("counter %0d after clear", a));
        accepts = 0;
        sent = 0;
        drops = 0;
        flushed = 0;
        ecrs = 0;
        busy_seen_crossings = 0;
        busy_rises = 0;
        model_high = model_level;
    endtask

    // ------------------------------------------------------------------------
    // Actions
    // ------------------------------------------------------------------------
    task automatic wait_crossing(input int q);
        while (next_ttc < q)
            @(posedge core_clk);
    endtask

    task automatic set_latency(input int value);
        @(posedge eth_clk);
        l1a_latency <= 9'(value);
        latency_now = value < 17 ? 17 : value;
    endtask

    // The request meets the packet whose first byte is out, if any, and the
    // events kept by a discard or an Ethernet reset. Those are completed and
    // every other queued event is discarded. From a discard pulse until the
    // sender acts on it, the discarded event is kept with the one presented
    // behind it.
    task automatic readout_reset();
        int keep;
        int presented;
        @(posedge eth_clk);
        readout_reset_toggle <= !readout_reset_toggle;
        #1;
        keep      = kept_last;
        presented = -1;
        if (utx_discarded || discard_late)
            presented = utx_valid ? 1 : 0;
        else if (utx_valid || packet.size() > 0)
            presented = 0;
        if (presented >= 0 && expected.size() > presented && expected[presented].crossing > keep)
            keep = expected[presented].crossing;
        while (expected.size() > 0 && expected[expected.size() - 1].crossing > keep) begin
            void'(expected.pop_back());
            flushed++;
            flush_waiting++;
        end
        if (resend_due && (expected.size() == 0 || expected[0].crossing != resend_event.crossing))
            resend_due = 1'b0;
        flush_keep = keep;
        if (!pending && (expected.size() == 0 || expected[0].crossing > keep))
            apply_flush();
        model_number = 0;
        model_ecr    = 0;
        model_lost   = 1'b0;
    endtask

    // Discarded slots are skipped after the packet in progress, one per
    // cycle, and reach the core through the pointer synchronizer
    task automatic apply_flush();
        if (flush_waiting > 0) begin
            level_change(-flush_waiting);
            free_changed = core_cycle + 2 * flush_waiting;
            flush_waiting = 0;
        end
    endtask

    task automatic lost_pulse();
        @(posedge core_clk);
        mon_lost <= 1'b1;
        repeat (6) @(posedge core_clk);
        mon_lost <= 1'b0;
        model_lost = 1'b1;
    endtask

    task automatic drain(input int limit_us);
        int waited;
        waited = 0;
        while ((expected.size() > 0 || utx_valid || pending) && waited < limit_us) begin
            #1us;
            waited++;
        end
        check(expected.size() == 0, $sformatf("%0d events never arrived", expected.size()));

        // The missing events are taken as discarded by the sender, so later
        // rounds are judged on their own
        while (expected.size() > 0) begin
            event_t e;
            e = expected.pop_front();
            if (e.crossing <= flush_keep)
                check(1'b0, $sformatf("%0t ps: event %0d of crossing %0d, %s", $realtime, e.number,
                                      e.crossing, "kept by the readout reset, never sent"));
            else
                $display("%0t ps: event %0d of crossing %0d missing", $realtime, e.number,
                         e.crossing);
            flushed++;
            level_change(-1);
            resend_due = 1'b0;
        end
        apply_flush();
        #2us;
    endtask

    // A pending frame with the next event presented, or with the next event
    // in its first fetch steps, and time left before the frame leaves
    task automatic wait_pending(input bit presented, output bit found);
        found = 1'b0;
        for (int i = 0; i < 400000 && !found; i++) begin
            @(posedge eth_clk);
            #1;
            found = pending && port == PORT_FULL && pending_wait > 8
                    && (presented ? utx_valid
                                  : int'(dut.send.state) == 1 && dut.send.fetch_step <= 3'd2);
        end
        check(found, $sformatf("pending frame with the next event %s",
                               presented ? "presented" : "fetched"));
    endtask

    task automatic link_outage(input int cycles);
        link_up <= 1'b0;
        repeat (cycles) @(posedge eth_clk);
        #1;
        link_up <= 1'b1;
    endtask

    // A pending frame with nothing queued behind it
    task automatic wait_alone(output bit found);
        found = 1'b0;
        for (int i = 0; i < 400000 && !found; i++) begin
            @(posedge eth_clk);
            #1;
            found = pending && port == PORT_FULL && pending_wait > 8 && !utx_valid
                    && expected.size() == 0 && int'(dut.send.state) == 0;
        end
        check(found, "pending frame with no event behind it");
    endtask

    // Waits up to the given number of cycles for a condition on the sender,
    // checked just after each edge
    task automatic wait_sender(input int kind, input int limit, input int crossing,
                               output bit found);
        int steady;
        found  = 1'b0;
        steady = 0;
        for (int i = 0; i < limit && !found; i++) begin
            @(posedge eth_clk);
            #1;
            case (kind)
                // Discard pulse seen
                0: found = utx_discarded;
                // Kept event being fetched
                1: found = int'(dut.send.state) == 1 && dut.send.keeping;
                // Next event presented with no frame pending
                2: found = !pending && utx_valid && packet.size() > 20;
                // Event of the given crossing taken whole and pending
                3: found = pending && pending_wait > 8 && pending_event.crossing == crossing;
                // Kept events waiting for the link
                default: begin
                    steady = int'(dut.send.state) == 0 && !dut.send.pending && dut.send.kept != '0
                             && !dut.send.owed && !utx_valid ? steady + 1 : 0;
                    found = steady == 50;
                end
            endcase
        end
        check(found, $sformatf("sender condition %0d reached", kind));
    endtask

    task automatic eth_reset();
        eth_rst <= 1'b1;
        repeat (20) @(posedge eth_clk);
        eth_rst <= 1'b0;
    endtask

    function automatic void require(input int count, input string name);
        check(count > 0, $sformatf("scenario reaches %s", name));
    endfunction

    // ------------------------------------------------------------------------
    // Crossing plans
    // ------------------------------------------------------------------------
    int last_q;
    int bcr;

    function automatic void plan_base(input int length);
        last_q = length;
        for (int q = 0; q < QMAX; q++) begin
            bcr_at[q] = q % orbit == 0;
            bc_of[q]  = bcr_at[q] ? 0 : q == 0 ? 0 : (bc_of[q - 1] + 1) % 4096;
            run_at[q] = 1'b1;
            l1a_at[q] = 1'b0;
            ecr_at[q] = 1'b0;
        end
    endfunction

    function automatic void burst(input int q, input int count);
        for (int i = 0; i < count; i++)
            l1a_at[q + i] = 1'b1;
    endfunction

    // Random accepts at one in 150 crossings, keeping 6 crossings clear of
    // the marked actions
    function automatic void sprinkle(input int from, input int to, input int rate);
        for (int q = from; q < to; q++)
            if ($urandom_range(rate - 1) == 0)
                l1a_at[q] = 1'b1;
    endfunction

    function automatic void clear_around(input int q);
        for (int i = q - 8; i <= q + 8; i++)
            l1a_at[i] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    initial begin
        #1;
        busy_high = 6'(mark_high_set);
        busy_low  = 6'(mark_low_set);
        repeat (10) @(posedge core_clk);
        core_rst = 1'b0;
        repeat (5) @(posedge eth_clk);
        eth_rst = 1'b0;

        case (scenario)
            // Random accepts with bursts, accepts around BCR, ECR, a stretch
            // without trigger, a clock loss and latency changes
            "random": begin
                plan_base(40000);
                sprinkle(600, 39000, 150);
                burst(1000, 8);
                burst(15000, 8);
                // Accepts within three crossings of a BCR, then accepts
                // whose windows hold a BCR crossing in each position
                bcr = orbit * ((1200 + orbit - 1) / orbit);
                burst(bcr - 3, 1);
                burst(bcr, 2);
                burst(bcr + 3, 1);
                burst(bcr + orbit + 400 - 2, 4);
                ecr_at[3000] = 1'b1;
                ecr_at[6000] = 1'b1;
                l1a_at[6000] = 1'b1;
                for (int q = 5000; q < 5040; q++)
                    run_at[q] = 1'b0;
                burst(5000 + 400 - 2, 2);
                burst(5000 + 400 + 20, 1);
                burst(5040 + 400, 2);
                clear_around(8000);
                clear_around(10000);
                clear_around(14000);
                clear_around(18000);
                clear_around(22000);
                clear_around(26000);
                fork
                    begin
                        wait_crossing(8000);
                        lost_pulse();
                    end
                    begin
                        wait_crossing(10000);
                        set_latency(17);
                        wait_crossing(14000);
                        set_latency(5);
                        wait_crossing(18000);
                        set_latency(511);
                        wait_crossing(22000);
                        set_latency(18);
                        wait_crossing(26000);
                        set_latency(400);
                    end
                join
                wait_crossing(last_q);
                drain(2000);
                check(flags_seen[1] == 1, "one event flags the clock loss");
                check(flags_seen[2] >= 3, "events flag crossings without trigger");
                check(bcr_records >= 3, "records of BCR crossings");
                check_registers();
            end

            // Ready held low until 140 accepts have been taken, so event 0
            // waits at the port while 128 are queued and 12 dropped. Event 0
            // is the next one sent and carries the drop flag and count.
            "full": begin
                plan_base(12000);
                for (int i = 0; i < 140; i++)
                    l1a_at[600 + 5 * i] = 1'b1;
                l1a_at[11000] = 1'b1;
                ready_hold = 1;
                wait_crossing(600 + 5 * 140 + 20);
                ready_hold = 0;
                ready_pct  = 100;
                wait_crossing(last_q);
                drain(2000);
                check(drops == 12 && flags_seen[0] == 1, "12 events dropped and flagged once");
                check(carried_by(600) == 12 && carried_by(11000) == 0,
                      $sformatf("12 drops carried by event 0 (%0d) and none by event 140 (%0d)",
                                carried_by(600), carried_by(11000)));
                check(drop_times.size() == 0, "every drop carried by a packet");
                check(busy_rises >= 1 && flags_seen[3] > 0, "BUSY asserted and flagged");
                check_registers();
            end

            // Accepts in the two crossings before the one that raises the
            // level above BUSY_HIGH, in that crossing (C) and in the three
            // after it, while the sender is held. Then accepts in the six
            // crossings after the slot that takes the level to BUSY_LOW is
            // freed, which hold the fall of BUSY.
            "busy_rise": begin
                int rise;
                plan_base(9000);
                rise = 600 + 5 * mark_high_set + 20;
                for (int i = 0; i < mark_high_set - 2; i++)
                    l1a_at[600 + 5 * i] = 1'b1;
                burst(rise - 2, 6);
                ready_hold = 1;
                wait_crossing(rise + 30);
                fall_watch = mark_high_set - mark_low_set >= FALL_ACCEPTS;
                check(fall_watch, "BUSY_HIGH at least 6 above BUSY_LOW");
                ready_hold = 0;
                ready_pct  = 100;
                wait_crossing(last_q);
                drain(2000);

                for (int q = rise - 2; q <= rise + 1; q++) begin
                    check(busy_ticks_at[q] == 3'b000,
                          $sformatf("BUSY low in crossing C%0d", q - rise));
                    check(flag3_at.exists(q) && flag3_at[q] == 1'b0,
                          $sformatf("flag bit 3 clear for the accept of crossing C%0d", q - rise));
                end
                check(busy_ticks_at[rise + 2] == 3'b110,
                      $sformatf("BUSY rises in tick 1 of crossing C+2, ticks 0 to 2 %s",
                                ticks_text(busy_ticks_at[rise + 2])));
                check(busy_ticks_at[rise + 3] == 3'b111 && flag3_at.exists(rise + 3)
                      && flag3_at[rise + 3], "flag bit 3 set for the accept of crossing C+3");
                if (flag3_at.exists(rise + 2))
                    $display("flag bit 3 of the accept of crossing C+2 is %0d", flag3_at[rise + 2]);
                for (int q = fall_first; q < fall_first + FALL_ACCEPTS; q++)
                    if (flag3_at.exists(q))
                        $display("crossing %0d, BUSY in ticks 0 to 2 %s, flag bit 3 %0d", q,
                                 ticks_text(busy_ticks_at[q]), flag3_at[q]);
                check(fall_first > 0 && busy_ticks_at[fall_first][0]
                      && !busy_ticks_at[fall_first + FALL_ACCEPTS - 1][2],
                      $sformatf("BUSY falls among the accepts from crossing %0d", fall_first));
                check_registers();
            end

            // Drops while the sender is held in the middle of event 0 are
            // carried by event 1, the next packet sent. More than 255 drops
            // while a packet waits at the port before its first byte are
            // carried by that packet as 255, and none by the one after. Then
            // accepts in every crossing keep the queue full while packets
            // leave, so drops fall on either side of their headers.
            "held": begin
                int first;
                int held_crossing;
                int held_bytes;
                int steady;
                int drops_before;
                plan_base(30000);
                for (int i = 0; i < 140; i++)
                    l1a_at[600 + 3 * i] = 1'b1;
                l1a_at[1500] = 1'b1;
                while (packet.size() < 100)
                    @(posedge eth_clk);
                ready_hold    = 1;
                held_crossing = expected[0].crossing;
                @(posedge eth_clk);
                @(posedge eth_clk);
                held_bytes    = packet.size();
                wait_crossing(600 + 3 * 140 + 30);
                ready_hold = 0;
                ready_pct  = 100;
                drain(1000);
                check(held_crossing == 600 && held_bytes > 6 && held_bytes < EVENT_BYTES,
                      $sformatf("event 0 held after %0d bytes", held_bytes));
                check(carried_by(600) == 0 && carried_by(603) == 12 && carried_by(1500) == 0,
                      $sformatf("drops carried by events 0, 1 and 140 %0d %0d %0d, expected 0 12 0",
                                carried_by(600), carried_by(603), carried_by(1500)));

                first = next_ttc + 10;
                ready_hold = 1;
                burst(first, SLOTS + 300);
                wait_crossing(first + SLOTS + 320);
                ready_hold = 0;
                drain(1000);
                check(carried_by(first) == 300 && carried_by(first + 1) == 0,
                      $sformatf("300 drops carried by the held packet (%0d), none after (%0d)",
                                carried_by(first), carried_by(first + 1)));
                check(drops == 312 && flags_seen[0] == 2,
                      "312 events dropped, two packets flagged");

                steady = next_ttc + 10;
                drops_before = drops;
                quiet_after_free = 1'b1;
                burst(steady, 3000);
                wait_crossing(steady + 3010);
                quiet_after_free = 1'b0;
                wait_crossing(last_q);
                drain(2000);
                check(drops - drops_before > 2000 && open_windows > 0,
                      $sformatf("%0d drops with the queue full, %0d count windows open",
                                drops - drops_before, open_windows));
                check(drop_times.size() == 0, "every drop carried by a packet");
                check_registers();
            end

            // Readout reset with events queued and ready held low, then a
            // second one in mid-traffic
            "reset": begin
                plan_base(9000);
                ecr_at[650] = 1'b1;
                for (int i = 0; i < 10; i++)
                    l1a_at[600 + 7 * i] = 1'b1;
                for (int i = 0; i < 30; i++)
                    l1a_at[1000 + 3 * i] = 1'b1;
                for (int i = 0; i < 20; i++)
                    l1a_at[2000 + 20 * i] = 1'b1;
                sprinkle(4000, 8500, 40);
                clear_around(5000);
                ready_hold = 1;
                wait_crossing(800);
                readout_reset();
                wait_crossing(900);
                ready_hold = 0;
                wait_crossing(1200);
                readout_reset();
                wait_crossing(5000);
                readout_reset();
                wait_crossing(last_q);
                drain(2000);
                check(flushed >= 9, "queued events discarded by the readout resets");
                check_registers();
            end

            // Ethernet reset in mid-packet and a core reset with events
            // queued
            "resets": begin
                plan_base(9000);
                sprinkle(600, 8500, 60);
                burst(2000, 8);
                clear_around(3000);
                clear_around(3010);
                burst(3000 - 30, 8);
                wait_crossing(2005);
                while (!(utx_valid && packet.size() > 20))
                    @(posedge eth_clk);
                eth_rst <= 1'b1;
                repeat (20) @(posedge eth_clk);
                eth_rst <= 1'b0;
                wait_crossing(3000);
                core_rst <= 1'b1;
                repeat (60) @(posedge core_clk);
                core_rst <= 1'b0;
                wait_crossing(last_q);
                drain(2000);
                check(cut_packets == 1, "one packet cut by the Ethernet reset");
                check_registers();
            end

            // A core reset of 60 crossings, then accepts whose windows lie
            // wholly before it, around its start and end, and after it. The
            // rows keep their crossings through the hold, and the rows that
            // the held taps would have written read as not running.
            "core_hold": begin
                int hold;
                plan_base(4000);
                hold = 1500;
                burst(hold + 60 + 100, 3);
                burst(hold + 400 - 20, 3);
                burst(hold + 400 - 2, 4);
                burst(hold + 60 + 400 - 2, 4);
                burst(hold + 60 + 400 + 20, 2);
                wait_crossing(hold);
                core_rst <= 1'b1;
                wait_crossing(hold + 60);
                core_rst <= 1'b0;
                wait_crossing(last_q);
                drain(2000);
                check(packets_checked == 16 && flags_seen[2] == 7,
                      $sformatf("16 events, %0d flag crossings not running", flags_seen[2]));
                check_registers();
            end

            // Link down from the start: the events wait, BUSY rises and the
            // accepts beyond 128 slots are dropped. Then a frame waiting to
            // leave is cut by an Ethernet reset, after which the link stays
            // down for 20 us, and a fall of the link discards a packet taken
            // whole. Each packet is sent again in full and counted once.
            "link": begin
                int first;
                int cut_before;
                int resent_before;
                plan_base(20000);
                link_up = 1'b0;
                for (int i = 0; i < 140; i++)
                    l1a_at[600 + 5 * i] = 1'b1;
                wait_crossing(600 + 5 * 140 + 20);
                check(packets_checked == 0 && !pending && packet.size() == 0
                      && expected.size() == SLOTS && busy,
                      $sformatf("link down: %0d packets, %0d events waiting, BUSY %0d",
                                packets_checked, expected.size(), busy));
                link_up = 1'b1;
                drain(2000);
                check(drops == 12 && carried_by(600) == 12,
                      $sformatf("12 drops carried by event 0 (%0d)", carried_by(600)));

                frame_least = 300;
                frame_most  = 300;
                first = next_ttc + 10;
                for (int i = 0; i < 6; i++)
                    l1a_at[first + 50 * i] = 1'b1;
                while (!pending)
                    @(posedge eth_clk);
                repeat (100) @(posedge eth_clk);
                cut_before    = cut_packets;
                resent_before = resent;
                eth_rst <= 1'b1;
                link_up <= 1'b0;
                repeat (20) @(posedge eth_clk);
                eth_rst <= 1'b0;
                #20us;
                check(!pending && packet.size() == 0 && expected.size() == 6,
                      $sformatf("%0d events wait after the Ethernet reset", expected.size()));
                link_up = 1'b1;
                drain(1000);
                check(cut_packets - cut_before == 1 && resent - resent_before == 1,
                      "one frame cut while it waited, sent again");

                frame_least = 2;
                frame_most  = 40;
                l1a_at[next_ttc + 10] = 1'b1;
                while (!(utx_valid && packet.size() > 100))
                    @(posedge eth_clk);
                resent_before = resent;
                link_up = 1'b0;
                #10us;
                check(resent - resent_before == 1 && expected.size() == 1 && !pending,
                      "packet discarded with the link down waits");
                link_up = 1'b1;
                wait_crossing(last_q);
                drain(1000);
                check(sent == 135, $sformatf("135 events sent (%0d)", sent));
                check_registers();
            end

            // Three rounds: the queue fills while the sender is held on the
            // first byte of a packet, accepts in every crossing are dropped,
            // and a readout reset restarts the numbering among the drops, one
            // core cycle later in each round. The drops counted after the
            // restart are exactly those of the new numbering.
            "flush_drops": begin
                int base;
                int carried_before;
                plan_base(10000);
                for (int k = 0; k < 3; k++) begin
                    base = 600 + 3000 * k;
                    ecr_at[base - 10] = 1'b1;
                    burst(base, 350);
                    for (int i = 0; i < 6; i++)
                        l1a_at[base + 1000 + 150 * i] = 1'b1;
                end
                for (int k = 0; k < 3; k++) begin
                    base = 600 + 3000 * k;
                    carried_before = drops_carried;
                    ready_hold = 1;
                    wait_crossing(base + 200);
                    check(utx_valid && packet.size() == 0, "packet held on its first byte");
                    while (phase != 0)
                        @(posedge core_clk);
                    repeat (k) @(posedge core_clk);
                    readout_reset();
                    wait_crossing(base + 400);
                    ready_hold = 0;
                    ready_pct  = 100;
                    wait_crossing(base + 2000);
                    drain(1000);
                    check(restart_drops > 100 && drops_carried - carried_before == restart_drops,
                          $sformatf("round %0d: %0d drops carried after the restart, %0d dropped",
                                    k, drops_carried - carried_before, restart_drops));
                end
                check(drop_times.size() == 0, "every drop carried by a packet");
                check_registers();
            end

            // Rounds of six queued events, in four kinds. A link outage meets
            // a pending frame with the next event presented, or with the next
            // event being fetched. A readout reset comes just before a short
            // outage. An Ethernet reset meets a pending frame with the next
            // event presented. Half the outages of the first two kinds end
            // while the discarded event is sent again, half after it is
            // discarded a second time. In reset_discard every round is a
            // readout reset before a long outage.
            "discard", "reset_discard": begin
                bit found;
                bit twice;
                twice = scenario == "reset_discard";
                plan_base(40000);
                frame_least = 20;
                frame_most  = 60;

                // Event 0 held on its first byte takes the 12 drops, and is
                // discarded twice with event 1 presented behind it
                wait_crossing(600);
                if (!twice) begin
                    ready_hold = 1;
                    burst(600, SLOTS + 12);
                    wait_crossing(600 + SLOTS + 30);
                    ready_hold = 0;
                    wait_pending(1'b1, found);
                    link_outage(2000);
                    drain(1000);
                    check(drops == 12 && carried_by(600) == 12 && carried_by(601) == 0,
                          $sformatf("12 drops carried by event 0 sent again (%0d), %s (%0d)",
                                    carried_by(600), "none by event 1", carried_by(601)));
                end
                for (int round = 0; round < (twice ? 8 : 16); round++) begin
                    int kind;
                    int outage;
                    kind   = twice ? 2 : round % 4;
                    outage = round % 8 < 4 && !twice ? $urandom_range(200, 20)
                                                     : $urandom_range(3000, 400);
                    burst(next_ttc + 10, 6);
                    wait_pending(kind == 1 ? 1'b0 : kind == 2 ? round % 2 == 0 : 1'b1, found);
                    case (kind)
                        0, 1: link_outage(outage);
                        2: begin
                            readout_reset();
                            repeat ($urandom_range(4)) @(posedge eth_clk);
                            #1;
                            link_outage(twice ? outage : $urandom_range(200, 20));
                        end
                        default: begin
                            eth_rst <= 1'b1;
                            repeat (20) @(posedge eth_clk);
                            eth_rst <= 1'b0;
                        end
                    endcase
                    drain(100);
                end
                require(discards_next, "a discard with the next event presented");
                require(discards_flushing, "a discard during a readout reset");
                if (!twice) begin
                    require(discards_fetching, "a discard with the next event being fetched");
                    require(resets_next, "an Ethernet reset with the next event presented");
                    require(owed_down, "a fill on a withdrawn byte with the link down");
                end
                check_registers();
            end

            // Rounds of an Ethernet reset during a readout reset. The request
            // meets a pending frame, mostly with the next event presented,
            // and the reset then meets one sender state per kind: both events
            // still there, the next one pending, the next one under way, a
            // discard pulse not yet acted on, a kept event being fetched, and
            // one or two kept events waiting for the link. In the last kind
            // the Ethernet reset comes first and the request arrives while
            // the link is down.
            "reset_eth": begin
                bit found;
                plan_base(40000);
                frame_least = 20;
                frame_most  = 60;
                wait_crossing(600);
                for (int round = 0; round < 14; round++) begin
                    int kind;
                    bit alone;
                    int behind;
                    kind  = round % 7;
                    alone = kind == 5 && round >= 7;
                    burst(next_ttc + 10, alone ? 1 : 6);
                    if (alone)
                        wait_alone(found);
                    else
                        wait_pending(1'b1, found);
                    behind = expected.size() > 0 ? expected[0].crossing : -1;
                    if (kind == 6) begin
                        link_up <= 1'b0;
                        eth_reset();
                        repeat ($urandom_range(600, 100)) @(posedge eth_clk);
                        #1;
                        if (dut.send.kept != '0)
                            resets_before++;
                        readout_reset();
                        repeat ($urandom_range(600, 100)) @(posedge eth_clk);
                        #1;
                        link_up <= 1'b1;
                    end else begin
                        readout_reset();
                        case (kind)
                            0: repeat ($urandom_range(4)) @(posedge eth_clk);
                            1: wait_sender(3, 4000, behind, found);
                            2: wait_sender(2, 4000, 0, found);
                            default: begin
                                link_up <= 1'b0;
                                wait_sender(kind == 3 ? 0 : kind == 4 ? 1 : 4, 4000, 0, found);
                                if (kind == 3)
                                    repeat (round / 7) @(posedge eth_clk);
                            end
                        endcase
                        #1;
                        eth_reset();
                        if (!link_up) begin
                            repeat ($urandom_range(2000, 200)) @(posedge eth_clk);
                            #1;
                            link_up <= 1'b1;
                        end
                    end
                    drain(60);
                end
                require(resets_flushing[0], "an Ethernet reset before a discard is acted on");
                require(resets_flushing[1], "an Ethernet reset with a kept event being fetched");
                require(resets_flushing[2], "an Ethernet reset with an event presented");
                require(resets_flushing[3], "an Ethernet reset with a frame pending");
                require(resets_flushing[4], "an Ethernet reset with one kept event waiting");
                require(resets_flushing[5], "an Ethernet reset with two kept events waiting");
                require(resets_before, "a readout reset after an Ethernet reset, link down");
                check_registers();
            end

            // Random accepts, the unit shared with port 0, frames that wait
            // as long as a frame takes to send, and link outages of random
            // length at random times. One outage in ten is replaced by a
            // readout reset, unless the queue is half full, because the count
            // of a packet that took it before the reset is not modelled.
            "pending": begin
                plan_base(40000);
                sprinkle(600, 38000, 150);
                frame_least = 100;
                frame_most  = 300;
                wait_crossing(1000);
                while (next_ttc < 37000) begin
                    repeat ($urandom_range(4000, 300)) @(posedge eth_clk);
                    #1;
                    if ($urandom_range(9) == 0 && model_level < SLOTS / 2)
                        readout_reset();
                    else
                        link_outage($urandom_range(600, 10));
                end
                wait_crossing(last_q);
                drain(2000);
                require(discards_next, "a discard with the next event presented");
                require(owed_down, "a fill on a withdrawn byte with the link down");
                require(pulse_takes, "a byte taken with the sent pulse");
                check_registers();
            end

            default: begin
                check(1'b0, {"unknown scenario ", scenario});
            end
        endcase

        $display("packets %0d, BUSY checks %0d, flags %0d %0d %0d %0d, BCR records %0d",
                 packets_checked, busy_checks, flags_seen[0], flags_seen[1], flags_seen[2],
                 flags_seen[3], bcr_records);
        $display("drops carried %0d, open count windows %0d, flag bit 3 at a BUSY change %0d",
                 drops_carried, open_windows, flag_either);
        $display("discards %0d: next presented %0d, next fetched %0d, %s %0d, %s %0d",
                 discards, discards_next, discards_fetching, "in a readout reset",
                 discards_flushing, "at the last byte", discards_filled);
        $display("Ethernet resets, next presented %0d; withdrawn bytes filled %0d, %s %0d; %s %0d",
                 resets_next, owed_fills, "link down", owed_down, "sent pulse takes", pulse_takes);
        $display("Ethernet resets in a readout reset: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d %0d; %s %0d",
                 "discard pulse", resets_flushing[0], "kept fetched", resets_flushing[1],
                 "presented", resets_flushing[2], "pending", resets_flushing[3],
                 "kept 1 and 2", resets_flushing[4], resets_flushing[5], "before one", resets_before);
        $display("tb_readout: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_readout: time-out");
        $finish;
    end

endmodule

`default_nettype wire
