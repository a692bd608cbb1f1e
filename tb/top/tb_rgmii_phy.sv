// ----------------------------------------------------------------------------
// tb_rgmii_phy.sv  RGMII and MDIO model of the Ethernet PHY
// ----------------------------------------------------------------------------

`timescale 1ps/1ps
`default_nettype none

module tb_rgmii_phy #(
    parameter longint RXC_START_PS = 1900,
    parameter longint RXC_SKEW_PS  = 2000,
    parameter int     MAX_LINES    = 8192,
    parameter int     MAX_MATCH    = 65536
) (
    output logic       rgmii_rxc,
    output logic       rgmii_rx_ctl,
    output logic [3:0] rgmii_rxd,
    input  wire        rgmii_txc,
    input  wire        rgmii_tx_ctl,
    input  wire  [3:0] rgmii_txd,
    input  wire        phy_mdc,
    inout  wire        phy_mdio,
    input  wire        phy_reset_n,
    output logic [4:0] hold_request
);

    // Hold request bits, in the order of domain_name
    localparam int NDOMAIN = 5;

    function automatic string domain_name(input int d);
        case (d)
            0:       return "core";
            1:       return "rxl";
            2:       return "rxr";
            3:       return "tx";
            default: return "eth";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string  schedule_path = "";
    string  out_dir       = ".";
    real    rxc_ppm       = 50.0;
    bit     inband        = 1'b1;
    int     mdio_address  = -1;
    bit     link_wait     = 1'b1;
    longint link_up_ps    = 0;
    int     fd_log        = 0;
    bit     started       = 1'b0;

    initial begin
        void'($value$plusargs("eth_schedule=%s", schedule_path));
        void'($value$plusargs("out=%s", out_dir));
        void'($value$plusargs("eth_rxc_ppm=%f", rxc_ppm));
        void'($value$plusargs("eth_mdio_address=%d", mdio_address));
        void'($value$plusargs("eth_link_up_ps=%d", link_up_ps));
        if ($test$plusargs("eth_no_inband"))
            inband = 1'b0;
        if ($test$plusargs("eth_no_link_wait"))
            link_wait = 1'b0;
        fd_log = $fopen({out_dir, "/eth_phy.txt"}, "w");
        if (fd_log == 0) begin
            $display("tb_rgmii_phy: ERROR cannot write %0s/eth_phy.txt", out_dir);
            $fatal(1);
        end
        $fwrite(fd_log, "C rxc_ppm %0.3f inband %0d\n", rxc_ppm, inband);
        if (schedule_path != "")
            read_schedule();
        started = 1'b1;
    end

    // Signed time, so that differences may go below zero
    function automatic longint now();
        return longint'($time);
    endfunction

    task automatic note(input string text);
        $fwrite(fd_log, "%0s\n", text);
        $fflush(fd_log);
    endtask

    task automatic error(input string text);
        note($sformatf("E %0d %0s", $time, text));
        $display("tb_rgmii_phy: ERROR %0s", text);
    endtask

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------
    // Every line waits for its gate: not before after_ps, and, with a match,
    // until a transmitted frame that ended after the start of line ref
    // carries the match bytes, or timeout_ps after the end of line ref.
    // Then gap_ps passes and the line acts.
    int      n_lines = 0;
    byte     line_kind    [MAX_LINES];
    longint  line_after   [MAX_LINES];
    int      line_ref     [MAX_LINES];
    longint  line_timeout [MAX_LINES];
    longint  line_gap     [MAX_LINES];
    int      line_first   [MAX_LINES];
    int      line_count   [MAX_LINES];
    int      line_error   [MAX_LINES];
    int      line_domain  [MAX_LINES];
    longint  line_hold    [MAX_LINES];
    string   line_data    [MAX_LINES];
    longint  line_start   [MAX_LINES];
    longint  line_end     [MAX_LINES];

    int      n_match = 0;
    int      match_offset [MAX_MATCH];
    byte     match_value  [MAX_MATCH];

    function automatic int hex_digit(input byte c);
        if (c >= "0" && c <= "9") return c - "0";
        if (c >= "a" && c <= "f") return c - "a" + 10;
        if (c >= "A" && c <= "F") return c - "A" + 10;
        return -1;
    endfunction

    // Match text "OFFSET:HEX,OFFSET:HEX" into the flat match arrays
    function automatic bit parse_match(input string text, input int index);
        int offset, position, digit;
        byte value;
        line_first[index] = n_match;
        line_count[index] = 0;
        if (text == "-")
            return 1'b1;
        position = 0;
        while (position < text.len()) begin
            offset = 0;
            while (position < text.len() && text[position] != ":") begin
                digit = hex_digit(text[position]);
                if (digit < 0 || digit > 9)
                    return 1'b0;
                offset = offset * 10 + digit;
                position++;
            end
            position++;
            while (position + 1 < text.len() && text[position] != ",") begin
                if (hex_digit(text[position]) < 0 || hex_digit(text[position + 1]) < 0 || n_match == MAX_MATCH)
                    return 1'b0;
                value = byte'(hex_digit(text[position]) * 16 + hex_digit(text[position + 1]));
                match_offset[n_match] = offset;
                match_value[n_match]  = value;
                n_match++;
                line_count[index]++;
                offset++;
                position += 2;
            end
            if (position < text.len() && text[position] != ",")
                return 1'b0;
            position++;
        end
        return line_count[index] > 0;
    endfunction

    task automatic read_schedule();
        int     fd, count, label;
        string  line, kind, match, extra, data;
        longint after, timeout, gap, hold;
        int     ref_line, er;

        fd = $fopen(schedule_path, "r");
        if (fd == 0) begin
            $display("tb_rgmii_phy: ERROR cannot open schedule %0s", schedule_path);
            $fatal(1);
        end
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if (line.len() < 2 || line.substr(0, 0) == "#")
                continue;
            if (n_lines == MAX_LINES) begin
                $display("tb_rgmii_phy: ERROR more than %0d schedule lines", MAX_LINES);
                $fatal(1);
            end
            count = $sscanf(line, "%s %d %d %d %d %d %s %s %s", kind, label, after, ref_line,
                            timeout, gap, match, extra, data);
            if (count != 9 || label != n_lines || ref_line >= n_lines || !parse_match(match, n_lines)) begin
                $display("tb_rgmii_phy: ERROR schedule line %0d unreadable: %0s", n_lines, line);
                $fatal(1);
            end
            line_after[n_lines]   = after;
            line_ref[n_lines]     = ref_line < 0 ? n_lines - 1 : ref_line;
            line_timeout[n_lines] = timeout;
            line_gap[n_lines]     = gap;
            line_error[n_lines]   = -1;
            line_domain[n_lines]  = -1;
            line_start[n_lines]   = -1;
            line_end[n_lines]     = -1;
            if (kind == "F" && count == 9) begin
                line_kind[n_lines] = "F";
                if (extra != "-")
                    count = $sscanf(extra, "%d", line_error[n_lines]);
                line_data[n_lines] = data;
                // Test frames stay below 2,048 bytes; a longer one means the
                // simulator read the line wrongly
                if (data.len() % 2 != 0 || data.len() < 16 || data.len() > 4096) begin
                    $display("tb_rgmii_phy: ERROR frame of line %0d has %0d hex digits", n_lines, data.len());
                    $fatal(1);
                end
            end else if (kind == "R" && count == 9) begin
                line_kind[n_lines] = "R";
                for (int d = 0; d < NDOMAIN; d++)
                    if (extra == domain_name(d))
                        line_domain[n_lines] = d;
                count = $sscanf(data, "%d", hold);
                line_hold[n_lines] = hold;
                if (line_domain[n_lines] < 0 || count != 1) begin
                    $display("tb_rgmii_phy: ERROR reset line %0d: %0s", n_lines, line);
                    $fatal(1);
                end
            end else if (kind == "N" && count == 9) begin
                line_kind[n_lines] = "N";
            end else begin
                $display("tb_rgmii_phy: ERROR schedule line %0d unreadable: %0s", n_lines, line);
                $fatal(1);
            end
            n_lines++;
        end
        $fclose(fd);
        $fwrite(fd_log, "C lines %0d\n", n_lines);
    endtask

    // ------------------------------------------------------------------------
    // Transmit capture
    // ------------------------------------------------------------------------
    // TXC arrives 90 degrees after the data, so both of its edges fall in
    // the middle of the data eye and the data are taken right at the edges.
    byte unsigned cap_data  [$];
    int           cap_start [$];
    int           cap_body  [$];
    longint       cap_end   [$];
    int           n_captured = 0;

    logic         tx_enable   = 1'b0;
    logic [3:0]   tx_low      = '0;
    logic         in_frame    = 1'b0;
    longint       frame_start = 0;
    int           frame_errors = 0;
    byte unsigned frame_bytes [$];

    always @(posedge rgmii_txc) begin
        tx_enable = rgmii_tx_ctl;
        tx_low    = rgmii_txd;
        if (!tx_enable && in_frame)
            close_frame();
    end

    always @(negedge rgmii_txc) begin
        if (tx_enable) begin
            if (!in_frame) begin
                in_frame     = 1'b1;
                frame_start  = now() - 4000;
                frame_errors = 0;
                frame_bytes.delete();
            end
            frame_bytes.push_back({rgmii_txd, tx_low});
            if (rgmii_tx_ctl != tx_enable)
                frame_errors++;
        end else if (rgmii_tx_ctl && started) begin
            error("TX_ER without TX_EN");
        end
    end

    task automatic close_frame();
        string text;
        int    body;
        in_frame = 1'b0;
        body     = -1;
        for (int i = 0; i < 9 && i < frame_bytes.size(); i++)
            if (body < 0 && frame_bytes[i] == 8'hD5)
                body = i + 1;
        cap_start.push_back(cap_data.size());
        cap_body.push_back(body);
        cap_end.push_back(now());
        text = "";
        foreach (frame_bytes[i]) begin
            cap_data.push_back(frame_bytes[i]);
            text = {text, $sformatf("%02x", frame_bytes[i])};
        end
        n_captured++;
        $fwrite(fd_log, "T %0d %0d %0d %0d %0s\n", n_captured - 1, frame_start, $time, frame_errors, text);
        $fflush(fd_log);
    endtask

    function automatic bit frame_matches(input int frame, input int index);
        int start, length, offset;
        start = cap_start[frame];
        length = (frame + 1 < cap_start.size() ? cap_start[frame + 1] : cap_data.size()) - start;
        if (cap_body[frame] < 0)
            return 1'b0;
        for (int m = line_first[index]; m < line_first[index] + line_count[index]; m++) begin
            offset = cap_body[frame] + match_offset[m];
            if (offset >= length || cap_data[start + offset] != match_value[m])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Receive driver
    // ------------------------------------------------------------------------
    // Data change RXC_SKEW_PS before each RXC edge, so the PHY's clock
    // delay centres them on both edges.
    longint hold_until [NDOMAIN];
    int     next_line   = 0;
    int     scanned     = 0;
    bit     gate_seen   = 1'b0;
    longint gate_time   = 0;
    bit     sending     = 1'b0;
    int     send_line   = 0;
    int     send_index  = 0;
    int     send_length = 0;
    byte unsigned send_bytes [$];
    bit     schedule_done = 1'b0;

    initial begin
        rgmii_rxc    = 1'b0;
        rgmii_rx_ctl = 1'b0;
        rgmii_rxd    = '0;
        hold_request = '0;
        foreach (hold_until[d])
            hold_until[d] = 0;
    end

    // Gate of the next line, evaluated at the start of a byte
    // Link state of the management model, read by the line gate
    bit     link_seen  = 1'b0;
    longint link_time  = 0;

    function automatic bit gate_open(input longint moment);
        int ref_line;
        if (moment < line_after[next_line])
            return 1'b0;
        ref_line = line_ref[next_line];
        if (line_count[next_line] > 0 && !gate_seen) begin
            while (scanned < n_captured) begin
                if ((ref_line < 0 || cap_end[scanned] > line_start[ref_line]) && frame_matches(scanned, next_line)) begin
                    gate_seen = 1'b1;
                    gate_time = moment;
                    $fwrite(fd_log, "G %0d %0d match %0d\n", next_line, moment, scanned);
                    break;
                end
                scanned++;
            end
            if (!gate_seen && ref_line >= 0 && moment >= line_end[ref_line] + line_timeout[next_line]) begin
                gate_seen = 1'b1;
                gate_time = moment;
                $fwrite(fd_log, "G %0d %0d timeout\n", next_line, moment);
            end
        end else if (!gate_seen) begin
            gate_seen = 1'b1;
            gate_time = moment;
        end
        return gate_seen && moment >= gate_time + line_gap[next_line] && phy_reset_n === 1'b1 &&
               (line_kind[next_line] != "F" || !link_wait || (link_seen && moment >= link_time));
    endfunction

    task automatic start_lines(input longint moment);
        int    ref_line;
        string text;
        while (!sending && next_line < n_lines && gate_open(moment)) begin
            line_start[next_line] = moment;
            if (line_kind[next_line] == "F") begin
                text = line_data[next_line];
                send_bytes.delete();
                for (int i = 0; i < text.len(); i += 2)
                    send_bytes.push_back(byte'(hex_digit(text[i]) * 16 + hex_digit(text[i + 1])));
                sending     = 1'b1;
                send_line   = next_line;
                send_index  = 0;
                send_length = send_bytes.size();
            end else begin
                line_end[next_line] = moment;
                if (line_kind[next_line] == "R") begin
                    hold_until[line_domain[next_line]] = moment + line_hold[next_line];
                    $fwrite(fd_log, "H %0d %0s %0d %0d\n", next_line, domain_name(line_domain[next_line]),
                            moment, moment + line_hold[next_line]);
                end else begin
                    $fwrite(fd_log, "N %0d %0d\n", next_line, moment);
                end
            end
            next_line++;
            gate_seen = 1'b0;
            ref_line  = next_line < n_lines ? line_ref[next_line] : -1;
            scanned   = 0;
            // Frames that ended before the referenced line started never match
            if (ref_line >= 0)
                while (scanned < n_captured && cap_end[scanned] <= line_start[ref_line])
                    scanned++;
        end
        if (!schedule_done && !sending && next_line == n_lines && n_lines > 0) begin
            schedule_done = 1'b1;
            $fwrite(fd_log, "D %0d\n", moment);
            $fflush(fd_log);
        end
    endtask

    initial begin
        real    half;
        longint edge_time;
        longint edge_count;
        byte unsigned value;
        bit     rx_dv, rx_er;
        wait (started);
        half       = 4000.0 / (1.0 + rxc_ppm * 1.0e-6);
        edge_count = 0;
        value      = 8'h00;
        rx_dv      = 1'b0;
        rx_er      = 1'b0;
        forever begin
            edge_time = RXC_START_PS + longint'(half * real'(edge_count));
            if (edge_time - RXC_SKEW_PS > now())
                #(edge_time - RXC_SKEW_PS - now());

            // Byte boundary on the rising edge
            if (edge_count % 2 == 0) begin
                for (int d = 0; d < NDOMAIN; d++)
                    hold_request[d] = now() < hold_until[d];
                if (sending && send_index == send_length) begin
                    sending = 1'b0;
                    line_end[send_line] = now();
                    $fwrite(fd_log, "S %0d %0d %0d\n", send_line, line_start[send_line], now());
                end
                if (!sending)
                    start_lines(now());
                if (sending) begin
                    value = send_bytes[send_index];
                    rx_dv = 1'b1;
                    rx_er = send_index == line_error[send_line];
                    send_index++;
                end else begin
                    value = inband ? 8'hDD : 8'h00;
                    rx_dv = 1'b0;
                    rx_er = 1'b0;
                end
                rgmii_rx_ctl = rx_dv;
                rgmii_rxd    = value[3:0];
            end else begin
                rgmii_rx_ctl = rx_dv ^ rx_er;
                rgmii_rxd    = value[7:4];
            end

            #(edge_time - now());
            rgmii_rxc = edge_count % 2 == 0;
            edge_count++;
        end
    end

    // ------------------------------------------------------------------------
    // PHY reset
    // ------------------------------------------------------------------------
    always @(phy_reset_n)
        if (fd_log != 0) begin
            $fwrite(fd_log, "P %0d %b\n", $time, phy_reset_n);
            $fflush(fd_log);
        end

    // Link as the station sees it: frames wait until it has read the basic
    // status and then the 1000BASE-T status since the last PHY reset, and
    // 1 us more for it to act on them, because a MAC ignores frames while
    // its link is down
    localparam longint LINK_MARGIN_PS = 1000000;

    bit     basic_read = 1'b0;

    always @(negedge phy_reset_n) begin
        basic_read = 1'b0;
        link_seen  = 1'b0;
    end

    task automatic status_read(input int register, input logic [15:0] value);
        if (phy_reset_n !== 1'b1)
            return;
        if (register == 1)
            basic_read = value[2];
        if (register == 10 && basic_read && !link_seen) begin
            link_seen = 1'b1;
            link_time = now() + LINK_MARGIN_PS;
            note($sformatf("L %0d", link_time));
        end
    endtask

    // ------------------------------------------------------------------------
    // MDIO, clause 22
    // ------------------------------------------------------------------------
    // Read data change 10 ns after the rising MDC edge and are taken by the
    // station at the next rising edge.
    localparam longint MDIO_DELAY_PS = 10000;

    logic [15:0] mdio_regs [32];
    logic        mdio_oe  = 1'b0;
    logic        mdio_out = 1'b1;

    assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

    initial begin
        foreach (mdio_regs[r])
            mdio_regs[r] = 16'h0000;
        mdio_regs[0]  = 16'h1140;
        mdio_regs[1]  = 16'h796D;
        mdio_regs[3]  = 16'h0010;
        mdio_regs[4]  = 16'h01E1;
        mdio_regs[5]  = 16'hC1E1;
        mdio_regs[9]  = 16'h0300;
        mdio_regs[10] = 16'h3800;
        mdio_regs[15] = 16'h3000;
        mdio_regs[17] = 16'hBC00;
    end

    function automatic bit mdio_read_only(input int register);
        return register == 1 || register == 2 || register == 3 || register == 5 ||
               register == 10 || register == 15 || register == 17;
    endfunction

    int          ones     = 0;
    int          position = -1;
    logic [13:0] command;
    logic [17:0] write_bits;
    logic [15:0] read_value;
    int          read_register;

    always @(posedge phy_mdc) begin
        logic bit_in;
        int   address, register;
        bit_in = phy_mdio === 1'b0 ? 1'b0 : 1'b1;
        if (position < 0) begin
            // Preamble of at least 32 ones, then the start bits 01
            if (bit_in)
                ones++;
            else begin
                if (ones >= 32)
                    position = 0;
                ones = 0;
            end
        end else if (position < 13) begin
            command[13 - position - 1] = bit_in;
            position++;
            if (position == 13) begin
                // command[12] is the second start bit, then op, address, register
                address  = int'(command[9:5]);
                register = int'(command[4:0]);
                if (command[12] != 1'b1) begin
                    error($sformatf("MDIO start bits 0%b", command[12]));
                    position = -1;
                end else if (command[11:10] == 2'b10) begin
                    if (mdio_address < 0 || address == mdio_address) begin
                        read_value    = phy_reset_n === 1'b1 ? mdio_regs[register] : 16'hFFFF;
                        // Before +eth_link_up_ps the cable link is down:
                        // no link and no completed auto-negotiation
                        if (register == 1 && read_value != 16'hFFFF && now() < link_up_ps)
                            read_value = read_value & ~16'h0024;
                        read_register = register;
                        note($sformatf("M %0d read %0d %0d %04h", $time, address, register, read_value));
                        mdio_drive_read();
                    end
                    position = -1;
                end else if (command[11:10] == 2'b01) begin
                    position = 100;
                end else begin
                    error($sformatf("MDIO op %b", command[11:10]));
                    position = -1;
                end
            end
        end else if (position >= 100) begin
            write_bits[17 - (position - 100)] = bit_in;
            position++;
            if (position == 118) begin
                address  = int'(command[9:5]);
                register = int'(command[4:0]);
                note($sformatf("M %0d write %0d %0d %04h ta %b", $time, address, register,
                               write_bits[15:0], write_bits[17:16]));
                if (write_bits[17:16] != 2'b10)
                    error($sformatf("MDIO write turnaround %b", write_bits[17:16]));
                if ((mdio_address < 0 || address == mdio_address) && !mdio_read_only(register))
                    mdio_regs[register] = register == 0 ? write_bits[15:0] & 16'h7FFF : write_bits[15:0];
                position = -1;
            end
        end
    end

    // Turnaround: released for the first bit, 0 for the second, then data
    task automatic mdio_drive_read();
        fork
            begin
                @(posedge phy_mdc);
                #(MDIO_DELAY_PS);
                mdio_out = 1'b0;
                mdio_oe  = 1'b1;
                for (int i = 15; i >= 0; i--) begin
                    @(posedge phy_mdc);
                    #(MDIO_DELAY_PS);
                    mdio_out = read_value[i];
                end
                @(posedge phy_mdc);
                #(MDIO_DELAY_PS);
                mdio_oe  = 1'b0;
                mdio_out = 1'b1;
                status_read(read_register, read_value);
            end
        join_none
    endtask

endmodule

`default_nettype wire
