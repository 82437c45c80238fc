// reset_ctrl with two staging FIFOs in traffic, port models and a BIST model.
`timescale 1ps/1ps
module tb_reset_ctrl;

    reg if_clk = 0;
    reg core_clk = 0;
    always #10000 if_clk = ~if_clk;
    always #5714 core_clk = ~core_clk;

    reg         rst_n = 1;
    reg         test_mode = 0;
    reg         sw_if_req = 0;
    reg         sw_dp_req = 0;
    reg         bist_req = 0;
    reg         bist_done = 0;
    reg  [3:0]  port_closed = 4'hF;

    wire core_rst_n;
    wire dp_rst_n;
    wire if_rst_n;
    wire fifo_core_rst_n;
    wire fifo_if_rst_n;
    wire ports_close_if;
    wire ports_open;
    wire seq_busy;
    wire sweep_active;
    wire [8:0] sweep_copy;
    wire [9:0] sweep_index;
    wire sweep_tables;
    wire table_hold;
    wire abort_frame_in;
    wire abort_cell_in;
    wire abort_frame_out;
    wire abort_cell_out;
    wire sw_if_done;
    wire sw_dp_done;
    wire bist_run;

    reset_ctrl dut (
        .core_clk(core_clk),
        .if_clk(if_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sw_if_req(sw_if_req),
        .sw_dp_req(sw_dp_req),
        .bist_req(bist_req),
        .bist_done(bist_done),
        .port_closed(port_closed),
        .core_rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .if_rst_n(if_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n),
        .fifo_if_rst_n(fifo_if_rst_n),
        .ports_close_if(ports_close_if),
        .ports_open(ports_open),
        .seq_busy(seq_busy),
        .sweep_active(sweep_active),
        .sweep_copy(sweep_copy),
        .sweep_index(sweep_index),
        .sweep_tables(sweep_tables),
        .table_hold(table_hold),
        .abort_frame_in(abort_frame_in),
        .abort_cell_in(abort_cell_in),
        .abort_frame_out(abort_frame_out),
        .abort_cell_out(abort_cell_out),
        .sw_if_done(sw_if_done),
        .sw_dp_done(sw_dp_done),
        .bist_run(bist_run)
    );

    // Staging FIFOs: in (if to core) and out (core to if). A word carries the
    // flush epoch it was written in and a sequence number.
    reg         in_wr_valid = 0;
    reg  [71:0] in_wr_data = 0;
    wire        in_wr_ready;
    wire [4:0]  in_wr_free;
    wire        in_rd_valid;
    reg         in_rd_ready = 0;
    wire [71:0] in_rd_data;
    wire [4:0]  in_rd_count;

    reg         out_wr_valid = 0;
    reg  [71:0] out_wr_data = 0;
    wire        out_wr_ready;
    wire [4:0]  out_wr_free;
    wire        out_rd_valid;
    reg         out_rd_ready = 0;
    wire [71:0] out_rd_data;
    wire [4:0]  out_rd_count;

    stage_fifo u_in (
        .test_en(1'b0),
        .wr_clk(if_clk), .wr_rst_n(fifo_if_rst_n),
        .wr_valid(in_wr_valid), .wr_ready(in_wr_ready), .wr_data(in_wr_data), .wr_free(in_wr_free),
        .rd_clk(core_clk), .rd_rst_n(fifo_core_rst_n),
        .rd_valid(in_rd_valid), .rd_ready(in_rd_ready), .rd_data(in_rd_data), .rd_count(in_rd_count)
    );

    stage_fifo u_out (
        .test_en(1'b0),
        .wr_clk(core_clk), .wr_rst_n(fifo_core_rst_n),
        .wr_valid(out_wr_valid), .wr_ready(out_wr_ready), .wr_data(out_wr_data), .wr_free(out_wr_free),
        .rd_clk(if_clk), .rd_rst_n(fifo_if_rst_n),
        .rd_valid(out_rd_valid), .rd_ready(out_rd_ready), .rd_data(out_rd_data), .rd_count(out_rd_count)
    );

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer epoch = 0;
    integer in_seq_wr = 0;
    integer in_seq_rd = 0;
    integer out_seq_wr = 0;
    integer out_seq_rd = -1;
    integer in_words = 0;
    integer out_words = 0;

    // A flush starts a new epoch
    always @(negedge fifo_core_rst_n) begin
        epoch = epoch + 1;
        in_seq_wr = 0;
        in_seq_rd = 0;
        out_seq_wr = 0;
        out_seq_rd = -1;
    end

    // Port models: open ports write and read; each closes some cycles after the request
    integer close_delay[0:3];
    integer traffic_pct = 60;
    bit     ports_up;

    always @(posedge if_clk or negedge if_rst_n) begin
        integer p;
        if (!if_rst_n) begin
            port_closed <= 4'hF;
            for (p = 0; p < 4; p = p + 1)
                close_delay[p] = 0;
            in_wr_valid <= 0;
            out_rd_ready <= 0;
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                if (!ports_close_if) begin
                    port_closed[p] <= 0;
                    close_delay[p] = $urandom_range(30);
                end else if (close_delay[p] > 0) begin
                    close_delay[p] = close_delay[p] - 1;
                end else begin
                    port_closed[p] <= 1;
                end
            end
            ports_up = !ports_close_if && port_closed == 4'h0;

            // frame_rx side writer: only while its port is open
            if (in_wr_valid && in_wr_ready)
                in_seq_wr = in_seq_wr + 1;
            in_wr_valid <= ports_up && !port_closed[0] && ($urandom_range(99) < traffic_pct);

            // frame_tx side reader: checks epoch and order
            if (out_rd_valid && out_rd_ready) begin
                out_words = out_words + 1;
                if (out_rd_data[63:32] != epoch) begin
                    $display("ERROR: out FIFO gave a word of epoch %0d in epoch %0d", out_rd_data[63:32], epoch);
                    errors = errors + 1;
                end else if (out_seq_rd >= 0 && out_rd_data[31:0] != out_seq_rd + 1) begin
                    $display("ERROR: out FIFO word %0d after %0d", out_rd_data[31:0], out_seq_rd);
                    errors = errors + 1;
                end
                out_seq_rd = out_rd_data[31:0];
            end
            out_rd_ready <= ports_up && !port_closed[1] && ($urandom_range(99) < traffic_pct);
        end
    end

    // Word pushed into the in FIFO carries the number it will be stored as
    always @* in_wr_data = {8'd0, epoch[31:0], in_seq_wr[31:0]};

    // Core units: read the in FIFO and write the out FIFO while out of reset.
    // The writer keeps going through an interface reset, as the segmenter does.
    always @(posedge core_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            in_rd_ready <= 0;
            out_wr_valid <= 0;
        end else begin
            if (in_rd_valid && in_rd_ready) begin
                in_words = in_words + 1;
                if (in_rd_data[63:32] != epoch || in_rd_data[31:0] != in_seq_rd) begin
                    $display("ERROR: in FIFO gave epoch %0d word %0d, expected epoch %0d word %0d",
                             in_rd_data[63:32], in_rd_data[31:0], epoch, in_seq_rd);
                    errors = errors + 1;
                end
                in_seq_rd = in_seq_rd + 1;
            end
            in_rd_ready <= ($urandom_range(99) < traffic_pct);
            if (out_wr_valid && out_wr_ready && fifo_core_rst_n)
                out_seq_wr = out_seq_wr + 1;
            out_wr_valid <= ($urandom_range(99) < traffic_pct);
        end
    end

    always @* out_wr_data = {8'd0, epoch[31:0], out_seq_wr[31:0]};

    // Rules that hold in every sequence
    integer core_cycle = 0;
    integer table_hold_rise = -10;
    integer min_dp_low = 1000000;
    integer min_if_low = 1000000;
    integer min_fifo_low = 1000000;
    integer aborts = 0;
    integer if_dones = 0;
    integer dp_dones = 0;
    integer sweeps = 0;
    integer sweep_len = 0;
    integer last_sweep_len = 0;
    bit     last_sweep_tables = 0;
    bit     dp_last = 1;
    bit     if_last = 1;
    bit     fifo_last = 1;
    bit     sweep_last = 0;
    bit     th_last = 0;
    bit     checking = 0;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (checking) begin
            if (table_hold && !th_last)
                table_hold_rise = core_cycle;
            if (!dp_rst_n && dp_last) begin
                if (core_cycle - table_hold_rise < 1 || !table_hold) begin
                    $display("ERROR: dp_rst_n fell without table_hold a cycle before");
                    errors = errors + 1;
                end
                if (port_closed != 4'hF) begin
                    $display("ERROR: dp_rst_n fell with ports open");
                    errors = errors + 1;
                end
            end
            if (!table_hold && th_last && !dp_rst_n) begin
                $display("ERROR: table_hold fell before dp_rst_n rose");
                errors = errors + 1;
            end
            if (!if_rst_n && if_last && port_closed != 4'hF) begin
                $display("ERROR: if_rst_n fell with ports open");
                errors = errors + 1;
            end
            if (!fifo_core_rst_n && fifo_last && port_closed != 4'hF) begin
                $display("ERROR: FIFO reset with ports open");
                errors = errors + 1;
            end
            if (bist_run && (dp_rst_n || !ports_close_if)) begin
                $display("ERROR: bist_run without the datapath in reset and ports closed");
                errors = errors + 1;
            end
            if (ports_open && (!dp_rst_n || !if_rst_n || !fifo_core_rst_n || sweep_active)) begin
                $display("ERROR: ports_open during a reset or sweep");
                errors = errors + 1;
            end
            if (sweep_copy != {9{sweep_active}}) begin
                $display("ERROR: sweep copies %b against the sweep flag %b", sweep_copy, sweep_active);
                errors = errors + 1;
            end
            if (sweep_active && sweep_index != sweep_len) begin
                $display("ERROR: sweep_index %0d at step %0d", sweep_index, sweep_len);
                errors = errors + 1;
            end
        end

        if (sweep_active) begin
            sweep_len = sweep_len + 1;
            last_sweep_tables = sweep_tables;
        end else if (sweep_last) begin
            sweeps = sweeps + 1;
            last_sweep_len = sweep_len;
            sweep_len = 0;
        end
        if (abort_frame_in) begin
            aborts = aborts + 1;
            if (!abort_cell_in || !fifo_core_rst_n) begin
                $display("ERROR: reader aborts not together or before the FIFO release");
                errors = errors + 1;
            end
        end
        if (abort_frame_out != !fifo_core_rst_n || abort_cell_out != !fifo_core_rst_n) begin
            $display("ERROR: writer aborts %b %b while the FIFO reset is %b", abort_frame_out,
                     abort_cell_out, !fifo_core_rst_n);
            errors = errors + 1;
        end
        if (sw_if_done)
            if_dones = if_dones + 1;
        if (sw_dp_done)
            dp_dones = dp_dones + 1;
        th_last = table_hold;
        dp_last = dp_rst_n;
        if_last = if_rst_n;
        fifo_last = fifo_core_rst_n;
        sweep_last = sweep_active;
    end

    // Low lengths measured in core cycles at each release
    integer dp_len_run = 0;
    integer if_len_run = 0;
    integer fifo_len_run = 0;

    // Runs that saw rst_n low are chip resets and are not measured here
    bit chip_in_run = 0;

    always @(posedge core_clk) begin
        if (!rst_n)
            chip_in_run = 1;
        if (!dp_rst_n)
            dp_len_run = dp_len_run + 1;
        else if (dp_len_run != 0) begin
            if (checking && !chip_in_run && dp_len_run < min_dp_low)
                min_dp_low = dp_len_run;
            dp_len_run = 0;
        end
        if (!if_rst_n)
            if_len_run = if_len_run + 1;
        else if (if_len_run != 0) begin
            if (checking && !chip_in_run && if_len_run < min_if_low)
                min_if_low = if_len_run;
            if_len_run = 0;
        end
        if (!fifo_core_rst_n)
            fifo_len_run = fifo_len_run + 1;
        else if (fifo_len_run != 0) begin
            if (checking && !chip_in_run && fifo_len_run < min_fifo_low)
                min_fifo_low = fifo_len_run;
            fifo_len_run = 0;
        end
        if (rst_n && dp_rst_n && if_rst_n && fifo_core_rst_n)
            chip_in_run = 0;
    end

    // BIST model: done some time after bist_run, cleared when it falls
    integer bist_time = 300;

    always @(posedge core_clk) begin
        integer c;
        if (!bist_run) begin
            bist_done <= 0;
            c = 0;
        end else begin
            c = c + 1;
            if (c >= bist_time)
                bist_done <= 1;
        end
    end

    // CTRL register model: a write sets a bit, the done pulse clears it, and
    // a set in the cycle of the clear wins
    bit     ctrl_model = 1;
    reg [2:0] ctrl_set = 0;
    reg     bist_done_last = 0;
    integer model_cycle = 0;
    integer set_cycle = 0;
    integer clear_cycle = 0;
    integer bist_runs = 0;
    reg     bist_run_last = 0;

    always @(posedge core_clk) begin
        reg [2:0] clear;
        model_cycle = model_cycle + 1;
        clear = {bist_done & !bist_done_last, sw_dp_done, sw_if_done};
        if (ctrl_model) begin
            sw_if_req <= (sw_if_req & !clear[0]) | ctrl_set[0];
            sw_dp_req <= (sw_dp_req & !clear[1]) | ctrl_set[1];
            bist_req <= (bist_req & !clear[2]) | ctrl_set[2];
            if (ctrl_set != 0)
                set_cycle = model_cycle;
            if (clear != 0 && clear_cycle < 0)
                clear_cycle = model_cycle;
        end
        if (bist_run && !bist_run_last)
            bist_runs = bist_runs + 1;
        bist_done_last <= bist_done;
        bist_run_last <= bist_run;
    end

    task automatic ctrl_write(input integer bit_index);
        begin
            @(posedge core_clk);
            ctrl_set[bit_index] <= 1;
            @(posedge core_clk);
            ctrl_set <= 0;
        end
    endtask

    function automatic integer sequences_of(input integer bit_index);
        sequences_of = (bit_index == 0) ? if_dones : (bit_index == 1) ? dp_dones : bist_runs;
    endfunction

    function automatic bit ctrl_bit(input integer bit_index);
        ctrl_bit = (bit_index == 0) ? sw_if_req : (bit_index == 1) ? sw_dp_req : bist_req;
    endfunction

    // A second CTRL write k cycles after a point a little before the done
    // pulse. Sets at or after the clear start another sequence, earlier ones
    // are absorbed, and the bit always clears in the end.
    task automatic ctrl_rewrite(input integer bit_index, input integer k, output integer offset);
        integer n0;
        integer waited;
        integer expect_runs;
        begin
            n0 = sequences_of(bit_index);
            clear_cycle = 0;
            ctrl_write(bit_index);
            clear_cycle = -1;
            if (bit_index == 0)
                @(negedge fifo_core_rst_n);
            else if (bit_index == 1)
                wait (sweep_active && sweep_index == 10'd1010);
            else
                @(posedge bist_run);
            repeat (k) @(posedge core_clk);
            ctrl_write(bit_index);
            waited = 0;
            while ((ctrl_bit(bit_index) || !ports_open) && waited < 20000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            repeat (50) @(posedge core_clk);
            offset = set_cycle - clear_cycle;
            expect_runs = (offset >= 0) ? 2 : 1;
            if (clear_cycle < 0 || ctrl_bit(bit_index) || sequences_of(bit_index) - n0 != expect_runs) begin
                $display("ERROR: CTRL[%0d] set %0d cycles after its clear: %0d sequences, bit %0d",
                         bit_index, offset, sequences_of(bit_index) - n0, ctrl_bit(bit_index));
                errors = errors + 1;
                ctrl_model = 0;
                sw_if_req <= 0;
                sw_dp_req <= 0;
                bist_req <= 0;
                wait_open(20000, waited);
                ctrl_model = 1;
            end
        end
    endtask

    task automatic result(input string name, input integer start_errors);
        begin
            if (errors == start_errors) begin
                passed = passed + 1;
                $display("PASS %s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %s", name);
            end
        end
    endtask

    task automatic wait_open(input integer limit, output integer cycles);
        begin
            cycles = 0;
            while (!ports_open && cycles < limit) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            repeat (2) @(posedge core_clk);
        end
    endtask

    // One software sequence: request, wait for the end, drop the request
    task automatic run_sequence(input bit do_if, input bit do_dp, input bit do_bist, input integer offset);
        integer t;
        integer a0;
        integer i0;
        integer d0;
        integer s0;
        integer w0;
        begin
            a0 = aborts;
            i0 = if_dones;
            d0 = dp_dones;
            s0 = sweeps;
            repeat (offset) @(posedge core_clk);
            ctrl_set <= {do_bist, do_dp, do_if};
            @(posedge core_clk);
            ctrl_set <= 0;
            @(posedge core_clk);
            @(posedge core_clk);
            if (ports_open) begin
                $display("ERROR: request not taken");
                errors = errors + 1;
            end
            wait_open(20000, t);
            repeat (3) @(posedge core_clk);
            if (sw_if_req || sw_dp_req || bist_req) begin
                $display("ERROR: CTRL bit still set after the sequence");
                errors = errors + 1;
            end
            if (!ports_open) begin
                $display("ERROR: sequence did not end");
                errors = errors + 1;
            end
            if (aborts - a0 != 1) begin
                $display("ERROR: %0d abort pulses", aborts - a0);
                errors = errors + 1;
            end
            if (if_dones - i0 != do_if || dp_dones - d0 != do_dp) begin
                $display("ERROR: done pulses if %0d dp %0d", if_dones - i0, dp_dones - d0);
                errors = errors + 1;
            end
            if ((do_dp || do_bist) && (sweeps - s0 != 1 || last_sweep_len != 1024 || last_sweep_tables != do_bist)) begin
                $display("ERROR: sweep count %0d length %0d tables %0d", sweeps - s0, last_sweep_len, last_sweep_tables);
                errors = errors + 1;
            end
            if (!(do_dp || do_bist) && sweeps != s0) begin
                $display("ERROR: sweep after an interface reset");
                errors = errors + 1;
            end
            // First access after the reset: traffic runs at once and is checked
            w0 = in_words;
            repeat (200) @(posedge core_clk);
            if (in_words == w0) begin
                $display("ERROR: no traffic after the sequence");
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        #(20_000_000_000);
        $display("ERROR: bench timed out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    integer e0;
    integer t;
    integer k;

    initial begin
        // Chip reset: 100 ns from power-up
        e0 = errors;
        #(1000);
        rst_n = 0;
        #(90000);
        if (core_rst_n || dp_rst_n || if_rst_n || fifo_core_rst_n || fifo_if_rst_n || !ports_close_if) begin
            $display("ERROR: not every reset asserted during rst_n: %b", {core_rst_n, dp_rst_n, if_rst_n, fifo_core_rst_n, fifo_if_rst_n, ports_close_if});
            errors = errors + 1;
        end
        #(10000);
        rst_n = 1;
        checking = 1;
        wait_open(2000, t);
        $display("ports open %0d core cycles after rst_n rose", t);
        if (t > 1200 || sweeps != 1 || last_sweep_len != 1024 || !last_sweep_tables) begin
            $display("ERROR: chip reset: open after %0d cycles, %0d sweeps of %0d, tables %0d", t, sweeps, last_sweep_len, last_sweep_tables);
            errors = errors + 1;
        end
        if (aborts != 0) begin
            $display("ERROR: abort after a chip reset");
            errors = errors + 1;
        end
        repeat (200) @(posedge core_clk);
        result("chip reset", e0);

        e0 = errors;
        run_sequence(1, 0, 0, 0);
        result("interface reset alone", e0);

        e0 = errors;
        run_sequence(0, 1, 0, 0);
        result("datapath reset alone", e0);

        e0 = errors;
        run_sequence(1, 1, 0, 0);
        result("interface and datapath reset together", e0);

        e0 = errors;
        run_sequence(0, 0, 1, 0);
        result("BIST hand-over", e0);

        e0 = errors;
        run_sequence(1, 1, 1, 0);
        result("all requests together", e0);

        // CTRL written again while the sequence runs: no second sequence
        e0 = errors;
        ctrl_write(0);
        wait (!ports_open);
        repeat (20) @(posedge core_clk);
        ctrl_write(0);
        wait_open(5000, t);
        repeat (100) @(posedge core_clk);
        if (!ports_open || sw_if_req) begin
            $display("ERROR: a request written again during its sequence started a second one");
            errors = errors + 1;
        end
        repeat (10) @(posedge core_clk);
        result("request written again during its sequence taken once", e0);

        // Every core cycle of a stretch of FIFO transfers, at full traffic
        e0 = errors;
        traffic_pct = 100;
        for (k = 0; k < 24; k = k + 1)
            run_sequence(1, 0, 0, k % 7);
        for (k = 0; k < 24; k = k + 1)
            run_sequence(0, 1, 0, k % 5);
        traffic_pct = 60;
        result("requests at every cycle of FIFO transfers", e0);

        // Random mix from random traffic states
        e0 = errors;
        for (k = 0; k < 20; k = k + 1) begin
            traffic_pct = $urandom_range(10, 100);
            bist_time = $urandom_range(1, 400);
            t = $urandom_range(1, 7);
            run_sequence(t[0], t[1], t[2], $urandom_range(40));
        end
        traffic_pct = 60;
        result("random requests", e0);

        // Chip reset in the middle of a sequence
        e0 = errors;
        checking = 0;
        ctrl_write(1);
        repeat (40) @(posedge core_clk);
        rst_n = 0;
        #(100000);
        sw_dp_req <= 0;
        rst_n = 1;
        wait_open(2000, t);
        checking = 1;
        if (t > 1200) begin
            $display("ERROR: no open after a chip reset in a sequence");
            errors = errors + 1;
        end
        repeat (100) @(posedge core_clk);
        result("chip reset during a sequence", e0);

        // CTRL written again around the done pulse
        e0 = errors;
        for (k = 0; k < 3; k = k + 1) begin
            integer first;
            integer last;
            integer offset;
            integer in_done_cycle;
            first = 1000;
            last = -1000;
            in_done_cycle = 0;
            for (t = 0; t < 24 || (in_done_cycle == 0 && t < 96); t = t + 1) begin
                ctrl_rewrite(k, (k == 0) ? 8 + t % 24 : (k == 1) ? t % 24 : bist_time - 12 + t % 24, offset);
                if (offset < first)
                    first = offset;
                if (offset > last)
                    last = offset;
                if (offset == 0)
                    in_done_cycle = in_done_cycle + 1;
            end
            $display("CTRL[%0d] written again from %0d to %0d cycles after its clear, %0d times in its cycle",
                     k, first, last, in_done_cycle);
            if (first > -2 || last < 2 || in_done_cycle == 0) begin
                $display("ERROR: CTRL[%0d] window misses the clear", k);
                errors = errors + 1;
            end
        end
        result("CTRL written again around the done pulse", e0);

        $display("shortest resets seen: dp_rst_n %0d, if_rst_n %0d, FIFO %0d core cycles", min_dp_low, min_if_low, min_fifo_low);
        if (min_dp_low < 16 || min_if_low < 16 || min_fifo_low < 16) begin
            $display("ERROR: a reset shorter than 16 core cycles");
            failed = failed + 1;
        end

        // Test mode: resets follow rst_n, requests are ignored
        e0 = errors;
        checking = 0;
        test_mode = 1;
        #(1000);
        sw_if_req <= 1;
        sw_dp_req <= 1;
        repeat (100) @(posedge core_clk);
        if (!ports_open || !if_rst_n || !dp_rst_n) begin
            $display("ERROR: software reset ran in test mode");
            errors = errors + 1;
        end
        rst_n = 0;
        #(1000);
        if (core_rst_n || dp_rst_n || if_rst_n || fifo_core_rst_n || fifo_if_rst_n) begin
            $display("ERROR: resets do not follow rst_n in test mode");
            errors = errors + 1;
        end
        rst_n = 1;
        #(1000);
        if (!core_rst_n || !dp_rst_n || !if_rst_n || !fifo_core_rst_n || !fifo_if_rst_n) begin
            $display("ERROR: resets not released with rst_n in test mode");
            errors = errors + 1;
        end
        result("test mode", e0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
