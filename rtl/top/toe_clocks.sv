// Region clock gates of the top, enabled from the work of each region and a short tail
module toe_clocks (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,

    input  logic ingress_work,
    input  logic steer_work,
    input  logic band_work,
    input  logic egress_work,
    input  logic egress_start,

    output logic ingress_clk,
    output logic steer_clk,
    output logic band_clk,
    output logic egress_clk
);

    // The merge keeps room and in-flight state that settles a few cycles after its last transfer, and the
    // egress pipeline runs three stages past E1 without showing its valid bits, so both gates stay open for
    // a short tail.
    localparam logic [2:0] BAND_TAIL = 3'd4;
    localparam logic [2:0] EGRESS_TAIL = 3'd3;

    logic [2:0] band_tail;
    logic [2:0] egress_tail;
    logic       ingress_enable;
    logic       steer_enable;
    logic       band_enable;
    logic       egress_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            band_tail <= BAND_TAIL;
            egress_tail <= EGRESS_TAIL;
        end else begin
            if (band_work) begin
                band_tail <= BAND_TAIL;
            end else if (band_tail != 3'd0) begin
                band_tail <= band_tail - 3'd1;
            end
            if (egress_start) begin
                egress_tail <= EGRESS_TAIL;
            end else if (egress_tail != 3'd0) begin
                egress_tail <= egress_tail - 3'd1;
            end
        end
    end

    // Gates stay open in reset so that the synchronous resets reach every register
    assign ingress_enable = !rst_n | ingress_work;
    assign steer_enable = !rst_n | steer_work;
    assign band_enable = !rst_n | band_work | (band_tail != 3'd0);
    assign egress_enable = !rst_n | egress_work | egress_start | (egress_tail != 3'd0);

    toe_clock_gate u_ingress_gate (
        .clk         (clk),
        .enable      (ingress_enable),
        .test_enable (scan_en),
        .gated_clk   (ingress_clk)
    );

    toe_clock_gate u_steer_gate (
        .clk         (clk),
        .enable      (steer_enable),
        .test_enable (scan_en),
        .gated_clk   (steer_clk)
    );

    toe_clock_gate u_band_gate (
        .clk         (clk),
        .enable      (band_enable),
        .test_enable (scan_en),
        .gated_clk   (band_clk)
    );

    toe_clock_gate u_egress_gate (
        .clk         (clk),
        .enable      (egress_enable),
        .test_enable (scan_en),
        .gated_clk   (egress_clk)
    );

endmodule
