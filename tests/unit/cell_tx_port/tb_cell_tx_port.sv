// cell_tx_port with the cell-out FIFO, a core writer and a UTOPIA Level 2 ATM-layer model.
`timescale 1ps/1ps
module tb_cell_tx_port;

    reg if_clk = 0;
    reg core_clk = 0;
    always #10000 if_clk = ~if_clk;
    always #5714 core_clk = ~core_clk;

    localparam [4:0] PHY = 5'd22;

    reg         if_rst_n = 0;
    reg         if_chip_rst_n = 0;
    reg         fifo_rst_n = 0;
    wire [7:0]  cell_out_data;
    wire        cell_out_soc;
    wire        cell_out_oe;
    wire        cell_out_clav;
    wire        cell_out_clav_oe;
    reg         cell_out_enb_n = 1;
    reg  [4:0]  cell_out_addr = 5'd31;
    reg         ports_close_if = 1;
    reg  [15:0] port_timeout = 16'd40;
    reg  [4:0]  phy_addr = PHY;
    wire        port_closed;

    reg         wr_valid = 0;
    wire        wr_ready;
    reg  [71:0] wr_data = 0;
    wire [4:0]  wr_free;
    wire        rd_valid;
    wire        rd_ready;
    wire [71:0] rd_data;
    wire [4:0]  rd_count;

    stage_fifo u_fifo (
        .test_en(1'b0),
        .wr_clk(core_clk),
        .wr_rst_n(fifo_rst_n),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .wr_free(wr_free),
        .rd_clk(if_clk),
        .rd_rst_n(fifo_rst_n),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .rd_count(rd_count)
    );

    cell_tx_port dut (
        .if_clk(if_clk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .rd_count(rd_count),
        .cell_out_data(cell_out_data),
        .cell_out_soc(cell_out_soc),
        .cell_out_oe(cell_out_oe),
        .cell_out_clav(cell_out_clav),
        .cell_out_clav_oe(cell_out_clav_oe),
        .cell_out_enb_n(cell_out_enb_n),
        .cell_out_addr(cell_out_addr),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .phy_addr(phy_addr),
        .port_closed(port_closed)
    );

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;

    // Core writer: seven words a cell, written whenever the FIFO has room
    typedef logic [7:0] cell_t[53];
    cell_t to_write[$];
    cell_t expected[$];
    integer word_index = 0;
    integer write_pct = 100;

    // User cells, each the last cell of its PDU
    task automatic queue_cell;
        cell_t c;
        integer k;
        begin
            for (k = 0; k < 53; k = k + 1)
                c[k] = $urandom;
            c[3] = (c[3] & 8'hF5) | 8'h02;
            to_write.push_back(c);
            expected.push_back(c);
        end
    endtask

    // One cell of a PDU on the connection in header, HEC 0x00
    task automatic queue_pdu_cell(input logic [31:0] header, input bit last);
        cell_t c;
        integer k;
        begin
            c[0] = header[31:24];
            c[1] = header[23:16];
            c[2] = header[15:8];
            c[3] = {header[7:4], 1'b0, header[2], last, header[0]};
            c[4] = 8'h00;
            for (k = 5; k < 53; k = k + 1)
                c[k] = $urandom;
            to_write.push_back(c);
            expected.push_back(c);
        end
    endtask

    always @(posedge core_clk) begin
        if (wr_valid && wr_ready)
            wr_valid <= 0;
        if ((!wr_valid || wr_ready) && to_write.size() != 0 && $urandom_range(99) < write_pct) begin
            logic [63:0] d;
            integer k;
            d = 0;
            if (word_index == 0) begin
                for (k = 0; k < 5; k = k + 1)
                    d[63 - 8*k -: 8] = to_write[0][k];
                wr_data <= {1'b0, 4'd5, 1'b0, 1'b0, 1'b1, d};
            end else begin
                for (k = 0; k < 8; k = k + 1)
                    d[63 - 8*k -: 8] = to_write[0][5 + 8*(word_index - 1) + k];
                wr_data <= {1'b0, 4'd8, 1'b0, word_index == 6, 1'b0, d};
            end
            wr_valid <= 1;
            if (word_index == 6) begin
                word_index = 0;
                void'(to_write.pop_front());
            end else begin
                word_index = word_index + 1;
            end
        end
    end

    // ATM-layer model. Values seen at an edge answer what was driven two edges before.
    localparam M_IDLE = 0;
    localparam M_POLL = 1;
    localparam M_XFER = 2;
    localparam M_STALL = 3;

    integer mode = M_IDLE;
    bit     bfm_on = 0;
    bit     mix_polls = 0;
    bit     pauses = 0;
    bit     stall_now = 0;
    bit     require_back_to_back = 0;
    integer enabled = 0;
    integer cells_wanted = 0;
    integer edge_count = 0;
    integer last_soc_edge = -1;
    integer cell_cycles[$];
    logic [4:0] addr_seen = 5'd31;
    bit     drive_seen = 0;
    bit     in_cell_hist[0:1];
    bit     next_ok = 0;
    integer fallbacks = 0;

    // Receiver. A reset that flushes the FIFO while a PDU is open on the wire
    // owes an abort cell on that connection before any other cell.
    logic [7:0] got[$];
    bit     receiving = 0;
    integer cells_got = 0;
    bit     pdu_open = 0;
    logic [7:0] open_header[4];
    bit     abort_due = 0;
    integer aborts_got = 0;

    // AAL5 receiver. Every PDU queued goes into the ledger, and a PDU that
    // arrives must be exactly the cells of one ledger entry, which stands for
    // its CRC check. A last cell with CPCS length 0 discards its PDU.
    bit     reassembly = 0;
    cell_t  ledger_cells[$];
    integer ledger_start[$];
    integer ledger_size[$];
    bit     ledger_required[$];
    integer ledger_arrivals[$];
    cell_t  rx_cell;
    integer rx_count = 0;
    cell_t  rx_open[$];
    logic [27:0] rx_open_vc[$];
    integer rx_runts = 0;
    integer rx_intact = 0;
    integer rx_zero_length = 0;
    integer rx_crc_failed = 0;

    // Headers of the cells received, each marked when it is an abort cell
    logic [31:0] rx_headers[$];
    bit     rx_aborts[$];

    task automatic atm_cell_done;
        cell_t pdu[$];
        logic [27:0] vc;
        integer k;
        integer p;
        integer c;
        bit     same;
        bit     found;
        bit     is_abort;
        begin
            is_abort = rx_cell[3][1];
            for (k = 4; k < 53; k = k + 1)
                if (rx_cell[k] !== 8'h00)
                    is_abort = 0;
            rx_headers.push_back({rx_cell[0], rx_cell[1], rx_cell[2], rx_cell[3]});
            rx_aborts.push_back(is_abort);

            vc = {rx_cell[0], rx_cell[1], rx_cell[2], rx_cell[3][7:4]};
            rx_open.push_back(rx_cell);
            rx_open_vc.push_back(vc);
            if (rx_cell[3][1]) begin
                k = 0;
                while (k < rx_open.size()) begin
                    if (rx_open_vc[k] == vc) begin
                        pdu.push_back(rx_open[k]);
                        rx_open.delete(k);
                        rx_open_vc.delete(k);
                    end else begin
                        k = k + 1;
                    end
                end

                if (rx_cell[51] == 8'h00 && rx_cell[52] == 8'h00) begin
                    rx_zero_length = rx_zero_length + 1;
                end else begin
                    found = 0;
                    for (p = 0; p < ledger_size.size() && !found; p = p + 1) begin
                        if (ledger_size[p] != pdu.size())
                            continue;
                        same = 1;
                        for (c = 0; c < pdu.size(); c = c + 1)
                            for (k = 0; k < 53; k = k + 1)
                                if (pdu[c][k] !== ledger_cells[ledger_start[p] + c][k])
                                    same = 0;
                        if (same) begin
                            found = 1;
                            ledger_arrivals[p] = ledger_arrivals[p] + 1;
                            if (ledger_arrivals[p] > 1) begin
                                $display("ERROR: PDU %0d on VC %h delivered twice", p, vc);
                                errors = errors + 1;
                            end
                        end
                    end
                    if (found)
                        rx_intact = rx_intact + 1;
                    else
                        rx_crc_failed = rx_crc_failed + 1;
                end
            end
        end
    endtask

    // 53 enabled bytes from each soc; a soc before byte 53 drops a runt
    task automatic atm_receive(input bit soc, input logic [7:0] data);
        begin
            if (soc) begin
                if (rx_count != 0)
                    rx_runts = rx_runts + 1;
                rx_count = 0;
            end
            if (soc || rx_count != 0) begin
                rx_cell[rx_count] = data;
                rx_count = rx_count + 1;
                if (rx_count == 53) begin
                    rx_count = 0;
                    atm_cell_done();
                end
            end
        end
    endtask

    // Address the port should answer, and polls made while the close request was up
    logic [4:0] answering = PHY;
    bit     check_closed_clav = 0;
    bit     close_hist = 0;

    // Selection made on the bus, and the port's domain in reset since the last edge
    bit     selected_seen = 0;
    bit     reset_since_edge = 0;
    integer reset_driven = 0;
    integer reset_released = 0;

    always @(negedge if_rst_n)
        reset_since_edge = 1;

    task automatic drive_poll;
        begin
            cell_out_enb_n <= 1;
            cell_out_addr <= PHY;
        end
    endtask

    task automatic drive_enable(input integer n);
        begin
            cell_out_enb_n <= 0;
            if (!mix_polls || n >= 47 || (n % 4) == 0)
                cell_out_addr <= PHY;
            else
                cell_out_addr <= (n % 4 == 1) ? 5'd31 : (n % 4 == 2) ? 5'd4 : 5'd18;
        end
    endtask

    always @(posedge if_clk) begin
        bit sampled_valid;
        edge_count = edge_count + 1;

        // Tri-state enables
        if (cell_out_clav_oe !== (addr_seen == answering && answering != 5'd31)) begin
            $display("ERROR: clav_oe %0d for address %0d at edge %0d", cell_out_clav_oe, addr_seen, edge_count);
            errors = errors + 1;
        end
        if (check_closed_clav && close_hist && cell_out_clav_oe && cell_out_clav !== 1'b0) begin
            $display("ERROR: clav %0d for a poll while closed, edge %0d", cell_out_clav, edge_count);
            errors = errors + 1;
        end
        // An interface reset changes neither the drive nor the selection, and
        // the bus carries 0x00 with soc low while the port's domain is in reset
        if (cell_out_oe !== drive_seen) begin
            $display("ERROR: cell_out_oe %0d, expected %0d, at edge %0d%s", cell_out_oe, drive_seen, edge_count,
                     reset_since_edge ? " with if_rst_n low since the last edge" : "");
            errors = errors + 1;
        end
        if (reset_since_edge && cell_out_oe && (cell_out_data !== 8'h00 || cell_out_soc !== 1'b0)) begin
            $display("ERROR: data %h soc %0d in reset at edge %0d", cell_out_data, cell_out_soc, edge_count);
            errors = errors + 1;
        end
        if (reset_since_edge && !cell_out_enb_n) begin
            if (selected_seen)
                reset_driven = reset_driven + 1;
            else
                reset_released = reset_released + 1;
        end
        sampled_valid = (addr_seen == PHY);
        if (sampled_valid && in_cell_hist[0])
            next_ok = cell_out_clav;

        // Bytes arriving
        if (reassembly && cell_out_oe)
            atm_receive(cell_out_soc, cell_out_data);
        if (!reassembly && cell_out_oe && cell_out_soc) begin
            if (receiving) begin
                $display("ERROR: soc inside a cell after %0d bytes", got.size());
                errors = errors + 1;
            end
            receiving = 1;
            got.delete();
            if (last_soc_edge >= 0)
                cell_cycles.push_back(edge_count - last_soc_edge);
            last_soc_edge = edge_count;
        end
        if (!reassembly && cell_out_oe && receiving) begin
            got.push_back(cell_out_data);
            if (got.size() == 53) begin
                integer k;
                bit is_abort;
                receiving = 0;
                cells_got = cells_got + 1;

                // Abort cell on the open PDU's connection (ITU-T I.363.5, length 0)
                is_abort = got[0] === open_header[0] && got[1] === open_header[1] && got[2] === open_header[2]
                         && got[3] === (open_header[3] | 8'h02) && got[4] === 8'h00;
                for (k = 5; k < 53; k = k + 1)
                    if (got[k] !== 8'h00)
                        is_abort = 0;
                if (abort_due) begin
                    abort_due = 0;
                    if (!is_abort) begin
                        $display("ERROR: first cell after the reset is not the abort cell, header %h %h %h %h",
                                 got[0], got[1], got[2], got[3]);
                        errors = errors + 1;
                    end
                end else begin
                    is_abort = 0;
                end

                if (is_abort) begin
                    aborts_got = aborts_got + 1;
                    pdu_open = 0;
                end else if (expected.size() == 0) begin
                    $display("ERROR: cell not sent by the core");
                    errors = errors + 1;
                end else begin
                    for (k = 0; k < 53; k = k + 1)
                        if (got[k] !== expected[0][k]) begin
                            $display("ERROR: cell byte %0d is %h, expected %h", k, got[k], expected[0][k]);
                            errors = errors + 1;
                            break;
                        end
                    void'(expected.pop_front());
                end

                // PDU state on the wire, from user cells
                if (!is_abort && got[3][3] == 1'b0) begin
                    pdu_open = !got[3][1];
                    for (k = 0; k < 4; k = k + 1)
                        open_header[k] = got[k];
                end
            end
        end

        if (bfm_on) begin
            case (mode)
                M_IDLE: begin
                    if (cells_wanted != 0) begin
                        mode = M_POLL;
                        last_soc_edge = -1;
                    end
                    drive_poll();
                end
                M_POLL: begin
                    // clav seen and the address of this enb_n-high edge is ours
                    if (sampled_valid && cell_out_clav && cell_out_addr == PHY && cell_out_enb_n) begin
                        mode = M_XFER;
                        enabled = 0;
                        next_ok = 0;
                        drive_enable(0);
                        enabled = 1;
                    end else begin
                        drive_poll();
                    end
                end
                M_XFER: begin
                    if (stall_now) begin
                        mode = M_STALL;
                        cell_out_enb_n <= 1;
                        cell_out_addr <= 5'd4;
                    end else if (enabled < 53) begin
                        // A pause keeps the address, so this PHY stays selected
                        if (pauses && enabled > 3 && $urandom_range(9) == 0) begin
                            cell_out_enb_n <= 1;
                            cell_out_addr <= PHY;
                        end else begin
                            drive_enable(enabled);
                            enabled = enabled + 1;
                        end
                    end else begin
                        cells_wanted = cells_wanted - 1;
                        if (cells_wanted != 0 && next_ok && !pauses) begin
                            next_ok = 0;
                            drive_enable(0);
                            enabled = 1;
                        end else begin
                            if (cells_wanted != 0) begin
                                fallbacks = fallbacks + 1;
                                if (require_back_to_back) begin
                                    $display("ERROR: no clav for the next cell at edge %0d", edge_count);
                                    errors = errors + 1;
                                end
                            end
                            mode = (cells_wanted != 0) ? M_POLL : M_IDLE;
                            drive_poll();
                        end
                    end
                end
                default: begin
                    cell_out_enb_n <= 1;
                    cell_out_addr <= 5'd4;
                end
            endcase
        end

        // Selection: the address of the last enb_n-high edge
        if (cell_out_enb_n)
            selected_seen = (cell_out_addr == answering) && (answering != 5'd31);
        drive_seen = selected_seen && !cell_out_enb_n;
        addr_seen = cell_out_addr;
        close_hist = ports_close_if;
        reset_since_edge = !if_rst_n;
        in_cell_hist[0] = in_cell_hist[1];
        in_cell_hist[1] = (mode == M_XFER) && (enabled >= 2);
    end

    task automatic check(input string name, input integer start_errors);
        begin
            if (errors == start_errors && expected.size() == 0) begin
                passed = passed + 1;
                $display("PASS %s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %s (%0d cells not received)", name, expected.size());
            end
        end
    endtask

    task automatic run_cells(input integer count);
        integer t;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                queue_cell();
            cells_wanted = count + abort_due;
            t = 0;
            while ((cells_wanted != 0 || mode != M_IDLE) && t < 20000) begin
                @(posedge if_clk);
                t = t + 1;
            end
            repeat (20) @(posedge if_clk);
        end
    endtask

    // Direct ATM-layer drive, one call of atm_edge and one of atm_set per edge.
    // The answer read at an edge is to the address set two edges before.
    logic [4:0] drive_hist[0:1] = '{5'd31, 5'd31};
    bit     poll_answered;
    bit     poll_clav;

    task automatic atm_edge;
        begin
            @(posedge if_clk);
            poll_answered = (drive_hist[1] == answering) && (answering != 5'd31);
            poll_clav = cell_out_clav_oe && cell_out_clav;
            drive_hist[1] = drive_hist[0];
            drive_hist[0] = 5'd31;
        end
    endtask

    task automatic atm_set(input bit enb_n, input logic [4:0] addr);
        begin
            cell_out_enb_n <= enb_n;
            cell_out_addr <= addr;
            drive_hist[0] = addr;
        end
    endtask

    // Poll our address until clav shows a cell, leaving this edge's drive to the caller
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
                atm_set(enb_n, PHY);
            end
        end
    endtask

    // Cells one at a time, each after a poll shows one
    task automatic atm_take_cells(input integer count);
        integer i;
        integer k;
        bit     ready;
        begin
            for (i = 0; i < count; i = i + 1) begin
                atm_edge();
                atm_set(1, 5'd4);
                atm_wait_clav(1, 300, ready);
                if (!ready) begin
                    atm_set(1, 5'd4);
                    break;
                end
                for (k = 0; k < 53; k = k + 1) begin
                    if (k > 0)
                        atm_edge();
                    atm_set(0, PHY);
                end
                atm_edge();
                atm_set(1, 5'd4);
            end
            repeat (4) @(posedge if_clk);
        end
    endtask

    // Poll for a cell, take its first bytes and stop with the device still selected
    task automatic atm_take_bytes(input integer count);
        integer k;
        bit     ready;
        begin
            atm_edge();
            atm_set(1, 5'd4);
            atm_wait_clav(1, 300, ready);
            if (!ready) begin
                $display("ERROR: no cell shown by clav");
                errors = errors + 1;
            end
            for (k = 0; k < count; k = k + 1) begin
                if (k > 0)
                    atm_edge();
                atm_set(0, PHY);
            end
            atm_edge();
            atm_set(1, PHY);
        end
    endtask

    task automatic atm_hold(input bit enb_n, input integer count);
        repeat (count) begin
            atm_edge();
            atm_set(enb_n, PHY);
        end
    endtask

    // PDU of count cells on the connection in header, with a CPCS length that fits
    task automatic queue_pdu(input logic [31:0] header, input integer count, input bit required);
        cell_t  c;
        integer k;
        integer length;
        begin
            ledger_start.push_back(ledger_cells.size());
            ledger_size.push_back(count);
            ledger_required.push_back(required);
            ledger_arrivals.push_back(0);
            for (k = 0; k < count; k = k + 1) begin
                queue_pdu_cell(header, k == count - 1);
                c = expected[expected.size() - 1];
                void'(expected.pop_back());
                void'(to_write.pop_back());
                if (k == count - 1) begin
                    length = 48 * count - 8 - $urandom_range(39);
                    c[51] = length[15:8];
                    c[52] = length[7:0];
                end
                to_write.push_back(c);
                expected.push_back(c);
                ledger_cells.push_back(c);
            end
        end
    endtask

    function automatic integer pdus_missing;
        integer p;
        begin
            pdus_missing = 0;
            for (p = 0; p < ledger_size.size(); p = p + 1)
                if (ledger_required[p] && ledger_arrivals[p] == 0)
                    pdus_missing = pdus_missing + 1;
        end
    endfunction

    task automatic start_reassembly;
        begin
            reassembly = 1;
            rx_count = 0;
            rx_open.delete();
            rx_open_vc.delete();
            rx_runts = 0;
            rx_intact = 0;
            rx_zero_length = 0;
            rx_crc_failed = 0;
        end
    endtask

    // Every PDU queued after the reset sequence must have arrived
    task automatic finish_reassembly;
        integer p;
        begin
            for (p = 0; p < ledger_size.size(); p = p + 1)
                if (ledger_required[p] && ledger_arrivals[p] == 0) begin
                    $display("ERROR: PDU %0d (%0d cells, header %h %h %h %h) lost", p, ledger_size[p],
                             ledger_cells[ledger_start[p]][0], ledger_cells[ledger_start[p]][1],
                             ledger_cells[ledger_start[p]][2], ledger_cells[ledger_start[p]][3]);
                    errors = errors + 1;
                end
            $display("receiver: %0d PDUs intact, %0d with length 0, %0d failed CRC, %0d runts", rx_intact,
                     rx_zero_length, rx_crc_failed, rx_runts);
            ledger_cells.delete();
            ledger_start.delete();
            ledger_size.delete();
            ledger_required.delete();
            ledger_arrivals.delete();
            expected.delete();
            reassembly = 0;
            receiving = 0;
            pdu_open = 0;
            abort_due = 0;
        end
    endtask

    // Close with the ATM layer stalled, the device still selected; the cut
    // must come PORT_TIMEOUT cycles on
    task automatic close_stalled(input integer timeout);
        integer k;
        begin
            ports_close_if <= 1;
            k = 0;
            while (!port_closed && k < timeout + 100) begin
                atm_edge();
                atm_set(1, PHY);
                k = k + 1;
            end
            if (k < timeout || k > timeout + 10) begin
                $display("ERROR: stalled cell cut after %0d cycles, PORT_TIMEOUT %0d", k, timeout);
                errors = errors + 1;
            end
        end
    endtask

    // The receiver holds the first bytes of a cell on the connection in header
    task automatic check_cut(input logic [31:0] header, input integer count);
        integer k;
        bit     same;
        begin
            same = (rx_count == count);
            for (k = 0; k < count && k < 4; k = k + 1)
                if (rx_cell[k] !== header[31 - 8*k -: 8])
                    same = 0;
            if (!same) begin
                $display("ERROR: cut cell has %0d bytes, header %h %h %h %h, expected %0d bytes of %h", rx_count,
                         rx_cell[0], rx_cell[1], rx_cell[2], rx_cell[3], count, header);
                errors = errors + 1;
            end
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
                abort_due = pdu_open;
                to_write.delete();
                expected.delete();
                word_index = 0;
                wr_valid <= 0;
                receiving = 0;
                repeat (10) @(posedge if_clk);
                #1000;
                if_rst_n = 1;
                fifo_rst_n = 1;
            end
        join_none
    endtask

    task automatic close_and_reset(input bit interface_too);
        integer k;
        begin
            ports_close_if <= 1;
            k = 0;
            while (!port_closed && k < 100) begin
                @(posedge if_clk);
                k = k + 1;
            end
            if (!port_closed) begin
                $display("ERROR: idle port did not close");
                errors = errors + 1;
            end
            hold_reset(interface_too);
            repeat (14) @(posedge if_clk);
            ports_close_if <= 0;
            repeat (4) @(posedge if_clk);
        end
    endtask

    // After a failed case, flush what is left so that the next case starts clean
    task automatic clean_up;
        begin
            if (expected.size() != 0 || to_write.size() != 0)
                close_and_reset(1);
        end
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

    localparam [15:0] CUT_TIMEOUT = 16'd63;
    localparam [31:0] CONNECTION_X = 32'h0246_8AC0;
    localparam [31:0] CONNECTION_A = 32'h015A_1FF0;

    // Lower enb_n with a poll of PHY_ADDR on the same edge. The answer to that
    // poll is driven in the cycle of byte 0, so we read it next to the soc.
    task automatic atm_start_poll(input bit ready, input bit expected_clav);
        integer k;
        begin
            if (!ready) begin
                $display("ERROR: no cell shown by clav");
                errors = errors + 1;
            end
            atm_set(0, PHY);
            for (k = 0; k < 4 && !(cell_out_oe && cell_out_soc); k = k + 1) begin
                atm_edge();
                if (!(cell_out_oe && cell_out_soc))
                    atm_set(0, PHY);
            end
            if (!(cell_out_oe && cell_out_soc)) begin
                $display("ERROR: no soc after enb_n went low");
                errors = errors + 1;
            end else if (!cell_out_clav_oe || cell_out_clav !== expected_clav) begin
                $display("ERROR: clav %0d for the poll on the start edge, expected %0d", cell_out_clav,
                         expected_clav);
                errors = errors + 1;
            end
            atm_set(0, PHY);
        end
    endtask

    // Queue a PDU of three cells, take whole cells of it and the first bytes of
    // the next, and let a stalled close cut that cell
    task automatic cut_pdu(input logic [31:0] header, input integer whole, input integer bytes);
        begin
            queue_pdu(header, 3, 0);
            if (whole != 0)
                atm_take_cells(whole);
            atm_take_bytes(bytes);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(header, bytes);
        end
    endtask

    // Reset the closed port and reopen it, the ATM layer enabling throughout or not at all
    task automatic reset_closed(input bit interface_too, input bit enable);
        begin
            hold_reset(interface_too);
            atm_hold(!enable, 14);
            ports_close_if <= 0;
        end
    endtask

    task automatic deliver_pdus;
        integer k;
        begin
            for (k = 0; k < 1500 && pdus_missing() != 0; k = k + 1)
                atm_hold(0, 1);
            atm_edge();
            atm_set(1, 5'd4);
            repeat (4) @(posedge if_clk);
            finish_reassembly();
        end
    endtask

    // Enable at every edge with PHY_ADDR on the address lines, so that each
    // edge is a poll too. After every second cell enb_n goes high for eight
    // polls and low again once clav shows a cell. From the first start to the
    // start of the cell after the aborts, every answer must show whether an
    // abort cell, or with cells_waiting a whole cell, is beyond the one in
    // transfer. A cell that starts on the polled edge is the one in transfer.
    task automatic atm_take_aborts(input integer aborts, input bit cells_waiting, output integer starts);
        integer left;
        integer gap;
        integer k;
        integer wrong;
        bit     enabling;
        bit     want;
        begin
            starts = 0;
            wrong = 0;
            left = 0;
            gap = 0;
            enabling = 1;
            for (k = 0; k < 1500 && starts <= aborts; k = k + 1) begin
                atm_edge();
                if (cell_out_oe && cell_out_soc) begin
                    starts = starts + 1;
                    left = 51;
                end
                want = starts < aborts || cells_waiting;
                if (starts >= 1 && starts <= aborts && poll_answered && poll_clav !== want) begin
                    if (wrong == 0)
                        $display("ERROR: clav %0d after %0d of %0d abort cells started, %0d words in the FIFO, edge %0d",
                                 poll_clav, starts, aborts, rd_count, edge_count);
                    wrong = wrong + 1;
                end

                if (left > 0) begin
                    atm_set(0, PHY);
                    left = left - 1;
                    if (left == 0 && starts % 2 == 0) begin
                        gap = 8;
                        enabling = 0;
                    end
                end else if (gap > 0) begin
                    atm_set(1, PHY);
                    gap = gap - 1;
                end else if (enabling || (poll_answered && poll_clav)) begin
                    enabling = 1;
                    atm_set(0, PHY);
                end else begin
                    atm_set(1, PHY);
                    if (!cells_waiting && starts >= aborts)
                        break;
                end
            end
            if (wrong != 0) begin
                $display("ERROR: %0d wrong poll answers", wrong);
                errors = errors + 1;
            end
        end
    endtask

    // The first cells since the log was cleared are abort cells on exactly the
    // headers owed, in any order, and no later cell is one
    task automatic check_aborts_first(input logic [31:0] owed[$]);
        integer k;
        integer j;
        integer count;
        bit     found;
        begin
            count = owed.size();
            if (rx_headers.size() < count) begin
                $display("ERROR: %0d cells after the reopen, %0d abort cells owed", rx_headers.size(), count);
                errors = errors + 1;
            end
            for (k = 0; k < rx_headers.size(); k = k + 1) begin
                found = 0;
                if (k < count && rx_aborts[k])
                    for (j = 0; j < owed.size() && !found; j = j + 1)
                        if (owed[j] == rx_headers[k]) begin
                            found = 1;
                            owed.delete(j);
                        end
                if (k < count && !found) begin
                    $display("ERROR: cell %0d after the reopen (header %h) is not an owed abort cell", k, rx_headers[k]);
                    errors = errors + 1;
                end
                if (k >= count && rx_aborts[k]) begin
                    $display("ERROR: abort cell %h after the first %0d cells", rx_headers[k], count);
                    errors = errors + 1;
                end
            end
        end
    endtask

    integer e0;
    integer cut_first;
    integer cut_last;
    integer t;
    integer bad;
    integer n;
    integer m;
    integer a0;
    bit     ok;
    logic [31:0] stub;
    logic [31:0] owed_headers[$];
    bit     fill;
    string  label;
    string  stub_names[4] = '{"", "VPI 0x20 VCI 0", "VPI 0x24 VCI 0x6000", "VCI 0x68A0"};
    logic [4:0] mixes[7] = '{5'd7, 5'd13, 5'd15, 5'd21, 5'd23, 5'd29, 5'd31};
    logic [4:0] first_bits[7] = '{5'b11000, 5'b10010, 5'b10000, 5'b01010, 5'b01000, 5'b00010, 5'b11000};

    initial begin
        repeat (3) @(posedge if_clk);
        if_chip_rst_n = 1;
        if_rst_n = 1;
        fifo_rst_n = 1;
        repeat (4) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);
        bfm_on = 1;

        // Back to back at line rate with an always-ready core: 53 cycles a cell
        e0 = errors;
        require_back_to_back = 1;
        run_cells(200);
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

        // Polls of other addresses during a transfer
        e0 = errors;
        mix_polls = 1;
        run_cells(100);
        cell_cycles.delete();
        check("polling of other addresses", e0);

        // Pauses in mid-cell
        e0 = errors;
        pauses = 1;
        run_cells(60);
        pauses = 0;
        cell_cycles.delete();
        check("pauses in mid-cell", e0);

        // Slow core: clav waits for whole cells
        e0 = errors;
        write_pct = 3;
        run_cells(40);
        write_pct = 100;
        if (fallbacks == 0) begin
            $display("ERROR: clav never held the ATM layer back");
            errors = errors + 1;
        end
        cell_cycles.delete();
        check("slow core", e0);

        // Close with a stalled ATM layer: abandoned after port_timeout
        e0 = errors;
        queue_cell();
        queue_cell();
        cells_wanted = 2;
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

        // The cut cell counts as sent, so an abort cell is owed on its VC
        if (receiving && got.size() >= 4) begin
            pdu_open = 1;
            for (n = 0; n < 4; n = n + 1)
                open_header[n] = got[n];
        end else begin
            $display("ERROR: cell not cut after its header (%0d bytes)", got.size());
            errors = errors + 1;
        end
        receiving = 0;
        cell_out_addr <= PHY;
        cell_out_enb_n <= 1;
        repeat (4) @(posedge if_clk);
        if (!cell_out_clav_oe || cell_out_clav) begin
            $display("ERROR: clav not driven low while closed");
            errors = errors + 1;
        end
        // Flush, reopen and send again
        abort_due = pdu_open;
        fifo_rst_n = 0;
        to_write.delete();
        expected.delete();
        word_index = 0;
        wr_valid <= 0;
        repeat (4) @(posedge if_clk);
        fifo_rst_n = 1;
        repeat (2) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);
        mode = M_IDLE;
        cells_wanted = 0;
        bfm_on = 1;
        run_cells(10);
        check("close with a stalled ATM layer, then reopen", e0);

        bfm_on = 0;
        mode = M_IDLE;
        cells_wanted = 0;

        // Polls at every edge through the close, reset hold and reopen
        e0 = errors;
        check_closed_clav = 1;
        atm_edge();
        for (t = 0; t < 70; t = t + 1) begin
            if (t > 0)
                atm_edge();
            atm_set(1, PHY);
            if (t == 10)
                ports_close_if <= 1;
            if (t == 16)
                hold_reset(1);
            if (t == 32)
                ports_close_if <= 0;
        end
        check_closed_clav = 0;
        atm_edge();
        atm_set(1, 5'd4);
        repeat (4) @(posedge if_clk);
        check("polls answered through an interface reset", e0);

        // Selection through an interface reset with enb_n held low
        e0 = errors;
        a0 = reset_driven;
        n = cells_got;
        queue_cell();
        queue_cell();
        atm_edge();
        atm_set(1, 5'd4);
        atm_wait_clav(1, 300, ok);
        for (t = 0; t < 400 && cells_got < n + 2; t = t + 1) begin
            if (t > 0)
                atm_edge();
            atm_set(0, PHY);
        end
        if (cells_got != n + 2) begin
            $display("ERROR: %0d of 2 cells before the reset", cells_got - n);
            errors = errors + 1;
        end
        for (t = 0; t < 50; t = t + 1) begin
            atm_edge();
            atm_set(0, 5'd4);
            if (t == 5)
                ports_close_if <= 1;
            if (t == 15)
                hold_reset(1);
        end
        ports_close_if <= 0;
        n = cells_got;
        queue_cell();
        queue_cell();
        queue_cell();
        for (t = 0; t < 600 && cells_got < n + 3; t = t + 1) begin
            atm_edge();
            atm_set(0, PHY);
        end
        if (cells_got != n + 3) begin
            $display("ERROR: %0d of 3 cells after the reopen", cells_got - n);
            errors = errors + 1;
        end
        if (reset_driven - a0 < 10) begin
            $display("ERROR: %0d selected edges in reset", reset_driven - a0);
            errors = errors + 1;
        end
        atm_edge();
        atm_set(1, 5'd4);
        repeat (10) @(posedge if_clk);
        check("selection kept through an interface reset, enb_n low throughout", e0);
        clean_up();

        // Another PHY selected and enabled through an interface reset
        e0 = errors;
        a0 = reset_released;
        atm_edge();
        atm_set(1, 5'd4);
        for (t = 0; t < 50; t = t + 1) begin
            atm_edge();
            atm_set(0, (t % 2) ? PHY : 5'd4);
            if (t == 5)
                ports_close_if <= 1;
            if (t == 15)
                hold_reset(1);
        end
        ports_close_if <= 0;
        atm_edge();
        atm_set(1, 5'd4);
        repeat (10) @(posedge if_clk);
        if (reset_released - a0 < 10) begin
            $display("ERROR: %0d deselected edges in reset", reset_released - a0);
            errors = errors + 1;
        end
        check("bus left undriven through an interface reset while another PHY is selected", e0);
        clean_up();

        // PDU open on the wire when a reset flushes its last cell
        for (n = 0; n < 2; n = n + 1) begin
            e0 = errors;
            a0 = aborts_got;
            queue_pdu_cell(32'h0123_4565, 0);
            queue_pdu_cell(32'h0123_4565, 1);
            m = cells_got;
            atm_take_cells(1);
            repeat (60) @(posedge if_clk);
            if (cells_got != m + 1 || !pdu_open) begin
                $display("ERROR: first cell of the PDU not sent (%0d cells)", cells_got - m);
                errors = errors + 1;
            end
            close_and_reset(n == 0);
            if (!abort_due) begin
                $display("ERROR: no PDU open at the reset");
                errors = errors + 1;
            end
            queue_pdu_cell(32'h0567_89A0, 1);
            queue_pdu_cell(32'h0567_89B0, 1);
            atm_take_cells(3);
            if (aborts_got != a0 + 1) begin
                $display("ERROR: %0d abort cells", aborts_got - a0);
                errors = errors + 1;
            end
            if (abort_due) begin
                $display("ERROR: no cell after the reopen");
                errors = errors + 1;
                abort_due = 0;
            end
            check(n == 0 ? "abort cell after an interface reset flushed the PDU's last cell"
                         : "abort cell after a FIFO flush with if_rst_n high", e0);
            clean_up();
        end

        // PDU ended before the reset
        e0 = errors;
        a0 = aborts_got;
        queue_pdu_cell(32'h0123_4565, 0);
        queue_pdu_cell(32'h0123_4565, 1);
        atm_take_cells(2);
        close_and_reset(1);
        queue_pdu_cell(32'h0567_89A0, 1);
        atm_take_cells(1);
        atm_edge();
        atm_set(1, PHY);
        for (t = 0; t < 20; t = t + 1) begin
            atm_edge();
            if (poll_answered && poll_clav) begin
                $display("ERROR: clav shows a cell with the FIFO empty");
                errors = errors + 1;
            end
            atm_set(1, PHY);
        end
        atm_set(1, 5'd4);
        if (aborts_got != a0) begin
            $display("ERROR: abort cell although the PDU had ended");
            errors = errors + 1;
        end
        check("no abort cell after a PDU that had ended", e0);
        clean_up();

        // PHY_ADDR change with skewed bits
        e0 = errors;
        atm_edge();
        atm_set(1, 5'd31);
        set_phy_addr(5'd31);
        answering = 5'd31;
        repeat (8) begin
            atm_edge();
            atm_set(1, 5'd31);
        end
        foreach (mixes[i]) begin
            for (t = 0; t < 30; t = t + 1) begin
                atm_edge();
                atm_set(1, (t >= 14 && t < 20) ? 5'd5 : mixes[i]);
                if (t == 4) begin
                    answering = 5'd5;
                    skew_phy_addr(first_bits[i]);
                end
                if (t == 22) begin
                    answering = 5'd31;
                    set_phy_addr(5'd31);
                end
            end
        end
        atm_edge();
        atm_set(1, 5'd4);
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
            queue_cell();
            atm_edge();
            atm_set(1, 5'd4);
            atm_wait_clav(1, 300, ok);
            for (t = 0; t < 20; t = t + 1) begin
                if (t > 0)
                    atm_edge();
                atm_set(0, PHY);
            end
            atm_edge();
            atm_set(1, 5'd4);
            ports_close_if <= 1;
            t = 0;
            while (!port_closed && t < 400) begin
                atm_edge();
                atm_set(1, 5'd4);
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


        // Cut cells, with PDUs checked by the AAL5 receiver
        @(negedge if_clk);
        port_timeout = CUT_TIMEOUT;
        repeat (8) @(posedge if_clk);
        check_closed_clav = 1;

        // The stalled closes above leave an abort cell owed
        start_reassembly();
        atm_edge();
        atm_set(1, PHY);
        atm_hold(1, 2);
        atm_hold(0, 110);
        atm_edge();
        atm_set(1, 5'd4);

        // Cut 12 bytes into a PDU's first cell
        for (n = 0; n < 2; n = n + 1) begin
            e0 = errors;
            start_reassembly();
            queue_pdu(CONNECTION_X, 3, 0);
            atm_take_bytes(12);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(CONNECTION_X, 12);

            // Either fill the cut cell out while closed, or enable only after the reopen
            if (n == 1)
                atm_hold(0, 60);
            hold_reset(0);
            atm_hold(n == 0, 14);
            ports_close_if <= 0;
            if (n == 0)
                atm_hold(0, 60);

            queue_pdu(CONNECTION_X, 1, 1);
            queue_pdu(CONNECTION_X, 2, 1);
            queue_pdu(CONNECTION_X, 3, 1);
            queue_pdu(CONNECTION_X, 2, 1);
            for (t = 0; t < 1500 && pdus_missing() != 0; t = t + 1)
                atm_hold(0, 1);
            atm_edge();
            atm_set(1, 5'd4);
            repeat (4) @(posedge if_clk);
            finish_reassembly();
            check(n == 0 ? "cut after the header, enabled again after the reopen"
                         : "cut after the header, filled out with 0x00 while closed", e0);
            clean_up();
        end

        // Cut inside the header, filled out to a cell on the VC its bytes name
        for (n = 0; n < 4; n = n + 1) begin
            e0 = errors;
            m = (n == 3) ? 2 : n + 1;
            stub = CONNECTION_A & ~(32'hFFFF_FFFF >> (8 * m));
            start_reassembly();
            queue_pdu(CONNECTION_A, 3, 0);
            if (n == 3)
                atm_take_cells(1);
            atm_take_bytes(m);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(CONNECTION_A, m);

            atm_hold(0, 60);
            hold_reset(0);
            atm_hold(0, 14);
            ports_close_if <= 0;

            queue_pdu(stub, 2, 1);
            queue_pdu(CONNECTION_A, 1, 1);
            queue_pdu(stub, 3, 1);
            queue_pdu(CONNECTION_A, 2, 1);
            for (t = 0; t < 1500 && pdus_missing() != 0; t = t + 1)
                atm_hold(0, 1);
            atm_edge();
            atm_set(1, 5'd4);
            repeat (4) @(posedge if_clk);
            finish_reassembly();
            case (n)
                0: check("cut after 1 header byte of a PDU's first cell, filled out to VPI 0x10 VCI 0", e0);
                1: check("cut after 2 header bytes of a PDU's first cell, filled out to VCI 0xA000", e0);
                2: check("cut after 3 header bytes of a PDU's first cell, filled out to VCI 0xA1F0", e0);
                default: check("cut after 2 header bytes of a PDU's middle cell, filled out to VCI 0xA000", e0);
            endcase
            clean_up();
        end

        // The same cuts with an interface reset in place of the FIFO flush
        for (n = 0; n < 4; n = n + 1) begin
            e0 = errors;
            fill = (n % 2) == 1;
            start_reassembly();
            if (n < 2)
                cut_pdu(CONNECTION_X, 0, 12);
            else
                cut_pdu(CONNECTION_A, 1, 2);
            if (fill)
                atm_hold(0, 60);
            reset_closed(1, fill);

            if (n < 2) begin
                queue_pdu(CONNECTION_X, 2, 1);
                queue_pdu(CONNECTION_X, 1, 1);
                queue_pdu(CONNECTION_X, 3, 1);
            end else begin
                stub = CONNECTION_A & 32'hFFFF_0000;
                queue_pdu(stub, 2, 1);
                queue_pdu(CONNECTION_A, 1, 1);
                queue_pdu(stub, 1, 1);
                queue_pdu(CONNECTION_A, 2, 1);
            end
            deliver_pdus();
            case (n)
                0: check("cut after the header, interface reset, enabled again after the reopen", e0);
                1: check("cut after the header, filled out with 0x00 through an interface reset", e0);
                2: check("cut after 2 header bytes of a PDU's middle cell, interface reset, dropped at the next soc", e0);
                default: check("cut after 2 header bytes of a PDU's middle cell, filled out through an interface reset", e0);
            endcase
            clean_up();
        end

        // Abort cell cut by a second close, then filled out or dropped. The
        // first cut is filled out, so the PDU stays open at the receiver.
        for (n = 0; n < 8; n = n + 1) begin
            e0 = errors;
            m = (n % 4 == 3) ? 20 : n % 4 + 1;
            fill = n >= 4;
            stub = (m < 4) ? CONNECTION_X & ~(32'hFFFF_FFFF >> (8 * m)) : CONNECTION_X;
            start_reassembly();
            cut_pdu(CONNECTION_X, 0, 12);
            atm_hold(0, 60);
            reset_closed(0, 0);

            atm_take_bytes(m);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(CONNECTION_X | 32'h2, m);
            if (fill)
                atm_hold(0, 60);
            reset_closed(1, fill);

            queue_pdu(stub, 2, 1);
            queue_pdu(CONNECTION_X, 1, 1);
            queue_pdu(stub, 1, 1);
            queue_pdu(CONNECTION_X, 2, 1);
            deliver_pdus();
            if (m >= 4)
                label = $sformatf("abort cell cut after %0d bytes", m);
            else if (m == 1)
                label = "abort cell cut after 1 header byte";
            else
                label = $sformatf("abort cell cut after %0d header bytes", m);
            if (fill)
                label = {label, ", filled out with 0x00"};
            else
                label = {label, ", dropped at the next soc"};
            if (m < 4)
                label = {label, ", short header on ", stub_names[m]};
            check(label, e0);
            clean_up();
        end

        // Four abort cells owed: the PDU's own and headers cut after 1, 2 and
        // 3 bytes. The PDU's abort cell goes first, so we cut it twice more.
        owed_headers = '{CONNECTION_A | 32'h2, CONNECTION_A & 32'hFFFF_FF00 | 32'h2,
                         CONNECTION_A & 32'hFFFF_0000 | 32'h2, CONNECTION_A & 32'hFF00_0000 | 32'h2};
        for (n = 0; n < 2; n = n + 1) begin
            e0 = errors;
            start_reassembly();
            cut_pdu(CONNECTION_A, 1, 2);
            atm_hold(0, 60);
            reset_closed(0, 0);
            atm_take_bytes(3);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(CONNECTION_A | 32'h2, 3);
            atm_hold(0, 60);
            reset_closed(1, 0);
            atm_take_bytes(1);
            close_stalled(int'(CUT_TIMEOUT));
            check_cut(CONNECTION_A | 32'h2, 1);
            atm_hold(0, 60);
            hold_reset(1);
            atm_hold(1, 14);

            // Either an empty FIFO at the reopen, or a whole cell waiting behind the aborts
            if (n == 1) begin
                queue_pdu(CONNECTION_A & 32'hFF00_0000, 1, 1);
                queue_pdu(CONNECTION_A, 2, 1);
                queue_pdu(CONNECTION_A & 32'hFFFF_0000, 2, 1);
                queue_pdu(CONNECTION_A & 32'hFFFF_FF00, 1, 1);
                for (t = 0; t < 200 && rd_count < 7; t = t + 1)
                    atm_hold(1, 1);
            end
            rx_headers.delete();
            rx_aborts.delete();
            ports_close_if <= 0;
            atm_take_aborts(4, n == 1, m);
            if (m != 4 + n) begin
                $display("ERROR: %0d cells started, expected %0d", m, 4 + n);
                errors = errors + 1;
            end

            if (n == 0) begin
                queue_pdu(CONNECTION_A & 32'hFF00_0000, 1, 1);
                queue_pdu(CONNECTION_A, 2, 1);
                queue_pdu(CONNECTION_A & 32'hFFFF_0000, 2, 1);
                queue_pdu(CONNECTION_A & 32'hFFFF_FF00, 1, 1);
            end
            deliver_pdus();
            check_aborts_first(owed_headers);
            check(n == 0 ? "four abort cells owed, poll answers with the FIFO empty"
                         : "four abort cells owed ahead of a whole cell in the FIFO", e0);
            clean_up();
        end

        check_closed_clav = 0;
        @(negedge if_clk);
        port_timeout = 16'd40;
        repeat (8) @(posedge if_clk);

        // Poll on the edge where a cell starts
        e0 = errors;
        for (n = 0; n < 4; n = n + 1) begin
            queue_pdu_cell(32'h0135_7900 + 16 * n, 1);
            atm_edge();
            atm_set(1, 5'd4);
            atm_wait_clav(1, 300, ok);
            atm_start_poll(ok, 0);
            atm_hold(0, 53);
            atm_edge();
            atm_set(1, 5'd4);
        end

        // Two cells from the core. The FIFO holds eight words, so the second is
        // not whole when the first starts.
        cell_cycles.delete();
        last_soc_edge = -1;
        queue_pdu_cell(32'h0135_7A00, 1);
        queue_pdu_cell(32'h0135_7A10, 1);
        atm_edge();
        atm_set(1, 5'd4);
        atm_wait_clav(1, 300, ok);
        atm_set(1, PHY);
        atm_hold(1, 20);
        atm_start_poll(ok, 0);
        atm_hold(0, 120);
        atm_edge();
        atm_set(1, 5'd4);
        if (cell_cycles.size() != 1 || cell_cycles[0] != 53) begin
            $display("ERROR: second cell not back to back at 53 cycles");
            errors = errors + 1;
        end
        cell_cycles.delete();

        // An abort cell with a whole cell behind it in the FIFO
        queue_pdu_cell(32'h0135_7B00, 0);
        queue_pdu_cell(32'h0135_7B00, 1);
        atm_take_cells(1);
        repeat (60) @(posedge if_clk);
        close_and_reset(0);
        m = cells_got;
        queue_pdu_cell(32'h0135_7C00, 1);
        for (t = 0; t < 200 && rd_count < 7; t = t + 1)
            @(posedge if_clk);
        atm_edge();
        atm_set(1, 5'd4);
        atm_wait_clav(1, 300, ok);
        atm_start_poll(ok, 1);
        atm_hold(0, 120);
        atm_edge();
        atm_set(1, 5'd4);
        if (cells_got != m + 2) begin
            $display("ERROR: %0d of 2 cells after the reopen", cells_got - m);
            errors = errors + 1;
        end
        repeat (4) @(posedge if_clk);
        check("poll on the edge where a cell starts", e0);
        clean_up();

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
