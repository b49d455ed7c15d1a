module grid_walker (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [2:0]  bandwidth,
    input  wire        restart,
    input  wire        step,
    output wire [11:0] bin,
    output wire [4:0]  gap
);

    // subblock geometry
    wire [9:0] edge_offset = (bandwidth == 3'd0) ? 10'd122 : (bandwidth == 3'd1) ? 10'd244 : 10'd500;
    wire [9:0] inner_offset = (bandwidth == 3'd0) ? 10'd2 : 10'd4;

    function [11:0] first_bin;
        input [2:0] code;
        begin
            case (code)
                3'd0: first_bin = -12'sd122;
                3'd1: first_bin = -12'sd244;
                3'd2: first_bin = -12'sd500;
                3'd3: first_bin = -12'sd1012;
                default: first_bin = -12'sd2036;
            endcase
        end
    endfunction

    reg [9:0]  offset;
    reg        replaced;
    reg [11:0] bin_value;
    reg [4:0]  gap_value;

    wire at_edge = (offset == edge_offset);
    wire at_centre = (offset == -inner_offset);

    // the nominal offset four bins up is a pilot
    function pilot_ahead;
        input [2:0] code;
        input [9:0] nominal;
        begin
            case (code)
                3'd0: begin
                    case (nominal)
                        10'd18, 10'd86, -10'd26, -10'd94:
                            pilot_ahead = 1'b1;
                        default:
                            pilot_ahead = 1'b0;
                    endcase
                end
                3'd1: begin
                    case (nominal)
                        10'd32, 10'd100, 10'd140, 10'd208, -10'd40, -10'd108, -10'd148, -10'd216:
                            pilot_ahead = 1'b1;
                        default:
                            pilot_ahead = 1'b0;
                    endcase
                end
                default: begin
                    case (nominal)
                        10'd20, 10'd88, 10'd396, 10'd464, -10'd28, -10'd96, -10'd404, -10'd472:
                            pilot_ahead = 1'b1;
                        default:
                            pilot_ahead = 1'b0;
                    endcase
                end
            endcase
        end
    endfunction

    wire replace_next = pilot_ahead(bandwidth, offset);
    wire [9:0] next_offset = at_edge ? -edge_offset : (at_centre ? inner_offset : offset + 10'd4);
    wire next_replaced = ~at_edge & ~at_centre & replace_next;
    wire [4:0] next_gap = at_edge ? 5'd24 :
                          at_centre ? {inner_offset[3:0], 1'b0} :
                          replaced ? 5'd2 :
                          replace_next ? 5'd6 : 5'd4;

    wire walker_clk;

    clock_gate u_walker_gate (
        .clk(clk),
        .enable(restart | step),
        .test_enable(scan_en),
        .gated_clk(walker_clk)
    );

    always @(posedge walker_clk) begin
        if (restart) begin
            offset <= -edge_offset;
            replaced <= 1'b0;
            bin_value <= first_bin(bandwidth);
            gap_value <= 5'd0;
        end else begin
            offset <= next_offset;
            replaced <= next_replaced;
            bin_value <= bin_value + {7'd0, next_gap};
            gap_value <= next_gap;
        end
    end

    assign bin = bin_value;
    assign gap = gap_value;

endmodule
