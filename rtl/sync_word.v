// Static register word into another clock domain. Each bit passes its own
// sync_2ff, and the output takes the synchronized word only when it has read
// the same on two edges in a row. The bits are launched on one edge and arrive
// well within one sampling period, so a mix of old and new bits can be sampled
// on one edge at most and never reaches the output.
module sync_word #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    wire [WIDTH-1:0] synced;

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            sync_2ff #(
                .RESET_VALUE(RESET_VALUE[i])
            ) u_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(d[i]),
                .q(synced[i])
            );
        end
    endgenerate

    reg [WIDTH-1:0] previous;
    reg [WIDTH-1:0] stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            previous <= synced;
            if (synced == previous)
                stable <= synced;
        end
    end

    assign q = stable;

endmodule
