// POS-PHY transmit port: sends the frame-out FIFO words as bytes.
// A byte is started or continued only when frame_out_enb was high on the
// previous edge. A frame starts once its first two words, or its only word, are
// in the FIFO, so frame_egress has sixteen byte times to bring the next one.
// On ports_close_if the frame in flight is finished or, after port_timeout
// stalled cycles, cut with frame_out_err on a last byte if the controller takes
// one, and the port stays closed until ports_close_if falls.
module frame_tx_port (
    input         if_clk,
    input         if_rst_n,
    input         if_chip_rst_n,

    input         rd_valid,
    output        rd_ready,
    input  [71:0] rd_data,
    input  [4:0]  rd_count,

    output [7:0]  frame_out_data,
    output        frame_out_sop,
    output        frame_out_eop,
    output        frame_out_err,
    output        frame_out_val,
    input         frame_out_enb,

    input         ports_close_if,
    input  [15:0] port_timeout,
    output        port_closed
);

    localparam [1:0] OPEN = 2'd0;
    localparam [1:0] CLOSING = 2'd1;
    localparam [1:0] CLOSED = 2'd2;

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
    reg         enb_seen;
    reg         owe_end;
    reg         owed_out;
    reg         in_frame;
    reg  [2:0]  byte_index;
    reg  [15:0] stall_count;
    reg  [7:0]  data_q;
    reg         sop_q;
    reg         eop_q;
    reg         err_q;
    reg         val_q;
    reg         closed;

    // Head word fields
    wire [63:0] head_data = rd_data[63:0];
    wire        head_start = rd_data[64];
    wire        head_end = rd_data[65];
    wire        head_error = rd_data[66];
    wire [3:0]  head_count = rd_data[70:67];

    reg [7:0] head_byte;
    integer lane;

    always @* begin
        head_byte = head_data[63:56];
        for (lane = 1; lane < 8; lane = lane + 1)
            if (byte_index == lane[2:0])
                head_byte = head_data[63 - 8*lane -: 8];
    end

    wire open_state = (state == OPEN);
    wire closing = (state == CLOSING);
    wire last_of_word = ({1'b0, byte_index} + 4'd1 >= head_count);

    // Byte decisions for this edge
    wire start_ok = open_state & ~ports_close_if & ~in_frame & ~owe_end & rd_valid & head_start
                  & (head_end | (rd_count >= 5'd2));
    wire send_next = in_frame & rd_valid;
    wire send = enb_seen & (start_ok | send_next);
    wire drop_head = ~in_frame & rd_valid & ~head_start & open_state;
    wire word_done = send & last_of_word;
    wire frame_done = word_done & head_end;

    // Closing: a stalled frame is cut after port_timeout cycles
    wire stalled = in_frame & ~send;
    wire time_out = closing & stalled & (stall_count == timeout_limit);
    wire cut_byte = time_out & enb_seen;

    // A frame cut while enb is low still owes its closing byte, which goes out
    // as soon as the controller takes bytes again and before any new frame.
    wire send_owed = owe_end & enb_seen & ~owed_out;
    wire end_byte = cut_byte | send_owed;

    reg [1:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            OPEN:
                if (ports_close_if)
                    state_next = (in_frame & ~frame_done) ? CLOSING : CLOSED;
            CLOSING:
                if (frame_done | time_out | ~in_frame)
                    state_next = CLOSED;
            default:
                if (~ports_close_if)
                    state_next = OPEN;
        endcase
    end

    // The closing byte owed stays through an interface reset, which the
    // controller cannot see. It is cleared only once the byte has been on the
    // pins for a whole cycle, because an interface reset that lands meanwhile
    // takes it off them again.
    always @(posedge if_clk or negedge if_chip_rst_n) begin
        if (!if_chip_rst_n)
            owe_end <= 1'b0;
        else
            owe_end <= (owe_end & ~owed_out) | (time_out & ~enb_seen);
    end

    always @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            state <= CLOSED;
            enb_seen <= 1'b0;
            owed_out <= 1'b0;
            in_frame <= 1'b0;
            byte_index <= 3'd0;
            stall_count <= 16'd0;
            data_q <= 8'd0;
            sop_q <= 1'b0;
            eop_q <= 1'b0;
            err_q <= 1'b0;
            val_q <= 1'b0;
            closed <= 1'b1;
        end else begin
            state <= state_next;
            closed <= (state_next == CLOSED);
            enb_seen <= frame_out_enb;
            owed_out <= send_owed;

            // Output byte
            val_q <= send | end_byte;
            data_q <= end_byte ? 8'd0 : head_byte;
            sop_q <= send & start_ok;
            eop_q <= frame_done | end_byte;
            err_q <= (frame_done & head_error) | end_byte;

            // Position in the head word and the frame
            if (state_next == CLOSED) begin
                in_frame <= 1'b0;
                byte_index <= 3'd0;
            end else begin
                in_frame <= (in_frame | (send & start_ok)) & ~frame_done;
                if (word_done)
                    byte_index <= 3'd0;
                else if (send)
                    byte_index <= byte_index + 3'd1;
            end

            // Stall timer while closing
            if (closing & stalled)
                stall_count <= stall_count + 16'd1;
            else
                stall_count <= 16'd0;
        end
    end

    assign rd_ready = word_done | drop_head;

    assign frame_out_data = data_q;
    assign frame_out_sop = sop_q;
    assign frame_out_eop = eop_q;
    assign frame_out_err = err_q;
    assign frame_out_val = val_q;
    assign port_closed = closed;

endmodule
