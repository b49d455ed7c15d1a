module grid_walker (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [2:0]  bandwidth,
    input  wire        restart,
    input  wire        step,
    output wire [11:0] bin,
    output wire [4:0]  gap
);

    // Every grid and replacement bin is even, so offsets, bins and gaps are kept in units of two bins.
    function [10:0] first_bin;
        input [2:0] code;
        begin
            case (code)
                3'd0: first_bin = -11'sd61;
                3'd1: first_bin = -11'sd122;
                3'd2: first_bin = -11'sd250;
                3'd3: first_bin = -11'sd506;
                default: first_bin = -11'sd1018;
            endcase
        end
    endfunction

    wire walker_clk;

    clock_gate u_walker_gate (
        .clk(clk),
        .enable(restart | step),
        .test_enable(scan_en),
        .gated_clk(walker_clk)
    );

    // subblock geometry, taken at the start of the pass
    reg band_20;
    reg band_40;

    always @(posedge walker_clk) begin
        if (restart) begin
            band_20 <= (bandwidth == 3'd0);
            band_40 <= (bandwidth == 3'd1);
        end
    end

    wire [8:0] edge_offset = band_20 ? 9'd61 : (band_40 ? 9'd122 : 9'd250);

    // the nominal offset two units up is a pilot
    function pilot_ahead;
        input       grid_20;
        input       grid_40;
        input [8:0] nominal;
        begin
            if (grid_20) begin
                case (nominal)
                    9'd9, 9'd43, -9'sd13, -9'sd47:
                        pilot_ahead = 1'b1;
                    default:
                        pilot_ahead = 1'b0;
                endcase
            end else if (grid_40) begin
                case (nominal)
                    9'd16, 9'd50, 9'd70, 9'd104, -9'sd20, -9'sd54, -9'sd74, -9'sd108:
                        pilot_ahead = 1'b1;
                    default:
                        pilot_ahead = 1'b0;
                endcase
            end else begin
                case (nominal)
                    9'd10, 9'd44, 9'd198, 9'd232, -9'sd14, -9'sd48, -9'sd202, -9'sd236:
                        pilot_ahead = 1'b1;
                    default:
                        pilot_ahead = 1'b0;
                endcase
            end
        end
    endfunction

    // Steps are at least two cycles apart, so each step is prepared in the cycle after the
    // previous one, and the offset comparisons for the step after it are made from the prepared offset.
    reg [8:0]  offset;
    reg        replaced;
    reg        at_edge;
    reg        at_centre;
    reg        replace_next;
    reg [10:0] bin_half;
    reg [3:0]  gap_half;
    reg [8:0]  prepared_offset;
    reg        prepared_replaced;
    reg [3:0]  prepared_gap;

    always @(posedge clk) begin
        if (at_edge) begin
            prepared_offset <= -edge_offset;
        end else if (at_centre) begin
            prepared_offset <= band_20 ? 9'd1 : 9'd2;
        end else begin
            prepared_offset <= offset + 9'd2;
        end
        prepared_replaced <= ~at_edge & ~at_centre & replace_next;
        if (at_edge) begin
            prepared_gap <= 4'd12;
        end else if (at_centre) begin
            prepared_gap <= band_20 ? 4'd2 : 4'd4;
        end else if (replaced) begin
            prepared_gap <= 4'd1;
        end else begin
            prepared_gap <= replace_next ? 4'd3 : 4'd2;
        end
    end

    always @(posedge walker_clk) begin
        if (restart) begin
            offset <= -((bandwidth == 3'd0) ? 9'd61 : ((bandwidth == 3'd1) ? 9'd122 : 9'd250));
            replaced <= 1'b0;
            at_edge <= 1'b0;
            at_centre <= 1'b0;
            replace_next <= 1'b0;
            bin_half <= first_bin(bandwidth);
            gap_half <= 4'd0;
        end else begin
            offset <= prepared_offset;
            replaced <= prepared_replaced;
            at_edge <= (prepared_offset == edge_offset);
            at_centre <= band_20 ? (prepared_offset == -9'sd1) : (prepared_offset == -9'sd2);
            replace_next <= pilot_ahead(band_20, band_40, prepared_offset);
            bin_half <= bin_half + {7'd0, prepared_gap};
            gap_half <= prepared_gap;
        end
    end

    assign bin = {bin_half, 1'b0};
    assign gap = {gap_half, 1'b0};

endmodule
