// Steering (I3) from both ingress lanes into the four slices. A descriptor in I2 goes to the steering FIFO of
// the slice named by its context row once that slice has a free queue entry of its class and the FIFO has room.
// We count the free entries per slice and class here, down at steering and up at every issue, so the slices
// need no ready. A fence goes alone in its cycle once the other lane holds nothing older, leaves a marker in
// every FIFO and tells its own slice which slices held nothing older at that moment. When both lanes pick one
// slice and only one of them fits, lane 0 goes, except in a cycle after lane 1 was refused that way.
module toe_steer (
    input  logic              clk_always,
    input  logic              clk,
    input  logic              rst_n,

    input  logic [1:0]        lane_valid,
    input  logic [1:0][47:0]  lane_data,
    input  logic [1:0][1:0]   lane_slice,
    input  logic [1:0]        lane_ahead_zero,
    input  logic [1:0][3:0]   credit_available,
    output logic [1:0]        lane_go,

    output logic [3:0]        st_valid,
    output logic [3:0][47:0]  st_data,
    output logic [3:0]        st_credit,
    output logic [3:0]        st_mark,
    output logic [3:0][3:0]   st_drained,
    input  logic [3:0]        st_hold,

    input  logic [3:0]        slice_valid,
    input  logic [3:0][1:0]   slice_class,
    input  logic [1:0]        fence_sent,

    output logic              active
);

    localparam logic [7:0] QUEUE_CAPACITY = 8'd128;
    localparam logic [3:0] FENCE_LIMIT = 4'd8;

    logic [3:0]            hold;
    logic [3:0]            issue_valid;
    logic [3:0][1:0]       issue_class;
    logic [7:0]            free_entries [4][4];
    logic [1:0]            entries_taken [4][4];
    logic [3:0]            fence_count;

    logic [3:0][2:0]       fifo_count;
    logic [3:0]            fifo_empty;
    logic [3:0]            room_one;
    logic [3:0]            room_two;
    logic [3:0]            slice_empty;

    logic [1:0][1:0]       lane_class;
    logic [1:0]            lane_fence;
    logic [7:0]            credit_flat;
    logic [1:0]            lane_credit;
    logic [1:0]            fence_ready;
    logic [1:0][7:0]       lane_free;
    logic                  go0_first;
    logic                  alone_ok1;
    logic                  slice_equal;
    logic                  class_equal;
    logic                  same_slice;
    logic                  free_ok0;
    logic                  pair_fits;
    logic                  lane1_turn;
    logic [1:0]            turn_slice;
    logic [7:0]            turn_free;
    logic                  yield_base;
    logic [3:0]            fits0;
    logic                  fence_ok;
    logic [1:0]            desc_go;
    logic [1:0]            fence_go;
    logic                  fence_any;
    logic                  fence_lane;
    logic [1:0]            fence_slice;
    logic [3:0]            fence_drained;

    logic [3:0]            first_valid;
    logic [3:0][54:0]      first_entry;
    logic [3:0]            second_valid;
    logic [3:0][54:0]      second_entry;
    logic [3:0]            fifo_active;

    // Slice feedback
    always_ff @(posedge clk_always) begin
        if (!rst_n) begin
            hold <= 4'd0;
        end else begin
            hold <= st_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 4'd0;
        end else begin
            issue_valid <= slice_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_class <= slice_class;
    end

    // FIFO room, counting the entry that leaves this cycle
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            room_one[k] = (fifo_count[k] != 3'd4) | !hold[k];
            room_two[k] = (fifo_count[k] <= 3'd2) | ((fifo_count[k] == 3'd3) & !hold[k]);
            slice_empty[k] = fifo_empty[k];
            for (int c = 0; c < 4; c++) begin
                slice_empty[k] = slice_empty[k] & free_entries[k][c][7];
            end
        end
    end

    // Steering decision
    assign credit_flat = credit_available;

    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
        assign lane_class[lane] = lane_data[lane][39:38];
        assign lane_fence[lane] = lane_data[lane][35];
        assign lane_credit[lane] = credit_flat[{lane[0], lane_class[lane]}];
        assign lane_free[lane] = free_entries[lane_slice[lane]][lane_class[lane]];
        assign fence_ready[lane] = lane_valid[lane] & lane_fence[lane] & lane_ahead_zero[lane];
    end

    // Lane 0 is decided first. Two descriptors for one slice need two FIFO places, and two of one queue two
    // free entries. Where only one fits, lane 0 takes it, and since a full FIFO or a full queue frees one
    // unit a cycle, lane 1 could wait without bound behind a busy lane 0. So a refusal of that kind gives
    // lane 1 the turn (lane1_turn), and in the next such cycle lane 0 waits and lane 1 goes alone. Lane 0
    // then has the first choice again, so the two lanes share the slice's one descriptor a cycle.
    always_comb begin
        fence_ok = (fence_count < FENCE_LIMIT) & (&room_one);
        free_ok0 = (lane_free[0] != 8'd0);

        go0_first = lane_valid[0] & !lane_fence[0] & !fence_ready[1] & free_ok0 & room_one[lane_slice[0]];
        fence_go[0] = fence_ready[0] & fence_ok & free_ok0;

        alone_ok1 = lane_valid[1] & !lane_fence[1] & !fence_ready[0] & (lane_free[1] != 8'd0)
                    & room_one[lane_slice[1]];
        slice_equal = lane_slice[0] == lane_slice[1];
        class_equal = lane_class[0] == lane_class[1];
        same_slice = go0_first & slice_equal;
        pair_fits = room_two[lane_slice[1]] & (!class_equal | (lane_free[1] >= 8'd2));

        // The same test for the yield, on lane 1's slice from the cycle before (turn_slice): while lane 1 holds
        // the turn its head has waited in I2 since that cycle, and I2 then gives the row it keeps (i2_saved),
        // so turn_slice is lane_slice[1]. That keeps lane 1's context read off lane 0's decision, and lane 0's
        // own slice only selects among per-slice terms, as it did before the turn.
        turn_free = free_entries[turn_slice][lane_class[1]];
        yield_base = lane1_turn & lane_valid[1] & !lane_fence[1] & !fence_ready[0] & (turn_free != 8'd0)
                     & room_one[turn_slice] & !(room_two[turn_slice] & (!class_equal | (turn_free >= 8'd2)));
        for (int k = 0; k < 4; k++) begin
            fits0[k] = room_one[k] & (free_entries[k][lane_class[0]] != 8'd0)
                       & !(yield_base & (turn_slice == 2'(k)));
        end

        desc_go[0] = lane_valid[0] & !lane_fence[0] & !fence_ready[1] & fits0[lane_slice[0]];
        desc_go[1] = alone_ok1 & (!same_slice | pair_fits | lane1_turn);
        fence_go[1] = fence_ready[1] & !fence_ready[0] & fence_ok & (lane_free[1] != 8'd0);

        lane_go = desc_go | fence_go;
        fence_any = |fence_go;
        fence_lane = fence_go[1];
        fence_slice = lane_slice[fence_lane];
    end

    // Lane 1's head stays in I2 until it goes, so the turn belongs to that descriptor
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane1_turn <= 1'b0;
        end else if (desc_go[1]) begin
            lane1_turn <= 1'b0;
        end else if (alone_ok1 & same_slice) begin
            lane1_turn <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        turn_slice <= lane_slice[1];
    end

    // Drained slices in the order own, horizontal, vertical, diagonal
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            fence_drained[j] = slice_empty[fence_slice ^ 2'(j)];
        end
    end

    // FIFO writes
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            first_valid[k] = fence_any | (desc_go[0] & (lane_slice[0] == 2'(k)));
            second_valid[k] = desc_go[1] & (lane_slice[1] == 2'(k));
            if (fence_any && (fence_slice == 2'(k))) begin
                first_entry[k] = {2'b11, fence_drained, lane_credit[fence_lane], lane_data[fence_lane]};
            end else if (fence_any) begin
                first_entry[k] = {2'b01, 4'd0, 1'b0, lane_data[fence_lane]};
            end else begin
                first_entry[k] = {2'b10, 4'd0, lane_credit[0], lane_data[0]};
            end
            second_entry[k] = {2'b10, 4'd0, lane_credit[1], lane_data[1]};
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_fifo
        toe_steer_fifo u_fifo (
            .clk          (clk),
            .rst_n        (rst_n),
            .hold         (hold[k]),
            .first_valid  (first_valid[k]),
            .first_entry  (first_entry[k]),
            .second_valid (second_valid[k]),
            .second_entry (second_entry[k]),
            .count        (fifo_count[k]),
            .empty        (fifo_empty[k]),
            .st_valid     (st_valid[k]),
            .st_data      (st_data[k]),
            .st_credit    (st_credit[k]),
            .st_mark      (st_mark[k]),
            .st_drained   (st_drained[k])
        );
    end

    // Free queue entries per slice and class
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 4; c++) begin
                entries_taken[k][c] = 2'd0;
                for (int lane = 0; lane < 2; lane++) begin
                    if (lane_go[lane] && (lane_slice[lane] == 2'(k)) && (lane_class[lane] == 2'(c))) begin
                        entries_taken[k][c] = entries_taken[k][c] + 2'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 4; c++) begin
                if (!rst_n) begin
                    free_entries[k][c] <= QUEUE_CAPACITY;
                end else begin
                    free_entries[k][c] <= free_entries[k][c] - {6'd0, entries_taken[k][c]}
                                          + {7'd0, issue_valid[k] & (issue_class[k] == 2'(c))};
                end
            end
        end
    end

    // Fences between steering and egress
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fence_count <= 4'd0;
        end else begin
            fence_count <= fence_count + {3'd0, fence_any} - {3'd0, fence_sent[0]} - {3'd0, fence_sent[1]};
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_active
        assign fifo_active[k] = !fifo_empty[k];
    end

    assign active = (|fifo_active) | (|issue_valid);

endmodule
