module template_loader #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         tpl_valid,
    output reg          tpl_ready,
    input  wire [31:0]  tpl_data,
    input  wire         tpl_last,
    input  wire         tpl_allow,
    input  wire         flush,
    input  wire [8:0]   mask_min,
    output reg          tpl_start,
    output reg          tpl_done,
    output reg  [8:0]   mask_count,
    output reg          tpl_refused,
    output reg          tpl_frame,
    output reg          out_valid,
    output reg          out_first,
    output reg          out_last,
    output reg  [W-1:0] out_re,
    output reg  [W-1:0] out_im
);

    reg  [6:0]  beat_count;
    reg  [8:0]  mask_sum;
    reg         count_done;
    reg         hold_valid;
    reg  [19:0] hold_pixels;
    reg         shift_valid;
    reg  [19:0] shift_pixels;
    reg         shift_index;
    reg         active;
    reg  [9:0]  position;

    wire        take = tpl_valid & tpl_ready;

    // a point outside the 16x16 template is zero and needs no beat
    wire        pixel_wanted = active & ~position[9] & ~position[4];
    wire        send = active & (~pixel_wanted | shift_valid);
    wire        shift_done = pixel_wanted & shift_valid & shift_index;
    wire        move = hold_valid & (~shift_valid | shift_done);

    // state after this cycle, for the registered ready
    wire [6:0]  beat_count_next = take ? beat_count + 7'd1 : beat_count;
    wire        active_next = (take & (beat_count == 7'd0)) | (active & ~(send & (position == 10'd1023)));
    wire [9:0]  position_next = position + {9'd0, send};
    wire        hold_valid_next = take | (hold_valid & ~move);
    wire        shift_valid_next = move | (shift_valid & ~shift_done);
    wire        shift_index_next = ~move & (shift_index ^ (pixel_wanted & shift_valid));
    wire        pop_next = shift_index_next & active_next & ~position_next[9] & ~position_next[4];
    wire        room_next = ~hold_valid_next | ~shift_valid_next | pop_next;
    wire        admit_next = (beat_count_next != 7'd0) | (tpl_allow & ~active_next);

    // keep the mask bit and the 9-bit value of each pixel
    wire [19:0] beat_pixels = {tpl_data[31], tpl_data[24:16], tpl_data[15], tpl_data[8:0]};
    wire [1:0]  beat_mask = {1'b0, tpl_data[31]} + {1'b0, tpl_data[15]};

    // beat accounting and mask count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count  <= 7'd0;
            mask_sum    <= 9'd0;
            count_done  <= 1'b0;
            tpl_ready   <= 1'b0;
            tpl_start   <= 1'b0;
            tpl_done    <= 1'b0;
            mask_count  <= 9'd0;
            tpl_refused <= 1'b0;
            tpl_frame   <= 1'b0;
        end else if (flush) begin
            beat_count  <= 7'd0;
            mask_sum    <= 9'd0;
            count_done  <= 1'b0;
            tpl_ready   <= 1'b0;
            tpl_start   <= 1'b0;
            tpl_done    <= 1'b0;
            tpl_frame   <= 1'b0;
        end else begin
            beat_count <= beat_count_next;
            tpl_ready  <= admit_next & room_next;
            tpl_start  <= take & (beat_count == 7'd0);
            tpl_frame  <= take & (tpl_last ^ (beat_count == 7'd127));
            if (take) begin
                if (beat_count == 7'd0) begin
                    mask_sum <= {7'd0, beat_mask};
                end else begin
                    mask_sum <= mask_sum + {7'd0, beat_mask};
                end
            end
            count_done <= take & (beat_count == 7'd127);
            tpl_done   <= count_done;
            if (count_done) begin
                mask_count  <= mask_sum;
                tpl_refused <= (mask_sum < mask_min);
            end
        end
    end

    // beat buffer and point position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            shift_valid <= 1'b0;
            shift_index <= 1'b0;
            active      <= 1'b0;
            position    <= 10'd0;
        end else if (flush) begin
            hold_valid  <= 1'b0;
            shift_valid <= 1'b0;
            shift_index <= 1'b0;
            active      <= 1'b0;
            position    <= 10'd0;
        end else begin
            hold_valid  <= hold_valid_next;
            shift_valid <= shift_valid_next;
            shift_index <= shift_index_next;
            active      <= active_next;
            position    <= position_next;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            hold_pixels <= beat_pixels;
        end
        if (move) begin
            shift_pixels <= hold_pixels;
        end
    end

    // template value and mask bit
    wire [9:0]  pixel = shift_index ? shift_pixels[19:10] : shift_pixels[9:0];
    wire        mask_bit = pixel_wanted & pixel[9];
    wire signed [8:0] value = mask_bit ? pixel[8:0] : 9'd0;
    wire signed [W-1:0] value_wide = value;
    wire        [W-1:0] mask_wide = {{(W-1){1'b0}}, mask_bit};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send & ~flush;
        end
    end

    always @(posedge clk) begin
        out_first <= (position == 10'd0);
        out_last  <= (position == 10'd1023);
        out_re    <= value_wide <<< (W - 10);
        out_im    <= mask_wide << (W - 6);
    end

endmodule
