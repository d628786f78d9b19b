// Markers, pending fences, drain epochs and the epoch links, all on the always-on branch.
// Each marker opens a record with the number of live entries older than it, and the record counts down
// as those entries leave the issue register. The own drain epoch counts the records that reached zero,
// in marker order. A pending fence keeps its marker number and is released once every slice outside its
// drained set shows an epoch at or past that number.
module toe_slice_epoch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         in_valid,
    input  logic         in_mark,
    input  logic         in_fence,
    input  logic [7:0]   in_stream,
    input  logic [15:0]  in_stamp,
    input  logic [3:1]   in_drained,

    input  logic         leave_valid,
    input  logic [15:0]  leave_stamp,

    input  logic [7:0]   fence_free,

    input  logic [15:0]  eph_in,
    input  logic [7:0]   epv_in,
    output logic [15:0]  eph_out,
    output logic [15:0]  epv_out,

    output logic [7:0]   fence_valid,
    output logic [63:0]  fence_stream,
    output logic [127:0] fence_stamp,
    output logic [7:0]   fence_released,
    output logic [7:0]   fence_alloc
);

    logic [15:0] horizontal_link;
    logic [7:0]  vertical_link;
    logic [7:0]  own_epoch;
    logic [7:0]  markers_seen;
    logic [9:0]  live_count;

    logic [7:0]  record_valid;
    logic [15:0] record_stamp [8];
    logic [9:0]  record_count [8];
    logic [2:0]  record_head;
    logic [2:0]  record_tail;
    logic        record_pop;
    logic [7:0]  record_older;

    logic [7:0]  fence_index [8];
    logic [3:1]  fence_drained [8];
    logic [7:0]  alloc_onehot;
    logic        alloc_found;
    logic [7:0]  new_index;

    logic        clk_link;
    logic        clk_record;
    logic        clk_fence;
    logic        link_enable;
    logic        record_enable;
    logic        fence_enable;

    // The link registers load only when a neighbour's epoch has moved. The compare sits on the link inputs,
    // which arrive from another slice's tap, so it takes from their port budget.
    assign link_enable = !rst_n | (eph_in != horizontal_link) | (epv_in != vertical_link);

    toe_clock_gate u_link_gate (
        .clk         (clk),
        .enable      (link_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_link)
    );

    always_ff @(posedge clk_link) begin
        if (!rst_n) begin
            horizontal_link <= 16'd0;
            vertical_link <= 8'd0;
        end else begin
            horizontal_link <= eph_in;
            vertical_link <= epv_in;
        end
    end

    assign eph_out = {vertical_link, own_epoch};
    assign epv_out = {horizontal_link[7:0], own_epoch};

    // Counts and marker records move only on an arrival, a marker, a departure or a record that reached zero.
    assign record_pop = record_valid[record_head] & (record_count[record_head] == 10'd0);
    assign record_enable = !rst_n | in_valid | in_mark | leave_valid | record_pop;

    toe_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_record)
    );

    // live entries, counted from the edge after the input register
    always_ff @(posedge clk_record) begin
        if (!rst_n) begin
            live_count <= 10'd0;
            markers_seen <= 8'd0;
        end else begin
            live_count <= live_count + {9'd0, in_valid} - {9'd0, leave_valid};
            if (in_mark) begin
                markers_seen <= markers_seen + 8'd1;
            end
        end
    end

    // marker records
    for (genvar k = 0; k < 8; k++) begin : g_record_age
        logic [15:0] distance;
        assign distance = record_stamp[k] - leave_stamp;
        assign record_older[k] = !distance[15] & (distance != 16'd0);
    end

    always_ff @(posedge clk_record) begin
        if (!rst_n) begin
            record_valid <= 8'd0;
            record_head <= 3'd0;
            record_tail <= 3'd0;
            own_epoch <= 8'd0;
        end else begin
            if (record_pop) begin
                record_head <= record_head + 3'd1;
                own_epoch <= own_epoch + 8'd1;
            end
            if (in_mark) begin
                record_tail <= record_tail + 3'd1;
            end
            for (int k = 0; k < 8; k++) begin
                if (in_mark && (record_tail == k[2:0])) begin
                    record_valid[k] <= 1'b1;
                end else if (record_pop && (record_head == k[2:0])) begin
                    record_valid[k] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk_record) begin
        for (int k = 0; k < 8; k++) begin
            if (in_mark && (record_tail == k[2:0])) begin
                record_stamp[k] <= in_stamp;
                record_count[k] <= live_count - {9'd0, leave_valid};
            end else if (leave_valid && record_older[k] && (record_count[k] != 10'd0)) begin
                record_count[k] <= record_count[k] - 10'd1;
            end
        end
    end

    // pending fences
    always_comb begin
        alloc_onehot = 8'd0;
        alloc_found = 1'b0;
        for (int k = 0; k < 8; k++) begin
            if (!fence_valid[k] && !alloc_found) begin
                alloc_onehot[k] = 1'b1;
                alloc_found = 1'b1;
            end
        end
    end

    assign fence_alloc = alloc_onehot & {8{in_valid & in_fence}};
    assign new_index = markers_seen + {7'd0, in_mark};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fence_valid <= 8'd0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (fence_alloc[k]) begin
                    fence_valid[k] <= 1'b1;
                end else if (fence_free[k]) begin
                    fence_valid[k] <= 1'b0;
                end
            end
        end
    end

    // fence records
    assign fence_enable = in_valid & in_fence;

    toe_clock_gate u_fence_gate (
        .clk         (clk),
        .enable      (fence_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_fence)
    );

    always_ff @(posedge clk_fence) begin
        for (int k = 0; k < 8; k++) begin
            if (fence_alloc[k]) begin
                fence_stream[8*k +: 8] <= in_stream;
                fence_stamp[16*k +: 16] <= in_stamp;
                fence_index[k] <= new_index;
                fence_drained[k] <= in_drained;
            end
        end
    end

    // Release from the link registers. A stale epoch is only ever behind, so it can delay a fence but
    // never release one early.
    for (genvar k = 0; k < 8; k++) begin : g_release
        logic [7:0] index;
        logic [3:1] drained;
        logic       horizontal_reached;
        logic       vertical_reached;
        logic       diagonal_reached;
        logic       release_next;

        assign index = fence_alloc[k] ? new_index : fence_index[k];
        assign drained = fence_alloc[k] ? in_drained : fence_drained[k];
        assign horizontal_reached = (((horizontal_link[7:0] - index) & 8'h80) == 8'd0);
        assign vertical_reached = (((vertical_link - index) & 8'h80) == 8'd0);
        assign diagonal_reached = (((horizontal_link[15:8] - index) & 8'h80) == 8'd0);
        assign release_next = (drained[1] | horizontal_reached)
                            & (drained[2] | vertical_reached)
                            & (drained[3] | diagonal_reached);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fence_released[k] <= 1'b0;
            end else begin
                fence_released[k] <= release_next;
            end
        end
    end

endmodule
