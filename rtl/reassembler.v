// AAL5 reassembler for the ATM to frame direction.
// Cells are handled one at a time: we look up the connection map and the
// connection's reassembly state, write the six payload words into the PDU's
// buffer chain and write the state back. The last cell checks CRC-32 and
// length, then takes a header buffer and a descriptor slot and hands the PDU
// record on. Between cells a background walk frees PDUs that stay silent.
// The abort pulse of a software reset runs the same walk as a purge ahead of
// every cell, giving up each PDU in progress because the flush may have taken
// its last cell.
module reassembler (
    input             clk,
    input             rst_n,
    input             mem_rst_n,
    input             sweep_active,
    input      [9:0]  sweep_index,
    input             abort_cell_in,
    input             tick,
    input      [15:0] reasm_timeout,

    input             fifo_valid,
    output            fifo_ready,
    input      [71:0] fifo_data,

    output            ras_cm_req,
    output     [8:0]  ras_cm_addr,
    input             ras_cm_gnt,
    input             ras_cm_rvalid,
    input      [63:0] cm_rdata,

    output            ras_alloc_req,
    output            ras_alloc_prepend,
    input             ras_alloc_gnt,
    input             ras_alloc_ok,
    input      [9:0]  ras_alloc_buf,

    output            ras_free_req,
    output     [9:0]  ras_free_head,
    output     [9:0]  ras_free_tail,
    output     [5:0]  ras_free_count,
    output            ras_free_a2f,
    input             ras_free_gnt,

    output            ras_link_wr_req,
    output     [9:0]  ras_link_wr_buf,
    output     [23:0] ras_link_wr_data,
    input             ras_link_wr_gnt,

    output            ras_link_rd_req,
    output     [9:0]  ras_link_rd_buf,
    input             ras_link_rd_gnt,
    input             ras_link_rd_valid,
    input      [23:0] ras_link_rd_data,

    output            ras_bank_req,
    output     [12:0] ras_bank_addr,
    output     [63:0] ras_bank_wdata,
    input             ras_bank_gnt,

    output            a2f_res_req,
    input             a2f_res_gnt,
    input             a2f_res_ok,

    output            out_valid,
    input             out_ready,
    output     [8:0]  out_conn,
    output     [9:0]  out_dlci,
    output     [10:0] out_length,
    output     [9:0]  out_head,
    output     [9:0]  out_second,
    output     [9:0]  out_tail,
    output     [4:0]  out_nbufs,
    output     [6:0]  out_first_count,
    output     [9:0]  out_hdr_buf,
    output            out_translate,
    output     [1:0]  out_hclass,
    output            out_clp,
    output            out_efci,

    output reg        ev_cells_in,
    output reg        ev_cell_unknown,
    output reg        ev_cell_oam,
    output reg        ev_pdu_crc_err,
    output reg        ev_pdu_len_err,
    output reg        ev_pdu_no_buffer,
    output reg        ev_pdu_timeout,
    output reg        ev_a2f_no_resource,

    input      [15:0] bist_bus,
    input             bist_sel,
    output            bist_err
);

    localparam [3:0] S_IDLE       = 4'd0;
    localparam [3:0] S_LOOKUP     = 4'd1;
    localparam [3:0] S_CHECK      = 4'd2;
    localparam [3:0] S_ALLOC      = 4'd3;
    localparam [3:0] S_GET        = 4'd4;
    localparam [3:0] S_WRITE      = 4'd5;
    localparam [3:0] S_DROP       = 4'd6;
    localparam [3:0] S_FINISH     = 4'd7;
    localparam [3:0] S_END        = 4'd8;
    localparam [3:0] S_HDR_ALLOC  = 4'd9;
    localparam [3:0] S_RESERVE    = 4'd10;
    localparam [3:0] S_RECORD     = 4'd11;
    localparam [3:0] S_FREE       = 4'd12;
    localparam [3:0] S_WALK_READ  = 4'd13;
    localparam [3:0] S_WALK_EVAL  = 4'd14;
    localparam [3:0] S_SECOND     = 4'd15;

    localparam [1:0] ST_IDLE    = 2'd0;
    localparam [1:0] ST_COLLECT = 2'd1;
    localparam [1:0] ST_DISCARD = 2'd2;

    localparam [31:0] CRC_RESIDUE = 32'hC704DD7B;

    reg [3:0]  fsm;
    reg [3:0]  free_return;

    // Cell header
    reg [7:0]  cell_vpi;
    reg [15:0] cell_vci;
    reg [2:0]  cell_pti;
    reg        cell_clp;
    wire [8:0] conn = cell_vci[8:0];
    wire       cell_last = cell_pti[0];

    // Connection map entry
    reg        cm_req_q;
    reg        cm_wait;
    reg        cm_done;
    reg        cm_known;
    reg        cm_translate;
    reg [9:0]  cm_dlci;

    // Reassembly state word as read
    reg        ram_done;
    reg [63:0] state_word;

    // PDU in progress
    reg        collect;
    reg        aborted;
    reg        words_left;
    reg [2:0]  word_index;
    reg [7:0]  position;
    reg [9:0]  pdu_head;
    reg [9:0]  pdu_cur;
    reg [5:0]  pdu_cells;
    reg [31:0] crc;
    reg        pdu_clp;
    reg [1:0]  pdu_hclass;
    reg [4:0]  nbufs;
    reg [63:0] word_q;
    reg [15:0] trailer_length;
    reg [9:0]  hdr_buf;
    reg [9:0]  second_buf;
    reg        link_rd_q;
    reg        link_rd_wait;
    reg        end_write;
    reg [1:0]  end_state;

    // Frees
    reg [9:0]  free_head_q;
    reg [9:0]  free_tail_q;
    reg [5:0]  free_count_q;
    reg        free_hdr_next;

    // Link write, issued alongside the main sequence
    reg        link_wr_q;
    reg [9:0]  link_wr_buf_q;
    reg [23:0] link_wr_data_q;

    // State SRAM requests, performed the cycle after they are set
    reg        ram_rd_q;
    reg        ram_wr_q;
    reg [8:0]  ram_addr_q;
    reg [63:0] ram_din_q;
    reg [1:0]  ram_rd_pipe;

    // Timeout walk
    reg [15:0] tick_count;
    reg        walk_request;
    reg        walk_active;
    reg        walk_turn;
    reg [8:0]  walk_index;

    // Purge walk
    reg        purge_request;
    reg        purging;

    // State SRAM
    wire        sweep_write = sweep_active & ~sweep_index[9];
    wire [63:0] ram_dout;

    sram_1p #(
        .DEPTH(512),
        .WIDTH(64),
        .AW(9)
    ) u_state (
        .clk(clk),
        .rst_n(mem_rst_n),
        .men(sweep_write | ram_rd_q | ram_wr_q),
        .wen(sweep_write | ram_wr_q),
        .ren(~sweep_write & ram_rd_q),
        .hold(1'b0),
        .addr(sweep_write ? sweep_index[8:0] : ram_addr_q),
        .din(sweep_write ? 64'd0 : ram_din_q),
        .dout(ram_dout),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel),
        .bist_err(bist_err)
    );

    // Fields of the state word
    wire [1:0]  st_state = state_word[63:62];
    wire [9:0]  st_head = state_word[61:52];
    wire [9:0]  st_cur = state_word[51:42];
    wire [5:0]  st_cells = state_word[41:36];
    wire [31:0] st_crc = state_word[35:4];
    wire        st_clp = state_word[3];
    wire [1:0]  st_hclass = state_word[2:1];
    wire        st_age = state_word[0];
    wire        st_collecting = st_state == ST_COLLECT;

    // Cell position and buffers
    wire [5:0] start_cells = st_collecting ? st_cells : 6'd0;
    wire [7:0] start_position = {start_cells, 2'd0} + {1'b0, start_cells, 1'b0};
    wire [7:0] start_words = start_position + 8'd7;
    wire [4:0] start_nbufs = start_words[7:3];
    wire [7:0] next_position = position + 8'd1;

    // Payload word
    wire        fifo_start = fifo_data[64];
    wire [63:0] fifo_word = fifo_data[63:0];
    wire [31:0] crc_next;

    // The CRC is taken from the registered word, clear of the FIFO read path
    crc32_64 u_crc (
        .crc_in(crc),
        .data(word_q),
        .half(1'b0),
        .crc_out(crc_next)
    );

    // Header class from the first payload word
    wire       llc_snap = fifo_word[63:40] == 24'hAAAA03;
    wire       oui_zero = fifo_word[39:16] == 24'h000000;
    reg  [1:0] word_hclass;
    always @* begin
        if (!llc_snap)
            word_hclass = 2'd3;
        else if (oui_zero & (fifo_word[15:0] == 16'h0800))
            word_hclass = 2'd0;
        else if (oui_zero & (fifo_word[15:0] == 16'h86DD))
            word_hclass = 2'd1;
        else
            word_hclass = 2'd2;
    end

    // End of PDU checks
    wire [5:0]  total_cells = pdu_cells + 6'd1;
    wire [11:0] total_bytes = {1'b0, total_cells, 5'd0} + {2'd0, total_cells, 4'd0};
    wire [16:0] length_wide = {1'b0, trailer_length};
    wire        crc_good = crc == CRC_RESIDUE;
    wire        length_good = (trailer_length != 16'd0) &
                              (trailer_length <= 16'd1600) &
                              (length_wide + 17'd8 <= {5'd0, total_bytes}) &
                              (length_wide + 17'd55 >= {5'd0, total_bytes});
    wire [3:0]  tail_words = (position[2:0] == 3'd0) ? 4'd8 : {1'b0, position[2:0]};

    // Walk step on the entry just read
    wire [7:0]  walk_words = {st_cells, 2'd0} + {1'b0, st_cells, 1'b0} + 8'd7;

    // Handshakes
    wire pop_ok = fifo_valid & ~fifo_start;
    wire in_get = (fsm == S_GET) & ~aborted & pop_ok;
    wire in_drop = (fsm == S_DROP) & ~aborted & pop_ok;
    wire walk_first = purge_request | purging | (walk_active & walk_turn);
    wire in_idle_pop = (fsm == S_IDLE) & ~sweep_active & fifo_valid & (~fifo_start | ~walk_first);

    assign fifo_ready = in_get | in_drop | in_idle_pop;
    assign ras_cm_req = cm_req_q;
    assign ras_cm_addr = conn;
    assign ras_alloc_req = ((fsm == S_ALLOC) & ~link_wr_q) | (fsm == S_HDR_ALLOC);
    assign ras_alloc_prepend = fsm == S_HDR_ALLOC;
    assign ras_bank_req = fsm == S_WRITE;
    assign ras_bank_addr = {pdu_cur, position[2:0]};
    assign ras_bank_wdata = word_q;
    assign ras_link_wr_req = link_wr_q;
    assign ras_link_wr_buf = link_wr_buf_q;
    assign ras_link_wr_data = link_wr_data_q;
    assign ras_free_req = (fsm == S_FREE) & ~link_wr_q;
    assign ras_free_head = free_head_q;
    assign ras_free_tail = free_tail_q;
    assign ras_free_count = free_count_q;
    assign ras_free_a2f = 1'b1;
    assign a2f_res_req = fsm == S_RESERVE;
    assign ras_link_rd_req = link_rd_q;
    assign ras_link_rd_buf = pdu_head;
    assign out_valid = (fsm == S_RECORD) & ~link_wr_q;

    // PDU record
    assign out_conn = conn;
    assign out_dlci = cm_dlci;
    assign out_length = trailer_length[10:0];
    assign out_head = pdu_head;
    assign out_second = second_buf;
    assign out_tail = pdu_cur;
    assign out_nbufs = nbufs;
    assign out_first_count = (pdu_cells == 6'd0) ? 7'd48 : 7'd64;
    assign out_hdr_buf = hdr_buf;
    assign out_translate = cm_translate;
    assign out_hclass = pdu_hclass;
    assign out_clp = pdu_clp;
    assign out_efci = cell_pti[1];

    wire alloc_take = ras_alloc_req & ras_alloc_gnt;
    wire bank_take = ras_bank_req & ras_bank_gnt;
    wire free_take = ras_free_req & ras_free_gnt;
    wire last_pop = (in_get | in_drop) & (word_index == 3'd5);

    // Walk scheduling
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 16'd0;
            walk_request <= 1'b0;
        end else begin
            if (tick & (reasm_timeout != 16'd0)) begin
                if (tick_count + 16'd1 >= reasm_timeout) begin
                    tick_count <= 16'd0;
                    walk_request <= 1'b1;
                end else begin
                    tick_count <= tick_count + 16'd1;
                end
            end
            if (walk_request & ~walk_active)
                walk_request <= 1'b0;

            // We drop a timeout walk that falls due during the purge. The purge
            // leaves no PDU to age, and a walk right behind it would time out
            // the first new PDUs up to a purge length early.
            if (purge_request | purging)
                walk_request <= 1'b0;
        end
    end

    // Link write holder
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_wr_q <= 1'b0;
            link_wr_buf_q <= 10'd0;
            link_wr_data_q <= 24'd0;
        end else begin
            if (link_wr_q & ras_link_wr_gnt)
                link_wr_q <= 1'b0;

            if ((fsm == S_ALLOC) & alloc_take & ras_alloc_ok & (position != 8'd0)) begin
                link_wr_q <= 1'b1;
                link_wr_buf_q <= pdu_cur;
                link_wr_data_q <= {1'b0, 7'd64, 6'd0, ras_alloc_buf};
            end

            if ((fsm == S_END) & ~link_wr_q & crc_good & length_good) begin
                link_wr_q <= 1'b1;
                link_wr_buf_q <= pdu_cur;
                link_wr_data_q <= {1'b1, tail_words, 3'd0, 6'd0, 10'd0};
            end
        end
    end

    // Main sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fsm <= S_IDLE;
            free_return <= S_IDLE;
            cell_vpi <= 8'd0;
            cell_vci <= 16'd0;
            cell_pti <= 3'd0;
            cell_clp <= 1'b0;
            cm_req_q <= 1'b0;
            cm_wait <= 1'b0;
            cm_done <= 1'b0;
            cm_known <= 1'b0;
            cm_translate <= 1'b0;
            cm_dlci <= 10'd0;
            ram_done <= 1'b0;
            state_word <= 64'd0;
            collect <= 1'b0;
            aborted <= 1'b0;
            words_left <= 1'b0;
            word_index <= 3'd0;
            position <= 8'd0;
            pdu_head <= 10'd0;
            pdu_cur <= 10'd0;
            pdu_cells <= 6'd0;
            crc <= 32'hFFFFFFFF;
            pdu_clp <= 1'b0;
            pdu_hclass <= 2'd0;
            nbufs <= 5'd0;
            word_q <= 64'd0;
            trailer_length <= 16'd0;
            hdr_buf <= 10'd0;
            second_buf <= 10'd0;
            link_rd_q <= 1'b0;
            link_rd_wait <= 1'b0;
            end_write <= 1'b0;
            end_state <= ST_IDLE;
            free_head_q <= 10'd0;
            free_tail_q <= 10'd0;
            free_count_q <= 6'd0;
            free_hdr_next <= 1'b0;
            ram_rd_q <= 1'b0;
            ram_wr_q <= 1'b0;
            ram_addr_q <= 9'd0;
            ram_din_q <= 64'd0;
            ram_rd_pipe <= 2'b00;
            walk_active <= 1'b0;
            walk_turn <= 1'b0;
            walk_index <= 9'd0;
            purge_request <= 1'b0;
            purging <= 1'b0;
            ev_cells_in <= 1'b0;
            ev_cell_unknown <= 1'b0;
            ev_cell_oam <= 1'b0;
            ev_pdu_crc_err <= 1'b0;
            ev_pdu_len_err <= 1'b0;
            ev_pdu_no_buffer <= 1'b0;
            ev_pdu_timeout <= 1'b0;
            ev_a2f_no_resource <= 1'b0;
        end else begin
            ev_cells_in <= 1'b0;
            ev_cell_unknown <= 1'b0;
            ev_cell_oam <= 1'b0;
            ev_pdu_crc_err <= 1'b0;
            ev_pdu_len_err <= 1'b0;
            ev_pdu_no_buffer <= 1'b0;
            ev_pdu_timeout <= 1'b0;
            ev_a2f_no_resource <= 1'b0;
            ram_rd_q <= 1'b0;
            ram_wr_q <= 1'b0;
            ram_rd_pipe <= {ram_rd_pipe[0], ram_rd_q};

            if (walk_request & ~walk_active) begin
                walk_active <= 1'b1;
                walk_index <= 9'd0;
            end

            // A flushed cell-in FIFO cuts the cell whose words are still due
            if (abort_cell_in & words_left & ~last_pop)
                aborted <= 1'b1;

            case (fsm)
                S_IDLE: begin
                    // Purge walk from entry 0, also over a timeout walk
                    if (!sweep_active & purge_request) begin
                        purge_request <= 1'b0;
                        purging <= 1'b1;
                        walk_active <= 1'b1;
                        walk_turn <= 1'b0;
                        walk_index <= 9'd0;
                        ram_rd_q <= 1'b1;
                        ram_addr_q <= 9'd0;
                        fsm <= S_WALK_READ;
                    end else if (!sweep_active & ~(fifo_valid & ~fifo_start)) begin
                        // A word without start outside a cell is dropped
                        if (walk_active & (walk_first | ~fifo_valid)) begin
                            walk_turn <= 1'b0;
                            ram_rd_q <= 1'b1;
                            ram_addr_q <= walk_index;
                            fsm <= S_WALK_READ;
                        end else if (fifo_valid & fifo_start) begin
                            walk_turn <= 1'b1;
                            cell_vpi <= {fifo_word[59:56], fifo_word[55:52]};
                            cell_vci <= {fifo_word[51:48], fifo_word[47:40], fifo_word[39:36]};
                            cell_pti <= fifo_word[35:33];
                            cell_clp <= fifo_word[32];
                            ev_cells_in <= 1'b1;
                            cm_req_q <= 1'b1;
                            cm_done <= 1'b0;
                            ram_done <= 1'b0;
                            ram_rd_q <= 1'b1;
                            ram_addr_q <= fifo_word[44:36];
                            aborted <= 1'b0;
                            words_left <= 1'b1;
                            word_index <= 3'd0;
                            fsm <= S_LOOKUP;
                        end
                    end
                end

                S_LOOKUP: begin
                    if (cm_req_q & ras_cm_gnt) begin
                        cm_req_q <= 1'b0;
                        cm_wait <= 1'b1;
                    end
                    if (cm_wait & ras_cm_rvalid) begin
                        cm_wait <= 1'b0;
                        cm_done <= 1'b1;
                        cm_known <= cm_rdata[63] & (cm_rdata[61:54] == cell_vpi) & (cm_rdata[53:38] == cell_vci);
                        cm_translate <= cm_rdata[62];
                        cm_dlci <= cm_rdata[37:28];
                    end
                    if (ram_rd_pipe[1]) begin
                        ram_done <= 1'b1;
                        state_word <= ram_dout;
                    end
                    if (cm_done & ram_done)
                        fsm <= S_CHECK;
                end

                S_CHECK: begin
                    collect <= 1'b0;
                    end_write <= 1'b0;
                    end_state <= ST_IDLE;
                    word_index <= 3'd0;
                    pdu_head <= st_head;
                    pdu_cur <= st_cur;
                    pdu_cells <= start_cells;
                    position <= start_position;
                    nbufs <= start_nbufs;
                    crc <= st_collecting ? st_crc : 32'hFFFFFFFF;
                    pdu_clp <= (st_collecting & st_clp) | cell_clp;
                    pdu_hclass <= st_hclass;
                    fsm <= S_DROP;
                    if (!cm_known) begin
                        ev_cell_unknown <= 1'b1;
                    end else if (cell_pti[2]) begin
                        ev_cell_oam <= 1'b1;
                    end else if (st_state == ST_DISCARD) begin
                        end_write <= cell_last;
                    end else if ((start_cells >= 6'd33) & ~cell_last) begin
                        // Too long: free what we hold and discard to the last cell
                        ev_pdu_len_err <= 1'b1;
                        end_write <= 1'b1;
                        end_state <= ST_DISCARD;
                        free_head_q <= st_head;
                        free_tail_q <= st_cur;
                        free_count_q <= {1'b0, start_nbufs};
                        free_hdr_next <= 1'b0;
                        free_return <= S_DROP;
                        fsm <= S_FREE;
                    end else begin
                        collect <= 1'b1;
                        fsm <= (start_position[2:0] == 3'd0) ? S_ALLOC : S_GET;
                    end
                end

                S_ALLOC: begin
                    if (alloc_take) begin
                        if (ras_alloc_ok) begin
                            nbufs <= nbufs + 5'd1;
                            pdu_cur <= ras_alloc_buf;
                            if (position == 8'd0)
                                pdu_head <= ras_alloc_buf;
                            fsm <= S_GET;
                        end else begin
                            ev_pdu_no_buffer <= 1'b1;
                            collect <= 1'b0;
                            end_write <= 1'b1;
                            end_state <= cell_last ? ST_IDLE : ST_DISCARD;
                            if (nbufs != 5'd0) begin
                                free_head_q <= pdu_head;
                                free_tail_q <= pdu_cur;
                                free_count_q <= {1'b0, nbufs};
                                free_hdr_next <= 1'b0;
                                free_return <= S_DROP;
                                fsm <= S_FREE;
                            end else begin
                                fsm <= S_DROP;
                            end
                        end
                    end
                end

                S_GET: begin
                    if (aborted) begin
                        fsm <= S_FINISH;
                    end else if (fifo_valid & fifo_start) begin
                        aborted <= 1'b1;
                    end else if (fifo_valid) begin
                        word_q <= fifo_word;
                        // A cell that the port cut short ends on a padded word with the error flag
                        if (fifo_data[66])
                            aborted <= 1'b1;
                        if (position == 8'd0)
                            pdu_hclass <= word_hclass;
                        if (word_index == 3'd5) begin
                            trailer_length <= fifo_word[47:32];
                            words_left <= 1'b0;
                        end
                        fsm <= S_WRITE;
                    end
                end

                S_WRITE: begin
                    if (bank_take) begin
                        crc <= crc_next;
                        position <= next_position;
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd5)
                            fsm <= S_FINISH;
                        else if (next_position[2:0] == 3'd0)
                            fsm <= S_ALLOC;
                        else
                            fsm <= S_GET;
                    end
                end

                S_DROP: begin
                    if (aborted) begin
                        fsm <= S_FINISH;
                    end else if (fifo_valid & fifo_start) begin
                        aborted <= 1'b1;
                    end else if (fifo_valid) begin
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd5) begin
                            words_left <= 1'b0;
                            fsm <= S_FINISH;
                        end
                    end
                end

                S_FINISH: begin
                    words_left <= 1'b0;
                    if (collect & ~aborted) begin
                        if (cell_last) begin
                            fsm <= S_END;
                        end else begin
                            ram_wr_q <= 1'b1;
                            ram_addr_q <= conn;
                            ram_din_q <= {ST_COLLECT, pdu_head, pdu_cur, total_cells, crc, pdu_clp, pdu_hclass, 1'b0};
                            fsm <= S_IDLE;
                        end
                    end else if (collect) begin
                        // Cut cell: give up the PDU like a failed allocation
                        collect <= 1'b0;
                        end_write <= 1'b1;
                        end_state <= cell_last ? ST_IDLE : ST_DISCARD;
                        if (nbufs != 5'd0) begin
                            free_head_q <= pdu_head;
                            free_tail_q <= pdu_cur;
                            free_count_q <= {1'b0, nbufs};
                            free_hdr_next <= 1'b0;
                            free_return <= S_FINISH;
                            fsm <= S_FREE;
                        end
                    end else begin
                        if (end_write) begin
                            ram_wr_q <= 1'b1;
                            ram_addr_q <= conn;
                            ram_din_q <= {end_state, 62'd0};
                        end
                        fsm <= S_IDLE;
                    end
                end

                // The tail entry waits for a link write still pending from this cell
                S_END: if (!link_wr_q) begin
                    ram_wr_q <= 1'b1;
                    ram_addr_q <= conn;
                    ram_din_q <= 64'd0;
                    free_head_q <= pdu_head;
                    free_tail_q <= pdu_cur;
                    free_count_q <= {1'b0, nbufs};
                    free_hdr_next <= 1'b0;
                    free_return <= S_IDLE;
                    if (!crc_good) begin
                        ev_pdu_crc_err <= 1'b1;
                        fsm <= S_FREE;
                    end else if (!length_good) begin
                        ev_pdu_len_err <= 1'b1;
                        fsm <= S_FREE;
                    end else begin
                        fsm <= S_HDR_ALLOC;
                    end
                end

                S_HDR_ALLOC: begin
                    if (alloc_take) begin
                        hdr_buf <= ras_alloc_buf;
                        if (ras_alloc_ok) begin
                            fsm <= S_RESERVE;
                        end else begin
                            ev_a2f_no_resource <= 1'b1;
                            fsm <= S_FREE;
                        end
                    end
                end

                S_RESERVE: begin
                    if (a2f_res_gnt) begin
                        if (a2f_res_ok) begin
                            // The state has no room for the second buffer, so
                            // a chain of three or more reads it from the head entry.
                            second_buf <= pdu_cur;
                            if (nbufs >= 5'd3) begin
                                link_rd_q <= 1'b1;
                                fsm <= S_SECOND;
                            end else begin
                                fsm <= S_RECORD;
                            end
                        end else begin
                            ev_a2f_no_resource <= 1'b1;
                            free_hdr_next <= 1'b1;
                            fsm <= S_FREE;
                        end
                    end
                end

                S_SECOND: begin
                    if (link_rd_q & ras_link_rd_gnt) begin
                        link_rd_q <= 1'b0;
                        link_rd_wait <= 1'b1;
                    end
                    if (link_rd_wait & ras_link_rd_valid) begin
                        link_rd_wait <= 1'b0;
                        second_buf <= ras_link_rd_data[9:0];
                        fsm <= S_RECORD;
                    end
                end

                S_RECORD: begin
                    if (out_valid & out_ready)
                        fsm <= S_IDLE;
                end

                S_FREE: begin
                    if (free_take) begin
                        if (free_hdr_next) begin
                            free_hdr_next <= 1'b0;
                            free_head_q <= hdr_buf;
                            free_tail_q <= hdr_buf;
                            free_count_q <= 6'd1;
                        end else begin
                            fsm <= free_return;
                        end
                    end
                end

                S_WALK_READ: begin
                    if (ram_rd_pipe[1])
                        fsm <= S_WALK_EVAL;
                end

                S_WALK_EVAL: begin
                    walk_index <= walk_index + 9'd1;
                    if (walk_index == 9'd511) begin
                        walk_active <= 1'b0;
                        purging <= 1'b0;
                    end
                    fsm <= S_IDLE;
                    if (purging) begin
                        if (st_state != ST_IDLE) begin
                            ram_wr_q <= 1'b1;
                            ram_addr_q <= walk_index;
                            ram_din_q <= 64'd0;
                        end
                        if (st_collecting) begin
                            free_head_q <= st_head;
                            free_tail_q <= st_cur;
                            free_count_q <= {1'b0, walk_words[7:3]};
                            free_hdr_next <= 1'b0;
                            free_return <= S_IDLE;
                            fsm <= S_FREE;
                        end
                    end else if (st_collecting) begin
                        ram_wr_q <= 1'b1;
                        ram_addr_q <= walk_index;
                        if (!st_age) begin
                            ram_din_q <= {state_word[63:1], 1'b1};
                        end else begin
                            ram_din_q <= {ST_DISCARD, 62'd0};
                            ev_pdu_timeout <= 1'b1;
                            free_head_q <= st_head;
                            free_tail_q <= st_cur;
                            free_count_q <= {1'b0, walk_words[7:3]};
                            free_hdr_next <= 1'b0;
                            free_return <= S_IDLE;
                            fsm <= S_FREE;
                        end
                    end
                end

                default: fsm <= S_IDLE;
            endcase

            if ((fsm == S_WALK_READ) & ram_rd_pipe[1])
                state_word <= ram_dout;

            // The sweep of a datapath reset clears the state and rebuilds the
            // free list, and its pulse comes with the sweep's first cycle, so we
            // ignore it there to avoid freeing a buffer twice.
            if (abort_cell_in & ~sweep_active)
                purge_request <= 1'b1;
        end
    end

endmodule
