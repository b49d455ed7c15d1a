module write_rotator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [15:0]  prediction,

    input  wire         chain_valid,
    input  wire [31:0]  chain_value,
    input  wire [2:0]   chain_slot,
    input  wire [8:0]   chain_word,
    input  wire [2:0]   chain_symbol,

    output wire [7:0]   wr_en,
    output wire [8:0]   wr_word,
    output wire [255:0] wr_data,
    output wire         idle
);

    // phasor of -p(n)
    reg [15:0] phase;

    always @(posedge clk) begin
        phase <= 16'd0 - prediction;
    end

    wire [11:0] phasor_re;
    wire [11:0] phasor_im;

    phasor_gen u_phasor (
        .clk(clk),
        .phase(phase),
        .phasor_re(phasor_re),
        .phasor_im(phasor_im)
    );

    // one chain a cycle
    wire [15:0] rotated_re;
    wire [15:0] rotated_im;

    complex_mult_round #(
        .A_WIDTH(16),
        .B_WIDTH(12),
        .SHIFT(11),
        .OUT_WIDTH(16)
    ) u_multiplier (
        .clk(clk),
        .a_re(chain_value[15:0]),
        .a_im(chain_value[31:16]),
        .b_re(phasor_re),
        .b_im(phasor_im),
        .p_re(rotated_re),
        .p_im(rotated_im)
    );

    // tags along the multiplier
    reg [2:0]  stage_valid;
    reg [44:0] stage_tag;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], chain_valid};
        end
    end

    always @(posedge clk) begin
        stage_tag <= {stage_tag[29:0], chain_slot, chain_word, chain_symbol};
    end

    wire       landing = stage_valid[2];
    wire [2:0] landing_slot = stage_tag[44:42];
    wire [8:0] landing_word = stage_tag[41:33];
    wire [2:0] landing_symbol = stage_tag[32:30];

    // word assembly
    wire [255:0] word;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [31:0] slot_value;

            clock_gate u_slot_gate (
                .clk(clk),
                .enable(landing & (landing_slot == slot)),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_value <= {rotated_im, rotated_re};
            end

            assign word[32 * slot +: 32] = slot_value;
        end
    endgenerate

    // bank write
    reg [7:0] write_pair;
    reg [8:0] write_word;

    always @(posedge clk) begin
        if (rst) begin
            write_pair <= 8'd0;
        end else if (landing & (landing_slot == 3'd7)) begin
            write_pair <= 8'd1 << landing_symbol;
        end else begin
            write_pair <= 8'd0;
        end
    end

    always @(posedge clk) begin
        write_word <= landing_word;
    end

    assign wr_en = write_pair;
    assign wr_word = write_word;
    assign wr_data = word;
    assign idle = ~chain_valid & (stage_valid == 3'd0) & (write_pair == 8'd0);

endmodule
