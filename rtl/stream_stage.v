module stream_stage #(
    parameter WIDTH = 40
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // payload flops carry no reset, valid alone qualifies them
    always @(posedge clk) begin
        out_data <= in_data;
    end

endmodule
