// Six-entry staging FIFO from one slice to one egress lane, with the room flag for the slice's is_room
module toe_staging_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        push,
    input  logic [46:0] push_data,
    input  logic        pop,
    output logic [46:0] head_data,
    output logic [2:0]  count,
    output logic        room
);

    localparam int Depth = 6;

    logic [46:0] entries [Depth];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic        room_delayed;
    logic        room_delayed_twice;
    logic [2:0]  in_flight;
    logic [3:0]  committed;

    // storage
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_index] <= push_data;
        end
    end

    assign head_data = entries[read_index];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_index <= (write_index == 3'(Depth - 1)) ? 3'd0 : write_index + 3'd1;
            end
            if (pop) begin
                read_index <= (read_index == 3'(Depth - 1)) ? 3'd0 : read_index + 3'd1;
            end
            count <= count + {2'b0, push} - {2'b0, pop};
        end
    end

    // Room
    // A room value loaded at edge t reaches the slice's port register at t+1 and its issue register at t+2,
    // so the first write it can stop is the one at t+3. The writes at t, t+1 and t+2 are still allowed by
    // the three older values, which we count as taken. Pops are left out to keep the path short.
    assign in_flight = {2'b0, room} + {2'b0, room_delayed} + {2'b0, room_delayed_twice};
    assign committed = {1'b0, count} + {1'b0, in_flight};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room <= 1'b0;
            room_delayed <= 1'b0;
            room_delayed_twice <= 1'b0;
        end else begin
            room <= (committed < 4'(Depth));
            room_delayed <= room;
            room_delayed_twice <= room_delayed;
        end
    end

endmodule
