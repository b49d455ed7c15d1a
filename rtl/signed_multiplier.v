module signed_multiplier (
    input  wire        clk,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output wire [31:0] product
);

    // four 9x9 products, with the lower bytes taken as unsigned
    wire signed [8:0] a_high = {a[15], a[15:8]};
    wire signed [8:0] a_low = {1'b0, a[7:0]};
    wire signed [8:0] b_high = {b[15], b[15:8]};
    wire signed [8:0] b_low = {1'b0, b[7:0]};

    reg signed [15:0] high_high;
    reg signed [15:0] high_low;
    reg signed [15:0] low_high;
    reg [15:0]        low_low;

    always @(posedge clk) begin
        high_high <= a_high * b_high;
        high_low <= a_high * b_low;
        low_high <= a_low * b_high;
        low_low <= a[7:0] * b[7:0];
    end

    wire signed [31:0] high = {high_high, 16'd0};
    wire signed [31:0] middle = {{8{high_low[15]}}, high_low, 8'd0} + {{8{low_high[15]}}, low_high, 8'd0};
    wire signed [31:0] low = {16'd0, low_low};
    reg signed [31:0] sum;

    always @(posedge clk) begin
        sum <= high + middle + low;
    end

    assign product = sum;

endmodule
