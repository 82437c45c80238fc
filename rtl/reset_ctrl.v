// Reset controller: chip reset, the software reset sequence, BIST hand-over and the init sweep.
// rst_n asserts every reset at once and each domain releases it through its
// own synchronizer. A software reset or BIST first closes the ports and waits
// for them, then holds the chosen domain and both halves of every staging FIFO
// for 16 core cycles, releases them, pulses the aborts, sweeps where needed and
// reopens. In test mode each reset follows rst_n and requests are ignored.
module reset_ctrl (
    input         core_clk,
    input         if_clk,
    input         rst_n,
    input         test_mode,

    input         sw_if_req,
    input         sw_dp_req,
    input         bist_req,
    input         bist_done,
    input  [3:0]  port_closed,

    output        core_rst_n,
    output        dp_rst_n,
    output        if_rst_n,
    output        if_chip_rst_n,
    output        fifo_core_rst_n,
    output        fifo_if_rst_n,

    output        ports_close_if,
    output        ports_open,
    output        seq_busy,
    output        sweep_active,
    output [8:0]  sweep_copy,
    output [9:0]  sweep_index,
    output        sweep_tables,
    output        table_hold,
    output        abort_frame_in,
    output        abort_cell_in,
    output        abort_frame_out,
    output        abort_cell_out,
    output        sw_if_done,
    output        sw_dp_done,
    output        bist_run
);

    localparam [2:0] S_INIT = 3'd0;
    localparam [2:0] S_OPEN = 3'd1;
    localparam [2:0] S_CLOSE = 3'd2;
    localparam [2:0] S_PREHOLD = 3'd3;
    localparam [2:0] S_HOLD = 3'd4;
    localparam [2:0] S_BIST = 3'd5;
    localparam [2:0] S_RELEASE = 3'd6;
    localparam [2:0] S_SWEEP = 3'd7;

    // Hold and close requests from the sequence below
    reg hold_if;
    reg hold_dp;
    reg hold_fifo;
    reg close_core;

    // Each synchronizer is cleared by rst_n or by its hold. The hold is masked
    // in test mode so that shifting the hold flops never resets a domain.
    wire core_clear_n = rst_n;
    wire dp_clear_n = rst_n & (test_mode | ~hold_dp);
    wire fifo_clear_n = rst_n & (test_mode | ~hold_fifo);
    wire if_clear_n = rst_n & (test_mode | ~hold_if);

    wire core_sync_n;
    wire dp_sync_n;
    wire fifo_core_sync_n;
    wire if_sync_n;
    wire fifo_if_sync_n;

    sync_2ff u_core_sync (
        .clk(core_clk),
        .rst_n(core_clear_n),
        .d(1'b1),
        .q(core_sync_n)
    );

    sync_2ff u_dp_sync (
        .clk(core_clk),
        .rst_n(dp_clear_n),
        .d(1'b1),
        .q(dp_sync_n)
    );

    sync_2ff u_fifo_core_sync (
        .clk(core_clk),
        .rst_n(fifo_clear_n),
        .d(1'b1),
        .q(fifo_core_sync_n)
    );

    sync_2ff u_if_sync (
        .clk(if_clk),
        .rst_n(if_clear_n),
        .d(1'b1),
        .q(if_sync_n)
    );

    // Interface-domain copy of rst_n alone, for the port state that the
    // ATM layer sees and a software reset keeps
    wire if_chip_sync_n;

    sync_2ff u_if_chip_sync (
        .clk(if_clk),
        .rst_n(rst_n),
        .d(1'b1),
        .q(if_chip_sync_n)
    );

    sync_2ff u_fifo_if_sync (
        .clk(if_clk),
        .rst_n(fifo_clear_n),
        .d(1'b1),
        .q(fifo_if_sync_n)
    );

    // Test-mode muxes after the synchronizers
    assign core_rst_n = test_mode ? rst_n : core_sync_n;
    assign dp_rst_n = test_mode ? rst_n : dp_sync_n;
    assign fifo_core_rst_n = test_mode ? rst_n : fifo_core_sync_n;
    assign if_rst_n = test_mode ? rst_n : if_sync_n;
    assign if_chip_rst_n = test_mode ? rst_n : if_chip_sync_n;
    assign fifo_if_rst_n = test_mode ? rst_n : fifo_if_sync_n;

    // Close request into the interface domain; it reads 1 while that domain is in reset
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_close_sync (
        .clk(if_clk),
        .rst_n(if_rst_n),
        .d(close_core),
        .q(ports_close_if)
    );

    // Port and interface-side status into the core domain
    wire [3:0] closed_seen;
    wire       if_side_up;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_closed_sync
            sync_2ff u_sync (
                .clk(core_clk),
                .rst_n(core_rst_n),
                .d(port_closed[i]),
                .q(closed_seen[i])
            );
        end
    endgenerate

    sync_2ff u_if_up_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(if_rst_n & fifo_if_rst_n),
        .q(if_side_up)
    );

    wire all_closed = &closed_seen;

    // Requests are levels, each taken once. A request is re-armed when it falls and also
    // after its own done pulse, because a CTRL bit set again in the done cycle stays set
    // and must run its sequence once more.
    reg  if_armed;
    reg  dp_armed;
    reg  bist_armed;

    wire if_pending = sw_if_req & if_armed & ~test_mode;
    wire dp_pending = sw_dp_req & dp_armed & ~test_mode;
    wire bist_pending = bist_req & bist_armed & ~test_mode;

    reg        take_if;
    reg        take_dp;
    reg        take_bist;
    reg  [2:0] state;
    reg  [4:0] count;
    reg  [9:0] index;
    reg        sweeping;
    reg        tables;
    reg        hold_tables;
    reg        abort;
    reg        if_done;
    reg        dp_done;
    reg        bist_on;

    wire dp_side = take_dp | take_bist;
    wire bist_end = (state == S_BIST) & bist_done;
    wire released = fifo_core_sync_n & dp_sync_n & if_side_up;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_if <= 1'b0;
            hold_dp <= 1'b0;
            hold_fifo <= 1'b0;
            close_core <= 1'b1;
            if_armed <= 1'b0;
            dp_armed <= 1'b0;
            bist_armed <= 1'b0;
            take_if <= 1'b0;
            take_dp <= 1'b0;
            take_bist <= 1'b0;
            state <= S_INIT;
            count <= 5'd0;
            index <= 10'd0;
            tables <= 1'b0;
            hold_tables <= 1'b0;
            abort <= 1'b0;
            if_done <= 1'b0;
            dp_done <= 1'b0;
            bist_on <= 1'b0;
        end else begin
            abort <= 1'b0;
            if_done <= 1'b0;
            dp_done <= 1'b0;

            if (~sw_if_req | if_done)
                if_armed <= 1'b1;
            if (~sw_dp_req | dp_done)
                dp_armed <= 1'b1;
            if (~bist_req | bist_end)
                bist_armed <= 1'b1;

            case (state)
                // Chip reset: wait for every domain to leave reset, then sweep
                S_INIT: begin
                    if (released) begin
                        state <= S_SWEEP;
                        tables <= 1'b1;
                        index <= 10'd0;
                    end
                end

                S_OPEN: begin
                    if (if_pending | dp_pending | bist_pending) begin
                        state <= S_CLOSE;
                        close_core <= 1'b1;
                        take_if <= if_pending;
                        take_dp <= dp_pending;
                        take_bist <= bist_pending;
                        if (if_pending)
                            if_armed <= 1'b0;
                        if (dp_pending)
                            dp_armed <= 1'b0;
                        if (bist_pending)
                            bist_armed <= 1'b0;
                        count <= 5'd0;
                    end
                end

                // The first 16 cycles let a stale port_closed from the last
                // reopening die out before it is believed. There is no time
                // limit here: a frame in flight must finish before the logic
                // behind its port is reset, and each port cuts a stalled
                // transfer after PORT_TIMEOUT cycles on its own.
                S_CLOSE: begin
                    if (count != 5'd16)
                        count <= count + 5'd1;
                    else if (all_closed) begin
                        state <= S_PREHOLD;
                        hold_tables <= dp_side;
                    end
                end

                // table_hold is up a cycle before dp_rst_n falls
                S_PREHOLD: begin
                    state <= S_HOLD;
                    hold_if <= take_if;
                    hold_dp <= dp_side;
                    hold_fifo <= 1'b1;
                    count <= 5'd0;
                end

                S_HOLD: begin
                    count <= count + 5'd1;
                    if (count == 5'd15) begin
                        if (take_bist) begin
                            state <= S_BIST;
                            bist_on <= 1'b1;
                        end else begin
                            state <= S_RELEASE;
                            hold_if <= 1'b0;
                            hold_dp <= 1'b0;
                            hold_fifo <= 1'b0;
                        end
                    end
                end

                S_BIST: begin
                    if (bist_end) begin
                        state <= S_RELEASE;
                        bist_on <= 1'b0;
                        hold_if <= 1'b0;
                        hold_dp <= 1'b0;
                        hold_fifo <= 1'b0;
                    end
                end

                // The synchronizers were cleared for at least 16 cycles, so
                // released cannot be a value left over from before the hold.
                S_RELEASE: begin
                    if (released) begin
                        hold_tables <= 1'b0;
                        abort <= 1'b1;
                        if (dp_side) begin
                            state <= S_SWEEP;
                                tables <= take_bist;
                            index <= 10'd0;
                        end else begin
                            state <= S_OPEN;
                            close_core <= 1'b0;
                            if_done <= take_if;
                            take_if <= 1'b0;
                        end
                    end
                end

                default: begin
                    index <= index + 10'd1;
                    if (index == 10'd1023) begin
                        state <= S_OPEN;
                        tables <= 1'b0;
                        close_core <= 1'b0;
                        if_done <= take_if;
                        dp_done <= take_dp;
                        take_if <= 1'b0;
                        take_dp <= 1'b0;
                        take_bist <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Sweep flag and its copies
    // Each unit that reads the sweep flag gets a copy of its own, which the placer
    // puts beside that unit, so the flag never crosses the die in the cycle that
    // uses it. The keep stops synthesis from merging the equal registers.
    wire sweep_start = released & ((state == S_INIT) | ((state == S_RELEASE) & dp_side));
    wire sweep_end = (state == S_SWEEP) & (index == 10'd1023);
    wire sweep_next = sweep_start | (sweeping & ~sweep_end);

    (* keep *)
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sweeping <= 1'b0;
        else
            sweeping <= sweep_next;
    end

    genvar unit;
    generate
        for (unit = 0; unit < 9; unit = unit + 1) begin : g_sweep_copy
            reg copy;

            (* keep *)
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    copy <= 1'b0;
                else
                    copy <= sweep_next;
            end

            assign sweep_copy[unit] = copy;
        end
    endgenerate

    assign ports_open = (state == S_OPEN);
    assign seq_busy = (state != S_OPEN);
    assign sweep_active = sweeping;
    assign sweep_index = index;
    assign sweep_tables = tables;
    assign table_hold = hold_tables;
    // The readers drop their unit in progress once the FIFOs are back. The writers are
    // held while the FIFOs' core sides are in reset instead, because a word they handed
    // over in that time would be lost, and a word handed over between the release and
    // a later pulse would leave part of a cell or frame in the FIFO.
    assign abort_frame_in = abort;
    assign abort_cell_in = abort;
    assign abort_frame_out = ~fifo_core_rst_n;
    assign abort_cell_out = ~fifo_core_rst_n;
    assign sw_if_done = if_done;
    assign sw_dp_done = dp_done;
    assign bist_run = bist_on;

endmodule
