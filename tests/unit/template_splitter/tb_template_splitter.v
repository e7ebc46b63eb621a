`timescale 1ns / 1ps

module tb_template_splitter;

    parameter W = 16;

    localparam ROUNDS = 3;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_last = 1'b0;
    reg  [4:0]   in_bin = 5'd0;
    reg  [W-1:0] in_re = 0;
    reg  [W-1:0] in_im = 0;
    reg          store_start = 1'b0;
    reg          start = 1'b0;
    reg          flush = 1'b0;
    wire         done;
    wire [3:0]   template_norm;
    wire         split_active;
    wire [1:0]   split_ms_ren;
    wire [8:0]   split_ms_addr0;
    wire [8:0]   split_ms_addr1;
    wire [1:0]   split_ts_wen;
    wire [8:0]   split_ts_addr;
    wire [63:0]  split_ts_wdata;
    wire         busy;
    wire         out_valid;
    reg          mbist_en = 1'b0;
    reg  [3:0]   mbist_men = 4'd0;
    reg          mbist_ren = 1'b0;
    reg  [8:0]   mbist_addr = 9'd0;
    wire [31:0]  ms0_rdata;
    wire [31:0]  ms1_rdata;
    wire [63:0]  ts0_rdata;
    wire [63:0]  ts1_rdata;

    reg  [36:0]  store [0:ROUNDS*1024-1];
    reg  [63:0]  words [0:ROUNDS*1024-1];
    reg  [3:0]   norms [0:ROUNDS-1];

    integer      errors = 0;
    integer      round;
    integer      index;
    integer      checked = 0;
    integer      started_at = 0;
    integer      cycle = 0;
    integer      split_cycles = 0;

    always #4.1665 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    template_splitter #(
        .W (W)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .flush          (flush),
        .done           (done),
        .template_norm  (template_norm),
        .split_active   (split_active),
        .split_ms_ren   (split_ms_ren),
        .split_ms_addr0 (split_ms_addr0),
        .split_ms_addr1 (split_ms_addr1),
        .split_ts_wen   (split_ts_wen),
        .split_ts_addr  (split_ts_addr),
        .split_ts_wdata (split_ts_wdata),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata)
    );

    spectrum_multiplier #(
        .W (W)
    ) u_stores (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_last        (in_last),
        .in_bin         (in_bin),
        .in_re          (in_re),
        .in_im          (in_im),
        .store_start    (store_start),
        .store_mask     (1'b0),
        .product_start  (1'b0),
        .mask_shift     (8'd0),
        .template_shift (8'd0),
        .spectrum_norm  (),
        .busy           (busy),
        .out_valid      (out_valid),
        .out_first      (),
        .out_last       (),
        .out_re         (),
        .out_im         (),
        .out_overflow   (),
        .split_active   (split_active),
        .split_ms_ren   (split_ms_ren),
        .split_ms_addr0 (split_ms_addr0),
        .split_ms_addr1 (split_ms_addr1),
        .split_ts_wen   (split_ts_wen),
        .split_ts_addr  (split_ts_addr),
        .split_ts_wdata (split_ts_wdata),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men),
        .mbist_wen      (1'b0),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr),
        .mbist_din      (64'd0),
        .mbist_bm       (64'd0),
        .ms0_rdata      (ms0_rdata),
        .ms1_rdata      (ms1_rdata),
        .ts0_rdata      (ts0_rdata),
        .ts1_rdata      (ts1_rdata)
    );

    // read-back of the template store, compared two cycles after each read
    reg  [1:0]   check_valid = 2'd0;
    reg  [11:0]  check_index [0:1];

    always @(posedge clk) begin
        check_valid <= {check_valid[0], mbist_ren};
        check_index[0] <= round * 1024 + (mbist_men[3] ? 512 : 0) + mbist_addr;
        check_index[1] <= check_index[0];
        if (check_valid[1]) begin
            if ((check_index[1] % 1024 < 512 ? ts0_rdata : ts1_rdata) !== words[check_index[1]]) begin
                if (errors < 10) begin
                    $display("MISMATCH word %0d got %h expected %h", check_index[1],
                             check_index[1] % 1024 < 512 ? ts0_rdata : ts1_rdata, words[check_index[1]]);
                end
                errors = errors + 1;
            end
            checked = checked + 1;
        end
    end

    initial begin
        $readmemh("store.hex", store);
        $readmemh("words.hex", words);
        $readmemh("norms.hex", norms);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (round = 0; round < ROUNDS; round = round + 1) begin
            #1 store_start = 1'b1;
            @(posedge clk);
            #1 store_start = 1'b0;
            for (index = 0; index < 1024; index = index + 1) begin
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
            while (busy) @(posedge clk);

            // a flush in the middle of a split, then the whole split
            #1 start = 1'b1;
            @(posedge clk);
            #1 start = 1'b0;
            repeat (100) @(posedge clk);
            #1 flush = 1'b1;
            @(posedge clk);
            #1 flush = 1'b0;
            if (split_active) begin
                $display("MISMATCH split still active after flush");
                errors = errors + 1;
            end
            start = 1'b1;
            started_at = cycle;
            @(posedge clk);
            #1 start = 1'b0;
            while (!done) @(posedge clk);
            split_cycles = cycle - started_at;
            #1;
            if (template_norm !== norms[round]) begin
                $display("MISMATCH round %0d template_norm %0d expected %0d", round, template_norm, norms[round]);
                errors = errors + 1;
            end

            // memory test reads of both template macros
            mbist_en = 1'b1;
            repeat (2) @(posedge clk);
            #1;
            for (index = 0; index < 1024; index = index + 1) begin
                mbist_men  = (index < 512) ? 4'b0100 : 4'b1000;
                mbist_ren  = 1'b1;
                mbist_addr = index % 512;
                @(posedge clk);
                #1;
            end
            mbist_men = 4'd0;
            mbist_ren = 1'b0;
            repeat (4) @(posedge clk);
            #1 mbist_en = 1'b0;
            repeat (2) @(posedge clk);
        end

        if (errors == 0 && checked == ROUNDS * 1024) begin
            $display("PASS W=%0d words=%0d split_cycles=%0d", W, checked, split_cycles);
        end else begin
            $display("FAIL W=%0d errors=%0d words=%0d", W, errors, checked);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL W=%0d watchdog", W);
        $finish;
    end

endmodule
