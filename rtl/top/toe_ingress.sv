// Ingress lane of toe_top. A descriptor from the pins lands in I1, or in the two-entry skid buffer behind it
// when I1 is full, and both sit on the always-on branch, their data behind a gate that the lane's accept
// opens, so we capture it even while the ingress end sleeps.
// I1 reads the context row into I2, where the descriptor waits until steering takes it and the incremented
// ingress sequence is written back. Every entry counts the descriptors of the other lane that were accepted
// before it and are still held here, so that a fence can wait until that count is zero. The count drops by
// one at every pop of the other lane, so a pop must take that lane's oldest entry, one at a time: the decoder
// gets a packet out of I1 only while I2 is empty.
module toe_ingress #(
    parameter logic LANE = 1'b0
) (
    input  logic        clk_always,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        open,

    input  logic        ig_valid,
    output logic        ig_ready,
    // Bit 63 comes from the lane, not from the pin.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] ig_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [2:0]  occupancy,
    output logic        accept,
    output logic        pop,
    input  logic [2:0]  other_occupancy,
    input  logic        other_accept,
    input  logic        other_pop,

    input  logic        stop,
    output logic        packet_valid,
    output logic [63:0] packet_data,
    input  logic        packet_take,

    output logic        i1_valid,
    output logic        i2_valid,
    output logic [47:0] i2_data,
    output logic [1:0]  i2_slice,
    output logic        i2_ahead_zero,
    input  logic        steer_go,

    input  logic        table_read,
    input  logic        table_write,
    input  logic [6:0]  table_address,
    input  logic [17:0] table_write_data,
    output logic [17:0] table_read_data,

    input  logic        clear_active,
    input  logic [6:0]  clear_row
);

    logic [1:0][63:0] skid_data;
    logic [1:0][2:0]  skid_ahead;
    logic [1:0]       skid_count;
    logic             skid_head;

    logic [63:0]      i1_data;
    logic [2:0]       i1_ahead;

    logic [2:0]       i2_ahead;
    logic             i2_fresh;
    logic [17:0]      i2_saved;
    logic [17:0]      i2_row;

    logic [63:0]      lane_data;
    logic [2:0]       new_ahead;
    logic             i1_packet;
    logic             i1_to_i2;
    logic             i1_free;
    logic             skid_any;
    logic             skid_push;
    logic             skid_pop;
    logic [1:0]       skid_count_next;
    logic             skid_write_slot;
    logic             i1_valid_next;

    logic             read_enable;
    logic [6:0]       read_address;
    // The context row fills only bits 17:0 of the table word.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             write_enable;
    logic [6:0]       write_address;
    logic [63:0]      write_data;
    logic             bypass_hit;
    logic [17:0]      bypass_data;
    logic [17:0]      read_resolved;

    logic             clk_capture;
    logic             capture_enable;

    function automatic logic [2:0] after_pop(input logic [2:0] ahead, input logic popped);
        if (popped && (ahead != 3'd0)) begin
            return ahead - 3'd1;
        end
        return ahead;
    endfunction

    // Descriptors of the other lane older than a new entry. Lane 0 counts first in a shared cycle.
    always_comb begin
        new_ahead = other_occupancy - {2'b0, other_pop};
        if (LANE) begin
            new_ahead = new_ahead + {2'b0, other_accept};
        end
    end

    assign lane_data = {LANE, ig_data[62:0]};
    assign accept = ig_valid & ig_ready;
    assign occupancy = {1'b0, skid_count} + {2'b0, i1_valid} + {2'b0, i2_valid};

    // I1 movement
    assign i1_packet = LANE & (i1_data[62:56] == 7'h7f);
    assign packet_valid = i1_valid & i1_packet & !i2_valid;
    assign packet_data = i1_data;
    assign i1_to_i2 = i1_valid & !i1_packet & !stop & !table_read & (!i2_valid | steer_go);
    assign i1_free = !i1_valid | i1_to_i2 | (packet_valid & packet_take);
    assign pop = steer_go | (packet_valid & packet_take);

    // Skid buffer
    assign skid_any = (skid_count != 2'd0);
    assign skid_push = accept & (skid_any | !i1_free);
    assign skid_pop = skid_any & i1_free;
    assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    assign skid_write_slot = skid_head ^ skid_count[0];
    assign i1_valid_next = i1_free ? (skid_any | accept) : 1'b1;

    always_ff @(posedge clk_always) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_head <= 1'b0;
            ig_ready <= 1'b0;
            i1_valid <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_pop) begin
                skid_head <= !skid_head;
            end
            ig_ready <= open & (skid_count_next != 2'd2);
            i1_valid <= i1_valid_next;
        end
    end

    // Skid and I1 data load only from an accepted descriptor or a skid entry moving up. The enable comes
    // from the port's own handshake, so a descriptor to a sleeping ingress end is still caught.
    assign capture_enable = accept | skid_any;

    toe_clock_gate u_capture_gate (
        .clk         (clk_always),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (skid_push && (skid_write_slot == slot[0])) begin
                skid_data[slot] <= lane_data;
            end
        end
    end

    always_ff @(posedge clk_always) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (skid_push && (skid_write_slot == slot[0])) begin
                skid_ahead[slot] <= new_ahead;
            end else begin
                skid_ahead[slot] <= after_pop(skid_ahead[slot], other_pop);
            end
        end
    end

    // I1 register
    always_ff @(posedge clk_capture) begin
        if (i1_free && skid_any) begin
            i1_data <= skid_data[skid_head];
        end else if (i1_free && accept) begin
            i1_data <= lane_data;
        end
    end

    always_ff @(posedge clk_always) begin
        if (i1_free && skid_any) begin
            i1_ahead <= after_pop(skid_ahead[skid_head], other_pop);
        end else if (i1_free && accept) begin
            i1_ahead <= new_ahead;
        end else begin
            i1_ahead <= after_pop(i1_ahead, other_pop);
        end
    end

    // Context table: slice in 17:16, ingress sequence in 15:0
    assign read_enable = i1_to_i2 | table_read;
    assign read_address = table_read ? table_address : i1_data[62:56];

    always_comb begin
        write_enable = 1'b0;
        write_address = i2_data[46:40];
        write_data = {46'b0, i2_row[17:16], i2_row[15:0] + 16'd1};
        if (clear_active) begin
            write_enable = 1'b1;
            write_address = clear_row;
            write_data = {46'b0, clear_row[1:0], 16'd0};
        end else if (table_write) begin
            write_enable = 1'b1;
            write_address = table_address;
            write_data = {46'b0, table_write_data};
        end else if (steer_go) begin
            write_enable = 1'b1;
        end
    end

    toe_sram_128x64 u_context (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // A read of the row written on the same edge returns the old word, so we keep the new one beside it.
    always_ff @(posedge clk) begin
        if (read_enable) begin
            bypass_hit <= write_enable & (write_address == read_address);
            bypass_data <= write_data[17:0];
        end
    end

    assign read_resolved = bypass_hit ? bypass_data : read_data[17:0];
    assign table_read_data = read_resolved;

    // I2 register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            i2_valid <= 1'b0;
            i2_fresh <= 1'b0;
        end else begin
            if (i1_to_i2) begin
                i2_valid <= 1'b1;
            end else if (steer_go) begin
                i2_valid <= 1'b0;
            end
            i2_fresh <= i1_to_i2;
        end
    end

    // The row is read only once, so a descriptor that waits in I2 keeps its own copy.
    always_ff @(posedge clk) begin
        i2_saved <= i2_row;
        if (i1_to_i2) begin
            i2_data <= {i1_data[63:32], i1_data[15:0]};
            i2_ahead <= after_pop(i1_ahead, other_pop);
        end else begin
            i2_ahead <= after_pop(i2_ahead, other_pop);
        end
    end

    assign i2_row = i2_fresh ? read_resolved : i2_saved;
    assign i2_slice = i2_row[17:16];
    assign i2_ahead_zero = (i2_ahead == 3'd0);

endmodule
