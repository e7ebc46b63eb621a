`timescale 1ns/1ps

module tb_sdf_fft32;

    parameter W = 16;

    `include "counts.vh"

    localparam TIMEOUT = 4000;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_last = 1'b0;
    reg          in_inverse = 1'b0;
    reg          in_halve = 1'b0;
    reg  [3:0]   in_shift = 4'd0;
    reg  [W-1:0] in_re = {W{1'b0}};
    reg  [W-1:0] in_im = {W{1'b0}};
    wire         out_valid;
    wire         out_first;
    wire         out_last;
    wire [4:0]   out_bin;
    wire [W-1:0] out_re;
    wire [W-1:0] out_im;
    wire         out_overflow;
    wire         busy;

    sdf_fft32 #(.W(W)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .in_last      (in_last),
        .in_inverse   (in_inverse),
        .in_halve     (in_halve),
        .in_shift     (in_shift),
        .in_re        (in_re),
        .in_im        (in_im),
        .out_valid    (out_valid),
        .out_first    (out_first),
        .out_last     (out_last),
        .out_bin      (out_bin),
        .out_re       (out_re),
        .out_im       (out_im),
        .out_overflow (out_overflow),
        .busy         (busy)
    );

    always #4.1665 clk = ~clk;

    reg [63:0] stimulus [0:STIMULUS_COUNT-1];
    reg [63:0] expected [0:EXPECTED_COUNT-1];

    integer sent = 0;
    integer gap = 0;
    integer received = 0;
    integer errors = 0;
    integer idle = 0;
    reg [63:0] want;
    reg [63:0] got;

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("expected.hex", expected);
        gap = stimulus[0][59:44];
        #20 rst_n = 1'b1;
    end

    // outputs are checked and inputs driven on the falling edge
    always @(negedge clk) begin
        if (rst_n) begin
            if (out_valid) begin
                if (received < EXPECTED_COUNT) begin
                    want = expected[received];
                    got = 64'd0;
                    got[39:37] = {out_first, out_last, out_overflow};
                    got[36:32] = out_bin;
                    got[31:16] = {{(16-W){out_re[W-1]}}, out_re};
                    got[15:0] = {{(16-W){out_im[W-1]}}, out_im};
                    if (got !== want) begin
                        errors = errors + 1;
                        if (errors <= 10) begin
                            $display("MISMATCH point %0d: got %h expected %h", received, got[39:0], want[39:0]);
                        end
                    end
                end else begin
                    errors = errors + 1;
                    $display("MISMATCH extra output point %0d", received);
                end
                received = received + 1;
            end

            if (sent < STIMULUS_COUNT && gap == 0) begin
                in_valid = 1'b1;
                in_first = stimulus[sent][39];
                in_last = stimulus[sent][38];
                in_inverse = stimulus[sent][37];
                in_halve = stimulus[sent][36];
                in_shift = stimulus[sent][35:32];
                in_re = stimulus[sent][W+15:16];
                in_im = stimulus[sent][W-1:0];
                sent = sent + 1;
                if (sent < STIMULUS_COUNT) begin
                    gap = stimulus[sent][59:44];
                end
            end else begin
                in_valid = 1'b0;
                in_first = 1'b0;
                in_last = 1'b0;
                in_re = {W{1'bx}};
                in_im = {W{1'bx}};
                if (gap > 0) begin
                    gap = gap - 1;
                end
            end

            if (sent == STIMULUS_COUNT && !in_valid) begin
                idle = idle + 1;
                if (received >= EXPECTED_COUNT && !busy) begin
                    finish_run;
                end
                if (idle > TIMEOUT) begin
                    $display("MISMATCH timeout with %0d of %0d points received", received, EXPECTED_COUNT);
                    errors = errors + 1;
                    finish_run;
                end
            end
        end
    end

    task finish_run;
        begin
            if (errors == 0 && received == EXPECTED_COUNT) begin
                $display("PASS W=%0d points=%0d", W, received);
            end else begin
                $display("FAIL W=%0d errors=%0d received=%0d expected=%0d", W, errors, received, EXPECTED_COUNT);
            end
            $finish;
        end
    endtask

endmodule
