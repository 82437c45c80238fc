// SPI register slave, oversampled in the core clock, with the event counters, interrupt,
// policer tick and table access. A transaction is a command byte and then 32-bit words,
// read or written at an address that steps after each word. MISO changes a few core cycles
// after each rising edge of spi_sck, so a read word is loaded right after the edge that ends
// the previous word, and its side effect (counter clear, TBL_DATA_LO step) waits for the
// first rising edge of that word. Table entries move through a holding register and one
// waiting write, and table requests are held back while a reset sequence or sweep runs.
module spi_regs (
    input          clk,
    input          rst_n,

    input          spi_sck,
    input          spi_cs_n,
    input          spi_mosi,
    output         spi_miso,
    output         spi_miso_oe,
    output         irq_n_oe,

    output         sw_if_req,
    output         sw_dp_req,
    output         bist_req,
    input          sw_if_done,
    input          sw_dp_done,
    input          ports_open,
    input          seq_busy,
    input          sweep_active,

    output [4:0]   phy_addr,
    output [10:0]  quota_f2a,
    output [10:0]  quota_a2f,
    output         tick,
    output [15:0]  reasm_timeout,
    output [15:0]  port_timeout,

    input  [10:0]  free_count,
    input  [16:0]  cnt_event,

    input  [10:0]  result_fail,
    input          result_done,
    input  [120:0] result_addr,

    output         spi_cm_req,
    output         spi_cm_we,
    output [8:0]   spi_cm_addr,
    output [63:0]  spi_cm_wdata,
    input          spi_cm_gnt,
    input          spi_cm_rvalid,
    input  [63:0]  cm_rdata,

    output         spi_dx_req,
    output         spi_dx_we,
    output [9:0]   spi_dx_addr,
    output [15:0]  spi_dx_wdata,
    input          spi_dx_gnt,
    input          spi_dx_rvalid,
    input  [15:0]  dx_rdata
);

    // Register map
    localparam ADDR_ID            = 7'h00;
    localparam ADDR_CTRL          = 7'h01;
    localparam ADDR_STATUS        = 7'h02;
    localparam ADDR_PHY_ADDR      = 7'h03;
    localparam ADDR_IRQ_STATUS    = 7'h04;
    localparam ADDR_IRQ_MASK      = 7'h05;
    localparam ADDR_PRESCALE      = 7'h06;
    localparam ADDR_REASM_TIMEOUT = 7'h07;
    localparam ADDR_QUOTA_F2A     = 7'h08;
    localparam ADDR_QUOTA_A2F     = 7'h09;
    localparam ADDR_FREE_COUNT    = 7'h0A;
    localparam ADDR_PORT_TIMEOUT  = 7'h0B;
    localparam ADDR_TBL_SEL       = 7'h10;
    localparam ADDR_TBL_ADDR      = 7'h11;
    localparam ADDR_TBL_DATA_HI   = 7'h12;
    localparam ADDR_TBL_DATA_LO   = 7'h13;
    localparam ADDR_COUNTER       = 7'h20;
    localparam ADDR_BIST_RESULT   = 7'h40;
    localparam ADDR_BIST_FAIL     = 7'h41;

    localparam COUNTERS = 17;
    localparam DEVICE_ID = 32'h5157_0100;

    // Counters 1, 2, 4, 5 and 7 to 14 count drops
    localparam [16:0] DROP_EVENTS = 17'h07FB6;

    // Pin synchronizers
    wire sck_sync;
    wire cs_n_sync;
    wire mosi_sync;

    sync_2ff #(.RESET_VALUE(1'b0)) u_sync_sck (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_sck),
        .q(sck_sync)
    );

    sync_2ff #(.RESET_VALUE(1'b1)) u_sync_cs_n (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_cs_n),
        .q(cs_n_sync)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_sync_mosi (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_mosi),
        .q(mosi_sync)
    );

    reg sck_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sck_last <= 1'b0;
        else
            sck_last <= sck_sync;
    end

    wire selected = ~cs_n_sync;
    wire sck_rise = selected & sck_sync & ~sck_last;

    // Bit and word framing
    reg        in_command;
    reg [4:0]  bit_count;
    reg [30:0] shift_in;
    reg        cmd_read;
    reg [6:0]  reg_addr;
    reg        load_pending;
    reg [31:0] shift_out;

    wire        byte_end = sck_rise & in_command & (bit_count == 5'd7);
    wire        word_end = sck_rise & ~in_command & (bit_count == 5'd31);
    wire [31:0] word_in = {shift_in[30:0], mosi_sync};

    // TBL_DATA_HI and TBL_DATA_LO alternate so a burst streams entries
    wire [6:0] next_addr = (reg_addr == ADDR_TBL_DATA_HI) ? ADDR_TBL_DATA_LO :
                           (reg_addr == ADDR_TBL_DATA_LO) ? ADDR_TBL_DATA_HI :
                           reg_addr + 7'd1;

    wire        write_strobe = word_end & ~cmd_read;
    wire [31:0] write_data = word_in;
    reg  [31:0] read_data;

    // A read word takes effect when its first bit is clocked. A word loaded ahead for a
    // master that then ends the transaction changes nothing.
    wire        read_strobe = sck_rise & ~in_command & cmd_read & (bit_count == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_command <= 1'b1;
            bit_count <= 5'd0;
            shift_in <= 31'd0;
            cmd_read <= 1'b0;
            reg_addr <= 7'd0;
            load_pending <= 1'b0;
            shift_out <= 32'd0;
        end else if (!selected) begin
            in_command <= 1'b1;
            bit_count <= 5'd0;
            load_pending <= 1'b0;
            shift_out <= 32'd0;
        end else begin
            load_pending <= 1'b0;

            if (sck_rise)
                shift_in <= word_in[30:0];

            if (byte_end) begin
                in_command <= 1'b0;
                bit_count <= 5'd0;
                cmd_read <= shift_in[6];
                reg_addr <= word_in[6:0];
                load_pending <= shift_in[6];
            end else if (word_end) begin
                bit_count <= 5'd0;
                reg_addr <= next_addr;
                load_pending <= cmd_read;
            end else if (sck_rise) begin
                bit_count <= bit_count + 5'd1;
                shift_out <= {shift_out[30:0], 1'b0};
            end

            if (load_pending)
                shift_out <= read_data;
        end
    end

    assign spi_miso = shift_out[31];
    assign spi_miso_oe = selected;

    // Write decode
    wire write_ctrl = write_strobe & (reg_addr == ADDR_CTRL);
    wire write_irq_status = write_strobe & (reg_addr == ADDR_IRQ_STATUS);
    wire write_tbl_addr = write_strobe & (reg_addr == ADDR_TBL_ADDR);
    wire write_tbl_hi = write_strobe & (reg_addr == ADDR_TBL_DATA_HI);
    wire write_tbl_lo = write_strobe & (reg_addr == ADDR_TBL_DATA_LO);
    wire read_tbl_lo = read_strobe & (reg_addr == ADDR_TBL_DATA_LO);

    // Configuration registers
    reg [4:0]  phy_addr_q;
    reg [3:0]  irq_mask_q;
    reg [15:0] prescale_q;
    reg [15:0] reasm_timeout_q;
    reg [10:0] quota_f2a_q;
    reg [10:0] quota_a2f_q;
    reg [15:0] port_timeout_q;
    reg [1:0]  tbl_sel_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_addr_q <= 5'd31;
            irq_mask_q <= 4'd0;
            prescale_q <= 16'd255;
            reasm_timeout_q <= 16'hFFFF;
            quota_f2a_q <= 11'd464;
            quota_a2f_q <= 11'd560;
            port_timeout_q <= 16'd4096;
            tbl_sel_q <= 2'd0;
        end else if (write_strobe) begin
            case (reg_addr)
                ADDR_PHY_ADDR: phy_addr_q <= write_data[4:0];
                ADDR_IRQ_MASK: irq_mask_q <= write_data[3:0];
                ADDR_PRESCALE: prescale_q <= write_data[15:0];
                ADDR_REASM_TIMEOUT: reasm_timeout_q <= write_data[15:0];
                ADDR_QUOTA_F2A: quota_f2a_q <= write_data[10:0];
                ADDR_QUOTA_A2F: quota_a2f_q <= write_data[10:0];
                ADDR_PORT_TIMEOUT: port_timeout_q <= write_data[15:0];
                ADDR_TBL_SEL: tbl_sel_q <= write_data[1:0];
                default: ;
            endcase
        end
    end

    assign phy_addr = phy_addr_q;
    assign quota_f2a = quota_f2a_q;
    assign quota_a2f = quota_a2f_q;
    assign reasm_timeout = reasm_timeout_q;
    assign port_timeout = port_timeout_q;

    // Control bits set by software and cleared when their sequence ends
    reg [2:0] ctrl_q;
    reg       result_done_last;

    wire bist_finished = result_done & ~result_done_last;

    wire [2:0] ctrl_set = {3{write_ctrl}} & write_data[2:0];
    wire [2:0] ctrl_clear = {bist_finished, sw_dp_done, sw_if_done};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q <= 3'd0;
            result_done_last <= 1'b0;
        end else begin
            ctrl_q <= (ctrl_q & ~ctrl_clear) | ctrl_set;
            result_done_last <= result_done;
        end
    end

    assign sw_if_req = ctrl_q[0];
    assign sw_dp_req = ctrl_q[1];
    assign bist_req = ctrl_q[2];

    // Interrupt
    reg [3:0] irq_status_q;
    reg       irq_active;

    wire [3:0] irq_set = {cnt_event[13], |(cnt_event & DROP_EVENTS), bist_finished,
                          sw_if_done | sw_dp_done};
    wire [3:0] irq_clear = {4{write_irq_status}} & write_data[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= 4'd0;
            irq_active <= 1'b0;
        end else begin
            irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
            irq_active <= |(irq_status_q & irq_mask_q);
        end
    end

    assign irq_n_oe = irq_active;

    // Event counters, saturating and cleared on read
    wire [32*COUNTERS-1:0] counter_value;

    // A read takes the value it returned off the counter instead of clearing it, because
    // events keep counting between the load and the first bit. shift_out still holds the
    // whole word in that cycle. A counter that saturated in between keeps only the events
    // up to 0xFFFFFFFF.
    wire [31:0] events_padded = {{(32 - COUNTERS){1'b0}}, cnt_event};
    wire [6:0]  counter_index = reg_addr - ADDR_COUNTER;
    wire [31:0] counter_left = read_data - shift_out;
    wire        counter_step = events_padded[counter_index[4:0]] & (counter_left != 32'hFFFF_FFFF);
    wire [31:0] counter_after_read = counter_left + {31'd0, counter_step};

    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : g_counter
            reg [31:0] count;

            wire read_done = read_strobe & (reg_addr == ADDR_COUNTER + n);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 32'd0;
                else if (read_done)
                    count <= counter_after_read;
                else if (cnt_event[n] && count != 32'hFFFF_FFFF)
                    count <= count + 32'd1;
            end

            assign counter_value[32*n+31:32*n] = count;
        end
    endgenerate

    // Policer tick
    reg [15:0] tick_count;
    reg        tick_q;

    wire [15:0] tick_period = (prescale_q < 16'd15) ? 16'd15 : prescale_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 16'd0;
            tick_q <= 1'b0;
        end else if (tick_count == 16'd0) begin
            tick_count <= tick_period;
            tick_q <= 1'b1;
        end else begin
            tick_count <= tick_count - 16'd1;
            tick_q <= 1'b0;
        end
    end

    assign tick = tick_q;

    // Table access: holding register, one waiting write and one waiting read
    reg [9:0]  tbl_addr_q;
    reg [63:0] holding;
    reg        keep_hi;
    reg        write_waiting;
    reg        write_table;
    reg [9:0]  write_entry;
    reg [63:0] write_entry_data;
    reg        read_waiting;
    reg        op_busy;
    reg        op_write;
    reg        op_table;
    reg [9:0]  op_entry;
    reg        op_reading;

    wire op_gnt = op_table ? spi_dx_gnt : spi_cm_gnt;
    wire read_back = spi_cm_rvalid | spi_dx_rvalid;
    wire [63:0] read_back_data = spi_dx_rvalid ? {48'd0, dx_rdata} : cm_rdata;
    wire read_outstanding = read_waiting | (op_busy & ~op_write) | (op_reading & ~read_back);
    wire table_idle = ~sweep_active & ~seq_busy;
    wire op_start = ~op_busy & ~op_reading & table_idle & (write_waiting | read_waiting);
    wire take_write = write_tbl_lo & ~write_waiting;
    wire table_pending = write_waiting | read_waiting | op_busy | op_reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_addr_q <= 10'd0;
            holding <= 64'd0;
            keep_hi <= 1'b0;
            write_waiting <= 1'b0;
            write_table <= 1'b0;
            write_entry <= 10'd0;
            write_entry_data <= 64'd0;
            read_waiting <= 1'b0;
            op_busy <= 1'b0;
            op_write <= 1'b0;
            op_table <= 1'b0;
            op_entry <= 10'd0;
            op_reading <= 1'b0;
        end else begin
            // Software side
            if (write_tbl_addr) begin
                tbl_addr_q <= write_data[9:0];
                read_waiting <= 1'b1;
                keep_hi <= 1'b0;
            end

            if (write_tbl_hi) begin
                holding[63:32] <= write_data;
                keep_hi <= read_outstanding;
            end

            if (take_write) begin
                holding[31:0] <= write_data;
                write_waiting <= 1'b1;
                write_table <= tbl_sel_q[0];
                write_entry <= tbl_addr_q;
                write_entry_data <= {holding[63:32], write_data};
                tbl_addr_q <= tbl_addr_q + 10'd1;
                read_waiting <= 1'b1;
                keep_hi <= 1'b0;
            end

            if (read_tbl_lo) begin
                tbl_addr_q <= tbl_addr_q + 10'd1;
                read_waiting <= 1'b1;
                keep_hi <= 1'b0;
            end

            // Table side, the write ahead of the read. The write keeps its slot until
            // granted, so its data is taken straight from the slot.
            if (op_start) begin
                op_busy <= 1'b1;
                if (write_waiting) begin
                    op_write <= 1'b1;
                    op_table <= write_table;
                    op_entry <= write_entry;
                end else begin
                    if (!write_tbl_addr && !take_write && !read_tbl_lo)
                        read_waiting <= 1'b0;
                    op_write <= 1'b0;
                    op_table <= tbl_sel_q[0];
                    op_entry <= tbl_addr_q;
                end
            end

            if (op_busy && op_gnt) begin
                op_busy <= 1'b0;
                op_reading <= ~op_write;
                if (op_write)
                    write_waiting <= 1'b0;
            end

            // A HI written after the read was asked for is kept
            if (read_back) begin
                op_reading <= 1'b0;
                holding[31:0] <= read_back_data[31:0];
                if (!write_tbl_hi) begin
                    keep_hi <= 1'b0;
                    if (!keep_hi)
                        holding[63:32] <= read_back_data[63:32];
                end
            end
        end
    end

    assign spi_cm_req = op_busy & ~op_table;
    assign spi_cm_we = op_write;
    assign spi_cm_addr = op_entry[8:0];
    assign spi_cm_wdata = write_entry_data;

    assign spi_dx_req = op_busy & op_table;
    assign spi_dx_we = op_write;
    assign spi_dx_addr = op_entry;
    assign spi_dx_wdata = write_entry_data[15:0];

    // Read multiplexer, sampled into shift_out when a word is loaded
    wire [6:0] fail_index = reg_addr - ADDR_BIST_FAIL;

    always @(*) begin
        read_data = 32'd0;
        case (reg_addr)
            ADDR_ID: read_data = DEVICE_ID;
            ADDR_CTRL: read_data[2:0] = ctrl_q;
            ADDR_STATUS: read_data[6:0] = {table_pending, |result_fail, result_done, ctrl_q[2],
                                           sweep_active, seq_busy, ports_open};
            ADDR_PHY_ADDR: read_data[4:0] = phy_addr_q;
            ADDR_IRQ_STATUS: read_data[3:0] = irq_status_q;
            ADDR_IRQ_MASK: read_data[3:0] = irq_mask_q;
            ADDR_PRESCALE: read_data[15:0] = prescale_q;
            ADDR_REASM_TIMEOUT: read_data[15:0] = reasm_timeout_q;
            ADDR_QUOTA_F2A: read_data[10:0] = quota_f2a_q;
            ADDR_QUOTA_A2F: read_data[10:0] = quota_a2f_q;
            ADDR_FREE_COUNT: read_data[10:0] = free_count;
            ADDR_PORT_TIMEOUT: read_data[15:0] = port_timeout_q;
            ADDR_TBL_SEL: read_data[1:0] = tbl_sel_q;
            ADDR_TBL_ADDR: read_data[9:0] = tbl_addr_q;
            ADDR_TBL_DATA_HI: read_data = holding[63:32];
            ADDR_TBL_DATA_LO: read_data = holding[31:0];
            ADDR_BIST_RESULT: read_data = {15'd0, result_done, 5'd0, result_fail};
            default: begin
                if (counter_index < COUNTERS)
                    read_data = counter_value[32*counter_index[4:0] +: 32];
                else if (fail_index < 7'd11)
                    read_data[10:0] = result_addr[11*fail_index[3:0] +: 11];
            end
        endcase
    end

endmodule
