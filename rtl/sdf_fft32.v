module sdf_fft32 #(
    parameter W = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_inverse,
    input  wire         in_halve,
    input  wire [3:0]   in_shift,
    input  wire [W-1:0] in_re,
    input  wire [W-1:0] in_im,
    output wire         out_valid,
    output wire         out_first,
    output wire         out_last,
    output wire [4:0]   out_bin,
    output wire [W-1:0] out_re,
    output wire [W-1:0] out_im,
    output wire         out_overflow,
    output wire         busy
);

    // tag bits carried with every point
    localparam VALID = 0;
    localparam FIRST = 1;
    localparam LAST = 2;
    localparam WRAP = 3;

    localparam TABLE_SHIFT = 16 - W;
    localparam TABLE_ROUND = (1 << TABLE_SHIFT) >> 1;
    localparam TABLE_TIE = (TABLE_SHIFT > 0) ? 1 : 0;
    localparam PRODUCT_ROUND = 1 << (W - 2);

    // pass control on the free clock
    reg       entering;
    reg [1:0] passes_inside;
    reg       advanced;

    wire start = in_valid & in_first;
    wire leaving;
    wire advance = in_valid | (~entering & (passes_inside != 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entering <= 1'b0;
            passes_inside <= 2'd0;
            advanced <= 1'b0;
        end else begin
            advanced <= advance;
            if (start) begin
                entering <= 1'b1;
            end else if (in_valid & in_last) begin
                entering <= 1'b0;
            end
            if (start & ~leaving) begin
                passes_inside <= passes_inside + 2'd1;
            end else if (leaving & ~start) begin
                passes_inside <= passes_inside - 2'd1;
            end
        end
    end

    assign busy = (passes_inside != 2'd0);

    // every register below advances with the engine
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // input swap and normalization
    wire [W-1:0] swap_re = in_inverse ? in_im : in_re;
    wire [W-1:0] swap_im = in_inverse ? in_re : in_im;
    wire [W+14:0] wide_re = {{15{swap_re[W-1]}}, swap_re} << in_shift;
    wire [W+14:0] wide_im = {{15{swap_im[W-1]}}, swap_im} << in_shift;
    wire shift_wrap_re = (wide_re[W+14:W-1] != {16{wide_re[W+14]}});
    wire shift_wrap_im = (wide_im[W+14:W-1] != {16{wide_im[W+14]}});

    reg [W-1:0] input_re;
    reg [W-1:0] input_im;
    reg [3:0]   input_tag;
    reg [4:0]   input_pos;
    reg         pass_halve;
    reg         pass_inverse;

    always @(posedge gated_clk) begin
        input_re <= wide_re[W-1:0];
        input_im <= wide_im[W-1:0];
        if (start) begin
            input_pos <= 5'd0;
            pass_halve <= in_halve;
            pass_inverse <= in_inverse;
        end else if (in_valid) begin
            input_pos <= input_pos + 5'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_tag <= 4'd0;
        end else begin
            input_tag[VALID] <= in_valid;
            input_tag[FIRST] <= start;
            input_tag[LAST] <= in_valid & in_last;
            input_tag[WRAP] <= shift_wrap_re | shift_wrap_im;
        end
    end

    // stage inputs and registered stage outputs
    wire [5*W-1:0] feed_re;
    wire [5*W-1:0] feed_im;
    wire [19:0]    feed_tag;
    wire [24:0]    feed_pos;
    wire [5*W-1:0] result_re;
    wire [5*W-1:0] result_im;
    wire [19:0]    result_tag;
    wire [24:0]    result_pos;
    wire [19:0]    next_tag;

    assign feed_re[W-1:0] = input_re;
    assign feed_im[W-1:0] = input_im;
    assign feed_tag[3:0] = input_tag;
    assign feed_pos[4:0] = input_pos;

    assign feed_re[2*W-1:W] = result_re[W-1:0];
    assign feed_im[2*W-1:W] = result_im[W-1:0];
    assign feed_tag[7:4] = result_tag[3:0];
    assign feed_pos[9:5] = result_pos[4:0];

    assign feed_re[5*W-1:4*W] = result_re[4*W-1:3*W];
    assign feed_im[5*W-1:4*W] = result_im[4*W-1:3*W];
    assign feed_tag[19:16] = result_tag[15:12];
    assign feed_pos[24:20] = result_pos[19:15];

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : stage
            localparam SPAN = 16 >> s;
            localparam PHASE = 4 - s;

            wire [W-1:0] b_re = feed_re[s*W +: W];
            wire [W-1:0] b_im = feed_im[s*W +: W];
            wire [3:0]   b_tag = feed_tag[s*4 +: 4];
            wire [4:0]   b_pos = feed_pos[s*5 +: 5];

            // delay line, oldest point at the top
            reg [SPAN*W-1:0] line_re;
            reg [SPAN*W-1:0] line_im;
            reg [SPAN*4-1:0] line_tag;

            wire [W-1:0] a_re = line_re[SPAN*W-1 -: W];
            wire [W-1:0] a_im = line_im[SPAN*W-1 -: W];
            wire [3:0]   a_tag = line_tag[SPAN*4-1 -: 4];

            // b times -j: swap b and exchange sum and difference on the imaginary part
            wire turn;
            if (s == 1) begin : turn_stage2
                assign turn = b_pos[4];
            end else if (s == 2) begin : turn_stage3
                assign turn = b_pos[3];
            end else if (s == 4) begin : turn_stage5
                assign turn = b_pos[1];
            end else begin : turn_none
                assign turn = 1'b0;
            end

            wire [W-1:0] c_re = turn ? b_im : b_re;
            wire [W-1:0] c_im = turn ? b_re : b_im;

            wire [W:0] sum_re = {a_re[W-1], a_re} + {c_re[W-1], c_re};
            wire [W:0] sum_im = {a_im[W-1], a_im} + {c_im[W-1], c_im};
            wire [W:0] diff_re = {a_re[W-1], a_re} - {c_re[W-1], c_re};
            wire [W:0] diff_im = {a_im[W-1], a_im} - {c_im[W-1], c_im};

            wire [W:0] top_re = sum_re;
            wire [W:0] top_im = turn ? diff_im : sum_im;
            wire [W:0] bottom_re = diff_re;
            wire [W:0] bottom_im = turn ? sum_im : diff_im;

            // halving ORs the dropped bit into the new lsb
            reg halve;

            wire [W-1:0] top_re_scaled = halve ? {top_re[W:2], top_re[1] | top_re[0]} : top_re[W-1:0];
            wire [W-1:0] top_im_scaled = halve ? {top_im[W:2], top_im[1] | top_im[0]} : top_im[W-1:0];
            wire [W-1:0] bottom_re_scaled = halve ? {bottom_re[W:2], bottom_re[1] | bottom_re[0]} : bottom_re[W-1:0];
            wire [W-1:0] bottom_im_scaled = halve ? {bottom_im[W:2], bottom_im[1] | bottom_im[0]} : bottom_im[W-1:0];

            wire top_wrap = ~halve & ((top_re[W] ^ top_re[W-1]) | (top_im[W] ^ top_im[W-1]));
            wire bottom_wrap = ~halve & ((bottom_re[W] ^ bottom_re[W-1]) | (bottom_im[W] ^ bottom_im[W-1]));
            wire joined = a_tag[WRAP] | b_tag[WRAP];

            // phase 1 is the butterfly, phase 0 fills the line and empties it.
            // a gap point between passes is taken as phase 0 so that the line keeps emptying.
            wire phase = b_tag[VALID] & b_pos[PHASE];

            wire [W-1:0] out_re_next = phase ? top_re_scaled : a_re;
            wire [W-1:0] out_im_next = phase ? top_im_scaled : a_im;
            wire [3:0]   out_tag_next = phase ? {joined | top_wrap, a_tag[2:0]} : a_tag;
            wire [W-1:0] line_re_next = phase ? bottom_re_scaled : b_re;
            wire [W-1:0] line_im_next = phase ? bottom_im_scaled : b_im;
            wire [3:0]   line_tag_next = phase ? {joined | bottom_wrap, b_tag[2:0]} : b_tag;

            assign next_tag[s*4 +: 4] = out_tag_next;

            if (SPAN > 1) begin : chain
                always @(posedge gated_clk) begin
                    line_re <= {line_re[(SPAN-1)*W-1:0], line_re_next};
                    line_im <= {line_im[(SPAN-1)*W-1:0], line_im_next};
                end

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        line_tag <= {SPAN*4{1'b0}};
                    end else begin
                        line_tag <= {line_tag[(SPAN-1)*4-1:0], line_tag_next};
                    end
                end
            end else begin : single
                always @(posedge gated_clk) begin
                    line_re <= line_re_next;
                    line_im <= line_im_next;
                end

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        line_tag <= 4'd0;
                    end else begin
                        line_tag <= line_tag_next;
                    end
                end
            end

            // a pass's mode reaches this stage with its first point
            always @(posedge gated_clk) begin
                if (b_tag[VALID] & b_tag[FIRST]) begin
                    halve <= pass_halve;
                end
            end

            reg [W-1:0] out_re_q;
            reg [W-1:0] out_im_q;
            reg [3:0]   out_tag_q;
            reg [4:0]   out_pos_q;

            // positions are counted on the output, because points of the last pass can still
            // leave the line after the next pass has restarted the input count
            always @(posedge gated_clk) begin
                out_re_q <= out_re_next;
                out_im_q <= out_im_next;
                if (out_tag_next[VALID] & out_tag_next[FIRST]) begin
                    out_pos_q <= 5'd0;
                end else if (out_tag_next[VALID]) begin
                    out_pos_q <= out_pos_q + 5'd1;
                end
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_tag_q <= 4'd0;
                end else begin
                    out_tag_q <= out_tag_next;
                end
            end

            assign result_re[s*W +: W] = out_re_q;
            assign result_im[s*W +: W] = out_im_q;
            assign result_tag[s*4 +: 4] = out_tag_q;
            assign result_pos[s*5 +: 5] = out_pos_q;
        end
    endgenerate

    // w8 rotation, two stages
    wire [W-1:0] w8_x = result_re[2*W-1:W];
    wire [W-1:0] w8_y = result_im[2*W-1:W];
    wire [4:0]   w8_pos_in = result_pos[9:5];

    reg signed [W:0] w8_sum;
    reg signed [W:0] w8_diff;
    reg [W-1:0]      w8_re;
    reg [W-1:0]      w8_im;
    reg              w8_rotate;
    reg [3:0]        w8_tag;
    reg [4:0]        w8_pos;

    always @(posedge gated_clk) begin
        w8_sum <= {w8_x[W-1], w8_x} + {w8_y[W-1], w8_y};
        w8_diff <= {w8_y[W-1], w8_y} - {w8_x[W-1], w8_x};
        w8_re <= w8_x;
        w8_im <= w8_y;
        w8_rotate <= w8_pos_in[4] & w8_pos_in[2];
        w8_pos <= w8_pos_in;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            w8_tag <= 4'd0;
        end else begin
            w8_tag <= result_tag[7:4];
        end
    end

    wire signed [16:0] w8_constant16 = 17'sd23170;
    wire signed [W:0]  w8_constant = (w8_constant16 + TABLE_ROUND) >>> TABLE_SHIFT;
    wire signed [2*W+1:0] w8_product_re = w8_sum * w8_constant + PRODUCT_ROUND;
    wire signed [2*W+1:0] w8_product_im = w8_diff * w8_constant + PRODUCT_ROUND;
    wire [W+2:0] w8_rounded_re = w8_product_re[2*W+1:W-1];
    wire [W+2:0] w8_rounded_im = w8_product_im[2*W+1:W-1];
    wire w8_wrap = (w8_rounded_re[W+2:W-1] != {4{w8_rounded_re[W+2]}})
                 | (w8_rounded_im[W+2:W-1] != {4{w8_rounded_im[W+2]}});

    reg [W-1:0] rotated_re;
    reg [W-1:0] rotated_im;
    reg [3:0]   rotated_tag;
    reg [4:0]   rotated_pos;

    always @(posedge gated_clk) begin
        rotated_re <= w8_rotate ? w8_rounded_re[W-1:0] : w8_re;
        rotated_im <= w8_rotate ? w8_rounded_im[W-1:0] : w8_im;
        rotated_pos <= w8_pos;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_tag <= 4'd0;
        end else begin
            rotated_tag <= {w8_tag[WRAP] | (w8_rotate & w8_wrap), w8_tag[2:0]};
        end
    end

    assign feed_re[3*W-1:2*W] = rotated_re;
    assign feed_im[3*W-1:2*W] = rotated_im;
    assign feed_tag[11:8] = rotated_tag;
    assign feed_pos[14:10] = rotated_pos;

    // twiddle rotation, three stages with three multipliers
    wire [W-1:0] twiddle_x = result_re[3*W-1:2*W];
    wire [W-1:0] twiddle_y = result_im[3*W-1:2*W];
    wire [4:0]   twiddle_pos_in = result_pos[14:10];

    reg signed [16:0] cosine16;
    reg signed [16:0] sine16;

    always @(*) begin
        case (twiddle_pos_in)
            5'd5:    cosine16 = 17'sd23170;
            5'd6:    cosine16 = 17'sd0;
            5'd7:    cosine16 = -17'sd23170;
            5'd9:    cosine16 = 17'sd30274;
            5'd10:   cosine16 = 17'sd23170;
            5'd11:   cosine16 = 17'sd12540;
            5'd13:   cosine16 = 17'sd12540;
            5'd14:   cosine16 = -17'sd23170;
            5'd15:   cosine16 = -17'sd30274;
            5'd17:   cosine16 = 17'sd32138;
            5'd18:   cosine16 = 17'sd30274;
            5'd19:   cosine16 = 17'sd27246;
            5'd21:   cosine16 = 17'sd18205;
            5'd22:   cosine16 = -17'sd12540;
            5'd23:   cosine16 = -17'sd32138;
            5'd25:   cosine16 = 17'sd27246;
            5'd26:   cosine16 = 17'sd12540;
            5'd27:   cosine16 = -17'sd6393;
            5'd29:   cosine16 = 17'sd6393;
            5'd30:   cosine16 = -17'sd30274;
            5'd31:   cosine16 = -17'sd18205;
            default: cosine16 = 17'sd32768;
        endcase
    end

    always @(*) begin
        case (twiddle_pos_in)
            5'd5:    sine16 = -17'sd23170;
            5'd6:    sine16 = -17'sd32768;
            5'd7:    sine16 = -17'sd23170;
            5'd9:    sine16 = -17'sd12540;
            5'd10:   sine16 = -17'sd23170;
            5'd11:   sine16 = -17'sd30274;
            5'd13:   sine16 = -17'sd30274;
            5'd14:   sine16 = -17'sd23170;
            5'd15:   sine16 = 17'sd12540;
            5'd17:   sine16 = -17'sd6393;
            5'd18:   sine16 = -17'sd12540;
            5'd19:   sine16 = -17'sd18205;
            5'd21:   sine16 = -17'sd27246;
            5'd22:   sine16 = -17'sd30274;
            5'd23:   sine16 = -17'sd6393;
            5'd25:   sine16 = -17'sd18205;
            5'd26:   sine16 = -17'sd30274;
            5'd27:   sine16 = -17'sd32138;
            5'd29:   sine16 = -17'sd32138;
            5'd30:   sine16 = -17'sd12540;
            5'd31:   sine16 = 17'sd27246;
            default: sine16 = 17'sd0;
        endcase
    end

    // exponent zero multiplies by 2**(W-1), which is exact
    // ties round away from zero, as for the w8 constant
    wire signed [W:0] cosine = (cosine16 + TABLE_ROUND - (cosine16[16] ? TABLE_TIE : 0)) >>> TABLE_SHIFT;
    wire signed [W:0] sine = (sine16 + TABLE_ROUND - (sine16[16] ? TABLE_TIE : 0)) >>> TABLE_SHIFT;

    reg signed [W:0]   twiddle_xy;
    reg signed [W:0]   twiddle_xs;
    reg signed [W:0]   twiddle_ys;
    reg signed [W+1:0] twiddle_c;
    reg signed [W+1:0] twiddle_c_plus_s;
    reg signed [W+1:0] twiddle_s_minus_c;
    reg [3:0]          twiddle_tag;
    reg [4:0]          twiddle_pos;

    always @(posedge gated_clk) begin
        twiddle_xy <= {twiddle_x[W-1], twiddle_x} + {twiddle_y[W-1], twiddle_y};
        twiddle_xs <= {twiddle_x[W-1], twiddle_x};
        twiddle_ys <= {twiddle_y[W-1], twiddle_y};
        twiddle_c <= {cosine[W], cosine};
        twiddle_c_plus_s <= {cosine[W], cosine} + {sine[W], sine};
        twiddle_s_minus_c <= {sine[W], sine} - {cosine[W], cosine};
        twiddle_pos <= twiddle_pos_in;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_tag <= 4'd0;
        end else begin
            twiddle_tag <= result_tag[11:8];
        end
    end

    // each product is taken in two halves of the constant, so no stage holds a full multiplier
    localparam SPLIT = 9;

    wire signed [W+1-SPLIT:0] c_high = twiddle_c[W+1:SPLIT];
    wire signed [W+1-SPLIT:0] c_plus_s_high = twiddle_c_plus_s[W+1:SPLIT];
    wire signed [W+1-SPLIT:0] s_minus_c_high = twiddle_s_minus_c[W+1:SPLIT];
    wire signed [SPLIT:0]     c_low = {1'b0, twiddle_c[SPLIT-1:0]};
    wire signed [SPLIT:0]     c_plus_s_low = {1'b0, twiddle_c_plus_s[SPLIT-1:0]};
    wire signed [SPLIT:0]     s_minus_c_low = {1'b0, twiddle_s_minus_c[SPLIT-1:0]};

    reg signed [2*W+2-SPLIT:0] part_1_high;
    reg signed [2*W+2-SPLIT:0] part_2_high;
    reg signed [2*W+2-SPLIT:0] part_3_high;
    reg signed [W+SPLIT+1:0]   part_1_low;
    reg signed [W+SPLIT+1:0]   part_2_low;
    reg signed [W+SPLIT+1:0]   part_3_low;
    reg [3:0]                  product_tag;
    reg [4:0]                  product_pos;

    always @(posedge gated_clk) begin
        part_1_high <= twiddle_xy * c_high;
        part_2_high <= twiddle_ys * c_plus_s_high;
        part_3_high <= twiddle_xs * s_minus_c_high;
        part_1_low <= twiddle_xy * c_low;
        part_2_low <= twiddle_ys * c_plus_s_low;
        part_3_low <= twiddle_xs * s_minus_c_low;
        product_pos <= twiddle_pos;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= 4'd0;
        end else begin
            product_tag <= twiddle_tag;
        end
    end

    wire signed [2*W+3:0] twiddle_sum_re = ((part_1_high - part_2_high) <<< SPLIT) + part_1_low - part_2_low + PRODUCT_ROUND;
    wire signed [2*W+3:0] twiddle_sum_im = ((part_1_high + part_3_high) <<< SPLIT) + part_1_low + part_3_low + PRODUCT_ROUND;
    wire [W+4:0] twiddle_rounded_re = twiddle_sum_re[2*W+3:W-1];
    wire [W+4:0] twiddle_rounded_im = twiddle_sum_im[2*W+3:W-1];
    wire twiddle_wrap = (twiddle_rounded_re[W+4:W-1] != {6{twiddle_rounded_re[W+4]}})
                      | (twiddle_rounded_im[W+4:W-1] != {6{twiddle_rounded_im[W+4]}});

    reg [W-1:0] turned_re;
    reg [W-1:0] turned_im;
    reg [3:0]   turned_tag;
    reg [4:0]   turned_pos;

    always @(posedge gated_clk) begin
        turned_re <= twiddle_rounded_re[W-1:0];
        turned_im <= twiddle_rounded_im[W-1:0];
        turned_pos <= product_pos;
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            turned_tag <= 4'd0;
        end else begin
            turned_tag <= {product_tag[WRAP] | twiddle_wrap, product_tag[2:0]};
        end
    end

    assign feed_re[4*W-1:3*W] = turned_re;
    assign feed_im[4*W-1:3*W] = turned_im;
    assign feed_tag[15:12] = turned_tag;
    assign feed_pos[19:15] = turned_pos;

    // output swap follows the pass of the point on the port
    reg output_inverse;

    always @(posedge gated_clk) begin
        if (next_tag[16 + VALID] & next_tag[16 + FIRST]) begin
            output_inverse <= pass_inverse;
        end
    end

    wire [W-1:0] final_re = result_re[5*W-1:4*W];
    wire [W-1:0] final_im = result_im[5*W-1:4*W];
    wire [3:0]   final_tag = result_tag[19:16];
    wire [4:0]   final_pos = result_pos[24:20];

    assign out_valid = advanced & final_tag[VALID];
    assign out_first = out_valid & final_tag[FIRST];
    assign out_last = out_valid & final_tag[LAST];
    assign out_overflow = out_valid & final_tag[WRAP];
    assign out_re = output_inverse ? final_im : final_re;
    assign out_im = output_inverse ? final_re : final_im;
    assign out_bin = {final_pos[0], final_pos[1], final_pos[2], final_pos[3], final_pos[4]};
    assign leaving = out_last;

endmodule
