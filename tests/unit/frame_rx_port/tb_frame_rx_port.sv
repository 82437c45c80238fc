// frame_rx_port with the frame-in FIFO, a POS-PHY controller model and a core reader.
`timescale 1ps/1ps
module tb_frame_rx_port;

    reg if_clk = 0;
    reg core_clk = 0;
    always #10000 if_clk = ~if_clk;
    always #5714 core_clk = ~core_clk;

    reg         if_rst_n = 0;
    reg         if_chip_rst_n = 0;
    reg         fifo_rst_n = 0;
    reg  [7:0]  frame_in_data = 0;
    reg         frame_in_sop = 0;
    reg         frame_in_eop = 0;
    reg         frame_in_err = 0;
    reg         frame_in_val = 0;
    wire        frame_in_enb;
    reg         ports_close_if = 1;
    reg  [15:0] port_timeout = 16'd40;
    wire        port_closed;

    wire        wr_valid;
    wire        wr_ready;
    wire [71:0] wr_data;
    wire [4:0]  wr_free;
    wire        rd_valid;
    reg         rd_ready = 0;
    wire [71:0] rd_data;
    wire [4:0]  rd_count;

    frame_rx_port dut (
        .if_clk(if_clk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .frame_in_data(frame_in_data),
        .frame_in_sop(frame_in_sop),
        .frame_in_eop(frame_in_eop),
        .frame_in_err(frame_in_err),
        .frame_in_val(frame_in_val),
        .frame_in_enb(frame_in_enb),
        .wr_valid(wr_valid),
        .wr_ready(wr_ready),
        .wr_data(wr_data),
        .wr_free(wr_free),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .port_closed(port_closed)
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

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;

    // Expected frames as byte strings; err and cut frames end with error
    typedef struct {
        logic [7:0] bytes[$];
        bit         start;
        bit         error;
    } frame_t;

    frame_t expected[$];
    integer frames_seen = 0;

    // Controller model: a byte per edge while enb was seen high, then at most
    // four more after it was seen low
    integer skid = 0;
    bit     enb_seen = 0;
    integer idle_pct = 0;

    task automatic drive_byte(input logic [7:0] data, input bit sop, input bit eop, input bit err);
        begin
            // Wait for permission, with idle cycles now and then
            forever begin
                @(posedge if_clk);
                enb_seen = frame_in_enb;
                if (enb_seen)
                    skid = 4;
                if ((enb_seen || skid > 0) && $urandom_range(99) >= idle_pct)
                    break;
                frame_in_val <= 0;
            end
            if (!enb_seen && skid > 0)
                skid = skid - 1;
            frame_in_val <= 1;
            frame_in_data <= data;
            frame_in_sop <= sop;
            frame_in_eop <= eop;
            frame_in_err <= err;
        end
    endtask

    task automatic end_drive;
        begin
            @(posedge if_clk);
            enb_seen = frame_in_enb;
            if (enb_seen)
                skid = 4;
            frame_in_val <= 0;
            frame_in_sop <= 0;
            frame_in_eop <= 0;
        end
    endtask

    task automatic send_frame(input integer length, input bit err, input bit sop, input bit record);
        frame_t f;
        integer k;
        logic [7:0] b;
        begin
            f.start = sop;
            f.error = err;
            for (k = 0; k < length; k = k + 1) begin
                b = $urandom;
                f.bytes.push_back(b);
                drive_byte(b, sop && (k == 0), k == length - 1, err && (k == length - 1));
            end
            if (record)
                expected.push_back(f);
        end
    endtask

    // Core reader: rebuilds frames from words and compares them
    integer read_pct = 100;
    logic [7:0] got[$];
    bit     got_start;
    bit     in_word_frame = 0;

    always @(posedge core_clk) begin
        if (rd_valid && rd_ready) begin
            integer c;
            integer k;
            c = rd_data[70:67];
            if (rd_data[71] !== 1'b0 || c < 1 || c > 8 || (rd_data[66] && !rd_data[65])) begin
                $display("ERROR: bad word %h", rd_data);
                errors = errors + 1;
            end
            if (!in_word_frame) begin
                got.delete();
                got_start = rd_data[64];
                in_word_frame = 1;
            end else if (rd_data[64]) begin
                $display("ERROR: start word inside a frame");
                errors = errors + 1;
            end
            for (k = 0; k < c; k = k + 1)
                got.push_back(rd_data[63 - 8*k -: 8]);
            if (rd_data[65]) begin
                in_word_frame = 0;
                frames_seen = frames_seen + 1;
                if (expected.size() == 0) begin
                    $display("ERROR: frame of %0d bytes not sent", got.size());
                    errors = errors + 1;
                end else begin
                    frame_t f;
                    f = expected.pop_front();
                    if (got_start !== f.start || rd_data[66] !== f.error) begin
                        $display("ERROR: flags start %0d error %0d, expected %0d %0d",
                                 got_start, rd_data[66], f.start, f.error);
                        errors = errors + 1;
                    end
                    // A cut frame only has to match as far as it went
                    if (f.error) begin
                        if (got.size() < f.bytes.size()) begin
                            $display("ERROR: errored frame short, %0d of %0d bytes", got.size(), f.bytes.size());
                            errors = errors + 1;
                        end
                    end else if (got.size() != f.bytes.size()) begin
                        $display("ERROR: frame of %0d bytes, expected %0d", got.size(), f.bytes.size());
                        errors = errors + 1;
                    end
                    for (k = 0; k < f.bytes.size() && k < got.size(); k = k + 1)
                        if (got[k] !== f.bytes[k]) begin
                            $display("ERROR: byte %0d is %h, expected %h", k, got[k], f.bytes[k]);
                            errors = errors + 1;
                            break;
                        end
                end
            end
        end
        rd_ready <= ($urandom_range(99) < read_pct);
    end

    // Port closed means enb low
    always @(posedge if_clk)
        if (if_rst_n && port_closed && frame_in_enb) begin
            $display("ERROR: frame_in_enb high while closed");
            errors = errors + 1;
        end

    task automatic check(input string name, input integer start_errors);
        begin
            if (errors == start_errors && expected.size() == 0) begin
                passed = passed + 1;
                $display("PASS %s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %s (%0d frames not received)", name, expected.size());
            end
        end
    endtask

    task automatic settle;
        begin
            repeat (60) @(posedge if_clk);
        end
    endtask

    // Sequence model: flush the FIFO after the port closed, then reopen
    task automatic flush_and_open;
        begin
            fifo_rst_n = 0;
            expected.delete();
            in_word_frame = 0;
            repeat (4) @(posedge if_clk);
            fifo_rst_n = 1;
            repeat (2) @(posedge if_clk);
            ports_close_if <= 0;
            repeat (4) @(posedge if_clk);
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

    integer e0;
    integer cut_first;
    integer cut_last;
    integer n;
    integer t;

    // Watchdog
    initial begin
        #(5_000_000_000);
        $display("ERROR: bench timed out, %0d frames seen, %0d expected, enb %0d closed %0d state %0d wr_free %0d", frames_seen, expected.size(), frame_in_enb, port_closed, dut.state, wr_free);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        repeat (3) @(posedge if_clk);
        if_chip_rst_n = 1;
        if_rst_n = 1;
        fifo_rst_n = 1;
        repeat (3) @(posedge if_clk);
        ports_close_if <= 0;
        repeat (4) @(posedge if_clk);

        // Random lengths, fast reader
        e0 = errors;
        read_pct = 100;
        idle_pct = 10;
        for (n = 0; n < 300; n = n + 1)
            send_frame($urandom_range(1, 120), ($urandom_range(9) == 0), 1, 1);
        end_drive();
        settle();
        check("random frames, fast reader", e0);

        // Slow reader, back-to-back bytes: enb and skid must protect the FIFO
        e0 = errors;
        read_pct = 3;
        idle_pct = 0;
        for (n = 0; n < 200; n = n + 1)
            send_frame($urandom_range(1, 40), 0, 1, 1);
        end_drive();
        read_pct = 100;
        repeat (400) @(posedge if_clk);
        check("slow reader with skid bytes", e0);

        // Shortest frames back to back use a word per byte
        e0 = errors;
        read_pct = 20;
        for (n = 0; n < 200; n = n + 1)
            send_frame(1, 0, 1, 1);
        end_drive();
        read_pct = 100;
        settle();
        check("one-byte frames", e0);

        // Frames cut by a new sop end with error, at every length around a word
        e0 = errors;
        for (n = 1; n < 20; n = n + 1) begin
            frame_t f;
            integer k;
            logic [7:0] b;
            f.start = 1;
            f.error = 1;
            f.bytes.delete();
            for (k = 0; k < n; k = k + 1) begin
                b = $urandom;
                f.bytes.push_back(b);
                drive_byte(b, k == 0, 0, 0);
            end
            expected.push_back(f);
            send_frame(10, 0, 1, 1);
        end
        end_drive();
        settle();
        check("frames cut by sop", e0);

        // Bytes without sop cross as a frame without start
        e0 = errors;
        send_frame(13, 0, 0, 1);
        send_frame(9, 0, 1, 1);
        end_drive();
        settle();
        check("frame without sop", e0);

        // Close between frames: closes at once, enb low
        e0 = errors;
        ports_close_if <= 1;
        t = 0;
        while (!port_closed && t < 10) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (!port_closed) begin
            $display("ERROR: idle port did not close");
            errors = errors + 1;
        end
        flush_and_open();
        check("close when idle", e0);

        // Close in mid-frame with the FIFO full: the frame is taken to eop and dropped
        e0 = errors;
        read_pct = 0;
        idle_pct = 0;
        fork
            begin
                wait (frame_in_enb == 0);
                repeat (10) @(posedge if_clk);
                ports_close_if <= 1;
            end
        join_none
        send_frame(400, 0, 1, 0);
        end_drive();
        t = 0;
        while (!port_closed && t < 20) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (!port_closed) begin
            $display("ERROR: port did not close after the frame ended");
            errors = errors + 1;
        end
        repeat (10) @(posedge if_clk);
        if (frame_in_enb) begin
            $display("ERROR: enb high after closing");
            errors = errors + 1;
        end
        expected.delete();
        read_pct = 100;
        flush_and_open();
        check("close with a full FIFO", e0);

        // Close with a stalled controller: cut after port_timeout cycles
        e0 = errors;
        send_frame(20, 0, 1, 0);
        frame_in_val <= 0;
        @(posedge if_clk);
        ports_close_if <= 1;
        t = 0;
        while (!port_closed && t < 200) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (!port_closed || t < 40) begin
            $display("ERROR: stalled frame closed after %0d cycles, timeout 40", t);
            errors = errors + 1;
        end
        // Reopen in the middle of a frame: its bytes are ignored until sop
        expected.delete();
        flush_and_open();
        send_frame(30, 0, 0, 0);
        send_frame(17, 0, 1, 1);
        end_drive();
        settle();
        check("close with a stalled controller, reopen mid-frame", e0);

        // PORT_TIMEOUT change with skewed bits during a stalled close
        e0 = errors;
        @(negedge if_clk);
        port_timeout = TIMEOUT_OLD;
        repeat (8) @(posedge if_clk);
        cut_first = 65535;
        cut_last = 0;
        for (n = 0; n < 11; n = n + 1) begin
            send_frame(20, 0, 1, 0);
            frame_in_val <= 0;
            @(posedge if_clk);
            ports_close_if <= 1;
            t = 0;
            while (!port_closed && t < 400) begin
                @(posedge if_clk);
                t = t + 1;
                if (t == 24 + n)
                    skew_timeout();
            end
            cut_first = (t < cut_first) ? t : cut_first;
            cut_last = (t > cut_last) ? t : cut_last;
            if (t < TIMEOUT_NEW || t > TIMEOUT_OLD + 10) begin
                $display("ERROR: stalled frame cut after %0d cycles, limits %0d and %0d", t, TIMEOUT_OLD, TIMEOUT_NEW);
                errors = errors + 1;
            end
            @(negedge if_clk);
            port_timeout = TIMEOUT_OLD;
            repeat (8) @(posedge if_clk);
            expected.delete();
            flush_and_open();
        end
        @(negedge if_clk);
        port_timeout = 16'd40;
        repeat (8) @(posedge if_clk);
        send_frame(17, 0, 1, 1);
        end_drive();
        settle();
        $display("stalled closes cut after %0d to %0d cycles", cut_first, cut_last);
        check("PORT_TIMEOUT change with skewed bits never shortens a close", e0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
