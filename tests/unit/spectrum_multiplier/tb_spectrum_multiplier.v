`timescale 1ns / 1ps

module tb_spectrum_multiplier;

    parameter W = 16;

    localparam ROUNDS = 6;
    localparam PRODUCTS = 11264;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_last = 1'b0;
    reg  [4:0]   in_bin = 5'd0;
    reg  [W-1:0] in_re = 0;
    reg  [W-1:0] in_im = 0;
    reg          store_start = 1'b0;
    reg          store_mask = 1'b0;
    reg          product_start = 1'b0;
    reg  [7:0]   mask_shift = 8'd0;
    reg  [7:0]   template_shift = 8'd0;
    wire [3:0]   spectrum_norm;
    wire         busy;
    wire         out_valid;
    wire         out_first;
    wire         out_last;
    wire [W-1:0] out_re;
    wire [W-1:0] out_im;
    wire         out_overflow;
    reg          split_active = 1'b0;
    reg  [1:0]   split_ms_ren = 2'd0;
    reg  [8:0]   split_ms_addr0 = 9'd0;
    reg  [8:0]   split_ms_addr1 = 9'd0;
    reg  [1:0]   split_ts_wen = 2'd0;
    reg  [8:0]   split_ts_addr = 9'd0;
    reg  [63:0]  split_ts_wdata = 64'd0;
    reg          mbist_en = 1'b0;
    reg  [3:0]   mbist_men = 4'd0;
    reg          mbist_wen = 1'b0;
    reg          mbist_ren = 1'b0;
    reg  [8:0]   mbist_addr = 9'd0;
    reg  [63:0]  mbist_din = 64'd0;
    reg  [63:0]  mbist_bm = 64'd0;
    wire [31:0]  ms0_rdata;
    wire [31:0]  ms1_rdata;
    wire [63:0]  ts0_rdata;
    wire [63:0]  ts1_rdata;

    reg  [38:0]  store [0:ROUNDS*1024-1];
    reg  [63:0]  spectra [0:ROUNDS*1024-1];
    reg  [23:0]  controls [0:ROUNDS-1];
    reg  [32:0]  products [0:PRODUCTS-1];

    integer      errors = 0;
    integer      received = 0;
    integer      round;
    integer      index;
    integer      pause;
    integer      overflows = 0;

    always #4.1665 clk = ~clk;

    spectrum_multiplier #(
        .W (W)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_last        (in_last),
        .in_bin         (in_bin),
        .in_re          (in_re),
        .in_im          (in_im),
        .store_start    (store_start),
        .store_mask     (store_mask),
        .product_start  (product_start),
        .mask_shift     (mask_shift),
        .template_shift (template_shift),
        .spectrum_norm  (spectrum_norm),
        .busy           (busy),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .out_last       (out_last),
        .out_re         (out_re),
        .out_im         (out_im),
        .out_overflow   (out_overflow),
        .split_active   (split_active),
        .split_ms_ren   (split_ms_ren),
        .split_ms_addr0 (split_ms_addr0),
        .split_ms_addr1 (split_ms_addr1),
        .split_ts_wen   (split_ts_wen),
        .split_ts_addr  (split_ts_addr),
        .split_ts_wdata (split_ts_wdata),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men),
        .mbist_wen      (mbist_wen),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr),
        .mbist_din      (mbist_din),
        .mbist_bm       (mbist_bm),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata),
        .ts0_rdata      (ts0_rdata),
        .ts1_rdata      (ts1_rdata)
    );

    // product checker, every pass is 1,024 points
    always @(posedge clk) begin
        if (out_valid) begin
            if (received >= PRODUCTS) begin
                $display("MISMATCH extra product");
                errors = errors + 1;
            end else begin
                if ({out_overflow, out_re, out_im} !==
                    {products[received][32], products[received][W+15:16], products[received][W-1:0]}) begin
                    if (errors < 10) begin
                        $display("MISMATCH product %0d got %b %h %h expected %b %h %h", received, out_overflow,
                                 out_re, out_im, products[received][32], products[received][W+15:16],
                                 products[received][W-1:0]);
                    end
                    errors = errors + 1;
                end
                if (out_first !== (received % 1024 == 0) || out_last !== (received % 1024 == 1023)) begin
                    $display("MISMATCH first or last at product %0d", received);
                    errors = errors + 1;
                end
                overflows = overflows + out_overflow;
            end
            received = received + 1;
        end
    end

    initial begin
        $readmemh("store.hex", store);
        $readmemh("spectra.hex", spectra);
        $readmemh("controls.hex", controls);
        $readmemh("products.hex", products);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (round = 0; round < ROUNDS; round = round + 1) begin
            // template spectra through the split port
            #1 split_active = 1'b1;
            for (index = 0; index < 1024; index = index + 1) begin
                split_ts_wen   = (index < 512) ? 2'b01 : 2'b10;
                split_ts_addr  = index % 512;
                split_ts_wdata = spectra[round * 1024 + index];
                @(posedge clk);
                #1;
            end
            split_ts_wen = 2'b00;
            @(posedge clk);
            #1 split_active = 1'b0;

            mask_shift     = controls[round][19:12];
            template_shift = controls[round][11:4];
            store_mask     = controls[round][20];
            repeat (3) @(posedge clk);
            #1 store_start = 1'b1;
            @(posedge clk);
            #1 store_start = 1'b0;
            repeat (4) @(posedge clk);

            // column forward stream, bins bit-reversed
            for (index = 0; index < 1024; index = index + 1) begin
                pause = store[round * 1024 + index][38:37];
                in_valid = 1'b0;
                repeat (pause) @(posedge clk);
                #1;
                in_valid = 1'b1;
                in_first = (index == 0);
                in_last  = (index == 1023);
                in_bin   = store[round * 1024 + index][36:32];
                in_re    = store[round * 1024 + index][W+15:16];
                in_im    = store[round * 1024 + index][W-1:0];
                @(posedge clk);
                #1;
            end
            in_valid = 1'b0;
            in_first = 1'b0;
            in_last  = 1'b0;
            while (busy) @(posedge clk);
            #1;
            if (spectrum_norm !== controls[round][3:0]) begin
                $display("MISMATCH round %0d spectrum_norm %0d expected %0d", round, spectrum_norm,
                         controls[round][3:0]);
                errors = errors + 1;
            end
            product_start = 1'b1;
            @(posedge clk);
            #1 product_start = 1'b0;
            while (busy) @(posedge clk);
            #1;
        end

        // memory test through the read registers
        mbist_en = 1'b1;
        mbist_bm = {64{1'b1}};
        @(posedge clk);
        #1;
        mbist_men = 4'b0001;
        mbist_wen = 1'b1;
        mbist_addr = 9'd5;
        mbist_din = 64'h0123456789abcdef;
        @(posedge clk);
        #1;
        mbist_men = 4'b1000;
        mbist_addr = 9'd300;
        mbist_din = 64'hfedcba9876543210;
        @(posedge clk);
        #1;
        mbist_wen = 1'b0;
        mbist_ren = 1'b1;
        mbist_men = 4'b1001;
        mbist_addr = 9'd5;
        @(posedge clk);
        #1;
        mbist_men = 4'b1000;
        mbist_addr = 9'd300;
        @(posedge clk);
        #1;
        mbist_men = 4'b0000;
        mbist_ren = 1'b0;
        if (ms0_rdata !== 32'h89abcdef) begin
            $display("MISMATCH memory test read of ms0 gave %h", ms0_rdata);
            errors = errors + 1;
        end
        @(posedge clk);
        #1;
        if (ts1_rdata !== 64'hfedcba9876543210) begin
            $display("MISMATCH memory test read of ts1 gave %h", ts1_rdata);
            errors = errors + 1;
        end

        if (overflows == 0) begin
            $display("MISMATCH no product wrapped");
            errors = errors + 1;
        end
        if (errors == 0 && received == PRODUCTS) begin
            $display("PASS W=%0d products=%0d wrapped=%0d", W, received, overflows);
        end else begin
            $display("FAIL W=%0d errors=%0d products=%0d of %0d", W, errors, received, PRODUCTS);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL W=%0d watchdog", W);
        $finish;
    end

endmodule
