// Spill part of one class queue, with a 128x64 SRAM ring behind a read register holding the oldest entry.
// The SRAM output latch holds the next entry, read ahead, so the read register can be reloaded on the edge
// it moves to the window, when the slice grants this queue the reload. An entry spilled into an
// empty part goes straight into the read register, since it is younger than everything in the slice.
module toe_slice_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic [63:0] write_entry,

    input  logic        move,
    input  logic        load_grant,

    output logic        head_valid,
    output logic [63:0] head_entry,
    output logic [63:0] next_entry,
    output logic        load_want,
    output logic        head_load,
    output logic        head_bypass,
    output logic        empty,
    output logic        empty_next,
    output logic        gap,
    output logic [63:0] rows_present
);

    logic [6:0]  write_pointer;
    logic [6:0]  read_pointer;
    logic [7:0]  count;
    logic        next_valid;
    logic [7:0]  count_next;
    logic        head_free;
    logic        head_valid_next;
    logic        next_valid_next;
    logic        sram_empty;
    logic        sram_empty_next;
    logic        sram_write;
    logic        sram_read;
    logic [63:0] row_bit;

    // read register and read-ahead movement
    assign head_free = !head_valid | move;
    assign load_want = head_free & next_valid;
    assign head_load = load_want & load_grant;
    assign head_bypass = write_valid & head_free & !next_valid & sram_empty;
    assign sram_write = write_valid & !head_bypass;
    assign sram_read = !sram_empty & (!next_valid | head_load);

    assign count_next = count + {7'd0, sram_write} - {7'd0, sram_read};
    assign head_valid_next = head_load | head_bypass | (head_valid & !move);
    assign next_valid_next = sram_read | (next_valid & !head_load);
    assign empty = !head_valid & !next_valid & sram_empty;
    // The empty flag and the gap (a spilled entry behind an empty read register) are registers, because
    // the direct path and wakeup read them early in the cycle. A read needs a row in the SRAM part, so only
    // a count of one can drop to zero.
    assign sram_empty_next = !sram_write & (sram_empty | ((count == 8'd1) & sram_read));
    assign empty_next = !head_valid_next & !next_valid_next & sram_empty_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            count <= 8'd0;
            sram_empty <= 1'b1;
            gap <= 1'b0;
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (sram_write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (sram_read) begin
                read_pointer <= read_pointer + 7'd1;
            end
            count <= count_next;
            sram_empty <= sram_empty_next;
            gap <= !head_valid_next & (next_valid_next | !sram_empty_next);
            head_valid <= head_valid_next;
            next_valid <= next_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_entry <= next_entry;
        end else if (head_bypass) begin
            head_entry <= write_entry;
        end
    end

    toe_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (sram_read),
        .read_address  (read_pointer),
        .read_data     (next_entry),
        .write_enable  (sram_write),
        .write_address (write_pointer),
        .write_data    (write_entry)
    );

    // rule rows held in the spill part
    always_comb begin
        row_bit = 64'd0;
        row_bit[write_entry[63:58]] = write_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rows_present <= 64'd0;
        end else if (empty_next) begin
            rows_present <= 64'd0;
        end else begin
            rows_present <= rows_present | row_bit;
        end
    end

endmodule
