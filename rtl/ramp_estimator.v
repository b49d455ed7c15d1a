module ramp_estimator #(parameter LANES = 2) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  adv,
    input  wire                  start,
    input  wire                  ramp_bypass,
    input  wire [LANES*32-1:0]   stream0,
    input  wire                  operand_second_pass,
    input  wire [23:0]           phasor0_next,
    output wire [LANES*24-1:0]   stream0_phasor,
    input  wire [LANES*32-1:0]   product,
    input  wire                  accumulate,
    input  wire                  pass_end,
    output wire                  angle_start,
    output wire [47:0]           angle_x,
    output wire [47:0]           angle_y,
    input  wire                  angle_done,
    input  wire [15:0]           angle_result,
    output wire [15:0]           ramp_value,
    output wire [15:0]           ramp,
    output wire                  resume
);

    localparam TONE_ROWS = 4 / LANES;

    localparam IDLE = 3'd0;
    localparam SUM = 3'd1;
    localparam REQUEST = 3'd2;
    localparam ANGLE = 3'd3;
    localparam ROUND = 3'd4;
    localparam SETTLE = 3'd5;
    localparam RESUME = 3'd6;

    wire history_clk;

    clock_gate u_history_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(history_clk)
    );

    wire accumulator_clk;

    clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(start | (adv & accumulate)),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk)
    );

    // rs(v, 4) on the real part and its negation on the imaginary part, before the clamp
    function [12:0] round_down;
        input [15:0] value;
        input        negate;
        begin
            if (negate) begin
                round_down = ~{value[15], value[15:4]} + {12'd0, ~value[3]};
            end else begin
                round_down = {value[15], value[15:4]} + {12'd0, value[3]};
            end
        end
    endfunction

    function [11:0] clamp;
        input [12:0] value;
        begin
            if (value == 13'd2048) begin
                clamp = 12'd2047;
            end else if (value == 13'h1800) begin
                clamp = 12'h801;
            end else begin
                clamp = value[11:0];
            end
        end
    endfunction

    wire [31:0] sum_re [0:LANES-1];
    wire [31:0] sum_im [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [15:0] stream_re = stream0[32*l +: 16];
            wire [15:0] stream_im = stream0[32*l+16 +: 16];

            // previous tone of the same chain, TONE_ROWS rows ahead in the pipeline
            reg [25:0] scaled;
            wire [23:0] clamped = {clamp(scaled[25:13]), clamp(scaled[12:0])};
            wire [23:0] previous;

            always @(posedge history_clk) begin
                scaled <= {round_down(stream_im, 1'b1), round_down(stream_re, 1'b0)};
            end

            if (TONE_ROWS == 2) begin : g_short
                assign previous = clamped;
            end else begin : g_long
                reg [23:0] history [1:TONE_ROWS-2];
                integer h;

                always @(posedge history_clk) begin
                    history[1] <= clamped;
                    for (h = 2; h < TONE_ROWS - 1; h = h + 1) begin
                        history[h] <= history[h-1];
                    end
                end

                assign previous = history[TONE_ROWS-2];
            end

            // Stream 0's multiplier takes its phasor from this register in both passes,
            // so that no multiplexer lies in front of the multiplier.
            reg [23:0] operand;

            always @(posedge history_clk) begin
                operand <= operand_second_pass ? phasor0_next : previous;
            end

            assign stream0_phasor[24*l +: 24] = operand;

            reg [31:0] accumulator_re;
            reg [31:0] accumulator_im;
            wire [15:0] product_re = product[32*l +: 16];
            wire [15:0] product_im = product[32*l+16 +: 16];

            always @(posedge accumulator_clk) begin
                if (start) begin
                    accumulator_re <= 32'd0;
                    accumulator_im <= 32'd0;
                end else begin
                    accumulator_re <= accumulator_re + {{16{product_re[15]}}, product_re};
                    accumulator_im <= accumulator_im + {{16{product_im[15]}}, product_im};
                end
            end

            if (l == 0) begin : g_first
                assign sum_re[l] = accumulator_re;
                assign sum_im[l] = accumulator_im;
            end else begin : g_next
                assign sum_re[l] = sum_re[l-1] + accumulator_re;
                assign sum_im[l] = sum_im[l-1] + accumulator_im;
            end
        end
    endgenerate

    // angle request between the passes
    reg [2:0] state;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: if (adv & pass_end) state <= SUM;
                SUM: state <= REQUEST;
                REQUEST: state <= ANGLE;
                ANGLE: if (angle_done) state <= ROUND;
                ROUND: state <= SETTLE;
                SETTLE: state <= RESUME;
                default: state <= IDLE;
            endcase
        end
    end

    wire vector_clk;
    reg [47:0] vector_x;
    reg [47:0] vector_y;

    clock_gate u_vector_gate (
        .clk(clk),
        .enable(state == SUM),
        .test_enable(scan_en),
        .gated_clk(vector_clk)
    );

    always @(posedge vector_clk) begin
        vector_x <= {{16{sum_re[LANES-1][31]}}, sum_re[LANES-1]};
        vector_y <= {{16{sum_im[LANES-1][31]}}, sum_im[LANES-1]};
    end

    // rho = rs(A, 2)
    wire angle_clk;
    reg [15:1] angle;

    clock_gate u_angle_gate (
        .clk(clk),
        .enable((state == ANGLE) & angle_done),
        .test_enable(scan_en),
        .gated_clk(angle_clk)
    );

    always @(posedge angle_clk) begin
        angle <= angle_result[15:1];
    end

    wire [14:0] rounded = {angle[15], angle[15:2]} + {14'd0, angle[1]};
    wire ramp_clk;
    reg [14:0] measured;
    reg [14:0] applied;

    clock_gate u_ramp_gate (
        .clk(clk),
        .enable((state == ROUND) | rst),
        .test_enable(scan_en),
        .gated_clk(ramp_clk)
    );

    always @(posedge ramp_clk) begin
        if (rst) begin
            measured <= 15'd0;
        end else begin
            measured <= rounded;
        end
    end

    wire applied_clk;

    clock_gate u_applied_gate (
        .clk(clk),
        .enable(state == ROUND),
        .test_enable(scan_en),
        .gated_clk(applied_clk)
    );

    always @(posedge applied_clk) begin
        applied <= ramp_bypass ? 15'd0 : rounded;
    end

    assign angle_start = (state == REQUEST);
    assign angle_x = vector_x;
    assign angle_y = vector_y;
    assign ramp_value = {measured[14], measured};
    assign ramp = {applied[14], applied};
    assign resume = (state == RESUME);

endmodule
