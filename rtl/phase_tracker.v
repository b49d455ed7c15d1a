module phase_tracker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         ndp_start,
    input  wire [15:0]  cfo_step,
    input  wire [3:0]   ltf_count,
    input  wire         symbol_end,

    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire         beat_pilot,
    input  wire [5:0]   beat_pilot_index,
    input  wire         beat_last_pilot,
    input  wire [2:0]   beat_symbol,

    output wire         pilot_ce,
    output wire         pilot_we,
    output wire [6:0]   pilot_addr,
    output wire [63:0]  pilot_wdata,
    input  wire [63:0]  pilot_rdata,

    output wire         angle_start,
    output wire [47:0]  angle_x,
    output wire [47:0]  angle_y,
    input  wire         angle_done,
    input  wire [15:0]  angle_result,

    output wire [15:0]  prediction
);

    reg        step_active;
    reg [1:0]  step;

    reg        load_valid;
    reg        load_first;
    reg        load_last;
    reg        load_negative;
    reg        load_odd;
    reg [31:0] load_sample;

    reg        operand_valid;
    reg        operand_first;
    reg        operand_last;
    reg        operand_negative;
    reg [31:0] own_sample;
    reg [31:0] reference;

    reg        partial_valid;
    reg        partial_first;
    reg        partial_last;
    reg        partial_negative;

    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg        product_negative;

    reg        term_valid;
    reg        term_first;
    reg        term_last;
    reg        term_negative;
    reg signed [32:0] term_real;
    reg signed [32:0] term_imag;

    reg signed [41:0] sum_real;
    reg signed [41:0] sum_imag;
    reg        request;
    reg        waiting;

    reg [15:0] theta_last;
    reg [15:0] predicted_next;
    reg [15:0] predicted;

    // one chain a cycle
    wire       first_step = beat_valid & beat_pilot;
    wire [1:0] chain = first_step ? 2'd0 : step;
    wire       stepping = first_step | step_active;

    // a new NDP can begin four cycles after the last beat of a dropped one, so its start
    // clears the steps, the pipeline and the angle request that the dropped NDP left in flight
    always @(posedge clk) begin
        if (rst | ndp_start) begin
            step_active <= 1'b0;
            step <= 2'd0;
        end else if (first_step) begin
            step_active <= 1'b1;
            step <= 2'd1;
        end else if (step_active) begin
            step_active <= (step != 2'd3);
            step <= step + 2'd1;
        end
    end

    // symbol 0 writes two table words per pilot and later symbols read one per chain
    wire reference_symbol = (beat_symbol == 3'd0);
    wire store = stepping & reference_symbol & ~chain[1];
    wire fetch = stepping & ~reference_symbol;

    assign pilot_ce = store | fetch;
    assign pilot_we = store;
    assign pilot_addr = {beat_pilot_index, reference_symbol ? chain[0] : chain[1]};
    assign pilot_wdata = chain[0] ? beat_data[127:64] : beat_data[63:0];

    // no angle is asked for the last symbol, whose phase is never used
    wire angle_wanted = ({1'b0, beat_symbol} + 4'd2 <= ltf_count);

    // the first row of every mapping matrix is -1 at symbols 1 and 5 and +1 elsewhere
    wire negative_symbol = (beat_symbol == 3'd1) | (beat_symbol == 3'd5);

    // correlation pipeline
    always @(posedge clk) begin
        if (rst | ndp_start) begin
            load_valid <= 1'b0;
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            load_valid <= fetch;
            operand_valid <= load_valid;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
            term_valid <= product_valid;
        end
    end

    wire pipeline_clk;

    clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(fetch | load_valid | operand_valid | partial_valid | product_valid),
        .test_enable(scan_en),
        .gated_clk(pipeline_clk)
    );

    // exact complex product
    wire signed [31:0] real_real;
    wire signed [31:0] imag_imag;
    wire signed [31:0] imag_real;
    wire signed [31:0] real_imag;

    signed_multiplier u_real_real (
        .clk(pipeline_clk),
        .a(own_sample[15:0]),
        .b(reference[15:0]),
        .product(real_real)
    );

    signed_multiplier u_imag_imag (
        .clk(pipeline_clk),
        .a(own_sample[31:16]),
        .b(reference[31:16]),
        .product(imag_imag)
    );

    signed_multiplier u_imag_real (
        .clk(pipeline_clk),
        .a(own_sample[31:16]),
        .b(reference[15:0]),
        .product(imag_real)
    );

    signed_multiplier u_real_imag (
        .clk(pipeline_clk),
        .a(own_sample[15:0]),
        .b(reference[31:16]),
        .product(real_imag)
    );

    always @(posedge pipeline_clk) begin
        load_first <= (beat_pilot_index == 6'd0) & (chain == 2'd0);
        load_last <= beat_last_pilot & (chain == 2'd3) & angle_wanted;
        load_negative <= negative_symbol;
        load_odd <= chain[0];
        load_sample <= beat_data[32 * chain +: 32];

        operand_first <= load_first;
        operand_last <= load_last;
        operand_negative <= load_negative;
        own_sample <= load_sample;
        reference <= load_odd ? pilot_rdata[63:32] : pilot_rdata[31:0];

        partial_first <= operand_first;
        partial_last <= operand_last;
        partial_negative <= operand_negative;

        product_first <= partial_first;
        product_last <= partial_last;
        product_negative <= partial_negative;

        term_first <= product_first;
        term_last <= product_last;
        term_negative <= product_negative;
        term_real <= {real_real[31], real_real} + {imag_imag[31], imag_imag};
        term_imag <= {imag_real[31], imag_real} - {real_imag[31], real_imag};
    end

    // signed sum C(n)
    wire signed [41:0] sum_real_base = term_first ? 42'sd0 : sum_real;
    wire signed [41:0] sum_imag_base = term_first ? 42'sd0 : sum_imag;
    wire signed [41:0] term_real_wide = {{9{term_real[32]}}, term_real};
    wire signed [41:0] term_imag_wide = {{9{term_imag[32]}}, term_imag};
    wire sum_clk;

    clock_gate u_sum_gate (
        .clk(clk),
        .enable(term_valid),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_real <= term_negative ? sum_real_base - term_real_wide : sum_real_base + term_real_wide;
        sum_imag <= term_negative ? sum_imag_base - term_imag_wide : sum_imag_base + term_imag_wide;
    end

    // angle request and prediction
    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
            waiting <= 1'b0;
        end else begin
            request <= term_valid & term_last & ~ndp_start;
            if (ndp_start) begin
                waiting <= 1'b0;
            end else if (request) begin
                waiting <= 1'b1;
            end else if (angle_done) begin
                waiting <= 1'b0;
            end
        end
    end

    wire measured = waiting & angle_done;
    wire prediction_clk;

    clock_gate u_prediction_gate (
        .clk(clk),
        .enable(ndp_start | measured | symbol_end | rst),
        .test_enable(scan_en),
        .gated_clk(prediction_clk)
    );

    always @(posedge prediction_clk) begin
        if (rst | ndp_start) begin
            theta_last <= 16'd0;
            predicted_next <= cfo_step;
            predicted <= 16'd0;
        end else begin
            if (measured) begin
                theta_last <= angle_result;
                predicted_next <= {angle_result[14:0], 1'b0} - theta_last;
            end
            if (symbol_end) begin
                predicted <= predicted_next;
            end
        end
    end

    assign angle_start = request;
    assign angle_x = {{6{sum_real[41]}}, sum_real};
    assign angle_y = {{6{sum_imag[41]}}, sum_imag};
    assign prediction = predicted;

endmodule
