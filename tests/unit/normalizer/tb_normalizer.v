`timescale 1ns / 1ps

module tb_normalizer;

    parameter W = 16;

    localparam ROUNDS = 5;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg          in_first = 1'b0;
    reg          in_last = 1'b0;
    reg  [4:0]   in_bin = 5'd0;
    reg  [W-1:0] in_re = 0;
    reg  [W-1:0] in_im = 0;
    reg          mask_start = 1'b0;
    reg          template_start = 1'b0;
    reg  [8:0]   mask_count = 9'd0;
    reg          flush = 1'b0;
    wire         busy;
    wire         pick_valid;
    wire         pick_first;
    wire         pick_last;
    wire [3:0]   pick_dy;
    wire [3:0]   pick_dx;
    wire [15:0]  pick_c;
    wire [15:0]  pick_energy;
    reg          read_en = 1'b0;
    reg  [7:0]   read_addr = 8'd0;
    wire [31:0]  en_rdata;

    reg  [38:0]  streams [0:ROUNDS*1024-1];
    reg  [39:0]  picks [0:ROUNDS*256-1];
    reg  [31:0]  words [0:ROUNDS*256-1];
    reg  [8:0]   counts [0:ROUNDS-1];

    integer      errors = 0;
    integer      received = 0;
    integer      checked = 0;
    integer      round;
    integer      pass;
    integer      index;
    integer      pause;
    reg          pick_before = 1'b0;

    always #4.1665 clk = ~clk;

    normalizer #(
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
        .mask_start     (mask_start),
        .template_start (template_start),
        .mask_count     (mask_count),
        .flush          (flush),
        .busy           (busy),
        .pick_valid     (pick_valid),
        .pick_first     (pick_first),
        .pick_last      (pick_last),
        .pick_dy        (pick_dy),
        .pick_dx        (pick_dx),
        .pick_c         (pick_c),
        .pick_energy    (pick_energy),
        .read_en        (read_en),
        .read_addr      (read_addr),
        .mbist_en       (1'b0),
        .mbist_men      (1'b0),
        .mbist_wen      (1'b0),
        .mbist_ren      (1'b0),
        .mbist_addr     (8'd0),
        .mbist_din      (32'd0),
        .mbist_bm       (32'd0),
        .en_rdata       (en_rdata)
    );

    // offsets to the picker
    always @(posedge clk) begin
        pick_before <= pick_valid;
        if (pick_valid) begin
            if (pick_before) begin
                $display("MISMATCH offsets in consecutive cycles");
                errors = errors + 1;
            end
            if (received >= ROUNDS * 256) begin
                $display("MISMATCH extra offset");
                errors = errors + 1;
            end else begin
                if ({pick_dy, pick_dx, pick_c, pick_energy} !== picks[received]) begin
                    if (errors < 10) begin
                        $display("MISMATCH offset %0d got %h %h %h %h expected %h", received, pick_dy, pick_dx,
                                 pick_c, pick_energy, picks[received]);
                    end
                    errors = errors + 1;
                end
                if (pick_first !== (received % 256 == 0) || pick_last !== (received % 256 == 255)) begin
                    $display("MISMATCH first or last at offset %0d", received);
                    errors = errors + 1;
                end
            end
            received = received + 1;
        end
    end

    // picker read port, compared two cycles after each read
    reg  [1:0]   read_valid = 2'd0;
    reg  [10:0]  read_index [0:1];

    always @(posedge clk) begin
        read_valid <= {read_valid[0], read_en};
        read_index[0] <= round * 256 + read_addr;
        read_index[1] <= read_index[0];
        if (read_valid[1]) begin
            if (en_rdata !== words[read_index[1]]) begin
                if (errors < 10) begin
                    $display("MISMATCH word %0d got %h expected %h", read_index[1], en_rdata, words[read_index[1]]);
                end
                errors = errors + 1;
            end
            checked = checked + 1;
        end
    end

    initial begin
        $readmemh("streams.hex", streams);
        $readmemh("picks.hex", picks);
        $readmemh("words.hex", words);
        $readmemh("counts.hex", counts);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (round = 0; round < ROUNDS; round = round + 1) begin
            #1 mask_count = counts[round];
            for (pass = 0; pass < 2; pass = pass + 1) begin
                mask_start = (pass == 0);
                template_start = (pass == 1);
                @(posedge clk);
                #1;
                mask_start = 1'b0;
                template_start = 1'b0;

                // a stray point before the pass must be ignored
                in_valid = 1'b1;
                in_bin = 5'd3;
                in_re = {W{1'b1}};
                @(posedge clk);
                #1;
                in_valid = 1'b0;
                repeat (5) @(posedge clk);
                #1;
                for (index = 0; index < 512; index = index + 1) begin
                    pause = streams[round * 1024 + pass * 512 + index][38:37];
                    in_valid = 1'b0;
                    repeat (pause) @(posedge clk);
                    #1;
                    in_valid = 1'b1;
                    in_first = (index == 0);
                    in_last  = (index == 511);
                    in_bin   = streams[round * 1024 + pass * 512 + index][36:32];
                    in_re    = streams[round * 1024 + pass * 512 + index][W+15:16];
                    in_im    = streams[round * 1024 + pass * 512 + index][W-1:0];
                    @(posedge clk);
                    #1;
                end
                in_valid = 1'b0;
                in_first = 1'b0;
                in_last = 1'b0;
                while (busy) @(posedge clk);
                #1;
            end

            // every word through the picker's read port
            for (index = 0; index < 256; index = index + 1) begin
                read_en = 1'b1;
                read_addr = index;
                @(posedge clk);
                #1;
            end
            read_en = 1'b0;
            repeat (4) @(posedge clk);
            #1;
        end

        if (errors == 0 && received == ROUNDS * 256 && checked == ROUNDS * 256) begin
            $display("PASS W=%0d offsets=%0d words=%0d", W, received, checked);
        end else begin
            $display("FAIL W=%0d errors=%0d offsets=%0d words=%0d", W, errors, received, checked);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL W=%0d watchdog", W);
        $finish;
    end

endmodule
