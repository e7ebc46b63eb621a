`timescale 1ns / 1ps

module tb_bist_port;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         test_mode = 1'b0;

    reg         bist_en = 1'b0;
    reg  [3:0]  bist_sel = 4'd0;
    reg  [8:0]  bist_addr = 9'd0;
    reg  [63:0] bist_din = 64'd0;
    reg  [63:0] bist_bm = 64'd0;
    reg         bist_men = 1'b0;
    reg         bist_wen = 1'b0;
    reg         bist_ren = 1'b0;
    wire [63:0] bist_dout;

    wire        mbist_en;
    wire [8:0]  mbist_men;
    wire        mbist_wen;
    wire        mbist_ren;
    wire [8:0]  mbist_addr;
    wire [63:0] mbist_din;
    wire [63:0] mbist_bm;
    wire [31:0] tr_rdata;
    wire        datapath_rst_n;
    wire        bist_hold;
    wire        bist_active;

    integer     errors = 0;
    integer     corrupt = 0;
    integer     cycle = 0;
    integer     change_cycle = -100;
    integer     exit_step = 0;
    integer     index;

    always #4.1665 clk = ~clk;

    reg  [63:0] store_memory [4:8][0:511];
    reg  [63:0] store_out [4:8];
    reg  [63:0] store_word [4:8];
    wire [63:0] ms0_word = store_word[4];
    wire [63:0] ms1_word = store_word[5];
    wire [63:0] ts0_word = store_word[6];
    wire [63:0] ts1_word = store_word[7];
    wire [63:0] en_word  = store_word[8];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    bist_port dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_bm        (bist_bm),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_dout      (bist_dout),
        .mbist_en       (mbist_en),
        .mbist_men      (mbist_men),
        .mbist_wen      (mbist_wen),
        .mbist_ren      (mbist_ren),
        .mbist_addr     (mbist_addr),
        .mbist_din      (mbist_din),
        .mbist_bm       (mbist_bm),
        .tr_rdata       (tr_rdata),
        .ms0_rdata      (ms0_word[31:0]),
        .ms1_rdata      (ms1_word[31:0]),
        .ts0_rdata      (ts0_word),
        .ts1_rdata      (ts1_word),
        .en_rdata       (en_word[31:0]),
        .datapath_rst_n (datapath_rst_n),
        .bist_hold      (bist_hold),
        .bist_active    (bist_active)
    );

    // the real transpose buffer, idle apart from its test port
    transpose_buffer #(
        .W (16)
    ) u_transpose (
        .clk                    (clk),
        .rst_n                  (datapath_rst_n),
        .write_buffer           (1'b0),
        .in_valid               (1'b0),
        .in_first               (1'b0),
        .in_last                (1'b0),
        .in_bin                 (5'd0),
        .in_re                  (16'd0),
        .in_im                  (16'd0),
        .write_done             (),
        .read_start             (1'b0),
        .read_buffer            (1'b0),
        .read_kind              (2'd0),
        .read_busy              (),
        .out_valid              (),
        .out_first              (),
        .out_last               (),
        .out_re                 (),
        .out_im                 (),
        .out_inverse            (),
        .out_halve              (),
        .out_shift              (),
        .mask_count             (9'd0),
        .template_norm          (4'd0),
        .spectrum_norm          (4'd0),
        .mask_product_shift     (),
        .template_product_shift (),
        .tile_ec                (),
        .tile_ee                (),
        .mbist_en               (mbist_en),
        .mbist_men              (mbist_men[3:0]),
        .mbist_wen              (mbist_wen),
        .mbist_ren              (mbist_ren),
        .mbist_addr             (mbist_addr),
        .mbist_din              (mbist_din[31:0]),
        .mbist_bm               (mbist_bm[31:0]),
        .tr_rdata               (tr_rdata)
    );

    // the other stores as a macro and a read register, two cycles from the sub-bus

    function [8:0] store_address;
        input integer store;
        begin
            store_address = (store == 8) ? {1'b0, mbist_addr[7:0]} : mbist_addr;
        end
    endfunction

    always @(posedge clk) begin
        for (index = 4; index < 9; index = index + 1) begin
            if (mbist_en && mbist_men[index]) begin
                if (mbist_wen) begin
                    store_memory[index][store_address(index)] <= (store_memory[index][store_address(index)] & ~mbist_bm) | (mbist_din & mbist_bm);
                end
                if (mbist_ren) begin
                    store_out[index] <= store_memory[index][store_address(index)];
                end
            end
            store_word[index] <= store_out[index];
        end
    end

    // no enable within a cycle of an A_BIST_EN change
    reg mbist_en_before = 1'b0;
    always @(posedge clk) begin
        mbist_en_before <= mbist_en;
        if (mbist_en !== mbist_en_before) begin
            change_cycle = cycle;
        end
        if ((cycle - change_cycle) <= 1 && (mbist_men != 9'd0 || u_transpose.pin_men_a != 2'd0 || u_transpose.pin_men_b != 2'd0)) begin
            errors = errors + 1;
            $display("FAIL macro enabled next to an A_BIST_EN change at cycle %0d", cycle);
        end
    end

    task fail;
        input [511:0] name;
        input [63:0]  got;
        input [63:0]  want;
        begin
            errors = errors + 1;
            $display("FAIL %0s: got %h, expected %h at cycle %0d", name, got, want, cycle);
        end
    endtask

    task access;
        input       write;
        input [3:0] select;
        input [8:0] address;
        input [63:0] data;
        input [63:0] mask;
        begin
            bist_men  <= 1'b1;
            bist_wen  <= write;
            bist_ren  <= ~write;
            bist_sel  <= select;
            bist_addr <= address;
            bist_din  <= data;
            bist_bm   <= mask;
            @(posedge clk);
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end
    endtask

    task exit_expect;
        input [255:0] name;
        input         got;
        input         want;
        begin
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s at exit edge %0d: got %b, expected %b", name, exit_step, got, want);
            end
        end
    endtask

    // edge 0 is the first that samples bist_en low
    task exit_sequence;
        begin
            for (exit_step = 0; exit_step <= 10; exit_step = exit_step + 1) begin
                @(posedge clk);
                #1;
                exit_expect("datapath_rst_n", datapath_rst_n, exit_step >= 7);
                exit_expect("bist_hold", bist_hold, exit_step < 7);
                exit_expect("bist_active", bist_active, exit_step < 7);
                exit_expect("mbist_en", mbist_en, exit_step < 3);
                exit_expect("mbist_men", mbist_men != 9'd0, 1'b0);
                if (exit_step == 2 || exit_step == 3) begin
                    exit_expect("transpose macro enables", u_transpose.pin_men_a != 2'd0 || u_transpose.pin_men_b != 2'd0, 1'b0);
                end
            end
        end
    endtask

    // a read presented in cycle t is on bist_dout in cycle t + 4
    task read_check;
        input [3:0]  select;
        input [8:0]  address;
        input [63:0] want;
        begin
            access(1'b0, select, address, 64'd0, 64'd0);
            repeat (3) @(posedge clk);
            #1;
            if (corrupt == 1) begin
                want = want ^ 64'd1;
                corrupt = 2;
            end
            if (bist_dout !== want) fail("bist_dout", bist_dout, want);
        end
    endtask

    initial begin
        if ($test$plusargs("corrupt")) begin
            corrupt = 1;
        end
        #30;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        if (datapath_rst_n !== 1'b1) fail("datapath out of reset", datapath_rst_n, 1);

        // entry, with an early access that must be ignored
        @(posedge clk);
        bist_en <= 1'b1;
        @(posedge clk);
        access(1'b1, 4'd2, 9'd7, 64'hDEAD_BEEF, 64'hFFFF_FFFF);
        #1;
        if (datapath_rst_n !== 1'b0) fail("datapath reset on entry", datapath_rst_n, 0);
        repeat (6) @(posedge clk);

        // the eighth cycle after bist_en was first high
        access(1'b1, 4'd1, 9'd9, 64'h1111_2222_3333_4444, 64'hFFFF_FFFF_FFFF_FFFF);
        access(1'b1, 4'd0, 9'd5, 64'h0000_0000_1234_5678, 64'hFFFF_FFFF_FFFF_FFFF);
        access(1'b1, 4'd3, 9'd511, 64'hAAAA_5555, 64'hFFFF_FFFF);
        access(1'b1, 4'd3, 9'd511, 64'h0000_FFFF, 64'h0000_0F0F);
        access(1'b1, 4'd6, 9'd100, 64'h0123_4567_89AB_CDEF, 64'hFFFF_FFFF_FFFF_FFFF);
        access(1'b1, 4'd8, 9'd300, 64'h0000_0000_CAFE_F00D, 64'hFFFF_FFFF_FFFF_FFFF);
        read_check(4'd1, 9'd9, 64'h0000_0000_3333_4444);
        read_check(4'd0, 9'd5, 64'h0000_0000_1234_5678);
        read_check(4'd3, 9'd511, 64'h0000_0000_AAAA_5F5F);
        read_check(4'd6, 9'd100, 64'h0123_4567_89AB_CDEF);
        read_check(4'd8, 9'd44, 64'h0000_0000_CAFE_F00D);
        read_check(4'd9, 9'd0, 64'd0);
        access(1'b0, 4'd2, 9'd7, 64'd0, 64'd0);
        repeat (3) @(posedge clk);
        #1;
        if (bist_dout[31:0] === 32'hDEAD_BEEF) fail("write before the eighth cycle", bist_dout, 0);

        // back-to-back reads, one result a cycle
        access(1'b0, 4'd0, 9'd5, 64'd0, 64'd0);
        access(1'b0, 4'd1, 9'd9, 64'd0, 64'd0);
        repeat (2) @(posedge clk);
        #1;
        if (bist_dout !== 64'h0000_0000_1234_5678) fail("first of two reads", bist_dout, 64'h1234_5678);
        @(posedge clk);
        #1;
        if (bist_dout !== 64'h0000_0000_3333_4444) fail("second of two reads", bist_dout, 64'h3333_4444);

        // exit, functional use eight cycles after the fall
        // A read is held from the cycle of the fall, so it must be dropped.
        @(posedge clk);
        bist_en  <= 1'b0;
        bist_men <= 1'b1;
        bist_ren <= 1'b1;
        bist_sel <= 4'd1;
        fork
            exit_sequence;
            begin
                repeat (7) @(posedge clk);
                #1;
                if (datapath_rst_n !== 1'b0) fail("datapath still held seven cycles after", datapath_rst_n, 0);
                @(posedge clk);
                #1;
                if (datapath_rst_n !== 1'b1) fail("datapath free eight cycles after", datapath_rst_n, 1);
            end
        join
        bist_men <= 1'b0;
        bist_ren <= 1'b0;

        if (errors == 0) begin
            $display("PASS bist_port");
        end else begin
            $display("FAIL bist_port, %0d errors", errors);
        end
        $finish;
    end

endmodule
