module est_output #(parameter LANES = 2) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 row_valid,
    input  wire                 row_second,
    input  wire [LANES*256-1:0] row_data,
    input  wire [10:0]          row_user,
    input  wire                 row_last,
    output wire                 adv,
    output wire                 done,
    output wire                 m_est_tvalid,
    input  wire                 m_est_tready,
    output wire [511:0]         m_est_tdata,
    output wire [10:0]          m_est_tuser,
    output wire                 m_est_tlast
);

    reg [1:0] count;
    reg       write_entry;
    reg       read_entry;
    reg       done_pulse;

    assign adv = ~count[1];

    // with one lane the first row of a pair goes to the lower half, the second completes the beat
    wire fill = adv & row_valid;
    wire fill_low = fill & ((LANES == 2) | ~row_second);
    wire fill_high = fill & ((LANES == 2) | row_second);

    wire [255:0] low_row = row_data[255:0];
    wire [255:0] high_row = row_data[LANES*256-1 -: 256];

    wire [511:0] entry_data [0:1];
    wire [11:0]  entry_tail [0:1];

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire low_clk;
            wire high_clk;
            reg [255:0] low_half;
            reg [255:0] high_half;
            reg [11:0]  tail;

            clock_gate u_low_gate (
                .clk(clk),
                .enable(fill_low & (write_entry == e)),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            clock_gate u_high_gate (
                .clk(clk),
                .enable(fill_high & (write_entry == e)),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low_half <= low_row;
            end

            always @(posedge high_clk) begin
                high_half <= high_row;
                tail <= {row_last, row_user};
            end

            assign entry_data[e] = {high_half, low_half};
            assign entry_tail[e] = tail;
        end
    endgenerate

    // buffer occupancy
    wire taken = m_est_tvalid & m_est_tready;

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
            write_entry <= 1'b0;
            read_entry <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            count <= count + {1'b0, fill_high} - {1'b0, taken};
            write_entry <= write_entry ^ fill_high;
            read_entry <= read_entry ^ taken;
            done_pulse <= taken & m_est_tlast;
        end
    end

    assign m_est_tvalid = (count != 2'd0) & ~rst;
    assign m_est_tdata = entry_data[read_entry];
    assign m_est_tuser = entry_tail[read_entry][10:0];
    assign m_est_tlast = entry_tail[read_entry][11];
    assign done = done_pulse;

endmodule
