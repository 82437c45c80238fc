// frame_tx_port with the frame-out FIFO, a core writer and a POS-PHY controller model.
`timescale 1ps/1ps
module tb_frame_tx_port;

    reg if_clk = 0;
    reg core_clk = 0;
    always #10000 if_clk = ~if_clk;
    always #5714 core_clk = ~core_clk;

    reg         if_rst_n = 0;
    reg         if_chip_rst_n = 0;
    reg         fifo_rst_n = 0;
    wire [7:0]  frame_out_data;
    wire        frame_out_sop;
    wire        frame_out_eop;
    wire        frame_out_err;
    wire        frame_out_val;
    reg         frame_out_enb = 0;
    reg         ports_close_if = 1;
    reg  [15:0] port_timeout = 16'd40;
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

    frame_tx_port dut (
        .if_clk(if_clk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .rd_valid(rd_valid),
        .rd_ready(rd_ready),
        .rd_data(rd_data),
        .rd_count(rd_count),
        .frame_out_data(frame_out_data),
        .frame_out_sop(frame_out_sop),
        .frame_out_eop(frame_out_eop),
        .frame_out_err(frame_out_err),
        .frame_out_val(frame_out_val),
        .frame_out_enb(frame_out_enb),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .port_closed(port_closed)
    );

    integer errors = 0;
    integer passed = 0;
    integer failed = 0;

    typedef struct {
        logic [7:0] bytes[$];
        bit         error;
    } frame_t;

    // Core writer: frames to words, written whenever the FIFO has room
    frame_t to_write[$];
    frame_t expected[$];
    integer write_pct = 100;

    task automatic queue_frame(input integer length, input bit err);
        frame_t f;
        integer k;
        begin
            f.error = err;
            for (k = 0; k < length; k = k + 1)
                f.bytes.push_back($urandom);
            to_write.push_back(f);
            expected.push_back(f);
        end
    endtask

    integer word_pos = 0;

    always @(posedge core_clk) begin
        if (wr_valid && wr_ready)
            wr_valid <= 0;
        if ((!wr_valid || wr_ready) && to_write.size() != 0 && $urandom_range(99) < write_pct) begin
            integer left;
            integer c;
            integer k;
            logic [63:0] d;
            left = to_write[0].bytes.size() - word_pos;
            c = (left > 8) ? 8 : left;
            d = 0;
            for (k = 0; k < c; k = k + 1)
                d[63 - 8*k -: 8] = to_write[0].bytes[word_pos + k];
            wr_data <= {1'b0, c[3:0], to_write[0].error && (left <= 8), left <= 8, word_pos == 0, d};
            wr_valid <= 1;
            if (left <= 8) begin
                word_pos = 0;
                void'(to_write.pop_front());
            end else begin
                word_pos = word_pos + 8;
            end
        end
    end

    // Controller: random enb, checks the byte stream against the frames
    integer enb_pct = 100;
    bit     enb_hist[0:2];
    logic [7:0] got[$];
    bit     in_frame = 0;
    integer frames_seen = 0;
    integer gaps = 0;
    bit     expect_cut = 0;

    always @(posedge if_clk) begin
        // A byte sampled now was started on enb seen two edges back
        if (frame_out_val && !enb_hist[1]) begin
            $display("ERROR: byte sent without enb");
            errors = errors + 1;
        end
        if (in_frame && !frame_out_val && enb_hist[1] && !port_closed) begin
            gaps = gaps + 1;
        end
        if (frame_out_val) begin
            if (frame_out_sop) begin
                if (in_frame) begin
                    $display("ERROR: sop inside a frame");
                    errors = errors + 1;
                end
                in_frame = 1;
                got.delete();
            end else if (!in_frame) begin
                $display("ERROR: byte outside a frame");
                errors = errors + 1;
            end
            got.push_back(frame_out_data);
            if (frame_out_err && !frame_out_eop) begin
                $display("ERROR: err without eop");
                errors = errors + 1;
            end
            if (frame_out_eop) begin
                frame_t f;
                integer k;
                in_frame = 0;
                frames_seen = frames_seen + 1;
                if (expected.size() == 0) begin
                    $display("ERROR: unexpected frame");
                    errors = errors + 1;
                end else begin
                    f = expected.pop_front();
                    if (expect_cut) begin
                        if (!frame_out_err) begin
                            $display("ERROR: cut frame without err");
                            errors = errors + 1;
                        end
                    end else begin
                        if (got.size() != f.bytes.size() || frame_out_err !== f.error) begin
                            $display("ERROR: frame %0d bytes err %0d, expected %0d err %0d",
                                     got.size(), frame_out_err, f.bytes.size(), f.error);
                            errors = errors + 1;
                        end
                        for (k = 0; k < got.size() && k < f.bytes.size(); k = k + 1)
                            if (got[k] !== f.bytes[k]) begin
                                $display("ERROR: byte %0d is %h, expected %h", k, got[k], f.bytes[k]);
                                errors = errors + 1;
                                break;
                            end
                    end
                end
            end
        end
        enb_hist[1] = enb_hist[0];
        enb_hist[0] = frame_out_enb;
        frame_out_enb <= ($urandom_range(99) < enb_pct);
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

    task automatic drain;
        integer t;
        begin
            t = 0;
            while ((expected.size() != 0 || to_write.size() != 0) && t < 200000) begin
                @(posedge if_clk);
                t = t + 1;
            end
            repeat (20) @(posedge if_clk);
        end
    endtask

    task automatic flush_and_open;
        begin
            fifo_rst_n = 0;
            to_write.delete();
            expected.delete();
            word_pos = 0;
            wr_valid <= 0;
            in_frame = 0;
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

    // First byte after a frame is cut while enb is low
    integer edge_count = 0;
    bit     await_closing = 0;
    bit     closing_seen = 0;
    integer closing_edge = 0;

    // The frame model pops the cut frame at this edge, so the next frames are
    // checked whole from the edge after
    always @(posedge if_clk) begin
        edge_count = edge_count + 1;
        if (closing_seen) begin
            closing_seen = 0;
            expect_cut = 0;
        end
        if (await_closing && frame_out_val) begin
            await_closing = 0;
            closing_seen = 1;
            closing_edge = edge_count;
            if (frame_out_data !== 8'h00 || frame_out_sop || !frame_out_eop || !frame_out_err) begin
                $display("ERROR: first byte after the cut is %h with sop %0d eop %0d err %0d",
                         frame_out_data, frame_out_sop, frame_out_eop, frame_out_err);
                errors = errors + 1;
                closing_edge = -1;
            end
        end
    end

    // Frame in flight cut while the controller holds enb low, so its closing
    // byte is owed
    task automatic cut_with_enb_low(input integer timeout);
        integer k;
        begin
            @(negedge if_clk);
            port_timeout = timeout;
            repeat (8) @(posedge if_clk);

            // Frame in flight, enb low after 24 bytes
            enb_pct = 100;
            queue_frame(60, 0);
            k = 0;
            while (!(in_frame && got.size() >= 24) && k < 500) begin
                @(posedge if_clk);
                k = k + 1;
            end
            enb_pct = 0;
            ports_close_if <= 1;
            k = 0;
            while (!port_closed && k < 400) begin
                @(posedge if_clk);
                k = k + 1;
            end
            if (!port_closed || k < timeout) begin
                $display("ERROR: stalled frame closed after %0d cycles, PORT_TIMEOUT %0d", k, timeout);
                errors = errors + 1;
            end
            repeat (4) @(posedge if_clk);
            if (!in_frame) begin
                $display("ERROR: cut frame ended while enb was low");
                errors = errors + 1;
            end
            $display("PORT_TIMEOUT %0d, frame cut after %0d bytes", timeout, got.size());
            expect_cut = 1;
            await_closing = 1;
        end
    endtask

    // Release the reset, reopen and queue a new frame, then raise enb. With
    // check_window set, the closing byte must come within 4 edges of the
    // release.
    task automatic release_and_reopen(input bit check_window);
        integer k;
        integer release_edge;
        begin
            #1000;
            if_rst_n = 1;
            fifo_rst_n = 1;
            release_edge = edge_count;

            // Reopen with a new frame in the FIFO, then enb returns
            repeat (2) @(posedge if_clk);
            ports_close_if <= 0;
            queue_frame(40, 0);
            repeat (20) @(posedge if_clk);
            enb_pct = 100;
            k = 0;
            while (in_frame && k < 100) begin
                @(posedge if_clk);
                k = k + 1;
            end
            expect_cut = 0;
            if (await_closing) begin
                $display("ERROR: no closing byte for the cut frame");
                errors = errors + 1;
                await_closing = 0;
            end else if (check_window && closing_edge >= 0) begin
                $display("closing byte %0d edges after the reset ended", closing_edge - release_edge);
                if (closing_edge <= release_edge || closing_edge > release_edge + 4) begin
                    $display("ERROR: closing byte outside the 4 edges after the reset");
                    errors = errors + 1;
                end
            end
            k = 0;
            while (expected.size() != 0 && k < 500) begin
                @(posedge if_clk);
                k = k + 1;
            end

            // Leave a clean controller model for the next round
            if (expected.size() != 0) begin
                $display("ERROR: %0d frames not received", expected.size());
                errors = errors + 1;
                expected.delete();
            end
            in_frame = 0;
        end
    endtask

    // Cut a frame while the controller holds enb low, reset as the reset
    // sequence does, reopen and queue a new frame, then raise enb. A datapath
    // reset flushes the FIFO alone. With enb_in_hold set, enb returns while
    // if_rst_n is still low.
    task automatic cut_then_reset(input integer timeout, input bit interface_reset, input bit enb_in_hold);
        begin
            cut_with_enb_low(timeout);

            // Reset hold with the FIFO flushed
            #1000;
            if (interface_reset)
                if_rst_n = 0;
            fifo_rst_n = 0;
            to_write.delete();
            word_pos = 0;
            wr_valid <= 0;
            repeat (4) @(posedge if_clk);
            if (enb_in_hold)
                enb_pct = 100;
            repeat (6) @(posedge if_clk);
            release_and_reopen(enb_in_hold);
        end
    endtask

    // Cut with enb low, let enb return while the port is still closed, and
    // assert if_rst_n offset ps after the edge that drives the closing byte.
    // That edge comes 2.5 cycles after the negedge that raises enb_pct, and
    // the controller samples the byte one cycle later.
    task automatic reset_on_closing_byte(input integer offset);
        bit on_pins;
        bit sampled;
        begin
            cut_with_enb_low(30);

            // enb back with the port closed
            @(negedge if_clk);
            enb_pct = 100;
            #(50000 + offset);

            // Check the reset point before using it
            on_pins = (offset > 0 && offset < 20000);
            sampled = (offset > 20000);
            if (frame_out_val !== on_pins || await_closing === sampled
                || (on_pins && (frame_out_data !== 8'h00 || !frame_out_eop || !frame_out_err))) begin
                $display("ERROR: reset at %0d ps finds frame_out_val %0d, closing byte sampled %0d",
                         offset, frame_out_val, !await_closing);
                errors = errors + 1;
            end

            // Interface reset hold with the FIFO flushed
            if_rst_n = 0;
            fifo_rst_n = 0;
            to_write.delete();
            word_pos = 0;
            wr_valid <= 0;
            repeat (10) @(posedge if_clk);
            release_and_reopen(!sampled);
        end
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
    integer reset_offsets[8] = '{-15000, -1000, 1, 6000, 13000, 19999, 21000, 35000};

    initial begin
        repeat (3) @(posedge if_clk);
        if_chip_rst_n = 1;
        if_rst_n = 1;
        fifo_rst_n = 1;
        repeat (3) @(posedge if_clk);
        ports_close_if <= 0;

        // Always-ready controller: frames leave with no gap inside a frame
        e0 = errors;
        enb_pct = 100;
        for (n = 0; n < 300; n = n + 1)
            queue_frame($urandom_range(1, 150), $urandom_range(9) == 0);
        drain();
        if (gaps != 0) begin
            $display("ERROR: %0d gaps inside frames", gaps);
            errors = errors + 1;
        end
        check("always-ready controller, no gaps", e0);

        // Random enb from the controller
        e0 = errors;
        gaps = 0;
        enb_pct = 60;
        for (n = 0; n < 300; n = n + 1)
            queue_frame($urandom_range(1, 100), 0);
        drain();
        if (gaps != 0) begin
            $display("ERROR: %0d gaps not caused by enb", gaps);
            errors = errors + 1;
        end
        check("random enb", e0);

        // Slow writer: a frame may only start once two words are in
        e0 = errors;
        enb_pct = 100;
        write_pct = 10;
        gaps = 0;
        for (n = 0; n < 100; n = n + 1)
            queue_frame($urandom_range(1, 16), 0);
        drain();
        write_pct = 100;
        check("short frames from a slow writer", e0);

        // Close when idle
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
        queue_frame(20, 0);
        repeat (100) @(posedge if_clk);
        if (frames_seen != 0 && in_frame) begin
            $display("ERROR: frame started while closed");
            errors = errors + 1;
        end
        flush_and_open();
        check("close when idle", e0);

        // Close while the core stalls mid-frame: cut with err on a last byte
        e0 = errors;
        write_pct = 100;
        queue_frame(400, 0);
        wait (frame_out_sop && frame_out_val);
        write_pct = 0;
        expect_cut = 1;
        ports_close_if <= 1;
        t = 0;
        while (!port_closed && t < 300) begin
            @(posedge if_clk);
            t = t + 1;
        end
        repeat (3) @(posedge if_clk);
        if (!port_closed || in_frame) begin
            $display("ERROR: stalled frame not cut (closed %0d)", port_closed);
            errors = errors + 1;
        end
        expect_cut = 0;
        write_pct = 100;
        flush_and_open();
        check("close with the core stalled, frame cut with err", e0);

        // Close while the controller holds enb low: the port closes after the
        // timeout, and the cut frame's closing byte goes out once enb returns
        e0 = errors;
        queue_frame(60, 0);
        wait (frame_out_sop && frame_out_val);
        enb_pct = 0;
        ports_close_if <= 1;
        t = 0;
        while (!port_closed && t < 300) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (!port_closed || t < 40) begin
            $display("ERROR: stalled frame closed after %0d cycles", t);
            errors = errors + 1;
        end
        expect_cut = 1;
        repeat (20) @(posedge if_clk);
        enb_pct = 100;
        t = 0;
        while (in_frame && t < 50) begin
            @(posedge if_clk);
            t = t + 1;
        end
        if (in_frame) begin
            $display("ERROR: cut frame never ended after enb returned");
            errors = errors + 1;
            in_frame = 0;
        end
        expect_cut = 0;
        flush_and_open();
        for (n = 0; n < 20; n = n + 1)
            queue_frame($urandom_range(1, 60), 0);
        drain();
        check("close with the controller stalled, closing byte after enb returns, then reopen", e0);

        // PORT_TIMEOUT change with skewed bits while the core stalls mid-frame
        e0 = errors;
        @(negedge if_clk);
        port_timeout = TIMEOUT_OLD;
        repeat (8) @(posedge if_clk);
        enb_pct = 100;
        cut_first = 65535;
        cut_last = 0;
        for (n = 0; n < 11; n = n + 1) begin
            write_pct = 100;
            queue_frame(400, 0);
            wait (frame_out_sop && frame_out_val);
            write_pct = 0;
            t = 0;
            while (t < 4) begin
                @(posedge if_clk);
                t = frame_out_val ? 0 : t + 1;
            end
            expect_cut = 1;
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
            repeat (3) @(posedge if_clk);
            expect_cut = 0;
            @(negedge if_clk);
            port_timeout = TIMEOUT_OLD;
            repeat (8) @(posedge if_clk);
            write_pct = 100;
            flush_and_open();
        end
        @(negedge if_clk);
        port_timeout = 16'd40;
        repeat (8) @(posedge if_clk);
        queue_frame(30, 0);
        drain();
        $display("stalled closes cut after %0d to %0d cycles", cut_first, cut_last);
        check("PORT_TIMEOUT change with skewed bits never shortens a close", e0);

        // Cut with enb low, then an interface reset
        e0 = errors;
        cut_then_reset(30, 1, 0);
        cut_then_reset($urandom_range(31, 199), 1, 0);
        cut_then_reset(200, 1, 0);
        check("frame cut with enb low, interface reset: closing byte before the next frame", e0);

        // Same with a datapath reset, so if_rst_n stays high
        e0 = errors;
        cut_then_reset(30, 0, 0);
        cut_then_reset($urandom_range(31, 199), 0, 0);
        cut_then_reset(200, 0, 0);
        check("frame cut with enb low, datapath reset: closing byte before the next frame", e0);

        // enb returns while if_rst_n is held low
        e0 = errors;
        cut_then_reset(30, 1, 1);
        cut_then_reset($urandom_range(31, 199), 1, 1);
        cut_then_reset(200, 1, 1);
        check("frame cut with enb low, enb back during the interface reset: closing byte first", e0);

        // Interface reset around the edge that drives the owed closing byte
        e0 = errors;
        for (n = 0; n < 8; n = n + 1) begin
            $display("interface reset %0d ps from the closing byte's edge", reset_offsets[n]);
            reset_on_closing_byte(reset_offsets[n]);
        end
        check("closing byte taken off the pins by an interface reset: sent again once, before the next frame", e0);

        @(negedge if_clk);
        port_timeout = 16'd40;
        repeat (8) @(posedge if_clk);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
