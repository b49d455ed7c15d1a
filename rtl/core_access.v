module core_access (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        access_request,
    input  wire        access_write,
    input  wire        access_table,
    input  wire [7:0]  access_address,
    input  wire [63:0] access_wdata,
    output wire        access_answer,
    output wire        access_error,
    output wire [31:0] access_rdata,
    output wire        table_wait,

    input  wire        ndp_busy,
    input  wire        ndp_done,
    input  wire        frame_error,
    input  wire [15:0] ramp_value,
    output wire        done_event,
    output wire        error_event,

    input  wire        correlator_read,
    input  wire [6:0]  correlator_address,
    output wire        ltf_ce,
    output wire        ltf_we,
    output wire [6:0]  ltf_addr,
    output wire [63:0] ltf_wdata,
    input  wire [63:0] ltf_rdata
);

    reg        answer;
    reg        reading;
    reg        answer_error;
    reg [31:0] answer_data;

    reg [15:0] ndp_count;
    reg [15:0] error_count;
    reg        done_delayed;
    reg        done_stretched;
    reg        error_delayed;
    reg        error_stretched;

    // access decision
    wire pending = access_request & ~answer & ~reading;
    wire refuse = rst | (access_table & ndp_busy);
    wire table_read = pending & ~refuse & access_table & ~access_write;
    wire table_write = pending & ~refuse & access_table & access_write;
    wire decided = pending & ~table_read;

    // no reset here, so that a core reset can neither lose nor repeat an answer
    // the answer falls a cycle after the request, which also settles it after power-up
    always @(posedge clk) begin
        answer <= access_request & (answer | decided | reading);
        reading <= table_read;
    end

    reg [31:0] register_data;

    always @(*) begin
        case (access_address[1:0])
            2'd0: register_data = {16'd0, ndp_count};
            2'd1: register_data = {16'd0, error_count};
            2'd2: register_data = {16'd0, ramp_value};
            default: register_data = 32'd0;
        endcase
    end

    wire [31:0] table_half = access_address[0] ? ltf_rdata[63:32] : ltf_rdata[31:0];
    wire answer_clk;

    clock_gate u_answer_gate (
        .clk(clk),
        .enable(decided | reading),
        .test_enable(scan_en),
        .gated_clk(answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_error <= decided & refuse;
        if (reading) begin
            answer_data <= table_half;
        end else if (refuse | access_write) begin
            answer_data <= 32'd0;
        end else begin
            answer_data <= register_data;
        end
    end

    assign access_answer = answer;
    assign access_error = answer_error;
    assign access_rdata = answer_data;
    assign table_wait = access_request & access_table & ~answer;

    // the correlator reads the table only during an NDP, when every table access is refused
    assign ltf_ce = table_read | table_write | correlator_read;
    assign ltf_we = table_write;
    assign ltf_addr = (table_read | table_write) ? access_address[7:1] : correlator_address;
    assign ltf_wdata = access_wdata;

    // core counters
    wire ndp_count_clk;
    wire error_count_clk;

    clock_gate u_ndp_count_gate (
        .clk(clk),
        .enable(ndp_done | rst),
        .test_enable(scan_en),
        .gated_clk(ndp_count_clk)
    );

    clock_gate u_error_count_gate (
        .clk(clk),
        .enable(frame_error | rst),
        .test_enable(scan_en),
        .gated_clk(error_count_clk)
    );

    always @(posedge ndp_count_clk) begin
        ndp_count <= rst ? 16'd0 : ndp_count + 16'd1;
    end

    always @(posedge error_count_clk) begin
        if (rst) begin
            error_count <= 16'd0;
        end else if (error_count != 16'hffff) begin
            error_count <= error_count + 16'd1;
        end
    end

    // each event is held for two core cycles, which exactly one reg_clk edge sees
    // no reset here, so that an event of the last edges before a core reset still reaches IRQ_STATUS
    // the events are low in reset, which clears these stages within three cycles after power-up
    always @(posedge clk) begin
        done_delayed <= ndp_done;
        done_stretched <= ndp_done | done_delayed;
        error_delayed <= frame_error;
        error_stretched <= frame_error | error_delayed;
    end

    assign done_event = done_stretched;
    assign error_event = error_stretched;

endmodule
