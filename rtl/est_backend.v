module est_backend #(parameter LANES = 2) (
    input  wire                   clk, rst, scan_en,
    input  wire                   start,
    input  wire [2:0]             bandwidth,
    input  wire [3:0]             ltf_count,
    input  wire                   ramp_bypass,
    output wire                   done,
    output wire                   rd_en,
    output wire [8:0]             rd_word,
    output wire [2:0]             rd_row,
    output wire                   adv,
    input  wire [8*LANES*32-1:0]  capture,
    output wire                   angle_start,
    output wire [47:0]            angle_x, angle_y,
    input  wire                   angle_done,
    input  wire [15:0]            angle_result,
    output wire [15:0]            ramp_value,
    output wire                   m_est_tvalid,
    input  wire                   m_est_tready,
    output wire [511:0]           m_est_tdata,
    output wire [10:0]            m_est_tuser,
    output wire                   m_est_tlast
);

    localparam TONE_ROWS = 4 / LANES;
    localparam COLLECT = 7 - TONE_ROWS;
    localparam LAST_STAGE = 10;

    // The start and the configuration are registered on entry, so that the wide fan-out
    // of these static inputs begins at local flops.
    wire config_clk;
    reg  [2:0] pass_bandwidth;
    reg  [3:0] pass_ltf_count;
    reg        pass_bypass;
    reg        begin_pass;

    clock_gate u_config_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk) begin
        pass_bandwidth <= bandwidth;
        pass_ltf_count <= ltf_count;
        pass_bypass <= ramp_bypass;
    end

    always @(posedge clk) begin
        if (rst) begin
            begin_pass <= 1'b0;
        end else begin
            begin_pass <= start;
        end
    end

    // pass sequencer
    wire        resume;
    wire        lead_valid;
    wire [2:0]  lead_row;
    wire [11:0] lead_bin;
    wire [4:0]  lead_gap;
    wire        lead_first;
    wire        issue_gap4;
    wire        issue_second;
    wire        issue_last;

    pass_sequencer #(.LANES(LANES)) u_sequencer (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(begin_pass),
        .resume(resume),
        .bandwidth(pass_bandwidth),
        .adv(adv),
        .lead_valid(lead_valid),
        .lead_row(lead_row),
        .lead_bin(lead_bin),
        .lead_gap(lead_gap),
        .lead_first(lead_first),
        .rd_en(rd_en),
        .rd_word(rd_word),
        .rd_row(rd_row),
        .gap4(issue_gap4),
        .second_pass(issue_second),
        .last(issue_last)
    );

    // row status along the pipeline, stages 0 to 10
    wire meta_clk;
    wire valid_clk;

    clock_gate u_meta_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(meta_clk)
    );

    clock_gate u_valid_gate (
        .clk(clk),
        .enable(adv | rst),
        .test_enable(scan_en),
        .gated_clk(valid_clk)
    );

    reg [LAST_STAGE:0] valid;
    reg [LAST_STAGE:0] second_pass;
    reg [LAST_STAGE:0] gap4;
    reg [LAST_STAGE:0] last;
    reg [2:0]          row [0:LAST_STAGE];
    integer stage;

    always @(posedge valid_clk) begin
        if (rst) begin
            valid <= {(LAST_STAGE + 1){1'b0}};
        end else begin
            valid <= {valid[LAST_STAGE-1:0], rd_en};
        end
    end

    always @(posedge meta_clk) begin
        second_pass <= {second_pass[LAST_STAGE-1:0], issue_second};
        gap4 <= {gap4[LAST_STAGE-1:0], issue_gap4};
        last <= {last[LAST_STAGE-1:0], issue_last};
        row[0] <= rd_row;
        for (stage = 1; stage <= LAST_STAGE; stage = stage + 1) begin
            row[stage] <= row[stage-1];
        end
    end

    wire [LAST_STAGE:0] emit = valid & second_pass;

    // transport register
    wire transport_clk;
    reg [8*LANES*32-1:0] transport;

    clock_gate u_transport_gate (
        .clk(clk),
        .enable(adv & valid[2]),
        .test_enable(scan_en),
        .gated_clk(transport_clk)
    );

    always @(posedge transport_clk) begin
        transport <= capture;
    end

    // phasors
    wire [15:0]  ramp;
    wire [191:0] phasors;
    wire [23:0]  phasor0_next;

    phasor_unit #(.LANES(LANES)) u_phasors (
        .clk(clk),
        .scan_en(scan_en),
        .adv(adv),
        .bandwidth(pass_bandwidth),
        .ramp(ramp),
        .lead_valid(lead_valid),
        .lead_row(lead_row),
        .lead_bin(lead_bin),
        .lead_gap(lead_gap),
        .lead_first(lead_first),
        .collect_valid(valid[COLLECT]),
        .collect_row(row[COLLECT]),
        .phasors(phasors),
        .phasor0_next(phasor0_next)
    );

    // unmapping and rotation, one lane per row of the cycle
    wire [LANES*32-1:0]  stream0;
    wire [LANES*24-1:0]  stream0_phasor;
    wire [LANES*32-1:0]  stream0_product;
    wire [LANES*256-1:0] row_data;

    genvar l;
    genvar s;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire unmap_clk;
            wire stream0_clk;
            wire rotator_clk;
            wire [255:0] symbols;
            wire [255:0] streams;

            for (s = 0; s < 8; s = s + 1) begin : g_symbol
                assign symbols[32*s +: 32] = transport[s*LANES*32 + 32*l +: 32];
            end

            clock_gate u_unmap_gate (
                .clk(clk),
                .enable(adv & (|valid[6:3])),
                .test_enable(scan_en),
                .gated_clk(unmap_clk)
            );

            unmap_lane u_unmap (
                .clk(unmap_clk),
                .ltf_count(pass_ltf_count),
                .ltf_values(symbols),
                .stream_values(streams)
            );

            assign stream0[32*l +: 32] = streams[31:0];

            // stream 0 also forms the ramp correlation in pass 1
            clock_gate u_stream0_gate (
                .clk(clk),
                .enable(adv & (|valid[9:7])),
                .test_enable(scan_en),
                .gated_clk(stream0_clk)
            );

            clock_gate u_rotator_gate (
                .clk(clk),
                .enable(adv & (|emit[9:7])),
                .test_enable(scan_en),
                .gated_clk(rotator_clk)
            );

            for (s = 0; s < 8; s = s + 1) begin : g_stream
                wire [23:0] phasor = (s == 0) ? stream0_phasor[24*l +: 24] : phasors[24*s +: 24];
                wire [15:0] product_re;
                wire [15:0] product_im;

                wire stream_clk;

                if (s == 0) begin : g_ramp_clock
                    assign stream_clk = stream0_clk;
                end else begin : g_rotator_clock
                    assign stream_clk = rotator_clk;
                end

                complex_mult_round #(
                    .A_WIDTH(16),
                    .B_WIDTH(12),
                    .SHIFT(11),
                    .OUT_WIDTH(16)
                ) u_rotator (
                    .clk(stream_clk),
                    .a_re(streams[32*s +: 16]),
                    .a_im(streams[32*s+16 +: 16]),
                    .b_re(phasor[11:0]),
                    .b_im(phasor[23:12]),
                    .p_re(product_re),
                    .p_im(product_im)
                );

                assign row_data[256*l + 32*s +: 32] = {product_im, product_re};
            end

            assign stream0_product[32*l +: 32] = row_data[256*l +: 32];
        end
    endgenerate

    // ramp estimator
    ramp_estimator #(.LANES(LANES)) u_ramp (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .adv(adv),
        .start(begin_pass),
        .ramp_bypass(pass_bypass),
        .stream0(stream0),
        .operand_second_pass(second_pass[6]),
        .phasor0_next(phasor0_next),
        .stream0_phasor(stream0_phasor),
        .product(stream0_product),
        .accumulate(valid[LAST_STAGE] & ~second_pass[LAST_STAGE] & gap4[LAST_STAGE]),
        .pass_end(valid[LAST_STAGE] & ~second_pass[LAST_STAGE] & last[LAST_STAGE]),
        .angle_start(angle_start),
        .angle_x(angle_x),
        .angle_y(angle_y),
        .angle_done(angle_done),
        .angle_result(angle_result),
        .ramp_value(ramp_value),
        .ramp(ramp),
        .resume(resume)
    );

    // estimate output, stage 11
    est_output #(.LANES(LANES)) u_output (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .row_valid(emit[LAST_STAGE]),
        .row_second(row[LAST_STAGE][0]),
        .row_data(row_data),
        .row_last(last[LAST_STAGE]),
        .adv(adv),
        .done(done),
        .m_est_tvalid(m_est_tvalid),
        .m_est_tready(m_est_tready),
        .m_est_tdata(m_est_tdata),
        .m_est_tuser(m_est_tuser),
        .m_est_tlast(m_est_tlast)
    );

endmodule
