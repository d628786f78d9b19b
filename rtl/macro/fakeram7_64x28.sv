// Behavioural model of the kit's 64x28 single-port RAM, with the pins of its LEF
module fakeram7_64x28 (
    output logic [27:0] rd_out,
    input  logic [5:0]  addr_in,
    input  logic        we_in,
    input  logic        clk,
    input  logic        ce_in,
    input  logic [27:0] wd_in
);

    logic [27:0] mem [64];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
