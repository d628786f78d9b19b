// Steering FIFO of one slice: four entries behind the st_ output register, bypassed when empty
module toe_steer_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,

    input  logic        first_valid,
    input  logic [54:0] first_entry,
    input  logic        second_valid,
    input  logic [54:0] second_entry,

    output logic [2:0]  count,
    output logic        empty,

    output logic        st_valid,
    output logic [47:0] st_data,
    output logic        st_credit,
    output logic        st_mark,
    output logic [3:0]  st_drained
);

    // Entry: 54 descriptor, 53 marker, 52:49 drained, 48 credit, 47:0 descriptor
    logic [3:0][54:0] storage;
    logic [1:0]       head;
    logic [1:0]       tail;

    logic             in0_valid;
    logic [54:0]      in0_entry;
    logic             in1_valid;
    logic             stored;
    logic             bypass;
    logic             send;
    logic [54:0]      send_entry;
    logic             push0;
    logic             push1;
    logic [1:0]       push0_slot;
    logic [1:0]       push1_slot;
    logic [54:0]      push0_entry;
    logic [2:0]       pushed;
    logic             storage_pop;

    // Lane 0 goes ahead of lane 1 in a shared cycle
    assign in0_valid = first_valid | second_valid;
    assign in0_entry = first_valid ? first_entry : second_entry;
    assign in1_valid = first_valid & second_valid;

    assign stored = (count != 3'd0);
    assign bypass = !hold & !stored;
    assign send = !hold & (stored | in0_valid);
    assign send_entry = stored ? storage[head] : in0_entry;
    assign storage_pop = !hold & stored;
    assign tail = head + count[1:0];

    // Writes into storage
    always_comb begin
        if (bypass) begin
            push0 = in1_valid;
            push0_entry = second_entry;
            push1 = 1'b0;
        end else begin
            push0 = in0_valid;
            push0_entry = in0_entry;
            push1 = in1_valid;
        end
        push0_slot = tail;
        push1_slot = tail + 2'd1;
        pushed = {2'b0, push0} + {2'b0, push1};
    end

    always_ff @(posedge clk) begin
        if (push0) begin
            storage[push0_slot] <= push0_entry;
        end
        if (push1) begin
            storage[push1_slot] <= second_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            head <= 2'd0;
        end else begin
            count <= count + pushed - {2'b0, storage_pop};
            if (storage_pop) begin
                head <= head + 2'd1;
            end
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_valid <= 1'b0;
            st_mark <= 1'b0;
            st_credit <= 1'b0;
            st_drained <= 4'd0;
        end else begin
            st_valid <= send & send_entry[54];
            st_mark <= send & send_entry[53];
            if (send) begin
                st_drained <= send_entry[52:49];
                st_credit <= send_entry[48];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            st_data <= send_entry[47:0];
        end
    end

    assign empty = !stored & !st_valid & !st_mark;

endmodule
