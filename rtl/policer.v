// Policer: per-connection committed and excess byte buckets (RFC 2697, colour
// aware) kept in the bucket state SRAM. Each frame record runs one
// read-modify-write through a seven-stage pipeline that reads at acceptance,
// gives the verdict in stage 6 and writes back in the same cycle. Between
// records a refresh walks connections 0 to 511 through the same pipeline with a
// zero length, and a record arriving meanwhile overtakes it. The refresh of an
// invalid connection writes back valid 0, empty buckets and the current stamp,
// which the next update takes as full buckets, just as after the init sweep.
module policer (
    input             clk,
    input             rst_n,
    input             mem_rst_n,
    input             sweep_active,
    input      [9:0]  sweep_index,
    input             tick,

    // Frame record from ingress
    input             in_valid,
    output            in_ready,
    input      [8:0]  in_conn,
    input      [9:0]  in_dlci,
    input      [10:0] in_length,
    input      [9:0]  in_head,
    input      [9:0]  in_second,
    input      [9:0]  in_tail,
    input      [4:0]  in_nbufs,
    input      [6:0]  in_first_count,
    input      [9:0]  in_hdr_buf,
    input             in_translate,
    input      [1:0]  in_hclass,
    input             in_de,
    input             in_fecn,
    input      [9:0]  in_cir_inc,
    input      [8:0]  in_bc,
    input      [8:0]  in_be,
    input      [7:0]  in_vpi,
    input      [15:0] in_vci,

    // Frame record to the translator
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
    output            out_de,
    output            out_fecn,
    output     [9:0]  out_cir_inc,
    output     [8:0]  out_bc,
    output     [8:0]  out_be,
    output     [7:0]  out_vpi,
    output     [15:0] out_vci,

    // Connection map reads for the refresh
    output            pol_cm_req,
    output     [8:0]  pol_cm_addr,
    input             pol_cm_gnt,
    input             pol_cm_rvalid,
    input      [63:0] cm_rdata,

    // Free of discarded frames
    output            pol_free_req,
    output     [9:0]  pol_free_head,
    output     [9:0]  pol_free_tail,
    output     [5:0]  pol_free_count,
    output            pol_free_a2f,
    input             pol_free_gnt,

    output            f2a_res_release,

    // Bucket state BIST
    input      [15:0] bist_bus,
    input             bist_sel,
    output            bist_err,

    // Events
    output            ev_police_marked,
    output            ev_police_discard
);

    localparam R_IDLE      = 2'd0;
    localparam R_RUN       = 2'd1;
    localparam R_OUT       = 2'd2;
    localparam R_FREE      = 2'd3;

    // Tick counter
    reg [11:0] now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            now <= 12'd0;
        else if (tick)
            now <= now + 12'd1;
    end

    // Record held from acceptance to hand-over or free
    reg [1:0]  rec_state;
    reg        free_header;
    reg [8:0]  rec_conn;
    reg [9:0]  rec_dlci;
    reg [10:0] rec_length;
    reg [9:0]  rec_head;
    reg [9:0]  rec_second;
    reg [9:0]  rec_tail;
    reg [4:0]  rec_nbufs;
    reg [6:0]  rec_first_count;
    reg [9:0]  rec_hdr_buf;
    reg        rec_translate;
    reg [1:0]  rec_hclass;
    reg        rec_de;
    reg        rec_fecn;
    reg [9:0]  rec_cir_inc;
    reg [8:0]  rec_bc;
    reg [8:0]  rec_be;
    reg [7:0]  rec_vpi;
    reg [15:0] rec_vci;

    // Refresh parameters: the walk in flight and the next connection
    reg        ref_valid;
    reg        ref_invalid;
    reg [8:0]  ref_index;
    reg [9:0]  ref_cir_inc;
    reg [8:0]  ref_bc;
    reg [8:0]  ref_be;
    reg        next_valid;
    reg        next_invalid;
    reg [8:0]  next_index;
    reg [9:0]  next_cir_inc;
    reg [8:0]  next_bc;
    reg [8:0]  next_be;
    reg [8:0]  fetch_index;
    reg        fetch_wait;
    reg        fetch_stale;

    // Pipeline stage valids and kinds (1 record, 0 refresh)
    reg        s1_valid;
    reg        s2_valid;
    reg        s3_valid;
    reg        s4_valid;
    reg        s5_valid;
    reg        s6_valid;
    reg        s1_rec;
    reg        s2_rec;
    reg        s3_rec;
    reg        s4_rec;
    reg        s5_rec;
    reg        s6_rec;

    wire rec_in_pipe = (s1_valid & s1_rec) | (s2_valid & s2_rec) | (s3_valid & s3_rec) |
                       (s4_valid & s4_rec) | (s5_valid & s5_rec) | (s6_valid & s6_rec);
    wire ref_in_pipe = (s1_valid & ~s1_rec) | (s2_valid & ~s2_rec) | (s3_valid & ~s3_rec) |
                       (s4_valid & ~s4_rec) | (s5_valid & ~s5_rec) | (s6_valid & ~s6_rec);

    wire accept = in_valid & in_ready;

    // A refresh may overlap a record of another connection. Its write must
    // not meet the record's, and a refresh of the record's own connection waits
    // until the record has written.
    wire same_conn = (rec_conn == ref_index);
    wire issue_ref = ref_valid & ~ref_in_pipe & ~accept & ~(s6_valid & s6_rec) &
                     ~(rec_in_pipe & same_conn) & ~sweep_active;

    // A record read in the cycle of a refresh write wins the port and the
    // refresh runs again. The second attempt keeps its write cycle, and the
    // record waits that one cycle, so records every seven cycles cannot stall
    // the walk.
    reg  ref_retry;
    wire ref_write_due = s6_valid & ~s6_rec;

    assign in_ready = (rec_state == R_IDLE) & ~sweep_active & ~(ref_write_due & ref_retry);

    wire ref_killed  = ref_write_due & accept;
    wire write_back  = s6_valid & ~ref_killed;
    wire ref_done    = ref_write_due & ~accept;

    // An invalid map entry read before a record of its connection is accepted
    // may predate the SPI write that made the connection valid. We drop such a
    // refresh rather than let it empty the bucket state behind the record. The
    // record has just stamped the bucket, so the next walk is soon enough.
    wire fetch_hit = fetch_wait & accept & (in_conn == fetch_index);
    wire next_drop = next_valid & next_invalid & accept & (in_conn == next_index);
    wire ref_drop  = ref_valid & ref_invalid & accept & (in_conn == ref_index) &
                     (~ref_in_pipe | ref_write_due);

    // Bucket state SRAM
    wire [63:0] bucket_rdata;
    reg  [8:0]  s6_index;
    wire [63:0] bucket_wdata;
    wire        sweep_write = sweep_active & ~sweep_index[9];

    wire        mem_enable = sweep_active ? sweep_write : (accept | issue_ref | write_back);
    wire        mem_write  = sweep_active | write_back;
    wire        mem_read   = ~mem_write;
    reg  [8:0]  mem_addr;

    always @(*) begin
        if (sweep_active)
            mem_addr = sweep_index[8:0];
        else if (accept)
            mem_addr = in_conn;
        else if (write_back)
            mem_addr = s6_index;
        else
            mem_addr = ref_index;
    end

    sram_1p #(
        .DEPTH(512),
        .WIDTH(64),
        .AW(9)
    ) u_bucket_state (
        .clk(clk),
        .rst_n(mem_rst_n),
        .men(mem_enable),
        .wen(mem_write),
        .ren(mem_read),
        .hold(1'b0),
        .addr(mem_addr),
        .din(sweep_active ? 64'd0 : bucket_wdata),
        .dout(bucket_rdata),
        .bist_bus(bist_bus),
        .bist_sel(bist_sel),
        .bist_err(bist_err)
    );

    // Stage parameters come from whichever operation the stage holds, since
    // one record and one refresh at most are in flight and both hold theirs.
    reg [8:0] s1_index;
    reg [8:0] s2_index;
    reg [8:0] s3_index;
    reg [8:0] s4_index;
    reg [8:0] s5_index;

    wire [12:0] s2_cap_c = {(s2_rec ? rec_bc : ref_bc), 4'd0};
    wire [12:0] s2_cap_e = {(s2_rec ? rec_be : ref_be), 4'd0};
    wire [9:0]  s3_cir = s3_rec ? rec_cir_inc : ref_cir_inc;
    wire [12:0] s3_cap_c = {(s3_rec ? rec_bc : ref_bc), 4'd0};
    wire [12:0] s3_cap_e = {(s3_rec ? rec_be : ref_be), 4'd0};
    wire [10:0] s3_len = s3_rec ? rec_length : 11'd0;
    wire [12:0] s5_cap_c = {(s5_rec ? rec_bc : ref_bc), 4'd0};
    wire [12:0] s5_cap_e = {(s5_rec ? rec_be : ref_be), 4'd0};
    wire [12:0] s6_len = s6_rec ? {2'd0, rec_length} : 13'd0;

    // Stage 2: elapsed ticks and tokens clamped to the current caps
    wire        old_valid = bucket_rdata[63];
    wire [11:0] old_stamp = bucket_rdata[43:32];
    wire [15:0] old_tc = bucket_rdata[31:16];
    wire [15:0] old_te = bucket_rdata[15:0];
    wire [11:0] elapsed_raw = now - old_stamp;
    wire [10:0] elapsed = elapsed_raw[11] ? 11'h7FF : elapsed_raw[10:0];

    reg  [12:0] tc_clamped;
    reg  [12:0] te_clamped;

    always @(*) begin
        if (!old_valid | (old_tc > {3'd0, s2_cap_c}))
            tc_clamped = s2_cap_c;
        else
            tc_clamped = old_tc[12:0];
        if (!old_valid | (old_te > {3'd0, s2_cap_e}))
            te_clamped = s2_cap_e;
        else
            te_clamped = old_te[12:0];
    end

    reg [10:0] s3_elapsed;
    reg [12:0] s3_tc;
    reg [12:0] s3_te;
    reg [11:0] s3_stamp;

    // Stage 3: partial products, room and need
    wire [12:0] product0 = s3_elapsed[2:0] * s3_cir;
    wire [12:0] product1 = s3_elapsed[5:3] * s3_cir;
    wire [12:0] product2 = s3_elapsed[8:6] * s3_cir;
    wire [11:0] product3 = s3_elapsed[10:9] * s3_cir;

    wire [12:0] room_c = s3_cap_c - s3_tc;
    wire [12:0] room_e = s3_cap_e - s3_te;
    wire signed [14:0] need_c = $signed({4'd0, s3_len}) - $signed({2'd0, s3_tc});
    wire signed [14:0] need_e = $signed({4'd0, s3_len}) - $signed({2'd0, s3_te});

    reg [12:0] s4_product0;
    reg [12:0] s4_product1;
    reg [12:0] s4_product2;
    reg [11:0] s4_product3;
    reg [12:0] s4_room_c;
    reg [12:0] s4_room_e;
    reg signed [14:0] s4_need_c;
    reg signed [14:0] s4_need_e;
    reg [12:0] s4_tc;
    reg [12:0] s4_te;
    reg [11:0] s4_stamp;
    reg        s4_cap_c_fits;
    reg        s4_cap_e_fits;
    reg        s4_te_fits;

    // Stage 4: credit and thresholds. The four partial products go through two
    // carry-save layers so that only one carry-propagate add is in this stage.
    wire [20:0] addend0 = {8'd0, s4_product0};
    wire [20:0] addend1 = {5'd0, s4_product1, 3'd0};
    wire [20:0] addend2 = {2'd0, s4_product2, 6'd0};
    wire [20:0] addend3 = {s4_product3, 9'd0};
    wire [20:0] sum1 = addend0 ^ addend1 ^ addend2;
    wire [20:0] carry1 = {(addend0[19:0] & addend1[19:0]) | (addend0[19:0] & addend2[19:0]) |
                          (addend1[19:0] & addend2[19:0]), 1'b0};
    wire [20:0] sum2 = sum1 ^ carry1 ^ addend3;
    wire [20:0] carry2 = {(sum1[19:0] & carry1[19:0]) | (sum1[19:0] & addend3[19:0]) |
                          (carry1[19:0] & addend3[19:0]), 1'b0};
    wire [20:0] credit = sum2 + carry2;
    wire [13:0] fill_both = {1'b0, s4_room_c} + {1'b0, s4_room_e};
    wire signed [15:0] mark_need = $signed({3'd0, s4_room_c}) + $signed({s4_need_e[14], s4_need_e});
    wire [12:0] te_base = s4_te - s4_room_c;

    reg [20:0] s5_credit;
    reg [12:0] s5_room_c;
    reg signed [14:0] s5_need_c;
    reg [13:0] s5_fill_both;
    reg signed [15:0] s5_mark_need;
    reg [12:0] s5_te_base;
    reg [12:0] s5_tc;
    reg [12:0] s5_te;
    reg [11:0] s5_stamp;
    reg        s5_cap_c_fits;
    reg        s5_cap_e_fits;
    reg        s5_te_fits;

    // Stage 5: fill both buckets and judge, all compares against the credit
    wire signed [21:0] credit_signed = $signed({1'b0, s5_credit});
    wire fills_c  = s5_credit >= {8'd0, s5_room_c};
    wire meets_c  = credit_signed >= $signed({{7{s5_need_c[14]}}, s5_need_c});
    wire fills_e  = s5_credit >= {7'd0, s5_fill_both};
    wire meets_e  = credit_signed >= $signed({{6{s5_mark_need[15]}}, s5_mark_need});

    wire tc_enough = fills_c ? s5_cap_c_fits : meets_c;
    wire te_enough = fills_c ? (fills_e ? s5_cap_e_fits : meets_e) : s5_te_fits;

    // Both sums lie in 0 to the cap, so 13-bit modular adds are exact.
    wire [12:0] te_spill = s5_te_base + s5_credit[12:0];
    wire [12:0] tc_filled = fills_c ? s5_cap_c : s5_tc + s5_credit[12:0];
    wire [12:0] te_filled = ~fills_c ? s5_te : (fills_e ? s5_cap_e : te_spill);

    wire take_c = s5_rec & ~rec_de & tc_enough;
    wire take_e = s5_rec & ~take_c & te_enough;
    wire marked = take_e & ~rec_de;

    reg [12:0] s6_tc;
    reg [12:0] s6_te;
    reg [11:0] s6_stamp;
    reg        s6_take_c;
    reg        s6_take_e;

    // Stage 6: take the frame's tokens and write back
    wire [12:0] tc_final = s6_tc - (s6_take_c ? s6_len : 13'd0);
    wire [12:0] te_final = s6_te - (s6_take_e ? s6_len : 13'd0);

    // An invalid connection's refresh runs with zero sizes, so both buckets
    // come out empty and only the valid bit needs clearing.
    wire entry_valid = s6_rec | ~ref_invalid;

    assign bucket_wdata = {entry_valid, 19'd0, s6_stamp, 3'd0, tc_final, 3'd0, te_final};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s1_rec <= 1'b0;
            s2_rec <= 1'b0;
            s3_rec <= 1'b0;
            s4_rec <= 1'b0;
            s5_rec <= 1'b0;
            s6_rec <= 1'b0;
            s1_index <= 9'd0;
            s2_index <= 9'd0;
            s3_index <= 9'd0;
            s4_index <= 9'd0;
            s5_index <= 9'd0;
            s6_index <= 9'd0;
            s3_elapsed <= 11'd0;
            s3_tc <= 13'd0;
            s3_te <= 13'd0;
            s3_stamp <= 12'd0;
            s4_product0 <= 13'd0;
            s4_product1 <= 13'd0;
            s4_product2 <= 13'd0;
            s4_product3 <= 12'd0;
            s4_room_c <= 13'd0;
            s4_room_e <= 13'd0;
            s4_need_c <= 15'sd0;
            s4_need_e <= 15'sd0;
            s4_tc <= 13'd0;
            s4_te <= 13'd0;
            s4_stamp <= 12'd0;
            s4_cap_c_fits <= 1'b0;
            s4_cap_e_fits <= 1'b0;
            s4_te_fits <= 1'b0;
            s5_credit <= 21'd0;
            s5_room_c <= 13'd0;
            s5_need_c <= 15'sd0;
            s5_fill_both <= 14'd0;
            s5_mark_need <= 16'sd0;
            s5_te_base <= 13'd0;
            s5_tc <= 13'd0;
            s5_te <= 13'd0;
            s5_stamp <= 12'd0;
            s5_cap_c_fits <= 1'b0;
            s5_cap_e_fits <= 1'b0;
            s5_te_fits <= 1'b0;
            s6_tc <= 13'd0;
            s6_te <= 13'd0;
            s6_stamp <= 12'd0;
            s6_take_c <= 1'b0;
            s6_take_e <= 1'b0;
        end else begin
            // Stage valids
            s1_valid <= accept | issue_ref;
            s1_rec <= accept;
            s1_index <= accept ? in_conn : ref_index;
            s2_valid <= s1_valid;
            s2_rec <= s1_rec;
            s2_index <= s1_index;
            s3_valid <= s2_valid;
            s3_rec <= s2_rec;
            s3_index <= s2_index;
            s4_valid <= s3_valid;
            s4_rec <= s3_rec;
            s4_index <= s3_index;
            s5_valid <= s4_valid;
            s5_rec <= s4_rec;
            s5_index <= s4_index;
            s6_valid <= s5_valid;
            s6_rec <= s5_rec;
            s6_index <= s5_index;

            // Stage 2 to 3
            s3_elapsed <= elapsed;
            s3_tc <= tc_clamped;
            s3_te <= te_clamped;
            s3_stamp <= now;

            // Stage 3 to 4
            s4_product0 <= product0;
            s4_product1 <= product1;
            s4_product2 <= product2;
            s4_product3 <= product3;
            s4_room_c <= room_c;
            s4_room_e <= room_e;
            s4_need_c <= need_c;
            s4_need_e <= need_e;
            s4_tc <= s3_tc;
            s4_te <= s3_te;
            s4_stamp <= s3_stamp;
            s4_cap_c_fits <= ({2'd0, s3_len} <= s3_cap_c);
            s4_cap_e_fits <= ({2'd0, s3_len} <= s3_cap_e);
            s4_te_fits <= ({2'd0, s3_len} <= s3_te);

            // Stage 4 to 5
            s5_credit <= credit;
            s5_room_c <= s4_room_c;
            s5_need_c <= s4_need_c;
            s5_fill_both <= fill_both;
            s5_mark_need <= mark_need;
            s5_te_base <= te_base;
            s5_tc <= s4_tc;
            s5_te <= s4_te;
            s5_stamp <= s4_stamp;
            s5_cap_c_fits <= s4_cap_c_fits;
            s5_cap_e_fits <= s4_cap_e_fits;
            s5_te_fits <= s4_te_fits;

            // Stage 5 to 6
            s6_tc <= tc_filled;
            s6_te <= te_filled;
            s6_stamp <= s5_stamp;
            s6_take_c <= take_c;
            s6_take_e <= take_e;
        end
    end

    // Record side
    reg marked_q;
    reg discard_q;
    reg out_de_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_state <= R_IDLE;
            free_header <= 1'b0;
            rec_conn <= 9'd0;
            rec_dlci <= 10'd0;
            rec_length <= 11'd0;
            rec_head <= 10'd0;
            rec_second <= 10'd0;
            rec_tail <= 10'd0;
            rec_nbufs <= 5'd0;
            rec_first_count <= 7'd0;
            rec_hdr_buf <= 10'd0;
            rec_translate <= 1'b0;
            rec_hclass <= 2'd0;
            rec_de <= 1'b0;
            rec_fecn <= 1'b0;
            rec_cir_inc <= 10'd0;
            rec_bc <= 9'd0;
            rec_be <= 9'd0;
            rec_vpi <= 8'd0;
            rec_vci <= 16'd0;
            marked_q <= 1'b0;
            discard_q <= 1'b0;
            out_de_q <= 1'b0;
        end else begin
            marked_q <= 1'b0;
            discard_q <= 1'b0;

            case (rec_state)
                R_IDLE: begin
                    if (accept) begin
                        rec_conn <= in_conn;
                        rec_dlci <= in_dlci;
                        rec_length <= in_length;
                        rec_head <= in_head;
                        rec_second <= in_second;
                        rec_tail <= in_tail;
                        rec_nbufs <= in_nbufs;
                        rec_first_count <= in_first_count;
                        rec_hdr_buf <= in_hdr_buf;
                        rec_translate <= in_translate;
                        rec_hclass <= in_hclass;
                        rec_de <= in_de;
                        rec_fecn <= in_fecn;
                        rec_cir_inc <= in_cir_inc;
                        rec_bc <= in_bc;
                        rec_be <= in_be;
                        rec_vpi <= in_vpi;
                        rec_vci <= in_vci;
                        rec_state <= R_RUN;
                    end
                end

                R_RUN: begin
                    if (s5_valid & s5_rec) begin
                        out_de_q <= rec_de | marked;
                        marked_q <= marked;
                        discard_q <= ~(take_c | take_e);
                        free_header <= 1'b0;
                        if (take_c | take_e)
                            rec_state <= R_OUT;
                        else
                            rec_state <= R_FREE;
                    end
                end

                R_OUT: begin
                    if (out_ready)
                        rec_state <= R_IDLE;
                end

                // Payload chain first, then the header buffer on its own
                R_FREE: begin
                    if (pol_free_gnt) begin
                        if (rec_translate & ~free_header)
                            free_header <= 1'b1;
                        else
                            rec_state <= R_IDLE;
                    end
                end

                default: rec_state <= R_IDLE;
            endcase
        end
    end

    assign pol_free_req   = (rec_state == R_FREE);
    assign pol_free_head  = free_header ? rec_hdr_buf : rec_head;
    assign pol_free_tail  = free_header ? rec_hdr_buf : rec_tail;
    assign pol_free_count = free_header ? 6'd1 : {1'b0, rec_nbufs};
    assign pol_free_a2f   = 1'b0;

    assign f2a_res_release   = discard_q;
    assign ev_police_marked  = marked_q;
    assign ev_police_discard = discard_q;

    assign out_valid       = (rec_state == R_OUT);
    assign out_conn        = rec_conn;
    assign out_dlci        = rec_dlci;
    assign out_length      = rec_length;
    assign out_head        = rec_head;
    assign out_second      = rec_second;
    assign out_tail        = rec_tail;
    assign out_nbufs       = rec_nbufs;
    assign out_first_count = rec_first_count;
    assign out_hdr_buf     = rec_hdr_buf;
    assign out_translate   = rec_translate;
    assign out_hclass      = rec_hclass;
    assign out_de          = out_de_q;
    assign out_fecn        = rec_fecn;
    assign out_cir_inc     = rec_cir_inc;
    assign out_bc          = rec_bc;
    assign out_be          = rec_be;
    assign out_vpi         = rec_vpi;
    assign out_vci         = rec_vci;

    // Refresh walk: prefetch the next connection's parameters
    assign pol_cm_req  = ~next_valid & ~fetch_wait & ~sweep_active;
    assign pol_cm_addr = fetch_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            ref_invalid <= 1'b0;
            ref_index <= 9'd0;
            ref_cir_inc <= 10'd0;
            ref_bc <= 9'd0;
            ref_be <= 9'd0;
            next_valid <= 1'b0;
            next_invalid <= 1'b0;
            next_index <= 9'd0;
            next_cir_inc <= 10'd0;
            next_bc <= 9'd0;
            next_be <= 9'd0;
            fetch_index <= 9'd0;
            fetch_wait <= 1'b0;
            fetch_stale <= 1'b0;
            ref_retry <= 1'b0;
        end else begin
            if (ref_drop)
                ref_retry <= 1'b0;
            else if (ref_killed)
                ref_retry <= 1'b1;
            else if (ref_done)
                ref_retry <= 1'b0;

            if (pol_cm_req & pol_cm_gnt)
                fetch_wait <= 1'b1;

            if (fetch_hit)
                fetch_stale <= 1'b1;

            // Invalid entries take zero sizes
            if (pol_cm_rvalid) begin
                fetch_wait <= 1'b0;
                fetch_stale <= 1'b0;
                fetch_index <= fetch_index + 9'd1;
                if (cm_rdata[63] | ~(fetch_stale | fetch_hit)) begin
                    next_valid <= 1'b1;
                    next_invalid <= ~cm_rdata[63];
                    next_index <= fetch_index;
                    next_cir_inc <= cm_rdata[63] ? cm_rdata[27:18] : 10'd0;
                    next_bc <= cm_rdata[63] ? cm_rdata[17:9] : 9'd0;
                    next_be <= cm_rdata[63] ? cm_rdata[8:0] : 9'd0;
                end
            end

            if (ref_done | ref_drop | ~ref_valid) begin
                ref_valid <= next_valid & ~next_drop;
                ref_invalid <= next_invalid;
                ref_index <= next_index;
                ref_cir_inc <= next_cir_inc;
                ref_bc <= next_bc;
                ref_be <= next_be;
                if (next_valid)
                    next_valid <= 1'b0;
            end else if (next_drop) begin
                next_valid <= 1'b0;
            end
        end
    end

endmodule
