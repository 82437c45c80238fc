// Unit bench for spi_regs driven through its SPI pins, with table_arbiter and the kit SRAM models
`timescale 1ns / 1ps

module tb_spi_regs;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5.714 clk = ~clk;

    // SPI master at the fastest allowed timing
    real half_period = 40.0;
    localparam real MISO_SETUP = 15.0;
    localparam real MISO_HOLD = 10.0;

    reg spi_sck = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_oe;
    wire irq_n_oe;

    // reset_ctrl side
    reg        sw_if_done = 1'b0;
    reg        sw_dp_done = 1'b0;
    reg        ports_open = 1'b1;
    reg        seq_busy = 1'b0;
    reg        sweep_active = 1'b0;
    reg  [9:0] sweep_index = 10'd0;
    reg        sweep_tables = 1'b0;
    reg        table_hold = 1'b0;
    wire       sw_if_req;
    wire       sw_dp_req;
    wire       bist_req;

    wire [4:0]  phy_addr;
    wire [10:0] quota_f2a;
    wire [10:0] quota_a2f;
    wire        tick;
    wire [15:0] reasm_timeout;
    wire [15:0] port_timeout;

    reg  [10:0]  free_count = 11'd1024;
    reg  [16:0]  cnt_event = 17'd0;
    reg  [10:0]  result_fail = 11'd0;
    reg          result_done = 1'b0;
    reg  [120:0] result_addr = 121'd0;

    wire        spi_cm_req;
    wire        spi_cm_we;
    wire [8:0]  spi_cm_addr;
    wire [63:0] spi_cm_wdata;
    wire        spi_cm_gnt;
    wire        spi_cm_rvalid;
    wire [63:0] cm_rdata;
    wire        spi_dx_req;
    wire        spi_dx_we;
    wire [9:0]  spi_dx_addr;
    wire [15:0] spi_dx_wdata;
    wire        spi_dx_gnt;
    wire        spi_dx_rvalid;
    wire [15:0] dx_rdata;

    spi_regs dut (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_miso_oe(spi_miso_oe),
        .irq_n_oe(irq_n_oe),
        .sw_if_req(sw_if_req),
        .sw_dp_req(sw_dp_req),
        .bist_req(bist_req),
        .sw_if_done(sw_if_done),
        .sw_dp_done(sw_dp_done),
        .ports_open(ports_open),
        .seq_busy(seq_busy),
        .sweep_active(sweep_active),
        .phy_addr(phy_addr),
        .quota_f2a(quota_f2a),
        .quota_a2f(quota_a2f),
        .tick(tick),
        .reasm_timeout(reasm_timeout),
        .port_timeout(port_timeout),
        .free_count(free_count),
        .cnt_event(cnt_event),
        .result_fail(result_fail),
        .result_done(result_done),
        .result_addr(result_addr),
        .spi_cm_req(spi_cm_req),
        .spi_cm_we(spi_cm_we),
        .spi_cm_addr(spi_cm_addr),
        .spi_cm_wdata(spi_cm_wdata),
        .spi_cm_gnt(spi_cm_gnt),
        .spi_cm_rvalid(spi_cm_rvalid),
        .cm_rdata(cm_rdata),
        .spi_dx_req(spi_dx_req),
        .spi_dx_we(spi_dx_we),
        .spi_dx_addr(spi_dx_addr),
        .spi_dx_wdata(spi_dx_wdata),
        .spi_dx_gnt(spi_dx_gnt),
        .spi_dx_rvalid(spi_dx_rvalid),
        .dx_rdata(dx_rdata)
    );

    // Other table clients read at random to make the SPI client wait
    reg        ing_cm_req = 1'b0;
    reg  [8:0] ing_cm_addr = 9'd0;
    wire       ing_cm_gnt;
    reg        pol_cm_req = 1'b0;
    reg  [8:0] pol_cm_addr = 9'd0;
    wire       pol_cm_gnt;
    reg        ing_dx_req = 1'b0;
    reg  [9:0] ing_dx_addr = 10'd0;
    wire       ing_dx_gnt;
    wire [1:0] bist_err;
    int        background_rate = 0;

    table_arbiter u_tables (
        .clk(clk),
        .rst_n(rst_n),
        .mem_rst_n(rst_n),
        .table_hold(table_hold),
        .sweep_active(sweep_active),
        .sweep_index(sweep_index),
        .sweep_tables(sweep_tables),
        .ing_cm_req(ing_cm_req),
        .ing_cm_addr(ing_cm_addr),
        .ing_cm_gnt(ing_cm_gnt),
        .ing_cm_rvalid(),
        .ras_cm_req(1'b0),
        .ras_cm_addr(9'd0),
        .ras_cm_gnt(),
        .ras_cm_rvalid(),
        .pol_cm_req(pol_cm_req),
        .pol_cm_addr(pol_cm_addr),
        .pol_cm_gnt(pol_cm_gnt),
        .pol_cm_rvalid(),
        .spi_cm_req(spi_cm_req),
        .spi_cm_we(spi_cm_we),
        .spi_cm_addr(spi_cm_addr),
        .spi_cm_wdata(spi_cm_wdata),
        .spi_cm_gnt(spi_cm_gnt),
        .spi_cm_rvalid(spi_cm_rvalid),
        .cm_rdata(cm_rdata),
        .ing_dx_req(ing_dx_req),
        .ing_dx_addr(ing_dx_addr),
        .ing_dx_gnt(ing_dx_gnt),
        .ing_dx_rvalid(),
        .spi_dx_req(spi_dx_req),
        .spi_dx_we(spi_dx_we),
        .spi_dx_addr(spi_dx_addr),
        .spi_dx_wdata(spi_dx_wdata),
        .spi_dx_gnt(spi_dx_gnt),
        .spi_dx_rvalid(spi_dx_rvalid),
        .dx_rdata(dx_rdata),
        .bist_bus(16'd0),
        .bist_sel(2'd0),
        .bist_err(bist_err)
    );

    reg ing_cm_seen = 1'b0;
    reg pol_cm_seen = 1'b0;
    reg ing_dx_seen = 1'b0;

    always @(negedge clk) begin
        ing_cm_seen = ing_cm_gnt;
        pol_cm_seen = pol_cm_gnt;
        ing_dx_seen = ing_dx_gnt;
    end

    always @(posedge clk) begin
        #1;
        if (ing_cm_seen || !ing_cm_req) begin
            ing_cm_req = $urandom_range(99) < background_rate;
            ing_cm_addr = $urandom_range(511);
        end
        if (pol_cm_seen || !pol_cm_req) begin
            pol_cm_req = $urandom_range(99) < background_rate;
            pol_cm_addr = $urandom_range(511);
        end
        if (ing_dx_seen || !ing_dx_req) begin
            ing_dx_req = $urandom_range(99) < background_rate;
            ing_dx_addr = $urandom_range(1023);
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 30)
                $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // MISO must hold still from MISO_SETUP before each rising edge to MISO_HOLD after it
    int miso_timing_errors = 0;
    int miso_oe_errors = 0;

    task automatic spi_bits(input logic [31:0] out_bits, input int count, output logic [31:0] in_bits);
        logic early;
        in_bits = 32'd0;
        for (int i = count - 1; i >= 0; i--) begin
            spi_mosi = out_bits[i];
            #(half_period - MISO_SETUP);
            early = spi_miso;
            #(MISO_SETUP);
            spi_sck = 1'b1;
            in_bits[i] = spi_miso;
            if (spi_miso !== early)
                miso_timing_errors++;
            if (spi_miso_oe !== 1'b1)
                miso_oe_errors++;
            #(MISO_HOLD);
            if (spi_miso !== in_bits[i])
                miso_timing_errors++;
            #(half_period - MISO_HOLD);
            spi_sck = 1'b0;
        end
    endtask

    // Delay from each rising edge to the next MISO change
    realtime last_rise = 0;
    realtime miso_delay_min = 1.0e9;
    realtime miso_delay_max = 0;

    always @(posedge spi_sck)
        last_rise = $realtime;

    always @(spi_miso) begin
        if (!spi_cs_n && last_rise > 0) begin
            if ($realtime - last_rise < miso_delay_min)
                miso_delay_min = $realtime - last_rise;
            if ($realtime - last_rise > miso_delay_max)
                miso_delay_max = $realtime - last_rise;
        end
    end

    task automatic spi_write(input logic [6:0] address, input logic [31:0] words[$]);
        logic [31:0] ignored;
        spi_cs_n = 1'b0;
        #(half_period);
        spi_bits({24'd0, 1'b0, address}, 8, ignored);
        foreach (words[i])
            spi_bits(words[i], 32, ignored);
        #(half_period);
        spi_cs_n = 1'b1;
        #(2.0 * half_period + 1.0);
    endtask

    task automatic spi_read(input logic [6:0] address, input int count, output logic [31:0] words[$]);
        logic [31:0] value;
        words = {};
        spi_cs_n = 1'b0;
        #(half_period);
        spi_bits({24'd0, 1'b1, address}, 8, value);
        for (int i = 0; i < count; i++) begin
            spi_bits(32'd0, 32, value);
            words.push_back(value);
        end
        #(half_period);
        spi_cs_n = 1'b1;
        #(2.0 * half_period + 1.0);
    endtask

    task automatic write1(input logic [6:0] address, input logic [31:0] value);
        logic [31:0] words[$];
        words = {value};
        spi_write(address, words);
    endtask

    task automatic read1(input logic [6:0] address, output logic [31:0] value);
        logic [31:0] words[$];
        spi_read(address, 1, words);
        value = words[0];
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic pulse_event(input int n);
        @(posedge clk);
        #1;
        cnt_event[n] = 1'b1;
        @(posedge clk);
        #1;
        cnt_event[n] = 1'b0;
    endtask

    // Random counter events; totals kept per counter
    bit events_on = 0;
    longint event_total [0:16];

    always @(posedge clk) begin
        #1;
        if (events_on) begin
            for (int n = 0; n < 17; n++) begin
                cnt_event[n] = ($urandom_range(99) < 10 + 5 * (n % 4));
                if (cnt_event[n])
                    event_total[n]++;
            end
        end
    end

    // Tick intervals
    longint tick_last = 0;
    longint tick_interval = 0;
    longint now_cycle = 0;

    always @(posedge clk) begin
        now_cycle++;
        if (tick) begin
            tick_interval = now_cycle - tick_last;
            tick_last = now_cycle;
        end
    end

    // Table contents at the macros
    function automatic logic [63:0] cm_cell(input int i);
        return u_tables.u_cm.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
    endfunction

    function automatic logic [15:0] dx_cell(input int i);
        return u_tables.u_dx.g_1024x16.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
    endfunction

    task automatic sweep(input bit tables);
        @(posedge clk);
        #1;
        sweep_tables = tables;
        sweep_active = 1'b1;
        for (int i = 0; i < 1024; i++) begin
            sweep_index = i[9:0];
            @(posedge clk);
            #1;
        end
        sweep_active = 1'b0;
        sweep_tables = 1'b0;
    endtask

    initial begin
        logic [31:0] words[$];
        logic [31:0] value;
        logic [31:0] expected[$];
        logic [63:0] cm_image [0:511];
        logic [15:0] dx_image [0:1023];
        longint read_total [0:16];
        int bad;

        for (int n = 0; n < 17; n++) begin
            event_total[n] = 0;
            read_total[n] = 0;
        end

        #3.3;
        cycles(5);
        rst_n = 1'b1;
        cycles(5);

        // Chip reset: the sweep clears the tables while the registers stay readable
        fork
            sweep(1);
            begin
                spi_read(7'h00, 12, words);
            end
        join
        expected = {32'h5157_0100, 32'd0, 32'h0000_0005, 32'd31, 32'd0, 32'd0, 32'd255,
                    32'h0000_FFFF, 32'd464, 32'd560, 32'd1024, 32'd4096};
        for (int i = 0; i < 12; i++)
            check(words[i] === expected[i],
                  $sformatf("reset value at %02h: %h, expected %h", i, words[i], expected[i]));
        check(phy_addr == 5'd31 && quota_f2a == 11'd464 && quota_a2f == 11'd560 &&
              reasm_timeout == 16'hFFFF && port_timeout == 16'd4096, "reset values at the ports");
        check(!sw_if_req && !sw_dp_req && !bist_req && !irq_n_oe, "requests and interrupt idle after reset");

        spi_read(7'h10, 3, words);
        check(words[0] === 32'd0 && words[1] === 32'd0 && words[2] === 32'd0, "table registers reset");
        spi_read(7'h20, 17, words);
        bad = 0;
        foreach (words[i])
            if (words[i] !== 32'd0)
                bad++;
        check(bad == 0, "counters reset to zero");
        spi_read(7'h40, 12, words);
        bad = 0;
        foreach (words[i])
            if (words[i] !== 32'd0)
                bad++;
        check(bad == 0, "BIST result registers reset to zero");

        // Read/write registers through one burst, read-only ones ignore writes
        words = {32'hFFFF_FFE5, 32'd0, 32'hFFFF_FFFA, 32'h1234_0020, 32'hABCD_0777,
                 32'hFFFF_F123, 32'h0000_0456, 32'h0000_0777, 32'h5555_1357};
        spi_write(7'h03, words);
        write1(7'h00, 32'hFFFF_FFFF);
        write1(7'h02, 32'hFFFF_FFFF);
        spi_read(7'h00, 12, words);
        expected = {32'h5157_0100, 32'd0, 32'h0000_0001, 32'd5, 32'd0, 32'hA, 32'h0020,
                    32'h0777, 32'h0123, 32'h0456, 32'd1024, 32'h1357};
        for (int i = 0; i < 12; i++)
            check(words[i] === expected[i],
                  $sformatf("written value at %02h: %h, expected %h", i, words[i], expected[i]));
        check(phy_addr == 5'd5 && quota_f2a == 11'h123 && quota_a2f == 11'h456 &&
              reasm_timeout == 16'h0777 && port_timeout == 16'h1357, "written values at the ports");
        read1(7'h0C, value);
        check(value === 32'd0, "unused address reads zero");
        read1(7'h7F, value);
        check(value === 32'd0, "last address reads zero");

        // A transaction cut mid-word writes nothing
        spi_cs_n = 1'b0;
        #(half_period);
        spi_bits({24'd0, 8'h03}, 8, value);
        spi_bits(32'h0000_0007, 20, value);
        #(half_period);
        spi_cs_n = 1'b1;
        #(2.0 * half_period + 1.0);
        read1(7'h03, value);
        check(value === 32'd5, $sformatf("cut transaction changed PHY_ADDR to %0d", value));

        // Slower and uneven SPI clock
        half_period = 63.7;
        read1(7'h00, value);
        check(value === 32'h5157_0100, "ID at a slower SPI clock");
        half_period = 40.0;

        // Policer tick
        cycles(600);
        check(tick_interval == 33, $sformatf("tick every %0d cycles with PRESCALE 0x20", tick_interval));
        write1(7'h06, 32'd3);
        cycles(300);
        check(tick_interval == 16, $sformatf("tick every %0d cycles with PRESCALE 3", tick_interval));
        write1(7'h06, 32'd16);
        cycles(300);
        check(tick_interval == 17, $sformatf("tick every %0d cycles with PRESCALE 16", tick_interval));
        write1(7'h06, 32'd255);
        cycles(1200);
        check(tick_interval == 256, $sformatf("tick every %0d cycles with PRESCALE 255", tick_interval));

        // Counters under random events, read in bursts while they count
        events_on = 1;
        repeat (6) begin
            spi_read(7'h20, 17, words);
            foreach (words[i])
                read_total[i] += words[i];
        end
        events_on = 0;
        @(posedge clk);
        #2;
        cnt_event = 17'd0;
        cycles(4);
        spi_read(7'h20, 17, words);
        foreach (words[i])
            read_total[i] += words[i];
        bad = 0;
        for (int n = 0; n < 17; n++)
            if (read_total[n] != event_total[n] || event_total[n] == 0) begin
                bad++;
                $display("counter %0d read %0d of %0d events", n, read_total[n], event_total[n]);
            end
        check(bad == 0, "no counter event lost or counted twice");
        spi_read(7'h20, 17, words);
        bad = 0;
        foreach (words[i])
            if (words[i] !== 32'd0)
                bad++;
        check(bad == 0, "counters clear on read");

        // Saturation
        force dut.g_counter[3].count = 32'hFFFF_FFFD;
        cycles(1);
        release dut.g_counter[3].count;
        repeat (5)
            pulse_event(3);
        read1(7'h23, value);
        check(value === 32'hFFFF_FFFF, $sformatf("counter saturates: %h", value));
        read1(7'h23, value);
        check(value === 32'd0, "saturated counter clears on read");

        // IRQ_STATUS bits from the events
        write1(7'h04, 32'hF);
        for (int n = 0; n < 17; n++) begin
            logic [31:0] want;
            pulse_event(n);
            read1(7'h04, value);
            want = 32'd0;
            if (n inside {1, 2, 4, 5, [7:14]})
                want[2] = 1'b1;
            if (n == 13)
                want[3] = 1'b1;
            check(value === want, $sformatf("IRQ_STATUS %h after event %0d, expected %h", value, n, want));
            write1(7'h04, 32'hF);
        end
        read1(7'h20, value);

        // Mask, open-drain enable and write-one-to-clear
        write1(7'h05, 32'h4);
        cycles(3);
        check(!irq_n_oe, "no interrupt without status");
        pulse_event(0);
        cycles(3);
        check(!irq_n_oe, "FRAMES_IN does not interrupt");
        pulse_event(1);
        cycles(3);
        check(irq_n_oe, "masked drop event drives irq_n");
        @(posedge clk);
        #1;
        sw_if_done = 1'b1;
        @(posedge clk);
        #1;
        sw_if_done = 1'b0;
        write1(7'h04, 32'h1);
        read1(7'h04, value);
        check(value === 32'h4, $sformatf("writing 1 clears only its bit: %h", value));
        check(irq_n_oe, "irq_n stays low while a masked bit is set");
        write1(7'h04, 32'h4);
        cycles(3);
        check(!irq_n_oe, "irq_n released after the clear");
        write1(7'h05, 32'h0);
        spi_read(7'h20, 17, words);

        // CTRL requests and their ends
        write1(7'h01, 32'h1);
        check(sw_if_req, "CTRL[0] drives sw_if_req");
        write1(7'h01, 32'h0);
        check(sw_if_req, "writing 0 does not withdraw a request");
        @(posedge clk);
        #1;
        sw_if_done = 1'b1;
        @(posedge clk);
        #1;
        sw_if_done = 1'b0;
        cycles(2);
        check(!sw_if_req, "sw_if_done clears CTRL[0]");
        read1(7'h04, value);
        check(value[0], "reset done sets IRQ_STATUS[0]");
        write1(7'h04, 32'hF);

        write1(7'h01, 32'h2);
        check(sw_dp_req && !sw_if_req, "CTRL[1] drives sw_dp_req");
        @(posedge clk);
        #1;
        sw_dp_done = 1'b1;
        @(posedge clk);
        #1;
        sw_dp_done = 1'b0;
        cycles(2);
        check(!sw_dp_req, "sw_dp_done clears CTRL[1]");
        read1(7'h04, value);
        check(value === 32'h1, "datapath reset done sets IRQ_STATUS[0]");
        write1(7'h04, 32'hF);

        // BIST request and results
        write1(7'h01, 32'h4);
        check(bist_req, "CTRL[2] drives bist_req");
        ports_open = 1'b0;
        seq_busy = 1'b1;
        read1(7'h02, value);
        check(value === 32'h0A, $sformatf("STATUS during BIST: %h", value));
        result_fail = 11'b100_1000_0001;
        for (int n = 0; n < 11; n++)
            result_addr[11*n +: 11] = 11'(n * 97 + 5);
        @(posedge clk);
        #1;
        result_done = 1'b1;
        cycles(3);
        check(!bist_req, "result_done clears CTRL[2]");
        seq_busy = 1'b0;
        ports_open = 1'b1;
        read1(7'h02, value);
        check(value === 32'h31, $sformatf("STATUS after BIST: %h", value));
        read1(7'h04, value);
        check(value === 32'h2, "BIST end sets IRQ_STATUS[1]");
        write1(7'h04, 32'hF);
        spi_read(7'h40, 12, words);
        check(words[0] === 32'h0001_0481, $sformatf("BIST_RESULT %h", words[0]));
        for (int n = 0; n < 11; n++)
            check(words[n + 1] === 32'(n * 97 + 5),
                  $sformatf("BIST_FAIL_ADDR %0d: %h", n, words[n + 1]));

        // Connection map loaded in one burst while other clients read
        background_rate = 40;
        words = {32'd0, 32'd0};
        for (int i = 0; i < 512; i++) begin
            cm_image[i] = {$urandom, $urandom};
            words.push_back(cm_image[i][63:32]);
            words.push_back(cm_image[i][31:0]);
        end
        spi_write(7'h10, words);
        cycles(10);
        bad = 0;
        for (int i = 0; i < 512; i++)
            if (cm_cell(i) !== cm_image[i])
                bad++;
        check(bad == 0, $sformatf("%0d connection map entries wrong after the burst", bad));

        write1(7'h11, 32'd0);
        spi_read(7'h12, 1024, words);
        bad = 0;
        for (int i = 0; i < 512; i++)
            if ({words[2 * i], words[2 * i + 1]} !== cm_image[i])
                bad++;
        check(bad == 0, $sformatf("%0d connection map entries read back wrong", bad));

        // DLCI index, all 1024 entries
        words = {32'd1, 32'd0};
        for (int i = 0; i < 1024; i++) begin
            dx_image[i] = $urandom;
            words.push_back($urandom);
            words.push_back({$urandom, dx_image[i]});
        end
        spi_write(7'h10, words);
        cycles(10);
        bad = 0;
        for (int i = 0; i < 1024; i++)
            if (dx_cell(i) !== dx_image[i])
                bad++;
        check(bad == 0, $sformatf("%0d DLCI index entries wrong after the burst", bad));

        write1(7'h11, 32'd0);
        spi_read(7'h12, 2048, words);
        bad = 0;
        for (int i = 0; i < 1024; i++)
            if (words[2 * i] !== 32'd0 || words[2 * i + 1] !== {16'd0, dx_image[i]})
                bad++;
        check(bad == 0, $sformatf("%0d DLCI index entries read back wrong", bad));
        background_rate = 0;

        // Table access waits for a reset sequence; registers stay readable
        write1(7'h10, 32'd0);
        seq_busy = 1'b1;
        cm_image[9] = 64'h0123_4567_89AB_CDEF;
        words = {32'd9, cm_image[9][63:32], cm_image[9][31:0]};
        spi_write(7'h11, words);
        bad = 0;
        repeat (500) begin
            @(negedge clk);
            if (spi_cm_req || spi_dx_req)
                bad++;
        end
        check(bad == 0, "table request while seq_busy");
        read1(7'h02, value);
        check(value === 32'h73, $sformatf("STATUS shows the waiting access: %h", value));
        seq_busy = 1'b0;
        cycles(20);
        check(cm_cell(9) === cm_image[9], "waiting write done after seq_busy falls");
        spi_read(7'h12, 2, words);
        check({words[0], words[1]} === cm_image[10], "next entry read after the waiting write");
        read1(7'h02, value);
        check(value === 32'h31, $sformatf("STATUS after the wait: %h", value));

        // A HI written while a read waits is kept for the following LO
        sweep_active = 1'b1;
        write1(7'h11, 32'd20);
        write1(7'h12, 32'hCAFE_F00D);
        cycles(100);
        check(!spi_cm_req, "table request while sweep_active");
        sweep_active = 1'b0;
        cycles(20);
        write1(7'h13, 32'h1357_9BDF);
        cycles(10);
        check(cm_cell(20) === 64'hCAFE_F00D_1357_9BDF, $sformatf("entry 20 is %h", cm_cell(20)));

        // Datapath sweep leaves the tables
        sweep(0);
        bad = 0;
        for (int i = 0; i < 512; i++)
            if (i != 9 && i != 20 && cm_cell(i) !== cm_image[i])
                bad++;
        check(bad == 0, "datapath sweep changed the connection map");

        // One-word reads: the word after the last one is not taken
        spi_read(7'h20, 17, words);
        repeat (3)
            pulse_event(1);
        pulse_event(0);
        cycles(4);
        read1(7'h20, value);
        check(value === 32'd1, $sformatf("one-word read of FRAMES_IN: %0d", value));
        read1(7'h21, value);
        check(value === 32'd3, $sformatf("FRAME_ERR after a one-word read of FRAMES_IN: %0d", value));

        write1(7'h10, 32'd0);
        write1(7'h11, 32'd40);
        read1(7'h12, value);
        check(value === cm_image[40][63:32], $sformatf("one-word read of TBL_DATA_HI: %h", value));
        read1(7'h11, value);
        check(value === 32'd40, $sformatf("TBL_ADDR after a one-word read of TBL_DATA_HI: %0d", value));
        read1(7'h13, value);
        check(value === cm_image[40][31:0], $sformatf("one-word read of TBL_DATA_LO: %h", value));
        read1(7'h11, value);
        check(value === 32'd41, $sformatf("TBL_ADDR after a one-word read of TBL_DATA_LO: %0d", value));
        write1(7'h11, 32'd40);
        spi_read(7'h12, 4, words);
        check({words[0], words[1]} === cm_image[40] && {words[2], words[3]} === cm_image[41],
              $sformatf("burst read of entries 40 and 41: %h %h %h %h", words[0], words[1], words[2], words[3]));
        read1(7'h11, value);
        check(value === 32'd42, $sformatf("TBL_ADDR after a burst of two entries: %0d", value));

        // Events while a counter word waits for its first clock, and while it
        // shifts, are left for the next read
        spi_read(7'h20, 17, words);
        for (int first = 0; first < 2; first++) begin
            int counted;
            logic [31:0] left;
            counted = 0;
            repeat (3) begin
                pulse_event(1);
                counted++;
            end
            spi_cs_n = 1'b0;
            #(half_period);
            spi_bits({24'd0, 8'h80 | (first ? 8'h21 : 8'h20)}, 8, value);
            if (!first)
                spi_bits(32'd0, 32, value);
            repeat (4) begin
                pulse_event(1);
                counted++;
            end
            fork
                spi_bits(32'd0, 32, value);
                repeat (5) begin
                    cycles(4);
                    pulse_event(1);
                    counted++;
                end
            join
            #(half_period);
            spi_cs_n = 1'b1;
            #(2.0 * half_period + 1.0);
            read1(7'h21, left);
            check(value + left == counted,
                  $sformatf("FRAME_ERR read %0d and %0d left of %0d events (%0s word)", value, left, counted,
                            first ? "first" : "second"));
        end

        $display("MISO changes %.1f to %.1f ns after a rising edge of spi_sck",
                 miso_delay_min, miso_delay_max);
        check(miso_timing_errors == 0, $sformatf("%0d MISO changes near a rising edge", miso_timing_errors));
        check(miso_oe_errors == 0, $sformatf("%0d bits without spi_miso_oe", miso_oe_errors));
        check(spi_miso_oe == 1'b0, "spi_miso_oe low while deselected");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
