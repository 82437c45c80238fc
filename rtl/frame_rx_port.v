// POS-PHY receive port: packs frame bytes into staging words for the frame-in FIFO.
// A word stays in the packing register until the byte after it arrives, so one
// edge never hands over more than one word and a frame cut by a new sop can
// still be closed with end and error. frame_in_enb stays high only while six
// more words fit, because with short frames every byte in flight can need a
// word of its own. On ports_close_if the frame in flight is finished, dropped
// when it finds no room or cut after port_timeout stalled cycles, and the port
// stays closed until ports_close_if falls, then waits for the next sop.
module frame_rx_port (
    input         if_clk,
    input         if_rst_n,
    input         if_chip_rst_n,

    input  [7:0]  frame_in_data,
    input         frame_in_sop,
    input         frame_in_eop,
    input         frame_in_err,
    input         frame_in_val,
    output        frame_in_enb,

    output        wr_valid,
    input         wr_ready,
    output [71:0] wr_data,
    input  [4:0]  wr_free,

    input         ports_close_if,
    input  [15:0] port_timeout,
    output        port_closed
);

    localparam [1:0] OPEN = 2'd0;
    localparam [1:0] CLOSING = 2'd1;
    localparam [1:0] CLOSED = 2'd2;

    localparam [4:0] ENB_WORDS = 5'd6;

    // Static register crossing
    wire [15:0] timeout_limit;

    sync_word #(
        .WIDTH(16),
        .RESET_VALUE(16'd4096)
    ) u_timeout_sync (
        .clk(if_clk),
        .rst_n(if_chip_rst_n),
        .d(port_timeout),
        .q(timeout_limit)
    );

    reg  [1:0]  state;
    reg         hunt;
    reg         in_frame;
    reg         dropping;
    reg  [63:0] acc_data;
    reg  [3:0]  acc_count;
    reg         acc_start;
    reg         acc_done;
    reg         acc_err;
    reg         out_valid;
    reg  [71:0] out_word;
    reg  [15:0] stall_count;
    reg         enb;
    reg         closed;

    wire open_state = (state == OPEN);
    wire closing = (state == CLOSING);
    wire take = frame_in_val
              & ((open_state & ~(hunt & ~frame_in_sop)) | (closing & in_frame));

    wire push = out_valid & wr_ready;
    wire out_free = ~out_valid | wr_ready;

    // Byte lanes of the packing register with the current byte placed
    reg [63:0] merged;
    integer lane;

    always @* begin
        merged = acc_data;
        for (lane = 0; lane < 8; lane = lane + 1)
            if (acc_count[2:0] == lane[2:0])
                merged[63 - 8*lane -: 8] = frame_in_data;
    end

    // Next packing state and the word handed to the output register
    reg        move;
    reg [71:0] move_word;
    reg [63:0] acc_data_next;
    reg [3:0]  acc_count_next;
    reg        acc_start_next;
    reg        acc_done_next;
    reg        acc_err_next;
    reg        in_frame_next;
    reg        dropping_next;

    always @* begin
        move = 1'b0;
        move_word = {1'b0, acc_count, 1'b1, 1'b1, acc_start, acc_data};
        acc_data_next = acc_data;
        acc_count_next = acc_count;
        acc_start_next = acc_start;
        acc_done_next = acc_done;
        acc_err_next = acc_err;
        in_frame_next = in_frame;
        dropping_next = dropping;

        if (take & in_frame & ~frame_in_sop) begin
            // Next byte of the frame
            if (frame_in_eop)
                in_frame_next = 1'b0;
            if (dropping) begin
                if (frame_in_eop)
                    dropping_next = 1'b0;
            end else if (acc_count == 4'd8) begin
                move = 1'b1;
                move_word = {1'b0, 4'd8, 1'b0, 1'b0, acc_start, acc_data};
                acc_data_next = {frame_in_data, 56'd0};
                acc_count_next = 4'd1;
                acc_start_next = 1'b0;
                acc_done_next = frame_in_eop;
                acc_err_next = frame_in_err;
                if (~out_free) begin
                    acc_count_next = 4'd0;
                    acc_done_next = 1'b0;
                    dropping_next = ~frame_in_eop;
                end
            end else begin
                acc_data_next = merged;
                acc_count_next = acc_count + 4'd1;
                acc_done_next = frame_in_eop;
                acc_err_next = frame_in_err;
            end
        end else if (take) begin
            // sop, or a byte outside a frame: the packed word goes out closed,
            // with error unless its frame had ended normally
            if (acc_count != 4'd0) begin
                move = 1'b1;
                move_word = {1'b0, acc_count, ~acc_done | acc_err, 1'b1, acc_start, acc_data};
            end
            dropping_next = 1'b0;
            if (closing) begin
                in_frame_next = 1'b0;
                acc_count_next = 4'd0;
                acc_done_next = 1'b0;
            end else begin
                in_frame_next = ~frame_in_eop;
                acc_data_next = {frame_in_data, 56'd0};
                acc_count_next = 4'd1;
                acc_start_next = frame_in_sop;
                acc_done_next = frame_in_eop;
                acc_err_next = frame_in_err;
            end
        end else if (acc_done) begin
            move = 1'b1;
            move_word = {1'b0, acc_count, acc_err, 1'b1, acc_start, acc_data};
            acc_count_next = 4'd0;
            acc_done_next = 1'b0;
        end
    end

    // Port state
    wire       stall_out = closing & ~take & (stall_count == timeout_limit);
    reg  [1:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            OPEN:
                if (ports_close_if)
                    state_next = in_frame_next ? CLOSING : CLOSED;
            CLOSING:
                if (~in_frame_next | stall_out)
                    state_next = CLOSED;
            default:
                if (~ports_close_if)
                    state_next = OPEN;
        endcase
    end

    // Word budget for frame_in_enb
    wire [4:0] owed = {4'd0, out_valid} + {4'd0, (acc_count != 4'd0)};
    wire       room = (wr_free >= owed + ENB_WORDS);

    always @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            state <= CLOSED;
            hunt <= 1'b1;
            in_frame <= 1'b0;
            dropping <= 1'b0;
            acc_data <= 64'd0;
            acc_count <= 4'd0;
            acc_start <= 1'b0;
            acc_done <= 1'b0;
            acc_err <= 1'b0;
            out_valid <= 1'b0;
            out_word <= 72'd0;
            stall_count <= 16'd0;
            enb <= 1'b0;
            closed <= 1'b1;
        end else begin
            state <= state_next;
            closed <= (state_next == CLOSED);
            enb <= ((state_next == OPEN) & room) | (state_next == CLOSING);

            if (state == CLOSED)
                hunt <= 1'b1;
            else if (take & frame_in_sop)
                hunt <= 1'b0;

            // Leaving nothing behind for the FIFO, which is flushed next
            if (state_next == CLOSED) begin
                in_frame <= 1'b0;
                dropping <= 1'b0;
                acc_count <= 4'd0;
                acc_done <= 1'b0;
                out_valid <= 1'b0;
            end else begin
                in_frame <= in_frame_next;
                dropping <= dropping_next;
                acc_data <= acc_data_next;
                acc_count <= acc_count_next;
                acc_start <= acc_start_next;
                acc_done <= acc_done_next;
                acc_err <= acc_err_next;
                if (move & out_free) begin
                    out_valid <= 1'b1;
                    out_word <= move_word;
                end else if (push) begin
                    out_valid <= 1'b0;
                end
            end

            // Stall timer while closing
            if (take | ~closing)
                stall_count <= 16'd0;
            else
                stall_count <= stall_count + 16'd1;
        end
    end

    assign frame_in_enb = enb;
    assign wr_valid = out_valid;
    assign wr_data = out_word;
    assign port_closed = closed;

endmodule
