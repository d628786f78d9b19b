// Configuration decoder. We take one stream-255 packet at a time out of lane 1's I1 register and walk
// through its table and slice accesses in a small state machine. Context and egress reads take one cycle
// of the stream's lane, rule rows go through the owning slice's cfg_ port one request at a time, and an
// answer first takes its lane 1 completion credit and then waits for the response path. A swap stops its
// lane, lets I2 and I3 empty, and keeps the lane stopped until both rule rows and both context rows are
// rewritten.
module toe_decoder (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              packet_valid,
    input  logic [63:0]       packet_data,
    output logic              packet_take,
    output logic              busy,

    output logic [1:0]        lane_stop,
    input  logic [1:0]        lane_pipe_busy,
    input  logic [1:0][6:0]   lane_pipe_stream,

    output logic [1:0]        ctx_read,
    output logic [1:0]        ctx_write,
    output logic [6:0]        ctx_address,
    output logic [17:0]       ctx_write_data,
    input  logic [1:0][17:0]  ctx_read_data,

    output logic [1:0]        egress_hold,
    output logic [1:0]        egress_read,
    output logic [6:0]        egress_address,
    input  logic [1:0][63:0]  egress_read_data,

    output logic [3:0]        cfg_valid,
    output logic              cfg_write,
    output logic [5:0]        cfg_row,
    output logic [27:0]       cfg_wdata,
    input  logic [3:0]        cfg_rvalid,
    input  logic [3:0][27:0]  cfg_rdata,

    output logic              credit_request,
    input  logic              credit_given,
    output logic              answer_valid,
    output logic [47:0]       answer_data,
    input  logic              answer_ready
);

    typedef enum logic [4:0] {
        IDLE,
        TAKE,
        LOOKUP,
        LOOKUP_DATA,
        HOLD,
        EGRESS,
        EGRESS_DATA,
        STOP,
        DRAIN,
        SWAP_READ_A,
        SWAP_READ_B,
        SWAP_EGRESS_B,
        SWAP_CHECK,
        SWAP_DECIDE,
        REQUEST,
        WAIT,
        CONTEXT_WRITE_A,
        CONTEXT_WRITE_B,
        CREDIT,
        ANSWER
    } state_t;

    localparam logic [3:0] RULE_WRITE = 4'd0;
    localparam logic [3:0] RULE_READ = 4'd1;
    localparam logic [3:0] SWAP = 4'd2;
    localparam logic [3:0] CONTEXT_READ = 4'd3;
    localparam logic [3:0] EGRESS_READ = 4'd4;

    localparam logic [2:0] STATUS_UNKNOWN = 3'd1;
    localparam logic [2:0] STATUS_REFUSED = 3'd2;
    localparam logic [2:0] STATUS_BAD_SWAP = 3'd3;

    state_t      state;

    logic [3:0]  opcode;
    logic [7:0]  stream_a;
    logic [1:0]  partner;
    logic [1:0]  class_select;
    logic [1:0]  access;
    logic [2:0]  status;
    logic [31:0] answer_word;
    logic [17:0] row_a;
    logic [17:0] row_b;
    logic        idle_a;
    logic        both_idle;
    logic        pipe_hit;

    logic [3:0]        slice_rvalid;
    logic [3:0][27:0]  slice_rdata;

    logic [3:0]  packet_opcode;
    logic [7:0]  packet_a;
    logic [7:0]  packet_b;
    logic        swap_legal;
    logic        lane;
    logic [6:0]  address_b;
    logic [1:0]  target;
    logic        rule_done;
    logic [27:0] rule_data;
    logic [17:0] context_data;
    logic [63:0] egress_row;
    logic [3:0][7:0] consumed_counts;
    logic [7:0]  consumed;
    logic        unused_fields;

    // packet fields
    assign packet_opcode = packet_data[47:44];
    assign packet_a = packet_data[39:32];
    assign packet_b = packet_data[7:0];

    assign swap_legal = (packet_a[7:2] == packet_b[7:2]) & (packet_a[1:0] != packet_b[1:0]) & (packet_a != 8'hff) & (packet_b != 8'hff);

    assign lane = stream_a[7];
    assign address_b = {stream_a[6:2], partner};

    // A swap steps access from 0 to 3: read A's row, read B's row, write B's row into A's slice, write A's
    // row into B's slice. A rule read is access 0 alone and a rule write access 2 alone.
    assign target = access[0] ? row_b[17:16] : row_a[17:16];
    assign rule_done = slice_rvalid[target];
    assign rule_data = slice_rdata[target];

    assign context_data = ctx_read_data[lane];
    assign egress_row = egress_read_data[lane];

    assign consumed_counts = egress_row[47:16];
    assign consumed = consumed_counts[class_select];

    // slice answers, captured before use
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_rvalid <= 4'd0;
        end else begin
            slice_rvalid <= cfg_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        slice_rdata <= cfg_rdata;
    end

    // sequence and control outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            packet_take <= 1'b0;
            busy <= 1'b0;
            lane_stop <= 2'd0;
            ctx_read <= 2'd0;
            ctx_write <= 2'd0;
            egress_hold <= 2'd0;
            egress_read <= 2'd0;
            cfg_valid <= 4'd0;
            cfg_write <= 1'b0;
            credit_request <= 1'b0;
            answer_valid <= 1'b0;
            access <= 2'd0;
            status <= 3'd0;
            pipe_hit <= 1'b0;
        end else begin
            packet_take <= 1'b0;
            ctx_read <= 2'd0;
            ctx_write <= 2'd0;
            egress_hold <= 2'd0;
            egress_read <= 2'd0;
            cfg_valid <= 4'd0;

            case (state)
                IDLE: begin
                    if (packet_valid) begin
                        packet_take <= 1'b1;
                        busy <= 1'b1;
                        state <= TAKE;
                    end
                end

                TAKE: begin
                    status <= 3'd0;
                    access <= (packet_opcode == RULE_WRITE) ? 2'd2 : 2'd0;
                    case (packet_opcode)
                        RULE_WRITE, RULE_READ, CONTEXT_READ: begin
                            ctx_read[packet_a[7]] <= 1'b1;
                            state <= LOOKUP;
                        end
                        EGRESS_READ: begin
                            egress_hold[packet_a[7]] <= 1'b1;
                            state <= HOLD;
                        end
                        SWAP: begin
                            if (swap_legal) begin
                                lane_stop[packet_a[7]] <= 1'b1;
                                state <= STOP;
                            end else begin
                                status <= STATUS_BAD_SWAP;
                                credit_request <= 1'b1;
                                state <= CREDIT;
                            end
                        end
                        default: begin
                            status <= STATUS_UNKNOWN;
                            credit_request <= 1'b1;
                            state <= CREDIT;
                        end
                    endcase
                end

                // context row of stream A
                LOOKUP: begin
                    state <= LOOKUP_DATA;
                end

                LOOKUP_DATA: begin
                    if (opcode == CONTEXT_READ) begin
                        credit_request <= 1'b1;
                        state <= CREDIT;
                    end else begin
                        state <= REQUEST;
                    end
                end

                // egress row of stream A
                HOLD: begin
                    egress_read[lane] <= 1'b1;
                    state <= EGRESS;
                end

                EGRESS: begin
                    state <= EGRESS_DATA;
                end

                EGRESS_DATA: begin
                    credit_request <= 1'b1;
                    state <= CREDIT;
                end

                // swap, lane stopped and drained
                STOP: begin
                    state <= DRAIN;
                end

                // The stop has been up for a full cycle, so nothing more enters the context read stage. We
                // do not wait for that stage to empty: a fence there can wait for a lane 1 descriptor that is
                // queued behind this packet. A descriptor of A or B there makes the swap a refusal instead.
                DRAIN: begin
                    pipe_hit <= lane_pipe_busy[lane] & ((lane_pipe_stream[lane] == stream_a[6:0]) | (lane_pipe_stream[lane] == address_b));
                    ctx_read[lane] <= 1'b1;
                    egress_hold[lane] <= 1'b1;
                    state <= SWAP_READ_A;
                end

                SWAP_READ_A: begin
                    ctx_read[lane] <= 1'b1;
                    egress_hold[lane] <= 1'b1;
                    egress_read[lane] <= 1'b1;
                    state <= SWAP_READ_B;
                end

                SWAP_READ_B: begin
                    egress_read[lane] <= 1'b1;
                    state <= SWAP_EGRESS_B;
                end

                SWAP_EGRESS_B: begin
                    state <= SWAP_CHECK;
                end

                SWAP_CHECK: begin
                    state <= SWAP_DECIDE;
                end

                SWAP_DECIDE: begin
                    if (both_idle && !pipe_hit) begin
                        state <= REQUEST;
                    end else begin
                        lane_stop <= 2'd0;
                        status <= STATUS_REFUSED;
                        credit_request <= 1'b1;
                        state <= CREDIT;
                    end
                end

                // rule row access through the slice
                REQUEST: begin
                    cfg_valid[target] <= 1'b1;
                    cfg_write <= access[1];
                    state <= WAIT;
                end

                WAIT: begin
                    if (rule_done) begin
                        if (opcode == RULE_WRITE) begin
                            busy <= 1'b0;
                            state <= IDLE;
                        end else if (opcode == RULE_READ) begin
                            credit_request <= 1'b1;
                            state <= CREDIT;
                        end else if (access == 2'd3) begin
                            ctx_write[lane] <= 1'b1;
                            state <= CONTEXT_WRITE_A;
                        end else begin
                            access <= access + 2'd1;
                            state <= REQUEST;
                        end
                    end
                end

                // context rows, then the lane goes again
                CONTEXT_WRITE_A: begin
                    ctx_write[lane] <= 1'b1;
                    state <= CONTEXT_WRITE_B;
                end

                CONTEXT_WRITE_B: begin
                    lane_stop <= 2'd0;
                    busy <= 1'b0;
                    state <= IDLE;
                end

                // answer
                CREDIT: begin
                    if (credit_given) begin
                        credit_request <= 1'b0;
                        answer_valid <= 1'b1;
                        state <= ANSWER;
                    end
                end

                ANSWER: begin
                    if (answer_ready) begin
                        answer_valid <= 1'b0;
                        busy <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // packet fields, table rows and addresses
    always_ff @(posedge clk) begin
        case (state)
            TAKE: begin
                opcode <= packet_opcode;
                stream_a <= packet_a;
                partner <= packet_b[1:0];
                class_select <= packet_data[9:8];
                answer_word <= 32'd0;
                ctx_address <= packet_a[6:0];
                egress_address <= packet_a[6:0];
                cfg_row <= packet_a[7:2];
                cfg_wdata <= packet_data[27:0];
            end

            LOOKUP_DATA: begin
                row_a <= context_data;
                answer_word <= {14'd0, context_data};
            end

            EGRESS_DATA: begin
                answer_word <= {egress_row[15:0], 6'd0, class_select, consumed};
            end

            SWAP_READ_A: begin
                ctx_address <= address_b;
            end

            SWAP_READ_B: begin
                row_a <= context_data;
                egress_address <= address_b;
            end

            SWAP_EGRESS_B: begin
                row_b <= context_data;
                idle_a <= (egress_row[15:0] == row_a[15:0]);
            end

            SWAP_CHECK: begin
                both_idle <= idle_a & (egress_row[15:0] == row_b[15:0]);
            end

            // A successful swap sends no answer, so rule A waits in the answer word until it is written.
            WAIT: begin
                if (rule_done) begin
                    case (access)
                        2'd0: answer_word <= {4'd0, rule_data};
                        2'd1: cfg_wdata <= rule_data;
                        2'd2: cfg_wdata <= answer_word[27:0];
                        default: begin
                            ctx_address <= stream_a[6:0];
                            ctx_write_data <= {row_b[17:16], row_a[15:0]};
                        end
                    endcase
                end
            end

            CONTEXT_WRITE_A: begin
                ctx_address <= address_b;
                ctx_write_data <= {row_a[17:16], row_b[15:0]};
            end

            default: begin
            end
        endcase
    end

    assign answer_data = {8'hff, 2'd2, 3'd0, status, answer_word};

    // fields the decoder ignores
    assign unused_fields = ^{packet_data[63:48], packet_data[43:40], packet_data[31:28], egress_row[63:48]};

endmodule
