// Self-checking top-level testbench of toe_top
`timescale 1ns/1ps
module toe_tb;
    import toe_reference::*;

    real period_ns;
    string test;
    int seed;
    logic core_clk;
    logic core_rst_n;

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

    // Scoreboard state
    typedef struct {
        logic [63:0] desc;
        longint order;
        longint cycle;
        int version;
    } entry_t;

    // A swap of two idle streams has no answer. One that meets traffic of its streams may be done or
    // refused, so the next answer tells which.
    typedef enum int {ANSWER, SILENT_SWAP, OPTIONAL_SWAP, REFUSED_SWAP} config_kind_t;

    typedef struct {
        config_kind_t kind;
        logic [63:0] packet;
        logic [2:0] status;
        logic [31:0] data;
        int low;
        longint cycle;
    } config_t;

    typedef struct {
        logic [63:0] data;
        int refusal;
    } item_t;

    entry_t pending[256][$];
    int slice_load[4][4];
    logic [255:0] spilled_streams[4][4];
    logic [27:0] rule_history[256][$];
    logic [1:0] slice_of[256];
    logic [1:0] departed_class[256][$];
    int egress_sequence[256];
    int ingress_count[256];
    config_t config_queue[$];
    longint order_count;
    longint cycle_count;
    longint last_activity;
    int errors;
    longint accepted_total, sent_total;
    longint window_start, window_end;
    longint window_accepted, window_sent;
    int latency_max, latency_count;
    logic [7:0] watch_stream;
    longint watch_cycles[$];
    logic [15:0] watch_handles[$];
    logic [15:0] handle_count;
    logic latency_watch;
    entry_t free_watch[$];
    logic egress_record;
    int watchdog_extension;
    longint egress_cycles[2][$];
    logic [7:0] egress_streams[2][$];

    // Reset and ready tracking. Counting the first edge that sees core_rst_n high as edge 1, the readies
    // rise after two synchroniser edges, the 128-row table sweep, open and their own registers.
    localparam int READY_EDGE = 133;
    int reset_low_edges;
    int since_release;
    logic engine_ready;
    longint ready_cycle;
    longint first_accept[2];

    // Fabric
    int credits[2][4];
    int free_buffers[2][4];
    logic withhold[2][4];
    int buffer_limit;
    int return_lag;
    longint lagging_returns[2][4][$];
    logic [1:0] return_class[2];
    logic credit_delay_valid[2];
    logic [1:0] credit_delay_class[2];

    // Ingress
    item_t send_queue[2][$];
    logic lane_hold[2];

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle_count, message);
    endfunction

    function automatic logic [27:0] current_rule(logic [7:0] s);
        return rule_history[s][rule_history[s].size() - 1];
    endfunction

    function automatic void model_reset();
        for (int s = 0; s < 256; s++) begin
            pending[s].delete();
            rule_history[s].delete();
            rule_history[s].push_back('0);
            slice_of[s] = s[1:0];
            departed_class[s].delete();
            egress_sequence[s] = 0;
            ingress_count[s] = 0;
        end
        config_queue.delete();
        for (int k = 0; k < 4; k++)
            for (int c = 0; c < 4; c++) begin
                slice_load[k][c] = 0;
                spilled_streams[k][c] = '0;
            end
        for (int l = 0; l < 2; l++) begin
            for (int c = 0; c < 4; c++) begin
                credits[l][c] = 0;
                free_buffers[l][c] = buffer_limit;
                lagging_returns[l][c].delete();
            end
            credit_delay_valid[l] = 1'b0;
            credit_delay_class[l] = '0;
            first_accept[l] = -1;
        end
        ready_cycle = -1;
        engine_ready = 1'b0;
    endfunction

    // With lane 0 flowing, a descriptor accepted two cycles before a swap packet has passed the context read
    // by the time the swap looks, so it makes the stream busy until it leaves.
    function automatic logic settled_in_flight(logic [7:0] a, logic [7:0] b);
        foreach (pending[a][i])
            if (cycle_count - pending[a][i].cycle >= 2)
                return 1'b1;
        foreach (pending[b][i])
            if (cycle_count - pending[b][i].cycle >= 2)
                return 1'b1;
        return 1'b0;
    endfunction

    // Configuration packet accepted: record what it must do
    function automatic void accept_config(logic [63:0] d, int refusal);
        logic [3:0] opcode;
        logic [7:0] a;
        logic [7:0] b;
        config_t c;
        opcode = d[47:44];
        a = d[39:32];
        b = d[7:0];
        c.kind = ANSWER;
        c.packet = d;
        c.status = 3'd0;
        c.data = '0;
        c.low = 0;
        c.cycle = cycle_count;
        case (opcode)
            4'd0: begin
                rule_history[a].push_back(d[27:0]);
                return;
            end
            4'd1:
                c.data = rule_answer(current_rule(a));
            4'd2: begin
                if (a == b || a[7:2] != b[7:2] || a == 8'd255 || b == 8'd255)
                    c.status = 3'd3;
                else if (refusal == 1 || (refusal == 2 && settled_in_flight(a, b))) begin
                    c.kind = REFUSED_SWAP;
                    c.status = 3'd2;
                    if (pending[a].size() == 0 && pending[b].size() == 0)
                        fail($sformatf("test setup: swap of %0d and %0d must be refused but both are idle", a, b));
                end
                else if (pending[a].size() == 0 && pending[b].size() == 0)
                    c.kind = SILENT_SWAP;
                else
                    c.kind = OPTIONAL_SWAP;
            end
            4'd3, 4'd4:
                c.low = egress_sequence[a];
            default:
                c.status = 3'd1;
        endcase
        config_queue.push_back(c);
    endfunction

    // Descriptor that no rule, fence or credit holds back, in an otherwise quiet engine
    function automatic logic unblocked(int lane, logic [7:0] s, logic [63:0] y);
        int waiting;
        int total;
        waiting = 0;
        total = 0;
        for (int t = 0; t < 255; t++)
            foreach (pending[t][i]) begin
                total++;
                if (t[7] == lane[0] && pending[t][i].desc[55:54] == y[55:54])
                    waiting++;
            end
        if (is_fence(y) || withhold[lane][y[55:54]] || credits[lane][y[55:54]] - waiting < 2)
            return 1'b0;

        // With six or more entries of its class already in the slice, the new entry may wait in the queue
        // behind a full window (six is the smallest window the slice may be built with)
        if (queue_load(slice_of[s], y[55:54]) >= 6)
            return 1'b0;
        foreach (pending[s][i]) begin
            logic [63:0] x;
            x = pending[s][i].desc;
            if (!may_pass(current_rule(s), y, x))
                return 1'b0;

            // ID-based passing is not promised against a spilled queue
            if (!may_pass(current_rule(s) & ~28'h0f00000, y, x) && total > 5)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void accept(int lane, item_t item);
        logic [63:0] d;
        logic [7:0] s;
        entry_t e;
        d = item.data;
        s = {lane[0], d[62:56]};
        last_activity = cycle_count;
        if (first_accept[lane] < 0)
            first_accept[lane] = cycle_count;
        if (s == 8'd255) begin
            accept_config(d, item.refusal);
            return;
        end
        e.desc = d;
        e.desc[63] = lane[0];
        e.order = order_count++;
        e.cycle = cycle_count;
        e.version = rule_history[s].size() - 1;
        if (latency_watch && unblocked(lane, s, e.desc))
            free_watch.push_back(e);

        // Behind six older entries of its class the descriptor may go to the SRAM part of its queue
        if (slice_load[slice_of[s]][d[55:54]] >= 6)
            spilled_streams[slice_of[s]][d[55:54]][s] = 1'b1;
        slice_load[slice_of[s]][d[55:54]]++;
        pending[s].push_back(e);
        ingress_count[s]++;
        accepted_total++;
        if (cycle_count >= window_start && cycle_count < window_end)
            window_accepted++;

        // Traffic of a stream right after its swap may come before or after the idle check
        foreach (config_queue[i])
            if (config_queue[i].kind == SILENT_SWAP && cycle_count - config_queue[i].cycle < 32 &&
                (config_queue[i].packet[39:32] == s || config_queue[i].packet[7:0] == s))
                config_queue[i].kind = OPTIONAL_SWAP;
    endfunction

    function automatic void apply_swap(logic [63:0] packet);
        logic [1:0] t;
        t = slice_of[packet[39:32]];
        slice_of[packet[39:32]] = slice_of[packet[7:0]];
        slice_of[packet[7:0]] = t;
    endfunction

    function automatic void check_answer(config_t c, logic [63:0] d);
        logic [7:0] a;
        logic [1:0] class_select;
        int value;
        int consumed;
        a = c.packet[39:32];
        if (d[55:48] != {2'd2, 3'b0, c.status}) begin
            fail($sformatf("answer %h to packet %h, expected class 2 and status %0d", d, c.packet, c.status));
            return;
        end
        if (c.status != 3'd0 || c.packet[47:44] == 4'd1) begin
            if ({d[47:32], d[15:0]} != c.data)
                fail($sformatf("answer %h to packet %h, expected data %h", d, c.packet, c.data));
            return;
        end
        if (c.packet[47:44] == 4'd3) begin
            value = int'(d[15:0]);
            if ({d[47:32], d[15:0]} != context_answer(slice_of[a], d[15:0]))
                fail($sformatf("context read of stream %0d gave slice field %h, expected slice %0d", a, d[47:32],
                               slice_of[a]));
            if (value < c.low || value > ingress_count[a])
                fail($sformatf("context read of stream %0d gave sequence %0d, expected %0d to %0d", a, value, c.low,
                               ingress_count[a]));
            return;
        end
        value = int'(d[47:32]);
        class_select = c.packet[9:8];
        if (value < c.low || value > egress_sequence[a]) begin
            fail($sformatf("egress read of stream %0d gave sequence %0d, expected %0d to %0d", a, value, c.low,
                           egress_sequence[a]));
            return;
        end
        consumed = 0;
        for (int i = 0; i < value; i++)
            if (departed_class[a][i] == class_select)
                consumed++;
        if (d[15:0] != 16'(egress_answer(16'd0, class_select, 8'(consumed))))
            fail($sformatf("egress read of stream %0d class %0d gave %h, expected %0d consumed", a, class_select,
                           d[15:0], consumed & 255));
    endfunction

    // Answers leave in packet order; a swap that raced with traffic may or may not answer
    function automatic void take_answer(logic [63:0] d);
        config_t c;
        forever begin
            if (config_queue.size() == 0) begin
                fail($sformatf("answer %h without a packet", d));
                return;
            end
            c = config_queue.pop_front();
            if ((c.kind == SILENT_SWAP || c.kind == OPTIONAL_SWAP) && d[50:48] != 3'd0 && d[50:48] != 3'd2) begin
                fail($sformatf("swap of streams %0d and %0d answered with status %0d, expected none or 2",
                               c.packet[39:32], c.packet[7:0], d[50:48]));
                return;
            end
            if (c.kind == SILENT_SWAP)
                apply_swap(c.packet);
            else if (c.kind == OPTIONAL_SWAP) begin
                if (d[50:48] == 3'd2) begin
                    c.status = 3'd2;
                    check_answer(c, d);
                    return;
                end
                apply_swap(c.packet);
            end
            else begin
                check_answer(c, d);
                return;
            end
        end
    endfunction

    // Egress descriptor: check it against the pending state at the start of the cycle
    function automatic int check_departure(int lane, logic [63:0] d);
        logic [7:0] s;
        logic [1:0] c;
        int index;
        logic allowed;
        entry_t e;
        s = d[63:56];
        c = d[55:54];
        last_activity = cycle_count;
        if (!engine_ready)
            fail($sformatf("lane %0d egress %h before the reset sweeps ended", lane, d));
        if (s[7] != lane[0])
            fail($sformatf("stream %0d left on lane %0d", s, lane));
        if (credits[lane][c] <= 0)
            fail($sformatf("lane %0d class %0d egress without a credit", lane, c));
        credits[lane][c]--;

        // Buffer freed after its return lag
        if (return_lag > 1)
            lagging_returns[lane][c].push_back(cycle_count + longint'($urandom_range(return_lag, 1)));
        else
            free_buffers[lane][c]++;
        if (d[31:16] != 16'(egress_sequence[s]))
            fail($sformatf("stream %0d egress sequence %0d, expected %0d", s, d[31:16], 16'(egress_sequence[s])));
        egress_sequence[s]++;
        departed_class[s].push_back(c);
        if (s == watch_stream) begin
            watch_cycles.push_back(cycle_count);
            watch_handles.push_back(d[15:0]);
        end
        if (s == 8'd255) begin
            take_answer(d);
            return -1;
        end

        index = -1;
        foreach (pending[s][i])
            if (carried(pending[s][i].desc) == carried(d)) begin
                index = i;
                break;
            end
        if (index < 0) begin
            fail($sformatf("lane %0d descriptor %h was never accepted or left twice", lane, d));
            return -1;
        end
        e = pending[s][index];

        // A queue forgets its spilled rows only once its SRAM part is empty
        slice_load[slice_of[s]][c]--;
        if (slice_load[slice_of[s]][c] <= 6)
            spilled_streams[slice_of[s]][c] = '0;

        // Stream order, under any rule that was current from acceptance on
        for (int i = 0; i < index; i++) begin
            allowed = 1'b0;
            for (int v = e.version; v < rule_history[s].size(); v++)
                if (may_pass(rule_history[s][v], d, pending[s][i].desc))
                    allowed = 1'b1;
            if (!allowed)
                fail($sformatf("stream %0d: %h left before older %h", s, d, pending[s][i].desc));
        end

        // A fence leaves in a later cycle than everything accepted before it
        if (is_fence(d))
            for (int t = 0; t < 255; t++)
                foreach (pending[t][i])
                    if (pending[t][i].order < e.order)
                        fail($sformatf("fence %h left no later than older %h", d, pending[t][i].desc));

        foreach (free_watch[i])
            if (free_watch[i].order == e.order) begin
                free_watch.delete(i);
                break;
            end

        latency_count++;
        if (int'(cycle_count - e.cycle) > latency_max)
            latency_max = int'(cycle_count - e.cycle);
        sent_total++;
        if (cycle_count >= window_start && cycle_count < window_end)
            window_sent++;
        return index;
    endfunction

    function automatic logic engine_empty();
        for (int s = 0; s < 256; s++)
            if (pending[s].size() != 0)
                return 1'b0;
        foreach (config_queue[i])
            if (config_queue[i].kind == ANSWER || config_queue[i].kind == REFUSED_SWAP)
                return 1'b0;
        return 1'b1;
    endfunction

    // Monitor, on every rising edge
    function automatic void sample_edge();
        logic [3:0] readies;
        logic [63:0] data[2];
        logic valid[2];
        logic credit_valid[2];
        logic credit_ready[2];
        logic [1:0] credit_class[2];
        int index[2];
        readies = {eg1_crd_ready, eg0_crd_ready, ig1_ready, ig0_ready};

        // Reset: nothing may be offered or taken once the reset has reached the ports
        if (!core_rst_n) begin
            if (reset_low_edges == 0)
                model_reset();
            reset_low_edges++;
            since_release = 0;
            if (reset_low_edges >= 4 && (readies != 4'b0 || eg0_valid || eg1_valid))
                fail($sformatf("ready %b or egress valid %b%b in reset", readies, eg1_valid, eg0_valid));
            cycle_count++;
            return;
        end
        reset_low_edges = 0;
        if (since_release < 1000000)
            since_release++;

        // Sweeps: all four readies rise together at READY_EDGE
        if (!engine_ready) begin
            if (since_release < READY_EDGE && readies != 4'b0)
                fail($sformatf("ready %b at edge %0d after reset, expected low until edge %0d", readies,
                               since_release, READY_EDGE));
            else if (since_release == READY_EDGE) begin
                if (readies != 4'b1111)
                    fail($sformatf("ready %b at edge %0d after reset, expected 1111", readies, since_release));
                engine_ready = 1'b1;
                ready_cycle = cycle_count;
                last_activity = cycle_count;
            end
        end
        else if (!eg0_crd_ready || !eg1_crd_ready)
            fail("crd_ready fell outside reset");

        // Egress on both lanes, checked before either is removed
        valid = '{eg0_valid, eg1_valid};
        data = '{eg0_data, eg1_data};
        for (int l = 0; l < 2; l++)
            index[l] = valid[l] ? check_departure(l, data[l]) : -1;
        for (int l = 0; l < 2; l++)
            if (index[l] >= 0)
                pending[data[l][63:56]].delete(index[l]);
        if (egress_record)
            for (int l = 0; l < 2; l++)
                if (valid[l]) begin
                    egress_cycles[l].push_back(cycle_count);
                    egress_streams[l].push_back(data[l][63:56]);
                end

        // Ingress, lane 0 first
        if (ig0_valid && ig0_ready) begin
            if (send_queue[0].size() == 0)
                fail("lane 0 accepted with nothing offered");
            else
                accept(0, send_queue[0].pop_front());
        end
        if (ig1_valid && ig1_ready) begin
            if (send_queue[1].size() == 0)
                fail("lane 1 accepted with nothing offered");
            else
                accept(1, send_queue[1].pop_front());
        end

        // Credits counted here are usable from the next edge but one
        credit_valid = '{eg0_crd_valid, eg1_crd_valid};
        credit_ready = '{eg0_crd_ready, eg1_crd_ready};
        credit_class = '{eg0_crd_class, eg1_crd_class};
        for (int l = 0; l < 2; l++) begin
            if (credit_delay_valid[l])
                credits[l][credit_delay_class[l]]++;
            credit_delay_valid[l] = credit_valid[l] && credit_ready[l];
            credit_delay_class[l] = credit_class[l];
        end

        // Unblocked descriptors leave within the latency bound
        foreach (free_watch[i])
            if (cycle_count - free_watch[i].cycle > 14) begin
                fail($sformatf("unblocked descriptor %h still waiting 14 cycles after acceptance", free_watch[i].desc));
                free_watch.delete(i);
                break;
            end

        // An idle engine is ready on both lanes
        if (engine_ready && cycle_count - last_activity >= 32 && !(ig0_ready && ig1_ready) && engine_empty())
            fail($sformatf("idle engine not ready, ig0_ready %b ig1_ready %b", ig0_ready, ig1_ready));

        cycle_count++;
    endfunction

    always @(posedge core_clk)
        sample_edge();

    // Inputs change a quarter period after each rising edge
    task automatic drive_inputs();
        forever begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            ig0_valid = send_queue[0].size() != 0 && !lane_hold[0];
            ig0_data = send_queue[0].size() != 0 ? send_queue[0][0].data : {$urandom, $urandom};
            ig1_valid = send_queue[1].size() != 0 && !lane_hold[1];
            ig1_data = send_queue[1].size() != 0 ? send_queue[1][0].data : {$urandom, $urandom};

            // The fabric returns one free buffer a cycle per lane and makes noise while returns are ignored
            for (int l = 0; l < 2; l++) begin
                logic ready;
                logic valid;
                logic [1:0] c;
                logic [1:0] chosen;

                // Lagging returns that are due
                for (int q = 0; q < 4; q++)
                    for (int i = lagging_returns[l][q].size() - 1; i >= 0; i--)
                        if (lagging_returns[l][q][i] <= cycle_count) begin
                            lagging_returns[l][q].delete(i);
                            free_buffers[l][q]++;
                        end

                ready = l == 0 ? eg0_crd_ready : eg1_crd_ready;
                valid = 1'b0;
                chosen = 2'($urandom);
                if (ready && core_rst_n) begin
                    for (int k = 0; k < 4; k++) begin
                        c = 2'(return_class[l] + k);
                        if (!valid && !withhold[l][c] && free_buffers[l][c] > 0) begin
                            valid = 1'b1;
                            chosen = c;
                        end
                    end
                    if (valid) begin
                        free_buffers[l][chosen]--;
                        return_class[l] = chosen + 2'd1;
                    end
                end
                else
                    valid = 1'($urandom);
                if (l == 0) begin
                    eg0_crd_valid = valid;
                    eg0_crd_class = chosen;
                end
                else begin
                    eg1_crd_valid = valid;
                    eg1_crd_class = chosen;
                end
            end
        end
    endtask

    // Test steps run an eighth of a period after each rising edge
    task automatic tick();
        @(posedge core_clk);
        #(period_ns / 8.0);
    endtask

    task automatic wait_cycles(int count);
        repeat (count)
            tick();
    endtask

    function automatic logic busy();
        if (send_queue[0].size() != 0 || send_queue[1].size() != 0)
            return 1'b1;
        return !engine_empty();
    endfunction

    task automatic wait_drained(int limit, string what);
        int n;
        n = 0;
        while (busy()) begin
            if (n == limit) begin
                fail($sformatf("%s did not drain in %0d cycles", what, limit));
                return;
            end
            tick();
            n++;
        end
    endtask

    task automatic wait_engine_ready(int limit);
        int n;
        n = 0;
        while (!engine_ready && n < limit) begin
            tick();
            n++;
        end
        if (!engine_ready)
            fail("engine not ready after reset");
    endtask

    // Wait until the fabric has advertised every free buffer
    task automatic wait_credits_settled();
        logic settled;
        for (int n = 0; n < 200; n++) begin
            settled = 1'b1;
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    if (free_buffers[l][c] > 0 && !withhold[l][c])
                        settled = 1'b0;
            if (settled)
                break;
            tick();
        end
        wait_cycles(3);
    endtask

    function automatic void set_buffer_limit(int limit);
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                free_buffers[l][c] += limit - buffer_limit;
        buffer_limit = limit;
    endfunction

    function automatic logic [63:0] make_desc(logic [7:0] stream, logic [1:0] desc_class, logic ro, logic ido,
                                              logic fence, logic [15:0] requester);
        logic [63:0] d;
        d = '0;
        d[63:56] = stream;
        d[55:54] = desc_class;
        d[53] = ro;
        d[52] = ido;
        d[51] = fence;
        d[50:48] = 3'($urandom);
        d[47:32] = requester;
        d[31:16] = 16'($urandom);
        d[15:0] = handle_count++;
        return d;
    endfunction

    // The top takes the lane from the port, so bit 63 on the pins is noise
    function automatic void send_desc(logic [63:0] d);
        int lane;
        lane = int'(d[63]);
        d[63] = 1'($urandom);
        send_queue[lane].push_back(item_t'{d, 0});
    endfunction

    function automatic void send_config(logic [3:0] opcode, logic [7:0] a, logic [27:0] rule, logic [7:0] b,
                                        logic [1:0] class_select);
        send_queue[1].push_back(item_t'{config_packet(opcode, a, rule, b, class_select), 0});
    endfunction

    // Swap and a context read that tells whether it happened
    function automatic void send_swap(logic [7:0] a, logic [7:0] b, int refusal);
        send_queue[1].push_back(item_t'{config_packet(4'd2, a, '0, b, 2'd0), refusal});
        send_config(4'd3, a, '0, 8'd0, 2'd0);
    endfunction

    function automatic void fill_spread(int lane, int count, int stream_groups);
        int order[4];
        for (int g = 0; g < count / 4; g++) begin
            order = '{0, 1, 2, 3};
            order.shuffle();
            for (int k = 0; k < 4; k++) begin
                logic [7:0] s;
                s = {lane[0], 5'($urandom % stream_groups), 2'(order[k])};
                if (s == 8'd255)
                    s = 8'd251;
                send_desc(make_desc(s, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'($urandom)));
            end
        end
    endfunction

    function automatic void fill_random(int lane, int count, int streams, logic use_flags);
        for (int i = 0; i < count; i++) begin
            logic [7:0] s;
            s = {lane[0], 7'($urandom % streams)};
            if (s == 8'd255)
                s = 8'd254;
            send_desc(make_desc(s, 2'($urandom), use_flags & 1'($urandom), use_flags & 1'($urandom), 1'b0,
                                16'($urandom % 3)));
        end
    endfunction

    // Leave the engine holding exactly keep credits of one lane and class, with returns stopped
    task automatic drain_credits(int lane, int desc_class, int keep);
        int count;
        withhold[lane][desc_class] = 1'b1;
        wait_cycles(4);
        count = credits[lane][desc_class] - keep;
        for (int i = 0; i < count; i++)
            send_desc(make_desc({lane[0], 7'(96 + i % 16)}, 2'(desc_class), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(400, "credit drain");
        if (credits[lane][desc_class] != keep)
            fail($sformatf("test setup: lane %0d class %0d holds %0d credits, wanted %0d", lane, desc_class,
                           credits[lane][desc_class], keep));
    endtask

    // Latency of one descriptor in an idle engine, pin to pin
    task automatic check_latency(logic [63:0] d, int bound, string what);
        latency_max = 0;
        latency_count = 0;
        send_desc(d);
        wait_drained(100, what);
        if (latency_count != 1)
            fail($sformatf("%s: %0d descriptors left, expected one", what, latency_count));
        else if (latency_max > bound)
            fail($sformatf("%s: latency %0d cycles, bound %0d", what, latency_max, bound));
        else
            $display("latency %0d cycles: %s", latency_max, what);
    endtask

    // Throughput over the measurement window, descriptors per cycle times 1000
    function automatic longint rate(longint count);
        return count * 1000 / (window_end - window_start);
    endfunction

    function automatic void open_window(int from, int to);
        window_start = cycle_count + from;
        window_end = cycle_count + to;
        window_accepted = 0;
        window_sent = 0;
    endfunction

    // Tests
    task automatic run_workload(logic spread);
        wait_credits_settled();
        if (spread) begin
            // Steady state starts once the staging FIFOs hold the backlog that absorbs the worst steering collision,
            // which took up to 4700 cycles over 400 seeds, so we measure cycles 6000 to 10000.
            open_window(6000, 10000);
            for (int l = 0; l < 2; l++)
                fill_spread(l, 10100, 32);
        end
        else begin
            open_window(200, 1000);
            for (int l = 0; l < 2; l++)
                fill_random(l, 2400, 127, 1'b1);
        end
        wait_drained(12000, "workload");
        if (spread) begin
            $display("FIGURE ingress_x1000 %0d", rate(window_accepted));
            $display("FIGURE egress_x1000 %0d", rate(window_sent));
            if (rate(window_accepted) < 2000 || rate(window_sent) < 2000)
                fail("sustained throughput below two descriptors per cycle");
        end
        else begin
            $display("FIGURE random_ingress_x1000 %0d", rate(window_accepted));
            $display("FIGURE random_egress_x1000 %0d", rate(window_sent));
        end
    endtask

    // Streams of the rules run, five of them on slice 0
    function automatic logic [6:0] rule_stream_at(int k);
        logic [6:0] streams[8] = '{7'd0, 7'd4, 7'd8, 7'd12, 7'd16, 7'd1, 7'd2, 7'd3};
        return streams[k];
    endfunction

    function automatic logic [7:0] rule_stream(int lane);
        return {lane[0], rule_stream_at($urandom % 8)};
    endfunction

    task automatic run_rules();
        logic [27:0] rule;

        // Rows written and read back, reserved bits included
        for (int k = 0; k < 8; k++) begin
            send_config(4'd0, {1'b0, rule_stream_at(k)}, 28'($urandom), 8'd0, 2'd0);
            send_config(4'd0, {1'b1, rule_stream_at(k)}, 28'($urandom), 8'd0, 2'd0);
        end
        for (int k = 0; k < 8; k++) begin
            send_config(4'd1, {1'b0, rule_stream_at(k)}, '0, 8'd0, 2'd0);
            send_config(4'd1, {1'b1, rule_stream_at(k)}, '0, 8'd0, 2'd0);
        end
        wait_drained(500, "rule writes");

        // Traffic with overrides while posted credits of lane 0 run short
        for (int l = 0; l < 2; l++)
            for (int i = 0; i < 300; i++)
                send_desc(make_desc(rule_stream(l), 2'($urandom), 1'($urandom), 1'($urandom), 1'b0,
                                    16'($urandom % 2)));
        withhold[0][0] = 1'b1;
        wait_cycles(120);
        withhold[0][0] = 1'b0;
        wait_drained(3000, "rule traffic");

        // Rows rewritten while their streams carry traffic
        for (int i = 0; i < 300; i++) begin
            int l;
            l = i % 2;
            send_desc(make_desc(rule_stream(l), 2'($urandom), 1'($urandom), 1'($urandom), 1'b0,
                                16'($urandom % 2)));
            if (i % 30 == 0) begin
                rule = 28'($urandom);
                send_config(4'd0, rule_stream(l), rule, 8'd0, 2'd0);
            end
        end
        withhold[1][2] = 1'b1;
        wait_cycles(80);
        withhold[1][2] = 1'b0;
        wait_drained(3000, "rule changes");

        // One class held on slice 0 while younger descriptors that may pass it arrive, three cycles apart
        for (int round = 0; round < 20; round++) begin
            int lane;
            int blocked;
            lane = round / 10;
            blocked = round % 4;
            for (int k = 0; k < 4; k++)
                send_config(4'd0, {lane[0], 7'(4 * k)}, 28'($urandom), 8'd0, 2'd0);
            drain_credits(lane, blocked, 0);
            wait_cycles(20);
            latency_watch = 1'b1;
            for (int i = 0; i < 3 + round % 6; i++)
                send_desc(make_desc({lane[0], 5'($urandom % 4), 2'd0}, 2'(blocked), 1'($urandom), 1'($urandom),
                                    i == 1 && round % 3 == 0, 16'($urandom % 2)));
            wait_cycles(12);
            for (int i = 0; i < 16; i++) begin
                send_desc(make_desc({lane[0], 5'($urandom % 4), 2'd0}, 2'($urandom), 1'($urandom), 1'($urandom),
                                    1'b0, 16'($urandom % 2)));
                wait_cycles(3);
            end
            wait_cycles(20);
            latency_watch = 1'b0;
            free_watch.delete();
            withhold[lane][blocked] = 1'b0;
            wait_drained(500, "held class");
        end

        run_spilled_rows();
        run_relaxed_over_spill();
        run_new_spill_beside_old();
    endtask

    // Descriptor E waits for its credit behind two stuck entries of its window. Queue q holds older stuck entries
    // in its SRAM part, and queue p has a full window of older stuck entries. A younger descriptor of E's stream
    // then goes into the empty SRAM part of p. Neither queue holds E back, so E leaves once its credit comes.
    task automatic run_new_spill_beside_old();
        logic [1:0] old_queue[3] = '{2'd0, 2'd2, 2'd3};
        logic [1:0] new_queue[3] = '{2'd2, 2'd3, 2'd0};
        for (int round = 0; round < 12; round++) begin
            logic [1:0] slice;
            logic [1:0] q;
            logic [1:0] p;
            logic [7:0] stream;
            slice = 2'(round / 3);
            q = old_queue[round % 3];
            p = new_queue[round % 3];
            stream = {1'b0, 5'd11, slice};
            send_config(4'd0, stream, 28'd0, 8'd0, 2'd0);
            wait_drained(200, "stream rule");
            drain_credits(0, 0, 0);
            drain_credits(0, 2, 0);
            drain_credits(0, 3, 0);
            drain_credits(1, 1, 0);
            drain_credits(0, 1, 0);
            for (int i = 0; i < 7; i++)
                send_desc(make_desc({1'b0, 5'd12, slice}, q, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 6; i++)
                send_desc(make_desc({1'b0, 5'd13, slice}, p, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 2; i++)
                send_desc(make_desc({1'b1, 5'd14, slice}, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 100);
            wait_drained_ingress(1, 100);
            wait_cycles(10);
            send_desc(make_desc(stream, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(6);
            send_desc(make_desc(stream, p, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(10);
            withhold[0][1] = 1'b0;
            wait_cycles(30);
            check_passers("new SRAM part beside an old one");
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    withhold[l][c] = 1'b0;
            wait_drained(400, "new SRAM part beside an old one");
        end
        wait_credits_settled();
    endtask

    // Relaxed ordering over a spilled queue. A stream's older descriptors of class q sit in the SRAM part behind
    // a full window of a stuck filler, and younger relaxed descriptors of the stream fill every slot of the other
    // three windows. With ro_pass set they all leave while class q is stuck, and without it they all wait.
    task automatic run_relaxed_over_spill();
        for (int round = 0; round < 32; round++) begin
            logic [1:0] slice;
            logic [1:0] stuck;
            logic allowed;
            logic [7:0] stream;
            logic [27:0] rule;
            slice = 2'(round);
            stuck = 2'(round / 4);
            allowed = round / 16 == 0;
            stream = {1'b0, 5'd9, slice};
            rule = '0;
            for (int y = 0; y < 4; y++) begin
                for (int x = 0; x < 4; x++)
                    if (y != stuck && x != stuck)
                        rule[4 * y + x] = 1'b1;
                if (y != stuck)
                    rule[16 + y] = allowed;
            end
            send_config(4'd0, stream, rule, 8'd0, 2'd0);
            wait_drained(200, "relaxed rule");
            drain_credits(0, stuck, 0);
            for (int i = 0; i < 6; i++)
                send_desc(make_desc({1'b0, 5'd10, slice}, stuck, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 2; i++)
                send_desc(make_desc(stream, stuck, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 100);
            wait_cycles(4);
            for (int i = 0; i < 18; i++)
                send_desc(make_desc(stream, stuck + 2'(1 + i / 6), 1'b1, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 100);
            wait_cycles(30);
            check_passers("relaxed descriptors over a spilled queue");
            withhold[0][stuck] = 1'b0;
            wait_drained(300, "relaxed over a spilled queue");
        end
    endtask

    // One class of a slice is stuck with a spilled queue, and one descriptor of every other row of the slice
    // arrives in the other classes, eighteen at a time. None of them has anything older in its stream or its
    // row in a spilled queue, so all must leave while the queue stays stuck.
    task automatic run_spilled_rows();
        for (int slice = 0; slice < 4; slice++)
            for (int stuck = 0; stuck < 4; stuck++) begin
                logic [7:0] filler;
                int count;
                filler = {1'b0, 5'd30, 2'(slice)};
                drain_credits(0, stuck, 0);
                for (int i = 0; i < 9; i++)
                    send_desc(make_desc(filler, 2'(stuck), 1'b0, 1'b0, 1'b0, 16'd0));
                wait_drained_ingress(0, 200);
                count = 0;
                for (int row = 0; row < 64; row++) begin
                    logic [7:0] stream;
                    stream = {6'(row), 2'(slice)};
                    if (stream != filler && stream != 8'd255) begin
                        send_desc(make_desc(stream, 2'(stuck + 1 + count % 3), 1'b0, 1'b0, 1'b0, 16'd0));
                        count++;
                    end
                    if (count == 18 || row == 63) begin
                        count = 0;
                        wait_drained_ingress(0, 200);
                        wait_drained_ingress(1, 200);
                        wait_cycles(30);
                        check_passers("row beside a spilled queue");
                    end
                end
                withhold[0][stuck] = 1'b0;
                wait_drained(400, "spilled rows");
            end

        // A posted descriptor enters the first window slot for want of a credit while, in the next cycle, a
        // descriptor of its stream goes straight into the empty SRAM part of another queue behind a full window.
        // That entry is younger, so the posted one leaves as soon as its credit comes.
        for (int c = 1; c < 4; c++)
            drain_credits(1, c, 0);
        drain_credits(0, 0, 0);
        for (int slice = 0; slice < 4; slice++) begin
            logic [7:0] stream;
            stream = {1'b0, 5'd3, 2'(slice)};
            send_config(4'd0, stream, 28'd0, 8'd0, 2'd0);
            for (int q = 1; q < 4; q++) begin
                for (int i = 0; i < 6; i++)
                    send_desc(make_desc({1'b1, 5'd4, 2'(slice)}, 2'(q), 1'b0, 1'b0, 1'b0, 16'd0));
                wait_drained_ingress(1, 100);
                wait_cycles(10);
                send_desc(make_desc(stream, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                send_desc(make_desc(stream, 2'(q), 1'b0, 1'b0, 1'b0, 16'd0));
                wait_cycles(20);
                release_credits(0, 0, 1);
                wait_cycles(30);
                check_passers("posted descriptor beside a new SRAM part");
                release_credits(1, q, 6);
                wait_drained(300, "new SRAM part");
            end
        end
        for (int c = 0; c < 4; c++) begin
            withhold[0][c] = 1'b0;
            withhold[1][c] = 1'b0;
        end
        wait_credits_settled();
    endtask

    task automatic run_fences();
        // Fences with three idle slices
        wait_cycles(40);
        check_latency(make_desc(8'd0, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0), 14, "lane 0 fence in an idle engine");
        wait_cycles(40);
        check_latency(make_desc(8'd130, 2'd3, 1'b0, 1'b0, 1'b1, 16'd0), 14, "lane 1 fence in an idle engine");
        send_desc(make_desc(8'd4, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd5, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd4, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        send_desc(make_desc(8'd4, 2'd3, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(200, "fence after traffic");

        // Fence behind a backlog on the other lane
        for (int c = 0; c < 4; c++)
            withhold[1][c] = 1'b1;
        fill_random(1, 200, 16, 1'b0);
        wait_drained_ingress(1, 400);
        send_desc(make_desc(8'd9, 2'd2, 1'b0, 1'b0, 1'b1, 16'd0));
        for (int i = 0; i < 40; i++)
            send_desc(make_desc(8'(8 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(40);
        for (int c = 0; c < 4; c++)
            withhold[1][c] = 1'b0;
        wait_drained(2000, "fence behind a backlog");

        // Lane-1 fence while lane-0 descriptors of all four slices crowd the staging FIFOs. Each slice holds a
        // stream whose uncredited posted head blocks ten credited descriptors, so all slices issue at once.
        drain_credits(0, 0, 0);
        wait_credits_settled();
        for (int k = 0; k < 4; k++) begin
            send_desc(make_desc(8'(64 + k), 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 10; i++)
                send_desc(make_desc(8'(64 + k), 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
        end
        wait_cycles(40);
        withhold[0][0] = 1'b0;
        send_desc(make_desc(8'd140, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        fill_random(1, 20, 16, 1'b0);
        wait_drained(400, "fence behind a staging backlog");

        // More fences than the engine tracks, all waiting for one stuck descriptor
        withhold[1][1] = 1'b1;
        wait_cycles(4);
        for (int i = 0; i < credits[1][1] + 1; i++)
            send_desc(make_desc(8'(200 + i % 8), 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        for (int i = 0; i < 12; i++) begin
            send_desc(make_desc(8'(16 + i), 2'(i), 1'b0, 1'b0, 1'b1, 16'd0));
            send_desc(make_desc(8'(16 + i), 2'(i + 1), 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'(160 + i), 2'(i), 1'b0, 1'b0, 1'b0, 16'd0));
        end
        wait_cycles(60);
        withhold[1][1] = 1'b0;
        wait_drained(1000, "twelve fences");

        // Two fences on different lanes steered back to back, younger traffic keeps lane 0 busy
        for (int variant = 0; variant < 2; variant++) begin
            fill_random(0, 30, 16, 1'b0);
            fill_random(1, 30 + variant, 16, 1'b0);
            send_desc(make_desc(8'd35, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
            send_desc(make_desc(8'd163, 2'd3, 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 150; i++)
                send_desc(make_desc(8'(36 + i % 24), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'd35, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            fill_random(1, 30, 16, 1'b0);
            send_desc(make_desc(8'd163, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained(1000, "back-to-back fences");
        end

        // Fence deep in a spilled posted queue, with completions that may pass posted
        send_config(4'd0, 8'd8, 28'h0000100, 8'd0, 2'd0);
        wait_drained(100, "rule write");
        drain_credits(0, 0, 0);
        for (int i = 0; i < 12; i++)
            send_desc(make_desc(8'd8, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd20, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd8, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        send_desc(make_desc(8'd8, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd8, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd20, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(40);
        withhold[0][0] = 1'b0;
        wait_drained(400, "spilled fence");

        // Enough fences to wrap the drain epochs, with scarce credits so that older descriptors wait
        set_buffer_limit(3);
        for (int i = 0; i < 300; i++) begin
            int l;
            l = i % 2;
            send_desc(make_desc({l[0], 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'b1, 16'd0));
            fill_random(l, 2, 64, 1'b0);
            fill_random(1 - l, 1, 64, 1'b0);
        end
        wait_drained(9000, "fence run");
        set_buffer_limit(16);
        wait_credits_settled();

        // Random fences in mixed traffic
        for (int i = 0; i < 600; i++) begin
            int l;
            l = i % 2;
            send_desc(make_desc({l[0], 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, ($urandom % 40) == 0, 16'd0));
        end
        wait_drained(4000, "random fences");

        run_pending_fences();
        run_reused_fence_slots();
        run_answers_beside_fences();
        watchdog_extension = 10000;
        run_packet_fences();
    endtask

    // A fence slot freed and taken again. Descriptor E waits for its credit behind fence F of its stream, F
    // leaves, and a new fence G of another stream takes F's slot in the slice's fence list. G must wait for E,
    // and E must not wait for G.
    task automatic run_reused_fence_slots();
        for (int c = 0; c < 4; c++)
            drain_credits(0, c, 0);
        for (int slice = 0; slice < 4; slice++)
            for (int c = 0; c < 4; c++) begin
                logic [7:0] stream;
                stream = {1'b0, 5'd6, 2'(slice)};
                send_desc(make_desc({1'b0, 5'd5, 2'(slice)}, 2'(c + 1), 1'b0, 1'b0, 1'b0, 16'd0));
                send_desc(make_desc(stream, 2'(c + 2), 1'b0, 1'b0, 1'b1, 16'd0));
                send_desc(make_desc(stream, 2'(c), 1'b0, 1'b0, 1'b0, 16'd0));
                wait_drained_ingress(0, 100);
                wait_cycles(20);
                release_credits(0, c + 1, 1);
                release_credits(0, c + 2, 1);
                wait_cycles(10);
                send_desc(make_desc({1'b0, 5'd7, 2'(slice)}, 2'(c + 3), 1'b0, 1'b0, 1'b1, 16'd0));
                wait_cycles(20);
                release_credits(0, c, 1);
                release_credits(0, c + 3, 1);
                wait_drained(200, "reused fence slot");
            end
        for (int c = 0; c < 4; c++)
            withhold[0][c] = 1'b0;
        wait_credits_settled();
    endtask

    // Seven lane 1 fences pending in one slice, all spilled behind a full window of a stuck lane 0 stream, so
    // that each takes its own slot in the slice's fence list. Younger descriptors of the fences' streams then
    // fill every window slot of the other classes. Their rule lets them pass anything but a fence, so only the
    // pending fences hold them back. The streams rotate over the slots from round to round, so that every
    // window slot waits once for every fence slot.
    task automatic run_pending_fences();
        for (int slice = 0; slice < 4; slice++) begin
            logic [7:0] head_stream;
            head_stream = {1'b0, 5'd1, 2'(slice)};
            send_config(4'd0, head_stream, 28'd0, 8'd0, 2'd0);
            for (int k = 0; k < 7; k++)
                send_config(4'd0, {1'b1, 5'(8 + k), 2'(slice)}, 28'h000ffff, 8'd0, 2'd0);
            wait_drained(300, "pending fence rules");
            drain_credits(0, 0, 0);
            drain_credits(0, 2, 0);
            for (int round = 0; round < 14; round++) begin
                logic [1:0] head_class;
                logic [1:0] fence_class;
                logic [1:0] younger[17];
                head_class = 2'(2 * (round % 2));
                fence_class = head_class + 2'd1;
                for (int i = 0; i < 17; i++)
                    younger[i] = i < 5 ? head_class : fence_class + 2'(1 + (i - 5) / 6);
                send_desc(make_desc(head_stream, head_class, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = 0; i < 6; i++)
                    send_desc(make_desc(head_stream, fence_class, 1'b0, 1'b0, 1'b0, 16'd0));
                wait_drained_ingress(0, 200);
                wait_cycles(2);
                for (int k = 0; k < 7; k++)
                    send_desc(make_desc({1'b1, 5'(8 + k), 2'(slice)}, fence_class, 1'b0, 1'b0, 1'b1, 16'd0));
                wait_drained_ingress(1, 200);
                wait_cycles(20);
                for (int i = 0; i < 17; i++)
                    send_desc(make_desc({1'b1, 5'(8 + (i + round / 2) % 7), 2'(slice)}, younger[i], 1'b0, 1'b0,
                                        1'b0, 16'd0));
                wait_drained_ingress(1, 200);
                wait_cycles(30);
                release_credits(0, head_class, 1);
                wait_drained(600, "pending fences");
            end
            withhold[0][0] = 1'b0;
            withhold[0][2] = 1'b0;
            wait_credits_settled();
        end
    endtask

    // Wait until a lane has taken everything queued for it
    task automatic wait_drained_ingress(int lane, int limit);
        for (int n = 0; n < limit && send_queue[lane].size() != 0; n++)
            tick();
        if (send_queue[lane].size() != 0)
            fail($sformatf("lane %0d did not take its traffic", lane));
    endtask

    task automatic run_config();
        // Every slice asleep: rule, context and egress reads
        wait_cycles(60);
        for (int s = 0; s < 4; s++) begin
            send_config(4'd1, 8'(200 + s), '0, 8'd0, 2'd0);
            send_config(4'd1, 8'(s), '0, 8'd0, 2'd0);
            send_config(4'd3, 8'(40 + s), '0, 8'd0, 2'd0);
            send_config(4'd4, 8'(170 + s), '0, 8'd0, 2'(s));
        end
        wait_drained(300, "reads of sleeping slices");

        // Rule write and reads, unknown opcodes, bad swaps
        send_config(4'd0, 8'd17, 28'hfedcba9, 8'd0, 2'd0);
        send_config(4'd1, 8'd17, '0, 8'd0, 2'd0);
        send_config(4'd3, 8'd17, '0, 8'd0, 2'd0);
        send_config(4'd4, 8'd17, '0, 8'd0, 2'd1);
        send_config(4'd5, 8'd17, '0, 8'd0, 2'd0);
        send_config(4'd15, 8'd17, '0, 8'd0, 2'd0);
        send_config(4'd2, 8'd17, '0, 8'd17, 2'd0);
        send_config(4'd2, 8'd17, '0, 8'd21, 2'd0);
        send_config(4'd2, 8'd145, '0, 8'd17, 2'd0);
        send_config(4'd2, 8'd255, '0, 8'd254, 2'd0);
        send_config(4'd2, 8'd253, '0, 8'd255, 2'd0);
        send_config(4'd2, 8'd255, '0, 8'd255, 2'd0);
        wait_drained(300, "packet checks");

        // Streams 252 to 254 share their rule row with the configuration stream and still swap
        send_config(4'd0, 8'd252, 28'h0000f0f, 8'd0, 2'd0);
        send_swap(8'd252, 8'd254, 0);
        send_config(4'd3, 8'd254, '0, 8'd0, 2'd0);
        send_config(4'd1, 8'd252, '0, 8'd0, 2'd0);
        send_config(4'd1, 8'd254, '0, 8'd0, 2'd0);
        wait_drained(300, "swap beside stream 255");
        for (int i = 0; i < 30; i++)
            send_desc(make_desc(8'(252 + i % 3), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(300, "traffic after the swap beside stream 255");

        // Stream 127 on lane 0 looks like stream 255 on the wire and is plain traffic
        for (int i = 0; i < 4; i++) begin
            logic [63:0] d;
            d = make_desc(8'd127, 2'(i), 1'b0, 1'b0, 1'b0, 16'd0);
            d[63] = 1'b1;
            send_queue[0].push_back(item_t'{d, 0});
        end
        wait_drained(100, "stream 127");

        // Swaps of streams with different histories: 24 at 9/9, 25 at 0/0
        send_config(4'd0, 8'd24, 28'h1234567, 8'd0, 2'd0);
        send_config(4'd0, 8'd25, 28'h7654321, 8'd0, 2'd0);
        for (int i = 0; i < 9; i++)
            send_desc(make_desc(8'd24, 2'(i), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(200, "stream 24");
        send_swap(8'd24, 8'd25, 0);
        send_config(4'd3, 8'd25, '0, 8'd0, 2'd0);
        send_config(4'd1, 8'd24, '0, 8'd0, 2'd0);
        send_config(4'd1, 8'd25, '0, 8'd0, 2'd0);
        for (int c = 0; c < 4; c++)
            send_config(4'd4, 8'd24, '0, 8'd0, 2'(c));
        wait_drained(300, "first swap");
        for (int i = 0; i < 40; i++)
            send_desc(make_desc(8'(24 + i % 2), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(300, "traffic after the first swap");

        // Second swap of one of them, then traffic and reads
        send_swap(8'd24, 8'd27, 0);
        send_config(4'd3, 8'd27, '0, 8'd0, 2'd0);
        send_config(4'd3, 8'd25, '0, 8'd0, 2'd0);
        wait_drained(300, "second swap");
        for (int i = 0; i < 40; i++)
            send_desc(make_desc(8'(24 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(300, "traffic after the second swap");
        send_config(4'd4, 8'd27, '0, 8'd0, 2'd2);

        // Swap of a stream with a descriptor in flight is refused
        drain_credits(0, 3, 0);
        send_desc(make_desc(8'd24, 2'd3, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(30);
        send_swap(8'd24, 8'd26, 1);
        send_swap(8'd26, 8'd24, 1);
        wait_cycles(60);
        withhold[0][3] = 1'b0;
        wait_drained(300, "refused swap");
        send_swap(8'd24, 8'd26, 0);
        send_config(4'd3, 8'd26, '0, 8'd0, 2'd0);
        wait_drained(300, "swap after the refusal");

        // Swap of two lane-0 streams while lane 0 carries their traffic right up to the packet
        for (int round = 0; round < 4; round++) begin
            lane_hold[1] = 1'b1;
            for (int i = 0; i < 60; i++)
                send_desc(make_desc(8'(32 + i % 3), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            send_swap(8'd32, 8'd33, 2);
            send_config(4'd3, 8'd33, '0, 8'd0, 2'd0);
            wait_cycles(20 + 8 * round);
            lane_hold[1] = 1'b0;
            wait_drained(500, "swap racing with traffic");
        end

        // Deterministic refusal of the same pair, then a swap of the idle pair
        drain_credits(0, 1, 0);
        send_desc(make_desc(8'd33, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd32, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(30);
        send_swap(8'd32, 8'd33, 1);
        wait_cycles(40);
        withhold[0][1] = 1'b0;
        wait_drained(300, "refused busy swap");
        send_swap(8'd32, 8'd33, 0);
        send_config(4'd3, 8'd33, '0, 8'd0, 2'd0);
        wait_drained(300, "idle swap");

        // One stream's traffic offered from two cycles before the swap packet to four after it
        send_config(4'd0, 8'd46, 28'h0000021, 8'd0, 2'd0);
        send_config(4'd0, 8'd47, 28'h0008400, 8'd0, 2'd0);
        for (int offset = 0; offset < 7; offset++) begin
            wait_drained(300, "idle before the swap race");
            wait_cycles(16);
            lane_hold = '{1'b1, 1'b1};
            for (int i = 0; i < offset; i++)
                send_desc(make_desc(8'(48 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 6; i++)
                send_desc(make_desc(8'(46 + i % 2), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'(i)));
            send_desc(make_desc(8'd176, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'd177, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            send_swap(8'd46, 8'd47, 2);
            send_config(4'd1, 8'd47, '0, 8'd0, 2'd0);
            tick();
            lane_hold = '{1'b0, 1'b0};
            wait_drained(500, "swap racing one stream");
        end

        // A lane-0 fence that waits for a lane-1 descriptor queued behind the swap packet. The swap must not
        // wait for the context read stage, which the fence can block.
        for (int offset = 0; offset < 6; offset++) begin
            wait_drained(300, "idle before the fence race");
            wait_cycles(16);
            lane_hold = '{1'b1, 1'b1};
            for (int i = 0; i < offset; i++)
                send_desc(make_desc(8'(48 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'd52, 2'($urandom), 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 8; i++)
                send_desc(make_desc(8'(44 + i % 2), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            send_swap(8'd44, 8'd45, 0);
            send_desc(make_desc(8'd170, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'd171, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            tick();
            lane_hold = '{1'b0, 1'b0};
            wait_drained(500, "fence beside a swap");
        end

        // Traffic of both streams right behind a swap of the idle pair
        send_swap(8'd32, 8'd33, 0);
        send_config(4'd3, 8'd33, '0, 8'd0, 2'd0);
        wait_cycles(1);
        for (int i = 0; i < 40; i++)
            send_desc(make_desc(8'(32 + i % 2), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(300, "traffic behind the idle swap");

        // Swap of lane-1 streams racing with lane-1 traffic, reads of busy streams
        lane_hold[1] = 1'b1;
        for (int i = 0; i < 60; i++)
            send_desc(make_desc(8'(160 + i % 8), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        send_swap(8'd160, 8'd161, 2);
        for (int i = 0; i < 30; i++)
            send_desc(make_desc(8'(160 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        send_config(4'd3, 8'd161, '0, 8'd0, 2'd0);
        send_config(4'd4, 8'd162, '0, 8'd0, 2'($urandom));
        for (int i = 0; i < 30; i++)
            send_desc(make_desc(8'(160 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        lane_hold[1] = 1'b0;
        for (int i = 0; i < 60; i++)
            send_desc(make_desc(8'(32 + i % 4), 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        send_config(4'd3, 8'd32, '0, 8'd0, 2'd0);
        send_config(4'd4, 8'd33, '0, 8'd0, 2'($urandom));
        wait_drained(1000, "lane 1 swap");

        run_egress_accesses();
    endtask

    task automatic run_credits();
        int limits[3] = '{1, 2, 4};
        foreach (limits[k]) begin
            set_buffer_limit(limits[k]);
            fill_random(0, 150, 32, 1'b0);
            fill_random(1, 150, 32, 1'b0);
            send_config(4'd1, 8'd5, '0, 8'd0, 2'd0);
            send_desc(make_desc(8'd140, 2'd2, 1'b0, 1'b0, 1'b1, 16'd0));
            send_config(4'd3, 8'd5, '0, 8'd0, 2'd0);
            fill_random(1, 50, 32, 1'b0);
            wait_drained(6000, $sformatf("traffic with %0d credits", limits[k]));
        end
        set_buffer_limit(16);
        wait_credits_settled();

        // One free lane-1 completion credit, taken by a fence that waits for a stuck lane-0 descriptor
        for (int variant = 0; variant < 2; variant++) begin
            drain_credits(1, 2, 1);
            drain_credits(0, 0, 0);
            send_desc(make_desc(8'd5, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(2);
            send_desc(make_desc(8'd140, 2'd2, 1'b0, 1'b0, 1'b1, 16'd0));
            send_config(4'd1, 8'd140, '0, 8'd0, 2'd0);
            send_desc(make_desc(8'd141, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'd140, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(40);
            if (variant == 0) begin
                withhold[0][0] = 1'b0;
                wait_cycles(30);
                withhold[1][2] = 1'b0;
            end
            else begin
                withhold[1][2] = 1'b0;
                wait_cycles(30);
                withhold[0][0] = 1'b0;
            end
            wait_drained(400, "fence holding the only completion credit");
        end

        run_late_grant_spill();
    endtask

    // Late credit taken in the cycle of a spill write of its row
    task automatic run_late_grant_spill();
        for (int trial = 0; trial < 11; trial++) begin
            int lane;
            logic [1:0] slice;
            logic [1:0] classes[4];
            logic [1:0] held_class;
            logic [1:0] late_class;
            logic [1:0] backlog_class;
            int backlog;
            int offset;
            int errors_before;
            logic [7:0] stream_t;
            logic [7:0] stream_s;
            logic [63:0] d;
            string what;

            // Lane 0 of slice 0 first, then random cases with one buffer per lane and class
            if (trial == 0) begin
                lane = 0;
                slice = 2'd0;
                classes = '{2'd2, 2'd1, 2'd0, 2'd3};
                backlog = 8;
                offset = 0;
            end
            else begin
                if (trial == 1) begin
                    set_buffer_limit(1);
                    wait_credits_settled();
                end
                lane = int'($urandom % 2);
                slice = 2'($urandom);
                classes = '{2'd0, 2'd1, 2'd2, 2'd3};
                classes.shuffle();
                backlog = 7 + int'($urandom % 4);
                offset = trial % 5 - 2;
            end
            held_class = classes[0];
            late_class = classes[1];
            backlog_class = classes[2];
            stream_t = {lane[0], 5'($urandom % 16), slice};
            stream_s = {lane[0], 5'(16 + $urandom % 15), slice};
            what = $sformatf("late credit beside a spill write (lane %0d, slice %0d, classes %0d %0d %0d, offset %0d)",
                             lane, slice, held_class, late_class, backlog_class, offset);

            // One buffer of the held and the late class, both returns held
            drain_credits(lane, held_class, 0);
            drain_credits(lane, late_class, 0);
            free_buffers[lane][held_class] -= buffer_limit - 1;
            free_buffers[lane][late_class] -= buffer_limit - 1;
            wait_credits_settled();

            // T's late entry waits behind its held one, its backlog spills, and Y of S wants the late credit
            send_desc(make_desc(stream_t, held_class, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_t, late_class, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < backlog; i++)
                send_desc(make_desc(stream_t, backlog_class, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_s, late_class, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(lane, 100);
            wait_cycles(20);

            // At offset 0, D is offered in the cycle of the credit return. The credit then passes the top's
            // return register, free count and grant register and the slice's port register, while D passes I1
            // to I3 and the slice's input register, so D's spill write lands on the edge at which Y takes the
            // credit.
            d = make_desc(stream_s, backlog_class, 1'b0, 1'b0, 1'b0, 16'd0);
            if (offset < 0) begin
                send_desc(d);
                wait_cycles(-offset);
            end
            withhold[lane][late_class] = 1'b0;
            if (offset >= 0) begin
                wait_cycles(offset);
                send_desc(d);
            end
            wait_cycles(30);
            withhold[lane][held_class] = 1'b0;
            errors_before = errors;
            wait_drained(600, what);

            // Buffers back
            free_buffers[lane][held_class] += buffer_limit - 1;
            free_buffers[lane][late_class] += buffer_limit - 1;

            // Stop after a random case that hangs, because its entry keeps the only credit of its class and the
            // later cases would wait behind it
            if (errors != errors_before && trial > 0)
                break;
            wait_drained(600, what);
        end
        set_buffer_limit(16);
        wait_credits_settled();
    endtask

    // Window rates against the stated throughput
    task automatic check_rate(int from, int length, int expected, string what);
        open_window(from, from + length);
        wait_cycles(from + length);
        $display("%s: %0d in and %0d out per 1000 cycles", what, rate(window_accepted), rate(window_sent));
        if (rate(window_accepted) < expected - 4 || rate(window_sent) < expected - 4)
            fail($sformatf("%s: %0d in and %0d out per 1000 cycles, expected %0d within 4", what,
                           rate(window_accepted), rate(window_sent), expected));
    endtask

    // Throughput after a short credit stall
    task automatic run_credit_stall();
        // 64 buffers, each returned 1 to 4 cycles after its descriptor left
        set_buffer_limit(64);
        return_lag = 4;
        wait_credits_settled();

        // Both lanes over the slices in turn, lane 1 two slices ahead
        for (int i = 0; i < 1800; i++) begin
            send_desc(make_desc({1'b0, 5'(i / 4 % 31), 2'(i)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc({1'b1, 5'(i / 4 % 31), 2'(i + 2)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        end
        check_rate(300, 500, 2000, "spread traffic before the credit stall");

        // Every return held for 50 cycles
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                withhold[l][c] = 1'b1;
        wait_cycles(50);
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                withhold[l][c] = 1'b0;
        check_rate(300, 500, 2000, "spread traffic after the credit stall");

        // Feed stopped once measured
        send_queue[0].delete();
        send_queue[1].delete();
        wait_drained(3000, "spread traffic after the credit stall");

        // One slice fed one a cycle behind 16 descriptors that wait for late credits
        drain_credits(0, 0, 0);
        for (int i = 0; i < 16; i++)
            send_desc(make_desc({1'b0, 5'(i), 2'd0}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained_ingress(0, 100);
        wait_cycles(20);
        for (int i = 0; i < 900; i++)
            send_desc(make_desc({1'b0, 5'(i % 32), 2'd0}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        withhold[0][0] = 1'b0;
        check_rate(300, 500, 1000, "one slice after a backlog of 16");

        send_queue[0].delete();
        wait_drained(3000, "one slice after a backlog");

        return_lag = 1;
        set_buffer_limit(16);
        wait_credits_settled();
    endtask

    // Both lanes on one slice whose FIFO or queue frees one place a cycle (Steering). Lane 0 feeds stream 68 every
    // cycle; lane 1 then brings eight descriptors of stream 216 and a rule read, and both must leave while lane 0
    // still feeds. With both lanes feeding, the slice takes one a cycle and each lane at least a quarter of it,
    // and with rule reads mixed into lane 1 every answer comes while lane 0 feeds.
    task automatic check_lane1_moves(int limit, string what);
        int n;
        n = 0;
        while ((send_queue[1].size() != 0 || pending[216].size() != 0 || !answers_done()) && n < limit) begin
            tick();
            n++;
        end
        if (send_queue[0].size() == 0)
            fail($sformatf("test setup: %s: lane 0 ran dry", what));
        if (n == limit)
            fail($sformatf("%s: lane 1 holds %0d, %0d of stream 216 not left, %0d answers open after %0d cycles",
                           what, send_queue[1].size(), pending[216].size(), config_queue.size(), limit));
        else
            $display("%s: lane 1's traffic left within %0d cycles", what, n);
    endtask

    function automatic logic answers_done();
        foreach (config_queue[i])
            if (config_queue[i].kind == ANSWER)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic run_shared_slice();
        int queued[2];
        int taken[2];

        set_buffer_limit(64);
        return_lag = 4;
        wait_credits_settled();

        // The steering FIFO: lane 0 at one a cycle, lane 1 joins
        for (int i = 0; i < 1200; i++)
            send_desc(make_desc(8'd68, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(300);
        for (int i = 0; i < 8; i++)
            send_desc(make_desc(8'd216, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        send_config(4'd1, 8'd216, '0, 8'd0, 2'd0);
        check_lane1_moves(200, "lane 1 beside lane 0 at one a cycle into slice 0");

        // Both lanes at once
        for (int i = 0; i < 600; i++)
            send_desc(make_desc(8'd216, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(100);
        queued = '{send_queue[0].size(), send_queue[1].size()};
        check_rate(0, 500, 1000, "both lanes into slice 0");
        for (int l = 0; l < 2; l++) begin
            taken[l] = queued[l] - send_queue[l].size();
            if (taken[l] < 125)
                fail($sformatf("both lanes into slice 0: lane %0d took %0d in 500 cycles, expected at least 125", l,
                               taken[l]));
        end
        $display("both lanes into slice 0: lane 0 took %0d and lane 1 %0d in 500 cycles", taken[0], taken[1]);
        send_queue[1].delete();

        // Packets mixed into lane 1's stream of descriptors: every answer comes while lane 0 feeds
        for (int i = 0; i < 1000; i++)
            send_desc(make_desc(8'd68, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        for (int i = 0; i < 200; i++) begin
            send_desc(make_desc(8'd216, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
            if (i % 20 == 19)
                send_config(4'd1, 8'd216, '0, 8'd0, 2'd0);
        end
        check_lane1_moves(800, "packets mixed into lane 1 beside lane 0 into slice 0");
        send_queue[0].delete();
        send_queue[1].delete();
        wait_drained(3000, "both lanes into slice 0");

        // The queue: slice 0's class 0 queue full behind held lane 0 credits, then freed one a cycle while lane 0
        // feeds class 0 and lane 1 brings class 0 of stream 216
        drain_credits(0, 0, 0);
        for (int i = 0; i < 1200; i++)
            send_desc(make_desc(8'd68, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_cycles(200);
        for (int i = 0; i < 8; i++)
            send_desc(make_desc(8'd216, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        send_config(4'd1, 8'd216, '0, 8'd0, 2'd0);
        wait_cycles(20);
        withhold[0][0] = 1'b0;
        wait_cycles(150);
        check_lane1_moves(300, "lane 1 beside lane 0 at a full class 0 queue of slice 0");
        send_queue[0].delete();
        wait_drained(3000, "full class 0 queue of slice 0");

        return_lag = 1;
        set_buffer_limit(16);
        wait_credits_settled();
    endtask

    task automatic run_chain();
        logic [7:0] spill_streams[8] = '{8'd4, 8'd133, 8'd228, 8'd101, 8'd166, 8'd9, 8'd63, 8'd17};
        // Single busy slice, issuing one per cycle
        wait_credits_settled();
        open_window(150, 550);
        for (int i = 0; i < 800; i++)
            send_desc(make_desc({1'(i % 2), 5'($urandom), 2'd0}, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained(3000, "single slice");
        $display("FIGURE single_slice_x1000 %0d", rate(window_sent));
        if (rate(window_sent) < 900)
            fail($sformatf("single slice issued %0d per 1000 cycles", rate(window_sent)));
        window_start = 0;
        window_end = 0;

        // More than 2^16 descriptors through one slice, so that its arrival stamps and stamp span blocks wrap
        // while entries are live
        for (int i = 0; i < 68000; i++)
            send_desc(make_desc({1'(i % 2), 5'($urandom), 2'd2}, 2'($urandom), 1'b0, 1'b0, 1'b0, 16'($urandom % 4)));
        wait_drained(80000, "stamp wrap");

        // More uncredited posted descriptors for slice 0 than its queue holds, so lane 0 must stall
        drain_credits(0, 0, 0);
        for (int i = 0; i < 160; i++)
            send_desc(make_desc({1'b0, 5'(i), 2'd0}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd1, 2'd1, 1'b0, 1'b0, 1'b1, 16'd0));
        wait_cycles(250);
        withhold[0][0] = 1'b0;
        wait_drained(1500, "full posted queue");

        // A spilled queue holds back younger descriptors of its stream in the other classes. Another stream fills
        // the eight window entries first, so only the spilled part can order them.
        foreach (spill_streams[k]) begin
            logic [7:0] stream;
            int lane;
            int spilled;
            stream = spill_streams[k];
            lane = int'(stream[7]);
            spilled = k % 4;
            drain_credits(lane, spilled, 0);
            for (int i = 0; i < 8; i++)
                send_desc(make_desc(stream + 8'd4, 2'(spilled), 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 4; i++)
                send_desc(make_desc(stream, 2'(spilled), 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 9; i++)
                send_desc(make_desc(stream, 2'(spilled + 1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(30);
            withhold[lane][spilled] = 1'b0;
            wait_drained(400, "spilled queue");
        end

        // Dependency chain behind a fence, released in one cycle
        drain_credits(0, 0, 0);
        wait_credits_settled();
        send_desc(make_desc(8'd1, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
        send_desc(make_desc(8'd4, 2'd1, 1'b0, 1'b0, 1'b1, 16'd0));
        for (int i = 0; i < 12; i++)
            send_desc(make_desc(8'd4, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        watch_stream = 8'd4;
        watch_cycles.delete();
        wait_cycles(40);
        withhold[0][0] = 1'b0;
        wait_drained(300, "dependency chain");
        if (watch_cycles.size() != 13)
            fail($sformatf("dependency chain: %0d of 13 descriptors seen", watch_cycles.size()));
        else begin
            $display("dependency chain: fence in cycle %0d, chain in cycles %0d to %0d", watch_cycles[0],
                     watch_cycles[1], watch_cycles[12]);
            if (watch_cycles[12] - watch_cycles[1] != 11)
                fail($sformatf("chain of 12 left over %0d cycles", watch_cycles[12] - watch_cycles[1] + 1));
        end
        watch_stream = 8'd255;
        watch_cycles.delete();

        run_release_order();
    endtask

    // Entries released in one cycle leave in age order. A lane 0 fence waits for a stuck lane 1 descriptor in
    // the next slice, and three younger descriptors of its stream, one in each of the other classes, wait
    // behind it. Their rule lets each pass the others, so once the fence leaves all three are ready together
    // and the slice must issue the oldest first. Stuck lane 1 fillers put the three at a given window slot, and
    // the second pass releases them one cycle later.
    task automatic run_release_order();
        logic [1:0] order[6][3] = '{'{2'd1, 2'd2, 2'd3}, '{2'd2, 2'd3, 2'd1}, '{2'd3, 2'd1, 2'd2},
                                    '{2'd1, 2'd3, 2'd2}, '{2'd3, 2'd2, 2'd1}, '{2'd2, 2'd1, 2'd3}};
        for (int c = 0; c < 4; c++)
            send_config(4'd0, {1'b0, 5'd12, 2'(c)}, 28'h0006ac0, 8'd0, 2'd0);
        wait_drained(200, "release order rules");
        for (int c = 0; c < 4; c++)
            drain_credits(1, c, 0);
        for (int round = 0; round < 48; round++) begin
            logic [1:0] slice;
            logic [7:0] stream;
            logic [15:0] handles[3];
            int slot;
            slice = 2'(round);
            slot = (round / 4) % 6;
            stream = {1'b0, 5'd12, slice};
            watch_stream = stream;
            watch_handles.delete();
            send_desc(make_desc({1'b1, 5'd2, 2'(slice + 2'd1)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(1, 200);
            wait_cycles(2);
            send_desc(make_desc(stream, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
            wait_drained_ingress(0, 200);
            wait_cycles(2);
            for (int i = 0; i < slot; i++)
                for (int c = 1; c < 4; c++)
                    send_desc(make_desc({1'b1, 5'(16 + i), slice}, 2'(c), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(1, 200);
            wait_cycles(12);
            for (int i = 0; i < 3; i++) begin
                logic [63:0] d;
                d = make_desc(stream, order[round % 6][i], 1'b0, 1'b0, 1'b0, 16'd0);
                handles[i] = d[15:0];
                send_desc(d);
            end
            wait_drained_ingress(0, 200);
            wait_cycles(30 + round / 24);
            release_credits(1, 0, 1);
            wait_cycles(40);
            if (watch_handles.size() != 4)
                fail($sformatf("release order: %0d of 4 descriptors of stream %0d left", watch_handles.size(), stream));
            else if (watch_handles[1] != handles[0] || watch_handles[2] != handles[1] || watch_handles[3] != handles[2])
                fail($sformatf("release order of stream %0d: %h %h %h, accepted as %h %h %h", stream,
                               watch_handles[1], watch_handles[2], watch_handles[3], handles[0], handles[1],
                               handles[2]));
            for (int c = 1; c < 4; c++)
                release_credits(1, c, slot);
            wait_drained(300, "release order");
        end
        watch_stream = 8'd255;
        for (int c = 0; c < 4; c++)
            withhold[1][c] = 1'b0;
        wait_credits_settled();
    endtask

    task automatic run_latency();
        // First descriptor to each sleeping slice, on both lanes
        for (int l = 0; l < 2; l++)
            for (int s = 0; s < 4; s++) begin
                wait_cycles(40);
                check_latency(make_desc({l[0], 5'(8 + s), 2'(s)}, 2'(s), 1'b0, 1'b0, 1'b0, 16'd0), 14,
                              $sformatf("lane %0d slice %0d class %0d", l, s, s));
            end
        wait_cycles(40);
        check_latency(make_desc(8'd7, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0), 14, "fence in an idle engine");
        wait_cycles(40);
        check_latency(make_desc(8'd134, 2'd1, 1'b0, 1'b0, 1'b1, 16'd0), 14, "lane 1 fence in an idle engine");

        // A single free credit of the class
        drain_credits(0, 1, 1);
        wait_cycles(40);
        check_latency(make_desc(8'd34, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0), 14, "single free lane 0 credit");
        withhold[0][1] = 1'b0;
        drain_credits(1, 2, 1);
        wait_cycles(40);
        check_latency(make_desc(8'd163, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0), 14, "single free lane 1 credit");
        withhold[1][2] = 1'b0;
        wait_credits_settled();
        run_steering_credit_order();
        run_latency_after_stall();
    endtask

    // Steering takes only a credit that no waiting descriptor needs (Credits). Lane 0 class 1 has three buffers
    // and class 3 one, all spent. X0 (class 3) of stream sx in slice 2 waits for a credit that does not come, X
    // (class 1) of sx waits behind it, and a1 (class 1) of slice 0 is ready and wants one. The fabric then returns
    // the three class 1 credits one a cycle, and slice 0, whose want drops four edges after a1's grant, hands
    // back the late grants drawn in between. Y (class 1) of slice 1 and right behind it Y2 (class 1) of slice 3
    // come at an offset of 0 to 8 cycles. Two of the three credits are owed to X and a1, so at most one of Y
    // and Y2 may take a credit at steering and leave as soon as a descriptor with a free credit. Where the third
    // credit was counted before Y reached steering, Y takes it and leaves within the bound of 14 cycles.
    task automatic run_steering_credit_order();
        logic [7:0] sx, sa, sy, sy2;
        int direct;
        sx = 8'd42;
        sa = 8'd44;
        sy = 8'd45;
        sy2 = 8'd47;
        wait_cycles(40);
        check_latency(make_desc(sy, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0), 14, "class 1 of slice 1 with a free credit");
        direct = latency_max;
        for (int offset = 0; offset <= 8; offset++) begin
            longint accepted_at[2];
            longint left_at[2];
            longint returned_at;
            logic [7:0] watched[2];
            int n;
            int early;
            string what;
            what = $sformatf("steering credit beside older waiting descriptors (offset %0d)", offset);
            watched = '{sy, sy2};
            drain_credits(0, 1, 0);
            drain_credits(0, 3, 0);
            free_buffers[0][1] -= buffer_limit - 3;
            free_buffers[0][3] -= buffer_limit - 1;
            send_desc(make_desc(sx, 2'd3, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(sx, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(sa, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 100);
            wait_cycles(30);
            withhold[0][1] = 1'b0;
            returned_at = -1;
            for (int t = 0; t < offset; t++) begin
                tick();
                if (returned_at < 0 && free_buffers[0][1] == 0)
                    returned_at = cycle_count;
            end
            send_desc(make_desc(sy, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(sy2, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            accepted_at = '{-1, -1};
            left_at = '{-1, -1};
            n = 0;
            while ((accepted_at[0] < 0 || accepted_at[1] < 0) && n < 40) begin
                tick();
                if (returned_at < 0 && free_buffers[0][1] == 0)
                    returned_at = cycle_count;
                for (int k = 0; k < 2; k++)
                    if (accepted_at[k] < 0 && pending[watched[k]].size() != 0)
                        accepted_at[k] = pending[watched[k]][0].cycle;
                n++;
            end
            n = 0;
            while ((left_at[0] < 0 || left_at[1] < 0) && n < 120) begin
                // A departure is sampled at an edge that counts as cycle_count - 1 once the tick is done
                for (int k = 0; k < 2; k++)
                    if (left_at[k] < 0 && accepted_at[k] >= 0 && pending[watched[k]].size() == 0)
                        left_at[k] = cycle_count - 1;
                if (returned_at < 0 && free_buffers[0][1] == 0)
                    returned_at = cycle_count;
                // Y2 waits for a credit of a descriptor that has left, so release X0 once Y and a1 are out
                if (n == 60) begin
                    free_buffers[0][1] += buffer_limit - 3;
                    free_buffers[0][3] += buffer_limit - 1;
                    withhold[0][3] = 1'b0;
                end
                tick();
                n++;
            end
            if (n <= 60) begin
                free_buffers[0][1] += buffer_limit - 3;
                free_buffers[0][3] += buffer_limit - 1;
                withhold[0][3] = 1'b0;
            end
            if (accepted_at[0] < 0 || accepted_at[1] < 0 || left_at[0] < 0 || left_at[1] < 0)
                fail($sformatf("%s: Y accepted %0d, left %0d; Y2 accepted %0d, left %0d", what, accepted_at[0],
                               left_at[0], accepted_at[1], left_at[1]));
            else begin
                early = 0;
                for (int k = 0; k < 2; k++)
                    if (int'(left_at[k] - accepted_at[k]) <= direct)
                        early++;
                $display("%s: Y left after %0d cycles and Y2 after %0d, the third credit at the pins %0d cycles before Y",
                         what, int'(left_at[0] - accepted_at[0]), int'(left_at[1] - accepted_at[1]),
                         returned_at < 0 ? -1 : int'(accepted_at[0] - returned_at));
                if (early > 1)
                    fail($sformatf("%s: Y and Y2 both left within %0d cycles, so one took a credit owed to X or a1",
                                   what, direct));
                if (returned_at >= 0 && accepted_at[0] - returned_at >= 2 && int'(left_at[0] - accepted_at[0]) > 14)
                    fail($sformatf("%s: Y left after %0d cycles with a spare credit counted, bound 14", what,
                                   int'(left_at[0] - accepted_at[0])));
            end
            wait_drained(400, what);
            wait_credits_settled();
        end
    endtask

    // Latency after a short credit stall under moderate traffic (Credits, Latency). The fabric has 16 buffers per
    // lane and class and returns each 1 to 4 cycles after its descriptor left. One lane and class carries one
    // descriptor every gap cycles over the four slices in turn. The fabric holds that class's returns for 80
    // cycles, so some descriptors wait for late credits, and then returns them all. Once the shortage is over,
    // nothing contends and credits are free at steering, so every descriptor that leaves from 300 cycles after
    // the stall on must do so within the bound of 14 cycles.
    task automatic run_latency_after_stall();
        int cases[7][3] = '{'{0, 1, 4}, '{0, 1, 2}, '{0, 1, 3}, '{0, 1, 5}, '{1, 0, 4}, '{1, 2, 4}, '{0, 3, 2}};
        return_lag = 4;
        wait_credits_settled();
        foreach (cases[k]) begin
            int lane;
            int desc_class;
            int gap;
            string what;
            lane = cases[k][0];
            desc_class = cases[k][1];
            gap = cases[k][2];
            what = $sformatf("lane %0d class %0d at one every %0d cycles after an 80-cycle credit stall", lane,
                             desc_class, gap);
            for (int t = 0; t < 1180; t++) begin
                if (t % gap == 0)
                    send_desc(make_desc({lane[0], 5'd3, 2'(t / gap)}, 2'(desc_class), 1'b0, 1'b0, 1'b0, 16'd0));
                if (t == 200)
                    withhold[lane][desc_class] = 1'b1;
                if (t == 280)
                    withhold[lane][desc_class] = 1'b0;
                if (t == 580) begin
                    latency_max = 0;
                    latency_count = 0;
                end
                tick();
            end
            wait_drained(400, what);
            if (latency_count < 600 / gap)
                fail($sformatf("%s: %0d descriptors left in the measured part, expected %0d", what, latency_count,
                               600 / gap));
            else if (latency_max > 14)
                fail($sformatf("%s: latency up to %0d cycles over %0d descriptors, bound 14", what, latency_max,
                               latency_count));
            else
                $display("%s: latency up to %0d cycles over %0d descriptors", what, latency_max, latency_count);
            wait_credits_settled();
        end
        return_lag = 1;
        wait_credits_settled();
    endtask

    // First accesses, offered through the reset so that they go in the first ready cycle
    function automatic void offer_first_access(logic [7:0] stream);
        send_desc(make_desc(stream, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        send_config(4'd1, stream, '0, 8'd0, 2'd0);
        send_config(4'd3, stream, '0, 8'd0, 2'd0);
        send_config(4'd4, stream, '0, 8'd0, 2'd1);
        send_desc(make_desc(8'(stream + 128), 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
    endfunction

    task automatic check_first_access();
        for (int l = 0; l < 2; l++)
            if (first_accept[l] != ready_cycle)
                fail($sformatf("lane %0d ready from cycle %0d, first access in cycle %0d", l, ready_cycle,
                               first_accept[l]));
    endtask

    task automatic reset_in_traffic(int cycles, logic [7:0] stream);
        core_rst_n = 1'b0;
        send_queue[0].delete();
        send_queue[1].delete();
        offer_first_access(stream);
        wait_cycles(cycles);
        core_rst_n = 1'b1;
        wait_engine_ready(400);
        fill_random(0, 300, 127, 1'b1);
        fill_random(1, 300, 127, 1'b1);
        wait_drained(3000, "traffic after reset");
        check_first_access();
    endtask

    task automatic run_reset();
        check_first_access();
        wait_drained(200, "first access");

        // Traffic, rules and a fence in flight when the reset comes
        send_config(4'd0, 8'd12, 28'h0ffffff, 8'd0, 2'd0);
        send_config(4'd0, 8'd140, 28'h0ffffff, 8'd0, 2'd0);
        fill_random(0, 400, 127, 1'b1);
        fill_random(1, 400, 127, 1'b1);
        send_desc(make_desc(8'd12, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        withhold[0][2] = 1'b1;
        wait_cycles(250);
        withhold[0][2] = 1'b0;

        // Fewer buffers after this reset, so that a credit counted in reset would be spent
        buffer_limit = 2;
        reset_in_traffic(20, 8'd12);

        // Short reset with a swap and rule writes in progress
        buffer_limit = 16;
        fill_random(0, 200, 127, 1'b1);
        send_swap(8'd40, 8'd41, 0);
        send_config(4'd0, 8'd12, 28'h0ffffff, 8'd0, 2'd0);
        fill_random(1, 200, 127, 1'b1);
        wait_cycles(120);
        reset_in_traffic(3, 8'd140);

        // Reset while rule rows of every slice are being written and read
        for (int k = 0; k < 40; k++)
            send_config(4'(k % 2), 8'(4 * k + k % 4), 28'($urandom), 8'd0, 2'd0);
        wait_cycles(30);
        reset_in_traffic(5, 8'd44);
        for (int k = 0; k < 8; k++)
            send_config(4'd1, 8'(4 * k + k % 4), '0, 8'd0, 2'd0);

        run_grant_turn();
        run_reset_after_handback();
    endtask

    // A reset that comes while late grants are handed back. In each lane one class waits with one
    // descriptor in slice 0 and three in slice 1, so the late grants go to slice 0, slice 1 and slice 0
    // again, and slice 0 hands the third back on crd_back. The reset comes 0 to 15 cycles after the fabric
    // starts to return credits, so in some trial it reaches the slices in the cycle of a hand-back. After
    // the reset the fabric returns no credit, and one descriptor of every lane and class is offered: a
    // grant from before the reset counted back as a free credit would let one leave without a credit.
    task automatic run_reset_after_handback();
        logic [63:0] probe[2][4];
        logic [1:0] waiting_class[2];
        waiting_class = '{2'd1, 2'd3};
        wait_drained(2000, "traffic before the hand-back resets");
        for (int offset = 0; offset < 16; offset++) begin
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    withhold[l][c] = 1'b1;
            core_rst_n = 1'b0;
            wait_cycles(4);
            core_rst_n = 1'b1;
            wait_engine_ready(400);

            for (int l = 0; l < 2; l++) begin
                send_desc(make_desc({l[0], 7'd0}, waiting_class[l], 1'b0, 1'b0, 1'b0, 16'd0));
                for (int k = 0; k < 3; k++)
                    send_desc(make_desc({l[0], 7'd1}, waiting_class[l], 1'b0, 1'b0, 1'b0, 16'd0));
            end
            wait_drained_ingress(0, 200);
            wait_drained_ingress(1, 200);
            wait_cycles(30);
            for (int l = 0; l < 2; l++)
                withhold[l][waiting_class[l]] = 1'b0;
            wait_cycles(offset);
            for (int l = 0; l < 2; l++)
                withhold[l][waiting_class[l]] = 1'b1;
            core_rst_n = 1'b0;
            wait_cycles(4);
            core_rst_n = 1'b1;
            wait_engine_ready(400);

            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++) begin
                    probe[l][c] = make_desc({l[0], 5'(8 + c), 2'(c)}, 2'(c), 1'b0, 1'b0, 1'b0, 16'd0);
                    send_desc(probe[l][c]);
                end
            wait_cycles(60);
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    if (!still_pending(probe[l][c]))
                        fail($sformatf("reset %0d cycles into the returns: lane %0d class %0d left with no %s",
                                       offset, l, c, "credit since the reset"));
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    withhold[l][c] = 1'b0;
            wait_drained(500, "probes after the hand-back reset");
        end
    endtask

    // Late credits after reset go to slice 0 first, then round the slices in order. Every lane and class is
    // starved from the reset on, and the descriptors arrive from slice 3 down to slice 0, so the age order
    // is the reverse of the turn.
    task automatic run_grant_turn();
        logic [63:0] waiting[2][4][4];
        wait_drained(2000, "traffic before the grant reset");
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                withhold[l][c] = 1'b1;
        core_rst_n = 1'b0;
        wait_cycles(4);
        core_rst_n = 1'b1;
        wait_engine_ready(400);

        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                for (int k = 3; k >= 0; k--) begin
                    waiting[l][c][k] = make_desc({l[0], 5'(20 + c), 2'(k)}, 2'(c), 1'b0, 1'b0, 1'b0, 16'd0);
                    send_desc(waiting[l][c][k]);
                end
        wait_drained_ingress(0, 200);
        wait_drained_ingress(1, 200);
        wait_cycles(30);

        // One credit at a time
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                for (int turn = 0; turn < 4; turn++) begin
                    release_credits(l, c, 1);
                    wait_cycles(30);
                    for (int k = 0; k < 4; k++)
                        if (k <= turn && still_pending(waiting[l][c][k]))
                            fail($sformatf("lane %0d class %0d late credit %0d: slice %0d still waits", l, c, turn,
                                           k));
                        else if (k > turn && !still_pending(waiting[l][c][k]))
                            fail($sformatf("lane %0d class %0d late credit %0d: slice %0d left out of turn", l, c,
                                           turn, k));
                end

        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                withhold[l][c] = 1'b0;
    endtask

    // Pending entries of one slice and class, wherever they are in the engine
    function automatic int queue_load(logic [1:0] slice, logic [1:0] desc_class);
        int count;
        count = 0;
        for (int t = 0; t < 255; t++)
            if (slice_of[t] == slice)
                foreach (pending[t][i])
                    if (pending[t][i].desc[55:54] == desc_class)
                        count++;
        return count;
    endfunction

    function automatic int lane_load(int lane, logic [1:0] desc_class);
        int count;
        count = 0;
        for (int t = 0; t < 255; t++)
            if (t[7] == lane[0])
                foreach (pending[t][i])
                    if (pending[t][i].desc[55:54] == desc_class)
                        count++;
        return count;
    endfunction

    // Entries of one slice and class accepted before a given acceptance order
    function automatic int older_in_queue(logic [1:0] slice, logic [1:0] desc_class, longint order);
        int count;
        count = 0;
        for (int t = 0; t < 255; t++)
            if (slice_of[t] == slice)
                foreach (pending[t][i])
                    if (pending[t][i].desc[55:54] == desc_class && pending[t][i].order < order)
                        count++;
        return count;
    endfunction

    // In a quiet engine every descriptor that its rules let pass all older ones of its stream, with its credit
    // class flowing, must have left. Fences are left out. So is a descriptor with six older entries of its class
    // in its slice, since it may wait in the SRAM part, the smallest window the slice may be built with being
    // six. The slice also holds back a descriptor whose stream has been in the SRAM part of another queue since
    // that part was last empty, when the oldest entry there may be older and of a class that it may not pass
    // without the ID-based override.
    function automatic void check_passers(string what);
        for (int s = 0; s < 255; s++)
            foreach (pending[s][i]) begin
                entry_t e;
                logic free;
                logic [1:0] slice;
                logic [1:0] own;
                logic [27:0] rule;
                e = pending[s][i];
                slice = slice_of[s];
                own = e.desc[55:54];
                rule = current_rule(8'(s));
                free = !is_fence(e.desc) && e.version == rule_history[s].size() - 1;
                if (withhold[s / 128][own] || lane_load(s / 128, own) > buffer_limit)
                    free = 1'b0;
                if (older_in_queue(slice, own, e.order) >= 6)
                    free = 1'b0;
                for (int q = 0; q < 4; q++)
                    if (q != own && spilled_streams[slice][q][s] && !rule[4 * own + q] && !(e.desc[53] && rule[16 + own])
                        && older_in_queue(slice, 2'(q), e.order) >= 7)
                        free = 1'b0;
                for (int j = 0; j < i; j++)
                    if (!may_pass(rule, e.desc, pending[s][j].desc))
                        free = 1'b0;
                if (free) begin
                    fail($sformatf("%s: %h may pass every older descriptor of its stream and is still waiting", what,
                                   e.desc));
                    for (int j = 0; j < i; j++)
                        $display("  older %h, queue load %0d", pending[s][j].desc,
                                 queue_load(slice, pending[s][j].desc[55:54]));
                    $display("  rule %h, loads %0d %0d %0d %0d", rule, queue_load(slice, 2'd0),
                             queue_load(slice, 2'd1), queue_load(slice, 2'd2), queue_load(slice, 2'd3));
                end
            end
    endfunction

    // Wait at least count cycles, then until nothing has been accepted or has left for 32 cycles. Late
    // credits go round the slices' want and grant loop, so a queue whose credits were just released may
    // still be moving well after the fabric has returned them.
    task automatic wait_settled(int count, string what);
        wait_cycles(count);
        for (int n = 0; n < 1000 && cycle_count - last_activity < 32; n++)
            tick();
        if (cycle_count - last_activity < 32)
            fail($sformatf("%s: traffic still moving 1000 cycles after the wait", what));
    endtask

    // Let exactly count credits of one lane and class back, then withhold them again
    task automatic release_credits(int lane, int desc_class, int count);
        int start;
        start = free_buffers[lane][desc_class];
        withhold[lane][desc_class] = 1'b0;
        for (int n = 0; n < 200 && start - free_buffers[lane][desc_class] < count; n++)
            tick();
        withhold[lane][desc_class] = 1'b1;
    endtask

    // Deep windows on every slice. Class b is starved of credits. A strict stream P holds one class b entry
    // and a set number of younger entries in every other window, so later entries land at high slot numbers.
    // A filler stream fills the rest of window b, the older entries of stream A spill behind it, and younger
    // entries of A go to the other windows. Credits then come back for P and the filler alone, so the spilled
    // entries of A are refilled behind younger ones that may pass them. In odd rounds a second class is
    // starved as well, so that a dependency lost on an older entry of that class shows at the pins.
    task automatic run_windows();
        for (int round = 0; round < 64; round++) begin
            int lane;
            logic [1:0] slice;
            logic [1:0] blocked;
            logic [7:0] streams[5];
            int prefill[4];
            int filler;
            int spilled;
            logic [1:0] younger[$];
            logic [1:0] second;
            lane = (round / 4) % 2;
            slice = 2'(round);
            blocked = 2'(round / 8 + round);
            second = 2'(blocked + 1 + (round / 2) % 3);
            for (int g = 0; g < 5; g++) begin
                streams[g] = {lane[0], 5'(7 * g + 3 * round + 1), slice};
                if (streams[g] == 8'd255)
                    streams[g] = 8'd251;
            end
            send_config(4'd0, streams[0], round % 7 == 0 ? 28'd0 : 28'($urandom), 8'd0, 2'd0);
            for (int g = 1; g < 3; g++)
                send_config(4'd0, streams[g], 28'($urandom), 8'd0, 2'd0);
            send_config(4'd0, streams[4], 28'd0, 8'd0, 2'd0);
            wait_drained(200, "window rules");
            drain_credits(lane, blocked, 0);
            if (round % 2 == 1)
                drain_credits(lane, second, 0);
            wait_cycles(4);

            // Stream P in every window
            send_desc(make_desc(streams[4], blocked, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int q = 1; q < 4; q++) begin
                prefill[q] = (3 * round + 2 * q + round / 32) % (round % 2 == 0 ? 7 : 8);
                for (int i = 0; i < prefill[q]; i++)
                    send_desc(make_desc(streams[4], 2'(blocked + q), 1'($urandom), 1'($urandom), 1'b0, 16'd0));
            end

            // Window filler, then the older entries of stream A
            filler = round % 2 == 0 ? 7 : int'($urandom % 8);
            spilled = 2 + int'($urandom % 5);
            for (int i = 0; i < filler; i++)
                send_desc(make_desc(streams[3], blocked, 1'b0, 1'b0, round % 8 != 3 && i == filler - 1, 16'd0));
            for (int i = 0; i < spilled; i++)
                send_desc(make_desc(streams[0], blocked, 1'($urandom), 1'($urandom), round % 8 == 5 && i == 1,
                                    16'($urandom % 2)));

            // Younger entries of A in the other classes, back to back in random class order. In odd rounds they
            // overflow their windows.
            younger.delete();
            for (int q = 1; q < 4; q++) begin
                int count;
                if (round % 2 == 0)
                    count = 1 + int'($urandom % (7 - prefill[q]));
                else
                    count = 8 - prefill[q] + int'($urandom % 3);
                for (int i = 0; i < count; i++)
                    younger.push_back(2'(blocked + q));
            end
            younger.shuffle();
            foreach (younger[i])
                send_desc(make_desc(streams[0], younger[i], 1'($urandom), 1'($urandom), 1'b0, 16'($urandom % 2)));
            wait_drained_ingress(lane, 200);
            wait_settled(30, "younger entries");
            check_passers("younger entries");

            // Other streams pass at high slot numbers
            latency_watch = 1'b1;
            for (int i = 0; i < (round % 2 == 0 ? 10 : 0); i++) begin
                send_desc(make_desc(streams[1 + i % 2], 2'(blocked + 1 + $urandom % 3), 1'($urandom), 1'($urandom),
                                    1'b0, 16'($urandom % 2)));
                wait_cycles(3);
            end
            wait_settled(30, "starved class");
            latency_watch = 1'b0;
            free_watch.delete();
            check_passers("starved class");

            // Refill of the older entries
            release_credits(lane, blocked, filler + 1);
            wait_settled(40, "refilled class");
            check_passers("refilled class");
            withhold[lane][blocked] = 1'b0;
            if (round % 2 == 1) begin
                wait_settled(60, "second starved class");
                check_passers("second starved class");
                withhold[lane][second] = 1'b0;
            end
            wait_drained(600, "deep windows");
        end
    endtask

    // Protocol model cases, with one credit per lane and class
    task automatic run_model_cases();
        set_buffer_limit(1);
        wait_credits_settled();
        for (int k = 0; k < 4; k++) begin
            logic [7:0] stream;
            stream = 8'(140 + k);

            // Lane 1 stream, rule read behind a fence
            send_desc(make_desc(stream, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
            send_desc(make_desc(stream, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
            send_config(4'd1, stream, '0, 8'd0, 2'd0);
            wait_drained(300, "rule read behind a fence");
        end
        set_buffer_limit(16);
        wait_credits_settled();

        for (int k = 0; k < 4; k++) begin
            logic [7:0] stream_a;
            logic [7:0] stream_b;
            logic [7:0] other;
            stream_a = 8'(16 + k);
            stream_b = 8'(20 + k);
            other = 8'(24 + (k + 1) % 4);

            // Row vector with the last spilled entry in the read register
            drain_credits(0, 1, 0);
            drain_credits(0, 0, 1);
            send_desc(make_desc(other, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_a, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 7; i++)
                send_desc(make_desc(stream_a, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_b, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_b, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(40);
            withhold[0][1] = 1'b0;
            wait_cycles(20);
            withhold[0][0] = 1'b0;
            wait_drained(400, "row vector with the last spilled entry");

            // Refill in the rule read stage
            drain_credits(0, 1, 0);
            drain_credits(0, 0, 1);
            send_desc(make_desc(other, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_b, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 7; i++)
                send_desc(make_desc(stream_a, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_b, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_b, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(40);
            withhold[0][1] = 1'b0;
            wait_cycles(20);
            withhold[0][0] = 1'b0;
            wait_drained(400, "refill in the rule read stage");
        end

        // Fence behind the other lane, accepted in the same cycle
        for (int k = 0; k < 4; k++) begin
            drain_credits(0, 0, 0);
            lane_hold = '{1'b1, 1'b1};
            send_desc(make_desc(8'(8 + k), 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(8'(128 + 8 + (k + 1) % 4), 2'(k), 1'b0, 1'b0, 1'b1, 16'd0));
            tick();
            lane_hold = '{1'b0, 1'b0};
            wait_cycles(40);
            withhold[0][0] = 1'b0;
            wait_drained(300, "fence behind the other lane");
        end
    endtask

    // Fences that take every tracking slot in the merge while the staging FIFOs hold a backlog and answers
    // pass through the response path. The last eight rounds send one fence each, so that a fence that waits for
    // the backlog passes through every slot of the ring.
    task automatic run_fence_slots();
        for (int round = 0; round < 20; round++) begin
            drain_credits(0, 0, 0);
            wait_credits_settled();
            for (int k = 0; k < 4; k++) begin
                send_desc(make_desc(8'(64 + k), 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = 0; i < 10; i++)
                    send_desc(make_desc(8'(64 + k), 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            end
            send_config(4'd3, 8'(130 + round), '0, 8'd0, 2'd0);
            send_config(4'd1, 8'(130 + round), '0, 8'd0, 2'd0);
            wait_cycles(40);
            withhold[0][0] = 1'b0;
            send_desc(make_desc(8'(72 + round % 4), 2'(round), 1'b0, 1'b0, 1'b1, 16'd0));
            if (round % 3 == 2 && round < 12)
                send_desc(make_desc(8'(140 + round % 4), 2'(round), 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 3; i++)
                send_config(4'd4, 8'(130 + i), '0, 8'd0, 2'(i));
            fill_random(1, 10, 16, 1'b0);
            wait_drained(400, "fence slots");
        end
    endtask

    // Answers meet a full lane 1 merge. Every slice holds a lane 1 stream whose uncredited posted head blocks
    // twelve younger descriptors, two of the streams with a fence among them. The four streams are accepted in
    // turn, so that each has credits for most of its descriptors. Their release fills all four lane 1 staging
    // FIFOs while a run of packets with unknown opcodes is answered, one answer every four cycles, so the
    // response path fills and fences enter their FIFOs while answers are held.
    task automatic run_answer_backlog();
        for (int variant = 0; variant < 2; variant++) begin
            for (int k = 0; k < 4; k++)
                send_config(4'd0, {1'b1, 5'(24 + k), 2'(k)}, 28'd0, 8'd0, 2'd0);
            wait_drained(200, "backlog rules");
            drain_credits(1, 0, 0);
            for (int i = 0; i < 13; i++)
                for (int k = 0; k < 4; k++) begin
                    logic [1:0] desc_class;
                    desc_class = i == 0 ? 2'd0 : i % 2 == 0 ? 2'd1 : 2'd3;
                    send_desc(make_desc({1'b1, 5'(24 + k), 2'(k)}, desc_class, 1'b0, 1'b0, i == 7 && k % 2 == variant,
                                        16'd0));
                end
            wait_drained_ingress(1, 300);
            wait_cycles(30);
            withhold[1][0] = 1'b0;
            wait_cycles(4 + 4 * variant);
            for (int i = 0; i < 16; i++)
                send_config(4'(5 + i % 2), 8'(24 + i), '0, 8'd0, 2'd0);
            wait_drained(1000, "answers behind a full merge");
        end
    endtask

    // A fence that enters the merge while one staging FIFO of the other lane still holds older descriptors.
    // A stuck head releases a chain of twelve into that FIFO, and younger traffic of the same lane from the
    // other slices slows its drain, so the fence must wait for it alone. Each FIFO takes eight rounds in turn,
    // so that it is the last source of a fence in every slot of the merge's ring.
    task automatic run_last_source();
        for (int round = 0; round < 64; round++) begin
            int lane;
            logic [1:0] slice;
            logic [7:0] chain;
            lane = round / 32;
            slice = 2'(round / 8);
            chain = {lane[0], 5'd20, slice};
            send_config(4'd0, chain, 28'd0, 8'd0, 2'd0);
            wait_drained(200, "chain rule");
            drain_credits(lane, 0, 0);
            send_desc(make_desc(chain, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 12; i++)
                send_desc(make_desc(chain, 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(lane, 100);
            wait_cycles(2);
            send_desc(make_desc({~lane[0], 5'd21, slice + 2'd1}, 2'(round), 1'b0, 1'b0, 1'b1, 16'd0));
            wait_cycles(20);
            withhold[lane][0] = 1'b0;
            for (int i = 0; i < 30; i++) begin
                send_desc(make_desc({lane[0], 5'(22 + i % 8), slice + 2'(1 + i % 3)}, 2'(1 + i % 3), 1'b0, 1'b0,
                                    1'b0, 16'd0));
                wait_cycles(2);
            end
            wait_drained(400, "last source of a fence");
        end
    endtask

    // Lane 1 fence waiting in the skid buffer behind a swap while lane 0 moves
    task automatic run_skid_fences();
        for (int offset = 0; offset < 8; offset++) begin
            wait_drained(300, "idle before the skid fence");
            wait_cycles(16);
            send_swap(8'd200, 8'd201, 0);
            send_desc(make_desc(8'(160 + offset % 4), 2'(offset), 1'b0, 1'b0, 1'b1, 16'd0));
            send_desc(make_desc(8'(164 + offset % 4), 2'(offset + 1), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_cycles(offset);
            for (int i = 0; i < 1 + offset % 3; i++)
                send_desc(make_desc(8'(48 + i), 2'(i), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained(300, "skid fence");
        end
    endtask

    // Decoder table accesses in a saturated egress lane. Every slice holds a stream whose uncredited posted head
    // blocks twelve credited descriptors, so once the heads' credits come back the lane sends one descriptor a
    // cycle. An egress read takes one cycle from the lane and a swap of two of its streams takes two, one per
    // egress row, so the burst shows exactly that many empty cycles.
    task automatic run_egress_accesses();
        for (int round = 0; round < 6; round++) begin
            int lane;
            int accesses;
            int busy_cycles;
            int empty;
            longint first;
            longint last;
            lane = round % 2;
            accesses = round / 2;
            for (int k = 0; k < 4; k++)
                send_config(4'd0, {lane[0], 5'd16, 2'(k)}, 28'd0, 8'd0, 2'd0);
            wait_drained(200, "burst rules");
            wait_cycles(20);
            drain_credits(lane, 0, 0);
            wait_credits_settled();
            for (int k = 0; k < 4; k++) begin
                send_desc(make_desc({lane[0], 5'd16, 2'(k)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = 0; i < 12; i++)
                    send_desc(make_desc({lane[0], 5'd16, 2'(k)}, 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            end
            wait_drained_ingress(lane, 200);
            wait_cycles(20);
            egress_cycles[lane].delete();
            egress_streams[lane].delete();
            egress_record = 1'b1;
            withhold[lane][0] = 1'b0;

            // Access once the burst is under way
            for (int n = 0; n < 200 && egress_cycles[lane].size() < 8; n++)
                tick();
            if (accesses == 1)
                send_config(4'd4, {lane[0], 5'd22, 2'd1}, '0, 8'd0, 2'd1);
            else if (accesses == 2)
                send_swap({lane[0], 5'd21, 2'd0}, {lane[0], 5'd21, 2'd1}, 0);
            wait_drained(400, "saturated lane");
            egress_record = 1'b0;

            // Empty cycles between the first and last descriptor of the burst
            first = -1;
            last = -1;
            foreach (egress_cycles[lane][i])
                if (egress_streams[lane][i][6:2] == 5'd16) begin
                    if (first < 0)
                        first = egress_cycles[lane][i];
                    last = egress_cycles[lane][i];
                end
            busy_cycles = 0;
            foreach (egress_cycles[lane][i])
                if (egress_cycles[lane][i] >= first && egress_cycles[lane][i] <= last)
                    busy_cycles++;
            empty = int'(last - first + 1) - busy_cycles;
            $display("lane %0d burst of %0d cycles, %0d empty, %0d egress table accesses", lane, last - first + 1,
                     empty, accesses);
            if (empty != accesses)
                fail($sformatf("lane %0d burst had %0d empty cycles for %0d egress table accesses", lane, empty,
                               accesses));
        end
        wait_credits_settled();
    endtask

    // Answers pass the response path while a fence waits in the merge. A backlog from all four slices keeps the
    // fence in its staging FIFO for many cycles, and context reads answer on lane 1 all the while, so some
    // answers are already in the path when the fence enters its FIFO and others arrive after it. Sixteen rounds
    // of one fence each put a waiting fence twice into each of the eight places for outstanding fences.
    task automatic run_answers_beside_fences();
        for (int round = 0; round < 16; round++) begin
            int lane;
            lane = round % 2;
            for (int k = 0; k < 4; k++)
                send_config(4'd0, {lane[0], 5'd16, 2'(k)}, 28'd0, 8'd0, 2'd0);
            wait_drained(200, "backlog rules");
            wait_cycles(20);
            drain_credits(lane, 0, 0);
            wait_credits_settled();
            for (int k = 0; k < 4; k++) begin
                send_desc(make_desc({lane[0], 5'd16, 2'(k)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = 0; i < 10; i++)
                    send_desc(make_desc({lane[0], 5'd16, 2'(k)}, 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            end
            wait_drained_ingress(lane, 200);
            wait_cycles(20);
            withhold[lane][0] = 1'b0;
            send_desc(make_desc({lane[0], 5'd17, 2'(round / 2)}, 2'(round), 1'b0, 1'b0, 1'b1, 16'd0));
            for (int i = 0; i < 16; i++) begin
                send_config(4'd3, 8'(130 + i), '0, 8'd0, 2'd0);
                wait_cycles(4);
            end
            wait_drained(600, "answers beside a fence");
        end
    endtask

    // Fences beside lane 1 packets
    task automatic run_packet_fences();
        logic [63:0] held;

        // Lane 1 descriptor held at I2 by a full queue, packet behind it
        drain_credits(0, 1, 0);
        drain_credits(1, 1, 0);
        for (int i = 0; i < 128; i++)
            send_desc(make_desc({1'b0, 5'(i % 32), 2'd2}, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
        wait_drained_ingress(0, 300);
        wait_cycles(10);
        held = make_desc(8'd210, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0);
        send_desc(held);
        wait_drained_ingress(1, 100);
        wait_cycles(10);
        send_desc(make_desc(8'd1, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        tick();
        send_config(4'd1, 8'd1, '0, 8'd0, 2'd0);
        wait_cycles(20);
        withhold[0][1] = 1'b0;
        for (int n = 0; n < 1500 && lane_load(0, 2'd1) != 0; n++)
            tick();
        if (lane_load(0, 2'd1) != 0)
            fail("full queue did not drain in 1500 cycles");
        wait_cycles(40);
        if (!still_pending(held))
            fail($sformatf("test setup: %h left without its credit", held));
        withhold[1][1] = 1'b0;
        wait_drained(300, "fence beside a packet behind a full queue");

        // Ninth lane 0 fence at I3, then a lane 1 fence, a packet and a lane 0 fence
        drain_credits(0, 3, 0);
        for (int i = 0; i < 9; i++)
            send_desc(make_desc({1'b0, 5'(4 + i), 2'(i)}, 2'd3, 1'b0, 1'b0, 1'b1, 16'd0));
        wait_drained_ingress(0, 100);
        wait_cycles(10);
        send_desc(make_desc(8'd150, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        tick();
        send_config(4'd1, 8'd150, '0, 8'd0, 2'd0);
        send_desc(make_desc(8'd13, 2'd0, 1'b0, 1'b0, 1'b1, 16'd0));
        wait_cycles(20);
        withhold[0][3] = 1'b0;
        wait_drained(400, "lane 1 fence beside a packet");
        wait_credits_settled();

        // Fences on both lanes around a packet in an idle engine
        for (int offset = 0; offset < 6; offset++) begin
            send_desc(make_desc(8'd16, 2'(offset), 1'b0, 1'b0, 1'b1, 16'd0));
            send_desc(make_desc(8'd145, 2'(offset + 1), 1'b0, 1'b0, 1'b1, 16'd0));
            send_config(4'(offset % 2), 8'd145, current_rule(8'd145), 8'd0, 2'd0);
            wait_cycles(offset);
            send_desc(make_desc(8'd20, 2'(offset + 2), 1'b0, 1'b0, 1'b1, 16'd0));
            wait_drained(100, $sformatf("fence %0d cycles after a packet", offset));
        end

        // Random packets near fences, scarce credits and slow returns
        for (int trial = 0; trial < 120; trial++) begin
            int leading;
            int first;
            int second;
            logic [7:0] stream;
            leading = $urandom % 3;
            first = $urandom % 7;
            second = first + $urandom % 4;
            set_buffer_limit(1 + $urandom % 3);
            for (int i = 0; i < leading; i++)
                send_desc(make_desc({1'b1, 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'($urandom), 16'd0));
            stream = {1'($urandom), 7'($urandom % 64)};
            send_config(4'($urandom % 2), stream, current_rule(stream), 8'd0, 2'd0);
            if ($urandom % 2 == 0)
                send_desc(make_desc({1'b0, 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'($urandom), 16'd0));
            for (int step = 0; step < second + 20; step++) begin
                if (step == first) begin
                    send_desc(make_desc({1'b0, 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'b1, 16'd0));
                    if ($urandom % 2 == 0)
                        send_desc(make_desc({1'b1, 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'($urandom),
                                            16'd0));
                end
                if (step == second)
                    send_desc(make_desc({1'b0, 7'($urandom % 64)}, 2'($urandom), 1'b0, 1'b0, 1'b1, 16'd0));

                // About one return in four cycles per lane and class
                for (int l = 0; l < 2; l++)
                    for (int c = 0; c < 4; c++)
                        withhold[l][c] = $urandom % 4 != 0;
                tick();
            end
            for (int l = 0; l < 2; l++)
                for (int c = 0; c < 4; c++)
                    withhold[l][c] = 1'b0;
            wait_drained(300, $sformatf("packet near fences, trial %0d", trial));

            // A fence that never leaves holds lane 0 for good, so we stop at the first trial that fails
            if (busy())
                break;
        end
        set_buffer_limit(16);
        wait_credits_settled();
    endtask

    // A younger entry takes a window slot that was freed below an older entry of its stream. In every slice,
    // stream S holds an uncredited head X in class x, f entries of class c behind it, then stream T's entries of
    // class c behind T's uncredited head H in class h, then entry E of S in class c. Once H's credit comes back,
    // T's entries leave, and entry N of S arrives in class c. S's rule lets N pass X and the f entries by its
    // ID-based override, but not E, which has N's requester. So N must wait for E while X holds E back. Every
    // class and every split of the window below E is taken once, slices 0 and 1 on lane 0 and 2 and 3 on lane 1.
    task automatic run_freed_slots();
        for (int round = 0; round < 60; round++) begin
            logic [1:0] c;
            logic [1:0] x;
            logic [1:0] h;
            int below;
            int split;
            int pair;
            c = 2'(round / 15);
            x = c + 2'd1;
            h = c + 2'd2;
            pair = round % 15;
            below = 1;
            while (pair >= below) begin
                pair -= below;
                below++;
            end
            split = pair;
            if (round % 15 == 0) begin
                for (int l = 0; l < 2; l++)
                    for (int q = 0; q < 4; q++)
                        withhold[l][q] = 1'b0;
                wait_credits_settled();
                for (int k = 0; k < 4; k++) begin
                    send_config(4'd0, {k[1], 5'd17, 2'(k)}, 28'(1) << (20 + c), 8'd0, 2'd0);
                    send_config(4'd0, {k[1], 5'd18, 2'(k)}, 28'd0, 8'd0, 2'd0);
                end
                wait_drained(200, "freed slot rules");
                wait_cycles(20);
                for (int l = 0; l < 2; l++) begin
                    drain_credits(l, x, 0);
                    drain_credits(l, h, 0);
                end
            end

            // X, the f entries, H, T's entries and E
            for (int k = 0; k < 4; k++) begin
                logic [7:0] stream_s;
                logic [7:0] stream_t;
                stream_s = {k[1], 5'd17, 2'(k)};
                stream_t = {k[1], 5'd18, 2'(k)};
                send_desc(make_desc(stream_s, x, 1'b0, 1'b0, 1'b0, 16'd1));
                for (int i = 0; i < split; i++)
                    send_desc(make_desc(stream_s, c, 1'b0, 1'b0, 1'b0, 16'd1));
                send_desc(make_desc(stream_t, h, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = split; i < below; i++)
                    send_desc(make_desc(stream_t, c, 1'b0, 1'b0, 1'b0, 16'd0));
                send_desc(make_desc(stream_s, c, 1'b0, 1'b0, 1'b0, 16'd2));
            end
            wait_drained_ingress(0, 200);
            wait_drained_ingress(1, 200);
            wait_cycles(20);

            // T leaves, then N arrives
            release_credits(0, h, 2);
            release_credits(1, h, 2);
            wait_cycles(20);
            for (int k = 0; k < 4; k++)
                send_desc(make_desc({k[1], 5'd17, 2'(k)}, c, 1'b0, 1'b1, 1'b0, 16'd2));
            wait_drained_ingress(0, 200);
            wait_drained_ingress(1, 200);
            wait_cycles(20);

            release_credits(0, x, 2);
            release_credits(1, x, 2);
            wait_drained(300, "freed slots");
        end
        for (int l = 0; l < 2; l++)
            for (int q = 0; q < 4; q++)
                withhold[l][q] = 1'b0;
        wait_credits_settled();
    endtask

    // An entry deep in one window waits for an older entry of its stream deep in another. In every slice the
    // older entry A of stream S sits in class a behind p uncredited fillers. Stream U's entries in class b wait
    // behind U's uncredited head in class d, which puts the younger entry B of S at slot q of window b. S is
    // strict, so B waits until A's credit comes. Every ordered pair of classes is taken with q equal to p and
    // with q apart from p, slices 0 and 1 on lane 0 and 2 and 3 on lane 1.
    task automatic run_deep_dependencies();
        for (int pair = 0; pair < 12; pair++) begin
            logic [1:0] a;
            logic [1:0] b;
            logic [1:0] d;
            a = 2'(pair / 3);
            b = a + 2'(1 + pair % 3);
            d = a + 2'd1 == b ? a + 2'd2 : a + 2'd1;
            for (int l = 0; l < 2; l++)
                for (int q = 0; q < 4; q++)
                    withhold[l][q] = 1'b0;
            wait_credits_settled();
            for (int k = 0; k < 4; k++) begin
                send_config(4'd0, {k[1], 5'd19, 2'(k)}, 28'd0, 8'd0, 2'd0);
                send_config(4'd0, {k[1], 5'd20, 2'(k)}, 28'd0, 8'd0, 2'd0);
            end
            wait_drained(200, "deep dependency rules");
            wait_cycles(20);
            for (int l = 0; l < 2; l++) begin
                drain_credits(l, a, 0);
                drain_credits(l, d, 0);
            end

            for (int variant = 0; variant < 12; variant++) begin
                int depth_a;
                int depth_b;
                depth_a = variant % 6;
                depth_b = variant < 6 ? depth_a : (depth_a + 1 + pair % 5) % 6;
                for (int k = 0; k < 4; k++) begin
                    logic [7:0] stream_s;
                    logic [7:0] stream_u;
                    stream_s = {k[1], 5'd19, 2'(k)};
                    stream_u = {k[1], 5'd20, 2'(k)};
                    for (int i = 0; i < depth_a; i++)
                        send_desc(make_desc({k[1], 5'd23, 2'(k)}, a, 1'b0, 1'b0, 1'b0, 16'd0));
                    send_desc(make_desc(stream_s, a, 1'b0, 1'b0, 1'b0, 16'd0));
                    send_desc(make_desc(stream_u, d, 1'b0, 1'b0, 1'b0, 16'd0));
                    for (int i = 0; i < depth_b; i++)
                        send_desc(make_desc(stream_u, b, 1'b0, 1'b0, 1'b0, 16'd0));
                    send_desc(make_desc(stream_s, b, 1'b0, 1'b0, 1'b0, 16'd0));
                end
                wait_drained_ingress(0, 200);
                wait_drained_ingress(1, 200);
                wait_cycles(30);
                for (int l = 0; l < 2; l++)
                    release_credits(l, a, 2 * (depth_a + 1));
                for (int l = 0; l < 2; l++)
                    release_credits(l, d, 2);
                wait_drained(300, "deep dependencies");
            end
        end
        for (int l = 0; l < 2; l++)
            for (int q = 0; q < 4; q++)
                withhold[l][q] = 1'b0;
        wait_credits_settled();
    endtask

    // Entry J must wait for an older entry S of its stream that is still on its way from the SRAM part of
    // another queue to the read register. In slice 0, S is the second entry of queue 0 and is spilled in the
    // cycle before the entry H in the read register moves to the window, so the register reloads a cycle
    // late. Refills from queues 1, 2 and 3 then win the reload for four more cycles, and J comes in through
    // queue 2 to the last slot of window 2 before S has reached the register. Every other entry is on lane 1,
    // whose credits are held, so nothing else is ready. Stream Q's chain frees the window slots one a cycle
    // once a single class 0 credit reaches its head. The credit is sent at twelve offsets around S, because
    // the case needs S at the slice in the cycle in which Q's head takes it.
    task automatic run_reload_gap();
        logic [7:0] stream_q;
        logic [7:0] stream_r;
        logic [7:0] stream_u;
        logic [1:0] chain[5];
        stream_q = {1'b0, 5'd1, 2'd0};
        stream_r = {1'b0, 5'd2, 2'd0};
        stream_u = {1'b0, 5'd3, 2'd0};
        chain = '{2'd0, 2'd1, 2'd2, 2'd2, 2'd3};
        for (int l = 0; l < 2; l++)
            for (int q = 0; q < 4; q++)
                withhold[l][q] = 1'b0;
        wait_credits_settled();
        for (int k = 1; k < 9; k++)
            send_config(4'd0, {1'b1, 5'(k), 2'd0}, 28'd0, 8'd0, 2'd0);
        for (int k = 1; k < 4; k++)
            send_config(4'd0, {1'b0, 5'(k), 2'd0}, 28'd0, 8'd0, 2'd0);
        wait_drained(300, "reload gap rules");

        for (int offset = 0; offset < 12; offset++) begin
            for (int q = 0; q < 4; q++)
                drain_credits(1, q, 0);
            drain_credits(0, 0, 0);

            // Uncredited lane 1 fillers, then Q's chain at the last slots
            for (int q = 0; q < 4; q++)
                for (int i = 0; i < (q == 2 ? 4 : 5); i++)
                    send_desc(make_desc({1'b1, 5'(1 + q), 2'd0}, 2'(q), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(1, 200);
            wait_cycles(10);
            foreach (chain[i])
                send_desc(make_desc(stream_q, chain[i], 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 200);
            wait_cycles(10);

            // Spilled entries A and H, and two each in queues 1 and 3
            send_desc(make_desc({1'b1, 5'd5, 2'd0}, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc({1'b1, 5'd6, 2'd0}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 2; i++) begin
                send_desc(make_desc({1'b1, 5'd7, 2'd0}, 2'd1, 1'b0, 1'b0, 1'b0, 16'd0));
                send_desc(make_desc({1'b1, 5'd8, 2'd0}, 2'd3, 1'b0, 1'b0, 1'b0, 16'd0));
            end
            wait_drained_ingress(1, 200);
            wait_cycles(20);

            // S, J and T back to back, and one class 0 credit for Q's head
            for (int n = 0; n < 16; n++) begin
                if (n == 6) begin
                    send_desc(make_desc(stream_r, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                    send_desc(make_desc(stream_r, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
                    send_desc(make_desc(stream_u, 2'd2, 1'b0, 1'b0, 1'b0, 16'd0));
                end
                withhold[0][0] = n != offset;
                tick();
            end
            wait_cycles(30);
            for (int l = 0; l < 2; l++)
                for (int q = 0; q < 4; q++)
                    withhold[l][q] = 1'b0;
            wait_drained(600, "reload gap");
        end
        wait_credits_settled();
    endtask

    // Slot cases. Each case puts the entry under test at depths 0 to 5 of every window of slice 0, which is
    // every slot at the built depth of 6. Stream U's entries in class b wait behind U's uncredited head in
    // class d, so the next entry of class b lands at depth k. Eleven entries of stream T fill window x and
    // spill at any window depth from 6 to 10.
    function automatic logic [7:0] slot_stream(int group);
        return {1'b0, 5'(28 + group), 2'd0};
    endfunction

    function automatic logic still_pending(logic [63:0] d);
        foreach (pending[d[63:56]][i])
            if (carried(pending[d[63:56]][i].desc) == carried(d))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic slot_rules(logic [27:0] rule_s, logic [27:0] rule_v);
        for (int l = 0; l < 2; l++)
            for (int q = 0; q < 4; q++)
                withhold[l][q] = 1'b0;
        send_config(4'd0, slot_stream(0), 28'd0, 8'd0, 2'd0);
        send_config(4'd0, slot_stream(1), rule_s, 8'd0, 2'd0);
        send_config(4'd0, slot_stream(2), 28'd0, 8'd0, 2'd0);
        send_config(4'd0, slot_stream(3), rule_v, 8'd0, 2'd0);
        wait_drained(300, "slot rules");
    endtask

    task automatic slot_prefix(logic [1:0] b, logic [1:0] d, int depth);
        send_desc(make_desc(slot_stream(2), d, 1'b0, 1'b0, 1'b0, 16'd0));
        for (int i = 0; i < depth; i++)
            send_desc(make_desc(slot_stream(2), b, 1'b0, 1'b0, 1'b0, 16'd0));
    endtask

    // Overrides against a refilled entry. Entry J of stream S in class b carries ro or ido and waits for
    // its credit. The older entry X of S is spilled in class x behind T's entries, and entry Z of stream V
    // enters right after J with the opposite override bits in V's row. Once J has its credit and X is
    // refilled, J must pass X when S's row lets it and must wait for X when it does not.
    task automatic run_slot_overrides();
        for (int round = 0; round < 96; round++) begin
            logic [1:0] b;
            logic [1:0] x;
            logic [1:0] d;
            int depth;
            logic use_ro;
            logic passes;
            logic [27:0] override;
            logic [63:0] entry_j;
            b = 2'(round / 24);
            x = b + 2'd1;
            d = b + 2'd2;
            depth = (round / 4) % 6;
            use_ro = round[0];
            passes = !round[1];
            override = 28'hf << (use_ro ? 16 : 20);
            slot_rules(passes ? override & (28'h1111111 << b) : 28'd0, passes ? 28'd0 : override);
            drain_credits(0, b, 0);
            drain_credits(0, x, 0);
            drain_credits(0, d, 0);

            slot_prefix(b, d, depth);
            for (int i = 0; i < 11; i++)
                send_desc(make_desc(slot_stream(0), x, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(slot_stream(1), x, 1'b0, 1'b0, 1'b0, 16'd0));
            entry_j = make_desc(slot_stream(1), b, use_ro, !use_ro, 1'b0, 16'd1);
            send_desc(entry_j);
            send_desc(make_desc(slot_stream(3), 2'(b + 3), 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 200);
            wait_cycles(20);

            // J's credit, then the refill of X
            withhold[0][b] = 1'b0;
            wait_cycles(20);
            release_credits(0, x, 6);
            wait_settled(30, "slot override");
            check_passers($sformatf("slot override, class %0d depth %0d", b, depth));
            if (!passes && !still_pending(entry_j))
                fail($sformatf("slot override, class %0d depth %0d: %h left before X", b, depth, entry_j));
            for (int q = 0; q < 4; q++)
                withhold[0][q] = 1'b0;
            wait_drained(400, "slot override");
        end
    endtask

    // Row written behind a waiting entry. Strict entry J of stream S in class b waits for its credit when
    // entry Y of S is spilled into class x behind T's older entries. From then on J must wait while T's
    // oldest spilled entry is older than J, even once its credit has come back. Every class x is taken for
    // every slot, since each queue has its own row bit.
    task automatic run_slot_spilled_rows();
        slot_rules(28'd0, 28'd0);
        for (int round = 0; round < 72; round++) begin
            logic [1:0] b;
            logic [1:0] x;
            logic [1:0] d;
            int depth;
            logic [63:0] entry_j;
            b = 2'(round / 18);
            x = b + 2'(1 + (round / 6) % 3);
            d = x + 2'd1 == b ? x + 2'd2 : x + 2'd1;
            depth = round % 6;
            drain_credits(0, b, 0);
            drain_credits(0, x, 0);
            drain_credits(0, d, 0);

            slot_prefix(b, d, depth);
            for (int i = 0; i < 11; i++)
                send_desc(make_desc(slot_stream(0), x, 1'b0, 1'b0, 1'b0, 16'd0));
            entry_j = make_desc(slot_stream(1), b, 1'b0, 1'b0, 1'b0, 16'd1);
            send_desc(entry_j);
            send_desc(make_desc(slot_stream(1), x, 1'b0, 1'b0, 1'b0, 16'd1));
            wait_drained_ingress(0, 200);
            wait_cycles(20);

            release_credits(0, b, 1);
            wait_cycles(30);
            if (!still_pending(entry_j))
                fail($sformatf("spilled row, class %0d depth %0d: %h left while its row was spilled in class %0d",
                               b, depth, entry_j, x));
            for (int q = 0; q < 4; q++)
                withhold[0][q] = 1'b0;
            wait_drained(400, "spilled row");
        end
    endtask

    // Fence at every slot. An older descriptor D waits for its credit in slice 1, and fence F of stream S
    // sits at depth k of window b behind U's uncredited entries. Once U's entries have left, F must still
    // wait for D.
    task automatic run_slot_fences();
        slot_rules(28'd0, 28'd0);
        for (int round = 0; round < 24; round++) begin
            logic [1:0] b;
            logic [1:0] x;
            int depth;
            b = 2'(round / 6);
            x = b + 2'd1;
            depth = round % 6;
            drain_credits(0, b, 0);
            drain_credits(0, x, 0);

            send_desc(make_desc({1'b0, 5'd29, 2'd1}, x, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < depth; i++)
                send_desc(make_desc(slot_stream(2), b, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(slot_stream(1), b, 1'b0, 1'b0, 1'b1, 16'd0));
            wait_drained_ingress(0, 200);
            wait_cycles(20);

            release_credits(0, b, depth + 1);
            wait_cycles(30);
            for (int q = 0; q < 4; q++)
                withhold[0][q] = 1'b0;
            wait_drained(400, "fence slot");
        end
    endtask

    task automatic run_slot_cases();
        set_buffer_limit(8);
        wait_credits_settled();
        run_slot_overrides();
        set_buffer_limit(4);
        wait_credits_settled();
        run_slot_spilled_rows();
        run_slot_fences();
        set_buffer_limit(16);
        wait_credits_settled();
    endtask

    // Spill write in the cycle of an insertion. Entry J of stream S in class b lands at depth k of slice 3's
    // window b, and the next entry Z of S spills into class c, whose window is full and whose SRAM part is
    // empty, in the cycle in which J is written into the window. The SRAM part of class x holds an older
    // entry of another stream. J holds its credit and has nothing older in its stream, so it must leave while
    // classes x, c and d are starved.
    task automatic run_spill_at_insertion();
        logic [7:0] stream_o;
        logic [7:0] stream_f;
        logic [7:0] stream_u;
        logic [7:0] stream_s;
        stream_o = {1'b0, 5'd8, 2'd3};
        stream_f = {1'b0, 5'd9, 2'd3};
        stream_u = {1'b0, 5'd10, 2'd3};
        stream_s = {1'b0, 5'd11, 2'd3};
        send_config(4'd0, stream_o, 28'd0, 8'd0, 2'd0);
        send_config(4'd0, stream_f, 28'd0, 8'd0, 2'd0);
        send_config(4'd0, stream_u, 28'd0, 8'd0, 2'd0);
        send_config(4'd0, stream_s, 28'd0, 8'd0, 2'd0);
        wait_drained(200, "insertion spill rules");
        for (int round = 0; round < 24; round++) begin
            logic [1:0] b;
            logic [1:0] x;
            logic [1:0] c;
            logic [1:0] d;
            int depth;
            logic [63:0] entry_j;
            b = 2'(round / 6);
            x = b + 2'd3;
            c = b + 2'd1;
            d = b + 2'd2;
            depth = round % 6;
            withhold[0][b] = 1'b0;
            drain_credits(0, x, 0);
            drain_credits(0, c, 0);
            drain_credits(0, d, 0);

            for (int i = 0; i < 7; i++)
                send_desc(make_desc(stream_o, x, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < 6; i++)
                send_desc(make_desc(stream_f, c, 1'b0, 1'b0, 1'b0, 16'd0));
            send_desc(make_desc(stream_u, d, 1'b0, 1'b0, 1'b0, 16'd0));
            for (int i = 0; i < depth; i++)
                send_desc(make_desc(stream_u, b, 1'b0, 1'b0, 1'b0, 16'd0));
            entry_j = make_desc(stream_s, b, 1'b0, 1'b0, 1'b0, 16'd1);
            send_desc(entry_j);
            send_desc(make_desc(stream_s, c, 1'b0, 1'b0, 1'b0, 16'd1));
            wait_drained_ingress(0, 200);
            wait_settled(30, "spill at insertion");
            if (still_pending(entry_j))
                fail($sformatf("spill at insertion, class %0d depth %0d: %h still waiting behind class %0d", b, depth,
                               entry_j, x));

            release_credits(0, x, 7);
            release_credits(0, c, 7);
            release_credits(0, d, 1);
            wait_drained(400, "spill at insertion");
        end
        for (int q = 0; q < 4; q++)
            withhold[0][q] = 1'b0;
        wait_credits_settled();
    endtask

    // Spill write in the cycle of a reload from the SRAM output. One queue holds a full window, its oldest
    // spilled entry in the read register and the next in the SRAM output, with its class starved. One credit
    // lets the oldest window entry go, so the read register refills the window and reloads from the SRAM
    // output. A lane 1 descriptor D of that class and slice arrives at a sweep of offsets around that cycle
    // and must leave. The classes take slices 3, 0, 1 and 2 in turn.
    task automatic run_spill_at_reload();
        for (int round = 0; round < 32; round++) begin
            logic [1:0] desc_class;
            logic [1:0] slice;
            int offset;
            int returned;
            desc_class = 2'(round / 8);
            slice = 2'd3 + desc_class;
            offset = round % 8;
            drain_credits(0, desc_class, 0);

            for (int i = 0; i < 8; i++)
                send_desc(make_desc({1'b0, 5'd12, slice}, desc_class, 1'b0, 1'b0, 1'b0, 16'd0));
            wait_drained_ingress(0, 100);
            wait_cycles(20);

            // D is accepted from two cycles before the credit to five after it. The fabric has nothing else
            // to return on lane 0, so the one cycle without the hold returns exactly one credit.
            returned = free_buffers[0][desc_class];
            for (int n = 0; n < 8; n++) begin
                if (n == offset)
                    send_desc(make_desc({1'b1, 5'd12, slice}, desc_class, 1'b0, 1'b0, 1'b0, 16'd2));
                withhold[0][desc_class] = n != 2;
                tick();
            end
            if (returned - free_buffers[0][desc_class] != 1)
                fail($sformatf("test setup: %0d class %0d credits returned at the reload, wanted 1",
                               returned - free_buffers[0][desc_class], desc_class));
            wait_cycles(20);
            release_credits(0, desc_class, 7);
            wait_drained(300, "spill at reload");
            if (round % 8 == 7)
                withhold[0][desc_class] = 1'b0;
        end
        wait_credits_settled();
    endtask

    // Answers that leave while a fence waits in the merge. The four lane 0 staging FIFOs fill with a backlog,
    // a lane 0 fence enters its FIFO behind it with the response path empty, and a rule read is answered
    // while the fence still waits. Eight rounds give the fence every slot of the merge's ring.
    task automatic run_answer_after_fence();
        for (int k = 0; k < 4; k++)
            send_config(4'd0, {1'b0, 5'd16, 2'(k)}, 28'd0, 8'd0, 2'd0);
        wait_drained(200, "answer fence rules");
        drain_credits(0, 0, 0);
        for (int round = 0; round < 8; round++) begin
            for (int k = 0; k < 4; k++) begin
                send_desc(make_desc({1'b0, 5'd16, 2'(k)}, 2'd0, 1'b0, 1'b0, 1'b0, 16'd0));
                for (int i = 0; i < 10; i++)
                    send_desc(make_desc({1'b0, 5'd16, 2'(k)}, 2'(1 + i % 3), 1'b0, 1'b0, 1'b0, 16'd0));
            end
            wait_drained_ingress(0, 200);
            wait_cycles(20);
            release_credits(0, 0, 4);
            send_desc(make_desc({1'b0, 5'd17, 2'd3}, 2'd1, 1'b0, 1'b0, 1'b1, 16'd0));

            // The fence waits in the merge for about 12 cycles behind the backlog. The rule read is sent so
            // that its answer leaves in the middle of that wait.
            wait_cycles(27);
            send_config(4'd1, 8'(130 + round), '0, 8'd0, 2'd0);
            wait_drained(400, "answer after a fence");
        end
        withhold[0][0] = 1'b0;
        wait_credits_settled();
    endtask

    initial begin
        period_ns = 1.176;
        test = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("period_ns=%f", period_ns));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        core_clk = 1'b0;
        core_rst_n = 1'b0;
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
        for (int l = 0; l < 2; l++)
            for (int c = 0; c < 4; c++)
                withhold[l][c] = 1'b0;
        buffer_limit = 16;
        return_lag = 1;
        errors = 0;
        order_count = 0;
        cycle_count = 0;
        last_activity = 0;
        accepted_total = 0;
        sent_total = 0;
        window_start = 0;
        window_end = 0;
        window_accepted = 0;
        window_sent = 0;
        latency_max = 0;
        latency_count = 0;
        watch_stream = 8'd255;
        handle_count = 0;
        latency_watch = 1'b0;
        egress_record = 1'b0;
        watchdog_extension = 0;
        reset_low_edges = 0;
        since_release = 0;
        model_reset();
        fork
            forever #(period_ns / 2.0) core_clk = ~core_clk;
            drive_inputs();
        join_none

        // Power-on reset; the reset run offers its first accesses through it
        if (test == "reset")
            offer_first_access(8'd12);
        wait_cycles(8);
        core_rst_n = 1'b1;
        wait_engine_ready(400);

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
        else if (test == "credits") begin
            run_credits();
            run_credit_stall();
            run_shared_slice();
        end
        else if (test == "chain")
            run_chain();
        else if (test == "latency")
            run_latency();
        else if (test == "reset")
            run_reset();
        else if (test == "windows") begin
            run_windows();
            watchdog_extension = 40000;
            run_freed_slots();
            run_deep_dependencies();
            run_reload_gap();
        end
        else if (test == "cases") begin
            run_model_cases();
            run_fence_slots();
            run_skid_fences();
            run_answer_backlog();
            run_last_source();
            watchdog_extension = 50000;
            run_slot_cases();
            run_spill_at_insertion();
            run_spill_at_reload();
            run_answer_after_fence();
        end
        else if (test == "idle")
            wait_cycles(2000);
        else
            fail({"unknown test ", test});

        wait_drained(2000, "final traffic");
        wait_cycles(40);
        $display("cycles %0d accepted %0d sent %0d", cycle_count, accepted_total, sent_total);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    // Watchdog. The last phases of the fences, windows and cases runs go past the usual limit, so they extend
    // it once they start, and the phases before them keep the usual one.
    initial begin
        #1;
        #(period_ns * (test == "chain" ? 100000.0 : 25000.0));
        #(period_ns * watchdog_extension);
        $display("BENCH FAIL watchdog after %0d cycles", cycle_count);
        $finish;
    end

endmodule
