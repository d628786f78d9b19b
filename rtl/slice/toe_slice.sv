// One slice of the ordering engine: four class queues, the rule table, the window matrix and the epoch unit.
// Every input is caught in a port register on the always-on branch, the wide ones behind a gate that opens
// with their valid. A descriptor either enters the insertion stage at once, when its queue has nothing
// spilled and its window has room, or is spilled into its queue's SRAM. The core sits behind one root clock
// gate, which opens for the next edge whenever a port register holds work, the core is busy, or the slice is
// in reset or in the rule sweep.
module toe_slice #(
    parameter int WINDOW_DEPTH = 6
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        st_valid,
    input  logic [47:0] st_data,
    input  logic        st_credit,
    input  logic        st_mark,
    input  logic [3:0]  st_drained,
    output logic        st_hold,

    output logic        is_valid,
    output logic [47:0] is_data,
    input  logic [1:0]  is_room,

    output logic [7:0]  crd_want,
    input  logic [7:0]  crd_grant,
    output logic [7:0]  crd_back,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_row,
    input  logic [27:0] cfg_wdata,
    output logic        cfg_rvalid,
    output logic [27:0] cfg_rdata,
    output logic        cfg_ready,

    input  logic [15:0] eph_in,
    output logic [15:0] eph_out,
    input  logic [15:0] epv_in,
    output logic [15:0] epv_out,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        reset_n;
    logic        clk_core;
    logic        gate_enable;
    logic        clk_port;
    logic        port_enable;

    logic        in_valid;
    logic [47:0] in_data;
    logic        in_credit;
    logic        in_mark;
    logic [3:1]  in_drained;
    logic [15:0] in_stamp;
    logic [15:0] stamp_count;
    logic [1:0]  lane_room;
    logic [7:0]  grant;

    logic [1:0]  in_class;
    logic [63:0] in_entry;

    logic        port_busy;
    logic        access_pending;
    logic [27:0] rule_data;

    logic [3:0]  room;
    logic [3:0]  refill_candidate;
    logic [3:0]  move;
    logic        move_any;
    logic [1:0]  move_queue;
    logic [1:0]  refill_last;
    logic        direct;
    logic        stage_load;
    logic [1:0]  stage_queue;
    logic [63:0] stage_entry;

    logic [3:0]  head_valid;
    logic [63:0] head_entry [4];
    logic [63:0] next_entry [4];
    logic [3:0]  load_want;
    logic [3:0]  load_grant;
    logic [3:0]  head_load;
    logic [3:0]  head_bypass;
    logic [3:0]  spill_empty;
    logic [3:0]  spill_empty_next;
    logic [3:0]  spill_gap;
    logic [3:0]  spill_write;
    logic [63:0] rows_present [4];
    logic [255:0] rows_present_all;
    logic [63:0] head_stamps;
    logic [63:0] next_stamps;

    logic [7:0]   fence_valid;
    logic [63:0]  fence_stream;
    logic [127:0] fence_stamp;
    logic [7:0]   fence_released;
    logic [7:0]   fence_alloc;
    logic [7:0]   fence_free;
    logic [15:0]  is_stamp;
    logic         window_busy;

    logic [17:0]  unused_ports;

    assign unused_ports = {st_drained[0], scan_mode, scan_in, epv_in[15:8]};
    assign scan_out = 8'd0;

    // The reset is registered like every other input, so the slice enters and leaves reset one edge after
    // the top and the reset net inside the slice starts from a local flop.
    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // port registers
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
            in_mark <= 1'b0;
            lane_room <= 2'd0;
            grant <= 8'd0;
        end else begin
            in_valid <= st_valid;
            in_mark <= st_mark;
            lane_room <= is_room;
            grant <= crd_grant;
        end
    end

    // The descriptor and stamp registers are clocked only in the cycle of st_valid or st_mark, and in reset
    // so that stamp_count clears. A marker alone also loads in_stamp, which its record reads.
    assign port_enable = !reset_n | st_valid | st_mark;

    toe_clock_gate u_port_gate (
        .clk         (core_clk),
        .enable      (port_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_port)
    );

    always_ff @(posedge clk_port) begin
        if (!reset_n) begin
            stamp_count <= 16'd0;
        end else if (st_valid) begin
            stamp_count <= stamp_count + 16'd1;
        end
    end

    always_ff @(posedge clk_port) begin
        in_data <= st_data;
        in_credit <= st_credit;
        in_drained <= st_drained[3:1];
        in_stamp <= stamp_count;
    end

    // core clock gate
    assign gate_enable = !reset_n | access_pending | in_valid | window_busy | !(&spill_empty);

    toe_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_core)
    );

    // enqueue
    assign in_class = in_data[39:38];
    assign in_entry = {in_data[47:40], in_credit, 1'b0, in_data[37:32], in_data[31:16], in_stamp, in_data[15:0]};

    // A read register refill is older than any arrival, so it takes the rule port first and a direct
    // arrival spills instead. Refills rotate over the queues.
    assign refill_candidate = head_valid & room & {4{!port_busy}};

    always_comb begin
        move = 4'd0;
        move_queue = 2'd0;
        for (int offset = 3; offset >= 0; offset--) begin
            if (refill_candidate[refill_last + 2'd1 + offset[1:0]]) begin
                move = 4'd0;
                move[refill_last + 2'd1 + offset[1:0]] = 1'b1;
                move_queue = refill_last + 2'd1 + offset[1:0];
            end
        end
    end

    assign move_any = |move;
    assign direct = in_valid & !port_busy & !move_any & spill_empty[in_class] & room[in_class];
    assign stage_load = move_any | direct;
    assign stage_queue = move_any ? move_queue : in_class;
    assign stage_entry = move_any ? head_entry[move_queue] : in_entry;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            refill_last <= 2'd3;
        end else if (move_any) begin
            refill_last <= move_queue;
        end
    end

    for (genvar q = 0; q < 4; q++) begin : g_spill_write
        assign spill_write[q] = in_valid & !direct & (in_class == q);
    end

    // One read register reloads a cycle, the moving queue first.
    always_comb begin
        load_grant = 4'd0;
        if (move_any && load_want[move_queue]) begin
            load_grant[move_queue] = 1'b1;
        end else begin
            for (int q = 3; q >= 0; q--) begin
                if (load_want[q]) begin
                    load_grant = 4'd0;
                    load_grant[q] = 1'b1;
                end
            end
        end
    end

    // class queues
    for (genvar q = 0; q < 4; q++) begin : g_queue
        toe_slice_queue u_queue (
            .clk          (clk_core),
            .rst_n        (reset_n),
            .write_valid  (spill_write[q]),
            .write_entry  (in_entry),
            .move         (move[q]),
            .load_grant   (load_grant[q]),
            .head_valid   (head_valid[q]),
            .head_entry   (head_entry[q]),
            .next_entry   (next_entry[q]),
            .load_want    (load_want[q]),
            .head_load    (head_load[q]),
            .head_bypass  (head_bypass[q]),
            .empty        (spill_empty[q]),
            .empty_next   (spill_empty_next[q]),
            .gap          (spill_gap[q]),
            .rows_present (rows_present[q])
        );

        assign head_stamps[16*q +: 16] = head_entry[q][31:16];
        assign next_stamps[16*q +: 16] = next_entry[q][31:16];
        assign rows_present_all[64*q +: 64] = rows_present[q];
    end

    // rule table
    toe_slice_rules u_rules (
        .clk_always     (core_clk),
        .clk_core       (clk_core),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_row        (cfg_row),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .cfg_ready      (cfg_ready),
        .insert_read    (stage_load),
        .insert_row     (stage_entry[63:58]),
        .rule_data      (rule_data),
        .port_busy      (port_busy),
        .access_pending (access_pending)
    );

    // windows, matrix and issue
    toe_slice_window #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk              (clk_core),
        .clk_always       (core_clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .stage_load       (stage_load),
        .stage_refill     (move_any),
        .stage_queue_in   (stage_queue),
        .stage_entry_in   (stage_entry),
        .rule_data        (rule_data),
        .room             (room),
        .head_valid       (head_valid),
        .head_stamps      (head_stamps),
        .head_load        (head_load),
        .next_stamps      (next_stamps),
        .head_bypass      (head_bypass),
        .spill_gap        (spill_gap),
        .spill_empty_next (spill_empty_next),
        .rows_present     (rows_present_all),
        .spill_write      (in_valid & !direct),
        .spill_queue      (in_class),
        .spill_row        (in_data[47:42]),
        .fence_valid      (fence_valid),
        .fence_stream     (fence_stream),
        .fence_stamp      (fence_stamp),
        .fence_released   (fence_released),
        .fence_alloc      (fence_alloc),
        .fence_free       (fence_free),
        .lane_room        (lane_room),
        .grant            (grant),
        .crd_want         (crd_want),
        .crd_back         (crd_back),
        .is_valid         (is_valid),
        .is_data          (is_data),
        .is_stamp         (is_stamp),
        .busy             (window_busy)
    );

    // markers, fences and epochs
    toe_slice_epoch u_epoch (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_mark        (in_mark),
        .in_fence       (in_data[35]),
        .in_stream      (in_data[47:40]),
        .in_stamp       (in_stamp),
        .in_drained     (in_drained),
        .leave_valid    (is_valid),
        .leave_stamp    (is_stamp),
        .fence_free     (fence_free),
        .eph_in         (eph_in),
        .epv_in         (epv_in[7:0]),
        .eph_out        (eph_out),
        .epv_out        (epv_out),
        .fence_valid    (fence_valid),
        .fence_stream   (fence_stream),
        .fence_stamp    (fence_stamp),
        .fence_released (fence_released),
        .fence_alloc    (fence_alloc)
    );

    // stamp span
    toe_slice_span u_span (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .hold_request (!cfg_ready),
        .next_stamp   (stamp_count),
        .in_valid     (in_valid),
        .in_block     (in_stamp[15:12]),
        .leave_valid  (is_valid),
        .leave_block  (is_stamp[15:12]),
        .st_hold      (st_hold)
    );

endmodule
