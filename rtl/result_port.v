module result_port (
    input  wire        clk,
    input  wire        rst_n,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [63:0] res_data,
    output reg         res_last,

    input  wire        tile_valid,
    input  wire [63:0] tile_beat0,
    input  wire [63:0] tile_beat1,
    input  wire        region_valid,
    output reg  [3:0]  region_sel,
    input  wire [63:0] region_beat,

    output wire [1:0]  free_entries,
    output wire        waiting,
    output wire        region_taken
);

    // a tile record keeps only the bits that can be non-zero
    localparam ENTRY_BITS = 94;

    // one record is copied here and a second one waits in the picker, which
    // holds its beats until its next tile_valid, so that the copy does not
    // depend on res_ready, which arrives late in the cycle
    reg  [ENTRY_BITS-1:0] entry;
    reg                   entry_valid;
    reg                   pending;
    reg                   beat;
    reg                   region_pending;
    reg                   region_sending;

    wire [63:0]           entry_beat0;
    wire [63:0]           entry_beat1;
    wire                  load;
    wire                  send_tile;
    wire                  send_region;
    wire                  pop;
    wire                  fill;

    assign entry_beat0 = {4'h1, entry[45:42], 6'd0, entry[41:24], entry[23:0], 8'd0};
    assign entry_beat1 = {4'h1, 12'd0, entry[93:46]};

    assign load        = ~res_valid | res_ready;
    assign send_tile   = load & entry_valid;
    assign send_region = load & ~entry_valid & ~pending & region_pending;
    assign pop         = send_tile & beat;
    assign fill        = ~entry_valid & (tile_valid | pending);

    assign free_entries = 2'd2 - {1'b0, entry_valid} - {1'b0, pending};
    assign waiting      = entry_valid | pending | region_pending | res_valid;
    assign region_taken = res_valid & res_ready & res_last & region_sending;

    // queue
    always @(posedge clk) begin
        if (fill) begin
            entry <= {tile_beat1[47:0], tile_beat0[59:56], tile_beat0[49:32], tile_beat0[31:8]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            pending     <= 1'b0;
        end else begin
            if (fill) begin
                entry_valid <= 1'b1;
            end else if (pop) begin
                entry_valid <= 1'b0;
            end
            if (tile_valid & entry_valid) begin
                pending <= 1'b1;
            end else if (fill) begin
                pending <= 1'b0;
            end
        end
    end

    // the region list stays in the picker and is read beat by beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_pending <= 1'b0;
            region_sel     <= 4'd0;
        end else begin
            if (region_valid) begin
                region_pending <= 1'b1;
                region_sel     <= 4'd0;
            end else if (send_region) begin
                if (region_sel == 4'd8) begin
                    region_pending <= 1'b0;
                    region_sel     <= 4'd0;
                end else begin
                    region_sel <= region_sel + 4'd1;
                end
            end
        end
    end

    // output beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid      <= 1'b0;
            res_last       <= 1'b0;
            res_data       <= 64'd0;
            beat           <= 1'b0;
            region_sending <= 1'b0;
        end else if (load) begin
            if (send_tile) begin
                res_valid      <= 1'b1;
                res_last       <= beat;
                res_data       <= beat ? entry_beat1 : entry_beat0;
                beat           <= ~beat;
                region_sending <= 1'b0;
            end else if (send_region) begin
                res_valid      <= 1'b1;
                res_last       <= (region_sel == 4'd8);
                res_data       <= region_beat;
                region_sending <= 1'b1;
            end else begin
                res_valid      <= 1'b0;
                res_last       <= 1'b0;
                region_sending <= 1'b0;
            end
        end
    end

endmodule
