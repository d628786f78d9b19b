// Egress lane: egress table read at E2, sequence stamp and row update at E3, output register at E4.
// The updated row is written at the E3 edge, straight from the read data. A read on that same edge returns
// the old word, so each read also captures a write to its own row and uses it in place of the read data.
// The decoder reads through the same port, only in a cycle in which E1 is empty.
module toe_egress #(
    parameter logic LANE = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [47:0] in_data,
    output logic        eg_valid,
    output logic [63:0] eg_data,
    input  logic        clear_active,
    input  logic [6:0]  clear_row,
    input  logic        table_read,
    input  logic [6:0]  table_address,
    output logic [63:0] table_read_data
);

    // The lane bit is the parameter, so it is not carried down the pipeline.
    logic        unused_in_lane;

    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        write_hit;
    logic        bypass_hit;
    logic [47:0] bypass_data;
    logic [63:0] resolved;

    logic        e2_valid;
    logic [46:0] e2_data;
    logic [1:0]  e2_class;
    logic [47:0] row_next;
    logic        e3_valid;
    logic [62:0] e3_data;
    logic [62:0] e4_data;

    assign unused_in_lane = in_data[47];

    // E2 table read
    assign read_enable = in_valid | table_read;
    assign read_address = table_read ? table_address : in_data[46:40];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            e2_data <= in_data[46:0];
        end
    end

    toe_sram_128x64 u_table (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // same-edge write bypass
    assign write_hit = write_enable & (write_address == read_address);

    always_ff @(posedge clk) begin
        if (read_enable) begin
            bypass_hit <= write_hit;
        end
        if (read_enable && write_hit) begin
            bypass_data <= write_data[47:0];
        end
    end

    assign resolved = bypass_hit ? {16'b0, bypass_data} : read_data;
    assign table_read_data = resolved;

    // E3 stamp and row update
    // Row: egress sequence in 15:0, consumed credits of class c in 8c+23:8c+16, zero above.
    assign e2_class = e2_data[39:38];

    always_comb begin
        row_next[15:0] = resolved[15:0] + 16'd1;
        for (int c = 0; c < 4; c++) begin
            row_next[16 + 8 * c +: 8] = resolved[16 + 8 * c +: 8] + {7'b0, e2_class == 2'(c)};
        end
    end

    always_comb begin
        write_enable = e2_valid;
        write_address = e2_data[46:40];
        write_data = {16'b0, row_next};
        if (clear_active) begin
            write_enable = 1'b1;
            write_address = clear_row;
            write_data = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e3_valid <= 1'b0;
            eg_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
            eg_valid <= e3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (e2_valid) begin
            e3_data <= {e2_data[46:16], resolved[15:0], e2_data[15:0]};
        end
        if (e3_valid) begin
            e4_data <= e3_data;
        end
    end

    // E4 output
    assign eg_data = {LANE, e4_data};

endmodule
