`timescale 1ns / 1ps

module tb_transpose_buffer;

    parameter W = 16;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          write_buffer = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_last = 1'b0;
    reg  [4:0]   in_bin = 5'd0;
    reg  [W-1:0] in_re = 0;
    reg  [W-1:0] in_im = 0;
    wire         write_done;

    reg          read_start = 1'b0;
    reg          read_buffer = 1'b0;
    reg  [1:0]   read_kind = 2'd0;
    wire         read_busy;
    wire         out_valid;
    wire         out_first;
    wire         out_last;
    wire [W-1:0] out_re;
    wire [W-1:0] out_im;
    wire         out_inverse;
    wire         out_halve;
    wire [3:0]   out_shift;

    reg  [8:0]   mask_count = 9'd200;
    reg  [3:0]   template_norm = 4'd3;
    reg  [3:0]   spectrum_norm = 4'd5;
    wire [7:0]   mask_product_shift;
    wire [7:0]   template_product_shift;
    wire [7:0]   tile_ec;
    wire [7:0]   tile_ee;
    wire [31:0]  tr_rdata;

    integer      errors = 0;
    integer      corrupt = 0;
    integer      seed = 7;
    integer      count;
    integer      row;
    integer      position;
    integer      magnitude [0:1];
    integer      done_count = 0;
    integer      received;
    integer      expect_transforms;
    integer      read_kind_now;
    integer      read_buffer_now;
    integer      expected_shift;

    always #4.1665 clk = ~clk;

    transpose_buffer #(
        .W (W)
    ) dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .write_buffer           (write_buffer),
        .in_valid               (in_valid),
        .in_first               (in_first),
        .in_last                (in_last),
        .in_bin                 (in_bin),
        .in_re                  (in_re),
        .in_im                  (in_im),
        .write_done             (write_done),
        .read_start             (read_start),
        .read_buffer            (read_buffer),
        .read_kind              (read_kind),
        .read_busy              (read_busy),
        .out_valid              (out_valid),
        .out_first              (out_first),
        .out_last               (out_last),
        .out_re                 (out_re),
        .out_im                 (out_im),
        .out_inverse            (out_inverse),
        .out_halve              (out_halve),
        .out_shift              (out_shift),
        .mask_count             (mask_count),
        .template_norm          (template_norm),
        .spectrum_norm          (spectrum_norm),
        .mask_product_shift     (mask_product_shift),
        .template_product_shift (template_product_shift),
        .tile_ec                (tile_ec),
        .tile_ee                (tile_ee),
        .mbist_en               (1'b0),
        .mbist_men              (4'd0),
        .mbist_wen              (1'b0),
        .mbist_ren              (1'b0),
        .mbist_addr             (9'd0),
        .mbist_din              (32'd0),
        .mbist_bm               (32'd0),
        .tr_rdata               (tr_rdata)
    );

    function [4:0] reverse5;
        input [4:0] value;
        begin
            reverse5 = {value[0], value[1], value[2], value[3], value[4]};
        end
    endfunction

    // a point value that encodes its place, scaled down by the buffer
    function [W-1:0] point_re;
        input integer buffer;
        input integer r;
        input integer k;
        begin
            point_re = (r * 32 + k) >> (buffer * 2);
        end
    endfunction

    function [W-1:0] point_im;
        input integer buffer;
        input integer r;
        input integer k;
        begin
            point_im = -((k * 32 + r) >> (buffer * 2)) - 1;
        end
    endfunction

    function integer norm_of;
        input integer code;
        integer length;
        begin
            length = 0;
            while ((code >> length) != 0) begin
                length = length + 1;
            end
            norm_of = (W - 2 - length > 0) ? W - 2 - length : 0;
        end
    endfunction

    function integer signed8;
        input [7:0] value;
        begin
            signed8 = value[7] ? value - 256 : value;
        end
    endfunction

    task fail;
        input [255:0] name;
        input integer got;
        input integer want;
        begin
            errors = errors + 1;
            $display("FAIL %0s: got %0d, expected %0d at %0t", name, got, want, $time);
        end
    endtask

    // one row pass in engine order, with gaps
    task write_pass;
        input integer buffer;
        integer code;
        begin
            code = 0;
            @(posedge clk);
            write_buffer <= buffer;
            for (row = 0; row < 32; row = row + 1) begin
                for (position = 0; position < 32; position = position + 1) begin
                    in_valid <= 1'b1;
                    in_first <= (row == 0) && (position == 0);
                    in_last  <= (row == 31) && (position == 31);
                    in_bin   <= reverse5(position);
                    in_re    <= point_re(buffer, row, reverse5(position));
                    in_im    <= point_im(buffer, row, reverse5(position));
                    code = code | (point_re(buffer, row, reverse5(position)) & ((1 << (W - 1)) - 1));
                    code = code | (~point_im(buffer, row, reverse5(position)) & ((1 << (W - 1)) - 1));
                    @(posedge clk);
                    if (($random(seed) & 7) == 0) begin
                        in_valid <= 1'b0;
                        @(posedge clk);
                    end
                end
            end
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_last  <= 1'b0;
            magnitude[buffer] = code;
        end
    endtask

    task start_read;
        input integer buffer;
        input integer kind;
        begin
            @(posedge clk);
            read_start      <= 1'b1;
            read_buffer     <= buffer;
            read_kind       <= kind;
            read_buffer_now = buffer;
            read_kind_now   = kind;
            received        = 0;
            expect_transforms = (kind == 1 || kind == 2) ? 16 : 32;
            expected_shift  = (kind == 1) ? 0 : norm_of(magnitude[buffer]);
            @(posedge clk);
            read_start <= 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (write_done) begin
            done_count = done_count + 1;
        end
    end

    // column stream checker
    integer j;
    integer i;
    reg [W-1:0] want_re;
    always @(posedge clk) begin
        if (out_valid) begin
            j = received / 32;
            i = received % 32;
            want_re = point_re(read_buffer_now, i, j);
            if (corrupt == 1 && received == 100) begin
                want_re = want_re ^ 1;
                corrupt = 2;
            end
            if (out_re !== want_re) fail("out_re", out_re, want_re);
            if (out_im !== point_im(read_buffer_now, i, j)) fail("out_im", out_im, point_im(read_buffer_now, i, j));
            if (out_first !== (received == 0)) fail("out_first", out_first, received == 0);
            if (out_last !== (received == expect_transforms * 32 - 1)) fail("out_last", out_last, 0);
            if (out_shift !== expected_shift) fail("out_shift", out_shift, expected_shift);
            if (out_inverse !== (read_kind_now == 1 || read_kind_now == 2)) fail("out_inverse", out_inverse, 0);
            if (out_halve !== (read_kind_now != 1)) fail("out_halve", out_halve, 0);
            received = received + 1;
        end
    end

    task wait_read;
        begin
            @(posedge clk);
            while (read_busy) @(posedge clk);
            repeat (6) @(posedge clk);
            if (received != expect_transforms * 32) fail("points read", received, expect_transforms * 32);
        end
    endtask

    integer count_log;
    integer exp_t;
    integer exp_m;
    integer exp_z;
    integer b_t;

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        #30;
        rst_n = 1'b1;

        // fill A, then read A while B is written
        write_pass(0);
        repeat (3) @(posedge clk);
        if (done_count != 1) fail("write_done after A", done_count, 1);
        start_read(0, 3);
        write_pass(1);
        wait_read;
        repeat (3) @(posedge clk);
        if (done_count != 2) fail("write_done after B", done_count, 2);

        // inverse reads take the first 16 transforms
        start_read(1, 1);
        wait_read;
        start_read(1, 2);
        wait_read;
        start_read(0, 0);
        wait_read;

        // exponents of the last reads: template 0, correlation 1, forward 0
        count_log = 8;
        exp_t = 20 - W - norm_of(magnitude[0]) + ((W > 15) ? W - 15 : 0) - 1;
        exp_m = exp_t - 4;
        exp_z = 19 - W - norm_of(magnitude[0]);
        b_t = 15 - 5 - 3;
        if (signed8(template_product_shift) != b_t) fail("b_T", signed8(template_product_shift), b_t);
        if (signed8(mask_product_shift) != count_log + 19 - W - exp_z - exp_m) fail("b_M", signed8(mask_product_shift), count_log + 19 - W - exp_z - exp_m);
        if (signed8(tile_ee) != 2 * count_log - 2) fail("eE", signed8(tile_ee), 2 * count_log - 2);
        start_read(1, 2);
        wait_read;
        if (signed8(tile_ec) != exp_z + exp_t + b_t - norm_of(magnitude[1])) fail("ec", signed8(tile_ec), exp_z + exp_t + b_t - norm_of(magnitude[1]));

        if (errors == 0) begin
            $display("PASS transpose_buffer W=%0d", W);
        end else begin
            $display("FAIL transpose_buffer, %0d errors", errors);
        end
        $finish;
    end

endmodule
