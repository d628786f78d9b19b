// Ordering rules and packet formats of the engine, as the testbench applies them
package toe_reference;

    function automatic logic is_fence(input logic [63:0] d);
        return d[51];
    endfunction

    // Younger y may leave before older x of the same stream
    function automatic logic may_pass(input logic [27:0] rule, input logic [63:0] y, input logic [63:0] x);
        logic [1:0] y_class;
        logic [1:0] x_class;
        y_class = y[55:54];
        x_class = x[55:54];
        if (y[51] || x[51])
            return 1'b0;
        if (rule[4 * y_class + x_class])
            return 1'b1;
        if (y[53] && rule[16 + y_class])
            return 1'b1;
        if (y[52] && rule[20 + y_class] && (y[47:32] != x[47:32]))
            return 1'b1;
        return 1'b0;
    endfunction

    // Fields that travel through unchanged
    function automatic logic [47:0] carried(input logic [63:0] d);
        return {d[63:32], d[15:0]};
    endfunction

    // Configuration packet, with every bit that the decoder must ignore set at random
    function automatic logic [63:0] config_packet(input logic [3:0] opcode, input logic [7:0] stream_a,
                                                  input logic [27:0] rule, input logic [7:0] stream_b,
                                                  input logic [1:0] class_select);
        logic [63:0] d;
        d = {$urandom, $urandom};
        d[62:56] = 7'h7f;
        d[47:44] = opcode;
        d[39:32] = stream_a;
        case (opcode)
            4'd0: d[27:0] = rule;
            4'd2: d[7:0] = stream_b;
            4'd4: d[9:8] = class_select;
            default: ;
        endcase
        return d;
    endfunction

    // Answer word of a rule read
    function automatic logic [31:0] rule_answer(input logic [27:0] rule);
        return {4'b0, rule};
    endfunction

    // Answer word of a context read
    function automatic logic [31:0] context_answer(input logic [1:0] slice, input logic [15:0] ingress_sequence);
        return {14'b0, slice, ingress_sequence};
    endfunction

    // Answer word of an egress read
    function automatic logic [31:0] egress_answer(input logic [15:0] egress_sequence, input logic [1:0] class_select,
                                                  input logic [7:0] consumed);
        return {egress_sequence, 6'b0, class_select, consumed};
    endfunction

endpackage
