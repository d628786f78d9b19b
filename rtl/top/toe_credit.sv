// Egress credits per lane and class, behind a gate on the always-on branch. Returns from the fabric are counted once
// eg*_crd_ready is high. A descriptor takes a credit at steering only when the free credits of its lane and
// class are more than the descriptors that wait for one; otherwise it waits in its slice, and we send late
// credits on crd_grant to every wanting slice, one a cycle per slice, lane and class, as far as free credits
// and waiting descriptors allow. A late grant that a slice hands back comes off both counts at the grant and
// goes back onto both when it returns, so their difference is exact. The decoder takes lane 1 completion
// credits for answers.
module toe_credit (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              open,

    input  logic [1:0]        return_valid,
    input  logic [1:0][1:0]   return_class,
    output logic [1:0]        return_ready,

    input  logic [1:0]        steer_pending,
    input  logic [1:0]        steer_valid,
    input  logic [1:0][1:0]   steer_class,
    output logic [1:0][3:0]   available,

    input  logic [3:0][7:0]   crd_want,
    output logic [3:0][7:0]   crd_grant,
    input  logic [3:0][7:0]   crd_back,

    input  logic              credit_request,
    output logic              credit_given
);

    // Queue index 4*lane+class. The decoder's answers are lane 1 completions.
    localparam int ANSWER_QUEUE = 6;

    // The fabric holds at most 255 buffers per lane and class, so 8 bits of free credits never wrap. Every
    // descriptor that waits for a credit sits in a slice queue (four slices of 128 entries per class), so
    // the waiting count reaches at most 512 and takes 10 bits.
    logic [7:0][7:0]       free_credits;
    logic [7:0][9:0]       waiting;
    logic [7:0][7:0]       free_base;
    logic [7:0][7:0]       free_less;
    logic [7:0][9:0]       waiting_base;
    logic [7:0][9:0]       waiting_more;

    logic [1:0]            returned;
    logic [1:0][1:0]       returned_class;
    logic [7:0]            want [4];
    logic [7:0]            back [4];
    logic [7:0]            grant [4];
    logic [7:0][1:0]       pointer;

    logic [7:0]            available_flat;
    logic [3:0]            grant_now [8];
    logic [7:0][2:0]       grant_count;
    logic [7:0][1:0]       last_chosen;
    logic                  answer_now;
    logic [7:0][2:0]       given_now;
    logic [7:0]            take_now;
    logic [7:0]            miss_now;
    logic [7:0][2:0]       backs_now;
    logic [7:0]            return_now;

    logic                  clk_credit;
    logic                  credit_busy;
    logic                  grant_held;

    // Captured slice and fabric inputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_ready <= 2'd0;
            returned <= 2'd0;
        end else begin
            return_ready <= {2{open}};
            returned <= return_valid & return_ready;
        end
    end

    // The counts, the captured wants and backs and the grant registers move only while a slice wants or returns a
    // credit, a grant is out, the fabric returns one, a descriptor waits in I2 or the decoder asks. The enable
    // takes the registered I2 valid bits rather than the steering decision, which comes late from the context
    // read.
    always_comb begin
        grant_held = 1'b0;
        for (int k = 0; k < 4; k++) begin
            grant_held = grant_held | (|grant[k]);
        end
        credit_busy = grant_held | (|returned) | (|steer_pending) | credit_request | (|crd_want) | (|crd_back);
        for (int k = 0; k < 4; k++) begin
            credit_busy = credit_busy | (|want[k]) | (|back[k]);
        end
    end

    toe_clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (!rst_n | credit_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_credit)
    );

    always_ff @(posedge clk_credit) begin
        for (int k = 0; k < 4; k++) begin
            if (!rst_n) begin
                want[k] <= 8'd0;
                back[k] <= 8'd0;
            end else begin
                want[k] <= crd_want[k];
                back[k] <= crd_back[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        returned_class <= return_class;
    end

    // Late grants, one a cycle to each wanting slice, up to the free credits and the waiting descriptors, in
    // turn from the slice after the last one served. A grant loaded at edge g reaches our copy of the slice's
    // want at g+4, so a slice whose last waiting entry took it draws up to three more that come back on
    // crd_back. Each is taken off the waiting count at its edge g and counted back at g+4 (slice port
    // register, crd_back, back), so between those edges the count can be short of the descriptors that wait.
    always_comb begin
        logic [1:0] slice;
        logic [2:0] budget;
        logic [7:0] free_now;
        logic [9:0] waiting_now;
        for (int queue = 0; queue < 8; queue++) begin
            free_now = free_credits[queue];
            waiting_now = waiting[queue];
            budget = 3'd4;
            if (free_now < 8'd4) begin
                budget = free_now[2:0];
            end
            if (waiting_now < {7'd0, budget}) begin
                budget = waiting_now[2:0];
            end
            grant_now[queue] = 4'd0;
            grant_count[queue] = 3'd0;
            last_chosen[queue] = pointer[queue];
            for (int offset = 0; offset < 4; offset++) begin
                slice = pointer[queue] + 2'(offset);
                if (want[slice][queue] && (grant_count[queue] < budget)) begin
                    grant_now[queue][slice] = 1'b1;
                    grant_count[queue] = grant_count[queue] + 3'd1;
                    last_chosen[queue] = slice;
                end
            end
        end
    end

    // Credits handed out this cycle: late grants first, then the decoder, then steering. A late grant takes one
    // credit and one waiting descriptor, so it leaves their difference as it was, and steering takes a credit
    // when the free credits, less the decoder's answer, are more than the waiting count. Whenever the free
    // credits exceed the waiting count the answer is given, since the late grants number at most the waiting
    // count, so the decoder's request stands for it there.
    always_comb begin
        answer_now = credit_request & (free_credits[ANSWER_QUEUE] > {5'd0, grant_count[ANSWER_QUEUE]});
        for (int queue = 0; queue < 8; queue++) begin
            given_now[queue] = grant_count[queue];
            if (queue == ANSWER_QUEUE) begin
                given_now[queue] = given_now[queue] + {2'd0, answer_now};
            end
            if (queue == ANSWER_QUEUE) begin
                available_flat[queue] = {2'd0, free_credits[queue]} > waiting[queue] + {9'd0, credit_request};
            end else begin
                available_flat[queue] = {2'd0, free_credits[queue]} > waiting[queue];
            end
        end
    end

    assign available = available_flat;

    assign credit_given = answer_now;

    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            take_now[queue] = 1'b0;
            miss_now[queue] = 1'b0;
            if (steer_valid[queue / 4] && (steer_class[queue / 4] == 2'(queue % 4))) begin
                take_now[queue] = available_flat[queue];
                miss_now[queue] = !available_flat[queue];
            end
            return_now[queue] = returned[queue / 4] & (returned_class[queue / 4] == 2'(queue % 4));
            backs_now[queue] = 3'd0;
            for (int k = 0; k < 4; k++) begin
                backs_now[queue] = backs_now[queue] + {2'd0, back[k][queue]};
            end
        end
    end

    // Counts. The steering decision comes late from the context read, so each count is summed without it and
    // the decision only selects that sum or the sum less one (free credits) or plus one (waiting count).
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            free_base[queue] = free_credits[queue] + {7'd0, return_now[queue]} + {5'd0, backs_now[queue]}
                               - {5'd0, given_now[queue]};
            free_less[queue] = free_base[queue] - 8'd1;
            waiting_base[queue] = waiting[queue] + {7'd0, backs_now[queue]} - {7'd0, grant_count[queue]};
            waiting_more[queue] = waiting_base[queue] + 10'd1;
        end
    end

    always_ff @(posedge clk_credit) begin
        for (int queue = 0; queue < 8; queue++) begin
            if (!rst_n) begin
                free_credits[queue] <= 8'd0;
                waiting[queue] <= 10'd0;
            end else begin
                free_credits[queue] <= take_now[queue] ? free_less[queue] : free_base[queue];
                waiting[queue] <= miss_now[queue] ? waiting_more[queue] : waiting_base[queue];
            end
        end
    end

    // Grant registers and pointers
    always_ff @(posedge clk_credit) begin
        for (int queue = 0; queue < 8; queue++) begin
            if (!rst_n) begin
                pointer[queue] <= 2'd0;
            end else if (grant_count[queue] != 3'd0) begin
                pointer[queue] <= last_chosen[queue] + 2'd1;
            end
            for (int k = 0; k < 4; k++) begin
                if (!rst_n) begin
                    grant[k][queue] <= 1'b0;
                end else begin
                    grant[k][queue] <= grant_now[queue][k];
                end
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_grant
        assign crd_grant[k] = grant[k];
    end

endmodule
