`timescale 1ns/1ps

module latency_tb;

    localparam int MAX_INPUT_BEATS = 32768;
    localparam int MAX_OUTPUT_BEATS = 2048;
    localparam int MAX_ROWS = 2 * MAX_OUTPUT_BEATS;
    localparam int WATCHDOG_CYCLES = 400000;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    logic         s_fft_tvalid = 1'b0;
    wire          s_fft_tready;
    logic [127:0] s_fft_tdata = '0;
    logic [23:0]  s_fft_tuser = '0;
    logic         s_fft_tlast = 1'b0;

    wire          m_est_tvalid;
    logic         m_est_tready = 1'b0;
    wire  [511:0] m_est_tdata;
    wire  [10:0]  m_est_tuser;
    wire          m_est_tlast;

    logic         s_axil_awvalid = 1'b0;
    wire          s_axil_awready;
    logic [11:0]  s_axil_awaddr = '0;
    logic         s_axil_wvalid = 1'b0;
    wire          s_axil_wready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = 4'hF;
    wire          s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_arready;
    wire          s_axil_rvalid;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          irq;
    wire  [15:0]  scan_out;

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
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(12'd0),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(1'b1),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // both clocks rise together, reg_clk at half the rate
    initial begin
        forever begin
            #0.354 core_clk = 1'b1;
            reg_clk = ~reg_clk;
            #0.354 core_clk = 1'b0;
        end
    end

    // run settings
    string case_name;
    int bound;
    int ready_percent;
    int seed;
    int lanes;

    // case files
    logic [159:0] case_input [0:MAX_INPUT_BEATS-1];
    logic [527:0] case_output [0:MAX_OUTPUT_BEATS-1];
    logic [31:0]  case_meta [0:7];
    logic [63:0]  ltf_table [0:127];
    int input_beats;
    int output_beats;
    int rows;

    task automatic give_up(input string message);
        $display("LATENCY FAIL: %s", message);
        $fatal(1);
    endtask

    task automatic read_case();
        string base;
        base = {"tests/cases/", case_name};
        foreach (case_meta[i]) case_meta[i] = 'x;
        foreach (ltf_table[i]) ltf_table[i] = 'x;
        $readmemh("tests/cases/ltf_table.hex", ltf_table);
        $readmemh({base, "_meta.hex"}, case_meta);
        if ($isunknown(ltf_table[127])) give_up("tests/cases/ltf_table.hex is missing or short");
        if ($isunknown(case_meta[7])) give_up({base, "_meta.hex is missing or short"});
        input_beats = int'(case_meta[0]);
        output_beats = int'(case_meta[1]);
        if (input_beats < 1 || input_beats > MAX_INPUT_BEATS || output_beats < 1 || output_beats > MAX_OUTPUT_BEATS) begin
            give_up($sformatf("%s: beat counts %0d in, %0d out are out of range", case_name, input_beats, output_beats));
        end
        case_input[input_beats-1] = 'x;
        case_output[output_beats-1] = 'x;
        $readmemh({base, "_in.hex"}, case_input, 0, input_beats - 1);
        $readmemh({base, "_out.hex"}, case_output, 0, output_beats - 1);
        if ($isunknown(case_input[input_beats-1]) || $isunknown(case_output[output_beats-1])) begin
            give_up({base, ": the beat files are missing or shorter than the meta file says"});
        end
        rows = 2 * output_beats;
    endtask

    // AXI4-Lite write, driven on falling edges
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge reg_clk);
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        waited = 0;
        do begin
            @(posedge reg_clk);
            if (++waited > 100) give_up($sformatf("write to %h not taken", address));
        end while (!(s_axil_awready && s_axil_wready));
        @(negedge reg_clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            if (++waited > 100) give_up($sformatf("write to %h not answered", address));
        end while (!s_axil_bvalid);
        if (s_axil_bresp !== 2'b00) give_up($sformatf("write to %h answered %b", address, s_axil_bresp));
        @(negedge reg_clk);
        s_axil_bready = 1'b0;
    endtask

    // pipeline advance count
    longint cycle;
    longint advanced;
    longint held;

    // A row's first load into the bank address register of pair 0 belongs to pass 1, and its
    // second to pass 2, the only one that reaches the estimate output.
    int     loads [0:MAX_ROWS-1];
    longint load_advanced [0:MAX_ROWS-1];
    int     outputs [0:MAX_ROWS-1];
    int     latency [0:MAX_ROWS-1];
    bit     last_edge_advanced;
    int     faults;

    task automatic fault(input string message);
        if (++faults <= 10) $display("latency: %s", message);
    endtask

    always @(negedge core_clk) begin
        int word;
        int row;
        if (last_edge_advanced && dut.g_pair[0].u_channel.address_valid === 1'b1) begin
            word = {dut.g_pair[0].u_channel.address, dut.g_pair[0].u_channel.address_b};
            for (int lane = 0; lane < lanes; lane++) begin
                row = 8 * word + lanes * dut.g_pair[0].u_channel.address_row + lane;
                if (row >= rows) begin
                    fault($sformatf("row %0d loaded at cycle %0d lies beyond the %0d rows of %s", row, cycle, rows, case_name));
                end else begin
                    loads[row]++;
                    if (loads[row] == 2) load_advanced[row] = advanced;
                    if (loads[row] > 2) fault($sformatf("row %0d loaded a third time at cycle %0d", row, cycle));
                end
            end
        end
    end

    // row written into the output buffer
    task automatic row_written(input int row);
        if (row >= rows) begin
            fault($sformatf("row %0d written at cycle %0d lies beyond the %0d rows", row, cycle, rows));
        end else if (loads[row] != 2) begin
            fault($sformatf("row %0d written at cycle %0d after %0d loads", row, cycle, loads[row]));
        end else begin
            outputs[row]++;
            latency[row] = int'(advanced - load_advanced[row]);
            if (outputs[row] > 1) fault($sformatf("row %0d written twice", row));
        end
    endtask

    // estimate sink with random ready
    int beats_taken;
    int mismatches;
    bit ndp_done;

    always @(negedge core_clk) begin
        m_est_tready = $urandom_range(99) < ready_percent;
    end

    // Every rising edge is handled in this one block, so that the advance count is already
    // updated where a row is written and is steady at the falling edge that looks for loads.
    always @(posedge core_clk) begin
        int beat;
        cycle++;
        last_edge_advanced = dut.adv === 1'b1;
        if (dut.adv === 1'b1) begin
            advanced++;
        end else if (dut.adv === 1'b0) begin
            held++;
        end else if (core_rst_n) begin
            give_up($sformatf("adv is unknown at cycle %0d", cycle));
        end

        beat = int'(dut.u_backend.u_output.beat);
        if (dut.u_backend.u_output.fill_low === 1'b1) row_written(2 * beat);
        if (dut.u_backend.u_output.fill_high === 1'b1) row_written(2 * beat + 1);

        if (m_est_tvalid === 1'b1 && m_est_tready) begin
            if (beats_taken >= output_beats) begin
                fault($sformatf("beat %0d taken at cycle %0d, beyond the %0d of %s", beats_taken, cycle, output_beats, case_name));
            end else if ({m_est_tlast, m_est_tuser, m_est_tdata} !== case_output[beats_taken][523:0]) begin
                if (++mismatches <= 3) begin
                    fault($sformatf("beat %0d (tuser %h) differs from %s_out.hex", beats_taken, m_est_tuser, case_name));
                end
            end
            if (m_est_tlast) ndp_done = 1'b1;
            beats_taken++;
        end
    end

    // check and report
    task automatic report();
        int histogram [int];
        int worst;
        int missing;
        string spread;
        worst = 0;
        missing = 0;
        for (int row = 0; row < rows; row++) begin
            if (outputs[row] == 0) begin
                if (++missing <= 5) fault($sformatf("row %0d (%0d loads) never reached the estimate output", row, loads[row]));
            end else begin
                histogram[latency[row]]++;
                if (latency[row] > worst) worst = latency[row];
            end
        end
        if (mismatches > 0) fault($sformatf("%0d beats differ from the expected estimates", mismatches));
        if (beats_taken != output_beats) fault($sformatf("%0d beats taken, %0d expected", beats_taken, output_beats));
        spread = "";
        foreach (histogram[cycles]) spread = {spread, $sformatf(" %0d:%0d", cycles, histogram[cycles])};
        $display("latency: %s, %0d rows, %0d lanes, ready %0d%%, pipeline held %0d of %0d cycles",
                 case_name, rows, lanes, ready_percent, held, held + advanced);
        $display("latency: distribution (cycles:rows)%s", spread);
        if (missing > 0) fault($sformatf("%0d rows never seen at the output", missing));
        if (worst > bound) fault($sformatf("a row took %0d cycles, over the bound of %0d", worst, bound));
        $display("LATENCY max %0d cycles from bank address register to estimate output register, bound %0d", worst, bound);
        if (faults == 0) begin
            $display("LATENCY PASS");
            $finish;
        end
        $display("LATENCY FAIL: %0d faults", faults);
        $fatal(1);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "b20_l8";
        if (!$value$plusargs("bound=%d", bound)) bound = 12;
        if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 50;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        lanes = dut.LANES;
        cycle = 0;
        advanced = 0;
        held = 0;
        faults = 0;
        beats_taken = 0;
        mismatches = 0;
        ndp_done = 1'b0;
        foreach (loads[i]) begin
            loads[i] = 0;
            outputs[i] = 0;
        end
        read_case();

        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (16) @(posedge reg_clk);

        // LTF table, then CTRL
        for (int i = 0; i < 128; i++) begin
            axi_write(12'h400 + 12'(8 * i), ltf_table[i][31:0]);
            axi_write(12'h404 + 12'(8 * i), ltf_table[i][63:32]);
        end
        axi_write(12'h000, {30'd0, case_meta[3][0], 1'b1});

        for (int i = 0; i < input_beats; ) begin
            @(negedge core_clk);
            s_fft_tvalid = 1'b1;
            {s_fft_tlast, s_fft_tuser, s_fft_tdata} = case_input[i][152:0];
            @(posedge core_clk);
            if (s_fft_tready === 1'b1) i++;
            if (cycle > WATCHDOG_CYCLES) give_up($sformatf("input still waiting at beat %0d", i));
        end
        @(negedge core_clk);
        s_fft_tvalid = 1'b0;

        while (!ndp_done) begin
            @(posedge core_clk);
            if (cycle > WATCHDOG_CYCLES) begin
                fault($sformatf("no last estimate beat after %0d cycles", cycle));
                break;
            end
        end
        repeat (20) @(posedge core_clk);
        report();
    end

endmodule
