// Reset sweep of the four top tables and the open signal for ingress and credit returns
module toe_sweep (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] rule_ready,
    output logic       clear_active,
    output logic [6:0] clear_row,
    output logic       open
);

    logic [7:0] row_count;
    logic [3:0] slices_ready;

    // Table rows, 128 cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 8'd0;
        end else if (!row_count[7]) begin
            row_count <= row_count + 8'd1;
        end
    end

    assign clear_active = !row_count[7];
    assign clear_row = row_count[6:0];

    // Open once our sweep and every slice's rule sweep are done
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slices_ready <= 4'd0;
            open <= 1'b0;
        end else begin
            slices_ready <= rule_ready;
            open <= open | (row_count[7] & (&slices_ready));
        end
    end

endmodule
