module pass_sequencer #(parameter LANES = 2) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire        resume,
    input  wire [2:0]  bandwidth,
    input  wire        adv,
    output wire        lead_valid,
    output wire [2:0]  lead_row,
    output wire [11:0] lead_bin,
    output wire [4:0]  lead_gap,
    output wire        lead_first,
    output wire        rd_en,
    output wire [8:0]  rd_word,
    output wire [2:0]  rd_row,
    output wire        gap4,
    output wire        second_pass,
    output wire        last
);

    localparam TONE_ROWS = 4 / LANES;
    localparam WORD_ROWS = 8 / LANES;
    localparam [1:0] TONE_LAST = TONE_ROWS - 1;
    localparam [2:0] WORD_LAST = WORD_ROWS - 1;

    // The rows are generated this many cycles ahead of cycle -1, so that the phasors
    // of a tone have left the phasor generators before its first row reaches the rotators.
    localparam LEAD = TONE_ROWS + 1;

    localparam IDLE = 2'd0;
    localparam FIRST = 2'd1;
    localparam BETWEEN = 2'd2;
    localparam SECOND = 2'd3;

    function [8:0] last_word;
        input [2:0] code;
        begin
            case (code)
                3'd0: last_word = 9'd30;
                3'd1: last_word = 9'd60;
                3'd2: last_word = 9'd124;
                3'd3: last_word = 9'd249;
                default: last_word = 9'd499;
            endcase
        end
    endfunction

    // pass control
    reg [1:0] state;
    reg [8:0] word;
    reg [2:0] row;

    wire running = (state == FIRST) | (state == SECOND);
    wire launch = ((state == IDLE) & start) | ((state == BETWEEN) & resume);
    wire final_row = (word == last_word(bandwidth)) & (row == WORD_LAST);
    wire move = adv & running;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (launch) begin
            state <= state + 2'd1;
        end else if (move & final_row) begin
            state <= (state == FIRST) ? BETWEEN : IDLE;
        end
    end

    // between the passes the counters and the walker wait at the first row
    wire count_clk;

    clock_gate u_count_gate (
        .clk(clk),
        .enable(~running | move),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk) begin
        if (!running) begin
            word <= 9'd0;
            row <= 3'd0;
        end else if (row == WORD_LAST) begin
            word <= word + 9'd1;
            row <= 3'd0;
        end else begin
            row <= row + 3'd1;
        end
    end

    // tones of the grid
    wire tone_end = (row[1:0] & TONE_LAST) == TONE_LAST;
    wire [11:0] bin;
    wire [4:0] gap;

    grid_walker u_walker (
        .clk(clk),
        .scan_en(scan_en),
        .bandwidth(bandwidth),
        .restart(~running),
        .step(move & tone_end & ~final_row),
        .bin(bin),
        .gap(gap)
    );

    wire first_tone = (word == 9'd0) & (row <= {1'b0, TONE_LAST});

    assign lead_valid = running;
    assign lead_row = row;
    assign lead_bin = bin;
    assign lead_gap = gap;
    assign lead_first = first_tone;

    // delay to cycle -1
    wire delay_clk;
    wire delay_valid_clk;

    clock_gate u_delay_gate (
        .clk(clk),
        .enable(adv),
        .test_enable(scan_en),
        .gated_clk(delay_clk)
    );

    clock_gate u_delay_valid_gate (
        .clk(clk),
        .enable(adv | rst),
        .test_enable(scan_en),
        .gated_clk(delay_valid_clk)
    );

    reg [LEAD-1:0] delay_valid;
    reg [8:0] delay_word [0:LEAD-1];
    reg [2:0] delay_row [0:LEAD-1];
    reg [LEAD-1:0] delay_gap4;
    reg [LEAD-1:0] delay_second;
    reg [LEAD-1:0] delay_last;
    integer stage;

    always @(posedge delay_valid_clk) begin
        if (rst) begin
            delay_valid <= {LEAD{1'b0}};
        end else begin
            delay_valid <= {delay_valid[LEAD-2:0], running};
        end
    end

    always @(posedge delay_clk) begin
        delay_word[0] <= word;
        delay_row[0] <= row;
        for (stage = 1; stage < LEAD; stage = stage + 1) begin
            delay_word[stage] <= delay_word[stage-1];
            delay_row[stage] <= delay_row[stage-1];
        end
        delay_gap4 <= {delay_gap4[LEAD-2:0], (gap == 5'd4) & ~first_tone};
        delay_second <= {delay_second[LEAD-2:0], state == SECOND};
        delay_last <= {delay_last[LEAD-2:0], final_row};
    end

    assign rd_en = delay_valid[LEAD-1];
    assign rd_word = delay_word[LEAD-1];
    assign rd_row = delay_row[LEAD-1];
    assign gap4 = delay_gap4[LEAD-1];
    assign second_pass = delay_second[LEAD-1];
    assign last = delay_last[LEAD-1];

endmodule
