`timescale 1ns / 1ps

module tb_tile_loader;

    parameter W = 16;

    localparam CHECKED = 6;
    localparam BEATS = 8 * 128;
    localparam POINTS = 7 * 1024;
    localparam ABORT_BEATS = 20;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          map_valid = 1'b0;
    wire         map_ready;
    reg  [63:0]  map_data = 64'd0;
    reg          map_last = 1'b0;
    reg          tile_allow = 1'b0;
    reg          flush = 1'b0;
    wire         tile_start;
    wire         map_frame;
    wire         out_valid;
    wire         out_first;
    wire         out_last;
    wire [W-1:0] out_re;
    wire [W-1:0] out_im;

    reg  [72:0]  beats [0:BEATS-1];
    reg  [31:0]  points [0:POINTS-1];
    reg  [3:0]   full_rate [0:CHECKED-1];

    integer      errors = 0;
    integer      received = 0;
    integer      starts = 0;
    integer      frames = 0;
    integer      cycle = 0;
    integer      first_cycle = 0;
    integer      beat;
    integer      pause;
    integer      tiles_out = 0;
    reg          discard = 1'b0;
    reg          allow_before = 1'b0;
    reg          in_tile = 1'b0;
    integer      taken_in_tile = 0;

    always #4.1665 clk = ~clk;

    tile_loader #(
        .W (W)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .map_data   (map_data),
        .map_last   (map_last),
        .tile_allow (tile_allow),
        .flush      (flush),
        .tile_start (tile_start),
        .map_frame  (map_frame),
        .out_valid  (out_valid),
        .out_first  (out_first),
        .out_last   (out_last),
        .out_re     (out_re),
        .out_im     (out_im)
    );

    // sequencer: one tile at a time, the next allowed after the last point
    always @(posedge clk) begin
        cycle <= cycle + 1;
        allow_before <= tile_allow;
        if (tile_start) begin
            starts <= starts + 1;
            tile_allow <= 1'b0;
        end
        if (map_frame) begin
            frames <= frames + 1;
        end
        if (map_valid & map_ready) begin
            if (!in_tile && !allow_before) begin
                $display("MISMATCH beat taken without tile_allow at cycle %0d", cycle);
                errors = errors + 1;
            end
            taken_in_tile = (taken_in_tile + 1) % 128;
            in_tile <= (taken_in_tile != 0);
        end
        if (flush) begin
            in_tile <= 1'b0;
            taken_in_tile = 0;
            if (map_ready) begin
                $display("MISMATCH map_ready high during flush");
                errors = errors + 1;
            end
        end
    end

    // point checker
    always @(posedge clk) begin
        if (out_valid && !discard) begin
            if (received >= POINTS) begin
                $display("MISMATCH extra point");
                errors = errors + 1;
            end else begin
                if ({out_re, out_im} !== {points[received][W+15:16], points[received][W-1:0]}) begin
                    if (errors < 10) begin
                        $display("MISMATCH point %0d got %h %h expected %h %h", received, out_re, out_im,
                                 points[received][W+15:16], points[received][W-1:0]);
                    end
                    errors = errors + 1;
                end
                if (out_first !== (received % 1024 == 0) || out_last !== (received % 1024 == 1023)) begin
                    $display("MISMATCH first or last at point %0d", received);
                    errors = errors + 1;
                end
                if (received % 1024 == 0) begin
                    first_cycle = cycle;
                end
                if (received % 1024 == 1023) begin
                    if (tiles_out < CHECKED && full_rate[tiles_out] == 1 && cycle - first_cycle != 1023) begin
                        $display("MISMATCH tile %0d took %0d cycles at full rate", tiles_out, cycle - first_cycle + 1);
                        errors = errors + 1;
                    end
                    tiles_out = tiles_out + 1;
                end
            end
            received = received + 1;
        end
    end

    task send_beat;
        input integer index;
        begin
            pause = beats[index][72:65];
            repeat (pause) @(posedge clk);
            map_valid <= 1'b1;
            map_data  <= beats[index][63:0];
            map_last  <= beats[index][64];
            @(posedge clk);
            while (!map_ready) @(posedge clk);
            map_valid <= 1'b0;
        end
    endtask

    initial begin
        $readmemh("beats.hex", beats);
        $readmemh("points.hex", points);
        $readmemh("full_rate.hex", full_rate);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // the first beat is offered before the tile is allowed
        map_valid <= 1'b1;
        map_data  <= beats[0][63:0];
        map_last  <= 1'b0;
        repeat (20) @(posedge clk);
        if (starts != 0) begin
            $display("MISMATCH tile started without tile_allow");
            errors = errors + 1;
        end

        for (beat = 0; beat < CHECKED * 128; beat = beat + 1) begin
            if (beat % 128 == 0) begin
                while (tiles_out < beat / 128) @(posedge clk);
                tile_allow <= 1'b1;
            end
            send_beat(beat);
        end
        while (tiles_out < CHECKED) @(posedge clk);

        // cut a tile short with a flush
        discard <= 1'b1;
        tile_allow <= 1'b1;
        for (beat = CHECKED * 128; beat < CHECKED * 128 + ABORT_BEATS; beat = beat + 1) begin
            send_beat(beat);
        end
        flush <= 1'b1;
        repeat (3) @(posedge clk);
        flush <= 1'b0;
        @(posedge clk);
        if (map_ready) begin
            $display("MISMATCH map_ready high the cycle after flush");
            errors = errors + 1;
        end
        discard <= 1'b0;
        tile_allow <= 1'b1;
        for (beat = (CHECKED + 1) * 128; beat < BEATS; beat = beat + 1) begin
            send_beat(beat);
        end
        repeat (50) @(posedge clk);

        if (starts != CHECKED + 2) begin
            $display("MISMATCH %0d tile starts", starts);
            errors = errors + 1;
        end
        if (frames != 2) begin
            $display("MISMATCH %0d map_frame pulses, 2 expected", frames);
            errors = errors + 1;
        end
        if (errors == 0 && received == POINTS) begin
            $display("PASS W=%0d points=%0d", W, received);
        end else begin
            $display("FAIL W=%0d errors=%0d points=%0d of %0d", W, errors, received, POINTS);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL W=%0d watchdog", W);
        $finish;
    end

endmodule
