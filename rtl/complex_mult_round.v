module complex_mult_round #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 12,
    parameter SHIFT = 11,
    parameter OUT_WIDTH = 16
) (
    input  wire                 clk,
    input  wire [A_WIDTH-1:0]   a_re,
    input  wire [A_WIDTH-1:0]   a_im,
    input  wire [B_WIDTH-1:0]   b_re,
    input  wire [B_WIDTH-1:0]   b_im,
    output wire [OUT_WIDTH-1:0] p_re,
    output wire [OUT_WIDTH-1:0] p_im
);

    // The sum never exceeds 2^(A_WIDTH + B_WIDTH - 1) in magnitude,
    // so the rounded value always fits in SUM_WIDTH - SHIFT bits.
    localparam SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
    localparam ROUND_WIDTH = SUM_WIDTH - SHIFT;
    localparam CLAMP_WIDTH = ROUND_WIDTH > OUT_WIDTH ? ROUND_WIDTH : OUT_WIDTH;

    // products
    localparam PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    reg signed [PRODUCT_WIDTH-1:0] real_real;
    reg signed [PRODUCT_WIDTH-1:0] imag_imag;
    reg signed [PRODUCT_WIDTH-1:0] real_imag;
    reg signed [PRODUCT_WIDTH-1:0] imag_real;

    always @(posedge clk) begin
        real_real <= $signed(a_re) * $signed(b_re);
        imag_imag <= $signed(a_im) * $signed(b_im);
        real_imag <= $signed(a_re) * $signed(b_im);
        imag_real <= $signed(a_im) * $signed(b_re);
    end

    // sums with the rounding half
    localparam signed [SUM_WIDTH-1:0] HALF = SHIFT > 0 ? (1 <<< (SHIFT - 1)) : 0;

    wire signed [SUM_WIDTH-1:0] sum_re = real_real - imag_imag + HALF;
    wire signed [SUM_WIDTH-1:0] sum_im = real_imag + imag_real + HALF;
    wire signed [SUM_WIDTH-1:0] half_re = sum_re >>> SHIFT;
    wire signed [SUM_WIDTH-1:0] half_im = sum_im >>> SHIFT;

    reg signed [ROUND_WIDTH-1:0] rounded_re;
    reg signed [ROUND_WIDTH-1:0] rounded_im;

    always @(posedge clk) begin
        rounded_re <= half_re[ROUND_WIDTH-1:0];
        rounded_im <= half_im[ROUND_WIDTH-1:0];
    end

    // saturation, in range when every bit from OUT_WIDTH - 1 up equals the sign
    localparam [OUT_WIDTH-1:0] LARGEST = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
    localparam [OUT_WIDTH-1:0] SMALLEST = {1'b1, {(OUT_WIDTH - 1){1'b0}}};

    wire signed [CLAMP_WIDTH-1:0]         wide_re = rounded_re;
    wire signed [CLAMP_WIDTH-1:0]         wide_im = rounded_im;
    wire        [CLAMP_WIDTH-OUT_WIDTH:0] top_re = wide_re[CLAMP_WIDTH-1:OUT_WIDTH-1];
    wire        [CLAMP_WIDTH-OUT_WIDTH:0] top_im = wide_im[CLAMP_WIDTH-1:OUT_WIDTH-1];
    wire                                  fits_re = &top_re | ~|top_re;
    wire                                  fits_im = &top_im | ~|top_im;

    reg [OUT_WIDTH-1:0] product_re;
    reg [OUT_WIDTH-1:0] product_im;

    always @(posedge clk) begin
        if (fits_re)
            product_re <= wide_re[OUT_WIDTH-1:0];
        else
            product_re <= wide_re[CLAMP_WIDTH-1] ? SMALLEST : LARGEST;
        if (fits_im)
            product_im <= wide_im[OUT_WIDTH-1:0];
        else
            product_im <= wide_im[CLAMP_WIDTH-1] ? SMALLEST : LARGEST;
    end

    assign p_re = product_re;
    assign p_im = product_im;

endmodule
