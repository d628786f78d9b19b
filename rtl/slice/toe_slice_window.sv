// Insertion stage, the four class windows (slot q*W+k in class q), their dependency and age matrix, and select.
// An entry is written one edge after its rule row is read, together with its row and column of dependency
// and age bits, because a refilled entry can be older than entries already waiting in other windows.
// Readiness uses only such precomputed bits and registered inputs, so the loop from the valid bits through
// wakeup and select back to them is two wide AND-OR levels, and the oldest ready entry is issued.
module toe_slice_window #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic         clk,
    input  logic         clk_always,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         stage_load,
    input  logic         stage_refill,
    input  logic [1:0]   stage_queue_in,
    input  logic [63:0]  stage_entry_in,
    input  logic [27:0]  rule_data,
    output logic [3:0]   room,

    input  logic [3:0]   head_valid,
    input  logic [63:0]  head_stamps,
    input  logic [3:0]   head_load,
    input  logic [63:0]  next_stamps,
    input  logic [3:0]   head_bypass,
    input  logic [3:0]   spill_gap,
    input  logic [3:0]   spill_empty_next,
    input  logic [255:0] rows_present,
    input  logic         spill_write,
    input  logic [1:0]   spill_queue,
    input  logic [5:0]   spill_row,

    input  logic [7:0]   fence_valid,
    input  logic [63:0]  fence_stream,
    input  logic [127:0] fence_stamp,
    input  logic [7:0]   fence_released,
    input  logic [7:0]   fence_alloc,
    output logic [7:0]   fence_free,

    input  logic [1:0]   lane_room,
    input  logic [7:0]   grant,
    output logic [7:0]   crd_want,
    output logic [7:0]   crd_back,

    output logic         is_valid,
    output logic [47:0]  is_data,
    output logic [15:0]  is_stamp,
    output logic         busy
);

    localparam int W = WINDOW_DEPTH;
    localparam int N = 4 * WINDOW_DEPTH;
    localparam int PAIRS = N * (N - 1) / 2;

    // entries
    logic [N-1:0]     valid;
    logic [N-1:0]     credit;
    logic [N-1:0]     ro;
    logic [N-1:0]     ido;
    logic [N-1:0]     fence;
    logic [7:0]       stream [N];
    logic [2:0]       reserved [N];
    logic [15:0]      requester [N];
    logic [15:0]      stamp [N];
    logic [15:0]      handle [N];
    logic [3:0]       rule_pass [N];
    logic [N-1:0]     rule_ro;
    logic [N-1:0]     rule_ido;
    logic [2:0]       fence_slot [N];
    logic [7:0]       fence_mask [N];
    logic [3:0]       head_older [N];
    logic [3:0]       row_spilled [N];

    // matrix
    logic [N-1:0]     depend [N];
    logic [PAIRS-1:0] age;
    logic [N-1:0]     elder [N];

    // insertion stage
    logic             stage_valid;
    logic [1:0]       stage_queue;
    logic [63:0]      stage_entry;
    logic [N-1:0]     stage_older;
    logic [N-1:0]     stage_older_next;
    logic [7:0]       new_stream;
    logic [15:0]      new_requester;
    logic [15:0]      new_stamp;
    logic [5:0]       new_row;
    logic             new_fence;
    logic             new_ro;
    logic             new_ido;
    logic [3:0]       new_pass;
    logic             new_rule_ro;
    logic             new_rule_ido;
    logic [N-1:0]     insert;
    logic [N-1:0]     depend_row;
    logic [N-1:0]     depend_column;
    logic [3:0]       head_stage_older;
    logic [3:0]       next_stage_older;
    logic [7:0]       new_fence_mask;
    logic [7:0]       fence_equal;
    logic [2:0]       new_fence_slot;

    // wakeup and select
    logic [N-1:0]     rest;
    logic [N-1:0]     ready;
    logic [N-1:0]     waiting;
    logic [N-1:0]     select;
    logic [N-1:0]     grant_take;
    logic [7:0]       waiting_set;
    logic             select_any;
    logic [47:0]      select_data;
    logic [15:0]      select_stamp;

    logic [4:0]       unused_bits;

    logic             clk_credit;
    logic             credit_enable;

    assign unused_bits = {stage_entry[54], rule_data[27:24]};

    // new entry fields
    assign new_stream = stage_entry[63:56];
    assign new_ro = stage_entry[53];
    assign new_ido = stage_entry[52];
    assign new_fence = stage_entry[51];
    assign new_requester = stage_entry[47:32];
    assign new_stamp = stage_entry[31:16];
    assign new_row = stage_entry[63:58];
    assign new_pass = rule_data[4*stage_queue +: 4];
    assign new_rule_ro = rule_data[16 + {3'd0, stage_queue}];
    assign new_rule_ido = rule_data[20 + {3'd0, stage_queue}];

    // room and slot choice
    for (genvar q = 0; q < 4; q++) begin : g_room
        logic [W-1:0] free;
        logic [W-1:0] first;
        logic         any_free;
        logic         two_free;

        assign free = ~valid[q*W +: W];
        assign first = free & (~free + 1'b1);
        assign any_free = |free;
        assign two_free = |(free & ~first);
        assign room[q] = (stage_valid && (stage_queue == q)) ? two_free : any_free;
        assign insert[q*W +: W] = (stage_valid && (stage_queue == q)) ? first : '0;
    end

    // stage register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= stage_load;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_load) begin
            stage_queue <= stage_queue_in;
            stage_entry <= stage_entry_in;
            stage_older <= stage_older_next;
        end
    end

    // A refilled entry is older than exactly the entries its read register was older than.
    for (genvar j = 0; j < N; j++) begin : g_stage_older
        assign stage_older_next[j] = stage_refill & (insert[j] ? head_stage_older[stage_queue_in] : head_older[j][stage_queue_in]);
    end

    // stage entry against each read register and its successor
    for (genvar q = 0; q < 4; q++) begin : g_head_age
        logic [15:0] head_distance;
        logic [15:0] next_distance;

        assign head_distance = new_stamp - head_stamps[16*q +: 16];
        assign head_stage_older[q] = !head_distance[15] & (head_distance != 16'd0);
        assign next_distance = new_stamp - next_stamps[16*q +: 16];
        assign next_stage_older[q] = !next_distance[15] & (next_distance != 16'd0);
    end

    // pending fences of the new entry's stream
    for (genvar k = 0; k < 8; k++) begin : g_fence_age
        logic [15:0] distance;
        assign distance = new_stamp - fence_stamp[16*k +: 16];
        assign new_fence_mask[k] = fence_valid[k] & (fence_stream[8*k +: 8] == new_stream) & !distance[15] & (distance != 16'd0);
        assign fence_equal[k] = fence_valid[k] & (distance == 16'd0);
    end

    always_comb begin
        new_fence_slot = 3'd0;
        for (int k = 0; k < 8; k++) begin
            if (fence_equal[k]) begin
                new_fence_slot = k[2:0];
            end
        end
    end

    // dependency bits of the new entry
    for (genvar j = 0; j < N; j++) begin : g_depend
        localparam int CLASS = j / W;
        logic same_stream;
        logic other_requester;
        logic new_passes;
        logic old_passes;

        assign same_stream = (stream[j] == new_stream);
        assign other_requester = (requester[j] != new_requester);
        assign new_passes = !new_fence & !fence[j] & (new_pass[CLASS] | (new_ro & new_rule_ro) | (new_ido & new_rule_ido & other_requester));
        assign old_passes = !new_fence & !fence[j] & (rule_pass[j][stage_queue] | (ro[j] & rule_ro[j]) | (ido[j] & rule_ido[j] & other_requester));
        assign depend_row[j] = valid[j] & !stage_older[j] & (new_fence | (same_stream & !new_passes));
        assign depend_column[j] = stage_older[j] & (fence[j] | (same_stream & !old_passes));
    end

    // entry registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= insert | (valid & ~select);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            if (insert[i]) begin
                credit[i] <= stage_entry[55];
                ro[i] <= new_ro;
                ido[i] <= new_ido;
                fence[i] <= new_fence;
                stream[i] <= new_stream;
                reserved[i] <= stage_entry[50:48];
                requester[i] <= new_requester;
                stamp[i] <= new_stamp;
                handle[i] <= stage_entry[15:0];
                rule_pass[i] <= new_pass;
                rule_ro[i] <= new_rule_ro;
                rule_ido[i] <= new_rule_ido;
                fence_slot[i] <= new_fence_slot;
            end else if (grant_take[i]) begin
                credit[i] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            if (insert[i]) begin
                fence_mask[i] <= new_fence_mask & ~fence_alloc;
            end else begin
                fence_mask[i] <= fence_mask[i] & ~fence_alloc;
            end
        end
    end

    // Read register age, kept per entry. Every entry is compared with the SRAM output of each other queue,
    // so a reload needs no compare after its grant. The read register of an entry's own queue is always
    // younger than the entry, or invalid. Live stamps are distinct and lie within half the stamp range,
    // so the sign of the difference alone decides these compares.
    for (genvar i = 0; i < N; i++) begin : g_head_older
        for (genvar q = 0; q < 4; q++) begin : g_queue
            if (q == i / W) begin : g_own
                assign head_older[i][q] = 1'b0;
            end else begin : g_other
                logic older;
                logic next_older;

                assign next_older = (next_stamps[16*q +: 16] - stamp[i]) >= 16'h8000;

                always_ff @(posedge clk) begin
                    if (insert[i]) begin
                        if (head_load[q]) begin
                            older <= next_stage_older[q];
                        end else if (head_bypass[q]) begin
                            older <= 1'b0;
                        end else begin
                            older <= head_stage_older[q];
                        end
                    end else if (head_load[q]) begin
                        older <= next_older;
                    end else if (head_bypass[q]) begin
                        older <= 1'b0;
                    end
                end

                assign head_older[i][q] = older;
            end
        end
    end

    // Spilled rows, kept per entry. Every later spill write is of a younger descriptor, which may never hold
    // back an entry that is already waiting, since that entry may hold a late credit. So an entry takes the
    // rows present at its insertion and then only sees them clear.
    for (genvar i = 0; i < N; i++) begin : g_row_spilled
        logic [3:0] base;
        logic [3:0] written;

        for (genvar q = 0; q < 4; q++) begin : g_queue
            assign base[q] = insert[i] ? rows_present[64*q + new_row] : row_spilled[i][q];
            assign written[q] = insert[i] & spill_write & (spill_queue == q) & (spill_row == new_row);
        end

        always_ff @(posedge clk) begin
            row_spilled[i] <= (base | written) & ~spill_empty_next;
        end
    end

    // dependency matrix, row and column of the new entry
    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            for (int j = 0; j < N; j++) begin
                if (insert[i]) begin
                    depend[i][j] <= depend_row[j] & (i != j);
                end else if (insert[j]) begin
                    depend[i][j] <= depend_column[i];
                end
            end
        end
    end

    // age bits, one per pair: bit set when the lower slot holds the older entry
    for (genvar i = 0; i < N; i++) begin : g_age_row
        for (genvar j = i + 1; j < N; j++) begin : g_age_pair
            localparam int PAIR = i * (2 * N - i - 1) / 2 + j - i - 1;

            always_ff @(posedge clk) begin
                if (insert[i]) begin
                    age[PAIR] <= stage_older[j];
                end else if (insert[j]) begin
                    age[PAIR] <= !stage_older[i];
                end
            end

            assign elder[j][i] = age[PAIR];
            assign elder[i][j] = !age[PAIR];
        end
        assign elder[i][i] = 1'b0;
    end

    // wakeup
    for (genvar i = 0; i < N; i++) begin : g_ready
        localparam int CLASS = i / W;
        logic       blocked;
        logic       fence_blocked;
        logic       spill_blocked;
        logic       stage_blocked;
        logic       released;
        logic [3:0] spill_passes;
        logic [3:0] other_queue;

        assign other_queue = ~(4'd1 << CLASS);
        assign spill_passes = rule_pass[i] | {4{ro[i] & rule_ro[i]}};
        assign blocked = |(valid & depend[i]);
        assign fence_blocked = |(fence_valid & fence_mask[i]);
        // An entry on its way from a read register is in neither a spill part nor a window for this
        // cycle, so its own dependency column holds back the younger entries it would block.
        assign stage_blocked = stage_valid & depend_column[i];

        // The spill check uses only the oldest spilled entry of each queue, and only where the entry's
        // rule row is spilled. A read register that is still loading keeps its age bit from the entry that
        // last left it, and the rest of that part is younger still, so it blocks only where that entry was
        // older.
        assign spill_blocked = |(head_valid & head_older[i] & ({4{fence[i]}} | (row_spilled[i] & ~spill_passes)))
                             | |(spill_gap & other_queue & head_older[i] & ({4{fence[i]}} | row_spilled[i]));

        assign released = !fence[i] | fence_released[fence_slot[i]];
        assign rest[i] = !blocked & !stage_blocked & !fence_blocked & !spill_blocked & released & lane_room[stream[i][7]];
        assign ready[i] = valid[i] & credit[i] & rest[i];
        assign waiting[i] = valid[i] & !credit[i] & rest[i];
    end

    // select the oldest ready entry
    for (genvar i = 0; i < N; i++) begin : g_select
        assign select[i] = ready[i] & !(|(ready & elder[i]));
    end

    // late credits go to the oldest waiting entry of their lane and class
    for (genvar i = 0; i < N; i++) begin : g_grant
        localparam int CLASS = i / W;
        logic [N-1:0] same_set;

        for (genvar j = 0; j < N; j++) begin : g_set
            assign same_set[j] = (j / W == CLASS) && (stream[j][7] == stream[i][7]);
        end

        assign grant_take[i] = waiting[i] & grant[4*stream[i][7] + CLASS] & !(|(waiting & same_set & elder[i]));
    end

    always_comb begin
        waiting_set = 8'd0;
        for (int i = 0; i < N; i++) begin
            waiting_set[4*stream[i][7] + i / W] = waiting_set[4*stream[i][7] + i / W] | waiting[i];
        end
    end

    // Credit outputs. With the window empty and no grant, both registers go to zero and then stay there.
    assign credit_enable = !rst_n | busy | (|grant) | (|crd_want) | (|crd_back);

    toe_clock_gate u_credit_gate (
        .clk         (clk_always),
        .enable      (credit_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_credit)
    );

    always_ff @(posedge clk_credit) begin
        if (!rst_n) begin
            crd_want <= 8'd0;
            crd_back <= 8'd0;
        end else begin
            crd_want <= waiting_set;
            crd_back <= grant & ~waiting_set;
        end
    end

    // issue register
    always_comb begin
        select_any = 1'b0;
        select_data = 48'd0;
        select_stamp = 16'd0;
        for (int i = 0; i < N; i++) begin
            if (select[i]) begin
                select_any = 1'b1;
                select_data = select_data | {stream[i], 2'(i / W), ro[i], ido[i], fence[i], reserved[i], requester[i], handle[i]};
                select_stamp = select_stamp | stamp[i];
            end
        end
    end

    // Freed fence slots go out one-hot, so the pending fence list clears a slot without decoding it after
    // select.
    for (genvar k = 0; k < 8; k++) begin : g_free
        logic [N-1:0] holder;

        for (genvar i = 0; i < N; i++) begin : g_entry
            assign holder[i] = fence[i] & (fence_slot[i] == k);
        end

        assign fence_free[k] = |(select & holder);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            is_valid <= 1'b0;
        end else begin
            is_valid <= select_any;
        end
    end

    always_ff @(posedge clk) begin
        if (select_any) begin
            is_data <= select_data;
            is_stamp <= select_stamp;
        end
    end

    assign busy = stage_valid | (|valid) | is_valid;

endmodule
