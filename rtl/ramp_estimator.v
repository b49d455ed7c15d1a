module ramp_estimator #(parameter LANES = 2) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  adv,
    input  wire                  start,
    input  wire                  ramp_bypass,
    input  wire [LANES*32-1:0]   first_stream,
    output wire [LANES*24-1:0]   reference,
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
    localparam SETTLE = 3'd4;
    localparam RESUME = 3'd5;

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

    function [11:0] scale;
        input [15:0] value;
        reg [16:0] rounded;
        begin
            rounded = {value[15], value} + 17'd8;
            if (!rounded[16] && rounded[15:4] == 12'd2048) begin
                scale = 12'd2047;
            end else if (rounded[16] && rounded[15:4] == 12'd2048) begin
                scale = -12'sd2047;
            end else begin
                scale = rounded[15:4];
            end
        end
    endfunction

    wire [31:0] sum_re [0:LANES-1];
    wire [31:0] sum_im [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [15:0] stream_re = first_stream[32*l +: 16];
            wire [15:0] stream_im = first_stream[32*l+16 +: 16];

            // previous tone of the same chain, TONE_ROWS rows ahead in the pipeline
            reg [23:0] scaled;
            reg [23:0] history [1:TONE_ROWS-1];
            integer h;

            always @(posedge history_clk) begin
                scaled <= {scale(stream_im), scale(stream_re)};
                history[1] <= {-scaled[23:12], scaled[11:0]};
                for (h = 2; h < TONE_ROWS; h = h + 1) begin
                    history[h] <= history[h-1];
                end
            end

            assign reference[24*l +: 24] = history[TONE_ROWS-1];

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
                ANGLE: if (angle_done) state <= SETTLE;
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
    wire [16:0] angle_rounded = {angle_result[15], angle_result} + 17'd2;
    wire take_angle = (state == ANGLE) & angle_done;
    wire ramp_clk;
    reg [15:0] measured;
    reg [15:0] applied;

    clock_gate u_ramp_gate (
        .clk(clk),
        .enable(take_angle | rst),
        .test_enable(scan_en),
        .gated_clk(ramp_clk)
    );

    always @(posedge ramp_clk) begin
        if (rst) begin
            measured <= 16'd0;
            applied <= 16'd0;
        end else begin
            measured <= {angle_rounded[16], angle_rounded[16:2]};
            applied <= ramp_bypass ? 16'd0 : {angle_rounded[16], angle_rounded[16:2]};
        end
    end

    assign angle_start = (state == REQUEST);
    assign angle_x = vector_x;
    assign angle_y = vector_y;
    assign ramp_value = measured;
    assign ramp = applied;
    assign resume = (state == RESUME);

endmodule
