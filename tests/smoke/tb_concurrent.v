`timescale 1ns / 1ps

module tb_concurrent;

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

    reg         bist_en = 1'b0;
    reg  [3:0]  bist_sel = 4'd0;
    reg  [8:0]  bist_addr = 9'd0;
    reg  [63:0] bist_din = 64'd0;
    reg  [63:0] bist_bm = 64'd0;
    reg         bist_men = 1'b0;
    reg         bist_wen = 1'b0;
    reg         bist_ren = 1'b0;
    wire [63:0] bist_dout;
    wire [7:0]  scan_out;

    integer     errors = 0;
    integer     corrupt = 0;
    integer     cycle = 0;
    integer     tpl_beat;
    integer     map_beat;
    integer     pixel;
    integer     tpl_first_cycle;
    reg  [31:0] value;

    // records seen on res_
    integer     record_count = 0;
    integer     record_beat = 0;
    reg  [63:0] record_first;
    reg  [3:0]  record_kind [0:63];
    reg  [7:0]  record_region [0:63];
    reg  [4:0]  record_tile_x [0:63];
    reg  [15:0] record_tiles [0:63];
    integer     record_cycle [0:63];
    integer     seen;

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
        .bist_en    (bist_en),
        .bist_sel   (bist_sel),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_dout  (bist_dout),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    task fail;
        input [511:0] message;
        begin
            errors = errors + 1;
            $display("FAIL %0s at cycle %0d", message, cycle);
        end
    endtask

    // no port accepts a transfer while its logic is in reset
    always @(posedge clk_core) begin
        if (!rst_core_n && (map_ready || tpl_ready || res_valid)) begin
            fail("core port ready or valid during core reset");
        end
    end

    always @(posedge clk_ctrl) begin
        if (!rst_ctrl_n && reg_ack) begin
            fail("reg_ack during control reset");
        end
    end

    always @(posedge clk_core) begin
        if (res_valid && res_ready) begin
            if (record_beat == 0) begin
                record_first = res_data;
            end
            record_beat = record_beat + 1;
            if (res_last) begin
                record_kind[record_count]   = record_first[63:60];
                record_region[record_count] = record_first[39:32];
                record_tile_x[record_count] = record_first[44:40];
                record_tiles[record_count]  = record_first[15:0];
                record_cycle[record_count]  = cycle;
                if ((record_first[63:60] == 4'h1 && record_beat != 2) || (record_first[63:60] == 4'h2 && record_beat != 9)) begin
                    fail("record of the wrong length");
                end
                $display("record %0d: kind %0d region %0d tile_x %0d tiles %0d at cycle %0d", record_count,
                         record_first[63:60], record_first[39:32], record_first[44:40], record_first[15:0], cycle);
                record_count = record_count + 1;
                record_beat = 0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (cycle > 120000) begin
            $display("FAIL timeout after %0d records", record_count);
            $finish;
        end
    end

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

    task expect_register;
        input [5:0]   addr;
        input [31:0]  mask;
        input [31:0]  want;
        input [255:0] name;
        begin
            access(1'b0, addr, 32'd0);
            if (corrupt == 1) begin
                want = want ^ 32'd1;
                mask = mask | 32'd1;
                corrupt = 2;
            end
            if ((value & mask) !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: register %h reads %h, expected %h under %h", name, addr, value, want, mask);
            end
        end
    endtask

    function [15:0] template_pixel;
        input integer index;
        begin
            template_pixel = (((index % 16) + (index / 16)) % 2) ? {7'b1000000, 9'd60} : {7'b1000000, -9'sd60};
        end
    endfunction

    task send_template;
        begin
            @(posedge clk_core);
            for (tpl_beat = 0; tpl_beat < 128; tpl_beat = tpl_beat + 1) begin
                tpl_valid <= 1'b1;
                tpl_data  <= {template_pixel(2 * tpl_beat + 1), template_pixel(2 * tpl_beat)};
                tpl_last  <= (tpl_beat == 127);
                @(posedge clk_core);
                while (!tpl_ready) @(posedge clk_core);
                if (tpl_beat == 0) begin
                    tpl_first_cycle = cycle;
                end
            end
            tpl_valid <= 1'b0;
            tpl_last  <= 1'b0;
        end
    endtask

    task send_tile;
        input integer map_beats;
        begin
            @(posedge clk_core);
            for (map_beat = 0; map_beat < map_beats; map_beat = map_beat + 1) begin
                map_valid <= 1'b1;
                for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
                    map_data[8 * pixel +: 8] <= 100 + ((map_beat * 8 + pixel) * 37) % 29;
                end
                map_last <= (map_beat == 127);
                @(posedge clk_core);
                while (!map_ready) @(posedge clk_core);
            end
            map_valid <= 1'b0;
            map_last  <= 1'b0;
        end
    endtask

    task wait_records;
        input integer count;
        begin
            while (record_count < count) @(posedge clk_core);
        end
    endtask

    task bist_access;
        input       write;
        input [3:0] select;
        input [8:0] address;
        input [63:0] data;
        begin
            @(posedge clk_core);
            bist_men  <= 1'b1;
            bist_wen  <= write;
            bist_ren  <= ~write;
            bist_sel  <= select;
            bist_addr <= address;
            bist_din  <= data;
            bist_bm   <= 64'hFFFF_FFFF_FFFF_FFFF;
            @(posedge clk_core);
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end
    endtask

    integer mark;

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        #50;
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;

        // a register write during a search changes only later regions
        access(1'b1, 6'h01, 32'h00000102);
        send_template;
        access(1'b1, 6'h01, 32'h00000101);
        send_tile(128);

        // a template offered while tiles are in flight waits for the region record
        fork
            send_tile(128);
            begin
                repeat (200) @(posedge clk_core);
                send_template;
            end
        join
        if (record_count < 3) begin
            fail("second template accepted before the region record left");
        end else if (tpl_first_cycle <= record_cycle[2]) begin
            fail("second template accepted before the region record was taken");
        end
        if (record_kind[2] != 2 || record_tiles[2] != 2 || record_region[2] != 0) begin
            fail("first region did not keep its working copy of REGION");
        end
        send_tile(128);
        wait_records(5);
        if (record_kind[3] != 1 || record_region[3] != 1 || record_kind[4] != 2 || record_tiles[4] != 1) begin
            fail("second region did not take the new REGION");
        end

        // memory test in mid-tile, with records held in the queue
        access(1'b1, 6'h01, 32'h00000102);
        repeat (120) @(posedge clk_core);
        send_template;
        res_ready <= 1'b0;
        send_tile(128);
        send_tile(64);
        repeat (2000) @(posedge clk_core);
        if (res_valid !== 1'b1) begin
            fail("first tile record of the third region is not waiting");
        end
        bist_en <= 1'b1;
        repeat (9) @(posedge clk_core);
        bist_access(1'b1, 4'd7, 9'd33, 64'h0123_4567_89AB_CDEF);
        bist_access(1'b0, 4'd7, 9'd33, 64'd0);
        repeat (3) @(posedge clk_core);
        #1;
        if (bist_dout !== 64'h0123_4567_89AB_CDEF) begin
            fail("memory test read-back");
        end
        if (map_ready || tpl_ready) begin
            fail("map_ready or tpl_ready high in memory test");
        end
        repeat (200) @(posedge clk_core);
        expect_register(6'h04, 32'h00000013, 32'h00000010, "STATUS in memory test");
        @(posedge clk_core);
        bist_en <= 1'b0;
        repeat (20) @(posedge clk_core);
        mark = record_count;
        res_ready <= 1'b1;
        repeat (100) @(posedge clk_core);
        if (record_count != mark + 1 || record_kind[mark] != 1 || record_region[mark] != 2) begin
            fail("queued record lost or abandoned tile sent after memory test");
        end
        expect_register(6'h04, 32'h00000013, 32'h00000000, "STATUS after memory test");

        // a core reset alone in mid-tile, then a template in the first cycle after it
        access(1'b1, 6'h01, 32'h00000101);
        repeat (120) @(posedge clk_core);
        send_template;
        send_tile(128);
        repeat (1000) @(posedge clk_core);
        mark = record_count;
        rst_core_n <= 1'b0;
        repeat (3) @(posedge clk_core);
        rst_core_n <= 1'b1;
        send_template;
        send_tile(128);
        wait_records(mark + 2);
        if (record_region[mark] != 0 || record_kind[mark] != 1 || record_kind[mark + 1] != 2) begin
            fail("region number did not restart after the core reset");
        end
        expect_register(6'h01, 32'hFFFFFFFF, 32'h00000101, "REGION kept over the core reset");

        // a control reset alone during a tile, then an access in the first cycle after it
        send_template;
        send_tile(128);
        repeat (500) @(posedge clk_core);
        mark = record_count;
        @(posedge clk_ctrl);
        rst_ctrl_n <= 1'b0;
        @(posedge clk_ctrl);
        rst_ctrl_n <= 1'b1;
        reg_write  <= 1'b0;
        reg_addr   <= 6'h01;
        reg_req    <= 1'b1;
        @(posedge clk_ctrl);
        while (!reg_ack) @(posedge clk_ctrl);
        value = reg_rdata;
        reg_req <= 1'b0;
        @(posedge clk_ctrl);
        while (reg_ack) @(posedge clk_ctrl);
        if (value !== 32'h00002020) begin
            fail("REGION did not return to its reset value");
        end
        wait_records(mark + 2);
        if (record_kind[mark] != 1 || record_region[mark] != 1 || record_tiles[mark + 1] != 1) begin
            fail("region lost over the control reset");
        end
        repeat (200) @(posedge clk_core);
        expect_register(6'h04, 32'h0000000B, 32'h00000008, "STATUS after the control reset");

        // back-pressure on res_ stops tiles at the map port
        access(1'b1, 6'h01, 32'h00000104);
        repeat (120) @(posedge clk_core);
        send_template;
        res_ready <= 1'b0;
        mark = record_count;
        fork
            begin
                send_tile(128);
                send_tile(128);
                send_tile(128);
                send_tile(128);
            end
            begin
                repeat (14000) @(posedge clk_core);
                if (map_ready) begin
                    fail("map_ready high with the result queue full");
                end
                expect_register(6'h06, 32'h000007FF, 32'h00000002, "TILES with res_ready held low");
                res_ready <= 1'b1;
            end
        join
        wait_records(mark + 5);
        if (record_tile_x[mark] != 0 || record_tile_x[mark + 1] != 1 || record_tile_x[mark + 2] != 2
            || record_tile_x[mark + 3] != 3 || record_kind[mark + 4] != 2 || record_tiles[mark + 4] != 4) begin
            fail("records lost or out of order after back-pressure");
        end

        if (errors == 0) begin
            $display("PASS concurrent");
        end else begin
            $display("FAIL concurrent, %0d errors", errors);
        end
        $finish;
    end

endmodule
