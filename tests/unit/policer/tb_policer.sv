// Policer unit bench: every verdict against a bucket model with exact tick
// credit, with the refresh walk, table stalls and output back-pressure running.
`timescale 1ns / 1ps
module tb_policer;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic mem_rst_n = 1'b0;

    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20)
                $display("FAIL %0t %s", $time, what);
        end
    endtask

    typedef struct {
        logic [8:0]  conn;
        logic [9:0]  dlci;
        logic [10:0] length;
        logic [9:0]  head;
        logic [9:0]  second;
        logic [9:0]  tail;
        logic [4:0]  nbufs;
        logic [6:0]  first_count;
        logic [9:0]  hdr_buf;
        logic        translate;
        logic [1:0]  hclass;
        logic        de;
        logic        fecn;
        logic [9:0]  cir_inc;
        logic [8:0]  bc;
        logic [8:0]  be;
        logic [7:0]  vpi;
        logic [15:0] vci;
    } record_t;

    logic        sweep_active = 0;
    logic [9:0]  sweep_index = 0;
    logic        tick = 0;
    logic        in_valid = 0;
    logic        in_ready;
    record_t     in_rec;
    logic        out_valid;
    logic        out_ready = 0;
    record_t     out_rec;
    logic        pol_cm_req;
    logic [8:0]  pol_cm_addr;
    logic        pol_cm_gnt = 0;
    logic        pol_cm_rvalid = 0;
    logic [63:0] cm_rdata = 0;
    logic        pol_free_req;
    logic [9:0]  pol_free_head;
    logic [9:0]  pol_free_tail;
    logic [5:0]  pol_free_count;
    logic        pol_free_a2f;
    logic        pol_free_gnt = 0;
    logic        f2a_res_release;
    logic        bist_err;
    logic        ev_police_marked;
    logic        ev_police_discard;

    policer dut (
        .clk(clk),
        .rst_n(rst_n),
        .mem_rst_n(mem_rst_n),
        .sweep_active(sweep_active),
        .sweep_index(sweep_index),
        .tick(tick),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_conn(in_rec.conn),
        .in_dlci(in_rec.dlci),
        .in_length(in_rec.length),
        .in_head(in_rec.head),
        .in_second(in_rec.second),
        .in_tail(in_rec.tail),
        .in_nbufs(in_rec.nbufs),
        .in_first_count(in_rec.first_count),
        .in_hdr_buf(in_rec.hdr_buf),
        .in_translate(in_rec.translate),
        .in_hclass(in_rec.hclass),
        .in_de(in_rec.de),
        .in_fecn(in_rec.fecn),
        .in_cir_inc(in_rec.cir_inc),
        .in_bc(in_rec.bc),
        .in_be(in_rec.be),
        .in_vpi(in_rec.vpi),
        .in_vci(in_rec.vci),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_conn(out_rec.conn),
        .out_dlci(out_rec.dlci),
        .out_length(out_rec.length),
        .out_head(out_rec.head),
        .out_second(out_rec.second),
        .out_tail(out_rec.tail),
        .out_nbufs(out_rec.nbufs),
        .out_first_count(out_rec.first_count),
        .out_hdr_buf(out_rec.hdr_buf),
        .out_translate(out_rec.translate),
        .out_hclass(out_rec.hclass),
        .out_de(out_rec.de),
        .out_fecn(out_rec.fecn),
        .out_cir_inc(out_rec.cir_inc),
        .out_bc(out_rec.bc),
        .out_be(out_rec.be),
        .out_vpi(out_rec.vpi),
        .out_vci(out_rec.vci),
        .pol_cm_req(pol_cm_req),
        .pol_cm_addr(pol_cm_addr),
        .pol_cm_gnt(pol_cm_gnt),
        .pol_cm_rvalid(pol_cm_rvalid),
        .cm_rdata(cm_rdata),
        .pol_free_req(pol_free_req),
        .pol_free_head(pol_free_head),
        .pol_free_tail(pol_free_tail),
        .pol_free_count(pol_free_count),
        .pol_free_a2f(pol_free_a2f),
        .pol_free_gnt(pol_free_gnt),
        .f2a_res_release(f2a_res_release),
        .bist_bus(16'd0),
        .bist_sel(1'b0),
        .bist_err(bist_err),
        .ev_police_marked(ev_police_marked),
        .ev_police_discard(ev_police_discard)
    );

    // Connection map
    logic [63:0] cm [512];

    function automatic logic [63:0] cm_entry(input bit valid, input int cir, input int bc, input int be);
        return {valid, 1'b0, 8'd0, 16'd0, 10'd0, 10'(cir), 9'(bc), 9'(be)};
    endfunction

    // Cycle count and tick schedule
    int cycle = 0;
    int tick_period = 16;
    int tick_phase = 0;
    bit tick_enable = 1;
    longint tick_total = 0;
    longint tick_history [int];

    always @(negedge clk) begin
        tick <= tick_enable && (tick_phase == 0);
        tick_phase = (tick_phase + 1) % tick_period;
    end

    // Table port: grant at random, data two cycles after the grant
    int cm_gnt_percent = 50;
    int cm_pending [int];

    always @(negedge clk) begin
        pol_cm_gnt <= pol_cm_req && ($urandom % 100 < cm_gnt_percent);
        if (cm_pending.exists(cycle)) begin
            pol_cm_rvalid <= 1;
            cm_rdata <= cm[cm_pending[cycle]];
            cm_pending.delete(cycle);
        end else begin
            pol_cm_rvalid <= 0;
            cm_rdata <= {$urandom, $urandom};
        end
    end

    // Record source and sink
    record_t source [$];
    int      valid_percent = 100;
    int      ready_percent = 100;
    int      free_percent = 60;

    always @(negedge clk) begin
        if (!in_valid && source.size() > 0 && ($urandom % 100 < valid_percent)) begin
            in_rec <= source[0];
            in_valid <= 1;
        end
        out_ready <= ($urandom % 100 < ready_percent);
        pol_free_gnt <= pol_free_req && ($urandom % 100 < free_percent);
    end

    // Bucket model: exact credit since the last frame of the connection
    int     model_tc [512];
    int     model_te [512];
    longint model_last [512];
    bit     model_seen [512];

    task automatic model_clear();
        for (int i = 0; i < 512; i++)
            model_seen[i] = 0;
    endtask

    // Verdict codes: 0 pass, 1 pass marked, 2 discard
    function automatic int model_judge(input record_t r, input longint now_ticks);
        int cap_c;
        int cap_e;
        longint credit;
        longint spill;
        int len;
        int c;
        cap_c = 16 * int'(r.bc);
        cap_e = 16 * int'(r.be);
        c = int'(r.conn);
        len = int'(r.length);
        if (!model_seen[c]) begin
            model_tc[c] = cap_c;
            model_te[c] = cap_e;
        end else begin
            credit = (now_ticks - model_last[c]) * longint'(r.cir_inc);
            spill = longint'(model_tc[c]) + credit - cap_c;
            if (spill > 0) begin
                model_tc[c] = cap_c;
                model_te[c] = (longint'(model_te[c]) + spill > cap_e) ? cap_e : int'(longint'(model_te[c]) + spill);
            end else begin
                model_tc[c] = int'(longint'(model_tc[c]) + credit);
            end
        end
        model_seen[c] = 1;
        model_last[c] = now_ticks;
        if (!r.de && model_tc[c] >= len) begin
            model_tc[c] -= len;
            return 0;
        end
        if (model_te[c] >= len) begin
            model_te[c] -= len;
            return r.de ? 0 : 1;
        end
        return 2;
    endfunction

    // Monitor
    record_t open_rec;
    bit      open = 0;
    int      open_cycle;
    int      expected_verdict;
    bit      verdict_seen;
    int      frees_left;
    int      records_done = 0;
    int      count_pass = 0;
    int      count_marked = 0;
    int      count_discard = 0;
    int      ev_marked_total = 0;
    int      ev_discard_total = 0;
    int      release_total = 0;
    int      worst_latency = 0;
    bit      last_passed = 0;

    always @(posedge clk) begin
        int n;
        n = cycle;
        cycle = cycle + 1;
        tick_total += tick;
        tick_history[n] = tick_total;
        if (tick_history.exists(n - 64))
            tick_history.delete(n - 64);

        if (pol_cm_req && pol_cm_gnt)
            cm_pending[n + 2] = int'(pol_cm_addr);

        if (rst_n) begin
            if (ev_police_marked)
                ev_marked_total++;
            if (ev_police_discard)
                ev_discard_total++;
            if (f2a_res_release)
                release_total++;

            // Verdict, six cycles at most after acceptance
            if (open && !verdict_seen && (out_valid || pol_free_req)) begin
                int latency;
                verdict_seen = 1;
                latency = n - open_cycle;
                if (latency > worst_latency)
                    worst_latency = latency;
                check(latency <= 6, $sformatf("verdict %0d cycles after acceptance", latency));
                expected_verdict = model_judge(open_rec, tick_history[open_cycle + 1]);
                if (expected_verdict == 0)
                    count_pass++;
                else if (expected_verdict == 1)
                    count_marked++;
                else
                    count_discard++;
                last_passed = out_valid;
                check(out_valid == (expected_verdict != 2),
                      $sformatf("conn %0d length %0d de %0d: verdict %s, expected %0d", open_rec.conn,
                                open_rec.length, open_rec.de, out_valid ? "pass" : "discard", expected_verdict));
                frees_left = out_valid ? 0 : (open_rec.translate ? 2 : 1);
            end

            if (out_valid && out_ready) begin
                record_t expect_out;
                expect_out = open_rec;
                expect_out.de = open_rec.de | (expected_verdict == 1);
                check(open && verdict_seen, "output without a record");
                check(out_rec == expect_out, "output record differs from the input");
                open = 0;
                records_done++;
            end

            if (pol_free_req && pol_free_gnt) begin
                check(open && frees_left > 0, "free without a discard");
                check(pol_free_a2f == 0, "free charged to ATM to frame");
                if (frees_left == 2 || !open_rec.translate && frees_left == 1) begin
                    check(pol_free_head == open_rec.head && pol_free_tail == open_rec.tail &&
                          pol_free_count == {1'b0, open_rec.nbufs}, "payload chain free");
                end else begin
                    check(pol_free_head == open_rec.hdr_buf && pol_free_tail == open_rec.hdr_buf &&
                          pol_free_count == 1, "header buffer free");
                end
                frees_left--;
                if (frees_left == 0) begin
                    open = 0;
                    records_done++;
                end
            end

            if (in_valid && in_ready) begin
                check(!open, "record accepted while another is open");
                open_rec = in_rec;
                open = 1;
                open_cycle = n;
                verdict_seen = 0;
                in_valid <= 0;
                void'(source.pop_front());
            end
        end
    end

    // Walk period: cycles between two fetches of connection 0
    int walk_start = -1;
    int walk_cycles = -1;

    always @(posedge clk) begin
        if (rst_n && pol_cm_req && pol_cm_gnt && pol_cm_addr == 9'd0) begin
            if (walk_start >= 0)
                walk_cycles = cycle - walk_start;
            walk_start = cycle;
        end
    end

    task automatic wait_fetch(input int conn);
        do
            @(posedge clk);
        while (!(pol_cm_req && pol_cm_gnt && pol_cm_addr == 9'(conn)));
    endtask

    // Stimulus
    int hot [16];
    int fast [16];

    function automatic record_t make_record(input int conn, input int len, input bit de);
        record_t r;
        int bytes;
        r.conn = 9'(conn);
        r.dlci = 10'($urandom);
        r.length = 11'(len);
        r.nbufs = 5'((len + 63) / 64);
        r.first_count = 7'((len >= 64) ? 64 : len);
        r.head = 10'($urandom);
        r.second = 10'($urandom);
        r.tail = 10'($urandom);
        r.hdr_buf = 10'($urandom);
        r.translate = 1'($urandom);
        r.hclass = 2'($urandom);
        r.de = de;
        r.fecn = 1'($urandom);
        r.cir_inc = cm[conn][27:18];
        r.bc = cm[conn][17:9];
        r.be = cm[conn][8:0];
        r.vpi = 8'($urandom);
        r.vci = 16'($urandom);
        return r;
    endfunction

    function automatic int random_conn();
        int c;
        do begin
            c = ($urandom % 2 == 0) ? hot[$urandom % 16] : $urandom % 512;
        end while (!cm[c][63]);
        return c;
    endfunction

    function automatic int random_length();
        int pick;
        pick = $urandom % 4;
        if (pick == 0)
            return 4 + $urandom % 60;
        if (pick == 1)
            return 1600;
        return 4 + $urandom % 1597;
    endfunction

    task automatic run_sweep();
        sweep_active <= 1;
        for (int i = 0; i < 1024; i++) begin
            sweep_index <= 10'(i);
            @(negedge clk);
        end
        sweep_active <= 0;
        sweep_index <= 0;
    endtask

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while ((source.size() > 0 || open || in_valid) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        check(waited < limit, "records stuck");
    endtask

    initial begin
        int w;
        int spell_conn;
        int spell_ticks[] = '{200, 1000, 2046, 2047, 2048, 2100, 3000, 3960, 3990, 4095, 4096, 4100, 6000, 8202};
        int phase_start;
        int phase_done;
        longint w_tick;
        // Connections: most valid, slow to moderate rates, small bursts
        for (int c = 0; c < 512; c++) begin
            int cir;
            int pick;
            pick = $urandom % 8;
            cir = (pick == 0) ? $urandom % 1024 : (pick == 1) ? 0 : 1 + $urandom % 6;
            cm[c] = cm_entry(($urandom % 16) != 0, cir, 1 + $urandom % 200, $urandom % 200);
        end
        for (int i = 0; i < 16; i++) begin
            hot[i] = $urandom % 512;
            cm[hot[i]][63] = 1'b1;
        end
        // Fast connections always pass, so their records come every seven cycles
        for (int i = 0; i < 16; i++) begin
            fast[i] = 16 * i + 5;
            cm[fast[i]] = cm_entry(1, 1023, 511, 511);
        end
        w = 300;
        cm[w] = cm_entry(1, 1, 100, 0);
        model_clear();

        repeat (4) @(negedge clk);
        rst_n = 1;
        mem_rst_n = 1;
        run_sweep();

        // Back-to-back records, everything ready
        for (int i = 0; i < 6000; i++)
            source.push_back(make_record(random_conn(), random_length(), 1'($urandom % 4 == 0)));
        wait_drained(200000);

        // Random gaps, back-pressure and slow frees
        valid_percent = 30;
        ready_percent = 50;
        free_percent = 30;
        cm_gnt_percent = 20;
        for (int i = 0; i < 6000; i++)
            source.push_back(make_record(random_conn(), random_length(), 1'($urandom % 4 == 0)));
        wait_drained(400000);
        valid_percent = 100;
        ready_percent = 100;
        free_percent = 60;
        cm_gnt_percent = 50;

        // Drain one connection, idle it past a stamp wrap, expect full buckets
        for (int i = 0; i < 3; i++)
            source.push_back(make_record(w, 1600, 1'b0));
        wait_drained(1000);
        check(count_discard > 0, "drained connection never discarded");
        repeat ((4096 + 100) * tick_period) @(posedge clk);
        source.push_back(make_record(w, 1600, 1'b0));
        wait_drained(1000);
        check(expected_verdict == 0, "idle connection not full after a stamp wrap");

        // Records every seven cycles on other connections must not stall the
        // walk. The connection just drained idles 4,700 ticks, which a stalled walk
        // would see as 604 ticks, and must be full again.
        check(model_tc[w] == 0, "bench: connection not drained");
        phase_start = cycle;
        phase_done = records_done;
        w_tick = model_last[w];
        while (tick_total - w_tick < 4700) begin
            if (source.size() < 4)
                source.push_back(make_record(fast[$urandom % 16], 4 + $urandom % 300, 1'b0));
            @(posedge clk);
        end
        wait_drained(1000);
        check(records_done - phase_done < (cycle - phase_start) / 6, "bench: records not back to back");
        source.push_back(make_record(w, 1600, 1'b0));
        wait_drained(1000);
        check(expected_verdict == 0, "walk stalled by back-to-back records");

        // Walk time with the table always granting and no records
        cm_gnt_percent = 100;
        walk_start = -1;
        walk_cycles = -1;
        repeat (10000) @(posedge clk);
        check(walk_cycles > 0 && walk_cycles <= 8 * 512, $sformatf("refresh walk takes %0d cycles", walk_cycles));
        cm_gnt_percent = 50;

        // Datapath reset mid-traffic, then the sweep: every bucket full again
        for (int i = 0; i < 200; i++)
            source.push_back(make_record(random_conn(), random_length(), 1'b0));
        repeat (300) @(negedge clk);
        rst_n = 0;
        in_valid = 0;
        open = 0;
        source.delete();
        repeat (3) @(negedge clk);
        rst_n = 1;
        run_sweep();
        model_clear();
        for (int i = 0; i < 2000; i++)
            source.push_back(make_record(random_conn(), random_length(), 1'($urandom % 4 == 0)));
        wait_drained(200000);

        // Invalid spell. The walk skips an invalid entry, so the stamp is
        // as old as the spell or up to one walk older, and the bucket must
        // still come back full.
        spell_conn = 302;
        cm[spell_conn] = cm_entry(1, 1, 8, 0);
        foreach (spell_ticks[i]) begin
            for (int stale = 0; stale < 2; stale++) begin
                longint spell_start;
                while (tick_total - model_last[spell_conn] < 130)
                    @(posedge clk);
                if (stale) begin
                    wait_fetch(spell_conn);
                    repeat (20) @(posedge clk);
                end
                source.push_back(make_record(spell_conn, 128, 1'b0));
                wait_drained(1000);
                check(last_passed && model_tc[spell_conn] == 0, "frame before an invalid spell discarded");
                if (stale)
                    wait_fetch(spell_conn - 1);
                cm[spell_conn][63] = 1'b0;
                spell_start = tick_total;
                while (tick_total - spell_start < spell_ticks[i])
                    @(posedge clk);
                cm[spell_conn][63] = 1'b1;
                source.push_back(make_record(spell_conn, 128, 1'b0));
                wait_drained(1000);
                check(last_passed, $sformatf("frame after an invalid spell of %0d ticks (%0s) discarded",
                                             spell_ticks[i], stale ? "stale stamp" : "fresh stamp"));
            end
        end
        $display("invalid spells: walk of %0d cycles", walk_cycles);

        repeat (20) @(posedge clk);
        check(ev_marked_total == count_marked, "POLICE_MARKED events");
        check(ev_discard_total == count_discard, "POLICE_DISCARD events");
        check(release_total == count_discard, "slot releases");
        $display("records %0d: %0d pass, %0d marked, %0d discarded, worst verdict latency %0d",
                 records_done, count_pass, count_marked, count_discard, worst_latency);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
