module pair_channel #(parameter LANES = 2) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                wr_en,
    input  wire [8:0]          wr_word,
    input  wire [255:0]        wr_data,
    input  wire                rd_en,
    input  wire [8:0]          rd_word,
    input  wire [2:0]          rd_row,
    input  wire                adv,
    output wire [LANES*32-1:0] capture
);

    localparam WIDTH = LANES * 32;

    wire address_clk;
    wire valid_clk;
    wire capture_clk;

    clock_gate u_address_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    clock_gate u_valid_gate (
        .clk(clk),
        .enable(adv | rst),
        .test_enable(scan_en),
        .gated_clk(valid_clk)
    );

    // bank address register, then the copy that follows the macro access
    reg [7:0] address;
    reg       address_b;
    reg [2:0] address_row;
    reg [7:0] access_address;
    reg       access_b;
    reg [2:0] access_row;
    reg       address_valid;
    reg       access_valid;

    always @(posedge address_clk) begin
        address <= rd_word[8:1];
        address_b <= rd_word[0];
        address_row <= rd_row;
        access_address <= address;
        access_b <= address_b;
        access_row <= address_row;
    end

    always @(posedge valid_clk) begin
        if (rst) begin
            address_valid <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            address_valid <= rd_en;
            access_valid <= address_valid;
        end
    end

    // macro control
    // During a hold the macros read the address of the access stage again, because the
    // bank address register already holds the next row and rdata must keep the held row.
    wire [7:0] read_address = adv ? address : access_address;
    wire       read_b = adv ? address_b : access_b;
    wire       read_en = adv ? address_valid : access_valid;

    wire write_a = wr_en & ~wr_word[0];
    wire write_b = wr_en & wr_word[0];
    wire [7:0] bank_address = wr_en ? wr_word[8:1] : read_address;

    wire [255:0] rdata_a;
    wire [255:0] rdata_b;

    sram_256x256 u_bank_a (
        .clk(clk),
        .ce(write_a | (read_en & ~read_b)),
        .we(write_a),
        .addr(bank_address),
        .wdata(wr_data),
        .rdata(rdata_a)
    );

    sram_256x256 u_bank_b (
        .clk(clk),
        .ce(write_b | (read_en & read_b)),
        .we(write_b),
        .addr(bank_address),
        .wdata(wr_data),
        .rdata(rdata_b)
    );

    // pair multiplexer and lane select
    wire [255:0] word = access_b ? rdata_b : rdata_a;
    wire [WIDTH-1:0] lanes = word[access_row * WIDTH +: WIDTH];

    // capture register
    clock_gate u_capture_gate (
        .clk(clk),
        .enable(adv & access_valid),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    reg [WIDTH-1:0] capture_data;

    always @(posedge capture_clk) begin
        capture_data <= lanes;
    end

    assign capture = capture_data;

endmodule
