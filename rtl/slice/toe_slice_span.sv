// Stamp span guard: live entries counted per block of 4096 stamps, st_hold from the oldest busy block.
module toe_slice_span (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold_request,

    input  logic [15:0] next_stamp,
    input  logic        in_valid,
    input  logic [3:0]  in_block,
    input  logic        leave_valid,
    input  logic [3:0]  leave_block,

    output logic        st_hold
);

    logic [9:0]  block_count [16];
    logic [15:0] block_busy;
    logic [3:0]  current;
    logic        span_near;
    logic        clk_count;
    logic        count_enable;

    // block counters
    assign count_enable = !rst_n | in_valid | leave_valid;

    toe_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count) begin
        for (int k = 0; k < 16; k++) begin
            if (!rst_n) begin
                block_count[k] <= 10'd0;
            end else begin
                block_count[k] <= block_count[k]
                                + {9'd0, in_valid && (in_block == k[3:0])}
                                - {9'd0, leave_valid && (leave_block == k[3:0])};
            end
        end
    end

    for (genvar k = 0; k < 16; k++) begin : g_busy
        assign block_busy[k] = (block_count[k] != 10'd0);
    end

    // The oldest live stamp lies at or after the start of its block, so the span is at most the block
    // distance plus the low bits of the next stamp. Hold at 2^15 - 64, which leaves room for the four
    // transfers of the round trip and the entries not yet counted.
    assign current = next_stamp[15:12];

    always_comb begin
        span_near = block_busy[current - 4'd7] & (next_stamp[11:0] >= 12'd4032);
        for (int d = 8; d < 16; d++) begin
            span_near = span_near | block_busy[current - d[3:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_hold <= 1'b1;
        end else begin
            st_hold <= span_near | hold_request;
        end
    end

endmodule
