// UTOPIA Level 2 receive PHY side: sends cells from the cell-out FIFO to the ATM layer.
// A cell starts only when all seven of its words are in the FIFO, so a transfer
// never waits on the core, and clav shows a whole cell beyond the one in
// transfer. Each word is popped with its first byte and sent from a local
// register, which frees its slot seven cycles early for the next cell. On
// ports_close_if the cell in flight is finished, or abandoned after
// port_timeout stalled cycles. After reopening, abort cells (a header with last
// set, HEC 0x00 and a zero payload, so length 0) go ahead of the FIFO's cells:
// one for an AAL5 PDU that may be open at the receiver, and one for each header
// that a cut left short, on the VC the header names once the receiver fills it
// out with 0x00 bytes.
module cell_tx_port (
    input         if_clk,
    input         if_rst_n,
    input         if_chip_rst_n,

    input         rd_valid,
    output        rd_ready,
    input  [71:0] rd_data,
    input  [4:0]  rd_count,

    output [7:0]  cell_out_data,
    output        cell_out_soc,
    output        cell_out_oe,
    output        cell_out_clav,
    output        cell_out_clav_oe,
    input         cell_out_enb_n,
    input  [4:0]  cell_out_addr,

    input         ports_close_if,
    input  [15:0] port_timeout,
    input  [4:0]  phy_addr,
    output        port_closed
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
    reg         in_cell;
    reg         sending_abort;
    reg         cell_user;
    reg  [71:0] word;
    reg  [3:0]  byte_index;
    reg  [2:0]  words_taken;
    reg  [15:0] stall_count;
    reg  [7:0]  data_q;
    reg         soc_q;
    reg         oe_q;
    reg         clav;
    reg         clav_oe;
    reg         closed;
    reg         pdu_open;
    reg  [31:0] pdu_header;
    reg         abort_owed;
    reg  [3:1]  stub_owed;
    reg  [1:0]  abort_kind;

    // Abort cells owed, the PDU's own first, then the short headers longest first
    wire        abort_any = abort_owed | (stub_owed != 3'd0);
    wire [1:0]  owed_kind = abort_owed   ? 2'd0 :
                            stub_owed[3] ? 2'd3 :
                            stub_owed[2] ? 2'd2 : 2'd1;
    wire [2:0]  abort_count = {2'd0, abort_owed} + {2'd0, stub_owed[1]} + {2'd0, stub_owed[2]}
                            + {2'd0, stub_owed[3]};

    reg  [31:0] abort_header;

    always @* begin
        case (owed_kind)
            2'd1: abort_header = {pdu_header[31:24], 24'd0};
            2'd2: abort_header = {pdu_header[31:16], 16'd0};
            2'd3: abort_header = {pdu_header[31:8], 8'd0};
            default: abort_header = pdu_header;
        endcase
    end

    // Abort cell words
    wire [71:0] abort_header_word = {1'b0, 4'd5, 1'b0, 1'b0, 1'b1, abort_header | 32'h2, 32'd0};
    wire [71:0] abort_payload_word = {1'b0, 4'd8, 1'b0, (words_taken == 3'd6), 1'b0, 64'd0};

    // Next word, from the FIFO head or made here for the abort cell
    wire        abort_next = in_cell ? sending_abort : abort_any;
    wire [71:0] next_word = ~abort_next ? rd_data : (in_cell ? abort_payload_word : abort_header_word);
    wire        next_user = ~next_word[35];

    // FIFO head and the word in transfer
    wire        head_start = rd_data[64];
    wire [7:0]  next_first = next_word[63:56];
    wire [63:0] word_data = word[63:0];
    wire        word_end = word[65];
    wire [3:0]  word_count = word[70:67];

    reg [7:0] word_byte;
    integer lane;

    always @* begin
        word_byte = word_data[63:56];
        for (lane = 1; lane < 8; lane = lane + 1)
            if (byte_index[2:0] == lane[2:0])
                word_byte = word_data[63 - 8*lane -: 8];
    end

    // Polling and selection
    wire addressed = (cell_out_addr == phy_match) & (phy_match != 5'd31);
    wire send = selected & ~cell_out_enb_n;

    wire open_state = (state == OPEN);
    wire closing = (state == CLOSING);

    // Byte decisions for this edge. The first byte of each word comes
    // straight from the FIFO head as the word is popped.
    wire cell_here = abort_any | (rd_valid & head_start & (rd_count >= CELL_WORDS));
    wire start = send & ~in_cell & open_state & ~ports_close_if & cell_here;
    wire next_byte = send & in_cell;
    wire word_over = (byte_index >= word_count);
    wire take_word = start | (next_byte & word_over);
    wire from_word = next_byte & ~word_over;
    wire cell_done = from_word & word_end & (byte_index + 4'd1 == word_count);
    wire drop_head = ~in_cell & rd_valid & ~head_start & open_state;
    wire in_cell_next = (in_cell | start) & ~cell_done;

    // Whole cells waiting behind the one in transfer. A cell starting on this
    // edge is in transfer for the poll answer, which the ATM layer sees next cycle.
    wire       abort_moving = in_cell ? sending_abort : (start & abort_any);
    wire [2:0] cell_left = (in_cell & ~sending_abort) ? 3'd7 - words_taken :
                           (start & ~abort_any)       ? 3'd7 : 3'd0;
    wire       abort_beyond = abort_moving ? (abort_count >= 3'd2) : abort_any;
    wire       ready_beyond = abort_beyond | (rd_count >= {2'd0, cell_left} + CELL_WORDS);

    // Closing: a cell stalled for port_timeout cycles is abandoned. A cut inside
    // the four header bytes leaves the first ones on the wire.
    wire stall_out = closing & ~next_byte & (stall_count == timeout_limit);
    wire header_cut = stall_out & (words_taken == 3'd1) & (byte_index < 4'd4);
    wire [1:0] stub_kind = (sending_abort & (abort_kind != 2'd0) & (abort_kind < byte_index[1:0])) ?
                           abort_kind : byte_index[1:0];
    reg  [1:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            OPEN:
                if (ports_close_if)
                    state_next = in_cell_next ? CLOSING : CLOSED;
            CLOSING:
                if (~in_cell_next | stall_out)
                    state_next = CLOSED;
            default:
                if (~ports_close_if)
                    state_next = OPEN;
        endcase
    end

    // Selection, bus drive and poll answers
    always @(posedge if_clk or negedge if_chip_rst_n) begin
        if (!if_chip_rst_n) begin
            selected <= 1'b0;
            oe_q <= 1'b0;
            clav <= 1'b0;
            clav_oe <= 1'b0;
        end else begin
            clav_oe <= addressed;
            clav <= (state_next == OPEN) & ready_beyond;
            if (cell_out_enb_n)
                selected <= addressed;
            oe_q <= send;
        end
    end

    // PDU open on the wire. A software reset flushes the FIFO, which can hold
    // that PDU's last cell, so we keep this through it and owe an abort cell.
    // A cut cell may have been filled out or dropped by the receiver, so its
    // PDU counts as open either way.
    always @(posedge if_clk or negedge if_chip_rst_n) begin
        if (!if_chip_rst_n) begin
            pdu_open <= 1'b0;
            pdu_header <= 32'd0;
            abort_owed <= 1'b0;
            stub_owed <= 3'd0;
        end else begin
            if (start & ~abort_next & next_user)
                pdu_header <= next_word[63:32];

            if (cell_done & ~sending_abort & cell_user)
                pdu_open <= ~pdu_header[1];
            else if (cell_done & sending_abort & (abort_kind == 2'd0))
                pdu_open <= 1'b0;
            else if (stall_out & ~header_cut & ~sending_abort & cell_user)
                pdu_open <= 1'b1;

            if ((state == CLOSED) & pdu_open)
                abort_owed <= 1'b1;
            else if (cell_done & sending_abort & (abort_kind == 2'd0))
                abort_owed <= 1'b0;

            // Short headers still owed an abort
            if (header_cut)
                stub_owed[stub_kind] <= 1'b1;
            else if (cell_done & sending_abort & (abort_kind != 2'd0))
                stub_owed[abort_kind] <= 1'b0;
        end
    end

    always @(posedge if_clk or negedge if_rst_n) begin
        if (!if_rst_n) begin
            state <= CLOSED;
            in_cell <= 1'b0;
            sending_abort <= 1'b0;
            abort_kind <= 2'd0;
            cell_user <= 1'b0;
            word <= 72'd0;
            byte_index <= 4'd0;
            words_taken <= 3'd0;
            stall_count <= 16'd0;
            data_q <= 8'd0;
            soc_q <= 1'b0;
            closed <= 1'b1;
        end else begin
            state <= state_next;
            closed <= (state_next == CLOSED);

            // Output byte
            soc_q <= start;
            if (take_word)
                data_q <= next_first;
            else if (from_word)
                data_q <= word_byte;
            else
                data_q <= 8'd0;

            // Word in transfer and position in the cell
            if (state_next == CLOSED) begin
                in_cell <= 1'b0;
                sending_abort <= 1'b0;
                byte_index <= 4'd0;
                words_taken <= 3'd0;
            end else begin
                in_cell <= in_cell_next;
                if (start) begin
                    sending_abort <= abort_any;
                    abort_kind <= owed_kind;
                    cell_user <= next_user;
                end else if (cell_done) begin
                    sending_abort <= 1'b0;
                end
                if (take_word) begin
                    word <= next_word;
                    byte_index <= 4'd1;
                end else if (from_word) begin
                    byte_index <= byte_index + 4'd1;
                end
                if (start)
                    words_taken <= 3'd1;
                else if (take_word)
                    words_taken <= words_taken + 3'd1;
            end

            // Stall timer while closing
            if (closing & ~next_byte)
                stall_count <= stall_count + 16'd1;
            else
                stall_count <= 16'd0;
        end
    end

    assign rd_ready = (take_word & ~abort_next) | drop_head;

    assign cell_out_data = data_q;
    assign cell_out_soc = soc_q;
    assign cell_out_oe = oe_q;
    assign cell_out_clav = clav;
    assign cell_out_clav_oe = clav_oe;
    assign port_closed = closed;

endmodule
