`timescale 1ns/1ps

module tb_peak_picker;

    reg         clk;
    reg         rst_n;
    reg         flush;
    reg         list_clear;
    reg         pick_valid;
    reg         pick_first;
    reg         pick_last;
    reg  [3:0]  pick_dy;
    reg  [3:0]  pick_dx;
    reg  [15:0] pick_c;
    reg  [15:0] pick_energy;
    reg  [7:0]  tile_ec;
    reg  [7:0]  tile_ee;
    reg  [31:0] tile_floor;
    reg  [4:0]  tile_x;
    reg  [4:0]  tile_y;
    reg  [7:0]  tile_region;
    reg         tile_final;
    reg         tile_overflow;
    reg         read_grant;
    wire        read_en;
    wire [7:0]  read_addr;
    reg  [31:0] en_rdata;
    wire        busy;
    wire        tile_valid;
    wire [63:0] tile_beat0;
    wire [63:0] tile_beat1;
    wire        region_valid;
    reg  [3:0]  region_sel;
    wire [63:0] region_beat;

    peak_picker dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .list_clear    (list_clear),
        .pick_valid    (pick_valid),
        .pick_first    (pick_first),
        .pick_last     (pick_last),
        .pick_dy       (pick_dy),
        .pick_dx       (pick_dx),
        .pick_c        (pick_c),
        .pick_energy   (pick_energy),
        .tile_ec       (tile_ec),
        .tile_ee       (tile_ee),
        .tile_floor    (tile_floor),
        .tile_x        (tile_x),
        .tile_y        (tile_y),
        .tile_region   (tile_region),
        .tile_final    (tile_final),
        .tile_overflow (tile_overflow),
        .read_grant    (read_grant),
        .read_en       (read_en),
        .read_addr     (read_addr),
        .en_rdata      (en_rdata),
        .busy          (busy),
        .tile_valid    (tile_valid),
        .tile_beat0    (tile_beat0),
        .tile_beat1    (tile_beat1),
        .region_valid  (region_valid),
        .region_sel    (region_sel),
        .region_beat   (region_beat)
    );

    always #4 clk = ~clk;

    // energy store with the normalizer's three-cycle read
    reg  [31:0] store [0:255];
    reg  [7:0]  read_pipe0;
    reg  [7:0]  read_pipe1;
    reg  [2:0]  read_live;
    always @(posedge clk) begin
        read_live  <= {read_live[1:0], read_en};
        read_pipe0 <= read_addr;
        read_pipe1 <= read_pipe0;
        if (read_live[1])
            en_rdata <= store[read_pipe1];
        else
            en_rdata <= $random;
    end

    integer stimulus;
    integer results;
    integer code;
    integer count;
    integer index;
    integer gap;
    integer grant_mode;
    integer flush_at;
    integer cycle;
    integer last_cycle;
    integer tile_latency;
    integer region_latency;
    integer worst_tile;
    integer worst_region;
    reg [31:0] value_ec;
    reg [31:0] value_ee;
    reg [31:0] value_floor;
    reg [31:0] value_x;
    reg [31:0] value_y;
    reg [31:0] value_region;
    reg [31:0] value_final;
    reg [31:0] value_overflow;
    reg [31:0] value_dy;
    reg [31:0] value_dx;
    reg [31:0] value_c;
    reg [31:0] value_e;
    reg [8*8-1:0] command;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (grant_mode == 0)
            read_grant <= 1'b1;
        else
            read_grant <= ($random & 3) == 0;
    end

    // watchdog
    integer busy_cycles;
    always @(posedge clk) begin
        busy_cycles <= busy ? busy_cycles + 1 : 0;
        if (busy_cycles > 20000) begin
            $fdisplay(results, "FAIL picker stuck in phase %0d", dut.phase);
            $display("FAIL picker stuck in phase %0d", dut.phase);
            $fclose(results);
            $finish;
        end
    end

    // results
    always @(posedge clk) begin
        if (tile_valid) begin
            tile_latency = cycle - last_cycle;
            if (tile_latency > worst_tile)
                worst_tile = tile_latency;
            $fdisplay(results, "T %016h %016h", tile_beat0, tile_beat1);
        end
        if (region_valid) begin
            region_latency = cycle - last_cycle;
            if (region_latency > worst_region)
                worst_region = region_latency;
        end
    end

    task read_region;
        integer beat;
        begin
            $fwrite(results, "R");
            for (beat = 0; beat < 9; beat = beat + 1) begin
                region_sel = beat;
                #1;
                $fwrite(results, " %016h", region_beat);
            end
            $fwrite(results, "\n");
            @(posedge clk);
            list_clear <= 1'b1;
            @(posedge clk);
            list_clear <= 1'b0;
        end
    endtask

    task run_tile;
        begin
            code = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %d %d\n", value_ec, value_ee, value_floor, value_x,
                           value_y, value_region, value_final, value_overflow, grant_mode, flush_at);
            for (index = 0; index < 256; index = index + 1) begin
                code = $fscanf(stimulus, "%h %h %h %h %d\n", value_dy, value_dx, value_c, value_e, gap);
                if (index <= flush_at) begin
                    store[value_dy * 16 + value_dx] = {value_c[15:0], value_e[15:0]};
                    pick_valid    <= 1'b1;
                    pick_first    <= (index == 0);
                    pick_last     <= (index == 255);
                    pick_dy       <= value_dy[3:0];
                    pick_dx       <= value_dx[3:0];
                    pick_c        <= value_c[15:0];
                    pick_energy   <= value_e[15:0];
                    tile_ec       <= (index == 0) ? value_ec[7:0] : $random;
                    tile_ee       <= (index == 0) ? value_ee[7:0] : $random;
                    tile_floor    <= (index == 0) ? value_floor : $random;
                    tile_x        <= (index == 0) ? value_x[4:0] : $random;
                    tile_y        <= (index == 0) ? value_y[4:0] : $random;
                    tile_region   <= (index == 0) ? value_region[7:0] : $random;
                    tile_final    <= (index == 0) ? value_final[0] : $random;
                    tile_overflow <= (index == 255) ? value_overflow[0] : $random;
                    @(posedge clk);
                    pick_valid <= 1'b0;
                    pick_first <= 1'b0;
                    pick_last  <= 1'b0;
                    pick_c     <= $random;
                    if (index == flush_at) begin
                        flush <= 1'b1;
                        @(posedge clk);
                        flush <= 1'b0;
                    end else begin
                        repeat (gap) @(posedge clk);
                    end
                end
            end
            last_cycle = cycle;
            if (flush_at >= 256) begin
                @(posedge clk);
                while (busy)
                    @(posedge clk);
                if (value_final[0])
                    read_region;
            end
            repeat (3) @(posedge clk);
        end
    endtask

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        flush = 1'b0;
        list_clear = 1'b0;
        pick_valid = 1'b0;
        pick_first = 1'b0;
        pick_last = 1'b0;
        pick_dy = 4'd0;
        pick_dx = 4'd0;
        pick_c = 16'd0;
        pick_energy = 16'd0;
        tile_ec = 8'd0;
        tile_ee = 8'd0;
        tile_floor = 32'd0;
        tile_x = 5'd0;
        tile_y = 5'd0;
        tile_region = 8'd0;
        tile_final = 1'b0;
        tile_overflow = 1'b0;
        read_grant = 1'b0;
        en_rdata = 32'd0;
        region_sel = 4'd0;
        read_live = 3'd0;
        cycle = 0;
        busy_cycles = 0;
        last_cycle = 0;
        worst_tile = 0;
        worst_region = 0;
        grant_mode = 0;

        stimulus = $fopen("stimulus.txt", "r");
        results = $fopen("results.txt", "w");
        if (stimulus == 0) begin
            $display("FAIL no stimulus.txt");
            $finish;
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        code = $fscanf(stimulus, "%d\n", count);
        while (count > 0) begin
            code = $fscanf(stimulus, "%s", command);
            run_tile;
            count = count - 1;
        end
        $fdisplay(results, "L %0d %0d", worst_tile, worst_region);
        $fclose(results);
        $finish;
    end

endmodule
