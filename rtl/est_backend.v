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

    // pass sequencer
    wire        resume;
    wire        lead_valid;
    wire [2:0]  lead_row;
    wire [11:0] lead_bin;
    wire [4:0]  lead_gap;
    wire        lead_first;
    wire [9:0]  issue_tone;
    wire        issue_gap4;
    wire        issue_second;
    wire        issue_last;

    pass_sequencer #(.LANES(LANES)) u_sequencer (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start(start),
        .resume(resume),
        .bandwidth(bandwidth),
        .adv(adv),
        .lead_valid(lead_valid),
        .lead_row(lead_row),
        .lead_bin(lead_bin),
        .lead_gap(lead_gap),
        .lead_first(lead_first),
        .rd_en(rd_en),
        .rd_word(rd_word),
        .rd_row(rd_row),
        .tone(issue_tone),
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
    reg [LAST_STAGE:0] second;
    reg [LAST_STAGE:0] gap4;
    reg [LAST_STAGE:0] last;
    reg [9:0]          tone [0:LAST_STAGE];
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
        second <= {second[LAST_STAGE-1:0], issue_second};
        gap4 <= {gap4[LAST_STAGE-1:0], issue_gap4};
        last <= {last[LAST_STAGE-1:0], issue_last};
        tone[0] <= issue_tone;
        row[0] <= rd_row;
        for (stage = 1; stage <= LAST_STAGE; stage = stage + 1) begin
            tone[stage] <= tone[stage-1];
            row[stage] <= row[stage-1];
        end
    end

    wire [LAST_STAGE:0] emit = valid & second;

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

    phasor_unit #(.LANES(LANES)) u_phasors (
        .clk(clk),
        .scan_en(scan_en),
        .adv(adv),
        .bandwidth(bandwidth),
        .ramp(ramp),
        .lead_valid(lead_valid),
        .lead_row(lead_row),
        .lead_bin(lead_bin),
        .lead_gap(lead_gap),
        .lead_first(lead_first),
        .collect_valid(valid[COLLECT]),
        .collect_row(row[COLLECT]),
        .phasors(phasors)
    );

    // unmapping and rotation, one lane per row of the cycle
    wire [LANES*32-1:0]  first_stream;
    wire [LANES*24-1:0]  reference;
    wire [LANES*32-1:0]  first_product;
    wire [LANES*256-1:0] row_data;

    genvar l;
    genvar s;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire unmap_clk;
            wire first_clk;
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
                .ltf_count(ltf_count),
                .ltf_values(symbols),
                .stream_values(streams)
            );

            assign first_stream[32*l +: 32] = streams[31:0];

            // stream 0 also forms the ramp correlation in pass 1
            clock_gate u_first_gate (
                .clk(clk),
                .enable(adv & (|valid[9:7])),
                .test_enable(scan_en),
                .gated_clk(first_clk)
            );

            clock_gate u_rotator_gate (
                .clk(clk),
                .enable(adv & (|emit[9:7])),
                .test_enable(scan_en),
                .gated_clk(rotator_clk)
            );

            wire [23:0] first_phasor = second[7] ? phasors[23:0] : reference[24*l +: 24];

            for (s = 0; s < 8; s = s + 1) begin : g_stream
                wire [23:0] phasor = (s == 0) ? first_phasor : phasors[24*s +: 24];
                wire [15:0] product_re;
                wire [15:0] product_im;

                wire stream_clk;

                if (s == 0) begin : g_ramp_clock
                    assign stream_clk = first_clk;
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

            assign first_product[32*l +: 32] = row_data[256*l +: 32];
        end
    endgenerate

    // ramp estimator
    ramp_estimator #(.LANES(LANES)) u_ramp (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .adv(adv),
        .start(start),
        .ramp_bypass(ramp_bypass),
        .first_stream(first_stream),
        .reference(reference),
        .product(first_product),
        .accumulate(valid[LAST_STAGE] & ~second[LAST_STAGE] & gap4[LAST_STAGE]),
        .pass_end(valid[LAST_STAGE] & ~second[LAST_STAGE] & last[LAST_STAGE]),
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
    wire [2:0] output_row = row[LAST_STAGE];
    wire       chain_pair = (LANES == 2) ? output_row[0] : output_row[1];

    est_output #(.LANES(LANES)) u_output (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .row_valid(emit[LAST_STAGE]),
        .row_second(output_row[0]),
        .row_data(row_data),
        .row_user({chain_pair, tone[LAST_STAGE]}),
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
