module tile_loader #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         map_valid,
    output reg          map_ready,
    input  wire [63:0]  map_data,
    input  wire         map_last,
    input  wire         tile_allow,
    input  wire         flush,
    output reg          tile_start,
    output reg          map_frame,
    output reg          out_valid,
    output reg          out_first,
    output reg          out_last,
    output reg  [W-1:0] out_re,
    output reg  [W-1:0] out_im
);

    reg  [6:0]  beat_count;
    reg         hold_valid;
    reg  [63:0] hold_data;
    reg         hold_first;
    reg         hold_last;
    reg         shift_valid;
    reg  [63:0] shift_data;
    reg  [2:0]  shift_index;
    reg         shift_first;
    reg         shift_last;

    wire        take = map_valid & map_ready;
    wire        shift_done = shift_valid & (shift_index == 3'd7);
    wire        move = hold_valid & (~shift_valid | shift_done);

    // state after this cycle, for the registered ready
    wire [6:0]  beat_count_next = take ? beat_count + 7'd1 : beat_count;
    wire        hold_valid_next = take | (hold_valid & ~move);
    wire        shift_valid_next = move | (shift_valid & ~shift_done);
    wire [2:0]  shift_index_next = move ? 3'd0 : shift_index + {2'd0, shift_valid};
    wire        room_next = ~hold_valid_next | ~shift_valid_next | (shift_index_next == 3'd7);
    wire        admit_next = (beat_count_next != 7'd0) | tile_allow;

    // beat accounting
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 7'd0;
            map_ready  <= 1'b0;
            tile_start <= 1'b0;
            map_frame  <= 1'b0;
        end else if (flush) begin
            beat_count <= 7'd0;
            map_ready  <= 1'b0;
            tile_start <= 1'b0;
            map_frame  <= 1'b0;
        end else begin
            beat_count <= beat_count_next;
            map_ready  <= admit_next & room_next;
            tile_start <= take & (beat_count == 7'd0);
            map_frame  <= take & (map_last ^ (beat_count == 7'd127));
        end
    end

    // beat buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            shift_valid <= 1'b0;
            shift_index <= 3'd0;
        end else if (flush) begin
            hold_valid  <= 1'b0;
            shift_valid <= 1'b0;
            shift_index <= 3'd0;
        end else begin
            hold_valid  <= hold_valid_next;
            shift_valid <= shift_valid_next;
            shift_index <= shift_index_next;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            hold_data  <= map_data;
            hold_first <= (beat_count == 7'd0);
            hold_last  <= (beat_count == 7'd127);
        end
        if (move) begin
            shift_data  <= hold_data;
            shift_first <= hold_first;
            shift_last  <= hold_last;
        end else if (shift_valid) begin
            shift_data <= {8'd0, shift_data[63:8]};
        end
    end

    // offset and square
    localparam DROP = 16 - W;

    wire signed [7:0]   q = {~shift_data[7], shift_data[6:0]};
    wire        [14:0]  q_square = q * q;
    wire signed [W-1:0] q_wide = q;
    wire        [15:0]  square_rounded = ({1'b0, q_square} + ((16'd1 << DROP) >> 1)) >> DROP;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= shift_valid & ~flush;
        end
    end

    always @(posedge clk) begin
        out_first <= shift_first & (shift_index == 3'd0);
        out_last  <= shift_last & (shift_index == 3'd7);
        out_re    <= q_wide <<< (W - 9);
        out_im    <= square_rounded[W-1:0];
    end

endmodule
