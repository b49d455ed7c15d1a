module est_output #(parameter LANES = 2) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 row_valid,
    input  wire                 row_second,
    input  wire [LANES*256-1:0] row_data,
    input  wire                 row_last,
    output wire                 adv,
    output wire                 done,
    output wire                 m_est_tvalid,
    input  wire                 m_est_tready,
    output wire [511:0]         m_est_tdata,
    output wire [10:0]          m_est_tuser,
    output wire                 m_est_tlast
);

    // complete beats held, the first at the head
    reg [1:0]  count;
    reg        holding;
    reg        advance;
    reg [10:0] beat;
    reg        done_pulse;

    // adv drives the whole read pipeline, so it has a flop of its own, apart from the local count
    assign adv = advance;

    // With one lane the first row of a pair is written to the lower half of the entry
    // after the complete beats, and the second row completes it.
    wire fill = ~count[1] & row_valid;
    wire fill_low = fill & ((LANES == 2) | ~row_second);
    wire fill_high = fill & ((LANES == 2) | row_second);
    wire taken = m_est_tvalid & m_est_tready;

    wire [255:0] low_row = row_data[255:0];
    wire [255:0] high_row = row_data[LANES*256-1 -: 256];
    wire [11:0]  row_tail = {row_last, beat[0], beat[10:1]};

    // head and spare entries
    wire head_low_clk;
    wire head_high_clk;
    wire spare_low_clk;
    wire spare_high_clk;

    clock_gate u_head_low_gate (
        .clk(clk),
        .enable((fill_low & (count == 2'd0)) | taken),
        .test_enable(scan_en),
        .gated_clk(head_low_clk)
    );

    clock_gate u_head_high_gate (
        .clk(clk),
        .enable((fill_high & (count == 2'd0)) | taken),
        .test_enable(scan_en),
        .gated_clk(head_high_clk)
    );

    clock_gate u_spare_low_gate (
        .clk(clk),
        .enable(fill_low & (count == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(spare_low_clk)
    );

    clock_gate u_spare_high_gate (
        .clk(clk),
        .enable(fill_high & (count == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(spare_high_clk)
    );

    reg [255:0] head_low;
    reg [255:0] head_high;
    reg [11:0]  head_tail;
    reg [255:0] spare_low;
    reg [255:0] spare_high;
    reg [11:0]  spare_tail;

    // a taken beat moves the spare up, unless this edge writes the head directly
    always @(posedge head_low_clk) begin
        head_low <= fill_low ? low_row : spare_low;
    end

    always @(posedge head_high_clk) begin
        head_high <= fill_high ? high_row : spare_high;
        head_tail <= fill_high ? row_tail : spare_tail;
    end

    always @(posedge spare_low_clk) begin
        spare_low <= low_row;
    end

    always @(posedge spare_high_clk) begin
        spare_high <= high_row;
        spare_tail <= row_tail;
    end

    // occupancy and beat count
    wire [1:0] next_count = count + {1'b0, fill_high} - {1'b0, taken};

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
            holding <= 1'b0;
            advance <= 1'b1;
            beat <= 11'd0;
        end else begin
            count <= next_count;
            holding <= (next_count != 2'd0);
            advance <= (next_count != 2'd2);
            if (fill_high) begin
                beat <= row_last ? 11'd0 : beat + 11'd1;
            end
        end
    end

    // out of the core reset, so that a last beat taken on the edge before the reset acts is counted
    always @(posedge clk) begin
        done_pulse <= taken & m_est_tlast;
    end

    assign m_est_tvalid = holding & ~rst;
    assign m_est_tdata = {head_high, head_low};
    assign m_est_tuser = head_tail[10:0];
    assign m_est_tlast = head_tail[11];
    assign done = done_pulse;

endmodule
