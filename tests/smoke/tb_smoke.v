`timescale 1ns / 1ps

module tb_smoke;

    localparam TILES = 2;

    reg         clk_core = 1'b0;
    reg         clk_ctrl = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ctrl_n = 1'b0;

    reg         map_valid = 1'b0;
    wire        map_ready;
    reg  [63:0] map_data = 64'd0;
    reg         map_last = 1'b0;
    reg         tpl_valid = 1'b0;
    wire        tpl_ready;
    reg  [31:0] tpl_data = 32'd0;
    reg         tpl_last = 1'b0;
    wire        res_valid;
    reg         res_ready = 1'b1;
    wire [63:0] res_data;
    wire        res_last;

    reg         reg_req = 1'b0;
    wire        reg_ack;
    reg         reg_write = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire [63:0] bist_dout;
    wire [7:0]  scan_out;

    integer     errors = 0;
    integer     corrupt = 0;
    integer     cycle = 0;
    integer     tile;
    integer     beat;
    integer     pixel;
    integer     first_beat [0:TILES-1];
    integer     last_beat [0:TILES-1];
    integer     record_end [0:TILES-1];
    integer     records = 0;
    integer     region_records = 0;
    integer     record_beat = 0;
    integer     interval;
    integer     latency;
    integer     latency_max = 0;
    reg  [31:0] value;
    reg  [63:0] record_first;

    always #4.1665 clk_core = ~clk_core;
    always #10.0 clk_ctrl = ~clk_ctrl;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    fncc #(
        .FFT_WIDTH (16)
    ) dut (
        .clk_core   (clk_core),
        .clk_ctrl   (clk_ctrl),
        .rst_core_n (rst_core_n),
        .rst_ctrl_n (rst_ctrl_n),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .map_data   (map_data),
        .map_last   (map_last),
        .tpl_valid  (tpl_valid),
        .tpl_ready  (tpl_ready),
        .tpl_data   (tpl_data),
        .tpl_last   (tpl_last),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_last   (res_last),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .bist_en    (1'b0),
        .bist_sel   (4'd0),
        .bist_addr  (9'd0),
        .bist_din   (64'd0),
        .bist_bm    (64'd0),
        .bist_men   (1'b0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_dout  (bist_dout),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    task access;
        input        write;
        input [5:0]  addr;
        input [31:0] data;
        begin
            @(posedge clk_ctrl);
            reg_write <= write;
            reg_addr  <= addr;
            reg_wdata <= data;
            reg_req   <= 1'b1;
            @(posedge clk_ctrl);
            while (!reg_ack) @(posedge clk_ctrl);
            value = reg_rdata;
            reg_req <= 1'b0;
            @(posedge clk_ctrl);
            while (reg_ack) @(posedge clk_ctrl);
        end
    endtask

    // a zero-mean checkerboard under a full mask
    function [15:0] template_pixel;
        input integer index;
        begin
            template_pixel = (((index % 16) + (index / 16)) % 2) ? {7'b1000000, 9'd60} : {7'b1000000, -9'sd60};
        end
    endfunction

    // map pixels with the template pattern at offset (5, 9) of the first tile
    function [7:0] map_pixel;
        input integer tile_number;
        input integer index;
        integer x;
        integer y;
        begin
            x = index % 32 + 16 * tile_number;
            y = index / 32;
            map_pixel = 100 + ((x * 37 + y * 91) % 23);
            if (x >= 5 && x < 21 && y >= 9 && y < 25) begin
                map_pixel = (((x - 5) + (y - 9)) % 2) ? 190 : 70;
            end
        end
    endfunction

    // records
    always @(posedge clk_core) begin
        if (res_valid && res_ready) begin
            if (record_beat == 0) begin
                record_first = res_data;
            end
            record_beat = record_beat + 1;
            if (res_last) begin
                if (record_first[63:60] == 4'h1) begin
                    if (record_beat != 2) begin
                        errors = errors + 1;
                        $display("FAIL tile record of %0d beats", record_beat);
                    end
                    if (records < TILES) begin
                        record_end[records] = cycle;
                        $display("tile record %0d: tile_x %0d tile_y %0d region %0d flags %b dy %0d dx %0d at cycle %0d",
                                 records, record_first[44:40], record_first[49:45], record_first[39:32],
                                 record_first[59:56], record_first[31:28], record_first[27:24], cycle);
                        if (record_first[44:40] != records || record_first[49:45] != 0 || record_first[39:32] != 0) begin
                            errors = errors + 1;
                            $display("FAIL tile record %0d has the wrong place", records);
                        end
                        if (records == 0 && (record_first[31:28] != 9 || record_first[27:24] != 5)) begin
                            errors = errors + 1;
                            $display("FAIL the template copy at dy 9, dx 5 of tile 0 was not found");
                        end
                    end
                    records = records + 1;
                end else if (record_first[63:60] == 4'h2) begin
                    if (record_beat != 9 || record_first[15:0] != TILES) begin
                        errors = errors + 1;
                        $display("FAIL region record of %0d beats for %0d tiles", record_beat, record_first[15:0]);
                    end
                    $display("region record: %0d peaks at cycle %0d", record_first[58:56], cycle);
                    region_records = region_records + 1;
                end else begin
                    errors = errors + 1;
                    $display("FAIL record of kind %h", record_first[63:60]);
                end
                record_beat = 0;
            end
        end
    end

    // watchdog
    always @(posedge clk_core) begin
        if (cycle > 40000) begin
            $display("FAIL timeout with %0d tile records and %0d region records", records, region_records);
            $finish;
        end
    end

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        #50;
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;

        // a region of two tiles in a row
        access(1'b1, 6'h01, 32'h00000102);
        access(1'b0, 6'h00, 32'd0);
        if (value !== 32'h464E4301) begin
            errors = errors + 1;
            $display("FAIL ID %h", value);
        end

        // template at full rate
        @(posedge clk_core);
        for (beat = 0; beat < 128; beat = beat + 1) begin
            tpl_valid <= 1'b1;
            tpl_data  <= {template_pixel(2 * beat + 1), template_pixel(2 * beat)};
            tpl_last  <= (beat == 127);
            @(posedge clk_core);
            while (!tpl_ready) @(posedge clk_core);
        end
        tpl_valid <= 1'b0;
        tpl_last  <= 1'b0;

        // tiles at full rate
        for (tile = 0; tile < TILES; tile = tile + 1) begin
            for (beat = 0; beat < 128; beat = beat + 1) begin
                map_valid <= 1'b1;
                for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
                    map_data[8 * pixel +: 8] <= map_pixel(tile, 8 * beat + pixel);
                end
                map_last <= (beat == 127);
                @(posedge clk_core);
                while (!map_ready) @(posedge clk_core);
                if (beat == 0) begin
                    first_beat[tile] = cycle;
                end
                if (beat == 127) begin
                    last_beat[tile] = cycle;
                end
            end
        end
        map_valid <= 1'b0;
        map_last  <= 1'b0;

        while (region_records == 0) @(posedge clk_core);
        repeat (20) @(posedge clk_core);

        // figures of the plan
        interval = first_beat[1] - first_beat[0];
        for (tile = 0; tile < TILES; tile = tile + 1) begin
            latency = record_end[tile] - last_beat[tile];
            if (latency > latency_max) begin
                latency_max = latency;
            end
        end
        if (corrupt) begin
            interval = 5000;
        end
        $display("smoke tile_interval_cycles %0d", interval);
        $display("smoke peak_latency_cycles %0d", latency_max);
        if (interval < 3000 || interval > 4400) begin
            errors = errors + 1;
            $display("FAIL tile interval %0d outside 3,000 to 4,400", interval);
        end
        if (latency_max < 1500 || latency_max > 6000) begin
            errors = errors + 1;
            $display("FAIL peak latency %0d outside 1,500 to 6,000", latency_max);
        end
        if (records != TILES || region_records != 1) begin
            errors = errors + 1;
            $display("FAIL %0d tile records and %0d region records", records, region_records);
        end

        access(1'b0, 6'h05, 32'd0);
        $display("ERROR register %h", value);
        access(1'b0, 6'h04, 32'd0);
        $display("STATUS register %h", value);

        if (errors == 0) begin
            $display("PASS smoke");
        end else begin
            $display("FAIL smoke, %0d errors", errors);
        end
        $finish;
    end

endmodule
