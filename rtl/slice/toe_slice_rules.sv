// Rule table with its configuration port and the reset sweep.
// The table has one port, so the sweep and configuration accesses take it ahead of window insertion.
// The port's valid bit sits on the always-on clock and opens the core gate, and the port's data registers
// have a gate of their own, so the SRAM is clocked for the access even in a sleeping slice.
module toe_slice_rules (
    input  logic        clk_always,
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_row,
    input  logic [27:0] cfg_wdata,
    output logic        cfg_rvalid,
    output logic [27:0] cfg_rdata,
    output logic        cfg_ready,

    input  logic        insert_read,
    input  logic [5:0]  insert_row,
    output logic [27:0] rule_data,
    output logic        port_busy,
    output logic        access_pending
);

    logic        request_valid;
    logic        request_write;
    logic [5:0]  request_row;
    logic [27:0] request_data;
    logic        access_done;
    logic        access_read;

    logic        sweep_active;
    logic [5:0]  sweep_row;

    logic        clk_config;
    logic        config_enable;

    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_address;
    logic [27:0] sram_write_data;

    // configuration port registers
    always_ff @(posedge clk_always) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    // The request and answer data are clocked only in the cycle of cfg_valid, when the answer loads, and in
    // reset. cfg_valid comes straight from the port, so a request to a sleeping slice is still caught.
    assign config_enable = !rst_n | cfg_valid | access_read;

    toe_clock_gate u_config_gate (
        .clk         (clk_always),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_config)
    );

    always_ff @(posedge clk_config) begin
        request_write <= cfg_write;
        request_row <= cfg_row;
        request_data <= cfg_wdata;
    end

    // Reset sweep, every row strict. It runs on the core clock, whose gate is open in reset and while the
    // sweep is active.
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_row <= 6'd0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 6'd1;
            if (sweep_row == 6'd63) begin
                sweep_active <= 1'b0;
            end
        end
    end

    assign port_busy = !rst_n | sweep_active | request_valid;
    assign access_pending = request_valid | sweep_active;

    // table port
    always_comb begin
        sram_enable = 1'b0;
        sram_write = 1'b0;
        sram_address = insert_row;
        sram_write_data = request_data;
        if (!rst_n) begin
            sram_enable = 1'b0;
        end else if (sweep_active) begin
            sram_enable = 1'b1;
            sram_write = 1'b1;
            sram_address = sweep_row;
            sram_write_data = 28'd0;
        end else if (request_valid) begin
            sram_enable = 1'b1;
            sram_write = request_write;
            sram_address = request_row;
        end else begin
            sram_enable = insert_read;
        end
    end

    toe_sram_64x28 u_sram (
        .clk        (clk_core),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (rule_data)
    );

    // answer two edges after the request register
    always_ff @(posedge clk_always) begin
        if (!rst_n) begin
            access_done <= 1'b0;
            access_read <= 1'b0;
            cfg_rvalid <= 1'b0;
            cfg_ready <= 1'b0;
        end else begin
            access_done <= request_valid & !sweep_active;
            access_read <= request_valid & !sweep_active & !request_write;
            cfg_rvalid <= access_done;
            cfg_ready <= !sweep_active;
        end
    end

    always_ff @(posedge clk_config) begin
        if (!rst_n) begin
            cfg_rdata <= 28'd0;
        end else if (access_read) begin
            cfg_rdata <= rule_data;
        end
    end

endmodule
