`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 16;
    localparam int MAX_BITS = 8192;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    wire         s_fft_tready;
    wire         m_est_tvalid;
    wire [511:0] m_est_tdata;
    wire [10:0]  m_est_tuser;
    wire         m_est_tlast;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         irq;

    // shift mode with both clocks on one 5 ns clock
    ndpsync dut (
        .core_clk(clk),
        .core_rst_n(1'b1),
        .reg_clk(clk),
        .reg_rst_n(1'b1),
        .s_fft_tvalid(1'b0),
        .s_fft_tready(s_fft_tready),
        .s_fft_tdata(128'd0),
        .s_fft_tuser(24'd0),
        .s_fft_tlast(1'b0),
        .m_est_tvalid(m_est_tvalid),
        .m_est_tready(1'b0),
        .m_est_tdata(m_est_tdata),
        .m_est_tuser(m_est_tuser),
        .m_est_tlast(m_est_tlast),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(12'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(1'b0),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(12'd0),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(1'b0),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #2.5 clk = ~clk;

    // chain table
    int  length [CHAINS];
    bit  inverts [CHAINS];
    bit  pattern [CHAINS][MAX_BITS];
    int  cycles;

    task automatic read_chains(input string path);
        int handle;
        int chain;
        int flops;
        int invert;
        int found;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("SCAN FAIL: cannot read the chain table %s", path);
            $fatal(1);
        end
        foreach (length[i]) length[i] = -1;
        found = 0;
        while ($fscanf(handle, "%d %d %d", chain, flops, invert) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1 || 3 * flops + 2 * MARGIN > MAX_BITS) begin
                $display("SCAN FAIL: bad line in %s: %0d %0d %0d", path, chain, flops, invert);
                $fatal(1);
            end
            length[chain] = flops;
            inverts[chain] = invert[0];
            found++;
        end
        $fclose(handle);
        foreach (length[i]) begin
            if (length[i] < 0) begin
                $display("SCAN FAIL: %s gives no length for chain %0d", path, i);
                $fatal(1);
            end
        end
    endtask

    // walking one, then a random word
    function automatic bit stimulus(input int chain, input int cycle);
        int span;
        span = length[chain] + MARGIN;
        if (cycle < span) return cycle == 0;
        if (cycle < 2 * span) return pattern[chain][cycle - span];
        return 1'b0;
    endfunction

    int wrong [CHAINS];
    int checked [CHAINS];
    int first_wrong [CHAINS];

    initial begin
        string path;
        int seed;
        int failed;
        bit expected;

        if (!$value$plusargs("chains=%s", path)) path = "build/checks/chains.txt";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        read_chains(path);

        cycles = 0;
        foreach (length[chain]) begin
            for (int i = 0; i < length[chain] + MARGIN; i++) pattern[chain][i] = $urandom_range(1);
            if (3 * length[chain] + 2 * MARGIN > cycles) cycles = 3 * length[chain] + 2 * MARGIN;
            wrong[chain] = 0;
            checked[chain] = 0;
            first_wrong[chain] = -1;
        end

        // drive on the falling edge, sample before the rising one
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            foreach (length[chain]) scan_in[chain] = stimulus(chain, cycle);
            @(posedge clk);
            foreach (length[chain]) begin
                if (cycle < length[chain]) continue;
                expected = stimulus(chain, cycle - length[chain]) ^ inverts[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    wrong[chain]++;
                    if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
                end
            end
        end

        failed = 0;
        foreach (length[chain]) begin
            $display("scan: chain %2d, %4d flops, %s, %4d bits out, %4d wrong%s", chain, length[chain],
                     inverts[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain],
                     first_wrong[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_wrong[chain]));
            if (wrong[chain] != 0 || checked[chain] == 0) failed++;
        end
        if (failed != 0) begin
            $display("SCAN FAIL: %0d of %0d chains do not shift as the table says", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS: %0d chains shift, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
