module ndpsync #(
    parameter LANES = 2
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire         s_fft_tvalid,
    output wire         s_fft_tready,
    input  wire [127:0] s_fft_tdata,
    input  wire [23:0]  s_fft_tuser,
    input  wire         s_fft_tlast,

    output wire         m_est_tvalid,
    input  wire         m_est_tready,
    output wire [511:0] m_est_tdata,
    output wire [10:0]  m_est_tuser,
    output wire         m_est_tlast,

    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // tied low until the layout stitches the chains
    assign scan_out = 16'd0;

    // resets
    wire core_rst;
    wire reg_rst;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .scan_mode(scan_mode),
        .rst(core_rst)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_n_in(reg_rst_n),
        .scan_mode(scan_mode),
        .rst(reg_rst)
    );

    // registers and core access
    wire        enable;
    wire        ramp_bypass_setting;
    wire        done_event;
    wire        error_event;
    wire        access_request;
    wire        access_write;
    wire        access_table;
    wire [7:0]  access_address;
    wire [63:0] access_wdata;
    wire        access_answer;
    wire        access_error;
    wire [31:0] access_rdata;
    wire        table_wait;

    wire        busy;
    wire        frame_error;
    wire        passes_done;
    wire [15:0] ramp_value;

    control_regs u_control (
        .clk(reg_clk),
        .rst(reg_rst),
        .scan_en(scan_en),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq),
        .enable(enable),
        .ramp_bypass(ramp_bypass_setting),
        .core_reset(core_rst),
        .core_busy(busy),
        .done_event(done_event),
        .error_event(error_event),
        .access_request(access_request),
        .access_write(access_write),
        .access_table(access_table),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_answer(access_answer),
        .access_error(access_error),
        .access_rdata(access_rdata)
    );

    wire        ltf_read;
    wire [6:0]  ltf_read_address;
    wire        ltf_ce;
    wire        ltf_we;
    wire [6:0]  ltf_addr;
    wire [63:0] ltf_wdata;
    wire [63:0] ltf_rdata;

    core_access u_access (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .access_request(access_request),
        .access_write(access_write),
        .access_table(access_table),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_answer(access_answer),
        .access_error(access_error),
        .access_rdata(access_rdata),
        .table_wait(table_wait),
        .ndp_busy(busy),
        .ndp_done(passes_done),
        .frame_error(frame_error),
        .ramp_value(ramp_value),
        .done_event(done_event),
        .error_event(error_event),
        .correlator_read(ltf_read),
        .correlator_address(ltf_read_address),
        .ltf_ce(ltf_ce),
        .ltf_we(ltf_we),
        .ltf_addr(ltf_addr),
        .ltf_wdata(ltf_wdata),
        .ltf_rdata(ltf_rdata)
    );

    sram_128x64 u_ltf_table (
        .clk(core_clk),
        .ce(ltf_ce),
        .we(ltf_we),
        .addr(ltf_addr),
        .wdata(ltf_wdata),
        .rdata(ltf_rdata)
    );

    // input correlator
    wire         receiving;
    wire         ndp_start;
    wire [2:0]   bandwidth;
    wire [3:0]   ltf_count;
    wire         ramp_bypass;
    wire [15:0]  cfo_step;
    wire         writes_idle;
    wire         passes_start;
    wire         beat_valid;
    wire [127:0] beat_data;
    wire         beat_pilot;
    wire [5:0]   beat_pilot_index;
    wire         beat_last_pilot;
    wire [2:0]   beat_symbol;
    wire         symbol_end;
    wire         chain_valid;
    wire [31:0]  chain_value;
    wire [2:0]   chain_slot;
    wire [8:0]   chain_word;
    wire [2:0]   chain_symbol;

    input_correlator u_correlator (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .s_fft_tvalid(s_fft_tvalid),
        .s_fft_tready(s_fft_tready),
        .s_fft_tdata(s_fft_tdata),
        .s_fft_tuser(s_fft_tuser),
        .s_fft_tlast(s_fft_tlast),
        .enable(enable),
        .ramp_bypass_setting(ramp_bypass_setting),
        .table_wait(table_wait),
        .ltf_read(ltf_read),
        .ltf_address(ltf_read_address),
        .ltf_rdata(ltf_rdata),
        .busy(busy),
        .receiving(receiving),
        .frame_error(frame_error),
        .ndp_start(ndp_start),
        .bandwidth(bandwidth),
        .ltf_count(ltf_count),
        .ramp_bypass(ramp_bypass),
        .cfo_step(cfo_step),
        .writes_idle(writes_idle),
        .passes_start(passes_start),
        .passes_done(passes_done),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pilot(beat_pilot),
        .beat_pilot_index(beat_pilot_index),
        .beat_last_pilot(beat_last_pilot),
        .beat_symbol(beat_symbol),
        .symbol_end(symbol_end),
        .chain_valid(chain_valid),
        .chain_value(chain_value),
        .chain_slot(chain_slot),
        .chain_word(chain_word),
        .chain_symbol(chain_symbol)
    );

    // phase tracker and pilot table
    wire        pilot_ce;
    wire        pilot_we;
    wire [6:0]  pilot_addr;
    wire [63:0] pilot_wdata;
    wire [63:0] pilot_rdata;
    wire        tracker_angle_start;
    wire [47:0] tracker_angle_x;
    wire [47:0] tracker_angle_y;
    wire        angle_done;
    wire [15:0] angle_result;
    wire [15:0] prediction;

    phase_tracker u_tracker (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .ndp_start(ndp_start),
        .cfo_step(cfo_step),
        .ltf_count(ltf_count),
        .symbol_end(symbol_end),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_pilot(beat_pilot),
        .beat_pilot_index(beat_pilot_index),
        .beat_last_pilot(beat_last_pilot),
        .beat_symbol(beat_symbol),
        .pilot_ce(pilot_ce),
        .pilot_we(pilot_we),
        .pilot_addr(pilot_addr),
        .pilot_wdata(pilot_wdata),
        .pilot_rdata(pilot_rdata),
        .angle_start(tracker_angle_start),
        .angle_x(tracker_angle_x),
        .angle_y(tracker_angle_y),
        .angle_done(angle_done),
        .angle_result(angle_result),
        .prediction(prediction)
    );

    sram_128x64 u_pilot_table (
        .clk(core_clk),
        .ce(pilot_ce),
        .we(pilot_we),
        .addr(pilot_addr),
        .wdata(pilot_wdata),
        .rdata(pilot_rdata)
    );

    // the tracker asks only while the input receives and the back end only between the passes
    wire        backend_angle_start;
    wire [47:0] backend_angle_x;
    wire [47:0] backend_angle_y;

    angle_unit u_angle (
        .clk(core_clk),
        .rst(core_rst),
        .start(tracker_angle_start | backend_angle_start),
        .x(receiving ? tracker_angle_x : backend_angle_x),
        .y(receiving ? tracker_angle_y : backend_angle_y),
        .done(angle_done),
        .angle(angle_result)
    );

    // write rotator
    wire [7:0]   wr_en;
    wire [8:0]   wr_word;
    wire [255:0] wr_data;

    write_rotator u_rotator (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .prediction(prediction),
        .chain_valid(chain_valid),
        .chain_value(chain_value),
        .chain_slot(chain_slot),
        .chain_word(chain_word),
        .chain_symbol(chain_symbol),
        .wr_en(wr_en),
        .wr_word(wr_word),
        .wr_data(wr_data),
        .idle(writes_idle)
    );

    // symbol banks
    wire                    rd_en;
    wire [8:0]              rd_word;
    wire [2:0]              rd_row;
    wire                    adv;
    wire [8*LANES*32-1:0]   capture;

    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            pair_channel #(
                .LANES(LANES)
            ) u_channel (
                .clk(core_clk),
                .rst(core_rst),
                .scan_en(scan_en),
                .wr_en(wr_en[pair]),
                .wr_word(wr_word),
                .wr_data(wr_data),
                .rd_en(rd_en),
                .rd_word(rd_word),
                .rd_row(rd_row),
                .adv(adv),
                .capture(capture[pair * LANES * 32 +: LANES * 32])
            );
        end
    endgenerate

    // passes and estimate output
    est_backend #(
        .LANES(LANES)
    ) u_backend (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .start(passes_start),
        .bandwidth(bandwidth),
        .ltf_count(ltf_count),
        .ramp_bypass(ramp_bypass),
        .done(passes_done),
        .rd_en(rd_en),
        .rd_word(rd_word),
        .rd_row(rd_row),
        .adv(adv),
        .capture(capture),
        .angle_start(backend_angle_start),
        .angle_x(backend_angle_x),
        .angle_y(backend_angle_y),
        .angle_done(angle_done),
        .angle_result(angle_result),
        .ramp_value(ramp_value),
        .m_est_tvalid(m_est_tvalid),
        .m_est_tready(m_est_tready),
        .m_est_tdata(m_est_tdata),
        .m_est_tuser(m_est_tuser),
        .m_est_tlast(m_est_tlast)
    );

endmodule
