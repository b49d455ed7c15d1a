`timescale 1ns/1ps

module reset_x_tb;

    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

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
    wire [15:0]  scan_out;

    ndpsync dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .s_fft_tvalid(1'b0),
        .s_fft_tready(s_fft_tready),
        .s_fft_tdata(128'bx),
        .s_fft_tuser(24'bx),
        .s_fft_tlast(1'bx),
        .m_est_tvalid(m_est_tvalid),
        .m_est_tready(1'b1),
        .m_est_tdata(m_est_tdata),
        .m_est_tuser(m_est_tuser),
        .m_est_tlast(m_est_tlast),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(12'bx),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(32'bx),
        .s_axil_wstrb(4'bx),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(1'b1),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(12'bx),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(1'b1),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .irq(irq),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(16'bx),
        .scan_out(scan_out)
    );

    // both clocks rise together
    initial begin
        forever begin
            #0.3545 core_clk = 1'b1;
            reg_clk = ~reg_clk;
            #0.3545 core_clk = 1'b0;
        end
    end

    wire [11:0] control = {s_fft_tready, m_est_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                           s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq};

    integer cycle;
    integer unknown;

    // resets held for 16 core cycles unless +skip_reset, which must make the check fail
    initial begin
        unknown = 0;
        if (!$test$plusargs("skip_reset")) begin
            repeat (16) @(posedge core_clk);
        end
        #0.1 core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge core_clk);
            if ($isunknown(control) || $isunknown(scan_out)) begin
                unknown = unknown + 1;
                $display("cycle %0d after reset: control outputs %b scan_out %b", cycle, control, scan_out);
            end
        end
        if (unknown != 0) begin
            $display("RESET-X FAIL: %0d cycles with an unknown control output", unknown);
            $fatal(1);
        end
        $display("RESET-X PASS: no control output unknown in 64 cycles after reset");
        $finish;
    end

endmodule
