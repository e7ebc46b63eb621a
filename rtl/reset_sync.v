module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= 1'b1;
            second <= first;
        end
    end

    // in test mode the port reset drives the domain directly, so that
    // scan shift cannot reset the chains through this synchronizer
    assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
