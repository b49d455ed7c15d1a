module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst
);

    reg sync_first;
    reg sync_second;
    reg hold_first;
    reg hold_second;

    // the only flops with an asynchronous clear
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    // two plain stages, so that assertion is also taken on a clock edge
    wire released = scan_mode ? rst_n_in : sync_second;

    always @(posedge clk) begin
        hold_first <= released;
        hold_second <= hold_first;
    end

    assign rst = ~hold_second;

endmodule
