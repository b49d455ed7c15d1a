module angle_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [47:0] x,
    input  wire [47:0] y,
    output wire        done,
    output wire [15:0] angle
);

    reg        running;
    reg [3:0]  iteration;
    reg        finished;

    reg [49:0] x_value;
    reg [49:0] y_value;
    reg [17:0] z_value;

    // the shift is held one-hot to keep the shifters shallow
    reg [15:0] shift;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            iteration <= 4'd0;
            shift <= 16'd0;
            finished <= 1'b0;
        end else begin
            finished <= running & (iteration == 4'd15);
            if (start) begin
                running <= 1'b1;
                iteration <= 4'd0;
                shift <= 16'd1;
            end else if (running) begin
                running <= (iteration != 4'd15);
                iteration <= iteration + 4'd1;
                shift <= {shift[14:0], 1'b0};
            end
        end
    end

    // pre-rotation into the right half plane
    wire [49:0] x_wide = {{2{x[47]}}, x};
    wire [49:0] y_wide = {{2{y[47]}}, y};
    wire        left_half = x[47];
    wire [49:0] x_start = left_half ? -x_wide : x_wide;
    wire [49:0] y_start = left_half ? -y_wide : y_wide;

    // z starts 2 high, which makes z >> 2 the rounded angle
    wire [17:0] z_start = left_half ? 18'h20002 : 18'h00002;

    // one vectoring iteration
    wire        rotate_down = ~y_value[49];
    reg [49:0] x_shifted;
    reg [49:0] y_shifted;
    reg [49:0] x_term;
    reg [49:0] y_term;
    integer    k;

    always @(*) begin
        x_shifted = 50'd0;
        y_shifted = 50'd0;
        for (k = 0; k < 16; k = k + 1) begin
            x_term = $signed(x_value) >>> k;
            y_term = $signed(y_value) >>> k;
            x_shifted = x_shifted | ({50{shift[k]}} & x_term);
            y_shifted = y_shifted | ({50{shift[k]}} & y_term);
        end
    end

    wire x_round = |(shift[15:1] & x_value[14:0]);
    wire y_round = |(shift[15:1] & y_value[14:0]);

    // alpha(i) is looked up a cycle ahead, to keep the table off the z adder
    reg [3:0]  alpha_index;
    reg [15:0] alpha_next;
    reg [15:0] alpha;

    always @(*) begin
        alpha_index = start ? 4'd0 : iteration + 4'd1;
        case (alpha_index)
            4'd0:  alpha_next = 16'd32768;
            4'd1:  alpha_next = 16'd19344;
            4'd2:  alpha_next = 16'd10221;
            4'd3:  alpha_next = 16'd5188;
            4'd4:  alpha_next = 16'd2604;
            4'd5:  alpha_next = 16'd1303;
            4'd6:  alpha_next = 16'd652;
            4'd7:  alpha_next = 16'd326;
            4'd8:  alpha_next = 16'd163;
            4'd9:  alpha_next = 16'd81;
            4'd10: alpha_next = 16'd41;
            4'd11: alpha_next = 16'd20;
            4'd12: alpha_next = 16'd10;
            4'd13: alpha_next = 16'd5;
            4'd14: alpha_next = 16'd3;
            default: alpha_next = 16'd1;
        endcase
    end

    always @(posedge clk) begin
        alpha <= alpha_next;
    end

    // rs(v, i) is (v >>> i) plus bit i-1 of v, which goes in as the carry and is inverted for a subtraction
    wire [49:0] x_addend = rotate_down ? y_shifted : ~y_shifted;
    wire        x_carry = rotate_down ? y_round : ~y_round;
    wire [49:0] y_addend = rotate_down ? ~x_shifted : x_shifted;
    wire        y_carry = rotate_down ? ~x_round : x_round;
    wire [17:0] z_addend = rotate_down ? {2'd0, alpha} : ~{2'd0, alpha};
    wire        z_carry = ~rotate_down;

    // the port list has no scan enable for a clock gate, so the datapath is written every edge
    // and an idle unit adds zero to keep its result
    wire [49:0] x_step = running ? x_addend : 50'd0;
    wire [49:0] y_step = running ? y_addend : 50'd0;
    wire [17:0] z_step = running ? z_addend : 18'd0;

    always @(posedge clk) begin
        x_value <= start ? x_start : x_value + x_step + {49'd0, running & x_carry};
        y_value <= start ? y_start : y_value + y_step + {49'd0, running & y_carry};
        z_value <= start ? z_start : z_value + z_step + {17'd0, running & z_carry};
    end

    assign done = finished;
    assign angle = z_value[17:2];

endmodule
