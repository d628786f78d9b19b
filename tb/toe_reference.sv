// Ordering rules of the engine, as the scoreboard applies them
package toe_reference;

    function automatic logic [1:0] field_class(input logic [63:0] d);
        return d[55:54];
    endfunction

    function automatic logic is_fence(input logic [63:0] d);
        return d[51];
    endfunction

    // Younger y may leave before older x of the same stream
    function automatic logic may_pass(input logic [27:0] rule, input logic [63:0] y, input logic [63:0] x);
        logic [1:0] yc;
        logic [1:0] xc;
        yc = y[55:54];
        xc = x[55:54];
        if (y[51] || x[51])
            return 1'b0;
        if (rule[4*yc+xc])
            return 1'b1;
        if (y[53] && rule[16+yc])
            return 1'b1;
        if (y[52] && rule[20+yc] && (y[47:32] != x[47:32]))
            return 1'b1;
        return 1'b0;
    endfunction

    // Fields that must leave unchanged
    function automatic logic [47:0] carried(input logic [63:0] d);
        return {d[63:32], d[15:0]};
    endfunction

    function automatic logic [63:0] config_packet(input logic [3:0] opcode, input logic [7:0] stream_a,
                                                  input logic [27:0] rule, input logic [7:0] stream_b,
                                                  input logic [1:0] class_sel);
        logic [63:0] d;
        d = '0;
        d[63:56] = 8'd255;
        d[47:44] = opcode;
        d[39:32] = stream_a;
        if (opcode == 4'd0)
            d[27:0] = rule;
        else begin
            d[9:8] = class_sel;
            d[7:0] = stream_b;
        end
        return d;
    endfunction

endpackage
