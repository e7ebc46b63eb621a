`timescale 1ns/1ps
module tb_crossing_times;

    reg         clk_ctrl = 1'b0;
    reg         clk_core = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ctrl_n = 1'b0;
    real        phase;
    real        offset;
    integer     seed;
    reg  [63:0] test;

    initial begin
        if (!$value$plusargs("phase=%f", phase))
            phase = 0.0;
        if (!$value$plusargs("offset=%f", offset))
            offset = 0.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("test=%s", test))
            test = "lag";
        #(phase);
        forever #10 clk_ctrl = ~clk_ctrl;
    end

    always #4.1665 clk_core = ~clk_core;

    wire        core_rst_n;
    wire        ctrl_rst_n;
    wire        ctrl_rst_core_n;
    wire        core_rst_ctrl_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ctrl_reset (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_n)
    );

    reset_sync u_ctrl_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_ctrl_n),
        .test_mode (1'b0),
        .rst_out_n (ctrl_rst_core_n)
    );

    reset_sync u_core_reset_ctrl (
        .clk       (clk_ctrl),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_ctrl_n)
    );

    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [5:0]  cfg_width;
    wire [5:0]  cfg_height;
    wire [31:0] cfg_floor;
    wire [8:0]  cfg_mask_min;
    wire        cfg_done;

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

    // Each written value must be in the core copy 20 control cycles after its
    // acknowledge, unless its register is written again before then.
    localparam integer LIMIT = 20;
    localparam integer WRITES = 200;

    reg  [31:0] value [0:2];
    reg  [31:0] written [0:2];
    realtime    acked [0:2];
    reg         open [0:2];
    reg         in_reset = 1'b0;
    real        worst = 0.0;
    integer     errors = 0;
    integer     index;
    integer     pick;
    reg  [5:0]  width;
    reg  [5:0]  height;

    function [31:0] core_copy(input integer word);
        case (word)
            0: core_copy = {18'd0, cfg_height, 2'd0, cfg_width};
            1: core_copy = cfg_floor;
            default: core_copy = {23'd0, cfg_mask_min};
        endcase
    endfunction

    // a word written during a core reset is timed from the release
    always @(posedge clk_core) begin
        if (rst_core_n && !in_reset) begin
            for (index = 0; index < 3; index = index + 1) begin
                if (open[index] && core_copy(index) == value[index]) begin
                    if (($realtime - acked[index]) / 20.0 > worst)
                        worst = ($realtime - acked[index]) / 20.0;
                    open[index] = 1'b0;
                end else if (open[index] && $realtime - acked[index] > LIMIT * 20.0) begin
                    $display("FAIL word %0d: %08h not in the core copy %0d control cycles after its acknowledge",
                             index, value[index], LIMIT);
                    errors = errors + 1;
                    open[index] = 1'b0;
                end
            end
        end
    end

    // STATUS.config_done as a read would return it
    wire        config_done = dut.status_word[3];
    realtime    released;

    task automatic restore;
        begin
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
        end
    endtask

    task automatic write_word(input integer word);
        begin
            @(negedge clk_ctrl);
            reg_write = 1'b1;
            reg_addr = word + 1;
            case (word)
                0: begin
                    width = 1 + $unsigned($random(seed)) % 32;
                    height = 1 + $unsigned($random(seed)) % 32;
                    reg_wdata = {18'd0, height, 2'd0, width};
                end
                1: reg_wdata = $random(seed);
                default: reg_wdata = $unsigned($random(seed)) % 512;
            endcase
            reg_req = 1'b1;
            @(posedge clk_ctrl);
            while (!reg_ack)
                @(posedge clk_ctrl);
            value[word] = reg_wdata;
            written[word] = reg_wdata;
            acked[word] = $realtime;
            open[word] = 1'b1;
            @(negedge clk_ctrl);
            reg_req = 1'b0;
            while (reg_ack)
                @(negedge clk_ctrl);
        end
    endtask

    task automatic lag;
        begin
            repeat (3) @(posedge clk_ctrl);
            repeat (WRITES) begin
                pick = $unsigned($random(seed)) % 3;
                write_word(pick);
                repeat ($unsigned($random(seed)) % 4)
                    @(negedge clk_ctrl);
            end
            #(LIMIT * 20.0 + 50);
            $display("LAG %0.2f", worst);
        end
    endtask

    // Writes around and during core resets of any width. When cfg_done
    // rises after a release, the core copy must hold every value acknowledged
    // before it, and a word written during the reset must arrive within 20
    // control cycles of the release.
    localparam integer RESETS = 12;

    real        worst_release = 0.0;
    integer     writes;
    integer     word;

    task automatic core_resets;
        begin
            written[0] = {18'd0, 6'd32, 2'd0, 6'd32};
            written[1] = 32'h00000100;
            written[2] = 32'd32;
            repeat (RESETS) begin
                repeat ($unsigned($random(seed)) % 3)
                    write_word($unsigned($random(seed)) % 3);

                // assert in any phase, with a write in flight or not
                #($unsigned($random(seed)) % 400 / 10.0);
                in_reset = 1'b1;
                rst_core_n = 1'b0;
                if ($unsigned($random(seed)) % 4 == 0) begin
                    #(0.2 + $unsigned($random(seed)) % 80 / 10.0);
                end else begin
                    writes = $unsigned($random(seed)) % 5;
                    repeat (writes)
                        write_word($unsigned($random(seed)) % 3);
                    #($unsigned($random(seed)) % 4000 / 10.0);
                end
                rst_core_n = 1'b1;
                released = $realtime;
                for (word = 0; word < 3; word = word + 1)
                    if (open[word])
                        acked[word] = released;
                in_reset = 1'b0;

                @(posedge clk_core);
                wait (cfg_done);
                @(negedge clk_core);
                for (word = 0; word < 3; word = word + 1) begin
                    if (core_copy(word) != written[word]) begin
                        $display("FAIL word %0d: %08h in the core copy when cfg_done rose %0.2f control cycles after a release, %08h written",
                                 word, core_copy(word), ($realtime - released) / 20.0, written[word]);
                        errors = errors + 1;
                    end
                end
                if (($realtime - released) / 20.0 > worst_release)
                    worst_release = ($realtime - released) / 20.0;
                #($unsigned($random(seed)) % 600);
            end
            #(LIMIT * 20.0 + 50);
            $display("LAG %0.2f", worst);
            $display("READY %0.2f", worst_release);
        end
    endtask

    initial begin
        open[0] = 1'b0;
        open[1] = 1'b0;
        open[2] = 1'b0;
        #100;
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        wait (config_done);
        if (test == "restore")
            restore;
        else if (test == "reset")
            core_resets;
        else
            lag;
        if (errors == 0)
            $display("PASS %0s", test);
        $finish;
    end

endmodule
