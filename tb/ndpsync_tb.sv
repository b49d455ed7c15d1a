`timescale 1ns/1ps

module ndpsync_tb;

    localparam int MAX_INPUT_BEATS = 32768;
    localparam int MAX_OUTPUT_BEATS = 2048;
    localparam int MAX_NDPS = 256;
    localparam int AXI_TIMEOUT = 2000;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] IRQ_STATUS = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] ID = 12'h010;
    localparam logic [11:0] NDP_COUNT = 12'h100;
    localparam logic [11:0] ERROR_COUNT = 12'h104;
    localparam logic [11:0] RAMP = 12'h108;
    localparam logic [11:0] LTF_TABLE = 12'h400;

    localparam logic [31:0] ID_VALUE = 32'h4E44_1300;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic core_clk;
    logic reg_clk;
    logic core_rst_n;
    logic reg_rst_n;

    logic s_fft_tvalid;
    logic s_fft_tready;
    logic [127:0] s_fft_tdata;
    logic [23:0] s_fft_tuser;
    logic s_fft_tlast;

    logic m_est_tvalid;
    logic m_est_tready;
    logic [511:0] m_est_tdata;
    logic [10:0] m_est_tuser;
    logic m_est_tlast;

    logic s_axil_awvalid;
    logic s_axil_awready;
    logic [11:0] s_axil_awaddr;
    logic s_axil_wvalid;
    logic s_axil_wready;
    logic [31:0] s_axil_wdata;
    logic [3:0] s_axil_wstrb;
    logic s_axil_bvalid;
    logic s_axil_bready;
    logic [1:0] s_axil_bresp;
    logic s_axil_arvalid;
    logic s_axil_arready;
    logic [11:0] s_axil_araddr;
    logic s_axil_rvalid;
    logic s_axil_rready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic irq;

    logic scan_en;
    logic scan_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    ndpsync dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .s_fft_tvalid(s_fft_tvalid),
        .s_fft_tready(s_fft_tready),
        .s_fft_tdata(s_fft_tdata),
        .s_fft_tuser(s_fft_tuser),
        .s_fft_tlast(s_fft_tlast),
        .m_est_tvalid(m_est_tvalid),
        .m_est_tready(m_est_tready),
        .m_est_tdata(m_est_tdata),
        .m_est_tuser(m_est_tuser),
        .m_est_tlast(m_est_tlast),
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
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run state
    string test_name;
    int unsigned random_state;
    int failures;
    longint watchdog_cycles;

    // check and report
    task automatic fail(input string message);
        failures++;
        $error("%s", message);
    endtask

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // clocks
    int half_ps;
    int quarter_ps;
    longint core_edge;
    longint reg_edge;
    event core_drive;
    event core_sample;
    event reg_drive;
    event reg_sample;

    // both clocks are toggled in one loop from integer picosecond delays, so that
    // their rising edges always fall in the same time step.
    initial begin
        real period_ns;
        bit reg_phase;

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.709;
        end
        half_ps = $rtoi(period_ns * 500.0 + 0.5);
        quarter_ps = half_ps / 2;
        core_clk = 0;
        reg_clk = 0;
        core_edge = 0;
        reg_edge = 0;
        reg_phase = 0;
        #1;

        forever begin
            core_clk = 1;
            reg_clk = !reg_phase;
            core_edge++;
            if (!reg_phase) begin
                reg_edge++;
            end
            #(quarter_ps / 1000.0);
            -> core_drive;
            if (!reg_phase) begin
                -> reg_drive;
            end
            #((half_ps - quarter_ps) / 1000.0);
            core_clk = 0;
            #((half_ps - quarter_ps) / 1000.0);
            -> core_sample;
            if (reg_phase) begin
                -> reg_sample;
            end
            #(quarter_ps / 1000.0);
            reg_phase = !reg_phase;
        end
    end

    task automatic core_cycles(input int count);
        repeat (count) @(core_drive);
    endtask

    task automatic reg_cycles(input int count);
        repeat (count) @(reg_drive);
    endtask

    // a point between edges, at a random picosecond after a drive point
    task automatic core_random_instant();
        @(core_drive);
        #(random_range(1, 2 * half_ps - 2 * quarter_ps - 1) / 1000.0);
    endtask

    // watchdog
    initial begin
        watchdog_cycles = 400000;
        forever begin
            @(core_sample);
            if (core_edge > watchdog_cycles) begin
                fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, core_edge));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // reset windows
    // the ports must be low from the second edge after assertion up to the fourth
    // edge after release, so each window is kept as edge numbers.
    localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
    longint core_reset_from = NEVER;
    longint core_reset_until = NEVER;
    longint reg_reset_from = NEVER;
    longint reg_reset_until = NEVER;

    // a domain that was checked when its reset is asserted stays checked on the two edges
    // before its ports fall, because a transfer on those edges is still carried out
    longint core_live_until = 0;
    longint reg_live_until = 0;

    task automatic assert_core_reset();
        core_live_until = core_checkable() ? core_edge + 2 : 0;
        core_rst_n = 0;
        core_reset_from = core_edge + 2;
        core_reset_until = NEVER;
    endtask

    task automatic release_core_reset();
        core_rst_n = 1;
        core_reset_until = core_edge + 4;
    endtask

    task automatic assert_reg_reset();
        reg_live_until = reg_checkable() ? reg_edge + 2 : 0;
        reg_rst_n = 0;
        reg_reset_from = reg_edge + 2;
        reg_reset_until = NEVER;
    endtask

    task automatic release_reg_reset();
        reg_rst_n = 1;
        reg_reset_until = reg_edge + 4;
    endtask

    function automatic bit core_in_reset();
        return core_edge >= core_reset_from && core_edge < core_reset_until;
    endfunction

    function automatic bit reg_in_reset();
        return reg_edge >= reg_reset_from && reg_edge < reg_reset_until;
    endfunction

    function automatic bit core_checkable();
        return core_reset_from != NEVER && core_reset_until != NEVER && core_edge >= core_reset_until
            || core_edge < core_live_until;
    endfunction

    function automatic bit reg_checkable();
        return reg_reset_from != NEVER && reg_reset_until != NEVER && reg_edge >= reg_reset_until
            || reg_edge < reg_live_until;
    endfunction

    initial begin
        forever begin
            @(core_sample);
            if (core_in_reset() && (s_fft_tready !== 1'b0 || m_est_tvalid !== 1'b0)) begin
                fail($sformatf("core reset: s_fft_tready %b m_est_tvalid %b at edge %0d, expected both low",
                               s_fft_tready, m_est_tvalid, core_edge + 1));
            end
        end
    end

    // case files
    string case_name;
    logic [159:0] case_input [0:MAX_INPUT_BEATS-1];
    logic [527:0] case_output [0:MAX_OUTPUT_BEATS-1];
    logic [31:0] case_meta [0:7];
    logic [63:0] ltf_table [0:127];
    logic [64:0] file_words [0:127];
    int case_input_beats;
    int case_output_beats;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_table();
        string path;
        path = "tests/cases/ltf_table.hex";
        if (!file_exists(path)) begin
            fail($sformatf("cannot read %s", path));
            finish_run();
        end
        file_words[127] = {1'b1, 64'd0};
        $readmemh(path, file_words);
        if (file_words[127][64]) begin
            fail($sformatf("%s holds fewer than 128 words", path));
            finish_run();
        end
        foreach (ltf_table[i]) begin
            ltf_table[i] = file_words[i][63:0];
        end
    endtask

    task automatic load_case(input string name);
        string base;
        base = {"tests/cases/", name};
        case_name = name;
        if (!file_exists({base, "_meta.hex"}) || !file_exists({base, "_in.hex"}) || !file_exists({base, "_out.hex"})) begin
            fail($sformatf("case %s: cannot read its files in tests/cases", name));
            finish_run();
        end
        file_words[7] = {1'b1, 64'd0};
        $readmemh({base, "_meta.hex"}, file_words, 0, 7);
        if (file_words[7][64]) begin
            fail($sformatf("case %s: meta file holds fewer than 8 words", name));
            finish_run();
        end
        foreach (case_meta[i]) begin
            case_meta[i] = file_words[i][31:0];
        end
        case_input_beats = int'(case_meta[0]);
        case_output_beats = int'(case_meta[1]);
        if (case_input_beats < 1 || case_input_beats > MAX_INPUT_BEATS || case_output_beats > MAX_OUTPUT_BEATS) begin
            fail($sformatf("case %s: beat counts %0d in, %0d out are out of range", name, case_input_beats, case_output_beats));
            finish_run();
        end
        // a file that stops short leaves the marker bit of its last entry set.
        case_input[case_input_beats - 1] = {1'b1, 159'd0};
        if (case_output_beats > 0) begin
            case_output[case_output_beats - 1] = {1'b1, 527'd0};
        end
        $readmemh({base, "_in.hex"}, case_input, 0, case_input_beats - 1);
        if (case_output_beats > 0) begin
            $readmemh({base, "_out.hex"}, case_output, 0, case_output_beats - 1);
        end
        if (case_input[case_input_beats - 1][159] || case_output_beats > 0 && case_output[case_output_beats - 1][527]) begin
            fail($sformatf("case %s: files are shorter than the meta file says", name));
            finish_run();
        end
    endtask

    function automatic logic [31:0] case_ctrl();
        return {30'd0, case_meta[3][0], 1'b1};
    endfunction

    // NDP bookkeeping
    string ndp_name [MAX_NDPS];
    logic [31:0] ndp_ramp [MAX_NDPS];
    logic [31:0] ndp_ctrl [MAX_NDPS];
    bit ndp_finished [MAX_NDPS];
    longint ndp_first_output_edge [MAX_NDPS];
    longint ndp_last_output_edge [MAX_NDPS];
    int ndp_stall_cycles [MAX_NDPS];
    int ndp_count;

    // FFT stream source
    // queue entries hold a file beat in [152:0]. Bit 158 marks the first and bit
    // 159 the final beat of an NDP that is expected to give estimates, and bits
    // 175:160 hold its number.
    localparam int PACE_FULL = 0;
    localparam int PACE_BURST = 1;
    localparam int PACE_RANDOM = 2;

    logic [175:0] source_queue[$];
    logic [175:0] source_beat;
    bit source_holding;
    int source_pace;
    int source_credit;
    int source_gap_percent;
    longint accepted_beats;
    longint last_accept_edge;
    longint ndp_first_accept_edge [MAX_NDPS];
    longint ndp_final_accept_edge [MAX_NDPS];
    longint ndp_start_gap [MAX_NDPS];
    bit measuring_interval;
    bit valid_gap;
    longint max_input_interval;
    bit passes_pending;
    int pending_ndp;

    task automatic reset_source_stats();
        accepted_beats = 0;
        last_accept_edge = -100;
        max_input_interval = 0;
        measuring_interval = 0;
        source_credit = 0;
        valid_gap = 1;
    endtask

    initial begin
        source_queue.delete();
        source_holding = 0;
        source_pace = PACE_FULL;
        source_credit = 0;
        source_gap_percent = 30;
        passes_pending = 0;
        reset_source_stats();
        s_fft_tvalid = 0;
        s_fft_tdata = '0;
        s_fft_tuser = '0;
        s_fft_tlast = 0;

        forever begin
            @(core_drive);
            if (source_pace == PACE_BURST && core_edge % 22 == 0 && (source_queue.size() > 0 || source_holding)) begin
                source_credit += 5;
            end
            if (!source_holding && source_queue.size() > 0) begin
                if (source_pace == PACE_FULL
                        || source_pace == PACE_BURST && source_credit > 0
                        || source_pace == PACE_RANDOM && random_range(0, 99) >= source_gap_percent) begin
                    source_beat = source_queue.pop_front();
                    source_holding = 1;
                    if (source_pace == PACE_BURST) begin
                        source_credit--;
                    end
                end
            end
            s_fft_tvalid = source_holding;
            s_fft_tdata = source_holding ? source_beat[127:0] : '0;
            s_fft_tuser = source_holding ? source_beat[151:128] : '0;
            s_fft_tlast = source_holding ? source_beat[152] : 1'b0;

            @(core_sample);
            if (core_checkable() && $isunknown(s_fft_tready)) begin
                fail($sformatf("s_fft_tready is unknown at edge %0d", core_edge + 1));
            end
            if (core_checkable() && s_fft_tready === 1'b1 && core_edge + 1 - last_accept_edge < 4) begin
                fail($sformatf("s_fft_tready high at edge %0d, only %0d cycles after the beat accepted at edge %0d",
                               core_edge + 1, core_edge + 1 - last_accept_edge, last_accept_edge));
            end
            if (!s_fft_tvalid) begin
                valid_gap = 1;
            end else if (s_fft_tready === 1'b1) begin
                if (passes_pending) begin
                    fail($sformatf("beat accepted at edge %0d while %s is still in its passes", core_edge + 1, ndp_name[pending_ndp]));
                end
                if (source_beat[158]) begin
                    ndp_first_accept_edge[source_beat[175:160]] = core_edge + 1;
                    ndp_start_gap[source_beat[175:160]] = core_edge + 1 - last_accept_edge;
                    measuring_interval = 1;
                end else if (measuring_interval && !valid_gap) begin
                    if (core_edge + 1 - last_accept_edge > max_input_interval) begin
                        max_input_interval = core_edge + 1 - last_accept_edge;
                    end
                end
                if (source_beat[159]) begin
                    ndp_final_accept_edge[source_beat[175:160]] = core_edge + 1;
                    pending_ndp = source_beat[175:160];
                    passes_pending = 1;
                    measuring_interval = 0;
                end
                last_accept_edge = core_edge + 1;
                accepted_beats++;
                valid_gap = 0;
                source_holding = 0;
            end
        end
    end

    function automatic bit source_idle();
        return source_queue.size() == 0 && !source_holding;
    endfunction

    task automatic wait_source_idle(input int timeout);
        int waited;
        waited = 0;
        while (!source_idle()) begin
            @(core_sample);
            if (++waited > timeout) begin
                fail($sformatf("the input has not taken its beats after %0d cycles (%0d left)", timeout, source_queue.size()));
                return;
            end
        end
    endtask

    // estimate stream sink
    localparam int SINK_READY = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_AFTER_VALID = 2;

    logic [527:0] expected_beats[$];
    int expected_ndp[$];
    bit expected_final[$];
    int sink_mode;
    int sink_ready_percent;
    bit sink_stall;
    int beats_in_ndp;
    int mismatch_reports;

    task automatic report_mismatch(input logic [527:0] expected, input logic [527:0] got, input int ndp, input int beat);
        int word;
        if (++mismatch_reports > 8) begin
            failures++;
            return;
        end
        word = -1;
        for (int i = 0; i < 16; i++) begin
            if (word < 0 && got[32*i +: 32] !== expected[32*i +: 32]) begin
                word = i;
            end
        end
        if (word < 0) begin
            fail($sformatf("%s beat %0d at edge %0d: tuser %h tlast %b, expected tuser %h tlast %b",
                           ndp_name[ndp], beat, core_edge + 1, got[522:512], got[523], expected[522:512], expected[523]));
        end else begin
            fail($sformatf("%s beat %0d (tone %0d, chain pair %0d) at edge %0d: row %0d stream %0d is I %0d Q %0d, expected I %0d Q %0d",
                           ndp_name[ndp], beat, expected[521:512], expected[522], core_edge + 1, word / 8, word % 8,
                           $signed(got[32*word +: 16]), $signed(got[32*word+16 +: 16]),
                           $signed(expected[32*word +: 16]), $signed(expected[32*word+16 +: 16])));
        end
    endtask

    initial begin
        logic [527:0] held;
        bit holding;
        logic [527:0] got;
        logic [527:0] expected;
        int ndp;

        expected_beats.delete();
        expected_ndp.delete();
        expected_final.delete();
        sink_mode = SINK_READY;
        sink_ready_percent = 50;
        sink_stall = 0;
        beats_in_ndp = 0;
        ndp_count = 0;
        mismatch_reports = 0;
        holding = 0;
        m_est_tready = 0;

        forever begin
            @(core_drive);
            if (sink_stall) begin
                m_est_tready = 0;
            end else begin
                case (sink_mode)
                    SINK_RANDOM: m_est_tready = random_range(0, 99) < sink_ready_percent;
                    SINK_AFTER_VALID: m_est_tready = m_est_tvalid === 1'b1 && random_range(0, 99) < sink_ready_percent;
                    default: m_est_tready = 1;
                endcase
            end

            @(core_sample);
            got = {4'd0, m_est_tlast, m_est_tuser, m_est_tdata};
            if (!core_checkable()) begin
                holding = 0;
                continue;
            end
            if ($isunknown(m_est_tvalid)) begin
                fail($sformatf("m_est_tvalid is unknown at edge %0d", core_edge + 1));
                continue;
            end
            if (holding && (m_est_tvalid !== 1'b1 || got !== held)) begin
                fail($sformatf("estimate beat changed or withdrawn at edge %0d while m_est_tready was low", core_edge + 1));
            end
            holding = m_est_tvalid && !m_est_tready;
            held = got;
            if (holding && expected_ndp.size() > 0) begin
                ndp_stall_cycles[expected_ndp[0]]++;
            end
            if (m_est_tvalid && m_est_tready) begin
                if (expected_beats.size() == 0) begin
                    fail($sformatf("estimate beat at edge %0d that no NDP should give (tuser %h tlast %b)",
                                   core_edge + 1, m_est_tuser, m_est_tlast));
                    continue;
                end
                expected = expected_beats.pop_front();
                ndp = expected_ndp.pop_front();
                if (beats_in_ndp == 0) begin
                    ndp_first_output_edge[ndp] = core_edge + 1;
                end
                if (got !== expected) begin
                    report_mismatch(expected, got, ndp, beats_in_ndp);
                end
                beats_in_ndp++;
                if (expected_final.pop_front()) begin
                    ndp_last_output_edge[ndp] = core_edge + 1;
                    ndp_finished[ndp] = 1;
                    beats_in_ndp = 0;
                    passes_pending = 0;
                end
            end
        end
    end

    function automatic int beats_left_in_ndp();
        int left;
        left = 0;
        foreach (expected_final[i]) begin
            left++;
            if (expected_final[i]) begin
                return left;
            end
        end
        return left;
    endfunction

    // forget what the core was working on, and whatever the source still offers.
    // this is called between edges, so taking the valid down at once is safe.
    task automatic drop_pending_ndps();
        foreach (expected_ndp[i]) begin
            if (!ndp_finished[expected_ndp[i]]) begin
                ndp_finished[expected_ndp[i]] = 1;
            end
        end
        expected_beats.delete();
        expected_ndp.delete();
        expected_final.delete();
        beats_in_ndp = 0;
        passes_pending = 0;
        measuring_interval = 0;
        source_queue.delete();
        source_holding = 0;
        s_fft_tvalid = 0;
    endtask

    // queue a loaded case on both streams, returning its NDP number
    task automatic send_case(output int ndp);
        logic [175:0] beat;
        if (ndp_count == MAX_NDPS) begin
            fail("too many NDPs in one run");
            finish_run();
        end
        ndp = ndp_count++;
        ndp_name[ndp] = case_name;
        ndp_ramp[ndp] = case_meta[2];
        ndp_ctrl[ndp] = case_ctrl();
        ndp_finished[ndp] = 0;
        ndp_stall_cycles[ndp] = 0;
        for (int i = 0; i < case_output_beats; i++) begin
            expected_beats.push_back(case_output[i]);
            expected_ndp.push_back(ndp);
            expected_final.push_back(i == case_output_beats - 1);
        end
        for (int i = 0; i < case_input_beats; i++) begin
            beat = {16'(ndp), 7'd0, case_input[i][152:0]};
            beat[158] = i == 0;
            beat[159] = i == case_input_beats - 1;
            source_queue.push_back(beat);
        end
    endtask

    // a case's input beats, with no estimates expected
    task automatic send_beats(input int first, input int count);
        for (int i = first; i < first + count && i < case_input_beats; i++) begin
            source_queue.push_back({23'd0, case_input[i][152:0]});
        end
    endtask

    task automatic send_beat(input logic [23:0] tuser, input bit tlast, input logic [127:0] tdata);
        source_queue.push_back({23'd0, tlast, tuser, tdata});
    endtask

    task automatic wait_ndp(input int ndp, input int timeout);
        int waited;
        waited = 0;
        while (!ndp_finished[ndp]) begin
            @(core_sample);
            if (++waited > timeout) begin
                fail($sformatf("%s: NDP %0d not finished after %0d cycles (%0d beats taken, %0d expected beats left)",
                               ndp_name[ndp], ndp, timeout, beats_in_ndp, expected_beats.size()));
                drop_pending_ndps();
                return;
            end
        end
    endtask

    // AXI4-Lite master
    int write_outstanding;
    int read_outstanding;
    longint last_read_edge;
    int response_delay;
    bit irq_seen;

    initial begin
        s_axil_awvalid = 0;
        s_axil_awaddr = '0;
        s_axil_wvalid = 0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_bready = 0;
        s_axil_arvalid = 0;
        s_axil_araddr = '0;
        s_axil_rready = 0;
        response_delay = 0;
    end

    // protocol and reset monitor of the register side
    initial begin
        write_outstanding = 0;
        read_outstanding = 0;
        forever begin
            @(reg_sample);
            if (reg_in_reset()) begin
                if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0
                        || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0) begin
                    fail($sformatf("register reset: ready %b%b%b valid %b%b irq %b at reg edge %0d, expected all low",
                                   s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq,
                                   reg_edge + 1));
                end
                write_outstanding = 0;
                read_outstanding = 0;
                continue;
            end
            if (!reg_checkable()) begin
                continue;
            end
            if (irq) begin
                irq_seen = 1;
            end
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq})) begin
                fail($sformatf("unknown AXI4-Lite output or irq at reg edge %0d", reg_edge + 1));
                continue;
            end
            if (s_axil_awready != s_axil_wready) begin
                fail($sformatf("awready %b and wready %b differ at reg edge %0d", s_axil_awready, s_axil_wready, reg_edge + 1));
            end
            if (s_axil_bvalid && write_outstanding == 0) begin
                fail($sformatf("write response at reg edge %0d with no write taken", reg_edge + 1));
            end
            if (s_axil_rvalid && read_outstanding == 0) begin
                fail($sformatf("read response at reg edge %0d with no read taken", reg_edge + 1));
            end
            if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) begin
                fail($sformatf("unknown read data or response at reg edge %0d", reg_edge + 1));
            end
            if (s_axil_bvalid && $isunknown(s_axil_bresp)) begin
                fail($sformatf("unknown write response at reg edge %0d", reg_edge + 1));
            end
            if (s_axil_bvalid && s_axil_bready) begin
                write_outstanding--;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                read_outstanding--;
            end
            if (s_axil_awvalid && s_axil_wvalid && s_axil_awready && s_axil_wready) begin
                if (write_outstanding + read_outstanding > 0) begin
                    fail($sformatf("write taken at reg edge %0d before the previous response was accepted", reg_edge + 1));
                end
                write_outstanding++;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                if (write_outstanding + read_outstanding > 0) begin
                    fail($sformatf("read taken at reg edge %0d before the previous response was accepted", reg_edge + 1));
                end
                read_outstanding++;
                last_read_edge = reg_edge + 1;
            end
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        int waited;
        bit taken;
        @(reg_drive);
        s_axil_awvalid = 1;
        s_axil_awaddr = address;
        s_axil_wvalid = 1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_bready = response_delay == 0;
        taken = 0;
        waited = 0;
        response = 2'bxx;
        forever begin
            @(reg_sample);
            if (s_axil_bvalid && s_axil_bready) begin
                response = s_axil_bresp;
                break;
            end
            if (!taken && s_axil_awvalid && s_axil_awready && s_axil_wready) begin
                taken = 1;
                waited = 0;
            end
            if (++waited > AXI_TIMEOUT) begin
                fail($sformatf("write to %h: no %s after %0d register cycles", address, taken ? "response" : "awready",
                               AXI_TIMEOUT));
                break;
            end
            @(reg_drive);
            if (taken) begin
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                s_axil_bready = s_axil_bready || waited >= response_delay;
            end
        end
        @(reg_drive);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        bit taken;
        @(reg_drive);
        s_axil_arvalid = 1;
        s_axil_araddr = address;
        s_axil_rready = response_delay == 0;
        taken = 0;
        waited = 0;
        response = 2'bxx;
        data = 'x;
        forever begin
            @(reg_sample);
            if (s_axil_rvalid && s_axil_rready) begin
                response = s_axil_rresp;
                data = s_axil_rdata;
                break;
            end
            if (!taken && s_axil_arvalid && s_axil_arready) begin
                taken = 1;
                waited = 0;
            end
            if (++waited > AXI_TIMEOUT) begin
                fail($sformatf("read of %h: no %s after %0d register cycles", address, taken ? "response" : "arready",
                               AXI_TIMEOUT));
                break;
            end
            @(reg_drive);
            if (taken) begin
                s_axil_arvalid = 0;
                s_axil_rready = s_axil_rready || waited >= response_delay;
            end
        end
        @(reg_drive);
        s_axil_arvalid = 0;
        s_axil_rready = 0;
    endtask

    task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected_response);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        if (response !== expected_response) begin
            fail($sformatf("write of %h to %h with WSTRB %h: response %b, expected %b", data, address, strobe, response,
                           expected_response));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        write_check(address, data, 4'hF, OKAY);
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                              input string what);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== expected_response) begin
            fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, expected_response));
        end else if (response == OKAY && data !== expected) begin
            fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY) begin
            fail($sformatf("read of %h answered %b, expected OKAY", address, response));
        end
    endtask

    task automatic wait_core_reset_bit(input bit value);
        logic [31:0] status;
        for (int i = 0; i < 40; i++) begin
            read_register(STATUS, status);
            if (status[0] == value) begin
                return;
            end
        end
        fail($sformatf("STATUS.CORE_RESET did not become %0d", value));
    endtask

    // common steps
    task automatic write_table_word(input int index, input logic [63:0] word);
        write_register(LTF_TABLE + 12'(8 * index), word[31:0]);
        write_register(LTF_TABLE + 12'(8 * index + 4), word[63:32]);
    endtask

    task automatic read_table_word(input int index, output logic [63:0] word, output logic [1:0] response);
        logic [1:0] upper_response;
        axi_read(LTF_TABLE + 12'(8 * index), word[31:0], response);
        axi_read(LTF_TABLE + 12'(8 * index + 4), word[63:32], upper_response);
        if (upper_response != response) begin
            fail($sformatf("LTF table word %0d: halves answered %b and %b", index, response, upper_response));
        end
    endtask

    task automatic check_table_word(input int index, input logic [63:0] expected, input string what);
        read_check(LTF_TABLE + 12'(8 * index), expected[31:0], OKAY, what);
        read_check(LTF_TABLE + 12'(8 * index + 4), expected[63:32], OKAY, what);
    endtask

    task automatic write_table();
        load_table();
        for (int i = 0; i < 128; i++) begin
            write_table_word(i, ltf_table[i]);
        end
    endtask

    // both resets held from power-up, left asserted
    task automatic power_up();
        core_rst_n = 1;
        reg_rst_n = 1;
        scan_en = 0;
        scan_mode = 0;
        scan_in = '0;
        @(core_drive);
        assert_core_reset();
        assert_reg_reset();
        reg_cycles(6);
    endtask

    task automatic start_run();
        power_up();
        release_reg_reset();
        release_core_reset();
        reg_cycles(5);
        wait_core_reset_bit(0);
    endtask

    // every interrupt is enabled by now, so an event that no input made would show
    task automatic check_quiet_power_up(input string order);
        reg_cycles(20);
        read_check(IRQ_STATUS, 0, OKAY, {"IRQ_STATUS after a power-up with ", order});
        if (irq_seen) begin
            fail({"irq rose after a power-up with ", order, " and no event"});
        end
    endtask

    task automatic check_counts(input logic [31:0] ndps, input logic [31:0] errors, input string what);
        read_check(NDP_COUNT, ndps, OKAY, {what, ", NDP_COUNT"});
        read_check(ERROR_COUNT, errors, OKAY, {what, ", ERROR_COUNT"});
    endtask

    task automatic check_ramp(input int ndp);
        read_check(RAMP, ndp_ramp[ndp], OKAY, {ndp_name[ndp], ", RAMP"});
    endtask

    // one case from start to end, with the register read back
    task automatic run_case(input string name, input int timeout);
        int ndp;
        load_case(name);
        wait_source_idle(timeout);
        write_register(CTRL, case_ctrl());
        send_case(ndp);
        wait_ndp(ndp, timeout);
        check_ramp(ndp);
    endtask

    task automatic finish_run();
        if (expected_beats.size() != 0) begin
            fail($sformatf("%0d estimate beats never came (first from %s)", expected_beats.size(), ndp_name[expected_ndp[0]]));
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // workload
    task automatic run_workload();
        int ndp;
        longint drain;
        longint pass;
        logic [31:0] status;

        watchdog_cycles = 200000;
        start_run();
        write_table();
        load_case("w320_l8");
        write_register(CTRL, case_ctrl());
        source_pace = PACE_BURST;
        reset_source_stats();
        send_case(ndp);

        wait (accepted_beats >= 1000);
        read_register(STATUS, status);
        if (status[1] !== 1'b1) begin
            fail($sformatf("STATUS.BUSY is 0 while %s is received", case_name));
        end

        wait_ndp(ndp, 190000);
        check_ramp(ndp);
        check_counts(1, case_meta[6], case_name);

        drain = ndp_last_output_edge[ndp] - ndp_final_accept_edge[ndp];
        pass = ndp_last_output_edge[ndp] - ndp_first_output_edge[ndp] + 1;
        if (pass != case_output_beats) begin
            fail($sformatf("the estimates took %0d cycles for %0d beats, which is not a row pair per cycle (2 lanes)",
                           pass, case_output_beats));
        end
        $display("FIGURE lanes 2");
        $display("FIGURE drain_cycles %0d", drain);
        $display("FIGURE pass_cycles %0d", pass);
        $display("FIGURE input_interval_cycles %0d", max_input_interval);
        if (pass * 2 > 4096) begin
            fail($sformatf("pass_cycles %0d is over 4096 row cycles with 2 lanes", pass));
        end
        if (drain > 8192 / 2 + 100) begin
            fail($sformatf("drain_cycles %0d is over the bound of %0d", drain, 8192 / 2 + 100));
        end
        if (max_input_interval != 4) begin
            fail($sformatf("input interval of %0d cycles, expected one beat every 4 cycles", max_input_interval));
        end
        read_check(STATUS, 32'h0, OKAY, "STATUS after the workload");
    endtask

    // every bandwidth after one table load, back to back at the full input rate
    task automatic run_bandwidths();
        string names[11] = '{"b20_l1", "b20_l2", "b20_l4", "b20_l6", "b20_l8", "b40_l2", "b40_l6", "b80_l4", "b80_l8",
                             "b160_l6", "b320_l2"};
        int ndps[11];
        logic [31:0] errors;

        watchdog_cycles = 260000;
        start_run();
        write_table();
        source_pace = PACE_FULL;
        errors = 0;
        for (int i = 0; i < 11; i++) begin
            load_case(names[i]);
            if (i == 0 || case_ctrl() != ndp_ctrl[ndps[i - 1]]) begin
                wait_source_idle(60000);
                write_register(CTRL, case_ctrl());
            end
            errors += case_meta[6];
            send_case(ndps[i]);
            if (i > 0) begin
                wait_ndp(ndps[i - 1], 60000);
                check_ramp(ndps[i - 1]);
            end
        end
        wait_ndp(ndps[10], 60000);
        check_ramp(ndps[10]);
        check_counts(11, errors, "after every bandwidth");
    endtask

    // backpressure
    task automatic stall_last_beats(input int ndp, input int beats, input int cycles);
        int earlier;
        while (!ndp_finished[ndp] && beats_left_in_ndp() > beats) begin
            @(core_sample);
        end
        while (!ndp_finished[ndp]) begin
            sink_stall = 1;
            core_cycles(cycles);
            sink_stall = 0;
            earlier = beats_in_ndp;
            while (!ndp_finished[ndp] && beats_in_ndp == earlier) begin
                @(core_sample);
            end
        end
    endtask

    task automatic run_backpressure();
        int first;
        int second;
        int third;
        int fourth;
        int fifth;
        int sixth;

        watchdog_cycles = 200000;
        start_run();
        write_table();
        source_pace = PACE_RANDOM;
        source_gap_percent = 40;

        // random ready and valid
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 40;
        load_case("b40_l2");
        write_register(CTRL, case_ctrl());
        send_case(first);

        // long stalls on the last beats, the next NDP offered at once
        load_case("b20_l2");
        send_case(second);
        wait_ndp(first, 30000);
        check_ramp(first);
        sink_mode = SINK_READY;
        stall_last_beats(second, 3, 150);
        load_case("b20_l4");
        send_case(third);
        wait_ndp(second, 30000);
        check_ramp(second);

        // ready raised only after valid is seen, with slow AXI responses
        sink_mode = SINK_AFTER_VALID;
        sink_ready_percent = 70;
        response_delay = 3;
        load_case("b80_l4");
        send_case(fourth);
        write_register(IRQ_ENABLE, 32'h1);
        wait_ndp(third, 30000);
        check_ramp(third);
        wait_ndp(fourth, 40000);
        check_ramp(fourth);
        read_check(IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE written with a slow response");
        response_delay = 0;

        // six and eight symbols under random stalls
        // pairs 5 to 7 are read only by these NDPs, and their capture registers must hold through
        // the stalls of pass 2.
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 35;
        load_case("b40_l6");
        send_case(fifth);
        load_case("b20_l8");
        send_case(sixth);
        wait_ndp(fifth, 40000);
        check_ramp(fifth);
        wait_ndp(sixth, 30000);
        check_ramp(sixth);
        if (ndp_stall_cycles[fifth] < 100 || ndp_stall_cycles[sixth] < 100) begin
            fail($sformatf("%s and %s held an estimate beat for only %0d and %0d cycles", ndp_name[fifth], ndp_name[sixth],
                           ndp_stall_cycles[fifth], ndp_stall_cycles[sixth]));
        end
        check_counts(6, 0, "after the backpressure NDPs");
    endtask

    // stall the sink until the NDP's last estimate beat is the one offered
    task automatic hold_last_estimate(input int ndp);
        while (!ndp_finished[ndp] && beats_left_in_ndp() > 4) begin
            @(core_sample);
        end
        sink_stall = 1;
        for (int i = 0; i < 20; i++) begin
            core_cycles(4);
            if (beats_left_in_ndp() <= 1) begin
                break;
            end
            @(core_sample);
            sink_stall = 0;
            @(core_sample);
            sink_stall = 1;
        end
        core_cycles(4);
        if (beats_left_in_ndp() != 1 || m_est_tvalid !== 1'b1 || m_est_tlast !== 1'b1) begin
            fail($sformatf("%s: the last estimate beat is not the one offered (%0d left, tvalid %b tlast %b)",
                           ndp_name[ndp], beats_left_in_ndp(), m_est_tvalid, m_est_tlast));
        end
    endtask

    // the last estimate beat, or a start beat with bandwidth code 6, is offered for one
    // edge alone, where E0 is the last edge before the assertion and E1 the first after it.
    task automatic event_at_core_reset(input bit framing, input int taken_on, input bit e1_on_reg_clk);
        int ndp;
        longint e0;
        logic [31:0] status;
        string what;

        what = $sformatf("%s taken on E%0d of a core reset, E1 %s reg_clk edge",
                         framing ? "a bad start beat" : "the last estimate beat", taken_on, e1_on_reg_clk ? "a" : "not a");
        write_register(IRQ_STATUS, 32'h3);
        if (!framing) begin
            load_case("b20_l1");
            send_case(ndp);
            hold_last_estimate(ndp);
        end

        // reg_clk is still high at the sample point before an edge that follows a reg_clk edge
        @(core_sample);
        while (reg_clk !== !e1_on_reg_clk) begin
            @(core_sample);
        end
        for (int point = -1; point <= 2; point++) begin
            if (point == taken_on - 1) begin
                if (framing) begin
                    send_beat(descriptor(6, 1), 0, '0);
                end else begin
                    sink_stall = 0;
                end
            end
            if (point == taken_on) begin
                sink_stall = 1;
            end
            if (point == 0) begin
                e0 = core_edge + 1;
                core_random_instant();
                assert_core_reset();
            end
            if (point < 2) begin
                @(core_sample);
            end
        end
        core_cycles(6);
        core_random_instant();
        release_core_reset();
        core_cycles(5);
        wait_core_reset_bit(0);
        sink_stall = 0;

        if (framing && last_accept_edge != e0 + taken_on) begin
            fail($sformatf("%s: the beat was taken at edge %0d, E0 is edge %0d", what, last_accept_edge, e0));
            drop_pending_ndps();
        end
        if (!framing && (!ndp_finished[ndp] || ndp_last_output_edge[ndp] != e0 + taken_on)) begin
            fail($sformatf("%s: the beat was %s, E0 is edge %0d", what,
                           ndp_finished[ndp] ? $sformatf("taken at edge %0d", ndp_last_output_edge[ndp]) : "not taken", e0));
            drop_pending_ndps();
        end
        read_register(IRQ_STATUS, status);
        if (status !== (framing ? 32'h2 : 32'h1)) begin
            fail($sformatf("IRQ_STATUS %h after %s, expected %s alone", status, what, framing ? "FRAME_ERROR" : "DONE"));
        end
        if (irq !== 1'b1) begin
            fail($sformatf("irq low after %s with both enables set", what));
        end
    endtask

    // core reset alone
    task automatic run_core_reset();
        int ndp;
        longint released;
        logic [31:0] ctrl;
        logic [31:0] data;
        logic [1:0] response;
        logic [63:0] word;
        logic [63:0] written;
        longint earlier;
        int delay;

        watchdog_cycles = 120000;

        // core side out of reset first
        power_up();
        irq_seen = 0;
        core_random_instant();
        release_core_reset();
        core_cycles(20);
        release_reg_reset();
        reg_cycles(5);
        wait_core_reset_bit(0);
        write_register(IRQ_ENABLE, 32'h3);
        check_quiet_power_up("the core released first");
        write_table();

        // counters away from zero
        load_case("b20_l2");
        ctrl = case_ctrl();
        write_register(CTRL, ctrl);
        send_case(ndp);
        send_beat(24'h00_000B, 0, '0);
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        wait_source_idle(100);
        core_cycles(10);
        check_counts(1, 1, "before the core resets");
        read_check(IRQ_STATUS, 32'h3, OKAY, "IRQ_STATUS after an NDP and a framing error");

        // during symbol 3 of an 8-LTF NDP
        load_case("b20_l8");
        earlier = accepted_beats;
        send_case(ndp);
        wait (accepted_beats >= earlier + 3 * 256 + 77);
        core_random_instant();
        assert_core_reset();
        drop_pending_ndps();
        core_cycles(3);
        wait_core_reset_bit(1);
        read_check(NDP_COUNT, 0, SLVERR, "NDP_COUNT with the core in reset");
        read_check(LTF_TABLE, 0, SLVERR, "LTF table read with the core in reset");
        write_check(LTF_TABLE + 12'(8 * 126 + 4), ~ltf_table[126][63:32], 4'hF, SLVERR);
        read_check(CTRL, ctrl, OKAY, "CTRL kept in the core reset");
        read_check(IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE kept in the core reset");
        read_check(ID, ID_VALUE, OKAY, "ID with the core in reset");
        core_random_instant();
        release_core_reset();
        core_cycles(5);
        wait_core_reset_bit(0);
        check_counts(0, 0, "after the core reset");
        read_check(RAMP, 0, OKAY, "RAMP after the core reset");
        read_check(CTRL, ctrl, OKAY, "CTRL after the core reset");
        read_check(IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE after the core reset");
        read_check(ID, ID_VALUE, OKAY, "ID after the core reset");
        check_table_word(126, ltf_table[126], "table word written in the core reset");

        // the dropped NDP's beats are discarded, then a good one
        send_beats(3 * 256 + 100, 24);
        send_case(ndp);
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        check_counts(1, 0, "after the NDP that followed the core reset");

        // during output, with m_est_tready held low
        load_case("b20_l2");
        send_case(ndp);
        while (!ndp_finished[ndp] && beats_in_ndp < 7) begin
            @(core_sample);
        end
        sink_stall = 1;
        core_cycles(20);
        if (m_est_tvalid !== 1'b1) begin
            fail("m_est_tvalid is low with estimates pending and m_est_tready held low");
        end
        core_random_instant();
        assert_core_reset();
        drop_pending_ndps();
        core_cycles(6);
        core_random_instant();
        release_core_reset();
        core_cycles(4);
        sink_stall = 0;
        load_case("b20_l1");
        send_case(ndp);
        wait_ndp(ndp, 20000);
        check_ramp(ndp);

        // with a core access pending, at several distances
        for (int i = 0; i < 6; i++) begin
            written = {random_next(), random_next()};
            write_register(LTF_TABLE + 12'(8 * 126), written[31:0]);
            delay = i * 2;
            fork
                axi_write(LTF_TABLE + 12'(8 * 126 + 4), written[63:32], 4'hF, response);
                begin
                    @(reg_sample);
                    while (!(s_axil_awvalid && s_axil_awready)) begin
                        @(reg_sample);
                    end
                    core_cycles(delay);
                    core_random_instant();
                    assert_core_reset();
                end
            join
            core_cycles(4);
            core_random_instant();
            release_core_reset();
            core_cycles(5);
            wait_core_reset_bit(0);
            read_table_word(126, word, data[1:0]);
            if (data[1:0] !== OKAY) begin
                fail($sformatf("LTF table read after a core reset answered %b", data[1:0]));
            end
            if (response === OKAY && word !== written || response === SLVERR && word !== ltf_table[126]
                    || response !== OKAY && response !== SLVERR) begin
                fail($sformatf("table write with a core reset %0d cycles after it: answer %b, word now %h, written %h, before %h",
                               delay, response, word, written, ltf_table[126]));
            end
            ltf_table[126] = word;
        end

        // a read pending at the reset
        check_counts(0, 0, "before the pending read");
        fork
            axi_read(ERROR_COUNT, data, response);
            begin
                @(reg_sample);
                while (!(s_axil_arvalid && s_axil_arready)) begin
                    @(reg_sample);
                end
                core_random_instant();
                assert_core_reset();
            end
        join
        if (!(response === SLVERR || response === OKAY && data === 0)) begin
            fail($sformatf("ERROR_COUNT read at the core reset: answer %b data %h", response, data));
        end

        // a start beat and a core access in the first cycle after the reset
        // the interface names the fifth edge as the first on which the core runs, but
        // not the edge on which s_fft_tready rises, so the fifth and sixth are both taken.
        core_cycles(4);
        load_case("b20_l1");
        core_random_instant();
        release_core_reset();
        released = core_edge;
        while (core_edge < released + 3) begin
            @(core_sample);
        end
        send_case(ndp);
        fork
            axi_read(ERROR_COUNT, data, response);
        join_none
        wait_ndp(ndp, 20000);
        if (ndp_first_accept_edge[ndp] != released + 5 && ndp_first_accept_edge[ndp] != released + 6) begin
            fail($sformatf("start beat offered from edge %0d taken at edge %0d, expected at the fifth or sixth edge (%0d)",
                           released + 4, ndp_first_accept_edge[ndp], released + 5));
        end
        if (response !== OKAY || data !== 0) begin
            fail($sformatf("ERROR_COUNT read just after the core reset: answer %b data %h, expected OKAY and 0", response, data));
        end
        check_ramp(ndp);
        check_counts(1, 0, "after the last core reset");
        read_check(CTRL, ctrl, OKAY, "CTRL at the end");

        // events on the first edges of a core reset
        for (int kind = 0; kind < 2; kind++) begin
            for (int edge_number = 0; edge_number < 3; edge_number++) begin
                event_at_core_reset(kind == 1, edge_number, 0);
                event_at_core_reset(kind == 1, edge_number, 1);
            end
        end

        // with scan_mode set
        // the synchronizer is bypassed, so the ports may rise after the second edge
        // that follows the release rather than the fourth.
        scan_mode = 1;
        core_random_instant();
        assert_core_reset();
        core_cycles(6);
        core_random_instant();
        core_rst_n = 1;
        core_reset_until = core_edge + 2;
        core_cycles(4);
        scan_mode = 0;
        core_cycles(4);
        load_case("b20_l1");
        send_case(ndp);
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        check_counts(1, 0, "after the core reset in scan mode");
    endtask

    // the master shares the register reset, so it takes its valids down as the reset is
    // asserted, before R1 for no transfer or after R1 for a handshake there. R0 is the
    // edge after which the ready is seen.
    task automatic access_into_reg_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input bit complete);
        int waited;
        @(reg_drive);
        s_axil_awvalid = write;
        s_axil_wvalid = write;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = !write;
        s_axil_araddr = address;
        s_axil_bready = 0;
        s_axil_rready = 0;
        waited = 0;
        @(reg_drive);
        while ((write ? s_axil_awready : s_axil_arready) !== 1'b1) begin
            if (++waited > AXI_TIMEOUT) begin
                fail($sformatf("%s of %h: no ready after %0d register cycles", write ? "write" : "read", address, AXI_TIMEOUT));
                break;
            end
            @(reg_drive);
        end
        if (complete) begin
            @(reg_drive);
            s_axil_awvalid = 0;
            s_axil_wvalid = 0;
            s_axil_arvalid = 0;
        end
        #(random_range(1, 4 * half_ps - 2 * quarter_ps - 1) / 1000.0);
        assert_reg_reset();
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        reg_cycles(6);
        @(reg_drive);
        #(random_range(1, 4 * half_ps - 2 * quarter_ps - 1) / 1000.0);
        release_reg_reset();
        reg_cycles(5);
        wait_core_reset_bit(0);
    endtask

    task automatic start_held_until_enable(input int ndp, input longint earlier, input string what);
        if (accepted_beats != earlier) begin
            fail({"a start beat was taken ", what});
        end
        write_register(CTRL, case_ctrl());
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
    endtask

    // register reset alone
    task automatic run_reg_reset();
        int ndp;
        int next;
        longint released;
        longint earlier;
        logic [31:0] status;
        logic [31:0] data;
        logic [1:0] response;
        logic [63:0] written;

        watchdog_cycles = 60000;
        start_run();
        write_table();
        write_register(IRQ_ENABLE, 32'h3);
        run_case("b20_l1", 20000);
        read_check(IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS after an NDP");
        reg_cycles(3);
        if (irq !== 1'b1) begin
            fail("irq low with IRQ_STATUS.DONE and its enable set");
        end

        // every register away from its reset value
        send_beat(descriptor(7, 1), 0, '0);
        wait_source_idle(100);
        core_cycles(10);
        read_check(IRQ_STATUS, 32'h3, OKAY, "IRQ_STATUS after an NDP and a framing error");
        write_register(LTF_TABLE + 12'(8 * 125), 32'hC35A_A53C);

        // in mid-NDP, with a read in flight
        load_case("r20_pos_bypass");
        if (case_meta[3][0] !== 1'b1) begin
            fail("r20_pos_bypass is not marked for RAMP_BYPASS");
        end
        write_register(CTRL, case_ctrl());
        earlier = accepted_beats;
        send_case(ndp);
        wait (accepted_beats >= earlier + case_input_beats / 2);
        @(reg_drive);
        s_axil_arvalid = 1;
        s_axil_araddr = NDP_COUNT;
        s_axil_rready = 0;
        @(reg_sample);
        while (!s_axil_arready) begin
            @(reg_sample);
        end
        @(reg_drive);
        s_axil_arvalid = 0;
        #(random_range(1, 4 * half_ps - 2 * quarter_ps - 1) / 1000.0);
        assert_reg_reset();
        reg_cycles(8);
        @(reg_drive);
        #(random_range(1, 4 * half_ps - 2 * quarter_ps - 1) / 1000.0);
        release_reg_reset();
        released = reg_edge;
        while (reg_edge < released + 3) begin
            @(reg_sample);
        end

        // an access in the first cycle after the reset
        // as for the core, a transfer on the fifth or sixth edge is taken as in time. CORE_RESET must
        // still read 1 then, because the core reset state has not yet passed its synchronizer.
        axi_read(STATUS, data, response);
        if (last_read_edge != released + 5 && last_read_edge != released + 6) begin
            fail($sformatf("read offered from reg edge %0d taken at reg edge %0d, expected at the fifth or sixth edge (%0d)",
                           released + 4, last_read_edge, released + 5));
        end
        if (response !== OKAY || data[0] !== 1'b1) begin
            fail($sformatf("STATUS just after the register reset: answer %b data %h, expected OKAY and CORE_RESET set",
                           response, data));
        end
        read_check(CTRL, 0, OKAY, "CTRL after the register reset");
        read_check(ID, ID_VALUE, OKAY, "ID after the register reset");
        wait_core_reset_bit(0);
        read_register(STATUS, status);
        if (!ndp_finished[ndp] && status !== 32'h2) begin
            fail($sformatf("STATUS %h in mid-NDP after the register reset, expected BUSY alone", status));
        end
        read_check(IRQ_STATUS, 0, OKAY, "IRQ_STATUS after the register reset");
        read_check(IRQ_ENABLE, 0, OKAY, "IRQ_ENABLE after the register reset");
        check_counts(1, 1, "counters kept by the register reset");

        // the NDP ends with the bypass it latched
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        read_check(CTRL, 0, OKAY, "CTRL after the NDP");
        read_check(STATUS, 0, OKAY, "STATUS after the NDP");
        read_check(IRQ_STATUS, 1, OKAY, "IRQ_STATUS after the NDP");
        if (irq !== 1'b0) begin
            fail("irq high with IRQ_ENABLE cleared by the register reset");
        end

        // no new NDP until ENABLE is set
        load_case("b20_l1");
        earlier = accepted_beats;
        send_case(next);
        core_cycles(200);
        start_held_until_enable(next, earlier, "with CTRL.ENABLE cleared by the register reset");

        // the staging register was cleared
        write_register(LTF_TABLE + 12'(8 * 125 + 4), 32'hA5C3_0F96);
        check_table_word(125, 64'hA5C3_0F96_0000_0000, "table word written with a cleared staging register");
        write_table_word(125, ltf_table[125]);
        check_counts(3, 1, "after the register reset");

        // accesses whose ready rose on the last edge before a register reset
        written = {random_next(), random_next()};
        write_register(LTF_TABLE + 12'(8 * 124), written[31:0]);
        access_into_reg_reset(1, LTF_TABLE + 12'(8 * 124 + 4), written[63:32], 0);
        check_table_word(124, ltf_table[124], "table word whose upper write a register reset cut off");

        load_case("b20_l1");
        earlier = accepted_beats;
        send_case(ndp);
        core_cycles(20);
        access_into_reg_reset(1, CTRL, case_ctrl(), 0);
        start_held_until_enable(ndp, earlier, "after a CTRL write that a register reset cut off");

        access_into_reg_reset(1, LTF_TABLE + 12'(8 * 124), written[31:0], 0);
        access_into_reg_reset(1, NDP_COUNT, 32'h0000_1234, 0);
        access_into_reg_reset(0, ID, 0, 0);
        access_into_reg_reset(0, NDP_COUNT, 0, 0);
        read_check(ERROR_COUNT, 1, OKAY, "ERROR_COUNT after a read of NDP_COUNT that a register reset cut off");
        access_into_reg_reset(0, LTF_TABLE + 12'(8 * 3 + 4), 0, 0);
        check_table_word(5, ltf_table[5], "table word read after a table read that a register reset cut off");
        check_counts(4, 1, "after the accesses that register resets cut off");

        // a write that completes on the edge before the assertion
        write_register(LTF_TABLE + 12'(8 * 124), written[31:0]);
        access_into_reg_reset(1, LTF_TABLE + 12'(8 * 124 + 4), written[63:32], 1);
        check_table_word(124, written, "table word written on the edge before a register reset");
        write_table_word(124, ltf_table[124]);
    endtask

    // framing errors
    logic [31:0] frame_errors;
    logic [31:0] frame_ndps;

    task automatic good_ndp_after(input string what, input int new_errors);
        int ndp;
        logic [31:0] status;
        load_case("b20_l1");
        for (int i = 1; i < case_input_beats; i++) begin
            case_input[i][151:129] = 23'(random_next());
        end
        send_case(ndp);
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        frame_ndps++;
        frame_errors += 32'(new_errors);
        read_check(ERROR_COUNT, frame_errors, OKAY, {"ERROR_COUNT after ", what});
        read_register(IRQ_STATUS, status);
        if (status[1] !== (new_errors > 0)) begin
            fail($sformatf("IRQ_STATUS.FRAME_ERROR is %b after %s", status[1], what));
        end
        if (irq !== (new_errors > 0)) begin
            fail($sformatf("irq is %b after %s with only FRAME_ERROR enabled", irq, what));
        end
        write_register(IRQ_STATUS, 32'h2);
        read_check(IRQ_STATUS, 32'h1, OKAY, {"IRQ_STATUS with FRAME_ERROR cleared after ", what});
        reg_cycles(2);
        if (irq !== 1'b0) begin
            fail($sformatf("irq still high after FRAME_ERROR was cleared (%s)", what));
        end
    endtask

    function automatic logic [23:0] descriptor(input int bandwidth, input int ltfs);
        return {case_input[0][151:136], 4'(ltfs), 3'(bandwidth), 1'b1};
    endfunction

    // the complete NDP after a cut and the cut's framing error, with the start beat's
    // gap checked unless it is 0
    task automatic check_after_cut(input int ndp, input int beats, input string cut_name, input int gap,
                                   input string what);
        int timeout;
        timeout = 4 * (beats + case_input_beats + case_output_beats) + 2000;
        wait_ndp(ndp, timeout);
        check_ramp(ndp);
        if (gap > 0 && ndp_start_gap[ndp] != gap) begin
            fail($sformatf("%s: the start beat of %s was taken %0d cycles after the last beat of %s, not %0d",
                           what, ndp_name[ndp], ndp_start_gap[ndp], cut_name, gap));
        end
        frame_ndps++;
        frame_errors++;
        check_counts(frame_ndps, frame_errors, what);
        read_check(IRQ_STATUS, 32'h3, OKAY, {"IRQ_STATUS after ", what});
        write_register(IRQ_STATUS, 32'h3);
    endtask

    // the first beats of one case, then the whole of another, whose start beat comes at
    // the next beat slot or a number of cycles after the input has taken the first part
    task automatic cut_by_start(input string cut_name, input int beats, input string name, input int delay,
                                input string what);
        int ndp;
        write_register(IRQ_STATUS, 32'h3);
        load_case(cut_name);
        send_beats(0, beats);
        if (delay > 0) begin
            wait_source_idle(4 * beats + 100);
            core_cycles(delay);
        end
        load_case(name);
        send_case(ndp);
        check_after_cut(ndp, beats, cut_name, delay == 0 ? 4 : 0, what);
    endtask

    // as cut_by_start, with the start beat taken exactly gap cycles after the last beat of the cut
    task automatic cut_at_gap(input string cut_name, input int beats, input string name, input int gap,
                              input string what);
        int ndp;
        write_register(IRQ_STATUS, 32'h3);
        load_case(cut_name);
        send_beats(0, beats);
        wait_source_idle(4 * beats + 100);

        // the source takes a queued beat at the next drive point, so the beat is queued
        // at the sample point two edges before the one it must be taken on
        while (core_edge + 2 < last_accept_edge + gap) begin
            @(core_sample);
        end
        load_case(name);
        send_case(ndp);
        check_after_cut(ndp, beats, cut_name, gap, what);
    endtask

    task automatic run_framing();
        int bad_bandwidths[3] = '{5, 6, 7};
        int bad_counts[6] = '{0, 3, 5, 7, 9, 15};
        logic [159:0] beat;
        longint earlier;

        watchdog_cycles = 600000;
        start_run();
        write_table();
        write_register(IRQ_ENABLE, 32'h2);
        write_register(CTRL, 32'h1);
        frame_errors = 0;
        frame_ndps = 0;
        good_ndp_after("a first NDP", 0);

        // a symbol one beat short
        load_case("b20_l2");
        send_beats(0, 254);
        send_beats(255, 1);
        send_beats(256, 20);
        good_ndp_after("a short symbol", 1);

        // a symbol one beat long
        load_case("b20_l2");
        send_beats(0, 255);
        send_beats(254, 1);
        send_beats(255, 30);
        good_ndp_after("a long symbol", 1);

        // tlast missing on the last symbol
        load_case("b20_l1");
        beat = case_input[255];
        send_beats(0, 255);
        send_beat(beat[151:128], 0, beat[127:0]);
        good_ndp_after("a missing tlast", 1);

        // invalid bandwidth codes
        load_case("b20_l1");
        foreach (bad_bandwidths[i]) begin
            send_beat(descriptor(bad_bandwidths[i], 1), 0, case_input[0][127:0]);
            send_beats(1, 3);
        end
        good_ndp_after("invalid bandwidth codes", 3);

        // invalid LTF counts
        load_case("b20_l1");
        foreach (bad_counts[i]) begin
            send_beat(descriptor(0, bad_counts[i]), 0, case_input[0][127:0]);
            send_beats(1, 3);
        end
        good_ndp_after("invalid LTF counts", 6);

        // a start beat in receive ends the NDP and begins the next
        cut_by_start("b20_l2", 400, "b20_l1", 0, "a start beat in symbol 1");
        cut_by_start("b20_l2", 151, "b20_l1", 600, "an NDP that stopped after beat 150");
        good_ndp_after("the NDPs begun in receive", 0);

        // start beats in receive that leave the input in idle
        load_case("b20_l2");
        send_beats(0, 100);
        send_beat(descriptor(6, 2), 0, case_input[0][127:0]);
        send_beats(100, 20);
        good_ndp_after("an invalid start beat in receive", 1);
        load_case("b20_l2");
        send_beats(0, 100);
        send_beat(descriptor(0, 1), 1, case_input[0][127:0]);
        send_beats(100, 20);
        good_ndp_after("a start beat with tlast set in receive", 1);

        load_case("b20_l2");
        earlier = accepted_beats;
        send_beats(0, 100);
        wait (accepted_beats >= earlier + 10);
        write_register(CTRL, 32'h0);
        load_case("b20_l1");
        send_beats(0, 40);
        for (int i = 0; i < 2000 && accepted_beats < earlier + 101; i++) begin
            @(core_sample);
        end
        core_cycles(100);
        if (accepted_beats != earlier + 101) begin
            fail($sformatf("%0d beats taken from an NDP cut by a start beat with CTRL.ENABLE clear, expected 100 and the start beat",
                           accepted_beats - earlier));
        end
        write_register(CTRL, 32'h1);
        good_ndp_after("a start beat in receive with CTRL.ENABLE clear", 1);

        // the dropped NDP's work still in flight at the start beat
        // at the slot after a symbol's last pilot, that symbol's angle is still being formed.
        cut_by_start("b20_l4", 256 + 245, "b20_l2", 0, "a start beat after the last pilot of symbol 1 at 20 MHz");
        cut_by_start("b40_l6", 2 * 512 + 495, "b20_l4", 0, "a start beat after the last pilot of symbol 2 at 40 MHz");
        cut_by_start("b80_l4", 1024 + 981, "b40_l6", 0, "a start beat after the last pilot of symbol 1 at 80 MHz");
        cut_by_start("b160_l6", 2048 + 2005, "b80_l4", 0, "a start beat after the last pilot of symbol 1 at 160 MHz");
        cut_by_start("b40_l2", 495, "b20_l8", 0, "a start beat after the last pilot of symbol 0 at 40 MHz");
        cut_by_start("b20_l8", 5 * 256, "b20_l6", 0, "a start beat after the last beat of symbol 4");
        cut_by_start("b20_l2", 256 + 7, "b40_l2", 0, "a start beat after the first tone of symbol 1");

        // later start beats, while the last pilot's term and angle request are still in the tracker
        for (int gap = 5; gap <= 14; gap++) begin
            cut_at_gap("b20_l4", 256 + 245, "b20_l2", gap,
                       $sformatf("a start beat %0d cycles after the last pilot of symbol 1 at 20 MHz", gap));
        end
        good_ndp_after("the NDPs cut with work in flight", 0);

        // tlast missing between symbols
        load_case("b20_l2");
        beat = case_input[255];
        send_beats(0, 255);
        send_beat(beat[151:128], 0, beat[127:0]);
        good_ndp_after("a missing tlast between symbols", 1);
        check_counts(frame_ndps, frame_errors, "after the framing errors");

        // ERROR_COUNT saturates
        // one-beat NDPs with bad descriptors give an error every fourth cycle, the quickest way to 0xFFFF.
        load_case("b20_l1");
        for (int i = int'(frame_errors); i < 32'hFFFE; i++) begin
            case (i % 3)
                0: send_beat(descriptor(7, 2), 0, '0);
                1: send_beat(descriptor(2, 3), 0, '0);
                default: send_beat(descriptor(0, 1), 1, '0);
            endcase
        end
        wait_source_idle(280000);
        core_cycles(10);
        read_check(ERROR_COUNT, 32'hFFFE, OKAY, "ERROR_COUNT one below saturation");
        for (int i = 0; i < 3; i++) begin
            send_beat(descriptor(5 + i, 1), 0, '0);
        end
        wait_source_idle(100);
        core_cycles(10);
        read_check(ERROR_COUNT, 32'hFFFF, OKAY, "ERROR_COUNT after three more errors");
        write_register(IRQ_STATUS, 32'h2);
        frame_errors = 32'hFFFF;
        good_ndp_after("a saturated ERROR_COUNT", 0);
        check_counts(frame_ndps, 32'hFFFF, "with ERROR_COUNT saturated");
    endtask

    // registers
    task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data, input logic [11:0] read_address,
                                  output logic [31:0] read_data);
        bit write_taken;
        bit read_taken;
        bit write_done;
        bit read_done;
        int waited;

        @(reg_drive);
        s_axil_awvalid = 1;
        s_axil_awaddr = write_address;
        s_axil_wvalid = 1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_bready = 1;
        s_axil_arvalid = 1;
        s_axil_araddr = read_address;
        s_axil_rready = 1;
        write_taken = 0;
        read_taken = 0;
        write_done = 0;
        read_done = 0;
        waited = 0;
        while (!(write_done && read_done)) begin
            @(reg_sample);
            if (s_axil_awvalid && s_axil_awready) begin
                write_taken = 1;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                read_taken = 1;
                if (!write_done) begin
                    fail("the read was taken before the write offered in the same cycle had been answered");
                end
            end
            if (s_axil_bvalid && s_axil_bready) begin
                write_done = 1;
                if (s_axil_bresp !== OKAY) begin
                    fail($sformatf("write to %h answered %b", write_address, s_axil_bresp));
                end
            end
            if (s_axil_rvalid && s_axil_rready) begin
                read_done = 1;
                read_data = s_axil_rdata;
                if (s_axil_rresp !== OKAY) begin
                    fail($sformatf("read of %h answered %b", read_address, s_axil_rresp));
                end
            end
            if (++waited > AXI_TIMEOUT) begin
                fail("a write and a read offered together were not both answered");
                break;
            end
            @(reg_drive);
            if (write_taken) begin
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
            end
            if (read_taken) begin
                s_axil_arvalid = 0;
            end
            s_axil_bready = !write_done;
            s_axil_rready = !read_done;
        end
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        s_axil_bready = 0;
        s_axil_rready = 0;
    endtask

    // s_fft_tready is sampled at every core edge from the access's handshake to its response
    task automatic table_access_closes_input(input bit write, input int index);
        logic [11:0] address;
        logic [31:0] data;
        logic [1:0] response;
        string access;
        int closed;

        address = LTF_TABLE + 12'(8 * index + 4);
        if (write) begin
            access = $sformatf("table write of %h", address);
        end else begin
            access = $sformatf("table read of %h", address);
        end
        closed = 0;
        fork
            if (write) begin
                axi_write(address, ltf_table[index][63:32], 4'hF, response);
            end else begin
                axi_read(address, data, response);
            end
            begin
                @(reg_sample);
                while (!(s_axil_awvalid && s_axil_awready || s_axil_arvalid && s_axil_arready)) begin
                    @(reg_sample);
                end
                while (!(s_axil_bvalid || s_axil_rvalid)) begin
                    @(core_sample);
                    closed += int'(s_fft_tready !== 1'b1);
                end
            end
        join
        if (response !== OKAY) begin
            fail($sformatf("%s in idle answered %b", access, response));
        end
        if (!write && data !== ltf_table[index][63:32]) begin
            fail($sformatf("%s in idle gave %h, expected %h", access, data, ltf_table[index][63:32]));
        end
        if (closed == 0) begin
            fail($sformatf("s_fft_tready stayed high in idle while a %s waited", access));
        end
        core_cycles(2);
        if (s_fft_tready !== 1'b1) begin
            fail($sformatf("s_fft_tready still low after the %s", access));
        end
    endtask

    task automatic run_registers();
        logic [11:0] unused[12] = '{12'h014, 12'h018, 12'h0F0, 12'h0FC, 12'h10C, 12'h110, 12'h200, 12'h3FC, 12'h800, 12'h804,
                                   12'hC04, 12'hFFC};
        logic [3:0] strobes[5] = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE};
        logic [31:0] data;
        logic [1:0] response;
        logic [63:0] word;
        logic [63:0] written;
        int ndp;
        int ndps;
        longint earlier;
        logic [1:0] outcomes;

        watchdog_cycles = 120000;

        // register side out of reset first
        power_up();
        irq_seen = 0;
        release_reg_reset();
        reg_cycles(5);
        read_check(STATUS, 32'h1, OKAY, "STATUS with the core in reset");
        read_check(NDP_COUNT, 0, SLVERR, "NDP_COUNT with the core in reset");
        read_check(LTF_TABLE + 12'h008, 0, SLVERR, "LTF table read with the core in reset");
        write_check(LTF_TABLE + 12'h00C, 32'h1234_5678, 4'hF, SLVERR);
        read_check(CTRL, 0, OKAY, "CTRL reset value");
        read_check(IRQ_STATUS, 0, OKAY, "IRQ_STATUS reset value");
        read_check(IRQ_ENABLE, 0, OKAY, "IRQ_ENABLE reset value");
        read_check(ID, ID_VALUE, OKAY, "ID with the core in reset");
        write_register(IRQ_ENABLE, 32'h3);
        core_random_instant();
        release_core_reset();
        reg_cycles(5);
        wait_core_reset_bit(0);
        check_quiet_power_up("the register side released first");
        write_register(IRQ_ENABLE, 32'h0);
        read_check(STATUS, 0, OKAY, "STATUS out of reset");
        check_counts(0, 0, "reset values");
        read_check(RAMP, 0, OKAY, "RAMP reset value");
        read_check(ID, ID_VALUE, OKAY, "ID");

        // read-write fields and unused bits
        write_register(CTRL, 32'hFFFF_FFFF);
        read_check(CTRL, 32'h3, OKAY, "CTRL with every bit written");
        write_register(IRQ_ENABLE, 32'hFFFF_FFFC);
        read_check(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE with unused bits written");
        write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
        read_check(IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE with every bit written");
        write_register(CTRL, 32'h2);
        read_check(CTRL, 32'h2, OKAY, "CTRL.RAMP_BYPASS alone");
        write_register(IRQ_STATUS, 32'hFFFF_FFFF);
        read_check(IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS written with no event");

        // WSTRB other than 0xF
        foreach (strobes[i]) begin
            write_check(CTRL, 32'h1, strobes[i], SLVERR);
            write_check(IRQ_ENABLE, 32'h0, strobes[i], SLVERR);
        end
        read_check(CTRL, 32'h2, OKAY, "CTRL after partial writes");
        read_check(IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE after partial writes");
        write_register(IRQ_ENABLE, 32'h0);

        // LTF table through the staging register
        write_table();
        for (int i = 0; i < 128; i++) begin
            check_table_word(i, ltf_table[i], $sformatf("LTF table word %0d", i));
        end
        write_register(LTF_TABLE + 12'(8 * 124), 32'h0BAD_F00D);
        write_register(LTF_TABLE + 12'(8 * 127 + 4), 32'h1357_9BDF);
        check_table_word(127, 64'h1357_9BDF_0BAD_F00D, "upper write with the staging of another word");
        foreach (strobes[i]) begin
            write_check(LTF_TABLE + 12'(8 * 127 + 4), 32'hFFFF_FFFF, strobes[i], SLVERR);
            write_check(LTF_TABLE + 12'(8 * 127), 32'hFFFF_FFFF, strobes[i], SLVERR);
        end
        write_register(LTF_TABLE + 12'(8 * 127 + 4), 32'h2468_ACE0);
        check_table_word(127, 64'h2468_ACE0_0BAD_F00D, "table after partial writes");
        write_table_word(127, ltf_table[127]);
        check_table_word(124, ltf_table[124], "word 124 after writes to 127");

        // read-only registers and unused offsets
        write_register(STATUS, 32'hFFFF_FFFF);
        read_check(STATUS, 32'h0, OKAY, "STATUS after a write");
        write_register(NDP_COUNT, 32'h0000_1234);
        write_register(ERROR_COUNT, 32'h0000_4321);
        write_register(RAMP, 32'h0000_5555);
        check_counts(0, 0, "counters after writes");
        read_check(RAMP, 0, OKAY, "RAMP after a write");
        write_register(ID, 32'hFFFF_FFFF);
        read_check(ID, ID_VALUE, OKAY, "ID after a write of ones");
        write_register(ID, 32'h0);
        read_check(ID, ID_VALUE, OKAY, "ID after a write of zeros");
        foreach (unused[i]) begin
            write_register(unused[i], 32'hFFFF_FFFF);
            read_check(unused[i], 0, OKAY, $sformatf("unused offset %h", unused[i]));
        end
        read_check(CTRL, 32'h2, OKAY, "CTRL after writes to unused offsets");
        read_check(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE after writes to unused offsets");
        check_table_word(0, ltf_table[0], "word 0 after writes to unused offsets");
        check_table_word(127, ltf_table[127], "word 127 after writes to unused offsets");

        // a write with its data late, then data before the address
        @(reg_drive);
        s_axil_awvalid = 1;
        s_axil_awaddr = IRQ_ENABLE;
        s_axil_wstrb = 4'hF;
        s_axil_wdata = 32'h1;
        repeat (4) begin
            @(reg_sample);
            if (s_axil_awready) begin
                fail("awready with the write data not offered");
            end
        end
        axi_write(IRQ_ENABLE, 32'h1, 4'hF, response);
        @(reg_drive);
        s_axil_wvalid = 1;
        s_axil_wdata = 32'h2;
        repeat (4) begin
            @(reg_sample);
            if (s_axil_wready) begin
                fail("wready with the write address not offered");
            end
        end
        axi_write(IRQ_ENABLE, 32'h2, 4'hF, response);
        read_check(IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE after the late halves");

        // write and read in one cycle
        write_and_read(CTRL, 32'h1, CTRL, data);
        if (data !== 32'h1) begin
            fail($sformatf("read offered with a write of CTRL gave %h, expected the written 1", data));
        end
        write_and_read(IRQ_ENABLE, 32'h0, IRQ_ENABLE, data);
        if (data !== 32'h0) begin
            fail($sformatf("read offered with a write of IRQ_ENABLE gave %h, expected 0", data));
        end
        write_register(LTF_TABLE + 12'(8 * 126), 32'h6B2D_91E4);
        write_and_read(LTF_TABLE + 12'(8 * 126 + 4), 32'h1F0E_D7C8, LTF_TABLE + 12'(8 * 126 + 4), data);
        if (data !== 32'h1F0E_D7C8) begin
            fail($sformatf("read offered with a write of LTF table word 126 gave %h, expected the written 1f0ed7c8", data));
        end
        check_table_word(126, 64'h1F0E_D7C8_6B2D_91E4, "table word written with a read offered in the same cycle");
        write_and_read(NDP_COUNT, 32'h0000_ABCD, NDP_COUNT, data);
        if (data !== 32'h0) begin
            fail($sformatf("read offered with a write of NDP_COUNT gave %h, expected 0", data));
        end
        write_and_read(ID, 32'hFFFF_FFFF, ID, data);
        if (data !== ID_VALUE) begin
            fail($sformatf("read offered with a write of ID gave %h, expected %h", data, ID_VALUE));
        end
        write_table_word(126, ltf_table[126]);

        // table accesses close the idle input
        core_cycles(10);
        if (s_fft_tready !== 1'b1) begin
            fail("s_fft_tready low in idle with CTRL.ENABLE set and no table access");
        end
        table_access_closes_input(1, 126);
        table_access_closes_input(0, 126);
        table_access_closes_input(0, 3);

        // ENABLE low keeps the input closed
        write_register(CTRL, 32'h0);
        load_case("b20_l1");
        earlier = accepted_beats;
        send_case(ndp);
        core_cycles(100);
        if (accepted_beats != earlier) begin
            fail("a start beat was taken with CTRL.ENABLE low");
        end
        read_check(STATUS, 0, OKAY, "STATUS with the input closed");
        write_register(CTRL, case_ctrl());

        // BUSY and the count while the last beats wait
        while (beats_left_in_ndp() > 3) begin
            @(core_sample);
        end
        sink_stall = 1;
        core_cycles(10);
        if (ndp_finished[ndp]) begin
            fail("the NDP ended before its last beats could be held");
        end
        read_check(STATUS, 32'h2, OKAY, "STATUS with the last estimate beat waiting");
        read_check(NDP_COUNT, 0, OKAY, "NDP_COUNT with the last estimate beat waiting");
        read_check(IRQ_STATUS, 0, OKAY, "IRQ_STATUS with the last estimate beat waiting");
        sink_stall = 0;
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        read_check(STATUS, 0, OKAY, "STATUS after the NDP");
        read_check(NDP_COUNT, 1, OKAY, "NDP_COUNT after the NDP");
        read_check(IRQ_STATUS, 1, OKAY, "IRQ_STATUS after the NDP");
        if (irq !== 1'b0) begin
            fail("irq high with IRQ_ENABLE clear");
        end
        write_register(IRQ_ENABLE, 32'h1);
        reg_cycles(2);
        if (irq !== 1'b1) begin
            fail("irq low with IRQ_STATUS.DONE and its enable set");
        end
        write_register(IRQ_STATUS, 32'h2);
        read_check(IRQ_STATUS, 1, OKAY, "IRQ_STATUS after writing 1 to the other bit");
        write_register(IRQ_STATUS, 32'h1);
        read_check(IRQ_STATUS, 0, OKAY, "IRQ_STATUS after clearing DONE");
        reg_cycles(2);
        if (irq !== 1'b0) begin
            fail("irq still high after DONE was cleared");
        end
        ndps = 1;

        // table access during an NDP
        load_case("b20_l2");
        earlier = accepted_beats;
        send_case(ndp);
        wait (accepted_beats >= earlier + 10);
        written = ~ltf_table[1];
        write_register(LTF_TABLE + 12'h008, written[31:0]);
        write_check(LTF_TABLE + 12'h00C, written[63:32], 4'hF, SLVERR);
        read_check(LTF_TABLE + 12'h008, 0, SLVERR, "LTF table read during an NDP");
        read_check(NDP_COUNT, 1, OKAY, "NDP_COUNT during an NDP");
        read_check(STATUS, 32'h2, OKAY, "STATUS during an NDP");
        wait_ndp(ndp, 20000);
        check_ramp(ndp);
        check_table_word(1, ltf_table[1], "table word written during an NDP");
        ndps++;

        // a table write against a start beat, at distances that must give both answers
        outcomes = 0;
        for (int i = 0; i < 12; i++) begin
            load_case("b20_l1");
            written = {random_next(), random_next()};
            write_register(LTF_TABLE + 12'(8 * 125), written[31:0]);
            fork
                axi_write(LTF_TABLE + 12'(8 * 125 + 4), written[63:32], 4'hF, response);
                begin
                    core_cycles(i);
                    send_case(ndp);
                end
            join
            wait_ndp(ndp, 20000);
            ndps++;
            read_table_word(125, word, data[1:0]);
            outcomes[response === OKAY] = 1;
            if (!(response === OKAY && word === written || response === SLVERR && word === ltf_table[125])) begin
                fail($sformatf("table write against a start beat %0d cycles later: answer %b, word now %h, written %h, before %h",
                               i, response, word, written, ltf_table[125]));
            end
            ltf_table[125] = word;
        end
        if (outcomes != 2'b11) begin
            fail("the table writes against a start beat did not give both OKAY and SLVERR, so the race was not placed");
        end
        write_table_word(125, ltf_table[125]);

        // clearing FRAME_ERROR around the cycle of a new one
        // the clear is swept from well before the event to well after it, and both
        // end states must be seen so that the sweep is known to pass the event cycle.
        write_register(IRQ_ENABLE, 32'h2);
        load_case("b20_l1");
        outcomes = 0;
        for (int i = -10; i < 4; i++) begin
            write_register(IRQ_STATUS, 32'h3);
            reg_cycles(2);
            if (irq !== 1'b0) begin
                fail("irq still high after IRQ_STATUS was cleared");
            end
            irq_seen = 0;
            fork
                begin
                    core_cycles(i < 0 ? -i : 0);
                    send_beat(descriptor(7, 1), 0, '0);
                end
                begin
                    core_cycles(i > 0 ? i : 0);
                    write_register(IRQ_STATUS, 32'h2);
                end
            join
            reg_cycles(20);
            if (!irq_seen) begin
                fail($sformatf("a framing error with its clear offered %0d core cycles after the beat never raised irq", i));
            end
            read_register(IRQ_STATUS, data);
            if (data[1] !== irq) begin
                fail($sformatf("IRQ_STATUS.FRAME_ERROR %b and irq %b disagree", data[1], irq));
            end
            outcomes[data[1]] = 1;
        end
        if (outcomes != 2'b11) begin
            fail("the FRAME_ERROR clears did not land both before and after the event");
        end
        check_counts(ndps, 14, "at the end");
    endtask

    task automatic run_ramp();
        int ndp;
        int next;
        longint earlier;

        watchdog_cycles = 120000;
        start_run();
        write_table();

        // the bypass for the next NDP is written while r20_pos runs
        load_case("r20_pos");
        write_register(CTRL, case_ctrl());
        earlier = accepted_beats;
        send_case(ndp);
        wait (accepted_beats >= earlier + 10);
        load_case("r20_pos_bypass");
        write_register(CTRL, case_ctrl());
        send_case(next);
        wait_ndp(ndp, 40000);
        check_ramp(ndp);
        wait_ndp(next, 40000);
        check_ramp(next);

        run_case("r320_neg", 60000);
        check_counts(3, 0, "after the ramp cases");
    endtask

    task automatic run_saturation();
        int ndp;
        longint earlier;

        watchdog_cycles = 80000;
        start_run();
        write_table();

        // ENABLE cleared while s20_full is received
        load_case("s20_full");
        write_register(CTRL, case_ctrl());
        earlier = accepted_beats;
        send_case(ndp);
        wait (accepted_beats >= earlier + 10);
        write_register(CTRL, 32'h0);
        wait_ndp(ndp, 30000);
        check_ramp(ndp);

        load_case("s40_l6_full");
        earlier = accepted_beats;
        send_case(ndp);
        core_cycles(100);
        if (accepted_beats != earlier) begin
            fail("a start beat was taken after CTRL.ENABLE was cleared");
        end
        write_register(CTRL, case_ctrl());
        wait_ndp(ndp, 30000);
        check_ramp(ndp);

        // pilots of a few LSB, which bring every bit of the pilot correlation into the angles
        run_case("p20_l8_small", 30000);
        check_counts(3, 0, "after the saturation cases");
    endtask

    // main
    initial begin
        int seed;
        failures = 0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'h9e3779b9 ^ seed;
        #2;
        case (test_name)
            "workload": run_workload();
            "bandwidths": run_bandwidths();
            "backpressure": run_backpressure();
            "core_reset": run_core_reset();
            "reg_reset": run_reg_reset();
            "framing": run_framing();
            "registers": run_registers();
            "ramp": run_ramp();
            "saturation": run_saturation();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(20);
        finish_run();
    end

endmodule
