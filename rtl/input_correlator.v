module input_correlator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         s_fft_tvalid,
    output wire         s_fft_tready,
    input  wire [127:0] s_fft_tdata,
    input  wire [23:0]  s_fft_tuser,
    input  wire         s_fft_tlast,

    input  wire         enable,
    input  wire         ramp_bypass_setting,
    input  wire         table_wait,

    output wire         ltf_read,
    output wire [6:0]   ltf_address,
    input  wire [63:0]  ltf_rdata,

    output wire         busy,
    output wire         receiving,
    output wire         frame_error,
    output wire         ndp_start,
    output wire [2:0]   bandwidth,
    output wire [3:0]   ltf_count,
    output wire         ramp_bypass,
    output wire [15:0]  cfo_step,
    input  wire         writes_idle,
    output wire         passes_start,
    input  wire         passes_done,

    output wire         beat_valid,
    output wire [127:0] beat_data,
    output wire         beat_pilot,
    output wire [5:0]   beat_pilot_index,
    output wire         beat_last_pilot,
    output wire [2:0]   beat_symbol,
    output wire         symbol_end,

    output wire         chain_valid,
    output wire [31:0]  chain_value,
    output wire [2:0]   chain_slot,
    output wire [8:0]   chain_word,
    output wire [2:0]   chain_symbol
);

    localparam IDLE = 2'd0;
    localparam RECEIVE = 2'd1;
    localparam DRAIN = 2'd2;
    localparam PASSES = 2'd3;

    reg [1:0]  state;
    reg [1:0]  gap;
    reg        ready;
    reg        error_pulse;
    reg        start_pulse;
    reg        passes_pulse;
    reg        symbol_pulse;
    reg        beat_pulse;
    reg        chain_active;
    reg [1:0]  chain_step;
    reg        sign_held;

    reg [2:0]  bandwidth_held;
    reg [3:0]  count_held;
    reg [15:0] cfo_held;
    reg        bypass_held;

    reg [11:0] beat_index;
    reg [2:0]  symbol;
    reg [9:0]  tone;
    reg [5:0]  pilot;

    reg        grid_next;
    reg        pilot_next;
    reg        last_pilot_next;
    reg        symbol_last_next;
    reg        ndp_last_next;

    // grid and pilot bins
    wire [9:0] position = (bandwidth_held == 3'd0) ? {2'd0, beat_index[7:0]} :
                          (bandwidth_held == 3'd1) ? {1'd0, beat_index[8:0]} : beat_index[9:0];
    wire [9:0] centre = (bandwidth_held == 3'd0) ? 10'd128 :
                        (bandwidth_held == 3'd1) ? 10'd256 : 10'd512;
    wire [10:0] offset = {1'b0, position} - {1'b0, centre};
    wire        below = offset[10];
    wire [9:0]  magnitude = below ? 10'd0 - offset[9:0] : offset[9:0];

    reg grid_bin;
    reg pilot_bin;

    always @(*) begin
        case (bandwidth_held)
            3'd0: begin
                pilot_bin = (magnitude == 10'd22) | (magnitude == 10'd48) | (magnitude == 10'd90) |
                            (magnitude == 10'd116);
                grid_bin = ((magnitude[1:0] == 2'd2) & (magnitude <= 10'd122) &
                            (magnitude != 10'd22) & (magnitude != 10'd90)) |
                           (~below & ((magnitude == 10'd24) | (magnitude == 10'd92))) |
                           (below & ((magnitude == 10'd20) | (magnitude == 10'd88)));
            end
            3'd1: begin
                pilot_bin = (magnitude == 10'd10) | (magnitude == 10'd36) | (magnitude == 10'd78) |
                            (magnitude == 10'd104) | (magnitude == 10'd144) | (magnitude == 10'd170) |
                            (magnitude == 10'd212) | (magnitude == 10'd238);
                grid_bin = ((magnitude[1:0] == 2'd0) & (magnitude != 10'd0) & (magnitude <= 10'd244) &
                            (magnitude != 10'd36) & (magnitude != 10'd104) &
                            (magnitude != 10'd144) & (magnitude != 10'd212)) |
                           (~below & ((magnitude == 10'd38) | (magnitude == 10'd106) |
                                      (magnitude == 10'd146) | (magnitude == 10'd214))) |
                           (below & ((magnitude == 10'd34) | (magnitude == 10'd102) |
                                     (magnitude == 10'd142) | (magnitude == 10'd210)));
            end
            default: begin
                pilot_bin = (magnitude == 10'd24) | (magnitude == 10'd92) | (magnitude == 10'd158) |
                            (magnitude == 10'd226) | (magnitude == 10'd266) | (magnitude == 10'd334) |
                            (magnitude == 10'd400) | (magnitude == 10'd468);
                grid_bin = ((magnitude[1:0] == 2'd0) & (magnitude != 10'd0) & (magnitude <= 10'd500) &
                            (magnitude != 10'd24) & (magnitude != 10'd92) &
                            (magnitude != 10'd400) & (magnitude != 10'd468)) |
                           (~below & ((magnitude == 10'd26) | (magnitude == 10'd94) |
                                      (magnitude == 10'd402) | (magnitude == 10'd470))) |
                           (below & ((magnitude == 10'd22) | (magnitude == 10'd90) |
                                     (magnitude == 10'd398) | (magnitude == 10'd466)));
            end
        endcase
    end

    reg [11:0] last_index;
    reg [5:0]  last_pilot;

    always @(*) begin
        case (bandwidth_held)
            3'd0: begin
                last_index = 12'd255;
                last_pilot = 6'd7;
            end
            3'd1: begin
                last_index = 12'd511;
                last_pilot = 6'd15;
            end
            3'd2: begin
                last_index = 12'd1023;
                last_pilot = 6'd15;
            end
            3'd3: begin
                last_index = 12'd2047;
                last_pilot = 6'd31;
            end
            default: begin
                last_index = 12'd4095;
                last_pilot = 6'd63;
            end
        endcase
    end

    // these flags lag the counters by a cycle, which beats four cycles apart allow
    always @(posedge clk) begin
        grid_next <= grid_bin;
        pilot_next <= pilot_bin;
        last_pilot_next <= pilot_bin & (pilot == last_pilot);
        symbol_last_next <= (beat_index == last_index);
        ndp_last_next <= (beat_index == last_index) & ({1'b0, symbol} == count_held - 4'd1);
    end

    // framing
    wire       accept = s_fft_tvalid & s_fft_tready;
    wire       start_bit = s_fft_tuser[0];
    wire [2:0] new_bandwidth = s_fft_tuser[3:1];
    wire [3:0] new_count = s_fft_tuser[7:4];
    wire       count_valid = (new_count == 4'd1) | (new_count == 4'd2) | (new_count == 4'd4) |
                             (new_count == 4'd6) | (new_count == 4'd8);
    wire       descriptor_valid = (new_bandwidth <= 3'd4) & count_valid;

    wire idle_start = accept & (state == IDLE) & start_bit;
    wire receive_beat = accept & (state == RECEIVE);

    // a start beat in receive also ends the NDP in progress, counted among the broken beats
    wire start_allowed = (state == IDLE) | ((state == RECEIVE) & enable);
    wire ndp_begin = accept & start_bit & start_allowed & descriptor_valid & ~s_fft_tlast;
    wire broken_beat = receive_beat & (start_bit | (s_fft_tlast != symbol_last_next));
    wire good_beat = receive_beat & ~broken_beat;
    wire drained = writes_idle & ~beat_pulse & ~chain_active & ~chain_valid;

    reg [1:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (ndp_begin) begin
                    state_next = RECEIVE;
                end
            end
            RECEIVE: begin
                if (broken_beat) begin
                    state_next = ndp_begin ? RECEIVE : IDLE;
                end else if (good_beat & ndp_last_next) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drained) begin
                    state_next = PASSES;
                end
            end
            default: begin
                if (passes_done) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    wire [1:0] gap_next = accept ? 2'd3 : (gap == 2'd0) ? 2'd0 : gap - 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            gap <= 2'd0;
            ready <= 1'b0;
            start_pulse <= 1'b0;
            passes_pulse <= 1'b0;
            symbol_pulse <= 1'b0;
            beat_pulse <= 1'b0;
        end else begin
            state <= state_next;
            gap <= gap_next;
            ready <= (gap_next == 2'd0) & (((state_next == IDLE) & enable) | (state_next == RECEIVE));
            start_pulse <= ndp_begin;
            passes_pulse <= (state == DRAIN) & drained;
            symbol_pulse <= good_beat & symbol_last_next & ~ndp_last_next;
            beat_pulse <= good_beat;
        end
    end

    // out of the core reset, so that a framing error on the edge before the reset acts is counted
    always @(posedge clk) begin
        error_pulse <= (idle_start & ~ndp_begin) | broken_beat;
    end

    // beat, tone and pilot counters
    always @(posedge clk) begin
        if (rst) begin
            beat_index <= 12'd0;
            symbol <= 3'd0;
            tone <= 10'd0;
            pilot <= 6'd0;
        end else if (ndp_begin) begin
            beat_index <= 12'd1;
            symbol <= 3'd0;
            tone <= 10'd0;
            pilot <= 6'd0;
        end else if (good_beat) begin
            if (symbol_last_next) begin
                beat_index <= 12'd0;
                symbol <= symbol + 3'd1;
                tone <= 10'd0;
                pilot <= 6'd0;
            end else begin
                beat_index <= beat_index + 12'd1;
                tone <= tone + {9'd0, grid_next};
                pilot <= pilot + {5'd0, pilot_next};
            end
        end
    end

    // start beat descriptor
    wire descriptor_clk;

    clock_gate u_descriptor_gate (
        .clk(clk),
        .enable(ndp_begin | rst),
        .test_enable(scan_en),
        .gated_clk(descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        if (rst) begin
            bandwidth_held <= 3'd0;
            count_held <= 4'd1;
            cfo_held <= 16'd0;
            bypass_held <= 1'b0;
        end else begin
            bandwidth_held <= new_bandwidth;
            count_held <= new_count;
            cfo_held <= s_fft_tuser[23:8];
            bypass_held <= ramp_bypass_setting;
        end
    end

    // accepted beat
    reg [127:0] sample;
    reg         sample_grid;
    reg         sample_pilot;
    reg         sample_last_pilot;
    reg [5:0]   sample_pilot_index;
    reg [9:0]   sample_tone;
    reg [2:0]   sample_symbol;
    reg [5:0]   sample_bit;

    wire sample_clk;

    clock_gate u_sample_gate (
        .clk(clk),
        .enable(good_beat),
        .test_enable(scan_en),
        .gated_clk(sample_clk)
    );

    always @(posedge sample_clk) begin
        sample <= s_fft_tdata;
        sample_grid <= grid_next;
        sample_pilot <= pilot_next;
        sample_last_pilot <= last_pilot_next;
        sample_pilot_index <= pilot;
        sample_tone <= tone;
        sample_symbol <= symbol;
        sample_bit <= beat_index[5:0];
    end

    // the LTF word is read in the cycle the beat is offered and is ready with the registered sample
    reg [6:0] ltf_base;

    always @(*) begin
        case (bandwidth_held)
            3'd0: ltf_base = 7'd0;
            3'd1: ltf_base = 7'd4;
            3'd2: ltf_base = 7'd12;
            3'd3: ltf_base = 7'd28;
            default: ltf_base = 7'd60;
        endcase
    end

    assign ltf_read = ready & (state == RECEIVE) & grid_next;
    assign ltf_address = ltf_base + {1'b0, beat_index[11:6]};

    // correlation, one chain a cycle
    wire       first_chain = beat_pulse & sample_grid;
    wire       sign_now = ltf_rdata[sample_bit];
    wire       negate = first_chain ? sign_now : sign_held;
    wire [1:0] chain = first_chain ? 2'd0 : chain_step;

    always @(posedge clk) begin
        if (rst) begin
            chain_active <= 1'b0;
            chain_step <= 2'd0;
        end else if (first_chain) begin
            chain_active <= 1'b1;
            chain_step <= 2'd1;
        end else if (chain_active) begin
            chain_active <= (chain_step != 2'd3);
            chain_step <= chain_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (first_chain) begin
            sign_held <= sign_now;
        end
    end

    wire [31:0] raw = sample[32 * chain +: 32];
    wire [15:0] raw_i = raw[15:0];
    wire [15:0] raw_q = raw[31:16];
    wire [15:0] negated_i = (raw_i == 16'h8000) ? 16'h7fff : 16'd0 - raw_i;
    wire [15:0] negated_q = (raw_q == 16'h8000) ? 16'h7fff : 16'd0 - raw_q;

    reg        correlated_valid;
    reg [31:0] correlated;
    reg [2:0]  correlated_slot;
    reg [8:0]  correlated_word;
    reg [2:0]  correlated_symbol;

    always @(posedge clk) begin
        if (rst) begin
            correlated_valid <= 1'b0;
        end else begin
            correlated_valid <= first_chain | chain_active;
        end
    end

    always @(posedge clk) begin
        correlated <= negate ? {negated_q, negated_i} : raw;
        correlated_slot <= {sample_tone[0], chain};
        correlated_word <= sample_tone[9:1];
        correlated_symbol <= sample_symbol;
    end

    // outputs
    assign s_fft_tready = ready & ~rst & ~((state == IDLE) & table_wait);
    assign busy = (state != IDLE);
    assign receiving = (state == RECEIVE);
    assign frame_error = error_pulse;
    assign ndp_start = start_pulse;
    assign bandwidth = bandwidth_held;
    assign ltf_count = count_held;
    assign ramp_bypass = bypass_held;
    assign cfo_step = cfo_held;
    assign passes_start = passes_pulse;

    assign beat_valid = beat_pulse;
    assign beat_data = sample;
    assign beat_pilot = sample_pilot;
    assign beat_pilot_index = sample_pilot_index;
    assign beat_last_pilot = sample_last_pilot;
    assign beat_symbol = sample_symbol;
    assign symbol_end = symbol_pulse;

    assign chain_valid = correlated_valid;
    assign chain_value = correlated;
    assign chain_slot = correlated_slot;
    assign chain_word = correlated_word;
    assign chain_symbol = correlated_symbol;

endmodule
