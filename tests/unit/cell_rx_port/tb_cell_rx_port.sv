// cell_rx_port with the cell-in FIFO, a UTOPIA Level 2 ATM-layer model and a core reader.
`timescale 1ps/1ps
module tb_cell_rx_port;

    reg if_clk = 0;
    reg core_clk = 0;
    always #10000 if_clk = ~if_clk;
    always #5714 core_clk = ~core_clk;

    localparam [4:0] PHY = 5'd9;

    reg         if_rst_n = 0;
    reg         if_chip_rst_n = 0;
    reg         fifo_rst_n = 0;
    reg         core_rst_n = 0;
    reg  [7:0]  cell_in_data = 0;
    reg         cell_in_soc = 0;
    reg         cell_in_enb_n = 1;
    reg  [4:0]  cell_in_addr = 5'd31;
    wire        cell_in_clav;
    wire        cell_in_clav_oe;
    reg         ports_close_if = 1;
    reg  [15:0] port_timeout = 16'd40;
    reg  [4:0]  phy_addr = PHY;
    wire        port_closed;
    wire        cell_err_toggle;
    wire        cell_err_pulse;

    wire        wr_valid;
    wire        wr_ready;
    wire [71:0] wr_data;
    wire [4:0]  wr_free;
    wire        rd_valid;
    reg         rd_ready = 0;
    wire [71:0] rd_data;
    wire [4:0]  rd_count;

    cell_rx_port dut (
        .if_clk(if_clk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .cell_in_data(cell_in_data),
        .cell_in_soc(cell_in_soc),
        .cell_in_enb_n(cell_in_enb_n),
        .cell_in_addr(cell_in_addr),
        .cell_in_clav(cell_in_clav),
        .cell_in_clav_oe(cell_in_clav_oe),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .wr_free(wr_free),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .phy_addr(phy_addr),
        .port_closed(port_closed),
        .cell_err_toggle(cell_err_toggle)
    );

    stage_fifo u_fifo (
        .test_en(1'b0),
        .wr_clk(if_clk),
        .wr_rst_n(fifo_rst_n),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .wr_free(wr_free),
        .rd_clk(core_clk),
        .rd_rst_n(fifo_rst_n),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .rd_count(rd_count)
    );

    event_sync u_err_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .toggle_in(cell_err_toggle),
        .pulse_out(cell_err_pulse)
    );

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer err_events = 0;

    always @(posedge core_clk)
        if (cell_err_pulse)
            err_events = err_events + 1;

    // Expected words at the FIFO read side
    logic [71:0] expected[$];

    function automatic logic [71:0] word_of(input logic [7:0] b[$], input integer w);
        logic [63:0] d;
        integer k;
        begin
            d = 0;
            if (w == 0) begin
                for (k = 0; k < 5; k = k + 1)
                    d[63 - 8*k -: 8] = b[k];
                word_of = {1'b0, 4'd5, 1'b0, 1'b0, 1'b1, d};
            end else begin
                for (k = 0; k < 8; k = k + 1)
                    d[63 - 8*k -: 8] = b[5 + 8*(w - 1) + k];
                word_of = {1'b0, 4'd8, 1'b0, w == 6, 1'b0, d};
            end
        end
    endfunction

    // Cells the ATM layer sends: 53 bytes, or fewer for a cell cut by the next soc
    typedef struct {
        logic [7:0] bytes[$];
        integer     length;
    } cell_t;

    cell_t to_send[$];

    task automatic queue_cell(input integer length);
        cell_t c;
        integer k;
        begin
            for (k = 0; k < 53; k = k + 1)
                c.bytes.push_back($urandom);
            c.length = length;
            to_send.push_back(c);
        end
    endtask

    task automatic expect_cell(input cell_t c);
        integer k;
        integer words;
        begin
            if (c.length == 53) begin
                for (k = 0; k < 7; k = k + 1)
                    expected.push_back(word_of(c.bytes, k));
            end else begin
                words = (c.length < 5) ? 0 : 1 + (c.length - 5) / 8;
                for (k = 0; k < words; k = k + 1)
                    expected.push_back(word_of(c.bytes, k));
                for (k = words; k < 7 && words > 0; k = k + 1)
                    expected.push_back({1'b0, 4'd8, k == 6, k == 6, 1'b0, 64'd0});
            end
        end
    endtask

    // ATM-layer model, one decision per edge. The clav seen at an edge answers
    // the address driven two edges before.
    localparam M_IDLE = 0;
    localparam M_POLL = 1;
    localparam M_XFER = 2;
    localparam M_STALL = 3;

    integer mode = M_IDLE;
    bit     bfm_on = 0;
    bit     mix_polls = 0;
    bit     stall_now = 0;
    bit     require_back_to_back = 0;
    integer position = 0;
    integer edge_count = 0;
    integer last_soc_edge = -1;
    integer cell_cycles[$];
    logic [4:0] addr_hist[0:1] = '{5'd31, 5'd31};
    bit     in_cell_hist[0:1];
    bit     next_ok = 0;
    bit     sampled_clav;
    bit     sampled_valid;
    cell_t  current;
    integer fallbacks = 0;
    integer refusals = 0;
    bit     cuts_allowed = 0;

    // Polls of our address on byte 0's edge alone, and on late_poll's if set.
    // The answer to the poll on byte 0's edge then counts for the next cell.
    bit     soc_polls = 0;
    integer late_poll = 0;

    // Address the port should answer, and polls made while the close request was up
    logic [4:0] answering = PHY;
    bit     check_closed_clav = 0;
    bit     close_hist = 0;

    task automatic drive_poll;
        begin
            cell_in_enb_n <= 1;
            cell_in_soc <= 0;
            cell_in_addr <= PHY;
        end
    endtask

    task automatic drive_byte(input integer n);
        begin
            cell_in_enb_n <= 0;
            cell_in_soc <= (n == 0);
            cell_in_data <= current.bytes[n];
            if (soc_polls)
                cell_in_addr <= (n == 0 || n == late_poll) ? PHY : (n % 3 == 0) ? 5'd31 : (n % 3 == 1) ? 5'd3 : 5'd17;
            else if (!mix_polls || n >= 47 || (n % 4) == 0)
                cell_in_addr <= PHY;
            else
                cell_in_addr <= (n % 4 == 1) ? 5'd31 : (n % 4 == 2) ? 5'd3 : 5'd17;
        end
    endtask

    always @(posedge if_clk) begin
        edge_count = edge_count + 1;

        // clav must be driven exactly when polled
        if (cell_in_clav_oe !== (addr_hist[0] == answering && answering != 5'd31)) begin
            $display("ERROR: clav_oe %0d for address %0d at edge %0d", cell_in_clav_oe, addr_hist[0], edge_count);
            errors = errors + 1;
        end
        if (check_closed_clav && close_hist && cell_in_clav_oe && cell_in_clav !== 1'b0) begin
            $display("ERROR: clav %0d for a poll while closed, edge %0d", cell_in_clav, edge_count);
            errors = errors + 1;
        end
        sampled_valid = (addr_hist[0] == PHY);
        sampled_clav = cell_in_clav;
        if (sampled_valid && in_cell_hist[0])
            next_ok = sampled_clav;

        // The port takes or refuses the soc sampled on this edge
        if (bfm_on && dut.start)
            expect_cell(current);
        if (dut.refuse)
            refusals = refusals + 1;

        // Cell timing at the port
        if (!cell_in_enb_n && cell_in_soc && dut.selected) begin
            if (last_soc_edge >= 0)
                cell_cycles.push_back(edge_count - last_soc_edge);
            last_soc_edge = edge_count;
        end

        if (bfm_on) begin
            case (mode)
                M_IDLE: begin
                    if (to_send.size() != 0) begin
                        mode = M_POLL;
                        last_soc_edge = -1;
                    end
                    drive_poll();
                end
                M_POLL: begin
                    // The address of the last enb_n-high edge was ours
                    if (sampled_valid && sampled_clav && cell_in_addr == PHY && cell_in_enb_n && to_send.size() != 0) begin
                        current = to_send.pop_front();
                        position = 0;
                        next_ok = 0;
                        mode = M_XFER;
                        drive_byte(0);
                        position = 1;
                    end else begin
                        drive_poll();
                    end
                end
                M_XFER: begin
                    if (stall_now) begin
                        mode = M_STALL;
                        cell_in_enb_n <= 1;
                        cell_in_addr <= 5'd3;
                    end else if (position < current.length) begin
                        drive_byte(position);
                        position = position + 1;
                    end else if (to_send.size() != 0 && (next_ok || current.length < 53)) begin
                        // Back to back, or a cut: the next soc follows at once
                        current = to_send.pop_front();
                        next_ok = 0;
                        drive_byte(0);
                        position = 1;
                    end else begin
                        if (to_send.size() != 0) begin
                            fallbacks = fallbacks + 1;
                            if (require_back_to_back) begin
                                $display("ERROR: no clav for the next cell at edge %0d", edge_count);
                                errors = errors + 1;
                            end
                        end
                        mode = (to_send.size() != 0) ? M_POLL : M_IDLE;
                        drive_poll();
                    end
                end
                default: begin
                    cell_in_enb_n <= 1;
                    cell_in_addr <= 5'd3;
                end
            endcase
        end

        addr_hist[0] = cell_in_addr;
        close_hist = ports_close_if;
        in_cell_hist[0] = in_cell_hist[1];
        in_cell_hist[1] = (mode == M_XFER) && (position >= (soc_polls ? 1 : 2));
    end

    // Core reader
    integer read_pct = 100;
    integer words_read = 0;

    always @(posedge core_clk) begin
        if (rd_valid && rd_ready) begin
            words_read = words_read + 1;
            if (expected.size() == 0) begin
                $display("ERROR: unexpected word %h", rd_data);
                errors = errors + 1;
            end else begin
                if (rd_data !== expected[0]) begin
                    $display("ERROR: word %h, expected %h", rd_data, expected[0]);
                    errors = errors + 1;
                end
                void'(expected.pop_front());
            end
        end
        rd_ready <= ($urandom_range(99) < read_pct);
    end

    task automatic check(input string name, input integer start_errors);
        begin
            if (refusals != 0 && !cuts_allowed) begin
                $display("ERROR: %0d cells refused although clav was obeyed", refusals);
                errors = errors + 1;
            end
            if (errors == start_errors && expected.size() == 0) begin
                passed = passed + 1;
                $display("PASS %s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %s (%0d words not received)", name, expected.size());
            end
        end
    endtask

    task automatic wait_sent;
        integer t;
        begin
            t = 0;
            while ((to_send.size() != 0 || mode == M_XFER || mode == M_POLL) && t < 400000) begin
                @(posedge if_clk);
                t = t + 1;
            end
            repeat (40) @(posedge if_clk);
        end
    endtask

    // Words pushed into the FIFO, and the count when the port first reports closed
    integer words_pushed = 0;
    integer words_at_close = -1;
    bit     watch_close = 0;

    always @(posedge if_clk) begin
        if (wr_valid && wr_ready)
            words_pushed = words_pushed + 1;
        if (watch_close && port_closed && words_at_close < 0)
            words_at_close = words_pushed;
    end

    // Answer to a poll on the edge that takes a soc. The port must then hold
    // the starting cell and a whole cell after it, 14 words.
    localparam integer FIFO_WORDS = 8;

    bit     soc_polled = 0;
    integer soc_free = 0;
    integer soc_answers = 0;
    integer soc_high = 0;
    bit     soc_room_check = 0;

    always @(posedge if_clk) begin
        if (soc_polled) begin
            soc_answers = soc_answers + 1;
            if (cell_in_clav_oe && cell_in_clav) begin
                soc_high = soc_high + 1;
                if (soc_room_check && soc_free < 2 * 7) begin
                    $display("ERROR: clav high for the poll with a soc, %0d words free, edge %0d", soc_free, edge_count);
                    errors = errors + 1;
                end
            end
        end
        soc_polled = dut.selected && !cell_in_enb_n && cell_in_soc && cell_in_addr == PHY;
        soc_free = FIFO_WORDS - (words_pushed - words_read);
    end

    // Direct ATM-layer drive, one call of atm_edge and one of atm_set per edge.
    // The answer read at an edge is to the address set two edges before.
    logic [4:0] drive_hist[0:1] = '{5'd31, 5'd31};
    bit     poll_answered;
    bit     poll_clav;

    task automatic atm_edge;
        begin
            @(posedge if_clk);
            poll_answered = (drive_hist[1] == answering) && (answering != 5'd31);
            poll_clav = cell_in_clav_oe && cell_in_clav;
            drive_hist[1] = drive_hist[0];
            drive_hist[0] = 5'd31;
        end
    endtask

    task automatic atm_set(input bit enb_n, input bit soc, input logic [7:0] data, input logic [4:0] addr);
        begin
            cell_in_enb_n <= enb_n;
            cell_in_soc <= soc;
            cell_in_data <= data;
            cell_in_addr <= addr;
            drive_hist[0] = addr;
        end
    endtask

    // Poll our address until clav shows room, leaving this edge's drive to the caller
    task automatic atm_wait_clav(input bit enb_n, input integer limit, output bit ok);
        integer k;
        begin
            ok = 0;
            for (k = 0; k < limit; k = k + 1) begin
                atm_edge();
                if (poll_answered && poll_clav && drive_hist[1] == PHY) begin
                    ok = 1;
                    break;
                end
                atm_set(enb_n, 0, 8'h00, PHY);
            end
        end
    endtask

    function automatic cell_t new_cell;
        cell_t c;
        integer k;
        begin
            for (k = 0; k < 53; k = k + 1)
                c.bytes.push_back($urandom);
            c.length = 53;
            new_cell = c;
        end
    endfunction

    // One cell from this edge on. With want_next set, we poll our address from
    // byte 40 until clav shows room for the next cell, and address 3 otherwise.
    // With close_after set, the close request goes out on the edge that shows
    // it. The answer to the last poll comes at the edge after the cell, which
    // atm_cell_end reads.
    bit     promised;
    bit     close_in_cell;

    task automatic atm_send_cell(input cell_t c, input bit want_next, input bit close_after);
        integer k;
        begin
            promised = 0;
            close_in_cell = 0;
            for (k = 0; k < c.length; k = k + 1) begin
                if (k > 0)
                    atm_edge();
                if (k >= 2 && poll_answered && poll_clav && !promised) begin
                    promised = 1;
                    if (close_after) begin
                        ports_close_if <= 1;
                        close_in_cell = 1;
                        $display("close requested with byte %0d of the cell", k);
                    end
                end
                atm_set(0, k == 0, c.bytes[k], (want_next && !promised && k >= 40) ? PHY : 5'd3);
            end
        end
    endtask

    task automatic atm_cell_end;
        begin
            atm_edge();
            if (poll_answered && poll_clav)
                promised = 1;
        end
    endtask

    // We model the interface reset as the reset sequence applies it, with the
    // port domain and the FIFO held for ten if_clk cycles while ports_close_if
    // stays high. A datapath reset flushes the FIFO alone.
    task automatic hold_reset(input bit interface_too);
        fork
            begin
                #1000;
                if (interface_too)
                    if_rst_n = 0;
                fifo_rst_n = 0;
                expected.delete();
                repeat (10) @(posedge if_clk);
                #1000;
                if_rst_n = 1;
                fifo_rst_n = 1;
            end
        join_none
    endtask

    // Port timeout from 286 to 158. Bit 8 clears one edge before bit 7 sets,
    // so a plain crossing shows 30 for one edge.
    localparam [15:0] TIMEOUT_OLD = 16'd286;
    localparam [15:0] TIMEOUT_NEW = 16'd158;

    task automatic skew_timeout;
        fork
            begin
                #2000;
                port_timeout[8] = 1'b0;
                @(posedge if_clk);
                #2000;
                port_timeout[7] = 1'b1;
            end
        join_none
    endtask

    // Register values change between edges, away from the sampling edge
    task automatic set_phy_addr(input logic [4:0] value);
        fork
            begin
                #2000;
                phy_addr = value;
            end
        join_none
    endtask

    // PHY_ADDR from 31 to 5 with the bits in first_bits one edge ahead of the rest
    task automatic skew_phy_addr(input logic [4:0] first_bits);
        fork
            begin
                #2000;
                phy_addr = phy_addr & ~first_bits;
                @(posedge if_clk);
                #2000;
                phy_addr = 5'd5;
            end
        join_none
    endtask

    initial begin
        #(5_000_000_000);
        $display("ERROR: bench timed out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    integer e0;
    integer cut_first;
    integer cut_last;
    integer n;
    integer t;
    integer bad;
    integer ev0;
    bit     ok;
    bit     reopened_clav;
    cell_t  c;
    logic [4:0] mixes[7] = '{5'd7, 5'd13, 5'd15, 5'd21, 5'd23, 5'd29, 5'd31};
    logic [4:0] first_bits[7] = '{5'b11000, 5'b10010, 5'b10000, 5'b01010, 5'b01000, 5'b00010, 5'b11000};

    initial begin
        repeat (3) @(posedge if_clk);
        if_chip_rst_n = 1;
        if_rst_n = 1;
        fifo_rst_n = 1;
        core_rst_n = 1;
        repeat (4) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);
        bfm_on = 1;

        // Back to back at line rate with an always-ready reader: 53 cycles a cell
        e0 = errors;
        read_pct = 100;
        require_back_to_back = 1;
        for (n = 0; n < 200; n = n + 1)
            queue_cell(53);
        wait_sent();
        require_back_to_back = 0;
        bad = 0;
        foreach (cell_cycles[k])
            if (cell_cycles[k] != 53)
                bad = bad + 1;
        if (bad != 0 || cell_cycles.size() != 199) begin
            $display("ERROR: %0d of %0d cells not at 53 cycles", bad, cell_cycles.size());
            errors = errors + 1;
        end else begin
            $display("199 cell starts, every one 53 cycles after the last");
        end
        cell_cycles.delete();
        check("back to back at line rate (53 cycles a cell)", e0);

        // Polls of other addresses while a cell is in transfer
        e0 = errors;
        mix_polls = 1;
        for (n = 0; n < 100; n = n + 1)
            queue_cell(53);
        wait_sent();
        cell_cycles.delete();
        check("polling of other addresses", e0);

        // Slow reader: clav holds cells back, nothing is lost
        e0 = errors;
        read_pct = 4;
        for (n = 0; n < 60; n = n + 1)
            queue_cell(53);
        wait_sent();
        read_pct = 100;
        repeat (200) @(posedge if_clk);
        if (fallbacks == 0) begin
            $display("ERROR: clav never held a cell back");
            errors = errors + 1;
        end
        cell_cycles.delete();
        check("slow reader", e0);

        // Cells cut by a new soc at every length, each counted once
        e0 = errors;
        ev0 = err_events;
        mix_polls = 0;
        cuts_allowed = 1;
        refusals = 0;
        for (n = 1; n < 53; n = n + 1) begin
            queue_cell(n);
            queue_cell(53);
        end
        wait_sent();
        repeat (20) @(posedge core_clk);
        // A cell that cuts another is taken only with room for it and the pad
        // words, otherwise it is refused and counted as well
        if (err_events - ev0 != 52 + refusals || refusals > 52) begin
            $display("ERROR: %0d error events for 52 cut cells and %0d refused", err_events - ev0, refusals);
            errors = errors + 1;
        end
        $display("%0d of 52 cells that cut another were refused", refusals);
        cell_cycles.delete();
        check("cells cut by soc", e0);
        cuts_allowed = 0;
        refusals = 0;

        // Bytes without soc: one event, nothing written
        e0 = errors;
        ev0 = err_events;
        bfm_on = 0;
        @(posedge if_clk);
        cell_in_addr <= PHY;
        cell_in_enb_n <= 1;
        @(posedge if_clk);
        for (n = 0; n < 30; n = n + 1) begin
            cell_in_enb_n <= 0;
            cell_in_soc <= 0;
            cell_in_data <= n;
            @(posedge if_clk);
        end
        cell_in_enb_n <= 1;
        repeat (20) @(posedge core_clk);
        if (err_events - ev0 != 1) begin
            $display("ERROR: %0d error events for one cell without soc", err_events - ev0);
            errors = errors + 1;
        end
        bfm_on = 1;
        mode = M_IDLE;
        queue_cell(53);
        wait_sent();
        check("cell without soc", e0);

        // Close with a stalled ATM layer: cut after port_timeout, clav low while closed
        e0 = errors;
        queue_cell(53);
        wait (mode == M_XFER);
        repeat (10) @(posedge if_clk);
        stall_now = 1;
        ports_close_if <= 1;
        t = 0;
        while (!port_closed && t < 300) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (!port_closed || t < 40) begin
            $display("ERROR: stalled cell closed after %0d cycles", t);
            errors = errors + 1;
        end
        bfm_on = 0;
        stall_now = 0;
        cell_in_addr <= PHY;
        cell_in_enb_n <= 1;
        repeat (4) @(posedge if_clk);
        if (!cell_in_clav_oe || cell_in_clav) begin
            $display("ERROR: clav not driven low while closed");
            errors = errors + 1;
        end
        // Flush as the reset sequence does, reopen, and take cells again
        fifo_rst_n = 0;
        expected.delete();
        repeat (4) @(posedge if_clk);
        fifo_rst_n = 1;
        repeat (2) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);
        mode = M_IDLE;
        bfm_on = 1;
        for (n = 0; n < 10; n = n + 1)
            queue_cell(53);
        wait_sent();
        check("close with a stalled ATM layer, then reopen", e0);

        // Selection through an interface reset with enb_n held low. Idle bytes
        // with enb_n low are ignored while closed and may count once as a cell
        // without soc after the reopen, so we leave CELL_ERR out here.
        e0 = errors;
        bfm_on = 0;
        mode = M_IDLE;
        atm_edge();
        atm_set(1, 0, 8'h00, 5'd3);
        atm_wait_clav(1, 100, ok);
        if (!ok) begin
            $display("ERROR: no clav before the reset");
            errors = errors + 1;
        end
        for (n = 0; n < 3; n = n + 1) begin
            c = new_cell();
            expect_cell(c);
            atm_send_cell(c, n < 2, 0);
            atm_cell_end();
            if (n < 2 && !promised) begin
                $display("ERROR: no clav for the next cell before the reset");
                errors = errors + 1;
            end
        end
        for (t = 0; t < 60; t = t + 1) begin
            if (t > 0)
                atm_edge();
            atm_set(0, 0, 8'h00, 5'd3);
            if (t == 20)
                ports_close_if <= 1;
            if (t == 30)
                hold_reset(1);
        end
        ports_close_if <= 0;
        atm_wait_clav(0, 100, ok);
        if (!ok) begin
            $display("ERROR: no clav after the reopen");
            errors = errors + 1;
        end
        for (n = 0; n < 4 && ok; n = n + 1) begin
            c = new_cell();
            expect_cell(c);
            atm_send_cell(c, n < 3, 0);
            atm_cell_end();
            if (n < 3 && !promised) begin
                $display("ERROR: no clav for the next cell after the reopen");
                errors = errors + 1;
            end
        end
        atm_set(1, 0, 8'h00, 5'd3);
        repeat (60) @(posedge if_clk);
        check("selection kept through an interface reset, enb_n low throughout", e0);

        // Polls at every edge through the close, reset hold and reopen
        e0 = errors;
        expected.delete();
        check_closed_clav = 1;
        reopened_clav = 0;
        atm_edge();
        for (t = 0; t < 70; t = t + 1) begin
            if (t > 0)
                atm_edge();
            if (t > 45 && poll_answered && poll_clav)
                reopened_clav = 1;
            atm_set(1, 0, 8'h00, PHY);
            if (t == 10)
                ports_close_if <= 1;
            if (t == 16)
                hold_reset(1);
            if (t == 32)
                ports_close_if <= 0;
        end
        check_closed_clav = 0;
        if (!reopened_clav) begin
            $display("ERROR: clav did not return after the reopen");
            errors = errors + 1;
        end
        atm_edge();
        atm_set(1, 0, 8'h00, 5'd3);
        repeat (4) @(posedge if_clk);
        check("polls answered through an interface reset", e0);

        // Close in mid-cell after clav promised the next cell
        e0 = errors;
        ev0 = err_events;
        atm_edge();
        atm_wait_clav(1, 100, ok);
        c = new_cell();
        expect_cell(c);
        words_at_close = -1;
        n = words_pushed;
        watch_close = 1;
        atm_send_cell(c, 1, 1);
        atm_cell_end();
        if (!close_in_cell) begin
            $display("ERROR: clav showed no room for the next cell during the cell");
            errors = errors + 1;
            ports_close_if <= 1;
        end else begin
            c = new_cell();
            expect_cell(c);
            atm_send_cell(c, 0, 0);
            atm_cell_end();
        end
        atm_set(1, 0, 8'h00, 5'd3);
        t = 0;
        while (!port_closed && t < 200) begin
            @(posedge if_clk);
            t = t + 1;
        end
        repeat (40) @(posedge core_clk);
        watch_close = 0;
        if (words_at_close - n != 14) begin
            $display("ERROR: %0d of 14 words in the FIFO when the port reported closed", words_at_close - n);
            errors = errors + 1;
        end
        if (err_events != ev0) begin
            $display("ERROR: %0d error events for whole cells", err_events - ev0);
            errors = errors + 1;
        end
        check("close in mid-cell: that cell and the promised one reach the FIFO whole", e0);
        expected.delete();
        hold_reset(1);
        repeat (14) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);

        // PHY_ADDR change with skewed bits
        e0 = errors;
        atm_edge();
        atm_set(1, 0, 8'h00, 5'd31);
        set_phy_addr(5'd31);
        answering = 5'd31;
        repeat (8) begin
            atm_edge();
            atm_set(1, 0, 8'h00, 5'd31);
        end
        foreach (mixes[m]) begin
            for (t = 0; t < 30; t = t + 1) begin
                atm_edge();
                atm_set(1, 0, 8'h00, (t >= 14 && t < 20) ? 5'd5 : mixes[m]);
                if (t == 4) begin
                    answering = 5'd5;
                    skew_phy_addr(first_bits[m]);
                end
                if (t == 22) begin
                    answering = 5'd31;
                    set_phy_addr(5'd31);
                end
            end
        end
        atm_edge();
        atm_set(1, 0, 8'h00, 5'd3);
        set_phy_addr(PHY);
        answering = PHY;
        repeat (8) @(posedge if_clk);
        check("PHY_ADDR change with skewed bits, no answer to a mixed address", e0);

        // PORT_TIMEOUT change with skewed bits during a stalled close
        e0 = errors;
        @(negedge if_clk);
        port_timeout = TIMEOUT_OLD;
        repeat (8) @(posedge if_clk);
        cut_first = 65535;
        cut_last = 0;
        for (n = 0; n < 11; n = n + 1) begin
            atm_edge();
            atm_wait_clav(1, 100, ok);
            c = new_cell();
            expect_cell(c);
            c.length = 20;
            atm_send_cell(c, 0, 0);
            atm_edge();
            atm_set(1, 0, 8'h00, 5'd3);
            ports_close_if <= 1;
            t = 0;
            while (!port_closed && t < 400) begin
                atm_edge();
                atm_set(1, 0, 8'h00, 5'd3);
                t = t + 1;
                if (t == 24 + n)
                    skew_timeout();
            end
            cut_first = (t < cut_first) ? t : cut_first;
            cut_last = (t > cut_last) ? t : cut_last;
            if (t < TIMEOUT_NEW || t > TIMEOUT_OLD + 10) begin
                $display("ERROR: stalled cell cut after %0d cycles, limits %0d and %0d", t, TIMEOUT_OLD, TIMEOUT_NEW);
                errors = errors + 1;
            end
            hold_reset(1);
            repeat (12) @(posedge if_clk);
            @(negedge if_clk);
            port_timeout = TIMEOUT_OLD;
            repeat (8) @(posedge if_clk);
            ports_close_if <= 0;
            repeat (4) @(posedge if_clk);
        end
        @(negedge if_clk);
        port_timeout = 16'd40;
        repeat (8) @(posedge if_clk);
        $display("stalled closes cut after %0d to %0d cycles", cut_first, cut_last);
        check("PORT_TIMEOUT change with skewed bits never shortens a close", e0);

        // Polls on the soc edge alone while cells wait in the FIFO. A high
        // answer there is a promise for the next cell, which must be taken whole.
        e0 = errors;
        ev0 = err_events;
        refusals = 0;
        fallbacks = 0;
        soc_answers = 0;
        soc_high = 0;
        soc_polls = 1;
        late_poll = 0;
        soc_room_check = 1;
        mode = M_IDLE;
        bfm_on = 1;
        read_pct = 4;
        for (n = 0; n < 12; n = n + 1)
            queue_cell(53);
        wait_sent();

        // Stop-and-go reader, a few words every 100 cycles
        for (n = 0; n < 12; n = n + 1)
            queue_cell(53);
        t = 0;
        while ((to_send.size() != 0 || mode == M_XFER || mode == M_POLL) && t < 40000) begin
            read_pct = (t % 100 < 3) ? 100 : 0;
            @(posedge if_clk);
            t = t + 1;
        end
        read_pct = 100;
        repeat (100) @(posedge if_clk);
        soc_room_check = 0;
        if (err_events != ev0) begin
            $display("ERROR: %0d error events for whole cells", err_events - ev0);
            errors = errors + 1;
        end
        $display("%0d polls on a soc edge, %0d answered high, %0d refused, %0d cells waited for a poll",
                 soc_answers, soc_high, refusals, fallbacks);
        cell_cycles.delete();
        check("poll on the soc edge with cells waiting: high only with room for the next cell", e0);
        refusals = 0;

        // FIFO drained: a poll on the soc edge and one late in the cell keep
        // cells back to back
        e0 = errors;
        ev0 = err_events;
        soc_answers = 0;
        soc_high = 0;
        late_poll = 50;
        require_back_to_back = 1;
        cell_cycles.delete();
        for (n = 0; n < 30; n = n + 1)
            queue_cell(53);
        wait_sent();
        require_back_to_back = 0;
        repeat (20) @(posedge core_clk);
        bad = 0;
        foreach (cell_cycles[k])
            if (cell_cycles[k] != 53)
                bad = bad + 1;
        if (bad != 0 || cell_cycles.size() != 29) begin
            $display("ERROR: %0d of %0d cells not at 53 cycles", bad, cell_cycles.size());
            errors = errors + 1;
        end
        if (err_events != ev0) begin
            $display("ERROR: %0d error events for whole cells", err_events - ev0);
            errors = errors + 1;
        end
        $display("%0d polls on a soc edge, %0d answered high", soc_answers, soc_high);
        soc_polls = 0;
        late_poll = 0;
        cell_cycles.delete();
        check("FIFO drained, polls on the soc edge and byte 50: back to back at 53 cycles", e0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
