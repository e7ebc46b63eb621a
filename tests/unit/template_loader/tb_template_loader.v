`timescale 1ns / 1ps

module tb_template_loader;

    parameter W = 16;

    localparam TEMPLATES = 6;
    localparam BEATS = TEMPLATES * 128;
    localparam POINTS = TEMPLATES * 1024;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          tpl_valid = 1'b0;
    wire         tpl_ready;
    reg  [31:0]  tpl_data = 32'd0;
    reg          tpl_last = 1'b0;
    reg          tpl_allow = 1'b0;
    reg          flush = 1'b0;
    reg  [8:0]   mask_min = 9'd0;
    wire         tpl_start;
    wire         tpl_done;
    wire [8:0]   mask_count;
    wire         tpl_refused;
    wire         tpl_frame;
    wire         out_valid;
    wire         out_first;
    wire         out_last;
    wire [W-1:0] out_re;
    wire [W-1:0] out_im;

    reg  [40:0]  beats [0:BEATS-1];
    reg  [31:0]  points [0:POINTS-1];
    reg  [19:0]  results [0:TEMPLATES-1];

    integer      errors = 0;
    integer      received = 0;
    integer      starts = 0;
    integer      frames = 0;
    integer      dones = 0;
    integer      cycle = 0;
    integer      first_cycle = 0;
    integer      flushed_at = 0;
    integer      arrays_out = 0;
    integer      beat;
    integer      pause;

    always #4.1665 clk = ~clk;

    template_loader #(
        .W (W)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tpl_valid   (tpl_valid),
        .tpl_ready   (tpl_ready),
        .tpl_data    (tpl_data),
        .tpl_last    (tpl_last),
        .tpl_allow   (tpl_allow),
        .flush       (flush),
        .mask_min    (mask_min),
        .tpl_start   (tpl_start),
        .tpl_done    (tpl_done),
        .mask_count  (mask_count),
        .tpl_refused (tpl_refused),
        .tpl_frame   (tpl_frame),
        .out_valid   (out_valid),
        .out_first   (out_first),
        .out_last    (out_last),
        .out_re      (out_re),
        .out_im      (out_im)
    );

    // sequencer: the next template is allowed as soon as the count is in
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (tpl_start) begin
            starts <= starts + 1;
            tpl_allow <= 1'b0;
            if (starts > arrays_out) begin
                $display("MISMATCH template %0d started before the previous array had left", starts);
                errors = errors + 1;
            end
        end
        if (tpl_frame) begin
            frames <= frames + 1;
        end
        if (tpl_done) begin
            if (mask_count !== results[dones][9:1] || tpl_refused !== results[dones][0]) begin
                $display("MISMATCH template %0d count %0d refused %0d, expected %0d %0d", dones, mask_count,
                         tpl_refused, results[dones][9:1], results[dones][0]);
                errors = errors + 1;
            end
            dones <= dones + 1;
            tpl_allow <= 1'b1;
        end
    end

    // point checker
    always @(posedge clk) begin
        if (out_valid) begin
            if (received >= POINTS) begin
                if (out_re !== {W{1'b0}} && out_re !== {{(W-10){1'b0}}, 10'd1} << (W - 10)) begin
                    $display("MISMATCH point of the flushed template");
                    errors = errors + 1;
                end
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
                    if (results[arrays_out][19] && cycle - first_cycle != 1023) begin
                        $display("MISMATCH template %0d took %0d cycles at full rate", arrays_out,
                                 cycle - first_cycle + 1);
                        errors = errors + 1;
                    end
                    arrays_out = arrays_out + 1;
                end
            end
            received = received + 1;
        end
    end

    task send_beat;
        input integer index;
        begin
            pause = beats[index][40:33];
            if (pause > 0) begin
                tpl_valid <= 1'b0;
                repeat (pause) @(posedge clk);
            end
            tpl_valid <= 1'b1;
            tpl_data  <= beats[index][31:0];
            tpl_last  <= beats[index][32];
            @(posedge clk);
            while (!tpl_ready) @(posedge clk);
        end
    endtask

    initial begin
        $readmemh("beats.hex", beats);
        $readmemh("points.hex", points);
        $readmemh("results.hex", results);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        tpl_allow <= 1'b1;
        for (beat = 0; beat < BEATS; beat = beat + 1) begin
            if (beat % 128 == 0) begin
                while (dones < beat / 128) @(posedge clk);
                mask_min <= results[beat / 128][18:10];
            end
            send_beat(beat);
        end
        tpl_valid <= 1'b0;
        while (arrays_out < TEMPLATES && cycle < 100000) @(posedge clk);

        // a flush in mid-template drops it and closes the port
        tpl_valid <= 1'b1;
        tpl_data  <= 32'h80018001;
        tpl_last  <= 1'b0;
        repeat (30) @(posedge clk);
        flush <= 1'b1;
        @(posedge clk);
        tpl_valid <= 1'b0;
        @(posedge clk);
        #1 flushed_at = received;
        if (tpl_ready) begin
            $display("MISMATCH tpl_ready high during flush");
            errors = errors + 1;
        end
        flush <= 1'b0;
        repeat (2000) @(posedge clk);
        if (flushed_at == POINTS || received != flushed_at) begin
            $display("MISMATCH %0d points before and %0d after the flush", flushed_at - POINTS,
                     received - flushed_at);
            errors = errors + 1;
        end

        if (starts != TEMPLATES + 1) begin
            $display("MISMATCH %0d template starts", starts);
            errors = errors + 1;
        end
        if (dones != TEMPLATES) begin
            $display("MISMATCH %0d template counts", dones);
            errors = errors + 1;
        end
        if (frames != 1) begin
            $display("MISMATCH %0d tpl_frame pulses, 1 expected", frames);
            errors = errors + 1;
        end
        if (errors == 0) begin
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
