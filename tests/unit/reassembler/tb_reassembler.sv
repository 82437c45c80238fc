// Unit testbench for reassembler
`timescale 1ns/1ps

class Pdu;
    int conn;
    int length;
    int ncells;
    int sent;
    bit last_clp_any;
    bit efci;
    int hclass;
    bit good;
    int err_cell = -1;
    int taken;
    int event_cell = -1;
    bit event_crc;
    byte unsigned cpcs[$];
    bit clp[$];
endclass

module tb_reassembler;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // Stimulus changes 1 ns after the rising edge, away from the edge the design samples
    task automatic step();
        @(posedge clk);
        #1;
    endtask
    logic rst_n;
    logic mem_rst_n;

    logic        sweep_active;
    logic [9:0]  sweep_index;
    logic        abort_cell_in;
    logic        tick;
    logic [15:0] reasm_timeout;
    logic        fifo_valid;
    logic        fifo_ready;
    logic [71:0] fifo_data;
    logic        ras_cm_req;
    logic [8:0]  ras_cm_addr;
    logic        ras_cm_gnt;
    logic        ras_cm_rvalid;
    logic [63:0] cm_rdata;
    logic        ras_alloc_req;
    logic        ras_alloc_prepend;
    logic        ras_alloc_gnt;
    logic        ras_alloc_ok;
    logic [9:0]  ras_alloc_buf;
    logic        ras_free_req;
    logic [9:0]  ras_free_head;
    logic [9:0]  ras_free_tail;
    logic [5:0]  ras_free_count;
    logic        ras_free_a2f;
    logic        ras_free_gnt;
    logic        ras_link_wr_req;
    logic [9:0]  ras_link_wr_buf;
    logic [23:0] ras_link_wr_data;
    logic        ras_link_wr_gnt;
    logic        ras_link_rd_req;
    logic [9:0]  ras_link_rd_buf;
    logic        ras_link_rd_gnt;
    logic        ras_link_rd_valid;
    logic [23:0] ras_link_rd_data;
    logic        ras_bank_req;
    logic [12:0] ras_bank_addr;
    logic [63:0] ras_bank_wdata;
    logic        ras_bank_gnt;
    logic        a2f_res_req;
    logic        a2f_res_gnt;
    logic        a2f_res_ok;
    logic        out_valid;
    logic        out_ready;
    logic [8:0]  out_conn;
    logic [9:0]  out_dlci;
    logic [10:0] out_length;
    logic [9:0]  out_head;
    logic [9:0]  out_second;
    logic [9:0]  out_tail;
    logic [4:0]  out_nbufs;
    logic [6:0]  out_first_count;
    logic [9:0]  out_hdr_buf;
    logic        out_translate;
    logic [1:0]  out_hclass;
    logic        out_clp;
    logic        out_efci;
    logic        ev_cells_in;
    logic        ev_cell_unknown;
    logic        ev_cell_oam;
    logic        ev_pdu_crc_err;
    logic        ev_pdu_len_err;
    logic        ev_pdu_no_buffer;
    logic        ev_pdu_timeout;
    logic        ev_a2f_no_resource;
    logic [15:0] bist_bus;
    logic        bist_sel;
    logic        bist_err;

    reassembler dut (.*);

    string test_name;
    int    grant_pct;
    int    ready_pct;
    int    source_pct;
    int    alloc_fail_pct;
    int    prepend_fail_pct;
    int    res_fail_pct;
    int    errors = 0;
    int    checks = 0;

    logic [63:0] bank_mem [0:8191];
    logic [23:0] link_mem [0:1023];
    logic [63:0] cm_mem [0:511];
    bit          held [0:1023];
    int          pool[$];

    function automatic logic [31:0] crc_byte(logic [31:0] crc, byte unsigned data);
        for (int b = 7; b >= 0; b--) begin
            logic feedback;
            feedback = crc[31] ^ data[b];
            crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'd0);
        end
        return crc;
    endfunction

    // Grants and answers
    logic cm_en, alloc_en, free_en, link_en, bank_en, res_en, sink_en, source_en;
    logic alloc_ok_q;
    logic [9:0] alloc_buf_q;
    logic res_ok_q;
    always @(posedge clk) begin
        cm_en <= ($urandom % 100) < grant_pct;
        alloc_en <= ($urandom % 100) < grant_pct;
        free_en <= ($urandom % 100) < grant_pct;
        link_en <= ($urandom % 100) < grant_pct;
        bank_en <= ($urandom % 100) < grant_pct;
        res_en <= ($urandom % 100) < grant_pct;
        sink_en <= ($urandom % 100) < ready_pct;
        source_en <= ($urandom % 100) < source_pct;
        res_ok_q <= ($urandom % 100) >= res_fail_pct;
    end
    assign ras_cm_gnt = ras_cm_req & cm_en;
    assign ras_alloc_gnt = ras_alloc_req & alloc_en;
    assign ras_alloc_ok = alloc_ok_q;
    assign ras_alloc_buf = alloc_buf_q;
    assign ras_free_gnt = ras_free_req & free_en;
    assign ras_link_wr_gnt = ras_link_wr_req & link_en;
    assign ras_link_rd_gnt = ras_link_rd_req & cm_en;
    assign ras_bank_gnt = ras_bank_req & bank_en;
    assign a2f_res_gnt = a2f_res_req & res_en;
    assign a2f_res_ok = res_ok_q;
    assign out_ready = sink_en;

    logic        cm_pipe0, cm_pipe1;
    logic [8:0]  cm_addr0;
    logic [63:0] cm_data1;
    always @(posedge clk) begin
        cm_pipe0 <= ras_cm_req & ras_cm_gnt;
        cm_addr0 <= ras_cm_addr;
        cm_pipe1 <= cm_pipe0;
        cm_data1 <= cm_pipe0 ? cm_mem[cm_addr0] : {$urandom, $urandom};
    end
    assign ras_cm_rvalid = cm_pipe1;

    logic        link_pipe0, link_pipe1;
    logic [9:0]  link_buf0;
    logic [23:0] link_data1;
    always @(posedge clk) begin
        link_pipe0 <= ras_link_rd_req & ras_link_rd_gnt;
        link_buf0 <= ras_link_rd_buf;
        link_pipe1 <= link_pipe0;
        link_data1 <= link_pipe0 ? link_mem[link_buf0] : 24'($urandom);
    end
    assign ras_link_rd_valid = link_pipe1;
    assign ras_link_rd_data = link_data1;
    assign cm_rdata = cm_data1;

    // Cell source
    logic [71:0] source[$];
    int   source_cell_pos = 0;
    assign fifo_valid = (source.size() != 0) && source_en;
    assign fifo_data = (source.size() != 0) ? source[0] : 72'd0;

    // Expected PDUs per connection, in the order their last cells were taken
    Pdu expect_by_conn[512][$];
    Pdu active[512];
    Pdu last_taken[512];
    Pdu source_owner[$];
    int pdus_good = 0;
    int records = 0;
    int skipped = 0;
    int expected_lost = 0;

    // Event counts
    int n_cells_in = 0, n_unknown = 0, n_oam = 0, n_crc = 0, n_len = 0, n_no_buffer = 0, n_timeout = 0, n_no_resource = 0;
    int x_cells_in = 0, x_unknown = 0, x_oam = 0, x_crc = 0, x_len = 0, x_timeout = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            n_cells_in += ev_cells_in;
            n_unknown += ev_cell_unknown;
            n_oam += ev_cell_oam;
            n_crc += ev_pdu_crc_err;
            n_len += ev_pdu_len_err;
            n_no_buffer += ev_pdu_no_buffer;
            n_timeout += ev_pdu_timeout;
            n_no_resource += ev_a2f_no_resource;
        end
    end

    function automatic Pdu make_pdu(int conn, int length, string fault);
        Pdu p = new();
        logic [31:0] crc;
        int pad;
        int kind = $urandom % 4;
        p.conn = conn;
        p.length = length;
        p.good = 1;
        for (int k = 0; k < length; k++)
            p.cpcs.push_back($urandom);
        if (length >= 8 && kind != 3) begin
            byte unsigned lead[8];
            lead = '{8'hAA, 8'hAA, 8'h03, 8'h00, 8'h00, 8'h00, 8'h08, 8'h00};
            if (kind == 1) begin
                lead[6] = 8'h86;
                lead[7] = 8'hDD;
            end
            if (kind == 2)
                lead[5] = 8'h11;
            for (int k = 0; k < 8; k++)
                p.cpcs[k] = lead[k];
            p.hclass = kind;
        end else begin
            if (length >= 1 && p.cpcs[0] == 8'hAA)
                p.cpcs[0] = 8'h55;
            p.hclass = 3;
        end
        p.ncells = (length + 8 + 47) / 48;
        if (fault == "toolong")
            p.ncells = 35 + $urandom % 3;
        // A cell that the port cut short arrives padded, with the error flag on its end word
        if (fault == "porterr")
            p.err_cell = $urandom % p.ncells;
        pad = 48 * p.ncells - 8 - length;
        for (int k = 0; k < pad; k++)
            p.cpcs.push_back(8'h00);
        p.cpcs.push_back(8'h00);
        p.cpcs.push_back(8'h00);
        if (fault == "len") begin
            int bad;
            case ($urandom % 3)
                0: bad = 0;
                1: bad = 48 * p.ncells - 7 + $urandom % 40;
                default: bad = (p.ncells > 1) ? 48 * p.ncells - 56 - $urandom % 8 : 0;
            endcase
            if (bad < 0)
                bad = 0;
            p.cpcs.push_back(8'(bad >> 8));
            p.cpcs.push_back(8'(bad));
        end else begin
            p.cpcs.push_back(8'(length >> 8));
            p.cpcs.push_back(8'(length));
        end
        crc = 32'hFFFFFFFF;
        foreach (p.cpcs[k])
            crc = crc_byte(crc, p.cpcs[k]);
        crc = ~crc;
        for (int k = 3; k >= 0; k--)
            p.cpcs.push_back(crc[8 * k +: 8]);
        if (fault == "crc") begin
            int flip;
            flip = $urandom % length;
            p.cpcs[flip] = p.cpcs[flip] ^ 8'h10;
        end
        p.last_clp_any = 0;
        for (int c = 0; c < p.ncells; c++) begin
            bit clp = ($urandom % 8) == 0;
            p.clp.push_back(clp);
            p.last_clp_any |= clp;
        end
        p.efci = $urandom;
        if (fault != "")
            p.good = 0;
        if (fault == "crc" || fault == "len") begin
            p.event_cell = p.ncells - 1;
            p.event_crc = fault == "crc";
        end
        if (fault == "toolong")
            p.event_cell = 33;
        return p;
    endfunction

    task automatic push_cell(int conn, logic [7:0] vpi, logic [15:0] vci, logic [2:0] pti, bit clp, byte unsigned payload[$], Pdu owner, bit port_err = 0);
        logic [63:0] header;
        header = {4'd0, vpi, vci, pti, clp, 8'h00, 24'd0};
        source.push_back({1'b0, 4'd5, 1'b0, 1'b0, 1'b1, header});
        source_owner.push_back(owner);
        for (int w = 0; w < 6; w++) begin
            logic [63:0] word;
            for (int k = 0; k < 8; k++)
                word[63 - 8 * k -: 8] = payload[8 * w + k];
            source.push_back({1'b0, 4'd8, (w == 5) ? port_err : 1'b0, (w == 5) ? 1'b1 : 1'b0, 1'b0, word});
            source_owner.push_back(owner);
        end
        x_cells_in++;
    endtask

    // Send the next cell of a PDU
    task automatic send_cell(Pdu p);
        byte unsigned payload[$];
        logic [63:0] entry = cm_mem[p.conn];
        bit last = (p.sent == p.ncells - 1);
        for (int k = 0; k < 48; k++)
            payload.push_back(p.cpcs[48 * p.sent + k]);
        push_cell(p.conn, entry[61:54], entry[53:38], {1'b0, last ? p.efci : 1'($urandom), last}, p.clp[p.sent], payload, p, p.sent == p.err_cell);
        p.sent++;
    endtask

    task automatic send_stray(bit oam, int conn);
        byte unsigned payload[$];
        logic [63:0] entry = cm_mem[conn];
        for (int k = 0; k < 48; k++)
            payload.push_back($urandom);
        if (oam) begin
            push_cell(conn, entry[61:54], entry[53:38], 3'd4 + 3'($urandom % 2), 0, payload, null);
            x_oam++;
        end else begin
            // VPI that does not match, or a connection left invalid
            push_cell(conn, entry[61:54] ^ 8'h01, entry[53:38], 3'd0, 0, payload, null);
            x_unknown++;
        end
    endtask

    // Cuts during the abort test, half with a flush pulse, half by a new start
    bit cutting = 0;
    bit cuts_done = 0;
    initial begin
        wait (cutting);
        repeat (60) begin
            repeat (100 + $urandom % 400) step();
            cut_with_abort = $urandom;
            do_cut = 1;
            wait (!do_cut);
        end
        cuts_done = 1;
    end

    // Source pops, flushes and cuts
    bit   do_cut = 0;
    bit   cut_with_abort = 0;
    logic cut_abort;
    logic sweep_abort;
    assign abort_cell_in = cut_abort | sweep_abort;
    always @(posedge clk) begin
        cut_abort <= 0;
        if (rst_n) begin
            if (fifo_valid && fifo_ready) begin
                if (source_cell_pos == 0 && source_owner[0] != null)
                    take_cell(source_owner[0]);
                void'(source.pop_front());
                void'(source_owner.pop_front());
                source_cell_pos = (source_cell_pos + 1) % 7;
            end
            if (do_cut && source_cell_pos >= 1 && source.size() >= 7 - source_cell_pos) begin
                Pdu owner;
                owner = source_owner[0];
                repeat (7 - source_cell_pos) begin
                    void'(source.pop_front());
                    void'(source_owner.pop_front());
                end
                source_cell_pos = 0;
                if (cut_with_abort)
                    cut_abort <= 1;
                do_cut = 0;
                if (owner != null)
                    cut_cell(owner);
                if (owner != null && owner.good) begin
                    owner.good = 0;
                    // Its last cell may already be taken and expected
                    foreach (expect_by_conn[owner.conn][i])
                        if (expect_by_conn[owner.conn][i] == owner) begin
                            expect_by_conn[owner.conn].delete(i);
                            pdus_good--;
                            break;
                        end
                    expected_lost++;
                end

                // The abort purges every PDU in progress, cut or not
                if (cut_with_abort)
                    for (int c = 0; c < 512; c++)
                        if (last_taken[c] != null && last_taken[c].taken < last_taken[c].ncells) begin
                            if (last_taken[c].good)
                                expected_lost++;
                            restart_pdu(last_taken[c]);
                            last_taken[c] = null;
                        end
            end
        end
    end

    // Cell start taken by the reassembler
    function automatic void take_cell(Pdu p);
        p.taken++;
        last_taken[p.conn] = p;
        if (p.taken - 1 == p.event_cell) begin
            if (p.event_crc)
                x_crc++;
            else
                x_len++;
        end
        if (p.taken == p.ncells && p.good) begin
            expect_by_conn[p.conn].push_back(p);
            pdus_good++;
        end
    endfunction

    // Cut cell, its PDU given up before the end checks
    function automatic void cut_cell(Pdu p);
        int index = p.taken - 1;
        bit at_end = p.event_cell == p.ncells - 1;
        if (p.event_cell == index && at_end) begin
            if (p.event_crc)
                x_crc--;
            else
                x_len--;
        end
        if (p.event_cell > index || at_end)
            p.event_cell = -1;
    endfunction

    // After an abort the cells not yet taken form a PDU of their own. We judge
    // it like any other, so it normally fails its CRC or length check.
    function automatic void restart_pdu(Pdu p);
        int first = p.taken;
        int bytes;
        logic [31:0] crc;
        logic [31:0] field;
        p.cpcs = p.cpcs[48 * first : $];
        p.clp = p.clp[first : $];
        p.ncells -= first;
        p.sent -= first;
        p.taken = 0;
        p.err_cell = (p.err_cell >= first) ? p.err_cell - first : -1;
        p.last_clp_any = 0;
        foreach (p.clp[c])
            p.last_clp_any |= p.clp[c];
        bytes = 48 * p.ncells;
        p.length = {p.cpcs[bytes - 6], p.cpcs[bytes - 5]};

        // Header class from the first payload word
        if (p.cpcs[0] != 8'hAA || p.cpcs[1] != 8'hAA || p.cpcs[2] != 8'h03)
            p.hclass = 3;
        else if (p.cpcs[3] != 0 || p.cpcs[4] != 0 || p.cpcs[5] != 0)
            p.hclass = 2;
        else if (p.cpcs[6] == 8'h08 && p.cpcs[7] == 8'h00)
            p.hclass = 0;
        else if (p.cpcs[6] == 8'h86 && p.cpcs[7] == 8'hDD)
            p.hclass = 1;
        else
            p.hclass = 2;

        crc = 32'hFFFFFFFF;
        for (int k = 0; k < bytes - 4; k++)
            crc = crc_byte(crc, p.cpcs[k]);
        field = {p.cpcs[bytes - 4], p.cpcs[bytes - 3], p.cpcs[bytes - 2], p.cpcs[bytes - 1]};

        // Checks in the reassembler's order, no count for a cell the port cut
        p.good = 0;
        p.event_cell = -1;
        p.event_crc = 0;
        if (p.ncells > 34 && (p.err_cell < 0 || p.err_cell >= 33)) begin
            p.event_cell = 33;
        end else if (p.err_cell < 0) begin
            if (~crc != field) begin
                p.event_cell = p.ncells - 1;
                p.event_crc = 1;
            end else if (p.length < 1 || p.length > 1600 || (p.length + 8 + 47) / 48 != p.ncells) begin
                p.event_cell = p.ncells - 1;
            end else begin
                p.good = 1;
            end
        end
    endfunction

    // Buffer manager and the translator's frees
    task automatic release_buffer(int buffer, string what);
        if (!held[buffer]) begin
            $display("ERROR %s frees buffer %0d that is not held", what, buffer);
            errors++;
        end
        held[buffer] = 0;
        pool.push_back(buffer);
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_ok_q <= 0;
        end else begin
            if (ras_alloc_req && ras_alloc_gnt && alloc_ok_q) begin
                int buffer;
                buffer = pool.pop_front();
                if (buffer != alloc_buf_q) begin
                    $display("ERROR allocation model out of step");
                    errors++;
                end
                held[buffer] = 1;
                for (int w = 0; w < 8; w++)
                    bank_mem[{buffer[9:0], w[2:0]}] = {$urandom, $urandom};
                link_mem[buffer] = 24'($urandom);
            end
            if (ras_bank_req && ras_bank_gnt) begin
                if (!held[ras_bank_addr[12:3]]) begin
                    $display("ERROR bank write to buffer %0d that is not held", ras_bank_addr[12:3]);
                    errors++;
                end
                bank_mem[ras_bank_addr] = ras_bank_wdata;
            end
            if (ras_link_wr_req && ras_link_wr_gnt) begin
                if (!held[ras_link_wr_buf]) begin
                    $display("ERROR link write to buffer %0d that is not held", ras_link_wr_buf);
                    errors++;
                end
                link_mem[ras_link_wr_buf] = ras_link_wr_data;
            end
            if (ras_free_req && ras_free_gnt) begin
                int buffer;
                buffer = ras_free_head;
                checks++;
                if (!ras_free_a2f || ras_free_count == 0) begin
                    $display("ERROR free with a2f %0d count %0d", ras_free_a2f, ras_free_count);
                    errors++;
                end
                for (int n = 0; n < ras_free_count; n++) begin
                    int next;
                    next = link_mem[buffer][9:0];
                    if (n == ras_free_count - 1 && buffer != ras_free_tail) begin
                        $display("ERROR freed chain from %0d ends at %0d, not %0d", ras_free_head, buffer, ras_free_tail);
                        errors++;
                    end
                    release_buffer(buffer, "reassembler");
                    buffer = next;
                end
            end
            if (out_valid && out_ready)
                check_record();
            alloc_ok_q <= (pool.size() > 0) && (($urandom % 100) >= (ras_alloc_prepend ? prepend_fail_pct : alloc_fail_pct));
            alloc_buf_q <= (pool.size() > 0) ? 10'(pool[0]) : 10'd0;
        end
    end

    task automatic check_record();
        Pdu p;
        int buffer;
        int conn = out_conn;
        int bytes;
        bit same;
        checks++;
        records++;
        // Records for one connection keep their order; dropped PDUs leave gaps
        while (1) begin
            if (expect_by_conn[conn].size() == 0) begin
                $display("ERROR record for connection %0d with none expected", conn);
                errors++;
                return;
            end
            p = expect_by_conn[conn].pop_front();
            same = out_length == p.length;
            for (int k = 0; k < 48 && same; k++)
                same = p.cpcs[k] == bank_mem[{out_head, 3'(k / 8)}][63 - 8 * (k % 8) -: 8];
            if (same)
                break;
            skipped++;
        end
        if (out_dlci != cm_mem[conn][37:28] || out_translate != cm_mem[conn][62] || out_hclass != p.hclass ||
            out_clp != p.last_clp_any || out_efci != p.efci || out_nbufs != (6 * p.ncells + 7) / 8 ||
            out_first_count != ((p.ncells == 1) ? 48 : 64) || (out_nbufs > 1 && out_second != link_mem[out_head][9:0])) begin
            $display("ERROR record fields conn %0d: dlci %0d translate %0d hclass %0d/%0d clp %0d/%0d efci %0d/%0d nbufs %0d first %0d",
                     conn, out_dlci, out_translate, out_hclass, p.hclass, out_clp, p.last_clp_any, out_efci, p.efci, out_nbufs, out_first_count);
            errors++;
        end
        if (!held[out_hdr_buf]) begin
            $display("ERROR header buffer %0d not allocated", out_hdr_buf);
            errors++;
        end
        buffer = out_head;
        bytes = 0;
        for (int n = 0; n < out_nbufs; n++) begin
            logic [23:0] entry = link_mem[buffer];
            int count = (n == out_nbufs - 1) ? 48 * p.ncells - 64 * n : 64;
            if (buffer == out_hdr_buf || entry[15:10] != 0 || entry[22:16] != count || entry[23] != (n == out_nbufs - 1)) begin
                $display("ERROR link entry %h of buffer %0d, position %0d of %0d", entry, buffer, n, out_nbufs);
                errors++;
            end
            if (n == out_nbufs - 1 && buffer != out_tail) begin
                $display("ERROR tail %0d, chain ends at %0d", out_tail, buffer);
                errors++;
            end
            for (int k = 0; k < count; k++) begin
                byte unsigned got = bank_mem[{buffer[9:0], 3'(k / 8)}][63 - 8 * (k % 8) -: 8];
                if (got != p.cpcs[bytes]) begin
                    $display("ERROR conn %0d PDU byte %0d got %02x expected %02x", conn, bytes, got, p.cpcs[bytes]);
                    errors++;
                    break;
                end
                bytes++;
            end
            release_buffer(buffer, "record");
            buffer = entry[9:0];
        end
        release_buffer(out_hdr_buf, "record header");
    endtask

    longint cycle = 0;
    always @(posedge clk) cycle++;

    // Traffic
    longint stop_cycle = 0;
    task automatic run_traffic(int npdus, int nconn, int max_len, int fault_pct, int stray_pct);
        int made = 0;
        int live = 0;
        int conns[$];
        for (int c = 0; c < 512; c++)
            active[c] = null;
        while ((made < npdus || live > 0) && (stop_cycle == 0 || cycle < stop_cycle)) begin
            int c;
            while (source.size() > 40)
                step();
            if (stray_pct > 0 && ($urandom % 100) < stray_pct) begin
                send_stray($urandom % 2, $urandom % 512);
                continue;
            end
            c = $urandom % nconn;
            if (active[c] == null) begin
                string fault = "";
                int length;
                if (made >= npdus)
                    continue;
                if (($urandom % 100) < fault_pct) begin
                    case ($urandom % 4)
                        0: fault = "crc";
                        1: fault = "len";
                        2: fault = "porterr";
                        default: fault = "toolong";
                    endcase
                end
                length = ($urandom % 4 == 0) ? 1 + $urandom % 1600 : 1 + $urandom % 120;
                if (fault == "toolong")
                    length = 1600;
                active[c] = make_pdu(c, length, fault);
                made++;
                live++;
            end
            send_cell(active[c]);
            if (active[c].sent == active[c].ncells) begin
                active[c] = null;
                live--;
            end
        end
    endtask

    // Datapath reset in mid-traffic: buffers, state and expectations start over
    task automatic reset_in_traffic();
        stop_cycle = cycle + 3000 + $urandom % 3000;
        run_traffic(400, 64, 0, 0, 0);
        stop_cycle = 0;
        datapath_reset();
        run_sweep();
        run_traffic(400, 512, 0, 0, 0);
    endtask

    task automatic datapath_reset();
        rst_n <= 0;
        repeat (4) step();
        source.delete();
        source_owner.delete();
        source_cell_pos = 0;
        pool.delete();
        for (int b = 0; b < 1024; b++) begin
            pool.push_back(b);
            held[b] = 0;
        end
        for (int c = 0; c < 512; c++) begin
            expect_by_conn[c].delete();
            last_taken[c] = null;
        end
        pdus_good = 0;
        records = 0;
        skipped = 0;
        n_cells_in = 0;
        n_no_buffer = 0;
        n_no_resource = 0;
        x_cells_in = 0;
        rst_n <= 1;
    endtask

    // The abort pulse goes with sweep index pulse_index, none for -1
    task automatic run_sweep(int pulse_index = -1);
        sweep_active <= 1;
        for (int i = 0; i < 1024; i++) begin
            sweep_index <= 10'(i);
            sweep_abort <= i == pulse_index;
            step();
        end
        sweep_active <= 0;
        sweep_index <= 0;
        sweep_abort <= 0;
        step();
    endtask

    // Datapath reset with PDUs in progress and the abort pulse in the sweep.
    // We queue the rest of those PDUs before the sweep and count the cycles
    // from its end to the first cell start, which a purge walk would delay.
    task automatic reset_with_pulse(int pulse_index, output int wait_cycles);
        Pdu rest[$];
        int queued;

        stop_cycle = cycle + 3000 + $urandom % 3000;
        run_traffic(400, 64, 0, 0, 0);
        stop_cycle = 0;

        // PDUs in progress
        for (int c = 0; c < 512; c++)
            if (last_taken[c] != null && last_taken[c].taken < last_taken[c].ncells)
                rest.push_back(last_taken[c]);
        if (rest.size() < 4) begin
            $display("ERROR only %0d PDUs in progress at the reset", rest.size());
            errors++;
        end

        source_pct = 100;
        datapath_reset();

        // Their remaining cells form PDUs of their own once the state is cleared
        foreach (rest[i]) begin
            restart_pdu(rest[i]);
            rest[i].sent = 0;
        end
        do begin
            queued = 0;
            foreach (rest[i])
                if (rest[i].sent < rest[i].ncells) begin
                    send_cell(rest[i]);
                    queued++;
                end
        end while (queued > 0);
        run_sweep(pulse_index);

        wait_cycles = 0;
        while (!ev_cells_in && wait_cycles < 5000) begin
            step();
            wait_cycles++;
        end
        $display("sweep pulse at %0d: %0d PDUs in progress, first cell start %0d cycles after the sweep",
                 pulse_index, rest.size(), wait_cycles);
        source_pct = 80;
        drain();
        run_traffic(200, 64, 0, 0, 0);
        drain();
    endtask

    // No event while the sweep runs
    always @(posedge clk) begin
        if (rst_n && sweep_active && (ev_cells_in | ev_cell_unknown | ev_cell_oam | ev_pdu_crc_err | ev_pdu_len_err |
                                      ev_pdu_no_buffer | ev_pdu_timeout | ev_a2f_no_resource)) begin
            $display("ERROR event at sweep index %0d", sweep_index);
            errors++;
        end
    end

    task automatic drain();
        int quiet = 0;
        while (quiet < 400) begin
            step();
            if (source.size() == 0 && !out_valid)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    // Ticks
    int tick_period = 16;
    int tick_timer = 0;
    always @(posedge clk) begin
        tick_timer = (tick_timer + 1) % tick_period;
        tick <= (tick_timer == 0);
    end


    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        grant_pct = 70;
        ready_pct = 70;
        source_pct = 80;
        alloc_fail_pct = 0;
        prepend_fail_pct = 0;
        res_fail_pct = 0;
        reasm_timeout = 0;
        bist_bus = 0;
        bist_sel = 0;
        sweep_active = 0;
        sweep_index = 0;
        sweep_abort = 0;
        for (int b = 0; b < 1024; b++) begin
            pool.push_back(b);
            held[b] = 0;
        end
        for (int c = 0; c < 512; c++)
            cm_mem[c] = {1'b1, 1'($urandom), 8'($urandom), 7'($urandom), 9'(c), 10'($urandom), 28'($urandom)};
        if (test_name == "resource") begin
            alloc_fail_pct = 2;
            prepend_fail_pct = 10;
            res_fail_pct = 10;
        end
        if (test_name == "rate") begin
            grant_pct = 100;
            ready_pct = 100;
            source_pct = 100;
        end
        mem_rst_n = 0;
        rst_n = 0;
        repeat (3) step();
        mem_rst_n <= 1;
        rst_n <= 1;
        run_sweep();

        begin
            begin
                if (test_name == "random" || test_name == "resource") begin
                    run_traffic(600, 64, 0, 0, 0);
                end else if (test_name == "errors") begin
                    run_traffic(400, 48, 0, 25, 8);
                end else if (test_name == "rate") begin
                    longint start;
                    int cells;
                    start = cycle;
                    // Batches of 64 connections, first cells then second cells
                    for (int batch = 0; batch < 16; batch++) begin
                        Pdu group[$];
                        group.delete();
                        for (int i = 0; i < 64; i++)
                            group.push_back(make_pdu((batch * 64 + i) % 512, 50 + $urandom % 38, ""));
                        for (int half = 0; half < 2; half++)
                            foreach (group[i]) begin
                                while (source.size() > 40)
                                    step();
                                send_cell(group[i]);
                            end
                    end
                    wait (source.size() == 0);
                    cells = 2048;
                    $display("rate: %0d cells in %0d cycles, %0.1f cycles a cell", cells, cycle - start, real'(cycle - start) / cells);
                    if (real'(cycle - start) / cells > 50.0) begin
                        $display("ERROR reassembly slower than one cell every 50 cycles");
                        errors++;
                    end
                end else if (test_name == "timeout") begin
                    Pdu stale[$];
                    // Partial PDUs left silent, then a walk period of 4 ticks
                    for (int c = 0; c < 40; c++) begin
                        Pdu p;
                        p = make_pdu(c * 7 % 512, 200 + $urandom % 400, "");
                        send_cell(p);
                        send_cell(p);
                        stale.push_back(p);
                    end
                    drain();
                    reasm_timeout = 4;
                    repeat (12000) step();
                    x_timeout = 40;
                    reasm_timeout = 0;
                    // The rest of those PDUs must be discarded, later ones taken
                    foreach (stale[i]) begin
                        stale[i].good = 0;
                        while (stale[i].sent < stale[i].ncells)
                            send_cell(stale[i]);
                    end
                    drain();
                    run_traffic(200, 512, 0, 0, 0);
                end else if (test_name == "reset") begin
                    Pdu open_pdu;
                    Pdu cut_pdu;
                    Pdu discarding;
                    reset_in_traffic();
                    drain();

                    // Interface reset: an open PDU whose rest was flushed, a
                    // cell cut mid-cell, and a connection discarding to its last cell
                    open_pdu = make_pdu(101, 300, "");
                    send_cell(open_pdu);
                    send_cell(open_pdu);
                    open_pdu.good = 0;
                    discarding = make_pdu(103, 300, "porterr");
                    discarding.err_cell = 0;
                    send_cell(discarding);
                    send_cell(discarding);
                    cut_pdu = make_pdu(102, 300, "");
                    send_cell(cut_pdu);
                    drain();
                    send_cell(cut_pdu);
                    cut_with_abort = 1;
                    do_cut = 1;
                    wait (!do_cut);
                    step();

                    // The first cell after the abort starts a new PDU
                    open_pdu = make_pdu(101, 200, "");
                    cut_pdu = make_pdu(102, 200, "");
                    discarding = make_pdu(103, 200, "");
                    while (discarding.sent < discarding.ncells) begin
                        send_cell(open_pdu);
                        send_cell(cut_pdu);
                        send_cell(discarding);
                    end
                end else if (test_name == "sweep_abort") begin
                    int bound;
                    int waited;
                    int pulses[3];

                    // The bound comes from a sweep without the pulse
                    reset_with_pulse(-1, bound);
                    pulses[0] = 0;
                    pulses[1] = 1 + $urandom % 1022;
                    pulses[2] = 1023;
                    foreach (pulses[i]) begin
                        reset_with_pulse(pulses[i], waited);
                        if (waited > bound) begin
                            $display("ERROR first cell start %0d cycles after a sweep with the pulse at index %0d, %0d without",
                                     waited, pulses[i], bound);
                            errors++;
                        end
                    end
                end else if (test_name == "abort") begin
                    cutting = 1;
                    run_traffic(500, 32, 0, 0, 0);
                    wait (cuts_done);
                end
                drain();
                // Reassembly state left by cut PDUs: a walk frees what is still held
                reasm_timeout = 2;
                repeat (12000) step();
                reasm_timeout = 0;
                drain();
            end
        end
        report();
    end

    always @(posedge clk) begin
        if (cycle == 3000000) begin
            $display("ERROR watchdog");
            errors++;
            report();
        end
    end

    task automatic report();

        // PDUs never matched by a later record on their connection were dropped too
        for (int c = 0; c < 512; c++) begin
            skipped += expect_by_conn[c].size();
            expect_by_conn[c].delete();
        end
        $display("cells %0d, records %0d of %0d good PDUs, skipped %0d, lost to cuts %0d", n_cells_in, records, pdus_good, skipped, expected_lost);
        $display("events: unknown %0d oam %0d crc %0d len %0d no_buffer %0d timeout %0d no_resource %0d",
                 n_unknown, n_oam, n_crc, n_len, n_no_buffer, n_timeout, n_no_resource);
        if (n_cells_in != x_cells_in || n_unknown != x_unknown || n_oam != x_oam || n_crc != x_crc || n_len != x_len) begin
            $display("ERROR event counts, expected cells %0d unknown %0d oam %0d crc %0d len %0d", x_cells_in, x_unknown, x_oam, x_crc, x_len);
            errors++;
        end
        if (test_name == "timeout" && n_timeout != x_timeout) begin
            $display("ERROR %0d timeouts, expected at least %0d", n_timeout, x_timeout);
            errors++;
        end
        if (test_name != "timeout" && n_timeout != 0) begin
            $display("ERROR unexpected timeouts");
            errors++;
        end
        if (records + skipped != pdus_good || skipped != n_no_buffer + n_no_resource) begin
            $display("ERROR PDU outcomes do not add up");
            errors++;
        end
        if (test_name == "resource" && (n_no_buffer == 0 || n_no_resource == 0)) begin
            $display("ERROR resource failures not exercised");
            errors++;
        end
        if (pool.size() != 1024) begin
            $display("ERROR %0d buffers not returned", 1024 - pool.size());
            errors++;
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("TEST PASS %s", test_name);
        else
            $display("TEST FAIL %s", test_name);
        $finish;
    endtask

endmodule
