// Self-checking top-level testbench of toe_top
`timescale 1ns/1ps
module toe_tb;
    import toe_reference::*;

    real period_ns = 1.176;
    string test = "workload";
    int seed = 1;
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    logic ig0_valid, ig1_valid, ig0_ready, ig1_ready;
    logic [63:0] ig0_data, ig1_data;
    logic eg0_valid, eg1_valid;
    logic [63:0] eg0_data, eg1_data;
    logic eg0_crd_valid, eg1_crd_valid, eg0_crd_ready, eg1_crd_ready;
    logic [1:0] eg0_crd_class, eg1_crd_class;
    logic [37:0] scan_in, scan_out;

    toe_top dut (
        .core_clk, .core_rst_n,
        .ig0_valid, .ig0_ready, .ig0_data, .ig1_valid, .ig1_ready, .ig1_data,
        .eg0_valid, .eg0_data, .eg1_valid, .eg1_data,
        .eg0_crd_valid, .eg0_crd_class, .eg0_crd_ready,
        .eg1_crd_valid, .eg1_crd_class, .eg1_crd_ready,
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in, .scan_out
    );
    assign scan_in = '0;

    // Clock
    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($urandom(seed));
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // Scoreboard state
    typedef struct {
        logic [63:0] desc;
        longint order;
        longint cycle;
        logic [27:0] rule;
    } entry_t;

    entry_t pending[256][$];
    logic [27:0] rules[256];
    int unsigned egress_sequence[256];
    int unsigned ingress_count[256];
    longint order_count;
    longint cycle_count;
    int errors;
    int credits[2][4];
    int buffers[2][4];
    int buffer_limit = 16;
    int return_delay = 2;
    logic credits_during_reset;
    longint accepted_total, sent_total;
    longint window_start, window_end;
    longint window_accepted, window_sent;
    int latency_max;
    logic [63:0] answers[$];
    logic answer_check_data[$];
    logic [15:0] handle_count;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %0t: %s", $time, message);
    endfunction

    function automatic void model_reset();
        for (int s = 0; s < 256; s++) begin
            pending[s].delete();
            rules[s] = '0;
            egress_sequence[s] = 0;
            ingress_count[s] = 0;
        end
        answers.delete();
        answer_check_data.delete();
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                credits[l][c] = 0;
    endfunction

    // Configuration packet accepted: record its effect and its answer
    function automatic void accept_config(logic [63:0] d);
        logic [3:0] opcode;
        logic [7:0] a, b;
        logic [63:0] answer;
        logic check;
        opcode = d[47:44];
        a = d[39:32];
        b = d[7:0];
        answer = '0;
        answer[63:56] = 8'd255;
        answer[55:54] = 2'd2;
        check = 1'b1;
        case (opcode)
            4'd0: begin
                rules[a] = d[27:0];
                return;
            end
            4'd1: begin
                answer[43:32] = rules[a][27:16];
                answer[15:0] = rules[a][15:0];
            end
            4'd2: begin
                if (a == b || a[7:2] != b[7:2] || a == 8'd255 || b == 8'd255)
                    answer[50:48] = 3'd3;
                else if (pending[a].size() != 0 || pending[b].size() != 0) begin
                    // Busy at acceptance may still drain before the idle check
                    answer[50:48] = 3'd2;
                    check = 1'b0;
                end
                else begin
                    logic [27:0] t;
                    t = rules[a];
                    rules[a] = rules[b];
                    rules[b] = t;
                    return;
                end
            end
            4'd3: begin
                answer[15:0] = 16'(ingress_count[a]);
                check = (pending[a].size() == 0);
            end
            4'd4: begin
                answer[47:32] = 16'(egress_sequence[a]);
                check = 1'b0;
            end
            default: answer[50:48] = 3'd1;
        endcase
        answers.push_back(answer);
        answer_check_data.push_back(check);
    endfunction

    function automatic void accept(int lane, logic [63:0] d);
        logic [7:0] s;
        entry_t e;
        s = {lane[0], d[62:56]};
        if (lane == 1 && s == 8'd255) begin
            accept_config(d);
            return;
        end
        e.desc = d;
        e.desc[63] = lane[0];
        e.order = order_count++;
        e.cycle = cycle_count;
        e.rule = rules[s];
        pending[s].push_back(e);
        ingress_count[s]++;
        accepted_total++;
        if (cycle_count >= window_start && cycle_count < window_end)
            window_accepted++;
    endfunction

    function automatic void leave(int lane, logic [63:0] d);
        logic [7:0] s;
        int index;
        entry_t e;
        s = d[63:56];
        if (s[7] != lane[0])
            fail($sformatf("stream %0d left on lane %0d", s, lane));
        if (credits[lane][d[55:54]] <= 0)
            fail($sformatf("lane %0d class %0d egress without a credit", lane, d[55:54]));
        credits[lane][d[55:54]]--;
        buffers[lane][d[55:54]]--;
        if (d[31:16] != 16'(egress_sequence[s]))
            fail($sformatf("stream %0d sequence %0d, expected %0d", s, d[31:16], egress_sequence[s]));
        egress_sequence[s]++;
        if (s == 8'd255) begin
            logic [63:0] expected;
            logic check;
            if (answers.size() == 0) begin
                fail($sformatf("unexpected answer %h", d));
                return;
            end
            expected = answers.pop_front();
            check = answer_check_data.pop_front();
            if (d[55:48] != expected[55:48] && !(expected[50:48] == 3'd2 && !check && d[50:48] == 3'd0))
                fail($sformatf("answer %h, expected status %h", d, expected[55:48]));
            if (check && (d[47:32] != expected[47:32] || d[15:0] != expected[15:0]))
                fail($sformatf("answer %h, expected %h", d, expected));
            return;
        end
        index = -1;
        foreach (pending[s][i])
            if (carried(pending[s][i].desc) == carried(d)) begin
                index = i;
                break;
            end
        if (index < 0) begin
            fail($sformatf("lane %0d descriptor %h was never accepted or left twice", lane, d));
            return;
        end
        e = pending[s][index];
        for (int i = 0; i < index; i++)
            if (!may_pass(e.rule, d, pending[s][i].desc) && !may_pass(rules[s], d, pending[s][i].desc))
                fail($sformatf("stream %0d: %h left before older %h", s, d, pending[s][i].desc));
        if (is_fence(d))
            for (int t = 0; t < 255; t++)
                foreach (pending[t][i])
                    if (pending[t][i].order < e.order)
                        fail($sformatf("fence %h left before older %h", d, pending[t][i].desc));
        if (int'(cycle_count - e.cycle) > latency_max)
            latency_max = int'(cycle_count - e.cycle);
        pending[s].delete(index);
        sent_total++;
        if (cycle_count >= window_start && cycle_count < window_end)
            window_sent++;
    endfunction

    // Monitor and fabric
    logic [1:0] return_class[2];
    always @(posedge core_clk) begin
        cycle_count <= cycle_count + 1;
        if (core_rst_n) begin
            if (ig0_valid && ig0_ready)
                accept(0, ig0_data);
            if (ig1_valid && ig1_ready)
                accept(1, ig1_data);
            if (eg0_valid)
                leave(0, eg0_data);
            if (eg1_valid)
                leave(1, eg1_data);
            if (eg0_crd_valid && eg0_crd_ready)
                credits[0][eg0_crd_class]++;
            if (eg1_crd_valid && eg1_crd_ready)
                credits[1][eg1_crd_class]++;
        end
    end

    // Credit returns, one a cycle per lane, from the free buffer count
    int advertised[2][4];
    task automatic fabric_reset();
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++) begin
                buffers[l][c] = 0;
                advertised[l][c] = 0;
            end
    endtask

    always @(negedge core_clk) begin
        logic [1:0] c;
        logic found;
        eg0_crd_valid <= 1'b0;
        eg1_crd_valid <= 1'b0;
        if (credits_during_reset && !core_rst_n) begin
            eg0_crd_valid <= 1'b1;
            eg1_crd_valid <= 1'b1;
            eg0_crd_class <= 2'($urandom);
            eg1_crd_class <= 2'($urandom);
        end
        else if (core_rst_n) begin
            for (int l = 0; l < 2; l++) begin
                found = 1'b0;
                for (int k = 0; k < 4 && !found; k++) begin
                    c = 2'(return_class[l] + k);
                    if ((l == 0 ? eg0_crd_ready : eg1_crd_ready) && credits[l][c] + buffers[l][c] < buffer_limit) begin
                        found = 1'b1;
                        buffers[l][c]++;
                        if (l == 0) begin
                            eg0_crd_valid <= 1'b1;
                            eg0_crd_class <= c;
                        end
                        else begin
                            eg1_crd_valid <= 1'b1;
                            eg1_crd_class <= c;
                        end
                    end
                end
                return_class[l] = return_class[l] + 1;
            end
        end
    end

    // Ingress drivers
    logic [63:0] send_queue[2][$];
    logic lane_hold[2];
    // Drive a lane: offer the head, pop it on acceptance
    task automatic drive_lane(int lane);
        forever begin
            @(posedge core_clk);
            if (lane == 0) begin
                if (ig0_valid && ig0_ready && core_rst_n)
                    void'(send_queue[0].pop_front());
            end
            else begin
                if (ig1_valid && ig1_ready && core_rst_n)
                    void'(send_queue[1].pop_front());
            end
            #(period_ns / 4.0);
            if (lane == 0) begin
                ig0_valid = send_queue[0].size() != 0 && !lane_hold[0];
                ig0_data = send_queue[0].size() != 0 ? send_queue[0][0] : 64'h0;
            end
            else begin
                ig1_valid = send_queue[1].size() != 0 && !lane_hold[1];
                ig1_data = send_queue[1].size() != 0 ? send_queue[1][0] : 64'h0;
            end
        end
    endtask

    function automatic logic [63:0] make_desc(logic [7:0] stream, logic [1:0] cls, logic ro, logic ido,
                                              logic fence, logic [15:0] requester);
        logic [63:0] d;
        d = '0;
        d[63:56] = stream;
        d[55:54] = cls;
        d[53] = ro;
        d[52] = ido;
        d[51] = fence;
        d[50:48] = 3'($urandom);
        d[47:32] = requester;
        d[31:16] = 16'($urandom);
        d[15:0] = handle_count++;
        return d;
    endfunction

    // Evenly spread traffic: each group of four visits every slice once
    task automatic queue_spread(int lane, int count, int stream_bits);
        int order[4];
        for (int g = 0; g < count / 4; g++) begin
            order = '{0, 1, 2, 3};
            order.shuffle();
            for (int k = 0; k < 4; k++) begin
                logic [7:0] s;
                s = {lane[0], 5'($urandom % stream_bits), 2'(order[k])};
                if (s == 8'd255)
                    s = 8'd251;
                send_queue[lane].push_back(make_desc(s, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'($urandom)));
            end
        end
    endtask

    task automatic queue_random(int lane, int count, int streams, logic use_flags);
        for (int i = 0; i < count; i++) begin
            logic [7:0] s;
            s = {lane[0], 7'($urandom % streams)};
            if (s == 8'd255)
                s = 8'd254;
            send_queue[lane].push_back(make_desc(s, 2'($urandom), use_flags & 1'($urandom),
                                                 use_flags & 1'($urandom), 1'b0, 16'($urandom % 3)));
        end
    endtask

    task automatic queue_config(logic [3:0] opcode, logic [7:0] a, logic [27:0] rule, logic [7:0] b, logic [1:0] cls);
        send_queue[1].push_back(config_packet(opcode, a, rule, b, cls));
    endtask

    task automatic wait_ready();
        while (!(ig0_ready && ig1_ready))
            @(posedge core_clk);
    endtask

    task automatic apply_reset(int cycles);
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
        model_reset();
        fabric_reset();
    endtask

    task automatic wait_drained(int limit);
        int n;
        n = 0;
        while (n < limit) begin
            logic busy;
            busy = send_queue[0].size() != 0 || send_queue[1].size() != 0 || answers.size() != 0;
            for (int s = 0; s < 256; s++)
                if (pending[s].size() != 0)
                    busy = 1'b1;
            if (!busy)
                break;
            @(posedge core_clk);
            n++;
        end
        if (n >= limit)
            fail("traffic did not drain");
    endtask

    // Latency of one descriptor alone, pin to pin
    task automatic check_latency(logic [63:0] d, int bound);
        longint start;
        latency_max = 0;
        send_queue[d[63]].push_back(d);
        wait_drained(100);
        if (latency_max > bound)
            fail($sformatf("latency %0d cycles for %h, bound %0d", latency_max, d, bound));
        else
            $display("latency %0d cycles for %h", latency_max, d);
    endtask

    // Tests
    task automatic run_workload(logic spread);
        window_start = cycle_count + 400;
        window_end = cycle_count + 2400;
        for (int l = 0; l < 2; l++)
            if (spread)
                queue_spread(l, 2800, 32);
            else
                queue_random(l, 2800, 127, 1'b0);
        wait_drained(6000);
        if (spread) begin
            $display("FIGURE ingress_x1000 %0d", window_accepted * 1000 / (window_end - window_start));
            $display("FIGURE egress_x1000 %0d", window_sent * 1000 / (window_end - window_start));
            if (window_accepted * 1000 / (window_end - window_start) < 2000 ||
                window_sent * 1000 / (window_end - window_start) < 2000)
                fail("sustained throughput below two descriptors per cycle");
        end
        else begin
            $display("FIGURE random_ingress_x1000 %0d", window_accepted * 1000 / (window_end - window_start));
            $display("FIGURE random_egress_x1000 %0d", window_sent * 1000 / (window_end - window_start));
        end
    endtask

    task automatic run_rules();
        for (int s = 0; s < 8; s++) begin
            queue_config(4'd0, 8'(s), 28'($urandom), 8'd0, 2'd0);
            queue_config(4'd0, 8'(128 + s), 28'($urandom), 8'd0, 2'd0);
            queue_config(4'd1, 8'(s), 28'd0, 8'd0, 2'd0);
        end
        wait_drained(500);
        for (int l = 0; l < 2; l++)
            for (int i = 0; i < 400; i++) begin
                logic [7:0] s;
                s = {l[0], 7'($urandom % 8)};
                send_queue[l].push_back(make_desc(s, 2'($urandom), 1'($urandom), 1'($urandom), 1'b0, 16'($urandom % 2)));
            end
        wait_drained(3000);
    endtask

    task automatic run_fences();
        // Fence with three idle slices
        check_latency(make_desc(8'd0, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0), 14);
        send_queue[0].push_back(make_desc(8'd4, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        send_queue[0].push_back(make_desc(8'd4, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        wait_drained(200);

        // Fence behind a backlog on the other lane
        lane_hold[0] = 1'b1;
        queue_random(1, 200, 4, 1'b0);
        send_queue[0].push_back(make_desc(8'd9, 2'd2, 1'b0, 1'b0, 1'b1, 16'd0));
        queue_random(0, 50, 8, 1'b0);
        repeat (20) @(posedge core_clk);
        lane_hold[0] = 1'b0;
        wait_drained(2000);

        // Two fences back to back on different lanes
        queue_random(0, 30, 16, 1'b0);
        queue_random(1, 30, 16, 1'b0);
        send_queue[0].push_back(make_desc(8'd3, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        send_queue[1].push_back(make_desc(8'd131, 2'd3, 1'b0, 1'b0, 1'b1, 16'd0));
        queue_random(0, 30, 16, 1'b0);
        queue_random(1, 30, 16, 1'b0);
        wait_drained(2000);

        // Random fences in mixed traffic
        for (int i = 0; i < 600; i++) begin
            int l;
            l = i % 2;
            send_queue[l].push_back(make_desc({l[0], 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0,
                                              ($urandom % 40) == 0, 16'd0));
        end
        wait_drained(4000);
    endtask

    task automatic run_config();
        queue_config(4'd0, 8'd17, 28'hfedcba9, 8'd0, 2'd0);
        queue_config(4'd1, 8'd17, 28'd0, 8'd0, 2'd0);
        queue_config(4'd3, 8'd17, 28'd0, 8'd0, 2'd0);
        queue_config(4'd4, 8'd17, 28'd0, 8'd0, 2'd1);
        queue_config(4'd7, 8'd17, 28'd0, 8'd0, 2'd0);
        queue_config(4'd2, 8'd17, 28'd0, 8'd17, 2'd0);
        queue_config(4'd2, 8'd17, 28'd0, 8'd18, 2'd0);
        wait_drained(500);

        // Swap of streams with different histories, then a second swap
        for (int i = 0; i < 5; i++)
            send_queue[0].push_back(make_desc(8'd16, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        for (int i = 0; i < 2; i++)
            send_queue[0].push_back(make_desc(8'd17, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(500);
        queue_config(4'd2, 8'd16, 28'd0, 8'd17, 2'd0);
        queue_config(4'd3, 8'd16, 28'd0, 8'd0, 2'd0);
        queue_config(4'd1, 8'd16, 28'd0, 8'd0, 2'd0);
        queue_config(4'd1, 8'd17, 28'd0, 8'd0, 2'd0);
        queue_config(4'd2, 8'd17, 28'd0, 8'd19, 2'd0);
        wait_drained(500);
        for (int i = 0; i < 40; i++)
            send_queue[0].push_back(make_desc(8'(16 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(500);

        // Refused swap of a busy stream, racing with traffic of the same lane
        lane_hold[1] = 1'b1;
        for (int i = 0; i < 60; i++)
            send_queue[1].push_back(make_desc(8'(160 + i % 8), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        queue_config(4'd2, 8'd160, 28'd0, 8'd161, 2'd0);
        for (int i = 0; i < 30; i++)
            send_queue[1].push_back(make_desc(8'(170 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        queue_config(4'd2, 8'd188, 28'd0, 8'd189, 2'd0);
        for (int i = 0; i < 30; i++)
            send_queue[1].push_back(make_desc(8'(176 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        lane_hold[1] = 1'b0;
        wait_drained(1000);

        // Sleeping slices answer rule reads
        for (int s = 0; s < 4; s++)
            queue_config(4'd1, 8'(200 + s), 28'd0, 8'd0, 2'd0);
        wait_drained(300);
    endtask

    task automatic run_credits();
        int limits[3] = '{1, 2, 4};
        foreach (limits[k]) begin
            buffer_limit = limits[k];
            queue_random(0, 150, 32, 1'b0);
            queue_random(1, 150, 32, 1'b0);
            queue_config(4'd1, 8'd5, 28'd0, 8'd0, 2'd0);
            send_queue[1].push_back(make_desc(8'd140, 2'd2, 1'b0, 1'b0, 1'b1, 16'd0));
            queue_config(4'd3, 8'd5, 28'd0, 8'd0, 2'd0);
            wait_drained(6000);
        end
        buffer_limit = 16;
    endtask

    task automatic run_chain();
        // Single busy slice, distinct streams so that no rule blocks
        window_start = cycle_count + 100;
        window_end = cycle_count + 500;
        window_sent = 0;
        for (int i = 0; i < 600; i++)
            send_queue[i % 2].push_back(make_desc({1'(i % 2), 5'($urandom), 2'd1}, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(3000);
        if (window_sent * 10 < (window_end - window_start) * 9)
            fail($sformatf("single slice sent %0d in %0d cycles", window_sent, window_end - window_start));

        // Dependency chain, watched on the egress pins only
        lane_hold[0] = 1'b1;
        for (int i = 0; i < 12; i++)
            send_queue[0].push_back(make_desc(8'd6, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        lane_hold[0] = 1'b0;
        begin
            int first, last, seen;
            seen = 0;
            first = 0;
            last = 0;
            for (int n = 0; n < 200 && seen < 12; n++) begin
                @(posedge core_clk);
                if (eg0_valid && eg0_data[63:56] == 8'd6) begin
                    if (seen == 0)
                        first = n;
                    last = n;
                    seen++;
                end
            end
            if (seen == 12 && last - first != 11)
                fail($sformatf("chain of 12 left over %0d cycles", last - first + 1));
        end
        wait_drained(200);
    endtask

    task automatic run_latency();
        repeat (50) @(posedge core_clk);
        check_latency(make_desc(8'd33, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0), 14);
        check_latency(make_desc(8'd150, 2'd3, 1'b0, 1'b0, 1'b0, 16'd0), 14);
        check_latency(make_desc(8'd7, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0), 14);
        buffer_limit = 1;
        repeat (20) @(posedge core_clk);
        check_latency(make_desc(8'd34, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0), 14);
        buffer_limit = 16;
    endtask

    task automatic run_reset();
        queue_random(0, 800, 127, 1'b1);
        queue_random(1, 800, 127, 1'b1);
        repeat (300) @(posedge core_clk);
        credits_during_reset = 1'b1;
        send_queue[0].delete();
        send_queue[1].delete();
        apply_reset(20);
        repeat (3) @(posedge core_clk);
        if (ig0_ready || ig1_ready || eg0_crd_ready || eg1_crd_ready)
            fail("ready high during the reset sweeps");
        while (!(ig0_ready && ig1_ready))
            @(negedge core_clk);
        credits_during_reset = 1'b0;
        // Access in the first cycle after reset ends
        send_queue[0].push_back(make_desc(8'd12, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        queue_config(4'd1, 8'd12, 28'd0, 8'd0, 2'd0);
        queue_random(0, 300, 127, 1'b0);
        queue_random(1, 300, 127, 1'b0);
        wait_drained(3000);
    endtask

    initial begin
        ig0_valid = 1'b0;
        ig1_valid = 1'b0;
        ig0_data = '0;
        ig1_data = '0;
        eg0_crd_valid = 1'b0;
        eg1_crd_valid = 1'b0;
        eg0_crd_class = '0;
        eg1_crd_class = '0;
        lane_hold = '{1'b0, 1'b0};
        return_class = '{2'd0, 2'd0};
        credits_during_reset = 1'b0;
        cycle_count = 0;
        handle_count = 0;
        window_start = 0;
        window_end = 0;
        model_reset();
        fabric_reset();
        fork
            drive_lane(0);
            drive_lane(1);
        join_none
        #(period_ns * 4.3);
        apply_reset(6);
        wait_ready();

        if (test == "workload")
            run_workload(1'b1);
        else if (test == "random")
            run_workload(1'b0);
        else if (test == "rules")
            run_rules();
        else if (test == "fences")
            run_fences();
        else if (test == "config")
            run_config();
        else if (test == "credits")
            run_credits();
        else if (test == "chain")
            run_chain();
        else if (test == "latency")
            run_latency();
        else if (test == "reset")
            run_reset();
        else if (test == "idle")
            repeat (3000) @(posedge core_clk);
        else
            fail({"unknown test ", test});

        wait_drained(2000);
        repeat (20) @(posedge core_clk);
        if (eg0_valid || eg1_valid)
            fail("egress after the traffic drained");
        $display("cycles %0d accepted %0d sent %0d", cycle_count, accepted_total, sent_total);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(period_ns * 40000.0);
        $display("BENCH FAIL watchdog after %0d cycles", cycle_count);
        $finish;
    end

endmodule
