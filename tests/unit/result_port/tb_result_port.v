`timescale 1ns / 1ps

module tb_result_port;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    wire        res_valid;
    reg         res_ready = 1'b0;
    wire [63:0] res_data;
    wire        res_last;
    reg         tile_valid = 1'b0;
    reg  [63:0] tile_beat0 = 64'd0;
    reg  [63:0] tile_beat1 = 64'd0;
    reg         region_valid = 1'b0;
    wire [3:0]  region_sel;
    wire [63:0] region_beat;
    wire [1:0]  free_entries;
    wire        waiting;
    wire        region_taken;

    integer     errors = 0;
    integer     corrupt = 0;
    integer     seed = 3;
    integer     sent = 0;
    integer     taken = 0;
    integer     beat_count = 0;
    integer     index;
    integer     cycle_count = 0;
    reg  [63:0] expected [0:63];
    reg  [63:0] want;

    always #4.1665 clk = ~clk;

    result_port dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last),
        .tile_valid   (tile_valid),
        .tile_beat0   (tile_beat0),
        .tile_beat1   (tile_beat1),
        .region_valid (region_valid),
        .region_sel   (region_sel),
        .region_beat  (region_beat),
        .free_entries (free_entries),
        .waiting      (waiting),
        .region_taken (region_taken)
    );

    assign region_beat = (region_sel == 4'd0) ? {4'h2, 60'h0000_00AB_0000_0006} : {4'h3, 56'd0, region_sel, 4'd0};

    function [63:0] beat0_of;
        input integer tile;
        begin
            beat0_of = {4'h1, 4'b1010, 6'd0, 5'd1, tile[4:0], 8'hAB, tile[7:0], 16'hF0F0, 8'd0};
        end
    endfunction

    function [63:0] beat1_of;
        input integer tile;
        begin
            beat1_of = {4'h1, 12'd0, tile[15:0], 32'h7FFF_8001};
        end
    endfunction

    task hand_tile;
        input integer tile;
        begin
            @(posedge clk);
            while (free_entries == 2'd0) @(posedge clk);
            tile_valid <= 1'b1;
            tile_beat0 <= beat0_of(tile);
            tile_beat1 <= beat1_of(tile);
            expected[sent]     = beat0_of(tile);
            expected[sent + 1] = beat1_of(tile);
            sent = sent + 2;
            @(posedge clk);
            tile_valid <= 1'b0;
        end
    endtask

    // random back-pressure, beats checked in order
    always @(posedge clk) begin
        res_ready <= (cycle_count > 20) && (($random(seed) & 3) != 0);
        cycle_count = cycle_count + 1;
        if (region_taken) begin
            taken = taken + 1;
        end
        if (res_valid && res_ready) begin
            want = expected[beat_count];
            if (corrupt == 1 && beat_count == 3) begin
                want = want ^ 64'd1;
                corrupt = 2;
            end
            if (res_data !== want) begin
                errors = errors + 1;
                $display("FAIL beat %0d: got %h, expected %h", beat_count, res_data, want);
            end
            if (res_last !== (beat_count == 1 || beat_count == 3 || beat_count == 5 || beat_count == 14)) begin
                errors = errors + 1;
                $display("FAIL res_last on beat %0d", beat_count);
            end
            beat_count = beat_count + 1;
        end
    end

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        #30;
        rst_n = 1'b1;
        if (res_valid !== 1'b0) begin
            errors = errors + 1;
        end
        @(posedge clk);
        if (free_entries != 2) begin
            errors = errors + 1;
            $display("FAIL free entries after reset");
        end

        hand_tile(17);
        hand_tile(18);
        @(posedge clk);
        hand_tile(19);
        region_valid <= 1'b1;
        expected[sent] = {4'h2, 60'h0000_00AB_0000_0006};
        for (index = 1; index < 9; index = index + 1) begin
            expected[sent + index] = {4'h3, 56'd0, index[3:0], 4'd0};
        end
        sent = sent + 9;
        @(posedge clk);
        region_valid <= 1'b0;

        repeat (200) @(posedge clk);
        if (beat_count != sent) begin
            errors = errors + 1;
            $display("FAIL %0d beats sent, expected %0d", beat_count, sent);
        end
        if (taken != 1 || waiting || free_entries != 2) begin
            errors = errors + 1;
            $display("FAIL region_taken %0d, waiting %0d, free %0d", taken, waiting, free_entries);
        end

        if (errors == 0) begin
            $display("PASS result_port");
        end else begin
            $display("FAIL result_port, %0d errors", errors);
        end
        $finish;
    end

endmodule
