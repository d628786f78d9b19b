// Kastelruth-TOE engine: two ingress lanes, steering, credits, four slices, merge, egress and the decoder.
// The top's logic runs in four gated regions (ingress end, west and east inner band, egress end) beside an
// always-on branch that holds the ingress valid and skid control, the sweep and the gate enables, with the
// ingress data capture and the credit counts behind gates of their own on that branch.
module toe_top (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        ig0_valid,
    output logic        ig0_ready,
    input  logic [63:0] ig0_data,
    input  logic        ig1_valid,
    output logic        ig1_ready,
    input  logic [63:0] ig1_data,

    output logic        eg0_valid,
    output logic [63:0] eg0_data,
    input  logic        eg0_crd_valid,
    input  logic [1:0]  eg0_crd_class,
    output logic        eg0_crd_ready,
    output logic        eg1_valid,
    output logic [63:0] eg1_data,
    input  logic        eg1_crd_valid,
    input  logic [1:0]  eg1_crd_class,
    output logic        eg1_crd_ready,

    input  logic        scan_en,
    input  logic        scan_mode,
    // Bits 5:0 are the top's own chains, which the flow stitches after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [37:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [37:0] scan_out
);

    logic                 rst_n;
    logic                 ingress_clk;
    logic                 steer_clk;
    logic                 band_clk;
    logic                 egress_clk;

    logic                 clear_active;
    logic [6:0]           clear_row;
    logic                 open;

    logic [1:0][2:0]      occupancy;
    logic [1:0]           accept;
    logic [1:0]           pop;
    logic [1:0]           lane_stop;
    logic [1:0]           stop;
    logic [1:0]           i1_valid;
    logic [1:0]           i2_valid;
    logic [1:0][47:0]     i2_data;
    logic [1:0][1:0]      i2_slice;
    logic [1:0]           i2_ahead_zero;
    logic [1:0]           steer_go;
    logic [1:0][17:0]     ctx_read_data;
    logic [1:0][1:0]      steer_class;

    // Lane 0 never carries configuration packets, so its packet outputs stay open.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]           packet_valid;
    logic [1:0][63:0]     packet_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [3:0]           st_valid;
    logic [3:0][47:0]     st_data;
    logic [3:0]           st_credit;
    logic [3:0]           st_mark;
    logic [3:0][3:0]      st_drained;
    logic [3:0]           st_hold;
    logic [3:0]           is_valid;
    logic [3:0][47:0]     is_data;
    logic [3:0][1:0]      is_class;
    logic [3:0][1:0]      is_room;
    logic [3:0][7:0]      crd_want;
    logic [3:0][7:0]      crd_grant;
    logic [3:0][7:0]      crd_back;
    logic [3:0]           cfg_slice_valid;
    logic                 cfg_write;
    logic [5:0]           cfg_row;
    logic [27:0]          cfg_wdata;
    logic [3:0]           cfg_rvalid;
    logic [3:0][27:0]     cfg_rdata;
    logic [3:0]           cfg_ready;
    logic [3:0][15:0]     eph_out;
    logic [3:0][15:0]     epv_out;
    logic                 steer_active;

    logic [1:0][3:0]      credit_available;
    logic                 credit_request;
    logic                 credit_given;

    logic                 packet_take;
    logic                 decoder_busy;
    logic [1:0]           ctx_read;
    logic [1:0]           ctx_write;
    logic [6:0]           ctx_address;
    logic [17:0]          ctx_write_data;
    logic [1:0]           egress_hold;
    logic [1:0]           egress_read;
    logic [6:0]           egress_address;
    logic [1:0][63:0]     egress_read_data;
    logic                 answer_valid;
    logic [47:0]          answer_data;
    logic                 answer_ready;

    logic [1:0]           out_valid;
    logic [1:0][47:0]     out_data;
    logic [1:0]           fence_sent;
    logic                 merge_busy;

    logic                 ingress_work;
    logic                 steer_work;
    logic                 band_work;
    logic                 egress_work;

    // Reset and sweep
    toe_reset_sync u_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (rst_n)
    );

    toe_sweep u_sweep (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .rule_ready   (cfg_ready),
        .clear_active (clear_active),
        .clear_row    (clear_row),
        .open         (open)
    );

    // Region clocks
    assign ingress_work = clear_active | (|i1_valid) | (|i2_valid) | decoder_busy | (|ctx_read) | (|ctx_write);
    assign steer_work = steer_active | (|i2_valid) | (|is_valid) | (|fence_sent);
    assign band_work = (|is_valid) | merge_busy | decoder_busy | packet_valid[1] | (|cfg_rvalid);
    assign egress_work = clear_active | decoder_busy | (|egress_read);

    toe_clocks u_clocks (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .ingress_work (ingress_work),
        .steer_work   (steer_work),
        .band_work    (band_work),
        .egress_work  (egress_work),
        .egress_start (|out_valid),
        .ingress_clk  (ingress_clk),
        .steer_clk    (steer_clk),
        .band_clk     (band_clk),
        .egress_clk   (egress_clk)
    );

    // Ingress lanes
    assign stop = {lane_stop[1] | decoder_busy, lane_stop[0]};

    toe_ingress #(
        .LANE (1'b0)
    ) u_ingress0 (
        .clk_always       (core_clk),
        .clk              (ingress_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .open             (open),
        .ig_valid         (ig0_valid),
        .ig_ready         (ig0_ready),
        .ig_data          (ig0_data),
        .occupancy        (occupancy[0]),
        .accept           (accept[0]),
        .pop              (pop[0]),
        .other_occupancy  (occupancy[1]),
        .other_accept     (accept[1]),
        .other_pop        (pop[1]),
        .stop             (stop[0]),
        .packet_valid     (packet_valid[0]),
        .packet_data      (packet_data[0]),
        .packet_take      (1'b0),
        .i1_valid         (i1_valid[0]),
        .i2_valid         (i2_valid[0]),
        .i2_data          (i2_data[0]),
        .i2_slice         (i2_slice[0]),
        .i2_ahead_zero    (i2_ahead_zero[0]),
        .steer_go         (steer_go[0]),
        .table_read       (ctx_read[0]),
        .table_write      (ctx_write[0]),
        .table_address    (ctx_address),
        .table_write_data (ctx_write_data),
        .table_read_data  (ctx_read_data[0]),
        .clear_active     (clear_active),
        .clear_row        (clear_row)
    );

    toe_ingress #(
        .LANE (1'b1)
    ) u_ingress1 (
        .clk_always       (core_clk),
        .clk              (ingress_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .open             (open),
        .ig_valid         (ig1_valid),
        .ig_ready         (ig1_ready),
        .ig_data          (ig1_data),
        .occupancy        (occupancy[1]),
        .accept           (accept[1]),
        .pop              (pop[1]),
        .other_occupancy  (occupancy[0]),
        .other_accept     (accept[0]),
        .other_pop        (pop[0]),
        .stop             (stop[1]),
        .packet_valid     (packet_valid[1]),
        .packet_data      (packet_data[1]),
        .packet_take      (packet_take),
        .i1_valid         (i1_valid[1]),
        .i2_valid         (i2_valid[1]),
        .i2_data          (i2_data[1]),
        .i2_slice         (i2_slice[1]),
        .i2_ahead_zero    (i2_ahead_zero[1]),
        .steer_go         (steer_go[1]),
        .table_read       (ctx_read[1]),
        .table_write      (ctx_write[1]),
        .table_address    (ctx_address),
        .table_write_data (ctx_write_data),
        .table_read_data  (ctx_read_data[1]),
        .clear_active     (clear_active),
        .clear_row        (clear_row)
    );

    // Steering and credits
    // A swap may write a context row while another stream's descriptor waits in I2, so that lane does not
    // steer in the cycle of the decoder's write: the table has one write port.
    toe_steer u_steer (
        .clk_always       (core_clk),
        .clk              (steer_clk),
        .rst_n            (rst_n),
        .lane_valid       (i2_valid & ~ctx_write),
        .lane_data        (i2_data),
        .lane_slice       (i2_slice),
        .lane_ahead_zero  (i2_ahead_zero),
        .credit_available (credit_available),
        .lane_go          (steer_go),
        .st_valid         (st_valid),
        .st_data          (st_data),
        .st_credit        (st_credit),
        .st_mark          (st_mark),
        .st_drained       (st_drained),
        .st_hold          (st_hold),
        .slice_valid      (is_valid),
        .slice_class      (is_class),
        .fence_sent       (fence_sent),
        .active           (steer_active)
    );

    assign steer_class[0] = i2_data[0][39:38];
    assign steer_class[1] = i2_data[1][39:38];

    toe_credit u_credit (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .open           (open),
        .return_valid   ({eg1_crd_valid, eg0_crd_valid}),
        .return_class   ({eg1_crd_class, eg0_crd_class}),
        .return_ready   ({eg1_crd_ready, eg0_crd_ready}),
        .steer_pending  (i2_valid),
        .steer_valid    (steer_go),
        .steer_class    (steer_class),
        .available      (credit_available),
        .crd_want       (crd_want),
        .crd_grant      (crd_grant),
        .crd_back       (crd_back),
        .credit_request (credit_request),
        .credit_given   (credit_given)
    );

    // Slices
    assign is_class[0] = is_data[0][39:38];
    assign is_class[1] = is_data[1][39:38];
    assign is_class[2] = is_data[2][39:38];
    assign is_class[3] = is_data[3][39:38];

    toe_slice u_slice0 (
        .core_clk   (core_clk),
        .core_rst_n (rst_n),
        .st_valid   (st_valid[0]),
        .st_data    (st_data[0]),
        .st_credit  (st_credit[0]),
        .st_mark    (st_mark[0]),
        .st_drained (st_drained[0]),
        .st_hold    (st_hold[0]),
        .is_valid   (is_valid[0]),
        .is_data    (is_data[0]),
        .is_room    (is_room[0]),
        .crd_want   (crd_want[0]),
        .crd_grant  (crd_grant[0]),
        .crd_back   (crd_back[0]),
        .cfg_valid  (cfg_slice_valid[0]),
        .cfg_write  (cfg_write),
        .cfg_row    (cfg_row),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[0]),
        .cfg_rdata  (cfg_rdata[0]),
        .cfg_ready  (cfg_ready[0]),
        .eph_in     (eph_out[1]),
        .eph_out    (eph_out[0]),
        .epv_in     (epv_out[2]),
        .epv_out    (epv_out[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[13:6]),
        .scan_out   (scan_out[13:6])
    );

    toe_slice u_slice1 (
        .core_clk   (core_clk),
        .core_rst_n (rst_n),
        .st_valid   (st_valid[1]),
        .st_data    (st_data[1]),
        .st_credit  (st_credit[1]),
        .st_mark    (st_mark[1]),
        .st_drained (st_drained[1]),
        .st_hold    (st_hold[1]),
        .is_valid   (is_valid[1]),
        .is_data    (is_data[1]),
        .is_room    (is_room[1]),
        .crd_want   (crd_want[1]),
        .crd_grant  (crd_grant[1]),
        .crd_back   (crd_back[1]),
        .cfg_valid  (cfg_slice_valid[1]),
        .cfg_write  (cfg_write),
        .cfg_row    (cfg_row),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[1]),
        .cfg_rdata  (cfg_rdata[1]),
        .cfg_ready  (cfg_ready[1]),
        .eph_in     (eph_out[0]),
        .eph_out    (eph_out[1]),
        .epv_in     (epv_out[3]),
        .epv_out    (epv_out[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[21:14]),
        .scan_out   (scan_out[21:14])
    );

    toe_slice u_slice2 (
        .core_clk   (core_clk),
        .core_rst_n (rst_n),
        .st_valid   (st_valid[2]),
        .st_data    (st_data[2]),
        .st_credit  (st_credit[2]),
        .st_mark    (st_mark[2]),
        .st_drained (st_drained[2]),
        .st_hold    (st_hold[2]),
        .is_valid   (is_valid[2]),
        .is_data    (is_data[2]),
        .is_room    (is_room[2]),
        .crd_want   (crd_want[2]),
        .crd_grant  (crd_grant[2]),
        .crd_back   (crd_back[2]),
        .cfg_valid  (cfg_slice_valid[2]),
        .cfg_write  (cfg_write),
        .cfg_row    (cfg_row),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[2]),
        .cfg_rdata  (cfg_rdata[2]),
        .cfg_ready  (cfg_ready[2]),
        .eph_in     (eph_out[3]),
        .eph_out    (eph_out[2]),
        .epv_in     (epv_out[0]),
        .epv_out    (epv_out[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[29:22]),
        .scan_out   (scan_out[29:22])
    );

    toe_slice u_slice3 (
        .core_clk   (core_clk),
        .core_rst_n (rst_n),
        .st_valid   (st_valid[3]),
        .st_data    (st_data[3]),
        .st_credit  (st_credit[3]),
        .st_mark    (st_mark[3]),
        .st_drained (st_drained[3]),
        .st_hold    (st_hold[3]),
        .is_valid   (is_valid[3]),
        .is_data    (is_data[3]),
        .is_room    (is_room[3]),
        .crd_want   (crd_want[3]),
        .crd_grant  (crd_grant[3]),
        .crd_back   (crd_back[3]),
        .cfg_valid  (cfg_slice_valid[3]),
        .cfg_write  (cfg_write),
        .cfg_row    (cfg_row),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid[3]),
        .cfg_rdata  (cfg_rdata[3]),
        .cfg_ready  (cfg_ready[3]),
        .eph_in     (eph_out[2]),
        .eph_out    (eph_out[3]),
        .epv_in     (epv_out[1]),
        .epv_out    (epv_out[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[37:30]),
        .scan_out   (scan_out[37:30])
    );

    assign scan_out[5:0] = 6'd0;

    // Merge and egress
    toe_merge u_merge (
        .clk          (band_clk),
        .rst_n        (rst_n),
        .slice_valid  (is_valid),
        .slice_data   (is_data),
        .slice_room   (is_room),
        .answer_valid (answer_valid),
        .answer_data  (answer_data),
        .answer_ready (answer_ready),
        .lane_hold    (egress_hold),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .fence_sent   (fence_sent),
        .busy         (merge_busy)
    );

    toe_egress #(
        .LANE (1'b0)
    ) u_egress0 (
        .clk             (egress_clk),
        .rst_n           (rst_n),
        .in_valid        (out_valid[0]),
        .in_data         (out_data[0]),
        .eg_valid        (eg0_valid),
        .eg_data         (eg0_data),
        .clear_active    (clear_active),
        .clear_row       (clear_row),
        .table_read      (egress_read[0]),
        .table_address   (egress_address),
        .table_read_data (egress_read_data[0])
    );

    toe_egress #(
        .LANE (1'b1)
    ) u_egress1 (
        .clk             (egress_clk),
        .rst_n           (rst_n),
        .in_valid        (out_valid[1]),
        .in_data         (out_data[1]),
        .eg_valid        (eg1_valid),
        .eg_data         (eg1_data),
        .clear_active    (clear_active),
        .clear_row       (clear_row),
        .table_read      (egress_read[1]),
        .table_address   (egress_address),
        .table_read_data (egress_read_data[1])
    );

    // Configuration decoder
    toe_decoder u_decoder (
        .clk              (band_clk),
        .rst_n            (rst_n),
        .packet_valid     (packet_valid[1]),
        .packet_data      (packet_data[1]),
        .packet_take      (packet_take),
        .busy             (decoder_busy),
        .lane_stop        (lane_stop),
        .lane_pipe_busy   (i2_valid),
        .lane_pipe_stream ({i2_data[1][46:40], i2_data[0][46:40]}),
        .ctx_read         (ctx_read),
        .ctx_write        (ctx_write),
        .ctx_address      (ctx_address),
        .ctx_write_data   (ctx_write_data),
        .ctx_read_data    (ctx_read_data),
        .egress_hold      (egress_hold),
        .egress_read      (egress_read),
        .egress_address   (egress_address),
        .egress_read_data (egress_read_data),
        .cfg_valid        (cfg_slice_valid),
        .cfg_write        (cfg_write),
        .cfg_row          (cfg_row),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .credit_request   (credit_request),
        .credit_given     (credit_given),
        .answer_valid     (answer_valid),
        .answer_data      (answer_data),
        .answer_ready     (answer_ready)
    );

endmodule
