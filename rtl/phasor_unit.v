module phasor_unit #(parameter LANES = 2) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         adv,
    input  wire [2:0]   bandwidth,
    input  wire [15:0]  ramp,
    input  wire         lead_valid,
    input  wire [2:0]   lead_row,
    input  wire [11:0]  lead_bin,
    input  wire [4:0]   lead_gap,
    input  wire         lead_first,
    input  wire         collect_valid,
    input  wire [2:0]   collect_row,
    output wire [191:0] phasors,
    output wire [23:0]  phasor0_next
);

    localparam GENERATORS = 2 * LANES;
    localparam BATCHES = 4 / LANES;
    localparam [1:0] LAST_BATCH = BATCHES - 1;

    // Bins are even, so every phase is even and only its upper 15 bits are carried.
    // ramp multiples, settled before pass 2 begins
    reg [14:0] ramp_negative;
    reg [14:0] ramp_three;
    reg [8:0]  ramp_scaled;
    reg [14:0] step_three;
    reg [14:0] first_turn;

    always @(posedge clk) begin
        ramp_negative <= -ramp[14:0];
        ramp_three <= ramp[14:0] + {ramp[13:0], 1'b0};
        ramp_scaled <= ramp[8:0] << bandwidth;
        step_three <= -ramp_three;
        // half the first bin is -(2^(6 + bandwidth) - 6) at 40 MHz and above, and -61 at 20 MHz
        first_turn <= {ramp_scaled, 6'd0} - ((bandwidth == 3'd0) ? ramp_three : {ramp_three[13:0], 1'b0});
    end

    wire [3:0] gap_half = lead_gap[4:1];
    wire [14:0] ramp_step = (gap_half == 4'd1) ? ramp_negative :
                            (gap_half == 4'd2) ? {ramp_negative[13:0], 1'b0} :
                            (gap_half == 4'd3) ? step_three :
                            (gap_half == 4'd4) ? {ramp_negative[12:0], 2'b0} :
                            {step_three[12:0], 2'b0};

    // residual turn of the tone, -k * rho
    wire turn_clk;
    reg [14:0] turn;

    clock_gate u_turn_gate (
        .clk(clk),
        .enable(adv & lead_valid & ((lead_row[1:0] & LAST_BATCH) == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(turn_clk)
    );

    always @(posedge turn_clk) begin
        turn <= lead_first ? first_turn : (turn + ramp_step);
    end

    // cyclic shift part of each phase
    function [6:0] shift_unit;
        input integer stream;
        begin
            case (stream)
                0: shift_unit = 7'd0;
                1: shift_unit = -7'd8;
                2: shift_unit = -7'd4;
                3: shift_unit = -7'd12;
                4: shift_unit = -7'd7;
                5: shift_unit = -7'd13;
                6: shift_unit = -7'd2;
                default: shift_unit = -7'd15;
            endcase
        end
    endfunction

    wire [6:0] cyclic [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_cyclic
            assign cyclic[s] = lead_bin[7:1] * shift_unit(s);
        end
    endgenerate

    wire phase_clk;

    clock_gate u_phase_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(phase_clk)
    );

    wire [1:0] batch = lead_row[1:0] & LAST_BATCH;
    wire [1:0] collect_batch = collect_row[1:0] & LAST_BATCH;
    wire [23:0] generated [0:GENERATORS-1];
    wire [23:0] held [0:7];

    genvar g;
    genvar b;
    generate
        for (g = 0; g < GENERATORS; g = g + 1) begin : g_generator
            reg [6:0] cyclic_turn;
            reg [14:0] phase;

            always @(posedge phase_clk) begin
                cyclic_turn <= cyclic[batch * GENERATORS + g];
                phase <= {cyclic_turn + turn[14:8], turn[7:0]};
            end

            wire [11:0] phasor_re;
            wire [11:0] phasor_im;

            phasor_gen u_phasor (
                .clk(phase_clk),
                .phase({phase, 1'b0}),
                .phasor_re(phasor_re),
                .phasor_im(phasor_im)
            );

            assign generated[g] = {phasor_im, phasor_re};

            // batches that finish before the last one of the tone wait here
            for (b = 0; b < BATCHES - 1; b = b + 1) begin : g_wait
                wire wait_clk;
                reg [23:0] waiting;

                clock_gate u_wait_gate (
                    .clk(clk),
                    .enable(adv & collect_valid & (collect_batch == b)),
                    .test_enable(scan_en),
                    .gated_clk(wait_clk)
                );

                always @(posedge wait_clk) begin
                    waiting <= generated[g];
                end

                assign held[b * GENERATORS + g] = waiting;
            end

            assign held[(BATCHES - 1) * GENERATORS + g] = generated[g];
        end
    endgenerate

    // phasors of the tone at the rotators
    wire tone_clk;
    reg [191:0] tone_phasors;
    integer stream;

    clock_gate u_tone_gate (
        .clk(clk),
        .enable(adv & collect_valid & (collect_batch == LAST_BATCH)),
        .test_enable(scan_en),
        .gated_clk(tone_clk)
    );

    always @(posedge tone_clk) begin
        for (stream = 0; stream < 8; stream = stream + 1) begin
            tone_phasors[24*stream +: 24] <= held[stream];
        end
    end

    assign phasors = tone_phasors;
    assign phasor0_next = (collect_valid & (collect_batch == LAST_BATCH)) ? held[0] : tone_phasors[23:0];

endmodule
