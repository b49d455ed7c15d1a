module unmap_lane (
    input  wire         clk,
    input  wire [3:0]   ltf_count,
    input  wire [255:0] ltf_values,
    output wire [255:0] stream_values
);

    genvar part;
    genvar index;

    // mode decode
    wire [7:0] used;
    wire       six_symbols = ltf_count == 4'd6;
    wire [1:0] shift = ltf_count > 4'd4 ? 2'd3 :
                       ltf_count > 4'd2 ? 2'd2 :
                       ltf_count > 4'd1 ? 2'd1 : 2'd0;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_used
            assign used[index] = ltf_count > index;
        end
    endgenerate

    // mode travels with the row
    reg       six_symbols_1;
    reg       six_symbols_2;
    reg [1:0] shift_1;
    reg [1:0] shift_2;
    reg [1:0] shift_3;
    reg [7:0] active_1;
    reg [7:0] active_2;
    reg [7:0] active_3;

    always @(posedge clk) begin
        six_symbols_1 <= six_symbols;
        six_symbols_2 <= six_symbols_1;
        shift_1 <= shift;
        shift_2 <= shift_1;
        shift_3 <= shift_2;
        active_1 <= used;
        active_2 <= active_1;
        active_3 <= active_2;
    end

    // the sixth-root terms cross I and Q
    wire signed [17:0] twiddle_15 [0:1];
    wire signed [17:0] twiddle_24 [0:1];

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire signed [15:0] y [0:7];

            for (index = 0; index < 8; index = index + 1) begin : g_symbol
                assign y[index] = used[index] ? ltf_values[32*index+16*part +: 16] : 16'd0;
            end

            // first butterflies
            reg signed [16:0] sum_03;
            reg signed [16:0] diff_03;
            reg signed [16:0] sum_12;
            reg signed [16:0] diff_21;
            reg signed [16:0] sum_45;
            reg signed [16:0] diff_54;
            reg signed [16:0] sum_67;
            reg signed [16:0] diff_67;

            always @(posedge clk) begin
                sum_03 <= y[0] + y[3];
                diff_03 <= y[0] - y[3];
                sum_12 <= y[1] + y[2];
                diff_21 <= y[2] - y[1];
                sum_45 <= y[4] + y[5];
                diff_54 <= y[5] - y[4];
                sum_67 <= y[6] + y[7];
                diff_67 <= y[6] - y[7];
            end

            // second butterflies and sixth-root sums
            reg signed [17:0] low_0;
            reg signed [17:0] low_1;
            reg signed [17:0] low_2;
            reg signed [17:0] low_3;
            reg signed [17:0] high_0;
            reg signed [17:0] high_1;
            reg signed [17:0] high_2;
            reg signed [17:0] high_3;
            reg signed [18:0] base_15;
            reg signed [18:0] base_24;

            // With six symbols high_1 and high_3 carry the two twiddle sums,
            // because rows 1, 3, 5 and 7 of the eight-symbol network are unused.
            wire signed [16:0] borrow_1 = six_symbols_1 ? sum_12 : diff_67;
            wire signed [16:0] borrow_3 = six_symbols_1 ? diff_21 : sum_67;
            wire signed [17:0] twice_sum_03 = {sum_03, 1'b0};
            wire signed [17:0] twice_diff_03 = {diff_03, 1'b0};
            wire signed [17:0] outer_15 = sum_12 + sum_45;
            wire signed [17:0] outer_24 = diff_54 - diff_21;

            always @(posedge clk) begin
                low_0 <= sum_03 + diff_21;
                low_1 <= sum_03 - diff_21;
                low_2 <= sum_12 + diff_03;
                low_3 <= sum_12 - diff_03;
                high_0 <= sum_67 - diff_54;
                high_1 <= sum_45 - borrow_1;
                high_2 <= sum_45 + diff_67;
                high_3 <= borrow_3 + diff_54;
                base_15 <= twice_diff_03 - outer_15;
                base_24 <= twice_sum_03 + outer_24;
            end

            assign twiddle_15[part] = high_3;
            assign twiddle_24[part] = high_1;

            // sixth-root terms, 3547 = 4096 - 512 - 32 - 4 - 1
            wire signed [30:0] cross_15 = {{13{twiddle_15[1-part][17]}}, twiddle_15[1-part]};
            wire signed [30:0] cross_24 = {{13{twiddle_24[1-part][17]}}, twiddle_24[1-part]};
            wire signed [30:0] product_15 = (cross_15 <<< 12) - (cross_15 <<< 9) - (cross_15 <<< 5) - (cross_15 <<< 2) - cross_15;
            wire signed [30:0] product_24 = (cross_24 <<< 12) - (cross_24 <<< 9) - (cross_24 <<< 5) - (cross_24 <<< 2) - cross_24;
            wire signed [30:0] scaled_15 = {base_15[18], base_15, 11'd0};
            wire signed [30:0] scaled_24 = {base_24[18], base_24, 11'd0};

            // I takes -3547 times Q of the twiddle sum, Q takes +3547 times I
            wire signed [30:0] sixth_1 = part == 0 ? scaled_15 - product_15 : scaled_15 + product_15;
            wire signed [30:0] sixth_5 = part == 0 ? scaled_15 + product_15 : scaled_15 - product_15;
            wire signed [30:0] sixth_2 = part == 0 ? scaled_24 - product_24 : scaled_24 + product_24;
            wire signed [30:0] sixth_4 = part == 0 ? scaled_24 + product_24 : scaled_24 - product_24;

            // The sums fit in 31 bits. Their low 12 bits are dropped, because rs(v, 15) = rs(v >> 12, 3).
            wire signed [18:0] coarse_1 = sixth_1[30:12];
            wire signed [18:0] coarse_2 = sixth_2[30:12];
            wire signed [18:0] coarse_4 = sixth_4[30:12];
            wire signed [18:0] coarse_5 = sixth_5[30:12];

            // row sums
            wire signed [18:0] row_next [0:7];

            assign row_next[0] = low_0 + high_0;
            assign row_next[1] = six_symbols_2 ? coarse_1 : low_1 + high_1;
            assign row_next[2] = six_symbols_2 ? coarse_2 : low_2 + high_2;
            assign row_next[3] = six_symbols_2 ? low_2 + high_2 : low_3 + high_3;
            assign row_next[4] = six_symbols_2 ? coarse_4 : low_0 - high_0;
            assign row_next[5] = six_symbols_2 ? coarse_5 : low_1 - high_1;
            assign row_next[6] = low_2 - high_2;
            assign row_next[7] = low_3 - high_3;

            // scaling, rounding and saturation
            for (index = 0; index < 8; index = index + 1) begin : g_stream
                reg signed [18:0] row;
                reg        [15:0] value;

                // rs(row, k) = ((2 * row >>> k) + 1) >>> 1 for every k, including 0.
                // No ltf_count gives a result below -32768, so only the upper clamp is built.
                wire signed [19:0] doubled = $signed({row, 1'b0}) >>> shift_3;
                wire signed [19:0] rounded = (doubled + 20'sd1) >>> 1;

                always @(posedge clk) begin
                    row <= row_next[index];
                    if (!active_3[index])
                        value <= 16'd0;
                    else if (rounded > 20'sd32767)
                        value <= 16'h7fff;
                    else
                        value <= rounded[15:0];
                end

                assign stream_values[32*index+16*part +: 16] = value;
            end
        end
    endgenerate

endmodule
