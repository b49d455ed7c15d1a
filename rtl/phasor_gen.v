module phasor_gen (
    input  wire        clk,
    input  wire [15:0] phase,
    output wire [11:0] phasor_re,
    output wire [11:0] phasor_im
);

    // round(atan(2^-i) / (2 pi) * 2^18)
    function [16:0] alpha;
        input integer index;
        begin
            case (index)
                0: alpha = 17'd32768;
                1: alpha = 17'd19344;
                2: alpha = 17'd10221;
                3: alpha = 17'd5188;
                4: alpha = 17'd2604;
                5: alpha = 17'd1303;
                6: alpha = 17'd652;
                7: alpha = 17'd326;
                8: alpha = 17'd163;
                9: alpha = 17'd81;
                10: alpha = 17'd41;
                default: alpha = 17'd20;
            endcase
        end
    endfunction

    // one iteration on {x, y, z}
    function [48:0] rotate;
        input [48:0]  state;
        input integer index;
        reg   [15:0]  x;
        reg   [15:0]  y;
        reg   [16:0]  z;
        reg   [16:0]  x_twice;
        reg   [16:0]  y_twice;
        reg   [15:0]  x_shifted;
        reg   [15:0]  y_shifted;
        reg           up;
        begin
            x = state[48:33];
            y = state[32:17];
            z = state[16:0];
            up = ~z[16];
            x_twice = {x, 1'b0};
            y_twice = {y, 1'b0};
            x_shifted = $signed(x) >>> index;
            y_shifted = $signed(y) >>> index;

            // The rounding bit of rs() enters as the carry, inverted where the term is subtracted.
            rotate[48:33] = x + (up ? ~y_shifted : y_shifted) + {15'd0, up ^ y_twice[index]};
            rotate[32:17] = y + (up ? x_shifted : ~x_shifted) + {15'd0, ~up ^ x_twice[index]};
            rotate[16:0] = up ? z - alpha(index) : z + alpha(index);
        end
    endfunction

    // quadrant and start angle
    wire [15:0] turned = phase + 16'h2000;
    wire [16:0] angle = {{2{~turned[13]}}, turned[12:0], 2'b00};
    wire [48:0] start = {16'd9944, 16'd0, angle};

    // Over all phases x and y fit in 15 bits and the residual angle shrinks to 16, 14, 12, 10
    // and 8 bits after iterations 1, 3, 5, 7 and 9, so the registers keep only those bits.
    reg [14:0] x_1;
    reg [14:0] x_2;
    reg [14:0] x_3;
    reg [14:0] x_4;
    reg [14:0] x_5;
    reg [14:0] x_6;
    reg [14:0] y_1;
    reg [14:0] y_2;
    reg [14:0] y_3;
    reg [14:0] y_4;
    reg [14:0] y_5;
    reg [14:0] y_6;
    reg [15:0] z_1;
    reg [13:0] z_2;
    reg [11:0] z_3;
    reg [9:0]  z_4;
    reg [7:0]  z_5;
    reg [1:0]  quadrant_1;
    reg [1:0]  quadrant_2;
    reg [1:0]  quadrant_3;
    reg [1:0]  quadrant_4;
    reg [1:0]  quadrant_5;
    reg [1:0]  quadrant_6;

    wire [48:0] state_1 = {x_1[14], x_1, y_1[14], y_1, z_1[15], z_1};
    wire [48:0] state_2 = {x_2[14], x_2, y_2[14], y_2, {3{z_2[13]}}, z_2};
    wire [48:0] state_3 = {x_3[14], x_3, y_3[14], y_3, {5{z_3[11]}}, z_3};
    wire [48:0] state_4 = {x_4[14], x_4, y_4[14], y_4, {7{z_4[9]}}, z_4};
    wire [48:0] state_5 = {x_5[14], x_5, y_5[14], y_5, {9{z_5[7]}}, z_5};

    // two iterations a cycle
    wire [48:0] rotated_1 = rotate(rotate(start, 0), 1);
    wire [48:0] rotated_2 = rotate(rotate(state_1, 2), 3);
    wire [48:0] rotated_3 = rotate(rotate(state_2, 4), 5);
    wire [48:0] rotated_4 = rotate(rotate(state_3, 6), 7);
    wire [48:0] rotated_5 = rotate(rotate(state_4, 8), 9);
    wire [48:0] rotated_6 = rotate(rotate(state_5, 10), 11);

    always @(posedge clk) begin
        x_1 <= rotated_1[47:33];
        y_1 <= rotated_1[31:17];
        z_1 <= rotated_1[15:0];
        x_2 <= rotated_2[47:33];
        y_2 <= rotated_2[31:17];
        z_2 <= rotated_2[13:0];
        x_3 <= rotated_3[47:33];
        y_3 <= rotated_3[31:17];
        z_3 <= rotated_3[11:0];
        x_4 <= rotated_4[47:33];
        y_4 <= rotated_4[31:17];
        z_4 <= rotated_4[9:0];
        x_5 <= rotated_5[47:33];
        y_5 <= rotated_5[31:17];
        z_5 <= rotated_5[7:0];
        x_6 <= rotated_6[47:33];
        y_6 <= rotated_6[31:17];
        quadrant_1 <= turned[15:14];
        quadrant_2 <= quadrant_1;
        quadrant_3 <= quadrant_2;
        quadrant_4 <= quadrant_3;
        quadrant_5 <= quadrant_4;
        quadrant_6 <= quadrant_5;
    end

    // rs(v, 3) and the quadrant step, with the negation folded into the rounding carry
    wire [14:0] re_source = quadrant_6[0] ? y_6 : x_6;
    wire [14:0] im_source = quadrant_6[0] ? x_6 : y_6;
    wire        re_negate = quadrant_6[0] ^ quadrant_6[1];
    wire        im_negate = quadrant_6[1];
    wire [11:0] re_value = (re_negate ? ~re_source[14:3] : re_source[14:3]) + {11'd0, re_negate ^ re_source[2]};
    wire [11:0] im_value = (im_negate ? ~im_source[14:3] : im_source[14:3]) + {11'd0, im_negate ^ im_source[2]};

    reg [11:0] result_re;
    reg [11:0] result_im;

    always @(posedge clk) begin
        result_re <= re_value;
        result_im <= im_value;
    end

    assign phasor_re = result_re;
    assign phasor_im = result_im;

endmodule
