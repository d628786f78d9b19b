// Merge of the slices' issues onto the two egress lanes.
// Every slice writes its issues into one staging FIFO per lane, and each lane loads one FIFO head a cycle
// into its E1 register, round robin, lane 1 also over the decoder's answers. When a fence enters its FIFO
// we record how many entries every FIFO and the answer path hold, and the fence leaves only in a cycle after
// all of those have left. Fences enter in order, so the records sit in a ring of eight slots and only the
// oldest fence may leave.
module toe_merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [3:0]        slice_valid,
    input  logic [3:0][47:0]  slice_data,
    output logic [3:0][1:0]   slice_room,
    input  logic              answer_valid,
    input  logic [47:0]       answer_data,
    output logic              answer_ready,
    input  logic [1:0]        lane_hold,
    output logic [1:0]        out_valid,
    output logic [1:0][47:0]  out_data,
    output logic [1:0]        fence_sent,
    output logic              busy
);

    // The lane bit is not stored, since every FIFO and the answer path belong to one lane.
    logic              unused_answer_lane;

    logic [7:0]        push;
    logic [7:0]        pop;
    logic [46:0]       head [8];
    logic [2:0]        held [8];
    logic [23:0]       held_all;
    logic [7:0]        room;
    logic [7:0]        head_fence;
    logic [7:0]        head_present;

    logic [46:0]       answer_entries [2];
    logic              answer_write_index;
    logic              answer_read_index;
    logic [1:0]        answer_held;
    logic              answer_push;
    logic              answer_pop;

    logic [4:0]        grant [2];
    logic [1:0]        fence_granted;
    logic [46:0]       e1_data [2];

    logic [3:0]        slice_lane;
    logic [3:0]        fence_in;
    logic [2:0]        fence_slot [4];
    logic [2:0]        fence_count;
    logic [7:0]        slot_load;
    logic [7:0]        slot_valid;
    logic [2:0]        slot_source [8];
    logic [7:0]        slot_clear;
    logic [2:0]        oldest;
    logic [2:0]        newest;
    logic [7:0]        popped;
    logic              answer_popped;
    logic              oldest_clear;
    logic [7:0]        release_fence;

    assign unused_answer_lane = answer_data[47];

    // Staging FIFOs, index 4*lane+slice
    for (genvar f = 0; f < 8; f++) begin : g_staging
        assign push[f] = slice_valid[f % 4] & (slice_data[f % 4][47] == (f >= 4));
        assign slice_room[f % 4][f / 4] = room[f];
        assign head_fence[f] = head[f][35];
        assign head_present[f] = held[f] != 3'd0;
        assign held_all[3 * f +: 3] = held[f];

        toe_staging_fifo u_fifo (
            .clk       (clk),
            .rst_n     (rst_n),
            .push      (push[f]),
            .push_data (slice_data[f % 4][46:0]),
            .pop       (pop[f]),
            .head_data (head[f]),
            .count     (held[f]),
            .room      (room[f])
        );
    end

    // Answer path
    assign answer_ready = answer_valid & (answer_held != 2'd2);
    assign answer_push = answer_ready;

    always_ff @(posedge clk) begin
        if (answer_push) begin
            answer_entries[answer_write_index] <= answer_data[46:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_write_index <= 1'b0;
            answer_read_index <= 1'b0;
            answer_held <= 2'd0;
        end else begin
            if (answer_push) begin
                answer_write_index <= !answer_write_index;
            end
            if (answer_pop) begin
                answer_read_index <= !answer_read_index;
            end
            answer_held <= answer_held + {1'b0, answer_push} - {1'b0, answer_pop};
        end
    end

    // Fence slots
    // A slot counts, per source, the entries still ahead of its fence, one pop late. The fence may go when
    // every count is zero, or one with a pop at the last edge, which is then the last entry that it waited for.
    // The record is taken from the counts before the entry edge, which still include that edge's pops.
    for (genvar s = 0; s < 8; s++) begin : g_slot
        logic [23:0] older;
        logic [1:0]  answers;
        logic [7:0]  source_done;

        always_comb begin
            slot_load[s] = 1'b0;
            for (int k = 0; k < 4; k++) begin
                if (fence_in[k] && (fence_slot[k] == 3'(s))) begin
                    slot_load[s] = 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            for (int k = 0; k < 4; k++) begin
                if (fence_in[k] && (fence_slot[k] == 3'(s))) begin
                    slot_source[s] <= {slice_lane[k], 2'(k)};
                end
            end
        end

        always_ff @(posedge clk) begin
            if (slot_load[s]) begin
                older <= held_all;
                answers <= answer_held;
            end else begin
                for (int f = 0; f < 8; f++) begin
                    if (popped[f] && (older[3 * f +: 3] != 3'd0)) begin
                        older[3 * f +: 3] <= older[3 * f +: 3] - 3'd1;
                    end
                end
                if (answer_popped && (answers != 2'd0)) begin
                    answers <= answers - 2'd1;
                end
            end
        end

        for (genvar f = 0; f < 8; f++) begin : g_source
            assign source_done[f] = (older[3 * f +: 3] == 3'd0) | (older[3 * f +: 3] == {2'b0, popped[f]});
        end

        assign slot_clear[s] = (source_done == 8'hff) & ((answers == 2'd0) | (answers == {1'b0, answer_popped}));
    end

    // Fences that enter in one cycle take consecutive slots in slice order, so a later one waits for an
    // earlier one and never the reverse. The engine holds at most eight fences, so a free slot always exists.
    for (genvar k = 0; k < 4; k++) begin : g_fence_in
        assign slice_lane[k] = slice_data[k][47];
        assign fence_in[k] = slice_valid[k] & slice_data[k][35];
    end

    always_comb begin
        fence_count = 3'd0;
        for (int k = 0; k < 4; k++) begin
            fence_slot[k] = newest + fence_count;
            fence_count = fence_count + {2'b0, fence_in[k]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            oldest <= 3'd0;
            newest <= 3'd0;
            popped <= '0;
            answer_popped <= 1'b0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (slot_load[s]) begin
                    slot_valid[s] <= 1'b1;
                end else if ((fence_granted != 2'b00) && (oldest == 3'(s))) begin
                    slot_valid[s] <= 1'b0;
                end
            end
            if (fence_granted != 2'b00) begin
                oldest <= oldest + 3'd1;
            end
            newest <= newest + fence_count;
            popped <= pop;
            answer_popped <= answer_pop;
        end
    end

    // Fence release
    assign oldest_clear = slot_valid[oldest] & slot_clear[oldest];

    for (genvar f = 0; f < 8; f++) begin : g_release
        assign release_fence[f] = oldest_clear & (slot_source[oldest] == 3'(f));
    end

    // Round robin and E1, per lane
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic [4:0]  request;
        logic [4:0]  priority_mask;
        logic [4:0]  masked;
        logic [4:0]  eligible;
        logic [4:0]  mask_next;
        logic [46:0] selected;

        always_comb begin
            for (int s = 0; s < 4; s++) begin
                request[s] = head_present[4 * lane + s] & (!head_fence[4 * lane + s] | release_fence[4 * lane + s]) & !lane_hold[lane];
            end
            request[4] = (lane == 1) & (answer_held != 2'd0) & !lane_hold[lane];
        end

        assign masked = request & priority_mask;
        assign eligible = (masked != 5'd0) ? masked : request;
        assign grant[lane] = eligible & (~eligible + 5'd1);

        // sources above the granted one
        assign mask_next = ~(grant[lane] | (grant[lane] - 5'd1));

        always_comb begin
            selected = '0;
            for (int s = 0; s < 4; s++) begin
                selected = selected | ({47{grant[lane][s]}} & head[4 * lane + s]);
            end
            if (lane == 1) begin
                selected = selected | ({47{grant[lane][4]}} & answer_entries[answer_read_index]);
            end
        end

        assign pop[4 * lane +: 4] = grant[lane][3:0];
        assign fence_granted[lane] = (grant[lane][3:0] & head_fence[4 * lane +: 4]) != 4'd0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                out_valid[lane] <= 1'b0;
                fence_sent[lane] <= 1'b0;
                priority_mask <= 5'd0;
            end else begin
                out_valid[lane] <= grant[lane] != 5'd0;
                fence_sent[lane] <= fence_granted[lane];
                if (grant[lane] != 5'd0) begin
                    priority_mask <= mask_next;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (grant[lane] != 5'd0) begin
                e1_data[lane] <= selected;
            end
        end

        assign out_data[lane] = {1'(lane), e1_data[lane]};
    end

    assign answer_pop = grant[1][4];

    assign busy = (held_all != 24'd0) | (answer_held != 2'd0) | (out_valid != 2'b00);

endmodule
