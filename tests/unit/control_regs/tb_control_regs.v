`timescale 1ns / 1ps

module tb_control_regs;

    reg         clk_ctrl = 1'b0;
    reg         clk_core = 1'b0;
    reg         ctrl_rst_n = 1'b0;
    reg         core_rst_n = 1'b0;

    reg         reg_req = 1'b0;
    wire        reg_ack;
    reg         reg_write = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;

    wire [5:0]  cfg_width;
    wire [5:0]  cfg_height;
    wire [31:0] cfg_floor;
    wire [8:0]  cfg_mask_min;
    wire        cfg_done;

    reg         tpl_valid = 1'b0;
    reg         region_active = 1'b0;
    reg         busy = 1'b0;
    reg         bist_active = 1'b0;
    reg  [10:0] tiles = 11'd0;
    reg  [3:0]  events = 4'd0;

    integer     errors = 0;
    integer     corrupt = 0;
    reg  [31:0] value;
    integer     phase;

    always #10.0 clk_ctrl = ~clk_ctrl;
    always #4.1665 clk_core = ~clk_core;

    wire        ctrl_rst_core_n;
    wire        core_rst_ctrl_n;

    reset_sync u_ctrl_reset_core (
        .clk       (clk_core),
        .rst_in_n  (ctrl_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_core_n)
    );

    reset_sync u_core_reset_ctrl (
        .clk       (clk_ctrl),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_ctrl_n)
    );

    control_regs dut (
        .clk_ctrl          (clk_ctrl),
        .ctrl_rst_n        (ctrl_rst_n),
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .ctrl_rst_core_n   (ctrl_rst_core_n),
        .core_rst_ctrl_n   (core_rst_ctrl_n),
        .reg_req           (reg_req),
        .reg_ack           (reg_ack),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_floor         (cfg_floor),
        .cfg_mask_min      (cfg_mask_min),
        .cfg_done          (cfg_done),
        .tpl_valid         (tpl_valid),
        .region_active     (region_active),
        .busy              (busy),
        .bist_active       (bist_active),
        .tiles             (tiles),
        .tpl_refused_event (events[0]),
        .map_frame_event   (events[1]),
        .tpl_frame_event   (events[2]),
        .overflow_event    (events[3])
    );

    task check;
        input [255:0] name;
        input [31:0]  got;
        input [31:0]  want;
        begin
            if (corrupt == 1) begin
                corrupt = 2;
                want = want ^ 32'd1;
            end
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: got %h, expected %h at %0t", name, got, want, $time);
            end
        end
    endtask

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

    task read_check;
        input [255:0] name;
        input [5:0]   addr;
        input [31:0]  want;
        begin
            access(1'b0, addr, 32'd0);
            check(name, value, want);
        end
    endtask

    task wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_core);
        end
    endtask

    task wait_ctrl;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_ctrl);
        end
    endtask

    // no port may acknowledge while its domain is in reset
    always @(posedge clk_ctrl) begin
        if (!ctrl_rst_n && reg_ack) begin
            errors = errors + 1;
            $display("FAIL reg_ack high in control reset at %0t", $time);
        end
    end

    // the core copy of FLOOR must only ever hold a value that was written
    always @(posedge clk_core) begin
        if (core_rst_n && cfg_floor !== 32'h00000100 && cfg_floor !== 32'h00ABCDEF && cfg_floor !== 32'h00001234) begin
            errors = errors + 1;
            $display("FAIL core FLOOR copy %h at %0t", cfg_floor, $time);
        end
    end

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end

        // reset values
        #95;
        ctrl_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_ctrl(60);
        read_check("ID", 6'h00, 32'h464E4301);
        read_check("REGION reset", 6'h01, 32'h00002020);
        read_check("FLOOR reset", 6'h02, 32'h00000100);
        read_check("MASK_MIN reset", 6'h03, 32'h00000020);
        read_check("ERROR reset", 6'h05, 32'h00000000);
        read_check("unlisted", 6'h3F, 32'h00000000);
        read_check("STATUS config_done", 6'h04, 32'h00000008);
        check("cfg_done", cfg_done, 1'b1);

        // writes, clamping and the core copy
        access(1'b1, 6'h01, 32'h00000000);
        read_check("REGION zero", 6'h01, 32'h00000101);
        access(1'b1, 6'h01, 32'h00002805);
        read_check("REGION clamp", 6'h01, 32'h00002005);
        access(1'b1, 6'h02, 32'h00ABCDEF);
        access(1'b1, 6'h03, 32'h000001FF);
        access(1'b1, 6'h3A, 32'hFFFFFFFF);
        wait_ctrl(30);
        check("core width", cfg_width, 6'd5);
        check("core height", cfg_height, 6'd32);
        check("core floor", cfg_floor, 32'h00ABCDEF);
        check("core mask_min", cfg_mask_min, 9'h1FF);

        // status and errors
        tpl_valid = 1'b1;
        busy = 1'b1;
        tiles = 11'd1023;
        wait_ctrl(30);
        read_check("STATUS", 6'h04, 32'h0000000D);
        read_check("TILES", 6'h06, 32'h000003FF);
        @(posedge clk_core);
        events <= 4'b1010;
        @(posedge clk_core);
        events <= 4'b0000;
        wait_ctrl(30);
        read_check("ERROR set", 6'h05, 32'h0000000A);
        access(1'b1, 6'h05, 32'h00000002);
        read_check("ERROR clear", 6'h05, 32'h00000008);

        // core reset alone: the copy is sent again
        @(posedge clk_core);
        core_rst_n <= 1'b0;
        wait_core(3);
        check("cfg_done in core reset", cfg_done, 1'b0);
        check("core floor in reset", cfg_floor, 32'h00000100);
        core_rst_n <= 1'b1;
        wait_ctrl(80);
        check("cfg_done after core reset", cfg_done, 1'b1);
        check("core floor after core reset", cfg_floor, 32'h00ABCDEF);
        check("core width after core reset", cfg_width, 6'd5);
        read_check("REGION kept", 6'h01, 32'h00002005);

        // control reset alone: registers and core copy return to reset values
        @(posedge clk_ctrl);
        ctrl_rst_n <= 1'b0;
        wait_ctrl(2);
        ctrl_rst_n <= 1'b1;
        read_check("FLOOR after control reset", 6'h02, 32'h00000100);
        read_check("ERROR after control reset", 6'h05, 32'h00000000);
        wait_ctrl(80);
        check("core floor after control reset", cfg_floor, 32'h00000100);
        check("core width after control reset", cfg_width, 6'd32);
        check("cfg_done after control reset", cfg_done, 1'b1);

        // a reset of either domain in every phase of a crossing
        for (phase = 0; phase < 40; phase = phase + 1) begin
            access(1'b1, 6'h02, 32'h00001234);
            if (phase < 20) begin
                wait_core(phase);
                core_rst_n <= 1'b0;
                wait_core(2);
                core_rst_n <= 1'b1;
                wait_ctrl(80);
                check("floor after core reset in crossing", cfg_floor, 32'h00001234);
            end else begin
                wait_core(phase - 20);
                ctrl_rst_n <= 1'b0;
                wait_core(3);
                ctrl_rst_n <= 1'b1;
                wait_ctrl(80);
                check("floor after control reset in crossing", cfg_floor, 32'h00000100);
            end
            check("cfg_done after reset in crossing", cfg_done, 1'b1);
        end

        // an access in the first cycle after the control reset ends
        @(posedge clk_ctrl);
        ctrl_rst_n <= 1'b0;
        @(posedge clk_ctrl);
        ctrl_rst_n <= 1'b1;
        reg_write  <= 1'b1;
        reg_addr   <= 6'h03;
        reg_wdata  <= 32'h00000011;
        reg_req    <= 1'b1;
        @(posedge clk_ctrl);
        while (!reg_ack) @(posedge clk_ctrl);
        reg_req <= 1'b0;
        @(posedge clk_ctrl);
        while (reg_ack) @(posedge clk_ctrl);
        wait_ctrl(80);
        check("mask_min written right after reset", cfg_mask_min, 9'h011);
        read_check("STATUS config_done after all", 6'h04, 32'h0000000D);

        if (errors == 0) begin
            $display("PASS control_regs");
        end else begin
            $display("FAIL control_regs, %0d errors", errors);
        end
        $finish;
    end

endmodule
