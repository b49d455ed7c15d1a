module control_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [11:0] s_axil_araddr,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        irq,

    output wire        enable,
    output wire        ramp_bypass,

    input  wire        core_reset,
    input  wire        core_busy,
    input  wire        done_event,
    input  wire        error_event,

    output wire        access_request,
    output wire        access_write,
    output wire        access_table,
    output wire [7:0]  access_address,
    output wire [63:0] access_wdata,
    input  wire        access_answer,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    // ID register: block code, base-layer release, and the metal revision from its tie pairs
    localparam [15:0] BLOCK_CODE = 16'h4E44;
    localparam [7:0] BASE_RELEASE = 8'h13;
    localparam [7:0] METAL_REVISION = 8'h00;

    localparam IDLE = 3'd0;
    localparam WRITE_TAKE = 3'd1;
    localparam READ_TAKE = 3'd2;
    localparam CORE_WAIT = 3'd3;
    localparam WRITE_RESPONSE = 3'd4;
    localparam READ_RESPONSE = 3'd5;

    reg [2:0]  state;
    reg        is_write;
    reg        request;
    reg        refused;

    reg [11:2] address;
    reg [31:0] wdata;
    reg        full_strobe;
    reg [31:0] rdata;
    reg [31:0] staging;

    reg [1:0]  ctrl;
    reg [1:0]  irq_status;
    reg [1:0]  irq_enable;
    reg        irq_line;
    reg        core_reset_sync;
    reg        core_reset_seen;

    // address decode
    wire local_register = (address[11:8] == 4'h0);
    wire core_register = (address[11:4] == 8'h10) & (address[3:2] != 2'd3);
    wire table_word = (address[11:10] == 2'b01);
    wire table_low = table_word & ~address[2];
    wire core_access = core_register | (table_word & ~(is_write & table_low));

    wire take_write = (state == IDLE) & s_axil_awvalid & s_axil_wvalid & ~access_answer;
    wire take_read = (state == IDLE) & ~(s_axil_awvalid & s_axil_wvalid) & s_axil_arvalid & ~access_answer;

    // an access is committed only on the edge of its handshake, since a master in reset drops its valids
    wire write_handshake = (state == WRITE_TAKE) & s_axil_awvalid & s_axil_wvalid;
    wire read_handshake = (state == READ_TAKE) & s_axil_arvalid;
    wire local_write = write_handshake & ~core_access & full_strobe;
    wire answered = (state == CORE_WAIT) & access_answer;

    // transaction state
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            is_write <= 1'b0;
            request <= 1'b0;
            refused <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (take_write) begin
                        state <= WRITE_TAKE;
                        is_write <= 1'b1;
                    end else if (take_read) begin
                        state <= READ_TAKE;
                        is_write <= 1'b0;
                    end
                end
                WRITE_TAKE: begin
                    if (!write_handshake) begin
                        state <= IDLE;
                    end else if (!full_strobe) begin
                        state <= WRITE_RESPONSE;
                        refused <= 1'b1;
                    end else if (core_access) begin
                        state <= CORE_WAIT;
                        request <= 1'b1;
                    end else begin
                        state <= WRITE_RESPONSE;
                        refused <= 1'b0;
                    end
                end
                READ_TAKE: begin
                    if (!read_handshake) begin
                        state <= IDLE;
                    end else if (core_access) begin
                        state <= CORE_WAIT;
                        request <= 1'b1;
                    end else begin
                        state <= READ_RESPONSE;
                        refused <= 1'b0;
                    end
                end
                CORE_WAIT: begin
                    if (access_answer) begin
                        state <= is_write ? WRITE_RESPONSE : READ_RESPONSE;
                        request <= 1'b0;
                        refused <= access_error;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axil_bready) begin
                        state <= IDLE;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axil_rready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // taken a cycle before the handshake, while the valids hold address and data stable
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(take_write | take_read),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        address <= take_write ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
        wdata <= s_axil_wdata;
        full_strobe <= (s_axil_wstrb == 4'hf) | ~take_write;
    end

    // staging register, lower table half
    wire staging_clk;

    clock_gate u_staging_gate (
        .clk(clk),
        .enable((local_write & table_low) | rst),
        .test_enable(scan_en),
        .gated_clk(staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= rst ? 32'd0 : wdata;
    end

    // local registers
    wire write_local = local_write & local_register;
    wire write_ctrl = write_local & (address[7:2] == 6'd0);
    wire write_irq_status = write_local & (address[7:2] == 6'd2);
    wire write_irq_enable = write_local & (address[7:2] == 6'd3);
    wire [1:0] cleared = write_irq_status ? wdata[1:0] : 2'b00;

    always @(posedge clk) begin
        if (rst) begin
            ctrl <= 2'b00;
            irq_status <= 2'b00;
            irq_enable <= 2'b00;
            irq_line <= 1'b0;
            core_reset_sync <= 1'b1;
            core_reset_seen <= 1'b1;
        end else begin
            if (write_ctrl) begin
                ctrl <= wdata[1:0];
            end
            if (write_irq_enable) begin
                irq_enable <= wdata[1:0];
            end
            irq_status <= (irq_status & ~cleared) | {error_event, done_event};
            irq_line <= |(irq_status & irq_enable);
            core_reset_sync <= core_reset;
            core_reset_seen <= core_reset_sync;
        end
    end

    // metal revision bits
    wire [7:0] metal_revision;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_metal_rev
            metal_rev_bit #(.VALUE(METAL_REVISION[bit_index])) u_bit (.value(metal_revision[bit_index]));
        end
    endgenerate

    // read data
    reg [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        if (local_register) begin
            case (address[7:2])
                6'd0: local_rdata = {30'd0, ctrl};
                6'd1: local_rdata = {30'd0, core_busy, core_reset_seen};
                6'd2: local_rdata = {30'd0, irq_status};
                6'd3: local_rdata = {30'd0, irq_enable};
                6'd4: local_rdata = {BLOCK_CODE, BASE_RELEASE, metal_revision};
                default: local_rdata = 32'd0;
            endcase
        end
    end

    wire read_local = read_handshake & ~core_access;
    wire read_core = answered & ~is_write;
    wire rdata_clk;

    clock_gate u_rdata_gate (
        .clk(clk),
        .enable(read_local | read_core),
        .test_enable(scan_en),
        .gated_clk(rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata <= read_core ? (access_error ? 32'd0 : access_rdata) : local_rdata;
    end

    // ports
    assign s_axil_awready = (state == WRITE_TAKE) & ~rst;
    assign s_axil_wready = (state == WRITE_TAKE) & ~rst;
    assign s_axil_arready = (state == READ_TAKE) & ~rst;
    assign s_axil_bvalid = (state == WRITE_RESPONSE) & ~rst;
    assign s_axil_bresp = {refused, 1'b0};
    assign s_axil_rvalid = (state == READ_RESPONSE) & ~rst;
    assign s_axil_rdata = rdata;
    assign s_axil_rresp = {refused, 1'b0};
    assign irq = irq_line & ~rst;

    assign enable = ctrl[0];
    assign ramp_bypass = ctrl[1];

    // core access request
    assign access_request = request;
    assign access_write = is_write;
    assign access_table = table_word;
    assign access_address = table_word ? address[9:2] : {6'd0, address[3:2]};
    assign access_wdata = {wdata, staging};

endmodule
