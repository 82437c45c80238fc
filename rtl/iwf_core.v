// Southerly-IWF core below the pads.
// The frame-to-ATM path runs frame_rx_port, ingress, policer, translator,
// segmenter and cell_tx_port; the ATM-to-frame path runs cell_rx_port,
// reassembler, translator, frame_egress and frame_tx_port. Payload sits in the
// buffer manager's linked buffers, and every clock crossing is a staging FIFO.
module iwf_core #(
    parameter STAGE_DEPTH = 8
) (
    input        core_clk,
    input        if_clk,
    input        rst_n,
    input        test_mode,
    input        scan_en,
    input  [7:0] scan_in,
    output [7:0] scan_out,

    input  [7:0] frame_in_data,
    input        frame_in_sop,
    input        frame_in_eop,
    input        frame_in_err,
    input        frame_in_val,
    output       frame_in_enb,

    output [7:0] frame_out_data,
    output       frame_out_sop,
    output       frame_out_eop,
    output       frame_out_err,
    output       frame_out_val,
    input        frame_out_enb,

    input  [7:0] cell_in_data,
    input        cell_in_soc,
    input        cell_in_enb_n,
    input  [4:0] cell_in_addr,
    output       cell_in_clav,
    output       cell_in_clav_oe,

    output [7:0] cell_out_data,
    output       cell_out_soc,
    output       cell_out_oe,
    output       cell_out_clav,
    output       cell_out_clav_oe,
    input        cell_out_enb_n,
    input  [4:0] cell_out_addr,

    input        spi_sck,
    input        spi_cs_n,
    input        spi_mosi,
    output       spi_miso,
    output       spi_miso_oe,
    output       irq_n_oe
);

    // Clock roots
    wire core_clk_tree;

    clock_mux u_core_clk_mux (
        .clk0(core_clk),
        .clk1(if_clk),
        .sel(test_mode),
        .clk_out(core_clk_tree)
    );

    wire clk = core_clk_tree;
    wire ifclk = if_clk;

    // Scan ports stay low until the chains are stitched
    assign scan_out = 8'd0;

    // Resets and sequence
    wire        core_rst_n;
    wire        dp_rst_n;
    wire        if_rst_n;
    wire        if_chip_rst_n;
    wire        fifo_core_rst_n;
    wire        fifo_if_rst_n;
    wire        ports_close_if;
    wire        ports_open;
    wire        seq_busy;
    wire [8:0]  sweep_copy;
    wire [9:0]  sweep_index;
    wire        sweep_tables;
    wire        table_hold;
    wire        abort_frame_in;
    wire        abort_cell_in;
    wire        abort_frame_out;
    wire        abort_cell_out;
    wire        sw_if_done;
    wire        sw_dp_done;
    wire        bist_run;
    wire        bist_done;
    wire        sw_if_req;
    wire        sw_dp_req;
    wire        bist_req;
    wire [15:0] port_timeout;
    wire [3:0]  port_closed;

    reset_ctrl u_reset (
        .core_clk(clk),
        .if_clk(ifclk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sw_if_req(sw_if_req),
        .sw_dp_req(sw_dp_req),
        .bist_req(bist_req),
        .bist_done(bist_done),
        .port_closed(port_closed),
        .core_rst_n(core_rst_n),
        .dp_rst_n(dp_rst_n),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n),
        .fifo_if_rst_n(fifo_if_rst_n),
        .ports_close_if(ports_close_if),
        .ports_open(ports_open),
        .seq_busy(seq_busy),
        .sweep_active(),
        .sweep_copy(sweep_copy),
        .sweep_index(sweep_index),
        .sweep_tables(sweep_tables),
        .table_hold(table_hold),
        .abort_frame_in(abort_frame_in),
        .abort_cell_in(abort_cell_in),
        .abort_frame_out(abort_frame_out),
        .abort_cell_out(abort_cell_out),
        .sw_if_done(sw_if_done),
        .sw_dp_done(sw_dp_done),
        .bist_run(bist_run)
    );


    // Registers and SPI
    wire [4:0]   phy_addr;
    wire [10:0]  quota_f2a;
    wire [10:0]  quota_a2f;
    wire         tick;
    wire [15:0]  reasm_timeout;
    wire [10:0]  free_count;
    wire [16:0]  cnt_event;
    wire [10:0]  result_fail;
    wire         result_done;
    wire [120:0] result_addr;

    wire         spi_cm_req;
    wire         spi_cm_we;
    wire [8:0]   spi_cm_addr;
    wire [63:0]  spi_cm_wdata;
    wire         spi_cm_gnt;
    wire         spi_cm_rvalid;
    wire         spi_dx_req;
    wire         spi_dx_we;
    wire [9:0]   spi_dx_addr;
    wire [15:0]  spi_dx_wdata;
    wire         spi_dx_gnt;
    wire         spi_dx_rvalid;
    wire [63:0]  cm_rdata;
    wire [15:0]  dx_rdata;

    spi_regs u_spi (
        .clk(clk),
        .rst_n(core_rst_n),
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
        .sweep_active(sweep_copy[0]),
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

    // Memory BIST
    wire [15:0] bist_bus;
    wire [10:0] bist_sel;
    wire [10:0] bist_err;

    mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_en(scan_en),
        .bist_run(bist_run),
        .bist_done(bist_done),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel),
        .bist_err(bist_err),
        .result_fail(result_fail),
        .result_done(result_done),
        .result_addr(result_addr)
    );

    // Port units and staging FIFOs
    wire        fin_wr_valid;
    wire        fin_wr_ready;
    wire [71:0] fin_wr_data;
    wire [4:0]  fin_wr_free;
    wire        fin_rd_valid;
    wire        fin_rd_ready;
    wire [71:0] fin_rd_data;

    wire        fout_wr_valid;
    wire        fout_wr_ready;
    wire [71:0] fout_wr_data;
    wire        fout_rd_valid;
    wire        fout_rd_ready;
    wire [71:0] fout_rd_data;
    wire [4:0]  fout_rd_count;

    wire        cin_wr_valid;
    wire        cin_wr_ready;
    wire [71:0] cin_wr_data;
    wire [4:0]  cin_wr_free;
    wire        cin_rd_valid;
    wire        cin_rd_ready;
    wire [71:0] cin_rd_data;

    wire        cout_wr_valid;
    wire        cout_wr_ready;
    wire [71:0] cout_wr_data;
    wire        cout_rd_valid;
    wire        cout_rd_ready;
    wire [71:0] cout_rd_data;
    wire [4:0]  cout_rd_count;

    wire [7:0]  frame_out_data_func;
    wire        cell_err_toggle;

    frame_rx_port u_frame_rx (
        .if_clk(ifclk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .frame_in_data(frame_in_data),
        .frame_in_sop(frame_in_sop),
        .frame_in_eop(frame_in_eop),
        .frame_in_err(frame_in_err),
        .frame_in_val(frame_in_val),
        .frame_in_enb(frame_in_enb),
        .wr_valid(fin_wr_valid),
        .wr_ready(fin_wr_ready),
        .wr_data(fin_wr_data),
        .wr_free(fin_wr_free),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .port_closed(port_closed[0])
    );

    stage_fifo #(
        .DEPTH(STAGE_DEPTH),
        .WIDTH(72)
    ) u_fifo_frame_in (
        .test_en(scan_en),
        .wr_clk(ifclk),
        .wr_rst_n(fifo_if_rst_n),
        .wr_valid(fin_wr_valid),
        .wr_ready(fin_wr_ready),
        .wr_data(fin_wr_data),
        .wr_free(fin_wr_free),
        .rd_clk(clk),
        .rd_rst_n(fifo_core_rst_n),
        .rd_valid(fin_rd_valid),
        .rd_ready(fin_rd_ready),
        .rd_data(fin_rd_data),
        .rd_count()
    );

    frame_tx_port u_frame_tx (
        .if_clk(ifclk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .rd_valid(fout_rd_valid),
        .rd_ready(fout_rd_ready),
        .rd_data(fout_rd_data),
        .rd_count(fout_rd_count),
        .frame_out_data(frame_out_data_func),
        .frame_out_sop(frame_out_sop),
        .frame_out_eop(frame_out_eop),
        .frame_out_err(frame_out_err),
        .frame_out_val(frame_out_val),
        .frame_out_enb(frame_out_enb),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .port_closed(port_closed[1])
    );

    // Scan outputs share the frame-out data pins. Stitching connects each
    // chain's last flop to the mux's test input in place of the tie.
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_scan_out
            test_mux u_scan_out_mux (
                .func_in(frame_out_data_func[bit_index]),
                .test_in(scan_out[bit_index]),
                .test_mode(test_mode),
                .out(frame_out_data[bit_index])
            );
        end
    endgenerate

    stage_fifo #(
        .DEPTH(STAGE_DEPTH),
        .WIDTH(72)
    ) u_fifo_frame_out (
        .test_en(scan_en),
        .wr_clk(clk),
        .wr_rst_n(fifo_core_rst_n),
        .wr_valid(fout_wr_valid),
        .wr_ready(fout_wr_ready),
        .wr_data(fout_wr_data),
        .wr_free(),
        .rd_clk(ifclk),
        .rd_rst_n(fifo_if_rst_n),
        .rd_valid(fout_rd_valid),
        .rd_ready(fout_rd_ready),
        .rd_data(fout_rd_data),
        .rd_count(fout_rd_count)
    );

    cell_rx_port u_cell_rx (
        .if_clk(ifclk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .cell_in_data(cell_in_data),
        .cell_in_soc(cell_in_soc),
        .cell_in_enb_n(cell_in_enb_n),
        .cell_in_addr(cell_in_addr),
        .cell_in_clav(cell_in_clav),
        .cell_in_clav_oe(cell_in_clav_oe),
        .wr_valid(cin_wr_valid),
        .wr_ready(cin_wr_ready),
        .wr_data(cin_wr_data),
        .wr_free(cin_wr_free),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .phy_addr(phy_addr),
        .port_closed(port_closed[2]),
        .cell_err_toggle(cell_err_toggle)
    );

    stage_fifo #(
        .DEPTH(STAGE_DEPTH),
        .WIDTH(72)
    ) u_fifo_cell_in (
        .test_en(scan_en),
        .wr_clk(ifclk),
        .wr_rst_n(fifo_if_rst_n),
        .wr_valid(cin_wr_valid),
        .wr_ready(cin_wr_ready),
        .wr_data(cin_wr_data),
        .wr_free(cin_wr_free),
        .rd_clk(clk),
        .rd_rst_n(fifo_core_rst_n),
        .rd_valid(cin_rd_valid),
        .rd_ready(cin_rd_ready),
        .rd_data(cin_rd_data),
        .rd_count()
    );

    cell_tx_port u_cell_tx (
        .if_clk(ifclk),
        .if_rst_n(if_rst_n),
        .if_chip_rst_n(if_chip_rst_n),
        .rd_valid(cout_rd_valid),
        .rd_ready(cout_rd_ready),
        .rd_data(cout_rd_data),
        .rd_count(cout_rd_count),
        .cell_out_data(cell_out_data),
        .cell_out_soc(cell_out_soc),
        .cell_out_oe(cell_out_oe),
        .cell_out_clav(cell_out_clav),
        .cell_out_clav_oe(cell_out_clav_oe),
        .cell_out_enb_n(cell_out_enb_n),
        .cell_out_addr(cell_out_addr),
        .ports_close_if(ports_close_if),
        .port_timeout(port_timeout),
        .phy_addr(phy_addr),
        .port_closed(port_closed[3])
    );

    stage_fifo #(
        .DEPTH(STAGE_DEPTH),
        .WIDTH(72)
    ) u_fifo_cell_out (
        .test_en(scan_en),
        .wr_clk(clk),
        .wr_rst_n(fifo_core_rst_n),
        .wr_valid(cout_wr_valid),
        .wr_ready(cout_wr_ready),
        .wr_data(cout_wr_data),
        .wr_free(),
        .rd_clk(ifclk),
        .rd_rst_n(fifo_if_rst_n),
        .rd_valid(cout_rd_valid),
        .rd_ready(cout_rd_ready),
        .rd_data(cout_rd_data),
        .rd_count(cout_rd_count)
    );

    wire ev_cell_err;

    // The port's toggle is cleared by every FIFO flush, so the receiving edge
    // detector is reset with the FIFO's core half to avoid a false count.
    event_sync u_cell_err_sync (
        .clk(clk),
        .rst_n(fifo_core_rst_n),
        .toggle_in(cell_err_toggle),
        .pulse_out(ev_cell_err)
    );

    // Tables
    wire       ing_cm_req;
    wire [8:0] ing_cm_addr;
    wire       ing_cm_gnt;
    wire       ing_cm_rvalid;
    wire       ras_cm_req;
    wire [8:0] ras_cm_addr;
    wire       ras_cm_gnt;
    wire       ras_cm_rvalid;
    wire       pol_cm_req;
    wire [8:0] pol_cm_addr;
    wire       pol_cm_gnt;
    wire       pol_cm_rvalid;
    wire       ing_dx_req;
    wire [9:0] ing_dx_addr;
    wire       ing_dx_gnt;
    wire       ing_dx_rvalid;

    table_arbiter u_tables (
        .clk(clk),
        .rst_n(core_rst_n),
        .mem_rst_n(core_rst_n),
        .table_hold(table_hold),
        .sweep_active(sweep_copy[1]),
        .sweep_index(sweep_index),
        .sweep_tables(sweep_tables),
        .ing_cm_req(ing_cm_req),
        .ing_cm_addr(ing_cm_addr),
        .ing_cm_gnt(ing_cm_gnt),
        .ing_cm_rvalid(ing_cm_rvalid),
        .ras_cm_req(ras_cm_req),
        .ras_cm_addr(ras_cm_addr),
        .ras_cm_gnt(ras_cm_gnt),
        .ras_cm_rvalid(ras_cm_rvalid),
        .pol_cm_req(pol_cm_req),
        .pol_cm_addr(pol_cm_addr),
        .pol_cm_gnt(pol_cm_gnt),
        .pol_cm_rvalid(pol_cm_rvalid),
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
        .ing_dx_rvalid(ing_dx_rvalid),
        .spi_dx_req(spi_dx_req),
        .spi_dx_we(spi_dx_we),
        .spi_dx_addr(spi_dx_addr),
        .spi_dx_wdata(spi_dx_wdata),
        .spi_dx_gnt(spi_dx_gnt),
        .spi_dx_rvalid(spi_dx_rvalid),
        .dx_rdata(dx_rdata),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[8:7]),
        .bist_err(bist_err[8:7])
    );


    // Frame-to-ATM records
    wire ing_rec_valid;
    wire ing_rec_ready;
    wire [8:0] ing_rec_conn;
    wire [9:0] ing_rec_dlci;
    wire [10:0] ing_rec_length;
    wire [9:0] ing_rec_head;
    wire [9:0] ing_rec_second;
    wire [9:0] ing_rec_tail;
    wire [4:0] ing_rec_nbufs;
    wire [6:0] ing_rec_first_count;
    wire [9:0] ing_rec_hdr_buf;
    wire ing_rec_translate;
    wire [1:0] ing_rec_hclass;
    wire ing_rec_de;
    wire ing_rec_fecn;
    wire [9:0] ing_rec_cir_inc;
    wire [8:0] ing_rec_bc;
    wire [8:0] ing_rec_be;
    wire [7:0] ing_rec_vpi;
    wire [15:0] ing_rec_vci;
    wire pol_out_valid;
    wire pol_out_ready;
    wire [8:0] pol_out_conn;
    wire [9:0] pol_out_dlci;
    wire [10:0] pol_out_length;
    wire [9:0] pol_out_head;
    wire [9:0] pol_out_second;
    wire [9:0] pol_out_tail;
    wire [4:0] pol_out_nbufs;
    wire [6:0] pol_out_first_count;
    wire [9:0] pol_out_hdr_buf;
    wire pol_out_translate;
    wire [1:0] pol_out_hclass;
    wire pol_out_de;
    wire pol_out_fecn;
    wire [7:0] pol_out_vpi;
    wire [15:0] pol_out_vci;

    // ATM-to-frame records
    wire ras_out_valid;
    wire ras_out_ready;
    wire [8:0] ras_out_conn;
    wire [9:0] ras_out_dlci;
    wire [10:0] ras_out_length;
    wire [9:0] ras_out_head;
    wire [9:0] ras_out_second;
    wire [9:0] ras_out_tail;
    wire [4:0] ras_out_nbufs;
    wire [6:0] ras_out_first_count;
    wire [9:0] ras_out_hdr_buf;
    wire ras_out_translate;
    wire [1:0] ras_out_hclass;
    wire ras_out_clp;
    wire ras_out_efci;

    // ing buffer manager port
    wire ing_alloc_req;
    wire ing_alloc_prepend;
    wire ing_alloc_gnt;
    wire ing_alloc_ok;
    wire [9:0] ing_alloc_buf;
    wire ing_free_req;
    wire [9:0] ing_free_head;
    wire [9:0] ing_free_tail;
    wire [5:0] ing_free_count;
    wire ing_free_a2f;
    wire ing_free_gnt;
    wire ing_link_wr_req;
    wire [9:0] ing_link_wr_buf;
    wire [23:0] ing_link_wr_data;
    wire ing_link_wr_gnt;
    wire ing_bank_req;
    wire [12:0] ing_bank_addr;
    wire [63:0] ing_bank_wdata;
    wire ing_bank_gnt;
    // pol buffer manager port
    wire pol_free_req;
    wire [9:0] pol_free_head;
    wire [9:0] pol_free_tail;
    wire [5:0] pol_free_count;
    wire pol_free_a2f;
    wire pol_free_gnt;
    // ras buffer manager port
    wire ras_alloc_req;
    wire ras_alloc_prepend;
    wire ras_alloc_gnt;
    wire ras_alloc_ok;
    wire [9:0] ras_alloc_buf;
    wire ras_free_req;
    wire [9:0] ras_free_head;
    wire [9:0] ras_free_tail;
    wire [5:0] ras_free_count;
    wire ras_free_a2f;
    wire ras_free_gnt;
    wire ras_link_wr_req;
    wire [9:0] ras_link_wr_buf;
    wire [23:0] ras_link_wr_data;
    wire ras_link_wr_gnt;
    wire ras_bank_req;
    wire [12:0] ras_bank_addr;
    wire [63:0] ras_bank_wdata;
    wire ras_bank_gnt;
    wire ras_link_rd_req;
    wire [9:0] ras_link_rd_buf;
    wire ras_link_rd_gnt;
    wire ras_link_rd_valid;
    wire [23:0] ras_link_rd_data;
    // trn buffer manager port
    wire trn_free_req;
    wire [9:0] trn_free_head;
    wire [9:0] trn_free_tail;
    wire [5:0] trn_free_count;
    wire trn_free_a2f;
    wire trn_free_gnt;
    wire trn_link_wr_req;
    wire [9:0] trn_link_wr_buf;
    wire [23:0] trn_link_wr_data;
    wire trn_link_wr_gnt;
    wire trn_bank_req;
    wire [12:0] trn_bank_addr;
    wire [63:0] trn_bank_wdata;
    wire trn_bank_gnt;
    // seg buffer manager port
    wire seg_free_req;
    wire [9:0] seg_free_head;
    wire [9:0] seg_free_tail;
    wire [5:0] seg_free_count;
    wire seg_free_a2f;
    wire seg_free_gnt;
    wire seg_link_rd_req;
    wire [9:0] seg_link_rd_buf;
    wire seg_link_rd_gnt;
    wire seg_link_rd_valid;
    wire [23:0] seg_link_rd_data;
    wire seg_bank_req;
    wire [12:0] seg_bank_addr;
    wire seg_bank_gnt;
    wire seg_bank_rvalid;
    wire [63:0] seg_bank_rdata;
    // egr buffer manager port
    wire egr_free_req;
    wire [9:0] egr_free_head;
    wire [9:0] egr_free_tail;
    wire [5:0] egr_free_count;
    wire egr_free_a2f;
    wire egr_free_gnt;
    wire egr_link_rd_req;
    wire [9:0] egr_link_rd_buf;
    wire egr_link_rd_gnt;
    wire egr_link_rd_valid;
    wire [23:0] egr_link_rd_data;
    wire egr_bank_req;
    wire [12:0] egr_bank_addr;
    wire egr_bank_gnt;
    wire egr_bank_rvalid;
    wire [63:0] egr_bank_rdata;

    wire f2a_res_req;
    wire f2a_res_gnt;
    wire f2a_res_ok;
    wire pol_f2a_release;
    wire trn_f2a_release;
    wire trn_a2f_release;
    wire a2f_res_req;
    wire a2f_res_gnt;
    wire a2f_res_ok;
    wire f2a_push_valid;
    wire [31:0] f2a_push_data;
    wire a2f_push_valid;
    wire [31:0] a2f_push_data;
    wire f2a_desc_valid;
    wire f2a_desc_ready;
    wire [31:0] f2a_desc_data;
    wire a2f_desc_valid;
    wire a2f_desc_ready;
    wire [31:0] a2f_desc_data;

    wire ev_frames_in;
    wire ev_frame_err;
    wire ev_frame_unknown;
    wire ev_police_marked;
    wire ev_police_discard;
    wire ev_hdr_unknown;
    wire ev_cells_in;
    wire ev_cell_unknown;
    wire ev_cell_oam;
    wire ev_pdu_crc_err;
    wire ev_pdu_len_err;
    wire ev_pdu_no_buffer;
    wire ev_pdu_timeout;
    wire ev_a2f_no_resource;
    wire ev_frames_out;
    wire ev_cells_out;

    // Frame ingress
    frame_ingress u_ingress (
        .clk(clk),
        .rst_n(dp_rst_n),
        .sweep_active(sweep_copy[2]),
        .abort_frame_in(abort_frame_in),
        .fifo_valid(fin_rd_valid),
        .fifo_ready(fin_rd_ready),
        .fifo_data(fin_rd_data),
        .ing_dx_req(ing_dx_req),
        .ing_dx_addr(ing_dx_addr),
        .ing_dx_gnt(ing_dx_gnt),
        .ing_dx_rvalid(ing_dx_rvalid),
        .dx_rdata(dx_rdata),
        .ing_cm_req(ing_cm_req),
        .ing_cm_addr(ing_cm_addr),
        .ing_cm_gnt(ing_cm_gnt),
        .ing_cm_rvalid(ing_cm_rvalid),
        .cm_rdata(cm_rdata),
        .ing_alloc_req(ing_alloc_req),
        .ing_alloc_prepend(ing_alloc_prepend),
        .ing_alloc_gnt(ing_alloc_gnt),
        .ing_alloc_ok(ing_alloc_ok),
        .ing_alloc_buf(ing_alloc_buf),
        .ing_free_req(ing_free_req),
        .ing_free_head(ing_free_head),
        .ing_free_tail(ing_free_tail),
        .ing_free_count(ing_free_count),
        .ing_free_a2f(ing_free_a2f),
        .ing_free_gnt(ing_free_gnt),
        .ing_link_wr_req(ing_link_wr_req),
        .ing_link_wr_buf(ing_link_wr_buf),
        .ing_link_wr_data(ing_link_wr_data),
        .ing_link_wr_gnt(ing_link_wr_gnt),
        .ing_bank_req(ing_bank_req),
        .ing_bank_addr(ing_bank_addr),
        .ing_bank_wdata(ing_bank_wdata),
        .ing_bank_gnt(ing_bank_gnt),
        .f2a_res_req(f2a_res_req),
        .f2a_res_gnt(f2a_res_gnt),
        .f2a_res_ok(f2a_res_ok),
        .rec_valid(ing_rec_valid),
        .rec_ready(ing_rec_ready),
        .rec_conn(ing_rec_conn),
        .rec_dlci(ing_rec_dlci),
        .rec_length(ing_rec_length),
        .rec_head(ing_rec_head),
        .rec_second(ing_rec_second),
        .rec_tail(ing_rec_tail),
        .rec_nbufs(ing_rec_nbufs),
        .rec_first_count(ing_rec_first_count),
        .rec_hdr_buf(ing_rec_hdr_buf),
        .rec_translate(ing_rec_translate),
        .rec_hclass(ing_rec_hclass),
        .rec_de(ing_rec_de),
        .rec_fecn(ing_rec_fecn),
        .rec_cir_inc(ing_rec_cir_inc),
        .rec_bc(ing_rec_bc),
        .rec_be(ing_rec_be),
        .rec_vpi(ing_rec_vpi),
        .rec_vci(ing_rec_vci),
        .ev_frames_in(ev_frames_in),
        .ev_frame_err(ev_frame_err),
        .ev_frame_unknown(ev_frame_unknown)
    );

    // Policer
    policer u_policer (
        .clk(clk),
        .rst_n(dp_rst_n),
        .mem_rst_n(core_rst_n),
        .sweep_active(sweep_copy[3]),
        .sweep_index(sweep_index),
        .tick(tick),
        .in_valid(ing_rec_valid),
        .in_ready(ing_rec_ready),
        .in_conn(ing_rec_conn),
        .in_dlci(ing_rec_dlci),
        .in_length(ing_rec_length),
        .in_head(ing_rec_head),
        .in_second(ing_rec_second),
        .in_tail(ing_rec_tail),
        .in_nbufs(ing_rec_nbufs),
        .in_first_count(ing_rec_first_count),
        .in_hdr_buf(ing_rec_hdr_buf),
        .in_translate(ing_rec_translate),
        .in_hclass(ing_rec_hclass),
        .in_de(ing_rec_de),
        .in_fecn(ing_rec_fecn),
        .in_cir_inc(ing_rec_cir_inc),
        .in_bc(ing_rec_bc),
        .in_be(ing_rec_be),
        .in_vpi(ing_rec_vpi),
        .in_vci(ing_rec_vci),
        .out_valid(pol_out_valid),
        .out_ready(pol_out_ready),
        .out_conn(pol_out_conn),
        .out_dlci(pol_out_dlci),
        .out_length(pol_out_length),
        .out_head(pol_out_head),
        .out_second(pol_out_second),
        .out_tail(pol_out_tail),
        .out_nbufs(pol_out_nbufs),
        .out_first_count(pol_out_first_count),
        .out_hdr_buf(pol_out_hdr_buf),
        .out_translate(pol_out_translate),
        .out_hclass(pol_out_hclass),
        .out_de(pol_out_de),
        .out_fecn(pol_out_fecn),
        .out_cir_inc(),
        .out_bc(),
        .out_be(),
        .out_vpi(pol_out_vpi),
        .out_vci(pol_out_vci),
        .pol_cm_req(pol_cm_req),
        .pol_cm_addr(pol_cm_addr),
        .pol_cm_gnt(pol_cm_gnt),
        .pol_cm_rvalid(pol_cm_rvalid),
        .cm_rdata(cm_rdata),
        .pol_free_req(pol_free_req),
        .pol_free_head(pol_free_head),
        .pol_free_tail(pol_free_tail),
        .pol_free_count(pol_free_count),
        .pol_free_a2f(pol_free_a2f),
        .pol_free_gnt(pol_free_gnt),
        .f2a_res_release(pol_f2a_release),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[6]),
        .bist_err(bist_err[6]),
        .ev_police_marked(ev_police_marked),
        .ev_police_discard(ev_police_discard)
    );

    // Translator
    translator u_translator (
        .clk(clk),
        .rst_n(dp_rst_n),
        .sweep_active(sweep_copy[4]),
        .f2a_valid(pol_out_valid),
        .f2a_ready(pol_out_ready),
        .f2a_conn(pol_out_conn),
        .f2a_dlci(pol_out_dlci),
        .f2a_length(pol_out_length),
        .f2a_head(pol_out_head),
        .f2a_second(pol_out_second),
        .f2a_tail(pol_out_tail),
        .f2a_nbufs(pol_out_nbufs),
        .f2a_first_count(pol_out_first_count),
        .f2a_hdr_buf(pol_out_hdr_buf),
        .f2a_translate(pol_out_translate),
        .f2a_hclass(pol_out_hclass),
        .f2a_de(pol_out_de),
        .f2a_fecn(pol_out_fecn),
        .f2a_vpi(pol_out_vpi),
        .f2a_vci(pol_out_vci),
        .a2f_valid(ras_out_valid),
        .a2f_ready(ras_out_ready),
        .a2f_conn(ras_out_conn),
        .a2f_dlci(ras_out_dlci),
        .a2f_length(ras_out_length),
        .a2f_head(ras_out_head),
        .a2f_second(ras_out_second),
        .a2f_tail(ras_out_tail),
        .a2f_nbufs(ras_out_nbufs),
        .a2f_first_count(ras_out_first_count),
        .a2f_hdr_buf(ras_out_hdr_buf),
        .a2f_translate(ras_out_translate),
        .a2f_hclass(ras_out_hclass),
        .a2f_clp(ras_out_clp),
        .a2f_efci(ras_out_efci),
        .trn_bank_req(trn_bank_req),
        .trn_bank_addr(trn_bank_addr),
        .trn_bank_wdata(trn_bank_wdata),
        .trn_bank_gnt(trn_bank_gnt),
        .trn_link_wr_req(trn_link_wr_req),
        .trn_link_wr_buf(trn_link_wr_buf),
        .trn_link_wr_data(trn_link_wr_data),
        .trn_link_wr_gnt(trn_link_wr_gnt),
        .trn_free_req(trn_free_req),
        .trn_free_head(trn_free_head),
        .trn_free_tail(trn_free_tail),
        .trn_free_count(trn_free_count),
        .trn_free_a2f(trn_free_a2f),
        .trn_free_gnt(trn_free_gnt),
        .f2a_push_valid(f2a_push_valid),
        .f2a_push_data(f2a_push_data),
        .f2a_res_release(trn_f2a_release),
        .a2f_push_valid(a2f_push_valid),
        .a2f_push_data(a2f_push_data),
        .a2f_res_release(trn_a2f_release),
        .ev_hdr_unknown(ev_hdr_unknown)
    );

    // Descriptor queues
    desc_queue #(
        .ENTRY_WORDS(2)
    ) u_desc_f2a (
        .clk(clk),
        .rst_n(dp_rst_n),
        .mem_rst_n(core_rst_n),
        .res_req(f2a_res_req),
        .res_gnt(f2a_res_gnt),
        .res_ok(f2a_res_ok),
        .res_release({pol_f2a_release, trn_f2a_release}),
        .push_valid(f2a_push_valid),
        .push_data(f2a_push_data),
        .pop_valid(f2a_desc_valid),
        .pop_ready(f2a_desc_ready),
        .pop_data(f2a_desc_data),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[9]),
        .bist_err(bist_err[9])
    );

    desc_queue u_desc_a2f (
        .clk(clk),
        .rst_n(dp_rst_n),
        .mem_rst_n(core_rst_n),
        .res_req(a2f_res_req),
        .res_gnt(a2f_res_gnt),
        .res_ok(a2f_res_ok),
        .res_release({1'b0, trn_a2f_release}),
        .push_valid(a2f_push_valid),
        .push_data(a2f_push_data),
        .pop_valid(a2f_desc_valid),
        .pop_ready(a2f_desc_ready),
        .pop_data(a2f_desc_data),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[10]),
        .bist_err(bist_err[10])
    );

    // Segmenter
    segmenter u_segmenter (
        .clk(clk),
        .rst_n(dp_rst_n),
        .sweep_active(sweep_copy[5]),
        .abort_cell_out(abort_cell_out),
        .desc_valid(f2a_desc_valid),
        .desc_ready(f2a_desc_ready),
        .desc_data(f2a_desc_data),
        .seg_link_rd_req(seg_link_rd_req),
        .seg_link_rd_buf(seg_link_rd_buf),
        .seg_link_rd_gnt(seg_link_rd_gnt),
        .seg_link_rd_valid(seg_link_rd_valid),
        .seg_link_rd_data(seg_link_rd_data),
        .seg_bank_req(seg_bank_req),
        .seg_bank_addr(seg_bank_addr),
        .seg_bank_gnt(seg_bank_gnt),
        .seg_bank_rvalid(seg_bank_rvalid),
        .seg_bank_rdata(seg_bank_rdata),
        .seg_free_req(seg_free_req),
        .seg_free_head(seg_free_head),
        .seg_free_tail(seg_free_tail),
        .seg_free_count(seg_free_count),
        .seg_free_a2f(seg_free_a2f),
        .seg_free_gnt(seg_free_gnt),
        .fifo_valid(cout_wr_valid),
        .fifo_ready(cout_wr_ready),
        .fifo_data(cout_wr_data),
        .ev_cells_out(ev_cells_out)
    );

    // Reassembler
    reassembler u_reassembler (
        .clk(clk),
        .rst_n(dp_rst_n),
        .mem_rst_n(core_rst_n),
        .sweep_active(sweep_copy[6]),
        .sweep_index(sweep_index),
        .abort_cell_in(abort_cell_in),
        .tick(tick),
        .reasm_timeout(reasm_timeout),
        .fifo_valid(cin_rd_valid),
        .fifo_ready(cin_rd_ready),
        .fifo_data(cin_rd_data),
        .ras_cm_req(ras_cm_req),
        .ras_cm_addr(ras_cm_addr),
        .ras_cm_gnt(ras_cm_gnt),
        .ras_cm_rvalid(ras_cm_rvalid),
        .cm_rdata(cm_rdata),
        .ras_alloc_req(ras_alloc_req),
        .ras_alloc_prepend(ras_alloc_prepend),
        .ras_alloc_gnt(ras_alloc_gnt),
        .ras_alloc_ok(ras_alloc_ok),
        .ras_alloc_buf(ras_alloc_buf),
        .ras_free_req(ras_free_req),
        .ras_free_head(ras_free_head),
        .ras_free_tail(ras_free_tail),
        .ras_free_count(ras_free_count),
        .ras_free_a2f(ras_free_a2f),
        .ras_free_gnt(ras_free_gnt),
        .ras_link_wr_req(ras_link_wr_req),
        .ras_link_wr_buf(ras_link_wr_buf),
        .ras_link_wr_data(ras_link_wr_data),
        .ras_link_wr_gnt(ras_link_wr_gnt),
        .ras_bank_req(ras_bank_req),
        .ras_bank_addr(ras_bank_addr),
        .ras_bank_wdata(ras_bank_wdata),
        .ras_bank_gnt(ras_bank_gnt),
        .ras_link_rd_req(ras_link_rd_req),
        .ras_link_rd_buf(ras_link_rd_buf),
        .ras_link_rd_gnt(ras_link_rd_gnt),
        .ras_link_rd_valid(ras_link_rd_valid),
        .ras_link_rd_data(ras_link_rd_data),
        .a2f_res_req(a2f_res_req),
        .a2f_res_gnt(a2f_res_gnt),
        .a2f_res_ok(a2f_res_ok),
        .out_valid(ras_out_valid),
        .out_ready(ras_out_ready),
        .out_conn(ras_out_conn),
        .out_dlci(ras_out_dlci),
        .out_length(ras_out_length),
        .out_head(ras_out_head),
        .out_second(ras_out_second),
        .out_tail(ras_out_tail),
        .out_nbufs(ras_out_nbufs),
        .out_first_count(ras_out_first_count),
        .out_hdr_buf(ras_out_hdr_buf),
        .out_translate(ras_out_translate),
        .out_hclass(ras_out_hclass),
        .out_clp(ras_out_clp),
        .out_efci(ras_out_efci),
        .ev_cells_in(ev_cells_in),
        .ev_cell_unknown(ev_cell_unknown),
        .ev_cell_oam(ev_cell_oam),
        .ev_pdu_crc_err(ev_pdu_crc_err),
        .ev_pdu_len_err(ev_pdu_len_err),
        .ev_pdu_no_buffer(ev_pdu_no_buffer),
        .ev_pdu_timeout(ev_pdu_timeout),
        .ev_a2f_no_resource(ev_a2f_no_resource),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[5]),
        .bist_err(bist_err[5])
    );

    // Frame egress
    frame_egress u_egress (
        .clk(clk),
        .rst_n(dp_rst_n),
        .sweep_active(sweep_copy[7]),
        .abort_frame_out(abort_frame_out),
        .desc_valid(a2f_desc_valid),
        .desc_ready(a2f_desc_ready),
        .desc_data(a2f_desc_data),
        .egr_link_rd_req(egr_link_rd_req),
        .egr_link_rd_buf(egr_link_rd_buf),
        .egr_link_rd_gnt(egr_link_rd_gnt),
        .egr_link_rd_valid(egr_link_rd_valid),
        .egr_link_rd_data(egr_link_rd_data),
        .egr_bank_req(egr_bank_req),
        .egr_bank_addr(egr_bank_addr),
        .egr_bank_gnt(egr_bank_gnt),
        .egr_bank_rvalid(egr_bank_rvalid),
        .egr_bank_rdata(egr_bank_rdata),
        .egr_free_req(egr_free_req),
        .egr_free_head(egr_free_head),
        .egr_free_tail(egr_free_tail),
        .egr_free_count(egr_free_count),
        .egr_free_a2f(egr_free_a2f),
        .egr_free_gnt(egr_free_gnt),
        .fifo_valid(fout_wr_valid),
        .fifo_ready(fout_wr_ready),
        .fifo_data(fout_wr_data),
        .ev_frames_out(ev_frames_out)
    );

    // Buffer manager
    buffer_manager u_bufmgr (
        .clk(clk),
        .rst_n(dp_rst_n),
        .mem_rst_n(core_rst_n),
        .sweep_active(sweep_copy[8]),
        .sweep_index(sweep_index),
        .quota_f2a(quota_f2a),
        .quota_a2f(quota_a2f),
        .free_count(free_count),
        .ing_alloc_req(ing_alloc_req),
        .ing_alloc_prepend(ing_alloc_prepend),
        .ing_alloc_gnt(ing_alloc_gnt),
        .ing_alloc_ok(ing_alloc_ok),
        .ing_alloc_buf(ing_alloc_buf),
        .ing_free_req(ing_free_req),
        .ing_free_head(ing_free_head),
        .ing_free_tail(ing_free_tail),
        .ing_free_count(ing_free_count),
        .ing_free_a2f(ing_free_a2f),
        .ing_free_gnt(ing_free_gnt),
        .ing_link_wr_req(ing_link_wr_req),
        .ing_link_wr_buf(ing_link_wr_buf),
        .ing_link_wr_data(ing_link_wr_data),
        .ing_link_wr_gnt(ing_link_wr_gnt),
        .ing_bank_req(ing_bank_req),
        .ing_bank_addr(ing_bank_addr),
        .ing_bank_wdata(ing_bank_wdata),
        .ing_bank_gnt(ing_bank_gnt),
        .pol_free_req(pol_free_req),
        .pol_free_head(pol_free_head),
        .pol_free_tail(pol_free_tail),
        .pol_free_count(pol_free_count),
        .pol_free_a2f(pol_free_a2f),
        .pol_free_gnt(pol_free_gnt),
        .ras_alloc_req(ras_alloc_req),
        .ras_alloc_prepend(ras_alloc_prepend),
        .ras_alloc_gnt(ras_alloc_gnt),
        .ras_alloc_ok(ras_alloc_ok),
        .ras_alloc_buf(ras_alloc_buf),
        .ras_free_req(ras_free_req),
        .ras_free_head(ras_free_head),
        .ras_free_tail(ras_free_tail),
        .ras_free_count(ras_free_count),
        .ras_free_a2f(ras_free_a2f),
        .ras_free_gnt(ras_free_gnt),
        .ras_link_wr_req(ras_link_wr_req),
        .ras_link_wr_buf(ras_link_wr_buf),
        .ras_link_wr_data(ras_link_wr_data),
        .ras_link_wr_gnt(ras_link_wr_gnt),
        .ras_bank_req(ras_bank_req),
        .ras_bank_addr(ras_bank_addr),
        .ras_bank_wdata(ras_bank_wdata),
        .ras_bank_gnt(ras_bank_gnt),
        .trn_free_req(trn_free_req),
        .trn_free_head(trn_free_head),
        .trn_free_tail(trn_free_tail),
        .trn_free_count(trn_free_count),
        .trn_free_a2f(trn_free_a2f),
        .trn_free_gnt(trn_free_gnt),
        .trn_link_wr_req(trn_link_wr_req),
        .trn_link_wr_buf(trn_link_wr_buf),
        .trn_link_wr_data(trn_link_wr_data),
        .trn_link_wr_gnt(trn_link_wr_gnt),
        .trn_bank_req(trn_bank_req),
        .trn_bank_addr(trn_bank_addr),
        .trn_bank_wdata(trn_bank_wdata),
        .trn_bank_gnt(trn_bank_gnt),
        .seg_free_req(seg_free_req),
        .seg_free_head(seg_free_head),
        .seg_free_tail(seg_free_tail),
        .seg_free_count(seg_free_count),
        .seg_free_a2f(seg_free_a2f),
        .seg_free_gnt(seg_free_gnt),
        .seg_link_rd_req(seg_link_rd_req),
        .seg_link_rd_buf(seg_link_rd_buf),
        .seg_link_rd_gnt(seg_link_rd_gnt),
        .seg_link_rd_valid(seg_link_rd_valid),
        .seg_link_rd_data(seg_link_rd_data),
        .seg_bank_req(seg_bank_req),
        .seg_bank_addr(seg_bank_addr),
        .seg_bank_gnt(seg_bank_gnt),
        .seg_bank_rvalid(seg_bank_rvalid),
        .seg_bank_rdata(seg_bank_rdata),
        .egr_free_req(egr_free_req),
        .egr_free_head(egr_free_head),
        .egr_free_tail(egr_free_tail),
        .egr_free_count(egr_free_count),
        .egr_free_a2f(egr_free_a2f),
        .egr_free_gnt(egr_free_gnt),
        .egr_link_rd_req(egr_link_rd_req),
        .egr_link_rd_buf(egr_link_rd_buf),
        .egr_link_rd_gnt(egr_link_rd_gnt),
        .egr_link_rd_valid(egr_link_rd_valid),
        .egr_link_rd_data(egr_link_rd_data),
        .egr_bank_req(egr_bank_req),
        .egr_bank_addr(egr_bank_addr),
        .egr_bank_gnt(egr_bank_gnt),
        .egr_bank_rvalid(egr_bank_rvalid),
        .egr_bank_rdata(egr_bank_rdata),
        .ras_link_rd_req(ras_link_rd_req),
        .ras_link_rd_buf(ras_link_rd_buf),
        .ras_link_rd_gnt(ras_link_rd_gnt),
        .ras_link_rd_valid(ras_link_rd_valid),
        .ras_link_rd_data(ras_link_rd_data),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel[4:0]),
        .bist_err(bist_err[4:0])
    );

    // Event counters, numbered as the interface specification's counter table
    assign cnt_event = {
        ev_cells_out,
        ev_frames_out,
        ev_a2f_no_resource,
        ev_pdu_timeout,
        ev_pdu_no_buffer,
        ev_pdu_len_err,
        ev_pdu_crc_err,
        ev_cell_oam,
        ev_cell_unknown,
        ev_cell_err,
        ev_cells_in,
        ev_hdr_unknown,
        ev_police_discard,
        ev_police_marked,
        ev_frame_unknown,
        ev_frame_err,
        ev_frames_in
    };

endmodule
