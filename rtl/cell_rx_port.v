// UTOPIA Level 2 transmit PHY side: takes cells from the ATM layer into the cell-in FIFO.
// Bytes are packed into seven words as they arrive, so the FIFO drains while a
// cell is still coming in, and a cell cut by a new soc is completed with zero
// words and an end word with error set, which the reassembler drops. clav is
// high only while the FIFO and this port can hold every word still owed plus a
// whole new cell, and selection and poll answers run on the chip reset alone,
// so they hold through an interface reset. On ports_close_if we still take the
// cell in flight and any cell that clav has promised, and report closed once
// every word is pushed.
module cell_rx_port (
    input         if_clk,
    input         if_rst_n,
    input         if_chip_rst_n,

    input  [7:0]  cell_in_data,
    input         cell_in_soc,
    input         cell_in_enb_n,
    input  [4:0]  cell_in_addr,
    output        cell_in_clav,
    output        cell_in_clav_oe,

    output        wr_valid,
    input         wr_ready,
    output [71:0] wr_data,
    input  [4:0]  wr_free,

    input         ports_close_if,
    input  [15:0] port_timeout,
    input  [4:0]  phy_addr,
    output        port_closed,
    output        cell_err_toggle
);

    localparam [1:0] OPEN = 2'd0;
    localparam [1:0] CLOSING = 2'd1;
    localparam [1:0] CLOSED = 2'd2;

    localparam [4:0] CELL_WORDS = 5'd7;

    // Static register crossings; the address resets to the null address 31
    wire [15:0] timeout_limit;
    wire [4:0]  phy_match;

    sync_word #(
        .WIDTH(16),
        .RESET_VALUE(16'd4096)
    ) u_timeout_sync (
        .clk(if_clk),
        .rst_n(if_chip_rst_n),
        .d(port_timeout),
        .q(timeout_limit)
    );

    sync_word #(
        .WIDTH(5),
        .RESET_VALUE(5'd31)
    ) u_addr_sync (
        .clk(if_clk),
        .rst_n(if_chip_rst_n),
        .d(phy_addr),
        .q(phy_match)
    );

    reg  [1:0]  state;
    reg         selected;
    reg         promised;
    reg         in_cell;
    reg         skipping;
    reg  [5:0]  position;
    reg  [2:0]  words_done;
    reg  [55:0] acc_data;
    reg         out_valid;
    reg         out_waits;
    reg  [71:0] out_word;
    reg  [2:0]  pad_left;
    reg  [15:0] stall_count;
    reg         clav;
    reg         clav_oe;
    reg         err_toggle;
    reg         err_owed;
    reg         closed;

    // Polling and selection
    wire addressed = (cell_in_addr == phy_match) & (phy_match != 5'd31);
    wire take = selected & ~cell_in_enb_n;

    wire open_state = (state == OPEN);
    wire closing = (state == CLOSING);

    // FIFO write: a waiting word of a new cell goes after the pad words
    wire       out_go = out_valid & ~out_waits;
    wire       pad_go = ~out_go & (pad_left != 3'd0);
    wire       push_out = out_go & wr_ready;
    wire       push_pad = pad_go & wr_ready;
    wire       last_pad = (pad_left == 3'd1);
    wire [71:0] pad_word = {1'b0, 4'd8, last_pad, last_pad, 1'b0, 64'd0};

    // Byte cases
    wire cut = take & cell_in_soc & in_cell;
    wire drop_waiting = cut & out_waits;
    wire [2:0] new_pads = (cut & (words_done != 3'd0) & ~out_waits) ? 3'd7 - words_done : 3'd0;
    wire append = take & ~cell_in_soc & in_cell;
    wire orphan = take & ~cell_in_soc & ~in_cell & open_state & ~skipping;
    wire word_end = append & (position[2:0] == 3'd4);
    wire cell_end = word_end & (words_done == 3'd6);

    // Words still owed to the FIFO, and room for one more cell on top
    wire [2:0] cell_owed = in_cell ? 3'd7 - words_done : 3'd0;
    wire [4:0] owed_at_soc = {4'd0, out_valid & ~drop_waiting} + {2'd0, pad_left} + {2'd0, new_pads};
    wire       room_at_soc = (wr_free >= owed_at_soc + CELL_WORDS);

    // A closing port still takes a cell that clav has promised
    wire accept = open_state | (closing & promised);
    wire start = take & cell_in_soc & accept & room_at_soc;
    wire refuse = take & cell_in_soc & accept & ~room_at_soc;
    wire in_cell_next = start | (in_cell & ~cut & ~cell_end);

    // A cell whose soc is taken on this edge already counts, because the poll
    // answer decided here is seen during that cell
    wire [2:0] start_owed = start ? CELL_WORDS[2:0] : 3'd0;
    wire [4:0] owed = {4'd0, out_valid} + {2'd0, pad_left} + {2'd0, cell_owed} + {2'd0, start_owed};
    wire       room = (wr_free >= owed + CELL_WORDS);

    wire [1:0] err_events = {1'b0, cut} + {1'b0, refuse} + {1'b0, orphan} + {1'b0, err_owed};

    // Poll answer and promise. A soc on the edge that shows a low answer was
    // decided before the ATM layer saw it, so the low answer withdraws the
    // promise only from the next edge on.
    wire clav_next = ~closing & ~ports_close_if & room;
    wire shown_low = clav_oe & ~clav;
    wire promised_next = (addressed & clav_next) | (promised & ~start & ~shown_low);

    wire       out_valid_next = word_end | (out_valid & ~push_out & ~drop_waiting);
    wire [2:0] pad_left_next = pad_left + new_pads - {2'd0, push_pad};
    wire       busy_next = in_cell_next | promised_next | out_valid_next | (pad_left_next != 3'd0);

    // Closing: a transfer, promise or push stalled for port_timeout cycles is abandoned
    wire progress = (take & in_cell) | start | push_out | push_pad;
    wire stall_out = closing & ~progress & (stall_count == timeout_limit);
    reg  [1:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            OPEN:
                if (ports_close_if)
                    state_next = busy_next ? CLOSING : CLOSED;
            CLOSING:
                if (~busy_next | stall_out)
                    state_next = CLOSED;
            default:
                if (~ports_close_if)
                    state_next = OPEN;
        endcase
    end

    // Completed word
    wire [71:0] header_word = {1'b0, 4'd5, 1'b0, 1'b0, 1'b1, acc_data[31:0], cell_in_data, 24'd0};
    wire [71:0] payload_word = {1'b0, 4'd8, 1'b0, cell_end, 1'b0, acc_data[55:0], cell_in_data};

    // Selection and poll answers
    always @(posedge if_clk or negedge if_chip_rst_n) begin
        if (!if_chip_rst_n) begin
            selected <= 1'b0;
            clav <= 1'b0;
            clav_oe <= 1'b0;
        end else begin
            clav_oe <= addressed;
            clav <= clav_next;
            if (cell_in_enb_n)
                selected <= addressed;
        end
    end

    always @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            state <= CLOSED;
            promised <= 1'b0;
            in_cell <= 1'b0;
            skipping <= 1'b0;
            position <= 6'd0;
            words_done <= 3'd0;
            acc_data <= 56'd0;
            out_valid <= 1'b0;
            out_waits <= 1'b0;
            out_word <= 72'd0;
            pad_left <= 3'd0;
            stall_count <= 16'd0;
            err_toggle <= 1'b0;
            err_owed <= 1'b0;
            closed <= 1'b1;
        end else begin
            state <= state_next;
            closed <= (state_next == CLOSED);

            // One toggle per malformed or refused cell. A soc that cuts one
            // cell and is refused itself owes a second toggle on the next edge.
            if (err_events != 2'd0)
                err_toggle <= ~err_toggle;
            err_owed <= (err_events > 2'd1);

            if (take & cell_in_soc)
                skipping <= refuse;
            else if (orphan)
                skipping <= 1'b1;

            // Cell packing
            if (start) begin
                position <= 6'd1;
                words_done <= 3'd0;
            end else if (append) begin
                position <= position + 6'd1;
                if (word_end)
                    words_done <= words_done + 3'd1;
            end
            if (take)
                acc_data <= {acc_data[47:0], cell_in_data};

            // Output register and pad words
            if (state_next == CLOSED) begin
                promised <= 1'b0;
                in_cell <= 1'b0;
                out_valid <= 1'b0;
                out_waits <= 1'b0;
                pad_left <= 3'd0;
            end else begin
                promised <= promised_next;
                in_cell <= in_cell_next;
                out_valid <= out_valid_next;
                if (word_end) begin
                    out_waits <= (pad_left != 3'd0) & ~(last_pad & push_pad);
                    out_word <= (words_done == 3'd0) ? header_word : payload_word;
                end else if (drop_waiting | (last_pad & push_pad)) begin
                    out_waits <= 1'b0;
                end
                pad_left <= pad_left_next;
            end

            // Stall timer while closing
            if (progress | ~closing)
                stall_count <= 16'd0;
            else
                stall_count <= stall_count + 16'd1;
        end
    end

    assign cell_in_clav = clav;
    assign cell_in_clav_oe = clav_oe;
    assign wr_valid = out_go | pad_go;
    assign wr_data = out_go ? out_word : pad_word;
    assign port_closed = closed;
    assign cell_err_toggle = err_toggle;

endmodule
