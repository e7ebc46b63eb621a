`timescale 1ns/1ps
module tb_restore;

    reg         clk_ctrl = 1'b0;
    reg         clk_core = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ctrl_n = 1'b0;
    real        phase;
    real        offset;
    real        released;

    initial begin
        if (!$value$plusargs("phase=%f", phase))
            phase = 0.0;
        if (!$value$plusargs("offset=%f", offset))
            offset = 0.0;
        #(phase);
        forever #10 clk_ctrl = ~clk_ctrl;
    end

    always #4.1665 clk_core = ~clk_core;

    // the block's reset synchronizers
    wire        core_rst_sync_n;
    wire        ctrl_rst_sync_n;
    wire        ctrl_rst_core_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_sync_n)
    );

    reset_sync u_ctrl_reset (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_sync_n)
    );

    reset_sync u_ctrl_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_core_n)
    );

    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [5:0]  cfg_width;
    wire [5:0]  cfg_height;
    wire [31:0] cfg_floor;
    wire [8:0]  cfg_mask_min;
    wire        cfg_done;

    control_regs dut (
        .clk_ctrl          (clk_ctrl),
        .ctrl_rst_n        (ctrl_rst_sync_n),
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_sync_n),
        .ctrl_rst_core_n   (ctrl_rst_core_n),
        .reg_req           (1'b0),
        .reg_ack           (reg_ack),
        .reg_write         (1'b0),
        .reg_addr          (6'h04),
        .reg_wdata         (32'd0),
        .reg_rdata         (reg_rdata),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_floor         (cfg_floor),
        .cfg_mask_min      (cfg_mask_min),
        .cfg_done          (cfg_done),
        .tpl_valid         (1'b0),
        .region_active     (1'b0),
        .busy              (1'b0),
        .bist_active       (1'b0),
        .tiles             (11'd0),
        .tpl_refused_event (1'b0),
        .map_frame_event   (1'b0),
        .tpl_frame_event   (1'b0),
        .overflow_event    (1'b0)
    );

    // STATUS.config_done as a read would return it
    wire        config_done = dut.status_word[3];

    initial begin
        #100;
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        wait (config_done);
        #(500 + offset);

        rst_ctrl_n = 1'b0;
        #200;
        rst_ctrl_n = 1'b1;
        released = $realtime;
        #1;
        wait (config_done);
        $display("RESTORE control %0.2f", ($realtime - released) / 20.0);
        #(300 + offset);

        rst_core_n = 1'b0;
        #100;
        rst_core_n = 1'b1;
        released = $realtime;
        wait (!config_done);
        wait (config_done);
        $display("RESTORE core %0.2f", ($realtime - released) / 20.0);
        $finish;
    end

endmodule
