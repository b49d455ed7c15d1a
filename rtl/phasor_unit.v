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
    output wire [191:0] phasors
);

    localparam GENERATORS = 2 * LANES;
    localparam BATCHES = 4 / LANES;

    // ramp multiples, settled before pass 2 begins
    reg [15:0] ramp_negative;
    reg [15:0] ramp_six;
    reg [15:0] ramp_scaled;
    reg [15:0] step_six;
    reg [15:0] first_turn;

    always @(posedge clk) begin
        ramp_negative <= -ramp;
        ramp_six <= (ramp << 2) + (ramp << 1);
        ramp_scaled <= ramp << ({1'b0, bandwidth} + 4'd7);
        step_six <= -ramp_six;
        // the first bin is -(2^(7 + bandwidth) - 12) times the ramp, or -122 at 20 MHz
        first_turn <= ramp_scaled - ((bandwidth == 3'd0) ? ramp_six : (ramp_six << 1));
    end

    wire [15:0] ramp_step = (lead_gap == 5'd2) ? ramp_negative << 1 :
                            (lead_gap == 5'd4) ? ramp_negative << 2 :
                            (lead_gap == 5'd6) ? step_six :
                            (lead_gap == 5'd8) ? ramp_negative << 3 :
                            step_six << 2;

    // residual turn of the tone, -k * rho
    wire turn_clk;
    reg [15:0] turn;

    clock_gate u_turn_gate (
        .clk(clk),
        .enable(adv & lead_valid & ((lead_row % BATCHES) == 0)),
        .test_enable(scan_en),
        .gated_clk(turn_clk)
    );

    always @(posedge turn_clk) begin
        turn <= lead_first ? first_turn : (turn + ramp_step);
    end

    // cyclic shift turns, k * u(s) in units of 256
    function [7:0] shift_unit;
        input integer stream;
        begin
            case (stream)
                0: shift_unit = 8'd0;
                1: shift_unit = -8'd8;
                2: shift_unit = -8'd4;
                3: shift_unit = -8'd12;
                4: shift_unit = -8'd7;
                5: shift_unit = -8'd13;
                6: shift_unit = -8'd2;
                default: shift_unit = -8'd15;
            endcase
        end
    endfunction

    wire [7:0] cyclic [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_cyclic
            assign cyclic[s] = lead_bin[7:0] * shift_unit(s);
        end
    endgenerate

    wire phase_clk;

    clock_gate u_phase_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(phase_clk)
    );

    wire [1:0] batch = lead_row % BATCHES;
    wire [1:0] collect_batch = collect_row % BATCHES;
    wire [23:0] generated [0:GENERATORS-1];
    wire [23:0] held [0:7];

    genvar g;
    genvar b;
    generate
        for (g = 0; g < GENERATORS; g = g + 1) begin : g_generator
            reg [7:0] cyclic_turn;
            reg [15:0] phase;

            always @(posedge phase_clk) begin
                cyclic_turn <= cyclic[batch * GENERATORS + g];
                phase <= {cyclic_turn + turn[15:8], turn[7:0]};
            end

            wire [11:0] phasor_re;
            wire [11:0] phasor_im;

            phasor_gen u_phasor (
                .clk(phase_clk),
                .phase(phase),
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
        .enable(adv & collect_valid & (collect_batch == BATCHES - 1)),
        .test_enable(scan_en),
        .gated_clk(tone_clk)
    );

    always @(posedge tone_clk) begin
        for (stream = 0; stream < 8; stream = stream + 1) begin
            tone_phasors[24*stream +: 24] <= held[stream];
        end
    end

    assign phasors = tone_phasors;

endmodule
